r13: ECO stage reworked for hold, added cells and rerouted nets
===============================================================

Run r12 left the ECO top with three misses: hold on 33 to 95 scan hops of
release 1.0 (-18.3 ps), 1,531 added cells against 1,500, and 3,704 rerouted
nets against 2,199. We traced each to its cause in the ECO stage and tried
the fixes from the same start (the rebuilt top of run r10) at eight
threads. Each trial's layout was compared with the start DEF in the way of
sign-off's ``frozen`` check, which counts new nets, removed nets and start
nets whose wiring differs. Trials d1 and d2 were also judged by sign-off's
``frozen``, ``parasitics``, ``electrical`` and timing checks (``signoff run
... --only``, with the configuration pointed at the trial's layout).

Causes
------

* Hold. The new flops' leaf buffers hung on two upper nets of the core tree
  (BUFx12f drivers, 30 to 60 um from the leaf buffers). Sign-off's sink
  arrivals against run r10 show sinks below those nets up to 33 ps later at
  SS (``broadcast_data`` 28 to 31 ps), and the prescaler scan hops into
  those flops lost their +5.4 ps. The new flops themselves sat one to five
  stages above their neighbours. With a small root buffer on the same upper
  nets their early clock made the flow pad every path into the top read
  register (174 hold cells).
* Added cells. Before routing, setup repair started at -526 ps, since the
  cone copies keep the synthesized sizes (an INVx1 drove 29 loads). It sized
  376 cells and then added 487 buffers, most of them for start paths that
  the global-route estimate reads worse than the extracted layout and that
  stay dont_touch.
* Rerouted nets. Of the changed start nets in trial c, 1,018 of 1,174 moved
  nets changed within 2 um of a new cell, on every layer from M1 to M7. The
  new cells sat under busy tracks: in release 1.0 the north strip's M2 is
  about half used in the row beside the tiles and a sixth used in its upper
  rows, and the router moved the wires that passed over the new pins.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - cells added
     - changed start nets
     - rerouted (new, removed, changed)
     - setup, hold (flow)
     - setup, hold (sign-off)
   * - r12
     - release run of e138cff
     - 1,531
     - 2,045
     - 3,704
     - -10.4, -19.5 ps
     - +8.3, -18.3 ps
   * - c
     - root buffer two stages above the nearest start flop; sizing alone before routing
     - 1,070
     - 1,561
     - 2,759
     - -9.3, +6.9 ps
     - n/a
   * - d1
     - c, and limits repaired before routing, start nets that only gain pins keep their wires, no plain limit repair on routed wires
     - 885
     - 1,482
     - 2,495
     - -2.3, +7.5 ps
     - +13.2, +3.7 ps
   * - d2
     - d1, and a bin's room shrinks with its M2/M3 track use (at most 45%), one scan enable tap
     - 878
     - 1,025
     - 2,031
     - +10.8, +7.6 ps
     - +21.1, +3.8 ps
   * - e
     - d2 with the track-use bound at 30%
     - 1,032
     - 981
     - 2,141
     - +15.8, +6.7 ps
     - n/a

In d1 and d2 sign-off's ``frozen``, ``parasitics``, ``electrical``,
``slack``, ``corners`` and ``clocks`` checks passed. The worst hold in d2 is
a scan hop of release 1.0 inside the prescaler (``carry_q`` from
``count_low_q``, +3.8 ps at FF), and the worst setup a path of release 1.0
into ``broadcast_data`` (+21.1 ps at SS). With the root buffers, the flow
reads the start flops' clock arrivals at FF within 1.9 ps of release 1.0's,
and the hold cells before routing fell from 174 to 17.

Trial e spread the new cells further and needed 259 limit buffers on the
longer nets, so d2's bound of 45% was kept. The stage as committed in
3354b26 is d2, and ``make eco`` rebuilt it to the same DEF.

Held wires
----------

We also tried holding the start wires as fixed shapes, the other way to keep
the router from moving them. Each start net's wire was turned into special
wires of the same shapes and set aside, the open nets were routed, and the
wires were put back. On d1's placement:

* With every start wire held, 157 pins of new cells had no access point and
  the router stopped.
* Freeing the start nets with M1 or M2 shapes within 50 nm of a pin to be
  connected freed 2,158 nets. Five rounds left 297 violations (194 on trial
  c's placement), and 1,302 start nets changed.
* Freeing only the nets that blocked a pin without access, and then the
  held nets in each violation, freed 1,876 nets over six rounds, left 229
  violations and changed 1,831 start nets.

The strip is too full for the router to close with most of its wires fixed,
so the stage keeps every wire free and routes the start wires first, and
reaches the bound by placement instead.

Not checked here
----------------

These trials were judged by the frozen comparison and timing only. DRC,
LVS, equivalence, the benches, power, IR and the own checks on the reworked
stage come from the sign-off of its layout, recorded with the release run.
