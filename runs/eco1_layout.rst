=========================================
ECO 1: layout of the patch on release R19
=========================================

ECO 1 is carried into the release layout R19 by ``eco/eco1.tcl`` on the
current patch (``eco/eco1.patch``, in which the judges no longer drive
the level ring and pick among pre-shifted levels). Synthesis of the
patched RTL (``make eco-synth``, 43 s) gives 167,570 cells and meets
6.17 ns with 0.10 ns to spare by its own estimate of the layout, its
latest path the shared lane's cost. Runs E5 to E12 were made on this
netlist (the ECO record, ``runs/eco1.rst``, numbers every ECO run).
Figures are from the ECO's log (``5_eco1.log``) and, for E7 and E10 to
E12, from their routed reports (``build/eco/final/final_timing.rpt``).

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

6 Runs E10 to E14
=================

E9 (``runs/eco1.rst``) left three causes, each read off its paths: the
new cells were placed before their flops had clocks, so for wire length
alone; the placed repair rebuffered the PD_SW reset tree, into which new
flops' resets had joined; and the new flops joined leaves that the later
steps left behind. Runs E10 to E12 took them in turn, each on the same
patch and the same rebuilt R19, with 8 threads. Trials B, C, D, F and G
were stopped after the placed repair, where ideas are judged; E10 to
E12 were built to GDS with ``make eco-final``. Setup is func mode at the
slow corner; the routed figures are the routed report's
(``build/eco/final/final_timing.rpt``), the others the script's log.

==========================================  ========  ========  ========
Figure                                      E10       E11       E12
==========================================  ========  ========  ========
Setup, placed (ns)                          -4.394    -4.394    -4.394
Setup, placed again for timing (ns)         -1.372    -1.376    -1.445
Setup, placed and repaired (ns)             -1.049    -1.376    -1.161
Routed: setup, func slow (ns)               -1.042    -1.165    -1.120
Routed: TNS, func slow (ns)                 -208.1    -291.0    -275.1
Routed: hold, func fast (ns)                +0.075    +0.083    +0.077
Routed: PD_SW reset recovery (ns)           -0.41     +0.10     +0.12
Routed: setup, powerdown slow (ns)          -1.042    -0.921    +0.742
Routed: setup, shift slow (ns)              n/a       n/a       +3.080
Flops over 0.1 ns off their neighbours'     n/a       95, 18    3, 3
clock after the timing-driven placement
(later, earlier)
Cells added                                 25,760    26,398    25,421
Nets rerouted                               36,212    36,843    34,368
==========================================  ========  ========  ========

E10 held the nets of the reset and scan-enable trees (from the
registers' pins up through buffers, inverters and delay cells) during
the placed repair, and placed the new cells a second time, timing-driven
and incremental, once their flops were clocked. The second placement
took setup from -4.394 to -1.372 ns. The recovery miss fell to
-0.41 ns: the path from ``u_core.g_release[3].u_release.released`` now
held the release's buffers, but a buffer that the placed repair put
ahead of the reset bypass multiplexer (``rebuffer67161``), where the
trace stopped, and four that the routed repair put on the tree after
the hold ended (``load_slew83409``, ``load_slew83412``,
``load_slew83413``, ``wire83457``) added 0.65 ns. Powerdown mode missed
by 1.042 ns at one end.

Trials on E10's script, stopped after the placed repair:

* B, with the new cells placed at a density of 0.9 in both placements:
  -2.139 ns after the second placement, -2.138 ns after repair.
* C, with the router's repair at its high effort, area priced at 20 %
  for 1 % of period and ends within reach closed (settings that only
  the router takes; the trial's copy was not committed): -1.450 ns
  after the second placement, -1.175 ns after a repair of about
  15 minutes.
* D, the same area price without the high effort: -1.325 ns.

None reached E10's -1.049 ns, so none was kept.

E11 traced the trees through every standard cell up to their registers,
held them through the routed repair as well, held the nets to the scan
outputs, and moved each new leaf buffer to the middle of its sinks. The
recovery came to +0.10 ns. Its placed repair was taken back whole by the
tool (timed in full, it ended worse than it began), so the routed repair
started from -1.376 ns. Powerdown mode missed by 0.921 ns from
``u_aon.u_table_port.wdata[4]`` to the data input of
``u_tbl_vlc_coef0``: the routed repair, working in func mode, had
rebuffered that release net with four small buffers (``rebuffer70799``,
``rebuffer68727``, ``rebuffer70854``, ``rebuffer70855``), which reach
a slew of 1.23 ns. The clock report after the second placement showed
95 joined flops over 0.1 ns later than their neighbours: the placement
moves the flops away from the leaves that they joined where they first
stood, and a moved leaf buffer does not help a flop that joined a
release leaf.

E12 holds every release net that the patch does not touch (no pin
changed, no new cell on it), 161,184 nets, besides the trees and the
scan outputs, from the second placement to the end of the routed
repair, and after the second placement lets the joined flops leave
their trees and join again where they stand (119 leaves and ties
dropped, 120 added). Unlike run E8, which held every release net and
whose repair then gained nothing (-3.619 ns after the routed repair),
nets into and out of the new cones stay free. Powerdown and shift mode are back at the release's
figures (+0.742 and +3.080 ns against +0.745 and +3.080 ns), the flops'
clocks are within 0.1 ns of their neighbours but for six, and the nets
rerouted fall within the goal of 35,000. E12 is the committed script
(commit 5643389).

Trials on E12's script, stopped after the placed repair:

* F, the second placement with nets weighted harder by timing
  (``-timing_driven_net_weight_max 20 -timing_driven_nets_percentage
  30`` against 5 and 10): -1.969 ns placed, -2.096 ns after repair.
* G, a second round of timing-driven placement and repair after the
  first repair: -2.441 ns after the placement, -1.530 ns after repair.

Neither was kept.

Sign-off's whole run on E12 (``runs/eco1.rst``, section 5) then found
that 69 new registers had lost their reset: a flop joined earlier was
offered as a neighbour to flops of every class, so some new resets
joined the tie of a register without reset. It also found five clock
buffers over the fanout limit of 8, where new leaves had been hung on
full upper nets. E13 keeps joined flops to their own class and pin and
hangs a new leaf only on an upper net with room; sign-off's equivalence
check passes on it (``--only equiv``, 6 of 6). The first placement
changed with the joins (127 new leaves and ties against 124), and setup
came out at -1.820 ns routed: the placed repair ended at -1.696 ns,
having given up on a miss of over 10 % of the period (RSZ-9960).

Trial H aimed the setup repair at 0.3 ns above the slack it started
from, round after round, as the tool's own message advises: the first
round reached -1.321 ns from E13's placement, the second gained
nothing. E14 is E13 with that repair (commit 6dee89d):

==========================================  ========  ========
Figure                                      E13       E14
==========================================  ========  ========
Setup, placed again for timing (ns)         -1.758    -1.758
Setup, placed and repaired (ns)             -1.696    -1.321
Routed: setup, func slow (ns)               -1.820    -1.353
Routed: TNS, func slow (ns)                 -390.7    -365.4
Routed: hold, func fast (ns)                +0.077    +0.068
Routed: PD_SW reset recovery (ns)           +0.13     +0.12
Routed: setup, powerdown slow (ns)          +0.744    +0.745
Routed: setup, shift slow (ns)              n/a       +3.080
Cells added                                 25,436    24,566
Nets rerouted (script's list)               34,506    33,553
==========================================  ========  ========

E14 is the layout of release 1.1 in this record. Its setup is 0.23 ns
worse than E12's, whose reset fault rules it out: each change to the
first joins moves every later step, and the spread between runs of one
method (E10 to E14, -1.04 to -1.82 ns) is larger than what any single
change gained.

7 Latest paths of E12
=====================

The routed database of E12, timed at the slow corner in a session of
the router with the routed SPEF and the release's func
constraints, reads -1.35 ns, 0.23 ns below the routed report, which
reads the DEF in the sign-off's way. Its worst ends by register:

==================================  ======  =====  =====  =====  ======  ========
Path (u_core.u_requant.)            Slack   Logic  Wire   Skew   Best    Length /
                                    (ns)    (ns)   (ns)   (ns)   wire    distance
                                                                 (ns)    (um)
==================================  ======  =====  =====  =====  ======  ========
member_b to lv_level[2]             -1.355  3.87   1.05   -0.28  0.12    1660/743
cost_factor to g_lane[1] cost       -1.306  4.49   1.05   -0.31  0.06    804/388
g_lane[2] mag3 to g_lane[2] cost    -1.296  4.65   1.48   -0.29  0.04    1304/265
member_b to room_b                  -1.255  4.43   1.36   -0.24  0.06    1387/363
member_a to room_a                  -1.166  4.15   1.24   -0.17  0.05    1323/323
==================================  ======  =====  =====  =====  ======  ========

Every one runs between new registers through new cells, and its wire
takes 9 to 37 times what the straightest wire would. The new cells
fill the room among the release's locked cells over about 1.4 by 1.1 mm
(the picture in ``runs/eco1.rst``), so that a chain of 30 cells runs
over one to two millimetres. The placer's timing weights did not draw
them closer (trials F and G).

8 Runs E15 to E17: a cost stage
===============================

The paths of E12 and E14 need 3.9 to 4.7 ns of logic from new register
to new register, so that the 1.0 to 1.5 ns that their wires and buffers
take leave no slack. Synthesis had sized these cones to just meet the
clock in its estimate of a fresh placement. Two changes were made for
E15 (commit 8ea7a63). The patch gained a cost stage: the lane's last
stage registers the product of the magnitude and normAdjust, and a new
stage shifts it, weights it and sums each group's cost in carry-save
adders into a registered charge, so the judge starts from a register
(specification, Requantizer and intra predictor, section 8.5). The
ECO's synthesis holds the paths into and out of the new and rebuilt
registers 1.5 ns inside the clock (``eco/synth.sdc``). The cost stage
costs an intra macroblock about 4.6 cycles (intra steady state 190.0
against 185.4), and the bench run ``workload`` gives 214 cycles a
macroblock.

E16 added a slew target of 0.5 ns for the new nets ahead of the placed
repair, since E15's paths showed small drivers on long nets (an inv_1
driving 0.15 pF with a slew of 0.78 ns). The placed repair then buffered
1,034 nets and left only 16 ends failing before its setup rounds, but
the routed repair ended at -1.118 ns against E15's -1.084 ns, with
27,850 cells added, so the target was taken out again. E16 was not
finished to GDS.

Sign-off's equivalence check failed on E15 at two registers,
``u_core.u_requant.in_state[1]`` and
``u_core.u_requant.u_intra_pred.dc_level[79]``. Their next state
changes only in a rare combination of inputs (in_state[1] also waits
for ``lane_busy[2]``), which the 16,384 random patterns of the cone
search never reached, so the script kept the release's cones. The cone
search now also compares the registers, ports and boxes that a
register's data reads, in every unit with a changed register, and reuses
a layout net only if it reads the same sources (commit 0c8e6b1).
This adds 34 registers to the changed set. E17 is E15 with that search,
and sign-off's equivalence check passes on it (6 of 6).

==========================================  ========  ========  ========
Figure                                      E15       E16       E17
==========================================  ========  ========  ========
Setup, placed again for timing (ns)         -1.498    -1.498    -1.268
Setup, placed and repaired (ns)             -1.177    -1.239    -1.119
Setup after routed repair (ns)              -1.084    -1.118    -1.062
Routed: setup, func slow (ns)               -0.937    n/a       -1.130
Routed: TNS, func slow (ns)                 -234.4    n/a       -201.6
Routed: hold, func fast (ns)                +0.071    n/a       +0.071
Routed: PD_SW reset recovery (ns)           +0.11     n/a       +0.13
Routed: setup, powerdown slow (ns)          +0.743    n/a       +0.747
Routed: setup, shift slow (ns)              +3.079    n/a       +3.080
Registers changed, new, removed             1686,     1686,     1720,
                                            513, 55   513, 55   513, 55
Cells added (script's list)                 25,470    27,850    25,593
Nets rerouted (script's list)               34,005    36,454    34,906
Equivalence (sign-off, --only equiv)        2 fail    n/a       pass
==========================================  ========  ========  ========

The latest paths of E15, timed in a session of the router with the
routed SPEF (which reads about 0.24 ns below the routed report), are
given below. Logic still takes 3 to 5.3 ns, and wires and buffers 2 to
3 ns, on paths whose ends lie 300 to 950 um apart.

====================================================  ======  =====  ======  =====
Path (u_core.u_requant.)                              Slack   Logic  Buffer  Wire
                                                      (ns)    (ns)   (ns)    (ns)
====================================================  ======  =====  ======  =====
g_lane[0] cost_shift4 to charge_a (cost stage)        -1.181  4.19   0.55    1.39
right_a5 to lv_level[0] (judge)                       -1.170  3.17   1.72    1.33
g_lane[2] save2 to mag3 (lane stage 3)                -1.133  5.30   0.00    1.01
g_lane[2] cost_shift4 to u_intra_pred.c_room (DC)     -1.029  3.19   1.83    1.03
room_b to room_b (judge's room)                       -0.985  3.00   1.42    1.58
====================================================  ======  =====  ======  =====

The cost stage took the judges' paths from -1.35 to about -1.17 ns in
this reading, and each stage now misses by about the same: the lane's
third stage, which the patch gave the shift and saturation of the
release's fourth, the cost stage, the judges and the DC judge, whose
loops through ``room_a``, ``room_b`` and ``c_room`` no stage can split.
Their cones are spread over the free room as before, so wires and
buffers take as long as the logic's slack.

9 Runs E18 and E19: deeper stages and a repair that sets held ends aside
========================================================================

E17's paths were timed again in a session of the router with the routed
SPEF. Its worst ends by register and the placed repair of its log gave
three causes:

* The lane's third stage (sum, shift and saturation) takes 5.2 to 5.3 ns
  of logic, and the placed repair goes by the worst end. Trial K set
  those ends aside and the repair reached -0.677 ns on the others,
  against -1.159 ns with them (trial J).
* The judged levels took 3.2 to 3.5 ns of buffers: the judges' picks
  drove both the room and 48 level multiplexers.
* Two flops of a judge's loop were clocked 0.54 ns apart (trial L,
  ``room_b[4]`` at 3.250 ns and ``room_a[8]`` at 2.710 ns), because new
  flops join whichever leaf is nearest.

The patch of commit 8b088a3 registers the lane's sum again ahead of the
shift and saturation and makes the cost product a fifth lane stage, and
the judges register their pick, with the levels shifted in a level stage
(specification, Requantizer and intra predictor, section 8.5). The
script of commit 9312967 sets aside, round by round of the
placed repair, the ends whose latest path has no cell or net that the
repair may change, and joins new flops to clock leaves within 0.08 ns of
the mean arrival where it can. Trials J to P were stopped after the
placed repair; E18 and E19 were built to GDS with ``make eco-final``.

The trials are listed below with the patch and script that each ran.
"Fixable" is the worst slack over the ends that the repair may change,
and "every end" the worst slack of func mode at the slow corner.

=====  =================================  ==================================  ========  =========
Trial  Patch                              Script                              Fixable   Every end
                                                                                        (ns)
=====  =================================  ==================================  ========  =========
J      E17's                              E17's, ends that no new cell        n/a       -1.159
                                          reaches set false
K      E17's                              J, lane stage 3 ends set false      -0.677    -2.416
L      fifth lane stage only              E17's                               n/a       -0.971
M      commit 8b088a3 before its QP fix   E17's                               n/a       -0.842
O      as M                               held ends set aside each round      -0.739    -0.739
N      commit 8b088a3, margins 57d900b    O, leaves near the mean latency     -0.577    -0.983
P      commit bb50f25                     N, shields, any upper net           -0.825    -0.825
=====  =================================  ==================================  ========  =========

Trial N is E18 up to its placed repair. In P the narrowed joins took
their upper net from any member, which added 379 new leaves (E18: 364)
and left 87 flops over 0.1 ns later than their neighbours, so E19 keeps
E18's fallback and narrows only the first try.

E18 routed at -0.668 ns (TNS -70.4 ns), but two faults showed. Its
narrowed clock joins hung new leaves on 22 full upper clock nets (9 to
16 sinks), and 17 new gates that read the reset as data were joined to
the intra predictor's PD_SW reset bypass multiplexer (fanout 18), whose
slower edge took the PD_SW reset recovery to -0.16 ns. Its latest paths
were the level stage (two negations, 3.2 ns) and the record's room (two
comparisons in series). For E19 the patch registers each level's sign
and magnitude and the lesser room (commit bb50f25), new gates on a
release reset or scan-enable net take a buffer of their own, and the
narrowed join is only a first try among leaves within reach that have
room (commit 0b371d8).

E20 is E19's script on the patch of commit a7d119c, which changes the
array ranges of the header unit and the macroblock parser for sign-off's
rtl check (``runs/eco1.rst``, section 3). Those units' registers keep
their function, so the ECO copies no cone of theirs, but the synthesized
netlist differs in its names and by 29 cells, and every later step of the
layout with it.

==========================================  ========  ========  ========  ========  ========  ========
Figure                                      E17       E18       E19       E20       E21       E22
==========================================  ========  ========  ========  ========  ========  ========
Registers changed, new, removed             1720,     1721,     1719,     1714,     1714,     1753,
                                            513, 55   782, 0    782, 0    782, 0    782, 0    815, 33
Copied cone cells                           24,167    23,399    22,053    22,091    22,091    22,385
Setup, placed again for timing (ns)         -1.268    -1.518    -2.107    -1.650    -1.650    -1.896
Setup, placed and repaired, fixable (ns)    n/a       -0.577    -0.538    -0.586    -0.586    -0.537
Setup, placed and repaired (ns)             -1.119    -0.983    -0.710    -0.710    -0.710    -0.710
Setup after routed repair (ns)              -1.062    -0.546    -0.466    -0.494    -0.498    -0.236
Routed: setup, func slow (ns)               -1.130    -0.668    -0.517    -0.298    -0.311    -0.404
Routed: TNS, func slow (ns)                 -201.6    -70.4     -8.0      -3.6      -6.3      -3.7
Routed: hold, func fast (ns)                +0.071    +0.070    +0.069    +0.038    +0.042    +0.073
Routed: PD_SW reset recovery (ns)           +0.13     -0.16     +0.13     +0.10     +0.11     +0.10
Routed: setup, powerdown slow (ns)          +0.747    +0.746    +0.744    +0.744    +0.744    +0.741
Routed: setup, shift slow (ns)              +3.080    +3.079    +3.079    +3.078    +3.078    +3.079
Pins over a limit after routed repair       0         34        0         0         0         0
Cells added (script's list)                 25,593    25,328    24,079    24,196    24,196    24,468
Cells removed                               7,234     6,878     6,821     6,775     6,775     7,166
Nets rerouted (script's list)               34,906    34,635    33,145    33,185    33,204    34,043
==========================================  ========  ========  ========  ========  ========  ========

Sign-off's equivalence and frozen checks pass on E19 (``signoff run
signoff/medano_xcd_eco1.toml --only equiv,frozen``, 6 of 6 and 8 of 8),
and the equivalence check on E20 (6 of 6). The whole sign-off of E20
failed the typical-corner clock slew at 199 ps against 150 ps: the new
leaf ``eco1_clk_leaf_56``, a buf_2 copied from the leaf beside it, drove
eight flops over 437 um, because a flop may join a leaf within reach of
another flop on it, which strings the leaf's flops out along a row. E21
(script of commit 49e114b) gives every leaf of the patch whose net spans
more than 150 um a buf_8 after the placed repair, 32 leaves from 153 to
355 um, and is otherwise E20 rebuilt on a replaced machine (run F2 in the
run table rebuilt R19 first). Its setup is 0.013 ns worse than E20's and
its hold 0.004 ns better. The whole sign-off of E21 still failed the
clock slew, at 168.75 ps on 23 pins. Every pin over the limit sat on
one of three release leaves of the binarizer's level store
(``clkbuf_leaf_2293``, ``2305`` and ``2414``), each with its seven
release flops and one new flop of the judges (``room_a[2]``,
``room_a[5]``, ``charge_a[19]``) as an eighth sink, 196 to 270 um from
the leaf's buffer. The flop had joined beside a release flop of the
leaf within reach, far from its buffer. On R19 the worst clock slew at
the typical corner is 115.1 ps (``signoff run signoff/medano_xcd.toml
--only clocks``). E22 (script of commit a04d2a4) joins a clock pin to
a leaf only with the leaf's buffer within 80 um as well. The same three
leaves then take a new flop 18 to 47 um from their buffers. E22 also
takes the patch's packed ``pred`` (commit 38619d3), so the ECO removes
the parser's 33 release ``pred`` registers with three clock leaves that
drove only them, and adds 33 registers of the new names with their
cones. E22 is the layout of release 1.1 in this record.
E19's latest paths, timed in a session of the router with the routed
SPEF (about 0.15 ns below the routed report), are listed below. 18
register groups miss, the judges' room loops first.

====================================================  ======  =====  ======  =====
Path (u_core.u_requant.)                              Slack   Logic  Buffer  Wire
                                                      (ns)    (ns)   (ns)    (ns)
====================================================  ======  =====  ======  =====
charge_a to room_a (judge)                            -0.666  2.45   1.02    2.19
fresh_a6 to room_b (judge)                            -0.625  2.98   0.79    1.68
u_intra_pred c_cr to deq_value (DC dequantizer)       -0.490  4.28   0.66    0.54
g_lane[1] mag4 to dequantized (lane stage 5)          -0.446  3.25   1.04    1.19
g_lane[2] cost_factor to dequantized (lane stage 5)   -0.380  3.75   0.00    1.53
====================================================  ======  =====  ======  =====

10 Not run or open
==================

* Timing does not close. Func mode misses setup at the slow corner by
  0.404 ns on the routed report of E22 (TNS -3.7 ns; E21 -0.311 ns, E20
  -0.298 ns). Its latest path is a release path of the binarizer's level
  store, ``level_word[2]`` to ``level_value[13]`` at -0.40 ns, and the
  next two are the judges' room loops (``fresh_b6`` to ``room_b[10]``
  at -0.32 ns, ``fresh_a6`` to ``room_a[5]`` at -0.28 ns). Every net of
  the binarizer path keeps its release wires but one, which keeps its
  length, so the loss lies in its clocks or in the coupling of the new
  wires beside it; it was not traced further. The routed repair gains
  little on the crowded wires. What is left to try is a region that
  keeps the judges' loops together, judges that work on both rooms at
  once and pick at the end, and a further stage in the lane's cost
  product, which would cost no intra cycle.
* The first placement, the joins and the repairs spread runs of one
  method by 0.2 to 0.5 ns, more than some of the changes gained.
* Hold at the fast corner is +0.073 ns on E22 against the release's
  +0.110 ns (0.037 ns worse; +0.042 ns on E21). On both runs the worst
  hold path is a scan stitch from a new flop with no gate before the
  next flop's SCD: on E21 ``mag4[0]`` to ``mag4[10]`` of lane 0, whose
  launch leaf (``clkbuf_leaf_93``) arrives at 1.26 ns and capture leaf
  (``clkbuf_leaf_2888``) at 1.52 ns, on E22 ``u_intra_pred.dcq_cost_shift[2]``
  to ``mf8[63]``, launched at 1.26 ns by the new leaf
  ``u_intra_pred.eco1_clk_leaf_3`` and captured at 1.51 ns. The
  release's hold paths were repaired with the flow's margin of 0.1 ns
  (``HOLD_SLACK_MARGIN``), while the patch's new stitches are mended
  only by the routed repair, whose margin is 0.05 ns.
* The PD_SW reset recovery is +0.10 ns on E22 and +0.11 ns on E21
  against +0.24 ns (0.14 ns worse). On both runs the path is the same
  as on R19, from ``g_release[3].u_release.released`` through unit 5's
  reset chain of 32 buffers to ``u_iq.dq_info[21]``, with the same
  capture clock. The data arrives 0.12 and 0.13 ns later (8.73 and 8.74
  against 8.61 ns), spread over the chain at 0 to 0.04 ns a stage (read
  on E21). The chain's leaves carry the
  new flops' reset pins and the wires beside it were rerouted; which of
  the two adds the delay was not separated.
