Run 01: tile size and SLOTS
===========================

The tile was synthesized with the project's synthesis script
(``make tile-synth`` settings, slow corner, flops kept by name) at four values
of ``SLOTS``, from the RTL of commit f195009 with only the package default
changed. The netlists are before scan swap and placement.

=====  ======  =====  ==========  ===========================
SLOTS  cells   flops  area (um2)  worst slack, estimate (ps)
=====  ======  =====  ==========  ===========================
15     26,735  6,255  3,890.4     +5.7
16     27,315  6,543  4,071.5     -6.4
17     30,004  6,831  4,289.1     -18.0
18     30,257  7,119  4,415.1     -16.7
=====  ======  =====  ==========  ===========================

We set ``SLOTS`` to 15, whose count lies 265 cells from the planned 27,000
against 315 at 16. Every slot adds about 290 flops and 580 to 2,700 cells,
because synthesis restructures the read mux differently at each width, so the
counts carry a noise of a few hundred cells. The two nearest values are 50
cells apart in their distance to the plan, and the rule picks the nearer one.

At 15 slots the algorithm bits are at the tile's ports 19 cycles after the
muon word (bound 25), and the decision follows the electron/photon word at the
top's ports by 26 cycles. Both benches pass at 15 slots
(``bench_latency_cycles=19``, ``bench_crossing_cycles=30``).
