=====================
Medano-XCD: run table
=====================

Each run that decided something is listed below with the stage it reached.
Timing is at the slow corner in func mode with 5% OCV and 0.18 ns
uncertainty, from the placed database with ideal clocks and the SRAM clock
pins modelled 0.8 ns early. Utilization is cell area over the L's core area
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

Records: :doc:`size_first_synthesis`.
