=============================
ECO 1 testbench: first runs
=============================

The ECO 1 testbench (ECO 1 testbench document) was run on the release 1.0
RTL and on the RTL patched with the block budget, both with the ECO's data
folder. The patch is ``eco/eco1.patch`` of commit 39f5d5d. The cases and
the ECO 1 model's outputs are those of commit 76ce7e0. Every run used
``+period_ns=6.17`` and the bench as built by Verilator 5.046.

1 Results
=========

``make eco-bench-unpatched`` ran every entry on ``rtl/`` and ``make
eco-bench`` on ``build/eco/rtl``. The following table gives each entry's
verdict.

====================  ================================================  ==========
Entry                 Release 1.0 RTL                                   Patched
====================  ================================================  ==========
``workload``          Pass, 213 cycles a macroblock                     Pass, 211
``mixed``             Fails, output word 8 (``escapes``)                Pass
``switching``         Pass                                              Pass
``backpressure``      Pass                                              Pass
``core_reset``        Pass                                              Pass
``fabric_reset``      Pass                                              Pass
``power_cycle``       Pass                                              Pass
``powerdown_abort``   Pass                                              Pass
``registers``         Pass                                              Pass
``malformed``         Pass                                              Pass
``escapes``           Fails, output word 8                              Pass
``range_edges``       Fails, output word 17 (``edge_luma_intra``)       Pass
====================  ================================================  ==========

A run stops at its first failure, so each new case was also run alone on
the release 1.0 RTL (``+test=range_edges +case=NAME``). Every one fails at
the first word in which its ECO 1 output differs from release 1.0, as the
following table shows.

=======================  ==========================  ======================
Case                     First changed output word   Release 1.0 RTL
=======================  ==========================  ======================
``escapes``              8                           Fails at word 8
``large_levels``         12                          Fails at word 12
``edge_luma_intra``      17                          Fails at word 17
``beyond_luma_intra``    17                          Fails at word 17
``edge_luma_inter``      78                          Fails at word 78
``beyond_luma_inter``    78                          Fails at word 78
``edge_chroma_intra``    22                          Fails at word 22
``beyond_chroma_intra``  22                          Fails at word 22
``edge_chroma_inter``    78                          Fails at word 78
``beyond_chroma_inter``  78                          Fails at word 78
=======================  ==========================  ======================

The sign-off command's design and bench checks were run with the ECO's
sign-off configuration and design description, the bench section of the
latter replaced by the ECO bench's (``signoff run ... --only
design,bench``). Both passed (14 and 16 items), with this note:

::

   note: the runs took 43 s in all; over 40 s makes gatesim and mutants slow

The holds of the stalled pass were then shortened from at most 600 to at
most 300 cycles, and both checks passed again (``bench`` in 63 s with the
build) without the note. The release 1.0 column of the first table was
taken with the holds of at most 600 cycles. A failing run stops at the
first word that differs from the expected output, which the holds do not
move.

2 Rate
======

The requantizer specification states that no block waits for the rule
(section 8.5). The clean pass of each case was timed on both RTLs, on the
release 1.0 RTL with the release 1.0 outputs (``+cases=tests/cases``) so
that it runs to the end. The table below gives the cycles from the first
word offered to 500 cycles after the last output word, and the cycles in
which the input link refused an offered word.

=======================  ============  ============  ==============  ==============
Case                     Cycles, 1.0   Cycles, 1.1   Refusals, 1.0   Refusals, 1.1
=======================  ============  ============  ==============  ==============
``escapes``              62,860        59,784        39,587          37,255
``large_levels``         24,512        21,132        18              18
``edge_luma_intra``      4,788         4,761         0               0
``beyond_luma_intra``    4,766         4,748         0               0
``edge_luma_inter``      6,391         6,312         10              10
``beyond_luma_inter``    6,413         6,312         10              10
``edge_chroma_intra``    5,483         5,479         0               0
``beyond_chroma_intra``  5,483         5,479         0               0
``edge_chroma_inter``    6,683         6,675         10              10
``beyond_chroma_inter``  6,683         6,675         10              10
=======================  ============  ============  ==============  ==============

No case takes longer with the patch, and the input link is held off no
more often. The changed blocks code fewer bins, which shortens the cases.
The ``escapes`` pass of release 1.1 starts with its words already waiting
after the power-down, so its first cycles differ from the other passes.

3 Back-pressure and power-down
==============================

In the stalled pass of ``escapes`` the input link stopped at word 330
under the first output hold, so every stage held part of the I picture,
whose blocks the rule changes. The first picture of ``large_levels``
(332 output words) fills the packer's FIFO, but its 222 input words fit
in the input FIFO. The range cases fit in both FIFOs, so their holds
cannot reach the requantizer.

``pwr_req`` fell halfway through the input of the I picture of
``escapes``. ``pwr_ack`` fell 48,232 edges later on the patched RTL
(50,862 on release 1.0) with the picture's 1,191 output words passed, and
the whole case then matched after the power-up.

4 Later patch
=============

The patch of commit 75f180a, which loads an intra block's record with its
last levels, was run with ``make eco-bench`` on the same bench. Every
entry passed, ``workload`` gave 210 cycles a macroblock, and every clean
pass of the rate table took the same or one cycle fewer than with the
patch of 39f5d5d (``escapes`` 59,784, ``large_levels`` 21,130). The
power-down of ``escapes`` again came 48,232 edges after ``pwr_req`` fell.
Sign-off's design and bench checks, run as in section 1, passed again
(14 and 16 items, ``bench_mb_cycles`` 210) without a note on the time.

5 Not run
=========

The bench was not run on a synthesized or routed netlist, and sign-off's
coverage, mutant and gate-level checks were not run on the ECO bench.
