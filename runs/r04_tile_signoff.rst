Run 04: tile sign-off
=====================

The whole sign-off of the tile ran on the layout of run 03 C (commit 6c8167e)
with ``signoff run signoff/gtl_tile.toml -j 8 --record`` and passed.

.. code-block:: text

   PASS  slack        30 of 30 items passed, 159 s
   PASS  clocks       10 of 10 items passed, 559 s
   PASS  drc          3 of 3 items passed, 594 s
   PASS  mutants      2 of 2 items passed, 606 s
   PASS  ir           2 of 2 items passed, 806 s
   figures: bench_crossing_cycles=30 bench_latency_cycles=19 synth_cells=26735
     die_area_um2=8756.4 core_area_um2=8346.3 cell_area_um2=4806.3 power_mw=7.8569
     setup_slack_ns=0.029264 hold_slack_ns=0.006243
   SIGNOFF PASS gtl_tile: 27 passed; not applicable: frozen, macros, antenna,
     rebuilt, levels, faults, record

The figures went to ``runs/signoff.csv``. The tile's die is 117.50 x 74.52 um
(8,756 um2) with a core of 8,346 um2.

What the run left out, as its notes say:

* DRC ran on 36 of the die's 96 windows, and 17,957 markers in ten rules that
  stock blocks also break were not judged.
* The kit has no LVS deck, so metal and vias were traced to the cells' pins
  and no device was extracted.
* Equivalence and the netlist simulations compare functional mode only
  (``scan_en`` at 0). The chains are checked by ``make scan-shift``.
* Power comes from the tile bench's workload without cell delays, so glitch
  power is left out.
