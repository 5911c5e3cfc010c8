Run 06: top rebuilt with the registered core reset
==================================================

The top was rebuilt from the RTL of commit 438f14a with the flow of f1337ba
and run through the whole sign-off with ``--record``. Every check passed but
``design``, which failed only on a pending row that an earlier fix had made
stale (``gtl_top:design:macros``, removed before the next run).

.. code-block:: text

   PASS  crossings    4 of 4 items passed, 846 s
   PASS  mutants      2 of 2 items passed, 1136 s
   PASS  slack        42 of 42 items passed, 2116 s
   PASS  ir           2 of 2 items passed, 3363 s
   figures: synth_cells=21718 die_area_um2=1.0334e+05 cell_area_um2=5486.9
     power_mw=72.039 setup_slack_ns=0.034728 hold_slack_ns=0.005456
   SIGNOFF FAIL gtl_top (not signed off): 28 passed; failed: design

=================  ==========  ==========
figure             run 05      run 06
=================  ==========  ==========
setup slack        -1.2 ps     +34.7 ps
hold slack         +7.0 ps     +5.5 ps
synthesized cells  22,765      21,718
crossings          fail        pass
=================  ==========  ==========

The project's own checks on this layout all pass:

.. code-block:: text

   four-state top: PASS, control outputs known in all 64 cycles after reset
   scan-shift top: PASS, 36 chains of 95 to 1761 flops shift with the stitched length and polarity
   check-slvt top: PASS, SLVT 21.8% of 41481 cells, 4.1% of 296897 cells with the tiles (limit 35.0%)
   check-floorplan top on final.odb: PASS, chains of 1761/1761/1761/95 flops, channels at most 11.88 um
   flat-timing: PASS (SS: PASS, worst setup 17.0 ps, worst hold 31.4 ps; FF: PASS, worst setup 228.3 ps, worst hold 10.1 ps)
   ir-maps: PASS, worst 1.19% in u_tile_7 on VSS (0.74% top, 0.45% tile) at 1.25x power, limit 3.0%
