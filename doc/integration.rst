======================================
Medano-XCD: notes for chip integration
======================================

.. sectnum::

Block
=====

``medano_xcd`` is hardened flat as one level and placed twice on the chip.
Its outline is an L. The notch, the upper-right 40% of the width and half
the height of the bounding box, belongs to the transport demultiplexer and
holds no row, wire or supply shape of the block. Every signal pin lies on
the notch's two inner edges, so the demultiplexer and the block face each
other across them.

The hand-off views are listed in the table below. They are built by
``make`` from this repository and are not committed.

==============  =============================================================
View            Contents
==============  =============================================================
GDS             Layout of the block, with the kit's cells and SRAMs merged
LEF             Abstract of the L: pins, obstructions, supply taps
Liberty         Timing views at the slow, typical and fast corners
Netlist         Final Verilog netlist, scan stitched
SPEF            Parasitics at the slow, typical and fast corners
SDC             Constraints of the modes func, shift and powerdown
UPF             Domains PD_AON and PD_SW with their supplies
==============  =============================================================

Each Liberty view gives the supplies VDD, VDD_SW and VSS as pg_pin groups,
and every pin relates to VSS and to the supply of the cells that drive or
load it. The table of an output runs over the chip's own load on the pin.
The block's wire and pins on that net are already in its delays, so the
output pins have no capacitance. The abstract's obstructions leave one
routing pitch free around every pin and supply tap.

Pins
====

Stream input (``si_*``) sits on the notch's vertical edge. Stream output
(``so_*``), AHB-Lite (``ahb_*``), the power handshake (``pwr_*``), clocks,
resets and scan sit on the horizontal edge, beside the always-on region.
The stream ports are registered within 50 um of their pins and budgeted at
2.4 ns input and output delay from the mean clock arrival, for a
demultiplexer placed against the notch. The AHB-Lite ports are budgeted at
5.5 ns for a bridge across the die. The port list, the link framing and the
registers are given in the interface specification.

Port budgets
------------

The budgets below are those of the func-mode constraints, counted from the
mean clock arrival at the registers. The slack columns give the worst slack
over each row's ports on layout M3 of commit 8293b71 in func mode, at the
slow and the fast corner (slow / fast, in ns), as timed by ``make
port-slack`` on the routed parasitics of each corner. The reset rows are
recovery and removal checks. In shift mode every clocked scan and data
port has 10.0 ns at 25 MHz.

.. list-table::
   :header-rows: 1
   :widths: 40 11 8 13 14 14

   * - Ports
     - Clock
     - Direction
     - Budget (ns)
     - Setup slack
     - Hold slack
   * - Stream inputs ``si_valid``, ``si_data``, ``si_chan``, ``si_last``, ``si_keep`` and ``so_ready``
     - core_clk
     - in
     - 2.4 max, 0 min
     - +0.433 / +2.397
     - +0.386 / +0.138
   * - Stream outputs ``si_ready``, ``so_valid``, ``so_data``, ``so_chan``, ``so_last`` and ``so_keep``
     - core_clk
     - out
     - 2.4 max, 0 min
     - +0.756 / +2.577
     - +0.950 / +0.313
   * - ``core_rst_n``
     - core_clk
     - in
     - 2.4 max, 0 min
     - +2.172 / +3.000
     - +0.650 / +0.241
   * - ``scan_in[17:0]``
     - core_clk
     - in
     - 2.4 max, 0 min
     - +1.418 / +2.497
     - +0.620 / +0.239
   * - ``scan_out[17:0]``
     - core_clk
     - out
     - 2.4 max, 0 min
     - +1.217 / +2.679
     - +1.179 / +0.379
   * - AHB-Lite inputs ``ahb_sel``, ``ahb_addr``, ``ahb_trans``, ``ahb_write``, ``ahb_size``, ``ahb_burst``, ``ahb_prot``, ``ahb_wdata`` and ``ahb_ready``
     - fabric_clk
     - in
     - 5.5 max, 0 min
     - +2.428 / +3.490
     - +0.354 / +0.115
   * - AHB-Lite outputs ``ahb_readyout``, ``ahb_resp``, ``ahb_rdata`` and ``ahb_irq``
     - fabric_clk
     - out
     - 5.5 max, 0 min
     - +3.426 / +3.894
     - +0.472 / +0.155
   * - ``fabric_rst_n``
     - fabric_clk
     - in
     - 5.5 max, 0 min
     - +2.876 / +3.670
     - +0.647 / +0.225
   * - ``scan_in[19:18]``
     - fabric_clk
     - in
     - 5.5 max, 0 min
     - +3.243 / +3.825
     - +0.385 / +0.117
   * - ``scan_out[19:18]``
     - fabric_clk
     - out
     - 5.5 max, 0 min
     - +3.239 / +3.830
     - +0.647 / +0.228
   * - ``pwr_req``
     - none
     - in
     - 6.0 max delay
     - +5.567 / +5.827
     - not timed
   * - ``pwr_ack``
     - none
     - out
     - 6.0 max delay
     - +4.851 / +5.587
     - not timed

``pwr_req`` enters a synchronizer and ``pwr_ack`` leaves a sequencer flop,
so each is bounded by its wire delay alone. ``scan_en`` and ``scan_mode``
are constant in each mode and are not timed. The figures are the flow's
timing of the layout, and the release run's sign-off times the same layout
again.

In powerdown mode the PD_SW clock is stopped and the clamps are closed,
so only the always-on registers time the core_clk ports. The stream
inputs then have no timed path, and the stream outputs are constant at
their clamp values (no timed path either). The table gives the core_clk
rows of the same layout in powerdown mode. The fabric_clk ports and the
power handshake keep their func-mode figures, since all their registers
are always on.

=================================  ================  ================
Ports, powerdown mode              Setup slack (ns)  Hold slack (ns)
=================================  ================  ================
Stream outputs, clamped            constant          constant
``core_rst_n``                     +2.243 / +3.057   +0.586 / +0.190
``scan_in[17:0]``                  +1.979 / +2.927   +0.665 / +0.231
``scan_out[17:0]``                 +1.461 / +2.758   +1.630 / +0.594
=================================  ================  ================

Clocks and resets
=================

``core_clk`` (162 MHz) and ``fabric_clk`` (100 MHz) are asynchronous to each
other. Every crossing lies inside the block. The chip must keep these rules,
which the block relies on:

* ``core_rst_n`` is asserted and released synchronously to ``core_clk``
  whenever ``core_clk`` runs. The port is timed into the core reset
  synchronizer only. Its assertion reaches the table SRAMs' pins through
  asynchronous clear arcs that no timing run bounds, and misses their setup
  by up to 10.1 ns when those arcs are timed (interface specification,
  section 8.1), so the tables must be loaded again after a core reset taken
  while ``core_clk`` runs, and the input link ``si_*`` stays idle until
  software has done so and set ``CTRL.ENABLE`` again.
* ``core_clk`` may stop only while ``core_rst_n`` is asserted. A table
  window access during a core reset ends with an ERROR response, so the bus
  never waits for a stopped clock.
* ``fabric_rst_n`` is the bus reset (HRESETn). Its release is synchronous
  to ``fabric_clk``.

Inside the block the SRAM clock pins are taken from an early tap of the
``core_clk`` tree, on average 0.82 ns ahead of the registers' mean arrival
at the slow corner and 0.30 ns at the fast corner. The block's Liberty
views include this, and the chip's tree needs no allowance for it.

Insertion delay and skew
------------------------

The tables below give the insertion delay from each clock port to the
register and SRAM clock pins of layout M3 of commit 8293b71, as measured
by ``make clock-report`` on its own extraction at each corner. A
sink's arrival is taken midway between its early and late arrival, and
skew is the latest sink less the earliest, all in ns. The SRAM rows are
early on purpose, so the skew over all sinks includes that lead. Port
registers have a timed path from an input or to an output whose delay is
set against the clock.

core_clk in func mode, with both domains running:

=======  ===============  ======  ======  ======  ======  ======
Corner   Sinks            Count   Min     Mean    Max     Skew
=======  ===============  ======  ======  ======  ======  ======
slow     All sinks         25290   1.914   3.033   3.275   1.361
slow     Registers         25265   2.943   3.033   3.275   0.332
slow     SRAM clock pins      25   1.914   2.212   2.573   0.659
slow     PD_AON              475   1.914   2.952   3.043   1.129
slow     PD_SW             24815   2.088   3.034   3.275   1.187
slow     Port registers      239   2.959   3.100   3.275   0.317
typical  All sinks         25290   1.215   1.924   2.077   0.862
typical  Registers         25265   1.837   1.925   2.077   0.241
typical  SRAM clock pins      25   1.215   1.444   1.745   0.529
typical  PD_AON              475   1.215   1.843   1.901   0.685
typical  PD_SW             24815   1.341   1.926   2.077   0.736
typical  Port registers      239   1.848   1.959   2.077   0.229
fast     All sinks         25290   0.821   1.293   1.391   0.570
fast     Registers         25265   1.229   1.293   1.391   0.162
fast     SRAM clock pins      25   0.821   0.996   1.249   0.428
fast     PD_AON              475   0.821   1.233   1.271   0.451
fast     PD_SW             24815   0.905   1.294   1.391   0.486
fast     Port registers      239   1.237   1.308   1.391   0.154
=======  ===============  ======  ======  ======  ======  ======

The port registers of core_clk lie at most 0.242, 0.152 and 0.098 ns from
the registers' mean arrival at the slow, typical and fast corners, which
the port budgets count from. In powerdown mode the PD_SW clock is stopped
at the always-on gate, so only the always-on sinks of core_clk remain:

=======  ===============  ======  ======  ======  ======  ======
Corner   Sinks            Count   Min     Mean    Max     Skew
=======  ===============  ======  ======  ======  ======  ======
slow     All sinks           475   1.914   2.952   3.043   1.129
slow     Registers           468   2.943   2.967   3.043   0.100
slow     SRAM clock pins       7   1.914   1.955   1.994   0.080
slow     PD_AON              475   1.914   2.952   3.043   1.129
slow     Port registers        6   2.959   2.970   2.993   0.034
typical  All sinks           475   1.215   1.843   1.901   0.685
typical  Registers           468   1.837   1.852   1.901   0.064
typical  SRAM clock pins       7   1.215   1.233   1.253   0.038
typical  PD_AON              475   1.215   1.843   1.901   0.685
typical  Port registers        6   1.848   1.855   1.866   0.018
fast     All sinks           475   0.821   1.233   1.271   0.451
fast     Registers           468   1.229   1.239   1.271   0.042
fast     SRAM clock pins       7   0.821   0.828   0.841   0.020
fast     PD_AON              475   0.821   1.233   1.271   0.451
fast     Port registers        6   1.237   1.242   1.249   0.012
=======  ===============  ======  ======  ======  ======  ======

There the port registers lie at most 0.026, 0.014 and 0.010 ns from the
always-on registers' mean. Every sink of fabric_clk is in PD_AON, and its
figures are the same in both modes:

=======  ===============  ======  ======  ======  ======  ======
Corner   Sinks            Count   Min     Mean    Max     Skew
=======  ===============  ======  ======  ======  ======  ======
slow     All sinks           274   0.895   0.907   0.949   0.053
slow     Registers           274   0.895   0.907   0.949   0.053
slow     PD_AON              274   0.895   0.907   0.949   0.053
slow     Port registers      138   0.896   0.912   0.949   0.053
typical  All sinks           274   0.558   0.568   0.597   0.039
typical  Registers           274   0.558   0.568   0.597   0.039
typical  PD_AON              274   0.558   0.568   0.597   0.039
typical  Port registers      138   0.558   0.570   0.597   0.039
fast     All sinks           274   0.368   0.376   0.396   0.028
fast     Registers           274   0.368   0.376   0.396   0.028
fast     PD_AON              274   0.368   0.376   0.396   0.028
fast     Port registers      138   0.368   0.377   0.396   0.028
=======  ===============  ======  ======  ======  ======  ======

Its port registers lie at most 0.041, 0.029 and 0.020 ns from the mean.

Power
=====

VDD feeds the always-on domain and VDD_SW the switched domain, both at
1.2 V, with a shared VSS. The supplies enter only at TopMetal2 taps: four
VDD taps over the always-on region and six VDD_SW taps, three on each arm,
each with a VSS tap beside it. The chip's grid must reach every tap.

Supplies and taps
-----------------

The supplies of the block are listed below. The tap places that follow were
read from the final DEF of layout M3 of commit 8293b71
(``make block-tables``). Every tap is a TopMetal2 pin of 20 by 6 um, and
each VSS tap lies 25 um above the VDD or VDD_SW tap it serves.

======  ======  ========  ====  ================================================
Supply  Domain  Voltage   Taps  Use
======  ======  ========  ====  ================================================
VDD     PD_AON  1.2 V     4     Always-on cells, clamps, the seven table SRAMs
VDD_SW  PD_SW   1.2, off  6     Pipeline cells and the fourteen switched SRAMs
VSS     both    0 V       10    Shared ground
======  ======  ========  ====  ================================================

======  ==========  ==========  =================================
Supply  x (um)      y (um)      Place
======  ==========  ==========  =================================
VDD     1790.0      790.0       always-on region
VDD     2330.0      790.0       always-on region
VDD     1790.0      1090.0      always-on region
VDD     2330.0      1090.0      always-on region
VDD_SW  360.0       1811.3      upper arm
VDD_SW  1080.0      1811.3      upper arm
VDD_SW  1800.0      1811.3      upper arm
VDD_SW  600.0       611.3       lower arm
VDD_SW  2060.0      311.3       lower arm
VDD_SW  3000.0      611.3       lower arm
VSS     1790.0      815.0       always-on region
VSS     2330.0      815.0       always-on region
VSS     1790.0      1115.0      always-on region
VSS     2330.0      1115.0      always-on region
VSS     360.0       1836.3      upper arm
VSS     1080.0      1836.3      upper arm
VSS     1800.0      1836.3      upper arm
VSS     600.0       636.3       lower arm
VSS     2060.0      336.3       lower arm
VSS     3000.0      636.3       lower arm
======  ==========  ==========  =================================

The places are the centres of the pins, from the lower-left corner of the
bounding box. The upper arm is the part of the L beside the notch, and the
lower arm runs along the full width below it.

Static drop
-----------

The block's static drop target is 2% of each rail at 1.25 times the peak
load, at its taps. Static drop is linear in current, so the target is 1.6%
at the workload's own load. The drop of the chip's grid from the package to
the taps is the integrator's share and comes on top. The tap currents of the
workload are given in the sign-off record once the block has a routed
layout. The figures of the table below come from the static drop results
of whole run S7 on layout M3 (``make ir-rows``). Each drop is the worst node of the rail,
as a share of 1.2 V, and the last column is what remains of 2% for the
chip's grid. ``make ir-rows`` prints the rows from the results of a
sign-off run, named by ``IR_RUN`` and found in ``SIGNOFF_OUT``.

======  ================  ==================  ====================  ========================
Rail    Target            Drop at workload    Drop at 1.25 times    Left for the chip's grid
======  ================  ==================  ====================  ========================
VDD     2% at 1.25 times  0.068% (0.82 mV)    0.086% (1.03 mV)      1.914% (22.97 mV)
VDD_SW  2% at 1.25 times  0.438% (5.25 mV)    0.547% (6.56 mV)      1.453% (17.44 mV)
VSS     2% at 1.25 times  0.387% (4.65 mV)    0.484% (5.81 mV)      1.516% (18.19 mV)
======  ================  ==================  ====================  ========================

The maps below were drawn by ``make ir-pictures`` from the static drop
results of whole run S7 on layout M3, and show where the drop collects on
each rail. The worst VDD_SW and VSS nodes lie at clock leaf buffers
beside the always-on region, at (1597, 808) and (2116, 1221) um, and the
worst VDD node at the ``si_ready`` clamp at (2147, 1194) um.

.. image:: images/ir_VDD.png
   :width: 640

.. image:: images/ir_VDD_SW.png
   :width: 640

.. image:: images/ir_VSS.png
   :width: 640

Switching
---------

The chip's power controller switches VDD_SW with the four-phase handshake on
``pwr_req`` and ``pwr_ack``:

* ``pwr_req`` rises only after VDD_SW is within tolerance.
* ``pwr_req`` falls only while ``pwr_ack`` is high. After a core reset alone
  with ``pwr_req`` high, the block powers up again, and the controller must
  wait for ``pwr_ack`` to rise before it starts a power-down.
* VDD_SW is cut only after ``pwr_ack`` has been seen low.
* ``core_clk`` runs while ``pwr_req`` and ``pwr_ack`` differ.

Every signal leaving the switched domain is clamped in the always-on region,
so the block's pins and table SRAMs stay at known values while VDD_SW is
off. No level shifters are needed.

Test
====

Twenty scan chains are stitched in the layout: 16 in the switched domain on
``core_clk``, 2 in the always-on domain on ``core_clk`` and 2 on
``fabric_clk``. ``scan_in[i]`` feeds chain i and ``scan_out[i]`` ends it.
Shift runs at 25 MHz with ``scan_en`` and ``scan_mode`` high. In
``scan_mode`` the clamps are held open, the switched domain's clock gate is
forced on and every internal reset is taken from its port, so the chip's
test controller drives ``core_rst_n`` and ``fabric_rst_n`` high during
shift. The switched-domain chains can only be shifted while VDD_SW is on.

The chains below were traced through the final netlist of layout M3 of
commit 8293b71 (``make block-tables``), and the shift frequency is that of
the shift-mode constraints. Every scan flop of the block lies on exactly
one chain, 25,539 in all.

====== ================ ================= ======= =========== ======  ==========
Chain  Input            Output            Domain  Clock       Flops   Shift
====== ================ ================= ======= =========== ======  ==========
0      ``scan_in[0]``   ``scan_out[0]``   PD_SW   core_clk      1549  25 MHz
1      ``scan_in[1]``   ``scan_out[1]``   PD_SW   core_clk      1550  25 MHz
2      ``scan_in[2]``   ``scan_out[2]``   PD_SW   core_clk      1550  25 MHz
3      ``scan_in[3]``   ``scan_out[3]``   PD_SW   core_clk      1550  25 MHz
4      ``scan_in[4]``   ``scan_out[4]``   PD_SW   core_clk      1550  25 MHz
5      ``scan_in[5]``   ``scan_out[5]``   PD_SW   core_clk      1549  25 MHz
6      ``scan_in[6]``   ``scan_out[6]``   PD_SW   core_clk      1550  25 MHz
7      ``scan_in[7]``   ``scan_out[7]``   PD_SW   core_clk      1550  25 MHz
8      ``scan_in[8]``   ``scan_out[8]``   PD_SW   core_clk      1550  25 MHz
9      ``scan_in[9]``   ``scan_out[9]``   PD_SW   core_clk      1550  25 MHz
10     ``scan_in[10]``  ``scan_out[10]``  PD_SW   core_clk      1549  25 MHz
11     ``scan_in[11]``  ``scan_out[11]``  PD_SW   core_clk      1550  25 MHz
12     ``scan_in[12]``  ``scan_out[12]``  PD_SW   core_clk      1550  25 MHz
13     ``scan_in[13]``  ``scan_out[13]``  PD_SW   core_clk      1550  25 MHz
14     ``scan_in[14]``  ``scan_out[14]``  PD_SW   core_clk      1550  25 MHz
15     ``scan_in[15]``  ``scan_out[15]``  PD_SW   core_clk      1550  25 MHz
16     ``scan_in[16]``  ``scan_out[16]``  PD_AON  core_clk       234  25 MHz
17     ``scan_in[17]``  ``scan_out[17]``  PD_AON  core_clk       234  25 MHz
18     ``scan_in[18]``  ``scan_out[18]``  PD_AON  fabric_clk     137  25 MHz
19     ``scan_in[19]``  ``scan_out[19]``  PD_AON  fabric_clk     137  25 MHz
====== ================ ================= ======= =========== ======  ==========
