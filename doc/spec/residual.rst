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
coefficient. It quantizes the luma DC and the chroma DC after the 2x2
Hadamard transform for all macroblocks, and for intra macroblocks it
subtracts the Intra_8x8 DC and chroma DC predictions in the transform
domain and rebuilds the edge pixels that the next blocks predict from.

Four quantizer lanes take half a row a cycle, so a row is accepted every
second cycle. Each lane is three stages (magnitude, product, rounding and
shift). Levels land in a 64-entry buffer in raster order of one 8x8 block,
and the writer drains it in canonical order, three levels a word, one word
a cycle. The seven words that hold DC levels (0, 21, 42, 64, 85, 86, 87)
are held back and written last, when the intra predictor has finished the
macroblock.

The submodules are listed below.

========================  ==================================================
Module                    Function
========================  ==================================================
``xcd_requant``           Table reads, lanes, level buffer, writer, slots
``xcd_requant_lane``      One forward quantizer lane
``xcd_intra_pred``        DC quantizer, intra prediction, edges, above row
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
0 (both even), 1 (both odd) and 2 (the rest). Eleven reads at the start of
each macroblock load the factors, which takes 15 cycles.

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
intra block are dequantized, transformed by rows (as they arrive) and then
by columns, which gives the AC part A of the right column and the bottom
row (15 values for a luma block, 15 for the chroma edges). The DC term
enters the inverse transform only through additions, so each edge pixel is

   pixel = Clip1(P + ((A + d + 32) >> 6))

where d is the dequantized DC (luma) or the DC after the inverse Hadamard
transform and scaling (chroma). The chain from one block's DC level to the
next block's prediction is nine cycles. Dequantized values and transform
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

The requantizer accesses ``above_mv`` in macroblock order. For every coded
macroblock (x, y), intra or inter, it first reads word 2x-2 (only when
macroblock x-1 of the same row was skipped, for the above-left pixel
p15), word 2x+2 (only when x+1 < ``mb_width``, for the above-right pixel
p0), word 2x and last word 2x+1. It keeps p15 of word 2x for the next
macroblock. An intra macroblock then writes words 2x and 2x+1 when its
chain has finished, before any read of the next macroblock.

Because the remapper runs ahead and reuses the words of inter columns, its
write of column c for macroblock (c, y) must wait until the requantizer's
read of word 2c+1 for the same macroblock has been granted. Then row y-1
pixels of columns c-1, c and c+1 have been copied before they can be
overwritten. For example, with row y-1 intra, macroblock x-1 of row y inter
and x intra, the above-left pixel of x is copied by the read of word
2(x-1) at macroblock x-1, and the above-right pixel by the read of word
2(x+1) at macroblock x, both before the remapper writes those columns.
Skipped macroblocks write nothing, so a column whose macroblock was skipped
still holds the older row and is marked unavailable by a flag a column
(``col_intra``), which a walk over the skipped addresses clears.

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

The level writer bounds an inter macroblock at 128 + 7 words. An intra
macroblock also stalls the input for the column passes (8 cycles a luma
block, 9 a chroma block). The unit testbench measures about 190 cycles a
macroblock for mixed pictures and about 205 for intra pictures, including
its own fill and drain, against the limit of 220.
