Run 10: clean release sign-off
==============================

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit
0a39da6 with ``build/`` linked to an empty folder. Both levels passed
sign-off with the release bars, including the outline goals, the level check
and the record check, and every own check passed. This is the build of
release 1.0. The whole run took 56 minutes at eight threads: 5 for both
layouts, 7 for the tile's sign-off and 43 for the top's, with the own checks
beside it.

.. code-block:: text

   layouts: PASS (both levels to GDS, clock trees within their limits at SS, TT and FF)
   signoff gtl_tile: SIGNOFF PASS gtl_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   signoff gtl_top: SIGNOFF PASS gtl_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   scan-shift tile: PASS, 4 chains of 1563 to 1564 flops shift with the stitched length and polarity
   scan-shift top: PASS, 36 chains of 95 to 1761 flops shift with the stitched length and polarity
   four-state tile: PASS, alg_valid known in all 64 cycles after reset
   four-state top: PASS, control outputs known in all 64 cycles after reset
   flat-timing: PASS (SS: PASS, worst setup 18.6 ps, worst hold 11.2 ps; FF: PASS, worst setup 230.8 ps, worst hold 10.0 ps)
   check-slvt top: PASS, SLVT 21.4% of 41342 cells, 4.1% of 296758 cells with the tiles (limit 35.0%)
   check-floorplan tile on place.odb: PASS, utilization 52.1%, aspect 1.59, chains of 1564/1564/1564/1563 flops
   check-floorplan tile on final.odb: PASS, utilization 52.1%, aspect 1.59, chains of 1564/1564/1564/1563 flops
   check-floorplan top on place.odb: PASS, chains of 1761/1761/1761/95 flops, channels at most 11.88 um
   check-floorplan top on final.odb: PASS, chains of 1761/1761/1761/95 flops, channels at most 11.88 um
   ir-maps: PASS, worst 1.20% in u_tile_7 on VSS (0.75% top, 0.45% tile) at 1.25x power, limit 3.0%
   cell-classes: PASS (tile: PASS, 33003 cells without fill (31927 without taps) from 26735 synthesized, unclassified 0;
     top: PASS, 48906 cells without fill (41342 without taps) from 21582 synthesized, unclassified 0,
     design 312930 (296758 without taps) from 235462 synthesized, 7691 repeaters on trees to all tiles)
   hold-paths: PASS (tile FF: PASS, worst 7.1 ps, 10 paths, 0 of them between clk and axi_clk;
     top FF: PASS, worst 10.1 ps, 10 paths, 0 of them between clk and axi_clk)
   make signoff: PASS

Both ``report.json`` files give ``"release": true``. The tile's layout is the
same as in runs r04 and r08, and the top's is the one that run r09 checked in
part, since the flow rebuilds each exactly (equal DEF files). Nothing was
pending. The record check passed against the figures of run r07. The top's
figures were then written to ``runs/signoff.csv`` by ``signoff run --record``
on the size, placement, slack, power and routing checks of this build, which
gave the same figures.

.. image:: img/gtl_top_gds.png
   :width: 720

The routed top from the merged GDS (M3 to M5 and M7), and the routed tile
with its straps and clock wires:

.. image:: img/gtl_tile_final.png
   :width: 480

Sign-off figures
----------------

===========================  ==============  ==============
figure                       gtl_tile        gtl_top
===========================  ==============  ==============
setup at SS                  +29.3 ps        +29.9 ps
hold at FF                   +6.2 ps         +5.4 ps
IR drop, VDD / VSS           0.31% / 0.27%   1.81% / 1.88%
IR limit (share)             0.4%            2.0%
power, stress workload, TT   7.86 mW         72.23 mW
die area                     8,756.4 um2     103,340.2 um2
cell area                    4,806.3 um2     5,417.7 um2
synthesized cells            26,735          21,582
DRC violations               0               0
===========================  ==============  ==============

Worst paths
-----------

Setup at SS in functional mode, and hold at FF, from sign-off's timing tables:

.. code-block:: text

   gtl_top setup SS   +29.9 ps  u_object_input.since_start_q[1] -> u_object_input.broadcast_data[145]/D
                      +33.9 ps  u_object_input.since_start_q[1] -> u_object_input.broadcast_data[193]/D
                      +43.6 ps  u_config_bus.cfg_addr[3] -> u_tile_7/cfg_addr[3]
                      +43.8 ps  u_object_input.broadcast_data[146] -> u_tile_4/obj_data[146]
   gtl_top hold FF     +5.4 ps  u_prescaler.g_algorithm[20].g_byte[1].byte_q[4] -> g_algorithm[21].g_byte[1].byte_q[1]/SI
                       +6.0 ps  u_readout_edge.ro_west[145] -> u_readout_edge.ro_west[144]/SI
                       +6.0 ps  u_prescaler.g_algorithm[21].g_byte[0].byte_q[2] -> g_algorithm[29].g_byte[2].byte_q[3]/SI
   gtl_tile setup SS  +29.3 ps  rst_n -> u_objects.slot_select_q[6]/D
   gtl_tile hold FF    +6.2 ps  ro_in[6] -> u_readout_stage.ro_out[6]/D
                       +6.4 ps  ro_in[4] -> u_readout_stage.ro_out[4]/D

Thin hold margin
~~~~~~~~~~~~~~~~

Hold closes at +5.4 ps at the top and +6.2 ps in the tile against 8 ps of
uncertainty. At the top the worst ends are scan hops (``QN`` to the next
flop's ``SI``) between prescaler and readout registers on different gated
branches of the core tree. In the tile they are the readout bus, ``ro_in``
to the readout stage, whose registers sit 16 to 19 ps after the mean arrival
that the input budget counts from. The top's routed repair aims at 10 ps and
the tile's repair at 15 ps before routing. The flow's own extraction reads
these ends 4.7 ps (top) and 0.9 ps (tile) better than sign-off does
(``make hold-paths`` gives +10.1 and +7.1 ps on the same layouts), and the
tile loses the rest in routing.

None of the ten worst hold paths of either level runs between ``clk`` and
``axi_clk``, so none depends on the ``axi_clk`` root delay matching the core
tree. The worst crossings are +20.9 ps from ``clk`` to ``axi_clk``
(``u_config_bus.response_rdata[3]`` to ``u_axi_slave.s_axi_rdata[3]``) and
+20.4 ps back (``u_axi_slave.request_addr[15]`` to
``u_config_bus.tile_access_q``), with the two trees' mean arrivals 5.1 ps
apart at FF (``make hold-paths``, flow extraction). Both crossings move one
for one with the 19 root delay cells, so the root delay may drift by about
20 ps either way before a crossing fails. Only the clock tree step holds the
two means together; no later check bounds their gap.

Cell count against the plan
---------------------------

``make cell-classes`` on the final databases. The specification planned
about 235,000 cells, and synthesis gave 235,462.

==================================  =======  =======  ========  ========
class                               tile     8 tiles  top       design
==================================  =======  =======  ========  ========
synthesized logic                   26,519   212,152  21,334    233,486
clock tree and root delay           316      2,528    862       3,390
hold buffers                        2,290    18,320   1,603     19,923
setup repair                        141      1,128    1,276     2,404
repeaters, placement                1,916    15,328   6,824     22,152
repeaters, repair_design            3        24       8,498     8,522
port buffers                        742      5,936    942       6,878
ties                                0        0        3         3
**cells without taps and fill**     31,927   255,416  41,342    296,758
taps                                1,076    8,608    7,564     16,172
==================================  =======  =======  ========  ========

Synthesized logic counts the synthesized cells still in the layout (216 in
the tile and 248 at the top were taken out by setup repair and the scan
stitch). Scan adds no cells, since the flops are swapped for scan flops under
their own names. The 61,300 cells over the synthesized count are mostly
repeaters (30,674, half of them at the top) and hold buffers (19,923, nine
tenths of them in the tiles).

The top's repeaters follow wire length. Each of the 256 object broadcast bits
leaves one register in the north strip and reaches eight tile pins up to
519 um away within one cycle, about 900 um of wire a bit, and its worst
endpoints are among the top's worst setup paths above. Those trees carry
5,347 repeaters, and all 308 trees that reach every tile (objects,
configuration bus, ``scan_en``, ``test_mode``) carry 7,691 of the top's
15,322, of which 4,964 are SLVT: 56% of the top's 8,839 SLVT cells, which
make the top's 21.4% share. The earlier figure of about 12,800 repeaters on
the broadcast trunks was not a count of these trees. A register stage
per tile row in the broadcast would halve those nets and let the repeaters
be RVT, for one cycle of latency (the decision then comes 27 cycles after the
electron/photon word, or the tile's latency becomes 20 of its 25 if the
stage sits in the tile) and about 520 more flops. No design change was made.

IR drop
-------

Sign-off's top share is 1.81% (VDD) and 1.88% (VSS) of the 2.0% limit at
stress power, at two of the top's own clock buffers in the die's margins
outside the tile columns: ``clkbuf_7_6_0_clk`` at (518.08, 109.89) um in the
east margin and ``clkbuf_6_0__f_clk`` at (9.34, 113.94) um in the west
margin. The project's 1.25x maps find their worst top cells at the same two
buffers (1.96% and 2.09% at stress power, from their own solution of the
top's grid). Inside the tiles the top's share is far lower: the maps give
0.56 to 0.75% at 1.25 times stress power under the tiles, and 1.20% at worst
with the tile's own drop, against 3%. The two figures therefore measure
different places, the margins against the tiles. The margin is the thinnest
of the release, 0.12 points on VSS. Before the margins' straps are touched,
the top's own clock buffers there are the first cells to move.

At 1.25 times the stress-stream power (57.35 mW simulated over a window of
the stream, 47.15 mW in the tiles and 10.20 mW in the top's own cells), the
worst drop of every tile and rail, with the top's share under it:

=========  ======  =====================  =====================
tile       mW      VDD tile/top/total     VSS tile/top/total
=========  ======  =====================  =====================
u_tile_0   5.76    0.44 / 0.59 / 1.03     0.45 / 0.60 / 1.04
u_tile_1   5.93    0.46 / 0.61 / 1.07     0.46 / 0.63 / 1.09
u_tile_2   6.01    0.45 / 0.62 / 1.07     0.45 / 0.65 / 1.10
u_tile_3   5.92    0.45 / 0.56 / 1.01     0.45 / 0.60 / 1.05
u_tile_4   6.13    0.46 / 0.63 / 1.09     0.46 / 0.69 / 1.15
u_tile_5   5.66    0.44 / 0.59 / 1.02     0.44 / 0.58 / 1.02
u_tile_6   5.80    0.45 / 0.60 / 1.05     0.45 / 0.59 / 1.04
u_tile_7   5.94    0.45 / 0.61 / 1.06     0.45 / 0.75 / 1.20
=========  ======  =====================  =====================

Every tile's worst point is its own ``clkbuf_leaf_6_clk`` (BUFx12) at
(74.74, 44.55) um in the tile, and the rest of each tile stays at or below
about 0.3% of its own.

The maps scale the power of a window of the stress stream simulated on both
final netlists, 57.35 mW, so their 1.25 times is 71.7 mW. Sign-off's power
of 72.23 mW counts each tile at the 7.857 mW of the tile bench's own
workload, where the tiles draw 5.66 to 6.13 mW in the top's stream. Scaled
to 1.25 times sign-off's figure (90.3 mW), the worst tile would read about
1.5%, still half the limit. The maps' own solution of the top's grid reads
the two margin buffers above at 1.96% and 2.09% of stress power, over the
2.0% top share that sign-off judges at 1.81% and 1.88% there, so the project's
solver is the pessimistic one, and the margins are the place to watch.

.. image:: img/ir_die_VSS.png
   :width: 640

.. image:: img/ir_worst_tile_VSS.png
   :width: 480

The VDD maps are ``img/ir_die_VDD.png`` and ``img/ir_worst_tile_VDD.png``.

Hand-off views
--------------

``make views`` on the same build wrote both levels' views in 47 seconds, and
every check of them passed:

.. code-block:: text

   views-lef gtl_tile: PASS outline 117.504x74.520 um, 746 pins, supply shapes on M6: VDD 154, VSS 154, obstructions M1-M6
   views-liberty gtl_tile SS: PASS 1483 arcs, largest difference -1.03 ps (late cfg_rdata[30]), tolerance 2.0 ps
   views-liberty gtl_tile FF: PASS 1483 arcs, largest difference -0.48 ps (late cfg_rdata[30]), tolerance 2.0 ps
   views-sdc gtl_tile func: PASS 1 groups, 12768 endpoints, 1482 port slacks, 1 endpoints unconstrained late and 1 early, slack within 0.1 ps
   views-lef gtl_top: PASS outline 525.744x196.560 um, 1287 pins, supply shapes on M9: VDD 22, VSS 22, obstructions M1-M9
   views-liberty gtl_top SS: PASS 2550 arcs, largest difference -0.90 ps (late s_axi_bvalid), tolerance 2.0 ps
   views-liberty gtl_top FF: PASS 2550 arcs, largest difference -0.58 ps (late s_axi_wready), tolerance 2.0 ps
   views-sdc gtl_top func: PASS 4 groups, 15655 endpoints, 2548 port slacks, 12 endpoints unconstrained late and 18 early, slack within 0.1 ps
   views-sdc gtl_top shift: PASS 3 groups, 15655 endpoints, 2548 port slacks, 14 endpoints unconstrained late and 27 early, slack within 0.1 ps

The differences are the models' slack less the routed design's, at each
port. The unconstrained endpoints are counted alike with the source and the
written constraints. The written SDC keeps each port delay's reference pin
(a register clock pin, chosen at SS), since plain numbers would lose the
reconvergence credit from that pin (15.2 ps on ``alg_valid``). The top's
Liberty model cannot hold the ``set_max_delay -ignore_clock_latency`` bound
on ``rst_n`` and ``s_axi_aresetn``, which its check times as plain inputs,
so the integrator must carry that bound in the SDC. The TT models were
checked after the run, once the check had taken TT as well, on the same
build:

.. code-block:: text

   views-liberty gtl_tile TT: PASS 1483 arcs, largest difference -0.46 ps (late cfg_rdata[24]), tolerance 2.0 ps
   views-liberty gtl_top TT: PASS 2550 arcs, largest difference -0.95 ps (late scan_out[23]), tolerance 2.0 ps

Bad inputs
----------

``make checks-bad`` and ``make views-bad`` on the same build: every own check
failed on its broken input.

.. code-block:: text

   caught: cell-classes: FAIL (... top: FAIL, ... from 26735 synthesized, unclassified 9669, ...)
   caught: hold-paths: FAIL (tile FF: PASS, worst 7.1 ps, ...; top FF: FAIL, worst -11.9 ps, ...)
   checks-bad: 11 of 11 broken inputs caught
   views-liberty gtl_tile SS: FAIL 1 misses of 1482 arcs, first: cfg_sel setup: no arc in the model
   views-sdc gtl_tile func: FAIL 1 differences, first: port:cfg_addr[0] setup: 115.879 with the source, 65.879 with the written file
   views-lef gtl_tile: FAIL 1 misses, first: pin alg_bits[0] on M5 missing

Left out
--------

As sign-off's notes say: DRC ran on 212 of the die's 1,060 windows and does
not judge the 112,651 markers in the 16 rules that stock blocks also break;
the kit has no LVS deck, so the GDS's metal and vias were traced to the
cells' pins without device extraction, and the tiles were traced to their
pins only at the top; equivalence and the netlist simulations compare
functional mode; power leaves out glitches; the drop is static with ideal
supplies at the bump points. The top's mutants check leaves one survivor,
``tile_rst_n_q[0]`` stuck at 1 (DR-29).
