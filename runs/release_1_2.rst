===========
Release 1.2
===========

Release 1.2 of ``medano_xcd`` replaces releases 1.0 and 1.1 with one
design and one layout. Its RTL is release 1.0's with the block budget of
ECO 1 written into ``rtl/`` (commit 6109829) and the repairs of twelve
defects found at the block's ports, ten in the RTL and two in the
constraints. The layout is M2, built by the flow of commit bdf169f from a
new synthesis, and whole run S6 signs it off. The ECO scripts, patch and
configuration stay in ``eco/`` as the record of release 1.1 and run at
commit 4d50c2d. They are no longer built by make or CI.

1 Repairs
=========

Each repair has a test in the project's own testbench that failed on the
RTL before the repair and passes after it. The top-level runs are called
by ``tests/units/stream_cases/run`` and ``tests/units/control_cases/run``
(``make units``), and each compares the whole output with the model.

====  ==========================================  ==========================================  ================================
Item  Cause                                       Repair                                      Test, failing before
====  ==========================================  ==========================================  ================================
1     DC differential of size 11 formed with      term formed in 13 bits, the DC limit in     ``dc_size11``: output stalled at
      ``11'd1 << dc_size``, 0 in 11 bits          12 (xcd_mb_parser, 793e3c8)                 word 0 of 137
2     new picture order base found only from      GOP header passed as ``gop_start`` and      ``gop_order``: word 147 differs
      the temporal reference of anchors           opens a new base (7936072)
3     edge AC part kept to 16 bits before the     sum with the DC taken to 16 bits before     residual ``wrap_luma``: pixel
      DC term is added                            the rounding (xcd_intra_pred, 5611910)      255 where the decoder gives 85
4     continuing slice restarting at a coded      rejected as a stream error in the parser    ``slice_restart_a``/``_b``: word
      column passed to the pipeline               (29269e9)                                   138 and word 81 differ
5     ENABLE gated the bit reader inside a        copy of the configuration taken when a      ``enable_in_flight``: stalled;
      picture, QP_OFFSET read live                picture is accepted (``pic_cfg``),          ``qp_in_flight``: word 129
                                                  reader stops only between pictures
                                                  (6bb3da7)
6     ``started`` cleared by a low CHAN_ENABLE    the picture order base keeps growing        ``order_chan_enable``,
      bit or ENABLE 0                             (a1b9764)                                   ``order_enable``: word 102
7     new size loaded with no pending IDR         sequence end code or new size sets          ``sequence_change``: word 70,
                                                  pending IDR and clears the anchors          non-IDR slice without SPS
                                                  (7936072)
8     intra edge writes to the above-row store    a write waits until the remapper has        ``skip_run_p``, ``skip_run_b``:
      not ordered after the remapper's reads      fetched past it (``am_intra_fetched``,      words 487 and 524 differ
                                                  d445de9)
9     status snapshot up to 11 cycles behind;     idle waits for the snapshot; the Off        ``report_drain``,
      no report copy with the port closed         report carries PD_SW's last status with     ``report_error``,
                                                  BUSY 0 (b30fc03)                            ``report_timeout``
10    report hold registers cleared by the core   hold registers without reset, changed       aon unit: hold registers
      reset while the fabric side takes them      only in a send (9a805c4)                    changed before the acknowledge
11    powerdown case on the inverted ``iso_en``   cases on the clamp gates' enable pins and   routed report and CI gate: 206
      register opened the clamps                  the PD_SW clock gate (28451da)              of 206 clamp outputs constant
12    core reset assertion reaches the table      not repaired: listed                        timed through the clear arcs on
      SRAMs only through clear arcs, untimed                                                  M0, -5.2 and -10.1 ns
====  ==========================================  ==========================================  ================================

The model follows the same rules for items 2, 4, 6 and 7 (commits b395369
and 7b0429a), and it now rebuilds intra edges with the DC term inside the
inverse transform (d021ac5), which changes the outputs without the block
budget of ``escapes`` and ``large_levels`` and lets the decoder check
pass on the edge and beyond luma cases with the budget.

Item 11's check is new: the routed report counts the clamp outputs that
powerdown mode's cases hold constant, and ``scripts/check_route.py``
fails a missing line or an open clamp (self-test ``route_bad``). Item 12
is listed in ``signoff/pending`` (``timing_core_reset_table_srams``), and
the interface specification (section 8.1) and the integration notes now
say that the tables must be loaded again after a core reset taken while
``core_clk`` runs. Timed with ``sta_preset_clear_arcs_enabled`` on layout
M0, the worst path from ``core_rst_n`` runs through the reset
synchronizer, the sequencer's ``iso_en`` register, its inverter and a
clamp into ``A_MEN`` of ``u_tbl_ctx_init_i`` (slack -5.18 ns), and the
worst of all through the PD_SW reset, a release register and the
parser's counter into ``A_ADDR`` of ``u_tbl_vlc_coef0`` (-10.08 ns).

2 Layouts
=========

The three layouts of the table were built by ``make final`` from an empty
build folder (M0) or from the stage that changed. Figures are the flow's
routed report (``flow/report_final.tcl``), slow corner for setup and
recovery, fast corner for hold.

======  ==========================  =========  ========  ==========  ===========  =======  ====================
Layout  Source                      Func WNS   Hold      PD_SW       Powerdown,   Router   Note
                                    (ns)       (ns)      recovery    shift WNS    DRC
======  ==========================  =========  ========  ==========  ===========  =======  ====================
R19     release 1.0, 9d89d8d        +0.171     +0.110    +0.24       +0.745,      0        clamps open in
                                                                     +3.080                powerdown timing
M0      block budget in the RTL,    +0.109     +0.117    +0.11       +0.239,      n/a      clamps open in
        6109829                                                      +2.860                powerdown timing
M1      M0 with the powerdown       +0.077     +0.109    +0.08       +0.183,      3        VDD_SW to VDD
        cases on the clamps                                          +2.752                shorts on Metal1
M2      every repair, bdf169f       +0.233     +0.125    +1.39       +0.707,      0        206 of 206 clamps
                                                                     +3.121                constant
======  ==========================  =========  ========  ==========  ===========  =======  ====================

M1 ended with three Metal1 violations between VDD_SW and VDD. Two
inverters that the routed repair had added (``rebuffer67800`` and
``rebuffer67801``) were moved out of the always-on region as PD_SW cells
and legalized just outside it, and their rails met VDD shapes at (1595,
1164) and (2090, 1217) um. M2, on the repaired RTL, placed differently
and ended with no router violation, so the cause is not mended in the
flow, and a later layout can meet it again.

M2 places at an L utilization of 66.1%, over the floorplan check's 63%
(listed as ``floorplan_utilization_l``), since the block budget came after
RTL freeze and the die box stays at the lock's goal. Synthesis gives
165,355 cells, 53,259 of them in the requantizer. The workload takes 217
cycles a macroblock (bench run ``workload``).

3 Whole sign-off
================

Whole run S6 is ``make signoff SIGNOFF_FLAGS='--record -j 8'`` at commit
46ae4bf, in the checkout whose build folder held M2. Make rebuilt the
views, the equivalence check (two steps, both proved) and the own checks,
then ran the command. It took 86 minutes with 40 GB of swap added to the
machine. The own checks, each a line of its log:

.. code-block:: text

   PASS check-floorplan        (L utilization 66.1 % listed)
   PASS check-route            (206 of 206 clamp outputs constant in powerdown)
   PASS check-clamps
   PASS check-xreset
   PASS check-scan
   PASS check-power-cycle
   PASS check-selftests
   PASS check-view-lef
   PASS check-view-liberty
   PASS check-view-timing
   PASS check-view-netlist
   PASS check-view-sdc
   PASS check-view-upf

The command's verdict and its main lines:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 70 s
   PASS  equiv        6 of 6 items passed, 254 s
   PASS  coverage     3 of 3 items passed, 286 s
   PASS  electrical   28 of 28 items passed, 889 s
   PASS  slack        57 of 57 items passed, 892 s
   PASS  gatesim      24 of 24 items passed, 978 s
   PASS  power        4 of 4 items passed, 1295 s
   PASS  clocks       24 of 24 items passed, 1477 s
   PASS  drc          3 of 3 items passed, 1583 s
         note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
         note: density was not checked
   PASS  lvs          14 of 14 items passed, 1610 s
   PASS  ir           3 of 3 items passed, 1646 s
   PASS  routing      6 of 6 items passed, 1981 s
   PASS  mutants      2 of 2 items passed, 2018 s
   PASS  rtl          7 of 7 items passed, 3055 s
         note: not a full proof: 183 of 81108 compare points rest on 20000 random cycles
   SIGNOFF PASS medano_xcd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures by mode and corner (ns), from the run's report:

=========  ================  ================  ================
Mode       Slow setup, hold  Typ setup, hold   Fast setup, hold
=========  ================  ================  ================
func       +0.233, +0.282    +1.609, +0.212    +2.272, +0.114
powerdown  +0.707, +0.395    +2.301, +0.234    +2.739, +0.114
shift      +3.121, +0.282    +4.265, +0.212    +4.908, +0.114
=========  ================  ================  ================

Against release 1.0's S5, setup in func mode gains 62 ps and hold 5 ps,
the port skew of core_clk grows from 0.119 to 0.130 ns (11 ps), power
rises from 154.4 to 162.1 mW with the block budget's cells, and the PD_SW
reset recovery of the flow's report goes from +0.24 to +1.39 ns. No margin
ends more than 20 ps worse than release 1.0's. Powerdown setup falls from
+0.745 to +0.707 ns because the mode is now timed with the clamps closed,
so its paths are others than before. Mutants catch 26 of 30 and 15 of 20
(86.7% and 75%), coverage is 97.9% of lines and 95.6% of branches, and the
workload takes 217 cycles a macroblock.

4 Release bars
==============

``signoff run signoff/medano_xcd.toml --release -j 8 --out
build/signoff_release`` ran once, as run B1 at commit 69e9a56 on layout M2
and the same inputs as S6, in 55 minutes. Its last lines:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1629 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 2034 s
   PASS  routing      6 of 6 items passed, 2088 s
   PASS  rtl          7 of 7 items passed, 3156 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS medano_xcd: 30 passed; not applicable: frozen, rebuilt, levels, faults

5 Not run
=========

A whole ``make signoff`` on a fresh clone was not run for this release.
``.ci/run`` on a fresh clone of commit d5f2371 with an empty HOME (run
F3) passed in 41 minutes, and its flow rebuilt M2's final DEF byte for
byte, with the same routed report.
The correlation of the stage estimates with the routed timing was
measured on M2 after the release, by run K1 (``make correlation`` at commit
2127d9e, ``runs/correlation.rst``, section 5). The antenna check with the
kit's stricter deck was not run. The model's decoder check was run by
``make model-check`` and ``make model-check-rule`` on the cases, not on the
RTL's output streams.
