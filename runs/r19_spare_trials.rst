r19: spare trials for release 1.3
=================================

The spare clusters were built into release 1.2's flow at both levels, and
each level was taken through the whole flow. The figures are the flow's own
timing (the router's extraction) unless sign-off is named. Release 1.2's
build (run r18) gives the base row.

Causes
------

* The tile costs setup and power. With the first clusters (T1) the tile's
  own final timing read +22.8 ps against +28.1 ps in release 1.2, sign-off
  +27.4 ps against +33.6 ps, and the tile drew 7.461 mW against 7.474 mW.
  The clusters with a second AO22, a delay cell and a constant one (the
  review's rows DR-64, DR-73 and DR-74) read +17.2 ps in the flow, +25.9 ps
  in sign-off, and 7.545 mW, whose 0.071 mW a tile, eight times, would take
  the top 0.57 mW past release 1.2's stress power.
* The top's tree. In T1 one upper net of the tree drove four branches over
  about 130 by 90 um, with a 217 ps slew at its far pin at SS and TT and
  72 ps of wire delay, and the tile reset registers under it came 64.9 ps
  after the mean arrival at SS, against the 30 ps port skew bar of the flow's
  clock check. The registers are port registers through the reset bypass of
  test mode. The tree builder also kept 58 ps of its 60 ps skew limit back
  for routing where it built skew on purpose.

  .. code-block:: text

     [INFO CTS-0911] The tree is balanced: 58 ps are kept back for what cells, legalizing and routing may add to a tree with skew on purpose (they mostly add less), which takes up the limit of 60 ps. A limit of about 69 ps leaves room.
     port skew 64.9 ps over 30.0 ps at tile_rst_n_q[5]$_DFF_P_/CLK

  With the skew limit at 70 ps the same tile gave the same tree (T5 before
  its fix), so the limit alone does not mend it. A bound of 100 um on the
  tree's nets (``-distance_between_buffers``) does: the worst tree pin slew
  is 80 ps at SS, and the port skew 22.9 ps (T5). The builder's own option
  against skew on purpose was also tried and changed nothing, so it is not
  used.
* The top's north clusters. Adding a second inverter, a delay cell and a
  constant one to each of the 12 north clusters (T2) moved the placement of
  the north strip. The prescaler's 17-gate paths came out 44 ps slower at
  placement, global routing left 731 overflows after repair against 51, and
  the object broadcast to tile 4 took 24 repeaters against 14. The routed top
  missed setup by 58.2 ps, with 2,100 more cells than T4. T3 showed the same
  at global route with the tree limit at 60 ps, so the tree limit is not the
  cause.

Trials
------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - tile final (ps)
     - top place / tree / grt / final (ps)
     - top cells
     - result
   * - base
     - release 1.2 (run r18)
     - +28.1
     - +65.4 / +44.7 / -17.0 / +11.8
     - 42,940
     - signed off
   * - T1
     - first clusters, top tree limit 60 ps
     - +22.8
     - +65.5 / +46.0 / -10.6 / +12.2
     - 43,844
     - tile sign-off PASS (+27.4 ps, 7.461 mW); top port skew 64.9 ps at SS
   * - T2
     - tile clusters with DR-64, DR-73, DR-74; top north clusters with a
       second inverter, delay cell and constant one; tree limit 70 ps
     - +17.2
     - +47.1 / +26.4 / -170.5 / -58.2
     - 45,949
     - top misses setup; cells over the 285,000 bound
   * - T3
     - T2 with the tree limit at 60 ps
     - +17.2
     - +47.1 / +39.1 / -65.9 / stopped
     - n/a
     - stopped at global route
   * - T4
     - T2's tile; top clusters of one gate each, three flops in the north
       strip; tree limit 70 ps
     - +17.2
     - +62.6 / +37.6 / -15.9 / +13.6
     - 42,537
     - clock checks pass; tile sign-off PASS (+25.9 ps, 7.545 mW), too much
       power
   * - T5
     - T1's tile and T4's top, with tree nets bounded to 100 um
     - +22.8
     - +65.5 / +34.7 / +15.6 / +12.4
     - 42,920
     - clock checks pass at SS, TT and FF; top's own power 9.03 mW in
       sign-off's power check alone; kept

Placement and global route were judged first. T3 and T4 ran side by side
from the same tile, with the top's scripts in their own build folders, and T5
in a second checkout from an empty build folder. ``check-spares`` passed on
T4 at both levels (worst reach 23.9 um in the tile and 34.7 um at the top,
tie fanout at most 13 and 14).
