=====================================
First full synthesis: the size misses
=====================================

The first synthesis with every unit in place (S4, commit 10ee9f1) gave
231,344 cells, more than twice the planned 105,000 and above the 150,000
cells that one level can be signed off at on this machine. Global placement
on the first L (3030 by 2020 um) stopped at 142.6% of the free area.

The per-unit count showed where the excess lies.

=========================  =========  =========
Unit                       Planned    S4
=========================  =========  =========
Conversion array           45,000     118,104
Requantizer, intra pred.   16,000     55,855
Remapper                   10,000     16,693
Binarizer                  9,000      13,566
All other units            41,000     27,126
Total                      121,000    231,344
=========================  =========  =========

A dot-product unit pair came to about 24,000 cells against the planned
15,000, and the array's buffers added 46,000 cells of random-access
multiplexers. The requantizer carried five multiplier lanes where three meet
the rate, and rebuilt fifteen edge pixels in parallel. Setting ``DOT_UNITS``
to 2 alone (S5) still gave 193,257 cells.

The fix is in the RTL, not the outline. The conversion array is being
rebuilt around the even and odd symmetry of its matrices, which halves the
multipliers, with shift-register buffers in place of the multiplexers. The
requantizer keeps three lanes and rebuilds edge pixels three at a time. The
outline stays at its first value until RTL freeze.

Placement of the earlier 101,234-cell netlist (P2), with the array still a
stub, shows the timing picture for the rest of the design: WNS -0.877 ns,
with the intra predictor's column pass the worst (1,223 endpoints), then the
coder's context initialization (-0.597 ns), the remapper (-0.374 ns) and
the binarizer (-0.240 ns). Without the early SRAM clock the SRAM read
paths also fail by 0.18 to 0.55 ns.
