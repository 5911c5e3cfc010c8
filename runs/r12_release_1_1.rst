r12: release 1.1 sign-off from a clean clone
=============================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit
e138cff with an empty build folder, at eight threads, in 78 minutes. Both
levels of release 1.0 were rebuilt, ``eco-start`` found the rebuilt top equal
to run r10's by the digest of its DEF, and the ECO, the tile's sign-off, the
ECO top's sign-off and the own checks on the ECO top followed.

::

   layouts: PASS (tile top eco-start eco to GDS, clock trees within their limits at SS, TT and FF)
   signoff gtl_tile: SIGNOFF PASS gtl_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL gtl_top_eco (not signed off): 21 passed; failed: design, bench, coverage, mutants, gatesim,
       power, ir, slack, goals, record; not applicable: antenna, rebuilt, faults

The tile passed with the release bars. The ECO top did not. Its misses fall
in three groups.

* ``make eco`` did not build the release 1.1 vectors (``build/eco/cases``),
  which the top's bench reads, so ``design``, ``bench``, ``gatesim``,
  ``coverage``, ``mutants``, ``power`` and ``ir`` found no vectors. Commit
  2db8808 makes ``eco`` build them. Those seven checks were then run on the
  same build folder, after ``make eco-cases`` (see below).
* ``slack``: hold misses by up to 18.3 ps (SS) and 13.3 ps (FF), on 33 to 95
  endpoints, all scan hops of release 1.0 from prescaler registers into the
  object broadcast registers (``u_object_input.broadcast_data[*]/SI``). The
  new flops' leaf buffers hang on two upper nets of the core tree, and their
  input load moves the arrival of the subtrees below by a few picoseconds,
  which these hops, at +5.4 ps in run r10, could not take. Setup passes with
  +8.3 ps.
* ``goals``: ``cells_added`` 1,531 (at most 1,500) and ``nets_rerouted``
  3,704 (at most 2,199), both on the pending list with run r11's causes, and
  ``bench_crossing_cycles`` had no figure without the bench. ``record`` has no
  row for ``gtl_top_eco`` yet.

Every other check passed: ``frozen`` (ports, pins, pin order, outline,
placement; ``cells_moved`` 0), ``equiv`` and ``rtl`` against the release 1.1
netlist and RTL, ``structure``, ``crossings``, ``placement``, ``grid``,
``routing``, ``drc``, ``lvs``, ``electrical``, ``parasitics``, ``clocks``,
``sdc``, ``constrained``, ``exceptions``, ``corners`` and ``levels``.

After ``make eco-cases`` in the same build folder, the seven checks that had
no vectors were run again on the same layout (``signoff run
signoff/gtl_top_eco.toml --only design,bench,gatesim,coverage,mutants,power,ir``,
23 minutes), and all passed::

   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   figures: bench_crossing_cycles=30 power_mw=72.583, ir_drop_pct=1.883

This partial run is no sign-off of the release: the release run must pass
whole, from one clean build.

Release 1.0 against the ECO
---------------------------

==============================  ======================  ==========================================
figure                          r10 (release 1.0)       r12 (release 1.1, ECO)
==============================  ======================  ==========================================
setup at SS (sign-off)          +29.9 ps                +8.3 ps
hold (sign-off)                 +5.4 ps (FF)            -18.3 ps (SS), -13.3 ps (FF)
cell area of the top            5,417.7 um2             5,592.4 um2
top cells without taps, fill    41,342                  42,745
SLVT share of the top           21.4%                   21.6%
scan chain on ``scan_in[35]``   95 flops                223 flops (the other 35 unchanged)
power at the stress workload    72.23 mW                72.58 mW (masks at reset values)
IR drop, top share              1.88% of 2.0%           1.88% of 2.0%
cells added, moved, removed     n/a                     1,531, 0, 128
nets rerouted                   n/a                     3,704 of 43,996
wire length                     n/a                     605,080 um
==============================  ======================  ==========================================

The flow's own reports on the same layout read setup -10.4 ps and hold
-19.5 ps (``final.timing.rpt``). The worst setup paths through the new logic
run from ``cfg_addr[5]`` into the top read register (+0.8 ps in the flow's
reading), and the worst hold paths through it from the veto mask flops into
the read register and ``dec_final_or`` (+37.7 ps).

Views
-----

``make views-eco`` on the same build folder wrote the ECO top's views and
checked them against its layout::

   views-lef gtl_top_eco: PASS, equal to release 1.0's
   views-liberty gtl_top SS: PASS 2550 arcs, largest difference -0.91 ps (late s_axi_awready), tolerance 2.0 ps
   views-liberty gtl_top TT: PASS 2550 arcs, largest difference -0.96 ps (late scan_out[23]), tolerance 2.0 ps
   views-liberty gtl_top FF: PASS 2550 arcs, largest difference -0.58 ps (late s_axi_wready), tolerance 2.0 ps
   views-sdc gtl_top func: PASS 4 groups, 15911 endpoints, 2548 port slacks, slack within 0.1 ps
   views-sdc gtl_top shift: PASS 3 groups, 15911 endpoints, 2548 port slacks, slack within 0.1 ps

Own checks
----------

::

   scan-shift tile: PASS, 4 chains of 1563 to 1564 flops shift with the stitched length and polarity
   scan-shift top: PASS, 36 chains of 223 to 1761 flops shift with the stitched length and polarity
   four-state tile: PASS, alg_valid known in all 64 cycles after reset
   four-state top: PASS, control outputs known in all 64 cycles after reset
   flat-timing: FAIL (SS: FAIL, worst setup -11.7 ps, worst hold -19.5 ps; FF: FAIL, worst setup 219.6 ps, worst hold -14.7 ps)
   check-slvt top: PASS, SLVT 21.6% of 42745 cells, 4.2% of 298161 cells with the tiles (limit 35.0%)
   check-floorplan tile on final.odb: PASS, utilization 52.1%, aspect 1.59, chains of 1564/1564/1564/1563 flops
   FAULT chain 35 mixes the clock domains: s_axi_aclk 95 clk 128
   ir-maps: PASS, worst 1.20% in u_tile_7 on VSS (0.75% top, 0.45% tile) at 1.25x power, limit 3.0%
   cell-classes: FAIL (... top: FAIL, 50309 cells without fill (42745 without taps) from 22137 synthesized, unclassified 1145 ...)
   hold-paths: FAIL (tile FF: PASS, worst 7.1 ps ...; top FF: FAIL, worst -14.7 ps, 10 paths, 0 of them between clk and axi_clk)

Flat timing and the hold paths show the same hold misses as sign-off. The
floorplan check still holds release 1.0's rule that the AXI-domain flops form
a chain of their own, which the ECO breaks on purpose (the plan puts the new
flops into the shortest chain); the check was not updated. The cell classes
do not yet know the ECO's own cell names (``eco_cell_*``, ``eco_tap_*``,
``eco_clkbuf_*``), so 1,145 cells stay unclassified.

The layout
----------

.. image:: img/gtl_top_eco_north.png
   :width: 720
   :alt: middle of the north strip with the ECO's cells marked

The middle of the north strip (x 120 to 420 um, the top 40 um), drawn from
the final DEF of this run: start cells in grey, the ECO's gates, taps and
leaf buffers in green and the 128 mask flops in yellow. The ECO's repair
buffers carry the router's usual names and are not marked.
