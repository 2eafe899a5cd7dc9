==========================================
Medano-XCD transcoder block: specification
==========================================

.. sectnum::

Design
======

Medano-XCD (block ``medano_xcd``) converts MPEG-2 frame-picture elementary
streams into H.264 High-profile NAL byte streams without returning to pixels.
The MPEG-2 levels are inverse-quantized, the luma 8x8 DCT blocks are converted
in the transform domain to the H.264 8x8 integer transform and the chroma
blocks to four 4x4 transforms, the result is requantized and coded with CABAC.
The block is built in IHP SG13G2, hardened flat as one level, and placed twice
on the cable-gateway chip.

Streams arrive from the transport demultiplexer on a 32-bit valid/ready link,
tagged with one of up to three channels, and the block switches channel at
picture boundaries. The NAL byte streams leave on a second 32-bit link. An
AHB-Lite slave gives access to registers and to the table memories, and a
four-phase handshake with the chip's power controller switches the transcode
supply.

The main figures are given in the following table.

=========================  ==========================================
Item                       Value
=========================  ==========================================
Core clock ``core_clk``    162 MHz (6.17 ns), six times 27 MHz
Fabric clock               100 MHz, asynchronous to ``core_clk``
Channels                   3, switched at picture boundaries
Throughput                 3 x 1080i30, at most 220 cycles a macroblock
                           at the workload (`Sizes and margins`_)
Sizing parameter           ``DOT_UNITS`` = 2 (accepted 1 to 4)
SRAMs                      21 macros of 256 words
Supplies                   VDD (always on), VDD_SW (switched), VSS
=========================  ==========================================

Pipeline
========

One macroblock at a time is in each stage, and one picture of one channel is
in flight from the header parser to the NAL packer. The units are listed below
in data-flow order. PD_SW is the switched domain and PD_AON the always-on one.

=====================  ======  ================================================
Module                 Domain  Function
=====================  ======  ================================================
``xcd_stream_in``      SW      Link receiver, input FIFO, channel tag
``xcd_headers``        SW      Bit reader, start codes and MPEG-2 headers
``xcd_mb_parser``      SW      Table-driven VLC decode of macroblock syntax
``xcd_iq``             SW      MPEG-2 inverse quantization
``xcd_convert``        SW      DCT to H.264 transform conversion array
``xcd_requant``        SW      H.264 forward quantization, level store
``xcd_intra_pred``     SW      Decoder-exact intra edges, DC prediction
``xcd_remap``          SW      Vectors, median prediction, skip mapping
``xcd_above_store``    SW      Above-row store of vectors and edge pixels
``xcd_binarize``       SW      Syntax order, binarization, context selection
``xcd_cabac``          SW      Context initialization, arithmetic coder
``xcd_nal``            SW      Parameter sets, slice headers, output link
``xcd_core_ctrl``      SW      Picture sequencing, slices, status
``xcd_regfile``        AON     AHB-Lite slave, registers, crossings
``xcd_power_seq``      AON     Power handshake, clamps, PD_SW clock and reset
``xcd_table_port``     AON     Seven table SRAMs and their arbitration
``xcd_clamp``          AON     One kit AND or OR gate a signal leaving PD_SW
=====================  ======  ================================================

The hierarchy is ``medano_xcd`` with ``u_aon`` (``xcd_aon``) and ``u_core``
(``xcd_core``). Every PD_SW cell lies under ``u_core``, every PD_AON cell
under ``u_aon`` or at the top.

Units pass records over valid/ready handshakes. A transfer takes place in a
cycle in which both valid and ready are high, and valid, once raised, holds
with stable data until it is taken. The records are defined in ``xcd_pkg``.

==================  =========================  ====================================
Record              From, to                   Contents
==================  =========================  ====================================
``pic_t``           parser, every unit         Picture parameters, held a picture
``mb_t``            parser, remapper           Macroblock header and motion codes
``mbinfo_t``        parser, inverse quantizer  Side data of a coded macroblock
``coef_t``          parser, inverse quantizer  Run-level tokens
``dqrow_t``         inverse quantizer, array   Dequantized row of 8 coefficients
``cvrow_t``         array, requantizer         Converted row of 8 coefficients
``mbh_t``           remapper, binarizer        H.264 macroblock type and mvd
``mbres_t``         requantizer, binarizer     Coded-block pattern, flags, QP
``bin_t``           binarizer, coder           One bin with its context
``slice_t``         core control, back end     Slice type, QP, frame_num, POC
==================  =========================  ====================================

Every coded macroblock sends 48 rows through the coefficient path (six blocks
of eight rows, zero blocks included), so the conversion array runs on a fixed
schedule. Skipped macroblocks pass only through the remapper and the coder.

Coding choices
--------------

The output is one slice a picture with ``cabac_init_idc = 0``, the 8x8
transform in every coded macroblock, and the deblocking filter disabled.
Intra macroblocks are coded as I_NxN with Intra_8x8 DC prediction in every
block and DC chroma prediction, with ``constrained_intra_pred_flag`` set. A
flat prediction changes only the DC coefficient of a block, so the prediction
is subtracted in the transform domain.

P macroblocks that MPEG-2 skips become P_Skip where the H.264 skip vector
equals theirs, and P_L0_16x16 with cbp 0 otherwise. B slices use no skip or
direct mode, because direct vectors depend on co-located motion that the block
does not store. Skipped B macroblocks are coded as B_L0, B_L1 or B_Bi_16x16
with their vector differences and cbp 0.

Two sources of prediction mismatch are known: the single frame vector that
replaces the two field vectors of a field-predicted macroblock, and the H.264
interpolation filter, which differs from the MPEG-2 bilinear one. The
quantizer follows the structure of the reference thesis ("H.264 baseline
encoder on FPGA", section 2.1.3), and the parameter-set, slice-header and
slice-data layering follows its section 2.1.6. Its CAVLC path does not apply.

Memories
========

All 21 SRAMs are single-bank IHP macros of 256 words, because deeper ones
exceed the period at the slow corner. Each stands behind a wrapper
(``xcd_sram_1p``, ``xcd_sram_2p``) whose read data is registered in a flip-flop
beside the macro, so a read returns data two cycles after its request.

==================================  =========  ======  =================================================
Instance                            Macro      Domain  Contents
==================================  =========  ======  =================================================
``u_tbl_vlc_mb``                    1P 256x16  AON     Macroblock VLC tables
``u_tbl_vlc_coef0``                 1P 256x16  AON     DCT coefficient table zero
``u_tbl_vlc_coef1``                 1P 256x16  AON     DCT coefficient table one
``u_tbl_ctx_init_i``                1P 256x32  AON     CABAC (m, n) for I slices, two contexts a word
``u_tbl_ctx_init_pb``               1P 256x32  AON     CABAC (m, n) for P and B slices
``u_tbl_qmat_in``                   1P 256x16  AON     MPEG-2 weighting matrices of three channels
``u_tbl_qmat_out``                  1P 256x32  AON     H.264 quantization factors, QP map
``u_fifo_in``                       2P 256x32  SW      Input stream FIFO
``u_fifo_out``                      2P 256x32  SW      Output NAL byte FIFO
``u_coef_a0``, ``u_coef_a1``        1P 256x48  SW      Coefficient bank A, a row in a word pair
``u_coef_b0``, ``u_coef_b1``        1P 256x48  SW      Coefficient bank B
``u_level0`` to ``u_level3``        1P 256x48  SW      Levels of four macroblocks, three a word
``u_above_mv``                      1P 256x64  SW      Above row: vectors and mvd, or intra edge pixels
``u_above_syn``                     1P 256x64  SW      Above row: syntax for context selection
``u_ctx_state0``, ``u_ctx_state1``  2P 256x32  SW      Context states, one bank coding, one initializing
==================================  =========  ======  =================================================

The table SRAMs are loaded through AHB windows at boot. ``tbl_qmat_in`` is
also written by the header parser from sequence headers, through the clamps.
An intra column needs no vectors and an inter column needs no pixels, because
inter neighbours are unavailable to constrained intra prediction, so the two
share ``u_above_mv``. The rules that order the writes of each unit after the
reads of the other are given in the motion and residual sections.

Clocks, resets and modes
========================

The names in the following table are those of the constraints, the limits and
the testbench.

================  ===========  ===========================================================
Name              Kind         Value and notes
================  ===========  ===========================================================
``core_clk``      clock port   6.17 ns; PD_SW, table SRAMs, sequencer
``fabric_clk``    clock port   10.0 ns; register file only, asynchronous
``core_rst_n``    reset port   Active low, asserted synchronously while ``core_clk`` runs
``fabric_rst_n``  reset port   Active low (HRESETn), release synchronous to ``fabric_clk``
``func``          mode         Both clocks at speed, ``scan_en = 0``, ``scan_mode = 0``
``shift``         mode         Both clocks at 40 ns, ``scan_en = 1``, ``scan_mode = 1``
``powerdown``     mode         Clamp enable 1, PD_SW clock gate enable 0
================  ===========  ===========================================================

The PD_SW clock passes one clock gate in PD_AON, enabled by the sequencer.
Clock gates inside PD_SW are inferred for power. SRAM clock pins are taken
from an early tap of the tree, about 0.8 ns ahead of the mean arrival of the
registers that drive the SRAM and capture its read data, because a 256-word
macro needs 5.0 to 5.4 ns from clock to read data at the slow corner, and
its inputs need about 1 ns of hold there. The PD_SW registers sit behind a
delay cell after the clock gate, so that the SRAM branches, which leave the
gate ahead of it, can reach the far SRAM column early enough. Registers on
port paths must arrive within 0.5 ns of the mean; those that the tree leaves
earlier get a delay cell of their own.

Every crossing lies in PD_AON. The fabric side reaches PD_SW only through
configuration shadows that load on a synchronized update toggle, and through
table windows that use a request toggle with held data. Status, counters and
interrupt events return by the same scheme. ``pwr_req`` and both resets pass
two-stage synchronizers, except that the AHB-Lite slave and its registers
leave reset on ``fabric_rst_n`` itself, whose release is synchronous to
``fabric_clk`` as HRESETn is on the bus, so that an access in the first cycle
after the release is taken. PD_SW has one clock and no crossing of its own.

After its own reset, each end of a toggle crossing copies the incoming toggle
without acting until its synchronizer has filled, and while the other side's
reset is asserted it copies without acting too. The held words of every
crossing have no reset and change only as their end starts or answers a
transfer, so a reset cannot change a word while the other end takes it. The fabric end sends a new
configuration update when it sees a core reset end. A reset of one domain
alone therefore neither fires nor loses a transfer, whatever the number of
earlier transfers. A table-window access during a core reset ends with an
ERROR response, and ``core_clk`` may stop only while ``core_rst_n`` is
asserted, so such an access always ends. ``core_rst_n`` is asserted
synchronously whenever ``core_clk`` runs. Its assertion reaches the table
SRAMs' pins through clear arcs that no timing run bounds, so the tables are
loaded again after a core reset taken while ``core_clk`` runs (interface
specification, section 8.1). In ``scan_mode`` the PD_SW clock gate's test enable is on and
every generated reset is taken from its port, so shifting can neither reset
nor stop a chain.

The PD_SW reset ``sw_rst_n`` leaves one sequencer register in PD_AON. It
does not reach the domain's registers directly: each of the twelve units of
``xcd_core`` has a release register (``xcd_reset_release``) that the reset
clears asynchronously and that sets one cycle after the release. Its output
resets that unit's registers, so that every unit leaves reset in the same
cycle, one cycle after ``sw_rst_n`` rises and 15 cycles before the clamps
open. A release that crossed the die to every PD_SW register in one cycle
took about 6 ns at the slow corner and missed its recovery check on two of
three routed layouts (runs R13 and R14). Now the long wire carries the
release into twelve registers only, and each unit's own reset tree starts
among its loads. In ``scan_mode`` each release register is bypassed as the
synchronizers are.

Power domains
=============

PD_AON (VDD, VSS) holds the register file, the sequencer, the clamps and the
seven table SRAMs. PD_SW (VDD_SW, VSS) holds the rest and can be cut from
outside. Both rails are nominally 1.2 V, so no level shifter is needed. The
UPF gives each domain its region and grid.

Every signal leaving PD_SW passes an ``xcd_clamp`` instance in PD_AON: an
``sg13g2_and2_1`` that clamps to 0, or an ``sg13g2_or2_1`` that clamps to 1
(the core's idle flag). The clamps are instantiated in RTL and kept through
synthesis. The clamp enable ``iso_en`` comes from the sequencer and is forced
off in ``scan_mode``. No buffer driven from PD_SW may load a clamp's output,
and every repair buffer joins the domain of its driver.

The sequencer drives ``sw_port_en`` into PD_SW. It rises in the cycle the
clamps open and falls in the cycle they close. The stream input, the NAL
output and the table requests act only while it is high, so PD_SW, once out
of reset, takes no word that the pin has not acknowledged.

The sequencer runs on ``core_clk`` and follows the handshake below.

==========  ===========  ============================================================  ===========
Step        ``pwr_req``  Action                                                        ``pwr_ack``
==========  ===========  ============================================================  ===========
Off         0            Clamps on, PD_SW clock gated, PD_SW in reset                  0
Power-up    rises        Clock on under reset for 16 cycles, reset released,           rises
                         16 cycles, clamps off
On          1            Normal operation                                              1
Power-down  falls        Input stops after the current picture and the output          falls
                         drains, or the timeout from the fall of ``pwr_req`` expires,
                         then clamps on, clock off, reset on
==========  ===========  ============================================================  ===========

The chip raises ``pwr_req`` only after VDD_SW is within tolerance. It lowers
``pwr_req`` only while ``pwr_ack`` is high, and cuts VDD_SW only after it has
seen ``pwr_ack`` low. If ``pwr_req`` falls during power-up, the sequencer
abandons the step with the clamps on. ``core_clk`` must run while ``pwr_req``
and ``pwr_ack`` differ. When the timeout expires, the picture in flight is
abandoned, an abort bit is set in the register file, and ``so_valid`` may fall
without ``so_ready``, which happens in no other case. ``core_rst_n`` alone
returns the sequencer to Off with ``pwr_ack`` low; after its release with
``pwr_req`` still high, power-up runs again, since the rail was never cut.

Test
====

Scan flip-flops are swapped in after the floorplan and stitched by location
after the first global placement. Chains never cross a domain or a clock:
16 chains in PD_SW on ``core_clk``, 2 in PD_AON on ``core_clk`` and 2 in
PD_AON on ``fabric_clk``, balanced within each group. No chain ends on the
first stage of a synchronizer. The scan outputs of PD_SW chains pass clamps.

Floorplan
=========

The outline is an L cut from a 3:2 box, first drawn at 3030 by 2020 um. The
demultiplexer takes the notch, the upper-right 40% of the width and half the
height (x from 1818 um, y from 1010 um on the first box). The notch holds no
row, wire or grid shape of this block. The L covers 0.8 of the box. The box's
width and height are the flow's settings, and the notch, the always-on
region's place at the notch's inner corner, the macro column, the pins and
the supply taps follow from them. The outline is fixed at RTL freeze for
the utilization target.

The first synthesis at full size gave 151,601 cells, which the first box
could not hold, so the box was re-derived from it as below.

=============================================  ==================================
Quantity                                       Value
=============================================  ==================================
Box, L                                         3600 x 2400 um, L 6.912 mm2
SRAMs (21)                                     1.399 mm2
Free area of the L (rows outside macros,       4.601 mm2 (PD_AON 0.120,
halos, pin channels, band and margin)          PD_SW 4.481)
Standard-cell area after synthesis             about 2.40 mm2
Cell area after placement (scan, ties,         2.861 mm2
trees, repair, about 20% more)
Utilization                                    L 62.2%, PD_AON 62.3%, PD_SW 62.2%
=============================================  ==================================

The free area follows 0.8 W H - 2.31 mm2 for a box of width W and height H
= W / 1.5, so the box at freeze is the one whose free area is the placed
cell area divided by 0.62.

RTL freeze
----------

The RTL is frozen at commit 50b5942 (150,746 synthesized cells with the
registers kept). Its placed standard-cell area, with scan flops, ties, the
``scan_en`` tree and placement repair, is 2.861 mm2 (run R12). The box for
exactly 62% would be 3603 by 2402 um (free area 4.614 mm2), but at that box,
as at 3606 by 2404 um, the always-on region's left edge leaves a strip of
rows one site wide that no grid strap reaches, and the grid is not built
(PDN-0179). The outline is therefore fixed at the 3600 by 2400 um box,
whose notch and region edges fall on whole microns: utilization 62.2% of
the L (PD_AON 62.3%, PD_SW 62.2%), a die box of 8.640 mm2 and an L of
6.912 mm2. From the freeze on, an RTL change names in its commit the report,
review finding or failing test that calls for it.

The changes after the freeze are listed below with their reasons.

=======  ===============================================  ==========================================
Commit   Change                                           Reason
=======  ===============================================  ==========================================
3d75ac6  The fabric side's reset synchronizer samples     The crossing bound of ``core_rst_n`` broke
         the core side's synchronized reset               the 6 ns limit (whole run S3)
26d0a14  A release register for each unit of PD_SW        Recovery of the PD_SW reset missed on runs
         (``xcd_reset_release``)                          R13 and R14 (-0.248 and -0.430 ns)
=======  ===============================================  ==========================================

==============  =================================  ==============================================
Region          First box (um)                     Contents
==============  =================================  ==============================================
Always-on       x 1118 to 2018, y 450 to 1010      PD_AON logic and the seven table SRAMs
Upper arm       x 0 to 1818, y 1010 to 2020        Stream input, parsers, inverse quantizer,
                                                   remapper, coefficient banks, half the array
Lower arm       x 0 to 3030, y 0 to 1010,          Array, requantizer, intra predictor, level
                less the always-on region          banks, binarizer, coder, NAL packer, FIFO
==============  =================================  ==============================================

The data flows in a U. The stream enters on the notch's vertical edge near the
corner, moves left through the parsers in the upper arm, turns down at the
far-left edge through the conversion array, and returns right along the lower
arm to the output FIFO below the notch's horizontal edge. The eight wide-bus
SRAMs (``coef_*`` and ``level*``) form a column along the far-left edge, with
the array beside them. IHP macros have every signal pin on one long edge and
take only R0 and MX, so each macro has its own 60 um channel on its pin edge,
open toward the array. Four macros with their channels take 716 um of an
arm's 1010 um.

A 10 um band without rows surrounds the always-on region, so that no N-well
or rail joins VDD and VDD_SW. Signals route on Metal1 to Metal5. Each domain
has its own grid of Metal1 rails and Metal5, TopMetal1 and TopMetal2 straps,
and VSS is joined in metal across the band. SRAM supply pins on Metal4 are
crossed by Metal5 straps. VDD enters at four TopMetal2 taps over the
always-on region and VDD_SW at six, three on each arm, each with a VSS tap
beside it. The taps are the block's only supply pins.

Sizes and margins
=================

Three 1080i30 channels need 3 x 8160 x 30 = 734,400 macroblocks a second,
which leaves 162e6 / 734,400 = 220.6 core cycles a macroblock. Conversion
takes 384 / ``DOT_UNITS`` cycles, 128 at 3, for frame-DCT and field-DCT
macroblocks alike, because each column unit completes one 16-term product a
cycle. A skipped P macroblock retires in one cycle, and a skipped B macroblock
costs 12 to 17 bins. The coder takes one bin a cycle, so the workload is set
at about 80 coded MPEG-2 bits a macroblock (about 20 Mbit/s a channel) with
every block coded.
The figure of at most 220 cycles a macroblock holds for this workload.
Because no macroblock takes fewer cycles than it has bins, streams whose
macroblocks need more bins take longer, for example intra pictures with
large DC changes between blocks.

The plan estimated every unit at ``DOT_UNITS = 3``, with the conversion array
at about 15,000 cells a unit (Architecture, section 2). The estimates add to
about 121,000 cells at 3 and 106,000 at 2, which is the first estimate of
about 105,000 cells that the Requirements give for the block. The first
synthesis sets ``DOT_UNITS`` within 2 to 4 to come nearest 105,000 cells, and
the design must stay below about 150,000 synthesized cells in one level. The
first full synthesis gave 231,344 cells at 3, with the array at 118,104, so
``DOT_UNITS`` is 2, the smallest value that meets the throughput target
(Architecture, section 10). Conversion then takes 192 cycles a macroblock,
within the 220 of that target. The measured size at 2 replaces the first
estimate, as given under `Corrected size`_.

Utilization is the standard-cell area divided by the L's core area outside
the macros, their halos and pin channels, 62% at RTL freeze. The always-on
region is sized from its own contents (0.26 mm2 of SRAM and about 0.13 mm2
of cells) at the same density. With 1.9 mm2 of cells, 1.40 mm2 of SRAMs,
0.29 mm2 of pin channels, the band and the halos, the L needs about 4.9 mm2.

At the slow corner a table or FIFO read takes 5.0 to 5.4 ns of the 6.17 ns
period. With the SRAM clock 0.8 ns early, 5% derate and 0.18 ns uncertainty,
about 1.1 ns remains for the wire to the capture register and its setup. The
coder's loop and the remapper's skip loop each close in one cycle from
registers, within about 5 ns of logic.

The static drop limit is 2% for each rail at 1.25 times the workload's load.
Static drop is linear in current, so this is 1.6% (19 mV at 1.2 V) at the
workload's own power, which is the figure that sign-off reads. The drop of
the chip's grid from the package to the taps is the integrator's share.

Corrected size
--------------

The corrected size estimate of the block is its measured size at
``DOT_UNITS = 2``, and about 105,000 cells remains the plan's first estimate.
The following table gives the standard cells of the synthesized netlist of
layout M3 (RTL of commit 8293b71) by unit, as ``tools/unit_cells.py`` counts
them from the instance names, beside the plan's estimates at two units. The
shares are of the 165,373 standard cells, and the 21 SRAM macros bring the
netlist to 165,394 cells.

=============================  ==========================  ===========  =======  ======  =====
Unit                           Instance                    Plan         M3       Share   SRAMs
=============================  ==========================  ===========  =======  ======  =====
Stream input                   ``u_core.u_stream_in``      1,500        1,454    0.9%    1
Header parser                  ``u_core.u_headers``        7,000        3,249    2.0%
Macroblock parser              ``u_core.u_mb_parser``      8,000        3,545    2.1%
Inverse quantizer              ``u_core.u_iq``             5,000        7,021    4.2%
Conversion array               ``u_core.u_convert``        30,000       52,698   31.9%   4
Requantizer, intra predictor   ``u_core.u_requant``        16,000       53,413   32.3%   4
Vector remapper                ``u_core.u_remap``          10,000       15,930   9.6%
Above-row store                ``u_core.u_above_store``    in remapper  1,852    1.1%    1
Binarizer                      ``u_core.u_binarize``       9,000        14,072   8.5%    1
Arithmetic coder               ``u_core.u_cabac``          5,000        4,359    2.6%    2
NAL packer                     ``u_core.u_nal``            5,000        2,667    1.6%    1
Core control                   ``u_core.u_core_ctrl``      2,500        1,334    0.8%
Reset release, glue logic      ``u_core``, ``g_release``   none         724      0.4%
PD_SW total                                                99,000       162,318  98.2%   14
Register file                  ``u_aon.u_regfile``         4,000        1,031    0.6%
Table port                     ``u_aon.u_table_port``      2,000        901      0.5%    7
Clamps                         ``u_aon.u_iso_*``           500          206      0.1%
Sequencer, crossings           ``u_aon.u_power_seq``       500          656      0.4%
Glue logic                     ``u_aon``, top level        none         261      0.2%
PD_AON total                                               7,000        3,055    1.8%    7
Total                                                      106,000      165,373  100%    21
=============================  ==========================  ===========  =======  ======  =====

The sequencer row also holds ``u_cross_core``, the two reset synchronizers
and the PD_SW clock gate.

The block lies 56% above the plan at two units and 10% above the 150,000
cells of one level, the block budget of the requantizer (about 13,800
cells, section 8 of the requantizer specification) included. From the first full synthesis at 231,344 cells, the
array was rebuilt on the even and odd symmetry of its matrices, the
requantizer was cut to three lanes and ``DOT_UNITS`` was set to 2.
``DOT_UNITS = 1`` would miss the throughput target, so the size is not cut
further. The parsers, the coder, the NAL packer and the always-on units come
in below their estimates. The units above theirs are listed below, with
flip-flop and submodule counts taken from the netlist of run R19, which
had no block budget.

=============================  =========  ===================================================
Unit                           Over plan  Cause
=============================  =========  ===================================================
Requantizer, intra predictor   37,259     The intra predictor takes 21,554 cells against
                                          7,000. Its edge terms, DC levels and bottom-row
                                          sums take 2,817 flip-flops and its eight-point
                                          transform 2,478 cells. The level buffer of the
                                          requantizer holds 1,008 flip-flops with 21:1 reads.
                                          The block budget's cost, judge and level stages
                                          add about 13,800 cells.
Conversion array               22,981     A row and column unit pair takes about 19,200
                                          cells against 15,000. The input buffer (3,072
                                          flip-flops), the transpose buffer and the output
                                          queue take another 14,400, for which the plan's
                                          15,000 cells a unit leave no room.
Vector remapper                5,950      The descriptor queue, the column FIFO and the
                                          column states take 1,424 of its 3,031 flip-flops.
Binarizer                      4,984      The two level block buffers of 22 words of 48 bits
                                          are 2,112 flip-flops.
Inverse quantizer              1,993      The 64 x 12-bit block buffer and the token queue
                                          are 960 flip-flops.
Above-row store                1,836      The plan counted it with the remapper.
=============================  =========  ===================================================

Verification
============

A bit-exact reference model (``model/xcd_model``) and the project's own
MPEG-2 stream writer come before the RTL. Test streams and the model's NAL
bytes are in ``tests/cases``. The self-checking testbench ``xcd_tb`` is
written from this specification and the interface specification; its runs are
listed in the testbench section. Sign-off is the installed ``signoff`` command
with ``signoff/medano_xcd.toml``, which includes the specification's limits.
The project's own scripts cover what that command does not measure: the scan
shift through every chain, a four-state simulation in which no control output
is unknown after reset, the utilization of the L, the clamp check on the
final netlist and the power-cycle simulation of the final netlist.

Units
=====

The sections below are kept with each unit's RTL.

.. include:: spec/front.rst
.. include:: spec/convert.rst
.. include:: spec/residual.rst
.. include:: spec/motion.rst
.. include:: spec/entropy.rst
.. include:: spec/output.rst
