Run 05: first whole sign-off of the top
=======================================

The top was routed with the tiles of run 03 C as hardened macros and run
through the whole sign-off (commit 2470329 RTL, flow scripts committed later
in f1337ba). It failed five checks.

.. code-block:: text

   FAIL  structure    4 of 6 items passed, 63 s
           fail constant_output: ... s_axi_bresp[0], s_axi_rresp[0]
           fail unread_input: ... s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1]
   FAIL  design       13 of 14 items passed, 67 s
           fail macros: 1 macros of the RTL are missing from "macros": gtl_tile
   FAIL  crossings    3 of 4 items passed, 1513 s
           fail reset/rst_n: rst_n reaches u_prescaler.g_algorithm[0].u_high_gate.u_icg.ENA,
             which is no flip-flop ... and 2062 more
   FAIL  slack        41 of 42 items passed, 2831 s
           fail setup/func/SS: -0.001163 ns (at least 0), u_tile_3/alg_bits[1] to
             u_prescaler.alg_q[25]$_DFF_P_/D; 1 of 15112 endpoints miss
   figures: synth_cells=22765 die_area_um2=1.0334e+05 power_mw=72.142
     setup_slack_ns=-0.001163 hold_slack_ns=0.007006

Causes and fixes:

* The two response bits that only ever say OKAY or SLVERR (bit 0) and the
  address bits below a word are part of the AXI4-Lite interface. They are now
  listed under ``[[allow]]`` with that reason.
* ``designs/gtl_top.json`` now names ``gtl_tile`` as a macro.
* The port ``rst_n`` clears the synchronizer asynchronously, and its output
  fed the enables of the prescaler's clock gates directly. The top's own core
  logic now resets from a register behind the synchronizer (commit 438f14a),
  as the tiles already did. The synchronizer's test bypass was also built by
  synthesis as an OA222 with a redundant term that case analysis could not
  close, and the flow now rebuilds it as an OA22 of the same function.
* The 1.2 ps setup miss from tile 3 into the prescaler did not return after
  the rebuild for the reset change (run 06).

Power of the whole block at the stress workload was 72.1 mW at the typical
corner, against the plan's estimate of 60 mW (45 to 90).
