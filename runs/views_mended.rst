==================================================
Read-back of the mended hand-off views of run R16
==================================================

.. sectnum::

The hand-off views were written again from the saved final layout of run
R16, by ``flow/write_views.tcl`` at commit 59f15df and the steps that
``make views`` runs after it (``scripts/liberty_supplies.py`` and
``scripts/lef_clip_notch.py``). The slow, typical and fast corners and
the shift and powerdown modes each had an OpenROAD session of their own,
on two threads. The views were read back by ``make check-views
VIEW_LAYOUT=...`` as in the run record "Read-back of the hand-off views
of run R16". The routed timing of the check read a fresh extraction of
the layout (``scripts/extract_corners.tcl``: the kit's rules at 1.0, 1.12
and 0.88 times nominal capacitance), because the saved SPEFs of R16 take
the fast corner at 0.79 times.

Results
=======

The five targets are given below before and after the mend.

====================  ==============  ===========================================
Target                R16 views       Mended views
====================  ==============  ===========================================
check-view-lef        FAIL            PASS, every pin shape free of obstructions
check-view-liberty    FAIL            PASS, 228 pins with their supplies at each
                                      corner
check-view-timing     FAIL, 981       PASS, largest difference 0 ps in each
                      figures over    figure and corner
                      10 ps
check-view-netlist    PASS            PASS
check-view-sdc        FAIL            PASS, SDC views of func, shift and
                                      powerdown
====================  ==============  ===========================================

The self-tests of the five checks, of the clipping step and of the Liberty
step pass.

Port timing
===========

The views are now written as sign-off times the layout. They read the
platform's cell Liberty, the kit's extraction at the corner's capacitance
factor, written as SPEF and read back, and the constraints without their
``set_driving_cell`` lines. Setup and hold then match the routed timing
to the picosecond, as the earlier record found for its rewritten views.

Clock-to-output still differed, by up to +98 ps at the slow corner. The
timing model writer gives an output's delay table over the load of the
block's net together with the chip's, and puts the block's own wire and
pins (the inside load) on the output pin as its capacitance. The table
meets the routed arrival at the inside load alone, although that arrival
already holds the constraints' port load. On a netlist of one buffer
with a 0.08 pF SPEF wire and a 0.02 pF port load, the table met the
routed arrival of 0.561 ns at 0.08 pF, not at 0.10 pF. Read at the
constraints' load alone, as the check and a chip's timing run read it,
the table of R16 gave 0.8 ns too little on ``ahb_readyout``, whose
inside load is 0.36 pF at the slow corner. A reader that adds the pin's
capacitance gets 13 to 98 ps too much at the slow corner, because the
port load is then counted twice.

The Liberty step therefore moves each output's table down its load axis
by the inside load less the port load of the constraints, and sets the
output pin's capacitance to 0. The table then runs over the chip's own
load on the pin, with the block's wire in the arc. On the one-buffer
netlist, OpenSTA read the mended view at a chip load of 0.02 pF to an
arrival of 0.56092 ns, the routed arrival, where the writer's own view
gave 0.60445 ns.

The largest difference of each corner and figure is given below, from
the generated table "Medano-XCD: Liberty port timing against routed
timing" that is kept beside this record.

=======  ============  =====  ==============  ============
Corner   Figure        Ports  R16 views (ps)  Mended (ps)
=======  ============  =====  ==============  ============
slow     setup         118    930             0
slow     hold          118    851             0
slow     clock to out  96     1886            0
typ      setup         118    637             0
typ      hold          118    546             0
typ      clock to out  96     1114            0
fast     setup         118    418             0
fast     hold          118    358             0
fast     clock to out  96     597             0
=======  ============  =====  ==============  ============

Two residuals stay. The figures meet at the constraints' load only, and
away from it the moved table keeps the driver's slope at the inside load
less the port load, where the block's driver sees the inside load plus
the chip's. This was not compared. The output transition of the view is
the driver's at a lumped load, without the wire's resistance, so it is
too sharp at the pin. On the one-buffer netlist it was 0.264 ns against
0.322 ns routed, and the check compares no transition.

Liberty supplies
================

The timing model writer gives no supply, so the Liberty step adds the
voltage map, the pg_pin groups VDD and VDD_SW (primary power) and VSS
(primary ground), and relates every pin to VSS and to one supply, and it
drops the three signal pins of the supplies. The supply of each port
comes from the views script, which follows the port's net to the cells
that load or drive it (antenna diodes left out) and reads the supply net
of their power pins. 163 ports relate to VDD, 57 to VDD_SW, and the eight
AHB inputs that reach no cell are given VDD.

Abstract LEF
============

The clipping step cuts each pin shape and supply tap out of the
obstructions of its own layer, one routing pitch of that layer wider on
every side (0.48 um on Metal2, 0.42 um on Metal3, 4 um on TopMetal2).
The 248 shapes of 231 pins are free, the notch stays free, and ten layers
still cover the L to within 20 um of its edges.

SDC and SPEF
============

The constraints of the shift and powerdown modes set their port budgets
against the registers' clock pins, and such an input delay cannot be
replaced in a session that holds the func mode's. Each of the two modes
is therefore written by a slow session of its own, without parasitics.
The views hold a SPEF of each corner, and the SDC check reads the slow
one.

Not checked
===========

The UPF view was not read back, for the reason that the earlier record
gives. The views were not read into a chip-level flow, so pin access is
judged from the obstructions and the output tables from the one-buffer
case, not from a chip's router and timing. The typical and fast SPEF
views are not read by any check. The views' extraction and the check's
are separate runs of the same rules and factors, so a fault common to
both would not be seen.
