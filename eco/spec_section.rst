..
   ---------------------------------------------------------------------------
   spec_section.rst
   Specification text of the late change, revision 2
   ---------------------------------------------------------------------------

15. Late change (revision 2)
============================

Revision 2 is revision 1's routed database with the hold and slew limits of
the next stepping. It is made by an ECO on that database, and the RTL,
constraints and scripts of revision 1 stay as they are, so that revision 1 can
still be rebuilt. The limits that change are listed below. Each mode (``func``,
``shift``) is read with ``constraints/late_change.sdc`` on top.

============================================  ==========  ==========
Limit                                         Revision 1  Revision 2
============================================  ==========  ==========
Hold uncertainty, SS and FF                   5 ps        10 ps
Hold uncertainty between clk and axil_clk     25 ps       30 ps
Max transition, data nets, SS                 160 ps      120 ps
Setup at SS                                   met         met
============================================  ==========  ==========

The RTL, macros, pins and their order, the outline, the clock tree and the
power grid are frozen. The revision 2 netlist must be proved equivalent to the
unchanged RTL, and revision 2 has a sign-off configuration of its own
(``signoff/tempest_fbuf_eco.toml``) with the same limits as revision 1 but for
the two above.

15.1 Change count
-----------------

An instance counts as changed if it is added, removed, resized (its cell
differs, a swap of threshold voltage included) or moved (its place or
orientation differs). Each instance counts once. Fill and decap cells are not
counted, because they are taken out and put back around every placement
change. Tap cells and macros are compared like the other instances.

The base is the smaller of two counts: the standard cells of the synthesized
netlist (78,172) and the instances of revision 1 without macros, taps, fill
and decap (107,555 in the development database). At most 3% of the base may
change, which is 2,345 instances. The ECO script stops with an error after any
step that passes this count. The sign-off configuration bounds the sum of the
sign-off command's own counts (cells added, removed, resized and moved) by the
same number. That command counts a resized cell that was also moved twice, so
its sum can only be higher.

15.2 Steps
----------

The ECO runs the steps below on one database. After each step it records the
figures of section 15.3 and stops with an error if the change count passes
the budget or if the worst setup slack at SS falls below the smaller of 0 and
its value at the start.

1. The routed database of revision 1 is read with the SS and FF libraries,
   its wires are extracted, and both modes are timed at both corners.
2. Fill is removed and an incremental global route is opened.
3. Data nets over 120 ps at SS are repaired by buffering and sizing.
4. Setup. Cells on the worst late path of each end with less than 2 ps of
   setup slack at SS take a faster threshold voltage, one at a time. A swap is
   kept only if hold through the cell stays above 2 ps or where it was.
5. Hold by slower cells. Cells on the worst early path of each end with less
   than 2 ps of hold slack take a slower threshold voltage, or else another
   drive of the same voltage. A change is kept only if the end gains hold, the
   worst setup slack and TNS at SS do not change, and the setup slack and hold
   slack through the cell stay above 2 ps or where they were.
6. Hold by a buffer. Where an early path shares its cells with late paths that
   have no slack to give, a BUFx2 is put in front of the register. The three
   threshold voltages are tried from the fastest, and the slowest that leaves
   2 ps of setup slack at that register is kept.
7. Where an end still misses hold, the layout tool's own hold repair takes it,
   without breaking setup.
8. Every instance of revision 1 that kept its cell and place is locked, the
   new and resized cells are legalized, and the lock is taken off again. A
   swap of threshold voltage keeps the cell's layout, so such cells stay
   locked.
9. Every net on a pin of a new or legalized cell loses its wires, the
   incremental global route is closed and the detailed router connects those
   nets.
10. The fill cells of revision 1 that still fit are put back under their own
    names, and new fill closes the gaps.
11. The wires are extracted again and the figures recorded. The database, DEF
    and netlist are written, and the GDS is merged by the layout flow's own
    step.
12. The ECO fails if hold misses at either corner in either mode, setup misses
    at SS, a data net is over 120 ps at SS or the router leaves a violation.

Swaps of threshold voltage are the first choice because the three flavors of
an ASAP7 cell share one layout, so no wire has to change.

15.3 Results
------------

The figures below come from run E1, made on the development database (the
routed layout of revision 1 built at commit e9322bb). The start and the ECO's
own figures use the layout tool's extraction; the sign-off column is the
sign-off command's run on the result (checks ``frozen``, ``slack``,
``electrical`` and ``goals``). Slack is in ps, and hold is the worst over all
ends of the mode at that corner.

==================================  ==========  ==========  ==========
Figure                              Start       ECO         Sign-off
==================================  ==========  ==========  ==========
Setup WNS, SS, func                 -7.0        +2.1        +2.8
Setup TNS, SS, func                 -161.7      0.0         0.0
Hold WNS, FF, func                  -2.0        +0.7        +0.4
Hold WNS, FF, shift                 -1.0        +1.6        +0.3
Hold WNS, SS, func                  +16.2       +16.2       +17.4
Hold WNS, SS, shift                 +16.2       +16.2       +14.9
Data nets over 120 ps, SS           0           0           0
Clock nets over 120 ps, SS          1           1           1
==================================  ==========  ==========  ==========

The changed instances are counted in the table below. The sign-off command
counts a resized cell that the legalizer moved both as resized and as moved,
so its total is 3 higher.

==================================  ==========  ==========
Change                              ECO         Sign-off
==================================  ==========  ==========
Added                               0           0
Removed                             0           0
Resized                             91          91
Moved                               0           3
Total, of a budget of 2,345         91          94
==================================  ==========  ==========

Of the 91 resized cells, 87 changed threshold voltage only, to a faster one
for setup: 59 input port buffers and 28 hold buffers of revision 1, all on the
lane inputs (most of them ``lane_rd_offset`` and ``lane_shrink_lines``). The
other four took another drive for hold on the ``lane_list_ready`` paths of
lanes 1, 3 and 6, all in the south band: one AND3x1 became AND3x4 and three
buffers (BUFx2 and BUFx4) became BUFx8, BUFx12 and BUFx24. No buffer was
added.

One clock net, the bank clock tap of one lane, is over 120 ps at SS (131 ps at
two bank buffer inputs in the sign-off run). It belongs to the frozen clock
tree, and the ECO does not change it, so the sign-off check ``electrical``
fails on it.
