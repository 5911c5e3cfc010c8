import pytest

import gtl_model as m
from gtl_model import encode_candidate as cand, pack_candidates, pack_slot, pack_term


def word_of(*candidates):
    return pack_candidates(list(candidates))


def objects(egamma=(), jet=(), muon=()):
    return (word_of(*egamma), word_of(*jet), word_of(*muon))


def single(requirement=None, type=m.TYPE_MUON, **slot):
    return pack_slot(type=type, count=1, req=[requirement or {}], **slot)


def fires(slot_words, obj_words):
    return m.slot_condition(slot_words, obj_words)


# FIELDS

def test_decode_hand_built_word():
    # ET 25, eta -3, phi 100, charge valid and negative, quality 2, isolation 1
    fields = m.decode_candidate(0x6D93F419)
    assert fields["et"] == 25
    assert fields["eta"] == -3
    assert fields["phi"] == 100
    assert fields["charge_valid"] == 1 and fields["sign"] == 1
    assert fields["quality"] == 2 and fields["isolation"] == 1
    assert fields["present"]
    assert cand(25, -3, 100, 1, 1, 2, 1) == 0x6D93F419


def test_candidate_position_in_word():
    word = word_of(0, 0, 0, 0, 0, cand(7, 0, 5))
    assert m.candidates_of(word)[5]["et"] == 7
    assert m.candidates_of(word)[4]["et"] == 0


def test_slot_fields():
    words = [0x5B, 0x48403C0A, 0x0ABCD832, 0x8F10F60A, 0, 0, 0, 0]
    slot = m.unpack_slot(words)
    assert (slot["enable"], slot["type"], slot["count"], slot["corr"]) == (1, 1, 3, 2)
    assert (slot["deta_min"], slot["deta_max"], slot["dphi_min"], slot["dphi_max"]) == (10, 60, 64, 72)
    r = slot["req"][0]
    assert (r["et_min"], r["charge_req"], r["lut"]) == (50, 2, 0xABCD)
    assert (r["eta_min"], r["eta_max"], r["phi_lo"], r["phi_hi"]) == (10, -10, 16, 143)
    assert m.pack_slot(enable=1, type=1, count=3, corr=2, deta_min=10, deta_max=60, dphi_min=64,
                       dphi_max=72, req=[dict(et_min=50, charge_req=2, lut=0xABCD, eta_min=10,
                                              eta_max=-10, phi_lo=16, phi_hi=143)])[:4] == words[:4]


def test_term_fields():
    assert m.unpack_term([0xFFFFFFFF, 0x8001, 0x10]) == {"enable": 1, "require": 0x8001, "veto": 0x10}


# CANDIDATE MATCHING

def test_empty_candidate_never_matches():
    slot = single({"et_min": 0})
    assert not fires(slot, objects(muon=[0] * 8))
    assert not fires(slot, objects(muon=[cand(0, 5, 5, 1, 0, 3, 3)]))
    assert fires(slot, objects(muon=[cand(1, 0, 0)]))


@pytest.mark.parametrize("phi, expected", [(0, True), (143, True), (144, False), (200, False), (255, False)])
def test_phi_beyond_range_never_matches(phi, expected):
    slot = single({"phi_lo": 0, "phi_hi": 255})
    assert fires(slot, objects(muon=[cand(10, 0, phi)])) == expected


def test_et_threshold_inclusive():
    slot = single({"et_min": 40})
    assert fires(slot, objects(muon=[cand(40)]))
    assert not fires(slot, objects(muon=[cand(39)]))
    assert fires(slot, objects(muon=[cand(1023)]))


@pytest.mark.parametrize("eta, expected", [(-10, True), (-11, False), (10, True), (11, False), (0, True),
                                           (-128, False), (127, False)])
def test_eta_window_signed(eta, expected):
    slot = single({"eta_min": -10, "eta_max": 10})
    assert fires(slot, objects(muon=[cand(10, eta, 0)])) == expected


@pytest.mark.parametrize("eta", [-128, 127])
def test_eta_extremes_in_full_window(eta):
    assert fires(single({"eta_min": -128, "eta_max": 127}), objects(muon=[cand(10, eta, 0)]))


def test_empty_eta_window():
    slot = single({"eta_min": 5, "eta_max": 4})
    assert not any(fires(slot, objects(muon=[cand(10, eta, 0)])) for eta in range(-128, 128))


@pytest.mark.parametrize("phi, expected", [(140, True), (143, True), (0, True), (3, True),
                                           (4, False), (139, False), (70, False)])
def test_phi_window_wraps(phi, expected):
    slot = single({"phi_lo": 140, "phi_hi": 3})
    assert fires(slot, objects(muon=[cand(10, 0, phi)])) == expected


@pytest.mark.parametrize("phi, expected", [(19, False), (20, True), (30, True), (31, False)])
def test_phi_window_plain(phi, expected):
    assert fires(single({"phi_lo": 20, "phi_hi": 30}), objects(muon=[cand(10, 0, phi)])) == expected


@pytest.mark.parametrize("charge_req, valid, sign, expected", [
    (0, 0, 0, True), (0, 0, 1, True), (0, 1, 1, True),
    (1, 1, 0, True), (1, 1, 1, False), (1, 0, 0, False),
    (2, 1, 1, True), (2, 1, 0, False), (2, 0, 1, False),
    (3, 1, 0, True), (3, 1, 1, True), (3, 0, 0, False), (3, 0, 1, False)])
def test_charge_requirement(charge_req, valid, sign, expected):
    slot = single({"charge_req": charge_req})
    assert fires(slot, objects(muon=[cand(10, 0, 0, valid, sign)])) == expected


def test_lut_index_is_isolation_then_quality():
    # isolation 2, quality 1 selects bit 9
    slot = single({"lut": 1 << 9})
    assert fires(slot, objects(muon=[cand(10, 0, 0, quality=1, isolation=2)]))
    assert not fires(slot, objects(muon=[cand(10, 0, 0, quality=2, isolation=1)]))
    assert not fires(single({"lut": 0}), objects(muon=[cand(10, 0, 0)]))


def test_type_selects_object_word():
    obj = objects(jet=[cand(10)])
    assert fires(single(type=m.TYPE_JET), obj)
    assert not fires(single(type=m.TYPE_EGAMMA), obj)
    assert not fires(single(type=m.TYPE_MUON), obj)


def test_disabled_zero_count_and_type_three_are_false():
    obj = objects(*[[cand(10)] * 8] * 3)
    assert fires(pack_slot(type=0, count=1), obj)
    assert not fires(pack_slot(enable=0, type=0, count=1), obj)
    assert not fires(pack_slot(type=0, count=0), obj)
    assert not fires(pack_slot(type=3, count=1), obj)
    assert not fires(pack_slot(type=3, count=3), obj)


# PAIR CUTS

def test_delta_eta_on_nine_bits():
    assert m.delta_eta(100, -100) == 200
    assert m.delta_eta(-128, 127) == 255
    slot = pack_slot(type=2, count=2, deta_max=60)
    assert not fires(slot, objects(muon=[cand(10, 100, 0), cand(10, -100, 0)]))
    assert fires(slot, objects(muon=[cand(10, 30, 0), cand(10, -30, 0)]))
    assert not fires(slot, objects(muon=[cand(10, 31, 0), cand(10, -30, 0)]))


def test_delta_eta_extremes():
    obj = objects(muon=[cand(10, -128, 0), cand(10, 127, 0)])
    assert fires(pack_slot(type=2, count=2, deta_min=255, deta_max=255), obj)
    assert not fires(pack_slot(type=2, count=2, deta_max=254), obj)


@pytest.mark.parametrize("a, b, expected", [(0, 143, 1), (143, 0, 1), (10, 82, 72), (10, 83, 71),
                                            (0, 72, 72), (0, 73, 71), (5, 5, 0), (100, 20, 64)])
def test_delta_phi_shorter_way(a, b, expected):
    assert m.delta_phi(a, b) == expected


def test_delta_phi_window():
    slot = pack_slot(type=2, count=2, dphi_min=2, dphi_max=72)
    assert not fires(slot, objects(muon=[cand(10, 0, 0), cand(10, 0, 143)]))
    assert fires(slot, objects(muon=[cand(10, 0, 1), cand(10, 0, 143)]))
    assert fires(slot, objects(muon=[cand(10, 0, 0), cand(10, 0, 72)]))


def test_count_one_ignores_pair_cuts_and_correlation():
    slot = pack_slot(type=2, count=1, deta_min=10, deta_max=0, dphi_min=80, corr=m.CORR_LIKE)
    assert fires(slot, objects(muon=[cand(10, 0, 0)]))


# CHARGE CORRELATION

POS, NEG, NONE = (1, 0), (1, 1), (0, 0)


def charged(*charges):
    return objects(muon=[cand(10, 0, 10 * i, valid, sign) for i, (valid, sign) in enumerate(charges)])


@pytest.mark.parametrize("corr, charges, expected", [
    (m.CORR_LIKE, (POS, POS), True), (m.CORR_LIKE, (NEG, NEG), True), (m.CORR_LIKE, (POS, NEG), False),
    (m.CORR_OPPOSITE, (POS, NEG), True), (m.CORR_OPPOSITE, (NEG, POS), True),
    (m.CORR_OPPOSITE, (POS, POS), False),
    (m.CORR_LIKE, (POS, NONE), False), (m.CORR_OPPOSITE, (NONE, NEG), False),
    (m.CORR_ANY, (NONE, NONE), True), (3, (NONE, POS), True)])
def test_two_candidate_correlation(corr, charges, expected):
    assert fires(pack_slot(type=2, count=2, corr=corr), charged(*charges)) == expected


@pytest.mark.parametrize("corr, charges, expected", [
    (m.CORR_LIKE, (POS, POS, POS), True), (m.CORR_LIKE, (NEG, NEG, NEG), True),
    (m.CORR_LIKE, (POS, POS, NEG), False),
    (m.CORR_OPPOSITE, (POS, POS, NEG), True), (m.CORR_OPPOSITE, (NEG, POS, NEG), True),
    (m.CORR_OPPOSITE, (POS, POS, POS), False), (m.CORR_OPPOSITE, (NEG, NEG, NEG), False),
    (m.CORR_LIKE, (POS, POS, NONE), False), (m.CORR_OPPOSITE, (POS, NEG, NONE), False),
    (m.CORR_ANY, (NONE, NONE, NONE), True), (3, (POS, NEG, NONE), True)])
def test_three_candidate_correlation(corr, charges, expected):
    assert fires(pack_slot(type=2, count=3, corr=corr), charged(*charges)) == expected


def test_correlation_searches_other_choices():
    # the first three have no valid charge, so only a set from the last three can pass
    obj = charged(NONE, NONE, NONE, POS, NEG, POS)
    assert fires(pack_slot(type=2, count=3, corr=m.CORR_OPPOSITE), obj)
    assert fires(pack_slot(type=2, count=2, corr=m.CORR_LIKE), obj)
    assert not fires(pack_slot(type=2, count=3, corr=m.CORR_LIKE), obj)


# CHOICES

def test_choices_are_distinct():
    slot = pack_slot(type=2, count=2)
    assert not fires(slot, objects(muon=[cand(10)]))
    assert fires(slot, objects(muon=[cand(10), cand(10)]))
    assert not fires(pack_slot(type=2, count=3), objects(muon=[cand(10), cand(10)]))
    assert fires(pack_slot(type=2, count=3), objects(muon=[0, cand(10), 0, cand(10), 0, 0, 0, cand(10)]))


def test_requirements_taken_in_order():
    slot = pack_slot(type=1, count=2, req=[{"et_min": 50, "eta_min": 0, "eta_max": 127},
                                            {"et_min": 10, "eta_min": -128, "eta_max": -1}])
    assert fires(slot, objects(jet=[cand(20, -5, 0), cand(60, 5, 0)]))
    assert not fires(slot, objects(jet=[cand(60, -5, 0), cand(20, 5, 0)]))


def test_pair_cuts_apply_to_every_pair_of_three():
    slot = pack_slot(type=0, count=3, dphi_max=10)
    assert fires(slot, objects(egamma=[cand(10, 0, 0), cand(10, 0, 5), cand(10, 0, 10)]))
    # 0 and 11 are 11 apart
    assert not fires(slot, objects(egamma=[cand(10, 0, 0), cand(10, 0, 5), cand(10, 0, 11)]))
    assert fires(slot, objects(egamma=[cand(10, 0, 140), cand(10, 0, 143), cand(10, 0, 6)]))


# ALGORITHMS

def terms_with(**by_index):
    words = [[0, 0, 0] for _ in range(m.TERMS)]
    for name, term in by_index.items():
        words[int(name[1:])] = term
    return words


def algorithms(conditions, terms, slots=16):
    return m.algorithm_bits(conditions, terms, slots)


def test_disabled_terms_are_false():
    assert algorithms(0, terms_with()) == 0
    assert algorithms(0xFFFF, terms_with()) == 0


def test_one_used_term_and_three_disabled():
    terms = terms_with(t8=pack_term(1, require=0b0101), t9=[0, 0, 0], t10=[0, 0, 0], t11=[0, 0, 0])
    assert algorithms(0b0101, terms) == 1 << 2
    assert algorithms(0b0100, terms) == 0
    assert algorithms(0b1111, terms) == 1 << 2


def test_enabled_term_with_empty_masks_is_true():
    assert algorithms(0, terms_with(t31=pack_term(1))) == 0x80


def test_veto():
    terms = terms_with(t0=pack_term(1, require=0x1, veto=0x8000))
    assert algorithms(0x0001, terms) == 1
    assert algorithms(0x8001, terms) == 0


def test_terms_are_ored():
    terms = terms_with(t4=pack_term(1, require=0x2), t7=pack_term(1, require=0x4))
    assert algorithms(0x2, terms) == 0x2
    assert algorithms(0x4, terms) == 0x2
    assert algorithms(0x1, terms) == 0


def test_mask_bits_above_slots_are_not_stored():
    terms = terms_with(t0=pack_term(1, require=0x10001), t1=pack_term(1, veto=0x10000))
    assert algorithms(0x1, terms, slots=16) == 1
    assert algorithms(0x0, terms, slots=16) == 1
    assert algorithms(0x1, terms_with(t0=pack_term(1, require=0x10001)), slots=20) == 0


def test_tile_algorithms_end_to_end():
    slots = [pack_slot(type=2, count=1, req=[{"et_min": 20}]),
             pack_slot(type=1, count=2, deta_max=60)] + [pack_slot(enable=0)] * 14
    terms = terms_with(t0=pack_term(1, require=0b01), t4=pack_term(1, require=0b11),
                       t8=pack_term(1, require=0b01, veto=0b10))
    obj = objects(jet=[cand(10, 100, 0), cand(10, -100, 0)], muon=[cand(25)])
    assert m.tile_algorithms(slots, terms, obj) == 0b101
    obj = objects(jet=[cand(10, 10, 0), cand(10, -10, 0)], muon=[cand(25)])
    assert m.tile_algorithms(slots, terms, obj) == 0b011


# CONFIGURATION STORE

def test_slot_and_term_addresses():
    assert m.slot_address(3, 5) == (0x40 * 3 + 4 * 5) // 4
    assert m.term_address(9, 2) == (0x800 + 0x10 * 9 + 4 * 2) // 4


def test_store_reads_back_stored_bits_only():
    tile = m.Tile(slots=16)
    tile.write(m.slot_address(0, 0), 0xFFFFFFFF)
    tile.write(m.slot_address(0, 2), 0xFFFFFFFF)
    tile.write(m.slot_address(15, 7), 0x12345678)
    tile.write(m.term_address(31, 0), 0xFFFFFFFF)
    tile.write(m.term_address(31, 1), 0xFFFFFFFF)
    assert tile.read(m.slot_address(0, 0)) == 0x7F
    assert tile.read(m.slot_address(0, 2)) == 0x0FFFFFFF
    assert tile.read(m.slot_address(15, 7)) == 0x12345678
    assert tile.read(m.term_address(31, 0)) == 1
    assert tile.read(m.term_address(31, 1)) == 0xFFFF


def test_byte_strobes():
    tile = m.Tile(slots=16)
    tile.write(m.slot_address(2, 1), 0x11223344)
    tile.write(m.slot_address(2, 1), 0xAABBCCDD, strobe=0b0101)
    assert tile.read(m.slot_address(2, 1)) == 0x11BB33DD
    tile.write(m.slot_address(2, 1), 0, strobe=0)
    assert tile.read(m.slot_address(2, 1)) == 0x11BB33DD


@pytest.mark.parametrize("slots", [12, 16, 20])
def test_unmapped_addresses(slots):
    tile = m.Tile(slots=slots)
    unmapped = [m.slot_address(0, 8), m.slot_address(0, 15), m.slot_address(slots, 0),
                m.slot_address(31, 7), m.term_address(0, 3), m.term_address(31, 3), 0x280, 0x3FF]
    for address in unmapped:
        assert not tile.mapped(address)
        tile.write(address, 0xFFFFFFFF)
        assert tile.read(address) == 0
    assert tile.mapped(m.slot_address(slots - 1, 7))
    assert all(word == 0 for words in tile.slot_words for word in words)
    assert all(word == 0 for words in tile.term_words for word in words)


def test_tile_evaluate_uses_its_own_slot_count():
    tile = m.Tile(slots=12)
    tile.load_slot(11, pack_slot(type=0, count=1))
    tile.load_term(0, pack_term(1, require=1 << 11))
    assert tile.evaluate(objects(egamma=[cand(5)])) == 1
    assert tile.evaluate(objects(jet=[cand(5)])) == 0


def test_slots_from_package(tmp_path):
    package = tmp_path / "gtl_pkg.sv"
    package.write_text("package gtl_pkg;\n  localparam int SLOTS = 18;\nendpackage\n")
    assert m.read_slots(package) == 18
    assert m.read_slots(tmp_path / "missing.sv") == 16
    package.write_text("package gtl_pkg;\nendpackage\n")
    with pytest.raises(ValueError):
        m.read_slots(package)
