import re
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
PACKAGE = ROOT / "rtl" / "gtl_pkg.sv"

CANDIDATES = 8
REQUIREMENTS = 3
ALGORITHMS = 8
TERMS_PER_ALGORITHM = 4
TERMS = ALGORITHMS * TERMS_PER_ALGORITHM
PHI_BINS = 144

SLOT_WORDS = 8
TERM_WORDS = 3
SLOT_STRIDE = 16                       # 64-byte slot window, in words
TERM_BASE = 0x200                      # byte offset 0x800
TERM_STRIDE = 4
MAX_SLOT_WINDOWS = 32

TYPE_EGAMMA, TYPE_JET, TYPE_MUON = 0, 1, 2
CORR_ANY, CORR_LIKE, CORR_OPPOSITE = 0, 1, 2

# stored bits of each slot word
SLOT_WORD_MASKS = (0x0000007F, 0xFFFFFFFF,
                   0x0FFFFFFF, 0xFFFFFFFF,
                   0x0FFFFFFF, 0xFFFFFFFF,
                   0x0FFFFFFF, 0xFFFFFFFF)


def read_slots(path=PACKAGE, default=16):
    path = Path(path)
    if not path.exists():
        return default
    match = re.search(r"localparam\s+int\s+SLOTS\s*=\s*(\d+)\s*;", path.read_text())
    if match is None:
        raise ValueError(f"{path}: no 'localparam int SLOTS = N;'")
    return int(match.group(1))


SLOTS = read_slots()


def _signed8(value):
    value &= 0xFF
    return value - 0x100 if value & 0x80 else value


# FIELDS

def decode_candidate(word32):
    word32 &= 0xFFFFFFFF
    et = word32 & 0x3FF
    phi = (word32 >> 18) & 0xFF
    return {
        "et": et,
        "eta": _signed8(word32 >> 10),
        "phi": phi,
        "charge_valid": (word32 >> 27) & 1,
        "sign": (word32 >> 26) & 1,
        "quality": (word32 >> 28) & 3,
        "isolation": (word32 >> 30) & 3,
        "present": et != 0 and phi < PHI_BINS,
    }


def encode_candidate(et=0, eta=0, phi=0, charge_valid=0, sign=0, quality=0, isolation=0):
    return ((et & 0x3FF) | (eta & 0xFF) << 10 | (phi & 0xFF) << 18
            | (sign & 1) << 26 | (charge_valid & 1) << 27
            | (quality & 3) << 28 | (isolation & 3) << 30)


def candidates_of(obj_word):
    return [decode_candidate(obj_word >> (32 * i)) for i in range(CANDIDATES)]


def pack_candidates(words):
    value = 0
    for index, word in enumerate(words):
        value |= (word & 0xFFFFFFFF) << (32 * index)
    return value


def unpack_slot(words8):
    words = list(words8) + [0] * (SLOT_WORDS - len(words8))
    control, cuts = words[0], words[1]
    requirements = []
    for r in range(REQUIREMENTS):
        low, high = words[2 + 2 * r], words[3 + 2 * r]
        requirements.append({
            "et_min": low & 0x3FF,
            "charge_req": (low >> 10) & 3,
            "lut": (low >> 12) & 0xFFFF,
            "eta_min": _signed8(high),
            "eta_max": _signed8(high >> 8),
            "phi_lo": (high >> 16) & 0xFF,
            "phi_hi": (high >> 24) & 0xFF,
        })
    return {
        "enable": control & 1,
        "type": (control >> 1) & 3,
        "count": (control >> 3) & 3,
        "corr": (control >> 5) & 3,
        "deta_min": cuts & 0xFF,
        "deta_max": (cuts >> 8) & 0xFF,
        "dphi_min": (cuts >> 16) & 0xFF,
        "dphi_max": (cuts >> 24) & 0xFF,
        "req": requirements,
    }


def pack_slot(enable=1, type=0, count=1, corr=0, deta_min=0, deta_max=255,
              dphi_min=0, dphi_max=255, req=()):
    words = [(enable & 1) | (type & 3) << 1 | (count & 3) << 3 | (corr & 3) << 5,
             (deta_min & 0xFF) | (deta_max & 0xFF) << 8 | (dphi_min & 0xFF) << 16 | (dphi_max & 0xFF) << 24]
    requirements = list(req) + [{}] * (REQUIREMENTS - len(req))
    for requirement in requirements:
        r = {"et_min": 0, "charge_req": 0, "lut": 0xFFFF, "eta_min": -128, "eta_max": 127,
             "phi_lo": 0, "phi_hi": 143}
        r.update(requirement)
        words.append((r["et_min"] & 0x3FF) | (r["charge_req"] & 3) << 10 | (r["lut"] & 0xFFFF) << 12)
        words.append((r["eta_min"] & 0xFF) | (r["eta_max"] & 0xFF) << 8
                     | (r["phi_lo"] & 0xFF) << 16 | (r["phi_hi"] & 0xFF) << 24)
    return words


def unpack_term(words3):
    words = list(words3) + [0] * (TERM_WORDS - len(words3))
    return {"enable": words[0] & 1,
            "require": words[1] & 0xFFFFFFFF,
            "veto": words[2] & 0xFFFFFFFF}


def pack_term(enable=1, require=0, veto=0):
    return [enable & 1, require & 0xFFFFFFFF, veto & 0xFFFFFFFF]


# MATCHING

def candidate_matches(candidate, requirement):
    if not candidate["present"]:
        return False
    if candidate["et"] < requirement["et_min"]:
        return False
    if not requirement["eta_min"] <= candidate["eta"] <= requirement["eta_max"]:
        return False

    phi, low, high = candidate["phi"], requirement["phi_lo"], requirement["phi_hi"]
    if low <= high:
        inside = low <= phi <= high
    else:
        inside = phi >= low or phi <= high
    if not inside:
        return False

    charge_req = requirement["charge_req"]
    if charge_req and not candidate["charge_valid"]:
        return False
    if charge_req == 1 and candidate["sign"] != 0:
        return False
    if charge_req == 2 and candidate["sign"] != 1:
        return False

    index = candidate["isolation"] << 2 | candidate["quality"]
    return bool((requirement["lut"] >> index) & 1)


def delta_eta(eta_a, eta_b):
    # 9-bit difference, so 127 against -128 gives 255 rather than wrapping
    return abs(eta_a - eta_b)


def delta_phi(phi_a, phi_b):
    difference = abs(phi_a - phi_b) % PHI_BINS
    return min(difference, PHI_BINS - difference)


def pair_passes(a, b, slot):
    deta = delta_eta(a["eta"], b["eta"])
    dphi = delta_phi(a["phi"], b["phi"])
    return (slot["deta_min"] <= deta <= slot["deta_max"]
            and slot["dphi_min"] <= dphi <= slot["dphi_max"])


def correlation_passes(chosen, corr):
    if corr in (CORR_ANY, 3):
        return True
    if not all(c["charge_valid"] for c in chosen):
        return False
    all_equal = len({c["sign"] for c in chosen}) == 1
    return all_equal if corr == CORR_LIKE else not all_equal


# CONDITIONS

def condition_from_slot(slot, candidates_by_type):
    if not slot["enable"] or slot["count"] == 0 or slot["type"] == 3:
        return False
    count = slot["count"]
    candidates = candidates_by_type[slot["type"]]
    matches = [[i for i in range(CANDIDATES) if candidate_matches(candidates[i], slot["req"][r])]
               for r in range(count)]
    if count == 1:
        return bool(matches[0])

    pair_ok = [[i != j and pair_passes(candidates[i], candidates[j], slot) for j in range(CANDIDATES)]
               for i in range(CANDIDATES)]
    for a in matches[0]:
        for b in matches[1]:
            if not pair_ok[a][b]:
                continue
            if count == 2:
                if correlation_passes([candidates[a], candidates[b]], slot["corr"]):
                    return True
                continue
            for c in matches[2]:
                if pair_ok[a][c] and pair_ok[b][c] and correlation_passes(
                        [candidates[a], candidates[b], candidates[c]], slot["corr"]):
                    return True
    return False


def _candidates_by_type(obj_words):
    return [candidates_of(word) for word in obj_words]


def slot_condition(slot_words8, obj_words):
    return condition_from_slot(unpack_slot(slot_words8), _candidates_by_type(obj_words))


def condition_bits(slot_words, obj_words):
    candidates = _candidates_by_type(obj_words)
    bits = 0
    for index, words in enumerate(slot_words):
        if condition_from_slot(unpack_slot(words), candidates):
            bits |= 1 << index
    return bits


# ALGORITHMS

def algorithm_bits(conditions, term_words, slots):
    stored = (1 << slots) - 1
    bits = 0
    for algorithm in range(ALGORITHMS):
        for t in range(TERMS_PER_ALGORITHM):
            term = unpack_term(term_words[algorithm * TERMS_PER_ALGORITHM + t])
            require, veto = term["require"] & stored, term["veto"] & stored
            if term["enable"] and conditions & require == require and conditions & veto == 0:
                bits |= 1 << algorithm
                break
    return bits


def tile_algorithms(slot_words, term_words, obj_words):
    conditions = condition_bits(slot_words, obj_words)
    return algorithm_bits(conditions, term_words, len(slot_words))


# CONFIGURATION STORE

def slot_address(slot, word):
    return slot * SLOT_STRIDE + word


def term_address(term, word):
    return TERM_BASE + term * TERM_STRIDE + word


def strobe_mask(strobe):
    return sum(0xFF << (8 * i) for i in range(4) if (strobe >> i) & 1)


class Tile:
    """Configuration of one tile, addressed by word address in the tile window."""

    def __init__(self, slots=None):
        self.slots = SLOTS if slots is None else slots
        self.slot_words = [[0] * SLOT_WORDS for _ in range(self.slots)]
        self.term_words = [[0] * TERM_WORDS for _ in range(TERMS)]

    def _locate(self, word_addr):
        word_addr &= 0x3FF
        if word_addr < TERM_BASE:
            slot, word = divmod(word_addr, SLOT_STRIDE)
            if slot < self.slots and word < SLOT_WORDS:
                return self.slot_words[slot], word, SLOT_WORD_MASKS[word]
        elif word_addr < TERM_BASE + TERMS * TERM_STRIDE:
            term, word = divmod(word_addr - TERM_BASE, TERM_STRIDE)
            if word < TERM_WORDS:
                mask = 1 if word == 0 else (1 << self.slots) - 1
                return self.term_words[term], word, mask
        return None

    def mapped(self, word_addr):
        return self._locate(word_addr) is not None

    def write(self, word_addr, data, strobe=0xF):
        place = self._locate(word_addr)
        if place is None:
            return
        words, word, mask = place
        bytes_written = strobe_mask(strobe)
        words[word] = ((words[word] & ~bytes_written) | (data & bytes_written)) & mask

    def read(self, word_addr):
        place = self._locate(word_addr)
        if place is None:
            return 0
        words, word, _ = place
        return words[word]

    def load_slot(self, slot, words8):
        for word, value in enumerate(words8):
            self.write(slot_address(slot, word), value)

    def load_term(self, term, words3):
        for word, value in enumerate(words3):
            self.write(term_address(term, word), value)

    def conditions(self, obj_words):
        return condition_bits(self.slot_words, obj_words)

    def evaluate(self, obj_words):
        return tile_algorithms(self.slot_words, self.term_words, obj_words)

    def copy(self):
        other = Tile(self.slots)
        other.slot_words = [list(words) for words in self.slot_words]
        other.term_words = [list(words) for words in self.term_words]
        return other
