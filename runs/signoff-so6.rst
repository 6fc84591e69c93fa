.. ----------------------------------------------------------------------------
.. signoff-so6.rst
.. Runs SO6, E3, SO7 and V2: release 1.1 of both revisions
.. ----------------------------------------------------------------------------

=====================================================
Runs SO6, E3, SO7 and V2: release 1.1, both revisions
=====================================================

Release 1.0 (runs SO4, E2 and SO5) left ten ``scan_in`` ports of revision 1
without a buffer, which the project's routed-design check held open as
``flow_port_buffers``. Commit 3c22d47 adds a closure stage after routing that
puts a buffer beside each such port. These runs built and signed off both
revisions of that commit.

1. How the runs were made
=========================

``make signoff`` ran on a clean clone of commit 3c22d47 with an empty build
folder, with ``SIGNOFF_ARGS`` set to ``--record --release`` in the
environment. It synthesized the RTL, built revision 1 to GDS (the route stage
gave a database identical, byte for byte, to that of release 1.0), ran the
closure stage, built revision 2 by ECO (run E3), and ran the project's checks
on both layouts. The sign-off command refused both of its runs at the start,
because ``--record`` and ``--release`` must be given in runs of their own, so
it was then run on the same build folder without rebuilding anything:

1. ``signoff run signoff/tempest_fbuf.toml --record -j 7`` (SO6) and
   ``signoff run signoff/tempest_fbuf_eco.toml --record -j 7`` (SO7), side by
   side, 54 minutes;
2. ``make targets`` for each revision again, since the first pass had run
   before the sign-off command's parasitics existed and had extracted its
   own;
3. the release bars, ``--release`` on each configuration with an output
   folder of its own, side by side (section 4);
4. ``make flowcheck``, ``make views`` and ``make views-eco`` (views run V2),
   and ``make readme-picture``.

2. Closure stage
================

The closure stage read the route stage's database, found ten switching inputs
whose net meets no buffer (``scan_in[0]``, ``[2]`` to ``[4]``, ``[9]`` to
``[14]``; each drove an inverter that setup repair in placement had made of
its buffer), and put a BUFx2_ASAP7_75t_R beside each pin, at x = 2.3 to 3.7 um
and y = 218.7 to 219.8 um. Only the ten new cells were legalized (one moved
3.9 um to the nearest free site) and only their 20 nets were routed again. The
layout's own report read the same before and after:

=========================  ======  =====
Figure (layout's report)   Before  After
=========================  ======  =====
Setup WNS, SS              +1.4    +1.4
Hold WNS, FF               +10.2   +10.2
Hold WNS, SS               +20.8   +20.8
Router violations          0       0
=========================  ======  =====

The routed-design check then passed every line, ``0 switching ports without
a buffer`` among them. It failed, as it must, when given the route stage's
layout (the ten ports listed) and a router report that does not exist.

3. Sign-off figures
===================

Both runs gave SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS tempest_fbuf: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record
   SIGNOFF PASS tempest_fbuf_eco: 29 passed; not applicable: antenna, rebuilt,
   levels, faults, record

==============================  ========================  ========================
Figure                          SO6 (revision 1)          SO7 (revision 2)
==============================  ========================  ========================
Setup slack, SS, func           +5.3 ps                   +3.5 ps
Hold slack, FF, func / shift    +8.3 / +8.6 ps            +4.0 / +2.9 ps
Hold slack, SS, func / shift    +19.2 / +11.2 ps          +12.4 / +7.1 ps
Hold uncertainty                5 ps                      10 ps
Worst data slew, SS             130.3 ps (limit 160)      117.5 ps (limit 120)
Port-register skew, worst       25.3 ps (shift, FF)       25.3 ps (shift, FF)
IR drop VDD / VSS               2.75 % / 2.64 %           2.75 % / 2.64 %
Power (workload, TT)            360.6 mW                  360.6 mW
Cell area                       14,522.7 um2              14,522.6 um2
Routing: opens, rules, shorts   0, 0, 0                   0, 0, 0
Port buffers (sign-off)         0 ports without           0 ports without
Lines, branches covered         100 %, 100 %              100 %, 100 %
Mutants caught, all / control   96.7 %, 95 %              96.7 %, 95 %
ECO cells changed               -                         7 of 2,345
Frozen items                    -                         0 changes in 10
==============================  ========================  ========================

The worst setup path of both is ``lane_rd_offset[45]`` to lane 4's
``request_offset``, as in SO4. Every figure of SO6 that ``runs/signoff.csv``
records equals SO4's, except the cell area and the wire length, which grew by
the ten buffers and their nets.

Excerpt of the two reports (``build/signoff/NAME/report.json``), item by
item:

.. code-block:: text

   tempest_fbuf: PASS
     slack/setup/func/SS: 0.005305 ns (at least 0), lane_rd_offset[45] to gen_lane[4].u_lane.request_offset[1]$_DFF_P_/D
     slack/hold/func/FF: 0.008344 ns (at least 0), lane_list_ready[2] to gen_lane[2].u_lane.list_loaded$_DFF_P_/D
     slack/hold/shift/FF: 0.008571 ns (at least 0), lane_list_ready[2] to gen_lane[2].u_lane.list_loaded$_DFF_P_/D
     ir/drop/VDD: 2.7507 % (at most 3), 19.3 mV at u_intake.gen_ram[1].u_ram.u_macro (5.2, 244.656)
     ir/drop/VSS: 2.6373 % (at most 3), 18.5 mV at u_intake.gen_ram[0].u_ram.u_macro (5.2, 260.976)
     electrical/slew/func/SS: 0 pins over; worst rebuffer3772/A 0.1303 ns (at most 0.16)
     electrical/port_buffers: 0 ports meet logic with no buffer or pad between
     clocks/port_skew/shift/FF/scan_clk: 0.025317 ns (at most 0.2), u_regs.write_data[2]$_DFFE_PP_/CLK at 0.1806, mean 0.2059; 0 of 1937 port registers
     routing/opens: 0 of 113538 signal nets open
     routing/rules: 0 violations
     goals/die_area_um2: 95940 (at most 96000)
   tempest_fbuf_eco: PASS
     slack/setup/func/SS: 0.003503 ns (at least 0), lane_rd_offset[45] to gen_lane[4].u_lane.request_offset[1]$_DFF_P_/D
     slack/hold/func/FF: 0.003953 ns (at least 0), lane_list_ready[2] to gen_lane[2].u_lane.list_loaded$_DFF_P_/D
     slack/hold/shift/FF: 0.00293 ns (at least 0), lane_list_ready[2] to gen_lane[2].u_lane.list_loaded$_DFF_P_/D
     ir/drop/VDD: 2.7507 % (at most 3), 19.3 mV at u_intake.gen_ram[1].u_ram.u_macro (5.2, 244.656)
     ir/drop/VSS: 2.6373 % (at most 3), 18.5 mV at u_intake.gen_ram[0].u_ram.u_macro (5.2, 260.976)
     electrical/slew/func/SS: 0 pins over; worst remap128278/A 0.1175 ns (at most 0.12)
     electrical/port_buffers: 0 ports meet logic with no buffer or pad between
     clocks/port_skew/shift/FF/scan_clk: 0.025316 ns (at most 0.2), u_regs.write_data[2]$_DFFE_PP_/CLK at 0.1806, mean 0.2059; 0 of 1937 port registers
     routing/opens: 0 of 113539 signal nets open
     routing/rules: 0 violations
     goals/die_area_um2: 95940 (at most 96000)
     goals/eco_cells_changed: 7 (at most 2345)
     frozen/clock_tree: 0 changes

The project's checks on the same two layouts gave:

====================  ===============================  ===============================
Check                 Revision 1                       Revision 2
====================  ===============================  ===============================
Floorplan and scan    pass, 16 chains, 19,177 flops    -
Routed design         pass (closure layout)            -
Four-state run        pass                             -
Scan shift            pass, every chain                pass, every chain
Equivalence           (sign-off ``equiv`` passed)      proved, 14 s
SLVT share            17.0 %                           17.0 %
Hold buffer area      2.66 %                           2.66 %
Starting utilization  60.0 %                           60.0 %
Late-change count     7 (3 hold ends, 4 nets)          3 (3 hold ends, 0 nets)
====================  ===============================  ===============================

The late-change counts are those of the second pass of ``make targets``,
timed on the sign-off command's parasitics. The first pass, on its own
extraction, gave 5 and 2.

ECO run E3 started from the SO6 layout and did what E2 did on release 1.0's:
it repaired the five data nets over 120 ps with one added buffer and five
resized cells (6 in its own count, 7 in the sign-off command's), and its
figures at each step equal E2's.

4. Release bars
===============

Both release bars ran on the same build with ``-j 7`` and an output folder
of their own (``build/signoff-release``).

- Revision 1 (``tempest_fbuf``): SIGNOFF PASS, 29 passed; the ``record``
  check compared 18 figures with ``runs/signoff.csv`` and all matched.
- Revision 2 (``tempest_fbuf_eco``): the first run was killed by the
  machine's out-of-memory handler after 270 s, while the revision 1 bar and
  three timing sessions of ``make targets`` ran beside it on the 47 GB
  machine. It printed no verdict, which counts as no result. It was started
  again with only the tail of the revision 1 bar beside it and gave SIGNOFF
  PASS, 30 passed; the ``record`` check compared 19 figures and all
  matched.

5. Views run V2
===============

``make views`` and ``make views-eco`` wrote the hand-off views of both
revisions from these layouts in about 70 s each. Both views checks passed
(1,895 LEF pins, 1,893 ports and two supplies in each model, FF below SS at
all 989 registered outputs). The integration notes quote their figures.
