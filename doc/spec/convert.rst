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
384 / ``DOT_UNITS`` cycles in either pass (192 at two units). A column unit has twelve multiplier slots and a row unit six,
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

The unit takes the set and the row one cycle ahead of the
column of X. It registers them beside its table lookups, and it decodes
there whether each even slot takes the top block alone, the sum or the
difference, so that the adders of the operand stage see registered
controls.

The row unit (``xcd_dot_row``) forms one output coefficient a cycle from
six products. Every output column weights term 6 and at most one of
terms 0, 2 and 4 among the even terms of H, in both the luma and the
chroma matrix, so slot 0 selects that term, slot 1 takes term 6 and
slots 2 to 5 take the odd terms.

Both units multiply in radix-4 Booth form. The coefficient digits come
straight from the constant tables, so no encoder is built. The row unit
registers each digit already decoded (one, two and negative), once for
each half of the row. Each partial product is stored as its magnitude XOR the digit sign with the top bit
inverted, and one constant row for each table entry adds the negation
bits, balances the inverted sign bits and adds the rounding half. The 85
rows of a column unit (43 of a row unit) are reduced by 3:2 compressors
to 12 (7) rows in one stage and to two rows in the next, and the carry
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
0      Set and row into the unit, even-sum decode  Issue
1      Column of X from the buffer, even sums      Row of H from the transpose buffer, term select
2      Booth rows, reduction to 12 rows            Booth rows, reduction to 7 rows
3      Reduction to two rows                       Reduction to two rows
4      Addition and rounding to H                  Addition and rounding to Y
5      Write of H                                  Row assembly, output queue
=====  ==========================================  ==============================================

The row pass issues a group of ``DOT_UNITS`` coefficients only when every
row of H that it reads is complete, and the column pass only when the
transpose buffer row that it writes has been read. The row pass reserves
a place in the output queue before it issues the last coefficient of a
row, so that ``cv_ready`` stops the row pass rather than the pipeline.
The depth of the transpose buffer follows the unit count, as listed below.
The output queue holds four rows at every count. With two rows at two
units, the requantizer's stalls reached back into the array and the
workload took 242 cycles a macroblock instead of 213.

============  ==================  ============
Units         Transpose buffer    Output queue
============  ==================  ============
1 and 2       4 rows of H         4 rows
3 and 4       8 rows of H         4 rows
============  ==================  ============

Where ``DOT_UNITS`` divides eight (1, 2 and 4), a group of coefficients
starts on a multiple of ``DOT_UNITS``, so unit d only ever reads and
writes the columns j with j mod ``DOT_UNITS`` = d. The issue logic states
this alignment explicitly, and synthesis drops the multiplexers for the
other columns.

7 Bank schedule
---------------

The coefficient banks are two ping-pong pairs of 256x48 single-port SRAMs
(``u_coef_a0`` and ``u_coef_a1`` form bank A, ``u_coef_b0`` and
``u_coef_b1`` bank B). A row is one word pair at address 8 x block + row,
with coefficients 0 to 3 in the first SRAM and 4 to 7 in the second.
Rows of a macroblock are written into one bank until the row with
``mb_last``, and the banks alternate. ``mbinfo_t`` is taken with the
first row.

The loader reads a full bank one row a cycle into an input buffer of two
pairs of block slots (8 rows of 8 coefficients each), a top slot and a
bottom slot in each pair. Output block k always reads pair k mod 2, so
the top operands of a column unit come from one of two slots and the
bottom operands from one of the other two. A frame-DCT or chroma block
fills the top slot of its pair, and the bottom slot is unused. A field
pair fills both slots of its pair, the top-field block in the top slot,
and serves both output blocks of its half without a second read.
Field-DCT macroblocks are read in the order 2, 0, 3, 1, 4, 5. The
bottom-field block comes first because its slot is already free while
the chroma block of the previous macroblock still holds the top slot of
the same pair, which four units need to keep the rate.

Every slot has a busy flag, set when the loader starts to fill it, and a
ready flag, set when its last row has arrived. The loader waits while the
slot of the next block is busy, and the column pass waits while a slot
that it reads is not ready. The column pass clears both flags of a slot
when it issues the last task that reads the slot, which is the end of
the output block for frame and chroma blocks and the end of output block
2 or 3 for the field pairs. The bank is released to the writer as soon
as its last row has been read, which is some blocks before the
conversion of that macroblock ends, so the writer can fill it while the
array still converts.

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
Array, 2 units  48,900          7,350 flip-flops
Array, 3 units  79,000          10,110 flip-flops
Column unit     11,100          twelve Booth slots, 85 rows
Row unit        6,700           six Booth slots, 43 rows
==============  ==============  ==================================================

The units take about 17,800 cells a pair, and the shared part about
13,200 at two units. The shared part is mainly the input buffer (3,072
flip-flops with their write enables), its 8:1 read multiplexers (two
slots of four columns for each operand), the transpose buffer of four
rows and the output queue. The enables of these buffers map to
multiplexers here, which clock gating removes.

Select and enable registers are copied so that no register drives more
than about 64 loads in this synthesis. The copies are marked to keep,
because synthesis would merge them again. Each operand of a column unit
has its own copy of the pair and column selects, each term of H read by
a row unit its own copy of the row select, and the row enables of the
input buffer and the pointers of the output queue are registered in
three and six copies.

At the slow corner without buffering, every stage ends within 5.7 ns of
the clock edge, clock-to-output included, and the largest load on a
register at two units is 72 pins (a row enable of the input buffer). The longest
path is the column operand stage: a select copy, the 8:1 read
multiplexer and the 13-bit even sum, about 4.4 ns of logic behind
1.35 ns of clock-to-output. The first Booth and reduction stage of the
column unit follows at about 5.6 ns.
