Run 03: tile clock tree, routing and IR
=======================================

Three runs took the tile from placement to GDS and through sign-off.

===  =======================================  =============  ==============  ========  ===  ==========  ======================
run  change                                   flow WNS/hold  sign-off setup  overflow  DRC  area (um2)  result
                                                             / hold (ps)
===  =======================================  =============  ==============  ========  ===  ==========  ======================
A    16 slots, straps at 10.8 um              +21.4 / +6.3   +27.0 / +9.7    0         0    4,997       timing passes
B    15 slots, same settings                  +28.2 / +4.9   +34.8 / +5.0    0         0    4,781       ir fails
C    straps at 5.4 um, hold margin 15 ps      +26.4 / +5.1   +29.3 / +6.2    0         0    4,838       all but record pass
===  =======================================  =============  ==============  ========  ===  ==========  ======================

Run B failed the tile's IR share:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 826 s
           fail drop/VDD: 0.82714 % (at most 0.4), 5.79 mV at input2707 (53.055, 73.17)
           fail drop/VSS: 0.67357 % (at most 0.4), 4.71 mV at input2705 (53.595, 73.44)

The supply enters the tile only at the M6/M7 crossings under the top's
straps, so the rows above the last M6 strap were fed from one side. The north
edge holds the input buffers, which draw about eight times the mean current.
The drop added up through the M5/M6 via, 4.3 um of M5 strap, the M2 to M5
stack and the rail. Run C halved the M5 and M6 strap pitch to 5.4 um and gave
0.31% on VDD and 0.27% on VSS.

Routing held hold to +5 to +6 ps on the readout input ports, so the hold
margin of repair went from 10 to 15 ps. The clock tree has a mean arrival of
219 ps at SS with 19 ps of residual skew, and the 1,078 port registers lie
within 11.1 ps of the mean against the 30 ps bar. Global routing had no
overflow (the tightest cell at 106% on one layer), and detailed routing ended
with no violation after five iterations.

Not checked in these runs: sign-off's DRC covered 36 of the die's 96 windows,
and LVS compares metal connectivity without device extraction, as the check
states for this kit.
