.. ----------------------------------------------------------------------------
.. signoff-so2.rst
.. Run SO2, whole sign-off run on layout R2
.. ----------------------------------------------------------------------------

===============================
Run SO2: sign-off of layout R2
===============================

The sign-off command ran every check on a saved copy of the layout of run R2
(commit 34e4e53 of the repository, flow 4e2bd8e, ``-D final=build/snap2``,
8 cores, 44 minutes, recorded with ``--record`` into ``runs/signoff.csv``). The
RTL, synthesized netlist and layout were all current. It passed 25 checks and
failed three.

1. Failures
===========

The report lines of the failing checks are listed below.

==============  ==========================================================================
Check           Report line
==============  ==========================================================================
electrical      slew/func/SS, slew/shift/SS: 4 pins over, worst ``bank_clock_151653/A``
                179.8 ps (at most 160)
electrical      port_buffers: ``lane_list_ready[1]``, ``lane_rd_valid[2]``,
                ``lane_shrink_lines[11]``, ``lane_shrink_lines[7]`` meet logic with no buffer
slack           hold/func/FF -2.7 ps, ``lane_rd_offset[3]`` to ``request_offset[3]``
slack           hold/shift/SS -15.9 ps, ``axil_rst_n`` to ``u_axil_reset.reset_meta``
ir              drop/VDD 4.78 % (33.5 mV) at ``u_intake.gen_ram[0]``, drop/VSS 4.37 %
==============  ==========================================================================

2. Figures
==========

The main figures of the run are listed below.

=============================  ===================
Figure                         Value
=============================  ===================
Setup slack, SS                +3.7 ps
Hold slack, worst mode/corner  -15.9 ps
Placed cells                   106,779
Utilization                    64.9 %
Port-register skew             31 ps
Clock latency                  397 ps
Clock slew at registers, TT    32 ps
Power                          360 mW (291 mW macros)
Lines and branches covered     100 %, 100 %
Mutants caught                 96.7 %, 95 % in control
Router violations, DRC         0, 0 (94,190 stock markers)
=============================  ===================

3. Diagnosis
============

The setup paths that the layout's own report shows at -58 ps start at
``test_mode``, which the layout constraints left free, into the lane clock
gates. Sign-off holds ``test_mode`` by case analysis in both modes, so those
paths do not exist there; the layout constraints now give ``test_mode`` the
three-cycle window of ``scan_en`` (commit 34e4e53). The remaining failures are
layout work: the bank clock tap buffers, port buffers removed by repair, the
hold margin at FF and of the reset inputs in the shift mode, and the grid at
the register files of the north-west corner. They stand in the pending list.
