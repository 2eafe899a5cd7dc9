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

Power
=====

VDD feeds the always-on domain and VDD_SW the switched domain, both at
1.2 V, with a shared VSS. The supplies enter only at TopMetal2 taps: four
VDD taps over the always-on region and six VDD_SW taps, three on each arm,
each with a VSS tap beside it. The chip's grid must reach every tap.

The block's static drop target is 2% of each rail at 1.25 times the peak
load, at its taps. The drop of the chip's grid from the package to the taps
is the integrator's share and comes on top. The tap currents of the
workload are given in the sign-off record once the block has a routed
layout.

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
