==================================================
Correlation of the wire estimates with the routing
==================================================

The placed report of R16 read -0.909 ns at the slow corner in func mode,
while the routed layout met with +0.094 ns, so the figures that steer
placement repair looked about 1 ns off. This record compares, for the 20
worst routed endpoints, the slack that each stage's estimates give with
the routed slack, finds why they differ, and gives the run C1, built in
this branch with the changed estimates from R16's netlist. All figures
are at the slow corner in func mode, timed on sign-off's views (the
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
SRAM pins 0.8 ns early. The tree stage did not read the rules
either, and every stage kept the platform's 2 ohm vias under the rules,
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
region (``net61328``, 922 um apart) was routed over 2,050 um of Metal4 and
Metal5 around the congestion there, which the global route foresees
and placement cannot.

2 Fix
=====

``flow/estimates.tcl`` now reads the platform's values first, then the
rules, then the kit's cut resistances (``flow/via_rc.tcl``), and stops
when ``ESTIMATE_RULES_TCL`` is not set (seen to stop, exit 1). The tree
stage and the placed report source it, and the flow include passes the
variable to the report. Before the tree, ``flow/sram_clocks.tcl``
models the tree: the PD_AON registers of core_clk 0.9 ns ahead of the
PD_SW registers, registers on port paths at 0, and each SRAM tap 0.8 ns
ahead of its own domain's registers, with its early arrival 0.15 ns
before its late one. The placed report reads sign-off's cell Liberty, as
the routed report does; the stages still repair on the kit's, which is
about 5% slower.

3 Results
=========

The table gives the mean and the largest error against the routed slack
of the 20 worst routed endpoints (ns), by stage and estimate.

=======================================  ================  ================  ================
Layout and estimates                     Placed            Tree              Global route
=======================================  ================  ================  ================
R16, estimates of commit a302655         +0.901, +1.979    +0.390, +0.968    +0.135, +0.902
R16 databases, changed estimates         +0.460, +2.583    +0.503, +1.234    +0.070, +0.902
C1, changed estimates                    +0.288, +0.504    +0.103, +0.465    +0.066, -0.123
=======================================  ================  ================  ================

The first row takes each stage as it was built: placed and global route
on the rules with the platform's vias, the tree on the platform's values.
The placed report's own view of R16 (platform's values) is worse still,
+0.642 ns mean. The table before the change, on R16:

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

C1 is the flow of commit 1b0593b (the estimates of this branch) at 4
threads from R16's floorplan, to GDS. Global routing ended without overflow, the router without violation,
the routed repair's own extraction started at +0.259 ns where R16's had
started at -0.251 ns, and the routed-layout gate passes. The routed report
reads:

.. code-block:: text

   func mode, routed, propagated clocks, extracted with the kit's rules
     slow  WNS    0.234 ns  TNS     0.000 ns  hold    0.250 ns  hold TNS    0.000 ns
     fast  WNS    2.336 ns  TNS     0.000 ns  hold    0.095 ns  hold TNS    0.000 ns

The placed report of C1 reads +0.050 ns with the clock model (-0.748 ns
with ideal clocks and no latency), against -0.909 ns for R16. The table
after the change, on C1, whose 20 worst routed endpoints are others than
R16's (the second row of the summary keeps R16's):

=================================================  ===============  ===============  ===============  ===============
Endpoint                                                    Placed             Tree     Global route           Routed
=================================================  ===============  ===============  ===============  ===============
u_core.u_nal.q_data[5]$_DFFE_PP_/D                  0.709 (+0.504)   0.670 (+0.465)   0.082 (-0.123)            0.205
u_core.u_cabac.u_ctx_state0.rd_data[16]$_DFF_P_/D   0.666 (+0.367)   0.408 (+0.109)   0.376 (+0.077)            0.299
u_core.u_cabac.u_ctx_state0.rd_data[3]$_DFF_P_/D    0.574 (+0.244)   0.416 (+0.086)   0.406 (+0.076)            0.329
u_core.u_cabac.u_ctx_state0.rd_data[17]$_DFF_P_/D   0.691 (+0.359)   0.429 (+0.097)   0.408 (+0.076)            0.332
u_core.u_cabac.u_ctx_state0.rd_data[4]$_DFF_P_/D    0.675 (+0.342)   0.404 (+0.071)   0.411 (+0.079)            0.333
u_core.u_cabac.u_ctx_state0.rd_data[19]$_DFF_P_/D   0.707 (+0.368)   0.441 (+0.102)   0.397 (+0.058)            0.339
u_core.u_cabac.u_ctx_state0.rd_data[5]$_DFF_P_/D    0.583 (+0.244)   0.405 (+0.065)   0.410 (+0.070)            0.340
u_core.u_cabac.u_ctx_state0.rd_data[2]$_DFF_P_/D    0.597 (+0.253)   0.424 (+0.080)   0.423 (+0.079)            0.344
u_core.u_cabac.u_ctx_state0.rd_data[10]$_DFF_P_/D   0.626 (+0.272)   0.437 (+0.083)   0.430 (+0.076)            0.354
u_core.u_cabac.u_ctx_state0.rd_data[6]$_DFF_P_/D    0.628 (+0.273)   0.440 (+0.085)   0.441 (+0.086)            0.355
u_core.u_cabac.u_ctx_state0.rd_data[20]$_DFF_P_/D   0.628 (+0.270)   0.454 (+0.096)   0.442 (+0.084)            0.358
u_core.u_cabac.u_ctx_state0.rd_data[18]$_DFF_P_/D   0.708 (+0.349)   0.443 (+0.084)   0.412 (+0.053)            0.359
u_core.u_cabac.u_ctx_state0.rd_data[0]$_DFF_P_/D    0.603 (+0.241)   0.420 (+0.058)   0.443 (+0.080)            0.362
u_core.u_cabac.u_ctx_state0.rd_data[1]$_DFF_P_/D    0.597 (+0.234)   0.422 (+0.060)   0.431 (+0.069)            0.363
u_core.u_convert.u_coef_b0.rdata[27]$_DFF_P_/D      0.679 (+0.316)   0.429 (+0.066)   0.475 (+0.112)            0.363
u_core.u_cabac.u_ctx_state0.rd_data[7]$_DFF_P_/D    0.644 (+0.280)   0.454 (+0.090)   0.446 (+0.082)            0.364
u_core.u_cabac.u_ctx_state0.rd_data[9]$_DFF_P_/D    0.563 (+0.188)   0.459 (+0.083)   0.451 (+0.075)            0.376
u_core.u_convert.u_coef_b0.rdata[5]$_DFF_P_/D       0.624 (+0.247)   0.493 (+0.116)   0.433 (+0.056)            0.377
u_core.u_cabac.u_ctx_state0.rd_data[13]$_DFF_P_/D   0.592 (+0.214)   0.461 (+0.084)   0.460 (+0.082)            0.378
u_core.u_cabac.u_ctx_state0.rd_data[11]$_DFF_P_/D   0.575 (+0.197)   0.459 (+0.081)   0.452 (+0.074)            0.378
largest error                                               +0.504           +0.465           -0.123                 
mean error                                                  +0.288           +0.103           +0.066                 
=================================================  ===============  ===============  ===============  ===============

The global route is now within 0.15 ns on every endpoint, and the tree on
19 of 20; the logic of ``q_data[5]`` (from ``so_ready``) was rebuilt by
the repair on the global route. The placed stage remains 0.19 to 0.50 ns
optimistic. Timed on C1's final netlist with the placed estimates, the
error stays at
+0.24 to +0.37 ns, so it lies in the clock model, not in the later
repairs: the read port of ``u_cabac.u_ctx_state0`` (``B_CLK``) is about
0.55 ns ahead of the registers' mean on the routed tree, against the
0.8 ns that the tap aims at and that the model assumes. The tree stage
put it 0.72 ns ahead of its own registers; routing then made its branch
about 0.24 ns later and the register tree 0.16 ns later.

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

5 Not checked
=============

The sign-off command did not run on C1, so its slack, hold, port skew,
electrical and DRC checks on this layout are open; the equivalence check,
the own checks and the hand-off views were not run on it either. Only
the slow corner in func mode was compared; hold and the fast corner
appear only in the routed report above. The clock model's offsets are
read off R16's routed tree and were not checked against another layout
than C1. The routed column is the place-and-route tool's timer reading
the routed report's SPEF, which gave +0.092 ns on R16 and +0.205 ns on C1
against the report's +0.094 and +0.234 ns; the 0.03 ns on C1 was not
traced. Placement repair still runs on the kit's slower Liberty, so its
figures stay about 0.1 to 0.2 ns below these.
