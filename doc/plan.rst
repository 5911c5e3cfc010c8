Genipap-GTL plan
================

Genipap-GTL is the level-1 global trigger menu block of a collider
experiment's global trigger processor. On every bunch crossing (25 ns, 30
cycles of the 1.202 GHz core clock) it takes 24 physics objects from the link
block, evaluates the trigger menu and drives one final-OR decision. The menu
is held in configuration flops and loaded over a 32-bit AXI4-Lite port. The
design is ASAP7, SystemVerilog, with no memories and no macros.

What is seen at the ports and registers is specified in the Genipap-GTL
interface note. This plan gives the structure, the clocking, the floorplan,
the power grid and the budgets behind them.

Structure
---------

================  ========  ==================  ==============================
level             module    copies              planned cells
================  ========  ==================  ==============================
tile              gtl_tile  8, hardened once    27,000
top               gtl_top   1                   17,000 of its own
================  ========  ==================  ==============================

Tile ``k`` is instance ``u_tile_k``. In the 2x4 top it sits in row ``k / 4``
(row 0 is the north row) and column ``k % 4`` (column 0 is the west column).
The 4x2 derivative's places are in Release 1.5. Every tile holds
``SLOTS`` condition slots and evaluates one slot per cycle, so a crossing's
menu is done in ``SLOTS`` cycles. ``SLOTS`` is set in ``gtl_pkg``. It was chosen
from the first synthesis as the value in 12 to 20 whose tile cell count comes
nearest 27,000 (see the run records).

Tile pipeline
~~~~~~~~~~~~~

Cycles count from the muon word at the tile's ports (cycle 0).

=====  =============  ===========================================================
stage  cycle, slot k  work
=====  =============  ===========================================================
I      -2 to 0        object words captured at the ports, one gated register each
S0     k              slot read mux, registered
S1     1 + k          type select, comparator array, pair deltas
S2     2 + k          pair window cuts and charge relations, match and pair masks
S3     3 + k          permutation network, condition bit ``k`` registered
A      3 + SLOTS      algorithm network, algorithm bits registered
=====  =============  ===========================================================

The S0 register and the engine clock gate are opened by the electron/photon
word, so slot 0 is selected by the end of cycle 0. The last object read is in
cycle ``SLOTS``, well before the next crossing's first word in cycle 28, so one
object buffer is enough.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

* The algorithm bits are at the tile's ports in cycle ``4 + SLOTS``: 20 cycles
  at 16 slots and 24 at 20, against the bound of 25.
* The top adds two cycles in front of the tiles (input and broadcast
  registers) and three behind them (algorithm capture, prescale, decision), so
  ``dec_valid`` follows the electron/photon word at the top's ports by
  ``11 + SLOTS`` cycles.
* A tile is busy for ``5 + SLOTS`` of the 30 cycles of a crossing, so one
  crossing per 30 cycles is sustained at every accepted ``SLOTS``. At 20 slots
  two crossings can be in flight in the top's decision path, and the run
  tracking keeps one flag per crossing.

Clocking
--------

===========  ===================  ==================  =========
clock        source               period              mode
===========  ===================  ==================  =========
clk          port ``clk``         831.6 ps            func
axi_clk      port ``s_axi_aclk``  1,663.2 ps          func
scan_clk     both clock ports     10 ns               shift
===========  ===================  ==================  =========

The core period is 831.6 ps, because 30 x 40.08 MHz needs 831.67 ps and 832 ps
would fall behind the crossing rate. ``axi_clk`` is divided from the core clock
by the chip's clock controller and rises with every second ``clk`` edge. Both
are defined on their ports and timed together. The core domain does not know
which of its edges are ``axi_clk`` edges, so every transfer between the two
domains uses a toggle request and a toggle acknowledge, with the data held
until acknowledged.

* Uncertainty is 25 ps for setup and 8 ps for hold, with a 5% derate early and
  late on cells and nets.
* The ``axi_clk`` tree gets a root delay that brings its mean register arrival
  to the core tree's, so that the AXI-domain flops meet hold against the core
  without a delay chain on every bit.
* The resets are asserted asynchronously at the ports and released through a
  two-flop synchronizer in each domain, with a ``test_mode`` bypass. The top
  registers the synchronized core reset once per tile.
* Every functional flop has a synchronous reset or none, because the kit's
  scan flops have no asynchronous reset. A flop with a reset is on an ungated
  clock or behind a gate whose enable includes the reset.

Modes
~~~~~

In ``func``, ``scan_en`` and ``test_mode`` are held at 0 by case analysis, and
in ``shift`` both are held at 1. The flow's own constraints leave them free,
so that shift paths get hold repair during the flow.

Floorplan
---------

Tile
~~~~

The tile is a rectangle of 1.6:1 with the long side east-west, along the
readout bus. Its core is sized for 52% starting utilization of the
synthesized cell area with scan flops. The first synthesis at 16 slots gives
the area in the run records, and the outline follows from it:

* core area = cell area / 0.52,
* width = sqrt(1.6 x core area), height = width / 1.6.

Inside the tile the object registers sit along the north edge, the condition
engine in the middle, the configuration banks on both flanks around the slot
read mux, and the readout band along the south edge with its register stage at
mid-width.

=====  =====================================================  ======
edge   ports                                                  pins
=====  =====================================================  ======
north  clk, rst_n, obj_*, cfg_*, alg_*, scan_*, test_mode     360
west   ro_in[191:0]                                           192
east   ro_out[191:0]                                          192
=====  =====================================================  ======

The 360 north pins are placed on M5 (48 nm pitch) over a 112 um edge, about
300 nm a pin. The readout pins are on M4 (48 nm pitch) at the same heights on
both edges, so that neighbouring tiles join with straight wires across the
channel. Tile signals use M1 to M6.

Top
~~~

The die holds two rows of four tiles in R0 with channels of at most 12 um, a
north strip for the top's logic, a west strip for the object input and the
readout input stage, and an east strip for the readout output stage.

* width = west strip + 4 tile widths + 3 channels + east strip,
* height = north strip + 2 tile heights + 1 channel + a south margin for the
  test pins.

=====  ==================================================  ======
edge   ports                                               pins
=====  ==================================================  ======
north  clk, rst_n, dec_*, s_axi_*                          184
west   obj_* (upper half), ro_in[383:0] (each row's band)  643
east   ro_out[383:0] (each row's band)                     384
south  scan_en, test_mode, scan_in[35:0], scan_out[35:0]   74
=====  ==================================================  ======

The north strip holds the AXI slave and the configuration bus, the object
broadcast registers, the prescalers and the final-OR, beside the north pins.
Row 1 is reached by M7 over row 0 and the central channel. Channels carry
routing and top-level buffers only. The top's signals use up to M7.

Partition budgets
~~~~~~~~~~~~~~~~~

The tile's ports are driven by the top's registers in the north strip and
captured by them, up to about 450 um away for the far corner of a row-1 tile.
Budgets count from the mean clock arrival at the tile's registers.

=============================  ===========  ============  =====================================================
ports                          input delay  output delay  reason
=============================  ===========  ============  =====================================================
rst_n, obj_*, cfg_*            60%          n/a           clock-to-output (95 ps), 450 um of buffered wire (250 ps), the eight-way broadcast
cfg_rdata, alg_*               n/a          40%           450 um back to the north strip, the read-back mux, setup
ro_in, ro_out                  50.5%        50.5%         the two halves make one period and 8 ps for the 12 um channel
scan_in, scan_out              60%          60%           the top's south pins keep 40% and its own wire takes 20% more
scan_en, test_mode             40%          n/a           held constant in both sign-off modes
=============================  ===========  ============  =====================================================

The inputs are registered at the tile's ports and the outputs come from
registers, so each side keeps 40% or more of the period for its own wire.

Power
-----

Each rail must stay within 3% static drop in every tile at 1.25 times the
stress-stream power. Drop scales with current, so sign-off runs at
stress-stream power against 2.4%, shared as 0.4% inside the tile (from its
supply pins) and 2.0% in the top (from the bumps to the tile pins and to the
top's cells). A project script also draws the 1.25x maps.

* Tile grid: M1 and M2 rails, M5 vertical and M6 horizontal straps, at a pitch
  that leaves the low layers to the congested logic.
* Top grid: M7 vertical straps across the die, M8 horizontal and M9 vertical
  straps of at least 1.6 um under the C4 bumps, which sit on a 50 um array,
  alternating VDD and VSS. Each bump feeds the M9 straps over its pad
  footprint, and those points are the supply sources at sign-off.
* The current enters a tile's M6 straps only where the top's M7 straps cross
  them. The M7 strap positions over a tile are therefore fixed in the tile's
  own coordinates, and the tile's supply pins and its analysis sources are the
  M6/M7 crossings, not whole M6 straps. The drop along M6 between crossings is
  then inside the tile's share.

Our estimate of stress-stream power at the typical corner is about 60 mW (45
to 90 mW), about 0.9 W/mm2 over the tiles, with each rail's bumps one per
5,000 um2.

Test
----

Full scan with the kit's SDFHx flops, which have only an inverted output, so
chains invert. Each tile has four chains and the top four more, 36 in all,
stitched by location after the first global placement. The top's AXI-domain
flops form a chain of their own, and the reset synchronizers stay off the
chains. Clock gates are the kit's ICG cells behind ``gtl_clock_gate``, with
their test enable on ``scan_en``: one per configuration bank and per
algorithm-network bank, one per object word, one for the engine pipeline while
idle, and the prescale factor banks in the top.

RTL freeze
----------

The RTL is frozen as of commit 438f14a. The tile and the
top passed their benches, coverage and mutation checks on it, and the tile
passed its whole sign-off. A later RTL change needs a reason from a sign-off
report, a review finding or a failing test, named in its commit.

One change followed the freeze. The reset synchronizers' test bypass
(``gtl_reset_sync``) is now an instantiated inverter and OA22, in place of a
synthesized mux that the layout flow used to rewrite (commit 5de1e5c, from the
crossings report of run r05 and review finding DR-27). It touches the top
only, and the outline below is unchanged.

The outline at the 52% starting utilization of the tile, from the frozen RTL
at 15 slots:

=========  ===================  ===========
outline    size (um)            area (um2)
=========  ===================  ===========
tile die   117.504 x 74.520     8,756.4
top die    525.744 x 196.560    103,340.2
=========  ===================  ===========

Release 1.1
-----------

Release 1.1 adds the final-OR mask and the veto mask of the interface note
(``FINOR_MASK`` at 0x0020 and 0x0024, ``VETO_MASK`` at 0x0028 and 0x002C). Run
control uses the first for monitoring algorithms, which are recorded in
``dec_algo`` and kept out of the final-OR, and the second for algorithms that
suppress the final-OR of a crossing in which they pass their prescale. The
change came late, so it was made as an ECO on the routed top of release 1.0:
the tiles, the pins, the outline and every placed cell of the top stayed as
signed off, and chip integration took only the top's new timing models,
netlists, parasitics and GDS.

Logic
~~~~~

=====================  ==========  ============================  ==========================================
register               flops       reset by ``rst_n``            module
=====================  ==========  ============================  ==========================================
``FINOR_MASK[63:0]``   64          all ones                      ``gtl_config_bus``, beside ``run``
``VETO_MASK[63:0]``    64          0                             ``gtl_config_bus``
=====================  ==========  ============================  ==========================================

* Both masks are top registers of the configuration bus. Every strobed byte
  of a write lands at the same edge as a ``CONTROL`` write, the one that ends
  the AXI cycle of the handshake. The flops take their byte enable through a
  data mux, with no clock gate, so the clock tree gains sinks only.
* The AXI slave decodes the four words as mapped top registers. The read mux
  of the top registers gains four words.
* ``gtl_final_or`` forms ``accept`` (an algorithm in ``dec_algo`` with its
  ``FINOR_MASK`` bit set) and ``veto`` (one with its ``VETO_MASK`` bit set)
  from the prescaled bits, and the decision register takes ``accept`` and not
  ``veto``. The prescaled flops capture at the end of the prescale cycle
  (``9 + SLOTS``) and hold in the next, in which the AND-OR is evaluated, and
  the decision register captures at the end of that cycle. A mask that lands
  in the prescale cycle or earlier is therefore seen by that crossing, and one
  that lands later is not. ``dec_algo``, ``dec_valid`` and the prescale counts
  do not read the masks, and the latency stays ``11 + SLOTS``.
* The new path is one register stage: 128 two-input AND functions and two
  64-input OR trees from the prescaled flops and the mask flops to
  ``dec_final_or``, about six gate levels over up to 300 um of the north
  strip. With 95 ps clock-to-output, 40 ps a level, the wire at the rate of
  the partition budgets (250 ps for 450 um), 5% derate, 25 ps of uncertainty
  and 30 ps of setup, it needs about 580 ps of the 831.6 ps period.

Build
~~~~~

Release 1.1 was built as an ECO on the routed top of release 1.0 (commit
2c562af, run r14): the patched netlist's changed cones were copied into the
routed database with every start cell kept in place, the 128 mask flops were
hung on small root buffers two tree stages above their nearest start flops and
joined the AXI-domain chain on ``scan_in[35]`` (95 to 223 flops), and the
top's LEF stayed equal to release 1.0's. Its sign-off configuration compared
the result with the start layout and bounded the added cells (878), the moved
cells (0) and the rerouted nets (2,031 of 43,996). From release 1.2 on, the
masks are part of ``rtl/`` and the top is built through the whole flow.

Release 1.2
-----------

Release 1.2 is a new stepping of release 1.1 in which every layer is drawn
again. The function, the interface, the top's pins and pin order, the die and
the tile outline stay those of release 1.1, so the top's LEF must equal
release 1.1's. We use the stepping to take back the overhead that the layout
of release 1.1 carries over its logic. The figures below are those of run
r14 (release 1.1) and run r15 (its RTL through release 1.0's flow).

* 297,508 cells without taps and fill against 235,462 synthesized. Of these,
  19,940 are hold buffers, about 1,500 of each tile's 2,290 on scan hops, and
  30,648 are repeaters, 5,224 of the top's on the object broadcast.
* 72.60 mW at the stress workload: 62.85 mW in the eight tiles at their own
  bench's power (7.857 mW each) and 9.75 mW in the top's own cells, 3.27 mW
  of that in the clock.
* The top's drop at stress power is 1.88% of its 2.0% share, at two of its
  own clock buffers in the west and east margins outside the tile columns,
  where our own solver reads 2.09%.

Targets
~~~~~~~

==============================================  =====================  ==============================
figure                                          release 1.1 (r14)      release 1.2
==============================================  =====================  ==============================
stress power (sign-off ``power_mw``)            72.60 mW               at most 69.0 mW
hold buffers, whole design                      19,940                 at most 9,000
cells without taps and fill, whole design       297,508                at most 285,000
top's own cells, drop at stress power           1.88% (2.09% own)      at most 2.0% in both solvers
setup at SS, each level                         +21.1 ps               at least +16.6 ps (2%)
hold at FF, each level                          +3.8 ps                positive
==============================================  =====================  ==============================

Everything that release 1.1 meets stays met. Power and setup are goals in the
sign-off configurations, and the hold buffers, the cells and the top's drop
in our own solver are bounds of ``cell-classes`` and ``ir-maps``.

Masks in the RTL
~~~~~~~~~~~~~~~~

The patches of release 1.1 are applied to ``rtl/``, the model and the vector
generator, and the ECO build is retired. The mask registers become ordinary
``clk`` flops, placed beside the final-OR by the placer and stitched with the
other core flops, so the AXI-domain chain on ``scan_in[35]`` is back to 95
flops and its own clock domain. The three core-domain chains of the top grow
by the 128 mask flops.

Scan hops
~~~~~~~~~

A scan hop joins a flop's QN to its neighbour's SI with a few microns of
wire. The SI hold constraint of SDFHx1 at FF lies between -7 and +2 ps, so a
hop within one leaf net passes on the flop's clock-to-output (30 to 40 ps)
alone. A hop between leaf nets is timed with the launch clock early and the
capture clock late, and the derate pessimism is given back only down to the
point where the two clock paths part, usually the root buffer. In the tile
of run r14 the 1,805 hops within one leaf net took 7 hold buffers, and the
4,446 hops between leaf nets took 1,500. A typical one read capture 12.6 ps
after launch at FF with 4.1 ps given back, against 8 ps of uncertainty and
the flow's 15 ps margin. The chains were stitched by location after global
placement, before the tree existed, so a sweep of eight rows crosses many
leaf nets.

Both levels now stitch their chains again once the tree is built and before
hold repair. Each chain keeps its ``scan_in`` and ``scan_out`` pins and
ports, its QN-to-SI inversion and its length, and the old hops' buffers are
removed.

* In the tile the flops are ordered along the tree. A net's branches are
  taken from the latest mean arrival to the earliest in 5 ps steps, and by
  distance within a step, and the flops of one leaf net follow a short path.
  The order is cut into four runs of 1,564, 1,564, 1,564 and 1,563 flops,
  each ending at its ``scan_out`` pin.
* At the top each chain is ordered again within its own flops, so the AXI
  chain stays on ``axi_clk`` with its 95 flops, and the three core chains keep
  their bands. The leaves are taken by falling clock arrival at FF, with
  leaves within 5 ps of each other taken as one, so that a hop into another
  leaf goes to a flop clocked no later.

In the tile 6,001 of 6,251 hops then stay within one leaf net, and 15 hold
cells remain on scan hops. At the top the scan-hop hold buffers fall from 570
to 33. The remaining hold cells sit on ports whose minimum input delay is 0
at the mean clock arrival, and hold repair may use the kit's HB delay cells,
which replace two or three buffers with one cell.

Object broadcast
~~~~~~~~~~~~~~~~

Every object bit leaves one register in the north strip and reaches eight
tile pins in one cycle. Nets that end on a tile pin need sharp edges, so the
router buffers them densely, and the 256 trees held 5,224 repeaters in run
r15. The register was held at 40% of the die width through global placement,
because the same cycle also carries the link checker's compare
(``since_start_q`` to the word select) and the wire from the input registers
at the west edge. Further east that path missed by 62 ps at global route.
Its flops are spread over a band 240 um wide around that point (in run r15
from x = 92 to 328 um), so the westmost reach 519 um to their farthest tile
pin (Manhattan, as ``cell-classes`` measures it).

We first tried one copy of the broadcast register for each tile column, each
held above its column's pins. The trees to the tiles fell to about 4,000
repeaters, but the wire moved into a 450 um trunk from the input register to
the copies, 777 more flops toggled, and the select net to 1,024 gates drew
0.8 mW. The top came out at 9.75 mW against 9.29 mW without copies, with
more cells, and the three core chains grew to 2,063 flops (trials T7 and
T8 against the folded build of run r15, whose top drew 9.29 mW in sign-off's
power check with the tiles left out). Copies for each half of the die were
worse still. We keep one register.

Instead the word select is registered. ``accepted_q`` is formed a cycle early
from the object ports and the link checker's next state, and equals
``word_accepted`` in every cycle after the first clock edge, whatever the
state before it:

* ``input_valid_q`` takes ``obj_valid``, and ``input_type_q`` takes
  ``obj_type`` whenever ``obj_valid`` is 1. When ``obj_valid`` is 0 the next
  cycle has no valid word, and both selects are 0.
* ``since_start_q``, ``jet_cycle_q`` and ``muon_cycle_q`` take
  ``since_start_next``, ``start`` and ``jet_cycle_q``, which are the terms
  that ``accepted_next`` reads for the start, jet and muon cases.
* Reset clears ``accepted_q`` and ``input_valid_q`` together, so both are 0
  in the first cycle after reset.

``make test`` proves this by k-induction (``tests/proofs``), and the proof
fails on a copy whose select leaves out the jet term. A scan load can leave
the two unequal in the capture cycle that follows it, which is no functional
state.

The register then leaves a register for its select, and is held in the middle
of the strip (50% of the die width), where its trees to the tiles are
shortest. It stores the word inverted, since the kit's scan flop has only an
inverted output, which then drives the tile pins without an inverter. Every
port keeps its cycle behaviour and the latency is unchanged. The top bench
judges it.

Grid margins
~~~~~~~~~~~~

The west and east margins outside the tile columns hold the 768 readout edge
flops, which are clocked in every cycle, and their clock leaves. Each margin
had one pair of M5 straps and one pair of M7 straps, fed from one side. On
the folded build sign-off read 1.34% (VDD) and 1.39% (VSS) in the west margin
and 1.25% and 1.26% in the east margin, against 0.77% and 0.88% elsewhere in
the top, with 0.22 mA in the M5 strap next to the worst point. Moving the
clock buffers out of the margins would put their leaves up to 90 um from the
flops that they clock, so we strap the margins instead. Each margin gets a
second M5 pair and a second M7 pair next to the tiles' halo, and the west
margin, where the grid's own M7 pair then gives way, one more M7 pair one
pair width in from the core's edge. The straps lie inside the core, under the
bump array's M8 and M9 straps, and leave the top's LEF unchanged.

Tile power
~~~~~~~~~~

Of the tile's 7.857 mW, 1.27 mW is the readout pass-through: the ``ro_in``
port buffers (0.62 mW), the readout register (0.45 mW) and the output
buffers (0.20 mW). A readout bit must cross the whole tile, so its wire
cannot get shorter, and most of the port buffers' power is that wire's
switching. Release 1.1's port buffering let a large buffer drive the whole
width to a register at the east end. Each ``ro_in`` port now gets a BUFx2,
which meets the port's half-period budget, started at its port, and the
readout register starts midway, so the port buffer and the register each
drive half the width without repeaters. Both are fixed after detailed
placement. The flop has only an inverted output, so an inverter follows it,
and the placer places that inverter. A port buffer left free slid east along
its straight net, which
moved part of the wire's power into the neighbouring tile, outside the
tile's count and its channel budget, so that was not taken.

Top registers without a clock gate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A flop clocked in every cycle draws about 1.45 uW at the stress workload, and
one behind a closed gate almost nothing. Sign-off's power instances of the
top's own build list 256 tile read capture flops (0.37 mW) and the 128 mask
flops (0.19 mW) among the flops clocked in every cycle, although the first are
read only in stage 3 of an access and the second change only in a mask write.
Release 1.1 gave the masks no clock gate so that its ECO added no tree
branch. Both now get a gate behind ``gtl_clock_gate``: the capture opens at
the end of stage 2, the one capture that stage 3 reads, and the masks open in
a mask write and in reset, so that their reset values still load. Both gates
take their test enable from ``scan_en``. What is seen at the ports is
unchanged, and the top bench judges it. We expect about 0.5 mW less at the
top.

Sign-off and views
~~~~~~~~~~~~~~~~~~

``signoff/gtl_top.toml`` signs off the top through the whole flow, with no
``[frozen]`` table, and both configurations carry the goals above. The
chains, the top's netlists, Liberty, SDC, SPEF and GDS, and the tile's views
are new. The pins, the outline, the LEF, the grid's pins and the bumps are
release 1.1's, and ``make views`` compares the top's LEF with release 1.1's.

Release 1.3
-----------

Release 1.3 is a new stepping of release 1.2 that adds spare cells to both
levels, so that a later fix of the block can be made in the metal layers
alone. The function, the interface, the top's pins, pin order and outline,
and the tile's outline and pins stay those of release 1.2, so the top's LEF
must equal release 1.2's. The figures below come from release 1.2's build
(run r18), its synthesized netlists and the kit's Liberty at SS and TT.

Spare kinds
~~~~~~~~~~~

The synthesized netlists use flops most, then inverters and the AO and OA
complex gates. Release 1.1's masks, which were patched into the routed top of
release 1.0, needed 128 new flops and 506 gates. Of those gates 170 were
inverters, 220 AO and OA gates (OA332, AO221, AO32, OA22, AO21), 30 AND and
OR gates, 10 NAND2 and 8 OAI21.

=========  ============  ============  ======================================
level      flops         inverters     most used gates
=========  ============  ============  ======================================
tile       6,255         5,758         AO21 3,639, OA332 2,442, AO32 2,245
top        5,507         5,353         AND2 1,916, OA211 1,200, AO32 1,031
=========  ============  ============  ======================================

A change of release 1.1's size is far beyond any spare budget and still needs
a new stepping. Spares serve the fixes that follow a release: a few flops
and some tens of gates. Each cluster holds every kind below.

===========  ==========  =====  ===============================================
kind         cell        Vt     reason
===========  ==========  =====  ===============================================
flop         SDFHx1      RVT    the registers' own cell and threshold
clock gate   ICGx1       RVT    the tile's 20 gated groups (15 slot banks,
                                3 object words, the algorithm network, the
                                engine) and the top's 324 are behind ICGx1
inverter     INVx2       LVT    most frequent gate, and the select of a MUX2
buffer       BUFx4       LVT    drives 120 um (a tile's width) in 102 ps
                                with 134 ps at the far pin
NAND2, NOR2  x1          LVT    any function, with inverters
AOI, OAI     21x1, 22x1  LVT    the inverting complex gates
XOR, XNOR    2x2         LVT    parity and compare fixes
MUX2         AO22x1      LVT    the kit has no MUX2; AO22 with the cluster's
                                inverter on the select makes one
AO, OA       AO21x1,     LVT    the most used gates of both netlists
             OA21x2
tie          TIELOx1     RVT    ties every spare input low
===========  ==========  =====  ===============================================

Threshold and drive come from timing at SS with a 30 ps input slew. A
NAND2x1 reached over 30 um of wire each way adds 76 ps in LVT and 102 ps in
RVT, timed with a NAND2x1 driving the detour, and an AO22x1 adds 97 ps and
127 ps. LVT saves a quarter of the detour, where a fix is most likely short
of slack, for about ten times the leakage of RVT, which stays in the nanowatts
(below). The flop and the clock gate stay RVT, as the registers are, so that
a spare flop on a leaf behaves like its neighbours for hold.

Capacity
~~~~~~~~

=====  ========  ============================  =====  =====  ====  =====  ======  ========
level  clusters  flops per cluster             flops  gates  ties  cells  area    of cells
=====  ========  ============================  =====  =====  ====  =====  ======  ========
tile   12        2                             24     180    36    240    32.2    0.80%
top    40        3 in the north strip, else 1  64     560    132   756    99.7    1.76%
=====  ========  ============================  =====  =====  ====  =====  ======  ========

Gates count every spare cell that is neither a flop nor a tie-off, the clock
gates included, ties are the TIELOx1 cells that hold the inputs, and area is
in square microns with the ties. A tile cluster holds two inverters and one
of every other gate, and a top cluster one of each gate. The tile's spares
are 0.80% of its 29,915 cells and the top's 1.76% of its 42,940, both within
2%.

The review asked for a delay cell and a constant one in every cluster, a
second AO22 in the tile's, and a second inverter in the top's north clusters
(DR-64, DR-68, DR-73, DR-74). Both levels were built with them (run r19). The
tile then drew 7.545 mW against 7.461 mW without them, which takes the top's
stress power about 0.7 mW past release 1.2's, against the 0.20 mW that this
release allows. The top's placement read 47.1 ps where the clusters of one
gate each read 62.6 ps, global routing left an overflow of 731 against 51,
and the routed top missed setup by 58.2 ps in the flow's own timing. The
clusters therefore hold the kinds above. A fix takes a one from the open
output of a tied-low inverting spare, and hold delay from the BUFx4 and an
inverter pair. At the top, 12 clusters lie along
the north strip (object registers, broadcast, prescalers, final-OR and AXI),
which holds 82% of the top's cells, 9 along the channel between the tile
rows, 9 along the south strip, and two in each of the west and east margins
(the readout edge registers) and the three column channels.

Reach
~~~~~

Reach is the Manhattan distance from a standard cell's centre to the nearest
cluster's box. Fill and tap cells are not counted. A fix reaches its spare
and comes back, so it adds two reaches of wire and one spare gate to a path.

=========================  =========  =========  =========  =========
detour at SS, LVT spare    10 um      20 um      30 um      40 um
=========================  =========  =========  =========  =========
NAND2x1                    33 ps      54 ps      76 ps      98 ps
AO22x1 (MUX2)              50 ps      73 ps      97 ps      119 ps
=========================  =========  =========  =========  =========

The detours are timed with the wire as an RC ladder and a NAND2x1 driving it,
which then gives the spare a slow input, and without derate. A fix keeps the
16.6 ps setup goal, so a path takes a detour at the bound if its slack is the
detour plus 16.6 ps. With sign-off's parasitics of run r18 at SS:

==========================  =========  ==========  =========  ==========
endpoints                   tile,      tile,       top,       top,
                            NAND2x1    AO22x1      NAND2x1    AO22x1
==========================  =========  ==========  =========  ==========
flop data pins              93.8%      90.3%       98.7%      96.2%
clock gate enables          17 of 20   17 of 20    97.2%      92.3%
==========================  =========  ==========  =========  ==========

The medians are 260 ps in the tile and 231 ps at the top. A fix of two gates
in series adds one more gate, about 20 ps in LVT. We therefore bound the
reach at 30 um in the tile and 40 um at the top. A fix on one of the
remaining paths must take a nearer cluster or shorten the path elsewhere.

The tile's clusters stand on a 4 by 3 grid over the core, one in the middle
of each field of 28.8 by 24.1 um, so that no point of the core is more than
26.5 um from a cluster's centre. At the top, every point of the core outside
the tiles and their halos is within 36.8 um of a cluster's centre. The
clusters are about 3.5 um wide, so the measured reach is smaller.

Tie-off and test
~~~~~~~~~~~~~~~~

* Every spare input is tied low by a TIELOx1 inside its cluster. The kit's
  Liberty gives the tie cells no fanout, capacitance or transition limit, so
  we hold each to 16 loads, which keeps a tie net within its cluster.
  A tile cluster has 46 inputs on three ties and a top cluster 41 on three
  (49 on four in the north strip), which leaves 2, 7 and 15 loads of tie
  capacity for a fix that needs a zero.
* Outputs are left open.
* A spare flop has its clock, scan enable, scan input and data tied low.
  The kit's scan flop has no reset pin. A spare clock gate has its clock,
  enable and test enable tied low.
* Spares are on no scan chain and no clock tree, so the chains keep their
  lengths.

Using the spares
~~~~~~~~~~~~~~~~

* The tile is hardened once and placed eight times, so a fix in the tile
  changes every tile. A fix that one tile, one row or one readout bus bit
  needs is made at the top. The readout bus runs through four tiles in
  series in each row, so a change to a readout bit inside the tile acts four
  times along the row. Readout fixes are made in the top's margins, at the
  edge registers, and add no flop, since the readout latency is fixed.
* An enable of an existing clock gate is changed at that gate's enable pin
  with spare gates. A spare clock gate serves spare flops, or a few flops of
  one leaf net, never a whole bank of flops.
* A spare flop's clock pin is connected to the leaf net of the right clock
  within reach with the most hold slack, behind the same clock gate as the
  logic that it joins. Never to a net that drives a tile's ``clk`` pin: that
  moves the tile's whole clock arrival. The added pin and wire, about 6 fF
  within 30 um, delay that leaf's other sinks by a few picoseconds, so hold
  on them is timed at FF before the change is signed off, and repaired with
  the cluster's buffer or inverters where it falls short. The kit's scan flop has only an inverted
  output, so a fix that needs the true value uses the cluster's inverter.
  A flop that reaches a control output needs a reset term from spare gates.
* Test patterns are generated again after any logic fix. A spare flop left
  off the chains is a state element that the test generator takes as
  unknown, so part of the fix's logic loses coverage. In the tile it can
  instead join the last chain, which holds 1,563 flops against 1,564 in the
  others, with its scan enable on ``scan_en``. That chain's polarity and the
  hold of the new hop must then be checked again.
* Paths closed to spares: the object broadcast from the north strip to the
  tiles' input pins (19.4 ps of setup at the worst tile pin in r18, 2% of
  those pins under 100 ps) and the tile's readout halves, which have half a
  period each. A fix to the object path is made inside the tile, where every
  copy needs it, or ahead of the broadcast register.
* A fix in the AXI domain hangs its flop on an ``axi_clk`` leaf, and the
  clock pin skew allowance of the integration notes is derived again. A new
  signal between the domains needs the toggle handshake, which the spares of
  one cluster cannot build.
* A second fix of the same kind in one area takes the next cluster. In the
  tile the second-nearest cluster is up to about 48 um away, so the second
  use is timed like any other path.

A metal-only change keeps every instance, spares, ties, taps and fill
included, with its master, place and orientation. It adds and removes no
instance and changes only connections, and runs routing alone, without
placement or repair. Its sign-off configuration gets a ``[frozen]`` table
with release 1.3's final layout as the start and ``base_layers``, ``pins``,
``pin_order`` and ``outline`` kept, and goals of zero on ``cells_added``,
``cells_removed``, ``cells_moved`` and ``cells_resized``. The spares and the
cells whose pins it reconnects are named in ``except`` for the netlist
comparison alone. Equivalence compares the fixed netlist with the
resynthesized RTL, and the change's script writes the names of the spares
that it used, so that ``check-spares`` can judge the rest of each cluster.

Placement
~~~~~~~~~

``flow/spares.tcl`` places each cluster as fixed cells in a block of rows,
with two sites between cells for pin access, at the end of the floorplan
step, after the taps and the grid. Global placement, the clock tree and
routing then work around them. The tile's script finds the core and the
readout pins by query, the top's finds the strips, margins and channels from
where the tiles stand. The scripts stop when a cluster meets a keep-out:

* the tile's readout port buffers at the west edge and its readout register
  column midway, in the rows of the ``ro_in`` pins, and the clock root at the
  core's centre, each with 5 um of clearance;
* the top's clock ports ``clk`` and ``s_axi_aclk`` with 5 um, and the port
  buffers within 2 um of the core's edge. The margin clusters are 2 um wide
  to keep clear of them.

Every spare cell and tie cell is named ``spare_c<cluster>_<cell>_<index>``,
and every tie net ``spare_c<cluster>_tie_<index>``. A later metal-only change
names them in sign-off's ``[frozen]`` table as ``except = ["spare_*"]``.

Flow and sign-off
~~~~~~~~~~~~~~~~~

The spares enter at the floorplan, not as an RTL wrapper. A wrapper would
take the spares through synthesis and the equivalence and RTL checks as
registers of the design, and needs keep attributes so that synthesis does
not remove logic that drives nothing. At the layout step, the synthesized
netlist stays the reference for equivalence, and the spares add registers
and gates to the final netlist whose outputs reach nothing. The flow's own
check for unconstrained timing lists the spare flops as unclocked, and
passes only if the spare clock pins are all that it lists. Repair must not
touch the spare gates and ties, so they are under dont_touch; the spare flops
are left free, since the tree builder refuses a dont_touch register.
Sign-off counts the spares in power (leakage only, since their inputs never
switch), in placement, routing and the decks. Each sign-off item that the
spares raise is looked at, and fixed in the flow where the flag is right.
The first build named each tie net after its tie cell, and sign-off's netlist
reader stopped on the shared name, so equivalence, structure, power and the
parasitics failed. That flag was right: the ties now carry their cell's name
and the nets ``tie``. With that, sign-off raised nothing on the spares at
either level in run r20: equivalence and the RTL check pass with the spare
registers whose outputs reach nothing, structure lists no tie or open output,
the spare flops are on no clock, and power gives them leakage alone.

Expected figures
~~~~~~~~~~~~~~~~

* Leakage at TT: 0.26 uW a tile and 0.81 uW at the top, 2.9 uW in the whole
  design, well within the 0.20 mW that the top's stress power may rise.
* Tile utilization at the start: 52% of the logic as before, 52.4% with the
  spares' 32.2 um2 on the 8,346 um2 core.
* Cells without taps, fill and spares stay about 282,000 against 285,000.
* Timing: placement works around 12 small fixed blocks per tile and 40 at the
  top, each about 3.5 by 1 um. We expect a few picoseconds on setup and no
  change in routing overflow. The first tile built with spares read +22.8 ps
  in the flow's own final timing against +28.1 ps in release 1.2.

Targets
~~~~~~~

Everything that release 1.2 meets stays met, and its figures are the base.
Power, setup and hold are sign-off goals and bars as before. The spares'
counts by kind, their tie-off and open outputs, and the reach are judged by
our own ``check-spares`` on the final layouts of both levels. ``cell-classes``
gives the spares a class of their own and bounds the cells without taps,
fill and spares to 285,000 and the hold buffers to 9,000.

Release 1.4
-----------

Release 1.4 adds the consecutive-crossing rule of the interface note
(Decisions) to release 1.3's routed top as a metal-only change. Every cell
of release 1.3's layout keeps its master, place and orientation, taps and
fill included, and only metal and via layers change. The tile is release
1.3's. The start is the top built from 86c7317's files, which the Makefile
rebuilds from the copies in rtl/release13, and make check-start compares it
with a digest of run r20's layout. The figures below come from that start,
its netlist and parasitics, and the flow's timing at SS and FF.

Logic
~~~~~

The rule needs three registers: ``rule_enable`` (CONTROL bit 1),
``follow_q`` (the last decision was an accept and no start slot has passed
empty since) and ``blocked_q`` (the decision in the output register is
blocked). The RTL masks the decision register's output with ``blocked_q``
rather than gating its data input. The data net of the decision register,
net13842, runs from x = 229 to 163 um on M2 to M7, so a cut there would
change every one of those layers. The output side has a net of 1.6 um on M1
and M2 (net9548) between the register's inverter and the port's buffer
chain, so the cut lands there. The read-back of bit 1 is cut in the same way
on _10035_ (M2 and M3), the inverter in front of ``top_read_q[1]``.

The spare flops have only an inverted output, so each one holds its RTL
register's true value and the gates take the inverted one. Every existing
net that the change reads only gains a load and keeps its wires. The nets
are those of the registers that the RTL names: ``decide_q`` is set in cycle
``10 + SLOTS`` of every accepted start, whether the crossing passes or not,
and the link checker's empty-slot term (``_08156_``, ``_08160_``: the
spacing has run out and no start came) acts in cycle 31 after the
electron/photon word of the last start was at the ports, since the word is
registered first. A decision therefore always comes before the first empty
slot for up to 20 slots. ``run``'s write select and data, ``rst_n``'s
registered copy and the address decode of ``CONTROL`` reads are taken from
the nets that ``run`` itself uses, so both bits are written, reset and read
at the same edges, which equivalence with the new RTL confirms.

==========  =============  ===================================  =====================================  ======
cluster     cell           function                             existing nets joined                   reach
==========  =============  ===================================  =====================================  ======
c03         SDFHx1_2       ``rule_enable``, clknet_leaf_77_clk  clknet_leaf_77_clk                     18 um
c03         XNOR2x2        inverted CONTROL write data bit 1    net8387 (``cfg_wdata[1]`` buffered)    6 um
c03         AO22x1         the enable's hold/write select       net27186, _17467_ (``run``'s select)   39 um
c03         NOR2x1         the enable's reset                   net27194 (core reset, inverted)        7 um
c03         SDFHx1_0       ``follow_q``, clknet_leaf_76_clk     clknet_leaf_76_clk                     13 um
c03         XOR2x2         buffer, ``follow_q`` to c01          none (one input stays tied low)        \-
c03         OAI21x1        the decision after the rule          net13842 (decision data)               20 um
c01         INVx2          the decision cycle                   _05507_ (``decide_q``, inverted)       8 um
c01         NOR2x1         follow and no decision               none                                   \-
c01         OAI21x1        no empty start slot                  _08156_, _08160_ (link checker)        20 um
c03         AOI21x1        ``follow_q``'s next state and reset  net27194                               7 um
c03         SDFHx1_1       ``blocked_q``, clknet_leaf_76_clk    clknet_leaf_76_clk                     11 um
c03         AOI22x1        enable and follow                    none                                   \-
c03         OA21x2         ``dec_final_or`` after the rule      net9548 (cut), to rebuffer9547/A       20 um
c03         BUFx4          buffer, ``rule_enable`` to c05       none                                   \-
c05         INVx2          ``rule_enable`` for the read-back    none                                   \-
c05         NAND2x1        CONTROL read of the enable           net25182 (address 0 decoded)           29 um
c05         OAI21x1        ``top_read_q[1]``'s data             net10799, to ``top_read_q[1]/D``       26 um
==========  =============  ===================================  =====================================  ======

Reach is the Manhattan distance from the spare's centre to the driver of the
existing net, or to the moved pin. Three new nets cross between clusters:
``follow_q`` from c03 to c01 and its hold term back (98 and 100 um of wire),
and ``rule_enable`` from c03 to c05 (99 um). The link checker and
``decide_q`` lie at x = 65 to 77 um, the configuration registers and the
decision register at 150 to 190 um and the read mux at 250 to 263 um, so no
placement of the gates avoids two long nets. Cluster c04 (x = 196 um) is not
used, because it stands on the buffer chain of broadcast bit 18, whose path
to tile 4 has the least setup slack of the top (+17.0 ps in r20's sign-off):
a first layout with the flops in c04 took 0.8 ps from that path in the flow's
timing. The 18 spares are 2.4% of the top's 756. The spare flops' outputs
are too weak for the two nets of 100 um, which left seven pins up to 28 ps
over the 320 ps slew limit at SS in sign-off (run r22, trial 5), so the
c03 buffer and XOR2 drive those nets from the flops' end.

Timing
~~~~~~

Slack at each endpoint that the change touches and through each existing
net that it loads, from the flow's timing of the start and of the changed
top (make top-eco, build/gtl_top_eco/reports/eco.slack.rpt), setup at SS and
hold at FF, in ps:

====================================  ========  ========  ========  ========
endpoint or net                       setup     setup     hold      hold
                                      before    after     before    after
====================================  ========  ========  ========  ========
``dec_final_or`` port                 141.3     70.2      84.3      97.4
``top_read_q[1]/D``                   142.2     58.9      42.2      71.8
``dec_final_or`` register, D          94.7      80.2      85.2      92.4
``follow_q`` spare, D                 \-        37.6      \-        55.8
``blocked_q`` spare, D                \-        580.3     \-        40.8
``rule_enable`` spare, D              \-        56.1      \-        60.8
through _05507_                       651.8     437.7     23.9      31.9
through _08156_, _08160_              140.9     108.4     40.6      49.3
through _17467_, net27186, net25182   124.1     40.2      126.1     90.6
through net10799                      142.2     58.9      42.2      71.8
through net13842                      94.7      37.6      85.2      92.4
through net27194                      198.4     190.0     121.2     120.0
through net8387                       92.9      89.3      115.6     117.2
sinks of clknet_leaf_76_clk           52.8      37.6      17.4      16.8
sinks of clknet_leaf_77_clk           95.4      56.1      17.0      15.3
====================================  ========  ========  ========  ========

The least setup slack through the change is 37.6 ps, at ``follow_q``'s data
pin, against the 16.6 ps goal. The existing endpoint that loses most is
``run``'s data pin (124.1 to 40.2 ps), whose write select now also drives the
enable's gate in c03. The top's worst paths are the broadcast trees
to the tiles, which the change does not touch. Their slack moved by 0.1 ps or
less in the flow's timing, for example 13.22 to 13.20 ps for bit 18 to tile
4, which sign-off read as +17.0 ps in r20. The flow reads these paths about
4 ps below sign-off, so the margin to the goal after the change is expected
to stay near 0.4 ps, and sign-off decides it.

Spare flops
~~~~~~~~~~~

* The three flops are clocked from leaves of the main ``clk`` tree that
  already clock registers of the same logic, with no clock gate between,
  like the registers they join: ``follow_q`` and ``blocked_q`` from
  clknet_leaf_76_clk, the leaf of the decision register, and
  ``rule_enable`` from clknet_leaf_77_clk, a leaf of the configuration
  registers. The decision and configuration registers have no clock gate in
  the RTL, so no gate is the right one for them. Hold at FF on both leaves
  is timed before sign-off (table above) and stays positive.
* The kit's scan flop has no reset pin. ``rule_enable`` and ``follow_q`` are
  reset through their data logic by the core reset (net27194, the inverted
  synchronized ``rst_n``), as the RTL's synchronous resets are.
  ``blocked_q`` has no reset in the RTL and takes ``rule_enable`` and
  ``follow_q`` every cycle, so it is known two cycles into a reset, and the
  decision register that it masks is 0 until then.
* The flops stay off the scan chains. Their scan enable and scan input stay
  on the cluster's tie, so the 36 chains keep their lengths (tile
  1,564 x 3 + 1,563, top 1,804 x 3 + 95) and scan-shift runs unchanged. The
  coverage lost is that of the rule's 18 cells: scan can neither set nor
  capture the three flops, so the stuck-at faults of the flops and of the
  gates in front of them are tested by the functional bench only, and the
  masking gate and the read-back gates are observed through ``dec_final_or``
  and ``top_read_q[1]`` only with the flops at their reset values. That is
  18 of the top's 42,940 cells. Since scan cannot set ``blocked_q``, the
  ``dec_final_or`` port also stops being an observation point in capture, so
  the decision register's output inverter and the port's buffer chain lose
  their capture coverage as well. The patterns must be generated again from
  the changed netlist; the chains and their lengths stay.

Layers
~~~~~~

The north strip has little room on M2 and M3: the first global route of the
touched nets with only M2 and M3 left an overflow of 9. The global route of
the touched nets is still run with only M2 and M3, but the router does not
keep to those guides for nets of about 100 um and takes the three long nets
up to M6 and M7, while the short nets stay on M1 to M4. It also moves wires
of neighbouring nets on the same layers to make way, so sign-off counts more
rerouted nets than the 40 that the change touches (18 new, 14 existing and
8 ties). Every changed wire therefore lies on M1 to M7 and V1 to V6, a
13-mask change, and that is the range that sign-off's ``[frozen]`` table
allows: ``layers`` lists V7, M8, V8, M9, V9 and the pad layer, which are
judged unchanged, as are the base layers.

Of the trials (no layer bound, guides on M2 and M3, and the router told to
keep to its guides), the guides on M2 and M3 took the least slack from the
broadcast paths, 0.02 ps on bit 18. The output-side cut keeps the decision
register's data net and its M2 to M7 wires in place, but the larger reason
for it is timing: a gate on that net would have added its detour to the
decision register's 94.7 ps path, where the output side has 141.3 ps.

Release 1.5
-----------

Release 1.5 adds a derivative of the block for a second trigger processor,
whose floorplan leaves it a column at most 300 um wide, with the link block
and the configuration master to the north and the readout block to the
south. The derivative is the level ``gtl_top_4x2``: the current RTL, with
release 1.4's function, laid out anew in four rows of two tiles around
release 1.3's hardened tile, which is reused with its layout and views. The
consecutive-crossing rule is ordinary logic there, on scan flops. Release
1.4's top stays as it is and is built and signed off from the same commit.

The figures in this section come from the tile's views (release 1.3, run
r20) and the kept layout of run r24 (trial n), with its sign-off run, and
are sign-off's where so named.

Arrangement
~~~~~~~~~~~

Two tiles fit across the column (2 x 117.504 um + 11.664 um = 246.672 um),
so the eight tiles stand in four rows of two. Row 0 is the northern row.

=====  =========  =========  ===========  ==============  ==================
row    west       east       orientation  readout         tile pins face
=====  =========  =========  ===========  ==============  ==================
0      tile 0     tile 1     MX           west to east    south, channel 0/1
1      tile 3     tile 2     MY           east to west    north, channel 0/1
2      tile 4     tile 5     R0           west to east    north, channel 1/2
3      tile 7     tile 6     MY           east to west    north, channel 2/3
=====  =========  =========  ===========  ==============  ==================

The arrangement follows from the three flows between the pins and the
tiles.

* Readout. The RTL chains the tiles of each band in order, tiles 0 to 3 for
  bits 191:0 and tiles 4 to 7 for bits 383:192, so a band of four fills two
  rows. The tile's readout pins are on its west (``ro_in``) and east
  (``ro_out``) edges at the same heights. With every tile in R0 the hop from
  the east end of one row to the west end of the next would run about
  330 um, across a channel and down both margins. Mirroring the second row
  of each band east to west (MY) turns the readout round instead, so every
  hop is either a channel (11.664 um) or a vertical run in the east margin.
  Band 0 then enters at the north-west and leaves at the west margin below
  row 1, and band 1 enters at the west margin beside row 2 and leaves at the
  south-west, so both bands run from the north pins to the south pins.
* Object broadcast and configuration bus. Every tile takes all 259 object
  bits and the configuration bus at its north edge (its ``cfg_*`` and
  ``obj_*`` pins). The broadcast registers stand in the channel between rows
  1 and 2, in the middle of the height. Row 0 is mirrored north to south
  (MX) so that its pins face row 1's across channel 0/1, and every tile pin
  then lies within one row step (86.4 um) of channel 1/2. In R0, row 0's
  pins would be 160.92 um away, at the north strip.
* Returns. The ``alg_*`` and ``cfg_rdata`` outputs of each tile come from
  registers and are captured by the top's registers (``alg_q``,
  ``tile_rdata_q``) without logic in between, so each return has a whole
  cycle less the tile's clock-to-output. The placer puts these registers
  between the tiles and the prescalers and read-back mux in the north
  strip.

MX keeps the north pins' x positions and puts them on the south edge. MY
mirrors x, so a mirrored tile's M5 pins fall half a track (0.024 um) off the
top's M5 grid, and each MY tile stands 0.024 um east of its column, which the
floorplan script finds from the tile's pins. The readout pins stay on M4
tracks in every orientation, since the rows' origins are on the 2.16 um grid.

Longest paths
~~~~~~~~~~~~~

Timing of the routed layout (run r24, trial n) with its extracted parasitics
and the tile's Liberty, at SS for setup and FF for hold. The length is
between the two ends of the worst path, along x and y.

===================================  ===============================  ==========  =========  =========
flow                                 worst path                       length      setup      hold
===================================  ===============================  ==========  =========  =========
objects, input to broadcast          ``accepted_q`` (north strip) to  185 um      +100.3 ps  +122.8 ps
register                             ``broadcast_data_n[163]``
object broadcast                     ``broadcast_data_n[231]`` to     155 um      +69.2 ps   +63.3 ps
                                     tile 3 (row 1)
configuration bus                    ``cfg_wstrb[1]`` (north strip)   376 um      +23.7 ps   +87.6 ps
                                     to tile 7 (row 3)
algorithm return                     tile 4 to ``alg_q[39]``          238 um      +79.4 ps   +63.7 ps
read-back return                     tile 6 to ``tile_rdata_q``       356 um      +49.2 ps   +23.2 ps
readout input ports                  ``ro_in[356]`` to its input      176 um      +86.3 ps   +15.0 ps
                                     register (west margin)
readout input, band 1                input stage to tile 4            152 um      +139.2 ps  +76.7 ps
readout output, band 0               tile 3 to the output stage       301 um      +29.8 ps   +172.1 ps
readout output ports                 output stage to ``ro_out[3]``    69 um       +123.0 ps  +26.2 ps
test ports                           tile 0 to ``scan_out[3]``        281 um      +21.8 ps   +92.9 ps
===================================  ===============================  ==========  =========  =========

The budgets are whole cycles between registers, or the port budgets, which
count from the mean clock arrival at the top's registers (407 ps at SS). A
tile's clock pin is reached about 200 ps before that mean, since the tree
takes off the tile's own insertion, so a tile output of 400 to 480 ps from
the clock pin is valid 200 to 280 ps after the mean. The test ports are the
tightest: the 40% budget leaves ``scan_out`` 474 ps from the mean, and the
tile's scan output takes about 230 ps of it.

Release 1.4's worst path was broadcast bit 18 to tile 4 at +16.8 ps in
sign-off (run r23), over about 320 um from the north strip. The 4x2's worst
broadcast path in sign-off is bit 149 to tile 2 at +69.9 ps, since every
tile pin is within one row step of the broadcast registers.

Readout hops
~~~~~~~~~~~~

The tile's readout budgets are 50.5% of the period on each side, which
leaves 8 ps for a 12 um channel between two tiles. The derivative's hops
are longer, and they are timed by the tile's Liberty, which carries the
tile's real clock-to-output and setup, not its budgets. At SS, from the
tile's clock pin:

* ``clk`` to ``ro_out``: 392 to 476 ps at 2.9 fF, over the 192 bits,
* ``ro_in`` setup: -46 to +22 ps, and hold 72 to 128 ps (FF: 56 to 84 ps),
* ``clk`` to ``ro_out`` at FF: 198 to 238 ps.

Between two tiles whose clock pins the tree reaches at the same time, a hop
has 831.6 - 25 - 476 x 1.05 - 22 = 285 ps for its wire at SS, with the 5%
late derate on the clock-to-output arc, less any lead of the launching
tile's clock pin over the capturing one's. The tree reaches the tiles' clock
pins between 185 and 241 ps at SS (early and late arrivals, tile 1 earliest,
tile 6 latest) and between 118 and 151 ps at FF, so two neighbours differ by
at most 30 ps. Hold needs no wire: the fastest clock-to-output at FF
(198 ps) exceeds the largest hold (84 ps), the 8 ps hold uncertainty and
that skew. The flat timing of the routed top (own check ``flat-timing``)
times every hop with the tiles' netlists and parasitics.

=====  ==========================  ===========  =========  =========
hop    route                       length       setup      hold
=====  ==========================  ===========  =========  =========
0-1    channel, row 0              11.7 um      +244.1 ps  +114.5 ps
1-2    east margin, row 0 to 1     102-157 um   +76.4 ps   +182.9 ps
2-3    channel, row 1              11.7 um      +264.5 ps  +99.0 ps
4-5    channel, row 2              11.7 um      +265.8 ps  +102.7 ps
5-6    east margin, row 2 to 3     86.4 um      +92.8 ps   +156.7 ps
6-7    channel, row 3              11.7 um      +263.3 ps  +100.4 ps
=====  ==========================  ===========  =========  =========

Row 0 stands in MX, so its readout band is at the top of the tile, and hop
1-2 runs 157 um for bit 0 down to 102 um for bit 191 (the worst setup,
bit 28, runs 149 um). Figures are the flow's, with the tile's Liberty
(run r24, trial n). The channel hops differ by up to 20 ps with the skew
between their tiles' clock pins.

Floorplan
~~~~~~~~~

The outline is set by the column and the area goal. With two tile widths and
a channel across, and 10.8 um on each side for the margin and the core
margin of 1.08 um together, the die is 268.272 um wide. Four rows at a step of 86.4 um (a tile
height of 74.52 um and an 11.88 um channel), a north strip of 41.04 um and a
south strip of 14.04 um, each with its core margin, give 390.96 um. The die is 104,883 um2, against the
goal of 105,400 um2. A die of 299.808 um, the widest on the grid, could be at
most 349.92 um high, which leaves 6.48 um for the north strip, and the top's
21,700 cells would spread into the margins. In the trial with 16.2 um margins and a 28 um north strip
(run r24, trial i), the prescalers went into the east margin, up to 250 um
from the final-OR, and the tree missed the port skew bar at one register by
3.7 ps. With a south strip of 7.56 um under one M6 pair (trial j), the
readout output stage crowded the south-west corner and the project's own
solver read 2.39% of drop at stress power there. The north edge holds its 827 pins at 0.288 um in 247 um.

=====================  =================  =========  ==========================================
region                 size (um)          use (%)    holds
=====================  =================  =========  ==========================================
north strip            266.11 x 41.04     35.1       AXI slave, configuration bus, prescalers,
                                                     final-OR, object input registers, readout
                                                     input stage of band 0
south strip            266.11 x 14.04     7.2        readout output stage, test port buffers
west margin            9.72 x 333.72      13.0       readout input stage of band 1 (beside rows
                                                     0 and 1), both bands' runs to and from the
                                                     edge stages
east margin            9.70 x 333.72      11.3       readout hops 1-2 and 5-6, their repeaters
channel between        11.64 x 333.72     12.0       repeaters, scan and readout hops across
columns
channel 0/1            246.70 x 11.88     6.4        repeaters, pins of rows 0 and 1
channel 1/2            246.70 x 11.88     12.5       259 object broadcast registers
channel 2/3            246.70 x 11.88     3.6        repeaters, pins of row 3
=====================  =================  =========  ==========================================

Use is the area of the top's cells and spares over the region's area
(reports/final.regions.rpt).

Channels between rows carry routing and repeaters only, except channel 1/2,
which holds the 259 object broadcast registers in six lines, and the spare
clusters. The configuration bus registers also reach every tile, but they
also feed the prescale factors and masks, so they are left to the placer
between their loads. The nets from every register that reaches all eight
tiles are kept to M4 to M7, and the nets on the scan ports' long paths to
M6 and M7. The scan port nets are buffered at global route, where their
layers are known: priced as average wire at placement, each took nine
buffers for 350 um.

=====  =========================================================  ======  ==========
edge   ports, west to east                                         layer   pitch (um)
=====  =========================================================  ======  ==========
north  ``ro_in[192..383]``, ``ro_in[0..191]``, ``clk``,            M5      0.288
       ``rst_n``, ``obj_*``, ``dec_*``, ``s_axi_*`` (827 pins)
south  chains of tiles 3 and 7, ``ro_out[192..383]``,              M5      0.288 and
       ``ro_out[0..191]``, chains of tiles 0, 2, 4, 6 with                 more
       ``scan_en``, ``test_mode`` and chains 32 to 35, chains of
       tiles 1 and 5 (458 pins)
east   none                                                       \-      \-
west   none                                                       \-      \-
=====  =========================================================  ======  ==========

A tile's scan pins sit at its north-east corner (south-east in MX,
north-west in MY), so each tile's chains leave the die under the margin or
channel that its corner faces. The readout bands are ordered so that their
wires in the west margin need not cross. On the north edge the band that
runs deeper lies further west. On the south edge band 0's wires come down
outside band 1's, turn east lower and run further, so band 0's pins lie east
of band 1's.

Power
~~~~~

The grid is release 1.4's: M1 and M2 rails, M5 and M6 straps at 10.8 um, M7
pairs at 10.764 um (a twelfth of the column step), M8 and M9 straps of
1.6 um under the C4 array. The tile's supply pins are its M6/M7 crossings,
at 5.382 um (VSS) and 6.326 um (VDD) plus multiples of 10.764 um from its
west edge. In MY these fall at 3.538 um (VDD) and 4.482 um (VSS) from the
mirrored tile's west edge, so the grid has two sets of M7 pairs, one for R0
and MX tiles and one for MY tiles with their 0.024 um shift, and each set
runs over every tile. The four straps of the two sets take 2.2 um of metal in every 10.764 um of
M7, within a band 3.3 um wide.
The floorplan script checks that every one of the 2,464 tile supply pins
lies under an M7 strap of its own net.

The C4 array has 5 columns and 8 rows at a pitch of 50 um, centred on the
die, from (34.136, 20.480) um, 20 sites a rail. Each pad feeds the two M9
straps of its net under its 20 um footprint at five points each, which are
sign-off's supply sources (``signoff/gtl_top_4x2.bumps.toml``).

The drop shares are release 1.4's: 0.4% inside the tile and 2.0% in the top
at stress power, and 3% in every tile at 1.25 times.

==========================================  =================  =================
figure (run r24, trial n)                   VDD                VSS
==========================================  =================  =================
sign-off, top share at stress power         1.77% (north       1.37% (north
                                            strip, west end)   strip, west end)
own solver, top's own cells, stress power   2.06% (north       1.94% (south
                                            strip, west end)   strip, west end)
own solver, worst tile at 1.25x             1.66% (u_tile_3)   1.69% (u_tile_7)
==========================================  =================  =================

The top's own cells draw 14.7 mW at stress power in the own solver's
gate-level run, against 9.0 mW in release 1.4's top: the readout's runs
down the west margin and the repeaters of the longer nets. Their drop is
highest where the readout edge stages meet the west margin, at the west ends
of both strips. A south strip of 7.56 um under one M6 pair read 2.39% on VSS
(trial j), and the 14 um strip under two pairs of trial n 1.94%. An M6 pair
halfway between the pattern's in both strips (trial o) moved the layout
enough to lose 20 ps on a test port, and was dropped; the 0.06% over the
top's share on VDD is open.

Clock
~~~~~

The tree starts at the ``clk`` pin on the north edge, 11 um west of the
centre. The tile's Liberty gives its internal insertion (174 to 238 ps at
SS), which the tree builder takes off at the tiles' clock pins, so that the
tiles' registers meet the top's near their mean arrival. The AXI tree's root
delay brings its mean arrival to the core tree's at FF.

======  ============  ==================  ==========  =============  ==========================
corner  mean arrival  tile clock pins     port skew   register slew  slew inside the tree
======  ============  ==================  ==========  =============  ==========================
SS      407.2 ps      185 to 241 ps       29.1 ps     40.2 ps        78.0 ps (a buffer's input)
TT      307.7 ps      not reported        22.8 ps     31.6 ps        72.8 ps
FF      251.7 ps      118 to 151 ps       19.0 ps     27.7 ps        72.1 ps
======  ============  ==================  ==========  =============  ==========================

Port skew is the largest offset of a port register's clock from the mean,
against the bar of 30 ps. The tiles' registers stand within the tile's own
insertion of its clock pin, 174 to 238 ps later at SS, which puts them from
359 to 479 ps, around the top's mean of 407 ps. The slew limit of 60 ps of
the plan (Clocks) is at register clock pins, at TT, and holds at every
corner. The SDC sets no transition limit on clock paths. Inside the tree,
upper buffers see up to 78 ps at their inputs, which sign-off's clock check
judges with the rest of the tree (reports/final.clocks.*.rpt, run r24).

Scan
~~~~

There are 36 chains. Each tile has four (1,563 or 1,564 flops each). The
top's core flops are cut into three chains of 1,805 flops (32 to 34): sorted
by x into three bands of equal count, each swept in a serpentine of 2.16 um
rows. Its AXI-domain flops form chain 35 (95 flops). The chains are stitched
by location after global placement and again by clock leaf after the tree,
as in release 1.4.

A chain's ports lie on the south edge under the channel or margin that its
tile's scan corner faces. The tiles of rows 0 and 1 stand 256 to 274 um from
their ports, and chain 35 ends in the north strip, about 370 um from
``scan_out[35]``, launched by the AXI tree. All these nets, through every
buffer, keep to M6 and M7 and get their buffers at global route, where their
layers are known. Priced as average wire at placement, such a net took nine
buffers for 350 um and missed by 47 ps (run r24, trial b), and the AXI
chain's end, left unbuffered behind a stale ``dont_touch``, missed by 199 ps
(trial m). In the kept layout the worst test port is ``scan_out[3]`` at
+21.8 ps and the worst of the top's own chains ``scan_in[35]`` at +264.3 ps.

Spare cells
~~~~~~~~~~~

There are 44 clusters of release 1.3's contents, named spare_c00 to
spare_c43: twelve in two lines of six along the north strip, each with three
flops as in release 1.3, one under each column, channel and margin in every
channel between rows and in the south strip (20), and one in each margin and
in the column channel between those levels (12). Every placed cell of the
top is within 35.8 um of a cluster's cells, against the bound of 40 um
(``check-spares``, run r24, trial n); release 1.4's top: 34.5 um.

Release 1.4's metal change climbed to M7 and moved neighbouring nets,
because its north strip clusters had little room on the lower layers: the
routed wires took 58 to 78% of the M4 tracks over five of them. For the
derivative, global routing keeps back half of the M2 to M5 tracks over every
cluster. In the routed layout (flow/top/spare_room.py, 2 um round each
cluster's cells, run r24, trial n) the wires take, over all clusters, 5.4%
of M2, 21.1% of M3, 22.5% of M4 and 33.9% of M5, and over the twelve north
strip clusters at most 15% of M2, 18% of M3, 32% of M4 and 21% of M5. The margins and the channel
between columns are narrower than the readout and test wires that pass
them, so there the low layers stay busy (up to 75% of M3, 78% of M4 and 87%
of M5 over a cluster), and a change there will climb to M6 or M7.

The reserve costs little and gains little. Global routing overflows 29
tracks that detailed routing clears, against 2 without the reserve, and
uses 0.24% more wire (831,790 against 829,772 um). Routed without the
reserve, the same tree's wires take 6.4%, 27.4%, 25.0% and 38.1% of M2 to M5
over the clusters, within three points of the figures above (run r24,
trials j and k). The room over a cluster therefore comes mostly from where
it stands: the north strip's clusters keep over half of every low layer,
those in the margins and the column channel do not.

Sign-off
~~~~~~~~

Sign-off of the kept layout (run r24, trial n) passes every check but the
goals: setup at SS is +13.3 ps against the goal of 16.6 ps, and power at
the stress workload 76.60 mW against 69.0 mW. Hold at FF is +6.7 ps, the
top's drop 1.77% on VDD, die area 104,884 um2 and the port skew 29.3 ps.

* Setup. The worst path is ``scan_in[32]`` to the first flop of the top's
  chain 32, in the north strip 370 um from its pin on the south edge. The
  chains are stitched again by clock leaf after the tree and start wherever
  the latest leaf lies, so a chain of the top can start as far from its
  port as the die is high. The next are the configuration bus to tile 7
  (+20.7 ps) and ``scan_in[1]`` to tile 0 (+24.3 ps). The flow's extraction
  read the same layout at +21.8 ps.
* Power. The tiles give 7.461 mW each, as in release 1.4, and the top's own
  cells 16.9 mW against 9.0 mW. Its switching power is 9.1 mW against
  3.7 mW, nearly all of it in combinational cells and wire. The readout's
  pins are on the north and south edges, so each of its 384 bits crosses
  the die's height, about 390 um, outside the tiles, where release 1.4's
  crossed its width inside them. At the stress stream's half-rate toggling,
  0.2 fF/um and 0.7 V, that wire alone is about 6 mW with its repeaters.
  The power goal is out of reach with these pin edges and no change of the
  readout's function, and stays open.
* The project's own solver reads the top's own cells at 2.06% on VDD, at the
  same north-west point where sign-off reads 1.77%, against the share of
  2.0%. It follows the power: the readout's input stage and runs meet the
  west margin there.

Scripts
~~~~~~~

Both tops run the same floorplan, pin, grid, spare, placement and routing
scripts (flow/top), which find the tiles, pins and rows by query. What
differs is data, in flow/top/arrangements: each tile's column, row and
orientation, the strips, the pin plan, where the broadcast registers stand,
the layer ranges of long nets and the spare room. The Makefile builds each
top from one template, in build/gtl_top and build/gtl_top_4x2. Built from
release 1.3's RTL, the 2x4 top's floorplan, route and final DEF from these
scripts equalled those of release 1.4's build (run r23) byte for byte.

Release 1.6
-----------

Release 1.6 mends the resets of the configuration path and lays the 2x4 top
out anew from the current RTL, with release 1.3's floorplan, pins, grid,
bumps, spares and tile. Release 1.4's function is ordinary logic there, as
in the 4x2 top, so the metal-only change of release 1.4 is no longer built.

Resets
~~~~~~

Both resets are asserted asynchronously. A synchronizer's output falls with
its port, at any time against the clocks, so registers that it reaches
through logic can take a fall that comes just before an edge at that edge or
at the next, each on its own. The rule is:

* A synchronizer output may feed the D input of any register.
* It may reach registers through logic only where a disagreement between
  them is harmless: where one register alone takes the decision of an edge,
  or where every register that it reaches goes to its reset value and stays
  there for the rest of the reset.
* Everything else takes a registered copy, whose output falls at one edge for
  every register that it feeds.

===================  ==========================================  ====================================================
output               reaches through logic                       every other use
===================  ==========================================  ====================================================
core reset           the slave's READY register of the kind      the tiles' and the core logic's copies
                     that an edge can raise                      (``tile_rst_n_q``, ``top_rst_n_q``); the slave's
                                                                 completion, SLVERR and toggle clear take
                                                                 ``top_rst_n_q``
AXI reset            every slave register with a reset (all      a copy in the slave clears the request toggle, and a
                     go to their reset values)                   copy in the configuration bus gates the issue and
                                                                 clears the acknowledge
===================  ==========================================  ====================================================

A READY register is the accepting state itself, and AWREADY and WREADY come
from one register, so there is no state for the READY to disagree with. The
request toggle is the toggle register combined with the READY register that
rose, so the core domain sees a request exactly when READY rose. The request
fields follow the ports while no access is in flight, with the write and
read addresses in registers of their own, and the READY register that rose
picks between them: a master may drop its valids asynchronously with its
own reset, so no request field may depend on a VALID. Both toggles are
cleared through registered copies only, so the core domain has stopped
issuing when it sees a cleared request toggle, and a held request is never
issued twice.

The cycles are those of the interface note: READY in the AXI cycle after the
valids are seen and never at an edge that the core reset has passed,
responses from ``h + 3`` and SLVERR from ``h + 1``, and both releases. The
slave sees the core reset when the core logic does, at the first ``clk``
edge after ``rst_n`` falls. A mapped access whose handshake is in the AXI
cycle of the fall therefore takes its SLVERR from the registered core reset,
and an unmapped one is decided in its accepting cycle from the address
alone; the interface note's Resets section gives both cycles.

Cost: 14 flops more in the AXI domain (the second address channel), so the
top's AXI-domain chain grows from 95 to 109 flops.

Layout
~~~~~~

The 2x4 top runs the shared scripts with its arrangement (flow/top/
arrangements/gtl_top.tcl), unchanged. The synthesized netlist differs from
release 1.3's well beyond the few changed modules, since synthesis maps the
whole top again, and so do placement and the clock tree. The worst paths
stay those of release 1.3: the object broadcast registers in the middle of
the north strip to tile 4 and tile 0, the farthest tile pins, where the
broadcast gate's branch of the clock tree sets the launch. Run r25 records
the layouts of this release and their sign-off figures.

Scan: the rule's three flops and the mend's flops are on the chains, which
hold 1,806, 1,806 and 1,804 core flops and 109 AXI-domain flops.
