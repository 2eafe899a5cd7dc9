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
SPEF            Parasitics at the slow and fast corners
SDC             Constraints of the modes func, shift and powerdown
UPF             Domains PD_AON and PD_SW with their supplies
==============  =============================================================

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
mean clock arrival at the registers. Their slack columns are placeholders
and will be filled from the sign-off timing of the release run. In shift
mode every clocked scan and data port has 10.0 ns at 25 MHz.

.. list-table::
   :header-rows: 1
   :widths: 46 12 8 14 10 10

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
     - *release*
     - *release*
   * - Stream outputs ``si_ready``, ``so_valid``, ``so_data``, ``so_chan``, ``so_last`` and ``so_keep``
     - core_clk
     - out
     - 2.4 max, 0 min
     - *release*
     - *release*
   * - ``core_rst_n``
     - core_clk
     - in
     - 2.4 max, 0 min
     - *release*
     - *release*
   * - ``scan_in[17:0]``
     - core_clk
     - in
     - 2.4 max, 0 min
     - *release*
     - *release*
   * - ``scan_out[17:0]``
     - core_clk
     - out
     - 2.4 max, 0 min
     - *release*
     - *release*
   * - AHB-Lite inputs ``ahb_sel``, ``ahb_addr``, ``ahb_trans``, ``ahb_write``, ``ahb_size``, ``ahb_burst``, ``ahb_prot``, ``ahb_wdata`` and ``ahb_ready``
     - fabric_clk
     - in
     - 5.5 max, 0 min
     - *release*
     - *release*
   * - AHB-Lite outputs ``ahb_readyout``, ``ahb_resp``, ``ahb_rdata`` and ``ahb_irq``
     - fabric_clk
     - out
     - 5.5 max, 0 min
     - *release*
     - *release*
   * - ``fabric_rst_n``
     - fabric_clk
     - in
     - 5.5 max, 0 min
     - *release*
     - *release*
   * - ``scan_in[19:18]``
     - fabric_clk
     - in
     - 5.5 max, 0 min
     - *release*
     - *release*
   * - ``scan_out[19:18]``
     - fabric_clk
     - out
     - 5.5 max, 0 min
     - *release*
     - *release*
   * - ``pwr_req``
     - none
     - in
     - 6.0 max delay
     - *release*
     - not timed
   * - ``pwr_ack``
     - none
     - out
     - 6.0 max delay
     - *release*
     - not timed

*release*: to be filled from the release run. ``pwr_req`` enters a
synchronizer and ``pwr_ack`` leaves a sequencer flop, so each is bounded by
its wire delay alone. ``scan_en`` and ``scan_mode`` are constant in each
mode and are not timed.

Clocks and resets
=================

``core_clk`` (162 MHz) and ``fabric_clk`` (100 MHz) are asynchronous to each
other. Every crossing lies inside the block. The chip must keep these rules,
which the block relies on:

* ``core_rst_n`` is asserted and released synchronously to ``core_clk``
  whenever ``core_clk`` runs. It is timed as an input, because an
  asynchronous assertion could disturb the table SRAMs, which keep their
  contents through a core reset.
* ``core_clk`` may stop only while ``core_rst_n`` is asserted. A table
  window access during a core reset ends with an ERROR response, so the bus
  never waits for a stopped clock.
* ``fabric_rst_n`` is the bus reset (HRESETn). Its release is synchronous
  to ``fabric_clk``.

Inside the block the SRAM clock pins are taken from an early tap of the
``core_clk`` tree, about 0.8 ns ahead of the registers' mean arrival. The
block's Liberty views include this, and the chip's tree needs no allowance
for it.

Insertion delay and skew
------------------------

The tables below give the insertion delay from each clock port to the
register and SRAM clock pins of layout R16 rebuilt at commit a302655, as
measured by ``make clock-report`` on its own extraction at each corner. A
sink's arrival is taken midway between its early and late arrival, and
skew is the latest sink less the earliest, all in ns. The SRAM rows are
early on purpose, so the skew over all sinks includes that lead. Port
registers have a timed path from an input or to an output whose delay is
set against the clock.

core_clk in func mode, with both domains running:

=======  ===============  ======  ======  ======  ======  ======
Corner   Sinks            Count   Min     Mean    Max     Skew
=======  ===============  ======  ======  ======  ======  ======
slow     All sinks         24398   1.387   3.073   3.248   1.861
slow     Registers         24373   2.137   3.074   3.248   1.111
slow     SRAM clock pins      25   1.387   1.932   2.253   0.867
slow     PD_AON              409   1.387   2.213   2.816   1.430
slow     PD_SW             23989   1.915   3.088   3.248   1.333
slow     Port registers      239   2.442   3.107   3.175   0.734
typical  All sinks         24398   0.863   1.970   2.063   1.200
typical  Registers         24373   1.336   1.971   2.063   0.727
typical  SRAM clock pins      25   0.863   1.255   1.492   0.629
typical  PD_AON              409   0.863   1.384   1.768   0.905
typical  PD_SW             23989   1.279   1.980   2.063   0.784
typical  Port registers      239   1.530   1.990   2.051   0.521
fast     All sinks         24398   0.570   1.337   1.408   0.838
fast     Registers         24373   0.891   1.338   1.408   0.517
fast     SRAM clock pins      25   0.570   0.860   1.042   0.472
fast     PD_AON              409   0.570   0.923   1.184   0.614
fast     PD_SW             23989   0.880   1.344   1.408   0.529
fast     Port registers      239   1.022   1.351   1.407   0.385
=======  ===============  ======  ======  ======  ======  ======

The port registers of core_clk lie at most 0.633, 0.441 and 0.316 ns from
the registers' mean arrival at the slow, typical and fast corners, which
the port budgets count from. In powerdown mode the PD_SW clock is stopped
at the always-on gate, so only the always-on sinks of core_clk remain:

=======  ===============  ======  ======  ======  ======  ======
Corner   Sinks            Count   Min     Mean    Max     Skew
=======  ===============  ======  ======  ======  ======  ======
slow     All sinks           409   1.387   2.213   2.816   1.430
slow     Registers           402   2.137   2.226   2.816   0.679
slow     SRAM clock pins       7   1.387   1.451   1.522   0.136
slow     PD_AON              409   1.387   2.213   2.816   1.430
slow     Port registers        7   2.442   2.627   2.800   0.358
typical  All sinks           409   0.863   1.384   1.768   0.905
typical  Registers           402   1.336   1.392   1.768   0.431
typical  SRAM clock pins       7   0.863   0.910   0.959   0.097
typical  PD_AON              409   0.863   1.384   1.768   0.905
typical  Port registers        7   1.530   1.647   1.760   0.230
fast     All sinks           409   0.570   0.923   1.184   0.614
fast     Registers           402   0.891   0.929   1.184   0.293
fast     SRAM clock pins       7   0.570   0.605   0.639   0.069
fast     PD_AON              409   0.570   0.923   1.184   0.614
fast     Port registers        7   1.022   1.102   1.182   0.160
=======  ===============  ======  ======  ======  ======  ======

There the port registers lie at most 0.574, 0.367 and 0.253 ns from the
always-on registers' mean. Every sink of fabric_clk is in PD_AON, and its
figures are the same in both modes:

=======  ===============  ======  ======  ======  ======  ======
Corner   Sinks            Count   Min     Mean    Max     Skew
=======  ===============  ======  ======  ======  ======  ======
slow     All sinks           274   0.855   0.944   1.053   0.198
slow     Registers           274   0.855   0.944   1.053   0.198
slow     PD_AON              274   0.855   0.944   1.053   0.198
slow     Port registers      138   0.855   0.948   1.053   0.198
typical  All sinks           274   0.528   0.608   0.701   0.173
typical  Registers           274   0.528   0.608   0.701   0.173
typical  PD_AON              274   0.528   0.608   0.701   0.173
typical  Port registers      138   0.528   0.609   0.701   0.173
fast     All sinks           274   0.342   0.421   0.501   0.159
fast     Registers           274   0.342   0.421   0.501   0.159
fast     PD_AON              274   0.342   0.421   0.501   0.159
fast     Port registers      138   0.342   0.420   0.501   0.159
=======  ===============  ======  ======  ======  ======  ======

Its port registers lie at most 0.109, 0.093 and 0.080 ns from the mean.

Power
=====

VDD feeds the always-on domain and VDD_SW the switched domain, both at
1.2 V, with a shared VSS. The supplies enter only at TopMetal2 taps: four
VDD taps over the always-on region and six VDD_SW taps, three on each arm,
each with a VSS tap beside it. The chip's grid must reach every tap.

Supplies and taps
-----------------

The supplies of the block are listed below. The tap places that follow were
read from the final DEF of layout R19 of commit 9d89d8d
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
layout. The figures of the table below are placeholders and will be filled
from the release run's sign-off. Each drop is the worst node of the rail,
as a share of 1.2 V, and the last column is what remains of 2% for the
chip's grid. ``make ir-rows`` prints the rows from the results of a
sign-off run, named by ``IR_RUN`` and found in ``SIGNOFF_OUT``.

======  ================  ==================  ====================  ========================
Rail    Target            Drop at workload    Drop at 1.25 times    Left for the chip's grid
======  ================  ==================  ====================  ========================
VDD     2% at 1.25 times  *release*           *release*             *release*
VDD_SW  2% at 1.25 times  *release*           *release*             *release*
VSS     2% at 1.25 times  *release*           *release*             *release*
======  ================  ==================  ====================  ========================

The maps below were drawn by ``make ir-pictures`` from the static drop
results of whole run S4, on an older copy of the same layout, and show
where the drop collects on each rail. The release run will redraw them.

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

The chains below were traced through the final netlist of layout R19 of
commit 9d89d8d (``make block-tables``), and the shift frequency is that of
the shift-mode constraints. Every scan flop of the block lies on exactly
one chain, 24,659 in all.

====== ================ ================= ======= =========== ======  ==========
Chain  Input            Output            Domain  Clock       Flops   Shift
====== ================ ================= ======= =========== ======  ==========
0      ``scan_in[0]``   ``scan_out[0]``   PD_SW   core_clk      1498  25 MHz
1      ``scan_in[1]``   ``scan_out[1]``   PD_SW   core_clk      1499  25 MHz
2      ``scan_in[2]``   ``scan_out[2]``   PD_SW   core_clk      1499  25 MHz
3      ``scan_in[3]``   ``scan_out[3]``   PD_SW   core_clk      1499  25 MHz
4      ``scan_in[4]``   ``scan_out[4]``   PD_SW   core_clk      1499  25 MHz
5      ``scan_in[5]``   ``scan_out[5]``   PD_SW   core_clk      1499  25 MHz
6      ``scan_in[6]``   ``scan_out[6]``   PD_SW   core_clk      1499  25 MHz
7      ``scan_in[7]``   ``scan_out[7]``   PD_SW   core_clk      1499  25 MHz
8      ``scan_in[8]``   ``scan_out[8]``   PD_SW   core_clk      1499  25 MHz
9      ``scan_in[9]``   ``scan_out[9]``   PD_SW   core_clk      1499  25 MHz
10     ``scan_in[10]``  ``scan_out[10]``  PD_SW   core_clk      1499  25 MHz
11     ``scan_in[11]``  ``scan_out[11]``  PD_SW   core_clk      1499  25 MHz
12     ``scan_in[12]``  ``scan_out[12]``  PD_SW   core_clk      1499  25 MHz
13     ``scan_in[13]``  ``scan_out[13]``  PD_SW   core_clk      1499  25 MHz
14     ``scan_in[14]``  ``scan_out[14]``  PD_SW   core_clk      1499  25 MHz
15     ``scan_in[15]``  ``scan_out[15]``  PD_SW   core_clk      1499  25 MHz
16     ``scan_in[16]``  ``scan_out[16]``  PD_AON  core_clk       201  25 MHz
17     ``scan_in[17]``  ``scan_out[17]``  PD_AON  core_clk       201  25 MHz
18     ``scan_in[18]``  ``scan_out[18]``  PD_AON  fabric_clk     137  25 MHz
19     ``scan_in[19]``  ``scan_out[19]``  PD_AON  fabric_clk     137  25 MHz
====== ================ ================= ======= =========== ======  ==========
