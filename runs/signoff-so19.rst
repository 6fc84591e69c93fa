.. ----------------------------------------------------------------------------
.. signoff-so19.rst
.. Runs SO18, SO19, B7, SO20, SO21 and V6: release 3.0
.. ----------------------------------------------------------------------------

=====================================================
Runs SO18, SO19, B7, SO20, SO21 and V6: release 3.0
=====================================================

Release 3.0 is revision 6, the area and clock recovery respin of
Tempest-FBUF Specification, section Revision 6. These runs built it from a
clean checkout and ran the sign-off command on it inside that one ``make
signoff``, then the release bar, release 2.1's recipe again and the hand-off
views.

1. How the runs were made
=========================

``make signoff`` ran twice, each time on a clean clone with an empty build
folder, an empty ``HOME`` and the default ``SIGNOFF_ARGS`` (``--record``):
on commit 115d663 (run SO18) and on commit 70dca49 (run SO19). In each run it

1. built revisions 1 to 5 as release 2.1 does;
2. took revision 5's sources with no patch as revision 6's, synthesized them
   and laid revision 6 out afresh on revision 5's outline and pins;
3. ran the sign-off command on ``tempest_fbuf_rev6`` and then the project's
   checks on revision 6's layout (``make rev6-checks``).

Both clones lay outside the working folder that holds the locked files, so
``lock`` was not applicable in SO18 and SO19; it was compared in the release
bar B7. SO19's layout is trial K23's byte for byte (the record of runs K1 to
K23).

2. Sign-off figures
===================

SO18 and SO19 gave the verdicts below.

::

    SIGNOFF FAIL tempest_fbuf_rev6 (not signed off): 26 passed; failed: slack; open: goals; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN tempest_fbuf_rev6 (not signed off): 27 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, faults, record

SO18 missed setup at SS on five endpoints, by 3.4 ps at worst (10.0 ps in
all), from ``lane_list_ready[4]`` to ``gen_lane[4].u_lane.list_loaded``. The
closure stage of commit 115d663 had timed that path with the port budgets
counted from the register nearest the mean clock arrival before routing, and
read it at +5.4 ps. Commit 70dca49 makes the closure stage read the
constraints again on the routed extraction, so that it counts the budgets
from the register that sign-off takes, and it mended the path by threshold
voltage swaps (K23).

In SO19 every check but the goals passed. The goals read as below.

::

    fail cell_area_um2: 13688 (at most 13500)
    fail placed_cells: 96187 (at most 95000)
    fail power_mw: 226.95 (at most 225)

Each stands in the pending list with its best figure, the three attempts and
what limits it, so the verdict is OPEN and revision 6 is not signed off. The
figures of SO19 are listed below against revision 5's (SO17).

==================================  =============  =============
Figure                              SO17 (rev. 5)  SO19 (rev. 6)
==================================  =============  =============
Setup slack, SS                     +2.2 ps        +3.5 ps
Hold slack, all corners and modes   +1.2 ps        +6.2 ps
Worst data transition, SS           105.1 ps       109.7 ps
Workload power                      228.4 mW       226.95 mW
Cell area                           14,436.4 um2   13,688.2 um2
Placed cells                        106,991        96,187
Wire length                         950,496 um     976,907 um
Static IR drop, worst rail          1.68 %         1.56 %
Port-register skew, clk, SS         17.5 ps        16.3 ps
Mean clock arrival, clk, SS         346.2 ps       326.1 ps
Edges a lane per 1,000 cycles       888            888
Mutants, all and control            96.7 %, 95 %   100 %, 95 %
==================================  =============  =============

SO19's worst setup path is the lane input ``lane_shrink_lines[41]`` into
``gen_lane[4].u_lane.shrink_request[5]``, and its worst hold path the lane
input ``lane_list_ready[6]`` into ``gen_lane[6].u_lane.list_pop`` at FF, in
both modes. The frozen check found 0 changes of ports, pins, pin order and
outline against revision 5. The mutant figure of SO19 counts revision 5's
lane hold bench with the design's own bench (30 of 30, 19 of 20 in control);
SO17's counts the design's own bench alone.

Power by group, from ``checks/power_groups.py`` on the instance tables of
SO16, SO17 and SO19, is in Tempest-FBUF Specification, section 19.8. Of the
4.92 mW of leakage, 4.64 mW is the macros' and 0.28 mW the standard cells',
so the 1.95 mW over the power goal cannot come from threshold voltages.

3. Checks of the project
========================

Inside SO19's run, ``make rev6-checks`` passed every check:

::

    equiv PASS: .../build/rev6/flow/final/tempest_fbuf.v against the RTL in 9 s
    outputs PASS: build/rev6/synth/tempest_fbuf.v against build/rev5/synth/tempest_fbuf.v, outputs left out: none, next states left out: none, in 1 s
    PASS  the faulty copy of revision 6's netlist is not equal to revision 5's
    BENCH PASS (four-state)
    placecheck, flowcheck: passed (setup WNS at SS 4.7 ps, hold WNS 7.1 ps at FF, 0 router violations)
    SCAN SHIFT PASS (16 chains, 19,177 scan flip-flops)
    targets: passed (SLVT 20.7 %, hold buffers 1.65 %, starting utilization 59.1 %, late change 0)
    census: 96,187 standard cells, 13,688.2 um2
    PASS spare_reach: 14 units, 67 groups, 2 unserved
    port window: lane inputs +3.5 ps setup at SS, +6.5 ps hold at FF

The census by cause, the spare reach and the port windows are given in
Tempest-FBUF Specification, section 19.8. SO18's run gave the same checks
passing on its layout (K22's), with the same two units unserved.

4. Release bar
==============

Run B7 is ``signoff run signoff/tempest_fbuf_rev6.toml --release`` from the
main checkout at commit d255ea8 on SO19's build, in its own output folder, so
that ``lock`` was compared. Its verdict:

::

    SIGNOFF FAIL tempest_fbuf_rev6 (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults

At a release nothing may be open, so the three pending goals fail the bar;
every other check passed, in 36 minutes. ``lock`` passed (0 of 13 locked
files missing or changed, 0 pending rows off the locked list), and
``record`` matched all 18 recorded figures of SO19. B7 ran the design's own
bench alone for the mutants: 29 of 30 and 19 of 20 in control, the survivors
being mutants 19 and 99, as in release 2.1's bars. B7 read the pending list
of commit d255ea8, whose reasons still gave K22's and D3's figures; the
release commit gives SO19's.

5. Release 2.1 again
====================

Runs SO20 and SO21 are ``make signoff-2.1`` with ``SIGNOFF_ARGS`` empty, so
that each sign-off run compared its figures with release 2.1's record, on a
clean clone of the release commit 259d3e6 with an empty ``HOME``, in 106
minutes. They gave the verdicts below.

::

    SIGNOFF PASS tempest_fbuf_rev4: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS tempest_fbuf_rev5: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

``record`` matched all 18 recorded figures of each (SO16's and SO17's), and
the project's checks on both layouts passed: revision 4's equivalence,
four-state simulation, placement and routed-design checks, scan shift and
targets, and revision 5's register slave bench at 1 and 4 to 9 lanes,
equivalence to its RTL and to revision 4 (nine next states left out: equal;
none left out: differs at the nine), the GDS XOR and its bad input, the bad
inputs of the DEF comparison and the plan, four-state simulation, scan shift
and targets. Release 2.1's recorded figures still hold.

6. Hand-off views
=================

Run V6 is ``make views-rev5 views-rev6 views-diff-rev6`` on SO19's build,
with ``flow/views_diff.py --groups``, which lists the changes of the timing
models by port group. The LEF pins are identical (1,895), the obstructions
differ (151,018 and 137,077 rectangles), both models keep every pin and arc,
values differ on 1,857 pins by up to 128.3 ps at SS and 50.1 ps at FF, and
the SDC files are equal but for the budgets' reference pins. Tempest-FBUF
Integration Notes, section 7.8, lists the changes by port group. The table by
group was seen to fail on a pair of timing models without arcs (``views
diff: FAIL``, ``no arc to compare by group`` at both corners).

7. CI
=====

Dry runs of ``.ci/run`` (38 steps) on clean clones with an empty ``HOME``:
commit 115d663 passed 38 of 38 in 39.1 minutes, commit 70dca49 38 of 38 in
38.7 minutes, and the release commit 259d3e6 38 of 38 in 38.5 minutes, each
beside a release build or ``make signoff-2.1``. Commit d39be92, whose changes
after 259d3e6 are a report option and documents, passed 38 of 38 in 54.6
minutes, alone on the machine, and commit 75f3a08 (documents only after
d39be92) 38 of 38 in 53.7 minutes, alone on the machine.

8. Not run or not closed
========================

- The three goals are open: 13,688.2 um2 against 13,500, 96,187 cells
  against 95,000 and 226.95 mW against 225 (SO19). Three attempts were made
  (K14, K22 with the hold and power recovery, and the scoreboard change of
  K18, which was not kept), as the pending list says.
- Revision 6 is not signed off: SO19 is SIGNOFF OPEN, and the release bar
  cannot pass while any item is open.
- The project's aims of section 19.6 are not met: the mean clock arrival at
  SS is 326.1 ps against 300 ps, and the bank clock advance of lanes 2, 5 and
  7 lies outside 35 to 65 ps.
- At the 10th percentile of their setup slack, the splitter and the lane
  port registers are not served by any spare group.
- ``lock`` was not applicable inside the clean runs, which lay outside the
  folder with the locked files; it was compared in B7.
