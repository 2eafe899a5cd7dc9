=========================================
ECO 1: trial of the layout script
=========================================

ECO 1 changes the RTL of three PD_SW units, and the change is carried
into the release layout R19 by ``eco/eco1.tcl`` instead of a new run of
the flow. The real patch (``eco/eco1.patch``) had not landed at the time
of this trial, so the script was run on a stand-in patch kept in the
build folder only. Trial E1 is the first whole run, E2 the run of the
committed script (commit 76e7960). Figures are from the ECO's own log,
its routed report (``flow/report_final.tcl`` on the ECO's DEF) and
``signoff run --only frozen,slack,routing``.

1 Stand-in patch
================

The stand-in patch makes two changes, both inside ``u_core.u_requant``:

* ``xcd_intra_pred.sv``: the write of ``dq_hold`` is bounded to
  ``dq_phase < 2``. Synthesis already dropped the write past the end,
  so this part changes no register.
* ``xcd_requant_lane.sv``: a new flag ``clip1``, registered beside
  ``sign1`` when the coefficient's magnitude saturates, is carried along
  the lane (``clip2``, ``clip3``) and saturates the level at stage 4.
  This adds three flops to each of the three lanes and changes the next
  state of the 48 level registers.

The patched RTL was synthesized by ``make eco-synth`` with the release's
own synthesis rule. Synthesis is timing-driven over the whole block, so
the patched netlist differs from the release's in every unit, by gate
structure alone.

2 What the script did
=====================

The netlists are compared by each register's next state, reset and
clock on random words (16,384 patterns, scan_en low). The same
comparison between the release's synthesized netlist and its final
netlist found no difference but two registers that the release's router
had removed (``u_above_syn.rdata[14]`` and ``[15]``), which nothing
reads. The figures of E2 are given in the table below.

==============================================  ===============
Step                                            E2
==============================================  ===============
Registers with a changed next state             48
New registers                                   9
Removed registers, changed ports or pins        0
Cells of the copied cones                       237
Layout nets taken for parts of the cones        89
Old-cone cells swept                            229
Fillers taken out to place the new cells        2,617
Leaf buffers and ties for reset and scan_en     6
New cells moved over 12 rows by legalization    3 (57 um at most)
Nets whose wires were taken out before routing  131
Router violations after each detailed route     0
Antenna violations                              0
==============================================  ===============

In an earlier run without the layout nets the cones held 1,567 cells,
and the shared lane's new ``clip1`` still missed setup by 2.5 ns after
the routed repair, behind a copy of its input logic that spanned some
400 um of new wire. ``make eco-check`` on E2 found the final netlist
acting as the patched one, the two registers above aside.

3 Timing
========

The routed report of E2 is compared with that of the release in the
table below, at the slow corner for setup and the fast corner for hold.

==========================  ==================  ==================
Figure (ns)                 Release R19         ECO E2
==========================  ==================  ==================
func setup, slow / fast     +0.171 / +2.271     +0.162 / +2.271
func hold, slow / fast      +0.278 / +0.110     +0.278 / +0.110
powerdown setup, slow       +0.745              +0.747
powerdown hold, fast        +0.117              +0.117
shift setup, slow           +3.080              +3.080
shift hold, fast            +0.110              +0.110
PD_SW reset recovery, slow  +0.240              +0.240
==========================  ==================  ==================

4 Sign-off
==========

``signoff run signoff/medano_xcd_eco1.toml --only frozen,slack,routing``
on E1 gave:

.. code-block:: text

   FAIL  frozen       6 of 7 items passed, 538 s
         fail placement: 229 changes: hold64425 (removed), rebuffer31605 (removed), ...
   PASS  slack        57 of 57 items passed, 1215 s
   PASS  routing      6 of 6 items passed, 2345 s
   figures: setup_slack_ns=0.16174 hold_slack_ns=0.10909
            cells_added=313 cells_removed=264 cells_moved=0 nets_rerouted=806

The 229 placement changes are exactly the swept old-cone cells, which
``frozen.except`` now lists. Ports, pins, pin order, outline and the
TopMetal1 and TopMetal2 grid were unchanged. E2 differs from E1 only in
the five tied reset pins of new flops, which now take tie cells of
their own. The same run on E2 (``--out build/so_eco_final``) ended
SIGNOFF PARTIAL with all three groups passed:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 600 s
         note: placement: frozen.except allows 229 changes
   PASS  slack        57 of 57 items passed, 1240 s
   PASS  routing      6 of 6 items passed, 2301 s
   figures: setup_slack_ns=0.16175 hold_slack_ns=0.10909
            cells_added=313 cells_removed=264 cells_resized=0 cells_moved=0 nets_rerouted=798

No cell of the release was resized or moved. Sign-off counts 264
removed cells where the ECO's list and the netlists that the frozen
check writes have 229 signal cells gone; the other 35 were not
identified.

5 Stage times
=============

Each stage ran on 8 threads. The times are those of the make targets.
A rerun of ``eco-layout``, ``eco-final`` and ``eco-check`` at commit
e20bc9c took 235, 745 and 29 s and wrote the same DEF and netlist as E2,
byte for byte; the GDS holds the date it was written and was not
compared.

===============  ==========  ======================================
Target           Time        Run
===============  ==========  ======================================
``eco-synth``    41 s        first run (a no-op in E2, stamp unchanged)
``eco-layout``   204 s       E2
``eco-final``    784 s       E2, of it 62 s in ORFS's finish and GDS
                             merge and the rest in the routed report
``eco-check``    28 s        E2
===============  ==========  ======================================

6 Not run or open
=================

Equivalence, the rtl, structure, crossings, clocks and electrical
checks, DRC and LVS were not run on the ECO, nor the project's own
scan, clamp and power-cycle checks, nor the bench on the patched RTL. ``make eco-check`` compares the ECO's final netlist
with the patched one on random words only, which is no proof. The
frozen goals are placeholders (cells_added at most 5,000, nets_rerouted
at most 20,000).
