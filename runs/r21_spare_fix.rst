r21: a metal-only fix on release 1.3's tile
===========================================

A fix was made on the final tile of run r20 with its spares alone, as the
plan's rules for a metal-only change say, and signed off against that tile
as the frozen start. ``make tile-spare-fix`` (``flow/tile/spare_fix.tcl``)
takes the two inverters of cluster c05 and puts them in series in front of
the data pin of the register with the most setup slack within 12 um of the
cluster, ``u_condition_engine.u_pair_unit.deta_min_q[7]`` in the condition
engine's pair unit, about 10 um away. The function stays as it
was, so the benches and equivalence judge the result as they judge the
release.

Only connections change. The two spares and their tie net lose dont_touch,
the register's data net and the tie net lose their wires, two nets are made
for the inverters, and the incremental global route and detailed route draw
the touched nets again. The script lists the spares that it used for
``check-spares``.

.. code-block:: text

   target u_condition_engine.u_pair_unit.deta_min_q\[7\]$_DFF_P_, setup slack 642.8 ps
   after: setup slack at u_condition_engine.u_pair_unit.deta_min_q\[7\]$_DFF_P_/D 598.9 ps
   worst slack max 22.8
   nets rewired: 2 with their wires taken up, 2 new

The detour and the two inverters cost 43.9 ps on that path at SS in the
flow's own timing, of which the inverters take 25.6 ps and the upstream
inverter, which now drives the wire to the cluster, 15 ps more. The routing
check finds no violation, and the fix took six seconds to route.

Sign-off
--------

``make signoff-tile-fix`` runs sign-off on the fixed tile with
``signoff/gtl_tile_fix.toml``, which takes run r20's final tile as the
``[frozen]`` start, keeps ``base_layers``, ``pins``, ``pin_order`` and
``outline``, and bounds ``cells_added``, ``cells_removed``, ``cells_moved``
and ``cells_resized`` to zero. It gave ``SIGNOFF PASS`` (28 passed, with
``--record``):

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 128 s
   SIGNOFF PASS gtl_tile_fix: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

========================  =====================  =====================
figure                    release 1.3 (r20)      fixed tile (r21)
========================  =====================  =====================
cells added / removed     n/a                    0 / 0
cells moved / resized     n/a                    0 / 0
nets rerouted             n/a                    4
base layers changed       n/a                    0
setup at SS / hold at FF  +27.4 / +10.6 ps       +27.2 / +10.6 ps
power                     7.461 mW               7.461 mW
wire length               225,394 um             225,413 um
========================  =====================  =====================

Equivalence with the synthesized netlist, the RTL check and both benches
pass, since the two inverters keep the function.

``check-spares`` on the fixed tile passes with the list of used spares
(``make check-spares-fix``), and fails without it, on exactly the two spares
in use (their inputs off the tie and their outputs connected):

.. code-block:: text

   check-spares tile: PASS, final.def, 12 clusters, 204 spares of 15 kinds, 36 ties, worst reach
     23.92 um (input2410 to c09), worst tie fanout 16, 2 spares in use by a fix, not judged for
     ties and open outputs
   check-spares tile: FAIL, 4 faults (ties 2, outputs 2), final.def, ...
   check-spares tile: FAIL, /tmp/sp/bad_used.txt names no spare gate: u_condition_engine.u_pair_unit.deta_min_q

The last line is a list that names a register instead of a spare.

Not checked: the fixed tile's views and a top built on them, since a tile
fix changes all eight tiles and the top must then be timed again with the
new views; a fix with a spare flop, whose clock pin must join a leaf net.
