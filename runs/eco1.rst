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
of ``xcd_headers`` and the declaration of ``pred`` in ``xcd_mb_parser``. The lanes register each level's cost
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
already drops. The whole runs on E20 and E21 failed the check all the
same, with 33 registers of the parser (``coef``, ``coef_valid``,
``elem``, ``state``) differing from the RTL. Its list of points showed
why. The check's reader turns ``pred`` into one 33-bit vector and pairs
row 1 of the layout's ``pred[row][bit]`` registers, but leaves rows 0
and 2 without a partner on both sides (the RTL's ``pred[0]`` to
``pred[10]`` and ``pred[22]`` to ``pred[32]``), and the differences all
come through them. The header unit's arrays pair. The patch now
declares ``pred`` as a packed array (``logic [2:0][10:0]``), whose bits
synthesis names ``pred[0]`` to ``pred[32]`` as the check reads them.
The release's 33 ``pred`` registers are then not found in the patched
netlist, so the ECO removes them and adds the new ones with their cones
(run E22). ``make eco-units`` passes every release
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

E20 is E19's script on the patch of commit a7d119c, and E21 the same
patch with clock leaves of over 150 um widened to buf_8 (commit
49e114b). E21 was built by one ``make eco-final`` from an empty build
folder on a replaced machine, which rebuilt R19 first with the same
routed report (run F2). E22 takes the packed ``pred`` of section 3 and
joins a new flop's clock pin to a leaf only with the leaf's buffer
within 80 um (commits 38619d3 and a04d2a4). The runs' routed reports
are compared in ``runs/eco1_layout.rst``, section 9.

5 Whole sign-off of the ECO runs
================================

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

The whole run on E20, with the configuration of commit 21fdab8 and the
machine to itself (46 minutes), ended SIGNOFF FAIL with 25 checks
passed. Its log was lost with the machine that ran it, and its figures
are those that ``signoff/pending`` took from it at commit e0f535b: setup
-0.298 ns (open), the clock slew at the typical corner 199.27 ps at
``room_a[11]`` against 150 ps, the rtl check with 33 of the parser's
registers differing from the RTL, 25 of 30 mutants with survivor 7 (bit
18 of ``save_b2`` held at 0), and 40,265 nets rerouted. Cells added
passed their goal (24,196).

The whole run on E21 (commit e0f535b, ``signoff run
signoff/medano_xcd_eco1.toml --record`` with the machine to itself,
42 minutes, peak 23.5 GB in the command's own process) ended SIGNOFF
FAIL with 25 checks passed:

.. code-block:: text

   FAIL  mutants      2 of 3 items passed
                      fail pending/all: nothing fails under the pending row medano_xcd-eco1:mutants:all: remove the row
   OPEN  slack        fail setup/func/slow_1p08V_125C: -0.3109 ns (at least 0), u_core.u_requant.right_a6$_DFF_P_/Q
                      to u_core.u_requant.room_b[16]$_DFFE_PN1P_/D; 57 of 52334 endpoints miss, by 6.346 ns in all
   OPEN  clocks       fail slew/func/typ_1p20V_25C: 168.75 ps (at most 150), u_core.u_requant.charge_a[19]$_DFF_P_/CLK;
                      23 of 25441 pins over
   FAIL  rtl          fail registers: 33 of 25437 registers' next states differ from the RTL:
                      u_core.u_mb_parser.coef[0], u_core.u_mb_parser.coef[10], ... and 28 more
                      note: 40 registers of the RTL have no partner: ... u_core.u_mb_parser.pred[32], u_core.u_mb_parser.pred[3] ...
                      note: 22 registers of the final netlist have no partner: u_core.u_mb_parser.pred[0][0], ...
   OPEN  goals        fail nets_rerouted: 40287 (at most 35000)
   SIGNOFF FAIL medano_xcd-eco1 (not signed off): 25 passed; failed: mutants, rtl; open: slack, clocks, goals

The mutant check passed on E21 with the case ``right_block_charge``,
which catches survivor 7 (``doc/testbench.rst``, Surviving mutants),
so its pending row had to go. The clock slew and the rtl check led to
E22 (section 4, and ``runs/eco1_layout.rst``, section 9).

The whole run on E22 (commit 0a83f96, ``signoff run
signoff/medano_xcd_eco1.toml --record -j 4`` with the machine to
itself and a 24 GB swap file, 157 minutes) ended SIGNOFF OPEN with 28
checks passed, rtl, clocks, mutants, frozen and equiv among them:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 4188 s
   OPEN  slack        fail setup/func/slow_1p08V_125C: -0.40352 ns (at least 0), u_core.u_binarize.level_word[2]$_DFFE_PP_/Q
                      to u_core.u_binarize.level_value[13]$_DFF_P_/D; 32 of 52334 endpoints miss, by 3.659 ns in all
   OPEN  goals        3 of 4 items passed
   SIGNOFF OPEN medano_xcd-eco1 (not signed off): 28 passed; open: slack, goals; not applicable: rebuilt, levels, faults, record

The own checks and the views were not run on E22 in this stop.

6 Not run or open
=================

* Setup in func mode at the slow corner, -0.404 ns on E22 (sign-off,
  32 of 52,334 ends, TNS -3.7 ns). Its latest path is a release path
  of the binarizer's level store, and the judges' room loops follow at
  -0.32 ns (``runs/eco1_layout.rst``, section 10).
* Nets rerouted by sign-off's count stay above the specification's
  estimate of 35,000, which was taken from the script's own list
  (34,043 on E22). Sign-off also counts the nets of removed cells and
  the nets whose wires the router moved.
* Hold at the fast corner (+0.073 ns on E22's routed report) and the
  PD_SW reset recovery (+0.10 ns) end more than 20 ps worse than release
  1.0's; the causes read on the paths are in ``runs/eco1_layout.rst``,
  section 10.
* The release bars (``--release``) ran to the end on E14 only. Two
  whole runs on E22 were stopped by the kernel's out-of-memory killer
  (at 27 minutes with every core, and at 36 minutes with ``-j 8``); the
  recorded run used ``-j 4`` with a 24 GB swap file. No release run on
  E22 fitted in the time left.
* A whole ``make signoff-eco1`` on a fresh clone was not run. Run F2
  rebuilt R19 and the ECO from an empty build folder on a replaced
  machine, and the release 1.0 build from a fresh clone was shown by
  run F1 (section 1).
* The ECO copies whole cones, 22,385 cells for E22.
