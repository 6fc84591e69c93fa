.. ----------------------------------------------------------------------------
.. signoff-so8.rst
.. Runs SO8, E4, SO9, E5, SO10 and V3: release 1.2 of all three revisions
.. ----------------------------------------------------------------------------

=================================================================
Runs SO8, E4, SO9, E5, SO10 and V3: release 1.2, three revisions
=================================================================

Release 1.2 adds revision 3, the register slave's error responses made as a
functional ECO on revision 2's routed layout (Tempest-FBUF Specification,
section Revision 3). These runs built all three revisions from one clean
checkout and signed each off inside that one ``make signoff``.

1. How the runs were made
=========================

``make signoff`` ran on a clean clone of commit 892dc0c, with an empty build
folder and the default ``SIGNOFF_ARGS`` (``--record``). In this one run it

1. synthesized the RTL and built revision 1 to GDS through the closure stage;
2. built revision 2 by ECO on that layout (run E4);
3. applied the revision 3 patches to a copy of the RTL and bench, synthesized
   the patched RTL and built revision 3 by ECO on revision 2's layout (run
   E5);
4. ran the sign-off command on ``tempest_fbuf`` (SO8), then on
   ``tempest_fbuf_eco`` (SO9) while revision 1's checks ran, then on
   ``tempest_fbuf_rev3`` (SO10) while revision 2's checks ran, each with
   ``--record -j 7``, and last revision 3's checks.

The make run took 157 minutes (05:54 to 08:32 UTC). Its exit status was not
captured, since it ran in the background; every sign-off run in it printed
SIGNOFF PASS and every project check printed its pass line, and the log has
no make error.

Two earlier attempts of the same make run, on commits 0a1a1af and e8a12d2,
were stopped. That make file ran the sign-off runs of revisions 1 and 2 side
by side, and in each attempt the machine's out-of-memory handler killed one
of the two (revision 2's in the first, revision 1's in the second) within six
minutes of their start: the two reached the machine's 47 GB. In the first
attempt the views of the first build and a function-only sign-off run were
running beside them too; in the second nothing else was. Neither attempt
gave a verdict, and both were stopped by hand. Commit 892dc0c runs the three
sign-off runs one after another, each revision's checks beside the next
revision's run; a single run used up to 24 GB in its first minutes and 11 to
14 GB after them.

2. Sign-off figures
===================

All three runs gave SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS tempest_fbuf: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record
   SIGNOFF PASS tempest_fbuf_eco: 29 passed; not applicable: antenna, rebuilt,
   levels, faults, record
   SIGNOFF PASS tempest_fbuf_rev3: 29 passed; not applicable: antenna,
   rebuilt, levels, faults, record

The ``record`` check wrote 16 figures of SO8, 17 of SO9 and 17 of SO10 to
``runs/signoff.csv``. Those of SO8 and SO9 equal what release 1.1's SO6 and
SO7 recorded, so the file changed only by the rows of ``tempest_fbuf_rev3``.

==============================  ======================  ======================  ======================
Figure                          SO8 (revision 1)        SO9 (revision 2)        SO10 (revision 3)
==============================  ======================  ======================  ======================
Setup slack, SS, func           +5.3 ps                 +3.5 ps                 +3.5 ps
Hold slack, FF, func / shift    +8.3 / +8.6 ps          +4.0 / +2.9 ps          +4.0 / +3.8 ps
Hold slack, SS, func / shift    +19.2 / +11.2 ps        +12.4 / +7.1 ps         +12.4 / +7.9 ps
Hold uncertainty                5 ps                    10 ps                   10 ps
Worst data slew, SS             130.3 ps (limit 160)    117.5 ps (limit 120)    117.5 ps (limit 120)
Port-register skew, worst       25.3 ps (shift, FF)     25.3 ps (shift, FF)     25.3 ps (shift, FF)
IR drop VDD / VSS               2.75 % / 2.64 %         2.75 % / 2.64 %         2.75 % / 2.64 %
Power (workload, TT)            360.6 mW                360.6 mW                360.6 mW
Cell area                       14,522.7 um2            14,522.6 um2            14,523.7 um2
Placed cells                    108,195                 108,196                 108,211
Routing: opens, rules, shorts   0, 0, 0                 0, 0, 0                 0, 0, 0
Lines, branches covered         100 %, 100 %            100 %, 100 %            100 %, 100 %
                                (407, 162)              (407, 162)              (417, 166)
Mutants caught, all / control   96.7 %, 95 %            96.7 %, 95 %            96.7 %, 95 %
Equivalence to synthesis        proved                  proved                  proved (patched RTL's)
ECO cells changed               -                       7 of 2,345              19 of 782
Frozen items                    -                       0 changes in 10         0 changes in 9
==============================  ======================  ======================  ======================

The worst setup path of all three is ``lane_rd_offset[45]`` to lane 4's
``request_offset``, as in SO6. The worst hold end of revision 3 in shift mode
at SS moved to ``s_axil_wdata[29]`` to ``u_regs.write_data[29]`` (+7.9 ps);
revision 2's, ``s_axil_araddr[2]`` to ``u_regs.read_word[0]`` (+7.1 ps),
is a register whose output now also feeds the read decode. At FF in shift
mode the worst end, ``lane_list_ready[2]`` to lane 2's ``list_loaded``, is
the same in both and rose from +2.9 to +3.8 ps; it lies far from the ECO's
cells. Run T1 later traced the change to the reference register of the port
budget, whose clock arrives 0.9 ps later in revision 3; every delay on the
path is equal.

Excerpt of the revision 3 report (``build/signoff/tempest_fbuf_rev3/report.json``),
item by item:

.. code-block:: text

   tempest_fbuf_rev3: PASS
     slack/setup/func/SS: 0.003503 ns (at least 0), lane_rd_offset[45] to gen_lane[4].u_lane.request_offset[1]$_DFF_P_/D
     slack/hold/func/FF: 0.003953 ns (at least 0), lane_list_ready[2] to gen_lane[2].u_lane.list_loaded$_DFF_P_/D
     slack/hold/shift/FF: 0.003825 ns (at least 0), lane_list_ready[2] to gen_lane[2].u_lane.list_loaded$_DFF_P_/D
     slack/hold/shift/SS: 0.007903 ns (at least 0), s_axil_wdata[29] to u_regs.write_data[29]$_DFFE_PP_/D
     electrical/slew/func/SS: 0 pins over; worst remap128278/A 0.1175 ns (at most 0.12)
     electrical/port_buffers: 0 ports meet logic with no buffer or pad between
     equiv/outputs: 996 of 996 outputs proved equal to the synthesised netlist
     equiv/registers: 19185 of 19185 registers' next states proved equal to the synthesised netlist
     coverage/lines: 100 % (at least 90), 417 of 417 covered
     coverage/branches: 100 % (at least 90), 166 of 166 covered
     mutants/all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
     mutants/control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
     routing/opens: 0 of 113554 signal nets open
     frozen/clock_tree: 0 changes
     goals/eco_cells_changed: 19 (at most 782)

The figures of SO8 and SO9 item by item equal those of SO6 and SO7, which
``runs/signoff-so6.rst`` quotes.

3. ECO of revision 3 (run E5)
=============================

Run E5 is ``make rev3`` inside the make run above, on the layout of ECO run
E4 (revision 2, signed off as SO9). Its steps are those of Tempest-FBUF
Specification, section Revision 3. It took about two minutes.

Cells changed, as the ECO's ``changes.rpt`` lists them (x and y of the lower
left corner, um). The sign-off command counted the same: 17 added, 2
removed, none resized or moved, 31 nets routed again.

===============================  ======================================  ================  ======================
Cells                            Kind                                    Count             Where
===============================  ======================================  ================  ======================
``rev3_*``                       cone cells of the two decodes: INVxp33  11 added          x 8.6 to 23.2,
                                 (2), INVxp67 (2), NOR2xp33 (2),                           y 46.2 to 99.4
                                 NAND2xp5, NAND2xp33, NAND3xp33,
                                 O2A1O1Ixp33, AO32x1
``load_slew*``                   slew repair: BUFx2 (4), BUFx3, HB1xp67  6 added           x 8.8 to 22.9,
                                                                                           y 46.2 to 127.2
``_140597_``, ``_140599_``       TIELOx1 that fed the two port buffers   2 removed         x 2.4 to 2.9, y 2.2
===============================  ======================================  ================  ======================

The new cells stand beside the register slave in the west of the die. The
removed tie cells stood at the south-west corner beside the port buffers of
``s_axil_bresp[1]`` and ``s_axil_rresp[1]``, which stay and now take the
cones' outputs. Eight nets were over the 120 ps limit after the cone was
placed, since its smallest gates drive 45 to 125 um of wire; slew repair
added the six buffers and left none over.

Figures before (revision 2) and after (revision 3), in ps. The ECO columns
are its own timing on the layout tool's extraction, at its first step and
after routing; the sign-off columns are runs SO9 and SO10.

==================================  ==========  ==========  ============  ============
Figure                              ECO start   ECO end     SO9 (before)  SO10 (after)
==================================  ==========  ==========  ============  ============
Setup WNS, SS, func                 +3.5        +3.5        +3.5          +3.5
Setup TNS, SS, func                 0.0         0.0         0 (met)       0 (met)
Hold WNS, SS, func                  +14.1       +14.1       +12.4         +12.4
Hold WNS, FF, func                  +4.0        +4.0        +4.0          +4.0
Hold WNS, SS, shift                 +4.4        +4.4        +7.1          +7.9
Hold WNS, FF, shift                 +3.9        +3.9        +2.9          +3.8
Data nets over 120 ps, SS           0           0           0             0
Worst data slew, SS                 -           -           117.5         117.5
==================================  ==========  ==========  ============  ============

The ECO's own report gives no worst slew, only the count of nets over the
limit; the worst slew is the sign-off command's (``remap128278/A`` in both,
a cell of revision 2's ECO). The sign-off command gives TNS only as met when
every end has positive slack.

On their own paths, in the ECO's timing, the responses have 292.3 ps of setup
slack at SS (``s_axil_bresp[1]``; 379.7 ps for ``s_axil_rresp[1]``) and
80.4 ps of hold slack at FF (``s_axil_rresp[1]``; 114.9 ps for
``s_axil_bresp[1]``).

Nothing failed in E5. Left unchecked by it: the ECO does not time the models
of the block (views run V3 does), and its count of changes is checked again
by the sign-off command's goal, not by a second script of its own.

4. Project checks
=================

The project's checks in the same make run gave:

====================  ==========================  ==========================  ==========================
Check                 Revision 1                  Revision 2                  Revision 3
====================  ==========================  ==========================  ==========================
Floorplan and scan    pass, 16 chains, 19,177     -                           -
                      flops
Four-state run        pass                        -                           pass (patched bench)
Scan shift            pass, every chain           pass, every chain           pass, every chain
Equivalence           (sign-off ``equiv``)        proved, 14 s                proved to the patched RTL,
                                                                              10 s
Outputs against       -                           -                           equal but the two response
revision 2                                                                    buses, 2 s
SLVT share            17.0 %                      17.0 %                      17.0 %
Hold buffer area      2.66 %                      2.66 %                      2.66 %
Starting utilization  60.0 %                      60.0 %                      60.0 %
Late-change count     7 (3 hold ends, 4 nets)     3 (3 hold ends, 0 nets)     3 (3 hold ends, 0 nets)
====================  ==========================  ==========================  ==========================

Each ``make targets`` read the parasitics of its revision's sign-off run,
since the runs now go one after another. The routed-design check
(``make flowcheck``) is not part of ``make signoff``; it ran on the same
build afterwards (section 6).

ECO run E4 (revision 2) started from SO8's layout and gave, step by step, the
figures of E3 of release 1.1: five data nets over 120 ps repaired with one
added buffer and five resized cells, 6 changes in its own count and 7 in the
sign-off command's.

5. Release bars
===============

The three release bars ran on the same build with ``-j 4`` and an output
folder of their own (``build/signoff-release``), after the record of their
configuration existed. To save time they ran beside the make run's later
sign-off runs, each started at least 20 minutes after the run beside it, when
that one had passed its first minutes, and each was marked to be the first
process killed should memory run out. None was killed; the machine's use
peaked at 39.6 GB.

- ``tempest_fbuf`` (started beside SO9): SIGNOFF PASS, 29 passed; the ``record``
  check compared 18 figures with ``runs/signoff.csv`` and all matched.
- ``tempest_fbuf_eco`` (started beside SO10): SIGNOFF PASS, 30 passed; 19
  figures matched.
- ``tempest_fbuf_rev3`` (started after the make run ended, beside the
  revision 2 bar): SIGNOFF PASS, 30 passed; 19 figures matched.

6. Views run V3
===============

After the make run, ``make views``, ``make views-eco``, ``make views-rev3``,
``make views-diff`` and ``make flowcheck`` ran on the same build, beside the
release bars. All three views checks passed (1,895 LEF pins, 1,893 ports and
two supplies in each model, FF below SS at all 989 registered outputs of
revisions 1 and 2 and all 991 of revision 3). ``make views-diff`` passed:
the LEF pins of revisions 2 and 3 are identical, the SDC differ only in the
port budgets' reference pins, only ``s_axil_bresp[1]`` and
``s_axil_rresp[1]`` gained arcs, and the largest other change of a model arc
is ``s_axil_bvalid``'s, 48.7 ps at SS and 19.7 ps at FF. Tempest-FBUF
Integration Notes, section Revision 3, gives the figures. The routed-design
check passed on revision 1's closure layout (setup WNS at SS +1.4 ps and hold
WNS at FF +10.2 ps in the layout's own report, 0 router violations, every
switching port buffered).
