==============================
Medano-XCD top-level testbench
==============================

.. sectnum::

Design
======

The self-checking testbench ``xcd_tb`` drives ``medano_xcd`` through its
ports only, with the design instantiated once as ``dut``. It was written from
the interface specification and the unit sections of the specification.
Every run compares the output link word by word with the reference model's
output, with the block budget where the budget changes it, and ends with
``BENCH PASS`` or with ``BENCH FAIL`` and the reason.

The bench is built from the modules below.

========================  ==================================================
Module                    Function
========================  ==================================================
``xcd_tb``                Clocks, resets, boot, the runs and their checks
``xcd_tb_pkg``            Register map, link word fields, picture scan
``xcd_ahb_master``        AHB-Lite master, single transfers, idle bus check
``xcd_stream_source``     Demultiplexer model with gaps on ``si_valid``
``xcd_stream_sink``       Output receiver with ``so_ready`` stalls, compare
``xcd_power_ctrl``        Chip power controller, four-phase handshake
``xcd_tb_checker``        Assertions on the links, clamps and handshake
``xcd_tb_drain_checker``  Assertions on the power-down drain
========================  ==================================================

The AHB master drives and samples the bus at the falling edge of
``fabric_clk``, so the bench behaves the same in Verilator and in a
four-state event simulator. ``core_clk`` takes its period from
``+period_ns`` (6.17 ns) and ``fabric_clk`` runs at 10 ns with an offset,
so the two never share an edge. ``core_rst_n`` is asserted and released at
``core_clk`` edges, and ``core_clk`` is stopped only while it is asserted.

Operation
=========

Every run boots the block in the same way. The resets are released, the
seven tables are written through their AHB windows from
``tables/<table>.hex`` of the case folder, ``PD_TIMEOUT``, ``INT_ENABLE``,
``CONFIG`` (reset value, level 4.0, QP offset 0) and ``CTRL`` (enable, all
three channels) are written, ``UPDATE`` is written, and ``pwr_req`` is
raised. The power-up must give ``pwr_ack`` 35 ``core_clk`` edges after the
first edge that samples ``pwr_req`` high, one edge later being allowed for
the synchronizer.

A case is read with ``$readmemh`` from ``<name>/input.hex`` and
``expected.hex`` of the case folder. Every entry of the bench reads
``build/cases``, which ``make bench-cases`` writes from ``tests/cases``
with the outputs of ``tests/cases_rule`` over those that the block budget
changes (Requantizer and intra predictor, section 8.3). The source offers the input words in order, and the sink
compares each received word (channel, last, keep and data) with the
expected one. The first differing word is reported with its index. A word
beyond the expected ones, an output stalled for 40,000 cycles, or a case
without words fails the run. Where a run holds several cases, a power cycle
separates them, because every channel must then start from a sequence
header. After each case the bench waits 500 cycles for stray words, then
reads ``PIC_COUNT``, ``STATUS`` and, in the workload, ``MB_COUNT``. The
number of pictures and macroblocks is taken from the input stream itself
(picture start codes, sequence header and sequence extension).

Runs
====

The runs are selected by ``+test=NAME``. ``+case=NAME`` replaces the cases
of a run (a list separated by commas), ``+cases=DIR`` the folder of the case
files and ``+tables=DIR`` that of the table images. The runs and their
checks are listed below.

====================  ==================================  ============================================================
Run                   Cases                               Checks beyond the output comparison
====================  ==================================  ============================================================
``workload``          ``workload``                        Throughput figure of section 9, ``MB_COUNT``,
                                                          ``INT_STATUS.PICTURE``
``mixed``             ``p_picture``, ``b_picture``,       Skip runs, B pictures, escapes, field DCT and field
                      ``escapes``, ``field``,             prediction, above-row sharing between intra and inter
                      ``neighbours``, then ``p_picture``  macroblocks (section 10), a power cycle between cases, a
                      with a failed copy                  picture that fails at its first macroblock (section 5)
``switching``         ``three_channels`` twice            Channel switching at access units, ``so_chan`` constant,
                                                          second pass with channel 1 disabled in ``CTRL`` and its
                                                          access units dropped from the expected output, and a
                                                          new GOP at an I picture of channel 2, see section 5
``backpressure``      ``three_channels``, ``b_picture``   30% idle cycles on ``si_valid``, ``so_ready`` low 40% of
                                                          cycles
``core_reset``        ``three_channels``, ``i_picture``   Two core resets in traffic, after odd and even counts of
                                                          updates and window accesses, see section 4.1, then a
                                                          core reset in scan mode, see section 4.3
``fabric_reset``      ``three_channels`` twice            Two fabric resets in traffic, after odd and even counts,
                                                          then fabric resets under window reads that wait on a
                                                          context load, see section 4.2
``power_cycle``       ``three_channels`` twice            ``pwr_req`` falls inside the last access unit with
                                                          ``si_valid`` held high throughout, output drained before
                                                          ``pwr_ack`` falls, no word taken while off, second pass
                                                          matches
``powerdown_abort``   ``i_picture``, first half alone     ``so_ready`` held low, ``pwr_ack`` falls T + 2 edges after
                                                          ``pwr_req`` (T = 2000), ``STATUS.ABORT``,
                                                          ``INT_STATUS.ABORT`` and ``ahb_irq``, clean run after
``registers``         ``i_picture``                       Reset value and access type of every register, ERROR
                                                          responses, interrupts, read-back of all seven tables,
                                                          window access with ``core_clk`` stopped
``malformed``         ``malformed``, ``truncated``        ``ERROR_COUNT`` of 4 and 2, ``INT_STATUS.ERROR`` and
                                                          ``ahb_irq``, recovery on the next good picture
``escapes``           ``escapes``, ``large_levels``       Output stalls over the pictures that the block budget
                                                          changes, a hold that reaches the input link, a
                                                          power-down inside the first changed picture of
                                                          ``escapes``, see section 3.1
``range_edges``       ``edge_`` and ``beyond_`` cases,    Output stalls over the changed pictures, see section 3.1
                      ``dc_room_edge``,
                      ``right_block_charge``
====================  ==================================  ============================================================

Blocks changed by the block budget
----------------------------------

The runs ``escapes`` and ``range_edges`` (``tb/xcd_tb_range.svh``) hold
the cases whose blocks the block budget changes. The outputs without the
budget are read from ``tests/cases`` (``+base_cases`` changes the folder)
and compared unit by unit with the expected output. A unit (one picture)
that differs in any word or in length is taken to carry changed blocks. A
case must have as many output units as input access units, or the run
fails.

Each case is streamed twice, each time after a power cycle: once on a
clean link, and once with output stalls over its changed units. The clean
pass checks ``PIC_COUNT`` and ``MB_COUNT`` and prints the cycles that the
case took, from the first word offered to 500 cycles after the last output
word, and the cycles in which the input link refused an offered word. In
the escapes run the clean pass of ``escapes`` is the one that follows its
power-down.

``dc_room_edge`` holds one intra Cb block whose chroma DC levels use up
the component's DC budget. DC 1 is halved and DC 2 shifted by 5, which
leaves an odd room of 195, and the cost of DC 3 shifted by 6 is exactly
195. A judge that loses one unit of that room shifts DC 3 once more
(level 3 in place of 6), so the case fails. ``right_block_charge`` is
described in section 11.6.

Stalled output
^^^^^^^^^^^^^^

In the stalled pass ``si_valid`` is idle in 30% of cycles. ``so_ready`` is
held low from the cycle in which the first word of the first changed
picture is taken, until the input link has refused an offered word for
200 cycles. Every stage back to the input link then waits with that
picture inside, the requantizer included. Holds of 20 to 300 cycles then
alternate with 1 to 40 cycles in which ``so_ready`` is high in 60% of
cycles, until the last changed unit has been received.

The packer keeps a picture's words in its output FIFO (256 words) until
the picture's verdict, and the input FIFO takes 252 words, so a case that
fits in both cannot be held back to the requantizer from the output. That
holds for every range case and for the input of ``large_levels``, whose
first picture (332 words) still fills the output FIFO. For such a case
the first hold ends once the whole case is taken and the input is idle
for 200 cycles. The escapes run fails unless a hold of its cases reached
the input link, which ``escapes`` does.

Power-down inside a changed picture
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The escapes run queues ``escapes`` up to the end of its first changed
picture, and the whole case behind it. ``pwr_req`` falls once half of that
picture's input words are taken. The block must finish the picture, and
``pwr_ack`` must fall with exactly the picture's input and output words
passed (Medano-XCD interface specification, section 7.3). No word may be
taken in the 300 cycles that follow, and the whole case must then match
from a fresh power-up, so no cost or sum of the budget survives the power
cycle. The power controller waits up to twice ``PD_TIMEOUT`` for
``pwr_ack`` in this pass, because the rest of the picture can take longer
than its usual bound.

Resets of one domain
====================

Core reset
----------

A power cycle first gives the channels their reset state, the case is
streamed, and ``core_rst_n`` is asserted once a third of the output has been
received, with ``pwr_req`` kept high. During the reset ``pwr_ack``
must be low, window reads and writes must end with ERROR, and ``ID``,
``CONFIG`` and ``STATUS`` must read normally. A window write is then taken
in the first ``fabric_clk`` cycle after the release and must end with ERROR
and leave the table unchanged. The power-up must run again, with
``pwr_ack`` rising 37 edges after the first edge that samples the release,
and ``INT_STATUS.UPDATE`` must show the update that the fabric side resends.
The case is then streamed again from its start and must match in full.
``ENABLE`` is not cleared and the tables are not loaded again before it:
zero-delay simulation keeps them through the reset, which the chip's
software may not rely on (Medano-XCD interface specification, section
8.1).

The last window write before each reset stores 0xBEEF in a non-intra weight
of channel 0 in ``tbl_qmat_in``, which the header parser sets back to 16 at
the next sequence header. The word must read 0x1010 after the reset, so a
core side that repeats its last request is seen.

The registers run adds a core reset while a window read waits, which must
end without hanging, and then stops ``core_clk`` under reset. Window
accesses must end with ERROR while it is stopped, and register accesses
must complete.

Fabric reset
------------

``fabric_rst_n`` is asserted between ``fabric_clk`` edges for six cycles,
once at a fifth of the output and once at a half. ``ahb_readyout`` must be
1, ``ahb_resp`` 0 and ``ahb_irq`` 0 while it is asserted. The access taken
in the first cycle after the release is a read of ``CONFIG`` the first time,
which must return its reset value, and a window write the second time,
which must complete. Every RW and RW1C register must then read its reset
value. The stream must go on matching the model, so the core has kept its
configuration although ``CTRL.ENABLE`` now reads 0, and word 0 of every
table and the last written word must hold their boot values, so no window
write was fired by the reset.

The case is then streamed a second time, after a power cycle, while window
reads of the two CABAC context tables follow each other. The context load
at every slice start reads one of these tables for 218 cycles, and a window
read of it waits meanwhile. A read that shows 12 wait states (a free table
gives 8 or 9) is taken to wait there, and ``fabric_rst_n`` is asserted for
two cycles under it. A read of another word of the same table is taken in
the first cycle after the release and must return that word. The run fails
if no read met a context load.

Reset in scan mode
------------------

In ``scan_mode`` the PD_SW reset is taken from ``core_rst_n`` and the clamps
are held open. The core reset run streams ``i_picture`` with ``so_ready``
held low until a word is offered, raises ``scan_mode`` with ``scan_en`` at 0
and asserts ``core_rst_n``. ``so_valid`` must stay high while only
``scan_mode`` has risen, and ``so_valid`` and ``si_ready`` must be 0 four
edges after the reset. ``scan_mode`` then falls under reset, the power-up
reruns after the release, and ``i_picture`` must match in full, with
``PIC_COUNT`` and ``MB_COUNT`` counted from the reset.

Edited streams
==============

Two runs edit a case in the bench, in ways that leave the expected output
unchanged.

In the second pass of the switching run, every picture of channel 2 after
its first one takes a ``temporal_reference`` one lower, so the pictures
I0 I1 P2 become I0 I0 P1. The second I picture now opens a new GOP, whose
picture order base is the largest ``temporal_reference`` of the old GOP
plus one, which is 1. Every ``pic_order_cnt_lsb`` therefore stays as the
model coded it, while a core that misses a new GOP at an I picture codes 0
for that picture.

At the end of the mixed run, ``p_picture`` is sent once more with a copy of
its last access unit appended. In the copy the first slice keeps its start
code and ``quantiser_scale_code``, and every later bit of the access unit is
cleared, so the slice fails at its first macroblock after the slice was
started. The parser must fill the whole picture and the packer must withdraw
it, so the output equals the expected one. ``STATUS.BUSY`` must then fall
within 10,000 cycles, and ``ERROR_COUNT`` must read 1.

Runs on stream rules
====================

The runs below are called through ``run_stream_case`` for a test name that
the main list does not hold, and ``tests/units/stream_cases/run`` builds the
bench once and runs each of them. Each boots the block, streams its case with
the expected output of ``tests/cases`` (or of ``tests/cases_rule`` where the
block budget changes it), and then waits until ``STATUS.BUSY`` reads 0. It
then checks ``ERROR_COUNT``, ``INT_STATUS.ERROR``, ``PIC_COUNT`` against
every picture of the input and ``MB_COUNT`` against every macroblock address
of those pictures, because a withdrawn picture counts in both.

=====================  =======================================================  ================================
Run                    Case and checks                                          Rule
=====================  =======================================================  ================================
``dc_size11``          A 1x1 I picture at ``intra_dc_precision`` 3 whose first  ISO/IEC 13818-2, 7.2.1, Tables
                       luma DC is 0 (differential -1024, size 11) on channel    B-12 and B-13; Stream input,
                       0, and a 3x3 I picture whose later luma and chroma       parsers and inverse quantizer,
                       differentials are all of size 11, with a P picture       macroblock parser
                       after it, on channel 1. No stream error.
``slice_restart_a``    Row 1 of an I picture of channel 1 (2x3) is in two       Stream input, parsers and
                       slices, the second starting at column 0 again. The       inverse quantizer, header
                       picture is withdrawn with one stream error, then a       parser and errors
                       closed GOP of channel 1 and the pictures of channels 0
                       and 2 sent around it must match.
``slice_restart_b``    The same restart in a 2x2 I picture after I, P and B,
                       with a coefficient code outside table B-14 right after
                       the DC of the second slice's first macroblock, where
                       the run ends. The IDR picture after it and the pictures
                       of channel 2 must match, with one stream error.
``slice_gap``          Row 1 of an I picture of channel 1 (5x3) continues in a  Stream input, parsers and
                       second slice that starts 3 columns past the last coded   inverse quantizer, header
                       macroblock. The picture is withdrawn with one stream     parser and errors
                       error. The IDR picture after it and a P and a B picture
                       whose rows continue past gaps of 1 and 2 columns must
                       match, with the pictures of channels 0 and 2.
``skip_in_i``          An I picture of channel 0 (4x2) whose row 1 skips        Stream input, parsers and
                       column 1 (address increment 2), and a later one whose    inverse quantizer, header
                       row 1 starts at column 1. Each is withdrawn, so two      parser and errors
                       stream errors, and the IDR pictures after them, a P
                       picture and the pictures of channel 2 must match.
``skip_run_p``         A 40x2 P picture whose row 0 holds forward vectors in    Vector remapper and above-row
                       every column (motion codes -3 to 3) and whose row 1 is   store, section 4; H.264 8.4.1.3
                       forward at column 0, skipped in columns 1 to 37, intra
                       at 38 and forward at 39, with ``so_ready`` low in 30%
                       of the cycles. No stream error.
``skip_run_b``         The same shape in a B picture after such a P picture.
=====================  =======================================================  ================================

A continuing slice whose first macroblock lies at or before a column already
coded in its row is a stream error, so the picture is withdrawn and the
channel waits for an IDR picture. In an I picture the same holds for a slice
that starts past the next column of its row and for an address increment
above 1. In a P or B picture a continuing slice may start past the next
column. The content of the macroblocks between the two slices is not
defined, but the parser sends no record for them, so the RTL and the model
both code each of them as a skipped macroblock, and ``slice_gap`` compares
those pictures word by word.

The skipped macroblocks of a B picture cost the binarizer 12 to 17 bins
each, which lets the coefficient path and the intra predictor run ahead of
the remapper. Runs of 15 skipped macroblocks or more were seen to show an
intra edge write that overtakes the remapper's reads of the row above, and
runs of 5 and 10 were not.

Intra edges beyond 16 bits
--------------------------

The residual unit bench (``tests/units/residual/run``) also runs
``wrap_cases.py`` on ``tb_requant``. The block budget keeps every block of
the design inside the range that would show this at the ports, so the bench
holds the budget off with ``+budget_off``, which forces every group to shift 0
and the DC judge to its largest room, so the levels are those without the
block budget. A 2x2
intra picture carries in luma block 3 of macroblock (0, 0), at QP 16, an AC
part of -33,731 at pixel (7, 7) and a DC term of 31,008, while every row and
column value of the decoder's transform lies inside 16 bits. Two runs, with
0% and 30% stalls, compare the levels of all four macroblocks with the
model and both above-row words of each macroblock of row 0 with the fields
that the decoder's edge pixels give (Requantizer and intra predictor,
section 4). Two more runs carry the chroma case in Cb (``wrap_cb``, 0%
stalls) and in Cr (``wrap_cr_held``, 30% stalls). At QPc 16 the DC levels
235, -235, -235 and 235 give chroma block 3 of macroblock (0, 0) alone a DC
term of 30,080 after the inverse Hadamard transform, and its AC levels give
an AC part of -34,204 at pixel (3, 3), the corner of the component's right
column and bottom row, which the decoder rebuilds as 64 where a wrap of the
AC part gives 255. Before it runs, the script checks that the model's
predictions and edges equal those of the unbounded decoder of
``decoder_check.py``.

Picture control and status
==========================

The runs below are called through ``run_control_case`` for a test name that
the main list does not hold, and ``tests/units/control_cases/run`` builds the
bench once and runs each of them. They are not sign-off runs. Each boots
the block as every run does and compares the output with the model, whose
picture order, sequence and configuration rules are those stated in the
cited sections. The cases are written by ``xcd_model.cases``.

=======================  ===================  =====================================================  ==============================================
Run                      Case                 Checks                                                 Rule
=======================  ===================  =====================================================  ==============================================
``gop_order``            ``open_gops``        GOPs I0 P1, I1 B0 and I2 B0 B1. The third GOP's I      Core control and NAL packer, section 3 (a GOP
                                              picture has a ``temporal_reference`` above the last    header starts a new picture order base)
                                              reference picture, so the order counts must rise
                                              by its GOP header alone
``order_chan_enable``    ``order_restart``    Channel 1 sends I0 P3 B1 B2, its ``CHAN_ENABLE`` bit   Core control and NAL packer, section 3;
                                              goes low with an update while its first access unit    Medano-XCD Interface Specification, section
                                              is sent again (no output may follow), then high        5.2
                                              again, and the open GOP I2 B0 B1 P5 must continue
                                              the picture order
``order_enable``         ``order_restart``    The same with ``CTRL.ENABLE`` at 0 and back, with      As above
                                              the block idle
``enable_in_flight``     ``in_flight``        ``ENABLE`` 0 and an update 1,000 cycles after the      Medano-XCD Interface Specification, sections
                                              8x4 IDR picture's input was taken, with ``BUSY`` 1.    5.2 and 10 (ENABLE stops only new pictures)
                                              The picture must finish without a 40,000-cycle
                                              stall, the P picture behind it must give no output
                                              for 5,000 cycles with ``BUSY`` 0, and must follow
                                              once ``ENABLE`` is 1 again
``qp_in_flight``         ``in_flight``        ``QP_OFFSET`` 7 and an update 2,000 cycles after the   Medano-XCD Interface Specification, sections
                                              input was taken. The picture must match the model      5.2 and 10 (shadows read at a picture start)
                                              with offset 0. The offset returns to 0 before the P
                                              picture
``qp_next_picture``      ``qp_next_picture``  ``QP_OFFSET`` -5 and an update 2,000 cycles after      Medano-XCD Interface Specification, sections
                                              the IDR picture's input was taken, kept for the P      5.2 and 10 (the next picture start reads the
                                              picture, which is sent while the IDR picture is        shadows)
                                              still in flight. The IDR picture must match the
                                              model with offset 0 and the P picture with -5
``sequence_change``      ``sequence_change``  A sequence end code, a new 3x1 sequence behind a GOP   Stream input, parsers and inverse quantizer,
                                              with ``broken_link``, the same header repeated, and    Channel state and picture record
                                              a 2x1 header without an end code. The I pictures
                                              after the end code and the size change must be IDR
                                              with SPS and PPS, the repeated header must keep its
                                              GOP's leading B picture, and ``ERROR_COUNT`` must
                                              read 0
``report_drain``         ``pd_report``        ``PD_TIMEOUT`` 0xFFFF, the 2x2 picture held in the     Medano-XCD Interface Specification, sections
                                              output FIFO and ``so_ready`` raised 0, 4, ... 40       5.3 and 7.3
                                              cycles into the drain. In Off, ``BUSY`` 0,
                                              ``PIC_COUNT`` 1, ``MB_COUNT`` 4, ``ERROR_COUNT`` 0
                                              and ``INT_STATUS.PICTURE``
``report_error``         ``pd_report``        The picture and the run cut 7 bytes into a sequence    As above
                                              header, ``pwr_req`` lowered once the input is taken.
                                              In Off, ``BUSY`` 0, ``PIC_COUNT`` 1,
                                              ``ERROR_COUNT`` 1, ``INT_STATUS.PICTURE`` and
                                              ``ERROR``
``report_timeout``       ``pd_report``        The picture held on a stalled output and a power-down  Medano-XCD Interface Specification, sections
                                              that times out, with ``PD_TIMEOUT`` 0 to 5. In Off,    5.3 and 7.3
                                              ``ABORT`` 1 and ``BUSY`` 0, also 2,000 cycles later.
                                              A clean picture follows
=======================  ===================  =====================================================  ==============================================

The runs on picture order fail on a core that restarts the base at a
disable or misses a GOP header by the first ``pic_order_cnt_lsb`` of the
second or third GOP. The expected output of ``order_restart`` is the
model's for the stream alone, and the case generator checks that the model
gives the same output when channel 1 is disabled over the resent access
unit.

The unit bench of the always-on domain (``tests/units/aon/run``) holds the
matching check of the report crossing. With PD_SW on, a status is posted
and reported, then a second one, and ``core_rst_n`` is asserted at the
first ``core_clk`` edge after the report toggle has passed the first stage
of the fabric side's synchronizer. The fabric side then takes the report
under the reset, before it sees the reset. From the toggle to the
acknowledge the report hold registers of the core side must keep their
values, the fabric side must load one whole report, and ``INT_STATUS`` must
gain no bit but ``PICTURE`` for the new count (Medano-XCD transcoder block:
specification, Clocks, resets and modes; Medano-XCD Interface
Specification, section 8.1).

Assertions
==========

The assertions below are sampled at ``core_clk``. A failure prints
``BENCH FAIL`` and ends the run.

==================  ============================================================
Assertion           Rule
==================  ============================================================
``so_valid_held``   ``so_valid`` stays high until ``so_ready``, except at a core
                    reset and after the power-down timeout has expired
``so_data_stable``  Data, channel, last and keep stable while stalled
``so_chan_unit``    ``so_chan`` constant from the first word to ``so_last``
``si_*``            The same three rules for the bench's own input link, the
                    channel rule being off in the malformed run
``clamp_closed``    ``so_valid`` and ``si_ready`` are 0 while ``pwr_ack`` is 0
``reset_closed``    ``so_valid`` and ``si_ready`` are 0 while ``core_rst_n`` is
                    asserted
``ack_rise``        ``pwr_ack`` rises only while ``pwr_req`` is high
``ack_fall``        ``pwr_ack`` falls only while ``pwr_req`` is low, or at a core
                    reset
``req_rise``        ``pwr_req`` rises only while ``pwr_ack`` is low
``req_fall``        ``pwr_req`` falls only while ``pwr_ack`` is high
``ack_known``       ``pwr_ack``, ``si_ready`` and ``so_valid`` are never unknown
==================  ============================================================

``xcd_tb_drain_checker`` adds the assertions below, also sampled at
``core_clk``. Edge 1 is the first edge that samples ``pwr_req`` low.

========================  ==============================================================
Assertion                 Rule
========================  ==============================================================
``no_unit_in_drain``      A word that opens an input access unit is taken no later than
                          edge 4, one edge after the drain starts, because ``si_ready``
                          is registered
``input_closed_at_off``   ``pwr_ack`` falls only between input access units, except at a
                          core reset or after the power-down timeout
``output_closed_at_off``  ``pwr_ack`` falls only between output access units, with the
                          same exceptions
========================  ==============================================================

The AHB master also checks that an idle bus shows ``ahb_readyout`` 1,
``ahb_resp`` 0 and ``ahb_rdata`` 0, and fails a transfer that waits more
than 4,000 cycles as a hung bus.

Throughput figure
=================

The workload case holds four dense I pictures of 96 by 64 pixels (24
macroblocks) on each of three channels, interleaved by channel, with every
block coded. The bench records the ``core_clk`` cycle of every ``so_last``
and prints the mean cycles a macroblock from the end of the first output
access unit to the end of the last, over the 11 pictures in between
(264 macroblocks):

``FIGURE mb_cycles N``

The value is rounded up, and a mean above 220 cycles fails the run. The
same run gives the switching activity for the power analysis. It takes
about 0.6 ms of simulated time, of which the table load at boot is 0.19 ms,
so the run also prints ``FIGURE stream_start_ns`` (first input word taken)
and ``FIGURE stream_end_ns`` (500 cycles after the last output word) to
bound the window of the power analysis.

Above-row sharing
=================

The ``neighbours`` case holds two channels whose pictures mix intra and
inter macroblocks, so that the intra predictor and the remapper meet in
the above-row store. Both are checked through the output comparison.

On channel 0 (96 by 96 pixels) the first row of a P picture is intra
with flat blocks whose level changes from column to column. Below it,
inter macroblocks alternate with intra ones. Every intra macroblock of the
second row has an inter left neighbour, so it must read its above-left
pixel from word 2x-2 of the store, and a wrong word changes its DC
prediction.

Channel 1 is one macroblock wide, with a B picture in which every third
row is intra and the others are bidirectional with no coded blocks. The
remapper then queues the list 1 word of the macroblock below an intra one
in the same cycle in which the intra predictor writes that word. The
queued word is newer and must be kept, or the next macroblock takes its
vector context from the intra edges.

Surviving mutants
=================

The sign-off mutant check on commit a302655 (``signoff run`` with
``--only lock,design,bench,mutants``) caught 26 of 30 mutants over all
modules and 16 of 20 in control logic. The check's own proof, which works
on the whole design, proved none of the four survivors of the first group
equal. Each survivor was then taken to the equivalence
checker at its unit, the mutated unit being compared from reset with the
original under free inputs (``make mutant-proof MUTANT=N``, Tools,
section 2). The survivors are listed below.

======  ============================  ==============================  ===============
Mutant  Place                         Change                          Unit proof
======  ============================  ==============================  ===============
29      ``xcd_cabac_low``, line 113   Keep mask bit 21 cleared after  Equal
                                      every byte
3       ``xcd_table_port``, line 90   Request fields captured again   Differs at a
                                      while a request waits           table SRAM's
                                                                      data pin
4       ``xcd_iq``, line 141          The end marker of a macroblock  Differs at
                                      without coded blocks also       ``dq``
                                      writes raster position 0
28      ``xcd_cabac``, line 44        Slice ready ignores the         Differs at
                                      context load                    ``sl_ready``
======  ============================  ==============================  ===============

Mutant 29 is proved harmless. The byte taken from the low register reads
its sum at bit 18 at most, and the add and the shift only move bits
upward, so bits 19 and up never reach an output. Note that the width cast
in the mask makes ``5'(b - 2)`` negative for bits 18 and up, so the
original keeps those bits after a byte is taken. They lie above the carry
slot and leave at the top of the register, which the proof covers too.

The other three change what their unit passes on only under inputs that
the rest of the design never gives, so no run at the ports of
``medano_xcd`` can catch them. The reason for each is given below, with the runs that looked for an
exception and the unit bench that catches the mutant where one does. The
sign-off check counts only the top-level bench, so all three remain
survivors there, and no run was added to the bench.

Probe runs
----------

``tests/mutants/run`` builds the top-level bench with monitors bound to
``xcd_table_port``, ``xcd_iq`` and ``xcd_cabac`` and runs the ten entries of
the sign-off bench. ``tests/mutants/run N`` does the same on a copy of the
RTL under ``build/mutants/probe`` into which ``tools/mutants/mutate.py`` has
put mutant N back. Each monitor counts the cycles in which its mutant could
act and keeps a running sum of its unit's outputs over every cycle, so two
runs with equal sums gave the same outputs cycle by cycle. The monitors are
not part of the sign-off bench, and ``make ci`` does not run them.

The counts of ``tests/mutants/run`` on the design, summed over the ten
entries, are listed below.

==================================================  ======
Event                                                Count
==================================================  ======
Cycles with a window request waiting for its table  22,565
Of these, cycles in which mutant 3 captures again   22,556
Of these, cycles with fields unlike the held copy        0
Marker tokens taken by the inverse quantizer           259
Markers whose write lands on a waiting row 0             0
Markers whose write lands in an empty buffer            42
Fewest edges from row 0 leaving to the write             2
Markers with a nonzero level                             0
Cycles with a slice offered to the coder               129
Of these, cycles during a load or the first cycle        0
Cycles with ``sl_ready`` high during a load              0
==================================================  ======

Every entry passed on each of the three mutated copies, and every output sum
equals the design's, entry by entry. The coder's sum takes ``sl_ready`` only
together with ``sl_valid``, as the picture sequencer does. With mutant 28
``sl_ready`` was high in 28,122 cycles of context loads over the ten
entries, and in some in each entry.

Mutant 3
--------

The mutant captures the request fields again while a request waits for its
table. That changes the unit only if ``win_table``, ``win_index``,
``win_write`` or ``win_wdata`` differ from the held copy in such a cycle.
The fabric side changes them only in the cycle in which it inverts
``win_toggle``, which needs the acknowledge to equal the toggle. While a
request waits, the core side keeps ``req_seen`` unlike the synchronized
toggle, so the next inversion comes only after the access, when ``pending``
is already low, or after a fabric reset has cleared ``win_toggle``. After a
fabric reset a new request starts only once ``fabric_live`` is high again,
at least eight ``fabric_clk`` cycles after the synchronized release.
``fabric_live`` falls at the assertion itself, and the core side sees
``link_act`` low within three ``core_clk`` edges, which clears ``pending``.
``core_clk`` runs whenever ``core_rst_n`` is released (Medano-XCD Interface
Specification, section 8.1), and a core reset clears ``pending`` as well.

The mutant's registers therefore take the values that they already hold,
and the mutant has the design's state in every cycle, inside the unit as
well as at its ports. No test of the block can catch it, bound assertions
included. The probe runs cover the fabric reset run's window reads that wait
on a context load with ``fabric_rst_n`` asserted under them, and the
registers run's core reset under a waiting read. The unit bench of the
always-on domain (``tests/units/aon/run``), which holds window accesses off
with PD_SW reads in every cycle, prints the same lines on the mutant as on
the design and passes. Only a bench that drives the table port alone and
changes the fields while the toggle differs could catch it, and the held
data of the window crossing (Medano-XCD Interface Specification, section
6.3) exclude that.

Mutant 4
--------

The mutant turns the marker token of a macroblock without coded blocks into
a buffer write of the marker's level at raster position 0, four edges after
the token leaves the queue. The parser always sets that level to 0. The
marker enters the first stage at least three cycles after the previous
macroblock's last block was closed there, so the write lands at least two
edges after row 0 of that block has left, as long as row 0 leaves at once.
It does, because the conversion array lowers ``dq_ready`` only after a
macroblock's last row, when its bank is full, never between the rows of
block 5. The write then sets a valid bit in a buffer whose row 0 has gone,
or in an empty buffer, where a stored 0 reads the same as an invalid entry.
The probe runs saw this for all 259 markers.

At the inverse quantizer's own ports the receiver may hold ``dq_ready`` low
for any time, and there the mutant is caught. The front-end unit bench
(``tests/units/front/run``) now also runs ``b_picture`` (seed 3) and
``three_channels`` (seed 6) with ``dq_ready`` low in 90% of the cycles.
Both passed on the design with the 44 runs that the bench then had. On a copy of the
tree with the RTL from ``tools/mutants/mutate.py 4`` both fail, each at row
0 of a Cr block that an uncoded macroblock follows. The results are listed
below.

==================  ======  ============  =============  ======
Run                 Record  Model [0][0]  Mutant [0][0]  Result
==================  ======  ============  =============  ======
``b_picture``       2104    1072          0              FAIL
``three_channels``  4360    832           0              FAIL
==================  ======  ============  =============  ======

Over seeds 1 to 6 with ``dq_ready`` low in 70%, 80% and 90% of the cycles,
``b_picture`` failed on the mutant in 9 of 18 runs and at 90% in all six,
and the design passed all 72 runs of ``b_picture``, ``three_channels``,
``p_picture`` and ``i_picture``.

Mutant 28
---------

The mutant raises the coder's ``sl_ready`` in the first cycle after reset
and while a context load runs. The picture sequencer raises its slice offer
only when it accepts a picture, and it accepts the next picture only after
the packer has ended the previous one. That needs the coder's last
byte, which follows the slice's terminate bin, and the coder takes no bin
before the slice's bank is loaded. The sequencer leaves reset in the same
cycle as the coder and makes its first offer only after a picture header.

The coder's unit bench (``tests/units/entropy/run``) already catches the
mutant, because it offers the slices back to back. On the mutated copy the
second slice is taken during the first slice's load, which restarts the
load. Each of the four coder runs ends with 1 of 4 slices and a time-out,
and each of the four runs of binarizer and coder with 3 of 4 pictures. The
unit bench passes on the design.

Assertions bound to a unit
--------------------------

An assertion bound to ``xcd_cabac`` that ``sl_ready`` is low while
``ci_en`` is high would catch mutant 28 in every entry of the bench, as the
probe counts show. It follows from the specification, because every
accepted slice has words 0 to 217 of its table read one a cycle (Entropy
coding: binarizer and CABAC coder, section 7), which a slice taken during a
load would cut short. It was not added, because the sign-off check cannot
run it. The check simulates its mutants on a flattened netlist of
``medano_xcd`` written by Yosys, which holds no instance of ``xcd_cabac``
for a bind to attach to, and the sign-off rules keep the bench from
reaching inside ``dut``. Mutants 3 and 4 leave their unit's outputs
unchanged in every entry, so no assertion on their interfaces could catch
them.

Save row of the right chroma cost
---------------------------------

The mutant check of the RTL with the block budget left a survivor in the
budget of the requantizer, bit 18 of ``save_b2`` held at 0. ``save_b2`` is
the save row of the carry-save sum that gives ``charge_b``, the cost of
the right chroma 4x4 block's group in the second cycle of a chroma row
(lanes 1 and 2, columns 0 and 1 of the block), which is judged against
``room_b``. The bit is set only when a scaled level of the group reaches
32768 in magnitude, so every case that can catch the mutant leaves the
decoder's range without the block budget, and its range check there is a
listed miss (Requantizer and intra predictor, section 8.6).

The case ``right_block_charge`` of the ``range_edges`` run holds an intra
Cb block in macroblock (0, 0) at QP 4. Its right block carries levels 1643
and 1659 in columns 0 and 1 of row 1, with costs of 131,440 and 165,900
quarters. Both have bit 17 set, so the carry of the first adder sets bit 18
of the save row, and the charge of 297,340 takes a shift of 2. With the bit
held at 0 the charge is 35,196, both levels are kept whole, and the later
groups of the block are judged against another room. The case is found by
``tests/model/right_block_charge.py``, whose model of the mutant gives the
same first wrong word as the mutated RTL.

The mutant is put by hand into a copy of the RTL, with
``save_b2[18] = 1'b0;`` after the line that forms ``save_b2``, and the run
is made on that copy with::

    python3 scripts/bench.py --bench design.json --rtl MUTANT_RTL --out OUT_FOLDER --only test=range_edges

The results, taken when the case was added (commit 9a9f622), are given in the
following table. On the RTL without the mutant, ``make bench`` passes all
twelve runs.

=================  ======================  ===================================================
RTL                ``right_block_charge``  Result
=================  ======================  ===================================================
With the mutant    Not in the run          ``BENCH PASS``, the mutant survives
With the mutant    In the run              ``BENCH FAIL`` at output word 32 of the new case
Without it         In the run              ``BENCH PASS``
=================  ======================  ===================================================

Running
=======

``tests/units/bench_smoke/run`` builds the bench in Verilator with the RTL,
the kit's cell models and the SRAM models (``-DFUNCTIONAL``) into
``build/units/bench`` and runs one entry, by default ``+test=registers``.
Further arguments are passed to the simulation, for example
``tests/units/bench_smoke/run +test=workload``. The sign-off command runs
every entry with ``+period_ns=6.17`` added. A run is limited to 4 ms of
simulated time by a watchdog (``+watchdog_ns``).
