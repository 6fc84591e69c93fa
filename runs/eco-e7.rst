.. ----------------------------------------------------------------------------
.. eco-e7.rst
.. Runs E6, E7, D1, R5S1 and V5: revision 5 by metal-only ECO
.. ----------------------------------------------------------------------------

==============================================================
Runs E6, E7, D1, R5S1 and V5: revision 5 by metal-only ECO
==============================================================

Revision 5 is the metal stepping of Tempest-FBUF Specification, section
Revision 5. These runs made it on a copy of release 2.0's build of revision 4
(the build of run SO12, commit faef63f, whose revision 4 layout the current
sources give again: ``make rev4`` kept every stage), before release 2.1's own
``make signoff``.

1. ECO runs
===========

The first runs of the stage stopped on their own checks, and each fix went
into the next.

- The first run read the constraints without the flag that makes the port
  budgets count from the built tree, so the start already missed by 305 ps.
  The flag was set as revision 3's ECO sets it.
- The first plan put the OR of the lane enables after the OAI32 that forms
  their next state. That weak gate then drove 25 to 35 um to the spare
  groups, and 18 nets went over 120 ps at SS (241 ps worst). The plan now
  rewires the OAI32 in place (section 18.2) and lets a group's inverter or
  buffer drive the long legs.
- A spare NOR2 drove 12.7 um to 122.9 ps, so the distance up to which a
  spare gate drives alone was set to 11 um.
- Run E6 held the new wires to M5 and compared the GDS: M6, M7, V5 and V6
  differed, because nets that lose a pin already ran on M6 and the router
  took M6 and M7 for others. The plan now lets M1 to M7 and V1 to V6 change
  and keeps the base layers, M8, M9, V7 and V8.

Run E7 is ``make rev5`` on commit 824fd52's sources. Its plan
(``build/rev5/final/plan.rpt``) reads as below.

::

    registers compared      19177
    registers changed       9: u_regs.lane_enable[0] ... u_regs.lane_enable[7] u_regs.s_axil_rdata[4]
    read word 1              net30586 AND net16154 (truth tables over read_word)
    local proof             9 registers equal to the new function (inputs 19, 19, 19, 19, 19, 19, 19, 19, 37 random)

and the stage ends as below.

::

    eco: 18 spare cells in 4 groups, 16 pins rewired, 1 registers
    eco: 43 nets routed again, wire length 576.7 um before and 1121.8 um after
    eco: routed setup WNS 0.2 TNS 0.0, hold func 19.6/1.4 shift 3.8/1.4, worst slew 101.6, 0 nets over the slew limit
    eco: PASS: 18 spare cells used, no cell added, removed, resized or moved

The ECO's own figures before and after are given in Tempest-FBUF
Specification, section 18.7. The layout tool's extraction reads setup at SS
as +0.2 ps on revision 4, where sign-off reads +4.9 ps (SO12), and the ECO
kept it.

2. Checks on E7's layout
========================

The project's checks below ran on E7's layout, each passing.

==============================  ================================================================
Check                           Result
==============================  ================================================================
DEF comparison                  0 cells added, removed, resized or moved, power nets equal,
                                112,144 nets of which 43 of the change, one neighbour moved
                                beside the change (``clknet_leaf_51_clk``, 0.07 um), highest
                                metal M7
DEF comparison, bad copy        fails on a moved cell, a missing stripe, a far net's missing
                                wire and an unused spare input off its tie, and with M5 as
                                the highest metal
GDS XOR                         43 layers, differences on M2 to M7 and V1 to V6 only
GDS XOR, bad copy               fails on one cell moved by one site (kept layers differ)
Plan, bad inputs                stops on no changed register and on a planted fault
Netlist against patched RTL     equivalent, 10 s
Against revision 4, nine cut    equivalent, register by register in every mode
Against revision 4, none cut    not equivalent at exactly the nine next states
Same, eight expected            fails, as it must
==============================  ================================================================

Run D1 is the sign-off command on E7's layout with ``--only
lock,design,frozen,structure,equiv,placement,routing,slack,electrical,clocks,crossings,drc,lvs``
and its own output folder, before the bench patches of the review. Every
check that it ran passed. The whole sign-off run of revision 5 is SO17,
inside release 2.1's ``make signoff``.

3. Spare reach and views
========================

Run R5S1 is ``make rev4-spare-reach`` on release 2.0's layout and sign-off
parasitics of revision 4. Its table and the units it leaves unserved are in
Tempest-FBUF Specification, section 18.8. It was seen to fail on a DEF with
the spare cells renamed, a missing DEF, an unparsed DEF line and a unit that
matches no flip-flop.

Run V5 is ``make views-rev5`` on E7's layout, ``make views-rev4`` on release
2.0's, and ``make views-diff-rev5``: the LEF pins are identical and only the
obstructions differ (151,018 rectangles against 151,031), both models keep
every pin and arc with values within 0.9 ps at the ports, the ``axil_clk``
minimum period of the SS model rises from 862.1 to 918.4 ps, and the SDC
files are equal but for the budgets' reference pins. The views check passed.

4. Not run here
===============

The GDS XOR reads polygons only, so text labels are not compared. The
instance comparison inside the ECO script was not seen to fail on a bad
input; the DEF comparison that follows it in the stage was.
