==========================================
Closure: clock branches, resets and modes
==========================================

Whole run S4 on layout R16 left four items open, all from core_clk's
tree: the port registers of PD_AON came 0.6 ns ahead of those of PD_SW,
per-leaf delay cells brought them only part of the way (port skew 0.633 ns
in func mode) and made the core reset synchronizer late in powerdown mode
(removal -0.191 ns), and a scan input missed hold in powerdown mode, which
the flow did not time (-0.163 ns). The PD_SW reset's release crossed the
die in one cycle and met recovery on R16 only. The runs below mend these
at their cause. All figures are at the slow corner unless named, from the
flow's routed report (``flow/report_final.tcl``: sign-off's cell Liberty,
the kit's extraction rules, capacitance 1.12 times at slow and 0.88 times
at fast), one session a mode.

1 Changes
=========

Clock branches
   The always-on registers of core_clk now hang behind a delay cell of
   their own (``aon_clock_hold``), as the PD_SW registers hang behind the
   clock gate and ``sw_clock_hold``, so the root drives two like branches
   and the tree builder balances them. ``cts_finish.tcl`` trims the
   always-on branch as a whole until the port registers of both domains
   have the same mean arrival; the per-leaf delay cells are gone. After
   routing, the ECO stage measures the two means again on extracted wires
   and trims once more.

PD_SW reset
   Each of the twelve units of the core leaves reset from a release
   register of its own, one cycle after ``sw_rst_n`` rises and 15 cycles
   before the clamps open (RTL commit 26d0a14). Each release register's
   net gets a balanced tree (``fanout_trees.tcl``, ``sg13g2_buf_8`` above
   the second level and ``sg13g2_buf_16`` at the root) whose buffers are
   kept from later repair.

Modes
   The repairs on the tree, the routed repair and the ECO stage time the
   func, powerdown and shift modes at both corners (``flow/modes.tcl``), and
   the routed report gives each mode's setup, hold, recovery and removal,
   which CI's gate reads (``scripts/check_route.py``).

ECO stage
   ``flow/eco.tcl`` runs on the router's result, trims the always-on
   branch, repairs in every mode with the routed repair, puts back port
   buffers and domains, fills, and lists every added, resized and removed
   cell in ``5_5_eco_changes.txt``.

2 Runs
======

R17 (commit 0b2c6b9) was the first layout with the new branches and reset
release; its ECO stage ran but its final report was not made, since the
next change had started. The tree balanced the two branches to 0.014 ns
on estimates, with a tree skew of 99 ps against 614 ps on R16:

.. code-block:: text

   [INFO CTS-0901]  Latency 2626.8 - 2726.1 ps, skew 99.3 ps
   cts_finish: round 1, port registers' mean arrival PD_AON 2.628 ns, PD_SW 2.641 ns, lead 0.014 ns

Before its ECO stage, R17's routed report met every mode but func setup
(-0.032 ns), and the PD_SW reset's recovery was +0.94 ns: later repairs
had chained one unit's leaf reset buffers twelve deep, so that the
release took 4.3 ns. The reset trees' buffers are kept from repair from
R18 on.

R18 (the flow of commit 4ad4477, built from the working tree just before it) went
through the ECO stage. On routed wires the PD_SW branch came 0.194 ns
after the always-on one, and one delay cell mended it:

.. code-block:: text

   eco: routed port registers' mean arrival PD_AON 2.875 ns, PD_SW 3.068 ns, lead 0.194 ns
   eco: sg13g2_dlygate4sd1_1 put in front of aon_clock_hold
   eco: after the trim, PD_AON 3.074 ns, PD_SW 3.068 ns, lead -0.006 ns
   eco: 152 cells added, 65 resized, 0 removed

The ECO's additions were 151 hold buffers (``sg13g2_buf_1``) and the trim
cell; it resized 65 cells. R18's routed report:

=====================================  ==============  ==============  ==============
Figure                                 func            powerdown       shift
=====================================  ==============  ==============  ==============
Setup, slow / fast (ns)                +0.070 / 2.344  +0.756 / 2.843  +2.556 / 4.751
Hold, slow / fast (ns)                 +0.355 / 0.118  +0.357 / 0.118  +0.355 / 0.118
Recovery, slow (ns)                    +1.400          +1.400          none
Removal, slow / fast (ns)              +0.530 / 0.250  +0.570 / 0.200  none
core_clk registers' mean (ns)          3.127           3.123           3.127
=====================================  ==============  ==============  ==============

The PD_SW reset's recovery into the 23,983 PD_SW reset pins is +1.42 ns
and its removal +0.94 ns, against the aim of 1 ns in hand. The means of
func and powerdown mode now differ by 4 ps, where they differed by about
0.6 ns on R16. The fast figures of R18 were read on a fast SPEF with 0.79
times the kit's capacitance, not 0.88 (fixed in commit 96fae32); the
hold figures at fast are therefore slightly optimistic there.

Sign-off's timing groups on a copy of R18 (``signoff run --only
slack,clocks,electrical``) passed every item in every mode and corner;
the only failures were the four pending rows under which nothing failed
any more, which were then removed:

.. code-block:: text

   PASS  electrical   28 of 28 items passed
   FAIL  slack        57 of 59 items passed
         fail pending/removal/powerdown/*: nothing fails under the pending row ...: remove the row
         fail pending/hold/powerdown/*: nothing fails under the pending row ...: remove the row
   FAIL  clocks       24 of 26 items passed
         fail pending/port_skew/func/*: nothing fails under the pending row ...: remove the row
         fail pending/port_skew/powerdown/*: nothing fails under the pending row ...: remove the row
   figures: period_ns=6.17 setup_slack_ns=0.070432 hold_slack_ns=0.12298
            port_skew_ns=0.1015 clock_skew_ns=0.2368

Sign-off's setup slack equals the flow's routed report (+0.070 ns); its
fast hold, +0.123 ns, is the flow's +0.118 ns read on the corrected fast
capacitance. The port skew of core_clk is 0.101 ns, against the limit of
0.5 ns and the aim of 0.35 ns.

R19 (commit 9d89d8d) adds the estimates of the correlation run
(``runs/correlation.rst``: the kit's rules and cut resistances in every
stage, a clock model before the tree), with the PD_AON registers kept at
0 in that model now that the tree balances them. Its routed report:

=====================================  ==============  ==============  ==============
Figure                                 func            powerdown       shift
=====================================  ==============  ==============  ==============
Setup, slow / fast (ns)                +0.171 / 2.271  +0.745 / 2.664  +3.080 / 4.866
Hold, slow / fast (ns)                 +0.278 / 0.110  +0.373 / 0.117  +0.278 / 0.110
Recovery, slow (ns)                    +0.240          +1.760          none
Removal, slow / fast (ns)              +0.550 / 0.190  +0.540 / 0.190  none
core_clk registers' mean (ns)          3.039           3.008           3.039
=====================================  ==============  ==============  ==============

Setup in func mode gained 0.1 ns over R18, but the PD_SW reset's recovery
fell to +0.24 ns (removal +0.98 ns). Its worst path runs from the
inverse quantizer's release register through the kept tree buffers and
some 25 repair buffers, most of them ``sg13g2_buf_1`` and ``sg13g2_buf_2``
that placement's slew repair strung on the tree's upper nets, which span
up to a millimetre:

.. code-block:: text

   3.57 ^ u_core.g_release[3].u_release.released$_DFF_PN0_/Q
   3.98 ^ sw_rst_5_sw_root/X (sg13g2_buf_16)
   4.94 ^ fanout52885/X (sg13g2_buf_1)
   ...
   6.73 ^ sw_rst_5_sw_1_4/X (sg13g2_buf_4)
   8.61 ^ u_core.u_iq.dq_info[21]$_DFFE_PN0P_/RESET_B
   0.24   slack (MET)

The ECO trimmed the always-on branch once more (lead 0.239 to 0.028 ns)
and added 10 cells and resized 81. R19 is the layout that the closing
whole run S5 rebuilds from a clean checkout.

3 Before and after
==================

The table compares the open items of whole run S4 with R18 (sign-off's
timing groups where they ran, else the flow's report) and R19 (the flow's
report).

========================================  ==================  ==================  ==================
Item                                      S4 on R16           R18                 R19 (flow)
========================================  ==================  ==================  ==================
Port skew of core_clk, func               0.633 ns            0.101 ns            0.119 ns (S5)
Port registers' means, func - powerdown   about 0.6 ns        4 ps (flow)         31 ps
Removal in powerdown, slow                -0.191 ns           met                 +0.540 ns
Hold in powerdown, slow                   -0.163 ns           met                 +0.373 ns
PD_SW reset recovery, slow                met                 +1.42 ns (flow)     +0.24 ns
Setup in func, slow                       +0.094 ns           +0.070 ns           +0.171 ns
Hold at fast                              +0.118 ns           +0.123 ns           +0.110 ns
========================================  ==================  ==================  ==================

S5: whole run on a clean checkout
=================================

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
08128ce rebuilt R19 to the last digit of its routed report, wrote the
views, proved the final netlist equal to the RTL, ran the own checks and
then the whole sign-off, which took 105 minutes with the machine nearly to
itself:

.. code-block:: text

   PASS  slack        57 of 57 items passed
   PASS  clocks       24 of 24 items passed
   PASS  rtl          7 of 7 items passed
   figures: setup_slack_ns=0.17107 hold_slack_ns=0.10909 power_mw=154.43
   SIGNOFF PASS medano_xcd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its port skew is 0.119 ns, setup +0.171 ns (func, slow) and hold
+0.109 ns (fast, every mode); the flow's routed report had +0.171 and
+0.110 ns. ``runs/release_1_0.rst`` gives the rest.

4 Registers under [[retimed]]
=============================

The rtl check found 97 registers of the header parser and the intra
predictor (and 33 unmatched in the macroblock parser) that do not pair
with the RTL. Synthesis keeps every register by name; no step joins,
re-encodes or retimes them. The pairs differ because synthesis names an
unpacked array's bits by element, while the check's reading of the RTL
numbers them over the whole array with element 0 on top, so that rows 0
and 2 of the three-entry arrays (``ch_idr``, ``ch_frame_num``,
``ch_anchors``, ``pred``) pair crosswise, and because synthesis drops the
write past the end of ``dq_hold`` in ``xcd_intra_pred.sv`` (line 216, with
``dq_phase`` at 3), which the check's reader wraps into rows 1 to 3. With
synthesis reading arrays bit by bit and undefined values as that reader
does, a trial netlist (151,263 cells, +270) passed the rtl check with no
register listed (branch h_retimed, 2176 s), but the first equivalence
step then ended undecided on its time budget at three threads, and the
option makes the netlist write where RTL simulation drops the write. The
listing therefore stays, its reason now naming the cause. The write past
the end of ``dq_hold`` is a weakness of the RTL: it is harmless only if
no write comes while ``dq_phase`` is 3, which has not been proved.

5 Not checked here
==================

The PD_SW
reset's recovery of R19 is below the 1 ns aim: the kept buffers did not
stop placement's slew repair from stringing small buffers on the trees'
upper nets, and routing those nets on Metal4 and Metal5 or keeping them
from repair are the next steps, not tried.
