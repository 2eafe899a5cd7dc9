===================================
Clock report on layouts R16 and R19
===================================

``make clock-report`` measures the insertion delay and skew of core_clk and
fabric_clk on the routed layout, for every register and SRAM clock pin, by
domain and over the port registers, at the slow, typical and fast corners
in func and powerdown mode. It was run on the final DEF of layout R16
rebuilt at commit a302655, with two threads. The layout was extracted once
at the three corners (3.5 minutes), and each mode and corner was timed in
an OpenROAD session of its own (about 3 minutes each). The table goes to the
integration notes. The same report on the release layout R19 follows in
its own section.

Fast corner of the routed report
================================

The routed report writes its fast SPEF after two capacitance adjustments,
1.12 and then 0.88 / 1.12, taking them as cumulative. They are not: each
scales the extracted values, so the fast SPEF holds 0.79 times the kit's
nominal capacitance instead of 0.88 times.

==================  ==============  ===============  ===============
Total capacitance   Routed report   Clock report     Whole run S4
==================  ==============  ===============  ===============
slow corner         1615.3 pF       1615.3 pF        1615.3 pF
typical corner      not written     1442.2 pF        1442.2 pF
fast corner         1133.2 pF       1269.1 pF        1269.1 pF
==================  ==============  ===============  ===============

With the routed report's fast SPEF, core_clk's registers' mean arrival at
the fast corner read 1.302 ns against sign-off's 1.338 ns, and the port
registers' offset 0.296 ns against 0.316 ns. The clock report therefore
extracts its own SPEFs, each factor applied once to the extraction, and
then agrees with sign-off at every corner. The routed report's fast-corner
figures (hold +0.090 ns on R16) are still taken on the lower capacitance,
and this stays open in the flow.

Figures against sign-off
========================

Whole run S4 timed an older copy of the same layout. Its clocks check
counts the registers on port paths and their distance from the registers'
mean, which the clock report gives as the port registers' offset. Times
are in ns.

==================================  ========================  ========================
Slow / typical / fast corner        Clock report              Whole run S4
==================================  ========================  ========================
core_clk mean, func                 3.074 / 1.971 / 1.338     3.074 / 1.971 / 1.338
core_clk mean, powerdown            2.226 / 1.392 / 0.929     2.226 / 1.392 / 0.929
fabric_clk mean                     0.944 / 0.608 / 0.421     0.944 / 0.608 / 0.421
core_clk port offset, func          0.633 / 0.441 / 0.316     0.633 / 0.441 / 0.316
core_clk port offset, powerdown     0.574 / 0.367 / 0.253     0.574 / 0.367 / 0.253
fabric_clk port offset              0.109 / 0.093 / 0.080     0.109 / 0.093 / 0.080
core_clk port registers, func       239 / 239 / 239           239 / 239 / 239
core_clk port registers, powerdown  7 / 7 / 7                 7 / 7 / 7
fabric_clk port registers           138 / 138 / 138           138 / 138 / 138
core_clk register skew, slow        1.111                     1.111
==================================  ========================  ========================

The port registers are those with a timed path from an input or to an
output whose delay is set against a clock. The first version of the
script also counted the power handshake's synchronizer and acknowledge
flop, which a maximum delay alone bounds, and found 241 port registers of
core_clk in func mode. Leaving them out gives sign-off's 239.

Layout R19
==========

The report was run again on layout R19 of commit 9d89d8d, the release
layout, from copies of its final DEF, routed report and netlist, without
rebuilding the flow (``make -o final clock-report``, two threads). The
extraction took 3 minutes and each of the six sessions about 2.7 minutes.
The registers' mean of core_clk at the slow corner in func mode, 3.0391
ns, agrees with R19's routed report (3.039 ns).

On R16 the always-on registers of core_clk hung from the root beside the
PD_SW branch, and per-leaf delay cells brought them only part of the way
to the PD_SW registers. On R19 they hang behind ``aon_clock_hold`` as one
branch, which the tree builder balances against the PD_SW branch and the
ECO stage trims once more on routed wires (the closure record, section
1). The always-on branch now arrives with the PD_SW registers, so the
register skew of core_clk falls from 1.111 to 0.194 ns at the slow corner
and the port registers come within 0.12 ns of the mean at every corner.

==================================  ========================  ========================
Slow / typical / fast corner, ns    R16                       R19
==================================  ========================  ========================
core_clk mean, func                 3.074 / 1.971 / 1.338     3.039 / 1.947 / 1.319
core_clk mean, powerdown            2.226 / 1.392 / 0.929     3.008 / 1.855 / 1.214
core_clk register skew, func        1.111 / 0.727 / 0.517     0.194 / 0.228 / 0.230
core_clk register skew, powerdown   0.679 / 0.431 / 0.293     0.116 / 0.077 / 0.059
SRAM clock pins' mean, func         1.932 / 1.255 / 0.860     2.107 / 1.362 / 0.931
core_clk port offset, func          0.633 / 0.441 / 0.316     0.085 / 0.112 / 0.119
core_clk port offset, powerdown     0.574 / 0.367 / 0.253     0.065 / 0.044 / 0.032
fabric_clk mean                     0.944 / 0.608 / 0.421     0.916 / 0.578 / 0.390
fabric_clk port offset              0.109 / 0.093 / 0.080     0.036 / 0.020 / 0.010
core_clk port registers, func       239                       240
core_clk port registers, powerdown  7                         7
fabric_clk port registers           138                       138
==================================  ========================  ========================

The means of func and powerdown mode now differ by 31 ps at the slow
corner, where they differed by 0.85 ns. The SRAM clock pins lead the
registers' mean by 0.93 ns at the slow corner (1.14 ns on R16). The port
offset of core_clk in func mode is largest at the fast corner (0.119 ns,
at ``u_aon.u_power_seq.drain_req``). The trims balance the two branches
at the slow corner only, which is the likely cause, and this was not
examined further. The offset stays within the limit of 0.5 ns and the aim
of 0.35 ns at every corner. R19 has 12 more registers of core_clk than
R16, as many as the release registers of the PD_SW reset, and one more
port register in func mode, which was not traced.

Not checked
===========

R19's figures are not yet compared with sign-off, whose whole run S5 on
the same layout is still to come. Shift mode is not reported, since its
clock trees are those of func mode
(sign-off's clocks check reads the same arrivals in both). No register of
the block is clocked on a falling edge, so the script's falling-edge branch
has run on no sink. Every check that the scripts make was seen to fail
once on a bad input: a missing SPEF or DEF stops the extraction and the
report before any timing, and a routed report whose mean differs from the
report's stops the table.
