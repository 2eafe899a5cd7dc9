=====================================================
Clock report on layout R16 rebuilt at commit a302655
=====================================================

``make clock-report`` measures the insertion delay and skew of core_clk and
fabric_clk on the routed layout, for every register and SRAM clock pin, by
domain and over the port registers, at the slow, typical and fast corners
in func and powerdown mode. It was run on the final DEF of layout R16
rebuilt at commit a302655, with two threads. The layout was extracted once
at the three corners (3.5 minutes), and each mode and corner was timed in
an OpenROAD session of its own (about 3 minutes each). The table goes to the
integration notes.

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

Not checked
===========

Shift mode is not reported, since its clock trees are those of func mode
(sign-off's clocks check reads the same arrivals in both). No register of
the block is clocked on a falling edge, so the script's falling-edge branch
has run on no sink. Every check that the scripts make was seen to fail
once on a bad input: a missing SPEF or DEF stops the extraction and the
report before any timing, and a routed report whose mean differs from the
report's stops the table.
