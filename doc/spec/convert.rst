.. ==============================================================
.. convert.rst   Conversion array datasheet section
.. ==============================================================

Conversion array
================

1 Function
----------

The conversion array (``xcd_convert``) takes the dequantized MPEG-2 8x8
DCT blocks of a macroblock as rows of ``dqrow_t`` and returns the H.264
core transforms of the same picture area as rows of ``cvrow_t``. Luma
blocks become 8x8 forward core transforms. Each chroma block becomes four
4x4 forward core transforms, placed in the four quadrants of the output
block. Coefficients never pass through the pixel domain.

Every output block is the product Y = A X B of constant matrices with one
or two input blocks. The array first forms H = A X in ``DOT_UNITS``
column dot-product units, which read the columns of X from an input
buffer, and then Y = H B in ``DOT_UNITS`` row dot-product units, which
read whole rows of H from a transpose buffer. Each unit completes one
coefficient a cycle, so a macroblock of 384 coefficients takes
384 / ``DOT_UNITS`` cycles in either pass (128 at the planned three
units). A column unit has twelve multiplier slots and a row unit six,
which is the most that any output coefficient needs once the symmetry of
the matrices is used (section 5).

2 Matrices
----------

Let D be the orthonormal 8-point DCT-II, with rows as basis functions,
so that an ideal IDCT reconstructs the block P = D\ :sup:`T` X D. Let
T\ :sub:`8` be the H.264 8x8 forward core transform in units of one (rows
scaled by 1/8 from the integers 8, 12, 10, 6, 4 and 3, as in the
standard's inverse) and C\ :sub:`4` the 4x4 forward core transform. The
target of the conversion is Y = T P T\ :sup:`T` for the real-valued P.

The matrices of each output set are listed below.

======================  =====================================================  =====================
Set                     Column matrix (top, bottom)                            Row matrix B
======================  =====================================================  =====================
0 luma, frame DCT       A = T\ :sub:`8` D\ :sup:`T`, none                      A\ :sup:`T`
1 chroma                A = diag(C\ :sub:`4`, C\ :sub:`4`) D\ :sup:`T`, none   A\ :sup:`T`
2 luma field, upper     T\ :sub:`8` S\ :sub:`0,0` D\ :sup:`T`,                  set 0
                        T\ :sub:`8` S\ :sub:`0,1` D\ :sup:`T`
3 luma field, lower     T\ :sub:`8` S\ :sub:`1,0` D\ :sup:`T`,                  set 0
                        T\ :sub:`8` S\ :sub:`1,1` D\ :sup:`T`
======================  =====================================================  =====================

In a field-DCT macroblock, blocks 0 and 1 hold the top-field lines and
blocks 2 and 3 the bottom-field lines of the left and right halves. Frame
line 8k + 2r + p of output block (k, half) comes from line 4k + r of the
field block of parity p, which the selection matrix S\ :sub:`k,p` (a one
at row 2r + p, column 4k + r) expresses. Output block 2k + half is the
sum of the top field block (half) through the top matrix and the bottom
field block (half + 2) through the bottom matrix, a 16-term column
product. The horizontal direction is unchanged, so the row pass uses the
luma matrix.

The luma column matrix of set 0 has only 22 nonzero entries, because the
even and odd halves of T\ :sub:`8` and D do not mix. The chroma and field
matrices are denser. The model (``model/xcd_model/convert.py``) derives
all of them from these definitions, and the coefficient tables of
``xcd_dot_column`` and ``xcd_dot_row`` hold the same values.

3 Number formats
----------------

Coefficients are the real entries multiplied by 2 to the power of the
fraction bits and rounded to the nearest integer. The formats along the
data path are listed below.

=============================  ==========  ===============================================
Quantity                       Bits        Fraction bits
=============================  ==========  ===============================================
Input coefficient X            12 signed   0
Column coefficient             13 signed   10 (sets 0, 1), 11 (sets 2, 3)
Column sum                     27 bits     as the coefficient, kept modulo 2\ :sup:`27`
H                              17 signed   3 (set 0), 2 (set 1), 1 (sets 2, 3)
Row coefficient                14 signed   11
Row sum                        32 bits     H fraction + 11, kept modulo 2\ :sup:`32`
Output Y                       18 signed   0
=============================  ==========  ===============================================

Both roundings add one half of the last kept bit and shift right
arithmetically (round half up). The shift from the column sum to H is 7,
8, 10 and 10 bits for sets 0 to 3, and from the row sum to Y 14, 13, 12
and 12 bits. The fraction bits of H are chosen per set so that the worst
input (every X at +2047 or -2048 with the signs of the coefficients) stays
inside 17 bits, about 53,600, 52,800 and 41,200 in units of the last bit.
Because H and Y keep only the bits up to the rounding shift plus their
own width, the sums are needed only modulo 2\ :sup:`27` and
2\ :sup:`32`, and the units drop every carry above that.

The output is an integer in the scale of the forward core transform
without quantization scaling. A DC-only luma block with X(0,0) = 1 gives
Y(0,0) = 8, and every output lies within plus or minus 84,900 (chroma
worst case), so the 18-bit field of ``cvrow_t`` never wraps. ``data[j]``
of a row holds column j.

4 Accuracy
----------

The error against the real-valued target comes from the rounding of the
coefficients and of H and from the final rounding. Its bound is derived
from the tables for every output position, once for any 12-bit input
(the sum of the absolute coefficient errors times 2048) and once for
blocks whose ideal reconstruction lies within -256 to 255, as intra and
inter residual blocks of a conforming stream do (the Euclidean norm of
the coefficient errors times 2048 for each input block). The bounds in
units of the output are listed below.

=====================  =============  ==================
Set                    Any input      Input in range
=====================  =============  ==================
0 luma, frame DCT      8.3            4.3
1 chroma               27.7           6.8
2, 3 luma, field DCT   21.8           7.8
=====================  =============  ==================

One unit of an input coefficient is about eight units of the output, so
in-range blocks are converted to within one input unit. On random
in-range blocks, 79% of the outputs equal the rounded target, the RMS
error is 0.41 and the largest error seen is 3.05.

5 Dot-product units
-------------------

The column unit (``xcd_dot_column``) forms one coefficient of H a cycle
from twelve products. Slots 0 to 3 take the even input rows (u = 0, 2, 4,
6), slots 4 to 7 the odd rows of the top block and slots 8 to 11 the odd
rows of the bottom block. In the field sets every even bottom
coefficient is exactly plus or minus the top coefficient of the same
row, because the even DCT basis functions of lines r and 7 - r are
equal. An even slot therefore multiplies the sum or the difference of
the two input blocks, chosen by the coefficient table for each set and
row. The frame and chroma sets use at most six slots (the luma rows use
only the even or only the odd inputs), and the odd bottom slots see zero
coefficients there.

The row unit (``xcd_dot_row``) forms one output coefficient a cycle from
six products. Every output column weights term 6 and at most one of
terms 0, 2 and 4 among the even terms of H, in both the luma and the
chroma matrix, so slot 0 selects that term, slot 1 takes term 6 and
slots 2 to 5 take the odd terms.

Both units multiply in radix-4 Booth form. The coefficient digits come
straight from the constant tables, so no encoder is built. Each partial
product is stored as its magnitude XOR the digit sign with the top bit
inverted, and one constant row for each table entry adds the negation
bits, balances the inverted sign bits and adds the rounding half. The 85
rows of a column unit (43 of a row unit) are reduced by 3:2 compressors
to 12 (10) rows in one stage and to two rows in the next, and the carry
propagate addition and the rounding shift form the last stage. The sums
are exact, so the results equal the sixteen-term and eight-term sums of
section 3 bit for bit.

6 Timing
--------

The array accepts one ``dqrow_t`` a cycle while a bank is free and
returns one ``cvrow_t`` a cycle at most. In steady state a macroblock
takes exactly 384 / ``DOT_UNITS`` cycles for frame-DCT and field-DCT
macroblocks alike. From an idle array, the last row of a macroblock
leaves 384 / ``DOT_UNITS`` plus 22 to 28 cycles after its last input row
is accepted.

The pipeline stages after issue are listed below.

=====  ==========================================  ==============================================
Cycle  Column pass                                 Row pass
=====  ==========================================  ==============================================
1      Column of X from the buffer, even sums      Row of H from the transpose buffer, term select
2      Booth rows, reduction to 12 rows            Booth rows, reduction to 10 rows
3      Reduction to two rows                       Reduction to two rows
4      Addition and rounding to H                  Addition and rounding to Y
5      Write of H                                  Row assembly, output queue
=====  ==========================================  ==============================================

The row pass issues a group of ``DOT_UNITS`` coefficients only when every
row of H that it reads is complete, and the column pass only when the
transpose buffer row that it writes has been read. The transpose buffer
holds one block (8 rows of H). The output queue holds four rows, and the
row pass reserves a place before it issues the last coefficient of a
row, so that ``cv_ready`` stops the row pass rather than the pipeline.

7 Bank schedule
---------------

The coefficient banks are two ping-pong pairs of 256x48 single-port SRAMs
(``u_coef_a0`` and ``u_coef_a1`` form bank A, ``u_coef_b0`` and
``u_coef_b1`` bank B). A row is one word pair at address 8 x block + row,
with coefficients 0 to 3 in the first SRAM and 4 to 7 in the second.
Rows of a macroblock are written into one bank until the row with
``mb_last``, and the banks alternate. ``mbinfo_t`` is taken with the
first row.

The loader reads a full bank one row a cycle into an input buffer of four
block slots (8 rows of 8 coefficients each), used as a ring. Frame-DCT
macroblocks are read in block order. Field-DCT macroblocks are read in
the order 0, 2, 1, 3, 4, 5, so that each field pair occupies two
neighbouring slots and serves both output blocks of its half without a
second read. A slot is released when the column pass has issued its last
task, after output block 3 for the field pairs. The bank is released to
the writer as soon as its last row has been read, which is some blocks
before the conversion of that macroblock ends, so the writer can fill it
while the array still converts.

8 Ports
-------

The ports are listed below.

===============  =====  ==========  ==============================================
Port             Dir    Type        Function
===============  =====  ==========  ==============================================
``dq_valid``     in     1           Input row valid
``dq_ready``     out    1           Input row accepted (a bank is free)
``dq``           in     dqrow_t     Dequantized row, 12-bit coefficients
``dq_info``      in     mbinfo_t    Side data, valid with the first row
``cv_valid``     out    1           Output row valid
``cv_ready``     in     1           Output row accepted
``cv``           out    cvrow_t     Converted row, 18-bit coefficients
``cv_info``      out    mbinfo_t    Side data, stable with every row of the macroblock
===============  =====  ==========  ==============================================

``DOT_UNITS`` is accepted from 1 to 4. Every value divides 384, so a
group of coefficients never spans two macroblocks, but it can span two
rows or two blocks, which the issue logic allows for.

9 Area and timing
-----------------

The estimates below come from a generic synthesis (mapping to the
slow-corner library, no buffering) and will move with the production
synthesis.

==============  ==============  ==================================================
Item            Cells           Note
==============  ==============  ==================================================
Array, 3 units  86,800          9,400 flip-flops, the plan's estimate is 45,000
Array, 2 units  55,700          8,100 flip-flops
Column unit     11,200          twelve Booth slots, 85 rows
Row unit        7,000           six Booth slots, 43 rows
==============  ==============  ==================================================

The units take about 18,000 cells a pair, and the shared buffers about
32,000 at three units. Most of the shared part is the input buffer of
four block slots (3,072 flip-flops with their write enables) and its
read multiplexers, which give each column unit sixteen 32:1 selections
of 12 bits. The enables of the input buffer, the transpose buffer and
the output queue map to multiplexers here, which clock gating removes.

Within the units every stage is at most 5.2 ns of logic at the slow
corner without buffering (the carry propagate addition of the row unit
is the longest). The column operand stage reads the input buffer through
the 32:1 multiplexers and forms the even sums, about 3.7 ns of logic
behind the fanout tree of the slot and column selects, which buffering
must keep near 1.5 ns.
