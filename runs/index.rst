=====================
Medano-XCD: run table
=====================

Each run that decided something is listed below with the stage it reached.
Timing is at the slow corner in func mode with 5% OCV and 0.18 ns
uncertainty, from the placed database with ideal clocks and the SRAM clock
pins modelled 0.8 ns early (from C1 on, with the clock model of the tree
that the correlation record describes). Utilization is cell area over the L's core area
outside the macros, halos and pin channels. A run record of its own is kept
where the run changed the plan or the flow.

.. list-table::
   :header-rows: 1
   :widths: 6 18 14 9 9 9 9 8 18

   * - Run
     - Source
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells, utilization
   * - S3
     - working tree before b65366c, array a stub
     - synthesis
     - -1.79 (estimate)
     - -2,563
     - n/a
     - n/a
     - n/a
     - 101,234
   * - P1
     - S3 netlist
     - placement, no setup repair
     - -4.554
     - -5,373
     - n/a
     - n/a
     - n/a
     - 101,234, L 68.8%
   * - P2
     - S3 netlist
     - placement with repair
     - -0.877
     - -510
     - -0.638
     - n/a
     - n/a
     - 101,234, L 69.5%, PD_AON 59.0%, PD_SW 70.0%
   * - S4
     - 10ee9f1 (array landed)
     - synthesis
     - -2.28 (estimate)
     - -5,967
     - n/a
     - n/a
     - n/a
     - 231,344
   * - P3
     - S4 after a small RTL change
     - floorplan and grid; global placement stopped (GPL-0301, 142.6%)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 230,755
   * - S5
     - S4 with DOT_UNITS = 2
     - synthesis (trial)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 193,257
   * - D4
     - f9b6123 flow, RTL of 9:00 with the array stubbed (100,432)
     - placement
     - -1.003
     - -606
     - n/a
     - n/a
     - n/a
     - 100,432; clamp check 1,570 cells without supply in the DEF
   * - D5
     - as D4, domain rules fixed
     - placement
     - -0.717
     - -523
     - n/a
     - n/a
     - n/a
     - 100,432; clamp check pass
   * - D8
     - as D5, kit Liberty in the flow
     - placement
     - -0.679
     - -451
     - n/a
     - n/a
     - n/a
     - 100,432
   * - D33
     - as D8, read and link registers held, two repair rounds
     - placement
     - -0.753
     - -539
     - +0.185
     - 0.096
     - n/a
     - 118,580 placed; L 70.0%, PD_AON 60.1%, PD_SW 70.4%
   * - T32
     - RTL of 9:50 with the array stubbed (92,071)
     - placement
     - -1.127
     - -261
     - +0.210
     - 0.097
     - n/a
     - 107,398 placed; L 64.7%
   * - S6
     - RTL of 9:50, DOT_UNITS 2
     - synthesis; global placement stopped (113.7%)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 166,650
   * - F1
     - 41701c1, full RTL, clean checkout through CI
     - placement with repair, floorplan check, early sign-off
     - +0.246 (-0.471 ideal clocks)
     - 0
     - +0.175 (slow)
     - 0.097 (placement)
     - n/a
     - 151,601 synthesized; L 62.5%, PD_AON 61.5%, PD_SW 62.6% on the 3600 x 2400 um box
   * - R1
     - route stage on 153,154 cells
     - global route, stopped before detailed routing
     - n/a
     - n/a
     - n/a
     - 219
     - n/a
     - hot spots at the pin corner, the FIFO edge and the SRAM column
   * - R5
     - 151,601 cells
     - final (GDS)
     - 0.000 (slow)
     - n/a
     - -0.419 slow, -0.159 fast
     - 0
     - 228
     - every pin touched the notch; 5 AHB antenna nets
   * - R10
     - 151,601 cells
     - final (GDS)
     - -0.093 (slow)
     - -0.383
     - -0.518 slow, -0.236 fast
     - 0
     - 0
     - L 62.4%, PD_AON 61.2%, PD_SW 62.4%
   * - R11
     - 150,746 cells, RTL of 61ece13
     - final (GDS)
     - -0.310 (slow), +2.091 (fast)
     - -10.60
     - -0.741 slow, -0.335 fast
     - 0
     - 0
     - L 62.2%, PD_AON 62.3%, PD_SW 62.2%; 9.42 m of wire

   * - R12
     - eaf9108, RTL of 50b5942, clean build
     - final (GDS); sign-off's slack, electrical, clocks
     - -0.028 (flow); -1.557 (sign-off)
     - -15.49 (sign-off)
     - +0.358 slow, +0.118 fast (sign-off)
     - 0
     - 0
     - 150,746 synthesized; L 62.2%, PD_AON 62.3%, PD_SW 62.2%
   * - R13
     - 52e8acd
     - final (GDS); whole sign-off S2, stopped by memory
     - +0.141 (routed repair); -0.248 (sign-off)
     - -18.61 (sign-off, recovery)
     - +0.322 slow, +0.121 fast (flow)
     - 0
     - 0
     - routed repair and port buffers in
   * - R14
     - R13 with a delay cell on the always-on branch (reverted)
     - final (GDS)
     - -0.430 (flow)
     - -169.6
     - +0.353 slow, +0.126 fast (flow)
     - 0
     - 0
     - PD_SW reset recovery late by the always-on delay
   * - R15
     - c80d552
     - final (GDS)
     - +0.155 (flow, sign-off's factors)
     - 0
     - +0.366 slow, +0.098 fast (flow)
     - 0
     - 0
     - early port registers held back, 10 on 7 leaves
   * - R16
     - CI on a clean checkout of 1d9a29f, RTL of 3d75ac6
     - final (GDS), equivalence, own checks; whole sign-off S3
     - +0.094 (flow); func met at sign-off
     - 0 (func)
     - +0.359 slow, +0.090 fast (flow); -0.163 powerdown (sign-off)
     - 0
     - 0
     - 150,972 synthesized; L 62.1%, PD_AON 60.9%, PD_SW 62.1%
   * - C1
     - R16's netlist and floorplan, estimates of 1b0593b (branch h_corr)
     - final (GDS), routed-layout gate
     - +0.050 (placed); +0.234 (flow); +0.241 (sign-off)
     - 0
     - +0.250 slow, +0.095 fast (flow)
     - 0
     - 0
     - 150,972 synthesized; kit's rules, vias and a clock model in the estimates
   * - C2
     - as C1, estimates of 5496b82 (SRAM derate spread on both sides)
     - final (GDS), routed-layout gate
     - +0.196 (placed); +0.119 (flow); +0.119 (sign-off)
     - 0
     - +0.339 slow, +0.108 fast (flow)
     - 0
     - 0
     - 150,972 synthesized
   * - R17
     - 0b2c6b9: unit reset release, balanced clock branches, repairs in every mode
     - ECO stage; final report not made
     - -0.032 (flow, before the ECO)
     - -0.032
     - +0.344 slow (flow, every mode)
     - 0
     - 0
     - tree skew 99 ps; PD_SW reset recovery +0.94 (chained leaf buffers)
   * - R18
     - flow of 4ad4477 (reset tree buffers kept)
     - final (GDS); sign-off slack, clocks, electrical
     - +0.070 (flow and sign-off)
     - 0
     - +0.355 slow, +0.123 fast (sign-off)
     - 0
     - 0
     - port skew 0.101 ns; PD_SW reset recovery +1.42
   * - R19
     - 9d89d8d (estimates of the correlation run)
     - final (GDS); rebuilt by the closing whole run S5
     - +0.171 (flow)
     - 0
     - +0.278 slow, +0.110 fast (flow, every mode)
     - 0
     - 0
     - 151,351 synthesized; PD_SW reset recovery +0.24
   * - S5
     - make signoff on a clean checkout of 08128ce (layout R19)
     - whole sign-off, --record: SIGNOFF PASS
     - +0.171 (sign-off)
     - 0
     - +0.109 fast, every mode (sign-off)
     - 0
     - 0
     - 29 checks passed; port skew 0.119 ns; 154.4 mW
   * - F1
     - make equiv on a fresh clone of b8a44d8, no build folder
     - final (GDS) and equivalence proved
     - +0.171 (flow)
     - 0
     - +0.278 slow, +0.110 fast (flow)
     - 0
     - 0
     - routed report and final DEF byte for byte R19's
   * - E2
     - ECO script on R19 with a stand-in patch (76e7960)
     - ECO final (GDS); sign-off frozen, slack, routing
     - +0.162 (sign-off)
     - 0
     - +0.109 fast (sign-off)
     - 0
     - 0
     - 313 cells added, 264 removed, 798 nets rerouted
   * - E3
     - ECO script on R19 with the group-judge patch (d480f7c, 35041fc)
     - ECO final (GDS), routed report
     - -4.338 (flow)
     - -4,271
     - +0.155 slow, +0.033 fast (flow)
     - 492 (incremental)
     - 1 (VDD_SW to VDD short, Metal1)
     - 23,772 cells added, 5,825 removed, 32,366 nets rerouted
   * - E4
     - ECO script of 35041fc with the final patch (cb925cb)
     - ECO final (GDS), routed report; own checks
     - -3.762 (flow)
     - -1,468
     - +0.252 slow, +0.067 fast (flow)
     - n/a
     - n/a
     - 23,674 cells added, 6,645 removed; scan shift check fails (chain 5)
   * - E7
     - ECO script of 37e4b92 (clock leaves at the neighbour's level, placed repair)
     - ECO final (GDS), routed report
     - -1.601 (flow)
     - -457
     - +0.267 slow, +0.073 fast (flow)
     - n/a
     - 0
     - 26,312 cells added, 36,024 nets rerouted; PD_SW reset recovery -0.900
   * - E9
     - ECO script with the scan fix (after 2712fcb), final patch
     - ECO final (GDS), routed report; own checks
     - -1.384 (flow)
     - -390
     - +0.262 slow, +0.084 fast (flow)
     - n/a
     - 0
     - 26,250 cells added; clamps, reset, scan shift, power cycle pass; recovery -0.960
   * - E10
     - ECO script of ae9d2c7 with the reset and scan-enable trees held and a timing-driven second placement
     - ECO final (GDS), routed report
     - -1.042 (flow)
     - -208
     - +0.075 fast (flow)
     - n/a
     - 0
     - 25,760 cells added, 36,212 nets rerouted; recovery -0.41, powerdown -1.042
   * - E11
     - E10 with the trees held through the routed repair, scan outputs held, leaves moved to their sinks
     - ECO final (GDS), routed report
     - -1.165 (flow)
     - -291
     - +0.083 fast (flow)
     - n/a
     - 0
     - 26,398 cells added, 36,843 nets rerouted; recovery +0.10, powerdown -0.921
   * - E12
     - ECO script of 5643389 (untouched release nets held, trees joined again after the second placement)
     - ECO final (GDS), routed report; own checks, views, whole sign-off (FAIL, resets lost)
     - -1.120 (flow)
     - -275
     - +0.248 slow, +0.077 fast (flow)
     - n/a
     - 0
     - 25,421 cells added, 34,368 nets rerouted; recovery +0.12; clamps, reset, scan shift, power cycle pass
   * - E13
     - E12 with trees joined within their class and leaves only on upper nets with room
     - ECO final (GDS), routed report; sign-off equivalence
     - -1.820 (flow)
     - -391
     - +0.250 slow, +0.077 fast (flow)
     - n/a
     - 0
     - 25,436 cells added; equivalence passes (E12's failed on 69 registers)
   * - E14
     - ECO script of 6dee89d (E13 with the setup repair aimed in steps)
     - ECO final (GDS), routed report; whole sign-off
     - -1.353 (flow)
     - -365
     - +0.247 slow, +0.068 fast (flow)
     - n/a
     - 0
     - 24,566 cells added, 33,553 nets rerouted (script's list); recovery +0.12
   * - E15
     - Patch of 8ea7a63 (cost stage), ECO synthesis with new paths 1.5 ns early, script of 6dee89d
     - ECO final (GDS), routed report; views; sign-off equivalence, rtl
     - -0.937 (flow)
     - -234
     - +0.276 slow, +0.071 fast (flow)
     - n/a
     - 0
     - 25,470 cells added; equivalence fails on in_state[1] and dc_level[79] (cones kept by the search)
   * - E16
     - E15 with a slew target of 0.5 ns on the new nets before the placed repair
     - ECO layout only, stopped before GDS
     - -1.118 (routed repair's own timing)
     - n/a
     - n/a
     - n/a
     - 0
     - 27,850 cells added; not kept
   * - E17
     - E15 with the cone search of 0c8e6b1 (sources compared)
     - ECO final (GDS), routed report; own checks, views, whole sign-off; release bars stopped (out of memory)
     - -1.130 (flow)
     - -202
     - +0.302 slow, +0.071 fast (flow)
     - n/a
     - 0
     - 25,593 cells added, 34,906 nets rerouted (script's list); recovery +0.13; equivalence passes
   * - J to P
     - Trials on E17's netlist (J, K), the stage patches (L, M, O) and the patches of 8b088a3 and bb50f25 (N, P); ECO layout record, section 9
     - ECO layout only, stopped after the placed repair
     - -0.577 to -1.159 (placed repair's estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - not kept; N is E18 up to its placed repair
   * - E18
     - Patch of 8b088a3 (fifth lane stage, level stage), margins of 57d900b, script of 9312967 (held ends set aside, leaves near the mean latency)
     - ECO final (GDS), routed report
     - -0.668 (flow)
     - -70
     - +0.293 slow, +0.070 fast (flow)
     - n/a
     - 0
     - 25,328 cells added; recovery -0.16 (17 new gates on a reset bypass multiplexer); 22 upper clock nets over the fanout limit; not kept
   * - E19
     - Patch of bb50f25 (sign and magnitude, lesser room), script of 0b371d8 (reset shields, narrowed first try)
     - ECO final (GDS), routed report; sign-off equivalence and frozen; own checks
     - -0.517 (flow)
     - -8
     - +0.301 slow, +0.069 fast (flow)
     - n/a
     - 0
     - 24,079 cells added, 6,821 removed, 33,145 nets rerouted (script's list); recovery +0.13; equivalence passes
   * - E20
     - E19's script on the patch of a7d119c (array ranges of the header unit and the parser for the rtl check)
     - ECO final (GDS), routed report; sign-off equivalence; whole sign-off
     - -0.298 (flow)
     - -4
     - +0.240 slow, +0.038 fast (flow)
     - n/a
     - 0
     - 24,196 cells added, 6,775 removed, 33,185 nets rerouted (script's list); recovery +0.10; equivalence passes; whole sign-off FAIL (rtl, clocks slew 199 ps, goals), no longer kept
   * - F2
     - make eco-final on a replaced machine from an empty build folder, release flow as in 64fea98
     - final (GDS) of R19, and the same make went on to E21
     - +0.171 (flow)
     - 0
     - +0.278 slow, +0.110 fast (flow)
     - 0
     - 0
     - WNS, TNS, hold and recovery of every mode in the routed report equal R19's (recovery +0.24); 30 minutes for R19 and E21 together
   * - E21
     - Script of 49e114b (patch leaves over 150 um take buf_8) on the patch of a7d119c, from F2
     - ECO final (GDS), routed report; whole sign-off
     - -0.311 (flow)
     - -6
     - +0.240 slow, +0.042 fast (flow)
     - n/a
     - 0
     - 24,196 cells added, 6,775 removed, 33,204 nets rerouted (script's list), 32 leaves widened; recovery +0.11; whole sign-off FAIL (rtl, mutants row unneeded; slack, clock slew 168.75 ps and nets rerouted open)
   * - E22
     - Patch of 38619d3 (packed pred), script of a04d2a4 (clock joins near the leaf's buffer)
     - ECO final (GDS), routed report; whole sign-off
     - -0.404 (flow)
     - -4
     - +0.294 slow, +0.073 fast (flow)
     - n/a
     - 0
     - 24,468 cells added, 7,166 removed (33 registers), 34,043 nets rerouted (script's list), 17 leaves widened; recovery +0.10; layout of release 1.1
   * - M0
     - commit 6109829, the block budget in rtl/
     - routed, final
     - +0.109 (flow)
     - 0
     - +0.117 fast (flow)
     - 0
     - not read
     - powerdown timed with the clamps open; cell count not kept
   * - M1
     - M0 with the powerdown cases on the clamps
     - routed, final
     - +0.077 (flow)
     - 0
     - +0.109 fast (flow)
     - 0
     - 3
     - 65.8%; three Metal1 violations between VDD_SW and VDD at two repair inverters
   * - M2
     - commit bdf169f, the twelve repairs
     - routed, final
     - +0.233 (flow)
     - 0
     - +0.125 fast (flow)
     - 0
     - 0
     - 165,355 cells synthesized, 66.1%; PD_SW recovery +1.39; layout of release 1.2
   * - S6
     - make signoff --record -j 8 at 46ae4bf on M2
     - whole sign-off
     - +0.233
     - 0
     - +0.114 fast
     - 0
     - 0
     - SIGNOFF PASS, 29 passed; 162.1 mW
   * - B1
     - signoff --release -j 8 at 69e9a56 on M2
     - release bars
     - +0.233
     - 0
     - +0.114 fast
     - 0
     - 0
     - SIGNOFF PASS, 30 passed, the record among them
   * - K1
     - make correlation at 2127d9e on M2
     - correlation of the stage estimates
     - +0.233
     - 0
     - not read
     - 0
     - 0
     - mean error +0.190 placed, +0.174 tree, +0.047 global route
   * - M3
     - commit 8293b71, skipped macroblocks in I pictures rejected
     - routed, final
     - +0.150 (flow)
     - 0
     - +0.109 fast (flow)
     - 0
     - 0
     - 165,394 cells synthesized, 65.9%; PD_SW recovery +0.63; layout of release 1.3
   * - S7
     - make signoff --record -j 8 at 47669b7 on M3
     - whole sign-off
     - +0.150
     - 0
     - +0.115 fast
     - 0
     - 0
     - SIGNOFF PASS, 28 passed (lock not applicable in a second checkout); 159.6 mW
   * - K2
     - make correlation on M3
     - correlation of the stage estimates
     - +0.150
     - 0
     - not read
     - 0
     - 0
     - mean error +0.334 placed, +0.266 tree, +0.208 global route
   * - F4
     - .ci/run on a fresh clone of 89a79c4, empty HOME
     - CI through detailed routing
     - +0.150 (flow)
     - 0
     - +0.109 fast (flow)
     - 0
     - 0
     - passed in 32 minutes; final DEF byte for byte that of M3
   * - B2
     - signoff --release -j 8 at 82d923e on M3
     - release bars
     - +0.150
     - 0
     - +0.115 fast
     - 0
     - 0
     - SIGNOFF PASS, 30 passed, the lock and the record among them
   * - K3
     - make correlation and make correlation-net at cca63ad on M3
     - correlation split by path part
     - +0.150
     - 0
     - not read
     - 0
     - 0
     - K2's table again; the global route's error is the SRAM clock's launch path, on one net with 46 Via4 cuts
   * - S8
     - make signoff --release -j 8 on a fresh clone of 71ff502, empty HOME
     - whole sign-off with the release bars
     - +0.150
     - 0
     - +0.115 fast
     - 0
     - 0
     - SIGNOFF PASS, 30 passed, lock and record among them; M3's final DEF byte for byte; 107 minutes

The names S5, S6 and F1 were given twice: the first rows of each name are
synthesis trials and an early clean-checkout run, the later ones (from
the whole sign-off of R19 on) are whole sign-off and fresh-clone runs,
which the README and the release records mean.

Figures marked flow are the routed report of ``flow/report_final.tcl``;
from R15 on it takes sign-off's capacitance factors for each corner.

Records: :doc:`size_first_synthesis`, :doc:`domain_faults`, :doc:`full_placement`, :doc:`first_route`,
:doc:`routed_signoff`, :doc:`clock_report`, :doc:`correlation`, :doc:`closure`,
:doc:`views_readback`, :doc:`views_mended`, :doc:`port_slack`, :doc:`release_1_0`,
:doc:`eco1_trial`, :doc:`eco1_bench`, :doc:`eco1_layout`, :doc:`eco1`,
:doc:`release_1_1`, :doc:`release_1_2`, :doc:`release_1_3`.
