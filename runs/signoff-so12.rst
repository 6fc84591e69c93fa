.. ----------------------------------------------------------------------------
.. signoff-so12.rst
.. Runs SO12 to SO15, B4, V4 and T2: release 2.0
.. ----------------------------------------------------------------------------

=================================================
Runs SO12 to SO15, B4, V4 and T2: release 2.0
=================================================

Release 2.0 is revision 4, the power respin of Tempest-FBUF Specification,
section Revision 4. These runs built it from one clean checkout and signed it
off inside that one ``make signoff``.

1. How the runs were made
=========================

``make signoff`` ran on a clean clone of commit faef63f, with an empty build
folder, an environment holding only the tools' paths and the default
``SIGNOFF_ARGS`` (``--record``). In this one run it

1. built revisions 1 to 3 as release 1.2 does (the ECOs gave E4's and E5's
   figures again), since revision 4 keeps revision 3's outline and pins and
   its sign-off compares them with revision 3's final layout;
2. applied revision 4's patch to revision 3's copy, synthesized it (68,564
   cells) and laid it out to GDS with revision 4's settings (its layout is
   run N8's, byte for byte: the final DEFs have the same checksum);
3. ran the sign-off command on ``tempest_fbuf_rev4`` with ``--record -j 7``
   (SO12), and then the project's checks on revision 4's layout
   (``make rev4-checks``).

Run B4 is the release bar, ``signoff run signoff/tempest_fbuf_rev4.toml
--release`` with its own output folder, on the same build after
``make signoff`` ended. Run V4 is ``make views-rev4`` and ``make
views-rev3`` on the same layouts, compared by ``flow/views_diff.py``. Run T2
is a timing session on the SS parasitics of the sign-off command's timing run
of N8's layout, reading the enables of the clock gates and the queue's read
path.

2. Sign-off figures
===================

SO12 gave the verdict below.

::

    SIGNOFF PASS tempest_fbuf_rev4: 29 passed; not applicable: antenna,
    rebuilt, levels, faults, record

Every check passed: lock, design, bench (16 runs), coverage, mutants,
gatesim, size, equiv, rtl, structure, crossings, frozen (ports, pins, pin
order and outline against revision 3's final DEF), placement, macros, grid,
routing, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical,
sdc, constrained, exceptions and goals (power at most 288 mW, cell area at
most 14,524 um2, die area, throughput and both latencies). ``record`` wrote
16 figures into ``runs/signoff.csv`` and compared none, as ``--record`` does.
The whole ``make signoff`` took 65.6 minutes.

The figures are listed below with revision 3's (SO10).

==================================  =============  =============
Figure                              SO10 (rev. 3)  SO12 (rev. 4)
==================================  =============  =============
Setup slack, worst mode and corner  +3.5 ps        +4.9 ps
Hold slack, worst mode and corner   +3.8 ps        +2.0 ps
Workload power                      360.6 mW       227.7 mW
Macro power (allowance included)    290.7 mW       175.6 mW
Sequential power                    35.3 mW        21.1 mW
Clock power                         18.3 mW        13.5 mW
Combinational power                 16.3 mW        17.5 mW
Leakage                             4.9 mW         4.9 mW
Standard-cell area                  14,523.7 um2   14,436.4 um2
Placed cells                        108,211        106,991
Synthesized cells (sign-off count)  78,194         68,528
Static IR drop, worst rail          2.75 %         1.67 %
Port-register skew                  25.3 ps        24.0 ps
Mean clock arrival, clk, SS         324.4 ps       346.2 ps
Signal wire length                  1,033,780 um   949,952 um
Mutants caught, all and control     96.7 %, 95 %   96.7 %, 95 %
DRC, router violations              0, 0           0, 0
==================================  =============  =============

3. Power by group
=================

``checks/power_groups.py`` sums each run's ``power/instances.tsv`` by group,
as below (mW, typical corner, the workload of revision 3's bench).

::

    Group                                      SO10            SO12
    Macro allowance                        134.0 mW        134.0 mW
    Banks                                  125.8 mW         35.3 mW
    Tag table register files                15.4 mW          5.4 mW
    Descriptor queue register files         15.4 mW          0.9 mW
    Lane clock gates                         0.0 mW          0.0 mW
    Bank clock gates                         0.0 mW          0.2 mW
    Register file port gates                 0.0 mW          0.0 mW
    List entry gates                         0.0 mW          0.1 mW
    List entry flip-flops                   14.6 mW          0.0 mW
    Other flip-flops                        20.7 mW         21.0 mW
    Clock tree buffers                      18.3 mW         13.1 mW
    Other buffers and inverters             14.9 mW         16.3 mW
    Spare cells                              0.0 mW          0.1 mW
    Other logic                              1.4 mW          1.2 mW
    All                                    360.6 mW        227.7 mW
    New clock gates                               0             296

The banks keep 28% of their power, close to the 25.6% of cycles in which a
bank is enabled. The list entries' flip-flops, clocked only when written,
fall from 14.6 mW to under 0.05 mW. The other buffers grew by 1.4 mW with the
new layout's timing repair. Tempest-FBUF Specification, section 17.7, sets
each saving against the plan.

4. The project's checks
=======================

The project's checks on revision 4's layout (``make rev4-checks``) all passed
in the same run:

==========================  =========================================================
Check                       Result
==========================  =========================================================
Equivalence to its RTL      equivalent, 11 s (scan_en and test_mode held at 0)
Four-state simulation       BENCH PASS from a random start
Placement check             pass: outline, 8 lanes of banks, every port on its edge,
                            no plain flip-flop but the 31 spares, 16 chains
Routed-design check         pass: setup +0.1 ps at SS and hold +1.7 ps at FF in the
                            flow's report, 0 router violations in 2 reports
Scan shift                  SCAN SHIFT PASS through all 16 chains (19,177 flops)
Targets                     SLVT 21.5 %, hold buffer area 3.69 % (532.8 um2),
                            starting utilization 59.2 %, late-change count 0
==========================  =========================================================

5. Release bar
==============

Run B4, the release bar on the same build in its own output folder, gave:

::

    SIGNOFF PASS tempest_fbuf_rev4: 30 passed; not applicable: antenna,
    rebuilt, levels, faults

Its ``record`` check compared the 18 figures recorded by SO12 and all
matched (power 227.74 mW, cell area 14,436 um2, setup +4.941 ps, hold +1.958
ps among them). A run of ``make signoff-1.2`` started 2.5 minutes after B4,
at 5 sign-off jobs, and went on beside it. The memory in use peaked at 35 GB
of the machine's 47 GB.

6. Release 1.2 on the same build
=================================

``make signoff-1.2`` ran on the same build after SO12, with
``SIGNOFF_ARGS`` empty, so that each sign-off run compared its figures with
release 1.2's record instead of writing them, and with 5 jobs. No input of
revisions 1 to 3 changes between commit faef63f and the release commit, so
their layouts were kept from SO12's ``make signoff``. It took 142.5 minutes
and ended with exit 0.

=====  =======================  ========================  ==============
Run    Configuration            Verdict                   Record
=====  =======================  ========================  ==============
SO13   ``tempest_fbuf``         SIGNOFF PASS, 29 passed   18 of 18 match
SO14   ``tempest_fbuf_eco``     SIGNOFF PASS, 30 passed   19 of 19 match
SO15   ``tempest_fbuf_rev3``    SIGNOFF PASS, 30 passed   19 of 19 match
=====  =======================  ========================  ==============

The project's checks on the three layouts passed in the same run: the
placement check, the four-state simulation, scan shift and targets of
revision 1; equivalence, scan shift and targets of revision 2 (late-change
count 3); and revision 3's register slave at 1, 4, 8 and 9 lanes, its
equivalence to the patched RTL, its output comparison with revision 2, the
four-state simulation, scan shift and targets. Release 1.2's recorded figures
still hold.

7. Views and timing readings
============================

Run V4 wrote revision 4's views with ``make views-rev4`` from N8's layout and
revision 3's with ``make views-rev3`` from release 1.2's, and compared them
with ``flow/views_diff.py``, which passed:

::

    LEF: 1895 and 1895 pins, 1895 identical; obstructions 151145 and 151031
    rectangles, different
    SS model: 1893 pins; arcs changed on 0; values at 0 ps slew and 5.76 fF
    differ on 1857 pins (1857 by more than 1 ps)
    func SDC: 5730 and 5730 lines, 0 differ once the budgets' reference pins
    are taken out
    views diff: ok

Revision 4's views check passed (991 registered outputs, ``fr_ready`` 515.2
ps at SS and 293.3 ps at FF). Tempest-FBUF Integration Notes, section 7.6,
lists what moved for the tile.

Run T2 read the clock gates' enables and the descriptor queue's read path at
SS in a timing session on the SS parasitics of the sign-off command's slack
run of N8's layout, with ``func.sdc`` and ``late_change.sdc``:

=====================================================  ==========
Path at SS                                             Slack
=====================================================  ==========
Descriptor queue read enable to its gate               +59.1 ps
Descriptor queue read to the splitter                  +29.6 ps
Tag table read enables to their gates                  +209.9 ps
Bank enables to their gates                            +74.7 ps
List entry enables to their gates                      +177.6 ps
=====================================================  ==========

8. What was not run or failed
=============================

- The proof of revision 4's RTL against revision 3's (``make
  rev4-equiv-rev3``) is not part of ``make signoff``. Run by hand on the
  sources of this commit, it gave no answer within its hour, and neither did
  a copy with a fault, so it proves nothing (Tempest-FBUF tools, section 5).
  After the release, the proof was made unit by unit on the same RTL and
  passed, and each unit's proof failed on a copy with a fault (Runs Q1 and
  Q2: revision 4's RTL against revision 3's, unit by unit).
- The sign-off command's mutant draw left two survivors, both in revision 1's
  logic: the lane clock gate's enable stuck at 1 (power only, seen at no
  port) and bit 4 of the splitter's allocated-lines term of ``lane_hold``
  stuck at 0. After the release, an extra bench in revision 4's configuration
  caught the second (Run M1: revision 4's function checks with the lane hold
  bench).
