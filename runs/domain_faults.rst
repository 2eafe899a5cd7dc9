==========================================
Placement: domain faults and placed timing
==========================================

The first placements (P2) failed the project's clamp check with 502
violations. Buffers that the placer added on ``scan_en`` were placed in
PD_SW and drove the scan-enable pins of always-on flip-flops, five clamps of
the table address had been rebuilt into PD_SW cells by repair, and one slew
buffer in PD_SW fed the register file. With PD_SW off, each of these would
put an unknown value into the always-on domain.

The cause was the rule that sorted added cells into domains. A buffer whose
driver was itself a misplaced buffer stayed in PD_SW. The rule now puts an
added cell in PD_SW only when a path into it starts in PD_SW, and in PD_AON
behind a clamp or when it reaches PD_AON cells or ports. ``scan_en`` and the
PD_SW reset get one buffer tree for each domain, the kit cells of the RTL
are held from synthesis on, and the supply pins of added cells are written
to the DEF, which D4 lacked for 1,570 cells.

=======  ==========================  ==========  ============  ===========
Run      Change                      WNS (ns)    TNS (ns)      Clamp check
=======  ==========================  ==========  ============  ===========
P2       first placement             -0.877      -510          502 faults
D4       domain rule, trees          -1.003      -606          no supplies
D5       supplies written            -0.717      -523          pass
D8       kit Liberty in repair       -0.679      -451          pass
D33      registers at pins, repair   -0.753      -539          pass
=======  ==========================  ==========  ============  ===========

The flow had repaired against the platform's copy of the cell Liberty,
about 5% faster than the kit's, so repair saw -0.39 ns where the report read
-0.72 ns. Both now read the kit's. A FIFO read register placed 700 um from
its macro lost 0.25 ns, and registers are now held beside the SRAM data pins
and the link pins. Single runs move WNS by 0.15 to 0.25 ns for a one-cell
change, so smaller flow effects were not judged.

The remaining misses are logic depth in the RTL: the intra predictor (52
cells on the worst path), the binarizer's level path (41), the remapper's
skip loop (37) and the coder's context initialization (27). They went back
to the RTL. 22 of the 79 link registers still lie more than 50 um from their
pins, and placement with the full array waits for the outline of the next
record.
