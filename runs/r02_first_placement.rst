Run 02: first placement of both levels
======================================

The first pass of the flow took both levels through synthesis, scan swap,
floorplan, global placement, scan stitching and detailed placement, at 16
slots (before run 01 set ``SLOTS`` to 15). Timing is at SS with ideal clocks,
5% derate and 25 ps setup uncertainty, from the flow's own constraints.

==========================  ==========  ===============================
figure                      tile        top (own logic, tiles as views)
==========================  ==========  ===============================
synthesized cells           27,204      21,737
flops                       6,542       5,383
clock gates                 21          322
starting utilization        51.7%       n/a
worst setup slack           +42.0 ps    +34.7 ps
worst hold slack            +12.3 ps    +20.3 ps
==========================  ==========  ===============================

Both levels met the 5% target (-42 ps) with margin. The tile's worst paths ran
from the slot read register (``u_slot_config.slot``) through a fan-out of 128
and a six-stage ripple for delta-phi into ``u_pair_unit.phi_distance_q``, with
+42.0 to +47.7 ps. The top's worst paths were scan feedthroughs between the
tiles and the south pins.

Without setup repair at placement, the top missed by 613 ps, because the
buffer chains that repair built on the object broadcast nets were badly
ordered. Placement now ends with a setup repair at both levels, which left
about 12,800 buffers in the top.
