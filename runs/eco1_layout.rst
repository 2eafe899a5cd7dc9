=========================================
ECO 1: layout of the patch on release R19
=========================================

ECO 1 is carried into the release layout R19 by ``eco/eco1.tcl`` on the
current patch (``eco/eco1.patch``, in which the judges no longer drive
the level ring and pick among pre-shifted levels). Synthesis of the
patched RTL (``make eco-synth``, 43 s) gives 167,570 cells and meets
6.17 ns with 0.10 ns to spare by its own estimate of the layout, its
latest path the shared lane's cost. Runs E5 to E8 were made on this
netlist (the ECO record, ``runs/eco1.rst``, numbers every ECO run). Figures are from the ECO's log (``5_eco1.log``) and, for E7,
from its routed report (``build/eco/final/final_timing.rpt``).

1 Cause
=======

The earlier patch, laid out by the script of commit 35041fc (run E3), missed
setup in func mode at the slow corner by 4.338 ns after routing. Two
causes were read off its paths:

* The cone cells kept the small sizes of synthesis, and setup was
  repaired only after routing, where the miss was too large for the
  routed repair to act on.
* A new flop that found no leaf with room took a new leaf buffer below
  the nearest leaf's net, and that nearest leaf could itself be a new
  one, so leaves stacked. The latest path's launch flop was clocked
  1.04 ns after its capture flop.

2 Fix
=====

A new leaf buffer is now driven from the net above the neighbour's
leaf, with the neighbour's leaf cell, so that it sits at the same level
of the tree. After the clock join, the script times every mode on
estimated wires and prints the clock arrival of each joined flop
against its nearest neighbour of the same clock. It then repairs slew
and setup on the placed patch (``repair_design`` and ``repair_timing
-setup``, as the flow's placement repair does) while every release cell
is LOCKED and held from sizing, legalizes, and hands the new cells and
the repair's own cells to the routing and routed repair as before.

The clock join of E5 and E7 reads as follows:

.. code-block:: text

   eco1: clock joins: 373 flops, 8 later and 2 earlier than their neighbour
         by over 0.1 ns, 0 unread; latest u_core.u_requant.g_lane\[2\]
         .g_shared.u_lane.cost\[24\]$_DFF_P_ at 3.306 ns against 3.178 ns

3 Runs
======

The three runs are compared in the table below. Slack is the worst of
func mode at the slow corner (setup) and the fast corner (hold).

====================================  ============  ============  ============
Figure                                E5            E6            E7
====================================  ============  ============  ============
Placement density of the new cells    0.75          0.9           0.75
Initial placement of the new cells    kept          solved anew   kept
Setup, placed (ns)                    -4.457        -5.113        -4.457
Setup, placed and repaired (ns)       -1.635        -7.032        -1.635
Setup after routed repair (ns)        -1.557        not routed    -1.557
Hold after routed repair (ns)         +0.054        not routed    +0.054
Cells added                           26,312        n/a           26,312
Cells removed                         6,645         n/a           6,645
Nets rerouted                         36,024        n/a           36,024
``eco-layout`` time                   578 s         stopped       about 580 s
====================================  ============  ============  ============

E6 placed the new cells at 0.9 with the initial placement solved anew.
The estimated wire of the new nets fell by 6 % only (1,076,558 against
1,147,154 um), and the setup repair on that placement ended 7.0 ns
short, so E6 was stopped before routing and E7 reran the script of E5.

4 Routed report of E7
=====================

``make eco-layout eco-final`` on E7 took 1,247 s on 8 threads. Its
routed report is compared with that of the release in the table below.
The router ended with no violations and no antenna faults.

==========================  ==================  ==================
Figure (ns)                 Release R19         ECO E7
==========================  ==================  ==================
func setup, slow / fast     +0.171 / +2.271     -1.601 / +2.047
func TNS, slow              0                   -456.726
func hold, slow / fast      +0.278 / +0.110     +0.267 / +0.073
PD_SW reset recovery, slow  +0.240              -0.900
powerdown setup, slow       +0.745              +0.761
powerdown hold, fast        +0.117              +0.117
shift setup, slow           +3.080              +3.065
shift hold, fast            +0.110              +0.073
==========================  ==================  ==================

The recovery miss is new. Its path runs from
``u_core.g_release[3].u_release.released`` down the PD_SW reset chain
to ``u_core.u_iq.dq_info[21]``, a register that the patch does not
touch, and the chain now holds buffers that the placed repair added
(``load_slew68528`` and others above the release's last name). The
repair of the placed patch held the release's cells but not its nets,
so ``repair_design`` rebuffered the reset net, into which new flops'
reset pins had joined.

5 Latest paths
==============

In E5 the placed and repaired database was timed again at the slow
corner, in a session of its own with the release's constraints and
estimated wires. The latest path runs from ``u_core.u_requant.member_b[1]`` to
``lv_level[2][3]`` through 45 cells, and misses by 1.614 ns. Of the
register-to-register paths that miss, the worst are those from
``member_a`` and ``member_b`` through the judges to ``room_a``,
``room_b`` and ``lv_level``. The one to ``room_b[15]`` takes 4.09 ns in
logic, 1.03 ns in buffers and 1.61 ns in wire, and its wire runs
2.79 mm between ends 0.35 mm apart, against 0.06 ns of wire on the
straightest route. The registers at both ends of these paths are new,
so the whole path lies in cells that the ECO placed, and the placement
of the judges' cones, not the release, sets its wire.

6 Not run or open
=================

* Timing does not close. Func mode misses setup at the slow corner by
  1.601 ns on the routed report of E7, and the routed repair ends on
  RCX-0970 (setup too far from its target for new wires to pay).
* The PD_SW reset recovery misses by 0.900 ns. Run E8 held every
  release net from buffering during the repair of the placed patch. The
  repair then gained nothing (-4.459 ns placed and repaired, -3.619 ns
  after routed repair, 24,137 cells added, 32,515 nets rerouted),
  because the late paths take release nets into the new cones, so E8
  was stopped before its routed report and the change was not kept.
  Holding only the PD_SW reset and scan-enable chains is left to try.
* The build folder holds E7's final results (``build/eco/final``),
  while the ECO's database and logs there are those of E8, so make
  reruns the ECO layout.
* The new cells are placed for wire length alone. A timing-driven
  placement of the new cells once their clocks are joined, or a
  placement of each judge's cone as one cluster, was not tried.
* The ECO adds 26,312 cells and reroutes 36,024 nets, above the
  specification's estimate of at most 25,000 and 35,000.
* Sign-off (``--only frozen,slack``) was not run, because timing does
  not close.
