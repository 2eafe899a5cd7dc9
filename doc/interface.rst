==========================================
Medano-XCD Interface Specification
==========================================

1 Design
========

``medano_xcd`` is an MPEG-2 to H.264 entropy transcoder. It takes MPEG-2
frame-picture elementary streams of up to three channels on a 32-bit
valid/ready input link and returns H.264 High-profile NAL byte streams on a
32-bit output link. Software controls it through an AHB-Lite slave.

The block has two supply domains. The always-on domain PD_AON holds the
register file, the power sequencer, the clamps and the seven table SRAMs. The
switched domain PD_SW holds the transcoding pipeline and can be powered down
by the chip's power controller through a four-phase handshake. Every signal
that leaves PD_SW passes a clamp in PD_AON.

Two clocks are used. ``core_clk`` (162 MHz) clocks PD_SW, the table SRAMs, the
power sequencer and the core side of every crossing. ``fabric_clk`` (100 MHz)
clocks the AHB-Lite slave and the registers. The two clocks are asynchronous.
Every crossing between them lies in PD_AON and uses a toggle handshake with
held data, so that no multi-bit value is ever sampled while it changes.

This document gives what is seen at the ports and registers. Numbers that a
testbench checks are given once, in the section that owns them.

2 Ports
=======

2.1 Clocks, resets and power handshake
--------------------------------------

The clock, reset and power handshake ports are listed below. The reset value
of an output is its value while the reset of its own domain is asserted.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 12 8 52

   * - Name
     - Dir
     - Width
     - Clock
     - Reset
     - Function
   * - ``core_clk``
     - in
     - 1
     - --
     - --
     - Core clock, 162 MHz. Clocks PD_SW, the table SRAMs, the power
       sequencer and the core side of the crossings.
   * - ``fabric_clk``
     - in
     - 1
     - --
     - --
     - Fabric clock, 100 MHz, asynchronous to ``core_clk``. Clocks the
       AHB-Lite slave and the registers.
   * - ``core_rst_n``
     - in
     - 1
     - ``core_clk``
     - --
     - Core reset, active low. Must be asserted synchronously to
       ``core_clk`` whenever ``core_clk`` runs (section 8.1). Its release is
       synchronized in PD_AON.
   * - ``fabric_rst_n``
     - in
     - 1
     - async
     - --
     - Fabric reset (HRESETn), active low. Asserted asynchronously and
       released synchronously to ``fabric_clk``, as the AHB bus reset is
       (section 8.2).
   * - ``pwr_req``
     - in
     - 1
     - async
     - --
     - Power request from the chip's power controller. Synchronized to
       ``core_clk`` by two stages.
   * - ``pwr_ack``
     - out
     - 1
     - ``core_clk``
     - 0
     - Power acknowledge. High from the end of the power-up to the end of
       the power-down (states On, Drain, Clamp and Stop, section 7).

2.2 Stream input
----------------

The stream input ports are listed below. They are clocked by ``core_clk`` and
the link protocol is given in section 3.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 12 8 52

   * - Name
     - Dir
     - Width
     - Clock
     - Reset
     - Function
   * - ``si_valid``
     - in
     - 1
     - ``core_clk``
     - --
     - A word is offered.
   * - ``si_ready``
     - out
     - 1
     - ``core_clk``
     - 0
     - The block takes the offered word. Clamped to 0 while PD_SW is off
       or in reset.
   * - ``si_data``
     - in
     - 32
     - ``core_clk``
     - --
     - Four stream bytes, byte 0 in ``si_data[31:24]``.
   * - ``si_chan``
     - in
     - 2
     - ``core_clk``
     - --
     - Channel number, 0 to 2. Constant within an access unit.
   * - ``si_last``
     - in
     - 1
     - ``core_clk``
     - --
     - Marks the last word of a picture's access unit.
   * - ``si_keep``
     - in
     - 4
     - ``core_clk``
     - --
     - Byte enables. ``si_keep[3]`` marks ``si_data[31:24]`` and
       ``si_keep[0]`` marks ``si_data[7:0]``.

2.3 Stream output
-----------------

The stream output ports are listed below. They are clocked by ``core_clk``
and use the protocol of section 3.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 12 8 52

   * - Name
     - Dir
     - Width
     - Clock
     - Reset
     - Function
   * - ``so_valid``
     - out
     - 1
     - ``core_clk``
     - 0
     - A word is offered. Clamped to 0 while PD_SW is off or in reset.
   * - ``so_ready``
     - in
     - 1
     - ``core_clk``
     - --
     - The receiver takes the offered word.
   * - ``so_data``
     - out
     - 32
     - ``core_clk``
     - 0
     - Four NAL bytes, byte 0 in ``so_data[31:24]``.
   * - ``so_chan``
     - out
     - 2
     - ``core_clk``
     - 0
     - Channel number of the access unit.
   * - ``so_last``
     - out
     - 1
     - ``core_clk``
     - 0
     - Marks the last word of a picture's access unit.
   * - ``so_keep``
     - out
     - 4
     - ``core_clk``
     - 0
     - Byte enables, ``so_keep[3]`` for ``so_data[31:24]``.

2.4 AHB-Lite slave
------------------

The AHB-Lite slave ports are listed below. All of them are clocked by
``fabric_clk`` and reset by ``fabric_rst_n``. Section 4 gives the transfer
rules.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 12 8 52

   * - Name
     - Dir
     - Width
     - Clock
     - Reset
     - Function
   * - ``ahb_sel``
     - in
     - 1
     - ``fabric_clk``
     - --
     - HSEL, slave selected.
   * - ``ahb_addr``
     - in
     - 16
     - ``fabric_clk``
     - --
     - HADDR, byte address within the block.
   * - ``ahb_trans``
     - in
     - 2
     - ``fabric_clk``
     - --
     - HTRANS. NONSEQ (2) and SEQ (3) start a transfer, IDLE and BUSY do
       not.
   * - ``ahb_write``
     - in
     - 1
     - ``fabric_clk``
     - --
     - HWRITE.
   * - ``ahb_size``
     - in
     - 3
     - ``fabric_clk``
     - --
     - HSIZE. Only 2 (word) is accepted.
   * - ``ahb_burst``
     - in
     - 3
     - ``fabric_clk``
     - --
     - HBURST. Ignored, every beat is handled as a single transfer.
   * - ``ahb_prot``
     - in
     - 4
     - ``fabric_clk``
     - --
     - HPROT. Ignored.
   * - ``ahb_wdata``
     - in
     - 32
     - ``fabric_clk``
     - --
     - HWDATA, valid in the data phase.
   * - ``ahb_ready``
     - in
     - 1
     - ``fabric_clk``
     - --
     - HREADY from the interconnect. An address phase is taken only while
       it is high.
   * - ``ahb_readyout``
     - out
     - 1
     - ``fabric_clk``
     - 1
     - HREADYOUT. Driven from a flip-flop.
   * - ``ahb_resp``
     - out
     - 1
     - ``fabric_clk``
     - 0
     - HRESP, 0 OKAY, 1 ERROR. Driven from a flip-flop.
   * - ``ahb_rdata``
     - out
     - 32
     - ``fabric_clk``
     - 0
     - HRDATA, valid in the last cycle of a read data phase. Driven from a
       flip-flop.
   * - ``ahb_irq``
     - out
     - 1
     - ``fabric_clk``
     - 0
     - Interrupt, active high, level. High while any bit of ``INT_STATUS``
       and ``INT_ENABLE`` are both set. Driven from a flip-flop.

2.5 Scan
--------

The scan ports are listed below. The chains are stitched after placement and
never cross a domain or a clock.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 12 8 52

   * - Name
     - Dir
     - Width
     - Clock
     - Reset
     - Function
   * - ``scan_en``
     - in
     - 1
     - --
     - --
     - Shift enable. 0 in mode func.
   * - ``scan_mode``
     - in
     - 1
     - --
     - --
     - Test mode. Forces the PD_SW clock gate on, takes every generated
       reset from its port and holds the clamps open (section 9).
   * - ``scan_in``
     - in
     - 20
     - --
     - --
     - Chain inputs. Bits 15:0 feed the 16 PD_SW chains and bits 19:16
       the four PD_AON chains, two on each clock.
   * - ``scan_out``
     - out
     - 20
     - --
     - 0
     - Chain outputs, in the same order. Bits 15:0 pass clamps and read 0
       while PD_SW is off.

3 Stream links
==============

Both links carry 32-bit words with a valid/ready handshake. A word is
transferred in every ``core_clk`` cycle in which valid and ready are both
high. Once the sender raises valid it holds valid, data, channel, last and keep
stable until the transfer. The only exception is ``so_valid`` on a power-down
timeout or a core reset, where the clamps close and ``so_valid`` falls without
``so_ready`` (section 7.3).

Bytes are packed big-endian. Byte 0 of a word, the first in stream order, is
in bits 31:24 and byte 3 in bits 7:0. ``keep[3]`` marks bits 31:24,
``keep[2]`` bits 23:16, ``keep[1]`` bits 15:8 and ``keep[0]`` bits 7:0.
Every word carries four bytes (``keep`` = 1111) except the last word of an
access unit, whose ``keep`` is 1000, 1100, 1110 or 1111. Other ``keep``
values are not allowed.

An access unit is the byte stream of one picture. On the input it runs from
the first header byte before the picture (sequence, GOP or picture header) to
the last byte of its last slice. On the output it holds the SPS and PPS where
they are sent, and the slice NAL units of the picture, each with its start
code. ``last`` is high on the final word of the access unit and ``chan`` is
constant within it. Access units of different channels never interleave on
either link, and the output returns the access units in input order.

The input takes words only while PD_SW is on and its clamps are open. After
every power-up, and after a power-down that ended by timeout, the stream of
every channel must start again with a sequence header, because the state of
the channels is lost with VDD_SW.

4 AHB-Lite slave
================

4.1 Transfers
-------------

An address phase is taken in a ``fabric_clk`` cycle with ``ahb_sel``,
``ahb_ready`` and ``ahb_trans[1]`` high. Each transfer is a single word
(``ahb_size`` = 2) at an address with bits 1:0 zero. IDLE and BUSY transfers
get a zero-wait OKAY response and have no effect. Register writes never
stall, register reads take one wait state, and table-window accesses wait
for the core side of the crossing. The data phases are as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Transfer
     - Wait states
     - Data phase
   * - Register write
     - 0
     - ``ahb_readyout`` stays high. The register takes ``ahb_wdata`` at
       the edge that ends the data phase.
   * - Register read
     - 1
     - ``ahb_readyout`` is low for one cycle, then high with
       ``ahb_rdata``.
   * - Table-window write or read
     - 8 or more
     - ``ahb_readyout`` is low until the core side has done the access
       (section 6.3), then high, with ``ahb_rdata`` for a read.
   * - ERROR
     - 1
     - One cycle with ``ahb_readyout`` low and ``ahb_resp`` high, then one
       with both high.

A register read returns the value at the end of its first data-phase cycle,
so a read that follows a write to the same register returns the written
value. A write data phase may overlap the address phase of the next transfer.
``ahb_rdata`` is 0 outside read data phases.

4.2 ERROR responses
-------------------

The slave answers ERROR, with no effect on any register or table, in the
cases below.

* ``ahb_size`` other than 2, or ``ahb_addr[1:0]`` other than 0.
* An address outside the register map and the table windows (section 5).
* A table-window access whose address phase is taken while the fabric side
  sees ``core_rst_n`` asserted.
* A table-window access that is waiting when the fabric side sees
  ``core_rst_n`` asserted.

The fabric side sees the core side's synchronized reset through a
two-stage synchronizer on ``fabric_clk``. It sees an assertion two or three
``fabric_clk`` edges after ``core_rst_n`` falls, since the core side's
synchronizer clears at once, and a release two or three ``fabric_clk`` edges
after the core side's reset ends, two ``core_clk`` edges after the port
rises. Writes to read-only registers
and reads of write-only registers are not errors (section 5).

5 Registers
===========

5.1 Register map
----------------

The register map is given below. Offsets are byte addresses on
``ahb_addr``. Reset values are those after ``fabric_rst_n``. Bits not named
read as 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 9 16 8 12 55

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x58434431
     - [31:0] identification, ASCII "XCD1"
   * - 0x004
     - ``CTRL``
     - RW
     - 0x00000000
     - [0] ``ENABLE``, [6:4] ``CHAN_ENABLE`` (bit 4 is channel 0)
   * - 0x008
     - ``CONFIG``
     - RW
     - 0x00000028
     - [7:0] ``LEVEL_IDC``, [13:8] ``QP_OFFSET`` (two's complement, -32
       to 31)
   * - 0x00C
     - ``PD_TIMEOUT``
     - RW
     - 0x00001000
     - [15:0] ``CYCLES``, power-down timeout in ``core_clk`` cycles
       counted from the fall of ``pwr_req`` (section 7.3)
   * - 0x010
     - ``UPDATE``
     - WO
     - 0x00000000
     - [0] ``UPDATE``, writing 1 sends ``CTRL``, ``CONFIG`` and
       ``PD_TIMEOUT`` to the core-side shadows. Reads 0.
   * - 0x014
     - ``STATUS``
     - RO
     - 0x00000000
     - [0] ``BUSY``, [5:4] ``CHAN``, [10:8] ``POWER_STATE``, [12]
       ``ABORT``, [16] ``UPDATE_PENDING``, [17] ``CORE_READY``
   * - 0x018
     - ``INT_STATUS``
     - RW1C
     - 0x00000000
     - [0] ``PICTURE``, [1] ``ERROR``, [2] ``ABORT``, [3] ``POWER``, [4]
       ``UPDATE``
   * - 0x01C
     - ``INT_ENABLE``
     - RW
     - 0x00000000
     - [4:0] enables, one for each bit of ``INT_STATUS``
   * - 0x020
     - ``MB_COUNT``
     - RO
     - 0x00000000
     - [31:0] macroblocks coded since PD_SW left reset
   * - 0x024
     - ``PIC_COUNT``
     - RO
     - 0x00000000
     - [15:0] pictures completed since PD_SW left reset
   * - 0x028
     - ``ERROR_COUNT``
     - RO
     - 0x00000000
     - [15:0] stream errors since PD_SW left reset
   * - 0x2000
     - ``TBL_VLC_MB``
     - RW
     - --
     - Window on ``tbl_vlc_mb``, 256 words of 16 bits
   * - 0x2400
     - ``TBL_VLC_COEF0``
     - RW
     - --
     - Window on ``tbl_vlc_coef0``, 256 words of 16 bits
   * - 0x2800
     - ``TBL_VLC_COEF1``
     - RW
     - --
     - Window on ``tbl_vlc_coef1``, 256 words of 16 bits
   * - 0x2C00
     - ``TBL_CTX_INIT_I``
     - RW
     - --
     - Window on ``tbl_ctx_init_i``, 256 words of 32 bits
   * - 0x3000
     - ``TBL_CTX_INIT_PB``
     - RW
     - --
     - Window on ``tbl_ctx_init_pb``, 256 words of 32 bits
   * - 0x3400
     - ``TBL_QMAT_IN``
     - RW
     - --
     - Window on ``tbl_qmat_in``, 256 words of 16 bits
   * - 0x3800
     - ``TBL_QMAT_OUT``
     - RW
     - --
     - Window on ``tbl_qmat_out``, 256 words of 32 bits

Every other address (0x02C to 0x1FFC and 0x3C00 to 0xFFFC) answers ERROR.
Writes to ``ID``, ``STATUS`` and the counters are ignored with an OKAY
response.

5.2 Configuration and update
----------------------------

``CTRL``, ``CONFIG`` and ``PD_TIMEOUT`` are read and written by software
only. PD_SW and the power sequencer do not see them directly. They see
core-side shadows, which take the values of the three registers when an
update arrives from the fabric side. An update is sent when software writes 1
to ``UPDATE[0]``, and once more by the fabric side itself each time it sees the
core domain come out of reset (section 8.1). The shadows reset to the reset
values of the registers, so a block that keeps the reset configuration needs
no update.

``STATUS.UPDATE_PENDING`` is set from the write of ``UPDATE`` until the
shadows have loaded and the fabric side has seen their acknowledge. An update
takes about 4 ``fabric_clk`` and 4 ``core_clk`` cycles when the core side is
out of reset. When it completes, ``INT_STATUS.UPDATE`` is set. The update
carries the register values of the cycle in which it is sent, so software
writes the registers first and ``UPDATE`` last.

The shadowed fields act as follows. ``ENABLE`` = 0 stops the block from
starting new pictures, and a picture that has started is finished without a
stall. ``CHAN_ENABLE[c]`` = 0 makes the block discard the access units of
channel c. Neither field restarts the picture order of a channel, which
continues when the block or the channel is enabled again. ``LEVEL_IDC`` is
written into every SPS. ``QP_OFFSET`` is added to the QP that the requantizer
derives from the MPEG-2 quantiser scale. The pipeline reads the shadows only
when it starts a picture, so a picture in flight is finished with the values
it started with (section 10).

5.3 Status, counters and interrupts
-----------------------------------

``STATUS`` and the three counters show the last report from the core side.
The core side sends a report whenever PD_SW updates its status, the power
state changes, the abort bit changes, or the fabric side comes out of reset.
The fields are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Field
     - Meaning
   * - ``BUSY``
     - A picture is in flight in PD_SW. A report sent while ``sw_port_en`` is
       low carries 0.
   * - ``CHAN``
     - Channel of the picture in flight, or of the last one.
   * - ``POWER_STATE``
     - Power sequencer state, encoded as in section 7.1.
   * - ``ABORT``
     - The last power-down ended by timeout. Cleared when the next power-up
       starts or by a core reset.
   * - ``UPDATE_PENDING``
     - A configuration update is waiting or in flight (fabric side, not a
       report).
   * - ``CORE_READY``
     - The core side of the crossings is out of reset and settled, so table
       windows and updates can complete (fabric side, not a report).

The counters restart from 0 when PD_SW leaves reset, and the registers show
the restart with the first report after the clamps open. A core reset also
clears them to 0 in the first report after the core side comes out of reset.

While ``sw_port_en`` is low, a report carries the ``CHAN`` and counters of
the last PD_SW status that the core side saw before the clamps closed. PD_SW
reports idle at a drain only once its status holds every count, so after a
power-down that ends in idle the counters in Off hold every macroblock,
picture and error that PD_SW finished, and ``PICTURE`` and ``ERROR`` are set
for them. After a power-down that ends by timeout, the counters hold PD_SW's
status as last updated before the clamps closed. That status can lack the
events of the last 11 ``core_clk`` cycles before edge E (section 7.3), and
the abandoned picture is not counted in ``PIC_COUNT``, although
``MB_COUNT`` can hold some of its macroblocks.

The interrupt bits are set from the reports as listed below. A bit stays set
until software writes 1 to it. ``ahb_irq`` follows
``|(INT_STATUS & INT_ENABLE)`` one ``fabric_clk`` cycle later.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bit
     - Set when
   * - ``PICTURE``
     - A report carries a ``PIC_COUNT`` different from the previous one, or
       a nonzero one in the first report after PD_SW left reset.
   * - ``ERROR``
     - The same rule for ``ERROR_COUNT``.
   * - ``ABORT``
     - A report carries ``ABORT`` = 1 where the previous one had 0.
   * - ``POWER``
     - A report carries a ``POWER_STATE`` of On (3) or Off (0) that differs
       from the previous one.
   * - ``UPDATE``
     - A configuration update completes.

After a fabric reset, the first report only loads ``STATUS`` and the counters
and sets no interrupt bit.

6 Tables
========

6.1 Contents and windows
------------------------

The seven table SRAMs lie in PD_AON and keep their contents while PD_SW is
off and through a fabric reset. After a core reset taken while ``core_clk``
runs they are loaded again (section 8.1). Software loads them through the
windows at boot. Table t, in the order below, is at byte address 0x2000 + t * 0x400, and
the word index within it is the offset from the window base divided by 4
(256 words).

.. list-table::
   :header-rows: 1
   :widths: 6 20 10 12 52

   * - t
     - Table
     - Width
     - Window
     - Contents
   * - 0
     - ``tbl_vlc_mb``
     - 16
     - 0x2000
     - Macroblock VLC tables
   * - 1
     - ``tbl_vlc_coef0``
     - 16
     - 0x2400
     - DCT coefficient table zero
   * - 2
     - ``tbl_vlc_coef1``
     - 16
     - 0x2800
     - DCT coefficient table one
   * - 3
     - ``tbl_ctx_init_i``
     - 32
     - 0x2C00
     - CABAC (m, n) pairs for I slices
   * - 4
     - ``tbl_ctx_init_pb``
     - 32
     - 0x3000
     - CABAC (m, n) pairs for P and B slices
   * - 5
     - ``tbl_qmat_in``
     - 16
     - 0x3400
     - MPEG-2 quantizer matrices of three channels
   * - 6
     - ``tbl_qmat_out``
     - 32
     - 0x3800
     - H.264 quantizer factors and the QP map

Every window can be read and written. A 16-bit table stores
``ahb_wdata[15:0]`` and reads 0 in bits 31:16. The SRAMs have no reset, so a
word reads an undefined value until it is written.

6.2 PD_SW table reads
---------------------

PD_SW reads a table by driving its enable and address from a flip-flop in
cycle n, and the data appear on the table's read bus in cycle n+2. The table
port serves every PD_SW request in the cycle it is made, without stall. The
header parser also writes ``tbl_qmat_in`` from sequence headers, with the
same enable and address and a write flag. In cycles without a PD_SW read
two cycles earlier, a table's read bus may show the result of a window read,
so PD_SW uses it only in cycle n+2.

6.3 Window accesses
-------------------

A window access crosses to ``core_clk`` by a request toggle with held
address, table number, direction and write data. The core side takes the
request, performs it in the first ``core_clk`` cycle in which PD_SW makes no
request to the same table, captures read data two cycles later, and returns
an acknowledge toggle with held read data. An access takes 8 or 9 wait
states while PD_SW leaves the table free.

A window access waits for as long as PD_SW uses the table in every cycle.
Software should therefore load or change tables while PD_SW is off, or while
``CTRL.ENABLE`` is 0 and ``STATUS.BUSY`` is 0.

7 Power sequence
================

7.1 States
----------

The power sequencer runs on ``core_clk`` in PD_AON and is reset by
``core_rst_n``. Its states, with the value shown in
``STATUS.POWER_STATE``, are listed below.

.. list-table::
   :header-rows: 1
   :widths: 8 16 10 10 10 10 10 26

   * - Code
     - State
     - ``pwr_ack``
     - Clamps
     - PD_SW clock
     - PD_SW reset
     - ``sw_port_en``
     - Leaves when
   * - 0
     - Off
     - 0
     - on
     - off
     - asserted
     - 0
     - ``pwr_req`` is high
   * - 1
     - Clock
     - 0
     - on
     - on
     - asserted
     - 0
     - 16 cycles, or ``pwr_req`` low
   * - 2
     - Release
     - 0
     - on
     - on
     - released
     - 0
     - 16 cycles, or ``pwr_req`` low
   * - 3
     - On
     - 1
     - off
     - on
     - released
     - 1
     - ``pwr_req`` is low
   * - 4
     - Drain
     - 1
     - off
     - on
     - released
     - 1
     - PD_SW idle, or timeout
   * - 5
     - Clamp
     - 1
     - on
     - on
     - released
     - 0
     - next cycle
   * - 6
     - Stop
     - 1
     - on
     - off
     - released
     - 0
     - next cycle

``sw_port_en`` is the internal enable of the PD_SW stream ports and table
requests. It rises in the cycle the clamps open and falls in the cycle they
close, so PD_SW never takes a word that ``si_ready`` has not shown.

7.2 Power-up
------------

The chip raises ``pwr_req`` only after VDD_SW is within tolerance. The
sequence below counts ``core_clk`` rising edges, edge 1 being the first that
samples ``pwr_req`` high. When ``pwr_req`` changes close to an edge, the
synchronizer may move every later event by one edge.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Event
   * - 3
     - State Clock. The PD_SW clock gate is enabled and PD_SW sees its first
       clock edge at edge 4.
   * - 19
     - State Release. The PD_SW reset is released after 16 PD_SW clock
       edges (4 to 19) under reset.
   * - 35
     - State On. The clamps open, ``sw_port_en`` rises and ``pwr_ack``
       rises, after 16 PD_SW clock edges (20 to 35) out of reset.

If the sequencer sees ``pwr_req`` low in state Clock or Release, it abandons
the power-up at the next edge and returns to Off with the clamps kept on and
``pwr_ack`` low.

7.3 Power-down
--------------

The chip lowers ``pwr_req`` only while ``pwr_ack`` is high, and cuts VDD_SW
only after it has seen ``pwr_ack`` low. The sequence below counts edges from
edge 1, the first that samples ``pwr_req`` low. T is ``PD_TIMEOUT.CYCLES`` as
last loaded into its shadow.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Event
   * - 3
     - State Drain. ``drain_req`` rises in PD_SW, which stops taking input
       after the access unit in progress and empties its output. A run whose
       first word is taken at edge 4, the first edge after ``drain_req``
       rises, is still taken to its end.
   * - E
     - State Clamp. The clamps close and ``sw_port_en`` falls. E is the
       first edge from edge 5 on at which PD_SW reports idle, or edge
       max(T, 5) if it has not. PD_SW reports idle once the drain is done
       and its status holds every count, which takes at most 11 edges more.
       On the timeout, ``STATUS.ABORT`` is set. A PD_SW that is idle when
       ``drain_req`` rises reports idle at edge 6, so with T below 6 every
       power-down ends by the timeout and sets ``STATUS.ABORT``.
   * - E+1
     - State Stop. The PD_SW clock gate is disabled, so E+1 is the last
       PD_SW clock edge.
   * - E+2
     - State Off. The PD_SW reset is asserted and ``pwr_ack`` falls.

On a timeout the picture in flight is abandoned. ``so_valid`` then falls
without ``so_ready``, which happens only here and at a core reset, and the
demultiplexer must resend the abandoned channel from a sequence header after
the next power-up. If ``pwr_req`` rises again before ``pwr_ack`` has fallen,
the power-down still completes, and the power-up then follows from Off.
``core_clk`` must run while ``pwr_req`` and ``pwr_ack`` differ.

8 Resets
========

8.1 Core reset alone
--------------------

``core_rst_n`` resets the power sequencer, the PD_SW reset and clock gate,
the core side of every crossing and the table port. It must be asserted
synchronously to ``core_clk`` whenever ``core_clk`` runs. The port is timed
as an input of ``core_clk`` into the core reset synchronizer (recovery and
removal). From there the assertion reaches the enable, write-enable, address
and data pins of the table SRAMs only through asynchronous clear and preset
arcs, which the block's timing does not bound. Timed through those arcs on
layout M0 at the slow corner, it misses the SRAMs' setup by 5.2 ns through
the clamps and by 10.1 ns through the PD_SW reset and the pipeline, so a core
reset taken while ``core_clk`` runs can change these pins inside the SRAMs'
setup and hold window. The tables are therefore not guaranteed after such a
reset, and the last item of the list below says how they are loaded again.
``core_clk`` may stop only while ``core_rst_n`` is
asserted, so that a table-window access always finds either a running core
side or an asserted reset. A core reset acts as follows.

* The sequencer returns to Off at once. The clamps close, PD_SW is reset with
  its clock stopped and ``pwr_ack`` falls. ``so_valid`` may fall without
  ``so_ready``.
* If ``pwr_req`` is still high after the release, the power-up of section
  7.2 runs again, edge 1 being the third ``core_clk`` edge after
  ``core_rst_n`` rises. The chip must not lower ``pwr_req`` until it has seen
  ``pwr_ack`` rise again. Should it do so, the power-up is abandoned with the
  clamps on (section 7.2), so VDD_SW can be cut safely once ``pwr_ack`` is
  low.
* The shadows take their reset values. When the fabric side sees the core
  side come out of reset, it sends an update with the current register
  values, and ``INT_STATUS.UPDATE`` is set when it completes.
* A table-window access that is waiting, or whose address phase is taken,
  while the fabric side sees the reset, ends with ERROR.
* The registers in the fabric domain keep their values. A report that the
  fabric side takes while the reset is asserted is taken whole.
  ``STATUS.CORE_READY`` falls, and the status and counters read 0 after the
  first report that follows the release.
* The table contents are not guaranteed. The update sent at the release
  carries ``ENABLE`` as the register holds it, so the chip sends no input on
  ``si_*`` until software has written ``ENABLE`` = 0, loaded the tables
  again (section 6.3) and set ``ENABLE``.

After the release the core side copies every incoming toggle without acting
on it until its synchronizers have filled, which takes 8 ``core_clk`` cycles
after the synchronized release. A window access taken in the first two
``fabric_clk`` cycles after ``core_rst_n`` rises ends with ERROR. One taken
later waits for ``STATUS.CORE_READY`` and then completes normally. The third
cycle can go either way.

8.2 Fabric reset alone
----------------------

``fabric_rst_n`` is the bus reset. Its release must be synchronous to
``fabric_clk`` and is timed as an input. The AHB-Lite slave and the registers
leave reset at the first ``fabric_clk`` edge after the release, together with
the bus master. The fabric side of the crossings uses a copy of the reset
that passes a two-stage synchronizer, so it leaves reset two or three edges
later. A fabric reset acts as follows.

* The transfer in progress is abandoned. ``ahb_readyout`` is 1, ``ahb_resp``
  0 and ``ahb_irq`` 0 while the reset is asserted.
* Every register takes its reset value. The shadows keep their values, so
  PD_SW goes on with the configuration last sent until software sends an
  update.
* The power sequencer, PD_SW and the streams are not affected.
* A window write whose request reached the core side before the reset is
  done, and one that had not is dropped. Either outcome is allowed, and the
  AHB master sees neither.
* After the synchronized release the fabric side copies every incoming
  toggle without acting on it for 8 ``fabric_clk`` cycles. The core side then
  sends a report, which loads ``STATUS`` and the counters without setting
  interrupt bits. No update is sent, so the shadows still differ from the
  registers, which show reset values.

An access whose address phase is presented in the first cycle after the
release is taken at the next edge and handled normally. A register access
completes as in section 4.1, and a window access waits until the fabric side
has settled and then completes.

9 Modes
=======

The block has three modes, set by the pins and the sequencer as below.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - Conditions
   * - func
     - 0
     - 0
     - Both clocks at speed. Clamps, PD_SW clock gate and PD_SW reset as
       the sequencer drives them.
   * - shift
     - 1
     - 1
     - Both clocks at 40 ns. The clamps are held open, the PD_SW clock gate
       is forced on, and the PD_SW reset and every synchronized reset are
       taken from their ports, so shifting neither resets nor stops a chain.
   * - powerdown
     - 0
     - 0
     - Both clocks at speed, sequencer in Off. The clamps are on and the
       PD_SW clock gate is disabled. VDD_SW may be cut.

10 Colliding requests
=====================

Where two requests can meet on one address or resource, the outcome is as
listed below.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Window access and PD_SW read or write of the same table in the same
       cycle
     - PD_SW is served. The window access is performed in the first later
       cycle without a PD_SW request to that table. A PD_SW read in the
       cycle of a window write returns the old word, and one in a later
       cycle the new word. Which picture sees the new word is not defined,
       so tables in use are not rewritten while pictures are in flight.
   * - Window write to ``tbl_qmat_in`` and a write of the header parser to
       the same word
     - Both are done, in the order of their cycles. The later one stays.
   * - Register access and ``core_rst_n``
     - Not affected.
   * - Window access and ``core_rst_n``
     - ERROR, as in section 8.1.
   * - Any access and ``fabric_rst_n``
     - Abandoned, as in section 8.2.
   * - ``UPDATE`` while a picture is in flight
     - The shadows change at once, and PD_SW takes the new values when it
       starts its next picture.
   * - ``UPDATE`` while an update is pending
     - The new update is queued and sent after the pending one completes.
       Any number of such writes make one queued update, which carries the
       register values of the cycle in which it is sent.
   * - Register write in the cycle an update is sent
     - The update carries the old value, and the new value goes with the
       next update.
   * - Power-down and traffic
     - The input stops after the access unit in progress. Words offered
       later are not taken until the next power-up. On a timeout the
       picture in flight is abandoned (section 7.3).
   * - Table access during power-down or while PD_SW is off
     - Not affected. The tables and their port lie in PD_AON.
   * - ``INT_STATUS`` write of 1 in the cycle hardware sets the same bit
     - The bit stays set.
   * - Write to ``STATUS``, ``ID`` or a counter in the cycle a report
       arrives
     - The write is ignored and the report is loaded.
   * - ``pwr_req`` falls during power-up
     - The power-up is abandoned with the clamps on (section 7.2).
   * - ``pwr_req`` rises during power-down
     - The power-down completes, then the power-up runs.
