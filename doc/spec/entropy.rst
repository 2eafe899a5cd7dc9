==========================================
Entropy coding: binarizer and CABAC coder
==========================================

1 Overview
==========

The entropy stage turns the macroblock headers of the remapper (``mbh_t``)
and the levels of the requantizer into CABAC slice data. ``xcd_binarize``
walks the H.264 High-profile syntax of each macroblock, selects a context
for every bin and passes one bin a cycle (``bin_t``) to ``xcd_cabac``.
``xcd_cabac`` initializes the context states at each slice start, codes
regular, bypass and terminate bins at one a cycle and returns the slice data
as bytes. The last byte of a slice carries ``byte_last``. It already holds
the ``rbsp_stop_one_bit`` and the zero bits of byte alignment.

The bit-exact reference is ``model/xcd_model/entropy.py`` (``encode_slice``,
``slice_bins``) with the tables of ``model/xcd_model/tables_entropy.py``.

2 Syntax coded
==============

One slice covers the picture, and ``end_of_slice_flag`` follows every
macroblock. It is 1 only after the macroblock with ``pic_last``, which is
also the bin that carries ``bin.slice_last``. ``mb_skip_flag`` is coded for
every macroblock of a P or B slice. It is 1 only for P_Skip, because B slices
use no skipped or direct macroblocks.

The order of the syntax elements in a coded macroblock is given in the table
below. ``ref_idx`` is never coded, since each list holds one reference.

============================  ====================================================
Macroblock type               Elements in order
============================  ====================================================
P_Skip                        ``mb_skip_flag`` = 1
P_L0, B_L0, B_L1, B_Bi_16x16  ``mb_skip_flag`` = 0, ``mb_type``, ``mvd`` of each
                              list used (x then y, list 0 first),
                              ``coded_block_pattern``,
                              ``transform_size_8x8_flag`` = 1 when the luma cbp
                              is not zero, then ``mb_qp_delta`` and the residual
                              when the cbp is not zero
I_NxN                         ``mb_skip_flag`` = 0 (P and B slices), ``mb_type``,
                              ``transform_size_8x8_flag`` = 1, four
                              ``prev_intra8x8_pred_mode_flag`` = 1,
                              ``intra_chroma_pred_mode`` = 0,
                              ``coded_block_pattern``, then ``mb_qp_delta`` and
                              the residual when the cbp is not zero
============================  ====================================================

The residual holds the 8x8 luma blocks whose cbp bit is set (no
``coded_block_flag``), then, when the chroma cbp is not zero, the Cb and Cr DC
blocks (ctxBlockCat 3), then, when it is 2, the four Cb and the four Cr AC
blocks (ctxBlockCat 4). Chroma blocks start with ``coded_block_flag``. The
flags are taken from ``mbres_t``: bit ``c`` of ``cbf_chroma_dc`` and bit
``4c + k`` of ``cbf_chroma_ac`` belong to component ``c`` (0 Cb, 1 Cr) and AC
block ``k``.

``mb_qp_delta`` is the difference between ``mbres_t.qp`` and the QP of the
previous coded ``mb_qp_delta``, wrapped into -26 to +25. The first reference
QP of a picture is ``slice_qp``. A macroblock without ``mb_qp_delta`` keeps
the QP, and it counts as a zero delta for the context of the next one.

3 Binarization and contexts
===========================

The binarizations and context indices are those of H.264 clause 9.3 for
frame macroblocks. The table below lists what the design uses.

===================================  ==========================  ===============
Element                              Binarization                ctxIdx
===================================  ==========================  ===============
``mb_skip_flag``                     FL, 1 bin                   11-13 P, 24-26 B
``mb_type`` I slice                  "0"                         3
``mb_type`` P slice                  "000", I_NxN "1" + "0"      14-17
``mb_type`` B slice                  "100", "101", "110000",     27-32
                                     I_NxN "111101" + "0"
``mvd``                              UEG3, cutoff 9, signed      40-46, 47-53
``transform_size_8x8_flag``          FL, 1 bin                   399-401
``prev_intra8x8_pred_mode_flag``     FL, 1 bin                   68
``intra_chroma_pred_mode``           TU, value 0                 64
``coded_block_pattern``              4 luma bins, chroma TU 2    73-84
``mb_qp_delta``                      U of the mapped value       60-63
``coded_block_flag``                 FL, 1 bin                   97-104
``significant_coeff_flag``           FL, 1 bin                   149-151, 152-165,
                                                                 402-416
``last_significant_coeff_flag``      FL, 1 bin                   210-212, 213-226,
                                                                 417-425
``coeff_abs_level_minus1``           UEG0, cutoff 14             257-265, 266-275,
                                                                 426-435
``coeff_sign_flag``                  bypass                      none
``end_of_slice_flag``                terminate                   276
===================================  ==========================  ===============

The first ``mvd`` bin uses the increment ``mvd_inc_*`` of ``mbh_t``, which the
remapper derives from the neighbouring vector differences. Every other
increment comes from the neighbour store of section 4 and the bins already
coded in the macroblock. An unavailable neighbour of an intra macroblock
counts as a coded block for ``coded_block_flag``, and as an uncoded one for an
inter macroblock. The 8x8 significance map uses the frame column of Table
9-43.

The residual context ranges are, in order, those of the chroma DC blocks
(ctxBlockCat 3), the chroma AC blocks (ctxBlockCat 4) and the 8x8 luma blocks
(ctxBlockCat 5). The first two add the ctxBlockCatOffset of Table 9-40 to the
base of the element (44 and 47 for the significance flags, 30 and 39 for the
levels). The (m, n) values of the init images are taken from Tables 9-12 to
9-33 at these indices.

In a B slice the first ``mb_type`` bin adds one for each neighbour that is
available and neither B_Skip nor B_Direct_16x16. The design codes neither
type, but a P_Skip-coded neighbour word still counts as skipped. The third
bin uses ctxIdx 32 after a second bin of 0 (B_L0, B_L1) and ctxIdx 31 after
a second bin of 1 (B_Bi_16x16 and the intra prefix). Bins four to six use 32.

Bypass bins leave the binarizer with ``ctx`` 0 and terminate bins with
``ctx`` 276.

4 Neighbour store
=================

The left neighbour is held in flip-flops and the above row in ``u_above_syn``
(256 x 64). The syntax word of column ``x`` is word ``2x``. Word ``2x + 1`` is
left free for the chroma edge pixels of the intra predictor. Every macroblock,
skipped ones included, reads the word of its column when it starts and writes
its own word two cycles after that read. The layout of the syntax word is given in
the table below. A P_Skip macroblock writes only its skip bit.

======  ========================  =============================================
Bits    Field                     Use
======  ========================  =============================================
0       skip                      ``mb_skip_flag``
1       8x8 transform             ``transform_size_8x8_flag``
5:2     luma cbp                  luma bins of ``coded_block_pattern``
7:6     chroma cbp                chroma bins of ``coded_block_pattern``
9:8     chroma DC flags           ``coded_block_flag``, ctxBlockCat 3
17:10   chroma AC flags           ``coded_block_flag``, ctxBlockCat 4
63:18   zero                      none
======  ========================  =============================================

The left neighbour is available when ``mb_x`` is not 0 and the above one when
``mb_y`` is not 0.

5 Level reads
=============

The binarizer reads the levels of a macroblock from the requantizer's level
SRAMs through ``lv_rd_*`` in the canonical level order, three levels a word.
A block is read only when it is coded: a luma block whose cbp bit is set and a
chroma block whose flag is set. A luma block takes 22 word reads, a DC block 2
and an AC block 5. Two block buffers of 22 words with their significance maps
let the next block load while the current one is coded. ``lv_release`` is
pulsed for one cycle when the last word of the macroblock has been received,
or right after the macroblock is accepted when no block is coded.

Each buffer also keeps the word and lane of its last significant level. The
binarizer holds the part of the map below the level in flight and finds the
word and lane of the next level from it one cycle later. A level takes at
least two bins, so the next one is always ready when its first bin is due.

6 Context-state memory
======================

Two banks (``u_ctx_state0`` and ``u_ctx_state1``, 256 x 32) hold the states.
One bank codes the current slice while the other is initialized for the next
one. A word holds two contexts. The layout is given in the table below.

======  ===========================================
Bits    Content
======  ===========================================
5:0     ``pStateIdx`` of context 2k
6       ``valMPS`` of context 2k
13:8    ``pStateIdx`` of context 2k + 1
14      ``valMPS`` of context 2k + 1
31:15   zero (bits 7 and 15 also zero)
======  ===========================================

7 Initialization
================

A slice is accepted on ``sl_valid`` and ``sl_ready`` while a bank is free.
``slice_type`` carries the H.264 numbers (0 P, 1 B, 2 I). I slices read ``tbl_ctx_init_i`` and P and B slices
``tbl_ctx_init_pb`` (``cabac_init_idc`` 0). Words 0 to 217 are read, one a
cycle, which covers contexts 0 to 435. Each word gives the (m, n) pairs of
two contexts. The layout is given in the table below, and
``ctx_init_i_image()`` and ``ctx_init_pb_image()`` generate the 256-word
images. Contexts that the design never selects hold (0, 0).

======  ===========================================
Bits    Content
======  ===========================================
7:0     m of context 2k, signed
15:8    n of context 2k, signed
23:16   m of context 2k + 1, signed
31:24   n of context 2k + 1, signed
======  ===========================================

The state is ``preCtxState = Clip3(1, 126, ((m * SliceQP) >> 4) + n)`` with
``SliceQP`` clipped to 51, as in clause 9.3.1.1. The sum is registered before
the clip, so a word is written three cycles after its read. A bank is ready about 225 cycles
after the slice is accepted. Bins of a slice wait until its bank is ready.

8 Arithmetic coder
==================

The coder is a five-stage pipeline. A bin is registered on acceptance (P0),
which also addresses the state bank. The state word returns two cycles later,
in the lookup stage (LK), which registers the word and the rangeTabLPS row of
its state. In the coding stage (EX) the range is subdivided with that row,
renormalized and the state updated in one cycle. The updated word is written
back in the next cycle. Because a write is visible only to reads issued after
it, the lookup stage takes its word from the three updated words before the
last when their address matches, and the coding stage takes the word of the
bin just ahead of it. That word travels with the row of the half that the
next bin reads, looked up from the new state while it is formed. All matches
are compared one stage early, so a bin whose context the previous bin
updated is coded without a stall.

The low register stage adds the coding stage's increment, shifts it by the
renormalization and splits off a byte whenever eight bits are complete. The
sums for a bypass bin and for any other bin are formed side by side, and the
byte is taken from the sum before the shift, where it has the same bits. The
byte stage resolves carries. It holds the latest byte back and counts a run
of 0xFF bytes behind it, which a carry turns into 0x00 bytes. The flush after
a terminate bin of 1 appends the last two bits of ``codILow``, the stop bit
and the alignment zeros.

The coder takes one bin a cycle while fewer than nine bytes wait in its
16-entry output FIFO. After the final terminate bin it stops taking bins
until the flush is complete, about seven cycles, and then switches banks. Long
runs of 0xFF bytes stall the input while they are emitted.

9 Bin rate
==========

The binarizer emits one bin a cycle within a macroblock. Each macroblock
costs four cycles without a bin for the header handshake and the above-row
read, and a block whose levels have not all arrived stalls the significance
map. The unit test measures the rates in the table below.

=======================================  ==================================
Case                                     Measured rate
=======================================  ==================================
Coder alone, free-running bins           19,529 bins in 19,553 cycles
Dense I and B macroblocks, end to end    26,358 bins in 26,652 cycles
=======================================  ==================================

A P_Skip macroblock takes six cycles for its two bins.

10 Verification
===============

``tests/units/entropy/run`` checks the model by a round trip through the
test's own CABAC decoder, then the coder alone on random regular, bypass and
terminate bins (repeated contexts, long bypass runs that grow outstanding
bits, gaps and byte back-pressure), then the binarizer and coder on random
I, P and B pictures of every macroblock type. The RTL bins and bytes must
equal the model's, and the bytes must decode back to the coded syntax.
