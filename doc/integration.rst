Genipap-GTL integration
=======================

``gtl_top`` goes into the chip as one hard block of 525.744 x 196.560 um in
ASAP7. The link block on its west edge sends it the objects and the readout
bus, the readout block on its east edge takes the readout bus on, and the
decision leaves from the north edge across the die to the trigger
distribution. Configuration, clocks and resets also arrive on the north edge,
and the test pins are on the south edge. Inside, the eight tiles
(``gtl_tile``, 117.504 x 74.520 um) stand in two rows of four.

Every figure comes from run r10, the release build of commit 0a39da6, in
which both levels passed sign-off with the release bars. The tile's layout in
r10 is that of run r04. Figures read from the flow's reports are taken from
the routed databases of r10, the others from sign-off's reports. Corners are
the kit's: SS at 0.63 V and 100 C, TT at 0.70 V and 25 C, FF at 0.77 V and
0 C.

Outline and placement
---------------------

The die is 525.744 x 196.560 um (103,340 um2, run r10) with its origin at the
lower left corner and the core 1.08 um inside every edge. The block is placed
in R0 only. The pin map, the bump checkerboard and the order of the supply
straps below hold for R0, and a mirrored block would put the readout input on
the east edge.

We built the top on a grid of 0.432 um in x, a common multiple of the cell
sites and the M3 and M5 tracks, and 2.16 um in y, a common multiple of the
rows and the M4 tracks. An origin on that grid keeps the block's pins and
rows on the kit's track and row grid. The bump sites must also land on the
chip's C4 array (see Power).

In the routed database of run r10, tile ``k`` (instance ``u_tile_k``) has its
origin at x = 11.232 + 129.168 (k mod 4) um. Row 0 (tiles 0 to 3, the north
row) is at y = 95.040 um and row 1 at y = 8.640 um. The channels are
11.664 um wide between columns and 11.880 um between the rows.

=====  ==================================================  ==============================
edge   neighbour                                           ports
=====  ==================================================  ==============================
west   link block                                          ``obj_*``, ``ro_in``
east   readout block                                       ``ro_out``
north  trigger distribution (across the die)               ``dec_*``
north  configuration, clocks and resets                    ``s_axi_*``, ``clk``, ``rst_n``
south  test                                                ``scan_*``, ``test_mode``
=====  ==================================================  ==============================

Pins
----

Every signal pin sits on the die edge, M5 pins of 0.024 x 0.084 um on the
north and south edges and M4 pins of 0.084 x 0.024 um on the west and east
edges. Positions are pin centres, x along the north and south edges and y
along the west and east edges, from the routed database of run r10. Bits run
from the lowest index upwards at the pitch given.

====================================  =====  =====  =====  ==================  ==========
port group                            width  edge   layer  span (um)           pitch (um)
====================================  =====  =====  =====  ==================  ==========
``dec_valid``                         1      north  M5     2.172
``dec_final_or``                      1      north  M5     6.012
``dec_algo[63:0]``                    64     north  M5     9.852 to 251.772    3.840
``clk``                               1      north  M5     261.900
``rst_n``                             1      north  M5     263.868
``s_axi_*``                           116    north  M5     274.572 to 522.972  2.160
``ro_in[383:192]`` (row 1, south)     192    west   M4     10.620 to 38.124    0.144
``ro_in[191:0]`` (row 0, north)       192    west   M4     97.020 to 124.524   0.144
``obj_valid``, ``obj_type[1:0]``      3      west   M4     128.508 to 128.796  0.144
``obj_data[255:0]``                   256    west   M4     128.940 to 165.660  0.144
``ro_out[383:192]`` (row 1, south)    192    east   M4     10.620 to 38.124    0.144
``ro_out[191:0]`` (row 0, north)      192    east   M4     97.020 to 124.524   0.144
``scan_en``, ``test_mode``, chain 32  4      south  M5     1.116 to 11.196     3.360
chains 0 to 3 and 16 to 19            16     south  M5     128.796 to 140.316  0.768
chains 4 to 7, 20 to 23 and 33        18     south  M5     258.012 to 269.436  0.672
chains 8 to 11, 24 to 27 and 35       18     south  M5     387.180 to 398.604  0.672
chains 12 to 15, 28 to 31 and 34      18     south  M5     516.396 to 524.556  0.480
====================================  =====  =====  =====  ==================  ==========

The AXI pins are in name order from ``s_axi_aclk`` at the west end to
``s_axi_wvalid`` at the east end. ``ro_in[i]`` and ``ro_out[i]`` sit at the
same height, which is also the height of the tiles' own readout pins, so that
the link and readout blocks can join with straight wires. A chain's pins are
``scan_in[n]`` and ``scan_out[n]``. Each group on the south edge after the
first sits under the channel east of a tile column (the last one in the east
strip) and holds the chains of that column's north tile, then of its south
tile, with ``scan_in`` before ``scan_out``, and then the top chain named.

The block has 1,285 signal pins: 184 north, 643 west, 384 east and 74 south.

Routing layers
--------------

=====  ====================================  ===========================================
layer  tile                                  top
=====  ====================================  ===========================================
M1     cells, rails                          cells, rails
M2     signals, rails                        signals, rails
M3     signals                               signals
M4     signals, clock, readout pins          signals, clock, west and east pins
M5     signals, clock, straps, north pins    signals, clock, straps, north and south pins
M6     signals, clock, straps, supply pins   signals, clock, straps
M7     not used                              signals, clock, supply straps
M8     not used                              supply straps only
M9     not used                              supply straps only (the supply pins)
=====  ====================================  ===========================================

The routing checks of run r10 found no signal above M6 in the tile and none
above M7 in the top. On M8 and M9 each group of four straps takes
16 um of every 50 um, and the 34 um between the groups are empty. The block
was signed off with nothing above it, and its LEF abstract blocks every layer
up to M9 over the whole outline, so chip wiring goes round the block.

Power
-----

The block has one supply pair, VDD and VSS, at 0.70 V nominal. Its only
supply pins are its M9 straps, and the chip feeds them through C4 pads at the
44 bump sites of the block's own array. Nothing below M9 takes current from
the chip.

Bumps
~~~~~

The array has 11 columns and 4 rows at a pitch of 50 um, centred on the die
(routed database of run r10). Column ``i`` (0 to 10) is at x = 12.872 + 50 i
um and row ``j`` (0 to 3) at y = 23.280 + 50 j um. A site carries VDD where
``i + j`` is even and VSS where it is odd, 22 sites each. The pad footprint is
taken as 20 um square.

===  ===========  ====================  ====================
row  y (um)       even columns          odd columns
===  ===========  ====================  ====================
0    23.280       VDD                   VSS
1    73.280       VSS                   VDD
2    123.280      VDD                   VSS
3    173.280      VSS                   VDD
===  ===========  ====================  ====================

Straps
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 12 50 24

   * - layer
     - width (um)
     - position
     - extent
   * - M9 (supply pins)
     - 1.6
     - four straps under every bump column, at x = column - 7.2 (VSS), - 2.4 (VDD), + 2.4 (VSS) and + 7.2 (VDD) um
     - y = 1.071 to 195.489 um
   * - M8
     - 1.6
     - four straps under every bump row, at y = row - 7.2 (VSS), - 2.4 (VDD), + 2.4 (VSS) and + 7.2 (VDD) um
     - x = 4.864 to 523.738 um at most
   * - M7
     - 0.544
     - a VSS and a VDD strap every 10.764 um, over the tiles too
     - y = 3.636 to 187.908 um at most
   * - M5, M6
     - 0.12, 0.288
     - VSS and VDD every 10.8 um, for the top's own cells
     - outside the tiles

Each pad covers the two M9 straps of its own net that lie under its footprint.
Sign-off fed each of those straps at five points 4 um apart along the pad, 220
points a rail (``signoff/gtl_top.bumps.toml``, written by
``flow/top/bumps.tcl``). The chip's pads must therefore land on these 44 sites
with these nets. Pads anywhere else would need the sources rewritten and the
drop analysed again.

The M7 straps stand at one twelfth of the tile column step, so they cross
every tile's M6 straps at the same places in the tile's own coordinates. Those
crossings are the tile's supply pins, 154 a rail.

Current
~~~~~~~

Sign-off measured 72.23 mW for the whole block at TT on the stress workload
(run r10). The tiles count with 7.857 mW each from their own run, so 62.85 mW
are in the tiles and 9.38 mW in the top's own cells. Current is power over the
0.70 V supply that the drop analysis used.

=======================  ==========  ============
load                     power (mW)  current (mA)
=======================  ==========  ============
whole block              72.23       103.2
whole block, 1.25 x      90.29       129.0
one tile                 7.857       11.2
top's own cells          9.38        13.4
=======================  ==========  ============

The same current enters on VDD and leaves on VSS. Spread over 22 pads a rail
it comes to 4.7 mA a pad on average. The current through each pad was not
measured.

Static drop
~~~~~~~~~~~

The plan allows 3% in every tile at 1.25 times stress power, which is 2.4% at
stress power, shared as 0.4% inside the tile and 2.0% in the top. Sign-off
held the pad points at an ideal 0.70 V, so the drop in the package, the bumps
and any chip wiring ahead of the pads is in none of these figures and falls
to the chip's own budget.

===============  =====  ==================  ==================  ===
share            limit  VDD                 VSS                 run
===============  =====  ==================  ==================  ===
tile             0.4%   0.31% (2.15 mV)     0.27% (1.91 mV)     r10
top              2.0%   1.81% (12.7 mV)     1.88% (13.2 mV)     r10
===============  =====  ==================  ==================  ===

Together the two shares come to 2.12% on VDD and 2.15% on VSS of the 2.4%.
The top's worst points are clock buffers in the margins outside the tiles
(``clkbuf_7_6_0_clk`` at the east edge on VDD, ``clkbuf_6_0__f_clk`` at the
west edge on VSS), so the sum overstates the drop at any tile's cells.

At 1.25 times stress power the project's own maps (``make ir-maps`` on the
layouts of r10) give 1.20% at worst, on VSS in ``u_tile_7`` (0.75% from the
top and 0.45% in the tile), against 3%. The maps take their power from a
gate-level run of the top's stream, 57.35 mW in all and 5.66 to 6.13 mW a
tile, which is less than the 72.23 mW above, where each tile counts with its
own run's 7.857 mW. Their table for every tile and rail is
``build/checks_own/ir/tiles.txt``, which also gives 2.62% at 1.25 times for
the top's own cells, on VSS at ``clkbuf_6_0__f_clk``. Only static drop was
analysed. Dynamic drop and current density were not.

Clocks
------

=========  ================  ==================  =============  ===========
clock      port              period              mode           tree
=========  ================  ==================  =============  ===========
clk        ``clk``           831.6 ps            func           core
axi_clk    ``s_axi_aclk``    1,663.2 ps          func           AXI slave
scan_clk   both clock ports  10 ns               shift          both trees
=========  ================  ==================  =============  ===========

The chip's clock controller divides ``axi_clk`` from ``clk`` by two, and every
``s_axi_aclk`` rising edge must reach its pin together with a ``clk`` rising
edge at the ``clk`` pin. The constraints define both clocks on their pins with
no source latency and time them together, so any skew between the two pins
comes out of the margin of the paths between the domains. The table gives
their worst hold slack at FF in run r10 from two sources. One is sign-off's
timing table (``build/signoff/gtl_top/timing/func/FF/sta.tsv``), which holds
the worst path to each endpoint. The other is a search of every path
between the two clocks on the routed database, with the functional
constraints and the flow's parasitics.

========================  ==============  =================
hold at FF                sign-off table  flow's parasitics
========================  ==============  =================
``clk`` to ``axi_clk``    23.9 ps         20.9 ps
``axi_clk`` to ``clk``    12.5 ps         20.4 ps
========================  ==============  =================

Taking the smaller figure of each row, ``s_axi_aclk`` may lag ``clk`` by at
most 20 ps and lead it by at most 12 ps. Sign-off judged no such skew. In
shift the test clock must reach both clock pins.

Insertion delay
~~~~~~~~~~~~~~~

Arrivals are taken midway between early and late, in ps, from each clock pin
to the rising edge at the registers. The first three columns of figures are
the flow's clock reports on the routed databases of run r10. Sign-off extracts
the parasitics afresh, and its own mean, against which the port budgets were
signed, is in the last column (also r10).

=============  ======  ============  ================  =========  =============
tree           corner  mean arrival  earliest, latest  port skew  sign-off mean
=============  ======  ============  ================  =========  =============
clk, top       SS      435.2         224.4, 455.5      19.1       448.3
clk, top       TT      320.1         162.5, 337.6      17.5       331.1
clk, top       FF      255.0         127.7, 277.1      22.1       264.4
axi_clk, top   SS      446.3         444.9, 448.7      2.4        454.1
axi_clk, top   TT      322.3         321.3, 323.9      1.5        327.8
axi_clk, top   FF      250.0         248.4, 251.0      1.6        254.1
clk, tile      SS      219.2         208.1, 227.3      11.1       218.9
clk, tile      TT      157.3         149.4, 165.6      8.4        157.2
clk, tile      FF      122.8         116.3, 130.9      8.0        123.0
=============  ======  ============  ================  =========  =============

The earliest ``clk`` sinks of the top are the tiles' clock pins. The tree
reaches them early by about the tiles' own insertion delay, which their
Liberty views carry, so that the tiles' registers are clocked near the top's
mean.

The ``axi_clk`` tree drives about a fiftieth of the core tree's sinks. In the
routed database of run r10, nineteen ``BUFx2_ASAP7_75t_L`` cells at its root
(``axi_root_delay``) bring its mean arrival to within 5 ps of the core tree's
at FF, where hold is judged. The core tree has more wire, which does not scale
with the corner, so in the flow's reports the AXI tree ends 5.0 ps earlier
than the core tree at FF, 2.2 ps later at TT and 11.1 ps later at SS. With
sign-off's parasitics it ends 10.3 ps earlier at FF, which accounts for most
of the smaller hold margin from ``axi_clk`` to ``clk`` in sign-off's table.

Skew at the ports
~~~~~~~~~~~~~~~~~

Every port budget counts from the mean clock arrival at the block's registers,
and the registers on port paths stand within 22.1 ps of that mean in the
flow's reports (above) and within 26.7 ps in sign-off's, against the flow's
bar of 30 ps and sign-off's of 5% of the period (41.6 ps). The
budgets therefore assume that the chip clocks the register at the far end of
each port at the block's mean arrival. The clock uncertainty of 25 ps for
setup and 8 ps for hold is all the skew and jitter that the two ends may have
between them.

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer in their own domain. The minimum lengths count clock
edges, so both clocks must run while a reset is low.

=================  ============================  =======================================================
reset              minimum low time              clears
=================  ============================  =======================================================
``rst_n``          4 ``clk`` cycles              ``run``, the link checker, every crossing in flight, prescale counts, error counters, the decision register, the tiles' sequencers, the core side of the AXI handshake
``s_axi_aresetn``  2 AXI cycles (4 ``clk``)      the AXI slave and the core side of the AXI handshake
=================  ============================  =======================================================

Neither reset clears the configuration, the prescale factors or the readout
path, which keeps flowing. After power-up the menu and every prescale factor
must therefore be written before ``run`` is set.

The two resets may be released in either order or together, and the top
testbench does all three.

* ``rst_n`` alone resets the core, the slave's READY and the transfers that
  it cuts, at the cycles that the interface note gives under Resets. Words in
  the first 8 cycles after ``rst_n`` rises may be ignored, and the first
  electron/photon word after that starts a crossing.
* ``s_axi_aresetn`` alone resets the slave. Every AXI output is 0 from the
  first AXI edge after the fall. A core access in flight finishes and its
  response is dropped, and a write whose valids had both been seen may land
  without a handshake.
* When ``s_axi_aresetn`` is released first, the slave keeps its READY outputs
  low until the core has left reset, so a master may start a transfer at
  once.

With ``test_mode`` at 1 both synchronizers are bypassed, so the releases take
effect without the two-edge synchronized release, while the assertions take
effect as in functional operation. The tiles and the top's core logic then
leave reset one ``clk`` cycle after ``rst_n`` rises, through their registered
copy, which the top testbench's ``test_mode_reset`` run checks.

``rst_n`` and ``s_axi_aresetn`` have no input budget. Their path from the pin
to the synchronizers is bounded by one ``clk`` period and has no hold check.

Port timing
-----------

An input delay is the time after the clock edge, as it reaches the block's
registers on average, by which the chip has settled the pin. An output delay
is the part of the period after the pin that is left to the chip's wire and
capture register. Every minimum is 0. Every input is taken as driven by a
``BUFx4_ASAP7_75t_R`` and every output as loaded with 4 fF, except ``dec_*``
with 10 fF for the trigger distribution across the die. The figures are those
of ``constraints/gtl_top.func.sdc`` and ``constraints/gtl_top.shift.sdc``.

Functional mode (``scan_en`` and ``test_mode`` held at 0):

=============================================  =======  ==========  ===========  ======
ports                                          clock    input (ps)  output (ps)  period
=============================================  =======  ==========  ===========  ======
``obj_valid``, ``obj_type``, ``obj_data``      clk      333                      40%
``ro_in``                                      clk      374                      45%
``ro_out``                                     clk                  374          45%
``dec_valid``, ``dec_final_or``, ``dec_algo``  clk                  416          50%
``s_axi_*`` inputs                             axi_clk  832                      50%
``s_axi_*`` outputs                            axi_clk              832          50%
``scan_en``, ``test_mode``, ``scan_in``        clk      332.6                    40%
``scan_out``                                   clk                  332.6        40%
=============================================  =======  ==========  ===========  ======

In shift mode ``scan_en`` and ``test_mode`` are held at 1, ``scan_clk`` runs
at 10 ns on both clock pins, and every other input and output has 4,000 ps
(40%) against it. The resets are bounded by 10 ns from the pin, with no hold
check.

Latency
~~~~~~~

=================================================  ==========  =====================================
path                                               cycles      checked by
=================================================  ==========  =====================================
``ro_in`` to ``ro_out``                            6           top testbench, routed netlist (r10)
electron/photon word at the pins to ``dec_valid``  26          top testbench, routed netlist (r10)
one crossing                                       30          ``bench_crossing_cycles`` = 30 (r10)
=================================================  ==========  =====================================

Cycles are ``clk`` cycles. The readout path has one register at the west
edge, one in each of the four tiles of its row and one at the east edge, with
no reset. The decision latency is ``11 + SLOTS`` cycles with 15 slots. A
crossing arrives as three words in consecutive cycles, electron/photon first,
and starts must be at least 30 cycles apart. ``dec_final_or`` and
``dec_algo`` are 0 between ``dec_valid`` pulses.

Test
----

The block has full scan with the kit's ``SDFHx1`` flops, in 36 chains. These
flops have only an inverted output and every flop feeds the next from it, so
a chain of odd length inverts from ``scan_in`` to ``scan_out``. The four reset
synchronizer flops are on no chain. The lengths are those of release 1.2,
whose chains are stitched again on the built clock tree
(``build/gtl_tile/logs/cts.log`` and ``build/gtl_top/logs/cts.log``), and
``make scan-shift`` in its release run shifted every chain with that length
and polarity. Release 1.0 had 1,761 flops, inverted, on each of chains 32 to
34.

==========================  ===================  ==============  ======  =============
chains                      flops                clock           length  ``scan_out``
==========================  ===================  ==============  ======  =============
``4k``, ``4k+1``, ``4k+2``  tile ``k``           ``clk``         1,564   as shifted in
``4k+3``                    tile ``k``           ``clk``         1,563   inverted
32                          top, west third      ``clk``         1,804   as shifted in
33                          top, middle third    ``clk``         1,804   as shifted in
34                          top, east third      ``clk``         1,804   as shifted in
35                          top, AXI slave       ``s_axi_aclk``  95      inverted
==========================  ===================  ==============  ======  =============

Tile ``k`` (0 to 7) holds chains ``4k`` to ``4k+3``. The top's core-domain
flops are cut into three bands of equal count from west to east, and each
band is ordered along the clock tree. The order of the flops within a chain
follows the tree, not the placement.

Shift was signed off at a 10 ns period, at which a load of the longest chain
takes 18.0 us. The clock gates take their test enable from ``scan_en``, so
every gate is open while it is 1.

For shift the tester holds ``test_mode`` and ``scan_en`` at 1 and both
``rst_n`` and ``s_axi_aresetn`` at 1 (released) for the whole shift, with the
test clock on both clock pins. The reset pins then drive the core and AXI
resets directly (see Resets). Capture with
``scan_en`` at 0 and ``test_mode`` at 1 has no constraints of its own and was
not timed.

Sign-off coverage
-----------------

Both levels passed the whole sign-off with the release bars in run r10, the
top with the tiles taken as hardened blocks through their views. It covered
the benches with coverage and mutants, equivalence of the synthesized netlist
with the RTL and of the routed netlist with the synthesized one, the routed
netlist in simulation from random and all-ones starts, timing in both modes at
SS, TT and FF with 5% derates, the clock trees, electrical limits, routing,
DRC, LVS, power and static drop.

It left out the following, as its notes say:

* DRC runs the flow's KLayout deck, because the kit has no sign-off decks. It
  ran on 36 of the tile's 96 windows and on 212 of the top's 1,060, and the
  17,957 markers (tile) and 112,651 markers (top) in the 10 and 16 rules that
  stock blocks break too were not judged. Spacing between supply wires is
  left to DRC, so it was sampled too.
* The kit has no LVS deck. The GDS's metal and vias were traced to the cells'
  pins and no device was extracted. At the top the tiles were traced to their
  pins and not checked inside (the tile's own run checked them).
* Equivalence compares functional mode only (``scan_en`` and ``test_mode`` at
  0), and the scan outputs were not compared. The netlist simulations run in
  functional mode too, except the top's ``test_mode_reset`` run, which holds
  ``test_mode`` at 1 and ``scan_en`` at 0. The chains were checked by
  ``make scan-shift``.
* One control mutant of the top, ``tile_rst_n_q[0]`` stuck at 1
  (``rtl/gtl_top.sv``, line 76), survived the benches. No bench shows tile 0
  missing a core reset.
* Power comes from a run without cell delays, so glitch power is left out.
* The drop is static, with ideal supplies at the pad points.
* The kit has no antenna rules, so antennas were not checked.
* One set of RC rules serves every corner, and no crosstalk analysis was run.
* The top was timed with the tiles' Liberty views, not flat. The project's
  ``make flat-timing`` in run r10 timed it flat and passed, with a worst setup
  slack of 18.6 ps at SS and a worst hold slack of 10.0 ps at FF.
* The clock-domain crossings were checked for structure only, which leaves
  Gray coding, pulse widths and the stability of the data to the benches.
  ``clk`` and ``axi_clk`` are declared related, and the paths between them
  are left to timing. The shift mode was not searched for crossings, and the
  shift-mode reset crossing is listed with a reason and was not verified.

Nothing has measured these:

* the current through each pad, dynamic drop and current density,
* the drop ahead of the pads, in the package and the chip,
* any skew between the two clock pins,
* capture and at-speed test,
* the netlists under ``build/views/``, which the views checks leave out.

Views
-----

``make views`` writes the hand-off views of both levels into
``build/views/gtl_top/`` and ``build/views/gtl_tile/``, with the reports of
their checks beside them, and lists every file in ``build/views/manifest.txt``.
The figures below are those of run r10.

==========================================  ===================================================================
file                                        contents
==========================================  ===================================================================
``build/views/<level>/<level>.gds``         layout, the signed-off GDS itself (the top's holds the eight tiles)
``build/views/<level>/<level>.lef``         abstract, with pins, supply pins and obstructions
``build/views/<level>/<level>.SS.lib``      timing model at SS
``build/views/<level>/<level>.TT.lib``      timing model at TT
``build/views/<level>/<level>.FF.lib``      timing model at FF
``build/views/<level>/<level>.v``           routed netlist without supply pins
``build/views/<level>/<level>.pg.v``        routed netlist with VDD and VSS
``build/views/<level>/<level>.func.sdc``    stand-alone constraints, functional mode
``build/views/<level>/<level>.shift.sdc``   stand-alone constraints, shift mode
``build/views/<level>/<level>.spef``        parasitics of the routed design, from the flow's extraction
``build/views/<level>/<level>.*.rpt``       reports of the Liberty checks (SS, FF) and the SDC checks
==========================================  ===================================================================

``<level>`` is ``gtl_top`` or ``gtl_tile``. The kit has one set of RC rules,
so one SPEF serves SS, TT and FF. The Liberty models are timed with the scan
controls free, so they keep the arcs of the scan ports.

Each check reads a view back and compares it with the routed layout, and
every one passed. The logs are in ``build/views/logs/``.

.. list-table::
   :header-rows: 1
   :widths: 14 44 21 21

   * - check
     - compares
     - tile
     - top
   * - LEF
     - pins, outline, supply shapes and obstructions, against the layout
     - 746 pins, 154 supply shapes a rail on M6, obstructions M1 to M6
     - 1,287 pins, 22 supply shapes a rail on M9, obstructions M1 to M9
   * - Liberty, SS, TT and FF
     - worst setup, hold, late and early slack at every port, model in a wrapper against the routed design, within 2 ps
     - 1,483 arcs, at most 1.03 ps apart
     - 2,550 arcs, at most 0.95 ps apart
   * - SDC, func and shift
     - endpoints, worst slack of each path group and slack at every port at SS, written file against the committed one, within 0.1 ps
     - 1,482 port slacks, 0.000 ps apart
     - 2,548 port slacks, 0.000 ps apart

``s_axi_bresp[0]`` and ``s_axi_rresp[0]`` are constant 0 and have no arcs in
the top's models.

The committed constraints take their reference pin from the sign-off
command's own SDC procedures, which a stand-alone file cannot source. The
written SDC therefore keeps each port delay's ``-reference_pin`` to the
register clock pin that those procedures chose at SS, for example
``u_config_bus.cfg_addr[5]$_DFF_P_/CLK`` for ``clk`` at the top in
functional mode. Plain numbers would lose the reconvergence credit for the
clock path that the port registers share with that pin.

The top's Liberty model cannot express the ``set_max_delay
-ignore_clock_latency`` bound of one ``clk`` period on ``rst_n`` and
``s_axi_aresetn``. The model gives both pins setup arcs to the clock ports,
which count the clock latency, and the Liberty check timed them as plain
inputs. The integrator must carry that bound in the chip's SDC.

No sign-off run read the files under ``build/views/``, but the GDS files there
are the files that sign-off checked. The top was signed off from its GDS and
DEF, and with the tile's LEF and Liberty from ``build/gtl_tile/views/``. Those
Liberty files are the same as the ones under ``build/views/gtl_tile/``, and
the hand-off LEF differs only in marking ``clk`` as a clock pin and leaving
out the threshold implant layers.

Release 1.1
-----------

Release 1.1 adds the final-OR mask and the veto mask (``FINOR_MASK`` at
0x0020 and 0x0024, ``VETO_MASK`` at 0x0028 and 0x002C, in the interface note)
by an ECO on the routed top of release 1.0. The tiles are those of release
1.0, and their views do not change.

What changes for chip integration:

* Four words of the address map, which release 1.0 answered with SLVERR, are
  now mapped. Both masks are reset by ``rst_n``. With both at their reset
  values every decision equals release 1.0's.
* 128 scan flops join the chain on ``scan_in[35]``/``scan_out[35]``, which
  grows from 95 to 223 flops, ahead of its last flop. The chain holds
  AXI-domain and core flops, so in shift mode both clock ports must carry the
  same test clock, as the shift constraints already assume. The other 35
  chains keep their lengths.
* The top's timing models (SS, TT, FF), its netlists with and without
  supplies, its SPEF and its GDS are rebuilt from the ECO's layout and go to
  ``build/views/gtl_top_eco``, under the design's own names (``gtl_top``).
* The stand-alone SDC files are written again from the new layout, and keep
  the same constraints.

What does not change: the pins and their shapes, the outline, the LEF (``make
views`` compares it with release 1.0's byte for byte), the power grid, the
bumps and their source points, the tiles, and the clock ports' budgets. The
new cells lie in free sites of the north strip, and no cell of release 1.0
moved.

Release 1.2
-----------

Release 1.2 is a new stepping of release 1.1: every layer of both levels is
drawn again, with the masks in the RTL. The function, the address map and
every port's cycle behaviour are release 1.1's.

What changes for chip integration:

* The GDS, netlists with and without supplies, SPEF, Liberty models (SS, TT,
  FF) and stand-alone SDC files of both levels are new. The SDC files keep
  the same constraints.
* The scan chains are stitched again on each level's clock tree, so the
  order of the flops within every chain is new. The three core-domain chains
  of the top hold 1,804 flops each, up from 1,761, and no longer invert from
  ``scan_in`` to ``scan_out``. The mask registers, which release 1.1 put on
  chain 35, are on these chains, and chain 35 is back to its 95 AXI-domain
  flops. The tiles' chains keep their lengths.
* The tiles' views are new, with the tile's readout buffers and register
  moved, and the tile's clock-to-output and setup figures at its pins change
  within the partition budgets above.

What does not change: the top's pins and their shapes and order, the outline,
the LEF (``make views`` compares it with release 1.1's by its digest), the
supply pins and the bumps with their source points, the tile's outline and
pins, and the clock ports' budgets. Inside the core the margins west and east
of the tile columns carry added M5 and M7 straps, which the LEF does not
show.

Release 1.3
-----------

Release 1.3 is a new stepping of release 1.2 that adds spare cells to both
levels, so that a later fix can be made in the metal layers alone. The
function, the address map and every port's cycle behaviour are release 1.2's.

What changes for chip integration:

* The netlists with and without supplies, the GDS, the SPEF and the Liberty
  models of both levels hold the spares. Every spare and its tie cells are
  named ``spare_c<cluster>_<cell>_<index>``, and the tie nets
  ``spare_c<cluster>_tie_<index>``.
* The spares are tied off, unscanned and unclocked. Every input is tied low
  by a TIELOx1 in its cluster, every output is open, and the flops and clock
  gates have their clock, enable, scan enable and scan input low. They are on
  no scan chain and no clock tree, and draw only leakage.
* The tiles' views are new, and the tile's clock-to-output and setup figures
  at its pins change within the partition budgets above.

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

The flops, clock gates and ties are RVT and the other spare gates LVT. A tile holds
12 clusters and the top 40, and every standard cell of a tile lies within
30 um of a cluster, and every one of the top within 40 um.

What does not change: the top's pins and their shapes and order, the outline,
the LEF (``make views`` compares it with release 1.2's by its digest), the
number of scan chains and their lengths (the order within a chain follows the
new placement), the supply pins, the grid and the bumps with their source
points, the tile's outline and pins, and the clock ports' budgets.

Release 1.4
-----------

Release 1.4 adds the consecutive-crossing rule (interface note, Decisions) as
a metal-only change of release 1.3's top. Every cell of release 1.3's
layouts keeps its master, place and orientation, and the tile is release
1.3's. With ``CONTROL`` bit 1 at 0, its reset value, the block behaves as
release 1.3, cycle for cycle.

Software turns the rule on by writing ``CONTROL`` with bit 1 set, together
with ``run`` in bit 0 in the same write (0x3 to run with the rule, 0x1 to run
without it). A write of 0x2 clears ``run`` and so cancels the crossings in
flight. ``CONTROL`` reads back both bits. Software of earlier releases that
writes ones to the unused bits of ``CONTROL`` now turns the rule on.

What changes for chip integration:

* The masks of M1 to M7 and V1 to V6 (13 layers). The base layers, M8, M9,
  V7 and V8 are release 1.3's.
* The top's netlists with and without supplies, its SPEF, its Liberty models
  and its GDS. In the netlist 18 of the top's spares are in use: the flops
  ``spare_c03_SDFHx1_0`` (``follow_q``), ``spare_c03_SDFHx1_1``
  (``blocked_q``) and ``spare_c03_SDFHx1_2`` (``rule_enable``), and 15
  gates of clusters c01, c03 and c05 (doc/plan.rst, Release 1.4). The new
  nets are named ``rule_*``.
* The three flops are clocked and draw clock power, but are on no scan chain,
  so the patterns must be generated again from the changed netlist, and scan
  no longer captures ``dec_final_or``'s path.
* ``dec_final_or`` now leaves a gate after its register. Its clock-to-output
  in the top's Liberty models grows accordingly (about 70 ps at SS in the
  flow's timing), within the port's budget.

What does not change: the top's pins, their shapes and order, the outline,
the LEF (``make views`` compares it with release 1.3's, which equals release
1.2's), the scan chains and their lengths (tile 1,564 x 3 + 1,563, top
1,804 x 3 + 95), the supply pins, the grid, the bumps and their source points,
and the tile with all its views.

Release 1.5
-----------

Release 1.5 adds a derivative for a host whose floorplan leaves the block a
column at most 300 um wide, with the link block and the configuration master
to the north and the readout block to the south. Its function, ports, names,
registers and cycles are release 1.4's, and so is everything in the sections
above that is not about the die: clocks, resets, modes, budgets and the
readout's six cycles. The tile is release 1.3's. This section gives what
differs. The 2x4 top of the sections above stays as it is.

Outline and placement
~~~~~~~~~~~~~~~~~~~~~

The die is 268.272 x 390.960 um (104,884 um2, run r24, trial n), with its origin at
the lower left corner and the core 1.08 um inside every edge, on the same
0.432 um and 2.16 um grid as the 2x4 top. The block is placed in R0. The
eight tiles stand in four rows of two, row 0 at the north.

=====  ========  ==========  ===========  =======================
tile   row       x (um)      y (um)       orientation
=====  ========  ==========  ===========  =======================
0      0, west   10.800      274.320      MX (DEF FS)
1      0, east   139.968     274.320      MX (DEF FS)
3      1, west   10.824      187.920      MY (DEF FN)
2      1, east   139.992     187.920      MY (DEF FN)
4      2, west   10.800      101.520      R0 (DEF N)
5      2, east   139.968     101.520      R0 (DEF N)
7      3, west   10.824      15.120       MY (DEF FN)
6      3, east   139.992     15.120       MY (DEF FN)
=====  ========  ==========  ===========  =======================

Positions are the lower left corners of the tiles' outlines. The channels are
11.664 um between the columns and 11.880 um between the rows.

=====  ==========================================  =========================================
edge   neighbour                                   ports
=====  ==========================================  =========================================
north  link block, configuration master, clocks    ``ro_in``, ``obj_*``, ``clk``, ``rst_n``,
                                                   ``dec_*``, ``s_axi_*``
south  readout block, test                         ``ro_out``, ``scan_*``, ``test_mode``
east   other blocks abut                           none
west   other blocks abut                           none
=====  ==========================================  =========================================

Pins
~~~~

Every signal pin is an M5 pin of 0.024 x 0.084 um on the north or south edge.
Positions are pin centres along the edge, from the routed database of run
r24 (trial n), with bits from the lowest index upwards at the pitch given.

================================  =====  =====  ==================  ==========
port group                        width  edge   span (um)           pitch (um)
================================  =====  =====  ==================  ==========
``ro_in[383:192]``                192    north  10.572 to 65.580    0.288
``ro_in[191:0]``                  192    north  65.868 to 120.876   0.288
``clk``                           1      north  123.468
``rst_n``                         1      north  123.756
``obj_valid``, ``obj_type``       3      north  126.348 to 126.924   0.288
``obj_data[255:0]``               256    north  127.212 to 200.652   0.288
``dec_valid``, ``dec_final_or``   2      north  203.244 to 203.532   0.288
``dec_algo[63:0]``                64     north  203.820 to 221.964   0.288
``s_axi_*``                       116    north  224.556 to 257.676   0.288
chains 12 to 15 and 28 to 31      16     south  1.068 to 9.708       0.576
``ro_out[383:192]``               192    south  13.356 to 68.364     0.288
``ro_out[191:0]``                 192    south  68.652 to 123.660    0.288
chains 0 to 3 and 8 to 11         16     south  127.692 to 132.012   0.288
``scan_en``, ``test_mode``,       10     south  132.876 to 135.468   0.288
chains 32 to 35
chains 16 to 19 and 24 to 27      16     south  136.332 to 140.652   0.288
chains 4 to 7 and 20 to 23        16     south  258.924 to 266.844   0.528
================================  =====  =====  ==================  ==========

The AXI pins are in name order. A chain's pins are ``scan_in[n]`` then
``scan_out[n]``. The block has 1,285 signal pins, 827 north and 458 south.
The readout bits do not face each other across the block, so the chip joins
the link block to the north pins and the readout block to the south pins.

Power
~~~~~

The C4 array has 5 columns and 8 rows at a pitch of 50 um, centred on the
die: column ``i`` (0 to 4) at x = 34.136 + 50 i um and row ``j`` (0 to 7) at
y = 20.480 + 50 j um, VDD where ``i + j`` is even and VSS where it is odd,
20 sites each. The M9 and M8 straps stand under the columns and rows as in
the 2x4 top. Sign-off fed each pad's two M9 straps at five points, 200 points
a rail (``signoff/gtl_top_4x2.bumps.toml``, written by
``flow/top/bumps.tcl``), so the chip's pads must land on these 40 sites with
these nets.

M7 carries two sets of straps, a VSS and a VDD strap every 10.764 um each:
one meets the R0 and MX tiles' supply pins and the other the MY tiles', whose
pins the mirror moves. Both sets run the full height of the die, and the two
take 2.2 um of metal in every 10.764 um of M7.

Sign-off measured 76.60 mW for the whole derivative at TT on the stress
workload (run r24, trial n): 59.69 mW in the tiles, 7.461 mW each from the
tile's own run, and 16.91 mW in the top's own cells, against 9.38 mW in the
2x4 top. The difference is the readout's wire between the north and south
edges (``doc/plan.rst``, Release 1.5, Sign-off).

=======================  ==========  ============
load                     power (mW)  current (mA)
=======================  ==========  ============
whole block              76.60       109.4
whole block, 1.25 x      95.75       136.8
one tile                 7.461       10.7
top's own cells          16.91       24.2
=======================  ==========  ============

===============  =====  ==================  ==================  =========
share            limit  VDD                 VSS                 run
===============  =====  ==================  ==================  =========
top, sign-off    2.0%   1.77% (12.4 mV)     1.37% (9.57 mV)     r24 (n)
top, own solver  2.0%   2.06%               1.94%               r24 (n)
===============  =====  ==================  ==================  =========

Both solvers put the top's worst point at the west end of the north strip,
above tile 0, where the readout's input stage meets the west margin (the own
solver's VSS figure is at the south strip's west end). The own solver's VDD
figure is over the top's share and is open. At 1.25 times stress power the
own maps give 1.69% at worst in a tile (VSS, ``u_tile_7``), against 3%.

Clocks
~~~~~~

The clocks and their ports are as above. In sign-off's timing table at FF
(run r24, trial n) the worst hold from ``clk`` to ``axi_clk`` is 25.6 ps and
from ``axi_clk`` to ``clk`` 6.7 ps, so ``s_axi_aclk`` may lag ``clk`` by at
most 25 ps and lead it by at most 6 ps at the derivative's pins. The flow's
own search between the clocks was not run on this layout. Arrivals in ps
from the flow's clock reports on the routed database of run r24 (trial n):

=============  ======  ============  ================  =========
tree           corner  mean arrival  earliest, latest  port skew
=============  ======  ============  ================  =========
clk, top       SS      407.2         198.4, 436.3      29.1
clk, top       TT      307.7         152.3, 330.4      22.8
clk, top       FF      251.7         126.5, 271.4      19.0
axi_clk, top   SS      448.6         445.1, 450.3      3.5
axi_clk, top   TT      325.2         323.0, 327.3      2.1
axi_clk, top   FF      252.3         250.5, 254.7      2.4
=============  ======  ============  ================  =========

The earliest ``clk`` sinks are the tiles' clock pins, reached early by the
tiles' own insertion delay.

Views
~~~~~

``make views`` writes the derivative's views to ``build/views/gtl_top_4x2``
with the same kinds and checks as the 2x4 top's. The files are named
``gtl_top_4x2.*``. The LEF macro, the netlist module, the SPEF design and the
Liberty cell are ``gtl_top``, as the RTL names it, and the Liberty library is
``gtl_top_4x2_SS`` (TT, FF), so that the two tops' models are not mixed up.

Release 1.6
-----------

Release 1.6 mends the resets of the configuration path and lays the 2x4 top
out anew from the current RTL. The tile is release 1.3's with all its views.
The 4x2 top shares the RTL and the change.

At the ports, one cycle moves: the SLVERR response of a mapped access whose
handshake is in the AXI cycle in which ``rst_n`` falls can come one AXI cycle
later than in release 1.4. The interface note's Resets section gives that
cycle, and now also when ``rst_n`` takes effect in the core, READY
and the responses around its fall, and a response already valid. A master
may drop its valids asynchronously with its own reset, and a write whose
valids were seen lands, if it lands, with its own address, data and strobes.

What changes for chip integration:

* Every layer of the 2x4 top, its netlists with and without supplies, SPEF,
  Liberty models and GDS. The spares are all unused again: release 1.4's
  rule is ordinary logic, and its three flops are on the scan chains, so
  scan captures ``dec_final_or``'s path again.
* The top's chains hold 1,806, 1,806 and 1,804 core-domain flops and 109
  AXI-domain flops (release 1.4: 1,804 x 3 and 95), so the patterns must be
  generated again.

What does not change: the top's pins, their shapes and order, the outline,
the supply pins, the grid, the bumps and their source points, and the tile.
The LEF of the top is compared with release 1.3's by ``make views``.
