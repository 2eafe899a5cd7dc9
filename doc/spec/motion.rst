.. ==============================================================
.. motion.rst   Vector remapper and above-row store
.. ==============================================================

Vector remapper and above-row store
===================================

1 Design
--------

The remapper turns the ``mb_t`` records of the parser into one ``mbh_t``
record for every macroblock address of the picture, skipped macroblocks
included. ``xcd_remap_vectors`` rebuilds the MPEG-2 vectors and expands skip
runs into one descriptor a cycle. ``xcd_remap`` fetches the row above from
``u_above_mv``, forms the H.264 predictions, skip decisions and vector
differences, and writes the vectors back for the next row.
``xcd_above_store`` owns ``u_above_mv`` and arbitrates the remapper and the
intra predictor.

The modules and their synthesized sizes in run R19 are listed in the
following table.

=====================  ==========  =========  ===============================
Module                 Plan cells  Synthesis  Storage
=====================  ==========  =========  ===============================
``xcd_remap``          10,000      16,094     Descriptor queue (8), column
(with vectors)                                FIFO (6), 120 column states
``xcd_above_store``    (in above)  1,810      ``u_above_mv`` (1P 256x64),
                                              4-entry write queue
=====================  ==========  =========  ===============================

The remapper is a pipeline of five steps. The vector stage emits a
descriptor (position, lists, quarter-pel vectors, skipped, intra) a cycle
for skipped macroblocks and one after eight cycles of reconstruction for a
coded one. The queue also stores the row above and the column of C with each
descriptor. The fetch stage reads the words of the row above that the
descriptor needs. The window stage holds the above-left (D), above (B) and
above-right (C) columns. Column C, or D where C is unavailable, is picked
as the macroblock enters the prediction stage, together with its
neighbours' availability. The prediction stage computes the median
predictions and the P skip test. The window keeps the sign and zero flags
of each list 0 vector, so the skip test is decided from the flags without
waiting for the median. The last stage computes the differences and
their context increments and drives ``mbh``, which is registered.

2 Vector reconstruction
-----------------------

Vectors are rebuilt as ISO/IEC 13818-2 section 7.6.3 gives them, from
``motion_code`` (six bits with ``motion_code_msb``), ``motion_residual`` and
the picture's f_codes. Index i of the code arrays is 4r + 2s + t (r the
vector, s 0 forward and 1 backward, t 0 horizontal and 1 vertical), and bit
2r + s of ``field_select`` is ``motion_vertical_field_select[r][s]``. The
predictors PMV[r][s][t] are kept in half-pel units, vertical in frame lines.
One index is rebuilt a cycle, in index order. Its decoded difference and its
predictor are registered a cycle ahead, which is safe because no index reads
the predictor that the index before it writes.

The predictors are reset to zero at the first macroblock of every slice
(``slice_first``), at an intra macroblock without concealment vectors, at a
non-intra P macroblock without forward motion, and at every skipped
macroblock of a P picture. A skipped B macroblock keeps them. Concealment
vectors (``pic.concealment_motion_vectors``) update PMV[0][0] and PMV[1][0]
like a forward frame vector and give no H.264 motion.

The prediction type is frame when ``frame_pred_frame_dct`` is set or
``motion_type`` is 0 or 2, field when ``motion_type`` is 1 and dual prime
when it is 3. A skipped B macroblock repeats the lists of the last non-intra
coded B macroblock (forward at the start of a picture) with the frame vector
PMV[0][s] of each.

3 Frame vectors
---------------

H.264 vectors are quarter-pel and carried in 14 bits, two's complement. The
conversion of each list's MPEG-2 vectors is given in the following table;
v[r][t] is the reconstructed vector r and fs[r] its field select.

==========  ==========================  ========================================
Prediction  Horizontal                  Vertical
==========  ==========================  ========================================
Frame       2 v[0][0]                   2 v[0][1]
Field       v[0][0] + v[1][0]           2 (v[0][1] + v[1][1] + fs[0] + fs[1] - 1)
Dual prime  2 v[0][0]                   4 v[0][1]
==========  ==========================  ========================================

The field rule takes the mean of the two field displacements, each expressed
in frame quarter-pels: a field vector v from field f of the reference, used
by field p of the macroblock, moves by 4 v + 4 (f - p) frame quarter-pels.
Both displacements are even, so the mean is exact. Dual prime is taken as
two same-parity field vectors and its dmvector is not used. The 14-bit
carrier is exact for every frame vector and for field vectors up to a
vertical f_code of 7; MPEG-2 main profile allows 5.

Two sources of prediction mismatch are known, and a decoder of the output
will differ from the MPEG-2 reconstruction because of them:

1. The single frame vector of a field-predicted or dual-prime macroblock,
   which replaces two field predictions by one frame prediction.
2. The interpolation filter. H.264 interpolates luma half-pel positions with
   its six-tap filter and chroma at eighth-pel with its bilinear filter,
   where MPEG-2 averages two or four samples and truncates the chroma vector
   to half-pel.

4 Macroblock types and differences
----------------------------------

Every macroblock uses the 16x16 partition with reference index 0 in each
list it uses. The types are chosen as given in the following table.

====================================  ==========================================
MPEG-2 macroblock                     ``mb_type``
====================================  ==========================================
Intra (every one of an I picture)     I_NxN
Coded P (with or without motion)      P_L0_16x16
Skipped P, skip vector zero           P_Skip
Skipped P, skip vector not zero       P_L0_16x16, cbp 0
Coded or skipped B                    B_L0_16x16, B_L1_16x16 or B_Bi_16x16 by its
                                      lists (a coded B without lists is B_L0)
====================================  ==========================================

The prediction follows ISO/IEC 14496-10 section 8.4.1.3. A is the left
macroblock, B the one above, C the one above and to the right, replaced by D
(above and to the left) when C is outside the picture. All neighbours inside
the picture are available, because the picture is one slice. An intra
neighbour, or one that does not use the list, has reference index -1 and a
zero vector. When B and C are both outside the picture and A is inside, B and
C take A's values. When exactly one neighbour has reference index 0, its
vector is the prediction, otherwise the median of each component is.

The P skip vector is zero when A or B is outside the picture, or when A or B
has reference index 0 and a zero vector, and the median prediction otherwise.
A skipped MPEG-2 P macroblock has a zero vector, so it becomes P_Skip exactly
when the P skip vector is zero.

``mvd`` is the vector less its prediction, wrapped to 14 bits, for each list
the macroblock uses, and zero otherwise and for P_Skip and I_NxN.
``mvd_inc_*`` is 0 when absMvdComp(A) + absMvdComp(B) is below 3, 2 when it
is above 32, and 1 otherwise, where a neighbour outside the picture, intra,
P_Skip or not using the list counts 0. Lists that are not coded have an
increment of 0. ``residual`` is set for every macroblock that the parser
coded, and ``pic_last`` on address ``mb_width * mb_height - 1``.

5 Above row
-----------

A column of the row above is described by three flip-flops and up to two
words of ``u_above_mv``, as given in the following table.

===========  ======================  ==============================================
State        Written by              Words
===========  ======================  ==============================================
``000``      Intra macroblock        2x and 2x+1 hold the intra predictor's edges
``001``      P_Skip                  None: list 0, reference 0, zero vector, mvd 0
``x10``      Other inter, list 0     2x: [13:0] mv x, [27:14] mv y,
                                     [33:28] min(abs mvd x, 33),
                                     [39:34] min(abs mvd y, 33)
``1x0``      Other inter, list 1     2x+1, same layout
===========  ======================  ==============================================

Only P_Skip is represented by its state alone. Every other inter macroblock,
skipped ones included, writes the words of its lists, because the macroblock
below needs its vector difference for the context increment and the binarizer
needs the distinction from P_Skip. For example, a skipped P macroblock whose
neighbours A, B and C all carry (40,0) is coded as P_L0_16x16 with mvd
(-40,0), and the macroblock below it sees absMvdComp 40 from B.

The fetch for macroblock x reads column x+1 (and column 0 at the start of a
row). It reads the words of the lists that the macroblock uses and, for the
last skip before a coded macroblock, for coded macroblocks and for column
``mb_width - 2``, every word that the column holds. A column is read only
after the remapper's own write of the same column in the row above has left
its write stage, and the vector stage takes a coded ``mb_t`` only when the
fetch has read the row above for every earlier macroblock.

A write is placed in the store's queue one macroblock after its own, when
its right neighbour is known. Bits 62:55 of the written word carry an intra
count and bit 63 is set. The store commits the write only when the intra
predictor has finished that many intra macroblocks. The count is the number
of intra macroblocks before the writing macroblock, plus one when the right
neighbour is intra and the column still holds intra pixels of the row above.
This keeps the above-left and above-right pixels of an intra macroblock in
place until its edges are written, and orders every remapper write after
every older intra write of the same column.

The intra predictor is not always behind the remapper. Under back-pressure
from the binarizer a skip run holds the remapper while the coefficient path
and the intra predictor go on, so an intra macroblock can finish before the
remapper has read the row above for the macroblocks to its left. Its edge
writes replace column x, which the fetch reads for macroblock x-1 (or for
macroblock 0 itself when x is 0) and the remapper uses as C of x-1, B of x
and D of x+1. The store therefore holds the writes of the n-th intra
macroblock until ``am_intra_fetched``, the remapper's count of intra
macroblocks whose last fetch request has left, reaches n. Both counts run
over the life of the block, modulo 256, and count every intra macroblock. A
held write waits only for the fetches of its own and earlier macroblocks,
and none of those waits for it, so the two orders cannot block each other.

The rules that the intra predictor must keep for this are:

1. For each intra macroblock it writes word 2x and then word 2x+1, exactly
   once, in every row including the last, and the store counts these odd
   writes.
2. It reads every above word that an intra macroblock needs before the odd
   write of that macroblock.
3. It reads no word of an inter column of its own row.
4. It holds each request until the store grants it.

The store serves, in order of priority: a read of the intra predictor, or a
write of it that the fetch count allows, the head of the write queue when its
count is reached and either no remapper read is waiting, the read needs a
queued word or the queue is full, then the remapper's read. The fetch count
is compared in a register, so an intra write is granted at the earliest in
the second cycle after the count allows it. A remapper write is granted when
the queue has room. Read data of a granted request appears on both
``*_rdata`` two cycles later. An intra write to a word whose queued write is
already released cancels that write, which is then older.

6 Throughput
------------

With ``mbh_ready`` high the remapper retires one skipped macroblock a cycle,
P_Skip runs and skip runs below an intra row included. The median, skip test
and left-neighbour update do not form a loop, because a macroblock's vectors
are known before its prediction, and the context increment uses the left
neighbour's difference from the previous cycle. A skipped macroblock that
writes (P_L0_16x16 or a B type) needs a read and a write of the single-port
macro, so a run of them under an inter row retires one every two cycles and
a B_Bi run, with two words each way, one every four. The binarizer takes 12 to 17 bins for each of them.
A coded macroblock takes ten cycles.

7 Verification
--------------

``tests/units/motion/run`` compares the RTL of the remapper and the store
with ``model/xcd_model/motion.py`` on random I, P and B pictures (field and
frame prediction, concealment vectors, motion codes of 16, skip rates of 20%
to 80%) with and without stalls on both handshakes, and with a stand-in
intra predictor that checks every above word it reads and holds each request
until the store grants it. Directed runs cover
the skip with a vector difference of section 5, the intra edges of row y-1
with inter and intra neighbours in row y (intra predictor behind and ahead),
and full rows of skips in P and B pictures with one retired a cycle.
