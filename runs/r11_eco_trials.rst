r11: ECO trials for release 1.1
===============================

We brought the final-OR and veto masks into the routed top of release 1.0
(run r10's layout, rebuilt exactly: ``make eco-start``) and tried the ECO
stage six times, each from the same start, judging each at the end of the
stage by the flow's own reports and the differences between the start DEF and
the final DEF. Trials A and D were also judged by sign-off's ``frozen`` check,
which gives the figures in bold; in D it passed ``cells_added`` and
``cells_moved``. New nets are those the start layout lacks,
changed nets those of the start layout whose wiring differs.

.. list-table::
   :header-rows: 1

   * - trial
     - what changed
     - cells added
     - changed start nets
     - new nets
     - rerouted (sign-off)
     - setup (flow)
     - hold (flow)
   * - A
     - whole new cones, plain incremental route, repair free to change start cells
     - **1,706**
     - 3,345
     - 1,706
     - **5,187**
     - +11.4 ps
     - +10.0 ps
   * - B
     - start cells and nets dont_touch for repair
     - 1,136
     - 3,229
     - 1,136
     - n/a
     - -47.1 ps
     - -97.6 ps
   * - C
     - new cells spread over 5 um bins at 30% of their free area
     - 953
     - 3,795
     - 953
     - n/a
     - -288.2 ps
     - +2.2 ps
   * - D
     - cones cut at nets the layout has (613 to 506 cells), taps, held route, own clock leaves
     - 1,313
     - 1,697
     - 1,313
     - **3,136**
     - -11.6 ps
     - 0.0 ps
   * - E
     - taps also on register outputs read many times, repair of the nets over a slew limit alone
     - 1,530
     - 2,049
     - 1,530
     - n/a
     - -11.1 ps
     - -19.2 ps
   * - F
     - taps only where a net reaches a tile or is read often
     - 1,303
     - 1,756
     - 1,303
     - n/a
     - -41.0 ps
     - -19.8 ps

Trial A repaired freely and so changed paths of release 1.0; its edit stage
first ran repair_design and repair_timing with nothing dont_touch, which
resized 5,257 start cells and inserted 5,714 buffers, so every later trial
keeps the start cells and nets dont_touch for repair. Trial B's hold is the routed repair's own last reading. The flow's hold figures
of B to F include the AXI input paths, which the flow reads up to 120 ps
worse than sign-off (with both corners in one session the port budgets of
``s_axi_*`` come out early); the hold stage that we tried at FF alone, with
start nets free, padded those paths with hold cells and cost 170 ps of setup,
and was dropped.

The routed nets are set by the router more than by the edit. On trial B's
placement, a plain detailed route changed 3,725 start nets; the same route
with every start wire routed first and giving way last (``-first_nets``)
changed 1,949, of which about 480 were nets that the edit had touched. With
about 1,300 new cells, each with a net of its own, the bound of 2,199
rerouted nets is out of reach with the router moving some 1,400 neighbouring
nets around the new wires. Holding the other wires fully (turning them into
fixed shapes, routing the changed nets alone and splicing their wiring back)
was not built.

Other findings that shaped the stage:

* The new flops on leaves of release 1.0 slowed those leaves (clock pin slew
  74 ps at TT against 60 ps), and on a weak net above them moved the launch
  of a broadcast path by 18 ps. Each group of new flops now has its own leaf
  buffer on a tree net that drives buffers alone.
* Appending the new flops after the last flop of chain 35 made the last new
  flop drive ``scan_out[35]``, 58.9 ps off the mean arrival (bar 30 ps). The
  new flops now go in ahead of the last flop.
* The core reset register's output, read by all 128 new mask flops directly,
  reached 1.35 ns of slew and slowed the prescaler's clock gate enables by
  333 ps. Outputs read more than four times are now tapped.
* The router's repairs buffer every new net that runs over a tile for sharper
  edges, about 800 buffers, which no limit asks for. Only nets over a slew
  or load limit are now repaired for limits.
