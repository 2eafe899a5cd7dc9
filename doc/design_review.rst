=========================
Medano-XCD: design review
=========================

.. sectnum::

Findings
========

The plan was reviewed before design work by reviewers who had no part in it
and who worked concrete cases through it. The table below keeps each fault
that was shown with its failing case, its severity, the fix or the reason for
none, and the test or run that covers it. The second group was found later by
reading the plan and the requirements, and was entered after it had been
checked against the design.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 30 17

   * - Item
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - OO-1
     - A P slice with an address increment of 119 needs a read of the
       above-right column and a write of its own vector for each of 118
       skips, 236 accesses to a single-port ``above_mv``: one skip every two
       cycles.
     - serious
     - A skipped macroblock writes nothing to the above row. Two flag bits a
       column in flip-flops stand for it, and the remapper makes at most one
       ``above_mv`` access a macroblock.
     - Motion unit test (``tests/units/motion``), full rows of skips in P
       and B pictures, one retired skip a cycle asserted.
   * - OO-2
     - In B1 after P3, a skipped macroblock with forward vector (8,0) whose
       co-located P3 block is static passes a neighbour-only skip test, but
       the decoder's colZeroFlag makes its vector (0,0). The block keeps no
       anchor motion.
     - serious
     - No skip or direct mode in B slices. Skipped B macroblocks become
       B_L0, B_L1 or B_Bi_16x16 with cbp 0 (12 to 17 bins).
     - Bench run ``mixed`` (case ``b_picture``) against the model, and the
       decoder check of the model's output (``tests/model``).
   * - OO-3
     - Interlaced encoders set ``frame_pred_frame_dct = 0`` in every
       picture, so a plan that rejects it produces nothing for 1080i. MBAFF
       would need a row of coefficients (120 x 384 x 12 bits), which does not
       fit 256-word memories.
     - blocking
     - Field DCT is accepted and converted by a 16-term column matrix set at
       one product a cycle, so every macroblock converts in 384 /
       ``DOT_UNITS`` cycles. Field-predicted macroblocks get one frame vector
       a list by a stated rule, listed as a prediction mismatch.
     - Convert unit test with field DCT, bench run ``mixed`` (case
       ``field``), throughput figure of run ``workload``.
   * - OO-4
     - Intra macroblocks coded as I_16x16 never use the 8x8 conversion that
       the requirements name.
     - serious
     - I_NxN with ``transform_size_8x8_flag = 1`` and Intra_8x8 DC
       prediction, with decoder-exact edge pixels sharing ``above_mv``
       under constrained intra prediction.
     - Residual unit test against an independent reconstruction, decoder
       check of the intra cases, bench run ``workload``.
   * - LE-1
     - PD_SW leaves reset 16 cycles before the clamps open. With ``si_ready``
       clamped low, the stream input takes the word that the demultiplexer
       keeps offering, and takes it again when the clamps open.
     - blocking
     - ``sw_port_en`` rises and falls with the clamps, and the links and the
       table requests act only while it is high.
     - Bench run ``power_cycle`` with ``si_valid`` held high, power-cycle
       simulation of the final netlist (``tests/gate/power_cycle``).
   * - LE-2
     - The PD_SW reset and clock-gate enable come from sequencer flip-flops
       on an always-on chain, so a shifted 0 clears and stops every PD_SW
       chain.
     - blocking
     - In ``scan_mode`` the PD_SW clock gate is forced on and every
       generated reset is taken from its port. The shift constraints hold
       both by case analysis.
     - Scan shift simulation through every chain on the final netlist
       (``tests/gate/scan_shift``).
   * - LE-3
     - With the stream stopped mid-picture, "input stops after the current
       picture" never completes and ``pwr_ack`` stays high.
     - serious
     - One timeout from the fall of ``pwr_req`` covers the drain. On expiry
       the picture is abandoned, an abort bit is set, and ``so_valid`` may
       fall without ``so_ready`` only then.
     - Bench run ``powerdown_abort`` on a truncated picture with
       ``so_ready`` low.
   * - LE-4
     - After an odd number of configuration updates, ``fabric_rst_n`` alone
       returns the toggle to 0 and the core loads reset values mid-picture.
       ``core_rst_n`` alone drops ``pwr_ack`` with ``pwr_req`` high and
       leaves a table-window access waiting.
     - serious
     - Each toggle end takes a synchronized copy of the other side's reset
       and resynchronizes without acting. Table-window accesses during a
       core reset end with ERROR. After a core reset alone the sequencer
       reruns power-up.
     - Bench runs ``core_reset`` and ``fabric_reset`` after odd and even
       numbers of updates, with an access in the first cycle after each
       reset, and the always-on unit test.
   * - LE-5
     - The cell limit of the locked limits allows twice the planned size.
     - minor
     - Not changed. The limit is a ceiling, because synthesis settings alone
       move the count by half. Nearness to 105,000 is set by ``DOT_UNITS``
       at the first synthesis, and the 150,000-cell ceiling of one level is
       tracked in the run table.
     - Cell count in the run table at every synthesis.
   * - BU-1
     - IHP macros have all signal pins on one long edge and take only R0 and
       MX. Two macros sharing one 60 um channel need 110% of its Metal3 and
       Metal5 tracks.
     - blocking
     - Each macro R0 or MX with its own 60 um channel on its pin edge, open
       toward the array. Bit masks tied where whole words are written.
     - Floorplan check in CI (``scripts/check_floorplan.tcl``: orientation,
       channels), global route overflow at the column.
   * - BU-2
     - A first L of 4.61 mm2 equalled the plan's own sum before 0.29 mm2 of
       pin channels and the band, and put the switched domain near 70%.
     - serious
     - First outline 3030 by 2020 um (4.90 mm2), always-on region sized
       from its contents, utilization measured for each domain, outline
       fixed at RTL freeze for 62%.
     - Utilization in the floorplan check at each placement, for the L and
       each domain.
   * - BU-3
     - As LE-5.
     - minor
     - Not changed, as LE-5.
     - As LE-5.
   * - BU-4
     - The IR limit gives the whole 2% to the block, while the chip grid
       adds its own drop.
     - serious
     - Not adopted. The block is the only level of this design, and 2% at
       1.25 times peak load is the block's own target at its taps. The chip
       grid's drop to the taps belongs to the integrator, and the
       integration notes give the tap currents.
     - IR check of every sign-off run, tap currents in the integration
       notes.
   * - R2-1
     - An MPEG-2 skipped P macroblock whose neighbours all carry (40,0) is
       coded as P_L0_16x16 with mvd (-40,0). If only the "zero vector" flag
       is kept, the macroblock below selects the mvd context from 0 instead
       of 40, and the flags cannot tell P_Skip from P_L0_16x16 for the
       ``mb_skip_flag`` context.
     - serious
     - Only true P_Skip uses the flags. Other skipped macroblocks queue
       their vectors and differences at retirement and write them to the
       above row while their bins are coded.
     - Motion unit test, review case (a).
   * - R2-2
     - With row r-1 intra, the remapper writes the vectors of inter
       macroblock x-1 over the edge pixels of column x-1 before the intra
       predictor filters the above-left sample of intra macroblock x.
     - serious
     - The above-row store holds the remapper's writes in a queue and
       commits a column's write only after the intra predictor has read the
       words it needs from that column.
     - Residual unit test with the real above-row store
       (``tb_store.sv``) and the motion unit test, review case (b).
   * - R2-3
     - After a core reset alone with ``pwr_req`` high, power-up reruns. The
       controller, which had seen ``pwr_ack`` high, lowers ``pwr_req`` ten
       cycles later, sees ``pwr_ack`` low and cuts VDD_SW, and the clamps
       then open on a dead domain.
     - serious
     - The controller lowers ``pwr_req`` only while ``pwr_ack`` is high,
       and the sequencer abandons power-up with the clamps on if
       ``pwr_req`` falls during it.
     - Always-on unit test, and the bench's power controller, which lowers
       ``pwr_req`` only while ``pwr_ack`` is high, in run ``core_reset``.
   * - R2-4
     - An asynchronous assertion of ``core_rst_n`` 50 ps before an SRAM
       clock edge changes a table SRAM's address and enable inside its
       setup and hold window, which can disturb boot-loaded words.
     - serious
     - Not fixed: the assertion reaches the table SRAM pins through
       untimed clear arcs and misses their setup when those arcs are timed
       (listed as ``timing_core_reset_table_srams``). The tables are loaded
       again after a core reset (interface specification, section 8.1).
     - Layout M0 timed at the slow corner with preset and clear arcs
       enabled (release 1.2 record, section 1): slack -5.18 ns through the
       sequencer's ``iso_en`` register and a clamp into ``A_MEN`` of
       ``u_tbl_ctx_init_i``, and -10.08 ns through the PD_SW reset, a
       release register and the parser's counter into ``A_ADDR`` of
       ``u_tbl_vlc_coef0``. The constraints time the port into the core
       reset synchronizer only.
   * - R2-5
     - After one table write (fabric toggle 1), ``core_rst_n`` alone clears
       the core end, which then sees 1 against 0 and repeats the old write.
       After an even number of configuration updates the shadows keep their
       reset values.
     - serious
     - After its own reset each end copies the incoming toggle without
       acting until its synchronizer has filled, and the fabric end resends
       the configuration when it sees a core reset end.
     - Always-on unit test, bench run ``core_reset`` after odd and even
       counts of writes.
   * - R2-6
     - With the block Off and ``core_clk`` stopped, a table-window access
       holds ``ahb_readyout`` low for ever, because the table port never
       answers.
     - serious
     - ``core_clk`` may stop only while ``core_rst_n`` is asserted, so the
       access ends with the planned ERROR response.
     - Bench run ``registers``, table access with ``core_clk`` stopped
       under reset.
   * - R3-1
     - With the AHB-Lite slave behind the two-stage synchronizer of
       ``fabric_rst_n``, an access in the first cycle after the release
       meets a slave still in reset and is dropped.
     - serious
     - The slave and its registers use ``fabric_rst_n`` directly, with a
       release synchronous to ``fabric_clk`` as on the bus. The crossing
       ends keep the synchronized copy.
     - Always-on unit test, access in the first cycle after each reset.

Review of the block budget
==========================

The changed plan for the block budget (Requantizer and intra predictor,
section 8) was reviewed before its RTL was written, by a reviewer
who was given only the requirements and the changed plan. The cases
worked were a block one step inside the range and one step outside, a
saturated block, a chroma DC at its bound, a changed block of an intra
macroblock whose edges feed the next blocks, back-pressure while a changed
block is pending, and a power-down in the middle of such a macroblock. The
table keeps each finding with its fix and the test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 30 17

   * - Item
     - Finding
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1-1
     - A block one step inside the range is changed: its bound, not its
       value, is judged, and the AC part gets only L - F. A block that
       reaches exactly 32767 with a DC of 1020 has its DC halved.
     - defect (text)
     - The plan no longer says that a block in range is kept. It states
       when a block is left unchanged (AC bound within L - F, whole bound
       within L) and that blocks inside the range can be changed.
     - Cases ``edge_luma_intra``, ``edge_luma_inter`` and their chroma
       pair (``make model-check-rule``, bench run ``range_edges``);
       residual unit case ``b_edge`` at the budget's edge (``make
       units``).
   * - E1-2
     - A block one step outside the range: handled, with the same result
       as one step inside.
     - none
     - None needed.
     - Cases ``beyond_*`` (range check fails without the block budget, a
       listed miss of ``make model-check``, and passes with it in ``make
       model-check-rule``; self-test ``range_rule_bad``); residual unit
       case ``b_edge`` one unit beyond the budget.
   * - E1-3
     - A saturated block keeps the levels judged first, and a level
       shifted to 0 is still charged.
     - note
     - The plan states the charge of a level shifted to 0 and the order.
       The order was then changed to the lanes' column order, so
       a changed row keeps its lower frequencies.
     - Case ``escapes`` (saturated block of macroblock (0, 0)) in the
       model and the bench run ``escapes``; residual unit case ``b_full``
       of saturated blocks.
   * - E1-4
     - The four chroma DC levels of a component share one budget, so only
       the first non-zero one is sure to stay non-zero, and the chroma DC
       rounding was not counted in the margin.
     - defect (text)
     - The plan says which DC levels stay non-zero and counts the chroma
       DC rounding in the margin.
     - Residual unit case ``b_cdc`` with large chroma DC levels; random
       components at
       every QP (``tests/model/rule_random.py``).
   * - E1-5
     - The costs assume flat scaling and one chroma QP; scaling matrices
       or a second chroma QP offset in the parameter sets would break them.
     - ambiguity
     - The plan states the assumption; the block writes no scaling matrix
       and both offsets 0.
     - ``tests/model/rule_random.py`` reads the model's SPS and PPS and
       fails otherwise (``make model-check-rule``); the bench compares the
       block's parameter sets with the model's byte for byte.
   * - E1-6
     - The clamp needs a multiply, a shift, a weight and a shift search
       after the lane, and three lanes are judged in one cycle; the
       plan's stages and timing were not restated.
     - defect
     - The levels of a lane cycle are judged as one group with one shift
       (no chain of three in a cycle), and one judge stage is added after
       the lanes. After the first layouts missed setup, the cost was split:
       a cost stage sums each group's cost into a registered charge. After
       run E17 the lane's sum was registered again ahead of its shift, the
       cost product became a fifth lane stage, and the judges register
       their pick, with the levels shifted in a level stage (section 8.5).
     - Synthesis of the requantizer alone (section 8.5): it meets
       6.17 ns in the layout estimate, and with the budget's paths held
       0.5 ns early meets with 0.02 ns, so every path of the budget keeps
       0.5 ns; sign-off's routed timing of the layout in every mode.
   * - E1-7
     - The DC clamp lies in the loop from one intra block's DC to the next
       block's prediction; "no cycle" was not shown.
     - ambiguity
     - An intra block's record is loaded with its last levels, so the
       judge stage does not lengthen the DC chain. The later stages do,
       by four cycles for each intra block's record, about 17 cycles an
       intra macroblock (section 8.5).
     - Residual unit tests (``make units``): intra steady state 202.4
       cycles a macroblock (185.4 without the block budget), also with
       block 0 of every macroblock changed (202.2) and at 20 percent
       back-pressure; bench run ``workload`` (``make bench``), 217 cycles
       a macroblock.
   * - E1-8
     - Back-pressure while a changed block is pending: handled; the clamp
       lies before the level store.
     - none
     - None needed.
     - Residual unit cases ``b_mixed`` and ``b_held`` held off
       40 percent; bench runs ``escapes`` and ``range_edges`` with the
       output stalled while changed blocks are pending.
   * - E1-9
     - The new state had no reset rule, and costs formed from stale
       factors after power-up would pass every level.
     - ambiguity
     - The plan says that the sums start from 0 at a block's first level
       and that factors are read for the first macroblock of every
       picture, which a power-down ends.
     - Residual unit bench ``tb_reset.sv``: resets at cycles 200 and 290
       while an intra macroblock with block 0 changed is in flight, then a
       changed first block; bench run ``escapes`` with a power-down in the
       middle of its changed I picture; power-cycle simulation of the
       final netlist (Medano-XCD Netlist Checks, section 6).
   * - E1-10
     - The margin's terms: the shifted cost, the transform's floors and
       the chroma DC rounding add to less than 170 of the 512.
     - note
     - The plan lists the terms.
     - ``tests/model/rule_random.py``: 10,400 random blocks at every QP,
       half near the limit, none outside (self-test ``rule_random_bad``).
   * - E1-11
     - No figures of the block budget in the plan.
     - defect
     - Section 8.6 gives the range and decoder checks of every range case
       without and with the block budget.
     - ``make model-check`` and ``make model-check-rule``.
   * - E1-12
     - The cost estimate lacked a breakdown, and its flip-flop count was
       likely low.
     - note
     - Section 8.5 gives the synthesized count, which is far above the
       estimate, and where it lies (the requantizer alone: 47,847 cells
       against 34,035 and 6,229 flip-flops against 5,447 without the
       block budget).
     - Synthesis of the requantizer alone (section 8.5).
   * - E1-13
     - Sections 4 and 7 still described the design without the block
       budget, and a comparison of
       rules is not a deliverable of the requirements.
     - note
     - Sections 4 and 7 are brought up to date. The comparison stays,
       because the change request asks for the rules tried with their
       figures.
     - None needed.
