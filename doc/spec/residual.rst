.. ==============================================================
.. residual.rst   Requantizer and intra predictor
.. ==============================================================

Requantizer and intra predictor
===============================

1 Design
--------

``xcd_requant`` takes the converted rows of a macroblock (48 ``cvrow_t``
rows with ``mbinfo_t``), quantizes them with the H.264 forward quantizer,
writes the levels of the macroblock into one of four level SRAMs
(``u_level0`` to ``u_level3``) and sends one ``mbres_t`` record to the
binarizer. ``xcd_intra_pred``, instantiated inside it, handles every DC
coefficient. It forms the luma DC and the chroma DC after the 2x2 Hadamard
transform for all macroblocks and has them quantized on a shared lane. For
intra macroblocks it subtracts the Intra_8x8 DC and chroma DC predictions
in the transform domain and rebuilds the edge pixels that the next blocks
predict from.

Three quantizer lanes take columns 0 to 2, 3 to 5 and 6 to 7 of a row in
three consecutive cycles, so a row is accepted every third cycle. Each lane
has the five stages listed in the following table, and a level leaves it
five cycles after its column enters.

=====  ==============================================================
Stage  Work
=====  ==============================================================
1      Magnitude and saturation, with the class factor beside it
2      Fifteen partial products and the rounding offset, reduced to
       two rows by carry-save adders
3      Carry-propagate sum
4      Shift by Q + QP/6 (section 3) and saturation
5      Sign, and the level's cost for the block budget (section 8.3)
=====  ==============================================================

A cost stage, a judge stage and a level stage follow the lanes and apply
the block budget (section 8.5).

The rounding offset and the shift are not carried through the lane. They
are selected at stages 2 and 4 from the block type of the value in that
stage, which is exact because a new macroblock's QP and type reach those
registers only after the last row of the previous macroblock has passed.
Lane 2 has no column in the third cycle of a row, and the DC values of the
intra predictor are quantized in that slot or whenever no row is in
progress. This lane saturates its magnitude at 2^18 - 1 for DC values and
at 2^17 - 1 for AC values.

Levels land in a buffer of three banks of 21 entries, and the writer drains
it in canonical order, three levels a word, one word a cycle. A luma level
at scan position k goes to bank k % 3, and a chroma AC level with index j =
15 b + s - 1 (4x4 block b, scan position s) to bank j % 3, so the three
levels of a word always come from three different banks and every bank
needs one 21:1 read. Within a bank, a luma position and a chroma position
share an entry, so that 50 of the 63 entries take their level from one
fixed lane and 13 from one of two. The pairs are chosen at elaboration:
each luma position, in scan order, takes the free chroma position of its
bank with the lowest row, from the same lane where one is left. A row is
admitted when every entry that it writes is free. That check sees only
levels that have left the lanes, so rows that may be in the lanes together
never share an entry: luma rows 6 and 7 with chroma rows 0 and 1 (block 3
followed by Cb) and chroma rows 6 and 7 with luma rows 0 and 1 (Cr followed
by block 0). The entries of the next word are computed a word ahead and
registered, so the bank reads start from flip-flops. The seven words that
hold DC levels (0, 21, 42, 64, 85, 86, 87) are held back and written last,
once the last Cr DC level of the macroblock is known. Their AC levels are
kept in hold registers, which are loaded from the registered word a cycle
after it is formed. The luma DC (k = 0) never enters the buffer, which
keeps the two levels of a word that straddles two luma blocks in different
banks.

The submodules are listed below.

========================  ==================================================
Module                    Function
========================  ==================================================
``xcd_requant``           Table reads, lanes, level buffer, writer, slots
``xcd_requant_lane``      One forward quantizer lane
``xcd_intra_pred``        Intra prediction, DC chain, edges, above row
``xcd_intra_idct8``       Eight-point inverse transform (four-point in the
                          even half), first stage registered
========================  ==================================================

2 QP and the quantizer table
----------------------------

The QP of a macroblock is the base QP of its ``quantiser_scale_code`` and
the picture's ``q_scale_type``, plus ``cfg.qp_offset``, clipped to 0..51.
The requantizer's ``cfg`` is the copy taken when the picture was accepted
(Core control and NAL packer, section 2), so the offset holds for a whole
picture.
The base QP is the H.264 QP whose step equals the MPEG-2 quantiser_scale
q (2 x code for the linear scale, the non-linear table otherwise), so that
the two quantizers have the same step in orthonormal DCT units:

   QPbase = round(6 log2(1.6 q)), clipped to 0..51, code 0 read as code 1

QPc is taken from the table with ``chroma_qp_index_offset = 0``, which the
PPS must carry. ``tbl_qmat_out`` holds 256 words of 32 bits, read through
``qout_en``, ``qout_addr`` and ``qout_rdata``. Its layout is given in the
following table. Unused words are zero. ``qmat_out_image()`` in the model
package generates the image.

============  =========================  ====================================
Address       Index                      Contents
============  =========================  ====================================
0 to 63       32 q_scale_type + code     [5:0] base QP
64 to 99      64 + 6 (QP % 6) + class    [14:0] MF8, [21:16] normAdjust8x8
100 to 117    100 + 3 (QPc % 6) + class  [13:0] MF4, [20:16] normAdjust4x4
128 to 179    128 + QP                   [5:0] QPc
============  =========================  ====================================

The 8x8 position classes are 0 (row and column multiples of 4), 1 (both
odd), 2 (both 2 mod 4), 3 (one a multiple of 4, the other odd), 4 (one a
multiple of 4, the other 2 mod 4) and 5 (the rest). The 4x4 classes are
0 (both even), 1 (both odd) and 2 (the rest). Eleven reads load the
factors of a macroblock, and rows start 12 cycles after the first read.
The reads are skipped when ``q_scale_type``, the code and ``cfg.qp_offset``
are those of the previous macroblock, except for the first macroblock of a
picture, so that a table written between pictures takes effect.

3 Quantization
--------------

The input coefficients are taken as the integer outputs of the H.264
forward core transforms of the residual samples (luma 8x8 with a DC of the
sum of the 64 samples, chroma 4x4 with a DC of the sum of the 16 samples),
``cv.data[c]`` is column c, and the rows of a block arrive in order, block
after block. Every level is

   level = sign(c) x min(32767, (min(\|c\|, Cmax) x MF + (F << QP/6)) >> (Q + QP/6))

with the values of the table below. MF is MF8 or MF4 of the coefficient's
class, and for both DC cases the class-0 factor. The rounding offsets are
one third of the step for intra macroblocks and one sixth for inter
macroblocks.

================  ====  =========  ==========  ==========
Coefficient       Q     Cmax       F intra     F inter
================  ====  =========  ==========  ==========
Luma 8x8 AC       16    2^17 - 1   0x5555      0x2AAA
Luma 8x8 DC       16    2^18 - 1   0x5555      0x2AAA
Chroma AC         15    2^17 - 1   0x2AAA      0x1555
Chroma DC         16    2^18 - 1   0x5554      0x2AAA
================  ====  =========  ==========  ==========

The luma DC input is C00 - 64 P, where P is the block's Intra_8x8 DC
prediction (0 for inter macroblocks). The chroma DC input is the 2x2
Hadamard transform of the four quadrant DCs C00 - 16 P, where P is the
chroma DC prediction of the quadrant. The Hadamard outputs are levels 0 to
3 of each component in raster order. The coded-block pattern and flags
follow from the levels: ``cbp_luma`` bit b is set when block b has a
non-zero level, ``cbf_chroma_dc`` bit c when component c has a non-zero DC
level, ``cbf_chroma_ac`` bit 4c + k when 4x4 block k of component c has a
non-zero AC level, and ``cbp_chroma`` is 2 with any AC level, 1 with DC
levels only, 0 otherwise.

4 Intra prediction
------------------

Every block of an intra macroblock uses Intra_8x8 DC prediction with the
reference-sample filtering of H.264, and chroma uses DC prediction, with
constrained intra prediction. A neighbour macroblock is available when it
lies in the picture, was coded in this picture and is intra. The blocks are
predicted in the order 0, 1, 2, 3, Cb, Cr, each from the edge pixels of the
blocks decoded before it.

Edge pixels are rebuilt exactly as a decoder does. The AC levels of an
intra block are dequantized and transformed by rows as they arrive. Only
the right column and the bottom row of the column transform are needed,
so the row results are not kept. The right column is one column pass over
the stored column 7 of the row results (two four-point passes for
chroma). For the bottom row, every row result x[r] of column c is added
with its weight to two sums as it arrives:

   E[c] = x0 + x2 + x4 + x6/2 - 1.5 x1 - x3 - x5        (luma, mod 2^16)
   O[c] = x5 - x3 - x7 - x7/2                           (luma, mod 2^18)
   E[c] = x4 + x6 - x5 - x7/2                           (chroma, rows 4 to 7)

where x/2 is an arithmetic shift of the single value and 1.5 x is
x + x/2. The bottom output of column c is E[c] + (O[c] >> 2), taken to 16
bits, which equals the last output of the eight-point (or four-point)
column transform, because O[c] is the only term that is shifted after
summation. Three columns are summed a cycle, in the three cycles after each
row. The weighted terms of a group of three columns are registered first and
added to the sums in the next cycle. The sums rotate by three columns with
every group (a ninth entry is a spare), so the group being summed is always
in entries 0 to 2 and its new sums land in entries 6 to 8.

These give the AC part A of the right column and the bottom row (15 values
for a luma block, 15 for the chroma edges). The DC term enters the inverse
transform only through additions, so each edge pixel is

   pixel = Clip1(P + ((h + 32) >> 6)),   h = A + d (mod 2^16)

where d is the dequantized DC (luma) or the DC after the inverse Hadamard
transform and scaling (chroma). The AC part alone can leave the 16-bit range
while the decoder's value h stays inside it. A is kept to 16 bits like every
transform output, and the sum is taken to 16 bits before the rounding, so h
is exact for every block that stays inside the range. Three pixels are
rebuilt a cycle. The chain from one block's DC level to the next block's
prediction takes about 17 cycles when the edges are ready. Dequantized
values and transform outputs are kept to 16 bits, the range that a
conformant stream never leaves. The block budget keeps every block
inside it (section 8).

The AC path is pipelined as shown in the following table, for the last row
of an intra block admitted in cycle a (its three column groups enter the
lanes in cycles a to a + 2). Each entry is the cycle at whose end the
result is registered. The eight-point transform registers its first stage
(the sums a0 to a7), so a pass started in cycle t is written at the end of
cycle t + 1.

==========================================  ==========================
Step                                        Registered at end of cycle
==========================================  ==========================
Level of column group p                     a + 3 + p
Dequantized level of column group p         a + 4 + p
Dequantizer factor and shift                a + 3 + p (a stage ahead)
Row pass, left half of a chroma row         a + 6 (first stage),
                                            a + 7 (row results)
Row pass, whole row                         a + 7 (first stage),
                                            a + 8 (row results)
Block record loaded                         a + 7
Weighted terms of group g                   a + 9 + g
Sums of group g                             a + 10 + g
Bottom outputs of group g                   a + 11 + g
Edges full                                  a + 13
Right column (luma, upper chroma half)      a + 10
Right column, lower chroma half             a + 11
==========================================  ==========================

The table gives the level of column group p as it leaves the fourth lane
stage. The intra predictor takes each level from the level stage after the judges
(section 8.5), so every entry of the table from the dequantized level on
is four cycles later.

The right-column passes take the transform in the second and third
cycles after the last row pass, once column 7 holds its last value. The
next row must not use the transform in those cycles, so after the last row
of an intra block it is held back as the following table gives. Row 7 of a
block is also held while the block record is full, or while the edges are
full and the chain is not draining them (states C_DEQ and C_REC, which
empty them within six cycles, before the right column of the new block
arrives).

=====================  ==========================  =======
Last row of            Next row                    Delay
=====================  ==========================  =======
Intra luma block       Luma                        0
Intra luma block       Chroma                      1
Intra chroma block     Luma                        1
Intra chroma block     Chroma                      2
=====================  ==========================  =======

The DC value for the shared lane is registered before it is offered, and
the DC dequantizer takes a registered level (luma) or a registered inverse
Hadamard output (chroma) with its factor and shift set a cycle ahead.

5 Edge storage and above-row access
-----------------------------------

Only filtered sums and a few pixels are kept, which is exact because the
DC prediction uses the sum of the filtered reference samples. The left
neighbour's state is kept in flip-flops. The above row uses two words of
``above_mv`` a column, written for intra macroblocks only, with the layout
given below. The sums are of the filtered reference samples p'[x] of the
bottom row, with the neighbours inside the column.

======  ==============================================================
Word    Bits
======  ==============================================================
2x      [10:0] sum of p'[1..7], [21:11] sum of p'[8..14], [29:22] p0,
        [37:30] p1, [45:38] p7, [53:46] p14, [61:54] p15
2x+1    [9:0] Cb bottom sum of pixels 0..3, [19:10] Cb 4..7,
        [29:20] Cr 0..3, [39:30] Cr 4..7
======  ==============================================================

The intra predictor shares ``above_mv`` with the remapper through the
above-row store, which holds every remapper write of a column until the
intra predictor has finished the intra macroblocks that still read that
column, and holds the writes of an intra macroblock until the remapper has
fetched the row above for it (Motion, section 5). The store counts the intra
predictor's writes to odd addresses, so the intra predictor keeps the
following rules.

1. Every intra macroblock (x, y) writes word 2x and then word 2x+1 exactly
   once when its chain has finished, in every row including the last.
   Inter macroblocks write nothing.
2. An intra macroblock with y > 0 in the current picture reads, before its
   writes, word 2x-2 (x > 0, unless macroblock x-1 of the same row was
   coded intra), word 2x+2 (x+1 < ``mb_width``), word 2x and word 2x+1.
3. Inter macroblocks and the first row read nothing.
4. Every request is held until ``am_gnt``. Reads are granted at once.

The reads are issued before the chain of the macroblock starts, so they
precede its odd write. The intra predictor's words carry no count (bits
63 to 62 are zero), because the store looks for a count only in remapper
words.

The above-left pixel p15 comes from the intra predictor's own state when
macroblock x-1 was coded intra, because that macroblock has already
replaced column x-1 with row y. In every other case it is read from word
2x-2, which is still row y-1: the remapper write of column x-1 in row y is
held until macroblock x has finished whenever column x-1 holds intra pixels
and macroblock x is intra. Column x+1 is held in the same way, because its
write in row y comes after macroblock x in coded order.

For example, with row y-1 intra and a flat bottom row of 200, macroblock
x-1 of row y inter, x intra and x+1 inter, macroblock x reads p15 = 200
from word 2x-2 and p0 = 200 from word 2x+2, although both inter
neighbours have already queued their vector words for those columns.

A neighbour is used only when it lies in the picture, was coded in this
picture and is intra. A flag a column (``col_intra``) records whether the
last coded macroblock of the column was intra, and a walk over the
macroblock addresses that the requantizer did not see (skipped ones)
clears it. Words of unavailable neighbours are read but not used.

6 Level store and result
------------------------

Levels are written in the canonical order of ``mbres_t``: luma blocks in 8x8
zig-zag scan, Cb DC, Cr DC, then the 15 AC levels of each chroma 4x4 block
in 4x4 zig-zag scan, three 16-bit levels a word (level i in word i/3, bits
16 (i % 3) + 15 to 16 (i % 3)). Macroblocks take the slots in turn. A slot
is written only while fewer than four results are unreleased, and one
``lv_release`` frees the oldest slot. ``lv_rd_data`` follows ``lv_rd_en``
by two cycles. ``res`` is registered and holds until ``res_ready``.

7 Throughput
------------

A macroblock takes 144 cycles of row input. When its factors must be read,
the first row follows the previous macroblock's last row after about 16
cycles, and after 4 cycles when they are kept. The level writer needs
128 + 7 words a macroblock and runs beside the input. It takes the DC
levels as soon as the last Cr DC level is known, while the intra predictor
still rebuilds the Cr edges. An intra block holds only row 7 of the next
block, while the intra predictor has not yet taken the record of the
previous block or its edges are full and not being drained, and the row
after the last row of an intra block waits as section 4 gives.

The unit testbench measures the figures in the following table. The steady
state is the difference in cycles between pictures of 9 and 3 macroblock
rows of the case, divided by the extra macroblocks, and the total is the
case itself, fill and drain included. Backpressure is the percentage of
cycles in which the row source, the result handshake and the level reader
each hold off.

==========================  ============  ==================  ============
Case                        Backpressure  Steady state        Total
==========================  ============  ==================  ============
Intra picture (``intra``)   None          185                 199
Intra picture               20 percent    190
Intra picture               40 percent    200
Mixed picture (``mixed``)   30 percent    166                 207
Mostly empty (``zeros``)    40 percent    199                 223
==========================  ============  ==================  ============

8 Decoder range
---------------

8.1 The range
^^^^^^^^^^^^^

An H.264 decoder scales every level and runs the inverse transforms in
16-bit arithmetic at 8-bit depth. The standard's clauses on the scaling
and transformation processes for residual 4x4 and 8x8 blocks forbid a
stream in which a scaled coefficient, a value formed inside either pass
of the inverse transform or a pass's output leaves -32768 to 32767, and
the chroma DC values after the inverse Hadamard transform and scaling
are bound in the same way.

MPEG-2 allows blocks whose inverse DCT lies far outside the pixel range
before the decoder clips the pixels, for example blocks with several
coefficients near 1000 or with saturated coefficients. Their residuals
are carried over in full, so their H.264 inverse transforms can leave the
range. Without a rule against this, blocks of the ``escapes`` case leave
the range (section 8.6). The requantizer keeps every block inside it by
the block budget of section 8.3.

8.2 A bound on the block
^^^^^^^^^^^^^^^^^^^^^^^^

Each input of the eight-point inverse pass enters every value formed in
that pass with a weight of at most 1 (even inputs) or 1.5 (odd inputs).
Rows are transformed first, so every value of both passes of an 8x8 block
is at most

   B8 = sum over r, c of m[r] m[c] \|d[r][c]\|,   m = 1, 1.5, 1, 1.5, 1, 1.5, 1, 1.5

in magnitude, where d are the scaled coefficients. Every weight of the
four-point pass is at most 1, so a 4x4 block is bound by the plain sum
B4 of its scaled coefficients, the chroma DC value included. A block with
B8 or B4 of at most 32767, less the rounding of the passes' shifts, never
leaves the range. Over every case of this revision the bound is at most
2.3 times the largest value that the block really forms.

A per-coefficient bound cannot close the gap. The weights of one output of
the eight-point pass add up to 7.375, so a bound on each coefficient alone
would be 32767 / 7.375^2 = 602, while a flat residual of 255 alone needs a
DC of 64 x 255 = 16,320. The rule has to judge the block as a whole.

8.3 Block budget
^^^^^^^^^^^^^^^^

Every level is charged a cost, and each block keeps the sum of the costs
of its levels within a budget. The cost of a level l at position (r, c)
is formed from the product P = \|l\| f, where f is the decoder's scaling
factor of that position (16 times normAdjust8x8 or normAdjust4x4 of the
QP in use and the position's class). D(P) applies the decoder's shift to
P in place of the product of level and factor:

==========  ==============================  ======================================
Block       QP at least 36 (QPc 24)         Otherwise
==========  ==============================  ======================================
Luma 8x8    P << (QP/6 - 6)                 (P + 2^(5 - QP/6)) >> (6 - QP/6)
Chroma 4x4  P << (QPc/6 - 4)                (P + 2^(3 - QPc/6)) >> (4 - QPc/6)
Chroma DC   (P << (QPc/6)) >> 5             (P << (QPc/6)) >> 5
==========  ==============================  ======================================

The costs are formed from the scaling of the stream as written: flat
scaling lists (no scaling matrix in the SPS or PPS) and both chroma QP
index offsets 0, so that Cb and Cr take the same QPc (section 2). The
cost is C = W D(P), with W = 4 m[r] m[c] (4, 6 or 9) for luma AC levels
and W = 4 for every other level, so that costs and budgets are integers
four times the bound's units. The levels of one block that leave the
lanes in the same cycle form a group, and a group is judged against the
remaining budget by a clamp on the sum C of its costs: s is the smallest
shift from 0 to 15 for which the running sum S plus C >> s is at most the
budget, every level l of the group becomes sign(l) (\|l\| >> s) and S
grows by C >> s, also where a shifted level is 0. The levels of a group
for which no shift fits become 0 and cost nothing. A single level, such as
a DC level, is a group of its own.

The limit is L = 32767 - 512 and the DC floor is F = 4096. The levels are
judged in two steps.

1. AC levels first. Each 8x8 luma block and each 4x4 chroma block has its
   own sum, which starts at 0, and a budget of 4 (L - F). The AC levels
   are judged in the order in which the lanes give them: rows in order,
   and within a row the groups of columns 0 to 2, 3 to 5 and 6 and 7 (one
   cycle each). Columns 0 to 3 of a chroma row belong to one 4x4 block and
   columns 4 to 7 to its right neighbour, so in the second cycle of a
   chroma row column 3 forms a group of the left block and columns 4 and
   5 one of the right block.
2. Then the DC. The luma DC level of a block (after subtracting the
   Intra_8x8 DC prediction in an intra macroblock) is clamped against a
   budget of 4 L, with S starting at the block's final AC sum. The four
   chroma DC levels of a component, the Hadamard inputs, are clamped in
   order 0 to 3 with one running sum that starts at 0, against 4 L less
   the largest final AC sum of the component's four blocks. Every chroma
   DC value after the inverse Hadamard transform and scaling is at most
   the chroma DC cost of the sum of the four magnitudes.

Every AC sum stays within 4 (L - F), so a DC always has a budget of at
least 4 F, in which a level of 1 fits at every QP. A non-zero luma DC
level and the first non-zero chroma DC level of a component therefore
stay non-zero, while an AC level and a later chroma DC level may become
0. Everything after the clamp uses the clamped levels, exactly as a
decoder sees them: the level store, the coded-block pattern and flags,
and, in an intra macroblock, the dequantization, the edge pixels and the
prediction of the next blocks.

A block is left unchanged when its AC levels alone are within L - F of
the bound and all its levels within L. The bound is only sufficient, so
a block that exceeds it is changed even where its largest value would
have stayed inside the range, for example a block that reaches exactly
32767. The AC levels are judged first, so the DC takes the cut when a
block has a large DC and a large AC part. Within a block, lower rows and,
within a row, lower columns are judged first, so the budget keeps the
lower frequencies of a changed block.

The sums and the chroma DC's running sum start from 0 at a block's or
component's first level, whatever they held before. The factors and
shifts that the costs use are those that the quantizer loads for the
macroblock (section 2). They are read for the first macroblock of every
picture, and a power-down ends the picture in progress and holds PD_SW
in reset (specification, Power domains), so after power-up no cost is
formed from factors of before the power-down.

The sum of the shifted costs of a group's levels is at most C >> s. The
cost of a shifted level may fall short of the cost of the shifted level
itself by less than W for each clamped level (the decoder's
rounding offset is not shifted), so by less than 99 bound units over the
63 AC levels of a block. The floors of the transform's shifts add about
21 to the largest value of a block, and the chroma DC scaling, which
rounds a negative Hadamard output away from zero and is charged level by
level, about 4. The total stays below 170, within the margin of 512, so
a block that the budget passes never leaves the range.

8.4 Rules compared
^^^^^^^^^^^^^^^^^^

Several rules were tried in the model before the block budget was chosen.
The following table gives, for each, the least luma PSNR of the
``escapes`` case against the MPEG-2 reference decoder and what the rule
needs in hardware. Every rule listed keeps the case inside the range,
except the first, which is no rule.

=========================================  =========  ===============================================
Rule                                       escapes    Needs
=========================================  =========  ===============================================
None                                       24.9 dB    Nothing; 34 blocks out of range
Exact detection, AC halved                 25.8 dB    The whole inverse transform of every block
Exact detection, block in 15/16 steps      29.9 dB    The whole inverse transform of every block
Intra rebuild from clipped pixels          29.6 dB    A second transform array
Bound, block halved                        23.9 dB    The block's levels held until it is judged
Bound, block in 1/16 steps                 27.8 dB    The block's levels held until it is judged
Bound, AC of a changed block dropped       16.8 dB    The block's levels held until it is judged
Budget, DC share of 16384 taken first      18.2 dB    Lanes only; b_picture falls to 28.7 dB
Budget split over the three lanes          14.6 dB    Lanes only
Budget, a quarter of the rest per cycle    13.1 dB    Lanes only
Budget, AC first, DC floor 1024            21.9 dB    Lanes, DC after its block
Budget, AC first, DC floor 4096            22.8 dB    Lanes, DC after its block (chosen)
=========================================  =========  ===============================================

The first four figures come from earlier model trials. The others come
from the trials that ``tests/model/rule_trials.py`` repeats, and the
figure of the chosen rule is that of the model (section 8.6). Any rule
that judges a block before it commits its levels needs either the whole
inverse transform or the levels of two blocks in flight held back
(2 x 64 levels of 16 bits, 2,048 flip-flops) and the intra chain delayed
by a block, or a replay of the changed block that also holds back the
next one. The block budget judges each level as it leaves its lane, so
the intra predictor and the level store only ever see final levels, and
it needs no cycle for any block. Its AC-first order keeps every ordinary
case unchanged but for five blocks of ``field`` and ``neighbours``,
whose least PSNR stays within their limits (15 and 30 dB), where a DC
share taken first cut two ordinary cases below 30 dB. The price is the quality of the
pathological blocks of ``escapes``, which fall below the figure without
a rule. That figure rests on a decoder that wraps the values out of range,
which a conformant decoder need not do.

8.5 Cost
^^^^^^^^

The fifth lane stage (section 1)
registers the level's sign beside its cost before the weight: the
magnitude times normAdjust, plus the decoder's rounding for small QP,
shifted for QP/6. A cost stage follows the lanes. It forms the weight 4,
6 or 9 as two terms and sums the terms of each group in carry-save adders
into a registered charge. The judge stage follows. A luma row gives one
group a cycle and a chroma row at most two, its left and right blocks,
each judged by 16 comparisons of C >> s against the room. The judges
register the new room and the picked shift, and the levels are shifted
by it in a level stage. Its register is the only copy of the judged
levels, and the level ring, the coded-block flags and the intra
predictor all take them from it. The ring's entries are marked full in
the level stage and written a cycle later, with the marks registered as
write enables. A read in that cycle takes its level from the register.
A row enters only when the entries that it writes are free, and the same
entries come round again no sooner than 12 cycles later, so the deeper
pipeline cannot overwrite a level in flight. A DC level is judged as it
returns from the shared lane, a stage ahead of the AC judges, from the
lane's cost. Its weight is 4, so it needs no sum. The macroblock's QP
for its header is taken as its last row leaves the lanes, because the
next macroblock's setup can change it before the row reaches the level
register.

The cost stage, the fifth lane stage and the level stage keep the
budget's paths inside the clock. Without them the latest paths were the
sums of a group's costs, the lane's sum followed by its shift and
saturation in one stage (5.3 ns of logic) and the judged levels (3.2 to
3.5 ns of buffers on the judges' picks), as given in run record "ECO 1:
layout of the patch on release R19", sections 6 to 9.

The stages cost cycles only where the intra chain waits. An intra
block's record is loaded with its last levels, which leave the level
register four cycles after the fourth lane stage, so an intra macroblock
takes about 17 cycles more than without the block budget, whether the
budget changes its blocks or not. A new macroblock also waits until the
previous one has left the first three lane stages, so that its rounding
offset and shift reach their stages only behind the previous
macroblock's last row (section 1). The residual unit tests (``make
units``) give intra steady state 202.4 cycles a macroblock with no
back-pressure and 206.8 at 20 percent (185.4 and 189.8 without the block
budget), and 202.2 and 207.3 for an intra picture in which block 0 of
every macroblock is changed. The bench run ``workload`` gives 217 cycles
a macroblock (213 without the block budget), within the 220 of the
throughput target, and the input link sees back-pressure only where the
intra chain is slower.

The requantizer alone, synthesized with the chip's settings at 6.17 ns
(commit 8b088a3), has 47,847 cells and 6,229 flip-flops, against 34,035
and 5,447 without the block budget. Most of the difference lies in the
three judges, each with 16 subtractions and a shift of every member
level, and in the three cost multipliers. Every added cell is in PD_SW
within ``u_core.u_requant``. That synthesis meets 6.17 ns in its estimate
of the layout with 0.12 ns to spare, and a run with the budget's paths
held 0.5 ns early meets with 0.02 ns, so every path of the budget keeps
at least 0.5 ns in the estimate.

8.6 Range check
^^^^^^^^^^^^^^^

The range check (``tests/model/range_check.py``) takes the model's levels
of every macroblock of every case, scales them as the decoder does, and
runs both passes of the inverse transforms, rows first. It fails a case in
which any value leaves the range. ``make model-check`` runs it on the
model without the block budget (cfg ``range_rule`` 0) and ``make
model-check-rule`` with it (``--rule 1``), beside the decoder check of
each case. The following table gives both on the range cases, with "off"
for the model without the block budget and "on" for the model with it.
The four ``edge_`` cases hold one block whose largest value without the
block budget is exactly -32768 or
32767, and the ``beyond_`` cases the same block one level step further,
for a luma 8x8 and a chroma 4x4 block in an intra and an inter
macroblock. ``large_levels`` holds random large levels from a fixed seed.

=======================  ======  ==============  ============  ==============  ============  ============  ==============
Case                     Blocks  Largest, off    Outside, off  PSNR, off (dB)  Changed, on   Largest, on   PSNR, on (dB)
=======================  ======  ==============  ============  ==============  ============  ============  ==============
``escapes``              1204    64,272          34            24.9            111           31,584        22.8
``large_levels``         336     53,145          25            19.0            69            31,328        15.7
``neighbours``           2016    30,785          0             40.6            1             30,911        40.6
``field``                602     26,231          0             15.9            4             24,016        16.0
``edge_luma_intra``      84      32,767          0             31.9            1             28,703        26.8
``beyond_luma_intra``    84      32,775          1             31.9            1             28,711        26.8
``edge_luma_inter``      168     32,768          0             41.7            1             29,088        28.5
``beyond_luma_inter``    168     32,777          1             41.7            1             29,096        28.5
``edge_chroma_intra``    84      32,768          0             59.2            1             28,872        59.2
``beyond_chroma_intra``  84      32,776          1             59.2            1             28,880        59.2
``edge_chroma_inter``    168     32,767          0             41.7            1             27,983        41.7
``beyond_chroma_inter``  168     32,775          1             41.7            1             27,991        41.7
``dc_room_edge``         84      32,739          0             59.2            1             28,843        59.2
``right_block_charge``   84      107,588         4             59.2            5             26,709        59.2
Each other case                  23,058 or less  0             33.0 or more    0             unchanged     unchanged
=======================  ======  ==============  ============  ==============  ============  ============  ==============

PSNR is the least luma PSNR of the case against the MPEG-2 reference
decoder, judged at 30 dB (15 dB for ``field``). With the block budget the
range check passes on every case. The decoder check stays below 30 dB
on ``escapes`` and ``large_levels``, whose blocks the budget cuts, and on
the two luma pairs, whose block lies inside the range without the block
budget but outside the bound, so the budget halves its DC. These are listed
misses. In ``escapes`` the MPEG-2 reference decoder also returns the
saturated block of macroblock (0, 0) as all zero, an error that alone
holds the frame at 29.9 dB whatever the rule. The chroma pairs are not
judged by the check, which reads luma only. In ``dc_room_edge`` the
chroma DC levels of one component use up their budget, so that the last
one, shifted, costs exactly the room left (``tests/model/dc_room_edge.py``
finds it); a judge that loses one unit of room changes that level. In
``right_block_charge`` two levels of the right Cb block that leave the
lanes in one cycle cost 131,440 and 165,900, so bit 18 of the save row
of their sum is set (``tests/model/right_block_charge.py`` finds it). No
block that sets that bit stays inside the range without the block
budget, so its range check in ``make model-check`` is a listed miss.
