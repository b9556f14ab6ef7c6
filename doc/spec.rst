=============================================
jewelry-attn dilated sparse attention cluster
=============================================

1 Design
========

The cluster computes one attention head for one query at a time. Four
identical segment partitions (attn_segment, instances u_seg0 to u_seg3) each
score the query against their own 128-key tile with an online softmax and
return a partial result. The top (attn_cluster) merges the four partial
results by log-sum-exp and emits the 64-dimension output in BF16. The design
is built on ASAP7 with a core clock of 1.125 GHz (888.9 ps), an asynchronous
APB clock of 100 MHz and a scan shift clock of 100 MHz.

Each partition gathers LANES keys per cycle (LANES is 2 to 4, a parameter of
attn_segment). A query against a full tile takes 8 x ceil(128 / LANES)
cycles (1,024 / LANES at LANES 2 and 4).
Ports, stream formats and registers are given in the interface document
(jewelry-attn cluster interface). This document gives the function, the
arithmetic, the pipeline and the physical plan.

2 Walk
======

Each partition stores 128 keys and 128 values of 64 FP8 E4M3 elements. The
host chooses which sequence positions go into each tile. For a dilated
segment of rate r the tile holds every r-th key of a segment of 128r keys.

The walk is set by four per-partition fields: start, stride, dilation and
limit. Group g holds the keys

   k(g, j) = start + g x dilation + j x stride,  j = 0 to LANES-1

and groups run while start + g x dilation < limit. A lane whose key is at or
beyond limit is masked: its score takes no part in the maximum and its weight
is zero. Each group takes eight cycles, one 64-bit word per lane per cycle.
Keys visited twice count twice, so the longest walk (dilation 1, limit 128)
has 128 groups and 512 key visits. The full tile is start 0, stride 1,
dilation LANES and limit 128, which gives 128 / LANES groups.

3 Skewed bank layout
====================

Each partition has four key banks and four value banks. Key k lies in row
group q = floor(k / 4), in rows 8q to 8q+7 (row 8q+w holds word w) of bank

   bank(k) = (k + rot(q)) mod 4

where s is the number of trailing zeros of the stride and

   ============ ====================================
   s            rot(q)
   ============ ====================================
   0            0
   1            q mod 2
   2 or more    floor(q / 2^(s-2)) mod 4
   ============ ====================================

The rule for s of 2 or more is Equation 3 of "An Access-Pattern-Aware On-Chip
Vector Memory System with Automatic Loading for SIMD Architectures" (Section
V.A). That equation conflicts for s = 1, so the s = 1 rule is this design's
own. With this rotation the LANES keys of one group lie in different banks
for every stride from 1 to 127, every start and LANES of 2, 3 and 4. The
reference model checks this exhaustively.

Values use the same layout and addresses as keys. The tile loader applies the
rotation when it writes a row: word j of a fill beat (key 4q+j) goes to bank
(j + rot(q)) mod 4. The rotation is that of the s recorded at the tile's first
beat. A walk whose stride has another s is refused.

4 Number formats and arithmetic
===============================

Every step below is exact integer arithmetic. The reference model implements
these rules bit for bit, and the RTL matches it. ">>" is an arithmetic shift
to the right (rounding toward minus infinity) unless stated otherwise.

4.1 FP8 E4M3 elements
---------------------

An element has sign S, exponent field E (4 bits) and mantissa field F (3
bits). The codes with E = 15 and F = 7 (NaN) are read as zero and decode to
e = 1 and m = 0. Every other code is decoded into

   e = max(E, 1),   m = F + 8 if E > 0 else F,   value = (-1)^S x m x 2^(e-10)

so e is 1 to 15 and m is 0 to 15.

4.2 Dot product and score
-------------------------

The product of query element (Sq, eq, mq) and key element (Sk, ek, mk) is
aligned to a fixed point with its least significant bit at 2^-8:

   p = (-1)^(Sq xor Sk) x floor(mq x mk x 2^(eq+ek-2) / 2^10)

The magnitude is truncated before the sign is applied. ``|p|`` is below 2^26.
The dot product is the sum of the 64 products, a signed 33-bit value d with
its least significant bit at 2^-8.

The score is a 16-bit signed fixed-point number in the log2 domain with eight
fraction bits (Q8.8):

   score = sat16((d x scale) >> 16)

where scale is the SCALE register (unsigned Q0.16, reset 11,819, which is
log2(e)/8 rounded) and sat16 clamps to -32,768 to 32,767.

4.3 Running maximum and weights
-------------------------------

At the start of a walk the running maximum r is -32,768 and the sum is 0. For
each group g with at least one unmasked lane:

   r      = max(r, score of each unmasked lane)
   M      = (r + 255) >> 8             (ceiling of r / 256, -128 to 128)
   dM     = M - M_prev                 (0 for the first group)
   w_j    = exp2w(256 x M - score_j)   (0 for a masked lane)
   sum    = (sum >> min(dM, 31)) + w_0 + ... + w_(LANES-1)

where M_prev is M after the previous group. dM is never negative, and sum is
an unsigned 25-bit value with its least significant bit at 2^-15.

The weight function takes x >= 0 (Q8.8) and returns a 16-bit unsigned weight
(Q1.15, at most 32,768 for 1.0):

   i = x >> 8,  f = x mod 256,  a = f >> 4,  b = f mod 16
   T[n] = round(32768 x 2^(-n/16)),  n = 0 to 16
   t = T[a] - (((T[a] - T[a+1]) x b) >> 4)
   exp2w(x) = t >> i  if i < 16, else 0

Round is to the nearest integer, halves up. T[0] is 32,768 and T[16] is
16,384.

4.4 Value accumulator
---------------------

The accumulator holds eight blocks of eight dimensions. Block b covers
dimensions 8b to 8b+7, the word b of a value. Each dimension has a 24-bit
signed mantissa, and each block has an exponent taken from the tile: x_b is
the largest e (section 4.1) of any value element in block b of the tile's 128
values (a NaN code counts as e = 1). The partition computes x_b while the
tile loader writes the values, and clears it at the tile's first beat.

A dimension of block b stands for mantissa x 2^(x_b - 20). For group g the
term of lane j on dimension n of block b is

   t = (-1)^S x floor(w_j x m x 2^(e - x_b - 5))

with (S, e, m) the decoded value element of the lane's key on dimension n.
The magnitude is truncated before the sign is applied. The block is updated
when group g writes it:

   acc_n = (first ? 0 : acc_n >> min(dM_g, 31)) + t_0 + ... + t_(LANES-1)

where first is true for the first group of the walk and dM_g is the dM of
group g. The shift and the terms use the weights and dM of the same group,
which travel with the value addresses. ``|t|`` is below 2^14, so 512 key visits
fit the 24-bit mantissa.

4.5 Partition result
--------------------

When the last block of the last group is written, the partition loads its
result register: empty (no unmasked lane in the whole walk), M, sum, the 64
accumulator mantissas and the eight block exponents. A refused walk is
treated as empty.

4.6 Merge
---------

Let P be the set of active partitions whose result is not empty. If P is
empty the output is 64 zeros. Otherwise:

   M_g   = max of M_p over P
   s_p   = M_g - M_p
   L     = sum over P of (sum_p >> min(s_p, 31))

L is at least 2^14, since the partition with M_p = M_g has a weight above
one half. The reciprocal is taken on L normalized to 25 bits:

   h     = bit length of L    (15 to 27)
   Ln    = L x 2^(25-h)       if h <= 25, else L >> (h-25)
   R     = floor(2^49 / Ln)   (2^24 <= R <= 2^25)

For each dimension n of block b:

   c_p   = x_(p,b) - s_p                 (block exponent of partition p)
   c     = max of c_p over P
   N     = sum over P of (acc_(p,n) >> min(c - c_p, 31))
   out_n = BF16(N x R x 2^(c - 29 - h))

N is a signed 26-bit value. The real value of out_n is N x 2^(c-5) / L. The exact product N x R is converted to BF16 by
rounding to the nearest value with 8 significant bits, ties to even. A result
of zero gives +0. A magnitude below 2^-126 after rounding gives a zero of the
same sign, and none above the BF16 range can occur.

4.7 Error bound
---------------

Let a = SCALE / 2^16 and e0 = (2^(a/2 + 2^-8) - 1) / 2 + 0.00025, which is
0.034 at the reset scale. While no score saturates, every output dimension n
of block b meets

   \|out_n - ref_n\| <= 0.004 \|ref_n\| + 1.01 e0 V_n + (K + 2)(3.25 V_n + 2.01 x 2^(X_b-5)) / L

against float64 attention with weights 2^(a x q.k) over the same key visits.
V_n is the largest ``|v_n|`` among the visited values, K the number of unmasked
key visits of the merged partitions, L the merged sum of section 4.6 and X_b
the largest x_b of the merged partitions. The e0 term comes from truncated
products and the score floor, and the 1/L terms from bits lost at each visit
and shift. Note that one large element sets its block's exponent for the whole
tile, so small values elsewhere in that block keep fewer bits.

The reference model's tests check this bound on random and small-magnitude
vectors.

5 Partition pipeline
====================

The pipeline is listed below by stage. A key index reaches the lane input
register in six cycles.

.. table:: Partition pipeline

   ========== ===================================================================
   Stage      Work
   ========== ===================================================================
   G1         Key indices of the group and the word index registered
   G2         Bank and row of each lane computed and registered
   G3         Per-bank steering of lane rows onto the macro pins, sampled by the
              macro's input register
   G4         Macro read data registered beside the macro
   G5         Bank-to-lane reorder of 64-bit words, registered
   G6         Lane input register
   L1 to L4   Eight products, adder tree, accumulation over eight words,
              multiplication by the scale into the saturated score
   S1         Running maximum, one-cycle compare and select
   S2 to S4   M, exp2 weights, running sum
   V          Value walk on the same addresses, products of weight and value,
              block update
   ========== ===================================================================

The value walk issues the same bank addresses to the value banks a fixed
number of cycles after the key walk, once the group's weights exist. Each
group's weights, its dM, its first flag and its mask travel with the value
addresses. Only eight shifters exist, one for each dimension of the block
being written. The query is double-buffered in the partition: the top writes
the next query while the current walk runs.

The partition signals the end of its key walk, so the top can start the next
query at once. The last group of a walk is issued only after the merge has
taken the previous result, so the single result register is never
overwritten.

The latencies of the partition as built are listed below, at LANES = 2.

.. table:: Partition latencies

   ====================================================== ==================
   Interval                                               Cycles
   ====================================================== ==================
   Key index registered (G1) to lane input register (G6)  5
   Key walk of a full tile                                512
   walk_start to walk_start, back-to-back full tiles      517
   walk_start to result_valid, full tile                  544
   Value addresses after the key addresses (G2)           2 x LANES + 20
   result_block to result_data                            2
   ====================================================== ==================

walk_idle falls two cycles after walk_start, so walk_start is never pulsed
in the cycle after another.

6 Top
=====

6.1 Units
---------

The top contains the reset synchronizers, the root clock gates, the APB
register file (pclk domain), the segment scheduler, the tile loader, the
query buffer (two macros), the log-sum-exp merge, the output buffer (two
macros) and the MBIST controller.

6.2 Scheduler
-------------

The scheduler owns job control, the active mask, the query broadcast, result
collection and every root clock-gate enable. It starts a query on all active
partitions in the same cycle under the rule of the interface document
(section 6.1). It refuses the walk of a partition whose tile is invalid or
whose stride factor differs from the tile's, and that partition's slot is
then empty with the error flag.

6.3 Tile loader
---------------

The loader takes fill beats, checks the tile framing, applies the rotation
and writes one row of one partition's four key or value banks per cycle. It
records the stride factor s at the tile's first beat and sets the tile valid
at a correct fill_last.

6.4 Query and output buffers
----------------------------

The query buffer holds 64 queries of 512 bits in two macros, 128 bits per
row pair, four rows per query. The output buffer holds 32 results of 1,024
bits in two macros, eight rows per result.

6.5 Merge
---------

The merge reads the four results, computes M_g, L and the reciprocal, then
one dimension per cycle, and writes the BF16 result into the output buffer.
It finishes well within one tile time.

7 Clocks and resets
===================

Configuration written over APB goes to holding registers and is committed to
the core domain by a four-phase request and acknowledge, with the data held
static until the acknowledge. Status returns through two-stage synchronizers,
and each kind of error event by a four-phase request and acknowledge that a
core reset leaves standing. Each reset is asynchronous on
assertion and synchronized on release in its own domain. Datapath flops have
no reset, and control flops use a synchronous reset, so that they map to scan
flops.

The synchronized core reset forces every clock-gate enable open and lasts 16
cycles after its release is synchronized, which clears the deepest control
pipeline.

8 Clock gating
==============

Each partition has an integrated clock gate at its clock root. Its enable
comes from a flop inside the partition on the ungated branch, loaded from the
scheduler one cycle ahead. The top gates the loader, the query buffer, the
merge, the output buffer and MBIST at their branch roots. In idle only the
scheduler's always-on part, the synchronizers, the stream port registers and
the enable flops see the core clock. Register groups inside every unit are
gated by their load enables. At least 95% of all flops sit behind a gate.
Every gate has its test enable tied to scan_en.

A stream's port register is on the always-on clock. Its ready output is the
inverse of its full flag, so a beat that arrives while the unit behind it is
stopped is held until the scheduler opens that unit's gate.

9 Test
======

Scan uses mux-D flops (SDFH), whose chains invert. Chains stay within one
clock domain, partition chains pass through partition scan ports, and no
chain ends on a synchronizer's first stage. scan_mode bypasses the reset
synchronizers.

The MBIST controller runs March C- over all 36 macros: up (w0), up (r0, w1),
up (r1, w0), down (r0, w1), down (r1, w0), up (r0). Partition macros are
reached through each partition's BIST port, where per-bank comparators keep
sticky fail flags. MBIST starts only when the cluster is idle. Its end marks
every tile invalid.

10 Partition interface
======================

The partition ports are listed below. Every input and output is registered
inside the partition, so each side of a partition port has about half a
period.

.. table:: attn_segment ports

   ================ ===== ====== =================================================
   Port             Dir   Width  Description
   ================ ===== ====== =================================================
   clk              in    1      Core clock, before the partition's root gate
   rst_n            in    1      Synchronous reset, active low
   scan_en          in    1      Scan shift enable and gate test enable
   scan_in          in    4      Scan chain inputs
   scan_out         out   4      Scan chain outputs
   clock_on         in    1      Root gate enable, one cycle ahead
   cfg_start        in    7      Walk start
   cfg_stride       in    7      Walk stride
   cfg_dilation     in    7      Walk dilation
   cfg_limit        in    8      Walk limit
   cfg_scale        in    16     Score scale
   query_write      in    1      Write one word of the spare query buffer
   query_word       in    2      Word index, 128 bits each
   query_data       in    128    Query word
   walk_start       in    1      Start a walk on the spare query buffer
   walk_idle        out   1      No key walk running
   busy             out   1      A pipeline stage holds data
   result_valid     out   1      The result register holds an unread result
   result_empty     out   1      The result is empty
   result_max       out   9      M of the result
   result_sum       out   25     sum of the result
   result_block     in    3      Block to read
   result_data      out   192    Mantissas of that block, dimension i at 24i
   result_exponent  out   4      Exponent of that block
   result_taken     in    1      The merge has read the result
   tile_write       in    1      Write one row of four banks
   tile_first       in    1      First beat of a tile, clears the block exponents
   tile_value       in    1      0 for key banks, 1 for value banks
   tile_row         in    8      Row 8q+w
   tile_data        in    256    Bank b data in bits 64b+63 to 64b, rotated
   bist_enable      in    1      BIST owns the banks
   bist_write       in    1      Write the background to all eight banks
   bist_row         in    8      Row
   bist_data        in    1      Background bit, written to all 64 bits
   bist_compare     in    1      Compare the read data with the background
   bist_clear       in    1      Clear the fail flags
   bist_fail        out   8      Sticky fail flag of each bank
   ================ ===== ====== =================================================

result_data and result_exponent follow result_block with a latency of two
cycles. query_data word v holds dimensions 16v to 16v+15. The rules below
hold for the partition's inputs.

.. table:: attn_segment input rules

   ================== ============================================================
   Input              Rule
   ================== ============================================================
   cfg_start to       Sampled in the cycle of walk_start
   cfg_scale
   query_write        Words for the next walk may be written from the cycle after
                      walk_start
   tile_write         Rows only while every started walk has its result
   result_taken       A one-cycle pulse after the last result block is read
   bist_compare,      Given with the bist_row of the read
   bist_data
   clock_on           Rises one cycle before any strobe, and falls only while busy
                      is low, walk_idle high and result_valid low
   ================== ============================================================

11 Verification
===============

The reference model implements sections 2 to 4 bit for bit and generates the
testbench's vectors.
