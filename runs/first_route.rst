==========================================
First routing: clock taps and hold misses
==========================================

The flow now builds the clock tree, routes and writes a GDS. The SRAM clock
pins are taken off the tree while it is built and given branches of their
own, aimed 0.8 ns ahead of the registers' mean arrival, from the PD_SW gate
for the switched SRAMs and from the core_clk root for the table SRAMs.

The first global route (R1) overflowed by 219 at the pin corner, the output
FIFO's edge and the SRAM column, and detailed routing was not started. The
output FIFO was moved 190 um down from the pins, the VLC tables were
lowered from the always-on region's edge and the pins kept 0.3 um clear of
the notch, after R5 showed every pin touching it. From R8 on, global
routing ends with no overflow and the router with no violation.

The routed timing of R11, extracted with the platform's rules, reads:

.. code-block:: text

   func mode, routed, propagated clocks
     slow  WNS   -0.310 ns  TNS   -10.60 ns  hold   -0.741 ns
     fast  WNS    2.091 ns  TNS     0.000 ns  hold   -0.335 ns

The hold misses come from the taps. The tree builder's placement estimates
put the register tree 0.6 to 0.9 ns later than extraction after routing,
while the tap branches are mostly delay cells, whose delay hardly changes.
After routing the SRAM clock pins are 0.2 to 1.2 ns ahead of the registers'
mean instead of 0.8 ns, and the seven table SRAMs clock later than the
always-on registers that drive them, whose hold time at the slow corner is
about 1.06 ns. Judging the taps on the global route instead (R9) made it
worse and was reverted. The next fixes are to aim the table SRAMs at the
always-on registers' mean arrival, and to repair hold after routing within
each domain.

Two port items are open. ``scan_mode`` has no port buffer, and the
``so_*`` outputs are driven by the clamps, which must stay untouched, with
no room for a buffer at the pin. ``core_rst_n`` into the fabric-side
synchronizer misses its 6 ns bound on placement estimates by 1.05 ns,
because its input delay counts from the reference pin's latency.

Not run on R11: the sign-off command's whole run. The whole run of the
earlier layout is in :doc:`signoff_first`.
