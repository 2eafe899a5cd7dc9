===============
ECO 1 testbench
===============

.. sectnum::

Design
======

The ECO 1 testbench is the release 1.0 top-level testbench (Medano-XCD
top-level testbench) with two runs added for the block budget of release
1.1 (Requantizer and intra predictor, section 8.3). It runs on the patched
RTL in ``build/eco/rtl`` and compares the output link with the ECO 1
model's outputs. The release 1.0 files in ``tb/`` are not changed. Make
writes a copy of ``xcd_tb.sv`` to ``build/eco/tb`` with
``eco/tb/xcd_tb.patch`` applied, which includes the new runs, adds them to
the run list and reads ``+base_cases``.

The bench is built from the files below.

================================  ============================================
File                              Contents
================================  ============================================
``tb/*.sv`` but ``xcd_tb.sv``     Release 1.0 bench modules, unchanged
``build/eco/tb/xcd_tb.sv``        Release 1.0 top with the patch applied
``eco/tb/xcd_tb_eco1.svh``        The runs ``escapes`` and ``range_edges``
``eco/tb/xcd_tb_eco1_checker.sv`` Assertions on the power-down drain
``eco/tb/bench.json``             Bench section of the ECO design description
================================  ============================================

Data
====

``make eco-cases`` writes the data folder ``build/eco/cases``. It copies
``tests/cases`` and then every folder of ``eco/cases`` over the case of the
same name, so a case whose output the rule changes takes the ECO 1 model's
``expected.hex`` and every other case keeps its release 1.0 one. A folder
of ``eco/cases`` without a case in ``tests/cases`` stops the target. Every
entry of the bench is given ``+cases=build/eco/cases``.

The release 1.0 outputs are read from ``tests/cases`` (``+base_cases``
changes the folder). The new runs compare them unit by unit with the
expected output, and a unit (one picture) that differs in any word or in
length is taken to carry changed blocks. A case must have as many output
units as release 1.0 and as input access units, or the run fails.

Runs
====

Each case of a new run is streamed twice, each time after a power cycle:
once on a clean link, and once with output stalls over its changed units.
In the escapes run the clean pass of ``escapes`` is the one that follows
its power-down. The runs are listed below.

===============  ==================================  ==========================================
Run              Cases                               Checks beyond the output comparison
===============  ==================================  ==========================================
``escapes``      ``escapes``, ``large_levels``       ``PIC_COUNT`` and ``MB_COUNT`` after the
                                                     clean pass, output stalls over changed
                                                     units that reach the input link, a
                                                     power-down inside the first changed
                                                     picture of ``escapes``
``range_edges``  ``edge_`` and ``beyond_`` cases     ``PIC_COUNT`` and ``MB_COUNT`` after the
                 of luma and chroma, intra and       clean pass, output stalls over changed
                 inter, ``dc_room_edge``,            units
                 ``right_block_charge``
===============  ==================================  ==========================================

``dc_room_edge`` holds one intra Cb block whose chroma DC levels use up
the component's DC budget. DC 1 is halved and DC 2 shifted by 5, which
leaves an odd room of 195, and the cost of DC 3 shifted by 6 is exactly
195. A judge that loses one unit of that room shifts DC 3 once more
(level 3 in place of 6), so the case fails. The stream is found by
``tests/model/dc_room_edge.py``.

``right_block_charge`` holds one intra Cb block whose right 4x4 block
carries levels 1643 and 1659 in columns 0 and 1 of row 1, which leave the
lanes together on lanes 1 and 2. Both costs (131,440 and 165,900) have bit
17 set, so bit 18 of the save row ``save_b2`` is set and the charge of
297,340 takes a shift of 2. A judge that loses that bit sees 35,196 and
keeps both levels whole, so the case fails. The stream is found by
``tests/model/right_block_charge.py``.

``+case=NAME`` replaces the cases of a run with a list separated by
commas. The clean pass prints the cycles that the case took, from the
first word offered to 500 cycles after the last output word, and the
cycles in which the input link refused an offered word.

Stalled output
--------------

In the stalled pass ``si_valid`` is idle in 30% of cycles. ``so_ready`` is
held low from the cycle in which the first word of the first changed
picture is taken, until the input link has refused an offered word for
200 cycles. Every stage back to the input link then waits with that
picture inside, the requantizer included. Holds of 20 to 300 cycles then
alternate with 1 to 40 cycles in which ``so_ready`` is high in 60% of
cycles, until the last changed unit has been received.

The packer keeps a picture's words in its output FIFO (256 words) until
the picture's verdict, and the input FIFO takes 252 words, so a case that
fits in both cannot be held back to the requantizer from the output. That
holds for every range case and for the input of ``large_levels``, whose
first picture (332 words) still fills the output FIFO. For such a case
the first hold ends once the whole case is taken and the input is idle
for 200 cycles. The escapes run fails unless a hold of its cases reached
the input link, which ``escapes`` does.

Power-down inside a changed picture
-----------------------------------

The escapes run queues ``escapes`` up to the end of its first changed
picture, and the whole case behind it. ``pwr_req`` falls once half of that
picture's input words are taken. The block must finish the picture, and
``pwr_ack`` must fall with exactly the picture's input and output words
passed (Medano-XCD interface specification, section 7.3). No word may be
taken in the 300 cycles that follow, and the whole case must then match
from a fresh power-up, so no cost or sum of the rule survives the power
cycle. The power controller waits up to twice ``PD_TIMEOUT`` for
``pwr_ack`` in this pass, because the rest of the picture can take longer
than its usual bound.

Assertions
==========

The assertions below are added to those of release 1.0 and hold in every
run. They are sampled at ``core_clk``, and a failure prints ``BENCH
FAIL`` and ends the run. Edge 1 is the first edge that samples
``pwr_req`` low.

========================  ==============================================================
Assertion                 Rule
========================  ==============================================================
``no_unit_in_drain``      A word that opens an input access unit is taken no later than
                          edge 4, one edge after the drain starts, because ``si_ready``
                          is registered
``input_closed_at_off``   ``pwr_ack`` falls only between input access units, except at a
                          core reset or after the power-down timeout
``output_closed_at_off``  ``pwr_ack`` falls only between output access units, with the
                          same exceptions
========================  ==============================================================

``tests/checks/eco_drain_bad/run`` drives the checker alone with a legal
power-down, which must leave it quiet, and with one sequence that breaks
each rule, which must fire that rule's message.

The rule's cost (section 8.5 of the requantizer specification) is not
asserted. A changed block is coded with other bins, so its case's output
and timing change with the levels, and the clean pass's cycle count is
compared with release 1.0 in the run record instead.

Bench section
=============

``eco/tb/bench.json`` holds the bench section of the ECO design
description. It lists the release 1.0 entries and the two new ones, each
with ``+cases=build/eco/cases``, which is the twelve runs that sign-off
allows. The data folders are ``build/eco/cases`` and ``tests/cases``, and
``eco/tb`` is the include folder.

Running
=======

The targets below build the bench in Verilator into a folder of their
own and run every entry of ``eco/tb/bench.json`` from the project's root,
with ``+period_ns=6.17`` added, four runs at a time.

===============================  ==================  ==========================================
Target                           RTL                 Passes when
===============================  ==================  ==========================================
``make eco-bench``               ``build/eco/rtl``   Every run ends with ``BENCH PASS``
``make eco-bench-unpatched``     ``rtl/`` (1.0)      ``mixed``, ``escapes`` and ``range_edges``
                                                     end in ``BENCH FAIL``, every other run
                                                     passes
===============================  ==================  ==========================================

``eco-bench`` makes ``build/eco/rtl`` through ``eco-rtl``. Both targets
call ``eco/bench.py``, which rebuilds the bench only when a source or the
command changes and writes each run's log beside it. ``--only test=NAME``
runs one entry.
