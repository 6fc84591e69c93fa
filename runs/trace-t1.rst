.. ----------------------------------------------------------------------------
.. trace-t1.rst
.. Run T1: two changes of revision 3 traced to their paths
.. ----------------------------------------------------------------------------

=========================================================
Run T1: two changes of revision 3 traced to their paths
=========================================================

Release 1.2 left two changes between revisions 2 and 3 untraced: hold slack
in shift mode at FF rose from +2.9 to +3.8 ps at ``lane_list_ready[2]``, and
the minimum period of ``axil_clk`` in the SS timing model grew from 1,074.75
to 1,085.50 ps. Run T1 read the build of release 1.2's ``make signoff`` (runs
SO9, SO10 and views run V3); it built and changed nothing.

1. Hold in shift mode at FF
===========================

Read from the sign-off command's own path reports of SO9 and SO10
(``timing/shift/FF/hold.rpt`` of each). The path is the same in both:
``lane_list_ready[2]`` through its port buffer, two hold buffers and one
gate to lane 2's ``list_loaded``. Every cell and wire delay on it, and the
capture clock's arrival (221.5 ps), are equal to the 0.1 ps in both. The
input delay differs: the port budget counts from the register whose clock
arrival is nearest the tree's mean arrival, and that register is
``gen_lane[3].u_lane.list_memory[30][12]`` (arrival 190.5 ps) in SO9 and
``gen_lane[2].u_lane.u_scoreboard.head_onehot[72]`` (191.4 ps) in SO10. The
launch thus starts 0.9 ps later, which is the whole change of slack. The
reason the reference moved is that the mean arrival moved by less than a
picosecond between the two layouts; which wires of the ECO moved it was not
looked for.

2. Minimum period of ``axil_clk`` in the models
===============================================

A session of the layout tool read each revision's final database with views
run V3's SS parasitics and the views' constraints, as the views' own session
does, and reported the worst ``axil_clk`` register-to-register paths at SS:

.. code-block:: tcl

   foreach lib $::env(LIB_FILES) { read_liberty $lib }
   read_db $::env(VIEWS_BASE)/tempest_fbuf.odb
   read_spef $::env(VIEWS_OUT)/tempest_fbuf_SS.spef
   set ::clock_tree_built 1
   foreach sdc $::env(VIEWS_SDC) { read_sdc $sdc }
   set_propagated_clock [all_clocks]
   report_checks -path_delay max -from [all_registers -clock axil_clk -clock_pins] \
       -to [all_registers -clock axil_clk -data_pins] -group_path_count 3 \
       -endpoint_path_count 1 -fields {slew capacitance}

with ``LIB_FILES``, ``VIEWS_BASE``, ``VIEWS_OUT`` and ``VIEWS_SDC`` as the
views' SS session of ``make views-eco`` and ``make views-rev3`` sets them.

The worst path is the same in both: ``u_regs.read_word[4]`` through 20
cells to ``u_regs.s_axil_rdata[0]``. Its slack fell from 343.25 to
332.50 ps, by 10.75 ps, which is the change of the model's minimum period.
``read_word[4]`` is one of the registers whose output the ECO's read decode
now also loads: its output net grew from 1.22 to 1.82 fF, its clock-to-output
delay from 87.13 to 93.52 ps, and the slower edge added 3.43, 0.56 and
0.15 ps in the next three cells. The launch clock arrives 0.21 ps later;
every later delay on the path is equal. The second and third paths, from the
same register to ``s_axil_rdata[6]`` and ``[1]``, lost the same 10.75 ps.
