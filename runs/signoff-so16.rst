.. ----------------------------------------------------------------------------
.. signoff-so16.rst
.. Runs SO16, SO17, E8, E9, B5 and B6: release 2.1
.. ----------------------------------------------------------------------------

=====================================================
Runs SO16, SO17, E8, E9, B5 and B6: release 2.1
=====================================================

Release 2.1 is revisions 4 and 5, revision 5 being the metal stepping of
Tempest-FBUF Specification, section Revision 5. These runs built both from
one clean checkout and signed them off inside that one ``make signoff``.

1. How the runs were made
=========================

``make signoff`` ran on a clean clone of commit 824fd52, with an empty build
folder, an empty ``HOME`` and the default ``SIGNOFF_ARGS`` (``--record``). In
this one run it

1. built revisions 1 to 3 and revision 4 as release 2.0 does, each stage
   giving release 2.0's results again;
2. made revision 5 by the ECO stage on revision 4's routed database (run E8,
   with run E7's figures and E7's DEF byte for byte);
3. ran the sign-off command on ``tempest_fbuf_rev4`` (SO16), then on
   ``tempest_fbuf_rev5`` (SO17) while revision 4's checks ran, and then the
   project's checks on revision 5's layout.

The whole run took 110 minutes. The clone lay outside the working folder that
holds the locked files, so ``lock`` was not applicable in SO16 and SO17.

The design review of revision 5 came after commit 824fd52 and added bench
cases (minimum-length resets at both clock phases, a gated idle lane woken by
the reset, a write meeting the reset's load edge), the DEF comparison and the
bad inputs of the plan to the sources. Run E9 is ``make rev5`` on those
sources on the same build: its DEF and netlist equal E8's byte for byte, and
its GDS equals E8's on every layer (XOR). The project's checks of revision 5
were then run again with those sources, and runs B5 and B6 are the release
bars, ``signoff run signoff/tempest_fbuf_rev4.toml --release`` and the same
for ``tempest_fbuf_rev5``, each with its own output folder, from the main
checkout with the release sources on that build, so that ``lock`` was
compared.

2. Sign-off figures
===================

SO16 and SO17 gave the verdicts below.

::

    SIGNOFF PASS tempest_fbuf_rev4: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tempest_fbuf_rev5: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

SO16's 16 figures equal SO12's. SO17's frozen check reads as below.

::

    base_layers 0 changes, clock_tree 0 changes, ports 0 changes, pins 0 changes,
    pin_order 0 changes, outline 0 changes, layer/M8, M9, V7, V8 0 changes
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 44

The 44 nets are the 43 of the change and the clock leaf net whose pin access
the router moved beside ``s_axil_rdata[4]``. The figures of both revisions are
listed below.

==================================  =============  =============
Figure                              SO16 (rev. 4)  SO17 (rev. 5)
==================================  =============  =============
Setup slack, SS                     +4.9 ps        +2.2 ps
Hold slack, all corners and modes   +2.0 ps        +1.2 ps
Worst data transition, SS           105.1 ps       105.1 ps
Workload power                      227.7 mW       228.4 mW
Cell area                           14,436.4 um2   14,436.4 um2
Wire length                         949,952 um     950,496 um
Static IR drop, VDD                 1.67 %         1.68 %
Port-register skew, clk, SS         17.5 ps        17.5 ps
Edges a lane per 1,000 cycles       887            888
Mutants, all and control            96.7 %, 95 %   96.7 %, 95 %
==================================  =============  =============

The worst setup path of both is the lane input ``lane_rd_offset[26]`` into
``gen_lane[2].u_lane.request_offset[4]``, and the worst hold path a lane
input in shift mode at FF. The paths are unchanged. The port budgets count
from the register nearest the mean clock arrival, which is
``gen_lane[7].u_lane.u_scoreboard.done[103]`` in revision 4 and
``gen_lane[1].u_lane.gen_entry[14].entry[33]`` in revision 5, since the
moved clock leaf wire shifted the mean by a fraction of a picosecond; the
budgets moved by 2.7 ps with it. The power rises by 0.6 mW with the 545 um
of new wire and the 18 spare cells now switching. Mutant 99 (lane 4's gate
enable stuck at 1) survives in both, as in release 2.0.

3. Checks of the project
========================

Inside the run, ``make rev4-checks`` and ``make rev5-checks`` passed:
revision 4's equivalence, four-state simulation, placement and routed-design
checks, scan shift and targets, and revision 5's register slave bench at 1,
4, 8 and 9 lanes, equivalence to its RTL and to revision 4 (nine next states
cut: equal; none cut: not equal), the stage's GDS XOR and its bad input, four-state
simulation, scan shift (16 chains, the lengths of revision 4) and targets
(SLVT share 21.5 %, hold buffer area 3.69 %, late-change count 0). Run again
on E9's layout with the release sources, ``make rev5-checks`` passed every
check:

::

    LANES 1, 4, 5, 6, 7, 8, 9  BENCH PASS
    equiv PASS: build/rev5/final/tempest_fbuf.v against the RTL in 11 s
    outputs PASS: ... next states left out: the nine changed registers, in 2 s
    outputs PASS: ... differs at 9 points (the nine), expected 9, checker verdict FAIL not equivalent
    XOR PASS: 43 layers compared, differences only on 20/0, 21/0, 25/0, 30/0, 35/0, 40/0, 45/0, 50/0, 55/0, 60/0, 65/0, 70/0
    PASS  the XOR fails on a layout with a moved cell
    PASS  the DEF comparison fails on each planted fault
    PASS  the plan stops on other registers than it covers, and its proof on a planted fault
    BENCH PASS (four-state)
    SCAN SHIFT PASS
    targets: passed (SLVT 21.5 %, hold buffers 3.69 %, late change 0)

The targets script first read revision 5's starting utilization against the
cell count of revision 5's own synthesis (59.1 %). The floorplan is revision
4's, so ``make rev5-checks`` now counts revision 4's synthesized cells, and
the script run again gave 59.2 %, revision 4's figure.

Run M2 is the sign-off command's function checks (``--only
lock,design,bench,coverage,mutants``) on revision 5's patched copy with the
review's bench cases (commit e2fced1's patches), in its own output folder:
every check passed, lines and branches 100 %, and mutants 30 of 30 and 19 of
20 in control with the lane hold bench, 96.7 % and 95 % with the design's own
bench alone, the survivor being mutant 99 as in revision 4.

4. Release bars
===============

Runs B5 and B6 gave the verdicts below, each about 38 minutes.

::

    SIGNOFF PASS tempest_fbuf_rev4: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tempest_fbuf_rev5: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both compared the lock (``lock`` passed) and their 18 figures with the record
(``record`` 18 of 18). B6 ran revision 5's bench with the review's cases, 16
runs of the block's bench and the gate-level runs of the final netlist, all
passing. At a release the mutants count the design's own bench alone, so
both bars leave mutants 19 and 99 (96.7 % of all, 95 % of control), as
release 2.0's bar did; the lane hold bench catches mutant 19 outside the bar
(run M2).

5. Not run or not closed
========================

SO16 and SO17 could not compare the lock, since the clean clone lay outside
the folder that holds the locked files; B5 and B6 did. SO17 ran the bench of
commit 824fd52, without the review's cases, which B6, M2 and CI ran. Mutant
99 stays, as in release 2.0.
