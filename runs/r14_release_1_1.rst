r14: release 1.1 sign-off from a clean clone
=============================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit
2c562af with an empty build folder, at eight threads, in 59 minutes. Both
levels of release 1.0 were rebuilt, ``eco-start`` found the rebuilt top equal
to run r10's by the digest of its DEF, and the ECO, the tile's sign-off, the
ECO top's sign-off and the own checks on the ECO top followed. The ECO's DEF
equals the one that run r13's record run judged, byte for byte.

::

   layouts: PASS (tile top eco-start eco to GDS, clock trees within their limits at SS, TT and FF)
   signoff gtl_tile: SIGNOFF PASS gtl_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   signoff gtl_top_eco: SIGNOFF PASS gtl_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   make signoff: PASS

Both levels pass with the release bars. The ECO top passes ``frozen`` and
its goals, and its ``record`` check finds every figure within 2% of
``runs/signoff.csv``.

Frozen check and goals
----------------------

::

   frozen ports pass 0 changes
   frozen pins pass 0 changes
   frozen pin_order pass 0 changes
   frozen outline pass 0 changes
   frozen placement pass 0 changes
   frozen listed pass 0 frozen.except names that match no change
   goals cells_added pass 878 (at most 1500)
   goals cells_moved pass 0 (at most 0)
   goals nets_rerouted pass 2031 (at most 2199)

The 128 cells of the old cones that the ECO removed are listed in
``signoff/gtl_top_eco.removed.toml`` with their reason. Of the 2,031
rerouted nets, 878 are new, 128 are gone with the removed cells, 358 are
start nets whose pins changed and 667 are start nets that the router moved.

Release 1.0 against the ECO
---------------------------

==============================  ======================  ==========================================
figure                          r10 (release 1.0)       r14 (release 1.1, ECO)
==============================  ======================  ==========================================
setup at SS (sign-off)          +29.9 ps                +21.1 ps
hold at FF (sign-off)           +5.4 ps                 +3.8 ps
IR drop, top share of 2.0%      1.81% VDD, 1.88% VSS    1.81% VDD, 1.88% VSS
power at the stress workload    72.23 mW                72.60 mW (masks at reset values)
cell area of the top            5,417.7 um2             5,538.2 um2
top cells without taps, fill    41,342                  42,092
SLVT share of the top           21.4%                   21.5%
scan chain on ``scan_in[35]``   95 flops                223 flops (the other 35 unchanged)
wire length                     574,381 um              604,167 um
==============================  ======================  ==========================================

The top's cells by class (``cell-classes``, cells without fill):

==================================  ==========  ==========
class                               r10         r14
==================================  ==========  ==========
synthesized flops                   5,382       5,382
synthesized clock gates             322         322
synthesized combinational           15,630      15,528
clock tree buffers and root delay   862         862
hold buffers                        1,603       1,603
setup repair                        1,276       1,276
repeaters                           15,322      15,296
port buffers                        942         942
taps and ties                       7,567       7,567
ECO registers                       n/a         128
ECO cone cells                      n/a         506
ECO tap buffers                     n/a         83
ECO clock buffers                   n/a         15
ECO hold buffers                    n/a         17
ECO limit repair                    n/a         129
total                               48,906      49,656
==================================  ==========  ==========

The 128 cells of release 1.0 that the ECO removed were 102 combinational
cells and 26 repeaters of the old cones. Of the 83 tap buffers, 82 sit on
start nets that the new logic reads and one feeds the new flops' scan
enable, and the clock buffers are 4 roots and 11 leaves.

The worst setup path through the new logic runs from ``cfg_addr[5]`` into
the top read register (``top_read_q[29]``, +35.1 ps at SS), and the worst
into ``dec_final_or`` from ``prescaled[16]`` (+79.4 ps). The worst hold paths
of the new flops are scan hops between mask flops (+30.8 ps at FF). The
worst hold of the design, +3.8 ps at FF, is a path of release 1.0 inside the
prescaler (``count_low_q[10]`` to ``carry_q`` of algorithm 59), which read
+6.3 ps in release 1.0.

Views
-----

``make views-eco`` on the same build folder wrote the ECO top's views and
checked them against its layout::

   views-lef gtl_top_eco: PASS, equal to release 1.0's
   views-liberty gtl_top SS: PASS 2550 arcs, largest difference -0.91 ps (late s_axi_awready), tolerance 2.0 ps
   views-liberty gtl_top TT: PASS 2550 arcs, largest difference -0.95 ps (late scan_out[23]), tolerance 2.0 ps
   views-liberty gtl_top FF: PASS 2550 arcs, largest difference -0.58 ps (late s_axi_wready), tolerance 2.0 ps
   views-sdc gtl_top func: PASS 4 groups, 15911 endpoints, 2548 port slacks, ... slack within 0.1 ps
   views-sdc gtl_top shift: PASS 3 groups, 15911 endpoints, 2548 port slacks, ... slack within 0.1 ps

Own checks
----------

::

   scan-shift tile: PASS, 4 chains of 1563 to 1564 flops shift with the stitched length and polarity
   scan-shift top: PASS, 36 chains of 223 to 1761 flops shift with the stitched length and polarity
   four-state tile: PASS, alg_valid known in all 64 cycles after reset
   four-state top: PASS, control outputs known in all 64 cycles after reset
   flat-timing: PASS (SS: PASS, worst setup 10.8 ps, worst hold 9.0 ps; FF: PASS, worst setup 220.8 ps, worst hold 7.7 ps)
   check-slvt top: PASS, SLVT 21.5% of 42092 cells, 4.1% of 297508 cells with the tiles (limit 35.0%)
   check-floorplan top on final.odb: PASS, chains of 1761/1761/1761/223 flops, channels at most 11.88 um
   ir-maps: PASS, worst 1.20% in u_tile_7 on VSS (0.75% top, 0.45% tile) at 1.25x power, limit 3.0%
   cell-classes: PASS (... top: PASS, 49656 cells without fill (42092 without taps) from 22137 synthesized, unclassified 0 ...)
   hold-paths: PASS (tile FF: PASS, worst 7.1 ps, ...; top FF: PASS, worst 7.7 ps, ...)

The floorplan check judges the top as release 1.1: the mask registers stand
on the AXI chain as one run of 128 flops just ahead of its last flop, and no
other core flop is on it.

The layout
----------

.. image:: img/gtl_top_eco_north.png
   :width: 720
   :alt: middle of the north strip with the ECO's cells marked

The middle of the north strip (x 120 to 420 um, the top 40 um), drawn from
the ECO's final DEF (the same DEF as this run's): start cells in grey, the
ECO's gates, taps and clock buffers in green and the 128 mask flops in
yellow. The ECO's repair buffers carry the router's usual names and are not
marked. The new cells keep to the upper rows, where release 1.0 uses few M2
and M3 tracks.

Not checked here
----------------

Sign-off's DRC samples windows and leaves out rules that stock blocks break,
and LVS traces metal only, as in release 1.0. CI was not run beside this
run.
