============================================
S1: first whole sign-off run, earlier layout
============================================

The first ``signoff run signoff/medano_xcd.toml`` ran on the final DEF and
GDS of an earlier routing of the RTL of commit 41701c1, with the netlist of
that synthesis, on the machine that this project used before its present
one. That machine was replaced while the run's DRC was still going, so the
run has no verdict and its reports were not kept. The figures below are
those noted from its report while it ran.

.. code-block:: text

   PASS   design size bench coverage placement grid antenna macros corners
          lvs constrained exceptions sdc; hold in every mode
   OPEN   mutants (the bench of that commit)
   ERROR  rtl structure crossings equiv gatesim power ir: the netlist reader
          stopped at "Cannot add cell scan_en_aon_0_0 because a signal with
          the same name" exists
   FAIL   parasitics: 3,828 scan_en_* nets unannotated, same cause
   FAIL   electrical: 18 pins over their slew limit (remap59881/A1 3.24 ns),
          5 over their capacitance limit (u_binarize.cur[2], 483 fF)
   FAIL   slack: func slow -1.133 ns, u_binarize cur[2] to bin[2];
          shift -8.27 ns, core_rst_n to u_regfile.u_core_rst_sync.stage1/D
   FAIL   clocks: port_skew core_clk 0.744 ns at the slow corner,
          u_table_port index registers
   (DRC had not finished)

What followed from it, in this order:

* The flow's new nets took their buffer's instance name (``scan_en_aon_0_0``
  for both), which the netlist reader refuses; nets are now named
  ``NAME_net`` (commit 20d6d45). Every check that stopped on it ran in the
  next whole run (:doc:`routed_signoff`).
* The slew and capacitance misses were on long routed nets that no repair
  after placement saw: limits, hold and setup are now repaired on the global
  route and again on extracted wires after detailed routing.
* The shift-mode miss came from the crossing bound counting the port's
  budget; see :doc:`routed_signoff` for its end.
* The port skew came from always-on registers clocked ahead of the mean,
  which the PD_SW delay cell sets.
