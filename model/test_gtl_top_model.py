import pytest

import gtl_model
import gtl_top_model as top
from gtl_top_model import GtlTop, OKAY, SLVERR


class FakeTile:
    """Algorithm bits taken from the e/gamma word: tile t reads bits 8t+7 to 8t of it."""

    def __init__(self, index):
        self.index = index
        self.words = {}

    def write(self, word_addr, data, strobe=0xF):
        self.words[word_addr] = top.merge(self.words.get(word_addr, 0), data, strobe)

    def read(self, word_addr):
        return self.words.get(word_addr, 0)

    def evaluate(self, obj_words):
        return obj_words[0] >> (8 * self.index) & 0xFF


def fake_top(slots=16):
    made = iter(range(top.TILES))
    return GtlTop(slots=slots, tile_factory=lambda: FakeTile(next(made)))


def idle(model, cycles):
    return [d for d in (model.step() for _ in range(cycles)) if d is not None]


def crossing(model, bits, jet=True, muon=True, jet_type=1, muon_type=2, gap=30):
    """Three words from the current cycle on, then idle up to the next start; returns the decisions seen."""
    seen = [model.step(1, 0, bits), model.step(jet, jet_type, 0), model.step(muon, muon_type, 0)]
    seen += [model.step() for _ in range(gap - 3)]
    return [d for d in seen if d is not None]


def fires(model, bits_list):
    decisions = []
    for bits in bits_list:
        decisions += crossing(model, bits)
    decisions += idle(model, model.latency)
    return decisions


def start_run(model, factors):
    for algorithm, factor in factors.items():
        assert model.access(True, top.prescale_address(algorithm), factor) == (OKAY, 0)
    model.access(True, top.CONTROL, 1)


# DECISION TIMING

@pytest.mark.parametrize("slots", [12, 16, 20])
def test_decision_comes_11_plus_slots_after_the_egamma_word(slots):
    model = fake_top(slots)
    idle(model, 5)
    decisions = crossing(model, 0, gap=40)
    assert [d.cycle for d in decisions] == [5 + 11 + slots]
    assert decisions[0].start == 5


def test_run_zero_decides_every_crossing_as_zero():
    model = fake_top()
    model.access(True, top.prescale_address(0), 1)
    decisions = fires(model, [1, 1, 1])
    assert len(decisions) == 3
    assert all(d.final_or == 0 and d.algo == 0 and not d.passed for d in decisions)
    assert model.counts[0] == 0


def test_final_or_is_the_or_of_the_prescaled_bits():
    model = fake_top()
    start_run(model, {9: 1, 40: 0})
    first, second = fires(model, [1 << 40, 1 << 9 | 1 << 40])
    assert (first.final_or, first.algo) == (0, 0)
    assert (second.final_or, second.algo) == (1, 1 << 9)


# PRESCALE

def test_factor_zero_masks_and_keeps_the_count():
    model = fake_top()
    start_run(model, {0: 0})
    assert [d.algo for d in fires(model, [1] * 5)] == [0] * 5
    assert model.counts[0] == 0


def test_factor_one_passes_every_fire():
    model = fake_top()
    start_run(model, {3: 1})
    assert [d.algo for d in fires(model, [8, 0, 8, 8])] == [8, 0, 8, 8]


def test_factor_three_passes_every_third_fire():
    model = fake_top()
    start_run(model, {0: 3})
    # fires 3 and 6 pass; crossings without the bit do not count
    assert [d.algo for d in fires(model, [1, 1, 0, 1, 1, 1, 1])] == [0, 0, 0, 1, 0, 0, 1]


def test_maximum_factor_never_passes_in_a_run():
    model = fake_top()
    start_run(model, {63: top.FACTOR_MASK})
    decisions = fires(model, [1 << 63] * 40)
    assert all(d.algo == 0 for d in decisions)
    assert model.counts[63] == 40


def test_lowered_factor_clears_the_count_and_restarts():
    model = fake_top()
    start_run(model, {5: 10})
    before = fires(model, [1 << 5] * 6)
    assert model.counts[5] == 6
    assert model.access(True, top.prescale_address(5), 3) == (OKAY, 0)
    assert model.counts[5] == 0
    after = fires(model, [1 << 5] * 6)
    assert [d.algo >> 5 for d in before + after] == [0] * 6 + [0, 0, 1, 0, 0, 1]


def test_factor_write_with_one_byte_clears_the_count_and_keeps_24_bits():
    model = fake_top()
    start_run(model, {2: 0x000104})
    fires(model, [4, 4])
    assert model.counts[2] == 2
    model.access(True, top.prescale_address(2), 0xAAAAAA05, strobe=0b0001)
    assert model.counts[2] == 0
    assert model.access(False, top.prescale_address(2)) == (OKAY, 0x000105)
    model.access(True, top.prescale_address(2), 0xFFFFFFFF)
    assert model.access(False, top.prescale_address(2)) == (OKAY, 0xFFFFFF)


def test_core_reset_clears_counts_but_keeps_factors():
    model = fake_top()
    start_run(model, {1: 4})
    fires(model, [2, 2])
    model.reset_core()
    assert model.counts[1] == 0 and model.run == 0
    assert model.access(False, top.prescale_address(1)) == (OKAY, 4)


# INCOMPLETE CROSSINGS

def test_missing_jet_is_decided_zero_and_advances_no_count():
    model = fake_top()
    start_run(model, {0: 2})
    decisions = crossing(model, 1)
    decisions += crossing(model, 1, jet=False)
    decisions += crossing(model, 1)
    decisions += idle(model, model.latency)
    assert [d.algo for d in decisions] == [0, 0, 1]
    assert [d.complete for d in decisions] == [True, False, True]
    assert model.counter_range("incomplete") == (1, 1)
    assert model.counter_range("dropped") == (0, 0)


def test_missing_muon_and_both_missing_count_once_each():
    model = fake_top()
    start_run(model, {0: 1})
    decisions = crossing(model, 1, muon=False)
    decisions += crossing(model, 1, jet=False, muon=False)
    decisions += idle(model, model.latency)
    assert [d.algo for d in decisions] == [0, 0]
    assert model.counter_range("incomplete") == (2, 2)
    assert model.counter_range("crossings") == (2, 2)


def test_out_of_order_words_are_dropped_and_the_crossing_is_incomplete():
    model = fake_top()
    start_run(model, {0: 1})
    decisions = crossing(model, 1, jet_type=2, muon_type=1)
    decisions += idle(model, model.latency)
    assert [d.algo for d in decisions] == [0]
    assert model.counter_range("incomplete") == (1, 1)
    assert model.counter_range("dropped") == (2, 2)


def test_missing_word_is_replaced_by_an_empty_word():
    model = fake_top()
    start_run(model, {0: 1})
    model.step(1, 0, 1)
    model.step(1, 1, 0xABC)
    model.step(0, 0, 0)
    assert model.flight[0].words == [1, 0xABC, 0]
    assert not model.flight[0].complete


# LINK ERRORS

def test_egamma_word_less_than_30_cycles_after_a_start_is_dropped():
    model = fake_top()
    model.step(1, 0, 0)
    decisions = idle(model, 28)
    model.step(1, 0, 0)                            # cycle 29
    model.step(1, 0, 0)                            # cycle 30
    decisions += idle(model, 60)
    assert [d.start for d in decisions] == [0, 30]
    assert model.counter_range("dropped") == (1, 1)
    assert model.counter_range("crossings") == (2, 2)


def test_egamma_word_in_the_jet_cycle_is_dropped_once():
    model = fake_top()
    model.step(1, 0, 0)
    model.step(1, 0, 0)
    model.step(1, 2, 0)
    idle(model, 40)
    assert model.counter_range("dropped") == (1, 1)
    assert model.counter_range("incomplete") == (1, 1)


def test_type_3_words_are_always_dropped():
    model = fake_top()
    model.step(1, 3, 0)                            # idle cycle
    model.step(1, 0, 0)
    model.step(1, 3, 0)                            # jet cycle
    model.step(1, 2, 0)
    idle(model, 40)
    assert model.counter_range("dropped") == (2, 2)
    assert model.counter_range("incomplete") == (1, 1)
    assert model.counter_range("crossings") == (1, 1)


def test_stray_jet_and_muon_words_are_dropped():
    model = fake_top()
    model.step(1, 1, 0)
    model.step(1, 2, 0)
    assert model.counter_range("dropped") == (2, 2)
    assert model.counter_range("crossings") == (0, 0)
    assert idle(model, 40) == []


def test_counters_saturate_at_16_bits_and_crossings_wrap():
    model = fake_top()
    model.counters["dropped"] = [0xFFFE, 0xFFFE]
    model.counters["crossings"] = [0xFFFFFFFF, 0xFFFFFFFF]
    model.step(1, 3, 0)
    model.step(1, 3, 0)
    model.step(1, 0, 0)
    assert model.counter_range("dropped") == (0xFFFF, 0xFFFF)
    assert model.counter_range("crossings") == (0, 0)


def test_words_near_a_reset_release_widen_the_counter_range():
    model = fake_top()
    first = model.step(1, 0, 0, uncertain=True)
    model.step(1, 1, 0, uncertain=True)
    model.step(0, 0, 0, uncertain=True)
    assert first is None
    assert model.counter_range("crossings") == (0, 1)
    assert model.counter_range("dropped") == (0, 1)
    assert model.counter_range("incomplete") == (0, 1)
    decisions = idle(model, 40)
    assert [(d.start, d.maybe) for d in decisions] == [(0, True)]


def test_start_after_a_possible_start_is_refused_by_the_model():
    model = fake_top()
    model.step(1, 0, 0, uncertain=True)
    idle(model, 10)
    with pytest.raises(ValueError):
        model.step(1, 0, 0)


# RUN

def test_run_cleared_and_set_inside_one_flight_decides_it_zero():
    model = fake_top()
    start_run(model, {0: 1})
    decisions = [model.step(1, 0, 1), model.step(1, 1, 0), model.step(1, 2, 0)]
    decisions += [model.step() for _ in range(5)]
    model.access(True, top.CONTROL, 0)
    decisions += [model.step() for _ in range(3)]
    model.access(True, top.CONTROL, 1)
    decisions += [model.step() for _ in range(19)]
    decisions += crossing(model, 1)
    decisions += idle(model, model.latency)
    decisions = [d for d in decisions if d is not None]
    assert [(d.start, d.algo, d.passed) for d in decisions] == [(0, 0, False), (30, 1, True)]
    assert model.counts[0] == 0


def test_run_set_after_the_start_decides_zero():
    model = fake_top()
    model.access(True, top.prescale_address(0), 1)
    decisions = [model.step(1, 0, 1), model.step(1, 1, 0)]
    model.access(True, top.CONTROL, 1)
    decisions += [model.step(1, 2, 0)] + [model.step() for _ in range(27)]
    decisions += fires(model, [1])
    assert [d.algo for d in decisions if d is not None] == [0, 1]


def test_run_cleared_in_the_decision_cycle_decides_zero():
    model = fake_top()
    start_run(model, {0: 1})
    decisions = [model.step(1, 0, 1)] + [model.step() for _ in range(model.latency - 1)]
    model.access(True, top.CONTROL, 0)
    decisions.append(model.step())
    assert [(d.cycle, d.algo) for d in decisions if d is not None] == [(model.latency, 0)]


def test_core_reset_cuts_crossings_in_flight():
    model = fake_top()
    start_run(model, {0: 1})
    model.step(1, 0, 1)
    idle(model, 10)
    model.reset_core()
    assert idle(model, 40) == []
    assert model.counter_range("crossings") == (0, 0)


# REGISTERS

@pytest.mark.parametrize("address", [
    0x0014, 0x00FC, 0x0200, 0x0FFC, 0x1000, 0x4000, 0x7FFC,
    top.slot_address(0, 16, 0), top.slot_address(7, 31, 7),
    top.slot_address(0, 0, 8), top.slot_address(3, 2, 15),
    top.term_address(0, 0, 3), top.term_address(5, 31, 3),
    0x8A00, 0x8FFC, 0xFA00])
def test_unmapped_addresses_answer_slverr_with_zero(address):
    model = fake_top()
    assert model.access(False, address) == (SLVERR, 0)
    assert model.access(True, address, 0xFFFFFFFF) == (SLVERR, 0)
    assert all(tile.words == {} for tile in model.tiles)


def test_slot_windows_follow_slots():
    assert top.mapped(top.slot_address(0, 11, 7), 12)
    assert not top.mapped(top.slot_address(0, 12, 0), 12)
    assert top.mapped(top.slot_address(7, 19, 0), 20)
    assert not top.mapped(top.slot_address(7, 20, 0), 20)


def test_tile_word_addresses():
    assert top.decode(top.slot_address(3, 5, 7), 16) == ("tile", 3, 5 * 16 + 7)
    assert top.decode(top.term_address(6, 31, 2), 16) == ("tile", 6, 0x200 + 31 * 4 + 2)
    assert top.decode(top.term_address(6, 31, 2) | 3, 16) == ("tile", 6, 0x200 + 31 * 4 + 2)


def test_info_control_and_strobes():
    model = fake_top()
    assert model.access(False, top.INFO) == (OKAY, 0x0810)
    assert model.access(True, top.INFO, 0) == (OKAY, 0)
    assert model.access(False, top.INFO | 2) == (OKAY, 0x0810)
    model.access(True, top.CONTROL, 0xFFFFFFFF, strobe=0b1110)
    assert model.access(False, top.CONTROL) == (OKAY, 0)
    model.access(True, top.CONTROL, 0xFFFFFFFF, strobe=0b0001)
    assert model.access(False, top.CONTROL) == (OKAY, 1)


def test_counters_clear_on_a_write_with_any_strobe():
    model = fake_top()
    model.step(1, 3, 0)
    model.step(1, 3, 0)
    model.access(True, top.DROPPED, 0, strobe=0)
    assert model.access(False, top.DROPPED) == (OKAY, 2)
    model.access(True, top.DROPPED, 0, strobe=0b1000)
    assert model.access(False, top.DROPPED) == (OKAY, 0)


# WITH THE TILE MODEL

def test_tile_model_drives_its_own_algorithm_bits():
    model = GtlTop(slots=16)
    muon = gtl_model.pack_slot(type=2, count=1, req=[{"et_min": 10}])
    for word, value in enumerate(muon):
        model.access(True, top.slot_address(2, 0, word), value)
    for term in range(32):
        model.access(True, top.term_address(2, term, 0), 0)
    model.access(True, top.term_address(2, 12, 0), 1)     # algorithm 3, term 0
    model.access(True, top.term_address(2, 12, 1), 1)
    model.access(True, top.term_address(2, 12, 2), 0)
    model.access(True, top.term_address(2, 13, 0), 1)     # algorithm 3, term 1: veto only
    model.access(True, top.term_address(2, 13, 1), 0)
    model.access(True, top.term_address(2, 13, 2), 1)
    start_run(model, {19: 1})
    muon_word = gtl_model.pack_candidates([gtl_model.encode_candidate(et=20, phi=7)])
    decisions = [model.step(1, 0, 0), model.step(1, 1, 0), model.step(1, 2, muon_word)]
    decisions += [model.step() for _ in range(27)]
    decisions += [model.step(1, 0, 0), model.step(1, 1, 0)]            # muon missing
    decisions += [model.step() for _ in range(28)]
    decisions += [model.step(1, 0, 0), model.step(1, 1, 0), model.step(1, 2, 0)]
    decisions += [model.step() for _ in range(30)]
    decisions = [d for d in decisions if d is not None]
    # the veto-only term fires on empty candidates, except on the incomplete crossing
    assert [d.algo for d in decisions] == [1 << 19, 0, 1 << 19]
    assert model.counter_range("incomplete") == (1, 1)
