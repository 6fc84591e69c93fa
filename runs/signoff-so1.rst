.. ----------------------------------------------------------------------------
.. signoff-so1.rst
.. Run SO1, first whole sign-off run
.. ----------------------------------------------------------------------------

===============================
Run SO1: first whole sign-off
===============================

The sign-off command ran every check on a saved copy of the layout of run R1
(``-D final=build/snap1``, 4 cores, 63 minutes), while the RTL had already
moved on by the list-port change. It passed 18 checks and failed 11.

1. Failures and causes
======================

The failures are listed below with the cause found for each.

==============  ===============================================  ====================================================================
Check           Report line                                      Cause and fix
==============  ===============================================  ====================================================================
structure       drivers that can fight: ``scan_out[0]``          One tie cell fed every constant output through buffers, the layout
                                                                 removed the buffers and joined those ports into one net. Each
                                                                 constant output now has a tie cell of its own (commit 268c458).
equiv           20 of 996 outputs differ                         The same joined net.
crossings       ``rst_n`` reaches ``u_core_reset.reset[*]``      Synthesis merged the scan bypass select into an AOI222 with a
                as a first stage                                 redundant term on ``rst_n``. The bypass is now built from kept kit
                                                                 cells (commit a38d54d). The shift-mode entry, which matched
                                                                 nothing, was dropped.
slack           setup -73 ps, ``lane_list_ready`` to the list    The list queue popped in the handshake cycle (fixed in a8734e2).
                queue; hold -0.4 ps in shift
electrical      slew 399 ps at the bank clock taps, 359 ps at    Bank tap buffers too weak, and the shared constant net.
                the constant outputs
ir              4.78 % on VDD at the descriptor queue RAMs       Open.
sdc             no budget for the scan ports in func             Budget of 40 % of the period added (commit f108465).
rtl             14,691 registers differ                          The layout was older than the RTL.
mutants         22 of 30                                         Only the workload run was listed; all twelve runs are now.
goals           no latency figures                               The same.
record          no ``runs/signoff.csv``                          Recorded by the next whole run.
==============  ===============================================  ====================================================================

2. What passed
==============

Lock, design, size, placement, grid, coverage (100 % of lines and branches),
LVS, bench, gate-level simulation, power (363 mW), parasitics, corners,
macros, routing, exceptions, clocks, constrained and DRC passed.
