.. ----------------------------------------------------------------------------
.. eco-e2.rst
.. Run E2 and SO5, revision 2 by ECO and its sign-off
.. ----------------------------------------------------------------------------

===============================================
Runs E2 and SO5: revision 2 and its sign-off
===============================================

The ECO of revision 2 (``make eco``) ran on the routed layout of revision 1
that run SO4 signed off, within the same ``make signoff`` from a clean
checkout of commit 7e96b8e. It read both modes with the late-change
constraints on top and took 1 minute 15 seconds. The sign-off command then ran
on ``signoff/tempest_fbuf_eco.toml`` with ``--record -j 8`` (46 minutes):

.. code-block:: text

   SIGNOFF PASS tempest_fbuf_eco: 29 passed; not applicable: antenna,
   rebuilt, levels, faults, record

1. ECO report
=============

The ECO's own figures, timed with the limits of revision 2 on the layout
tool's extraction, are listed below with the sign-off command's.

==================================  ==========  ==========  ==========
Figure                              Before      After       Sign-off
==================================  ==========  ==========  ==========
Setup WNS, SS, func                 +3.5 ps     +3.5 ps     +3.5 ps
Setup TNS, SS, func                 0           0           0
Hold WNS, FF, func                  +4.0 ps     +4.0 ps     +4.0 ps
Hold WNS, FF, shift                 +3.9 ps     +3.9 ps     +2.9 ps
Hold WNS, SS, func                  +14.1 ps    +14.1 ps    +12.4 ps
Hold WNS, SS, shift                 +4.4 ps     +4.4 ps     +7.1 ps
Data nets over 120 ps, SS           5           0           0
Clock nets over 120 ps, SS          0           0           0
==================================  ==========  ==========  ==========

Revision 1 already met hold with 10 ps of uncertainty, so the ECO only
repaired five data nets over 120 ps at SS. The changes are listed below.
The sign-off command also counts as moved one resized cell that the
legalizer shifted.

==================================  ==========  ==========
Change                              ECO         Sign-off
==================================  ==========  ==========
Added                               1           1
Removed                             0           0
Resized                             5           5
Moved                               0           1
Total, of a budget of 2,345         6           7
==================================  ==========  ==========

The added cell is a BUFx3 RVT slew buffer in the channel of lane 2 (108.3,
150.4 um). The resized cells are four inverters and one buffer of the timing
repair, two in the north band, one in the south band and two in the channel
of lane 2. Nine nets
were rerouted, with no router violation. The revision 2 netlist was proved
equivalent to the RTL by the equivalence tool in 13 s, and the sign-off
command's equivalence and frozen checks passed (logic, ports, pins and their
order, outline, clock tree, grid layers V7 to M9).

2. Project checks on revision 2
===============================

The scan shift through every chain of the revision 2 netlist passed. The
targets script gave an SLVT share of 17.0 %, a hold buffer area of 2.66 % and
a starting utilization of 60.0 %. Its late-change count, timed with both
corners in one session, still found 3 hold endpoints under the limits of
revision 2, which sign-off, one corner a session, passes by 2.9 ps at the
least. The count is an estimate of the change's size, not a check of
revision 2.

3. Not checked
==============

The ECO was not run against a revision 1 layout that misses setup or hold,
other than the development layout of run E1.

4. Release bars
===============

After ``make signoff``, the sign-off command ran with ``--release`` on both
configurations of the same build (``-j 4`` and ``-j 6``, side by side):
SIGNOFF PASS for ``tempest_fbuf`` (29 checks passed) and for
``tempest_fbuf_eco`` (30 checks passed), with nothing open.
