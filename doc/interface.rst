=====================
Hermon-CCP interface
=====================

Hermon-CCP takes one descriptor and one block of sample beats for each chroma
block and returns one Cb/Cr prediction for each position of the block. The
three streams run on clk_core with valid/ready handshakes. The regularization
term and the status counters are reached through a serial configuration ring
on clk_ring. This document gives everything that you can see at the ports and
registers. The arithmetic that turns samples into predictions is given in
Hermon-CCP specification, Function.


Ports
=====

Synchronous inputs are captured directly into registers at the rising edge
of their clock, and synchronous outputs are launched from registers at that
edge. The budget is the largest external delay that the block allows on the
port, out of a 1052 ps period on clk_core (950.6 MHz from release 2.0, 1176 ps
before) and a 10 ns period on clk_ring. The smallest external delay is 0.
Scan chains 0 to 14 shift on clk_core and chain 15 on clk_ring.

===============  ====  =====  ==================  ======  =====================================
port             dir   width  clock               side    budget (func mode)
===============  ====  =====  ==================  ======  =====================================
clk_core         in    1      none                west    950.6 MHz (release 2.0; 850 MHz before)
clk_ring         in    1      none                west    80 to 100 MHz, running without stops,
                                                          asynchronous to clk_core
rst_core_n       in    1      none                west    asynchronous, active low
rst_ring_n       in    1      none                west    asynchronous, active low
sample_valid     in    1      clk_core            north   470 ps
sample_ready     out   1      clk_core            north   470 ps
sample_data      in    64     clk_core            north   470 ps
desc_valid       in    1      clk_core            west    640 ps
desc_ready       out   1      clk_core            west    640 ps
desc_data        in    32     clk_core            west    640 ps
pred_valid       out   1      clk_core            south   530 ps
pred_ready       in    1      clk_core            south   530 ps
pred_data        out   20     clk_core            south   530 ps
ring_in          in    1      clk_ring            west    4 ns
ring_out         out   1      clk_ring            west    4 ns
ring_shift       in    1      clk_ring            west    4 ns
ring_update      in    1      clk_ring            west    4 ns
scan_en          in    1      clk_core, clk_ring  west    0 in func mode, 4 ns in shift mode
scan_in          in    16     clk_core, clk_ring  west    4 ns in shift mode
scan_out         out   16     clk_core, clk_ring  west    4 ns in shift mode
===============  ====  =====  ==================  ======  =====================================

The three handshake flags sample_ready, desc_ready and pred_valid are each a
register ANDed with the inverted internal reset, which is itself a register,
so they are glitch-free and fall at the clock edge at which the reset takes
effect. clk_core must run at least six times faster than clk_ring.


Transfers
=========

The descriptor link, the sample stream and the prediction stream follow the
same rules.

* A transfer happens at a rising clk_core edge at which valid and ready are
  both 1.
* The source holds data and valid stable from the cycle in which it raises
  valid until the transfer. A core reset is the only exception, and it drops
  pred_valid without a transfer.
* ready may change at any time, whether valid is 1 or not, and valid does
  not wait for ready.

The n-th descriptor transferred after a core reset describes the n-th block of
sample beats and the n-th group of predictions.


Descriptor
==========

The block queues four descriptors besides the one of the block being loaded.
A descriptor waits from the cycle after its transfer until its block starts
loading; the block is then being loaded until its last beat is transferred.

=======  ===========  ===============================================================
bits     field        meaning
=======  ===========  ===============================================================
1:0      wcode        block width W, code 0 is 4, 1 is 8, 2 is 16
3:2      hcode        block height H, coded as wcode
4        above_avail  1 uses the six template rows above the block
5        left_avail   1 uses the six template columns left of the block
13:6     tag          carried with the block, not reported at any port
31:14    reserved     ignored
=======  ===========  ===============================================================

A code of 3 in wcode or hcode is processed as 16 and counts once in the status
field desc_errors for the descriptor. A block with both availability bits at 0
is predicted with the default coefficient set, which gives 512 at each
position.


Sample stream
=============

A block's beats are all its luma beats followed by all its chroma beats. The
stream carries the full region and template whatever the availability bits.
Bits 63 to 60 of each beat are a header.

====  ==================================================================
bit   meaning
====  ==================================================================
63    1 on a chroma beat, 0 on a luma beat
62    1 on the first beat of the block
61    1 on the last beat of the block
60    1 on the first beat of a luma row pair, 0 on chroma beats
====  ==================================================================

Luma beats
----------

The luma beats cover luma rows -14 to 2H+1 and luma columns -15 to 2W+1,
relative to the top left luma sample of the block. They come as H+8 row pairs,
r = 0 to H+7, where row pair r carries luma rows 2y and 2y+1 with y = r - 7.
Each row pair has BPR = ceil((2W+17)/3) beats, 9, 11 and 17 for W equal to 4,
8 and 16. Beat k of a row pair, k = 0 to BPR-1, carries the three luma columns
c, c+1 and c+2 with c = 3k - 15.

=======  ==============
bits     sample
=======  ==============
9:0      Y(2y, c)
19:10    Y(2y, c+1)
29:20    Y(2y, c+2)
39:30    Y(2y+1, c)
49:40    Y(2y+1, c+1)
59:50    Y(2y+1, c+2)
=======  ==============

For W equal to 4 and 16 the last beat of a row pair carries two columns beyond
2W+1. Their samples are ignored.

Chroma beats
------------

The template is the ordered list of chroma positions (x, y) given by two loops.
The above part runs over y = -6 to -1 and, inside it, x = -6 to W-1. The left
part follows and runs over y = 0 to H-1 and, inside it, x = -6 to -1. It has
N_T = 6(W+6) + 6H positions, always a multiple of 3. Chroma beat j carries
positions 3j, 3j+1 and 3j+2.

=======  ==============
bits     sample
=======  ==============
9:0      Cb(3j)
19:10    Cr(3j)
29:20    Cb(3j+1)
39:30    Cr(3j+1)
49:40    Cb(3j+2)
59:50    Cr(3j+2)
=======  ==============

Beats per block
---------------

A block has (H+8) x BPR luma beats and N_T / 3 chroma beats.

=====  =====  ===========  =============  =======
W      H      luma beats   chroma beats   total
=====  =====  ===========  =============  =======
4      4      108          28             136
8      4      132          36             168
16     4      204          52             256
4      8      144          36             180
8      8      176          44             220
16     8      272          60             332
4      16     216          52             268
8      16     264          60             324
16     16     408          76             484
=====  =====  ===========  =============  =======

Stream errors
-------------

The block counts beats by the sizes in the descriptor and compares each beat's
header with the header that the beat's place in the block calls for. When any
beat of a block differs, the block is still processed with the samples as
received and the status field stream_errors counts the block once. A stream
that lost or gained beats shifts all later blocks, and each of those blocks
is processed and counted the same way. You recover from it with a core reset.


Predictions
===========

A block returns W x H predictions in raster order, one position a transfer,
with y = 0 to H-1 and, inside it, x = 0 to W-1. pred_data carries Cr in bits
19:10 and Cb in bits 9:0, each a 10-bit unsigned value. Predictions leave in
block order.


Configuration ring
==================

The ring is a 48-bit shift register SR on clk_ring. The ports ring_in,
ring_shift and ring_update are sampled at the rising edge of clk_ring, and
ring_out is SR[0], a register. Several blocks can share one ring, with each
block's ring_out driving the next block's ring_in and all blocks sharing
ring_shift and ring_update.

At each rising clk_ring edge the shift register does the first of these that
applies.

1. If ring_update is 1, the update is taken: SR takes the status word, and
   SR[23:0] as it stood before the edge is the update's value. ring_shift is
   ignored.
2. If ring_shift is 1, SR shifts one place toward ring_out, with ring_in
   entering SR[47].

At the same edge the shadow register does the first of these that applies.

1. If an update is taken at this edge and the guard has expired, the shadow
   takes the update's value, the core is told to copy the shadow, and the
   guard starts.
2. If an update is taken at this edge and the guard is running, the update's
   value waits. It replaces a value that was already waiting.
3. If the guard has expired and a value waits, the shadow takes it, the core
   is told to copy the shadow, and the guard starts.
4. If the guard has expired and the core's request or the announce after a
   ring reset is due, the core is told to copy the shadow unchanged, and the
   guard starts. This is the answer or the announce.

The guard starts at each edge at which the core is told to copy the shadow.
When it starts at edge t, it has expired at edge t+8. An update at edges t+1
to t+7 is therefore not lost: it waits, and reaches the shadow at edge t+8,
which starts the guard again. Of several updates inside one guard, the last
one reaches the shadow; the configuration in force is always the last one
written. A waiting update also serves as the answer or the announce that is
due. Hold ring_update for one cycle, since a level held high takes a new
value, the status word just loaded, at every edge. Since an update loads SR
with the status word, a new configuration needs 48 shifts for each block
after the previous update; an update sooner than that carries part of the
status word as its value.

Configuration field
-------------------

=======  ========  ============  ================================================
bits     field     reset value   meaning
=======  ========  ============  ================================================
23:0     lambda    0x001000      added to each diagonal entry before the solve
47:24    reserved                shift in 0, ignored by an update
=======  ========  ============  ================================================

Bit 0 of a word is shifted in first and comes out first. Before the first
shift ring_out shows SR[0], and after shift k it shows bit k of the word that
SR held before the shifts. To write lambda you shift 48 bits and pulse
ring_update. With several blocks on one ring you shift 48 bits for each, the
word for the block farthest from your end first.

Status
------

A taken update loads SR with the status word, which you then shift out while
shifting in the next configuration. To read status without changing lambda,
shift the current lambda in again.

=======  ==================  ==================================================================
bits     field               meaning
=======  ==================  ==================================================================
9:0      last_solver_cycles  cycles from the last matrix write of the latest solved block to
                             its coefficients held by the filter
17:10    blocks_done         blocks whose last prediction was transferred, modulo 256
25:18    stream_errors       blocks with a beat header that did not match, saturating at 255
33:26    solver_fallbacks    blocks with neighbours whose solve failed on a pivot of 0 or less,
                             saturating at 255
41:34    coef_saturations    blocks with neighbours and no failed pivot whose coefficients were
                             clamped, saturating at 255. From release 1.1 such a block predicts
                             from the default set.
47:42    desc_errors         descriptors with a width or height code of 3, saturating at 63
=======  ==================  ==================================================================

Each other counter counts its block at an edge from the transfer that shows
the event (the descriptor, the mismatched beat or the block's last beat) up to
the edge at which blocks_done counts the block.

A block counted in coef_saturations predicts 512 for both components at every
position from release 1.1 on, since it takes the default set (Hermon-CCP
specification, Coefficients). Release 1.0.1 predicts it from the clamped
coefficients, which can put every prediction of the block at 0 or 1023.

The status word reflects the counters at a clk_core edge at most 16 clk_ring
cycles before the update that loads it, once both domains have been out of
reset for 32 clk_ring cycles. Before that the word can also be 0 after a ring
reset, or carry the counters from before the end of either reset. Each word is
the counters at one clk_core edge.

When a new lambda applies
-------------------------

A block takes the lambda that the core holds when the block is loaded, which
is after its descriptor is transferred and before its first sample beat is
transferred, and it keeps that value through all stages. The core copies the
shadow within 6 clk_core cycles of the clk_ring edge at which the shadow took
the update's value: the edge of the update, or for an update that waited, the
edge at which the guard expired. A block whose descriptor is transferred more
than 6 clk_core cycles after that edge uses the new lambda. A block whose first sample beat was transferred
before that edge uses the old one. A block in between uses one of the two,
and the same one in all its stages.

Update spacing after a reset
----------------------------

The ring answers the core's request every 8 cycles from a core reset until the
core has its copy, and it announces once at the end of a ring reset. An update
that meets the guard of an answer or of the announce waits and reaches the
shadow when that guard expires, at most 7 clk_ring cycles after the update.
The core then copies it as it copies any update.


Resets
======

rst_core_n resets the clk_core domain and rst_ring_n the clk_ring domain. Each
is synchronized by two flip-flops on the domain's clock, for assertion and for
release, and may change at any time.

=============  ==============================  ===========================================
reset          minimum length                  condition
=============  ==============================  ===========================================
rst_core_n     8 clk_core cycles low           clk_core running
rst_ring_n     8 clk_ring cycles low           clk_ring running
=============  ==============================  ===========================================

Counting the first rising edge after the pin falls as edge 1, the internal
reset rises at edge 2, where the handshake flags fall, and the registers take
their reset values at edge 3 (ring_out is 0 from edge 3). Counting the first
rising edge after the pin rises as edge 1, the internal reset ends at edge 2,
and edge 3 is the first at which the logic runs. A pin that changes inside the
setup window of an edge may be seen one edge later.

Core reset alone
----------------

* All blocks in flight are discarded, including the predictions waiting in the
  output FIFO, and the descriptor queue is emptied. A prediction that was
  offered but not transferred is withdrawn.
* The core's copy of lambda returns to 0x001000, and the core requests the
  ring's current shadow. desc_ready stays 0 until the copy has arrived and
  rises within 12 clk_ring cycles after the later of the two reset pins rises.
* The status counters return to 0. The ring keeps showing the earlier counters
  until the next status transfer, which starts once the core has been out of
  reset for 64 clk_core cycles.
* Block numbering starts again at 0. You restart the descriptor link and the
  sample stream at a block boundary.
* The ring domain is not disturbed.

Ring reset alone
----------------

* SR returns to 0, which sets ring_out to 0, the shadow returns to 0x001000
  and the ring's status word to 0.
* At the first edge after the reset ends, the ring announces the reset values
  to the core, unless an update is taken at that edge. The core then uses
  0x001000 for the blocks loaded after its copy. A block loaded from the ring
  reset until that copy uses the old lambda or 0x001000, the same one in all
  its stages.
* The core's blocks in flight and desc_ready are not disturbed.

Handshake flags
---------------

========================  =========================================================
flag                      low when
========================  =========================================================
sample_ready              core reset, or, in the previous cycle, no block being
                          loaded, or one beat left and sample_ready 1
desc_ready                core reset, or, in the previous cycle, the core waiting
                          for its copy of lambda, four descriptors waiting, or
                          three waiting and desc_ready 1
pred_valid                core reset, or no prediction waiting
========================  =========================================================

Each flag falls at edge 2 after the pin falls and can rise again no earlier
than edge 3 after the pin rises. A transfer at edge 1 or edge 2 after the pin falls
completes at the port and is discarded with the rest of the block. No transfer
completes at a later edge while the reset is asserted. A transfer in the first
cycle in which a flag is 1 again is accepted normally, and a ring_shift or
ring_update at edge 3 after rst_ring_n rises is taken normally.


Requests that meet
==================

The table gives the outcome wherever two requests can meet on one address or
resource.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - ring_shift and ring_update at one edge
     - The update wins and no shift is made.
   * - ring_update 1 to 7 cycles after an update, an answer or the
       announce reached the shadow
     - SR takes the status word at once. The update's value waits and reaches
       the shadow when the guard expires; a later update inside the same guard
       replaces it.
   * - ring_update at the edge of a due answer or announce
     - The update is taken and serves as the answer or the announce.
   * - ring_update in the first cycle after a ring reset
     - The update is taken and replaces the announce.
   * - ring update while a block is in flight
     - The block keeps the lambda that it took when it was loaded.
   * - core reset during an update
     - The core requests a copy again and ends with the shadow as the ring
       holds it.
   * - ring reset during an update
     - An update taken before the reset ends is lost. The ring announces its
       reset values, and the core ends with 0x001000.
   * - core reset during a status transfer
     - The ring completes the transfer with the word from before the reset.
       The next transfer carries the cleared counters.
   * - both resets, overlapping in any order
     - Each domain resets as above, and the order is free. The core ends with
       0x001000 and cleared counters.
   * - register file read and write of one address in one cycle
     - The read returns the old word.
   * - SRAM write cycle
     - The read port returns the old word.
   * - two stages on one memory bank
     - Never happens, because the banks rotate by block number.
   * - several status events in one cycle
     - Each event is counted.
