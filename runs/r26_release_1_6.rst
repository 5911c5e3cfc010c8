r26: clean release run of release 1.6
=====================================

Run r26 is ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of
commit 1e3e43a with ``build/`` linked to an empty folder. It built the tile,
the 2x4 top and the 4x2 top from the committed files, ran sign-off on the
tile and both tops with the release bars, and every own check on both tops.
The layouts took 9 minutes and the whole run 99 minutes on 8 threads.

.. code-block:: text

   layouts: PASS (tile top top4 to GDS, clock trees within their limits at SS, TT and FF)
   signoff gtl_tile: SIGNOFF PASS gtl_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   signoff gtl_top: SIGNOFF PASS gtl_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff gtl_top_4x2: SIGNOFF FAIL gtl_top_4x2 (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults
           fail power_mw: 76.109 (at most 69) [open: ...]
   ir-maps top_4x2: FAIL, the top's own cells over their limit on VSS, worst 1.72% in u_tile_7 on VSS (1.31% top, 0.41% tile)
       at 1.25x power, limit 3.0%; top's own cells 2.18% at stress power at clkbuf_10_7_0_clk on VSS in the south strip, limit 2.0%
   make signoff: FAIL

The tile and the 2x4 top are signed off, with the top's power and setup
goals, and every own check passes on them. ``make signoff`` fails on the 4x2
top alone, whose power goal and own drop solver stay on the pending list.

The three final DEFs, SPEFs and netlists are byte for byte those of run
r25's build (the GDS files differ only in their time stamps), and so are the
figures. ``make views`` on that build made every view of the tile and both
tops and passed every view check, with the 2x4 top's LEF equal to release
1.3's. ``make checks-bad`` on it caught 25 of 25 broken inputs; the nine that
break a list of used spares were not run, since no spare is in use. CI
(``.ci/run``) passed on a fresh clone of 1e3e43a with an empty HOME in
1,223 s, run beside this run with ``CI_MUTANT_JOBS=3`` and
``SIGNOFF_JOBS=3`` in place of the defaults.

=====================================  ======================  ======================
figure                                 release 1.4 (r23)       release 1.6 (r26)
=====================================  ======================  ======================
top setup at SS / hold at FF           +16.8 / +9.3 ps         +22.0 / +9.9 ps
tile setup at SS / hold at FF          +27.4 / +10.6 ps        +27.4 / +10.6 ps
flat timing at SS, setup / hold        +11.3 / +26.2 ps        +16.2 / +39.0 ps
flat timing at FF, setup / hold        +209.3 / +15.1 ps       +215.7 / +15.1 ps
stress-workload power                  68.73 mW                68.62 mW
top's own drop, sign-off VDD / VSS     0.76% / 0.73%           0.83% / 0.76%
top's own drop, own solver             0.96%                   1.00%
1.25x IR maps, worst                   n/a                     1.11% (VSS, u_tile_7)
SLVT, top / whole                      19.8% / 4.1%            19.6% / 4.1%
cells without taps, fill and spares    n/a                     283,328 (bound 285,000)
hold buffers, whole design             n/a                     5,942 (bound 9,000)
top chains                             1,804 x 3 + 95          1,806, 1,806, 1,804, 109
top mutants, lines, branches           30/30, 19/20, 100%      100%, 95%, 100%, 100%
=====================================  ======================  ======================

The mutant draw gave 100% of all mutants and 95% of those in control
logic, the one survivor being DR-29's. The 4x2 top of this run, laid out
from release 1.6's RTL:

=====================================  ======================  ======================
figure                                 r24, trial n            r26
=====================================  ======================  ======================
setup at SS / hold at FF               +13.3 / +6.7 ps         +24.5 / +6.3 ps
flat timing at SS, setup / hold        +22.7 / +15.6 ps        +13.9 / +38.6 ps
stress-workload power                  76.60 mW                76.11 mW
top's own drop, sign-off VDD / VSS     1.77% / 1.37%           1.63% / 1.48%
top's own drop, own solver VDD / VSS   2.06% / 1.94%           1.89% / 2.18%
SLVT, top / whole                      19.3% / 4.3%            15.1% / 3.6%
=====================================  ======================  ======================
