Genipap-GTL design review
=========================

The plan was reviewed against the requirements alone, for faults in ordinary
operation, at limits, at errors and mode changes, and against its budgets.
Each row gives the failing case that was shown, its severity, the fix now in
the plan or the interface note, and the test or run that covers it. Bench runs
are named as ``BENCH:RUN``, where ``tile`` is the tile testbench and ``top`` the
top testbench, and ``top11`` the top testbench of release 1.1. Rows DR-23 to
DR-26 come from a second review of the plan, rows DR-27 to DR-30 from a
reading of the signed-off design before hand-off, and rows DR-31 to DR-45 from
a review of the release 1.1 interface text and ECO plan, before the patch.
Rows DR-46 to DR-51 come from a review of the release 1.2 plan before its
layout changes, rows DR-52 to DR-59 from a review of that plan as revised
after its trials, and DR-60 and DR-61 give the reasons for release 1.2's RTL changes.
Rows DR-62 to DR-76 come from a review of the release 1.3 spare plan before
its layout changes, in which four fixes were worked through the plan: a new
flop and two gates in a tile's comparator array, a term into the final-OR, one
readout bit of a tile, and a changed clock gate enable.
Rows DR-77 to DR-89 come from a review of the release 1.4 rule, its
specification and its plan before its release run, worked from the
requirements, the interface note, the integration notes and the plan alone.
Rows DR-90 to DR-107 come from a review of the release 1.5 derivative's plan,
written from the layout trials of run r24, before its last trials, worked
from the derivative's requirements, the interface note, the integration
notes and the plan alone. Rows DR-108 to DR-110 come from the reset split of
the configuration path, found in the signed-off RTL of release 1.4, and from
the runs of the split-reset test that followed.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Configuration, prescale factors and the decision register had no reset, so the first crossing after ``rst_n`` was decided from unknown or random state.
     - serious
     - ``run`` bit reset to 0 and required for a decision, decision register reset.
     - ``top:workload`` (crossings during the menu load, with ``run`` at 0, are all decided 0) and the four-state simulation (``make four-state``).
   * - DR-2
     - A one-cycle pulse between ``clk`` and ``axi_clk`` is lost or repeated, because the core domain cannot tell which of its edges are ``axi_clk`` edges.
     - serious
     - Toggle request and toggle acknowledge, data held until acknowledged.
     - ``top:reset_traffic`` (core reset released with and without an ``axi_clk`` edge, under AXI traffic) and ``top:reset_sweep``.
   * - DR-3
     - AXI accepted transfers while the core was in reset, and either reset alone broke the handshake.
     - serious
     - READY low while the core is in reset, SLVERR for accepted transfers, either reset clears both sides, minimum reset lengths specified.
     - ``top:reset_traffic`` (each reset alone in mid-traffic, an access in the first cycle after each, both at minimum length from a random state) and ``top:reset_sweep`` (each reset in each cycle of a read and a write).
   * - DR-4
     - A reset released inside a crossing, or a missing or early word, made the tile evaluate stale objects or cut a crossing short.
     - serious
     - Link checker in the top, missing words sent as empty and decided 0, stray words dropped and counted, one ``dec_valid`` per accepted start.
     - ``top:reset_phases`` (release in each of the 30 phases) and ``top:link_errors``.
   * - DR-5
     - A clock gate closed during reset kept the engine's valids from being reset, giving an extra decision on netlists.
     - serious
     - Flops with a reset sit on an ungated clock or behind a gate whose enable includes the reset.
     - ``tile:reset_traffic`` counts one ``alg_valid`` per crossing. Sign-off ``gatesim`` from random and all-ones starts at both levels (runs r04, r06 and r10).
   * - DR-6
     - An algorithm term with empty masks was true, so unused terms fired every crossing.
     - moderate
     - Per-term enable, a disabled term is false.
     - ``tile:algorithm_terms``.
   * - DR-7
     - An equality compare silenced an algorithm for 2^24 fires after its factor was lowered.
     - moderate
     - Fires N, 2N, 3N pass, a count at or above the factor restarts, writing a factor clears its count.
     - ``top:prescale`` (factors 0, 1, the maximum and a lowered one).
   * - DR-8
     - An empty candidate matched a threshold of 0.
     - moderate
     - ET 0 never matches.
     - ``tile:empty_phi``.
   * - DR-9
     - A slot update over AXI straddles evaluations, so an in-flight crossing could be decided from a mixed menu.
     - moderate
     - The ``run`` procedure, with ``run`` required through the whole flight (DR-23).
     - ``top:run_control`` and ``tile:menu_change``.
   * - DR-10
     - Ports without a budget in some modes, resets without a bound, ``test_mode`` free in ``shift``.
     - moderate
     - Budgets for every port in both modes, resets bounded by ``set_max_delay``, ``test_mode`` held in ``shift``.
     - The early sign-off run of each level in CI.
   * - DR-11
     - Shift hold on gated flops was repaired nowhere, because a gate held open passes no edge in the flow's timer.
     - moderate
     - The flow's constraints leave ``scan_en`` and ``test_mode`` free, the AXI-domain flops have their own chain.
     - Sign-off in ``shift`` at the fast corner (runs r04, r06 and r10) and ``make scan-shift`` through all 36 chains.
   * - DR-12
     - The ``axi_clk`` tree reached its registers about 220 ps before the core tree, so every AXI-to-core path needed hold delay.
     - moderate
     - Root delay on the ``axi_clk`` tree up to the core tree's mean arrival, residual skew reported.
     - The top's clock tree report and hold at FF (runs r06 and r10).
   * - DR-13
     - An unregistered configuration read-back took about 1,180 ps against 832.
     - moderate
     - Address registered at the tile's input and data at its output, read latency fixed in cycles.
     - The top's placed timing with tile views.
   * - DR-14
     - The top's IR share had no power figure behind it.
     - moderate
     - Split of 0.4% tile and 2.0% top at stress power, bumps feeding over their pad footprint, M8 and M9 straps of at least 1.6 um.
     - Sign-off ``ir`` at both levels (runs r04, r06 and r10) and ``make ir-maps``.
   * - DR-15
     - Phi of 144 and above could wrap differently in model and RTL.
     - minor
     - Such a candidate never matches, the stress stream draws phi from 0 to 143.
     - ``tile:empty_phi`` (phi 143, 144 and 255).
   * - DR-16
     - Three-object opposite sign could never be true.
     - minor
     - With three candidates, opposite sign means not all equal.
     - ``tile:charge``.
   * - DR-17
     - Delta-eta overflowed in 8 bits.
     - minor
     - A 9-bit difference and an 8-bit magnitude.
     - ``tile:eta_extremes``.
   * - DR-18
     - A clock gate opened by a registered busy flag evaluated slot 0 with the last slot's configuration.
     - minor
     - The S0 register and the engine gate open from the electron/photon word.
     - ``tile:slot_order``.
   * - DR-19
     - Colliding requests, unmapped addresses, strobes and the decision latency were not stated.
     - minor
     - Stated in the interface note.
     - ``top:axi_corners``.
   * - DR-20
     - AXI budgets of 832 ps each way fill the whole ``axi_clk`` period.
     - minor
     - Every AXI output comes from a register.
     - The top's timing.
   * - DR-21
     - Flop count and chain length were underestimated, and port registers mix gated and ungated clocks.
     - minor
     - Estimates raised, chains up to about 1,900 flops, port skew checked at the first clock tree.
     - The first synthesis count (run r01) and the tile's clock tree report (run r03).
   * - DR-22
     - 832 ps is slower than 30 x 40.08 MHz.
     - minor
     - Core period 831.6 ps, ``axi_clk`` 1,663.2 ps.
     - Sign-off ``sdc`` check (early run in CI).
   * - DR-23
     - Clearing and setting ``run`` inside one crossing's flight let it be decided from a mixed menu, because ``run`` was sampled only at the start and at the decision.
     - serious
     - A crossing passes only if ``run`` was 1 in every cycle of its flight, so clearing ``run`` cancels every crossing in flight.
     - ``top:run_control`` (``run`` cleared and set again inside one crossing's flight).
   * - DR-24
     - A core reset between the AW and W handshakes sent B before W and shifted every later write by one beat.
     - serious
     - A write is accepted only with AW and W valid together, both READY signals rising in the same cycle.
     - ``top:axi_corners`` (AW held for many cycles before W, and W before AW) and ``top:reset_sweep``.
   * - DR-25
     - The drop along the tile's M6 straps between M7 crossings fell in neither IR share.
     - moderate
     - M7 strap positions over the tile fixed in the tile's coordinates, tile supply pins and analysis sources at the M6/M7 crossings.
     - The tile's 154 crossings per rail as supply pins and sign-off sources (run r03 C, ``ir`` in run r04).
   * - DR-26
     - It was unclear whether an incomplete crossing advances the prescale counters.
     - moderate
     - An incomplete crossing is decided 0 and advances no counter.
     - ``top:link_errors`` (incomplete crossings with veto-only algorithms, counters read back).
   * - DR-27
     - The reset synchronizers' test bypass was a synthesized mux, which synthesis built with the redundant term (``rst_n`` | synchronized), so a case-analysis search saw the raw reset reach the core logic with ``test_mode`` at 0 (crossings report of run r05). The layout flow rewrote the gate by pattern and passed silently when nothing matched.
     - moderate
     - The bypass is an instantiated inverter and OA22 inside ``gtl_reset_sync``, (!``test_mode`` | ``rst_n``) & (``test_mode`` | synchronized), kept by synthesis and marked dont_touch in the layout. The netlist edit is gone.
     - Sign-off ``crossings``, ``equiv`` and ``rtl`` of the top from the synthesized netlist on (runs r08 and r10).
   * - DR-28
     - The top bench reached neither a stuck bit of a tile's selected slot word nor a stuck low bit of a phi distance on the wrapped cut, because random objects seldom put a pair exactly on a cut's bound.
     - minor
     - Directed crossings with one pair each, its eta or phi distance on every slot's bound or one step outside it, for all 28 pairs and 12 edges.
     - ``top:tile_menus`` (both mutants caught in the seed-7 draw).
   * - DR-29
     - A tile's registered core reset stuck high is not caught by the top bench.
     - minor
     - None. The mutant keeps every tile out of reset (the eight copies fold into one flop in the mutant's reading of the RTL). A tile's reset clears only its crossing sequencer, ``alg_valid`` and its configuration port's request flag, and every crossing starts after a ``run`` write that follows the release, so the sequencer's state is reloaded first. The only visible difference is whether a tile write issued in the cycle ``rst_n`` is asserted lands, which the interface leaves open.
     - Listed as a survivor of the top's mutants check (run r10).
   * - DR-30
     - The bench held ``test_mode`` at 0 in every run, so a reset synchronizer whose bypass never opened went unseen, and the interface did not say what ``test_mode`` does to the resets.
     - minor
     - The interface states that with ``test_mode`` at 1 both resets act at once on assertion and release. A run releases each reset in test mode and checks READY and the first ``dec_valid`` on the stated cycles.
     - ``top:test_mode_reset`` (a bypass held closed makes READY and ``dec_valid`` two cycles late).
   * - DR-31
     - "Lands in" a cycle was never defined, so a mask write in the AXI cycle that holds a crossing's prescale cycle could be read as applying or not. Top register writes land only at every second ``clk`` edge, so one crossing phase reaches only even offsets from the prescale cycle.
     - major
     - A write lands in cycle ``n`` when it is written at the edge that ends ``n``, and a top register write lands in the second ``clk`` cycle of its AXI cycle. The mask rule counts from the prescale cycle.
     - ``top11:prescale`` (mask writes landing at each offset from -2 to +2 of a prescale cycle, on crossings started in both ``clk`` phases) and the model's unit tests.
   * - DR-32
     - The plan said the prescaled bits are registered in cycle ``10 + SLOTS``, mixing held and captured cycles, and left access stage 0 undefined.
     - minor
     - The plan states capture at the end of the prescale cycle, the AND-OR in the next cycle and the decision register at its end, and that every strobed byte lands at one edge.
     - Plan text, and the landing cases of ``top11:prescale``.
   * - DR-33
     - The run rule ("1 in every cycle from its start to its decision") contradicted the counters, which a crossing advances in its prescale cycle, so a ``run`` clear landing in that cycle had no defined outcome.
     - major
     - ``run`` is sampled in cycles 2 to ``9 + SLOTS`` of a crossing, and the interface gives the landing cycles of a clear and a set that cancel a crossing.
     - ``top11:prescale`` (``run`` cleared with vetoed crossings in flight) and the model's unit tests.
   * - DR-34
     - "Between crossings" was undefined, and moving an algorithm from the final-OR mask to the veto mask takes two writes that a crossing can fall between.
     - moderate
     - Every mask word applies alone, in landing order, and a change that must act together is made with ``run`` at 0.
     - ``top11:prescale`` (a veto change made with ``run`` at 0).
   * - DR-35
     - A mask write in flight across ``rst_n`` may land after the reset, against a test that expects the reset values.
     - minor
     - The interface says so, as it does for every register.
     - ``top11:prescale`` (``rst_n`` in traffic restores both masks; ``s_axi_aresetn`` leaves them).
   * - DR-36
     - Copying whole cones from the new netlist copies the top read mux of every register and adds a load to every leaf, over the ECO's bounds.
     - major
     - Cones are cut where the routed top has a net of the same function and support (613 to 506 copied cells), and start nets feed the new logic through buffers of their own.
     - Runs r11 (cells and nets per attempt) and r12 (``frozen`` figures).
   * - DR-37
     - Random simulation can miss a register whose function changes only for a few addresses, such as the AXI decode (3 of 65,536 uniform vectors).
     - moderate
     - Weighted and bus-shaped vectors as well (the decode then differs on 80), a ``--check`` that rebuilds every copied cone, and sign-off's ``equiv`` against the new netlist.
     - ``flow/top/eco_cones.py --check``, shown to fail on a swapped gate; sign-off ``equiv`` in run r12.
   * - DR-38
     - The nearest leaf could be a gated one, which would lose mask writes and resets, and added sinks slow the flops of release 1.0 on the same leaf.
     - major
     - Only leaves that the core clock reaches through buffers alone, and each group of new flops on a leaf buffer of its own under a strong tree net.
     - The ECO's clock reports at SS, TT and FF and sign-off ``clocks`` (run r12).
   * - DR-39
     - The shortest chain holds the AXI-domain flops, so it mixes domains, and a divider left running in shift would corrupt it.
     - moderate
     - The shift constraints and the integration notes state that both clock ports carry the test clock in shift. The new flops go in ahead of the chain's last flop, which keeps driving ``scan_out[35]``.
     - ``make scan-shift`` on the ECO top (run r12, 223 flops on ``scan_in[35]``). Sign-off in ``shift`` misses hold on scan hops, and the worst paths that it reports are hops of release 1.0 into the object broadcast registers, listed as open in the README.
   * - DR-40
     - The ``[frozen]`` table needs an ``except`` entry with a reason for every cell that the ECO removes.
     - minor
     - The removed cells of the old cones are listed with their reason in ``signoff/gtl_top_eco.toml``.
     - Sign-off ``frozen`` (run r12).
   * - DR-41
     - The ECO starts from a rebuilt top of release 1.0, which could differ from the signed-off one.
     - moderate
     - ``make eco-start`` compares the rebuilt DEF's digest with run r10's before the ECO.
     - ``make signoff`` step ``eco-start``.
   * - DR-42
     - The plan left out CI, the order of ``make signoff``, the release 1.0 target and the record name.
     - minor
     - A paragraph of the plan gives them.
     - ``.ci/run`` and ``make signoff`` (run r13).
   * - DR-43
     - LEF equality was asserted, not argued: an abstract that follows routed shapes would change with the ECO's wires.
     - minor
     - The abstract covers whole layers over the core, and ``make views`` compares the two LEFs.
     - ``make views`` (``views-lef gtl_top_eco``) on run r12's layout.
   * - DR-44
     - The plan counted 64 AND gates where ``accept`` and ``veto`` need 128.
     - minor
     - Plan text.
     - None needed.
   * - DR-45
     - The plan gave no place for the AND-OR trees, the decode or the read mux.
     - minor
     - The plan gives the places of the cells that they connect to and the placement rule.
     - The ECO layout picture of run r12.
   * - DR-46
     - Release 1.2 plan: 72.60 - 8 x 0.4 - 0.5 mW closes the 69.0 mW goal with 0.10 mW, and leaves out the 777 flops, three clock gates and long trunk of the broadcast copies.
     - moderate
     - The copies were built and cost 0.46 mW more at the top than one register (trial T8 against the folded build), so they were dropped. The power goal is judged on sign-off's measured figure, not on the estimate.
     - Sign-off ``power`` and ``goals`` of the top (release run).
   * - DR-47
     - A broadcast copy held above its tile's pin turns 1,036 object inputs into hold paths of a few microns, which the tile's own budget, with no minimum input delay, does not see.
     - moderate
     - No copies. The single register's trees reach the tiles through repeaters, and every path into a tile pin is timed for hold at the top against the tile's Liberty view, whose hold arcs carry the tile's clock tree.
     - Sign-off ``slack`` of the top at FF, ``flat-timing`` at FF and ``hold-paths`` (release run).
   * - DR-48
     - "Most" of the scan-hop hold buffers is not enough: 9,000 hold buffers need 80% of the 13,652 that could go, and the cell bound then asks H <= 6,652 + R of hold buffers H and removed repeaters R.
     - moderate
     - The counts were measured before the layout changes landed: 552 hold cells a tile (15 on scan hops) and 877 at the top, 5,293 in the design, with 29,915 cells a tile and 42,541 at the top (281,861 in all).
     - ``cell-classes``, which bounds both (release run).
   * - DR-49
     - Ordering branches by the arrival at their driving net does not order their sinks, because the tree pays a later node back with a shorter leaf, so a hop between leaves can still land on a later clock.
     - moderate
     - The tile orders branches by the mean arrival of the flops under them, in 5 ps steps, and keeps most hops within one leaf net (6,001 of 6,251). The top takes leaves by the falling arrival of their flops at FF. Hold repair pads the hops that still need it, and they are counted.
     - The ``scan order`` lines of the tree stage's log, and ``cell-classes`` (15 hold cells on tile scan hops, 33 at the top).
   * - DR-50
     - The top's core chains would grow by 905 flops with the copies, not by the 128 mask flops, about 302 a chain and 20% more shift time.
     - minor
     - No copies. The core chains hold 1,804, 1,804 and 1,804 flops and the AXI chain 95. The integration notes give the lengths and the shift time.
     - ``check-floorplan`` and ``scan-shift`` at the top.
   * - DR-51
     - Equal runs of one tree order over the top's four chains would put core flops on the AXI chain and mix the clocks.
     - minor
     - The top orders each chain again within its own flops, so the AXI chain keeps its 95 ``axi_clk`` flops.
     - ``check-floorplan`` at the top (the AXI-domain flops on one chain of their own) and ``scan-shift``.
   * - DR-52
     - The plan put the westmost broadcast register 519 um from a tile pin, which a register at 40% of a 525.744 um die cannot be.
     - minor
     - The register's flops were spread over a 240 um band from x = 92 to 328 um (run r15), and 519 um is the Manhattan reach of the westmost. The plan says so.
     - ``cell-classes`` (reach of the trees to all tiles).
   * - DR-53
     - The scan-hop hold buffers of a tile were given as 1,504 and as 7 + 1,500.
     - minor
     - The two counts come from different readings of run r14 (the buffers on a scan hop, and the buffers by the kind of hop). The plan gives about 1,500.
     - None needed.
   * - DR-54
     - Top leaves within 5 ps of each other are taken as one, so a hop between two such leaves can still go to a flop clocked up to 5 ps later, and a chain of such groups further.
     - minor
     - Hold repair pads such hops after the restitch, and they are counted: 33 hold buffers remain on the top's scan hops, against 570 before.
     - Sign-off ``slack`` at FF in shift mode, and ``cell-classes``.
   * - DR-55
     - A BUFx2 into a flop with only an inverted output inverts the readout bit, so an inverter must follow the register, and it drives the east half of the tile unfixed.
     - minor
     - The inverter is placed by the placer beside the register's load. Fixing it midway as well (trial T15) cost 0.12 mW a tile, so it was not done. The readout latency and polarity are unchanged.
     - ``tile:workload`` and the readout checks of the tile bench, and sign-off ``equiv`` and ``rtl`` of the tile.
   * - DR-56
     - The plan's 9.75 mW stood for both release 1.1's top and the copy trial, and the 9.29 mW build was not named.
     - minor
     - The plan names the run behind each figure.
     - None needed.
   * - DR-57
     - The counted savings of hold buffers fall 35 to 59 cells short of the 12,508 that the 285,000-cell bound needs.
     - minor
     - The tile's cells fell further than its hold buffers (31,927 to 29,915), since the readout buffers need no repeaters. The bound is judged on the built design.
     - ``cell-classes`` (release run).
   * - DR-58
     - ``accepted_q`` can differ from ``word_accepted`` before the first clock edge and in the capture cycle after a scan load.
     - minor
     - The plan claims equality from the first edge on, which ``make test`` proves by k-induction from any start state. A scan load is no functional state.
     - ``make test-proof``, and ``make test-proof-bad``, which fails on a select without its jet term.
   * - DR-59
     - The tile's die is 1.577:1, not the 1.6:1 of the requirements.
     - minor
     - Known since release 1.0: the die is rounded to the track grid (1.728 x 0.54 um steps) around a core of 1.59:1, which the floorplan check holds within 0.03 of 1.6. Release 1.2 keeps the outline.
     - ``check-floorplan`` (aspect 1.59 of the core).
   * - DR-60
     - Moving the object broadcast register east of 40% of the die width missed setup by 62 ps, because one cycle carried the link checker's compare, the word select and the wire from the west edge.
     - moderate
     - The word select is registered a cycle early (``accepted_q``), which keeps every port's cycle behaviour, and the register is held in the middle of the strip.
     - ``top`` bench (all runs), ``make test-proof``, sign-off ``slack`` of the top.
   * - DR-61
     - With the tiles at 7.474 mW and the top at 9.31 mW in their own builds, the design reaches 69.10 mW against the 69.0 mW goal. The top's power instances show 384 flops clocked in every cycle whose values are read rarely: the tile read capture and the masks.
     - moderate
     - Both get a clock gate: the capture at the end of stage 2 of an access, the masks in a mask write and in reset.
     - ``top`` bench (``axi_corners``, ``prescale``, ``reset_sweep``), ``four-state`` at the top, sign-off ``power`` and ``goals`` of the top (release run).
   * - DR-62
     - A fix in the tile changes all eight tiles, and on the readout bus, which passes four tiles in series in each row, a change to one readout bit acts four times along the row, so an inversion or a swap cancels.
     - serious
     - The plan says that a tile fix changes every copy, that a fix for one tile, row or bus bit is made at the top, and that readout fixes go to the top's edge registers in the margins without a new flop.
     - Plan, Release 1.3, Using the spares. A readout fix would be judged by the top bench's readout runs and sign-off's port budgets of the fixed layout.
   * - DR-63
     - The reach rested on the share of flop data pins with more than 100 ps of slack, but the AO22 detour at the bound costs 97 ps in the tile and 119 ps at the top, clock gate enables were not counted, and a fix of two gates was not.
     - serious
     - The plan gives, from sign-off's parasitics of r18, the share of data pins and of clock gate enables whose slack covers each detour at the bound plus the 16.6 ps goal (tile 90.3% of data pins for AO22, 17 of 20 enables; top 96.2% and 92.3%), and the cost of a second gate.
     - Plan, Release 1.3, Reach. ``check-spares`` bounds the reach on the final layouts.
   * - DR-64
     - No spare can repair hold after a fix hangs a spare flop on a leaf net, since every spare gate is a fast LVT cell.
     - serious
     - Delay cells were built into every tile cluster and the top's north clusters and taken out again: that tile drew 7.545 mW against 7.461 mW, beyond the power that release 1.3 allows, and that top missed setup (run r19). The plan says to pick the leaf with the most hold slack within reach, to time hold on it at FF first, and to repair it with the cluster's buffer or an inverter pair.
     - Plan, Using the spares, and run r19.
   * - DR-65
     - Spare flops with their clock tied low must be hung on a built tree later; clocking them from the start behind a cluster clock gate was proposed.
     - moderate
     - Not taken: the release keeps spares off the clock trees with clock pins at their inactive value, and 52 more clock gate pins switching every cycle would cost power. The plan says how a fix connects a spare flop and what that does to the leaf.
     - ``check-spares`` (clock, scan and data pins of spare flops tied low), plan, Using the spares.
   * - DR-66
     - The plan had a spare clock gate take over a bank of about 220 flops, which is no metal change, and did not describe changing an existing gate's enable.
     - serious
     - The plan changes an enable at the existing gate's enable pin with spare gates, and limits a spare clock gate to spare flops or a few flops of one leaf net.
     - Plan, Using the spares. The enables' slack is tabled under Reach.
   * - DR-67
     - The plan counted 20 slot configuration banks in the tile, which has 15 slots.
     - minor
     - The tile's 20 clock gates are named by group: 15 slot banks, 3 object words, the algorithm network and the engine.
     - Plan, Spare kinds (from the synthesized netlist of r18).
   * - DR-68
     - The north strip holds 82% of the top's cells but 12 of 40 clusters, each top cluster had one inverter, and a spare flop in a channel is likely hung on a net that drives a tile's clock pin.
     - moderate
     - Every cluster keeps every kind, since the reach bound covers the channels and margins, and the north clusters hold three flops. A second inverter, a delay cell and a constant one in the north clusters were built and taken out again, since that layout missed setup by 58.2 ps (run r19). The plan forbids connecting a spare to a net that drives a tile's ``clk`` pin. The check's report lists every cluster's box.
     - ``check-spares`` (counts by kind and cluster boxes, top), plan, Using the spares.
   * - DR-69
     - The object broadcast into the tiles and the tile's readout halves have no room for a detour, and the plan did not say so.
     - moderate
     - The plan names them as closed to spares, with the r18 slack at the tile input pins, and says where an object fix goes instead.
     - Plan, Using the spares.
   * - DR-70
     - The plan's ``except = ["spare_*"]`` would excuse a moved or resized spare, did not allow the reconnection of a non-spare pin, and did not define a metal-only change.
     - serious
     - The plan defines the change (no instance added, removed, moved or resized, routing alone), its ``[frozen]`` table with ``base_layers`` kept and goals of zero on the four cell figures, and ``except`` for the netlist comparison alone.
     - Plan, Using the spares. The first metal-only change carries this configuration; none is built in release 1.3.
   * - DR-71
     - After a fix, equivalence has no map of the used spares, ``check-spares`` would fail on the fixed layout, and the integration notes had no release 1.3 section.
     - moderate
     - The plan has the change's script write the names of the spares that it used for ``check-spares`` and equivalence against the resynthesized RTL. The integration notes have a Release 1.3 section. ``check-spares`` takes the list (``SPARES_USED``) and fails on a list that names no spare.
     - Plan, Using the spares, doc/integration.rst, Release 1.3, and run r21 (``make check-spares-fix``).
   * - DR-72
     - The plan kept a used spare flop off the chains to keep the test program, but patterns are generated again after any fix, and an unscanned flop costs coverage; a used flop without reset can start unknown.
     - moderate
     - The plan says patterns are regenerated, names the coverage loss, gives the tile's last chain (1,563 flops) as the place to stitch a used flop, and asks for a reset term where a used flop reaches a control output.
     - Plan, Using the spares. ``scan-shift`` and ``four-state`` on any fixed netlist.
   * - DR-73
     - The clusters had only tie-low cells, so a fix that needs a one used up an inverting spare, and the free tie capacity was not stated.
     - minor
     - A TIEHIx1 in every cluster was built and taken out with the delay cells (run r19, DR-64). A one comes from the open output of a tied-low inverting spare. The plan states the free loads on the ties (2 in the tile, 15 in the north clusters, 7 elsewhere at the top).
     - ``check-spares`` (tie fanout at most 16).
   * - DR-74
     - Every kind but the flop and the inverter is once per cluster, so a second use reaches the next cluster, up to about 48 um away in the tile.
     - moderate
     - A second AO22 in every tile cluster was built and taken out with the delay cells (run r19, DR-64). The plan states the second-use reach and that such a use is timed like any other path.
     - Plan, Using the spares.
   * - DR-75
     - Nothing keeps routing tracks free over the clusters, and no metal-only fix has been rehearsed on a layout with spares.
     - moderate
     - No routing blockage over the clusters: it would take M2 and M3 tracks where the tile is most crowded, and the router's metal-only rerouting moves neighbouring wires. One fix was made on release 1.3's tile with two spare inverters and routed without violations (run r21).
     - Run r21 (``make signoff-tile-fix``, with a ``[frozen]`` start). A fix at the top and one with a spare flop are not rehearsed.
   * - DR-76
     - A fix in the AXI domain moves the margins between ``clk`` and ``axi_clk`` and the skew allowance that the integration notes give, and a new signal between the domains needs a handshake.
     - minor
     - The plan says that such a fix hangs its flop on an ``axi_clk`` leaf, that the skew allowance is derived again, and that a new crossing is beyond one cluster.
     - Plan, Using the spares. Sign-off ``slack`` at FF and ``crossings`` of the fixed top.
   * - DR-77
     - With 20 slots the decision of a crossing falls in cycle 30 after its electron/photon word. If the empty-slot term also acted in cycle 30, an accept followed by no word at +30 and a start at +31 would block the crossing at +31.
     - moderate
     - The empty-slot term acts in cycle 31 (the word is registered before the link checker sees it), so a decision comes first for up to 20 slots. The plan states the cycles and the RTL comment the bound.
     - Plan, Release 1.4, Logic. Top bench, the rule's gap cases at 15 slots; equivalence of the changed top with the new RTL (run r23). 20 slots is not simulated.
   * - DR-78
     - If ``decide_q`` marked only passing crossings, an accept followed by an incomplete or ``run``-cancelled crossing would leave ``follow_q`` at 1 and block the next one.
     - moderate
     - ``decide_q`` is the valid chain's last stage, set for every accepted start; the plan says so.
     - Top bench, the rule's cases with an incomplete, cancelled, vetoed, masked and prescaled-away crossing before a passing one.
   * - DR-79
     - Bit 1's write data or read decode could come from another stage or qualification than ``run``'s, so bit 1 would land an edge apart from bit 0 or read back under other addresses.
     - moderate
     - The spares take ``run``'s write select, write data stage, reset copy and ``CONTROL`` read decode; equivalence with the new RTL proves every register's next state and output.
     - Sign-off ``equiv`` and ``rtl`` of the changed top (run r23); top bench ``axi_corners`` (locked) and the rule's read-back cases.
   * - DR-80
     - The top's worst path (broadcast bit 18 to tile 4, +17.0 ps) is 0.4 ps above the goal, and a long new net near it can take that margin.
     - major
     - Cluster c04, on bit 18's buffer chain, is not used; the global route of the touched nets keeps to M2 and M3; trials were judged on the broadcast paths' slack. Sign-off's figure decides.
     - Run r23, sign-off ``slack`` and the setup goal at the top.
   * - DR-81
     - The change's own slack figures come from the flow, and ``run``'s data pin loses 83 ps without being named.
     - minor
     - The plan names ``run``'s data pin (124.1 to 40.7 ps) and its cause.
     - Run r23, sign-off ``slack`` and ``electrical`` at SS, TT and FF.
   * - DR-82
     - The Normal operation text still defined ``dec_final_or`` without the rule, and said that with both masks at reset it is the OR of ``dec_algo``.
     - moderate
     - The definition names the rule, the release 1.0 sentence adds ``rule_enable`` at 0, and the timing bullet says which crossing is blocked.
     - Interface note, Decisions; the model follows it (model unit tests).
   * - DR-83
     - The reset of the enable and follow registers could come from a different stage than ``run``'s, in test mode too.
     - minor
     - Both are reset from the same registered core reset as ``run`` (net27194 is its inverted buffered copy).
     - Sign-off ``equiv``; top bench ``test_mode_reset`` and the rule's reset cases; four-state reset of the changed top's final netlist.
   * - DR-84
     - Hold on the two clock leaves that take the spare flops is shown only in the flow's timing.
     - minor
     - Sign-off times hold at FF and clock slew at every corner on the changed top.
     - Run r23, sign-off ``slack`` and ``clocks``.
   * - DR-85
     - The lost scan coverage is larger than the 18 cells: scan cannot set ``blocked_q``, so ``dec_final_or`` is no longer observed in capture.
     - minor
     - The plan and the integration notes say so and ask for new patterns from the changed netlist.
     - Plan, Spare flops; integration notes, Release 1.4. No pattern generation is run here.
   * - DR-86
     - The plan's layer reasoning said the output-side cut avoids changing M2 to M7, while the change still touches M1 to M7.
     - minor
     - The plan gives timing as the reason for the cut and states the 13 masks that change.
     - Sign-off ``frozen`` with ``layers`` (run r23).
   * - DR-87
     - A ``CONTROL`` write in flight across ``rst_n`` may land after it, which the interface note said only of the masks.
     - minor
     - The resets section now says it of ``CONTROL`` too.
     - Interface note, Resets.
   * - DR-88
     - The integration notes had no release 1.4 section: software of earlier releases that writes ones to ``CONTROL`` now turns the rule on, and 0x2 stops the run.
     - minor
     - Integration notes, Release 1.4.
     - Integration notes.
   * - DR-89
     - The plan named no test of the rule.
     - moderate
     - The top bench runs the rule's cases (tests/rule_cases) inside its twelve runs, and the mutants and coverage of the new RTL are judged with them.
     - Top bench; sign-off ``coverage`` and ``mutants`` (run r23).
   * - DR-90
     - The plan's tree pin slew at SS (61.6 ps) is over the 60 ps limit.
     - minor
     - No change to the tree. The 60 ps limit is the plan's bar at register clock pins at TT (Clocks), which the flow's clock check holds at every build; the SDC sets no clock-path transition limit, and the 61.6 ps is at a buffer's input inside the tree. The plan now says so and gives both figures at each corner.
     - Flow clock reports ``final.clocks.{SS,TT,FF}.rpt``; sign-off ``clocks`` and ``electrical`` in both modes (run r24, trial n).
   * - DR-91
     - Six north-strip clusters 44.35 um apart in a 47.5 um strip leave cells up to 42.6 um from a cluster, over the 40 um reach.
     - major
     - Twelve north-strip clusters in two lines of six, at a quarter and three quarters of the strip's height (``spare_north_lines``), as the reviewer proposed.
     - ``check-spares LEVEL=top_4x2`` (reach 40 um), run r24 (trial n).
   * - DR-92
     - The test-port path to ``scan_out[3]`` reads +14.1 ps in the flow's timing against the 16.6 ps setup goal.
     - major
     - The goal is judged by sign-off's timing, and the plan gives its figure: on the kept layout sign-off reads +13.3 ps, on ``scan_in[32]`` to the first flop of the top's chain 32, so the goal is missed and stays on the pending list with its cause.
     - Sign-off ``goals`` (setup_slack_ns), run r24 (trial n).
   * - DR-93
     - The 308 ps hop window leaves out the derate and the skew between the two tiles' clock pins, which the spread of the channel hops' slack shows.
     - moderate
     - The window now takes the 5% late derate on the clock-to-output arc and the skew between the tiles' clock pins, and the plan gives each tile's clock-pin arrival.
     - Flat timing (``flat-timing LEVEL=top_4x2``), run r24 (trial n).
   * - DR-94
     - The plan and the integration notes gave different earliest arrivals for the tiles' clock pins, and neither gave where the tiles' registers stand against the top's mean.
     - moderate
     - One set of figures from the clock reports, each tile's pin arrival, and the tiles' registers against the mean.
     - Flow clock reports, run r24 (trial n).
   * - DR-95
     - The limits on the skew between ``clk`` and ``s_axi_aclk`` were carried from release 1.0's hold slacks, while the 4x2 tree puts the AXI tree 4.9 ps later at FF.
     - moderate
     - The integration notes derive both limits again from the derivative's sign-off table.
     - Sign-off ``timing`` tables, run r24 (trial n).
   * - DR-96
     - The plan put band 1's input stage beside row 2, which contradicts its 163 um path to tile 4.
     - moderate
     - The plan states where the stage stands in the layout and its length from the pins.
     - Run r24 (trial n).
   * - DR-97
     - The readout's port legs and the object path from the input register to the broadcast register were missing.
     - moderate
     - Rows added to the plan's table of longest paths.
     - Run r24 (trial n).
   * - DR-98
     - The scan text called the row 0 and 1 tiles' nets the longest, while chain 35's end is in the north strip, and the cut of chains 32 to 34 was not described.
     - moderate
     - The plan describes the cut (three bands of equal count by x, each swept in a serpentine, stitched again by clock leaf) and gives the ports' paths for chains 32 to 35.
     - ``scan-shift LEVEL=top_4x2``; run r24 (trial n).
   * - DR-99
     - The clusters were not release 1.3's: 38 clusters and 6 in the north strip, where release 1.3 has 40 and 12.
     - moderate
     - With DR-91, 44 clusters: 12 in the north strip with three flops each, as release 1.3's, and 32 elsewhere.
     - ``check-spares LEVEL=top_4x2``, run r24 (trial n).
   * - DR-100
     - The spare reserve does not hold in the margins and the column channel, up to 80% of M3 and 83% of M5.
     - moderate
     - No change: the readout and test wires must pass those 10.8 um margins, and the plan says that a change there climbs to M6 or M7. The reserve's effect on the routed use is under three points everywhere (trial k).
     - ``spare_room.rpt``, run r24 (trials j, k and n).
   * - DR-101
     - The plan's Power subsection gave no bump array and no IR figures.
     - moderate
     - The array, its sources and the drop at 1x and 1.25x are in the plan.
     - Sign-off ``ir``; ``ir-maps LEVEL=top_4x2``, run r24 (trial n).
   * - DR-102
     - The outline text did not add up (the margins already hold the core margin), the widest die on the grid is 299.808 x 349.92 um, and row 0's pins in R0 would be 160.92 um from channel 1/2.
     - minor
     - Reworded with those figures.
     - Plan text.
   * - DR-103
     - Hop 1-2 was given as 130 um, while it runs 102 to 157 um with the bit.
     - minor
     - The plan gives the range and the worst bit.
     - Plan text; flat timing, run r24 (trial n).
   * - DR-104
     - The test-port and tile-output figures mixed time references (from the tile's clock pin against the top's mean).
     - minor
     - Both now count from the top's mean arrival.
     - Plan text.
   * - DR-105
     - The broadcast comparison set the flow's +48.3 ps against release 1.4's sign-off +16.8 ps.
     - minor
     - The comparison is between sign-off figures.
     - Run r23 and run r24 (trial n).
   * - DR-106
     - The interface note and the plan's structure gave the 2x4 top's readout edges and tile rows as general.
     - minor
     - The interface note counts the readout by band and stage, and the plan names the 2x4 places as the 2x4 top's.
     - Interface note, Readout bus; plan, Structure.
   * - DR-107
     - The south readout pins seemed to break the plan's ordering rule, and the M7 figure of 3.3 um was a band, not metal.
     - minor
     - The ordering holds for wires that come down the west margin and turn east along the south strip: band 0's wires run outside band 1's in the margin and so turn lower and reach further east, which puts band 0's pins east of band 1's. The plan says so. The M7 figure is now 2.2 um of metal within a 3.3 um band.
     - Plan text.
   * - DR-108
     - The core reset's synchronizer output went through logic to the AXI slave's READY, state, request and response registers. A fall just before an AXI edge split them: READY taken high and the state left idle gave a write handshake that was never answered, and READY low with the state accepting gave one read two responses.
     - serious
     - Only the READY register of the kind that an edge can raise takes the core reset, and the READY registers are the accepting state. Completion, SLVERR and the toggle clear take the core logic's registered copy (plan, Release 1.6).
     - ``make test-split-reset`` (every flop behind a delay of its own); ``make test-split-reset-bad`` fails on the old RTL with both cases.
   * - DR-109
     - The slave cleared the request toggle from the core reset at once and the configuration bus cleared the acknowledge from its registered copy, so for one cycle the two differed while the bus was out of reset and it issued the held request again: a finished write landed a second time, once after its OKAY.
     - serious
     - Both toggles are cleared through registered copies, and the bus gates its issue with a registered copy of the AXI reset.
     - ``make test-split-reset`` (landed twice); seen on the old RTL in five seeds of ``make test-split-reset-bad``.
   * - DR-110
     - With the first mend, a master that drops its valids asynchronously with its reset split the request registers, whose enable came from the valids, and a write with the address and data of two transfers landed.
     - serious
     - The request fields follow the ports while no access is in flight, with both address channels apart, and the READY register that rose picks the channel.
     - ``make test-split-reset`` with the master dropping its valids at once in half the AXI resets.
