==================================================
Correlation of the wire estimates with the routing
==================================================

The placed report of R16 read -0.909 ns at the slow corner in func mode,
while the routed layout met with +0.094 ns, so the figures that steer
placement repair looked about 1 ns off. This record compares, for the 20
worst routed endpoints, the slack that each stage's estimates give with
the routed slack, finds why they differ, and gives the runs C1 and C2,
built in this branch with the changed estimates from R16's netlist. All
figures are at the slow corner in func mode, timed on sign-off's views (the
platform's cell Liberty). The table comes from ``make correlation``
(``scripts/correlation.tcl``), which times the placed, tree and
global-route databases with their stage's estimates and the routed layout
with the slow SPEF of the routed report.

1 Cause
=======

The -0.909 ns was not the estimate that placement repair saw. The report
ran outside the flow's stages without the rules step in its environment,
and it read the platform's wire values after the rules in any case, which
then replace them; its log says so:

.. code-block:: text

   [INFO EST-0322] Estimates go by set_wire_rc and set_layer_rc alone.

Its worst path ran through a net of 0.52 pF, about 3 mm, priced at the
platform's mean resistance of Metal2 and Metal3 (1.76 ns on one stage).
On the same database and the kit's Liberty, which the report then read,
the kit's rules give -0.18 ns with ideal clocks and +0.50 ns with the
SRAM pins 0.8 ns early. The tree stage did not read the rules either,
and every stage kept the platform's 2 ohm vias under the rules,
where the kit has 20 ohm: on R16's global route these vias made the 20
worst endpoints 0.065 ns better on average.

The larger error at placement lay in the clocks. Before the tree only the
SRAM pins had a latency (-0.8 ns), while R16's routed tree put the PD_AON
registers of core_clk 0.9 ns ahead of the PD_SW registers (2.34 against
3.24 ns, late) and the table SRAMs 1.6 to 1.8 ns ahead of the PD_SW
registers that address them. Nine of the 20 worst routed endpoints are
such addresses, or read data of a table SRAM into a PD_AON register, and
the placed estimates read them 0.6 to 1.4 ns better than the routing.
The derates add to this, because an SRAM's branch leaves the tree near
the root and shares little with its registers.

The rest is not in the estimates. Paths whose netlist changed after a
stage differ by up to 2 ns: ``so_valid`` and ``u_requant.qcm[2]`` got
hold delay cells in the routed repair, and ``so_valid`` a second port
buffer after it. One net of R16 across the top of the always-on
region (``net61328``, pins 922 um apart) was routed over 2,050 um of
Metal4 and Metal5 around the congestion there, which the global route
foresees and placement cannot.

2 Fix
=====

``flow/estimates.tcl`` now reads the platform's values first, then the
rules, then the kit's cut resistances (``flow/via_rc.tcl``), and stops
when ``ESTIMATE_RULES_TCL`` is not set (seen to stop, exit 1). The tree
stage and the placed report source it, and the flow include passes the
variable to the report. Before the tree, ``flow/sram_clocks.tcl``
models the tree: the PD_AON registers of core_clk 0.9 ns ahead of the
PD_SW registers, registers on port paths at 0, and each SRAM tap 0.8 ns
ahead of its own domain's registers, with its late arrival 0.2 ns after
the tap and its early one 0.2 ns before it, for the derates that the
SRAM's branch does not share with its registers. The placed report reads
sign-off's cell Liberty, as the routed report does; the stages still
repair on the kit's, which is about 5% slower.

3 Results
=========

Two layouts were built from R16's floorplan at 4 threads, to GDS: C1
with the estimates of commit 1b0593b, whose SRAM spread lay on the
capture side alone (0.15 ns), and C2 with those of commit 5496b82, the
branch's. Both ended global routing without overflow and the router
without violation, and both pass the routed-layout gate. The table gives
their figures at the slow corner in func mode.

==========================  ============  ============  ============  =============
Figure                      R16           C1            C2            Source
==========================  ============  ============  ============  =============
Placed report, WNS (ns)     -0.909        +0.050        +0.196        placed report
Routed repair, start (ns)   -0.251        +0.259        -0.201        its extraction
Routed report, WNS (ns)     +0.094        +0.234        +0.119        routed report
Routed report, hold (ns)    +0.359        +0.250        +0.339        routed report
Sign-off, setup (ns)        +0.094        +0.241        +0.119        sign-off
==========================  ============  ============  ============  =============

R16's placed report read the kit's Liberty and the platform's values.
``signoff run --only slack,electrical`` on C1 passed every setup, hold,
recovery and removal item in all three modes and corners (the least
margin +0.029 ns, removal in powerdown at the fast corner) and every
electrical item, and ``--only slack`` on C2 every slack item (least
margin +0.021 ns, the same removal); the only failure of both is that
nothing fails any more under the two pending powerdown rows. One layout
of each kind does not tell whether C2 routes worse than C1 because of
the change or by the spread of placement.

The next table gives the mean and the largest error against the routed
slack (ns) of the 20 worst routed endpoints, and the mean of the 200
worst where it was measured.

=========================================  ================  ================  ================
Layout and estimates                       Placed            Tree              Global route
=========================================  ================  ================  ================
R16, estimates of a302655 as built         +0.901, +1.979    +0.390, +0.968    +0.135, +0.902
R16, estimates of 1b0593b                  +0.460, +2.583    +0.503, +1.234    +0.070, +0.902
C1, estimates of 1b0593b                   +0.288, +0.504    +0.103, +0.465    +0.066, -0.123
C1, estimates of 5496b82                   +0.098, +0.504    +0.103, +0.465    +0.066, -0.123
C1, estimates of 5496b82, 200 endpoints    +0.080            +0.017            +0.034
C2, estimates of 5496b82                   +0.445, +0.776    +0.045, +0.390    -0.003, +0.261
C2, estimates of 5496b82, 200 endpoints    +0.179            -0.043            +0.019
=========================================  ================  ================  ================

The first row takes each stage as it was built: placed and global route
on the rules with the platform's vias, the tree on the platform's values.
The placed report's own view of R16 (platform's values) is worse still,
+0.642 ns mean. Each layout has its own 20 worst endpoints. The table
before the change, on R16:

==========================================================  ===============  ===============  ===============  ===============
Endpoint                                                             Placed             Tree     Global route           Routed
==========================================================  ===============  ===============  ===============  ===============
u_aon.u_table_port.u_tbl_vlc_coef0.g_w16.u_macro/A_ADDR[7]   0.773 (+0.681)   0.530 (+0.438)   0.345 (+0.252)            0.092
u_core.u_remap.u_vectors.cur_y[6]$_DFFE_PN0P_/D              1.144 (+1.044)   0.563 (+0.463)  -0.128 (-0.228)            0.100
u_aon.u_table_port.u_tbl_vlc_mb.g_w16.u_macro/A_ADDR[7]      1.005 (+0.879)   0.878 (+0.752)   0.166 (+0.040)            0.126
so_valid                                                     2.118 (+1.979)   1.071 (+0.932)   1.041 (+0.902)            0.139
u_aon.u_table_port.u_tbl_vlc_coef0.g_w16.u_macro/A_ADDR[4]   1.214 (+1.061)   0.481 (+0.328)   0.326 (+0.173)            0.153
u_aon.u_table_port.u_tbl_vlc_coef1.g_w16.u_macro/A_ADDR[7]   0.998 (+0.836)   0.777 (+0.616)   0.326 (+0.165)            0.162
u_aon.u_table_port.u_tbl_vlc_coef0.g_w16.u_macro/A_ADDR[2]   1.578 (+1.399)   0.808 (+0.629)   0.033 (-0.146)            0.178
u_aon.u_table_port.u_tbl_vlc_coef1.g_w16.u_macro/A_ADDR[4]   1.492 (+1.311)   0.709 (+0.527)   0.368 (+0.186)            0.181
u_core.u_stream_in.ready_q$_DFF_PN0_/D                       0.934 (+0.750)   0.435 (+0.252)   0.419 (+0.235)            0.184
u_aon.u_table_port.u_tbl_vlc_coef1.g_w16.u_macro/A_ADDR[6]   1.072 (+0.874)   0.738 (+0.539)   0.325 (+0.126)            0.198
u_aon.u_table_port.u_tbl_qmat_in.rdata[2]$_DFF_P_/D          0.834 (+0.633)   0.334 (+0.133)   0.143 (-0.058)            0.201
u_core.u_cabac.u_ctx_state0.rd_data[12]$_DFF_P_/D            0.736 (+0.532)   0.267 (+0.063)   0.316 (+0.112)            0.204
u_aon.u_table_port.pending$_DFFE_PN0P_/D                     0.981 (+0.773)   0.528 (+0.321)   0.154 (-0.053)            0.207
u_aon.u_table_port.u_tbl_vlc_mb.g_w16.u_macro/A_ADDR[4]      1.183 (+0.974)   0.606 (+0.398)   0.433 (+0.224)            0.209
u_core.u_binarize.eg_step[1]$_DFFE_PN0P_/D                   0.750 (+0.537)   0.403 (+0.190)   0.239 (+0.026)            0.213
u_core.u_convert.u_coef_a0.rdata[2]$_DFF_P_/D                0.735 (+0.521)   0.271 (+0.058)   0.254 (+0.041)            0.214
u_core.u_cabac.u_ctx_state0.rd_data[11]$_DFF_P_/D            0.724 (+0.508)   0.260 (+0.045)   0.250 (+0.035)            0.215
u_core.u_convert.u_coef_a0.rdata[16]$_DFF_P_/D               0.745 (+0.528)   0.309 (+0.092)   0.283 (+0.066)            0.217
u_core.u_convert.u_coef_a0.rdata[5]$_DFF_P_/D                0.732 (+0.509)   0.285 (+0.062)   0.279 (+0.056)            0.223
u_core.u_requant.qcm[2]$_DFFE_PP_/D                          1.924 (+1.699)   1.193 (+0.968)   0.775 (+0.550)            0.225
largest error                                                        +1.979           +0.968           +0.902                 
mean error                                                           +0.901           +0.390           +0.135                 
==========================================================  ===============  ===============  ===============  ===============

The table after the change, on C2 (``make correlation`` at the branch's
head):

======================================================  ===============  ===============  ===============  ===============
Endpoint                                                         Placed             Tree     Global route           Routed
======================================================  ===============  ===============  ===============  ===============
u_core.u_binarize.eg_u[11]$_DFFE_PP_/D                   0.846 (+0.726)   0.438 (+0.318)   0.094 (-0.026)            0.120
u_core.u_binarize.eg_u[13]$_DFFE_PP_/D                   0.922 (+0.776)   0.522 (+0.375)   0.126 (-0.021)            0.147
u_core.u_binarize.eg_u[12]$_DFFE_PP_/D                   0.780 (+0.621)   0.380 (+0.222)   0.122 (-0.036)            0.159
u_core.u_remap.dq_fp[3]$_DFFE_PN0P_/D                    0.770 (+0.531)  -0.015 (-0.254)   0.184 (-0.055)            0.239
u_core.u_remap.dq_fp[1]$_DFFE_PN0P_/D                    0.797 (+0.555)   0.010 (-0.231)   0.195 (-0.047)            0.242
u_core.u_remap.dq_fp[2]$_DFFE_PN0P_/D                    0.794 (+0.536)   0.020 (-0.237)   0.203 (-0.055)            0.257
u_core.u_remap.rq_read$_DFFE_PP_/D                       0.818 (+0.546)   0.128 (-0.144)   0.241 (-0.031)            0.272
u_core.u_remap.f_phase$_DFFE_PN0P_/D                     0.845 (+0.562)   0.229 (-0.053)   0.235 (-0.047)            0.282
u_core.u_mb_parser.coef[14]$_DFFE_PN0P_/D                0.772 (+0.467)   0.637 (+0.332)   0.566 (+0.261)            0.305
u_core.u_remap.dq_fp[0]$_DFFE_PN0P_/D                    0.833 (+0.527)   0.052 (-0.255)   0.252 (-0.054)            0.306
u_aon.u_table_port.u_tbl_vlc_coef0.rdata[14]$_DFF_P_/D   0.695 (+0.378)   0.616 (+0.299)   0.171 (-0.146)            0.317
u_core.u_requant.u_level0.rdata[29]$_DFF_P_/D            0.475 (+0.157)   0.350 (+0.032)   0.404 (+0.086)            0.318
u_core.u_convert.u_coef_a1.rdata[5]$_DFF_P_/D            0.523 (+0.204)   0.284 (-0.036)   0.405 (+0.085)            0.320
u_core.u_remap.rq_end$_DFFE_PP_/D                        0.854 (+0.528)   0.153 (-0.173)   0.289 (-0.036)            0.326
u_core.u_convert.u_coef_a1.rdata[2]$_DFF_P_/D            0.514 (+0.183)   0.409 (+0.078)   0.387 (+0.055)            0.331
u_core.u_convert.u_coef_a1.rdata[4]$_DFF_P_/D            0.525 (+0.191)   0.384 (+0.050)   0.398 (+0.064)            0.334
u_core.u_convert.u_coef_a1.rdata[3]$_DFF_P_/D            0.519 (+0.185)   0.260 (-0.075)   0.389 (+0.055)            0.334
u_core.u_requant.u_intra_pred.s_chroma[38]$_DFFE_PP_/D   0.898 (+0.559)   0.729 (+0.390)   0.169 (-0.171)            0.340
u_core.u_requant.u_level0.rdata[10]$_DFF_P_/D            0.540 (+0.192)   0.294 (-0.054)   0.419 (+0.071)            0.348
u_core.u_binarize.bin[3]$_DFFE_PN0P_/D                   0.829 (+0.479)   0.669 (+0.319)   0.332 (-0.018)            0.350
largest error                                                    +0.776           +0.390           +0.261                 
mean error                                                       +0.445           +0.045           -0.003                 
======================================================  ===============  ===============  ===============  ===============

The global route is now within 0.15 ns on every endpoint of C1 and on 18
of C2's, and the tree on 19 of C1's and 8 of C2's. The placed estimates
are within 0.15 ns on 16 of C1's endpoints but on none of C2's. What
they miss at placement is the tree itself and what later repairs do. On
C2, 13 of the 20 worst routed endpoints are register paths whose capture
clock arrives 0.29 to 0.44 ns before the launch clock on the routed tree,
of which the shared part of the tree gives back 0.17 to 0.30 ns; the tree
stage sees this skew within 0.07 ns of the routing (0.16 ns on one), and
placement cannot. Their logic changed after placement as well: the worst
routed path into ``u_binarize.eg_u[11]`` runs through 16 cells that the
placed one does not have, and its launch register was sized down. On C1
the read port of ``u_cabac.u_ctx_state0`` (``B_CLK``) landed about 0.55 ns
ahead of the registers' mean instead of the 0.8 ns that its tap aims at,
because routing made its branch about 0.24 ns later and the register tree
0.16 ns later than the tree stage had estimated. Paths whose logic later
repairs rebuild (``q_data[5]`` on C1, rebuilt on the global route) differ
by up to 0.5 ns. Because the worst routed endpoints are chosen by these
misses, the placed estimates are optimistic on them, by about 0.1 ns on
average on C1 and 0.45 ns on C2.

4 On layout R19
===============

R19 (commit 9d89d8d) carries these estimates with the balanced clock
branches of ``runs/closure.rst``, the PD_SW units' reset trees and the ECO
stage. ``make correlation`` on it (generated table below, routed column
after the ECO stage) gives a global route within 0.007 ns on average of
the routing, but the placed and tree stages 0.6 ns optimistic on
average:

.. code-block:: text

   ==========================================================  ===============  ===============  ===============  ===============
   Endpoint                                                             Placed             Tree     Global route           Routed
   ==========================================================  ===============  ===============  ===============  ===============
   u_aon.u_table_port.u_tbl_vlc_coef0.g_w16.u_macro/A_WEN       1.047 (+0.876)   0.871 (+0.700)  -0.222 (-0.393)            0.171
   u_aon.u_table_port.u_tbl_vlc_coef0.g_w16.u_macro/A_ADDR[6]   0.899 (+0.706)   0.858 (+0.664)   0.399 (+0.205)            0.194
   u_core.u_iq.dq_info[21]$_DFFE_PN0P_/RESET_B                  1.606 (+1.368)   1.264 (+1.026)   0.265 (+0.027)            0.238
   u_core.u_iq.dq_info[23]$_DFFE_PN0P_/RESET_B                  1.604 (+1.361)   1.268 (+1.025)   0.267 (+0.024)            0.243
   u_core.u_iq.dq_info[3]$_DFFE_PN0P_/RESET_B                   1.604 (+1.361)   1.268 (+1.025)   0.267 (+0.024)            0.243
   u_core.u_iq.dq_info[2]$_DFFE_PN0P_/RESET_B                   1.605 (+1.362)   1.268 (+1.025)   0.267 (+0.024)            0.243
   u_core.u_nal.q_data[1]$_DFFE_PP_/D                           0.571 (+0.319)   0.595 (+0.343)   0.295 (+0.042)            0.253
   u_core.u_remap.rq_addr[0]$_DFFE_PP_/D                        0.867 (+0.609)   0.797 (+0.539)   0.065 (-0.193)            0.258
   u_aon.u_table_port.u_tbl_vlc_coef0.g_w16.u_macro/A_ADDR[7]   1.022 (+0.762)   0.727 (+0.467)   0.116 (-0.144)            0.260
   u_core.u_binarize.scan_q[5]$_DFFE_PN0P_/D                    0.655 (+0.385)   0.552 (+0.281)   0.029 (-0.241)            0.270
   u_core.u_mb_parser.coef[4]$_DFFE_PN0P_/D                     0.714 (+0.439)   0.716 (+0.440)   0.457 (+0.181)            0.276
   u_core.u_mb_parser.state[1]$_DFFE_PN0P_/D                    0.520 (+0.244)   0.677 (+0.401)   0.442 (+0.165)            0.276
   u_core.u_headers.buffer[28]$_DFF_PN0_/D                      0.663 (+0.386)   0.781 (+0.504)   0.394 (+0.117)            0.277
   u_core.u_mb_parser.state[0]$_DFFE_PN0P_/D                    0.509 (+0.227)   0.644 (+0.363)   0.434 (+0.153)            0.281
   u_core.u_remap.rq_list$_DFFE_PP_/D                           0.887 (+0.603)   0.848 (+0.564)   0.101 (-0.183)            0.284
   u_core.u_nal.q_data[4]$_DFFE_PP_/D                           0.515 (+0.223)   0.960 (+0.668)   0.429 (+0.138)            0.292
   u_core.u_binarize.eg_u[12]$_DFFE_PP_/D                       0.564 (+0.270)   0.931 (+0.637)   0.211 (-0.083)            0.294
   u_core.u_headers.buffer[17]$_DFF_PN0_/D                      0.718 (+0.409)   0.809 (+0.500)   0.450 (+0.141)            0.309
   u_core.u_headers.buffer[18]$_DFF_PN0_/D                      0.745 (+0.436)   0.827 (+0.518)   0.438 (+0.129)            0.309
   u_core.u_headers.buffer[44]$_DFF_PN0_/D                      0.687 (+0.377)   0.664 (+0.355)   0.323 (+0.013)            0.310
   largest error                                                        +1.368           +1.026           -0.393                 
   mean error                                                           +0.636           +0.602           +0.007                 
   ==========================================================  ===============  ===============  ===============  ===============

Four of the 20 endpoints are PD_SW reset pins of the inverse quantizer,
1.37 ns better at placement than routed: the reset trees are built after
global placement, and placement's slew repair later strung small buffers
on their upper nets. Most of the others were repaired again on routed
wires and by the ECO stage, so their routed slack is not what the placed
estimate foretold for the same logic. The aim of 0.15 ns is met at the
global route and not at placement or after the tree on this layout.

5 On layout M2
==============

Run K1 is ``make correlation`` with ``FLOW_THREADS=4`` at commit 2127d9e
on layout M2's build folder (M2 built by ``make final`` from commit
bdf169f, whose layout inputs 2127d9e keeps; routed column after the ECO
stage). It gives the routed worst slack of the routed report, +0.233 ns,
and these errors against the routing (generated table below):

.. code-block:: text

   =======================================================  ===============  ===============  ===============  ===============
   Endpoint                                                          Placed             Tree     Global route           Routed
   =======================================================  ===============  ===============  ===============  ===============
   u_core.u_stream_in.ready_q$_DFF_PN0_/D                    0.726 (+0.493)   0.565 (+0.331)   0.250 (+0.017)            0.233
   u_core.u_iq.e_product[24]$_DFF_P_/D                       0.621 (+0.272)   0.720 (+0.371)   0.532 (+0.183)            0.349
   u_core.u_iq.e_product[25]$_DFF_P_/D                       0.634 (+0.279)   0.714 (+0.359)   0.548 (+0.193)            0.355
   u_core.u_requant.u_level2.rdata[1]$_DFF_P_/D              0.525 (+0.167)   0.454 (+0.097)   0.375 (+0.018)            0.357
   u_core.u_convert.u_coef_b0.rdata[12]$_DFF_P_/D            0.541 (+0.179)   0.427 (+0.066)   0.382 (+0.021)            0.361
   u_core.u_requant.u_intra_pred.deq_value[16]$_DFFE_PP_/D   0.636 (+0.261)   0.715 (+0.340)   0.341 (-0.034)            0.375
   u_core.u_mb_parser.state[4]$_DFFE_PN0P_/D                 0.538 (+0.160)   0.721 (+0.343)   0.450 (+0.071)            0.379
   u_core.u_convert.u_coef_a0.rdata[1]$_DFF_P_/D             0.514 (+0.132)   0.485 (+0.104)   0.402 (+0.020)            0.382
   u_core.u_convert.u_coef_a0.rdata[2]$_DFF_P_/D             0.525 (+0.142)   0.477 (+0.094)   0.411 (+0.027)            0.384
   u_core.u_convert.u_coef_a0.rdata[11]$_DFF_P_/D            0.535 (+0.150)   0.479 (+0.093)   0.430 (+0.044)            0.386
   u_core.u_iq.e_product[23]$_DFF_P_/D                       0.668 (+0.279)   0.726 (+0.338)   0.574 (+0.186)            0.389
   u_core.u_convert.u_coef_a0.rdata[8]$_DFF_P_/D             0.531 (+0.142)   0.471 (+0.081)   0.422 (+0.032)            0.390
   u_core.u_convert.u_coef_b0.rdata[2]$_DFF_P_/D             0.520 (+0.129)   0.434 (+0.043)   0.403 (+0.012)            0.391
   u_core.u_convert.u_coef_a0.rdata[3]$_DFF_P_/D             0.523 (+0.131)   0.480 (+0.088)   0.414 (+0.022)            0.392
   u_core.u_requant.u_level2.rdata[10]$_DFF_P_/D             0.516 (+0.123)   0.501 (+0.108)   0.424 (+0.031)            0.393
   u_core.u_convert.u_coef_b0.rdata[0]$_DFF_P_/D             0.523 (+0.128)   0.468 (+0.074)   0.422 (+0.027)            0.394
   u_core.u_convert.u_coef_a0.rdata[9]$_DFF_P_/D             0.528 (+0.134)   0.476 (+0.081)   0.424 (+0.029)            0.394
   u_core.u_requant.u_intra_pred.deq_value[17]$_DFFE_PP_/D   0.625 (+0.230)   0.710 (+0.315)   0.373 (-0.022)            0.395
   u_core.u_convert.u_coef_a0.rdata[6]$_DFF_P_/D             0.532 (+0.136)   0.475 (+0.080)   0.427 (+0.032)            0.395
   u_core.u_convert.u_coef_a0.rdata[5]$_DFF_P_/D             0.533 (+0.137)   0.475 (+0.079)   0.424 (+0.027)            0.396
   largest error                                                     +0.493           +0.371           +0.193                 
   mean error                                                        +0.190           +0.174           +0.047                 
   =======================================================  ===============  ===============  ===============  ===============

The mean error is +0.190 ns at placement, +0.174 ns after the tree and
+0.047 ns at the global route, against +0.636, +0.602 and +0.007 ns on
R19; no reset pin is among M2's 20 worst endpoints. The aim of 0.15 ns is
met on average at the global route, while its largest error, +0.193 ns
on ``u_core.u_iq.e_product[25]``, and the placed and tree stages are
above it. The largest placed error, +0.493 ns on the stream input's
``ready_q``, and the inverse quantizer's 0.18 ns at the global route were
not traced.

6 On layout M3
==============

Run K2 is ``make correlation`` with ``FLOW_THREADS=4`` on layout M3's
build folder (M3 built by ``make final`` from commit 8293b71). The routed
column gives the routed report's +0.150 ns. All 20 endpoints are read data
registers of the conversion bank ``u_coef_a0`` (generated table below):

.. code-block:: text

   ==============================================  ===============  ===============  ===============  ===============
   Endpoint                                                 Placed             Tree     Global route           Routed
   ==============================================  ===============  ===============  ===============  ===============
   u_core.u_convert.u_coef_a0.rdata[23]$_DFF_P_/D   0.490 (+0.341)   0.417 (+0.268)   0.348 (+0.199)            0.149
   u_core.u_convert.u_coef_a0.rdata[32]$_DFF_P_/D   0.497 (+0.341)   0.429 (+0.274)   0.365 (+0.209)            0.156
   u_core.u_convert.u_coef_a0.rdata[3]$_DFF_P_/D    0.515 (+0.346)   0.445 (+0.275)   0.400 (+0.230)            0.170
   u_core.u_convert.u_coef_a0.rdata[0]$_DFF_P_/D    0.520 (+0.348)   0.450 (+0.278)   0.399 (+0.228)            0.172
   u_core.u_convert.u_coef_a0.rdata[4]$_DFF_P_/D    0.510 (+0.336)   0.441 (+0.267)   0.393 (+0.219)            0.174
   u_core.u_convert.u_coef_a0.rdata[30]$_DFF_P_/D   0.471 (+0.296)   0.433 (+0.258)   0.351 (+0.176)            0.175
   u_core.u_convert.u_coef_a0.rdata[29]$_DFF_P_/D   0.499 (+0.322)   0.431 (+0.255)   0.345 (+0.168)            0.177
   u_core.u_convert.u_coef_a0.rdata[1]$_DFF_P_/D    0.511 (+0.334)   0.438 (+0.260)   0.394 (+0.216)            0.178
   u_core.u_convert.u_coef_a0.rdata[5]$_DFF_P_/D    0.503 (+0.325)   0.436 (+0.258)   0.388 (+0.210)            0.178
   u_core.u_convert.u_coef_a0.rdata[7]$_DFF_P_/D    0.523 (+0.344)   0.454 (+0.276)   0.396 (+0.218)            0.179
   u_core.u_convert.u_coef_a0.rdata[8]$_DFF_P_/D    0.528 (+0.346)   0.463 (+0.281)   0.421 (+0.239)            0.182
   u_core.u_convert.u_coef_a0.rdata[9]$_DFF_P_/D    0.523 (+0.338)   0.454 (+0.268)   0.399 (+0.213)            0.186
   u_core.u_convert.u_coef_a0.rdata[2]$_DFF_P_/D    0.522 (+0.335)   0.450 (+0.263)   0.403 (+0.216)            0.187
   u_core.u_convert.u_coef_a0.rdata[16]$_DFF_P_/D   0.531 (+0.344)   0.461 (+0.274)   0.407 (+0.220)            0.187
   u_core.u_convert.u_coef_a0.rdata[6]$_DFF_P_/D    0.520 (+0.332)   0.449 (+0.261)   0.401 (+0.213)            0.188
   u_core.u_convert.u_coef_a0.rdata[11]$_DFF_P_/D   0.528 (+0.340)   0.460 (+0.272)   0.405 (+0.216)            0.188
   u_core.u_convert.u_coef_a0.rdata[28]$_DFF_P_/D   0.484 (+0.295)   0.418 (+0.230)   0.345 (+0.156)            0.188
   u_core.u_convert.u_coef_a0.rdata[15]$_DFF_P_/D   0.531 (+0.341)   0.466 (+0.276)   0.408 (+0.218)            0.190
   u_core.u_convert.u_coef_a0.rdata[12]$_DFF_P_/D   0.528 (+0.337)   0.459 (+0.268)   0.400 (+0.209)            0.191
   u_core.u_convert.u_coef_a0.rdata[33]$_DFF_P_/D   0.531 (+0.339)   0.458 (+0.267)   0.378 (+0.186)            0.191
   largest error                                            +0.348           +0.281           +0.239                 
   mean error                                               +0.334           +0.266           +0.208                 
   ==============================================  ===============  ===============  ===============  ===============

The mean error is +0.334 ns at placement, +0.266 ns after the tree and
+0.208 ns at the global route, so on M3 the aim of 0.15 ns is not met at
any stage, while the global route met it on R19 and M2. The error at the
global route is 0.16 to 0.24 ns on every one of these paths. On M3 the
bank's SRAM clock pin arrives 0.33 ns ahead of the registers' mean at the
slow corner, against 0.8 ns assumed before the tree, but the global route
stage already has the built tree, so that does not explain its error.

Run K3 repeats K2 with the correlation scripts of commit cca63ad, which
also split each stage's error into the parts of the path
(``scripts/correlation_parts.py``) and keep the global route's estimates
as SPEF. Its slack table is K2's, figure for figure. The mean change of
each part from the stage to the routed path, with a positive figure
making the routed slack worse, is:

.. code-block:: text

   ==============  ==============  ==============  ==============  ==============  ==============  ==========
   Stage             launch clock     launch cell       data path   capture clock           setup         sum
   ==============  ==============  ==============  ==============  ==============  ==============  ==========
   placed                  +3.301          +0.028          -0.006          -2.965          -0.023      +0.334
   cts                     +0.381          +0.004          -0.006          -0.111          -0.002      +0.266
   grt                     +0.276          +0.006          -0.011          -0.057          -0.006      +0.208
   ==============  ==============  ==============  ==============  ==============  ==============  ==========

At the global route the whole error lies in the clocks: the bank's SRAM
clock pin arrives 0.276 ns later in the routed layout than estimated, the
registers that capture its data only 0.057 ns later. All 20 paths start
at the same SRAM (``u_coef_a0.g_w48.u_macro``), so they share one launch
clock path. Along it the largest change is on the net of the SRAM tap's
root buffer ``sram_tap_1_root_0`` at (2524, 1180) um, below the notch's
lower edge, to the first chain buffers of its seven branches at x 1824
to 2122 um. Its wire delay to ``sram_tap_1_4_chain_1`` is 0.213 ns routed
against 0.107 ns estimated, and the slower edge there (0.42 ns against
0.23 ns) adds another 0.057 ns in that buffer. ``make correlation-net``
gives the net's routing and parasitics:

.. code-block:: text

   net sram_tap_1_root_0_net, routed on M3
     Metal4       167.5 um
     Metal5       859.0 um
     total       1026.9 um
     Via4_YX        46 cuts
   routed slow SPEF:         wire capacitance 0.1955 pF, driver to load 402 to 1374 ohm
   global-route estimate:    wire capacitance 0.1365 pF, driver to load 354 to 717 ohm

The flow holds the SRAM clock branches to Metal4 and Metal5. Between x
2082 and 2112 um and y 1254 and 1355 um, 50 to 80 um west of the notch's
vertical edge, where the 41 stream input pins (y 1210 to 1311 um) bring
their wires into the left arm, the router climbs this net in about 20
steps of short Metal5 jogs and Metal4 risers. The net takes 46 Via4 cuts
of 20 ohm each, and the extraction puts about 20 segments of 43 to 49 ohm on
the path to the far loads, where the estimate's route has single
segments of 100 to 180 ohm. The resistance to the far loads is therefore
1,374 ohm routed against 717 ohm estimated, and the wire capacitance
0.196 pF against 0.137 pF. The estimates cannot foresee the router's
steps, so the error is that of one net's detailed route. It was not
fixed: keeping the net out of the pin field, by another place for the tap
root or a route of its own, needs a new layout and a new whole run.

7 Not checked
=============

The sign-off command's whole run did not run on C1 or C2, nor did its
electrical check on C2; the equivalence check, the own checks and the
hand-off views were not run on either, and the pending powerdown rows
were left as they are, since R16 is the layout that CI builds. Only the
slow corner in func mode was compared; hold and the fast corner appear
only in the routed report and in sign-off's slack on C1 and C2. The
clock model's offsets are read off R16's routed tree and checked only
against C1 and C2. R16's build folder was rebuilt for other work
meanwhile, so the change of commit 5496b82 was measured on C1 and C2
alone. The routed column is the place-and-route tool's timer reading the
routed report's SPEF, which gave +0.092 ns on R16, +0.205 ns on C1 and
+0.120 ns on C2 against the report's +0.094, +0.234 and +0.119 ns; the
0.03 ns on C1 was not traced. Placement repair still runs on the kit's
slower Liberty, so its figures stay about 0.1 to 0.2 ns below these.
On M2 (run K1) too only the slow corner in func mode was compared, and no
endpoint's error was traced to its cause.
On M3 (runs K2 and K3) the same holds, and only the launch clock of the
worst paths was traced, to the one net above. Why the router steps there
rather than running straight on Metal4 was not traced.
