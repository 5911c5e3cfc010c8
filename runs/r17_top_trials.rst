r17: top trials for release 1.2
===============================

The top was built through the whole flow on the folded RTL of release 1.1,
and the trials started from that build (run r15, the "base" row). Sign-off
was run with ``--only power,ir,slack`` and the tiles left out of the power,
so the power column is the top's own cells at the stress workload.

Causes
------

* Broadcast. Nets into or over the tiles get a 71 ps edge limit from the
  router, so every wire that ends on a tile pin is buffered densely. The base
  build's 256 object trees took 5,224 repeaters, 3,633 of them SLVT.

  .. code-block:: text

     [INFO RSZ-9972] Found 9510 net(s) into or over blocks that need sharper edges.
     [INFO RSZ-0038] Inserted 10592 buffers in 9878 nets.

* The broadcast register could not move east, because its cycle also
  carries the link checker's compare (``since_start_q`` to the word select)
  and the wire from the input registers at the west edge. In trial T3 that
  path missed by 62 ps at global route.
* Hold buffers. The base build had 1,584: 570 on scan hops, 957 on the
  ``ro_in`` and ``obj_data`` port paths and 57 elsewhere. The port paths pay
  for the early and late derate between the port's reference register and
  the capturing register, 8 ps of uncertainty and the flow's 10 ps margin.
* IR drop in the margins. Sign-off read 1.34% (VDD) and 1.39% (VSS) in the
  west margin and 1.25% and 1.26% in the east margin, against 0.77% and 0.88%
  elsewhere. The margins hold the 768 readout edge flops, clocked in every
  cycle, and their clock leaves, on one pair of M5 straps (0.22 mA in the
  strap next to the worst point) and one pair of M7 straps.

Trials
------

Cells are the top's cells without taps and fill, and the object trees'
repeaters are ``cell-classes``' figures, at global route (grt) or final.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - cells
     - hold buffers
     - object trees
     - setup / hold (ps)
     - power (mW)
   * - base
     - release 1.0's scripts (run r15)
     - 41,625
     - 1,584
     - 5,224
     - +19.5 / +3.4
     - 9.29
   * - RS
     - base with the chains restitched on the tree
     - 40,383 at grt
     -
     - 5,338 at grt
     -
     -
   * - T1
     - two copies of the broadcast register (each half of the die)
     - 43,853 at grt
     -
     - 5,961 at grt
     -
     -
   * - T2
     - four copies, one a tile column
     - 41,780 at grt
     -
     - 3,458 at grt
     -
     -
   * - T3
     - four copies with one shared select
     -
     -
     -
     - -62.4 at grt
     -
   * - T7
     - four copies stored inverted, margin straps, to GDS
     - 42,032
     - 1,189
     - 3,997
     - +24.8 / +7.3
     - 9.75
   * - T8
     - T7 with a registered select and a shared NAND
     - 42,972
     - 1,111
     - 3,981
     - +25.9 / +2.4
     - 9.75
   * - T10
     - release 1.1 RTL, restitch and straps
     - 41,882
     - 1,198
     - 5,773
     - +11.1 / +10.2 (flow)
     -
   * - C40
     - registered select, register at 40%
     - 43,595 at grt
     -
     - 7,543 at grt
     - -64.3 at grt
     -
   * - T9
     - registered select, one register at 50% stored inverted, restitch, straps
     - 42,541
     - 877
     - 5,951
     - +35.3 / +7.2
     - 9.31

The copies cut the trees into the tiles, but the wire moved into a 450 um
trunk from the input register, 777 more flops toggled, and the select net to
1,024 gates drew about 0.8 mW. They also grew the core chains to 2,063
flops. T9 was kept. The restitch took the scan-hop hold buffers from 570 to
33 and added about 400 repeaters on longer hops. Moving the clock buffers out
of the margins would have put them up to 90 um from their flops, so the
margins were strapped, which the project's own solver read as follows
(placed and clocked, activity 0.2 on every net, VDD / VSS at 1.25 times
power):

=====================================  ==============  ==============
grid                                   west margin     east margin
=====================================  ==============  ==============
release 1.1                            2.20% / 2.04%   1.40% / 1.83%
one added M5 and M7 pair a margin      1.46% / 1.27%   0.77% / 1.36%
and a second M7 pair in the west       1.08% / 1.15%   0.80% / 1.35%
=====================================  ==============  ==============

Two ways to a cheaper clock (a slew aim of 55 ps at the leaves, and leaves
of 32 sinks within 50 um) raised the estimated power after the tree, and
were dropped. The top's LEF of T9 equals release 1.1's.

With the tiles of run r16 (7.474 mW each) and T9's 9.31 mW, the design
would draw 69.10 mW against the goal of 69.0 mW. The power instances of T9
list 384 flops of the configuration bus clocked in every cycle (the tile
read capture, 0.37 mW, and the masks, 0.19 mW), which led to the clock gates
of DR-61.

Power after T9
--------------

Both trials below start from the tiles of run r16 and the top of T9, and
give sign-off's ``power_mw`` for the whole design (tiles at 7.474 mW each)
and its setup at SS (``signoff run --only slack,power``).

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - power (mW)
     - setup (ps)
     - top cells
   * - G
     - clock gates on the tile read capture and the masks (DR-61)
     - 69.116
     - +19.8
     - 42,661
   * - S
     - G with the tree's leaves aiming at 56 ps (``-max_slew``) in place of 37.5 ps
     - 68.469
     - +7.4
     - 45,726

In G the gated flops drew 0.014 mW in place of about 0.56 mW, but the tree
grew from 785 to 886 clock nets and the repeaters and hold cells by 0.28 mW,
so the top's own cells came to 9.32 mW, as in T9. In S the tree fell to 626
clock nets and the power met the goal, but setup fell below the goal of
16.6 ps and the design held 285,046 cells against 285,000, with 2,300 more
repeaters on the trees into the tiles. G was kept. Its flat timing then read
-0.3 ps of hold at FF on ``obj_data[197]`` to ``input_data_q[197]``, which
the top's hold margin of 15 ps in place of 10 mends (+4.8 ps flat).
