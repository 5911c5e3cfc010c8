r16: tile trials for release 1.2
================================

The tile was laid out again from the flow of release 1.1 (run r14), with
its outline, utilization, layers, pins, constraints and RTL kept. Each trial
ran from the stage that it touched to global route, and to GDS where global
route looked useful. The r14 scripts, run again at four threads, gave r14's
hold buffers and slacks exactly.

Cause of the scan-hop hold buffers
----------------------------------

Read at FF on r14's final parasitics, 1,805 of the tile's 6,251 scan hops
join two flops on one leaf net and took 7 hold buffers, and the other 4,446
took 1,500. Almost every hop is under 5 um, so the wire is not the cause. A
hop between leaf nets launches on the early clock and captures on the late
one, and the pessimism comes back only down to the root buffer:

.. code-block:: text

     111.7 ^ u_algorithm_network.enable_q[12]$_DFFE_PP_/CLK   (via u_icg, clkbuf_leaf_19__06271_)
     152.0 v u_algorithm_network.enable_q[12]$_DFFE_PP_/QN
     168.1 v hold5655/Y (BUFx2_ASAP7_75t_R)
     124.3 ^ u_config_port.cfg_rdata[0]$_DFFE_PP_/CLK         (via clkbuf_leaf_8_clk)
       8.0   clock uncertainty
      -4.1   clock reconvergence pessimism
      31.6   slack (MET)

Without the buffer that hop reads +15.5 ps on the final layout, and on the
tree stage's estimate it fell under the 15 ps repair margin. Within one leaf
net 15.6 ps comes back, and the SI hold constraint at FF is -7 to +2 ps, so
the flop's own clock-to-output is enough.

Trials
------

Slack is the flow's setup at SS and hold at FF in ps. Hold cells are those
of the final netlist, and the last column is sign-off's power, setup and
hold (``signoff run --only power,slack``).

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - grt
     - final
     - hold cells
     - sign-off
   * - r14
     - release 1.1
     - +18.7 / +15.1
     - +26.4 / +5.1
     - 2,290
     - 7.857 mW, +29.3, +6.2
   * - T1
     - chains restitched along the tree after CTS
     - +14.6 / +15.2
     - +17.1 / +6.2
     - 976 at grt
     - bench failed on the final netlist
   * - T2
     - T1, the last hop cut at a pin that feeds nothing else
     - +16.2 / +15.5
     - +25.5 / +9.8
     - 858
     - 7.874 mW, +27.9, +11.6
   * - T3
     - T2, HB delay cells for hold repair
     - +15.9 / +15.6
     - +26.1 / +9.3
     - 418
     - 7.515 mW, +27.5, +11.5
   * - T7
     - T3, branches by distance within 5 ps steps, short path in a leaf
     - +13.2 / +15.4
     - +20.7 / +7.0
     - 444
     - 7.493 mW, +26.6, +10.2
   * - T10
     - T7, ``ro_in`` buffers held at BUFx2
     - +16.5 / +15.7
     - +16.6 / +10.1
     - 546
     - 7.449 mW, +19.7, +11.6, buffers drifted east, not taken
   * - T12
     - T7, ``ro_in`` BUFx2 started and fixed at the port
     - +26.6 / +15.3
     - +39.2 / +9.3
     - 491
     - 7.538 mW, +49.2, +12.0
   * - T13
     - T12, readout register started midway
     - +13.6 / +15.8
     - +28.1 / +12.1
     - 552
     - 7.474 mW, +33.6, +11.2
   * - T15
     - T13, the register's inverter fixed midway too
     - +13.1 / +15.7
     - +22.8 / +13.2
     - 714
     - 7.598 mW, +28.2, +15.5
   * - H10
     - T13, hold margin 10 ps in place of 15
     - n/a
     - n/a
     - n/a
     - 7.543 mW, +28.3, +8.7

In T1 the last flop of two chains drove ``scan_out`` through a repair buffer
that also fed the flop's logic, and the restitch moved that buffer's input
to another flop. Sign-off's bench caught it on the final netlist
(``alg_bits 27, expected 37``); the chain is now cut at the port buffer's
input. In T10 and T11, 26 ``ro_in`` buffers slid east along their straight
nets, up to x = 111 um, so the neighbouring tile would drive most of the
wire, outside this tile's power count and its channel budget. T13 is the
tile of release 1.2.

Result
------

=======================================  ==================  ==================
figure                                   r14                 T13
=======================================  ==================  ==================
cells without taps and fill              31,927              29,915
hold buffers and cells                   2,290               552 (15 on scan hops)
scan hops within one leaf net            1,805 of 6,251      6,001 of 6,251
power at the tile bench's workload       7.857 mW            7.474 mW
``ro_in`` buffers, readout register      0.625, 0.454 mW     0.346, 0.684 mW
setup at SS, hold at FF (sign-off)       +29.3, +6.2 ps      +33.6, +11.2 ps
IR drop, VDD / VSS                       0.31% / 0.27%       0.26% / 0.26%
wire length                              214,440 um          222,642 um
=======================================  ==================  ==================

The tile build of ``make`` at d748411 gave T13's DEF byte for byte at eight
threads. Its sign-off then passed every check but ``record``, whose figures
moved by more than 2%.
