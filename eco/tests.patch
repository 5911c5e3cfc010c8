diff -ru a/tests/gen_top_cases.py b/tests/gen_top_cases.py
--- a/tests/gen_top_cases.py
+++ b/tests/gen_top_cases.py
@@ -44,21 +44,33 @@
     return cycle + (cycle & 1)
 
 
+def is_mask(address):
+    return address & 0xFFFC in top.MASK_HALVES
+
+
+def exact_run(command):
+    """A run write that lands exactly in the cycle that ends with its handshake's AXI edge."""
+    return (command.address & 0xFFFC == top.CONTROL and command.handshake[0] == command.handshake[1]
+            and not command.core_touched and not command.axi_abandoned)
+
+
 def write_windows(launch, count):
     """Landing windows of back-to-back mapped writes launched from this cycle."""
     step = ACCEPT + RESPONSE[True]
     return [(launch + step * index + ACCEPT - 1, launch + step * (index + 1) + 1) for index in range(count)]
 
 
-def run_outcome(start, decision, transitions):
+def run_outcome(start, decision, transitions, needed=None):
     """Whether run certainly holds (True) or certainly drops (False) over a crossing's flight; None when open.
 
-    transitions are (first, last, level) windows in which run takes its new level at an unknown cycle. The
-    core samples run at cycles of its own near the ports' cycles, so the flight is taken wide for a pass and
-    narrow for a drop.
+    transitions are (first, last, level) windows in which run takes its new level at an unknown cycle, and an
+    exact landing has the empty window (cycle, cycle - 1). Without needed, the flight is taken wide for a pass
+    and narrow for a drop. With needed, the cycles in which the crossing needs run are exactly these.
     """
     outer = (start - START_ZONE[0], decision + DECISION_ZONE[1])
     inner = (start + START_ZONE[1], decision - DECISION_ZONE[0])
+    if needed is not None:
+        outer = inner = needed
     segments, level, cursor = [], 0, -10**9
     for first, last, new in sorted(transitions):
         segments.append((cursor, first - 1, level))
@@ -295,6 +307,14 @@
                 return launch
             launch += 2
 
+    def run_outcome(self, start, transitions):
+        """The outcome of the crossing at start: by the wide flight, or else by its exact run cycles."""
+        outcome = run_outcome(start, start + self.latency, transitions)
+        if outcome is None:
+            needed = (start + top.RUN_FIRST, start + top.prescale_delay(self.slots))
+            outcome = run_outcome(start, start + self.latency, transitions, needed)
+        return outcome
+
     def place_run(self, values, earliest=None, one_flight=False):
         """Earliest even launch cycle for back-to-back run writes that leave no crossing's outcome open.
 
@@ -343,16 +363,26 @@
 
         landings, snapshots = {}, {}
         for command in self.commands:
+            landing = command.landing
+            if command.write and exact_run(command):
+                landing = command.handshake[0]
+            if command.write and is_mask(command.address):
+                # A mask write decides the crossing around it, so its landing must be exact. It lands in the
+                # cycle that ends with the handshake's AXI edge, and the model takes it before that edge's step.
+                if command.handshake[0] != command.handshake[1] or command.core_touched or command.axi_abandoned:
+                    raise ValueError(f"{self.name}: mask write {command.number} has no exact landing")
+                landing = command.handshake[0]
             # The slave may pass a write on once it has seen both valids, ahead of the handshake.
             if command.axi_abandoned and command.abandoned_at < command.handshake[0] - ACCEPT + 2:
                 continue
-            landings.setdefault(command.landing, []).append(command)
+            landings.setdefault(landing, []).append(command)
             target = top.decode(command.address, self.slots)
             if not command.write and target is not None and target[0] == "register" and target[1] in top.COUNTERS:
                 snapshots.setdefault(command.handshake[0] - 6, []).append((command, 0))
                 snapshots.setdefault(command.response[1] + 1, []).append((command, 1))
 
         in_reset, cut, settle, reset_due = set(), set(), set(), {}
+        axi_due = {assert_at for assert_at, _ in self.axi_windows}
         for assert_at, release in self.core_windows:
             assert release - assert_at > CUT_GRACE + 1
             in_reset.update(range(assert_at, release))
@@ -417,7 +447,8 @@
                     old = model.run
                     model.access(True, address, command.data, command.strobe)
                     if model.run != old:
-                        transitions.append((*command.window, model.run))
+                        window = (cycle, cycle - 1) if exact_run(command) else command.window
+                        transitions.append((*window, model.run))
                         if model.run:
                             check_configured(cycle)
                     return
@@ -494,6 +525,8 @@
                 for name in clears:
                     clears[name].append(reset_due[cycle])
 
+            if cycle in axi_due:
+                model.reset_axi()
             for command in sorted(landings.get(cycle, []), key=lambda command: command.number):
                 land(command, cycle)
             for command, side in snapshots.get(cycle, []):
@@ -529,7 +562,7 @@
         for decision, maybe in decisions:
             if maybe or not decision.complete:
                 continue
-            outcome = run_outcome(decision.start, decision.cycle, transitions)
+            outcome = self.run_outcome(decision.start, transitions)
             if outcome is None:
                 raise ValueError(f"{self.name}: the crossing started in cycle {decision.start} meets a run change")
             if outcome != decision.passed:
@@ -1259,7 +1292,7 @@
         elif choice < 0.8:
             case.read(rng.choice([top.INFO, top.CONTROL, top.prescale_address(rng.randrange(64)), 0x4000]))
         else:
-            case.write(rng.choice([0x0020, 0x5000, top.term_address(0, 0, 3)]), rng.getrandbits(32))
+            case.write(rng.choice([0x0030, 0x5000, top.term_address(0, 0, 3)]), rng.getrandbits(32))
 
 
 def reset_traffic(slots, seed):
@@ -1518,11 +1551,297 @@
     return case
 
 
+# MASKS
+# Algorithm a fires on an e/gamma candidate at eta a, so that each crossing fires a chosen set of algorithms.
+MASK_REGISTERS = (top.FINOR_MASK, top.FINOR_MASK + 4, top.VETO_MASK, top.VETO_MASK + 4)
+MASK_OFFSETS = range(-4, 5)            # mask landings around a crossing's prescale cycle
+LOW_HALF, HIGH_HALF = range(32), range(32, 64)
+
+
+def mask_halves(finor, veto):
+    return [finor & 0xFFFFFFFF, finor >> 32, veto & 0xFFFFFFFF, veto >> 32]
+
+
+def set_masks(case, finor, veto):
+    for address, value in zip(MASK_REGISTERS, mask_halves(finor, veto)):
+        case.write(address, value)
+
+
+def read_masks(case, at=None):
+    for index, address in enumerate(MASK_REGISTERS):
+        case.read(address, at=at if index == 0 else None)
+
+
+def bits_of(algorithms):
+    return sum(1 << algorithm for algorithm in set(algorithms))
+
+
+def eta_menu(case):
+    for tile in range(top.TILES):
+        for bit in range(8):
+            eta = 8 * tile + bit
+            load_slot(case, tile, bit, pack_slot(type=0, count=1, req=[{"et_min": 1, "eta_min": eta, "eta_max": eta}]))
+            load_terms(case, tile, bit, [pack_term(enable=1, require=1 << bit)])
+
+
+def firing_objects(rng, algorithms):
+    """Words on which the eta menu fires exactly these algorithms; the other candidates have eta out of reach."""
+    candidates = [encode_candidate(et=rng.randint(1, 1023), eta=algorithm, phi=rng.randint(0, 143),
+                                   charge_valid=rng.randint(0, 1), sign=rng.randint(0, 1),
+                                   quality=rng.randint(0, 3), isolation=rng.randint(0, 3))
+                  for algorithm in sorted(set(algorithms))]
+    while len(candidates) < 8:
+        eta = rng.choice((rng.randint(-128, -1), rng.randint(64, 127)))
+        candidates.append(rng.choice((0, encode_candidate(et=rng.randint(1, 1023), eta=eta, phi=rng.randint(0, 143)))))
+    rng.shuffle(candidates)
+    return [pack_candidates(candidates), random_word(rng), random_word(rng)]
+
+
+def firing_stream(case, sets):
+    starts = case.stream(case.master_free + 6, len(sets), lambda index: firing_objects(case.rng, sets[index]))
+    case.cursor = starts[-1] + case.latency + 4
+    return starts
+
+
+def mask_registers(case):
+    rng = case.rng
+    read_masks(case)
+    values = [rng.getrandbits(32) for _ in MASK_REGISTERS]
+    for turn, (address, value) in enumerate(zip(MASK_REGISTERS, values)):
+        load_word(case, address, value, turn)
+    for strobe in (0b0000, 0b0001, 0b0010, 0b0100, 0b1000):
+        for address in MASK_REGISTERS:
+            case.write(address, rng.getrandbits(32), strobe=strobe)
+            case.read(address)
+    for value in (0x00000000, 0xFFFFFFFF):
+        for address in MASK_REGISTERS:
+            case.write(address, value)
+        read_masks(case)
+
+    # each register apart from its neighbours, through every alias of its address
+    for address, value in zip(MASK_REGISTERS, (0x0123ABCD, 0x4567EF01, 0x89AB2345, 0xCDEF6789)):
+        case.write(address | rng.randint(0, 3), value)
+    for alias in range(4):
+        for address in MASK_REGISTERS:
+            case.read(address | alias)
+    for address in (0x001C, 0x0030, 0x0034, 0x003C):
+        case.write(address, 0)
+        case.read(address)
+    read_masks(case)
+
+
+def mask_bits(case, order):
+    """Each algorithm fires alone under a random mask and its complement, the FINOR mask and then the veto."""
+    rng = case.rng
+    finor, veto = rng.getrandbits(64), rng.getrandbits(64)
+    for masks in ((finor, 0), (finor ^ top.ALL_ALGORITHMS, 0), (top.ALL_ALGORITHMS, veto),
+                  (top.ALL_ALGORITHMS, veto ^ top.ALL_ALGORITHMS)):
+        set_masks(case, *masks)
+        firing_stream(case, [[algorithm] for algorithm in order])
+
+    # mixed sets: monitoring algorithms, vetoes of either kind and masks that were changed by single bytes
+    finor = rng.getrandbits(64)
+    veto = bits_of(rng.sample(range(top.ALGORITHMS), 10))
+    set_masks(case, finor, veto)
+    case.write(top.VETO_MASK, 0xFFFFFFFF, strobe=0)
+    case.write(top.FINOR_MASK + 4, 0x00A50000, strobe=0b0100)
+    sets = [rng.sample(range(top.ALGORITHMS), rng.randint(1, 4)) for _ in range(48)]
+    firing_stream(case, sets)
+
+
+def mask_prescale(case):
+    """Masks see only the prescaled bits: a veto algorithm prescaled away or at factor 0 does not veto."""
+    rng = case.rng
+    veto, zero, prescaled, trigger = rng.sample(range(top.ALGORITHMS), 4)
+    case.run_writes([0])
+    for algorithm, factor in ((veto, 3), (zero, 0), (prescaled, 2)):
+        case.write(top.prescale_address(algorithm), factor)
+    set_masks(case, bits_of([trigger, prescaled]), bits_of([veto, zero]))
+    case.set_run(1)
+    sets = ([[veto, trigger]] * 6 + [[zero, trigger]] * 2 + [[zero]] + [[prescaled]] * 4
+            + [[prescaled, veto]] * 3 + [[veto]] * 3 + [[zero, prescaled, trigger]] * 2)
+    firing_stream(case, sets)
+    case.run_writes([0])
+    for algorithm in (veto, zero, prescaled):
+        case.write(top.prescale_address(algorithm), 1)
+    case.set_run(1)
+    case.notes.append(f"prescaled veto {veto}, factor 0 veto {zero}, prescaled FINOR {prescaled}, trigger {trigger}")
+
+
+def mask_landings(case):
+    """Each mask half has a bit flipped by a write that lands at each offset from a crossing's prescale cycle.
+
+    The FINOR halves act on an algorithm that fires alone, the veto halves on one that fires with another.
+    Each offset is passed twice, so that it sees the bit set and cleared.
+    """
+    rng = case.rng
+    delay = top.prescale_delay(case.slots)
+    set_masks(case, top.ALL_ALGORITHMS, 0)
+    finor_low, veto_low = rng.sample(LOW_HALF, 2)
+    finor_high, veto_high = rng.sample(HIGH_HALF, 2)
+    plans = [(top.FINOR_MASK, finor_low, [finor_low]), (top.FINOR_MASK + 4, finor_high, [finor_high]),
+             (top.VETO_MASK, veto_low, [veto_low, finor_high]), (top.VETO_MASK + 4, veto_high, [veto_high, finor_low])]
+    start = case.master_free
+    for address, algorithm, fired in plans:
+        held = mask_halves(top.ALL_ALGORITHMS, 0)[MASK_REGISTERS.index(address)]
+        seen = []
+        for offset in list(MASK_OFFSETS) * 2:
+            # A write launched in cycle n lands in cycle n + ACCEPT - 1, just before its handshake.
+            start += SPACING
+            launch = start + delay + offset - (ACCEPT - 1)
+            while launch % 2 or launch < case.master_free:
+                start, launch = start + 1, launch + 1
+            case.crossing(start, firing_objects(rng, fired))
+            held ^= 1 << algorithm % 32
+            command = case.write(address, held, at=launch)
+            if command.launch != launch:
+                raise ValueError(f"{case.name}: mask write planned for {launch} launched in {command.launch}")
+            seen.append(command.handshake[0] - 1 - (start + delay))
+        case.notes.append(f"mask {address:#06x} bit {algorithm % 32}: landings at prescale cycle {sorted(set(seen))}")
+    case.cursor = start + case.latency + 4
+
+
+def away_from_reset(rng):
+    """Masks with every byte off its reset value: one veto bit in each byte, and that bit and more out of FINOR."""
+    veto = bits_of(8 * byte + rng.randrange(8) for byte in range(8))
+    return top.ALL_ALGORITHMS & ~veto & ~bits_of(rng.sample(range(top.ALGORITHMS), 16)), veto
+
+
+def mask_resets(case):
+    """An rst_n in traffic restores both masks; an s_axi_aresetn leaves them."""
+    rng = case.rng
+    finor, veto = away_from_reset(rng)
+    pool = [algorithm for algorithm in range(top.ALGORITHMS) if not finor >> algorithm & 1 or veto >> algorithm & 1]
+
+    # core reset in traffic, then the masks read at reset and the algorithms they held back pass the final-OR
+    set_masks(case, finor, veto)
+    read_masks(case)
+    case.wait_idle(4)
+    sets = [rng.sample(pool, rng.randint(1, 3)) for _ in range(24)]
+    starts = firing_stream(case, sets)
+    release = case.core_reset(starts[6] + 11, 9)
+    case.cursor = release
+    read_masks(case, at=release)
+    case.set_run(1, earliest=starts[9])
+    case.cursor = starts[-1] + case.latency + 4
+
+    # AXI reset in traffic, with the masks held and still acting
+    finor, veto = away_from_reset(rng)
+    set_masks(case, finor, veto)
+    case.wait_idle(4)
+    sets = [rng.sample(range(top.ALGORITHMS), rng.randint(1, 3)) for _ in range(12)]
+    starts = firing_stream(case, sets)
+    release = case.axi_reset(starts[3] + 7, 10)
+    read_masks(case, at=release)
+    case.cursor = starts[-1] + case.latency + 4
+
+    # both resets together
+    read_masks(case)
+    case.wait_idle(4)
+    release = case.both_resets(case.cursor + 3)
+    read_masks(case, at=release)
+    case.set_run(1)
+    firing_stream(case, [rng.sample(range(top.ALGORITHMS), 2) for _ in range(4)])
+
+
+def mask_run_clear(case):
+    """Run cleared while vetoed crossings are in flight, and a veto change made with run at 0."""
+    rng = case.rng
+    veto, trigger, other = rng.sample(range(top.ALGORITHMS), 3)
+    case.run_writes([0])
+    case.write(top.prescale_address(veto), 2)
+    set_masks(case, bits_of([trigger]), bits_of([veto, other]))
+    case.set_run(1)
+    starts = firing_stream(case, [[veto, trigger]] * 20)
+    for target in (5, 11):
+        case.run_writes([0, 1], starts[target] - case.latency, one_flight=True)
+    case.run_writes([0], starts[15])
+    half = 2 + veto // 32
+    case.write(MASK_REGISTERS[half], mask_halves(0, bits_of([other]))[half])
+    case.set_run(1)
+    case.cursor = starts[-1] + case.latency + 4
+    case.notes.append(f"run cleared with veto {veto} of trigger {trigger} in flight")
+
+
+def exact_run_write(case, value, start, cycle):
+    """A run write that lands exactly in the given cycle of the crossing at start."""
+    launch = start + cycle + 1 - ACCEPT
+    command = case.write(top.CONTROL, value, at=launch)
+    if command.launch != launch or not exact_run(command) or command.handshake[0] - 1 != start + cycle:
+        raise ValueError(f"{case.name}: run write planned to land in cycle {cycle} of the crossing at {start}")
+    case.run_plan.append((command.handshake[0], command.handshake[0] - 1, value))
+    case.run_level = value
+    return command
+
+
+def run_landings(case):
+    """Run cleared around the prescale cycle and set around cycle 1, each write landing in an exact cycle.
+
+    The crossing fires one algorithm at factor 1, whose bit shows the outcome, and one at factor 2, whose
+    count shows in the next crossing. A landing cycle is odd, so the two sides of each edge fall on starts
+    of both clk phases.
+    """
+    rng = case.rng
+    shown, counted = rng.sample(range(top.ALGORITHMS), 2)
+    delay = top.prescale_delay(case.slots)
+    case.run_writes([0])
+    set_masks(case, top.ALL_ALGORITHMS, 0)
+    case.write(top.prescale_address(shown), 1)
+    plans = [(0, delay + offset) for offset in (-2, -1, 0, 1)] + [(1, cycle) for cycle in (0, 1, 2, 3)]
+    for value, cycle in plans:
+        if case.run_level == value:
+            case.run_writes([1 - value])
+        case.write(top.prescale_address(counted), 2, at=case.place(1))
+
+        # crossing with the run write landing in its cycle
+        start = max(case.master_free + ACCEPT, max(case.starts) + case.latency + 8)
+        start += (start + cycle + 1 - ACCEPT) % 2
+        case.crossing(start, firing_objects(rng, [shown, counted]))
+        exact_run_write(case, value, start, cycle)
+
+        # run at 1 for the next crossing, which fires the factor 2 algorithm alone
+        case.cursor = case.master_free
+        if not value:
+            case.set_run(1)
+        probe = max(case.master_free + 6, start + SPACING)
+        case.crossing(probe, firing_objects(rng, [counted]))
+        case.cursor = probe + case.latency + 4
+    case.notes.append(f"run landings: algorithm {shown} at factor 1 and {counted} at factor 2, "
+                      f"cleared in cycles {[c for v, c in plans if not v]} and set in cycles {[c for v, c in plans if v]}")
+
+
+def masks(case):
+    """Both resets after the case so far, then the masks: registers, each bit, prescale, landings, run, resets."""
+    rng = case.rng
+    at = even_up(max(case.master_free, max(case.starts) + case.latency) + 10)
+    case.core_reset(at, 10)
+    case.cursor = case.axi_reset(at, 10)
+    mask_registers(case)
+    eta_menu(case)
+    load_factors(case, {algorithm: 1 for algorithm in range(top.ALGORITHMS)})
+    case.set_run(1)
+    order = list(range(top.ALGORITHMS))
+    rng.shuffle(order)
+    mask_bits(case, order)
+    mask_prescale(case)
+    mask_landings(case)
+    mask_run_clear(case)
+    mask_resets(case)
+    run_landings(case)
+    read_masks(case)
+
+
+def prescale_masks(slots, seed):
+    case = prescale(slots, seed)
+    masks(case)
+    return case
+
+
 BUILDERS = {
     "workload": workload,
     "link_errors": link_errors,
     "axi_corners": axi_corners,
-    "prescale": prescale,
+    "prescale": prescale_masks,
     "run_control": run_control,
     "reset_traffic": reset_traffic,
     "reset_sweep": reset_sweep,
