===============================================
Routed closure against the sign-off command
===============================================

This session's runs took the frozen RTL (commit 50b5942) from a clean
build through routing and GDS on the 3600 by 2400 um box, read the routed
layouts with the sign-off command, and changed the flow where the flow's
own view of the layout and sign-off's disagreed. Every run used 8 threads.
Slack is at the slow corner in func mode unless a corner is named.

R12: per-SRAM taps and a repair on the global route
===================================================

The flow of commit eaf9108. Each SRAM's clock tap now aims 0.8 ns ahead of
the registers it talks to (those that drive its inputs and capture its read
data), instead of the mean of all registers: the table SRAMs' registers
arrived at 2.68 to 2.92 ns and the switched SRAMs' at 3.35 ns on the tree's
estimates. After the tree the SRAMs led their own registers by 0.64 to
0.97 ns. Limits, hold and setup were repaired on the global route, with new
cells joining their driver's domain. Placement gave 62.2% of the L (2.861
mm2 of cells), global routing no overflow and the router no violation, in
8 minutes from the tree to GDS.

``signoff run --only slack,electrical,clocks,parasitics`` on this layout
read:

.. code-block:: text

   FAIL  electrical   21 of 28 items passed
     slew/func/slow: 1 pin, u_tbl_vlc_coef0 A_MEN 0.6054 ns (at most 0.5952)
     capacitance/func/slow: 1 pin, u_regfile.timeout_hold[8] Q 304.5 fF (at most 300)
     port_buffers: 64 ports meet logic with no buffer or pad between
   PASS  parasitics   3 of 3 items passed
   FAIL  slack        59 of 63 items passed
     setup/func/slow: -1.5572 ns, core_rst_n to u_core_rst_sync.stage1
     setup/shift/typ: -7.237 ns, same path
   FAIL  clocks       22 of 24 items passed
     port_skew/func/slow/core_clk: 0.95251 ns (at most 0.5), 8 of 240 port registers over

Hold passed in every mode and corner (+0.358 ns slow, +0.118 ns fast in
func). The core_rst_n misses came from a constraint that named a pin the
netlist does not have (``stage1/D`` for ``stage1$_DFF_PN1_/D``), so the
crossing bound counted the port's budget. Below it, a long table read path
into the header parser missed by 0.389 ns.

The flow had passed that path. Sign-off's SPEF, read into the
place-and-route tool's timer, gave -0.389 ns on it and +0.358 ns of hold,
the same as sign-off; the tool's global-route estimate gave +0.108 ns, and
its own extraction with the kit's rules -0.229 ns. The flow's routed report
(OpenROAD, the platform's rules, extraction annotated directly) showed hold
misses of -0.655 ns that sign-off does not have.

Changes for the next run: estimates from the kit's extraction rules in
every stage after the floorplan, a repair on extracted wires after detailed
routing with 0.1 ns of setup in hand, a buffer at every switching port after
the repairs, the constraint's pin named by pattern, and the routed report
extracting with the kit's rules and reading its SPEF back.

R13: estimates from the kit's rules and the routed repair
=========================================================

The flow of commit 52e8acd. The routed repair took setup from -0.436 ns to
+0.141 ns in its own extraction, with hold at +0.101 ns and one pin at its
limit, in two rounds; 80 ports got a buffer after the global-route repair and
8 more after the routed repair. The routed report, with the SPEF read back,
reads:

.. code-block:: text

   func mode, routed, propagated clocks, extracted with the kit's rules
     slow  WNS   -0.079 ns  hold    0.322 ns
     fast  WNS    2.175 ns  hold    0.121 ns

This layout is the one of the first whole sign-off run of this session
(below).

R14: a delay cell in front of the always-on branch (reverted)
=============================================================

To bring the always-on registers on port paths to the mean arrival, a
delay cell of the kind that holds back the PD_SW registers was put between
the core_clk port and every always-on sink. The port registers came within
0.2 ns of the mean, but the PD_SW reset, launched from the sequencer's
always-on flop, now arrived 0.6 ns later, and its recovery check across the
die missed by 0.430 ns (TNS -169.6 ns) in the routed report, although the
routed repair's own extraction read +0.160 ns. The change was taken back.

R15: early port registers held back one leaf at a time
======================================================

After the tree, each register on a port path of core_clk that arrives more
than 0.3 ns ahead of the mean gets a delay cell in front of it, one for each
leaf net, chosen by how early the group is: 10 registers on 7 leaves, 0.46
to 0.52 ns early on the tree's estimates, took a ``sg13g2_dlygate4sd2_1``.
The routed repair went from -0.048 ns to +0.124 ns in one round.

S2: the whole sign-off run on R13, stopped by memory
=====================================================

``signoff run signoff/medano_xcd.toml`` on a saved copy of R13's netlist,
DEF and GDS (``-D layout=``), at ``patience = 4``, while the next layouts
were being built beside it. After 50 minutes the machine ran out of memory
and the kernel stopped the run's own process (15.5 GB), so ``rtl``,
``routing``, ``ir``, ``drc``, ``lvs``, ``levels``, ``goals``, ``faults`` and
``record`` have no verdict from it. What it judged:

.. code-block:: text

   PASS  lock design size bench coverage placement equiv antenna mutants
         gatesim grid parasitics electrical corners power macros
         exceptions constrained
   FAIL  structure  unread_input: 8 unread inputs not listed under [[allow]]
   FAIL  crossings  unlisted/func: 246 crossings with no [[crossing]] entry
   FAIL  slack      recovery/func/slow: -0.24814 ns, u_power_seq.sw_rst_n to
                    u_remap.u_vectors.cur_y[1] RESET_B; 136 of 3305 endpoints miss
                    setup/func/slow: -0.080812 ns, from the same flop; 17 endpoints
   FAIL  clocks     port_skew/func/slow/core_clk: 0.84647 ns (at most 0.5)
   FAIL  sdc        limits/func: set_max_delay: 8.4 (at most 6)
         note: IHP_rcx_patterns.rules is nominal only: max and min RC are its
               capacitance times 1.12 and 0.88

Every port now has its buffer (electrical passes), and hold passes in every
mode. What followed from it:

* The unread AHB inputs (HBURST, HPROT, HTRANS[0]), which the interface
  specification ignores, are listed under ``[[allow]]``, and the crossings
  under ``[[crossing]]`` as synchroniser and qualified. A run of
  ``--only crossings,structure`` on the same layout then passed both.
* The crossing bound of core_rst_n into the fabric side's synchronizer,
  widened to 8.4 ns by the port's budget, breaks the specification's 6 ns.
  The RTL changed (commit 3d75ac6): the fabric side samples the core side's
  synchronized reset, a core_clk register, and the exceptions went.
* The routed report now takes the capacitance factors that sign-off names.
* Open: the PD_SW reset, released by one always-on flop while the PD_SW
  clock runs, crosses the die in about 6 ns, and its recovery check misses.
* The whole run must have the machine to itself.

R16: the layout that CI builds
==============================

CI on a clean checkout of commit 1d9a29f (RTL of commit 3d75ac6, in which
the fabric side samples the core side's synchronized reset) built the flow
from synthesis to GDS: 150,972 cells after synthesis, 62.1% of the L after
placement (PD_AON 60.9%, PD_SW 62.1%), no global-route overflow, no router
violation, the routed repair from -0.251 ns to +0.079 ns in its own
extraction. The floorplan check and the early sign-off passed; the
equivalence check as first written (one proof from the RTL) had not ended
after 16 minutes and was stopped; the two-step proof of commit 01597a1 ran
in the same build in about three minutes and passed, and so did the
routed-layout gate:

.. code-block:: text

   func mode, routed, propagated clocks, extracted with the kit's rules
     slow  WNS    0.094 ns  TNS     0.000 ns  hold    0.359 ns
     fast  WNS    2.120 ns  TNS     0.000 ns  hold    0.090 ns

The project's own checks (``make own-checks``) then ran on its final
netlist and DEF: floorplan, routed-layout gate, clamps, four-state reset,
scan shift through all 20 chains (24,647 flops, longest 1,499), the power
cycle with the ``i_picture`` case and every self-test, all passing. The
placed report, on the kit's extraction rules since R13, reads -0.909 ns
with the SRAM clock modelled 0.8 ns early, against -0.019 ns for R12 on
the platform's wire values; the routed layout meets setup in func mode.

S3: whole sign-off run on R16
=============================

``signoff run signoff/medano_xcd.toml`` on a copy of R16's netlist, DEF and
GDS, while the last steps of that CI run and the own checks ran beside it,
in 57 minutes:

.. code-block:: text

   PASS  lock design size bench structure coverage antenna equiv placement
         mutants gatesim crossings grid power parasitics electrical corners
         ir macros exceptions constrained sdc routing lvs drc goals
   FAIL  rtl      registers: 97 of 24993 registers' next states differ from the RTL
                  (u_core.u_headers, u_core.u_requant.u_intra_pred)
   FAIL  slack    setup/shift/slow: -8.43 ns, core_rst_n to
                  u_regfile.u_core_rst_sync.stage1/D
                  removal/powerdown/slow: -0.19073 ns, core_rst_n to
                  u_core_rst_sync.u_sync.stage1 RESET_B; 2 endpoints
                  hold/powerdown/slow: -0.16327 ns, scan_in[17] to
                  u_tbl_qmat_in.rdata[0] SCD; 1 endpoint
   FAIL  clocks   port_skew/func/slow/core_clk: 0.63251 ns (at most 0.5),
                  u_cross_core.cfg[13] at 2.442, mean 3.074; 4 of 239 over
                  port_skew/powerdown/slow/core_clk: 0.57351 ns; 3 of 7 over
   ERROR record   runs/signoff.csv has no row for medano_xcd
   figures: synth_cells=150970 die_area_um2=8.64e6 cell_area_um2=2.969e6
            wire_length_um=9.634e6 power_mw=159.59 bench_mb_cycles=213
   SIGNOFF FAIL medano_xcd (not signed off): 26 passed; failed: rtl, slack,
   clocks, record

The static drop was 0.13% on VDD, 0.44% on VDD_SW and 0.52% on VSS, fed
over the supply taps on TopMetal2. DRC ran without the kit's extra rules,
as a release run does above 10,000 cells; density was not checked. Func
mode met setup, hold, recovery and removal at every corner.

In shift mode the bypassed reset synchronizers put core_rst_n straight
into the fabric side's synchronizer; the tester holds both resets
released while it shifts, and the shift constraints now say so. The
registers that the rtl check could not pair lie in two units that
synthesis re-encodes, and the two-step equivalence check proves the final
netlist equal to the RTL: they are listed under ``[[retimed]]``. The
powerdown misses and the port skew stand in ``signoff/pending``.

S4: whole sign-off run on R16, resets held in shift
===================================================

The same copy of R16, after the shift constraints hold both resets, the
units that synthesis re-encodes are listed under ``[[retimed]]`` and the
powerdown and port-skew misses stand in ``signoff/pending``, run with
``--record``:

.. code-block:: text

   PASS  lock design size bench structure coverage antenna equiv crossings
         mutants gatesim parasitics electrical grid corners power placement
         macros exceptions constrained sdc ir lvs routing drc
   OPEN  slack   removal/powerdown: -0.19073 ns slow, -0.11661 typ, -0.11703 fast
                 hold/powerdown: -0.16327 ns slow, -0.10212 typ, -0.11804 fast
   OPEN  clocks  port_skew/func and port_skew/powerdown, as in S3
   PASS  rtl     7 of 7 items passed, with the two units under [[retimed]]
   PASS  goals
   N/A   record  (this run writes runs/signoff.csv)
   figures: setup_slack_ns=0.093753 hold_slack_ns=-0.19073 power_mw=159.59
   SIGNOFF OPEN medano_xcd (not signed off): 27 passed; open: slack, clocks

Shift mode now meets every check at every corner, and every miss of the
run stands in ``signoff/pending``. The run took 83 minutes; its rtl
check, with the two units listed, ended last. Setup at the slow corner in
func mode, +0.094 ns, equals the flow's routed report of R16.
``runs/signoff.csv`` holds the run's figures, written by the command's
``--record``.
