===========
Release 1.1
===========

Release 1.1 of ``medano_xcd`` is release 1.0 with ECO 1, which keeps
every block that the transcoder writes inside the H.264 decoder's
16-bit range (specification, Requantizer and intra predictor, section
8). Its layout is now run E17 (patch of commit 8ea7a63 with its cost
stage, ECO script and cone search of commit 0c8e6b1), whose whole
sign-off ended SIGNOFF FAIL (``runs/eco1.rst``, section 5). The release
bars ran to the end once, on the earlier layout E14 (sections 1 to 3).
A run of the release bars on E17 did not finish (section 4). Release
1.1 is not signed off.

1 Runs
======

The record rests on the runs in the table, each on layout E14.

=====================================  =========================================  ====================
Run                                    What it did                                Result
=====================================  =========================================  ====================
``signoff run``                        whole sign-off of the ECO configuration,   SIGNOFF FAIL, 26
``signoff/medano_xcd_eco1.toml``       machine to itself (56 min)                 passed; mutants,
``--record`` at commit 6dee89d                                                    rtl, slack, goals
``signoff run``                        the release bars, once (56 min)            SIGNOFF FAIL, see
``signoff/medano_xcd_eco1.toml``                                                  section 2
``--release`` at commit 609cede
``make eco-own-checks`` at             clamps, four-state reset, scan shift and   pass; the routed
commit 6dee89d                         power cycle on E14's final netlist         gate fails on setup
``make eco-check-views`` at            views of 1.1 written from E14 and read     PASS, all six
commit 6dee89d                         back, the UPF included
=====================================  =========================================  ====================

2 Report lines
==============

``signoff run signoff/medano_xcd_eco1.toml --release`` ran once on E14
at commit 609cede, with the four misses of the recorded run listed in
``signoff/pending``. At the release bars a listed item still fails. Its
verdict and the lines of the checks that did not pass:

.. code-block:: text

   FAIL  mutants      fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent) [open: ...]
   FAIL  slack        fail setup/func/slow_1p08V_125C: -1.3534 ns (at least 0),
                      u_core.u_requant.lv_level[1][5]$_DFF_P_/Q to u_core.u_requant.wr_data[21]$_DFF_P_/D;
                      561 of 51408 endpoints miss, by 365.4 ns in all [open: ...]
   ERROR rtl          error run: nothing behind [[retimed]] changed in the random cycles
                      (u_core.u_mb_parser.coef[0], u_core.u_mb_parser.coef[10], u_core.u_mb_parser.coef[11]
                      and 30 more); check the design's clocks and each reset's level [open: ...]
   FAIL  goals        fail nets_rerouted: 40537 (at most 35000) [open: ...]
   PASS  record       18 of 18 items passed
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF FAIL medano_xcd-eco1 (not signed off): 27 passed; failed: mutants, rtl, slack, goals;
                not applicable: rebuilt, levels, faults

The run passed lock, design, size, bench, structure, antenna, equiv,
placement, coverage, crossings, gatesim, grid, parasitics, electrical,
corners, power, frozen, macros, exceptions, clocks, constrained, sdc,
ir, lvs, routing, drc and record (18 of 18 items). The figures by mode at the slow and fast corners
(ns), E14's from its routed report, release 1.0's in brackets from run
S5:

=========  ================  ================  ================
Mode       Setup, slow       Setup, fast       Hold, fast
=========  ================  ================  ================
func       -1.353 (+0.171)   +2.285 (+2.240)   +0.068 (+0.109)
powerdown  +0.745 (+0.745)   +2.664 (+2.681)   +0.117 (+0.109)
shift      +3.080 (+3.080)   +4.866 (+4.866)   +0.068 (+0.109)
=========  ================  ================  ================

Power at the workload is 158.6 mW (154.4 mW) and the workload takes 213
cycles a macroblock, as under release 1.0.

3 Not met or not run
====================

* Setup in func mode at the slow corner misses by 1.353 ns; the causes
  and the runs that tried are in ``runs/eco1_layout.rst``.
* The mutant check on the patched design catches 24 of 30 against 26.
* The rtl check ends in an error whose cause was not found.
* Sign-off counts 40,537 nets rerouted against the estimate of 35,000.
* Hold at the fast corner is 0.042 ns and the PD_SW reset recovery
  0.12 ns worse than release 1.0's; neither was read path by path, and
  port skew was not compared.
* ``make signoff-eco1`` was not run whole on a fresh clone; each of its
  steps ran in this build folder.
* The escapes case and the other decoder checks listed in
  ``signoff/pending`` stay misses of the block budget itself.

4 Release bars on E17
=====================

``signoff run signoff/medano_xcd_eco1.toml --release`` was started on
E17 at commit f6a04ba with the machine to itself. After 23 checks had
passed and two had failed, the kernel's out-of-memory killer stopped it
at about 45 minutes, in a Python process of 20 GB, while the checks
that were left (lvs, drc, routing, rtl and the record) ran. The
recorded whole run on E17 had finished with a peak of about 44 GB of
the machine's 47. The two failures are the listed items, which fail at
the release bars:

.. code-block:: text

   FAIL  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent) [open: ...]
   FAIL  slack        fail setup/func/slow_1p08V_125C: -1.1299 ns (at least 0),
                      u_core.u_requant.right_a5$_DFF_P_/Q to u_core.u_requant.room_b[14]$_DFFE_PN0P_/D;
                      447 of 51686 endpoints miss, by 201.6 ns in all [open: ...]

The run gave no verdict, so the release bars of E17 stand as not run.
A rerun with fewer cores (``-j``), which holds fewer checks in memory at
once, is the next step.

