.. ==============================================================
.. front.rst   Stream input, parsers and inverse quantizer
.. ==============================================================

Stream input, parsers and inverse quantizer
===========================================

Design
------

The front end turns the input link words into dequantized coefficient rows
and macroblock records. ``xcd_stream_in`` registers the link at the pins and
buffers the words in ``u_fifo_in``. ``xcd_headers`` holds the bit window,
finds start codes, parses the sequence, GOP and picture layers for each
channel and hands every slice to ``xcd_mb_parser``. The macroblock parser
decodes the slice through three VLC tables and sends one ``mb_t`` record to
the remapper, one ``mbinfo_t`` record to the inverse quantizer and the
coefficient tokens (``coef_t``) of every macroblock that MPEG-2 codes.
``xcd_iq`` dequantizes the tokens and sends 48 ``dqrow_t`` rows for each such
macroblock. Skipped macroblocks produce no record of their own and are
carried by ``skip_run`` of the next record.

The units and their synthesized sizes in run R19 are listed in the
following table.

=================  ==========  =========  ==================================
Module             Plan cells  Synthesis  Storage
=================  ==========  =========  ==================================
``xcd_stream_in``  1,500       1,477      ``u_fifo_in`` (2P 256x32), 4 runs
``xcd_headers``    7,000       3,286      64-bit bit buffer, 3 channel states
``xcd_mb_parser``  8,000       3,543      Macroblock and token registers
``xcd_iq``         5,000       7,018      One 64 x 12-bit block buffer,
                                          8-token queue
=================  ==========  =========  ==================================

The parser takes four cycles for each VLC (table request, two cycles of table
latency, decode) and one cycle for each fixed-length field. The dense
I-picture workload (78.7 coded bits a macroblock, every block coded) is
parsed in 113 cycles a macroblock, and the inverse quantizer sends a row a
cycle, so neither limits the 220 cycles a macroblock of the block.

Stream input
------------

A word is taken from the link in a cycle where ``si_valid``, ``si_ready`` and
``port_en`` are all high. ``si_ready`` comes straight from a register and the
input fields are registered at the pins. ``si_ready`` is high while the FIFO
has room for the words that can be in flight (fewer than 252 words stored)
and fewer than four tag runs are open. ``si_ready`` follows ``drain_req``
one cycle late, and from then on it falls after the word that carries
``si_last``, so a run already begun is always taken to its end and no new run
is begun. Every word taken
is then parsed and transcoded. The unit reports ``idle`` to core control
when ``si_ready`` is low and the pin register, the FIFO, its read pipeline
and its output buffer are empty. The header parser reports ``idle`` in its
idle state with no access unit open.

A tag run is the sequence of words of one channel that ends with ``si_last``.
It carries one access unit: a picture with the headers ahead of it. The rules
for the link fields are given in the following table.

==========  ====================================================================
Field       Rule
==========  ====================================================================
si_data     Bytes in stream order, byte 0 in [31:24]
si_keep     Read only on the word with ``si_last``: 1000, 1100, 1110 or 1111
            give 1 to 4 bytes, any other value gives none. Other words carry
            four bytes.
si_chan     0 to 2. A run on tag 3 is discarded and counts one stream error.
si_last     Ends the run. A run whose tag changes before ``si_last`` ends at
            its last word as a truncated access unit.
==========  ====================================================================

Header parser
-------------

Bit window
~~~~~~~~~~

The bit buffer holds 64 bits and loads a word when 32 or fewer are left.
``bits_window`` gives the next 32 bits of the access unit, first bit in
[31]. ``bits_avail`` gives the number of valid bits (0 to 32), or 63 once the
last word of the access unit is in the buffer, in which case the window is
padded with zero bits. A take of ``bits_count`` bits (0 to 32) in a cycle with
``bits_take`` high shows the new window in the next cycle. The parser reads
only while ``bits_avail`` is 32 or more. Words of the next access unit are
loaded only after the current one is finished. While ``cfg.enable`` is low no
word is taken between pictures. The words of a picture that core control has
accepted are taken up to the picture's end whatever ``cfg.enable`` is, so
that the picture finishes without a stall. The runs of a channel whose
``cfg.chan_enable`` bit is low when the run begins are discarded without an
error.

Accepted syntax
~~~~~~~~~~~~~~~

Start codes are found on byte boundaries. Bytes between start codes that
are not used are skipped, and marker bits are not checked. The start codes
are handled as in the following table.

=============  =================================================================
Code           Handling
=============  =================================================================
B3             Sequence header. Sizes are kept, the two matrices (or their
               defaults) are written to ``tbl_qmat_in``, and a sequence
               extension must follow.
B5 id 1        Sequence extension, right after a sequence header. Chroma format
               must be 4:2:0, the picture at most 120 x 68 macroblocks.
B5 id 8        Picture coding extension, right after a picture header
B5 id 2, 4, 7  Skipped
B8             GOP header. ``closed_gop`` is kept for the channel, and the
               channel's next picture record carries ``gop_start``.
00             Picture header. The channel must have a valid sequence.
01 to AF       Slice. The first one offers the picture.
B2             User data, skipped
B7             Sequence end. The channel needs a new sequence header, and
               that header sets pending IDR.
=============  =================================================================

The picture header must carry coding type 1, 2 or 3, the picture coding
extension ``picture_structure`` = 3, and the ``f_code`` values in use
(forward for P pictures and for I pictures with concealment vectors, both
for B pictures) must lie in 1 to 9. Slices of a picture must come in row
order: a slice starts on the row after the last complete row, and a row
whose slice ended before its last macroblock continues in the next slice.
The first macroblock of such a continuing slice must lie past the last
macroblock coded in the row, or the slice is rejected as a stream error. In
a P or B picture a gap between the two is accepted, and the content of the
macroblocks in it is not defined. An I picture has no skipped macroblocks,
because an H.264 I slice cannot code one, so in an I picture a slice must
start at the column after the last one coded in its row (column 0 on a new
row), and a macroblock address increment above 1 inside a slice is a
stream error. A slice header with ``quantiser_scale_code`` = 0 is
rejected. Vertical sizes above 2800 lines, and so
``slice_vertical_position_extension``, are outside the accepted sizes.

For an interlaced sequence (``progressive_sequence`` = 0) the picture height
is ``2 * ceil(vertical_size / 32)`` macroblocks, otherwise
``ceil(vertical_size / 16)``.

Channel state and picture record
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each channel keeps its picture size, a valid-sequence flag, the anchor count
(0, 1 or 2), a pending-IDR flag, ``closed_gop``, the next ``frame_num``, a
GOP-start flag and a sequence-end flag. Reset and every stream error of the
channel clear the anchor count and set pending IDR. A sequence header does
the same when it follows a sequence end code of the channel or when it
changes the channel's picture size in macroblocks, because the new SPS can
only take effect at an IDR picture. A repeated sequence header of the same
size without a sequence end code changes neither. The picture record is
built as in the following table.

=====================  ===========================================================
Field                  Value
=====================  ===========================================================
``idr``                I picture with pending IDR. A GOP header with
                       ``closed_gop`` = 1 also sets pending IDR.
``frame_num``          0 for an IDR picture, then the channel's count of reference
                       pictures since it, modulo 256. A B picture takes the value
                       without counting.
``gop_start``          First picture offered on the channel after a GOP header
``f_code_*``           As coded, 15 where unused
other fields           As coded in the picture header and its extension
=====================  ===========================================================

After an IDR picture the anchor count is 2 if the last GOP header of the
channel was closed and 1 otherwise. Every other I or P picture adds one
(saturating at 2). A P picture with no anchor and a B picture with fewer
than two are dropped without an error: the rest of the run is discarded and
nothing is offered.
The drop is decided once the picture coding extension has been read and
checked, so an error found up to that point is counted, and none is counted
in the rest of the run, slices included.

Picture hand-over
~~~~~~~~~~~~~~~~~

``pic`` and the channel's matrices change only while the pipeline is empty.
``pic_ready`` must therefore be a level from core control that is high when a
picture can start, whether or not ``pic_valid`` is high. The header parser
waits for ``pic_ready`` before it writes the matrices of a sequence header and
before it loads ``pic`` and raises ``pic_valid``. The transfer is the cycle in
which both are high, and ``pic`` then holds until the next transfer. The
first slice is handed to the parser only after the transfer.

``pic_end`` is a one-cycle pulse at the end of an offered picture: at the
first start code after its slices that is not a slice, or at the end of the
run. ``stream_error`` is a one-cycle pulse for every rejected run. If the
picture had been offered and not yet ended, the parser first completes it
with filler macroblocks, and ``pic_end`` is then pulsed in the same cycle as
``stream_error``. The core control has the packer withdraw such a picture
(core control specification, failed pictures).
A start code that ends a picture with all its rows ends it normally, even
when the run is then rejected. ``pic_end`` is pulsed alone in that case, the
picture is kept, and the error is still counted.

Errors
~~~~~~

Each error pulses ``stream_error`` once and discards the rest of the run,
and a picture that was already offered is completed with filler macroblocks
first. ``ERROR_COUNT`` counts these pulses. The conditions are listed in the
following table.

========  ======================================================================
Offered   Condition
========  ======================================================================
Never     Run on tag 3
Never     Sequence header without a sequence extension, chroma format other
          than 4:2:0, picture size out of range
Never     Extension id other than 1, 2, 4, 7 and 8, or id 1 or 8 out of place
Never     Picture header without a valid sequence, coding type other than I, P
          or B, field picture, ``f_code`` out of range
Never     Picture coding extension missing, picture header without slices, run
          ending in a picture's headers
Possibly  Start code B0, B1, B4, B6 or above B8
Possibly  Slice out of row order, slice ``quantiser_scale_code`` = 0
Yes       Continuing slice whose first macroblock lies at or before a column
          already coded in its row
Yes       Skipped macroblock in an I picture: a slice that does not start at
          the next column of its row, or an address increment above 1
Yes       Other slice error reported by the parser
Yes       Picture ended before its last row
========  ======================================================================

A run of sequence and GOP headers without a picture header is not an error,
and its headers take effect.

Slice hand-over
~~~~~~~~~~~~~~~

``slice_go`` is a one-cycle pulse with ``slice_mb_y`` and
``slice_qscale_code`` held. The window then belongs to the parser until
``slice_done``, a one-cycle pulse in which ``bits_take`` is low and
``bits_count`` gives the slice status: 0 when the slice ended on the last
macroblock of its row, 1 when it ended earlier in the row, 2 on an error.

A ``slice_go`` with ``slice_qscale_code`` 0, which no slice can carry, is a
fill request for a failed picture. With ``slice_mb_y`` 0 the parser fills
the whole picture, because no slice of it was started. With ``slice_mb_y`` 1
it fills from the macroblock after the last record of the picture to the
end, and does nothing when that record was the last macroblock. The parser
reads no bits during a fill and ends it with ``slice_done``.

Quant matrix table
~~~~~~~~~~~~~~~~~~

``tbl_qmat_in`` holds two weights a word in zig-zag order: weight ``i`` of
matrix ``m`` (0 intra, 1 non-intra) of channel ``c`` is in word
``64c + 32m + i/2``, bits [7:0] for even ``i`` and [15:8] for odd ``i``. A
sequence header writes all 64 words of its channel, one a cycle, the default
intra matrix or 16 where no matrix is loaded. Words 192 to 255 are not used.
The boot image holds the defaults for the three channels.

Macroblock parser
-----------------

Records
~~~~~~~

One ``mb_t`` and one ``mbinfo_t`` record leave for every macroblock that is
not skipped, before its blocks are parsed. The fields follow the MPEG-2
syntax with the rules of the following table.

=====================  ===========================================================
Field                  Rule
=====================  ===========================================================
``mb_x``, ``mb_y``     Macroblock position
``slice_first``        First macroblock of its slice
``skip_run``           Macroblocks skipped before this one in the slice, 0 for
                       the first
``motion_type``        As coded, 2 (frame) where not coded
``dct_type``           As coded, 0 where not coded
``qscale_code``        ``quantiser_scale_code`` in force
``cbp``                Bit 5 is block 0 (MPEG-2 order), 63 for intra, 0 without
                       pattern
``field_select``       Bit ``2r + s``: ``motion_vertical_field_select[r][s]``
``motion_code``        Entry ``4r + 2s + t``: low five bits of the six-bit two's
                       complement ``motion_code[r][s][t]``; zero where not coded
``motion_code_msb``    Bit ``4r + 2s + t``: bit 5 of that code
``motion_residual``    Entry ``4r + 2s + t``, zero where not coded
=====================  ===========================================================

Concealment vectors of intra macroblocks are carried in the forward entries
with ``motion_fwd`` = 0. Dual prime is rejected.

Filler macroblocks complete a failed picture in raster order. Each is intra
with ``cbp`` 63, ``qscale_code`` 8, ``motion_type`` 2, ``dct_type`` 0,
``skip_run`` 0 and no motion codes, and only the first has ``slice_first``
set. Every block carries one intra DC token of ``128 << intra_dc_precision``
(mid-grey) and an end-of-block token.

Coefficient tokens
~~~~~~~~~~~~~~~~~~

The tokens of a macroblock follow its coded blocks in order. ``mb_start``
marks the first token of the macroblock and ``mb_last`` the last. The token
kinds are given in the following table.

==========================  ====================================================
Token                       Meaning
==========================  ====================================================
``dc`` = 1, ``eob`` = 0     Intra DC, ``level`` = QF[0][0] after DC prediction
``dc`` = 0, ``eob`` = 0     Coefficient: ``run`` zeros in scan order, then
                            ``level`` (-2047 to 2047, never 0)
``dc`` = 0, ``eob`` = 1     End of block ``block``
``dc`` = 1, ``eob`` = 1     Macroblock without coded blocks, the only token
==========================  ====================================================

DC predictors start at ``128 << intra_dc_precision`` at each slice and after
every skipped or non-intra macroblock. An error inside the blocks of a
macroblock ends it with an end-of-block token for the current block, with
``mb_last`` set, so that the rows of that macroblock still leave the inverse
quantizer. The parser reports an error for: a code that has no table entry,
an address beyond the row, a first macroblock of a slice at or before the
last record of its row, a skipped macroblock in an I picture, motion type 0
or dual prime,
``quantiser_scale_code`` 0, an intra DC outside 0 to
``2^(8+intra_dc_precision) - 1``, an escape level of 0 or -2048, and a
coefficient past position 63. A slice ends where 23 zero bits stand at the
start of a macroblock other than its first.

VLC tables
~~~~~~~~~~

Every VLC is decoded with one read of a 256 x 16 table. The class of the
window is found from its leading zeros ``z`` (counted up to a cap), or, for
elements that count ones too and where ``z`` is 0, from its leading ones
``o``. The class gives a base, a width ``k`` and a shift. The table address is
the base plus the ``k`` window bits that follow the first ``shift`` bits
(the prefix and its terminating bit, or the capped prefix alone). A window
that falls into no class reads word 255, which is zero. Shorter codes fill
every word that starts with them.

Words of ``tbl_vlc_mb`` are ``{valid, length[4:0], value[9:0]}``, with the
length of the code without a sign bit. The values are given in the following
table.

==========================  ==================================================
Element                     Value
==========================  ==================================================
``addr_inc``                Increment 1 to 33, 0 for the escape (add 33)
``mbtype_i/p/b``            Flags: [4] intra, [3] pattern, [2] backward,
                            [1] forward, [0] quant
``cbp``                     Coded block pattern, MPEG-2 bit order
``motion_code``             Magnitude 0 to 16; a sign bit (1 negative)
                            follows a nonzero code
``dc_luma``, ``dc_chroma``  ``dct_dc_size`` 0 to 11
==========================  ==================================================

Words of ``tbl_vlc_coef0`` (table B-14) and ``tbl_vlc_coef1`` (table B-15)
are ``{length[4:0], run[4:0], level[5:0]}``. The length excludes the sign bit
that follows every coefficient code. A level of 0 marks a special entry: run
1 is the end of block, run 2 the escape (6-bit run and 12-bit level follow,
24 bits in all), run 0 an invalid code. Table B-14 holds the codes that
follow the first coefficient of a block: the first coefficient of a non-intra
block with the bits ``1s`` is run 0, level 1 with sign ``s``, decided in
logic. Intra blocks use table B-15 when ``intra_vlc_format`` is 1.

The classes are listed in the following table. The caps of the leading-zero
count are 8 (``addr_inc``, ``cbp``), 2 (``mbtype_i``), 6 (``mbtype_p``,
``mbtype_b``), 7 (``motion_code``), 1 (``dc_luma``, ``dc_chroma``) and 12
(coefficients); the caps of the leading-one count are 8 (``dc_luma``), 9
(``dc_chroma``) and 7 (``coef1``). The model's ``tables_front`` module gives
the full images.

===========  =============  =========  ====  =  =====
Element      Table          Class      Base  k  Shift
===========  =============  =========  ====  =  =====
addr_inc     tbl_vlc_mb     z=0        0     0  1
addr_inc     tbl_vlc_mb     z=1        1     1  2
addr_inc     tbl_vlc_mb     z=2        3     1  3
addr_inc     tbl_vlc_mb     z=3        5     1  4
addr_inc     tbl_vlc_mb     z=4        7     3  5
addr_inc     tbl_vlc_mb     z=5        15    5  6
addr_inc     tbl_vlc_mb     z=6        47    4  7
addr_inc     tbl_vlc_mb     z=7        63    3  8
mbtype_i     tbl_vlc_mb     z=0        71    0  1
mbtype_i     tbl_vlc_mb     z=1        72    0  2
mbtype_p     tbl_vlc_mb     z=0        73    0  1
mbtype_p     tbl_vlc_mb     z=1        74    0  2
mbtype_p     tbl_vlc_mb     z=2        75    0  3
mbtype_p     tbl_vlc_mb     z=3        76    1  4
mbtype_p     tbl_vlc_mb     z=4        78    0  5
mbtype_p     tbl_vlc_mb     z=5        79    0  6
mbtype_b     tbl_vlc_mb     z=0        80    1  1
mbtype_b     tbl_vlc_mb     z=1        82    1  2
mbtype_b     tbl_vlc_mb     z=2        84    1  3
mbtype_b     tbl_vlc_mb     z=3        86    1  4
mbtype_b     tbl_vlc_mb     z=4        88    1  5
mbtype_b     tbl_vlc_mb     z=5        90    0  6
cbp          tbl_vlc_mb     z=0        91    4  1
cbp          tbl_vlc_mb     z=1        107   3  2
cbp          tbl_vlc_mb     z=2        115   4  3
cbp          tbl_vlc_mb     z=3        131   4  4
cbp          tbl_vlc_mb     z=4        147   3  5
cbp          tbl_vlc_mb     z=5        155   2  6
cbp          tbl_vlc_mb     z=6        159   2  7
cbp          tbl_vlc_mb     z=7        163   1  8
cbp          tbl_vlc_mb     z>=8       165   1  8
motion_code  tbl_vlc_mb     z=0        167   0  1
motion_code  tbl_vlc_mb     z=1        168   0  2
motion_code  tbl_vlc_mb     z=2        169   0  3
motion_code  tbl_vlc_mb     z=3        170   0  4
motion_code  tbl_vlc_mb     z=4        171   2  5
motion_code  tbl_vlc_mb     z=5        175   4  6
motion_code  tbl_vlc_mb     z=6        191   3  7
dc_luma      tbl_vlc_mb     z>=1       209   1  1
dc_luma      tbl_vlc_mb     z=0, o=1   199   1  2
dc_luma      tbl_vlc_mb     z=0, o=2   201   0  3
dc_luma      tbl_vlc_mb     z=0, o=3   202   0  4
dc_luma      tbl_vlc_mb     z=0, o=4   203   0  5
dc_luma      tbl_vlc_mb     z=0, o=5   204   0  6
dc_luma      tbl_vlc_mb     z=0, o=6   205   0  7
dc_luma      tbl_vlc_mb     z=0, o=7   206   0  8
dc_luma      tbl_vlc_mb     z=0, o>=8  207   1  8
dc_chroma    tbl_vlc_mb     z>=1       221   1  1
dc_chroma    tbl_vlc_mb     z=0, o=1   211   0  2
dc_chroma    tbl_vlc_mb     z=0, o=2   212   0  3
dc_chroma    tbl_vlc_mb     z=0, o=3   213   0  4
dc_chroma    tbl_vlc_mb     z=0, o=4   214   0  5
dc_chroma    tbl_vlc_mb     z=0, o=5   215   0  6
dc_chroma    tbl_vlc_mb     z=0, o=6   216   0  7
dc_chroma    tbl_vlc_mb     z=0, o=7   217   0  8
dc_chroma    tbl_vlc_mb     z=0, o=8   218   0  9
dc_chroma    tbl_vlc_mb     z=0, o>=9  219   1  9
coef0        tbl_vlc_coef0  z=0        0     1  1
coef0        tbl_vlc_coef0  z=1        2     2  2
coef0        tbl_vlc_coef0  z=2        6     5  3
coef0        tbl_vlc_coef0  z=3        38    2  4
coef0        tbl_vlc_coef0  z=4        42    2  5
coef0        tbl_vlc_coef0  z=5        46    0  6
coef0        tbl_vlc_coef0  z=6        47    3  7
coef0        tbl_vlc_coef0  z=7        55    4  8
coef0        tbl_vlc_coef0  z=8        71    4  9
coef0        tbl_vlc_coef0  z=9        87    4  10
coef0        tbl_vlc_coef0  z=10       103   4  11
coef0        tbl_vlc_coef0  z=11       119   4  12
coef1        tbl_vlc_coef1  z=1        16    2  2
coef1        tbl_vlc_coef1  z=2        20    5  3
coef1        tbl_vlc_coef1  z=3        52    2  4
coef1        tbl_vlc_coef1  z=4        56    2  5
coef1        tbl_vlc_coef1  z=5        60    0  6
coef1        tbl_vlc_coef1  z=6        61    3  7
coef1        tbl_vlc_coef1  z=7        69    4  8
coef1        tbl_vlc_coef1  z=8        85    4  9
coef1        tbl_vlc_coef1  z=9        101   4  10
coef1        tbl_vlc_coef1  z=10       117   4  11
coef1        tbl_vlc_coef1  z=11       133   4  12
coef1        tbl_vlc_coef1  z=0, o=1   0     0  2
coef1        tbl_vlc_coef1  z=0, o=2   1     0  3
coef1        tbl_vlc_coef1  z=0, o=3   2     1  4
coef1        tbl_vlc_coef1  z=0, o=4   4     2  5
coef1        tbl_vlc_coef1  z=0, o=5   8     2  6
coef1        tbl_vlc_coef1  z=0, o=6   12    1  7
coef1        tbl_vlc_coef1  z=0, o>=7  14    1  7
===========  =============  =========  ====  =  =====

Inverse quantizer
-----------------

Arithmetic
~~~~~~~~~~

The inverse quantizer takes one ``mbinfo_t`` record and the tokens of the
macroblock. The quantiser scale is ``2 * qscale_code`` for ``q_scale_type`` 0
and the non-linear scale of MPEG-2 for 1. The scan position of a
coefficient is the position after the previous one of the block plus
``run``, starting from 0 (1 after an intra DC). The scan is zig-zag, or the
alternate scan where ``alternate_scan`` is 1, and gives the raster position
and the weight ``W`` from the intra matrix for intra macroblocks and the
non-intra matrix otherwise. The values are computed as in the following
table, with division truncating toward zero, before saturation to -2048 to
2047.

===================  ==========================================================
Coefficient          Value
===================  ==========================================================
Intra DC             ``QF * 2^(3 - intra_dc_precision)``
Other, intra         ``(2 * QF * W * quantiser_scale) / 32``
Other, non-intra     ``((2 * QF + sign(QF)) * W * quantiser_scale) / 32``
===================  ==========================================================

Mismatch control applies to every block that received an end-of-block
token: when the sum of its saturated coefficients is even, the least
significant bit of coefficient [7][7] is inverted. Blocks without tokens are
all zero and are left as they are.

Pipeline and rows
~~~~~~~~~~~~~~~~~

Tokens enter an 8-entry queue. The first stage turns them into buffer
operations and takes the block buffer for each block in order, closing
blocks that have no tokens as empty. The matrix read goes out from a
register one stage later, the magnitude is multiplied by the quantiser scale
while the read is in flight, the weight product is taken when the word
arrives, and the saturated value is written to the 64-entry buffer. The
buffer is emptied by rows, so one block takes its tokens plus about 14
cycles.

For every ``mbinfo_t`` record the unit sends 48 rows: blocks 0 to 5 (0 to 3
luma in raster order, 4 Cb, 5 Cr), rows 0 to 7 each, with ``data[u]`` the
coefficient in column ``u``. ``mb_first`` marks block 0 row 0 and ``mb_last``
block 5 row 7, and ``dq_info`` repeats the record with every row.

Verification
------------

The model modules ``front``, ``tables_front`` and ``mpeg2_writer`` carry the
rules of this section, and ``cases`` writes the project's test streams into
``tests/cases``. ``tests/units/front/run`` checks the model against its own
writer, then runs the four units in a testbench with the table memories and
compares every picture record, macroblock record, row and error event with
the model, for each stream, once without stalls and once with random gaps on
the link and on the outputs. The filler records of failed pictures are
compared in the same way, chiefly by the streams with flipped bits. The testbench holds ``pic_ready`` low while a
picture's rows are still due.

The test streams are also decoded with FFmpeg by ``tests/model/decode_check.py``,
so ``cases`` keeps them inside what the MPEG-2 standard allows and what that
decoder reproduces:

* Generated levels are clamped so that no coefficient exceeds 1023 after
  inverse quantization, because FFmpeg skips the saturation step. Only the
  full-range block of the escapes case (marked ``saturate``) is left as
  drawn. FFmpeg returns that block (macroblock (0, 0), block 0 of the I
  picture) as all zero, where the saturated coefficients give an edge from
  0 to 255 along its diagonal. Against a floating-point inverse DCT of the
  saturated block, that block alone limits the I picture to 29.9 dB, below
  the 30 dB of the decode check. The clamp does not keep a block with
  several coefficients near 1023 inside the range of the H.264 inverse
  transforms either (Requantizer and intra predictor, section 8). The
  escapes case fails both checks, and both misses are listed in
  ``signoff/pending``.
* Motion codes whose vectors point outside the reference picture are
  rewritten with the nearest vector inside it, with the predictors of
  clause 7.6.3. In B pictures a vector must also suit the skipped
  macroblocks that copy it.
* A B picture never skips the macroblock after an intra one. The generator
  codes that macroblock with a zero forward vector difference.
* Temporal references follow display order, so an anchor comes after the B
  pictures coded behind it.

The macroblocks of a slice gap in a P or B picture are left out of the luma
PSNR of the decode check, because their content is not defined and FFmpeg's
MPEG-2 decoder conceals them.
