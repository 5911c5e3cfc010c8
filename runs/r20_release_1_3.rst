r20: release 1.3
================

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit
86c7317 with ``build/`` linked to an empty folder, at eight threads, in
73 minutes (4,395 s). Both levels gave ``SIGNOFF PASS`` with the release
bars and their goals, the top's power goal among them, and every own check
passed, the new ``check-spares`` at both levels included. The top's layout
is byte for byte that of trial T5 of run r19.

.. code-block:: text

   layouts: PASS (tile top to GDS, clock trees within their limits at SS, TT and FF)
   signoff gtl_tile: SIGNOFF PASS gtl_tile: 28 passed;
     not applicable: frozen, macros, antenna, rebuilt, levels, faults
   signoff gtl_top: SIGNOFF PASS gtl_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   scan-shift tile: PASS, 4 chains of 1563 to 1564 flops shift with the stitched length and polarity,
     24 spare flops on no chain
   scan-shift top: PASS, 36 chains of 95 to 1804 flops shift with the stitched length and polarity,
     64 spare flops at the top and 24 in the tile on no chain
   four-state tile: PASS, alg_valid known in all 64 cycles after reset, no spare flops in the netlist
   four-state top: PASS, control outputs known in all 64 cycles after reset, no spare flops in the netlist
   flat-timing: PASS (SS: PASS, worst setup 11.6 ps, worst hold 26.2 ps, 2256 open spare outputs
     without parasitics; FF: PASS, worst setup 229.5 ps, worst hold 15.1 ps, ...)
   check-slvt top: PASS, SLVT 19.8% of 42920 cells (756 spares apart), 4.1% of 282912 cells with
     the tiles (2676 spares apart) (limit 35.0%)
   check-floorplan tile on final.odb: PASS, utilization 52.1% (52.5% with spares), aspect 1.59,
     chains of 1564/1564/1564/1563 flops, 24 spare flops on no chain
   check-floorplan top on final.odb: PASS, chains of 1804/1804/1804/95 flops, 64 spare flops on
     no chain, channels at most 11.88 um
   ir-maps: PASS, worst 1.10% in u_tile_7 on VSS (0.69% top, 0.41% tile) at 1.25x power, limit 3.0%;
     top's own cells 0.95% at stress power at clkbuf_6_2_0_clk on VDD in the north strip, limit 2.0%
   cell-classes: PASS (... design 301760 (282912 without taps and spares, limit 285000) from 235806
     synthesized, spares 240 a tile (1920 in the tiles) and 756 at the top, 5910 hold buffers in
     the design (limit 9000), 8129 repeaters on trees to all tiles)
   hold-paths: PASS (tile FF: PASS, worst 11.0 ps, ...; top FF: PASS, worst 15.1 ps, 10 paths,
     2 of them between clk and axi_clk)
   check-spares tile: PASS, final.def, 12 clusters, 204 spares of 15 kinds, 36 ties,
     worst reach 23.92 um (input2410 to c09), worst tie fanout 16
   check-spares top: PASS, final.def, 40 clusters, 624 spares of 15 kinds, 132 ties,
     worst reach 34.53 um (rebuffer6428 to c26), worst tie fanout 14
   make signoff: PASS

Release 1.2 against release 1.3
-------------------------------

Sign-off's figures are setup at SS and hold at FF, power at the stress
workload with each tile at its own bench's power, and IR drop at stress
power. The top's own solver and the 1.25x maps are ``ir-maps``.

=========================================  =====================  =====================
figure                                     release 1.2 (r18)      release 1.3 (r20)
=========================================  =====================  =====================
tile setup / hold                          +33.6 / +11.2 ps       +27.4 / +10.6 ps
top setup / hold                           +19.4 / +11.3 ps       +17.0 / +9.4 ps
flat timing, SS setup / hold               +12.6 / +38.5 ps       +11.6 / +26.2 ps
flat timing, FF setup / hold               +223.0 / +4.8 ps       +229.5 / +15.1 ps
power, whole design                        69.15 mW               68.72 mW
power, tile at its bench's workload        7.474 mW               7.461 mW
power, top's own cells                     9.35 mW                9.03 mW
spares' leakage, tile / top                none                   0.21 / 0.65 uW
clock power, tile / top's own              0.729 / 3.171 mW       0.710 / 2.917 mW
cells without taps, fill and spares        282,260                282,912
hold buffers, whole                        5,840                  5,910
spares, tile / top / whole                 none                   240 / 756 / 2,676
SLVT share, tile / top / whole             1.8% / 20.9% / 4.7%    1.3% / 19.8% / 4.1%
tile starting utilization                  52.1%                  52.1%, 52.5% with spares
utilization in sign-off, tile / top        56.1% / 74.5%          56.6% / 74.6%
wire length in sign-off, tile / top        222,642 / 626,611 um   225,394 / 622,511 um
global route usage, tile / top             26.0% / 13.1%          26.3% / 13.0%
global route overflow, tile / top          0 / 0                  0 / 0
IR drop in sign-off, tile VDD / VSS        0.26% / 0.26%          0.32% / 0.33%
IR drop in sign-off, top VDD / VSS         1.07% / 0.80%          0.76% / 0.73%
top's own cells, own solver, VDD / VSS     1.17% / 1.02%          0.95% / 0.93%
1.25x maps, worst in a tile                1.09%                  1.10%
chains, tile                               1,564 x 3, 1,563       1,564 x 3, 1,563
chains, top (32 to 34, 35)                 1,804 x 3, 95          1,804 x 3, 95
=========================================  =====================  =====================

The spares' leakage is their sum in sign-off's power instances
(``power/instances.tsv``): 240 cells in the tile with no internal or
switching power, and 756 at the top. The top's own power falls by 0.32 mW,
0.25 mW of it in the clock tree, whose nets are now bounded to 100 um (run
r19). The tile's worst drop moved from a readout register to a leaf buffer
next to the readout register column (``clkbuf_leaf_17_clk``), still within
its 0.4% share. Global route overflow is the final report after repair.

Spares by kind
~~~~~~~~~~~~~~

From ``cell-classes`` (``build/checks_own/cells``), with the ties:

===========  ==========  =========
cell         each tile   top
===========  ==========  =========
SDFHx1       24          64
ICGx1        12          40
INVx2        24          40
BUFx4        12          40
NAND2x1      12          40
NOR2x1       12          40
AOI21x1      12          40
AOI22x1      12          40
OAI21x1      12          40
OAI22x1      12          40
XOR2x2       12          40
XNOR2x2      12          40
AO22x1       12          40
AO21x1       12          40
OA21x2       12          40
TIELOx1      36          132
total        240         756
===========  ==========  =========

``check-spares`` reads the worst reach from the final DEFs: 23.9 um in the
tile (bound 30 um) and 34.5 um at the top (bound 40 um), with at most 16
and 14 loads on a tie.

Pictures
--------

The tile with its 12 clusters marked:

.. image:: img/gtl_tile_spares.png
   :width: 720

The middle of the top's north strip, x from 130 to 395 um, with six of its
12 clusters marked:

.. image:: img/gtl_top_spares.png
   :width: 720

.. image:: img/gtl_top_gds.png
   :width: 720

.. image:: img/gtl_top_final.png
   :width: 720

.. image:: img/gtl_tile_final.png
   :width: 480

The 1.25x IR maps of the die and of the worst tile:

.. image:: img/ir_die_VDD.png
   :width: 720

.. image:: img/ir_die_VSS.png
   :width: 720

.. image:: img/ir_worst_tile_VDD.png
   :width: 480

Views and broken inputs
-----------------------

``make views``, ``make views-bad`` and ``make checks-bad`` ran on this build
after the run, in the same clone.

.. code-block:: text

   views-lef gtl_tile: PASS outline 117.504x74.520 um, 746 pins, supply shapes on M6: VDD 154, VSS 154
   views-liberty gtl_tile SS: PASS 1483 arcs, largest difference -0.67 ps (late ro_out[118]), tolerance 2.0 ps
   views-lef gtl_top: PASS outline 525.744x196.560 um, 1287 pins, supply shapes on M9: VDD 22, VSS 22
   views-liberty gtl_top SS: PASS 2550 arcs, largest difference -0.93 ps (late s_axi_rdata[14]), tolerance 2.0 ps
   views-sdc gtl_top func: PASS 4 groups, 15979 endpoints, 2548 port slacks, ... slack within 0.1 ps
   views-lef-release gtl_top: PASS, equal to release 1.2's
   views-lef-release gtl_top: FAIL, build/views/bad/gtl_top.lef differs from release 1.2's (views-bad)
   caught: check-spares tile: FAIL, 309 faults (counts 15, reach 294), gtl_tile.no_cluster.def, 11 clusters, ...
   caught: check-spares tile: FAIL, 1 faults (ties 1), gtl_tile.floating_input.def, ...
   checks-bad: 22 of 22 broken inputs caught

Not checked: no metal-only fix has been made on these layouts, so the
spares' use is planned and not shown. ``four-state`` runs on the synthesized
netlists, which hold no spares.
