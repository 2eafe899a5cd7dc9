==========================================
Medano-XCD Netlist Checks
==========================================

1 Design
========

``medano_xcd`` has two supply domains. PD_SW holds every cell under
``u_core`` and runs on VDD_SW. PD_AON holds ``u_aon`` and the top level and
runs on VDD. Every signal that leaves PD_SW passes a clamp cell in PD_AON, a
``sg13g2_and2_1`` where the signal clamps to 0 and a ``sg13g2_or2_1`` where it
clamps to 1. The clamp cells are instances ``u_aon.u_iso_*`` of the clamp
module, with the data on pin A and the enable on pin B.

Four checks run on the gate-level netlist that the flow writes. They cover
what sign-off does not: the clamps, the state after a reset from X, the scan
chains and two power cycles of PD_SW with the domain unknown while it is off.
Each check fails when it cannot run, and each has been seen to fail on a
faulty copy of the netlist (section 7).

2 Inputs and targets
====================

The checks are make targets in ``tools/checks.mk``. They take the newest
result of the flow, as listed below, unless ``CHECK_NETLIST``,
``CHECK_DEF`` or ``SCAN_NETLIST`` is given on the command line. The
power-cycle check takes ``FINAL_NETLIST`` and the DEF of the same name
beside it (``FINAL_DEF``).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Result
     - Used by
   * - Final netlist and DEF
     - Every check. The power-cycle check runs on nothing else.
   * - Placed DEF
     - The clamp, reset and scan checks. Its netlist is written from the
       DEF into ``build/checks/placed/``.
   * - Synthesized netlist
     - The clamp and reset checks, with the domain of each cell taken from
       its name.

The targets are listed below. Each exits non-zero on a failure.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Target
     - Action
   * - ``check-clamps``
     - Clamp check of section 3.
   * - ``check-xreset``
     - Four-state reset check of section 4. ``check-xreset-rtl`` runs it on
       the RTL.
   * - ``check-scan``
     - Scan shift check of section 5.
   * - ``check-power-cycle``
     - Power-cycle check of section 6 on the final netlist.
   * - ``check-selftests``
     - The faulty-input runs of section 7. It passes when every check fails
       on its faulty input for the expected reason.
   * - ``checks-netlist``
     - Shows which netlist and DEF the checks would take.
   * - ``check-views``
     - The read-back of the hand-off views of section 9 (in the top
       ``Makefile``).

3 Clamp check
=============

``scripts/check_clamps.py`` reads the flat netlist and the cell pins from
the kit's LEF. With a DEF it takes the domain of each cell from its supply
connection (VDD or VDD_SW), and where a cell has none, from its region. A
cell outside the PD_AON region is in PD_SW, as the flow connects it. Without
a DEF the domain follows the instance name, and the report says so. Cells
that the flow added keep names outside ``u_core``, so only the DEF gives
their domain correctly.

The check enforces the rules below.

.. list-table::
   :header-rows: 1
   :widths: 6 94

   * - Rule
     - Requirement
   * - C1
     - Every net driven by a PD_SW cell that reaches a PD_AON cell, a table
       SRAM (``u_tbl_*``) or a top-level port does so only through the data
       pin of a clamp. The clamp's data pin is the only PD_AON load allowed
       on such a net.
   * - C2
     - No PD_SW cell loads a clamp output, and a clamp output has no second
       driver.
   * - C3
     - The enable pin of every clamp is driven, through PD_AON buffers and
       inverters only, from one PD_AON net, inverted for the and2 clamps
       against the or2 clamps. An enable from a port or a PD_SW cell fails.
   * - C4
     - Every clamp is an and2 or or2 cell of the kit, matching its branch
       (``g_and`` or ``g_or``), and lies in PD_AON.

The report gives the number of cells in each domain, the clamps by group,
the nets that leave PD_SW and one line for each violation. An unread
statement in the netlist or DEF, an unknown cell, a missing or empty file, a
netlist without PD_SW cells and one without clamps all fail the check.

4 Four-state reset check
========================

The testbench ``tests/gate/xreset/xreset_tb.sv`` starts the netlist from X
with the kit's cell and SRAM models and no timing. Both resets are held for
20 ``core_clk`` cycles and released on an edge of their own clock. Both
clocks then run at their functional periods (6.17 ns and 10 ns) for 400
``core_clk`` cycles with every input idle and ``pwr_req`` low, so PD_SW stays
off with its clamps on.

From the fourth edge after each release, the outputs below are sampled on
every falling edge of their clock and must be neither X nor Z.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Clock
     - Outputs
   * - ``core_clk``
     - ``si_ready``, ``so_valid``, ``so_last``, ``so_data``, ``so_chan``,
       ``so_keep``, ``pwr_ack``, ``scan_out[15:0]`` and the output of every
       clamp in the netlist
   * - ``fabric_clk``
     - ``ahb_readyout``, ``ahb_resp``, ``ahb_irq``

The list of clamps is written from the netlist by ``tests/gate/gate_probes.py``.

5 Scan shift check
==================

The chains are traced in the netlist from each ``scan_in[i]`` through the
SCD pins of the scan flops, across buffers, inverters and the
``u_iso_scan_out`` clamps, to ``scan_out[i]``. The trace gives the number of
flops and the inversions of each chain. A chain that reaches no flop, stops
short of its output, forks or loops fails the check. A netlist in which no
chain is stitched fails with the message that it has no scan chains.

The testbench then runs the netlist in shift mode (``scan_en`` = 1,
``scan_mode`` = 1, both resets released) with both clocks on one 40 ns
waveform. A random pattern of L + 48 bits enters every chain, L being the
length of the longest chain. The bit entered at shift k must appear on
``scan_out[i]`` after shift k + n, where n is the length of chain i. Every
chain must pass at least 48 bits without a mismatch. The chains start from
X, so a chain that is shorter than traced also fails.

6 Power-cycle check
===================

The power-cycle check runs on the final netlist. The domain of each net
driver is taken from the final DEF. The testbench runs two power cycles.
The first powers down an idle PD_SW, the second powers down in mid-picture
with words waiting on both links, so that the power-down ends by the
timeout. After each, PD_SW is powered up from the unknown state and the
case must come out again. ``pwr_req`` changes on a falling edge of
``core_clk``, and edge n of a power-down is the n-th rising edge after the
fall of ``pwr_req``. The steps are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 94

   * - Step
     - Action
   * - 1
     - Both resets from X, then ``CTRL`` = 0x71, ``CONFIG`` = 0x28,
       ``PD_TIMEOUT`` = 0x1000, ``INT_ENABLE`` = 0x4 (``ABORT``) and an
       update. Word 0 of ``tbl_vlc_mb`` is written, so that the table
       port's request registers hold known values.
   * - 2
     - Power-up and, 50 cycles later, power-down of the idle domain.
       ``pwr_ack`` must fall from edge 7 on and before the timeout.
   * - 3
     - When ``pwr_ack`` falls, every net driven by a PD_SW cell is forced to
       X. ``STATUS.ABORT`` and ``INT_STATUS.ABORT`` must read 0 once
       ``STATUS`` shows state Off, and ``ahb_irq`` must be low. The seven
       tables are loaded through the AHB windows from ``tests/cases/tables/``
       (``tbl_<name>.hex`` or ``<name>.hex``, 256 words each) and the first
       and last word of each are read back.
   * - 4
     - ``pwr_req`` rises. The combinational nets of PD_SW are released at
       once, the nets driven by flops, latches, clock gates and SRAMs after 8
       ``core_clk`` edges, by which PD_SW has had clock edges under reset.
       Registers without a reset therefore come up X. The release falls in
       the Clock step, so the check does not depend on the cycle in which
       the PD_SW units leave reset in the Release step.
   * - 5
     - The first word of ``tests/cases/<case>/input.hex`` is offered in the
       first ``core_clk`` cycle after ``pwr_ack`` rises, and ``STATUS`` is
       read with its address phase in the first ``fabric_clk`` cycle after
       it. The read must take one wait state and show ``ABORT`` = 0 and
       ``POWER_STATE`` Clock, Release or On, and On within 50 reads. The
       words are sent with ``so_ready`` held high. The output must equal
       ``expected.hex`` word for word within 400,000 cycles, with
       ``so_data`` compared in the bytes that ``keep`` marks. No word may
       follow in the next 2,000 cycles.
   * - 6
     - ``PD_TIMEOUT`` = 24 and an update. With ``so_ready`` low, the case is
       sent twice, the second copy stopping after half its words until
       ``so_valid`` rises. The remaining words are then offered back to back
       and ``pwr_req`` falls.
   * - 7
     - ``so_valid`` must fall without ``so_ready`` at edge 24 or 25 and
       ``pwr_ack`` at edge 26 or 27, with a word of the second copy still
       held on ``si_*``. PD_SW is forced to X as in step 3 with that word
       still offered. ``STATUS.ABORT`` and ``INT_STATUS.ABORT`` must read 1
       and ``ahb_irq`` must be high, and writing 1 to ``INT_STATUS.ABORT``
       must clear both.
   * - 8
     - Power-up as in steps 4 and 5, the first word of the case replacing
       the held one in the first cycle after ``pwr_ack`` rises, and with
       ``so_ready`` low in a random quarter of the cycles. The output must
       again equal ``expected.hex``.

From the end of step 1, the pins are sampled on every falling edge of
``core_clk`` and must meet the rules below. T is ``PD_TIMEOUT`` as last
loaded, and the clamps count as on while ``pwr_ack`` is low and from edge
max(T, 5) + 1 of a power-down until ``pwr_ack`` falls.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - When
     - Requirement
   * - Always
     - ``si_ready``, ``so_valid``, ``pwr_ack``, ``ahb_readyout``,
       ``ahb_resp`` and ``ahb_irq`` known. While ``so_valid`` is 1,
       ``so_chan``, ``so_last``, ``so_keep`` and the bytes of ``so_data``
       that ``so_keep`` marks known.
   * - Clamps on
     - The clamp outputs, every input of the table SRAMs and every output
       pin known, ``si_ready`` and ``so_valid`` 0.
   * - ``so_valid`` waiting
     - Once ``so_valid`` is 1 without ``so_ready``, it stays 1 with
       ``so_data``, ``so_chan``, ``so_last`` and ``so_keep`` unchanged
       until the transfer. It may fall only at edge max(T, 5) of a
       power-down or one edge later, where the timeout closes the clamps.

The case is ``i_picture`` unless ``CHECK_CASE`` names another. A missing or
empty ``expected.hex`` or a missing table image fails the check, as does a
case whose output starts so late in step 6 that fewer than T + 8 words of
the second copy remain.

7 Self-tests
============

Each check is run on a faulty copy of the netlist made by
``tests/checks/netlist_edit.py``. The self-test passes only when the check
fails with the message given below.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Self-test
     - Fault
     - Expected failure
   * - ``clamps_bad``
     - The ``si_ready`` clamp removed and its output joined to its input
     - A violation that the unchanged netlist does not have
   * - ``xreset_bad``
     - The reset pin of the flop that drives ``pwr_ack`` tied high
     - ``pwr_ack`` unknown after reset
   * - ``scan_cut``
     - SCD of the middle flop of chain 3 tied low
     - Chain 3 stops short of ``scan_out[3]``
   * - ``scan_hold``
     - SCE of the middle flop of chain 5 tied low
     - Mismatches on chain 5 in the shift simulation
   * - ``power_cycle_bad``
     - The ``si_ready`` clamp bypassed as in ``clamps_bad``
     - ``si_ready`` high while the clamps are on in the first power-up
       (or unknown while PD_SW is off)
   * - ``power_cycle_abort``
     - The data input of the sequencer's abort flag tied low
     - ``STATUS.ABORT`` reads 0 after the power-down that timed out, in the
       second cycle
   * - ``route_bad``
     - A router log whose last count is 2 violations, a routed timing
       report with an unlisted hold miss and a listed setup miss
     - The violations and the hold miss fail, the listed setup miss does not
   * - ``drop_port_bad``
     - A netlist without the port to be taken off
     - The port is not in the top module's port list
   * - ``lef_clip_bad``
     - A rectangular outline where the abstract LEF's obstructions are to be
       clipped to the L
     - The outline is not the six points of an L
   * - ``view_lef_bad``
     - Small views of an L (``tests/checks/view_fixture.py``) with
       ``si_valid`` on the horizontal edge, an obstruction in the notch and
       the GDS label of ``so_valid`` taken away
     - ``si_valid`` is not on the vertical edge, and the other two faults
       are reported
   * - ``view_liberty_bad``
     - The same views without ``related_power_pin`` on ``si_valid`` and with
       the fast view written with the slow view's delays
     - ``si_valid`` lacks its supply, and the fast view does not hold its
       own delays
   * - ``view_timing_bad``
     - The slow view's setup of ``si_valid`` 25 ps above the routed figure
     - One setup figure differs by more than 10 ps
   * - ``view_netlist_bad``
     - The netlist view's flop fed from ``si_valid`` instead of its buffer
     - The flop's D pin is on another net than in the flow's netlist
   * - ``view_sdc_bad``
     - An output delay on a port that the netlist lacks, and no SDC of the
       shift mode
     - The port query matches nothing, and the shift mode has no SDC
   * - ``view_upf_bad``
     - The project's UPF on a block of three PD_SW cells and two clamps
       (``tests/checks/upf_fixture.py``), each cell placed by its domain,
       one case a fault: the ``so_valid`` clamp taken out, a buffer on
       VDD_SW named outside ``u_core``, a buffer between ``u_core``'s
       ``idle`` and its clamp under a strategy that names ``u_core/idle``,
       a PD_SW cell placed in the PD_AON region, PD_SW renamed, isolation
       strategies added without the one over the whole of PD_SW, the UPF
       missing, and a retention strategy, a power switch and no off state
       of VDD_SW together. The UPF that ``scripts/view_upf.py`` writes for the
       block with added cells, each of four edits a fault: a fill cell
       left out of PD_SW, a cell that does not exist named in it, the
       enable's sense turned, and the ``or2`` strategy mapped to the
       ``and2`` cell.
     - Each case fails for its fault, the retention strategy as an unread
       statement. The UPF unchanged, with strategies that match the
       clamps, and as written for the block with added cells, passes.
   * - ``range_rule_bad``
     - The model's range check with the range rule off on the four
       ``beyond_`` cases
     - One block outside -32768 to 32767 in each case, which the same cases
       do not have with the rule on
   * - ``rule_outputs_bad``
     - A copy of ``tests/cases_rule`` with one word of ``neighbours``
       changed, ``field`` removed and the output of ``i_picture`` without
       the block budget added
     - Each of the three is reported by ``tests/model/rule_cases.py
       --check``
   * - ``cases_bad``
     - A copy of ``tests/cases`` with one word of ``p_picture``'s output
       changed, ``field``'s input removed and a file added that no
       generator writes
     - Each of the three is reported by ``tests/model/cases_check.py``
   * - ``drain_bad``
     - Link sequences that open an input access unit during the power-down
       drain, or drop ``pwr_ack`` inside an input or output access unit
     - Each fires its assertion of the bench's drain checker, and the legal
       sequence leaves it quiet
   * - ``rule_random_bad``
     - ``tests/model/rule_random.py`` with the block budget left out, on
       random luma blocks and chroma components at every QP
     - Blocks outside -32768 to 32767, which the same blocks do not have
       with the budget (``make model-check-rule``, label
       ``model_rule_random``: 10,400 blocks, largest magnitude 32,184)

8 Routed layout gate and equivalence
=====================================

``scripts/check_route.py`` (make ``check-route``) reads the detailed
router's log and the flow's routed timing report
(``flow/report_final.tcl``, the platform's cell Liberty and the kit's
extraction rules, as sign-off reads them). It fails on router violations
left at the end of the log, and on a negative setup or hold slack at the
slow or fast corner in func mode, unless ``signoff/pending`` lists it: the
router's count under the key ``route_drc``, a slack under the sign-off key
of the same item (``medano_xcd:slack:setup/func/slow`` and so on, or
with the corner's full name). A log
without a count or a report without a corner's line fails. Sign-off's own
slack check, in every mode and at every corner, stays the judge; this gate
gives CI a routed check in minutes.

``make equiv`` proves the flow's final netlist equal to the RTL with the
equivalence checker (``tools/flow.mk``): the SRAMs are compared at their
pins, ``scan_en`` is held at 0, and the scan outputs, which carry the
chains' last flops only in the netlist, are taken off both sides by
``scripts/drop_output_port.py``. Registers are free (not paired), an x of
the RTL may take any value, and glitches on clocks and resets are not
looked for. Only the checker's exit 0 passes.

9 Hand-off views
================

The hand-off views (GDS, abstract LEF, Liberty at three corners, netlist,
SPEF, SDC and UPF) are written by ``make views`` from the final DEF. Each
is read back by one of the targets below, which ``check-views`` runs
together. All but ``check-view-upf`` run among the own checks of ``make
signoff``. With ``VIEW_LAYOUT`` set to the folder of a saved layout, the
targets read that layout and the views already in ``build/views`` without
running the flow. ``CHECK_VIEWS_DIR`` names another folder of views, which
are then read as they are and not written.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Target
     - Requirement
   * - ``check-view-lef``
     - The macro is the DEF's box with the L as its outline, given by an
       OVERLAP shape or by obstructions that cover the L to within 20 um of
       its outer edges and leave the notch free. Every signal pin lies
       where the DEF has it, on the notch's vertical edge for ``si_*`` and
       on its horizontal edge for every other port, within 2 um of the
       edge. VDD has four TopMetal2 taps over the PD_AON region, VDD_SW
       three on each arm, and VSS one within 50 um of each of them. No pin
       shape lies under an obstruction of its own layer. Every pin of the
       LEF has a label in the GDS on one of its shapes, drawn as a pin
       shape on the same layer, and every label names a pin of the LEF.
   * - ``check-view-liberty``
     - Each corner's view is at its corner's voltage and temperature, has
       the pg_pin groups VDD, VDD_SW and VSS, and every port of the netlist
       view with its direction. Each pin relates to VSS and to the supply
       of the cells that drive or load its net in the DEF, VDD where these
       are in both domains. Each port with an input or output delay in
       the SDC view has its setup and hold, or clock-to-output, arcs to
       that clock, unless no cell loads or drives it. Antenna diodes are
       no part of a port's supply. The clock-to-output delays of the fast
       view lie below the typical view's, and those below the slow view's.
   * - ``check-view-timing``
     - The Liberty figures of each port are compared with the routed
       timing of the same port paths at each corner
       (``scripts/port_timing.tcl``: the platform's cell Liberty and the
       routed report's SPEF, or the kit's extraction at nominal
       capacitance for the typical corner). Uncertainty, derating and the
       inputs' driving cell are left out of the routed figures, as a timing
       view leaves them to the chip's own timing. The table is written by
       ``scripts/compare_port_timing.py``, and a difference above 10 ps,
       or a figure on one side only, fails the target.
   * - ``check-view-netlist``
     - The netlist view holds every logic cell and connection of the
       flow's final netlist, which the equivalence check reads, and of the
       final DEF, which sign-off reads. Cells without an output pin (fill,
       tap, decap, antenna diodes) may be on one side only.
   * - ``check-view-sdc``
     - The SDC view of each mode and the project's constraints of each
       mode read onto the netlist view without an error, a warning or an
       object query that matches nothing, ``-quiet`` queries included. The
       slow corner's SPEF view reads onto it without a warning and leaves
       no driver that has a load without parasitics.
   * - ``check-view-upf``
     - Every statement of the UPF is read, and a command or option that
       the check does not know fails it. The domains are PD_AON (the top
       scope) and PD_SW (``u_core``, and any other cells by name), with the
       supply ports and nets VDD, VDD_SW and VSS and each domain's primary
       nets. The netlist view is flat, so ``u_core`` is taken as a prefix
       of cell names, and every other element must be one cell of the
       netlist view outside ``u_core``. There is no power switch, since
       VDD_SW is switched off the block, and no level shifter. VDD is on at
       1.2 V, VDD_SW at 1.2 V or off and VSS at 0 V, and the power state
       table has one state with VDD_SW on and one with it off.

       An isolation strategy must be on PD_SW's outputs with the clamp
       value of its cells. Its enable is ``u_aon/iso_en`` active high, or
       the net of the netlist view that all clamps take, with the sense
       that closes them there. Each clamp must be under exactly one
       strategy at its crossing: the strategy that names the crossing
       (``u_core``'s port, or the output pin of a PD_SW cell outside
       ``u_core`` that drives the clamp), else the one over the whole of
       PD_SW. Where ``use_interface_cell`` maps a strategy to cells, each
       of its clamps must be one of them. Without a strategy the clamp
       cells stand for it. Every net that leaves PD_SW reaches PD_AON
       cells and ports only through clamps, every clamp takes its data from
       PD_SW, and all clamps share one enable.

       With the DEF, every cell lies on the supply of its UPF domain, fill
       included. Where the DEF has a region named after a domain, every
       cell of that domain belongs to it and lies inside its rectangles,
       and no cell of the other domain belongs to it or overlaps it.

The views first written from run R16 failed four of the five targets
(run record "Read-back of the hand-off views of run R16"). Written again
by the mended views script, they pass all five (run record "Read-back of
the mended hand-off views of run R16").

``check-view-upf`` fails on the views of layout R19 (``make
check-view-upf CHECK_VIEWS_DIR=... VIEW_LAYOUT=...``, at commit 8458684),
because ``make views`` copies the project's UPF unchanged. Of the 175,540
cells with an output, 28,285 lie on VDD_SW in the DEF under names outside
``u_core``, so the UPF places them in PD_AON. They are the flow's repair
buffers and inverters (13,615 ``rebuffer``), the scan-enable, clock and
PD_SW reset trees, fanout and hold cells. The same views also fail on
567,481 fill cells and on the PD_AON region, because the UPF leaves those
cells in PD_AON while they lie outside its region (four failures in all).
The UPF's domains, supplies, states and power state table pass, as do the
206 clamps on the 182 nets that leave PD_SW (with the DEF's domains) and
their one enable. The UPF gives no isolation strategy, since the clamps
are instantiated in the RTL.

A UPF that passes is written from the project's UPF and the layout's DEF
and netlist view by ``scripts/view_upf.py``, which ``view_upf_bad`` also
runs. PD_SW holds ``u_core`` and every other cell that the DEF puts on
VDD_SW, listed by name. A list is read alike by every reader, where
``find_objects`` would need a command substitution, which the check does
not read. On layout R19 that is 595,766 cells, of which 28,285 are logic
cells and 567,481 fill. The clamps are stated as two isolation
strategies on PD_SW's outputs, located in the parent (PD_AON): clamp
value 0 over the whole domain and 1 at the crossing of ``idle``, the
only ``or2`` group. Their enable is the net that every clamp takes in the
netlist view (``u_aon._0292_`` on that layout, active high), since
``u_aon/iso_en`` is not a name of the flat netlist. ``use_interface_cell``
maps each strategy to its kit cell (``sg13g2_and2_1``,
``sg13g2_or2_1``), so that the clamps are read as the implementation and
no isolation cell is asked for. ``-no_isolation`` was not chosen, because
it declares the outputs unisolated and carries no clamp value.
``use_interface_cell`` is a UPF 2.1 command, and OpenROAD's ``read_upf``
(26Q2) takes it, but it takes neither ``-no_isolation`` nor the supply
and state commands of the project's UPF, so the check of this section is
the only full reader here. With that UPF (``scripts/view_upf.py`` at commit
4d50c2d), the views of layout R19 pass all six targets,
``check-view-upf`` among them::

  ok      layout: each of 175540 logic cells lies on the supply of its UPF domain
  ok      layout: each of 594360 cells without outputs (fill) lies on the supply of its UPF domain
  ok      region PD_AON (FENCE, 1 rectangles): all 31625 PD_AON cells in it and inside it, no other cell in it or over it
  ok      isolation strategies cover the 13 clamp groups at their crossings, each with the clamp value of its cells, mapped to the clamps' kit cells
  check-view-upf: PASS

10 Limits
=========

The checks leave the following unchecked.

* Timing. The simulations run without delays, so glitches on clamp
  outputs while the enable changes are not seen.
* The clamp check follows connectivity only. It does not check that the
  enable closes the clamps in the right states of the sequencer, nor that a
  clamp removed by the flow had a constant input.
* The contents of the PD_SW SRAMs survive the power cycle in the
  simulation, because only their outputs are forced. A design that reads a
  PD_SW SRAM word before writing it after power-up would pass.
* Supply ramps, level shifting and leakage are not modelled. VDD_SW is
  either fully on or every PD_SW net is X.
* The scan check shifts only. Capture cycles, the ``scan_mode`` paths of
  the resets and the chain order against the placement are not checked.
* The power-cycle check sends one case on one channel. Its power-down with
  traffic in flight always ends by the timeout, so a drain that closes the
  input at the end of an access unit and empties the output is run only
  on the RTL, by the bench run ``power_cycle`` (Medano-XCD top-level
  testbench, section 3).
* ``STATUS.BUSY`` and the counters are not checked after a power-down.
