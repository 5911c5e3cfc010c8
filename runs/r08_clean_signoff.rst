Run 08: first clean make signoff
================================

``make signoff`` ran on a fresh clone of commit 4558075 with ``build/``
linked to an empty folder: both levels from synthesis to GDS, the tile's and
then the top's sign-off, and the project's own checks. It was the first
build of the reset synchronizers' instantiated bypass (DR-27) through the
whole flow. The tile passed, the own checks passed, and the top failed one
item of ``electrical``.

.. code-block:: text

   layouts: PASS (both levels to GDS, clock trees within their limits at SS, TT and FF)
   signoff gtl_tile: SIGNOFF PASS gtl_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   signoff gtl_top: SIGNOFF FAIL gtl_top (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults
   scan-shift tile: PASS, 4 chains of 1563 to 1564 flops shift with the stitched length and polarity
   scan-shift top: PASS, 36 chains of 95 to 1761 flops shift with the stitched length and polarity
   four-state tile: PASS, alg_valid known in all 64 cycles after reset
   four-state top: PASS, control outputs known in all 64 cycles after reset
   flat-timing: PASS (SS: PASS, worst setup 3.1 ps, worst hold 29.5 ps; FF: PASS, worst setup 207.3 ps, worst hold 10.0 ps)
   check-slvt top: PASS, SLVT 19.8% of 43082 cells, 4.0% of 298498 cells with the tiles (limit 35.0%)
   check-floorplan tile on final.odb: PASS, utilization 52.1%, aspect 1.59, chains of 1564/1564/1564/1563 flops
   check-floorplan top on final.odb: PASS, chains of 1761/1761/1761/95 flops, channels at most 11.88 um
   ir-maps: PASS, worst 1.19% in u_tile_7 on VSS (0.74% top, 0.45% tile) at 1.25x power, limit 3.0%
   make signoff: FAIL

The whole run took 76 minutes at eight threads: 8 for both layouts, 12 for
the tile's sign-off and 56 for the top's, with the own checks beside it.

Failure
-------

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 1856 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: s_axi_aresetn

The placement log gives the cause:

.. code-block:: text

   [WARNING RSZ-0085] Input s_axi_aresetn can't be buffered due to dont-touch fanout A2
   [WARNING RSZ-0085] Input test_mode can't be buffered due to dont-touch fanout B1

The floorplan step marks the bypass inverters and OA22s dont_touch, so that
repair cannot rebuild their cone, and port buffering then may not move their
input pins onto a buffer's output. ``rst_n`` still got a buffer through
another load, and ``test_mode`` is held by case analysis, which the check
exempts. The fix frees the four cells for the port buffering step alone and
marks them again before any repair (``flow/top/place.tcl``). Run r09 tried it.

Figures
-------

The tile's layout is the same as in run r04, since none of its inputs
changed. The top's layout moved with the new bypass cells.

===========================  ===============  ================
figure                       r07 (438f14a)    r08 (4558075)
===========================  ===============  ================
top setup at SS              +34.7 ps         +23.1 ps
top hold at FF               +5.5 ps          +4.0 ps
top IR drop, VDD / VSS       1.33% / 1.32%    1.46% / 1.46%
top power                    72.04 mW         71.96 mW
top placed cells             41,481           43,082
top cell area                5,486.9 um2      5,512.7 um2
flat timing, SS setup        +17.0 ps         +3.1 ps
===========================  ===============  ================

Every figure stayed within 2% of ``runs/signoff.csv`` (``record`` passed),
since a slack's tolerance is 2% of the period (16.6 ps). The thin flat setup
figure is a broadcast path into ``u_tile_0/u_objects``, which sign-off's
view-based timing of the top reads 20 ps better. The top's worst drop sits at
``load_slew18804`` (9.88, 108.27 um), a buffer of the top's own input path in
the west margin between the die edge and tile column 0.

Not run in this commit: the cell count by class and the worst hold paths,
whose scripts came later; both are in run r10.
