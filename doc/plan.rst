========================
Hermon-CCP specification
========================

Hermon-CCP is the convolutional cross-component chroma predictor of one video
decoder pipe. For each 10-bit 4:2:0 chroma block of 4, 8 or 16 samples a side,
it fits a seven-tap filter to the reconstructed neighbours by least squares and
applies that filter to the collocated luma. The block is closed as one flat
level on ASAP7 with the metal stack cut at M7, with about 50,000 standard
cells and eight SRAM macros. Release 2.0 runs clk_core at 950.6 MHz (1052 ps);
releases 1.0.1 and 1.1 ran it at 850 MHz.

You drive the block with three streams on clk_core. A 32-bit descriptor link
gives the size of each block and the neighbours that are available. A 64-bit
sample stream carries the reconstructed luma and the chroma template of each
block. A 20-bit prediction stream returns one Cb/Cr pair for each block
position. A configuration ring on its own clock, clk_ring, sets the
regularization term and reads back status. The ports, the stream formats, the
ring and the reset behaviour are specified in Hermon-CCP interface. This
document gives the function to the bit, and the structure, clocking, floorplan,
power grid and timing that implement it.


Function
========

All values below are integers. The solver uses these functions.

::

   wrap64(v)         v wrapped to 64-bit two's complement
   sat32(v)          v clamped to [-2^31, 2^31 - 1]
   rshr(v, s)        floor((v + 2^(s-1)) / 2^s), s >= 1  (round half up)
   clamp(v, lo, hi)  v clamped to [lo, hi]

A product in the solver has two signed 32-bit operands and is exact in 64
bits. Because the 64-bit accumulator wraps, the order of the terms in a sum
does not change its result, and each sum is rounded once.

Downsampling
------------

Y(row, column) is a reconstructed luma sample, with row and column relative to
the top left luma sample of the block. The 4:2:0 filter forms the downsampled
luma Ld for x = -7 to W and y = -7 to H, where W and H are the block's chroma
width and height.

::

   Ld(x, y) = ( 2*Y(2y,   2x) + Y(2y,   2x-1) + Y(2y,   2x+1)
              + 2*Y(2y+1, 2x) + Y(2y+1, 2x-1) + Y(2y+1, 2x+1) + 4 ) >> 3

Ld is 10-bit unsigned. The region covers luma rows -14 to 2H+1 and luma
columns -15 to 2W+1, which is what the sample stream carries.

Regressor
---------

At a position (x, y) the regressor r has seven 10-bit unsigned entries.

======  ======  ==================================
index   name    value
======  ======  ==================================
0       C       Ld(x, y)
1       N       Ld(x, y-1)
2       S       Ld(x, y+1)
3       W       Ld(x-1, y)
4       E       Ld(x+1, y)
5       P       (C*C + 512) >> 10, at most 1022
6       B       512
======  ======  ==================================

Sums
----

The template is six chroma rows above the block, for y = -6 to -1 and
x = -6 to W-1, followed by six chroma columns left of it, for y = 0 to H-1 and
x = -6 to -1. It has N_T = 6(W+6) + 6H positions, which is 84, 132 and 228 for
4x4, 8x8 and 16x16. The above part is included when the descriptor's
above_avail bit is 1 and the left part when left_avail is 1. An excluded
position adds 0. Over the included positions t, S2 forms the symmetric
autocorrelation matrix and the two cross-correlation vectors.

::

   A[i][j] = sum_t r_i * r_j         0 <= i <= j <= 6   (28 entries)
   bcb[i]  = sum_t r_i * Cb_t        0 <= i <= 6
   bcr[i]  = sum_t r_i * Cr_t        0 <= i <= 6

Cb_t and Cr_t are the chroma samples of position t. A product is below 2^20
and a block has at most 228 positions. A sum is therefore below 2^28, and each
accumulator is 28 bits wide. The 42 sums have one index s, which the lanes and
the matrix bank both use. The matrix bank holds sum s at
address s, zero-extended to 64 bits.

========  ==============================================
s         sum
========  ==============================================
0 to 6    A[0][0] to A[0][6]
7 to 12   A[1][1] to A[1][6]
13 to 17  A[2][2] to A[2][6]
18 to 21  A[3][3] to A[3][6]
22 to 24  A[4][4] to A[4][6]
25, 26    A[5][5] and A[5][6]
27        A[6][6]
28 to 34  bcb[0] to bcb[6]
35 to 41  bcr[0] to bcr[6]
========  ==============================================

For i <= j, A[i][j] has the index s = 7i - i(i-1)/2 + (j - i).

Regularization
--------------

lambda is the 24-bit unsigned value from the configuration ring. The solver
works on the full symmetric matrix with lambda added to the diagonal.

::

   Ah[i][j] = A[min(i,j)][max(i,j)] + (lambda if i == j else 0)

Reciprocals
-----------

A reciprocal of D, for D from 1 to 2^31 - 1, is a pair (y, p) with
1/D = y * 2^-(30+p). The seed comes from a 64-entry table indexed by the six
bits after the leading one, and two Newton-Raphson steps refine it.

::

   p    = floor(log2(D))                          0 to 30
   m    = D << (30 - p)                           Q1.30, in [2^30, 2^31)
   k    = (m >> 24) & 63
   y    = SEED[k]
   SEED[k] = floor((2^38 / (129 + 2k) + 1) / 2)   round(2^37 / (129 + 2k)), Q1.30

   repeat twice:
     t  = wrap64((1 << 61) - m * y)               Q2.60, 2 - m*y
     u  = sat32(rshr(t, 30))                      Q2.30
     y  = sat32(rshr(y * u, 30))                  Q1.30

   recip_mul(v, (y, p)) = sat32(rshr(v * y, 14 + p))   v/D in Q16 for v in Q0

The seed is the reciprocal of the midpoint of the mantissa interval that k
selects. Each reciprocal takes four multiplications.

LDL decomposition
-----------------

The solver decomposes Ah = L D L^T row by row, for i = 0 to 6. E holds the
unscaled off-diagonal terms in Q0, L the scaled ones in Q16.

::

   for j = 0 .. i-1:
     acc     = wrap64((Ah[i][j] << 16) - sum_{m<j} E[i][m] * L[j][m])
     E[i][j] = sat32(rshr(acc, 16))                   Q0
     L[i][j] = recip_mul(E[i][j], R[j])               Q16
   acc  = wrap64((Ah[i][i] << 16) - sum_{m<i} E[i][m] * L[i][m])
   D[i] = sat32(rshr(acc, 16))
   if D[i] <= 0:  fail = 1,  D[i] = 1
   R[i] = recip(D[i])

Substitution
------------

The solver runs the same three steps for b = bcb and then for b = bcr.

::

   forward, i = 0 .. 6:
     z[i] = sat32(rshr(wrap64((b[i] << 16) - sum_{k<i} L[i][k] * z[k]), 16))   Q0
   diagonal scaling, i = 0 .. 6:
     w[i] = recip_mul(z[i], R[i])                                              Q16
   back, i = 6 .. 0:
     x[i] = sat32(rshr(wrap64((w[i] << 16) - sum_{k>i} L[k][i] * x[k]), 16))   Q16

The solver performs 203 multiplications for a block, which are 77 for E, D
and L, 28 for the seven reciprocals and 98 for the two substitutions.

Coefficients
------------

The coefficients are in Q10. The six sample taps are clamped to 16 bits and the
bias tap to 20 bits.

::

   c[i] = clamp(rshr(x[i], 6), -2^15, 2^15 - 1)     i = 0 .. 5
   c[6] = clamp(rshr(x[6], 6), -2^19, 2^19 - 1)
   saturated = 1 if any clamp acted, for either vector

The default set has c[0] to c[5] equal to 0 and c[6] equal to 1024, which
predicts 512. Both components use it when the block has no available
neighbours (above_avail and left_avail both 0), when fail is 1, or when the
block is saturated. A failed pivot on a block with neighbours counts as a
solver fallback. A saturated block with neighbours and without a failed pivot
counts as a coefficient saturation, and not as a fallback. A block without
neighbours or with a failed pivot is not counted as saturated, whatever its
clamps did. The status counters are listed in Hermon-CCP interface, Status.

A saturated block takes the default set from release 1.1 on, because a
clamped set is no fit of the template. Releases 1.0 and 1.0.1 predict such a
block from the clamped set (see Changes by release).

Filter
------

For each block position in raster order (y = 0 to H-1, x = 0 to W-1), the
filter rebuilds the regressor r from Ld and computes each component with its
own coefficients.

::

   v    = sum_{i<6} c[i] * r[i] + (c[6] << 9) + 512
   pred = clip(v >> 10, 0, 1023)                     arithmetic shift

The bias term is c[6] times B = 512, which is a shift. The prediction port
carries Cr in bits 19:10 and Cb in bits 9:0.

The second filter stage recodes each of the six regressor values into radix-4
Booth digits, and the third reduces the 38 partial-product rows of each
component in carry-save form to three rows and holds them. Only bits that
carry information are held. Digit 5 of a 10-bit unsigned value is +1 exactly
when bit 9 is set, so it is formed from digit 4's sign. The three rows hold
bits 29:4, 28:4 and 29:10: the other bits are constant for every input, and
bits 3:0 of the first row meet only zeros in the others and so reach only the
sum bits that rounding drops. Sign-off compares the netlist with the RTL
register by register, and a register that synthesis removes as a constant or
a copy leaves its RTL readers unmatched.

The fourth stage adds the three rows and holds bits 31:10 of each sum. The
clip to 0 to 1023 is applied as the pair enters the output FIFO. Each of the
14 taps selects its coefficient set by its own copy of the stage-2 set bit, so
that no single register drives all 232 set multiplexers.


Block pipeline
==============

Blocks move through four stages, and each stage holds one block. Four blocks
are therefore in flight. The table gives the work and the cycles of a 16x16
block.

==============  ========================  =========================================  ==========================
stage           unit                      work                                       cycles at 16x16
==============  ========================  =========================================  ==========================
S1 load         ccp_unpack                unpack beats, downsample luma, write one   484 (408 luma and 76
                                          luma bank and one chroma bank              chroma beats)
S2 accumulate   ccp_regress, ccp_accum    build the regressor at 228 template        684 + fill at 14 lanes,
                                          positions, accumulate 42 sums, write       456 + fill at 21 lanes,
                                          them to a matrix bank                      then 42 for the write-out
S3 solve        ccp_solver                regularize, decompose, solve both          358, fixed, at most 720
                                          vectors, hand 14 coefficients to S4
S4 filter       ccp_filter                rebuild the regressor at each block        256 + fill
                                          position, filter, round, clip, emit
==============  ========================  =========================================  ==========================

Fill is the few cycles that a stage's pipeline takes to fill and drain. Each
of the LANES lanes has one multiplier and holds 42/LANES sums. A position takes
three cycles at 14 lanes and two at 21. The lane count is set once at trial
synthesis, to whichever of 14 and 21 brings the placed cell count nearest
50,000. A value in between would leave multipliers idle. At 13 lanes a
position would take four cycles, and S2 alone
(912 cycles plus fill and write-out) would exceed the 800-cycle interval.

The write-out and S3 share one loop. The lanes cannot take a new block until
they have written out the last one, and the write-out of block n waits for S3
to finish block n-1. S3 therefore repeats every P + 42 cycles at most, and S2
every 684 + fill + 42 cycles at 14 lanes. With P at most 720 the interval is at
most 762 cycles, against the target of 800. At 850 MHz, the requirement's
clock, 800 cycles a block give 1.06 million 16x16 blocks a second. 8K video at 30 frames a second has
3840 x 2160 chroma samples a frame, which is 32,400 blocks a frame or 972,000
blocks a second. The target leaves 9% of margin. S1 needs 484 cycles and S4
about 270 cycles at 16x16, and neither limits the rate. Smaller blocks take
fewer cycles in S1, S2 and S4, but S3 does not shrink, and the interval of a
small block is also set by P + 42.

Scheduling rules
----------------

Block numbers count from 0 after a core reset. Each stage starts a block only
when its input is complete and the memory that it writes is free.

1. S1 starts block n when a descriptor is waiting, the core holds a copy of the
   configuration (NEED is 0), luma bank n mod 4 is free (S4 has finished
   block n-4) and chroma bank n mod 2 is free (S2 has finished reading block
   n-2).
2. S2 starts block n when S1 has finished block n and the lanes are free (the
   write-out of block n-1 has ended). It accumulates, then holds the 42 sums.
3. The write-out of block n takes 42 cycles, one sum a cycle, to matrix bank
   n mod 2. It starts only when S3 is idle (block n-1 handed over) and
   coefficient set n mod 2 is free (S4 has finished block n-2). That set is
   then reserved for block n.
4. S3 starts block n in the cycle after the last write and runs its program
   without a stall.
5. S4 starts block n when S3 has handed over block n and S4 has finished block
   n-1. S4 has a four-entry output FIFO that absorbs pred_ready stalls, and it
   stops while the FIFO is full.

S4 reports a finished block one cycle after the block's last prediction was
transferred, from a register, so pred_ready reaches no scheduling logic and
no status counter. The next block therefore starts in S4 one cycle later than
in release 1.1, and blocks_done counts one cycle later. S4 releases its luma
bank and its coefficient set when its last read is done and the block's last
position is past the taps, which does not depend on pred_ready. The FIFO is
the port register and three entries behind it. Every prediction is written
behind the port register, which refills from the oldest entry, or from the
incoming prediction when the FIFO is empty. pred_ready only selects whether
the port register loads and whether the read count advances.

Because the write-out of block n begins only once S3 is idle and a coefficient
set is reserved, nothing can hold S3 after it starts, for any mix of block
sizes and any back-pressure. Without the reservation, a long pred_ready stall
would keep S4 on block n-2 and its coefficient set in use. S3 would then finish
block n with nowhere to put the coefficients, and its latency would grow with
the stall. The reservation moves that wait ahead of the write-out, where it
costs throughput but not latency (Design review, S3).


Solver
======

The solver has one pipelined 32 x 32 multiplier, a 64-bit accumulate stage, a
shift stage, a saturate stage, a 64-entry seed table, a fixed program in
ccp_solver_prog and a register file of 16 entries of 32 bits. Values that live
long are kept in the block's matrix bank, over sums that have been consumed.

Pipeline and distances
----------------------

Operand b is recoded into radix-4 Booth digits as it is loaded into its
operand register, and the multiplier reduces the partial products in
carry-save adders over two stages. The third stage adds the product to the
running sum, or to the start value on the first term of a sum. The fourth
shifts the sum right by 14 + q and flags an overflow from the sum bits above
the result's sign, and the fifth saturates the value into the result register.
The start value holds the rounding constant, so the shift only truncates. The
multiplier reads only its operand registers. A result reaches them from the
saturate stage in the cycle in which it is written into the result register.
The table follows an instruction issued in cycle c.

=======  ========================================  ==========================================
cycle    result through an operand register        result through the bank
=======  ========================================  ==========================================
c        first multiplier stage                    first multiplier stage
c+1      second multiplier stage                   second multiplier stage
c+2      accumulate                                accumulate
c+3      shift                                     shift
c+4      saturate into the result register and     saturate into the result register
         into an operand register
c+5      dependent instruction is issued           write presented, word written at the end
c+6                                                read of the same address presented
c+7                                                read word captured beside the macro pins
c+8                                                capture register loaded into the operand
                                                   register
c+9                                                dependent instruction is issued
=======  ========================================  ==========================================

The distances from the issue of a producer to the issue of its consumer are
listed below for each operand source. A run of products into one sum is
issued one a cycle, since the accumulate stage feeds its own input. A serial
program that waited for the bank on each of the 203 dependent multiplications
would take about 1,800 cycles, which is why the dependent chain is kept in the
operand and register paths.

==================================  ==================
operand source                      distance in cycles
==================================  ==================
forward from the saturate stage     exactly 5
result register                     exactly 6
register file                       7 or more
matrix bank                         9 or more
mantissa of a new pivot             8 or more
seed estimate of a new pivot        9 or more
==================================  ==================

The seed stage counts the leading zeros of every result while it stands in
the result register, and shifts a pivot's mantissa into place in the next
cycle. The table is read in the cycle after that.

The program rounds each solution to Q10 in the datapath. An instruction
multiplies x[i] by the unit operand 2^16 from the start value 2^21 and shifts
the sum by 22 (q = 8), which gives rshr(x[i], 6) exactly. The conversion stage
holds that result for one cycle, then clamps it to its field, writes it into
the coefficient set and notes whether the clamp acted (clamp_seen_q). The
hand-over decision, finish, comes in the cycle after the last clamp, so a
clamp on the last converted coefficient still selects the default set.

Program rules
-------------

The program is a fixed list of instructions. All blocks run the same list,
whatever their size, availability bits or pivots, and its length is fixed. The
list obeys three rules.

* No instruction is issued before its operands are ready, by the distances
  above for the source that it uses.
* No cycle has more than one bank read and one bank write, and no more than 16
  register file entries are live.
* The length P counts from the clock edge that writes the last sum to the edge
  at which the filter loads the coefficient set, and P is at most 720 cycles.
  The solver raises coef_valid in cycle start + P - 1, where start is the cycle
  after the last matrix write.

Besides the 203 multiplications, 61 instructions bring values into the
accumulator through the multiplier (each sum, lambda and each scaled value
times 65536), and 14 round the solutions to Q10. The program is bound by its
issue slots rather than by the dependent chain.

Program listing
---------------

model/solver_program.py schedules the program, writes its listing with every
instruction, operand source and distance into build/solver/program.lst,
encodes it into the generated ROM rtl/ccp_solver_prog.sv, and walks the
encoded words cycle by cycle against the reference model. It fails when an
operand is read early, when a cycle has a second bank read or write, when a
seed or conversion stage takes another value than its own, when the ROM
differs from the schedule or when the length exceeds 720.

The scheduler places the ready task with the longest path to the hand-over
first. A task that has waited 32 cycles behind others goes first, and a value
without a bank address keeps its register file entry from its result until
its last reader is placed. Without these two rules the register file can fill
around a value that only a register can hold, and the schedule stalls. The
program takes 358 cycles and uses 14 of the 16 register file entries.


Memories and bank rotation
==========================

========================  ===================  ==============  ========================================  ================
instances                 macro                size            contents                                  rotation
========================  ===================  ==============  ========================================  ================
u_luma0 to u_luma3        fakeram_256x64       16.72 x 42 um   downsampled luma, six samples a word,     block mod 4
                          single port                          at most 96 words
u_chroma0, u_chroma1      fakeram_256x64       16.72 x 42 um   Cb/Cr template pairs, three a word,       block mod 2
                          single port                          at most 76 words
u_matrix0, u_matrix1      fakeregfile_64x64    8.36 x 28 um    the 42 sums, then the solver's working    block mod 2
                          1 read, 1 write                      values
========================  ===================  ==============  ========================================  ================

A luma bank holds row y + 7 of Ld in WPR words, with WPR equal to 2, 3 and 4
for W equal to 4, 8 and 16. Sample x is at word (y+7) * WPR + (x+7) / 6, in
slot s = (x+7) mod 6, bits 10s+9 to 10s. Unused slots and bits 63 to 60 are 0.
A 16x16 block fills 24 rows of 4 words, which is 96 words. Chroma word j is
chroma beat j with its header bits cleared. S1 writes both banks, S2 reads the
template rows and the chroma bank, and S4 reads the block rows of the luma
bank. S2 writes the sums to the matrix bank, and S3 reads and rewrites it.

A bank is busy from the start of its first writer to the end of its last
reader, and the scheduling rules hold each stage until its bank is free. No
memory has two users in one cycle. Four luma banks are needed because the luma
of one block is read by S2 and later by S4 while S1 loads the next blocks.

The kit's simulation models of both macros are not used, since they merge a
write into the old word and the register file's model has single-port pins.
The wrappers ccp_sram_256x64 and ccp_rf_64x64 hold the project's models with
the LEF's pin names. A write replaces the word. An SRAM cycle that writes
returns the old word on its read port. A register file read and write of one
address in one cycle returns the old word, and a read presented in the next
cycle returns the new one. The read data of a cycle without a read is
unknown, and no logic uses the capture register after such a cycle.
ccp_rf_64x64 ties its write mask high. The memory enables are forced off while
scan_en is 1.

Each macro's outputs are captured by registers beside its pins and moved to
the consuming unit in the next cycle. The read access is 218 ps in the macro's
typical view, which is its only view. Figures that rest on the macros'
timing or power are therefore estimates.


Clocks, resets and modes
========================

===========  ================================  ====================================
clock        frequency                         drives
===========  ================================  ====================================
clk_core     950.6 MHz (1052 ps)               everything but the ring
clk_ring     80 to 100 MHz, running without    the configuration ring
             stops, asynchronous to clk_core
===========  ================================  ====================================

Both clocks enter at the west edge. Setup uncertainty is 35 ps and hold
uncertainty 8 ps, with 5% OCV. Each stage has a clock gate (the kit's
ICGx1_ASAP7_75t_R behind ccp_clock_gate), and the remaining registers and the
macros hang on the free-running tree. The gate's enable is the stage enable OR
the domain's internal reset. A register behind a gate therefore sees edges
while the reset is asserted. scan_en drives the gates' test enables.

Clock trees
-----------

clk_core's tree is built for the long outline, to one depth, by the
project's own scripts (flow/clock_trunk.tcl, flow/clock_groups.tcl and
flow/clock_balance.tcl); the tree builder builds clk_ring's tree alone. A
trunk of BUFx24 buffers runs from the west pin to the centre of the core,
with the port's own BUFx12f at the pin and a BUFx24 at least every 60 um on
the way (three feed buffers 52.8 um apart, the first two of them SLVT, which
centre the models' clk_core insertion in release 1.1's window; review row
R26); from the centre each half's branch, repeated
midway, ends at a branch point where each of the half's four tap buffers
takes a BUFx24 driver of its own on a single wire. The taps stand at the
centres of eight regions about 40 um wide, so that every tap lies behind
the same buffers and about the same length of wire. Below each tap, one cell
starts each group of registers: a BUFx4f for up to 250 free-running
registers, or a clone of a stage's clock gate (ICGx4) for up to 400 of its
registers in each region that holds at least 60 of them; the fewer registers
of other regions join the nearest clone.

Below each group's cell every register lies behind exactly three buffers: a
BUFx16f driver at its mids' centre, a mid at the centre of at most eight
leaves, and a leaf at the centre of a cluster of at most 20 registers, at
most 40 um across and with no register more than 22 um (across plus up) from
the leaf; the clusters are cut by halving across the wider side. The group's
cell stands halfway from its tap to its driver. Each macro's clock pins take
a leaf of their own beside the pins (a BUFx24 for a register file's two
pins), fed by a BUFx24 beside their region's tap at the tap's depth, so that
the macros are clocked about 35 ps at FF ahead of the registers around them:
the macros' only view asks 50 ps of hold at every data input, setup into the
macros has about 400 ps to spare at SS and the read data's hold at the
capture registers about 100 ps (review row R21). The root takes no pad: the
trunk's stages bring the models' latency within 15 ps of release 1.1's on
both edges at every corner (run full22a). The tree stage routes globally, then sizes the groups' cells, the
drivers, the mids and the leaves, one level after another and one step a
round, until each lies within a few ps of the register mean on the global
routes; no cell is added to balance and the depth stays the same. The
repair after the tree times on placement estimates, and its hold repair, as
the ECO's, takes the kit's HB delay cells (flow/delay_cells.tcl), which
every other repair leaves alone. Each clock port gets a BUFx12f at its pin,
and clk_ring's long wire from its port to its root a BUFx12f midway.

The flow SDC limits clock-path slew to 60 ps, sign-off's clock-pin bar at the
typical corner, at every corner: on the pins near that bar the wire sets the
slew, and the slow corner read 1.00 to 1.09 times the typical one (run full1).
The tree keeps every clk_core pin under 50 ps at SS at the tree stage (48.2
ps in run full22a) and under 52 ps routed (51.0 ps at clk_trunk_feed_2/A). make signoff reads
the slew at every clock-network pin of the routed layout at each corner and
mode (scripts/check_clock_slew.sh) and fails where one is over. The flow
reports the arrival of each group after the tree
(reports/4_clock_branches.txt). The experiments that chose the tree are in
runs/tree21.rst, release 2.0's trunk in runs/clock_trunk.rst, and release
1.1's tree in runs/clock_tree.rst.

Resets
------

Each domain has an active-low reset pin, rst_core_n and rst_ring_n, and one
reset synchronizer (ccp_reset_sync) of two plain flip-flops on the domain's
clock. Both assertion and release pass through the two flip-flops. The
internal reset (core_reset or ring_reset) is a register output and no pin has
an asynchronous path to any flag or register. All other registers reset
synchronously. The handshake flags sample_ready, desc_ready and pred_valid are
each their register ANDed with an inverted copy of the internal reset. They
fall at the clock edge at which the internal reset rises, and rise at the edge
at which it falls.

The core's synchronizer's second stage drives the three flags' AND gates
itself, and the reset's fan-out tree hangs behind one buffer beside it. The
flow (flow/reset_flags.tcl, before the clock tree) rewires the gates to the
flip-flop's output and moves the flip-flop and that buffer to the gates'
centroid, so that a flag, which has only its port budget at 1.052 ns, takes
its reset from a register beside it and not from the end of the tree. The
first form, three copies of the second stage fed from the first stage, failed
sign-off's crossings check in run full20a: a synchronizer's first stage may
feed one flip-flop only, since copies that sample it in the same cycle can
resolve a late edge differently. Like the synchronizer itself, the second stage
is outside the scan chains.

The minimum length of a reset follows from the steps that it must complete.

1. The first synchronizer flip-flop takes the low pin at the first edge.
2. The second flip-flop raises the internal reset at the second edge, and the
   handshake flags fall.
3. In the low phase after that edge, the latch of each stage clock gate takes
   its enable, which the reset forces to 1.
4. At the next edge all registers, gated or not, take their reset values.

That is four cycles. The minimum is twice that, 8 cycles of the domain's clock
with the clock running. The margin covers a pin that falls just after an edge
and a first flip-flop that resolves a cycle late. The pipelines, FIFOs and
handshakes inside a domain clear at the single edge of step 4. The crossings
between the domains do not depend on the reset length, since they recover
through the level request, the announce and the hold-off described under
Configuration ring. The effect of each reset alone is specified in Hermon-CCP
interface, Resets.

Modes
-----

The modes are func and shift. In shift, scan_en is 1, both clocks run at
100 MHz, the gates' test enables pass the clock and the memory enables are
off. The flow's SDC leaves scan_en free so that shift paths are timed and
repaired too. Sign-off's func mode holds scan_en at 0. Its shift mode leaves
scan_en free with every port's budget from each clock, so that the switch
between shift and capture is timed to every scan flip-flop, clock gate and
memory enable at the 10 ns period.


Configuration ring
==================

The ring is a 48-bit shift register on clk_ring with a 24-bit shadow register
that holds lambda. The core keeps a staging copy of lambda, and each block
takes the staged value when it is loaded and carries it through all four
stages. No block mixes two configurations. Status goes back from the core
to the ring by a second crossing. The port-level rules are given in
Hermon-CCP interface, Configuration ring. This section explains how the
crossings work and why each part exists.

Configuration from ring to core
-------------------------------

The ring flips an update toggle, UPD, each time the shadow takes a new value.
UPD crosses to clk_core through a two-flop synchronizer. When the synchronized
value differs from its previous value, the core copies the shadow into its
staging register two cycles later. The copy is therefore made a fixed time
after the ring edge, whatever the traffic. An earlier plan made the copy at
the next block boundary, which back-pressure can delay without limit. A second
update during a long pred_ready stall could then change the shadow while it
was sampled (Design review, R6).

Each change of UPD starts a guard of 8 ring cycles, during which the shadow is
static. An update that comes while the guard runs still loads SR with the
status word at once, but its value (SR[23:0] before the edge) waits in a
24-bit register beside the shadow, marked by a flag. When the guard expires,
the shadow takes the waiting value and UPD flips, which starts the next guard.
A later update inside the same guard replaces the waiting value, and an update
at the edge at which the guard expires goes to the shadow directly and
discards it. The shadow therefore always ends with the last value written, at
most 7 ring cycles after it was written. An earlier design ignored an update
inside the guard, which lost a configuration without a trace at the ports.

The core completes its copy within 6 core cycles of the ring edge (up to two
cycles to synchronize, one to detect, two to copy and one for a late-resolving
first stage). Keeping those six core periods within one ring period sets the
clock ratio that Hermon-CCP interface, Ports, requires. At 950.6 MHz and
100 MHz the copy takes at most 6.3 ns of the 80 ns guard (7.1 ns at 850 MHz).

A toggle alone cannot survive a reset of one side, since after a one-sided
reset the outcome would depend on the parity of past updates (Design review,
R7). Two rules remove that dependence.

* Level request. From a core reset until its first copy, the core holds a
  request level, NEED, which crosses to clk_ring through a synchronizer. While
  the ring sees NEED high and the guard has expired, it answers by flipping
  UPD with the shadow unchanged, and the guard then runs again. An update or a
  waiting value that reaches the shadow at that edge serves as the answer.
  desc_ready stays low while NEED is 1. A level is used rather than a request
  toggle because a short second core reset could return a toggle to its old
  value before the ring saw the change, and the ring would then never answer
  (Design review, S2).
* Announce. After a ring reset, the ring flips UPD once without a request, and
  the core copies the shadow's reset value, unless an update at that edge
  serves as the announce.

After a core reset the synchronizer of UPD restarts from 0 while UPD may be 1.
The core's edge detector therefore follows the synchronized value for the first
4 cycles without detecting a change, and the answer to NEED provides the copy.

Status from core to ring
------------------------

The core loads a hold register, HOLD, with the live status and flips a status
toggle, STG. STG crosses to clk_ring. When the ring sees it change, the ring
copies HOLD into its status register two ring cycles later and returns the
synchronized value as an acknowledge, ACK. The core loads HOLD again only when
STG equals the synchronized ACK, so HOLD is static while the ring copies it.

The core also waits until it has been out of reset for 64 core cycles before
it loads HOLD. A core reset clears STG and the ACK synchronizer while a copy
may be in flight on the ring side. Without the hold-off, the core could see a
false match at once and rewrite HOLD while the ring was copying it.
Counting the first clk_ring edge after STG changes as edge 1, the ring copies
HOLD at edge 5 (two synchronizer stages, two pipeline stages behind the edge
detector, and the copy), or at edge 6 when the first stage resolves late. The
transfer in flight therefore ends within six ring periods of the change, 60 ns
at 100 MHz. STG changes at the third clk_core edge after rst_core_n falls at
the latest, where it takes its reset value. With the pin low for the minimum of
8 edges, the registers are held in reset at edges 3 to 10, the hold-off (67 ns
at 950.6 MHz) counts edges 11 to 74, and HOLD is loaded again at edge 75. That
is 72 core cycles after STG's last change, 75.7 ns at 1052 ps. Six ring
periods fit in that time from 79.2 MHz up, so clk_ring runs at 80 MHz or more,
where they take 75.0 ns. Six periods overstate the copy's time by nearly one
period, since the first stage resolves late only when STG changes at its edge.
A slower clk_core lengthens the hold-off. clk_ring must also run without stops,
because a ring clock that restarts at an arbitrary moment after a core reset
can put the pending copy on the load.


RTL freeze
==========

The RTL is frozen at commit fa887b8. At freeze the block has LANES = 14, a
die of 320.76 x 80.19 um, a core of 316.44 x 75.87 um and a starting
utilization of 52.2% (run full1). Later RTL changes need a reason from a
report, a review or a failing test, written in the commit.

Release 1.1 adds one term, clamp_seen_q, to the hand-over select of
ccp_solver, which then loads the default set also when a clamp acted. It is
built as a functional ECO on the routed layout of release 1.0.1. The RTL
keeps release 1.0.1's select behind the define HERMON_CCP_RELEASE_1_0_1. At
commit 7803d00, synthesis with the define gives release 1.0.1's netlist cell
for cell, and without it the RTL is release 1.1. From release 2.0 on, the
define gives release 2.0's pipeline with release 1.0.1's select, which the
testbenches use to compare the releases' function.


Floorplan
=========

The outline is a 4:1 rectangle with its long edges north and south, placed in
a slot between the reconstruction buffer to the north and chroma
reconstruction to the south. The sample stream enters on the north edge, the
predictions leave on the south edge, and the descriptors, ring, clocks, resets
and scan use the west edge.

Outline
-------

The six 256x64 macros take 6 x 16.72 x 42 = 4,213 um2 and the two 64x64 macros
2 x 8.36 x 28 = 468 um2, together 4,681 um2. About 5,000 scan flip-flops at
0.36 um2 each (SDFHx1) take 1,800 um2, and the standard cells are expected to
take 5,500 to 6,500 um2. At the starting utilization of 52%, cells and macros
together need 19,600 to 21,500 um2 of core. The core sits 2.16 um (eight rows)
inside the die on each side, and the die is 4:1, which gives a die of about
291 x 73 um at the low end of the cell estimate and 304 x 76 um at the high
end. The outline is computed from trial synthesis at 52% starting
utilization, with flip-flops counted at the size of their scan version, and is
about 290 x 72 um. Run trial14 computed a core of 316.44 x 75.87 um and a die of
320.76 x 80.19 um from the synthesized area.

Regions
-------

The regions follow the data flow from west to east.

===========  ========  ================================================  ==========================================
region       length    contents                                          reason
===========  ========  ================================================  ==========================================
control      15 um     descriptor FIFO, scheduler, ring, reset           beside the west pins
                       synchronizers
load         30 um     unpacker, under the 66 sample pins of the north   the stream enters here and fans out to six
                       edge                                              banks
template     142 um    six 256x64 macros along the north edge,           the builder and the filter read every luma
                       regressor builder, bank muxes and filter below    bank in rotation
                       them, the 22 prediction pins on the south edge
lanes        60 um     accumulator lanes in two rows                     the regressor broadcast stays short
solver       36 um     two 64x64 macros on the north edge, solver below  the matrix traffic stays local
===========  ========  ================================================  ==========================================

The control, load and template regions are fixed from the west core edge, and
the solver region sits at the east core edge. The lanes take the rest, about
60 um of a core about 286 um long.

Macro row
---------

The macros' pins are on their west edge, on M4. The six 256x64 macros stand in
three facing pairs, with the west macro of each pair mirrored (MY) and the east
one unrotated (R0), so the pins of a pair face each other across a 10 um
channel. A pair is 2 x 16.72 + 10 = 43.4 um wide, and with a 2 um halo on each
side it takes 47.4 um. The row takes 142 um. The macros are 42 um tall and
stand against the north core edge. In a core about 68 um high, that leaves
about 24 um of rows below their halo for the logic of the template region.

The two 64x64 macros face each other across a 15 um channel, which with halos
takes 2 x 8.36 + 15 + 4 = 35.7 um. The pair stands 21.6 um (four strap
pitches) west of the east core edge, so that the grid feeds it from both
sides. The channel holds the capture registers of
both macros and the hold buffers on their inputs, about 104 um2 of cells. Its
placeable area between the halos is 11 x 28 = 308 um2, which is about 34% full,
close to the block's average. A 10 um channel would have had 168 um2 and been
62% full.

Pins
----

The 66 sample pins spread over about 30 um of the north edge, about 0.45 um
apart. The 22 prediction pins sit on the south edge below the filter. The west
edge carries 75 pins on its 72 um. Every signal port that a cell reads, and every scan
input, has a BUFx2 of its own on the free sites nearest its pin, placed and
fixed before the global placement (flow/port_buffers.tcl), and the net from
pin to buffer is kept from every repair: the wire between pin and logic lies
inside the block behind that buffer, and an output's transition at the pin
is the buffer's own at the top's load (review rows R27 and R28). The floorplan
check holds each such buffer within 10 um of its pin, as placed and as
routed, and the clock ports' first tree cells within 10 um on the routed
layout. The 26 descriptor inputs that no cell reads get no buffer. The coefficients move from the solver to the
filter once a block, through registers at both ends. The long east-west
distance between them is not timing-critical.


Power grid and metal stack
==========================

The product drops M8 and M9. Signal routing and the grid share M1 to M7. A
script builds a copy of the ASAP7 platform under build/ with V7, M8, V8, M9,
V9 and Pad removed, together with every via, via rule, track, RC setting and
KLayout layer or connection that names one of them. The flow and the sign-off
read that copy, and the kit's rule decks still apply since only layers are
removed. The layer check (scripts/check_layers.py) reads the routed GDS and
DEF and fails on any shape on V7 or above.

The grid has M1 and M2 rails along the cell rows, M5 strap pairs (0.216 um)
north to south, M6 strap pairs (0.288 um) east to west and M7 strap pairs
(0.544 um, the widest that the kit allows on M7) north to south, each every
5.4 um, with the supply pins on M7. The macros connect to the M5 straps
through their M4 supply pins. Over the 64x64 macros, M5 pairs stand every
1.08 um, since each draws about 4.7 mW through M4 rails 8.4 um long that the
core's pairs cross only once or twice. The M7 straps may block at most 25% of the M7
tracks. A pair blocks about 21 of the 84 tracks in each 5.4 um pitch, and the
floorplan check counts 1,170 of 5,012 tracks (23.3%). M6 keeps 87% of its
tracks for the east-west buses.

The pitch follows from the drop. The kit's layers are thin (M7 0.40 ohm a
square, M5 0.46, vias 8 to 17 ohm a cut), and the eight macros draw about
45 mW of the block's 61 mW in the sign-off's power figure, which adds the
requirements' estimates to the macros' Liberty power. With pairs every
10.8 um and 0.12 um M5 straps, run flow dropped 10.4%, worst under and
beside the macros along the north edge. Halving the pitch brought the worst
drop of a grid-only model to 0.62 of its old value, and run full1 measured
3.70% on VSS and 3.59% on VDD, only at the pins of the east register file,
which then stood against the east core edge. With the grid rebuilt on run
full1's layout, the denser M5 pairs over the register files alone took that
drop to 17.8 mV on VSS, and with the pair also moved 21.6 um west to
15.8 mV on VSS and 14.2 mV on VDD.

The block is fed at the north and south ends of its M7 straps, where the
neighbours' grid continues them. Static IR drop is held to 3% of the supply on
each rail, which is 18.9 mV at the slow corner's 0.63 V. The analysis takes
3 mW for each 256x64 macro and 1.5 mW for each 64x64 macro, 21 mW in all, and
the standard cells' power from the activity of the sustained workload run. The
macro powers are estimates given by the requirements. The register file's
Liberty gives about 4.6 mW at 850 MHz, but the IR figure rests on the
requirements' estimate.


Timing budgets
==============

The clk_core period is 1052 ps, and 1017 ps remain after the 35 ps setup
uncertainty. Each port is registered at the boundary, and its budget is what
the external delay leaves for one wire and one register. The external delays
are the specification's for the 850 MHz grade, since the neighbours' logic
does not get faster with the block.

=========================  ================  =====================================
path                       external delay    left for the block
=========================  ================  =====================================
sample inputs              470 ps            547 ps to the capture register
descriptor inputs          640 ps            377 ps to the capture register
pred_ready                 530 ps            487 ps to the output FIFO's port
                                             register and read count
prediction outputs         530 ps            487 ps from the launching register
handshake flags            470, 640, 530 ps  547, 377 and 487 ps from the flag
                                             register or the reset copy beside it
macro read                 218 ps + 10%      about 780 ps of wire, setup and derate
                                             to the capture register
ring ports                 4 ns of 10 ns     about 6 ns
scan ports, shift mode     4 ns of 10 ns     about 6 ns
scan_en, shift mode        4 ns of 10 ns     about 6 ns to every scan flip-flop,
                           from each clock   clock gate and memory enable
=========================  ================  =====================================

The macro read is taken as 240 ps, 10% above its typical-only value. The
capture register beside the pins has about 700 ps left for wire once its setup
time and the 5% derate are taken. Crossings between the clocks and the reset
inputs are held to a maximum delay of one core period, 1052 ps (the
specification's limit of 1176 ps is a ceiling). Hold is checked at the fast
corner as well, with 8 ps of uncertainty. LVT cells are unrestricted, and SLVT
cells make up at most 28% of the cells.

The flow repairs setup and hold at both corners after the clock tree, with
the port budgets counted from the built tree. A timing ECO on the routed
database then extracts the parasitics for each corner, adds hold buffers with
10 ps of margin (and repairs setup where it fails), and routes the design
again. In run full1 the routed design had +44.4 ps of setup and +0.3 ps of
hold before the ECO and +46.6 ps and +6.6 ps after it, and sign-off measured
+55.5 ps and +6.1 ps. The ECO also splits slow clock nets (see Clock trees),
times the nets that it makes with the placement estimate, and repairs
data-pin slew to 224 ps, 30% under the limit, since its re-route moved the
far pins of the heaviest nets by up to 38% (runs full7 and full8). In run
full9, the release run, sign-off measured +10.0 ps of setup at SS, +3.2 ps
of hold at FF and 231.5 ps of data-pin slew at SS.

The pipelines are cut to fit the period. The lane multiplier and its adder
take one stage each, and the regressor broadcast to the lanes has a register
stage of its own. The solver's multiplier takes two stages, its subtract one,
its shift one and its saturation one, and its seed and conversion stages take
two each. The filter takes four stages, and the clip is done on the way into
its output FIFO.


Scan
====

The design has full scan with 16 chains, from scan_in[15:0] to scan_out[15:0].
Chains 0 to 14 are on clk_core and chain 15 is on clk_ring. Each chain has one
clock. A chain holds at most 500 flip-flops and shifts at 100 MHz. The kit's
scan flip-flop has only a QN output, so each flip-flop inverts the bit that it
passes on, and a pattern leaves a chain inverted when the number of flip-flops
behind it is odd. The four reset synchronizer flip-flops, two on each clock,
are outside the chains, and the internal resets therefore
follow their pins during shift. The flow stitches the chains, and scan_out is
tied to 0 in the RTL.

The flow swaps the flip-flops for SDFHx1 after the floorplan and stitches the
chains after global placement. A chain takes the flip-flops of one clock
branch (a stage clock gate, or the free-running tree) after another, each
branch cut into slices from west to east and each slice ordered as a loop that
starts and ends at its west side. The 15 clk_core chains then cross between
branches at 4 links in all, the only scan-input paths whose hold depends on
the skew between branches. A chain never ends on a crossing receiver, such as
a synchronizer's first stage.


Spare cells
===========

From release 2.0 the layout carries spare cells for later metal-only
changes, inserted by flow/spares.tcl before global placement. About 1% of
the cells stand in islands found from the core rows, the macros and the taps,
so that every row site lies within 40 um of an island centre along the
routing grid. An island holds scan flip-flops (SDFHx1) and INV, BUF, NAND2,
NOR2, AOI21, OAI21 and AO22 gates, since the kit has no MUX2 cell; AO22 with a
spare inverter on one input pair serves as a two-input multiplexer. The
gates' inputs and the flip-flops' D are tied low through tie cells of the
island, and their outputs are open. The gates, tie cells and tie nets are
fixed and marked dont_touch. The flip-flops are fixed but not dont_touch,
since the tree and the stitch must connect their CLK, SE, SI and QN.

The spare flip-flops are the only registers with no function in the RTL.
They sit on clk_core's free-running tree from the start and are stitched into
the core's chains, so they count in the chains' lengths. Sign-off's register
comparisons (rtl and equiv) hold scan_en at 0, where a spare flip-flop's
output reaches only the next flip-flop's scan input, so nothing that they
compare depends on a spare. The structure check judges constant outputs and
unread inputs only at ports, and LVS traces metal to pins, so tied inputs and
open outputs need no entry in either. A later metal-only change names the
spares under the frozen check's exceptions (spare*). scripts/spare_list.tcl
writes the list of every spare cell with its master and place, and a map of
the islands. Release 2.0's layout (run full20c) has 554 spare cells in 16
islands, 98 of them scan flip-flops; doc/spares_release20.csv lists them, and
Hermon-CCP integration notes, Changes in release 2.0, has the map.


Changes by release
==================

Release 1.0 is the first release. Release 1.0.1 keeps its layout and its
function and changes only the hand-off views (the timing models and the
abstract).

Release 1.1 changes the function for a saturated block, which now predicts
from the default set for both components, as a block with a failed pivot
does. It still counts as a coefficient saturation and not as a solver
fallback. The ports, the ring register map, the latencies, the handshakes and
every status counter keep their meaning, and a block whose clamps do not act
predicts as before.

A clamped set is no fit of the template. The other taps and the bias were
solved against the clamped tap's full value, and once that tap is cut to its
limit nothing balances the part that was cut off. The prediction is then off
by that part times the luma and can run to a clip limit. The saturating block
of the edges test case is built that way. Its chroma follows the centre tap
alone, with a slope of 127.75 chroma code values per code value of downsampled
luma, which takes the values 60, 64 and 68. The centre tap solves to 124.12
(127097 in Q10) at lambda 0 and to 43.40 (44437) at the reset lambda, against
a clamp at 32767, just under 32. With the clamped set, the unclipped Cb
prediction of that block lies between -320 and -45 at the reset lambda and
near -5,400 at lambda 0, so every Cb prediction is 0 and every Cr prediction
1023. The default set predicts 512.

The table lists every block of the test cases whose prediction differs
between the releases. For each release it gives the mean absolute error of
the prediction against the block's own chroma over the block's W x H
positions, in 10-bit code values. The block's own chroma is what the vector
generator synthesizes for the block region, and the stream does not carry
it.

===========  =====  =====  ==========  ========  ========  ========  ======  ======
case         block  size   neighbours  lambda    Cb 1.0.1  Cr 1.0.1  Cb 1.1  Cr 1.1
===========  =====  =====  ==========  ========  ========  ========  ======  ======
edges        2      16x16  both        0x001000  512.00    512.00    347.32  347.64
edges_l0     2      16x16  both        0x000000  512.00    512.00    347.32  347.64
all changed  2                                   512.00    512.00    347.32  347.64
===========  =====  =====  ==========  ========  ========  ========  ======  ======

Only one block content saturates in the test cases. It is block 2 of the
edges case, and the edges_l0 case repeats it at lambda 0. No other block is
counted as saturated, and the other 104 of the 106 blocks predict the same in
both releases. The default set is closer on this block, whose chroma takes
only three values (near 0, 512 and 1023), but the table rests on that one
constructed block and says nothing about ordinary content. You can repeat it
with ``python3 model/measure_saturation.py``, which made it on the test
vectors of commit 80f8e22. Their descriptors, beats and lambdas are those of
release 1.1.

The test vectors of release 1.1 are in tests/cases. The predictions,
coefficients and flags of release 1.0.1 are in tests/cases/release_1_0_1, and
the testbenches read them when they are built with HERMON_CCP_RELEASE_1_0_1
defined.

Release 2.0
-----------

Release 2.0 has the function, the ports and every handshake of release 1.1,
with clk_core at 1.052 ns (950.6 MHz). Release 1.1's routed layout, timed at
that period at the slow corner with extracted wires, propagated clocks, 5% OCV
and 35 ps of uncertainty, failed 376 endpoints in nine groups of paths, T1 to
T9. The RTL changes below each answer one group. The slack in the table is
the trial's worst in the group.

=====  ==============================================  ==============================================  =====================================
group  path in release 1.1                             change                                          latency
=====  ==============================================  ==============================================  =====================================
T1     result register to the coefficient sets,        the program rounds each solution in the         14 more instructions, and the
       through the rounding add, clamp, coefficient    datapath, and a conversion stage holds the      hand-over one cycle later
       multiplexer and hand-over select (-113.3 ps)    rounded value for a cycle before the clamp
                                                       and select; finish moves with the clamp flag
T2     pred_ready to the block counter (-94.2 ps)      S4 reports a finished block from a register     S4's next block and blocks_done one
                                                                                                       cycle later
T3     reset synchronizer's second stage to            the second stage drives the flags' AND gates    none
       desc_ready, sample_ready and pred_valid         ahead of the fan-out tree, placed beside them
       (-63.4 ps)                                      (in the flow; the RTL is release 1.1's)
T4     result register to the pivot mantissa           the leading-zero count, now a tree, is          mantissa 6 to 8, seed estimate 7 to 9
       (-61.7 ps)                                      registered before the normalizing shift
T5     set bit to the filter's third stage             14 copies of the set bit, one for each tap      none
       (-59.3 ps)
T6     result shift to the result register             shift and overflow check in one stage,          results one cycle later
       (-42.1 ps)                                      saturation in the next
T7     filter's third stage to the output FIFO         a fourth filter stage holds the rounded sums,   S4 fill one cycle longer
       (-22.5 ps)                                      and the clip moves to the FIFO's input
T8     pred_ready to the output FIFO (-19.8 ps)        FIFO next states formed from registers, so      none at the port
                                                       pred_ready selects only the port register's
                                                       load and the read count
T9     result register to the multiplier through       no forward into the multiplier: the saturate    forward distance 4 to 5, with T6
       the forward path (-15.0 ps)                     stage loads the operand registers, and
                                                       operand b is recoded as it is loaded
=====  ==============================================  ==============================================  =====================================

The solver program was scheduled again for the new distances (see Solver).
P rises from 304 to 358 cycles, against the limit of 720. The block interval
stays at 745 cycles for 16x16 blocks, since S2 sets it. In the filter's unit
bench a 16x16 block takes 280 cycles from start to its last transfer, one
more than in release 1.1. The top-level testbench and its vectors pass
unchanged and report solver_cycles 358 and block_cycles 745.

The changes add 181 flip-flops on clk_core, from 6,755 to 6,936 in the flow's
synthesis, which leaves room for the spare flip-flops within the 7,500 that
the 15 chains of clk_core can hold. The solver's unit bench runs a block in
which only the last converted coefficient clamps, built by
model/solver_clamp_case.py, on the RTL of both releases. A stage that delayed
the clamp flag and not finish would hand that block its clamped set.

Two changes followed the RTL freeze, each for a check that run full20a
failed. The reset synchronizer returned to release 1.1's form, one second
stage that drives the three flags' gates ahead of its fan-out tree, since
sign-off's crossings check refused the copies of T3 (see Resets). The
template walk's and the readers' counters in S2, which the start of a block
cleared, now reset as well: in run full20a's netlist synthesis built one
counter's clear from two gates that both read its old value, and the
project's four-state simulation kept that value unknown until pred_valid
was unknown too. Neither change moves a latency.

Release 2.1
-----------

Release 2.1 has release 2.0's RTL, function, ports, handshakes and latencies
unchanged; it is a new layout at the same period. clk_core's tree is the one
described in Clock trees, built so that the models' clk_core insertion lies
within 25 ps of release 1.1's at SS, TT and FF, and the hold repairs take the
kit's delay cells. Nothing of the function changes: the top-level testbench
and its vectors pass unchanged on the RTL and the routed netlist.


Release 2.2
-----------

Release 2.2 has release 2.1's RTL, function, ports, handshakes and latencies
unchanged; it is a new layout at the same period, in the same slot, with the
same outline, pins, pin order, abstract and spare list. Every signal port's
buffer stands beside its pin (Pins), and clk_core's trunk has one feed stage
fewer, the first two of its three feed stages SLVT, so that the models'
clk_core insertion lies within 15 ps of release 1.1's at SS, TT and FF on
both edges (Clock trees). The hand-off models take each output's arrival and
transition over its load from the block's own timing, and ``make views``
fails when the views' top-level session finds a model more than 2 ps
optimistic against the flat block at any port. Nothing of the function
changes: the top-level testbench and its vectors pass unchanged on the RTL
and the routed netlist.
