r25: reset mend of the configuration path and the 2x4 top laid out anew
========================================================================

Run r25 covers the mend of the configuration path's resets (commit aeed74f)
and the two layouts of the 2x4 top from the current RTL that decided it,
built with the scripts of commit 2aa4c2f in a build folder that held the
tile of release 1.3. It also records the split-reset test's runs.

Cause
-----

Both synchronizer outputs fall with their ports. In release 1.5's RTL the
core reset went through logic to the AXI slave's READY, state, request and
response registers, and the AXI reset through logic to the configuration
bus's issue and acknowledge, so a fall just before an edge could reach some
of those registers at that edge and the rest at the next. No zero-delay
simulation shows it. The split-reset test delays every flop's D input by its
own amount, drawn per seed, and on the release 1.5 RTL every seed failed:

.. code-block:: text

   [READY held] AWREADY high with no handshake for 3 AXI cycles at 10753.0 ns of seed 5
   [no response] no BVALID 12 AXI cycles after the handshake of write 1227 to 0x0173 data 0x009f1144 strobes 1001 at 10779.6 ns of seed 5
   [orphan response] RVALID with RRESP 10 with no read handshake outstanding at 2877.8 ns of seed 9
   [landed twice] write 2054 to 0xc250 data 0x3938de32 strobes 1111 landed 2 times (tile 4), with 0 core resets before its handshake at 18340.5 ns of seed 14
   test-split-reset-bad: PASS, the bad input failed 16 of 16 seeds (16 seeds in 8 s)

Seed 5 is the write that is never answered, seed 9 the read answered twice,
and seed 14 a held request issued again when the two toggles were cleared
one edge apart (``doc/design_review.rst``, DR-108 and DR-109).

Mend
----

Three versions of the slave were run before the committed one.

* A copy of the core reset in the AXI domain for everything but READY. The
  locked top bench failed its ``reset_sweep`` run: a PRESCALE write acknowledged
  by the core two ``clk`` edges after ``rst_n`` fell was answered OKAY four
  cycles into the reset, where the bench asks for SLVERR, since the copy
  falls one AXI edge later than the core logic's. The slave now takes the
  core logic's own copy, ``top_rst_n_q``, which falls at the first ``clk``
  edge.
* With that copy, the locked bench passed, and the split-reset test failed 8
  of 16 seeds on landings: a master that drops its valids at once with its
  reset split the request registers, whose enable came from the valids, and
  a write with the address and data of two transfers landed in a mask, a
  factor or a tile (DR-110). The request fields now follow the ports while
  no access is in flight, both address channels apart.
* The committed RTL passed 16 of 16 seeds, and 63 of 64 more. Seed 53 was a
  fault of the bench: it took the core reset's clear of ``CONTROL`` to 00 for
  a second landing of an older write with that value. With the bench mended
  (a change to a reset value in the third or fourth edge after a fall is the
  reset), seeds 1 to 80 pass. The locked benches pass unchanged.

Layout
------

=====  ===============  ============  ============  ===========  ==========================================
trial  RTL              flow setup    flow hold     sign-off     worst sign-off path
=====  ===============  ============  ============  ===========  ==========================================
a      second version   +3.0 ps       +4.2 ps       -9.7 ps      broadcast bit 49 to ``u_tile_4/obj_data[49]``
b      aeed74f          +16.9 ps      +15.1 ps      +22.0 ps     setup goal met, hold +9.9 ps
=====  ===============  ============  ============  ===========  ==========================================

The sign-off column is ``signoff run --only slack,electrical`` on each
layout. Trial a's worst paths run from the object broadcast registers in the
middle of the north strip to tiles 4 and 0. Its synthesis (22,385 cells
against 21,882 for release 1.5's RTL) placed and built the tree differently,
and in the flow's final timing the broadcast registers were clocked at
512 ps, against 444 ps in release 1.3's layout and 406 ps in trial b. In
sign-off the branch launched at 524 ps against the tile's clock pin at
245 ps. At global route trial a read -100.2 ps, which the routed repair
brought back to +3.0 ps in the flow's timing. Trial b, from the committed
RTL, met the setup goal without a change of the scripts. The launch of the
broadcast gate's branch is the figure to watch in a later layout of this
top: it moved by about 100 ps between layouts of nearly equal netlists.

First release run and the record
--------------------------------

``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of 2aa4c2f rebuilt
the three layouts equal to the builds of trial b and of the 4x2 top above,
byte for byte, in 10 minutes. The tile gave ``SIGNOFF PASS``. The 2x4 top
passed every check but ``record``, whose figures were release 1.3's:

.. code-block:: text

   FAIL  record       16 of 18 items passed, 0 s
           fail excepted_endpoints: 124, recorded as 248 (within 0.02)
           fail synth_cells: 22479, recorded as 21926 (within 439)
   SIGNOFF FAIL gtl_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The run was stopped in the 4x2 top's sign-off, after the own checks had
ended (all passed but the 4x2 top's own drop solver, 2.18% on VSS).
``signoff run --record`` on both tops of that build then wrote their figures
to ``runs/signoff.csv`` (1e3e43a): the 2x4 top gave ``SIGNOFF PASS`` with
+22.0 ps setup, +9.9 ps hold and 68.62 mW, and the 4x2 top failed its goals
on power alone (76.11 mW) and met its setup goal at +24.5 ps, so that
pending row went. Run r26 is the release run of 1e3e43a.
