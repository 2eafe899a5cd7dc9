===========================================
Read-back of the hand-off views of run R16
===========================================

The hand-off views were written from the saved final layout of run R16 by
``flow/write_views.tcl``, one OpenROAD session for each of the slow,
typical and fast corners, and the abstract's obstructions were clipped to
the L by ``scripts/lef_clip_notch.py``, as ``make views`` does. Each view
was then read back by the targets of section 9 of the "Medano-XCD Netlist
Checks" (``make check-views VIEW_LAYOUT=...``), with the final DEF
and GDS, the flow's final netlist and the routed report's SPEF of R16.
Every session ran on one thread.

Results
=======

The results of the five targets are given below.

====================  ======  ==========================================================
Target                Result  Figures
====================  ======  ==========================================================
check-view-lef        FAIL    L, free notch, 41 pins on the vertical edge and 187 on the
                              horizontal one, 4 + 6 + 10 TopMetal2 taps and 248 GDS
                              labels pass; every pin and tap lies under an obstruction
check-view-liberty    FAIL    ports, directions, arcs and corner order pass; no pg_pin,
                              no related_power_pin or related_ground_pin on 228 pins
check-view-timing     FAIL    981 of 996 figures over 10 ps, up to 1886 ps at the
                              slow corner
check-view-netlist    PASS    same logic cells and connections as the flow's netlist and
                              the DEF; 590,608 physical-only cells in the view alone
check-view-sdc        FAIL    SDC of the func mode and SPEF read cleanly; no SDC view of
                              the shift and powerdown modes
====================  ======  ==========================================================

Each failure is listed in ``signoff/pending`` under its target's name.

Abstract LEF
============

``write_abstract_lef -bloat_occupied_layers`` covers every occupied layer
from the block's lowest and leftmost shape (x 2.825 um, y 10.71 um) to the
box, and the clipping keeps the notch free. The pins lie 0.3 um inside the
notch's edges on Metal2 and Metal3, and the supply taps on TopMetal2, all
under those obstructions:

.. code-block:: text

   FAIL    248 shapes of 231 pins lie under obstructions of their own layer
           (Metal2, Metal3, TopMetal2), which leaves the router no access to
           them: VDD, VDD_SW, VSS, ahb_addr[0], ahb_addr[10]

The fix is a cut-out around each pin and tap on its layer, one routing
pitch wide, in the clipping step or in the abstract writer.

Liberty
=======

The timing model writer gives the supplies as three signal inputs (VDD,
VDD_SW, VSS) that the netlist view does not have, and no pin relates to a
supply. From the DEF's supply connections of each port's first cells
(antenna diodes left out), 163 ports must relate to VDD, 57 to VDD_SW,
and the eight unconnected AHB inputs to either. Each corner holds its own
delays: the median clock-to-output ratio is 0.637 from slow to typical and
0.666 from typical to fast, so the one-session-a-corner rule of the views
holds.

Port timing
===========

``scripts/port_timing.tcl`` timed each port on the routed DEF as the flow's
routed report does, and ``scripts/compare_port_timing.py`` wrote the table
"Medano-XCD: Liberty port timing against routed timing", which is kept
beside this record. The largest differences are given below for the views
as written, for the same script run on the set-up of the views
(``PORT_SETUP=views``) as a control, and for views rewritten by a copy of
``flow/write_views.tcl`` that reads the platform's cell Liberty and the
corner's SPEF (the routed report's at slow and fast, this script's
extraction at typical), with constraints without ``set_driving_cell``.

=======  ============  ==========  ==========  ===============
Corner   Figure        Views (ps)  Control     Rewritten view
                                   (ps)        (ps)
=======  ============  ==========  ==========  ===============
slow     setup         930         0           0
slow     hold          851         0           0
slow     clock to out  1886        0           804
typ      setup         637         not run     0
typ      hold          546         not run     0
typ      clock to out  1114        not run     463
fast     setup         418         0           0
fast     hold          358         0           0
fast     clock to out  597         0           238
=======  ============  ==========  ==========  ===============

The control reproduces every figure of the views exactly, so the
differences come from the set-up in which the views are written: the
kit's cell Liberty, where sign-off reads the platform's, and the
platform's extraction rules at nominal capacitance for every corner,
annotated directly, where sign-off reads the kit's rules with its corner
factors (1.12 slow, 0.88 fast) from a written SPEF. The flow's routed
report names the same two differences as the cause of a register tree
about 1 ns early. A copy of the control without the constraints' driving
cell differed from the views in every figure at the slow corner, by more
than 10 ps and at most 66 ps, which is the driving cell of ``core_clk``
that ``set_drive 0`` leaves in every arc.

In the rewritten views setup and hold match the routed timing to the
picosecond at every corner. Clock-to-output still differs, at the slow
corner from -804 ps (``ahb_readyout``) to +96 ps with a median of -80 ps,
because the timing model's delay table
runs over the driver's whole load, the wire and loads inside the block
included, while the chip reads it at its own load alone. The AHB outputs
(``ahb_readyout``, ``ahb_resp`` and ``ahb_rdata``) lose the most.

The views are to be written from the routed report's SPEF of each corner
(the typical one extracted at nominal capacitance), with the platform's
cell Liberty and constraints without ``set_driving_cell``. Clock-to-output
needs a buffer at each output pin that drives nothing else, so that the
load inside the block is small, or a delay table shifted by that load.

Netlist, SDC and SPEF
=====================

The netlist view holds every logic cell and connection of the flow's final
netlist and of the DEF, and in addition the fill, tap, decap and antenna
cells, which the flow's netlist leaves out. The SDC view of the func mode
and the project's constraints of all three modes read onto it with no
warning and no query that matches nothing. The views hold no SDC of the
shift and powerdown modes, which the integration notes list, and one SPEF,
extracted with the platform's rules at nominal capacitance, where the notes
list the slow and fast corners. The SPEF reads cleanly, with every driver
that has a load annotated.

Not checked
===========

The UPF view is copied from the constraints and was not read back:
OpenROAD's ``read_upf`` stops at its first command (``upf_version``), and
no other UPF reader is installed. Note that it gives PD_SW as the element
``u_core``, while the netlist view is flat, with no instance of that name
and the flow's added cells outside ``u_core`` on either supply. The GDS
was read for its pin shapes and labels only. The views were not read into
a chip-level flow, so the pin access fault is inferred from the
obstructions, not seen in a router. The typical corner's routed figures
come from an extraction of this script, since the routed report writes no
typical SPEF.
