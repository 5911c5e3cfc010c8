#!/usr/bin/env python3
import argparse
import itertools
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import gtl_model as model  # noqa: E402
from gtl_model import encode_candidate as candidate, pack_candidates, pack_slot, pack_term  # noqa: E402

CROSSING_CYCLES = 30
MAX_ALTERNATIVES = 4

# RECORD CODES
OP_END = 0x00
OP_WRITE = 0x01
OP_READ = 0x02
OP_CROSSING = 0x03
OP_IDLE = 0x04
OP_RESET = 0x05
OP_INFO = 0x06
FLAG_MEASURE = 0x1

FULL_REQUIREMENT = {"et_min": 0, "charge_req": 0, "lut": 0xFFFF, "eta_min": -128, "eta_max": 127,
                    "phi_lo": 0, "phi_hi": 255}
POSITIVE, NEGATIVE = (1, 0), (1, 1)
UNCHARGED, UNCHARGED_NEGATIVE = (0, 0), (0, 1)
CHARGES = (POSITIVE, NEGATIVE, UNCHARGED, UNCHARGED_NEGATIVE)


class Stream:
    """Records of one bench run, with the cycle in which each one is driven."""

    def __init__(self, slots, measure=False):
        self.slots = slots
        self.cycle = 0
        self.records = [[OP_INFO << 24 | (FLAG_MEASURE if measure else 0) << 16 | slots]]
        self.current = model.Tile(slots)
        self.writes = []
        self.crossings = []
        self.accesses = []
        self.last_start = None

    # BUS ACCESSES

    def write(self, address, data, strobe=0xF):
        self.records.append([OP_WRITE << 24 | (strobe & 0xF) << 20 | (address & 0x3FF), data & 0xFFFFFFFF])
        self.writes.append((self.cycle + 1, address, data, strobe))
        self.current.write(address, data, strobe)
        self.accesses.append(self.cycle)
        self.cycle += 1

    def read(self, address):
        self.records.append([OP_READ << 24 | (address & 0x3FF), self.current.read(address)])
        self.accesses.append(self.cycle)
        self.cycle += 1

    def load_slot(self, slot, words):
        for word, value in enumerate(words):
            self.write(model.slot_address(slot, word), value)

    def load_term(self, term, words):
        for word, value in enumerate(words):
            self.write(model.term_address(term, word), value)

    def load_menu(self, slot_words, term_words):
        for slot, words in enumerate(slot_words):
            self.load_slot(slot, words)
        for term, words in enumerate(term_words):
            self.load_term(term, words)

    # TIMING

    def idle(self, cycles):
        while cycles > 0:
            step = min(cycles, 0xFFFFFF)
            self.records.append([OP_IDLE << 24 | step])
            self.cycle += step
            cycles -= step

    def idle_until(self, cycle):
        assert cycle >= self.cycle, (cycle, self.cycle)
        self.idle(cycle - self.cycle)

    def next_start(self, spacing=CROSSING_CYCLES):
        if self.last_start is None:
            return self.cycle
        return max(self.cycle, self.last_start + spacing)

    def decision_cycle(self, start):
        return start + 2 + 4 + self.slots

    def crossing(self, obj_words):
        if self.last_start is not None:
            assert self.cycle - self.last_start >= CROSSING_CYCLES, "starts closer than 30 cycles"
        self.crossings.append((len(self.records), self.cycle, tuple(obj_words)))
        self.records.append(None)
        self.last_start = self.cycle

    def crossing_at(self, obj_words, spacing=CROSSING_CYCLES):
        self.idle_until(self.next_start(spacing))
        self.crossing(obj_words)

    def reset(self, cycles):
        start = self.cycle
        for _, crossing_start, _ in self.crossings:
            assert not (crossing_start < start + cycles and crossing_start + 2 >= start), "object word inside a reset"
        assert not any(start - 2 <= cycle < start for cycle in self.accesses), "access just before a reset"
        self.records.append([OP_RESET << 24 | cycles])
        self.last_start = None
        self.cycle += cycles

    # EXPECTED ALGORITHM BITS

    def finish(self):
        self.idle_until(max([self.cycle] + [self.decision_cycle(s) + 4 for _, s, _ in self.crossings]))
        self.records.append([OP_END << 24])
        base = model.Tile(self.slots)
        landed = 0
        for index, start, obj_words in self.crossings:
            # A write landing from the e/gamma cycle to the cycle before alg_valid may apply to this
            # crossing or the next, so each subset of such writes gives an accepted value.
            first, last = start, self.decision_cycle(start) - 1
            while landed < len(self.writes) and self.writes[landed][0] < first:
                base.write(*self.writes[landed][1:])
                landed += 1
            open_writes = []
            for write in self.writes[landed:]:
                if write[0] > last:
                    break
                open_writes.append(write)
            assert len({write[1] for write in open_writes}) == len(open_writes), "one word written twice"
            assert 1 << len(open_writes) <= MAX_ALTERNATIVES, f"{len(open_writes)} writes within a crossing"
            values = set()
            for subset in range(1 << len(open_writes)):
                state = base.copy()
                for bit, write in enumerate(open_writes):
                    if subset >> bit & 1:
                        state.write(*write[1:])
                values.add(state.evaluate(obj_words))
            values = sorted(values)
            expected = 0
            for position, value in enumerate(values):
                expected |= value << (8 * position)
            words = [(obj_words[kind] >> (32 * i)) & 0xFFFFFFFF for kind in range(3) for i in range(8)]
            self.records[index] = [OP_CROSSING << 24 | len(values)] + words + [expected]
        return self.records

    def text(self, name):
        lines = [f"// generated by tests/gen_tile_cases.py, run {name}, SLOTS = {self.slots}"]
        lines += [" ".join(f"{word:08x}" for word in record) for record in self.records]
        return "\n".join(lines) + "\n"


# OBJECTS

def random_candidate(rng):
    charge = rng.choice(CHARGES)
    return candidate(rng.randrange(1024), rng.randrange(256) - 128, rng.randrange(144),
                     charge[0], charge[1], rng.randrange(4), rng.randrange(4))


def random_objects(rng):
    return tuple(pack_candidates([random_candidate(rng) for _ in range(8)]) for _ in range(3))


def awkward_candidate(rng):
    """A candidate drawn from the edges: empty, phi at or beyond 143, eta extremes."""
    choice = rng.randrange(8)
    base = random_candidate(rng)
    if choice == 0:
        return 0
    if choice == 1:
        return base & ~0x3FF
    if choice == 2:
        return (base & ~(0xFF << 18)) | rng.randrange(144, 256) << 18
    if choice == 3:
        return (base & ~(0xFF << 18)) | 143 << 18 | 1
    if choice == 4:
        return (base & ~(0xFF << 10)) | rng.choice((0x80, 0x7F, 0x81, 0x7E)) << 10
    return base


def place(words_by_type, kind, index, value):
    words = list(words_by_type)
    words[kind] &= ~(0xFFFFFFFF << (32 * index))
    words[kind] |= (value & 0xFFFFFFFF) << (32 * index)
    return tuple(words)


# MENUS

def parity_terms(slots):
    """Algorithm b is the parity of conditions b, b + 8 and b + 16, so every single condition shows."""
    terms = []
    for algorithm in range(model.ALGORITHMS):
        group = [slot for slot in (algorithm, algorithm + 8, algorithm + 16) if slot < slots]
        minterms = []
        for subset in range(1, 1 << len(group)):
            if bin(subset).count("1") % 2:
                require = sum(1 << group[i] for i in range(len(group)) if subset >> i & 1)
                minterms.append(pack_term(1, require, sum(1 << s for s in group) & ~require))
        minterms += [[0, 0, 0]] * (model.TERMS_PER_ALGORITHM - len(minterms))
        terms += minterms
    return terms


def random_terms(rng, slots, enable_share=0.75):
    terms = []
    for _ in range(model.TERMS):
        chosen = rng.sample(range(slots), 3)
        require = sum(1 << s for s in chosen[:rng.randrange(1, 3)])
        veto = 1 << chosen[2] if rng.random() < 0.7 else 0
        terms.append(pack_term(int(rng.random() < enable_share), require, veto))
    return terms


def bin_slot(slot):
    """Slot k fires exactly when its object word holds a candidate with phi in bin k % 8 (16 wide)."""
    low = 16 * (slot % 8)
    return pack_slot(type=(model.TYPE_MUON, model.TYPE_JET, model.TYPE_EGAMMA)[slot // 8], count=1,
                     req=[{"et_min": 1, "phi_lo": low, "phi_hi": low + 15}])


def bin_objects(rng, slots, conditions):
    words = [0, 0, 0]
    for slot in range(24):
        kind = (model.TYPE_MUON, model.TYPE_JET, model.TYPE_EGAMMA)[slot // 8]
        if slot < slots and conditions >> slot & 1:
            value = candidate(rng.randrange(1, 1024), rng.randrange(256) - 128,
                              16 * (slot % 8) + rng.randrange(16), *rng.choice(CHARGES),
                              rng.randrange(4), rng.randrange(4))
        elif rng.random() < 0.5:
            value = rng.getrandbits(32) & ~0x3FF
        else:
            value = (rng.getrandbits(32) & ~(0xFF << 18)) | rng.randrange(128, 256) << 18
        words = list(place(words, kind, slot % 8, value))
    return tuple(words)


def random_requirement(rng, loose=False):
    width = rng.randrange(100, 256) if loose else rng.randrange(20, 256)
    eta_min = rng.randrange(-128, 128 - min(width, 255))
    phi_lo = rng.randrange(144)
    phi_width = rng.randrange(60, 144) if loose else rng.randrange(10, 144)
    return {"et_min": rng.randrange(0, 400 if loose else 900),
            "charge_req": rng.choice((0, 0, 0, 1, 2, 3)) if loose else rng.randrange(4),
            "lut": rng.getrandbits(16) | (rng.getrandbits(16) if loose else 0),
            "eta_min": eta_min, "eta_max": min(127, eta_min + width),
            "phi_lo": phi_lo, "phi_hi": (phi_lo + phi_width) % 144}


def workload_slot(rng, kind):
    requirements = []
    for _ in range(3):
        eta_width = rng.randrange(150, 256)
        eta_min = rng.randrange(-128, 128 - min(eta_width, 255))
        phi_lo = rng.randrange(144)
        requirements.append({"et_min": rng.randrange(0, 300), "charge_req": rng.choice((0, 0, 0, 0, 3)),
                             "lut": rng.getrandbits(16) | rng.getrandbits(16) | rng.getrandbits(16),
                             "eta_min": eta_min, "eta_max": min(127, eta_min + eta_width),
                             "phi_lo": phi_lo, "phi_hi": (phi_lo + rng.randrange(80, 144)) % 144})
    return pack_slot(type=kind, count=3, corr=rng.choice((0, 0, 3, 1, 2)),
                     deta_min=rng.randrange(0, 10), deta_max=rng.randrange(150, 256),
                     dphi_min=rng.randrange(0, 4), dphi_max=rng.randrange(50, 73), req=requirements)


def mixed_slot(rng):
    deta_min = rng.randrange(0, 100)
    dphi_min = rng.choice((0, rng.randrange(0, 40), rng.randrange(40, 73)))
    return pack_slot(enable=int(rng.random() < 0.9), type=rng.choice((0, 1, 2, 0, 1, 2, 3)),
                     count=rng.choice((1, 1, 2, 2, 3, 3, 0)), corr=rng.randrange(4),
                     deta_min=deta_min, deta_max=rng.randrange(deta_min, 256),
                     dphi_min=dphi_min, dphi_max=rng.randrange(dphi_min, 80),
                     req=[random_requirement(rng, loose=rng.random() < 0.7) for _ in range(3)])


# RUNS

def start(stream):
    stream.idle(3)
    stream.reset(6)
    stream.idle(2)


def run_workload(stream, rng):
    slots = stream.slots
    start(stream)
    menu = [workload_slot(rng, slot % 3) for slot in range(slots)]
    stream.load_menu(menu, random_terms(rng, slots))
    stream.idle(5)
    for _ in range(1000):
        stream.crossing_at(random_objects(rng))


def run_empty_phi(stream, rng):
    slots = stream.slots
    start(stream)
    full = dict(FULL_REQUIREMENT)
    templates = [
        pack_slot(type=2, count=1, req=[full]),
        pack_slot(type=1, count=1, req=[dict(full, phi_lo=143, phi_hi=143)]),
        pack_slot(type=0, count=1, req=[dict(full, phi_lo=143, phi_hi=0)]),
        pack_slot(type=2, count=2, req=[full, full]),
        pack_slot(type=2, count=3, req=[full] * 3),
        pack_slot(type=0, count=3, req=[full] * 3),
        pack_slot(type=1, count=2, req=[dict(full, phi_lo=144, phi_hi=255)] * 2),
        pack_slot(type=2, count=1, req=[dict(full, phi_lo=100, phi_hi=143)]),
        pack_slot(type=1, count=1, req=[full]),
        pack_slot(type=0, count=2, req=[full, full]),
        pack_slot(type=1, count=3, req=[full] * 3),
        pack_slot(type=2, count=1, req=[dict(full, phi_lo=144, phi_hi=143)]),
        pack_slot(type=0, count=1, req=[dict(full, phi_lo=143, phi_hi=143)]),
        pack_slot(type=2, count=1, req=[dict(full, phi_lo=0, phi_hi=0)]),
        pack_slot(type=1, count=2, req=[dict(full, phi_lo=143, phi_hi=143), dict(full, phi_lo=0, phi_hi=0)]),
        pack_slot(type=0, count=1, req=[dict(full, phi_lo=255, phi_hi=255)]),
    ]
    menu = [templates[slot % len(templates)] for slot in range(slots)]
    stream.load_menu(menu, parity_terms(slots))

    zero = (0, 0, 0)
    crossings = [zero, zero]
    for phi in (143, 144, 255, 0):
        for kind in range(3):
            crossings.append(place(zero, kind, 7, candidate(1, 0, phi)))
            crossings.append(place(zero, kind, 0, candidate(1023, -128, phi, 1, 1, 3, 3)))
        crossings.append(tuple(pack_candidates([candidate(1, 0, phi)] * 8) for _ in range(3)))
    for phi in (0, 10, 143, 144, 255):
        crossings.append(tuple(pack_candidates([0xFFFFFC00 & ~(0xFF << 18) | phi << 18] * 8) for _ in range(3)))
    crossings.append(tuple((1 << 256) - 1 for _ in range(3)))
    crossings.append(zero)
    for _ in range(60):
        crossings.append(tuple(pack_candidates([awkward_candidate(rng) for _ in range(8)]) for _ in range(3)))
    for obj_words in crossings:
        stream.crossing_at(obj_words, spacing=rng.choice((30, 30, 31, 47)))


def run_charge(stream, rng):
    slots = stream.slots
    start(stream)
    menu = []
    for slot in range(slots):
        kind = (model.TYPE_MUON, model.TYPE_EGAMMA, model.TYPE_JET)[(slot // 8) % 3]
        count, corr = 2 + slot % 2, (slot // 2) % 4
        requirements = [dict(FULL_REQUIREMENT) for _ in range(3)]
        if slot >= 8:
            for r in range(3):
                requirements[r]["charge_req"] = (slot + r) % 4
        menu.append(pack_slot(type=kind, count=count, corr=corr, req=requirements))
    stream.load_menu(menu, parity_terms(slots))

    sets = [[a, b] for a in CHARGES for b in CHARGES]
    sets += [[a, b, c] for a in CHARGES for b in CHARGES for c in CHARGES]
    for charges in sets:
        values = [candidate(rng.randrange(1, 1024), rng.randrange(-20, 20), rng.randrange(144), valid, sign,
                           rng.randrange(4), rng.randrange(4)) for valid, sign in charges]
        slots_used = rng.sample(range(8), len(values))
        words = [0, 0, 0]
        for kind in range(3):
            for position, value in zip(slots_used, values):
                words = list(place(words, kind, position, value))
        stream.crossing_at(tuple(words))
    for _ in range(40):
        words = []
        for _kind in range(3):
            present = rng.randrange(2, 5)
            values = [candidate(rng.randrange(1, 1024), 0, rng.randrange(144), *rng.choice(CHARGES))
                      for _ in range(present)] + [0] * (8 - present)
            rng.shuffle(values)
            words.append(pack_candidates(values))
        stream.crossing_at(tuple(words))


def run_eta_extremes(stream, rng):
    slots = stream.slots
    start(stream)
    full = dict(FULL_REQUIREMENT)
    templates = [
        pack_slot(type=2, count=2, deta_max=60, req=[full, full]),
        pack_slot(type=2, count=2, deta_min=255, deta_max=255, req=[full, full]),
        pack_slot(type=2, count=1, req=[dict(full, eta_min=-128, eta_max=-128)]),
        pack_slot(type=2, count=1, req=[dict(full, eta_min=127, eta_max=127)]),
        pack_slot(type=2, count=1, req=[dict(full, eta_min=127, eta_max=-128)]),
        pack_slot(type=2, count=1, req=[dict(full, eta_min=-128, eta_max=127)]),
        pack_slot(type=2, count=2, deta_min=200, deta_max=200, req=[full, full]),
        pack_slot(type=2, count=3, deta_max=60, req=[full] * 3),
        pack_slot(type=2, count=2, deta_min=56, deta_max=56, req=[full, full]),
        pack_slot(type=2, count=2, deta_min=201, deta_max=255, req=[full, full]),
        pack_slot(type=1, count=2, deta_min=128, deta_max=255,
                  req=[dict(full, eta_min=0, eta_max=127), dict(full, eta_min=-128, eta_max=-1)]),
        pack_slot(type=1, count=1, req=[dict(full, eta_min=-1, eta_max=0)]),
        pack_slot(type=0, count=2, deta_min=0, deta_max=0, req=[full, full]),
        pack_slot(type=0, count=1, req=[dict(full, eta_min=-127, eta_max=126)]),
        pack_slot(type=0, count=3, deta_min=100, deta_max=255, req=[full] * 3),
        pack_slot(type=1, count=2, deta_min=254, deta_max=254, req=[full, full]),
    ]
    extra = [pack_slot(type=rng.randrange(3), count=rng.randrange(1, 4), deta_min=rng.randrange(256),
                       deta_max=255, req=[dict(full, eta_min=-128, eta_max=rng.randrange(-128, 128))] * 3)
             for _ in range(4)]
    menu = (templates + extra)[:slots]
    stream.load_menu(menu, parity_terms(slots))

    extremes = (-128, -127, -100, -1, 0, 1, 99, 100, 126, 127)
    pairs = [(a, b) for i, a in enumerate(extremes) for b in extremes[i:]]
    for a, b in pairs:
        words = []
        for _kind in range(3):
            values = [candidate(10, a, 5), candidate(10, b, 40)] + [0] * 6
            rng.shuffle(values)
            words.append(pack_candidates(values))
        stream.crossing_at(tuple(words))
    for _ in range(40):
        words = tuple(pack_candidates([candidate(rng.randrange(1, 1024), rng.choice(extremes), rng.randrange(144))
                                       if rng.random() < 0.5 else 0 for _ in range(8)]) for _ in range(3))
        stream.crossing_at(words)


def run_slot_order(stream, rng):
    slots = stream.slots
    start(stream)
    stream.load_menu([bin_slot(slot) for slot in range(slots)], parity_terms(slots))
    for spacing in [30] * 40 + [31, 45, 100, 300] * 5:
        stream.crossing_at(bin_objects(rng, slots, rng.getrandbits(slots)), spacing=spacing)

    # slot 0 always true, the last slot never, then the other way round
    always = pack_slot(type=model.TYPE_MUON, count=1, req=[FULL_REQUIREMENT])
    never = pack_slot(type=3, count=1, req=[FULL_REQUIREMENT])
    for first, last in ((always, never), (never, always)):
        stream.idle_until(stream.decision_cycle(stream.last_start))
        stream.load_slot(0, first)
        stream.load_slot(slots - 1, last)
        stream.idle(2)
        stream.last_start = None
        for spacing in (30, 30, 30, 200, 30, 57):
            obj_words = place(bin_objects(rng, slots, rng.getrandbits(slots)), model.TYPE_MUON, 0,
                              candidate(5, 0, 130))
            stream.crossing_at(obj_words, spacing=spacing)


def run_algorithm_terms(stream, rng):
    slots = stream.slots
    all_slots = (1 << slots) - 1
    start(stream)

    def junk():
        return [0, rng.getrandbits(32), rng.getrandbits(32)]

    terms = [
        pack_term(1, 0b11), [0, 0, 0], [0, 0, 0], [0, 0, 0],
        [0, 0, 0], [0, 0, 0], [0, 0, 0], [0, 0, 0],
        [0, all_slots, all_slots], [0, 0, all_slots], pack_term(1), [0, all_slots, 0],
        [0, 0, all_slots], [0, 0, 0], [0, all_slots, 0], pack_term(1, 0, 1 << 3),
        junk(), pack_term(1, 1 << 4 | 1 << (slots - 1), 1 << 5), junk(), junk(),
        pack_term(1, 1 << 5 | 0xFFFFFFFF << slots, 0xFFFFFFFF << slots), junk(), junk(), junk(),
        pack_term(1, 1 << 6), pack_term(1, 1 << 7, 1 << 1), pack_term(1, 1 << 8 | 1 << 9), pack_term(1, 0, 1 << 6),
        junk(), junk(), junk(), pack_term(1, all_slots),
    ]
    stream.load_menu([bin_slot(slot) for slot in range(slots)], terms)
    vectors = [0, all_slots, 0b11, 0b01, 0b1000, 1 << 4 | 1 << (slots - 1), 1 << 4 | 1 << 5 | 1 << (slots - 1),
               1 << 5, all_slots & ~1, 1 << 6, 1 << 7, 1 << 7 | 1 << 1, 0b11 << 8]
    vectors += [rng.getrandbits(slots) for _ in range(60)]
    for conditions in vectors:
        stream.crossing_at(bin_objects(rng, slots, conditions))

    stream.idle(30)
    stream.last_start = None
    for term, words in enumerate(random_terms(rng, slots, enable_share=0.5)):
        stream.load_term(term, words)
    stream.idle(2)
    for _ in range(40):
        stream.crossing_at(bin_objects(rng, slots, rng.getrandbits(slots)))

    # enable bits flipped alone by a one-byte write
    stream.idle(30)
    stream.last_start = None
    for term in range(model.TERMS):
        stream.write(model.term_address(term, 0), rng.getrandbits(32), strobe=0b0001)
    stream.idle(2)
    for _ in range(30):
        stream.crossing_at(bin_objects(rng, slots, rng.getrandbits(slots)))


def mapped_addresses(slots):
    addresses = [model.slot_address(s, w) for s in range(slots) for w in range(model.SLOT_WORDS)]
    addresses += [model.term_address(t, w) for t in range(model.TERMS) for w in range(model.TERM_WORDS)]
    return addresses


def run_config_readback(stream, rng):
    slots = stream.slots
    start(stream)
    mapped = mapped_addresses(slots)
    for address in mapped:
        stream.write(address, rng.getrandbits(32))
    for address in mapped:
        stream.read(address)

    # byte strobes, with a read straight after each write and some idle cycles between
    for address in mapped:
        stream.write(address, rng.getrandbits(32), strobe=rng.randrange(16))
        stream.read(address)
        if rng.random() < 0.3:
            stream.idle(rng.randrange(1, 4))
    for strobe in range(16):
        address = rng.choice(mapped)
        stream.write(address, 0xFFFFFFFF, strobe=0xF)
        stream.write(address, 0, strobe=strobe)
        stream.read(address)

    # unmapped addresses read 0 and ignore writes
    unmapped = [address for address in range(1 << 10) if not stream.current.mapped(address)]
    for address in unmapped:
        stream.write(address, 0xFFFFFFFF, strobe=0xF)
    for address in unmapped:
        stream.read(address)
    for address in mapped:
        stream.read(address)

    # reads while crossings run
    stream.load_menu([mixed_slot(rng) for _ in range(slots)], parity_terms(slots))
    stream.idle(4)
    addresses = itertools.cycle(mapped)
    for _ in range(30):
        stream.crossing(random_objects(rng))
        for _ in range(CROSSING_CYCLES):
            stream.read(next(addresses))


def run_reset_traffic(stream, rng):
    slots = stream.slots
    start(stream)
    menu = [mixed_slot(rng) for _ in range(slots)]
    stream.load_menu(menu, parity_terms(slots))
    stream.idle(3)

    decision = 6 + slots
    phases = [3, 8, decision - 4, decision + 3, decision // 2, decision - 1, decision, 5, decision + 6]
    for episode, phase in enumerate(phases):
        for _ in range(rng.randrange(2, 5)):
            stream.crossing_at(random_objects(rng))
        stream.idle_until(stream.last_start + phase)
        stream.reset(4 + episode % 3)

        # first cycle after the reset: a crossing, and a configuration access beside it
        stream.crossing(random_objects(rng))
        if episode % 2:
            slot = rng.randrange(slots)
            stream.write(model.slot_address(slot, 0), rng.getrandbits(32))
        else:
            stream.read(rng.choice(mapped_addresses(slots)))
        for _ in range(rng.randrange(1, 4)):
            stream.crossing_at(random_objects(rng))

    # reset with nothing in flight, then a read in its first cycle
    stream.idle(40)
    stream.reset(5)
    stream.read(model.slot_address(0, 1))
    stream.idle(5)
    for address in mapped_addresses(slots):
        stream.read(address)
    stream.last_start = None
    for _ in range(5):
        stream.crossing_at(random_objects(rng))


def run_menu_change(stream, rng):
    slots = stream.slots
    start(stream)
    stream.load_menu([mixed_slot(rng) for _ in range(slots)], parity_terms(slots))
    stream.idle(4)

    decision = 6 + slots
    for frame in range(150):
        stream.crossing_at(random_objects(rng))
        begin = stream.last_start

        # two writes that land within this crossing, the first sweeping every phase
        first = frame % (decision - 1)
        phases = sorted([first, rng.choice([p for p in range(decision - 1) if p != first])])
        words = rng.sample(range(slots), len(phases))
        words = [(slot, rng.choice((0, 0, 0, 1, 2, 3, 4, 5, 6, 7))) for slot in words]
        for phase, (slot, word) in zip(phases, words):
            stream.idle_until(max(stream.cycle, begin + phase))
            fresh = mixed_slot(rng)
            stream.write(model.slot_address(slot, word), fresh[word])

        # writes that land between crossings apply to the next one
        stream.idle_until(begin + decision - 1)
        while stream.cycle < begin + CROSSING_CYCLES - 2:
            if rng.random() < 0.5:
                slot, word = rng.randrange(slots), rng.randrange(model.SLOT_WORDS)
                stream.write(model.slot_address(slot, word), mixed_slot(rng)[word])
            else:
                stream.idle(1)


def run_mixed_menu(stream, rng):
    slots = stream.slots
    start(stream)
    for menu in range(4):
        terms = parity_terms(slots) if menu % 2 == 0 else random_terms(rng, slots)
        writes = [(model.slot_address(slot, word), value)
                  for slot, words in enumerate(mixed_slot(rng) for _ in range(slots))
                  for word, value in enumerate(words)]
        writes += [(model.term_address(term, word), value)
                   for term, words in enumerate(terms) for word, value in enumerate(words)]
        if menu >= 2:
            rng.shuffle(writes)
        for address, value in writes:
            stream.write(address, value)

        # cuts and windows rewritten a few bytes at a time
        for _ in range(3 * slots):
            slot, r = rng.randrange(slots), rng.randrange(3)
            word = rng.choice((1, 2 + 2 * r, 3 + 2 * r, 3 + 2 * r))
            stream.write(model.slot_address(slot, word), mixed_slot(rng)[word], strobe=rng.randrange(1, 16))
        stream.idle(2)
        stream.last_start = None
        for _ in range(60):
            if rng.random() < 0.3:
                obj_words = tuple(pack_candidates([awkward_candidate(rng) for _ in range(8)]) for _ in range(3))
            else:
                obj_words = random_objects(rng)
            stream.crossing_at(obj_words, spacing=rng.choice((30, 30, 30, 33, 64)))
        stream.idle_until(stream.decision_cycle(stream.last_start) + 1)


def window_slot(rng, slot):
    requirements = []
    for r in range(3):
        low = rng.randrange(144)
        requirements.append(dict(FULL_REQUIREMENT, phi_lo=low, phi_hi=(low + rng.randrange(50, 120)) % 144))
    low = rng.randrange(144)
    requirements[slot % 3].update(phi_lo=low, phi_hi=(low + rng.randrange(0, 20)) % 144,
                                  et_min=rng.randrange(0, 300), eta_min=rng.randrange(-128, 0),
                                  eta_max=rng.randrange(0, 128))
    dphi_min = rng.randrange(0, 16)
    return pack_slot(type=slot % 3, count=3, dphi_min=dphi_min, dphi_max=rng.randrange(dphi_min + 40, 90),
                     req=requirements)


def boundary_objects(rng, stream):
    words = []
    for kind in range(3):
        edges = []
        for slot in range(kind, stream.slots, 3):
            for r in range(3):
                bounds = stream.current.slot_words[slot][3 + 2 * r]
                for edge in ((bounds >> 16) & 0xFF, bounds >> 24):
                    edges += [(edge + step) % 144 for step in (-1, 0, 1)]
        values = [candidate(rng.randrange(1, 1024), rng.randrange(256) - 128,
                            rng.choice(edges) if rng.random() < 0.7 else rng.randrange(144),
                            *rng.choice(CHARGES), rng.randrange(4), rng.randrange(4)) for _ in range(8)]
        words.append(pack_candidates(values))
    return tuple(words)


def run_byte_writes(stream, rng):
    slots = stream.slots
    start(stream)
    stream.load_menu([], parity_terms(slots))
    for episode in range(15):
        if stream.last_start is not None:
            stream.idle_until(stream.decision_cycle(stream.last_start))
        writes = [(model.slot_address(slot, word), value)
                  for slot in range(slots) for word, value in enumerate(window_slot(rng, slot))]
        rng.shuffle(writes)
        for address, value in writes:
            stream.write(address, value)

        # one bound of each slot moved next to the other bound or across it
        for slot in range(slots if episode else 0):
            word = 3 + 2 * ((slot + episode) % 3) if episode % 5 else 1
            address = model.slot_address(slot, word)
            bounds = stream.current.read(address)
            if rng.random() < 0.5:
                other, byte = bounds >> 24, 2
            else:
                other, byte = (bounds >> 16) & 0xFF, 3
            step = rng.choice((-2, -1, 0, 1, 2, 72))
            value = (other + step) % (144 if word > 1 else 80)
            stream.write(address, value << (8 * byte), strobe=1 << byte)
            if rng.random() < 0.5:
                rewrite = rng.choice([w for w in range(model.SLOT_WORDS) if w != word])
                address = model.slot_address(slot, rewrite)
                stream.write(address, stream.current.read(address))
        stream.idle(2)
        stream.last_start = None
        for _ in range(15):
            stream.crossing_at(boundary_objects(rng, stream))

def run_pair_windows(stream, rng):
    slots = stream.slots
    start(stream)
    windows = [(0, 255, 64, 72), (0, 255, 65, 72), (0, 255, 0, 63), (0, 255, 71, 72), (0, 255, 72, 72),
               (0, 255, 1, 1), (0, 255, 0, 0), (0, 255, 32, 40), (128, 255, 0, 72), (0, 127, 0, 72),
               (64, 64, 0, 72), (200, 255, 0, 72), (1, 254, 8, 70), (0, 255, 73, 255), (0, 255, 16, 16),
               (0, 255, 36, 36)]
    while len(windows) < slots:
        deta_min, dphi_min = rng.randrange(256), rng.randrange(73)
        windows.append((deta_min, rng.randrange(deta_min, 256), dphi_min, rng.randrange(dphi_min, 73)))
    menu = [pack_slot(type=slot % 3, count=2 + (slot >= 12), deta_min=deta_min, deta_max=deta_max,
                      dphi_min=dphi_min, dphi_max=dphi_max, req=[FULL_REQUIREMENT] * 3)
            for slot, (deta_min, deta_max, dphi_min, dphi_max) in enumerate(windows[:slots])]
    stream.load_menu(menu, parity_terms(slots))
    stream.idle(2)

    phi_steps = (0, 1, 8, 15, 16, 31, 32, 36, 40, 41, 63, 64, 65, 70, 71, 72, 73, 80, 143)
    eta_steps = (0, 1, 63, 64, 65, 127, 128, 129, 199, 200, 201, 254, 255)
    pairs = [(i, j) for i in range(8) for j in range(i + 1, 8)]
    for crossing in range(120):
        words = []
        for kind in range(3):
            first, second = pairs[(crossing + 9 * kind) % len(pairs)]
            values = [0] * 8
            phi = rng.randrange(144)
            eta_step = rng.choice(eta_steps)
            eta = rng.randrange(-128, 128 - eta_step)
            values[first] = candidate(rng.randrange(1, 1024), eta, phi, *rng.choice(CHARGES))
            values[second] = candidate(rng.randrange(1, 1024), eta + eta_step, (phi + rng.choice(phi_steps)) % 144,
                                       *rng.choice(CHARGES))
            if rng.random() < 0.3:
                values[rng.choice([i for i in range(8) if i not in (first, second)])] = random_candidate(rng)
            if rng.random() < 0.5:
                values[first], values[second] = values[second], values[first]
            words.append(pack_candidates(values))
        stream.crossing_at(tuple(words))


RUNS = {
    "workload": (run_workload, 1001),
    "empty_phi": (run_empty_phi, 1002),
    "charge": (run_charge, 1003),
    "eta_extremes": (run_eta_extremes, 1004),
    "slot_order": (run_slot_order, 1005),
    "algorithm_terms": (run_algorithm_terms, 1006),
    "config_readback": (run_config_readback, 1007),
    "reset_traffic": (run_reset_traffic, 1008),
    "menu_change": (run_menu_change, 1009),
    "mixed_menu": (run_mixed_menu, 1010),
    "byte_writes": (run_byte_writes, 1011),
    "pair_windows": (run_pair_windows, 1012),
}


def build(name, slots):
    function, seed = RUNS[name]
    stream = Stream(slots, measure=(name == "workload"))
    function(stream, random.Random(seed))
    stream.finish()
    return stream


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the tile bench's vector files from the reference model.")
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    parser.add_argument("--slots", type=int, default=None, help="default: SLOTS of rtl/gtl_pkg.sv")
    parser.add_argument("--check", action="store_true", help="compare with the files instead of writing them")
    parser.add_argument("--stats", action="store_true", help="print how often conditions and algorithms fire")
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    args = parser.parse_args(argv)
    slots = args.slots or model.read_slots()

    stale = []
    for name in args.runs:
        stream = build(name, slots)
        path = args.out / f"tile_{name}.hex"
        text = stream.text(name)
        if args.check:
            if not path.exists() or path.read_text() != text:
                stale.append(path)
        else:
            args.out.mkdir(parents=True, exist_ok=True)
            path.write_text(text)
        if args.stats:
            print_stats(name, stream)
    if stale:
        for path in stale:
            shown = path.relative_to(ROOT) if path.is_relative_to(ROOT) else path
            print(f"{shown}: differs from what the generator writes for SLOTS = {slots}", file=sys.stderr)
        return 1
    return 0


def print_stats(name, stream):
    crossings = [record for record in stream.records if record and record[0] >> 24 == OP_CROSSING]
    fired = [0] * 8
    ambiguous = 0
    for record in crossings:
        ambiguous += (record[0] & 0xFF) > 1
        for bit in range(8):
            fired[bit] += record[-1] >> bit & 1
    share = " ".join(f"{count / max(1, len(crossings)):.2f}" for count in fired)
    words = sum(len(record) for record in stream.records)
    print(f"{name}: {len(crossings)} crossings, {stream.cycle} cycles, {words} words, "
          f"{ambiguous} with alternatives, algorithm shares {share}")


if __name__ == "__main__":
    sys.exit(main())
