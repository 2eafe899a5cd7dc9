========================
Port slack on layout R19
========================

``make port-slack`` gives the worst setup and hold slack of each port
group of the port budgets and of the power handshake, in func and
powerdown mode at the slow and fast corners. Each mode and corner is timed
in an OpenROAD session of its own, with the platform's cell Liberty, the
kit's SRAM views and the routed report's SPEF of the corner, as the routed
report times the layout. It was run on layout R19 of commit 9d89d8d from
copies of its final DEF and SPEFs, without rebuilding the flow (``make -o
final port-slack``, two threads). The four sessions took 10 minutes. Its
figures fill the port budget tables of the integration notes.

1 Result
========

Every group meets setup and hold in both modes at both corners. The least
margins are hold at the fast corner: +0.109 ns on the AHB-Lite inputs and
+0.175 ns on the stream inputs. Lines from ``build/flow/port_slack.txt``:

.. code-block:: text

   group            ports  mode       setup slow setup fast  hold slow hold fast
   stream_in           41  func           +0.232     +2.240     +0.473    +0.175
   stream_in           41  powerdown        none       none       none      none
   stream_out          41  func           +0.974     +2.714     +0.813    +0.265
   core_reset           1  func           +2.222     +2.936     +0.596    +0.303
   core_scan_out       18  func           +0.636     +2.546     +1.150    +0.385
   ahb_in              63  func           +2.000     +3.330     +0.356    +0.109
   power_request        1  func           +5.466     +5.793       none      none

The worst setup path of the stream inputs ends at ``u_core.u_nal.q_data[1]``
and that of the stream outputs starts at the clamp enable
``u_aon.u_power_seq.iso_en``. The resets' figures are recovery and removal
checks. In powerdown mode the stream inputs have no timed path, since the
PD_SW clock is stopped, and every fabric_clk group and the power
handshake give the same figures as in func mode.

2 Checks of the script
======================

Each group names its ports as the constraints do. The script stops before
any timing when a name or pattern of a group matches no port, when a data
port lies in no group or in two, when a group mixes inputs and outputs, or
when the SPEF is missing or leaves more than 1000 drivers unannotated.
Two of these were seen to fail. A folder without SPEFs stopped the first
session at once:

.. code-block:: text

   Error: port_slack.tcl, 28 port_slack: no SPEF at /var/cache/medano_integ/no_such_run/final_slow.spef
   make: *** [Makefile:125: port-slack] Error 1

A copy of the script whose power acknowledge group named ``pwr_acknowledge``
stopped after reading the DEF:

.. code-block:: text

   Error: port_slack_bad_group.tcl, 93 port_slack: group power_ack does not match
   build/flow/final/medano_xcd.def, which has no port pwr_acknowledge

3 Static drop rows
==================

``make ir-rows`` prints the rows of the static drop table of the
integration notes from a sign-off run's ir results: the worst node of each
rail at the workload, 1.25 times that, and what is left of 2% for the
chip's grid. On the results of whole run S4 (an older copy of R16) it
printed 0.129%, 0.437% and 0.520% for VDD, VDD_SW and VSS at the workload,
the figures of that run's ir check. A folder without ir results and a
voltage table holding only its header each stopped it with a message.

4 Not checked
=============

The port slack is the flow's timing and has not been compared with
sign-off, whose whole run S5 on R19 is still to come. The script reads the
SPEF before the constraints, so that the budgets count from the mean
arrival on routed wires, where the routed report reads the constraints
first; its figures were not compared with the routed report path by path.
Shift mode and the typical corner are not timed. The static drop rows of
R19 wait for the results of S5.
