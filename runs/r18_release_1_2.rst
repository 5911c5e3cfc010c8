r18: release 1.2
================

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit
9472ded with ``build/`` linked to an empty folder, at eight threads, in
78 minutes. The tile gave ``SIGNOFF PASS`` with the release bars and
its setup goal, and the top passed 29 checks and failed one item of
``goals``: ``power_mw`` at 69.146 mW against 69.0, which
``signoff/pending`` lists, so the release bars fail it. Every own check
passed, so ``make signoff`` ended in FAIL on that one item alone. The top's
setup goal (+19.4 ps against 16.6) and its record check passed. The tile and top layouts are byte for byte
those of the build on which the top's figures were recorded in
``runs/signoff.csv`` (the last trial of run r17 with the top's hold margin of
15 ps).

.. code-block:: text

   layouts: PASS (tile top to GDS, clock trees within their limits at SS, TT and FF)
   signoff gtl_tile: SIGNOFF PASS gtl_tile: 28 passed;
     not applicable: frozen, macros, antenna, rebuilt, levels, faults
   signoff gtl_top: SIGNOFF FAIL gtl_top (not signed off): 29 passed; failed: goals;
     not applicable: frozen, antenna, rebuilt, faults
     fail power_mw: 69.146 (at most 69) [open: ...]
   scan-shift tile: PASS, 4 chains of 1563 to 1564 flops, stitched length and polarity
   scan-shift top: PASS, 36 chains of 95 to 1804 flops, stitched length and polarity
   four-state tile: PASS, alg_valid known in all 64 cycles after reset
   four-state top: PASS, control outputs known in all 64 cycles after reset
   flat-timing: PASS (SS: PASS, worst setup 12.6 ps, worst hold 38.5 ps;
     FF: PASS, worst setup 223.0 ps, worst hold 4.8 ps)
   check-slvt top: PASS, SLVT 20.9% of 42940 cells, 4.7% of 282260 cells with the tiles
   check-floorplan tile on place.odb: PASS, utilization 52.1%, chains of 1564/1564/1564/1563
   check-floorplan tile on final.odb: PASS, utilization 52.1%, chains of 1564/1564/1564/1563
   check-floorplan top on place.odb: PASS, chains of 1804/1804/1804/95 flops, channels at most 11.88 um
   check-floorplan top on final.odb: PASS, chains of 1804/1804/1804/95 flops, channels at most 11.88 um
   ir-maps: PASS, worst 1.09% in u_tile_7 on VSS (0.71% top, 0.39% tile) at 1.25x power, limit 3.0%;
     top's own cells 1.17% at stress power at clkbuf_4_0_0_clk on VDD in the north strip, limit 2.0%
   cell-classes: PASS (tile: PASS, ... 29915 without taps ...; top: PASS, ... 42940 without taps ...,
     design 298432 (282260 without taps, limit 285000) from 235772 synthesized,
     5840 hold buffers in the design (limit 9000), 8015 repeaters on trees to all tiles)
   hold-paths: PASS (tile FF: PASS, worst 12.6 ps, 10 paths, 0 of them between clk and axi_clk;
     top FF: PASS, worst 11.2 ps, 10 paths, 0 of them between clk and axi_clk)

Release 1.1 against release 1.2
-------------------------------

Release 1.1 is run r14, whose top was the ECO on release 1.0's layout and
whose tile was release 1.0's. Sign-off's figures are setup at SS and hold at
FF, and power at the stress workload.

=======================================  ====================  ====================
figure                                   release 1.1 (r14)     release 1.2 (r18)
=======================================  ====================  ====================
tile setup / hold                        +29.3 / +6.2 ps       +33.6 / +11.2 ps
top setup / hold                         +21.1 / +3.8 ps       +19.4 / +11.3 ps
flat timing, SS setup / FF hold          +10.8 / +7.7 ps       +12.6 / +4.8 ps
power, whole design                      72.60 mW              69.15 mW
power, tile at its bench's workload      7.857 mW              7.474 mW
power, top's own cells                   9.75 mW               9.35 mW
cells without taps and fill, whole       297,508               282,260
hold buffers, whole                      19,940                5,840
cells without taps and fill, tile / top  31,927 / 42,092       29,915 / 42,940
SLVT share, tile / top / whole           1.3% / 21.5% / 4.1%   1.8% / 20.9% / 4.7%
IR drop in sign-off, tile VDD / VSS      0.31% / 0.27%         0.26% / 0.26%
IR drop in sign-off, top VDD / VSS       1.81% / 1.88%         1.07% / 0.80%
top's own cells, own solver, VDD / VSS   1.96% / 2.09%         1.17% / 1.02%
1.25x maps, worst in a tile              1.20%                 1.09%
wire length, tile / top                  214,440 / 604,167 um  222,642 / 626,611 um
chains, tile                             1,564 x 3, 1,563      1,564 x 3, 1,563
chains, top (32 to 34, 35)               1,761 x 3, 223        1,804 x 3, 95
=======================================  ====================  ====================

The worst top cell of the own solver was a clock buffer in the west margin
(``clkbuf_6_0__f_clk``) and is now a root buffer in the north strip
(``clkbuf_4_0_0_clk``, VDD) and a buffer in the channel between ``u_tile_1``
and ``u_tile_2`` (VSS). The solver scales a window of the stress stream
(57.01 mW), below sign-off's figure.

Power by class
~~~~~~~~~~~~~~

Sign-off's power instances (``power/instances.tsv``), summed by the names
and cells that the flow gives: clock buffers, clock gates and the AXI root
delay; hold cells; repeaters and setup repair buffers; port buffers; the
readout registers (the tile's readout stage, the top's edge registers); other
flops; and logic. The top's column leaves out the tiles. Values in mW.

============================  ========  ========  ========  ========
class                         tile 1.1  tile 1.2  top 1.1   top 1.2
============================  ========  ========  ========  ========
clock tree and gates          0.777     0.729     3.123     3.171
hold buffers                  0.432     0.161     0.212     0.238
repeaters and setup repair    1.188     1.107     1.885     2.107
port buffers                  1.118     0.807     0.529     0.531
readout registers             0.454     0.684     1.811     1.815
other flops                   1.973     1.987     1.769     1.225
logic                         1.915     2.000     0.420     0.267
total                         7.857     7.474     9.748     9.355
============================  ========  ========  ========  ========

The top's column for release 1.2 comes from the power check of the record
run on the same layout. The tile's readout registers draw more because each
drives half the tile's width, and its ``ro_in`` port buffers less (0.346 mW
against 0.625). The top's other flops fall by the clock-gated read capture
and masks (0.55 mW), and its repeaters and clock tree take 0.27 mW of that
back.

Cells by class
~~~~~~~~~~~~~~

From ``cell-classes`` (``build/checks_own/cells``):

====================================  ========  ========  ========  ========
class                                 tile 1.1  tile 1.2  top 1.1   top 1.2
====================================  ========  ========  ========  ========
synthesized cells kept                26,519    26,517    21,866    21,654
clock tree buffers and root delay     316       295       877       918
hold buffers                          2,290     552       1,620     1,424
setup repair                          141       340       1,276     1,147
repeaters, placement and repair       1,919     1,469     15,508    16,856
port buffers                          742       742       942       938
cells without taps and fill           31,927    29,915    42,092    42,940
====================================  ========  ========  ========  ========

The top of release 1.1 counts its ECO's cells in the nearest class (its tap
buffers with the repeaters). The top gained 1,348 repeaters, most of them on the object broadcast trees from the
register in the middle of the strip, and on the longer hops of the restitched
chains. The whole design still falls by 15,248 cells.

Pictures
--------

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

.. image:: img/ir_worst_tile_VSS.png
   :width: 480

Open
----

* Power misses its goal by 0.15 mW and stays pending with its three
  attempts (``runs/r17_top_trials.rst``): the top's clock tree and the
  repeaters into the tiles are what is left.
* Hold inside the hierarchy is thin: flat timing reads +4.8 ps at FF on the
  object input registers, against +11.3 ps in the top's sign-off with the
  tiles' views.
* ``make views`` and ``make views-bad`` ran on the build whose tile and top
  DEF files this run rebuilt byte for byte, not on this run's folder. Both
  passed, and the top's LEF equals release 1.1's.
* ``make checks-bad`` ran on the build of run r15, not on this one.
