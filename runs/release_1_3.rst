===========
Release 1.3
===========

Release 1.3 of ``medano_xcd`` replaces release 1.2. Its RTL is release
1.2's with one change in the macroblock parser: a skipped macroblock in an
I picture is now a stream error (commit 8293b71). The layout is M3, built
by the flow from a new synthesis on the same floorplan, and whole run S7
signs it off. The release adds four top-level runs, two residual unit runs
and a check that every committed case is what its generator writes.

1 Repair
========

Run ``slice_gap`` sent an I picture whose row 1 continued in a second slice
three columns past the last coded macroblock. The front-end specification
accepted such a gap and left the content of its macroblocks undefined. The
RTL and the model agreed word for word, but the packer coded the gap
macroblocks as skipped B macroblocks (B_L0 with mb_type 0) inside an I
slice, which no H.264 I slice can carry. A standard decoder reported:

.. code-block:: text

   left block unavailable for requested intra4x4 mode -1
   error while decoding MB 0 2

An address increment above 1 inside a slice of an I picture took the same
path. MPEG-2 has no skipped macroblocks in I pictures, so both are now
stream errors in the parser and the model: the picture is withdrawn and
completed with filler, ``ERROR_COUNT`` counts one error and the channel
waits for an IDR picture. A gap in a P or B picture stays accepted, and its
macroblocks are coded as skipped ones. The front-end specification states
the rule in its slices paragraph and errors table.

Each check below failed on the RTL and model of commit a9d6d72, before the
rule, and passes on 8293b71.

=============================  ===============================================
Check                          Failure before the rule
=============================  ===============================================
``slice_gap`` (top level)      ``output word 217: got 2f00000001, expected
                               4f00000001`` (the withdrawn picture came out)
``skip_in_i`` (top level)      ``output word 85: got 0f00000001, expected
                               4f00000001``
Front-end unit runs            4 of 70 failed, at macroblock records 40
                               (``slice_gap``) and 13 (``skip_in_i``)
Model self-check               ``slice_gap: stream errors [], [(1, 2, 1)]
                               expected``
Decoder check                  the messages above, 8.6 and 9.2 dB
=============================  ===============================================

``slice_gap`` now also carries a P and a B picture whose rows continue past
gaps of one and two columns. They are accepted and compared word by word,
which is stricter than the specification, and the decoder check leaves
their gap macroblocks out of its PSNR, since FFmpeg's MPEG-2 decoder
conceals them. A parser that rejects every gap made the P picture's part
fail. The B picture's part was not seen to fail alone.

2 Tests added without an RTL change
===================================

``qp_next_picture`` sends an update of ``QP_OFFSET`` to -5 while the IDR
picture of ``in_flight`` is coded and keeps it, and the P picture must come
out with the new offset. With the core's picture copy of the offset held
from the first picture it failed at output word 448, while
``qp_in_flight`` passed. The case generator can now set configuration
fields between access units (``CFG_UPDATES``).

The residual unit runs ``wrap_cb`` and ``wrap_cr_held`` carry a chroma
block whose edge AC part alone leaves 16 bits (-34,204 at pixel (3, 3),
DC term 30,080), the chroma variant of release 1.2's ``wrap_luma``. With
the intra predictor's repair of release 1.2 reverted both failed (level
256 of macroblock 1 is -127, expected -79). The runs now check both
above-row words of every macroblock of row 0.

``tests/model/cases_check.py`` (``make model-check``, label
``model_cases_current``, self-test ``cases_bad``) reruns the case
generator and the two search scripts and compares every committed case
file. It found ``in_flight``'s output without the block budget left from
before the model's intra edge change of release 1.2. The bench reads the
output with the block budget, which was current, so no run had used the
stale file. The file was regenerated.

3 Layout M3
===========

M3 was built by ``make final`` from an empty build folder at commit 8293b71
in 17 minutes at 8 threads. Figures are the flow's routed report
(``flow/report_final.tcl``), slow corner for setup and recovery, fast
corner for hold.

======  ===============  =========  ========  ==========  ===========  ======  ======
Layout  Source           Func WNS   Hold      PD_SW       Powerdown,   GR      Router
                         (ns)       (ns)      recovery    shift WNS    over-   DRC
                                                          (ns)         flow
======  ===============  =========  ========  ==========  ===========  ======  ======
M2      bdf169f          +0.233     +0.125    +1.39       +0.707,      0       0
                                                          +3.121
M3      8293b71          +0.150     +0.109    +0.63       +0.244,      0       0
                                                          +3.186
======  ===============  =========  ========  ==========  ===========  ======  ======

Synthesis gives 165,394 cells (M2: 165,355), and the L's placed
utilization is 65.9% (66.1%), still over the floorplan check's 63% and
listed. The change to the parser is a few gates, yet the placement and the
trees came out differently. The core_clk registers' mean arrival at the
slow corner rose from 2.649 to 3.033 ns and their skew from 0.233 to
0.332 ns, and the port registers lie up to 0.242 ns from that mean (0.130
on M2), inside the 0.5 ns of the port skew target.

The PD_SW reset recovery, +0.63 ns, is inside its check but short of the
aim of 1 ns in hand. The worst path runs from the release register of
unit 10 (``g_release[10]``) through its reset tree's root buffer
``sw_rst_1_sw_root`` at (2105, 1433) um to the level-1 buffer
``sw_rst_1_sw_1_1`` at (2844, 261) um, about 1.9 mm away, on a net that
the flow's slew repair has split into a chain of 20 small buffers
(``load_slew*``), 3.3 ns in all. The tree's buffers are kept as built, but
its nets stay open to repair, and the unit's registers are spread over
more than 1.2 mm of height. The flow was not changed for this release.

4 Whole sign-off
================

Whole run S7 is ``make signoff SIGNOFF_FLAGS='--record -j 8'`` at commit
47669b7, whose RTL, constraints and flow are those of 8293b71, in a
second working checkout whose build folder held M3. Make built the views,
the equivalence check (two steps, both proved) and the own checks, then
ran the command, 84 minutes in all. The own checks:

.. code-block:: text

   PASS check-floorplan        (L utilization 65.9 % listed)
   PASS check-route            (206 of 206 clamp outputs constant in powerdown)
   PASS check-clamps
   PASS check-xreset
   PASS check-scan
   PASS check-power-cycle
   PASS check-selftests        (cases_bad among them)
   PASS check-view-lef
   PASS check-view-liberty
   PASS check-view-timing
   PASS check-view-netlist
   PASS check-view-sdc
   PASS check-view-upf

The command's verdict and its main lines:

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  bench        16 of 16 items passed, 72 s
   PASS  equiv        6 of 6 items passed, 254 s
   PASS  coverage     3 of 3 items passed, 346 s
   PASS  slack        57 of 57 items passed, 781 s
   PASS  power        4 of 4 items passed, 847 s
   PASS  clocks       24 of 24 items passed, 1350 s
   PASS  lvs          14 of 14 items passed, 1530 s
   PASS  drc          3 of 3 items passed, 1537 s
         note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   PASS  ir           3 of 3 items passed, 1615 s
   PASS  routing      6 of 6 items passed, 1846 s
   PASS  mutants      2 of 2 items passed, 2033 s
   PASS  rtl          7 of 7 items passed, 2877 s
         note: not a full proof: 184 of 81111 compare points rest on 20000 random cycles
   SIGNOFF PASS medano_xcd: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check found no lock beside the second checkout. The limits file
there was the same as the lock's, and run B2 compared it in the
project's checkout. The figures by mode and corner (ns), from the run's
report:

=========  ================  ================  ================
Mode       Slow setup, hold  Typ setup, hold   Fast setup, hold
=========  ================  ================  ================
func       +0.150, +0.336    +1.724, +0.211    +2.397, +0.115
powerdown  +0.244, +0.354    +2.293, +0.211    +2.758, +0.115
shift      +3.186, +0.336    +4.279, +0.211    +4.919, +0.115
=========  ================  ================  ================

Against release 1.2's S6, setup in func mode loses 83 ps and powerdown
setup 463 ps, hold gains 1 ps, the port skew of core_clk grows from 0.130
to 0.242 ns, power falls from 162.1 to 159.6 mW, and the static drop of
VDD falls from 0.17% to 0.07%, its worst node now at a clamp rather
than at the clock buffers beside the clock port. The worst powerdown path
runs inside the table port (``sel[5]`` to ``win_rdata[10]``). Every figure still meets its target. Mutants catch 26 of
30 and 15 of 20 (86.7% and 75%) with the same survivors, coverage is 97.9%
of lines and 95.6% of branches, and the workload takes 217 cycles a
macroblock.

5 Release bars
==============

``signoff run signoff/medano_xcd.toml --release -j 8 --out
build/signoff_release`` ran once, as run B2 at commit 82d923e, in the
project's checkout with the build folder of S7 (layout M3 and its views)
and the testbench of the release, in 46 minutes. Its lines:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 70 s
   PASS  coverage     3 of 3 items passed, 249 s
   PASS  drc          3 of 3 items passed, 1481 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  routing      6 of 6 items passed, 1739 s
   PASS  mutants      2 of 2 items passed, 1956 s
   PASS  rtl          7 of 7 items passed, 2752 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS medano_xcd: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lock matched, and the record compared 18 figures with those that S7
wrote. Release 1.3 is the commit that adds this verdict here.

6 Whole run on a fresh clone
============================

Run S8 is ``make signoff SIGNOFF_FLAGS='--release -j 8'`` on a fresh
clone of commit 71ff502 beside the project's checkout, with an empty
build folder and an empty HOME. 71ff502 differs from 8293b71 in records,
documents, the own check of the case files and the correlation scripts,
none of which the flow reads. Make built synthesis, the layout, the views,
the equivalence check and the own checks, then ran the command with the
release bars, 107 minutes in all. The final DEF is byte for byte that of
M3, and the flow's routed report gives M3's figures (func +0.150 ns,
hold +0.109 ns at the fast corner). All 13 own checks passed, and the
command's last lines were:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 72 s
   PASS  equiv        6 of 6 items passed, 367 s
   PASS  slack        57 of 57 items passed, 895 s
   PASS  clocks       24 of 24 items passed, 1442 s
   PASS  lvs          14 of 14 items passed, 1654 s
   PASS  drc          3 of 3 items passed, 1668 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  ir           3 of 3 items passed, 1937 s
   PASS  mutants      2 of 2 items passed, 2137 s
   PASS  rtl          7 of 7 items passed, 3138 s
         note: not a full proof: 184 of 81111 compare points rest on 20000 random cycles
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS medano_xcd: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lock was compared in this clone, and the record's 18 figures lie
within 2% of those that S7 wrote (setup +0.150 ns, hold +0.115 ns, 159.56
mW, 217 cycles a macroblock). Coverage (97.9% of lines, 95.6% of
branches), mutants (26 of 30 and 15 of 20, the same survivors), port skew
(0.242 ns) and static drop (VDD 0.068%, VDD_SW 0.438%, VSS 0.387%) are
S7's.

7 Not run
=========

The correlation of the stage estimates on M3 (runs K2 and K3,
``runs/correlation.rst``, section 6) was traced to one SRAM clock net but
not mended in the flow. The PD_SW reset recovery aim was not restored by
a flow change. The antenna check
with the kit's stricter deck was not run. The model's decoder check was
run by ``make model-check`` and ``make model-check-rule`` on the cases,
not on the RTL's output streams.
