Genipap-GTL interface
=====================

Genipap-GTL takes the 24 trigger objects of every bunch crossing, evaluates
the trigger menu in eight tiles and drives one final-OR decision per crossing.
This note gives what is seen at the ports and registers of the top
(``gtl_top``) and of the tile (``gtl_tile``), fully enough to verify from.
Cycles are ``clk`` cycles (831.6 ps) unless they are called AXI cycles
(``axi_clk``, 1,663.2 ps, two ``clk`` cycles).

Objects
-------

Every crossing arrives as three 256-bit words in consecutive cycles:
electron/photon (``obj_type`` 0), jet (1) and muon (2). Each word holds eight
candidates of 32 bits, candidate ``i`` in bits ``32*i+31 : 32*i``.

=======  ===============================================================
bits     field
=======  ===============================================================
9:0      ET, 0.5 GeV per count, 0 means no candidate
17:10    eta, two's complement (-128 to 127)
25:18    phi, 0 to 143, wraps at 144
27:26    charge: bit 27 valid, bit 26 sign (0 positive, 1 negative)
29:28    quality
31:30    isolation
=======  ===============================================================

A candidate with ET 0, or with phi 144 or above, never matches any
requirement.

Conditions
----------

Each tile holds ``SLOTS`` condition slots (``gtl_pkg::SLOTS``, 15 in this
design, 12 to 20 accepted). A slot holds a control word, the
pair cuts and three object requirements.

Object requirement ``r`` (0 to 2) matches candidate ``c`` when all of these
hold:

* ``c`` is not empty (ET not 0, phi below 144),
* ET is at or above ``et_min``,
* ``eta_min <= eta <= eta_max``, compared as signed numbers,
* phi is inside the window ``phi_lo`` to ``phi_hi``. With ``phi_lo <= phi_hi``
  that is ``phi_lo <= phi <= phi_hi``. With ``phi_lo > phi_hi`` the window
  wraps: ``phi >= phi_lo`` or ``phi <= phi_hi``,
* the charge requirement holds (table below),
* bit ``{isolation, quality}`` of the 16-bit ``lut`` is 1.

============  ===============================================
charge_req    candidate must have
============  ===============================================
0             anything
1             valid charge, sign 0
2             valid charge, sign 1
3             valid charge, either sign
============  ===============================================

A pair of candidates ``a`` and ``b`` passes the pair cuts when

* ``deta_min <= |eta_a - eta_b| <= deta_max``, where the difference is taken
  on 9 bits, so eta 100 against -100 gives 200,
* ``dphi_min <= dphi <= dphi_max``, where ``dphi`` is the shorter way round the
  144 bins (0 to 72).

The charge correlation ``corr`` is applied over the chosen set:

======  =======================================================================
corr    chosen set must have
======  =======================================================================
0, 3    anything
1       like sign: every chosen candidate has a valid charge and all signs are equal
2       opposite sign: every chosen candidate has a valid charge and the signs are not all equal
======  =======================================================================

The condition of a slot with ``count`` ``n`` is true when ``enable`` is 1 and
there are ``n`` distinct candidates of the slot's ``type`` such that the
``j``-th of them matches requirement ``j``, every pair among them passes the
pair cuts and the set passes the charge correlation. With ``count`` 1 the pair
cuts and the correlation are not applied. ``count`` 0 and ``type`` 3 give a
false condition. The network tries 8, 56 or 336 ordered choices.

Algorithms
----------

Each tile forms eight algorithm bits from its ``SLOTS`` condition bits. Bit
``b`` is the OR of four terms. Term ``t`` is true when its ``enable`` is 1,
every condition named in its ``require`` mask is 1 and every condition named in
its ``veto`` mask is 0. A disabled term is false, so an algorithm with no
enabled term never fires. Mask bits at or above ``SLOTS`` are not stored and
read as 0.

Top algorithm ``a`` (0 to 63) is bit ``a % 8`` of tile ``a / 8``, and it is
bit ``a`` of ``dec_algo``.

Decisions
---------

Normal operation
~~~~~~~~~~~~~~~~

The link checker in the top accepts a crossing start on an electron/photon
word (``obj_valid`` 1, ``obj_type`` 0) when no start has been accepted since
reset or the previous accepted start was at least 30 cycles earlier. The
cycle after a start expects the jet word and the cycle after that the muon
word. Each accepted start gives exactly one ``dec_valid`` pulse, ``11 + SLOTS``
cycles after the electron/photon word was at the top's ports (26 cycles at 15
slots).

A crossing is decided as follows:

* it passes when ``run`` is 1 in every cycle from the second after its
  electron/photon word was at the ports through its prescale cycle (cycles 2
  to ``9 + SLOTS``), and it is complete,
* a passing crossing advances the prescale counter of every algorithm whose bit
  is 1, and ``dec_algo`` carries the prescaled bits,
* ``dec_final_or`` is 1 when at least one algorithm has its ``dec_algo`` bit
  and its ``FINOR_MASK`` bit at 1, no algorithm has its ``dec_algo`` bit
  and its ``VETO_MASK`` bit at 1 (a veto wins over the mask), and the
  consecutive-crossing rule below does not block the crossing,
* a crossing that does not pass is decided with ``dec_final_or`` and
  ``dec_algo`` at 0, and advances no counter.

Clearing ``run`` therefore also cancels every crossing already in flight. A
menu changed by clearing ``run``, writing and setting ``run`` again can never
decide a crossing from a partly written menu.

Between ``dec_valid`` pulses ``dec_final_or`` and ``dec_algo`` are 0.

The masks act on the prescaled bits only. An algorithm that is blocked by its
prescale, or masked by factor 0, neither enters the final-OR nor vetoes it.
``dec_algo``, the prescale counts and ``dec_valid`` do not depend on the
masks. A monitoring algorithm is one with its ``FINOR_MASK`` bit at 0: it is
recorded in ``dec_algo`` and kept out of the final-OR. With both masks at
their reset values (``FINOR_MASK`` all ones, ``VETO_MASK`` 0) and
``rule_enable`` at 0, ``dec_final_or`` is the OR of ``dec_algo``, as in
release 1.0.

A crossing's prescale cycle is the cycle in which its fires are prescaled,
``9 + SLOTS`` cycles after its electron/photon word was at the top's ports (24
at 15 slots). The prescaled bits are registered at the end of it, the
final-OR is formed from them and the masks in the next cycle, and
``dec_valid`` comes two cycles after the prescale cycle.

Consecutive-crossing rule
~~~~~~~~~~~~~~~~~~~~~~~~~

With ``CONTROL`` bit 1 (``rule_enable``) at 1 there is no final-OR accept in
the crossing that directly follows an accepted crossing, so that the
detector's front-end buffers cannot overflow. The rule comes with release 1.4.
With the bit at 0, its reset value, every output is the same as in release
1.3, cycle for cycle.

* An accepted crossing is one decided with ``dec_final_or`` at 1 (a final-OR
  accept, not to be confused with a start accepted by the link checker).
* A crossing directly follows another when its electron/photon word is at
  the top's ports exactly 30 cycles after the other's: they are consecutive
  bunch crossings. The link checker accepts no start less than 30 cycles
  after the previous accepted start, so the directly following crossing is
  the one whose start is accepted in the first cycle in which the spacing
  allows it.
* A gap: when no start is accepted in that first cycle (no word, a dropped
  word or a word of another type), the next crossing starts 31 cycles or
  more after the accepted one and does not directly follow it. The rule never
  acts on it.
* The rule looks only at the decision of the crossing just before. A crossing
  decided with ``dec_final_or`` at 0 is not an accept, whatever the reason:
  no algorithm in the final-OR mask, a veto, a prescale that blocked every
  fire, an incomplete crossing, a crossing cancelled by ``run``, or a crossing
  blocked by the rule itself. The crossing after it is never blocked. So with
  accepts in a run of consecutive crossings the final-OR gives accept,
  blocked, accept, blocked and so on.
* The previous decision counts whether the rule was on or off when it was
  made: a crossing accepted with the rule off blocks the next one if the rule
  is on when that one is decided.
* A blocked crossing is decided as usual, with one ``dec_valid`` pulse and
  ``dec_final_or`` at 0. The rule acts on ``dec_final_or`` alone: ``dec_algo``,
  the prescale counts, ``dec_valid``, the masks and the ``CROSSINGS``,
  ``INCOMPLETE`` and ``DROPPED`` counters are the same as without it.
* ``rst_n`` forgets the previous decision: the first crossing after a reset is
  never blocked, and a crossing cut by the reset gives no decision and so no
  accept.
* A crossing that directly follows an accepted crossing is blocked when the
  rule is on in the cycle after its prescale cycle, in which its final-OR is
  formed: a ``CONTROL`` write that sets or
  clears bit 1 and lands in the crossing's prescale cycle or earlier applies
  to that crossing, and one that lands in the cycle after the prescale cycle
  or later leaves that crossing to the old setting and applies from the next
  crossing, as for the masks.

Link errors
~~~~~~~~~~~

* A jet or muon word missing from its cycle is replaced by an all-zero word
  (eight empty candidates), and the crossing is incomplete. It is decided as 0
  and counted in ``INCOMPLETE``.
* Any other valid word is dropped and counted in ``DROPPED``: a jet or muon word
  outside its cycle, a word of the wrong type in a jet or muon cycle, an
  electron/photon word less than 30 cycles after the previous accepted start,
  and every word of ``obj_type`` 3.

Prescale
~~~~~~~~

Each algorithm has a 24-bit factor ``N`` and a 24-bit count. When a passing
crossing has the algorithm's bit at 1 (a fire):

* with ``N`` 0 the algorithm is masked and the count stays,
* with ``count + 1 >= N`` the fire passes and the count returns to 0,
* otherwise the count increments and the fire is blocked.

So with factor ``N`` the fires ``N``, ``2N``, ``3N`` and so on pass, and
factor 1 passes every fire. A write to ``PRESCALE[a]`` with any strobe set,
byte 3 alone included, clears its count.
Counts are reset by ``rst_n``; factors are not.

Readout bus
-----------

``ro_out`` equals ``ro_in`` six cycles earlier: a register at the top's input
stage, one in each of the four tiles of its band and one at the output stage.
Band 0 (tiles 0 to 3) carries bits 191:0 and band 1 (tiles 4 to 7) bits
383:192. The readout path has no reset and keeps flowing in every reset.

Configuration
-------------

AXI4-Lite
~~~~~~~~~

The slave serves one transfer at a time. Every AXI output comes straight from
a register.

* A write is accepted only with ``AWVALID`` and ``WVALID`` both high: ``AWREADY``
  and ``WREADY`` rise together in the AXI cycle after both valids are seen, and
  fall after the handshake. A half-accepted write never exists.
* A read is accepted the same way on ``ARVALID`` with ``ARREADY``.
* When a write and a read are both waiting in the same AXI cycle, the kind not
  served last goes first (after reset, the write).
* Address bits 1:0 are ignored. Byte strobes are honoured on every register.
* A mapped access goes to the core domain. With the handshake in AXI cycle
  ``h``, ``BVALID`` or ``RVALID`` is high from cycle ``h + 3``. A write's
  response is sent only after it has landed in its register, so writes take
  effect in order.
* An unmapped access is answered with SLVERR (read data 0) from cycle
  ``h + 1``, without reaching the core domain. A write to it changes nothing.
* ``BVALID`` and ``RVALID`` stay high until ``BREADY`` or ``RREADY``. A
  transfer whose valids are already high in the cycle of the response
  handshake has its own handshake in the next AXI cycle.

Address map
~~~~~~~~~~~

Byte addresses, 16 bits. Everything not listed is unmapped.

===============================  ============  ======================================================
address                          access        register
===============================  ============  ======================================================
0x0000                           RW            ``CONTROL``: bit 0 ``run``, bit 1 ``rule_enable`` (release 1.4), both reset 0
0x0004                           RO            ``INFO``: bits 7:0 ``SLOTS``, bits 15:8 number of tiles (8)
0x0008                           RO, W clears  ``CROSSINGS``: accepted starts, 32 bits, wraps
0x000C                           RO, W clears  ``INCOMPLETE``: incomplete crossings, 16 bits, saturates
0x0010                           RO, W clears  ``DROPPED``: dropped words, 16 bits, saturates
0x0020                           RW            ``FINOR_MASK`` algorithms 31:0, bit ``a`` is algorithm ``a``, reset all ones
0x0024                           RW            ``FINOR_MASK`` algorithms 63:32, bit ``a`` is algorithm ``32 + a``, reset all ones
0x0028                           RW            ``VETO_MASK`` algorithms 31:0, bit ``a`` is algorithm ``a``, reset 0
0x002C                           RW            ``VETO_MASK`` algorithms 63:32, bit ``a`` is algorithm ``32 + a``, reset 0
0x0100 + 4a (a = 0 to 63)        RW            ``PRESCALE[a]``: bits 23:0 factor, no reset
0x8000 + 0x1000t + 0x40s + 4w    RW            slot ``s`` (below ``SLOTS``) of tile ``t``, word ``w`` (0 to 7)
0x8800 + 0x1000t + 0x10i + 4w    RW            term ``i`` (0 to 31, algorithm ``i / 4``, term ``i % 4``) of tile ``t``, word ``w`` (0 to 2)
===============================  ============  ======================================================

Writes to ``INFO`` are ignored with OKAY. A write with any strobe set clears a
counter, and a write with no strobe set changes nothing. Counters are reset by
``rst_n``. Bits not listed read as 0. A mask write changes exactly the bytes
whose strobes are set, and a read gives the mask as held. Both masks are reset
by ``rst_n``, and ``s_axi_aresetn`` leaves them as they are. The two masks
come with release 1.1; in release 1.0 their addresses are unmapped.

* A top register write lands at the ``clk`` edge that ends AXI cycle ``h``, and
  a tile write one ``clk`` cycle later. A write lands in ``clk`` cycle ``n``
  when it is written at the edge that ends ``n``, so that the register holds
  the new value from cycle ``n + 1``. A top register write lands in the second
  ``clk`` cycle of AXI cycle ``h``, and every strobed byte lands at the same
  edge.
* An event that lands in the same cycle as a counter clear is counted, so the
  counter reads 1. An accepted start and a dropped word land in cycle 2 after
  the word was at the top's ports, and an incomplete crossing lands in cycle 4
  after its electron/photon word.
* ``INCOMPLETE`` counts a crossing once, even with both words missing.
* A factor write that lands in the cycle in which a fire is prescaled leaves
  that fire to the old factor and count, and the count ends at 0.
* A mask write that lands in a crossing's prescale cycle or earlier applies to
  that crossing's ``dec_final_or``. One that lands in the cycle after the
  prescale cycle or later leaves that crossing to the old mask, and applies
  from the next crossing.
* A ``CONTROL`` write changes ``run`` and ``rule_enable`` together, with byte
  strobe 0. Both read back as held; bits 31:2 read as 0.
* A ``CONTROL`` write that clears ``run`` and lands in cycle ``8 + SLOTS`` of a
  crossing or earlier cancels it. One that lands in the prescale cycle or
  later leaves it to pass, so that a crossing can be decided after ``run`` has
  fallen. A write that sets ``run`` lets a crossing pass only if it lands in
  cycle 1 of the crossing or earlier.
* Every mask word applies alone, in the order in which the writes land. A
  change of several words that must act together, for example an algorithm
  moved from the final-OR mask to the veto mask, is made with ``run`` at 0.

Slot words
~~~~~~~~~~

======  ======================================================================
word    bits
======  ======================================================================
0       0 ``enable``, 2:1 ``type`` (0 e/gamma, 1 jet, 2 muon), 4:3 ``count``, 6:5 ``corr``
1       7:0 ``deta_min``, 15:8 ``deta_max``, 23:16 ``dphi_min``, 31:24 ``dphi_max``
2 + 2r  requirement ``r``: 9:0 ``et_min``, 11:10 ``charge_req``, 27:12 ``lut``
3 + 2r  requirement ``r``: 7:0 ``eta_min``, 15:8 ``eta_max``, 23:16 ``phi_lo``, 31:24 ``phi_hi``
======  ======================================================================

Term words: word 0 bit 0 ``enable``, word 1 the ``require`` mask, word 2 the
``veto`` mask (bit ``k`` is condition ``k``).

Configuration is held in flops with no reset. A write that lands from the
cycle of a crossing's electron/photon word at the tile's ports to the cycle
before its ``alg_valid`` applies to that crossing or the next, and which one is
not specified. Earlier writes apply to it and later ones do not.

Tile ports
----------

=================  =====  =======================================================
port               dir    use
=================  =====  =======================================================
clk                in     core clock
rst_n              in     reset, low, synchronous to ``clk``
obj_valid          in     object word valid
obj_type[1:0]      in     0 e/gamma, 1 jet, 2 muon
obj_data[255:0]    in     eight candidates
cfg_sel            in     configuration access to this tile, one cycle
cfg_write          in     1 write, 0 read
cfg_addr[9:0]      in     word address in the tile window (byte address / 4)
cfg_wdata[31:0]    in     write data
cfg_wstrb[3:0]     in     byte strobes
cfg_rdata[31:0]    out    read data, held until the next read
alg_valid          out    algorithm bits valid, one cycle a crossing
alg_bits[7:0]      out    algorithm bits, held until the next ``alg_valid``
ro_in[191:0]       in     readout bus from the west
ro_out[191:0]      out    readout bus to the east, one register later
scan_en            in     scan shift enable
test_mode          in     test mode
scan_in[3:0]       in     scan chain inputs
scan_out[3:0]      out    scan chain outputs
=================  =====  =======================================================

The tile takes the words of a crossing in three consecutive cycles, as the
top's link checker delivers them, and relies on starts at least 30 cycles
apart. With the muon word at its ports in cycle 0, ``alg_valid`` is 1 in cycle
``4 + SLOTS`` (19 at 15 slots). A configuration access at the ports in cycle
``n`` lands in its register at the end of cycle ``n + 1``, and a read gives its
data on ``cfg_rdata`` in cycle ``n + 2``. Accesses may come in every cycle.
Unmapped tile addresses read 0 and ignore writes, and a write with no strobe
set changes nothing.

The tile's ``rst_n`` is driven by a register in the top and is low for at least
4 cycles. It cancels a crossing whose ``alg_valid`` would come after the first
cycle of ``rst_n`` low. ``alg_bits`` and ``cfg_rdata`` have no reset and keep
their values through it.

Top ports
---------

=========================  ======  ==================================================
port                       dir     use
=========================  ======  ==================================================
clk                        in      core clock
rst_n                      in      core reset, low, asynchronous
obj_valid                  in      object word valid
obj_type[1:0]              in      object type
obj_data[255:0]            in      eight candidates
ro_in[383:0]               in      readout bus from the link block
ro_out[383:0]              out     readout bus to the readout block
dec_valid                  out     decision valid, one cycle a crossing
dec_final_or               out     final-OR
dec_algo[63:0]             out     prescaled algorithm bits
s_axi_aclk                 in      AXI clock, ``clk`` divided by two
s_axi_aresetn              in      AXI reset, low, asynchronous
s_axi_awvalid/awready      in/out  write address handshake
s_axi_awaddr[15:0]         in      write byte address
s_axi_wvalid/wready        in/out  write data handshake
s_axi_wdata[31:0]          in      write data
s_axi_wstrb[3:0]           in      byte strobes
s_axi_bvalid/bready        out/in  write response handshake
s_axi_bresp[1:0]           out     0 OKAY, 2 SLVERR
s_axi_arvalid/arready      in/out  read address handshake
s_axi_araddr[15:0]         in      read byte address
s_axi_rvalid/rready        out/in  read data handshake
s_axi_rdata[31:0]          out     read data
s_axi_rresp[1:0]           out     0 OKAY, 2 SLVERR
scan_en                    in      scan shift enable
test_mode                  in      test mode
scan_in[35:0]              in      scan chains, tile ``k`` on bits ``4k+3:4k``, the top on 35:32
scan_out[35:0]             out     scan chains
=========================  ======  ==================================================

Resets
------

Both resets are asserted asynchronously at the ports and released
synchronously inside, through a two-flop synchronizer in each domain.

=================  ==========================  ==============================================
reset              minimum low time            clears
=================  ==========================  ==============================================
``rst_n``          4 ``clk`` cycles            ``run``, ``rule_enable`` and the rule's previous decision, the link checker, every crossing in flight, prescale counts, error counters, ``FINOR_MASK`` (to all ones) and ``VETO_MASK`` (to 0), the decision register, the tiles' sequencers, the core side of the AXI handshake
``s_axi_aresetn``  2 AXI cycles (4 ``clk``)    the AXI slave and the core side of the AXI handshake
=================  ==========================  ==============================================

The lengths let the synchronizers, the per-tile reset register and the other
domain see the reset on at least one of its own edges.

The core logic and the tiles take ``rst_n`` at the second ``clk`` edge after it
falls, in both modes. In the cycle in which ``rst_n`` falls and in the next the
core works as without it, so a crossing whose ``dec_valid`` comes in one of
those cycles is still decided. From the cycle after them every register that
``rst_n`` clears holds its reset value. The AXI slave sees the core reset at
the first ``clk`` edge after ``rst_n`` falls, as the core logic does.

* While the core domain is in reset the slave holds ``AWREADY``, ``WREADY`` and
  ``ARREADY`` low. A READY raised before ``rst_n`` falls can still be high in
  the AXI cycle in which it falls, and READY is low in every later AXI cycle
  until the core has left reset.
* A transfer accepted before the slave saw the core reset is completed with
  SLVERR (read data 0), unless its response is already valid, which stays as
  it is. Such a write may or may not have landed.
* A mapped access whose handshake is in the AXI cycle in which ``rst_n``
  falls is answered with SLVERR in the next AXI cycle when ``rst_n`` falls
  before the ``clk`` edge in the middle of that AXI cycle, and in the AXI
  cycle after that otherwise. An unmapped one is answered from ``h + 1``, as
  always, with ``h`` the AXI cycle of its handshake.
* A transfer that has its handshake after the slave has seen the core reset is
  answered with SLVERR in the next AXI cycle.
* While the AXI domain is in reset every AXI output is 0, from the first AXI
  edge after ``s_axi_aresetn`` falls. A core access in flight finishes in the
  core, and its response is dropped. A write that had both valids seen before
  the reset may land, with its own address, data and strobes, although its
  handshake never happened. The master may drop its valids as the reset falls
  or at the next AXI edge.
* The configuration, the prescale factors and the readout path keep their
  contents through both resets. The two masks and ``rule_enable`` keep theirs
  through ``s_axi_aresetn`` and return to their reset values with ``rst_n``.
  A mask or ``CONTROL`` write in flight across ``rst_n`` may land after it, as
  any write may, so a mask or ``CONTROL`` reads its reset value after
  ``rst_n`` unless such a write was in flight.
* After the core reset the first accepted electron/photon word starts a
  crossing, even less than 30 cycles after a start made before the reset.
  Words in the first 8 cycles after ``rst_n`` rises may be ignored, and later
  words are handled normally. A crossing whose ``dec_valid`` would come after
  the cycle that follows the one in which ``rst_n`` falls gives none. The
  tiles and the top's own core logic leave reset together, one cycle after the
  synchronizer.

With ``test_mode`` at 1 both synchronizers are bypassed, so that a tester
controls the resets. The releases then take effect without the two-edge
synchronized release, while the assertions take effect as in functional
operation: every AXI output is 0 from the first AXI edge after
``s_axi_aresetn`` falls, and the core takes ``rst_n`` as above. ``scan_en`` at 0 keeps the logic in functional operation. A transfer
already waiting then gets READY in the AXI cycle after the one in which either
reset rises, and an electron/photon word at the ports in the cycle after
``rst_n`` rises starts a crossing, since the tiles and the top's core logic
leave reset through their registered copy one cycle after ``rst_n``.
