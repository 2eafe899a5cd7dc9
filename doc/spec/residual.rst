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
is three stages: magnitude (with the class factor and the shifted rounding
offset registered beside it), product plus offset, and shift with
saturation. Lane 2 has no column in the third cycle of a row, and the DC
values of the intra predictor are quantized in that slot or whenever no
row is in progress. This lane saturates its magnitude at 2^18 - 1 for DC
values and at 2^17 - 1 for AC values.

Levels land in a 64-entry buffer in raster order of one 8x8 block, and the
writer drains it in canonical order, three levels a word, one word a cycle.
Each of the three levels of a word finds its buffer entry from its scan
index, through the 8x8 zig-zag table for luma and through a 4x4 scan index
and block number, stepped by three a word, for chroma. The seven words that
hold DC levels
(0, 21, 42, 64, 85, 86, 87) are held back and written last, once the last
Cr DC level of the macroblock is known.

The submodules are listed below.

========================  ==================================================
Module                    Function
========================  ==================================================
``xcd_requant``           Table reads, lanes, level buffer, writer, slots
``xcd_requant_lane``      One forward quantizer lane
``xcd_intra_pred``        Intra prediction, DC chain, edges, above row
``xcd_intra_idct8``       Eight-point inverse transform (four-point in the
                          even half)
========================  ==================================================

2 QP and the quantizer table
----------------------------

The QP of a macroblock is the base QP of its ``quantiser_scale_code`` and
the picture's ``q_scale_type``, plus ``cfg.qp_offset``, clipped to 0..51.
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
row.

These give the AC part A of the right column and the bottom row (15 values
for a luma block, 15 for the chroma edges). The DC term enters the inverse
transform only through additions, so each edge pixel is

   pixel = Clip1(P + ((A + d + 32) >> 6))

where d is the dequantized DC (luma) or the DC after the inverse Hadamard
transform and scaling (chroma). Three pixels are rebuilt a cycle. The
chain from one block's DC level to the next block's prediction takes about
15 cycles when the edges are ready. Dequantized values and transform
outputs are kept to 16 bits, the range that a conformant stream never
leaves.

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
column (Motion, section 5). The store counts the intra predictor's writes
to odd addresses, so the intra predictor keeps the following rules.

1. Every intra macroblock (x, y) writes word 2x and then word 2x+1 exactly
   once when its chain has finished, in every row including the last.
   Inter macroblocks write nothing.
2. An intra macroblock with y > 0 in the current picture reads, before its
   writes, word 2x-2 (x > 0, unless macroblock x-1 of the same row was
   coded intra), word 2x+2 (x+1 < ``mb_width``), word 2x and word 2x+1.
3. Inter macroblocks and the first row read nothing.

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
block, while the intra predictor has not yet taken the record or the edges
of the previous block, and a chroma row waits one cycle after the last row
of an intra chroma block.

The unit testbench measures the figures in the following table, with the
interval between results in steady state and the total including its own
fill and drain. Backpressure is the percentage of cycles in which the row
source, the result handshake and the level reader each hold off.

==========================  ============  ==================  ============
Case                        Backpressure  Steady state        Total
==========================  ============  ==================  ============
Intra picture (``intra``)   None          180                 193
Intra picture               20 percent    185
Intra picture               40 percent    199
Mixed picture (``mixed``)   30 percent    184                 201
Mostly empty (``zeros``)    40 percent    188                 211
==========================  ============  ==================  ============
