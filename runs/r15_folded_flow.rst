r15: release 1.1 through the whole flow
=======================================

With the masks folded into ``rtl/`` (6995684), both levels were built to GDS
by the scripts of release 1.0, unchanged, at eight threads in about five
minutes, and the project's own checks ran on the result. The tile is the
same layout as in runs r10 and r14, since its RTL and scripts did not change.
Sign-off was not run on this build. It is the starting point of release 1.2,
and shows what the whole flow gives where the ECO of release 1.1 kept every
start cell.

.. code-block:: text

   scan-shift top: PASS, 36 chains of 95 to 1804 flops shift with the stitched length and polarity
   flat-timing: PASS (SS: PASS, worst setup 15.8 ps, worst hold 18.1 ps; FF: PASS, worst setup 241.1 ps, worst hold 10.1 ps)
   check-slvt top: PASS, SLVT 19.5% of 41625 cells, 3.8% of 297041 cells with the tiles (limit 35.0%)
   check-floorplan top on final.odb: PASS, chains of 1804/1804/1803/95 flops, channels at most 11.88 um
   ir-maps: PASS, worst 1.19% in u_tile_7 on VSS (0.74% top, 0.45% tile) at 1.25x power, limit 3.0%;
     top's own cells 1.60% at stress power at _24364_ on VSS in the west margin, limit 2.0%
   cell-classes: FAIL (... 19904 hold buffers in the design (limit 9000),
     design 313213 (297041 without taps, limit 285000) from 236017 synthesized ...)
   hold-paths: PASS (tile FF: worst 7.1 ps; top FF: worst 10.1 ps)

==============================  ==============  ==============
figure                          r14 (ECO)       r15 (flow)
==============================  ==============  ==============
top cells without taps, fill    42,092          41,625
hold buffers, whole design      19,940          19,904
cells without taps, whole       297,508         297,041
repeaters on the broadcast      5,347           5,224
worst setup at SS, flat         +10.8 ps        +15.8 ps
worst hold at FF, flat          +7.7 ps         +10.1 ps
top's own cells, own solver     2.09%           1.60%
==============================  ==============  ==============

The mask registers are now placed by the placer beside the final-OR and
stitched with the other ``clk`` flops, so the AXI-domain chain is back to 95
flops and the three core-domain chains grow from 1,761 to 1,803 and 1,804.
The whole flow gives about the same cells, hold buffers and broadcast
repeaters as the ECO, so the overhead that release 1.2 recovers lies in the
flow of release 1.0, not in the ECO. The release 1.2 bounds of
``cell-classes`` fail here as expected. The top's worst own cell is again a
clock buffer in the west margin.
