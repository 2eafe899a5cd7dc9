==========================================
ECO 1: block budget on the released layout
==========================================

ECO 1 keeps every block that the transcoder writes inside the range that
an H.264 decoder's scaling and inverse transforms need (Requantizer and
intra predictor, section 8). It is made the way a functional change is
made after layout freeze: release 1.0's RTL, constraints and flow stay as
they are, so that ``make final`` rebuilds layout R19, and the change is a
patch (``eco/eco1.patch``) that make applies to a copy of the RTL, with a
script (``eco/eco1.tcl``) that carries it into R19's final database. This
record gives the rule, the patch, the layout runs and what is still open.

1 Release 1.0 from a fresh clone
================================

A fresh clone of commit b8a44d8 with no build folder ran ``make equiv``
(run F1). It built R19 from synthesis to GDS and ended with both
equivalence steps proved, where before the fix the verdict file's path
lost the build folder. The routed report and the final DEF of F1 are
byte for byte those of the project's R19 build::

   func mode, routed, propagated clocks, extracted with the kit's rules
     slow  WNS    0.171 ns  TNS     0.000 ns  hold    0.278 ns  hold TNS    0.000 ns
     fast  WNS    2.271 ns  TNS     0.000 ns  hold    0.110 ns  hold TNS    0.000 ns
   Verdict: EQUIVALENT (exit 0) ... register by register ... boxes, compared at their pins alone: 21

The whole ``make signoff`` of a fresh clone was not run in this session.

2 Rule
======

The rule is the block budget of section 8.3 of the specification: each
block's levels are charged the decoder's scaled value times the bound's
weight, the AC levels first in the lanes' order, one shift for the levels
of a block that leave the lanes in one cycle, and the DC gets what the AC
left, with at least 4,096. The rules tried, with their figures and
hardware needs, are in section 8.4; ``tests/model/rule_trials.py``
repeats the trials of this revision. The chosen rule was changed twice
after its first statement, each time before RTL was written for it: the
AC levels are taken in column order, as the released lanes give them
(the first text had 0, 3, 6, 1, 4, 7, 2, 5), and a cycle's levels share
one shift (a chain of three judgements in one cycle missed the clock by
2.5 ns in the requantizer's own synthesis).

``make model-check-eco1`` passes the range check on every case, escapes
included, and on 10,400 random blocks at every QP
(``tests/model/rule_random.py``). The decoder check of escapes is 22.8 dB
against 24.9 dB under release 1.0, judged at the ordinary 30 dB, and
stays a listed miss, with ``large_levels`` and the two luma pairs at the
range's edge (specification, section 8.6).

3 Patch
=======

The patch changes ``xcd_requant``, ``xcd_requant_lane`` and
``xcd_intra_pred``, all in PD_SW, and for the rtl check the array ranges
of ``xcd_headers`` and ``xcd_mb_parser``. The lanes register each level's cost
beside it, one judge stage follows the lanes, the level ring is written
from the registered judged levels with a bypass for a read in the same
cycle, an intra block's record is loaded with its last levels, and the
write past the end of ``dq_hold`` is bounded to phases 0 and 1. The
versions and their figures are given below (requantizer alone,
``make eco-unit-synth``; whole chip, the release's synthesis rule;
cycles from ``make eco-units``).

=====================  ==============  ====================  ===============
Version                Requantizer     Chip synthesis        Intra steady
                       alone (cells)   against 6.17 ns       state (cycles)
=====================  ==============  ====================  ===============
Release 1.0            34,035          met, 0.18 ns spare    185.4
Level by level chain   50,959          (not run)             194.8
Groups, ring from      48,884          missed by 0.45 ns     185.4
the judges
Groups, ring from      48,061          met, 0.10 ns spare    185.4
the judged levels
Cost stage (commit     47,565          new paths 1.5 ns      190.0
8ea7a63)                               early: missed by
                                       0.35 ns
Fifth lane stage and   47,847          new paths 1.5 ns      202.4
level stage (commits                   early: missed by
8b088a3, bb50f25,                      0.001 ns
array ranges)
=====================  ==============  ====================  ===============

The last version is the one in ``eco/eco1.patch``. The cost stage came
between the lanes and the judges after the layouts of the version before
it missed setup by 1.0 to 1.8 ns (``runs/eco1_layout.rst``, section 8).
After run E17 the lane's sum was registered again ahead of its shift,
the cost product became a fifth lane stage, and the judges register
their pick, with each level's sign and magnitude, so that a level stage
shifts and negates once (section 9 there; the requantizer alone's cell
count is that of commit 8b088a3). Its chip synthesis holds the new
paths 1.5 ns inside the clock (``eco/synth.sdc``).

Sign-off's rtl check ended in an error on E14 and E17: nothing behind
the ``[[retimed]]`` units changed in its random cycles. The points that
the check leaves to random cycles are those that differ only through
registers without a partner. Once the patch bounded the write past the
end of ``dq_hold``, the intra predictor's registers paired and the lane
behind it was proved, so what was left were the macroblock parser's
``coef``, ``coef_valid``, ``elem`` and ``state``. These differ only
through rows 0 and 2 of its three-entry ``pred`` array, which the check
reads with element 0 on top where synthesis names bits by element, and
through a write of ``pred[dc_cc]`` at ``dc_cc`` = 3, past its end. The
parser leaves its idle state only after a whole picture header, which
random inputs never give, so those points never moved. On release 1.0
the check passed only because 19 points of the shared lane, behind the
unpaired intra predictor, did move. The patch therefore gives the
parser's and the header unit's unpacked arrays descending ranges and
bounds the write of ``pred`` to its three entries, and the ECO's
configuration has no ``[[retimed]]`` entry. Run on E17's netlist with
that RTL, the rtl check passed: 25,016 of 25,502 registers proved and
no difference in 64 random runs of 20,000 cycles. The change leaves
every index as it was, and the bounded write is one that synthesis
already drops. ``make eco-units`` passes every release
unit case and the budget cases (blocks at the budget's edge and beyond,
saturated blocks, large chroma DC levels, an intra macroblock whose
block 0 is changed, 40 percent hold-off, and resets in a changed
macroblock). ``make eco-bench`` passes all 12 runs of the top-level
bench on the patched RTL, the new ``escapes`` and ``range_edges`` among
them, and the workload takes 217 cycles a macroblock (213 under release
1.0; commit bb50f25, with the case ``dc_room_edge`` in ``range_edges``).
``make eco-bench-unpatched`` showed the new runs failing on release
1.0's RTL (``runs/eco1_bench.rst``); it was not run again for the new
case.

4 Layout
========

The script compares the release's synthesized netlist with the patched
one register by register, copies the changed cones into the database by
name, sweeps the old ones, places the new cells with every release cell
locked, stitches the new flops into their domain's chains, joins them to
the clock, reset and scan-enable trees, routes the changed nets again,
repairs in every mode at both corners, fills and writes the list of
changes (``5_eco1_changes.txt``). Trial E2 on a small stand-in patch
passed sign-off's frozen, slack and routing groups (``runs/eco1_trial.rst``).

Run E3 took the group-judge patch with the ring written from the judges.
Its cones were far larger than the trial's: 1,534 registers changed, 373
new, 55 removed, 22,656 copied cells. Placed beside their connections in
the fillers, they overflowed the global route (GRT-0232, 324,865 over
capacity). With every filler out and the new cells spread by a global
placement of their own at a density of 0.75, the incremental route left
492 of overflow and detailed routing ran. The figures are in the table.

======================  =================  =================================
Figure                  Release 1.0 (R19)  E3
======================  =================  =================================
Setup, func, slow       +0.171 ns          -4.338 ns
Setup, func, fast       +2.271 ns          +2.207 ns
Hold, func, fast        +0.110 ns          +0.033 ns
Setup, powerdown, slow  +0.745 ns          +0.747 ns
Setup, shift, slow      +3.080 ns          +3.080 ns
PD_SW reset recovery    +0.24 ns           +0.14 ns
Cells added, removed    n/a                23,772, 5,825
Nets routed again       n/a                32,366
Router violations       0                  1 (VDD_SW to VDD short on Metal1)
======================  =================  =================================

The worst path of E3 runs from a lane's new cost register to a judge's
room register through 30 small cells as synthesized (8.6 ns), and the
new register's clock arrives at 4.005 ns against the capture register's
2.965 ns: the new flops joined the nearest leaves of the clock tree,
which left them about 1 ns late. The routed repair added hold buffers
and left setup as it was.

Run E4 took the final patch (ring written from the judged levels) with
the same script: 23,674 cells added, 6,645 removed, 32,169 nets routed
again, func setup -3.762 ns at the slow corner after the routed repair,
hold +0.067 ns at the fast corner, powerdown and shift met. The
project's own checks ran on E4's final netlist (``make
eco-own-checks``): the clamp check and the four-state reset check pass,
and the scan shift check fails, because chain 5 stops after 432 flops
at the net of ``u_core.u_requant.g_lane[0].g_ac.u_lane.carry2[29]``, a
register of a lane stage that the patch rewrites; the script is meant to
carry each chain past every register that it removes, and it did not
where two removed registers followed each other in a chain, since each
handed on the scan input recorded before the other had gone. The
power-cycle check was stopped unfinished on E4.

.. image:: ../doc/images/layout_eco1.png
   :width: 640

The picture is run E17's final DEF, drawn by ``make eco-picture``: the
21,317 cells that carry the patch's prefix (red) are spread over about
1.4 by 1.2 mm around the requantizer's old place, and the 513 new
registers, which keep their RTL names, and the repair's cells are drawn
with PD_SW.

Runs E5 to E8 (``runs/eco1_layout.rst``)
changed the script: a new clock leaf hangs off the net above its
neighbour's leaf, so that new flops are clocked within 0.13 ns of their
neighbours, and the placed patch is repaired for slew and setup on
estimated wires before routing. E7 reached -1.601 ns of setup in func
mode at the slow corner after routing, with hold +0.073 ns at the fast
corner, no router violation, 26,312 cells added and 36,024 nets routed
again, above the limits of 25,000 and 35,000. Its placed repair also
buffered the release's PD_SW reset net, into which new flops' resets
had joined, and the reset's recovery misses by 0.900 ns. The late paths
now run from the judges' member registers to their room and level
registers, both ends new, through wires up to eight times the distance
between their ends: the new cells are placed for wire length alone.

Run E9 is the committed script (the closure work of E5 to E8 and the
scan fix of commit after 2712fcb) with the final patch: 26,250 cells
added, 6,645 removed, 36,082 nets routed again, no router violation.
Its routed report reads func setup -1.384 ns at the slow corner and
+2.048 ns at the fast corner, hold +0.262 and +0.084 ns, powerdown setup
+0.755 ns, and a PD_SW reset recovery of -0.960 ns. On its final
netlist the project's own checks ran (``make eco-own-checks``): the
clamp check, the four-state reset check, the scan shift simulation
through every chain and the power-cycle simulation with both its cycles
pass, and the routed gate (``scripts/check_route.py``) fails on the two
unlisted misses, setup and recovery.

Runs E10 to E12 (``runs/eco1_layout.rst``, script of commit 5643389
for E12) place the new cells a second time, timing-driven, once their
flops are clocked, join the flops to their trees again where that
placement left them, and hold from every repair the reset and
scan-enable trees, the nets to the scan outputs and each release net
that the patch does not touch. E12's routed report reads func setup
-1.120 ns (TNS -275.1 ns) and +2.279 ns at the slow and fast corners,
hold +0.248 and +0.077 ns, PD_SW reset recovery +0.12 ns, powerdown
setup +0.742 ns and shift setup +3.080 ns; it adds 25,421 cells,
removes 6,645 and reroutes 34,368 nets, with no router violation. The
late paths still run between new registers over wires 9 to 37 times
the straightest. On E12's final netlist the clamp check, the four-state
reset check, the scan shift simulation and the power-cycle simulation
with both its cycles pass, the routed gate fails on the setup miss, and
``make eco-check-views`` writes the views of release 1.1 from E12 and
reads each back, the UPF included.

Runs E15 to E17 (``runs/eco1_layout.rst``, section 8) take the patch
with its cost stage and the ECO's synthesis with the new paths 1.5 ns
inside the clock. E15 routed at -0.937 ns of func setup at the slow
corner, but sign-off's equivalence check failed at two registers whose
change random patterns had not shown, so the script kept their release
cones. The cone search now also compares the sources that each
register's data reads (commit 0c8e6b1). E17 is the ECO on that script:
1,720 registers changed, 513 new and 55 removed, 25,593 cells added,
7,234 removed and 34,906 nets routed again by the script's list, no
router violation. Its routed report reads:

.. code-block:: text

   func mode, routed, propagated clocks, extracted with the kit's rules
     slow  WNS   -1.130 ns  TNS  -201.644 ns  hold    0.302 ns  hold TNS    0.000 ns
     slow  recovery 0.130 ns  removal 0.540 ns
     fast  WNS    2.275 ns  TNS     0.000 ns  hold    0.071 ns  hold TNS    0.000 ns
     slow  PD_SW reset recovery 0.13 ns over 24441 pins
   powerdown mode ... slow  WNS    0.747 ns ... fast hold 0.116 ns
   shift mode     ... slow  WNS    3.080 ns ... fast hold 0.071 ns

On E17's final netlist the clamp check, the four-state reset check, the
scan shift simulation through every chain and the power-cycle
simulation with both its cycles pass (``make eco-own-checks``), the
routed gate fails on the setup miss, and ``make eco-check-views``
reads back all six views of release 1.1, the UPF included. Sign-off's
equivalence check passes on it (``--only equiv``, 6 of 6).

Runs E18 and E19 (``runs/eco1_layout.rst``, section 9) take a deeper
patch: the lane's sum is registered again ahead of its shift, the cost
product is a fifth lane stage, and the judges register their pick, with
the levels shifted and negated once in a level stage (commits 8b088a3
and bb50f25, 217 cycles a macroblock on the bench run ``workload``). The
script sets aside, in each round of the placed repair, the ends that no
repair can mend, joins new flops to clock leaves near the mean latency
where it can, and gives new gates that read a release reset net a buffer
of their own (commits 9312967 and 0b371d8). E19 is the ECO on that
script: 1,719 registers changed, 782 new and none removed, 24,079 cells
added, 6,821 removed and 33,145 nets routed again by the script's list,
no router violation. Its routed report reads:

.. code-block:: text

   func mode, routed, propagated clocks, extracted with the kit's rules
     slow  WNS   -0.517 ns  TNS    -7.982 ns  hold    0.301 ns  hold TNS    0.000 ns
     slow  recovery 0.130 ns  removal 0.550 ns
     fast  WNS    2.276 ns  TNS     0.000 ns  hold    0.069 ns  hold TNS    0.000 ns
     slow  PD_SW reset recovery 0.13 ns over 24765 pins
   powerdown mode ... slow  WNS    0.744 ns ... fast hold 0.117 ns
   shift mode     ... slow  WNS    3.079 ns ... fast hold 0.069 ns

Sign-off's equivalence and frozen checks pass on E19 (``--only
equiv,frozen``, 6 of 6 and 8 of 8).

5 Whole sign-off of runs E12, E14 and E17
=========================================

``signoff run signoff/medano_xcd_eco1.toml --record`` ran on E12 with
the machine to itself (commit f443dea, 53 minutes). It ended SIGNOFF
FAIL with 23 checks passed, among them frozen, lvs, drc, routing,
antenna, ir, power and coverage. The failed checks:

.. code-block:: text

   FAIL  mutants      fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   FAIL  equiv        fail registers: 69 of 24978 registers' next states differ from the synthesised netlist:
                      u_core.u_requant.lane_busy[4], u_core.u_requant.room_a[0], ...
   FAIL  rtl          fail registers: 182 of 21766 registers' next states differ from the RTL
   FAIL  slack        fail setup/func/slow_1p08V_125C: -1.1196 ns (at least 0)
   FAIL  clocks       fail slew/func/typ_1p20V_25C: 185.43 ps (at most 150); 14 of 24977 pins over
   FAIL  electrical   fail fanout/func/slow_1p08V_125C: 5 pins over; worst clkbuf_9_159__f__313_/X 10 (at most 8)
   FAIL  goals        fail cells_added: 25421 (at most 25000)
                      fail nets_rerouted: 41338 (at most 35000)
   SIGNOFF FAIL medano_xcd-eco1 (not signed off): 23 passed; failed: mutants, equiv, rtl, slack, clocks, electrical, goals

The equivalence failure is a fault of the ECO script. The 69 registers
(``room_a``, ``room_b``, ``room_low``, ``u_intra_pred.c_room`` and
``lane_busy[4]``) had their reset pins joined to the tie of a
neighbouring register without reset (``room_a[0]`` to ``net3013``, a
tie-high cell of ``u_binarize.u_levels``), because a flop joined earlier
was offered as a neighbour to flops of every reset class. The rtl
check's misses start at the same registers. Two of the five clock
buffers over the fanout limit carry new leaf buffers that were hung on
their nets when these were already full. Sign-off counts 41,338 nets
rerouted where the script's list counts 34,368; the difference was not
traced. The mutant check had
not been run on the patched design before; of its survivors, 2
(``dcq_room``) and 12 (a lane's cost) lie in the patch's logic.

Runs E13 and E14 (``runs/eco1_layout.rst``, script of commit 6dee89d
for E14) keep each joined flop to its own class and pin, hang new
leaves only on upper nets with room, and aim the placed setup repair in
steps. The whole run on E14, ``signoff run signoff/medano_xcd_eco1.toml
--record`` with the machine to itself (56 minutes), ended SIGNOFF FAIL
with 26 checks passed. On E14's final netlist the clamp check, the
four-state reset check, the scan shift simulation and the power-cycle
simulation with both its cycles pass (``make eco-own-checks``), and
``make eco-check-views`` reads back every view of release 1.1 written
from E14, the UPF included. Equivalence, clocks and electrical now pass:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  electrical   28 of 28 items passed
   PASS  clocks       24 of 24 items passed
   PASS  frozen       8 of 8 items passed
         note: placement: frozen.except allows 6645 changes
   FAIL  mutants      fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   FAIL  slack        fail setup/func/slow_1p08V_125C: -1.3534 ns (at least 0),
                      u_core.u_requant.lv_level[1][5]$_DFF_P_/Q to u_core.u_requant.wr_data[21]$_DFF_P_/D;
                      561 of 51408 endpoints miss, by 365.4 ns in all
   ERROR rtl          0 of 1 items passed, 3372 s
   FAIL  goals        fail nets_rerouted: 40537 (at most 35000)
   SIGNOFF FAIL medano_xcd-eco1 (not signed off): 26 passed; failed: mutants, rtl, slack, goals

The rtl check ended in an error: nothing behind the ``[[retimed]]``
registers changed in its random cycles (``u_core.u_mb_parser.coef`` and
32 more). It passed on release 1.0 with the same listing, and on E12 it
ran to its comparison; the cause on E14 was not found. The four
failures stand in ``signoff/pending`` under ``medano_xcd-eco1`` with
their figures. Cells added pass their goal of at most 25,000 (24,566
by the script's list).

The whole run on E17, ``signoff run signoff/medano_xcd_eco1.toml
--record`` (64 minutes), ended SIGNOFF FAIL with 26 checks passed. A
first start of it was stopped by the kernel's out-of-memory killer
while two other jobs shared the machine; the run that counts had the
machine to itself. Its lines:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 448 s
   PASS  frozen       8 of 8 items passed, 1209 s
         note: placement: frozen.except allows 7234 changes
   PASS  clocks       24 of 24 items passed   (core_clk port skew 0.128 ns at the fast corner)
   PASS  ir           3 of 3 items passed     (VDD 0.09 %, VDD_SW 0.44 %, VSS 0.39 %)
   PASS  drc, lvs, routing, antenna, electrical, coverage, gatesim
   OPEN  slack        fail setup/func/slow_1p08V_125C: -1.1299 ns (at least 0),
                      u_core.u_requant.right_a5$_DFF_P_/Q to u_core.u_requant.room_b[14]$_DFFE_PN0P_/D;
                      447 of 51686 endpoints miss, by 201.6 ns in all
   OPEN  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   ERROR rtl          error run: nothing behind [[retimed]] changed in the random cycles
                      (u_core.u_mb_parser.coef[0], ... and 27 more)
   OPEN  goals        fail cells_added: 25593 (at most 25000)
                      fail nets_rerouted: 42511 (at most 35000)
   SIGNOFF FAIL medano_xcd-eco1 (not signed off): 26 passed; failed: rtl; open: mutants, slack, goals

The rtl check ends in the same error as on E14. On E15, whose netlist
differed from the patched RTL at two registers, it ran to its
comparison and failed there; on release 1.0 it passes with the same
``[[retimed]]`` listing. Its cause on E17 was not found, and it is
listed again. Against release 1.0, hold at the fast corner is 0.039 ns
worse (+0.071 ns), the PD_SW reset recovery 0.11 ns worse (+0.13 ns),
and core_clk's port skew 0.009 ns worse (0.128 ns against 0.119 ns);
each rail's static drop stays within its limit of 1.6 %.

6 Not run or open
=================

* Setup in func mode at the slow corner, -1.130 ns on E17. The cost
  stage took the judges' adders off the late paths, and every stage
  now misses by about as much, on cones spread over the room among the
  locked cells (``runs/eco1_layout.rst``, sections 8 and 9).
* The mutant check on the patched design, 25 of 30 against 26. The
  case ``dc_room_edge`` catches survivor 2's fault at a shift of 5, but
  the mutant acts at a shift of 14, which no legal stream reaches by the
  bound in ``signoff/pending``; that bound rests on the model's
  arithmetic and was not proved. Survivors 4, 5, 28 and 29 lie in
  release logic.
* Cells added, 25,593 on E17, and nets rerouted by sign-off's count,
  both above the specification's estimates, which were made before the
  cost stage and from the script's own count of nets.
* The release bars (``--release``) ran to the end on E14 only; the run
  on E17 was stopped by the out-of-memory killer before its verdict.
* A whole ``make signoff-eco1`` on a fresh clone was not run; the
  release 1.0 build from a fresh clone was shown by run F1 (section 1).
* The ECO copies whole cones, 24,167 cells for E17.
