diff -ru a/model/gtl_top_model.py b/model/gtl_top_model.py
--- a/model/gtl_top_model.py
+++ b/model/gtl_top_model.py
@@ -5,7 +5,9 @@
 ALGORITHMS = 64
 ALGORITHMS_PER_TILE = 8
 SPACING = 30                           # cycles between accepted starts, at least
+RUN_FIRST = 2                          # first cycle of a crossing that needs run, the last is its prescale cycle
 FACTOR_MASK = 0xFFFFFF
+ALL_ALGORITHMS = (1 << ALGORITHMS) - 1
 OKAY, SLVERR = 0, 2
 
 # ADDRESS MAP
@@ -14,6 +16,8 @@
 CROSSINGS = 0x0008
 INCOMPLETE = 0x000C
 DROPPED = 0x0010
+FINOR_MASK = 0x0020
+VETO_MASK = 0x0028
 PRESCALE = 0x0100
 TILE_BASE = 0x8000
 TILE_STRIDE = 0x1000
@@ -28,11 +32,20 @@
 SATURATES = {"crossings": False, "incomplete": True, "dropped": True}
 WIDTHS = {"crossings": 32, "incomplete": 16, "dropped": 16}
 
+# mask halves: address to (mask, first algorithm)
+MASK_HALVES = {FINOR_MASK: ("finor", 0), FINOR_MASK + 4: ("finor", 32),
+               VETO_MASK: ("veto", 0), VETO_MASK + 4: ("veto", 32)}
+MASK_RESETS = {"finor": ALL_ALGORITHMS, "veto": 0}
+
 
 def decision_latency(slots):
     return 11 + slots
 
 
+def prescale_delay(slots):
+    return 9 + slots
+
+
 def slot_address(tile, slot, word):
     return TILE_BASE + TILE_STRIDE * tile + SLOT_WINDOW * slot + 4 * word
 
@@ -58,7 +71,7 @@
     """Where a byte address goes: ("register", address), ("prescale", a), ("tile", t, word) or None."""
     address &= 0xFFFC
     if address < 0x1000:
-        if address in (CONTROL, INFO) or address in COUNTERS:
+        if address in (CONTROL, INFO) or address in COUNTERS or address in MASK_HALVES:
             return ("register", address)
         if PRESCALE <= address < PRESCALE + 4 * ALGORITHMS:
             return ("prescale", (address - PRESCALE) // 4)
@@ -103,6 +116,7 @@
     complete: bool = True
     run_held: bool = True
     maybe: bool = False                # start accepted or not, depending on the reset release
+    masks: dict = None                 # as held after the prescale cycle
 
 
 @dataclasses.dataclass
@@ -119,8 +133,9 @@
 class GtlTop:
     """The top: link checker, run, prescale, final-OR and the registers, stepped one clk cycle at a time.
 
-    A register access lands between two cycles. Counters are kept as a pair (certain, possible), so that
-    words whose fate depends on the exact reset release (step with uncertain=True) widen the range only.
+    A register access lands between two cycles: one made after step() of cycle n lands in cycle n. Counters
+    are kept as a pair (certain, possible), so that words whose fate depends on the exact reset release (step
+    with uncertain=True) widen the range only.
     """
 
     def __init__(self, slots=None, tile_factory=None):
@@ -128,6 +143,7 @@
         factory = tile_factory or _tile_factory(self.slots)
         self.tiles = [factory() for _ in range(TILES)]
         self.latency = decision_latency(self.slots)
+        self.prescale_delay = prescale_delay(self.slots)
         self.factors = [0] * ALGORITHMS
         self.cycle = 0
         self.reset_core()
@@ -137,11 +153,15 @@
         self.run = 0
         self.counts = [0] * ALGORITHMS
         self.counters = {name: [0, 0] for name in WIDTHS}
+        self.masks = dict(MASK_RESETS)
         self.flight = []
         self.pending = None
         self.last_start = None
         self.last_maybe_start = None
 
+    def reset_axi(self):
+        """The AXI reset reaches nothing in the core: run, counters, factors, masks and menus are kept."""
+
     # REGISTERS
     def access(self, write, address, data=0, strobe=0xF):
         """One AXI access: (resp, read data)."""
@@ -170,6 +190,14 @@
             return OKAY, self.run
         if register == INFO:
             return OKAY, 0 if write else self.slots | TILES << 8
+        if register in MASK_HALVES:
+            name, first = MASK_HALVES[register]
+            half = self.masks[name] >> first & 0xFFFFFFFF
+            if write:
+                half = merge(half, data, strobe)
+                self.masks[name] = self.masks[name] & ~(0xFFFFFFFF << first) | half << first
+                return OKAY, 0
+            return OKAY, half
         name = COUNTERS[register]
         if write:
             if strobe:
@@ -228,7 +256,7 @@
         if not rule:
             self._count("dropped", maybe=uncertain)
             return
-        crossing = Crossing(cycle, cycle + self.latency, [data, 0, 0], run_held=bool(self.run), maybe=uncertain)
+        crossing = Crossing(cycle, cycle + self.latency, [data, 0, 0], maybe=uncertain)
         if uncertain:
             self.last_maybe_start = cycle
         else:
@@ -257,17 +285,26 @@
                 self.counts[algorithm] += 1
         return passed
 
+    @staticmethod
+    def final_or(algo, masks):
+        return int((algo & masks["finor"]) != 0 and (algo & masks["veto"]) == 0)
+
     def _decide(self, crossing):
         passed = crossing.run_held and crossing.complete
         algo = self.prescale(self.algorithms(crossing.words)) if passed else 0
-        return Decision(crossing.due, crossing.start, int(algo != 0), algo, passed, crossing.maybe, crossing.complete)
+        final_or = self.final_or(algo, crossing.masks) if passed else 0
+        return Decision(crossing.due, crossing.start, final_or, algo, passed, crossing.maybe, crossing.complete)
 
     def step(self, valid=False, obj_type=0, data=0, uncertain=False):
         """One clk cycle with this word at the ports. Returns the decision whose dec_valid is in this cycle."""
         cycle = self.cycle
         self._link(cycle, bool(valid), obj_type & 3, data, uncertain)
         for crossing in self.flight:
-            crossing.run_held = crossing.run_held and bool(self.run)
+            if RUN_FIRST <= cycle - crossing.start <= self.prescale_delay:
+                crossing.run_held = crossing.run_held and bool(self.run)
+            # a mask write that lands in the prescale cycle still counts
+            if cycle == crossing.start + self.prescale_delay + 1:
+                crossing.masks = dict(self.masks)
         decision = None
         if self.flight and self.flight[0].due == cycle:
             decision = self._decide(self.flight.pop(0))
diff -ru a/model/test_gtl_top_model.py b/model/test_gtl_top_model.py
--- a/model/test_gtl_top_model.py
+++ b/model/test_gtl_top_model.py
@@ -283,23 +283,68 @@
     assert model.counts[0] == 0
 
 
-def test_run_set_after_the_start_decides_zero():
+def run_landing(model, start, landings, last, bits=1):
+    """Steps up to cycle last with a crossing at start; run takes landings[n] at the end of cycle n."""
+    words = {start: (1, 0, bits), start + 1: (1, 1, 0), start + 2: (1, 2, 0)}
+    decisions = []
+    while model.cycle <= last:
+        cycle = model.cycle
+        decisions.append(model.step(*words.get(cycle, (0, 0, 0))))
+        if cycle in landings:
+            model.access(True, top.CONTROL, landings[cycle])
+    return [d for d in decisions if d is not None]
+
+
+def test_run_set_landing_in_cycle_2_decides_zero():
     model = fake_top()
     model.access(True, top.prescale_address(0), 1)
-    decisions = [model.step(1, 0, 1), model.step(1, 1, 0)]
-    model.access(True, top.CONTROL, 1)
-    decisions += [model.step(1, 2, 0)] + [model.step() for _ in range(27)]
+    decisions = run_landing(model, 0, {2: 1}, 29)
     decisions += fires(model, [1])
-    assert [d.algo for d in decisions if d is not None] == [0, 1]
+    assert [d.algo for d in decisions] == [0, 1]
 
 
-def test_run_cleared_in_the_decision_cycle_decides_zero():
+def test_run_cleared_in_the_decision_cycle_leaves_it_to_pass():
     model = fake_top()
     start_run(model, {0: 1})
-    decisions = [model.step(1, 0, 1)] + [model.step() for _ in range(model.latency - 1)]
-    model.access(True, top.CONTROL, 0)
-    decisions.append(model.step())
-    assert [(d.cycle, d.algo) for d in decisions if d is not None] == [(model.latency, 0)]
+    decisions = run_landing(model, 0, {model.latency - 1: 0}, model.latency)
+    assert [(d.cycle, d.algo, d.passed) for d in decisions] == [(model.latency, 1, True)]
+
+
+@pytest.mark.parametrize("slots", [12, 15, 20])
+@pytest.mark.parametrize("offset", range(-3, 4))
+def test_run_clear_landing_around_the_prescale_cycle(slots, offset):
+    model = fake_top(slots)
+    start_run(model, {0: 1, 1: 2})
+    landing = 9 + slots + offset
+    decisions = run_landing(model, 4, {4 + landing: 0}, 4 + model.latency, bits=0b11)
+    passed = offset >= 0
+    assert [(d.final_or, d.algo, d.passed) for d in decisions] == [(int(passed), int(passed), passed)]
+    assert model.counts == [0, int(passed)] + [0] * 62
+
+    # the next two fires of the factor 2 algorithm show its count
+    model.access(True, top.CONTROL, 1)
+    idle(model, top.SPACING)
+    decisions = fires(model, [0b10, 0b10])
+    assert [d.algo for d in decisions] == ([0b10, 0] if passed else [0, 0b10])
+
+
+@pytest.mark.parametrize("slots", [12, 15, 20])
+@pytest.mark.parametrize("landing", range(-3, 5))
+def test_run_set_landing_around_the_start(slots, landing):
+    model = fake_top(slots)
+    model.access(True, top.prescale_address(0), 1)
+    decisions = run_landing(model, 6, {6 + landing: 1}, 6 + model.latency)
+    passed = landing <= 1
+    assert [(d.start, d.final_or, d.algo, d.passed) for d in decisions] == [(6, int(passed), int(passed), passed)]
+
+
+@pytest.mark.parametrize("low", range(-2, 30))
+def test_run_low_for_one_cycle_cancels_only_from_cycle_2_to_the_prescale_cycle(low):
+    model = fake_top()
+    start_run(model, {0: 1})
+    decisions = run_landing(model, 4, {4 + low - 1: 0, 4 + low: 1}, 4 + model.latency)
+    passed = not 2 <= low <= 9 + model.slots
+    assert [(d.algo, d.passed) for d in decisions] == [(int(passed), passed)]
 
 
 def test_core_reset_cuts_crossings_in_flight():
@@ -388,3 +433,229 @@
     # the veto-only term fires on empty candidates, except on the incomplete crossing
     assert [d.algo for d in decisions] == [1 << 19, 0, 1 << 19]
     assert model.counter_range("incomplete") == (1, 1)
+
+
+# MASKS
+
+MASK_ADDRESSES = (top.FINOR_MASK, top.FINOR_MASK + 4, top.VETO_MASK, top.VETO_MASK + 4)
+
+
+def write_mask(model, address, value, strobe=0xF):
+    assert model.access(True, address, value, strobe) == (OKAY, 0)
+
+
+def set_masks(model, finor, veto):
+    for address, value in zip(MASK_ADDRESSES, (finor, finor >> 32, veto, veto >> 32)):
+        write_mask(model, address, value & 0xFFFFFFFF)
+
+
+def read_masks(model):
+    values = [model.access(False, address) for address in MASK_ADDRESSES]
+    assert all(resp == OKAY for resp, _ in values)
+    return [value for _, value in values]
+
+
+def run_to(model, cycle, words=None):
+    """Steps up to and including cycle, with words[c] at the ports in cycle c; returns the decisions."""
+    words = words or {}
+    decisions = []
+    while model.cycle <= cycle:
+        decisions.append(model.step(*words.get(model.cycle, (0, 0, 0))))
+    return [d for d in decisions if d is not None]
+
+
+def crossing_words(start, bits):
+    return {start: (1, 0, bits), start + 1: (1, 1, 0), start + 2: (1, 2, 0)}
+
+
+def test_mask_addresses_are_top_registers():
+    for address in MASK_ADDRESSES:
+        assert top.decode(address, 16) == ("register", address)
+        assert top.decode(address | 3, 16) == ("register", address)
+    for address in (0x0018, 0x001C, 0x0030, 0x0034, 0x00FC):
+        assert not top.mapped(address, 16)
+
+
+def test_masks_reset_to_all_ones_and_zero():
+    assert read_masks(fake_top()) == [0xFFFFFFFF, 0xFFFFFFFF, 0, 0]
+
+
+def test_mask_halves_read_back_as_written():
+    model = fake_top()
+    values = [0x01234567, 0x89ABCDEF, 0xFEDCBA98, 0x76543210]
+    for address, value in zip(MASK_ADDRESSES, values):
+        write_mask(model, address, value)
+    assert read_masks(model) == values
+    assert model.masks == {"finor": 0x89ABCDEF01234567, "veto": 0x76543210FEDCBA98}
+    set_masks(model, 0, top.ALL_ALGORITHMS)
+    assert read_masks(model) == [0, 0, 0xFFFFFFFF, 0xFFFFFFFF]
+    write_mask(model, top.VETO_MASK + 4 | 2, 0x0000FFFF)
+    assert model.access(False, top.VETO_MASK + 4 | 1) == (OKAY, 0x0000FFFF)
+
+
+@pytest.mark.parametrize("strobe", range(16))
+@pytest.mark.parametrize("address", MASK_ADDRESSES)
+def test_mask_write_changes_exactly_the_strobed_bytes(address, strobe):
+    model = fake_top()
+    values = [0x11223344, 0x55667788, 0x99AABBCC, 0xDDEEFF00]
+    for target, value in zip(MASK_ADDRESSES, values):
+        write_mask(model, target, value)
+    write_mask(model, address, 0xA5C3E10F, strobe)
+    index = MASK_ADDRESSES.index(address)
+    expected = list(values)
+    expected[index] = top.merge(values[index], 0xA5C3E10F, strobe)
+    assert read_masks(model) == expected
+    if strobe == 0:
+        assert expected == values
+
+
+def test_core_reset_restores_the_masks_and_the_axi_reset_keeps_them():
+    model = fake_top()
+    set_masks(model, 0x0F0F0F0F0F0F0F0F, 0x8000000000000001)
+    model.reset_axi()
+    assert read_masks(model) == [0x0F0F0F0F, 0x0F0F0F0F, 0x00000001, 0x80000000]
+    model.reset_core()
+    assert read_masks(model) == [0xFFFFFFFF, 0xFFFFFFFF, 0, 0]
+
+
+def test_monitoring_algorithm_is_recorded_and_kept_out_of_the_final_or():
+    model = fake_top()
+    start_run(model, {5: 1, 44: 1})
+    set_masks(model, top.ALL_ALGORITHMS & ~(1 << 44), 0)
+    decisions = fires(model, [1 << 44, 1 << 44 | 1 << 5, 1 << 5])
+    assert [(d.final_or, d.algo) for d in decisions] == [(0, 1 << 44), (1, 1 << 44 | 1 << 5), (1, 1 << 5)]
+
+
+def test_veto_wins_over_the_mask():
+    model = fake_top()
+    start_run(model, {2: 1, 33: 1, 60: 1})
+    set_masks(model, 1 << 2 | 1 << 33, 1 << 33 | 1 << 60)
+    decisions = fires(model, [1 << 2, 1 << 2 | 1 << 60, 1 << 33, 1 << 2 | 1 << 33, 1 << 60])
+    assert [d.final_or for d in decisions] == [1, 0, 0, 0, 0]
+    assert [d.algo for d in decisions] == [1 << 2, 1 << 2 | 1 << 60, 1 << 33, 1 << 2 | 1 << 33, 1 << 60]
+
+
+@pytest.mark.parametrize("algorithm", range(top.ALGORITHMS))
+def test_each_mask_bit_acts_on_its_own_algorithm(algorithm):
+    other = (algorithm + 29) % top.ALGORITHMS
+    model = fake_top()
+    start_run(model, {algorithm: 1, other: 1})
+    bit, rest = 1 << algorithm, 1 << other
+    set_masks(model, bit, 0)
+    outcomes = [d.final_or for d in fires(model, [bit, rest, bit | rest])]
+    set_masks(model, top.ALL_ALGORITHMS & ~bit, 0)
+    outcomes += [d.final_or for d in fires(model, [bit, rest])]
+    set_masks(model, top.ALL_ALGORITHMS, bit)
+    outcomes += [d.final_or for d in fires(model, [bit, rest, bit | rest])]
+    set_masks(model, top.ALL_ALGORITHMS, top.ALL_ALGORITHMS & ~bit)
+    outcomes += [d.final_or for d in fires(model, [bit, rest])]
+    assert outcomes == [1, 0, 1, 0, 1, 0, 1, 0, 1, 0]
+
+
+def test_prescaled_away_veto_does_not_veto():
+    model = fake_top()
+    start_run(model, {7: 1, 50: 3})
+    set_masks(model, 1 << 7, 1 << 50)
+    decisions = fires(model, [1 << 7 | 1 << 50] * 6)
+    assert [d.final_or for d in decisions] == [1, 1, 0, 1, 1, 0]
+    assert [d.algo >> 50 & 1 for d in decisions] == [0, 0, 1, 0, 0, 1]
+
+
+def test_factor_zero_veto_does_not_veto():
+    model = fake_top()
+    start_run(model, {7: 1, 50: 0})
+    set_masks(model, top.ALL_ALGORITHMS, 1 << 50)
+    decisions = fires(model, [1 << 7 | 1 << 50, 1 << 50])
+    assert [(d.final_or, d.algo) for d in decisions] == [(1, 1 << 7), (0, 0)]
+
+
+def test_masks_leave_algo_and_counts_alone():
+    bits = [1 << 1 | 1 << 40, 1 << 40, 1 << 1, 1 << 1 | 1 << 40, 1 << 40, 1 << 40]
+    results = []
+    for finor, veto in ((top.ALL_ALGORITHMS, 0), (1 << 1, 1 << 40), (0, top.ALL_ALGORITHMS)):
+        model = fake_top()
+        start_run(model, {1: 2, 40: 3})
+        set_masks(model, finor, veto)
+        results.append(([d.algo for d in fires(model, bits)], list(model.counts)))
+    assert results[0] == results[1] == results[2]
+
+
+@pytest.mark.parametrize("offset", range(-4, 5))
+def test_mask_write_lands_around_the_prescale_cycle(offset):
+    model = fake_top()
+    start_run(model, {9: 1})
+    starts = [2, 2 + top.SPACING]
+    words = {**crossing_words(starts[0], 1 << 9), **crossing_words(starts[1], 1 << 9)}
+    prescale_cycle = starts[0] + model.prescale_delay
+    decisions = run_to(model, prescale_cycle + offset, words)
+    write_mask(model, top.FINOR_MASK, 0)
+    decisions += run_to(model, starts[1] + model.latency + 2, words)
+    assert [d.start for d in decisions] == starts
+    assert [d.final_or for d in decisions] == [0 if offset <= 0 else 1, 0]
+    assert [d.algo for d in decisions] == [1 << 9] * 2
+
+
+def test_write_to_one_half_applies_alone():
+    model = fake_top()
+    start_run(model, {3: 1, 40: 1})
+    words = crossing_words(0, 1 << 3 | 1 << 40)
+    decisions = run_to(model, model.prescale_delay, words)
+    write_mask(model, top.VETO_MASK, 1 << 3)
+    decisions += run_to(model, model.prescale_delay + 1, words)
+    write_mask(model, top.FINOR_MASK + 4, 0)
+    write_mask(model, top.FINOR_MASK, 0)
+    decisions += idle(model, 10)
+    assert [(d.final_or, d.algo) for d in decisions] == [(0, 1 << 3 | 1 << 40)]
+
+    model = fake_top()
+    start_run(model, {3: 1, 40: 1})
+    set_masks(model, 1 << 3, 0)
+    decisions = run_to(model, model.prescale_delay, words)
+    write_mask(model, top.FINOR_MASK + 4, 1 << 8)
+    decisions += run_to(model, model.prescale_delay + 1, words)
+    write_mask(model, top.FINOR_MASK, 0)
+    decisions += idle(model, 10)
+    assert [d.final_or for d in decisions] == [1]
+    assert read_masks(model)[:2] == [0, 1 << 8]
+
+
+def test_run_cleared_with_a_veto_pending_decides_zero_and_keeps_the_count():
+    model = fake_top()
+    start_run(model, {4: 1, 20: 2})
+    set_masks(model, 1 << 4, 1 << 20)
+    decisions = crossing(model, 1 << 4 | 1 << 20)
+    decisions += [model.step(1, 0, 1 << 4 | 1 << 20), model.step(1, 1, 0), model.step(1, 2, 0)]
+    decisions += [model.step() for _ in range(10)]
+    model.access(True, top.CONTROL, 0)
+    decisions += [model.step() for _ in range(5)]
+    model.access(True, top.CONTROL, 1)
+    decisions += [model.step() for _ in range(12)]
+    decisions += fires(model, [1 << 4 | 1 << 20, 1 << 4])
+    decisions = [d for d in decisions if d is not None]
+    assert [(d.final_or, d.algo, d.passed) for d in decisions] == [
+        (1, 1 << 4, True), (0, 0, False), (0, 1 << 4 | 1 << 20, True), (1, 1 << 4, True)]
+    assert model.counts[20] == 0
+
+
+def test_core_reset_in_traffic_brings_back_the_or_of_dec_algo():
+    model = fake_top()
+    start_run(model, {6: 1, 61: 1})
+    set_masks(model, 1 << 61, 1 << 6)
+    first = fires(model, [1 << 6 | 1 << 61, 1 << 61])
+    model.step(1, 0, 1 << 6)
+    idle(model, 8)
+    model.reset_core()
+    assert read_masks(model) == [0xFFFFFFFF, 0xFFFFFFFF, 0, 0]
+    assert idle(model, 40) == []
+    start_run(model, {})
+    second = fires(model, [1 << 6 | 1 << 61, 1 << 6, 0])
+    assert [(d.final_or, d.algo) for d in first + second] == [
+        (0, 1 << 6 | 1 << 61), (1, 1 << 61), (1, 1 << 6 | 1 << 61), (1, 1 << 6), (0, 0)]
+
+
+def test_crossing_that_does_not_pass_is_zero_whatever_the_masks():
+    model = fake_top()
+    start_run(model, {0: 1})
+    set_masks(model, top.ALL_ALGORITHMS, 0)
+    decisions = crossing(model, 1, muon=False) + idle(model, model.latency)
+    assert [(d.final_or, d.algo, d.passed) for d in decisions] == [(0, 0, False)]
