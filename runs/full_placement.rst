======================================
Full placement on the provisional box
======================================

With ``DOT_UNITS`` at 2 and the array and requantizer reworked, synthesis
gives 151,601 cells (array 52,730, requantizer with intra predictor 39,927).
That still did not fit the first L of 3030 by 2020 um, which was sized for
1.9 mm2 of cells. The outline is a first value in the specification, to be
re-derived from synthesis, so the flow now derives the L, the notch, the
always-on region's place, the macro column, pins and taps from the box's
width and height. The box is provisionally 3600 by 2400 um until RTL freeze.

Run F1 is the CI flow on a clean checkout of commit 41701c1, at 8 threads,
from synthesis to the floorplan check and the early sign-off in about nine
minutes of the nineteen that CI took. The placed report reads:

.. code-block:: text

   slow corner, func mode, placed, ideal clocks
     WNS    -0.471 ns
   with the SRAM clock pins 0.8 ns early
     WNS     0.246 ns
     TNS     0.000 ns
     hold    0.175 ns (slow corner only)
     failing endpoints 0

The milestone figure is the second block, because the SRAM clock pins are
taken from the early tap of the tree and the clock tree is not yet built.
The floorplan check passes: the notch is empty, every u_aon cell lies in
PD_AON, 20 chains hold all 24,647 scan flops (1,498 or 1,499 in each PD_SW
chain, 201 and 137 in the always-on ones), and utilization is 62.5% of the
L (PD_AON 61.5%, PD_SW 62.6%). The early sign-off passes its sdc,
constrained and exceptions checks in every mode.

=============================  ===========  ===========
Figure                         D33 (stub)   F1 (full)
=============================  ===========  ===========
Synthesized cells              100,432      151,601
WNS, SRAM clock early (ns)     -0.753       +0.246
Failing endpoints              1,610        0
Utilization of the L           70.0%        62.5%
=============================  ===========  ===========

Not checked here: hold at the fast corner, clock skew, and anything after
the clock tree. The synthesized count lies just above the 150,000 cells
that one level can be signed off at on this machine.
