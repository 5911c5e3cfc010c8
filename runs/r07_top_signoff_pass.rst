Run 07: top sign-off
====================

The whole sign-off of the top ran on the layout of run 06 (RTL of 438f14a,
flow of f1337ba) with the stale pending row removed, and passed. The tile's
own run (r04) stood for the ``levels`` check, and the figures agreed with
``runs/signoff.csv`` within 2%.

.. code-block:: text

   PASS  crossings    4 of 4 items passed, 753 s
   PASS  drc          3 of 3 items passed, 1416 s
   PASS  slack        42 of 42 items passed, 1609 s
   PASS  clocks       13 of 13 items passed, 2424 s
   PASS  ir           2 of 2 items passed, 2616 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: synth_cells=21718 die_area_um2=1.0334e+05 cell_area_um2=5486.9
     power_mw=72.039 setup_slack_ns=0.034728 hold_slack_ns=0.005456
   SIGNOFF PASS gtl_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The layout files that this run read were rewritten by ``make`` while it ran.
Their hashes were compared afterwards with those that run 06 recorded, and
every one (both levels' DEF, the tile's views and both synthesized netlists)
was equal, because the flow gives the same result on each rebuild.

What the run left out, as its notes say: DRC judges a sample of the die's
windows and leaves out the rules that stock blocks also break, LVS traces
metal and vias to the cells' pins without device extraction, and equivalence
and the netlist simulations compare functional mode only.
