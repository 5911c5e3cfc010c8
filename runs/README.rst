Runs
====

Each run that decided something has a record here. Slack is at the slow
corner with 5% derate and 25 ps setup uncertainty, and hold at the fast corner.
Placement runs have ideal clocks, routed runs give sign-off's figures. The
pictures in ``img/`` are made by ``make pictures`` from the flow's reports.

=======  ======================  =======  ========  ========  =========  ========  ===  ==========
run      stage reached           commit   WNS (ps)  TNS (ps)  hold (ps)  overflow  DRC  area (um2)
=======  ======================  =======  ========  ========  =========  ========  ===  ==========
r01      tile synthesis x 4      f195009  +5.7      0         n/a        n/a       n/a  3,890
r02      placement, both levels  dd3fec6  +42.0     0         +12.3      n/a       n/a  4,546
r03 A    tile GDS, 16 slots      f195009  +27.0     0         +9.7       0         0    4,997
r03 B    tile GDS, 15 slots      2521318  +34.8     0         +5.0       0         0    4,781
r03 C    tile GDS, 5.4 um grid   6c8167e  +29.3     0         +6.2       0         0    4,838
r04      tile sign-off, PASS     6c8167e  +29.3     0         +6.2       0         0    4,806
r05      top sign-off, FAIL      2470329  -1.2      -1.2      +7.0       0         0    5,605
r06      top sign-off, rebuilt   438f14a  +34.7     0         +5.5       0         0    5,487
r07      top sign-off, PASS      438f14a  +34.7     0         +5.5       0         0    5,487
r08      clean, top FAIL         4558075  +23.1     0         +4.0       0         0    5,513
r09      top, partial sign-off   0a39da6  +29.9     0         +5.4       0         n/a  n/a
r10      clean release, PASS     0a39da6  +29.9     0         +5.4       0         0    5,418
r11      ECO trials, 1.1         abb5868  -11.1     -19.1     -19.2      n/a       0    n/a
r12      clean 1.1, top FAIL     e138cff  +8.3      0         -18.3      0         0    5,592
r13      ECO rework, 1.1         3354b26  +21.1     0         +3.8       0         0    5,538
r14      clean 1.1, PASS         2c562af  +21.1     0         +3.8       0         0    5,538
r15      folded 1.1, own checks  6995684  +15.8     0         +10.1      0         n/a  n/a
r16      tile trials, 1.2        d748411  +33.6     0         +11.2      0         0    4,650
r17      top trials, 1.2         11a65c2  +35.3     0         +7.2       0         n/a  n/a
r18      clean 1.2, top FAIL     9472ded  +19.4     0         +11.3      0         0    5,569
r19      spare trials, 1.3       96a04ae  +12.4     0         +15.1      0         n/a  n/a
r20      clean 1.3, PASS         86c7317  +17.0     0         +9.4       0         0    5,650
r21      tile spare fix, PASS    620c8c4  +27.2     0         +10.6      0         0    4,690
r22      ECO trials, 1.4         f9f3211  +16.8     0         +9.3       0         n/a  n/a
r23      clean 1.4, PASS         3cb9b50  +16.8     0         +9.3       0         0    5,650
r24      4x2 trials, sign-off    dff1054  +13.3     0         +6.7       0         0    6,021
r25 a    2x4 top, slack only     none     -9.7      -9.7      +2.6       0         n/a  n/a
r25 b    2x4 top, record         2aa4c2f  +22.0     0         +9.9       0         0    5,665
r26      clean 1.6, 2x4 top      1e3e43a  +22.0     0         +9.9       0         0    5,665
r26 4x2  clean 1.6, 4x2 top      1e3e43a  +24.5     0         +6.3       0         0    5,896
=======  ======================  =======  ========  ========  =========  ========  ===  ==========

Runs r01 to r03 B used flow scripts that were committed later, in 6c8167e, and
runs r05 to r07 top flow scripts committed in f1337ba; the commit named for
them is that of their RTL. Areas are cell areas, of the top's own cells at the top. r01 gives
the 15-slot estimate before placement, and r02 the tile at 16 slots. Runs
r08 and r10 are ``make signoff`` on a fresh clone of the commit named, both
levels and the own checks. Their rows give the top, since the tile's layout
is that of r04 in both. Run r09 ran part of the top's sign-off on the
layout that r10 then rebuilt exactly.

Run r11 gives the flow's own figures of its last trial (E, the layout that
r12 rebuilt at eight threads), and its record tables all six trials. Run r12
is ``make signoff`` on a fresh clone for release 1.1: the tile and the ECO
top. Its row gives the ECO top, whose hold misses on scan hops of release
1.0, and whose function checks found no vectors in that run
(``r12_release_1_1.rst``).

Run r13 gives sign-off's figures of its record run on the layout of trial
d2, which ``make eco`` rebuilt at 3354b26 (the figures went into
``signoff.csv`` in 95d5b8c), and its record tables the trials. Run r14 is ``make signoff`` on a
fresh clone for release 1.1, whose row gives the ECO top
(``r14_release_1_1.rst``).

Run r15 is the folded RTL of release 1.1 through the whole flow of release
1.0, with the project's own checks and no sign-off; its slack is flat timing's
(``r15_folded_flow.rst``).

Runs r16 and r17 are the trials of release 1.2 at each level; r16's row is
the tile's sign-off of its kept trial (T13), which ``make`` at d748411
rebuilds exactly, and r17's row gives trial T9's partial sign-off of the top
(``r16_tile_trials.rst``, ``r17_top_trials.rst``).

Run r18 is ``make signoff`` on a fresh clone for release 1.2. Its row gives
the top, which failed only its power goal, a listed pending item
(``r18_release_1_2.rst``).

Run r19 gives the spare trials of release 1.3 at both levels; its row is the
flow's own final timing of the kept trial (T5), whose top ``make`` at
96a04ae rebuilds exactly (``r19_spare_trials.rst``). Run r20 is ``make
signoff`` on a fresh clone for release 1.3. Its row gives the top, whose area
counts its own cells with the spares (``r20_release_1_3.rst``).
Run r21 is a metal-only fix with two spare inverters on run r20's tile,
signed off against it as the frozen start (``r21_spare_fix.rst``).
Run r22 gives the trials of release 1.4's metal-only change on the top; its
row is sign-off's partial run (frozen, slack, electrical, clocks) on the kept
trial, whose layout the script at f9f3211 makes (``r22_rule_eco_trials.rst``).
Run r23 is ``make signoff`` on a fresh clone for release 1.4. Its row gives
the changed top, whose area counts its own cells with the spares
(``r23_release_1_4.rst``).

Run r24 gives sign-off's figures of the 4x2 top's kept layout (trial n, built
from dff1054's scripts in a scratch folder and moved into the build), whose
sign-off failed on the setup and power goals alone, and its record tables
all sixteen trials (``r24_4x2_trials.rst``).

Run r25 covers the reset mend of the configuration path and two layouts of
the 2x4 top laid out anew from the current RTL: trial a, of the mend's
second version, which was never committed, judged by sign-off's slack
alone, and trial b, of aeed74f, whose first release run
failed only the record and which ``signoff run --record`` then signed off
(``r25_reset_mend.rst``). Run r26 is ``make signoff`` on a fresh clone for
release 1.6; its rows give the 2x4 top and the 4x2 top, whose areas count
their own cells (``r26_release_1_6.rst``).
