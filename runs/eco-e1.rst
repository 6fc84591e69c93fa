.. ----------------------------------------------------------------------------
.. eco-e1.rst
.. Run E1, revision 2 ECO on the development database
.. ----------------------------------------------------------------------------

=========================================
Run E1: revision 2 ECO, development base
=========================================

The ECO of revision 2 (``make eco``, script ``eco/eco.tcl`` of commit 4a4ab6e)
ran on the development database, a copy of revision 1's routed layout built
by the flow at commit e9322bb, with
``ECO_BASE=build/eco-dev/base/tempest_fbuf.odb``. It is not the final layout
of revision 1, which was still changing, so every figure below belongs to that
base and must be made again on the final one. The layout tool ran on 4
threads, and the stage took about 3 minutes, GDS included. The layout in
``build/eco/final`` was made by the script just before two of its procedures
were renamed; a repeat with the committed script gave the same figures.

1. Result
=========

The ECO's figures are read from ``build/eco/final/figures.rpt``, with the
layout tool's own extraction at each step. The sign-off column is the run
``signoff run signoff/tempest_fbuf_eco.toml -D base=build/eco-dev/base -j 4
--only frozen,slack,electrical,goals``. Slack is in ps, hold at 10 ps of
uncertainty (30 ps between the clocks), slew at SS against 120 ps.

==============================  ==========  ==========  ==========
Figure                          Start       ECO         Sign-off
==============================  ==========  ==========  ==========
Setup WNS, SS, func             -7.0        +2.1        +2.8
Setup TNS, SS, func             -161.7      0.0         0.0
Hold WNS, FF, func              -2.0        +0.7        +0.4
Hold WNS, FF, shift             -1.0        +1.6        +0.3
Hold WNS, SS, func              +16.2       +16.2       +17.4
Hold WNS, SS, shift             +16.2       +16.2       +14.9
Data nets over 120 ps, SS       0           0           0
Clock nets over 120 ps, SS      1           1           1
==============================  ==========  ==========  ==========

Setup stayed at or above its start after every step (``figures.rpt``)::

    step          setup WNS  setup TNS    hold SS    hold FF    hold SS    hold FF   slew  clock changed
                    SS func    SS func       func       func      shift      shift   data   nets   cells
    base               -7.0     -161.7       16.2       -2.0       16.2       -1.0      0      1       0
    setup_vt            2.1        0.0       16.2       -2.0       16.2       -1.0      0      1      87
    hold_cells          2.1        0.0       16.2       -0.0       16.2        0.9      0      1      91
    placed              2.0        0.0       16.2        1.2       16.2        2.2      0      1      91
    routed              2.1        0.0       16.2        0.7       16.2        1.6      0      1      91

The changed instances are counted against the budget of 2,345 (3% of the
78,172 standard cells of the synthesized netlist) in the table below. The
sign-off command counts the three resized cells that the legalizer moved a
second time, as moved.

==============================  ==========  ==========
Change                          ECO         Sign-off
==============================  ==========  ==========
Added                           0           0
Removed                         0           0
Resized                         91          91
Moved                           0           3
Total                           91          94
==============================  ==========  ==========

The 87 threshold voltage swaps are 59 input port buffers and 28 hold buffers
of revision 1 on the lane inputs, all in the south band. The four cells that
took another drive stand beside the ``list_*`` registers of lanes 1, 3 and 6
in the same band. The router rewired 10 nets of the moved cells, and the
sign-off command counts 88 nets whose wires differ, because the router also
moved some of their neighbours.

2. Cause and fix
================

At the new uncertainty the start missed hold at FF on a few ends, all in the
lane list port: ``lane_list_ready`` into the ``list_loaded``, ``list_valid``
and ``list_pop`` registers of lanes 1, 3 and 6. These paths also carry the
port's late budget of 460 ps, so their setup slack at SS is only a few ps,
and each ps of delay added at FF costs 3 to 4 ps at SS. The start also missed
setup at SS by 7 ps on 70 ends of the lane inputs, the worst from
``lane_rd_offset`` into the lane request registers, as revision 1 does at
sign-off.

Setup was mended first by threshold voltage alone, with no wire changed. Hold
was then mended by swaps the other way and by other drives on the early paths,
each kept only where setup at SS did not move. A BUFx2 in front of these
registers, even in SLVT, added about 9 ps of hold at FF and left setup at SS
at -7.1 and +1.4 ps, under the 2 ps kept in hand, so none was kept. The layout
tool's own hold repair, tried with a margin of 3 ps on an earlier version of
the script, inserted 386 buffers and resized 348 cells for 7 ends and left the
worst where it was, so it now runs only where an end still misses.

3. Checks
=========

The checks below were run on the result.

==================================  ==========================================
Check                               Result
==================================  ==========================================
Sign-off ``frozen``                 pass, 10 of 10 items (logic, ports, pins,
                                    pin order, outline, clock tree, V7 to M9)
Sign-off ``slack``                  pass, 36 of 36 items
Sign-off ``electrical``             fail, see section 4
Sign-off ``goals``                  ``eco_cells_changed`` 94 of at most 2,345;
                                    the run errs on the bench and outline
                                    goals, whose figures an ``--only`` run
                                    does not measure
Equivalence to the RTL              equivalent (``make eco-equiv``, 12 s)
Router violations                   0
Budget stop, 0.05 % budget (39)     stopped with exit 1 after the setup step,
                                    87 cells changed
Setup stop, floor raised by 10 ps   stopped with exit 1 after the slew step
==================================  ==========================================

The two stop runs were made on the same base with ``ECO_BUDGET_PCT=0.05`` and
``ECO_SETUP_TOLERANCE=-10`` with the committed script, and show that it fails
on a bad input (``eco: FAIL at setup_vt: 87 cells changed, budget 39`` and
``eco: FAIL at slew: setup WNS at SS -7.0 ps, floor 3.0 ps``).

4. Open and unchecked
=====================

- ``electrical`` fails on two items inherited from revision 1. The bank clock
  tap net of one lane reaches 131 ps at two bank buffer inputs at SS, over the
  120 ps that ``late_change.sdc`` sets on every net. It is part of the frozen
  clock tree and the late change only limits data nets, so the ECO leaves it,
  and it needs a row in the pending list. The inputs ``s_axil_wdata[6]`` and
  ``s_axil_wstrb[0]`` still have no port buffer, as in revision 1.
- Hold at FF is met by 0.3 ps in sign-off (``lane_list_ready[3]`` into the
  ``list_loaded`` register of lane 3, shift mode), short of the script's own
  margin of 2 ps, which setup at that register does not allow. The layout
  tool's extraction reads this end 1.3 ps better than sign-off does.
- The whole sign-off run (DRC, LVS, routing, antenna, IR drop, gate-level
  simulation, rtl and crossings) was not made on revision 2. The GDS was
  merged but not checked.
- The run is on the development base. The final revision 1 layout has not
  been through the ECO.
