.. ----------------------------------------------------------------------------
.. signoff-so3.rst
.. Run SO3, whole sign-off run on the layout of flow e9322bb
.. ----------------------------------------------------------------------------

====================================
Run SO3: sign-off of layout e9322bb
====================================

The sign-off command ran every check on a saved copy of the layout that the
flow of commit e9322bb made (repository at commit 218e6b8,
``-D final=build/snap3``, 6 cores, 46 minutes, recorded with ``--record``
into ``runs/signoff.csv``). It passed 25 checks and failed three, one of
which (ir) failed only because its pending rows had become stale.

1. Failures
===========

The report lines of the failing checks are listed below.

==============  ==========================================================================
Check           Report line
==============  ==========================================================================
slack           setup/func/SS -4.8 ps, ``lane_rd_offset[68]`` to
                ``gen_lane[6].u_lane.request_offset[2]``, 19 of 42,965 endpoints miss,
                27 ps in all
electrical      port_buffers: ``s_axil_wdata[6]``, ``s_axil_wstrb[0]`` meet logic with no
                buffer or pad between
slack, ir,      pending rows for hold, IR drop and slew that nothing failed under any
electrical      more (the rows were removed after this run)
==============  ==========================================================================

2. Figures
==========

The main figures of the run are listed below.

=============================  ===================
Figure                         Value
=============================  ===================
Setup slack, SS                -4.8 ps
Hold slack, worst mode/corner  +2.3 ps
Standard-cell area             14,411 um2
Die area                       95,940 um2
Power                          361 mW
IR drop, VDD and VSS           2.74 %, 2.63 %
Lines and branches covered     100 %, 100 %
Mutants caught                 96.7 %, 95 % in control
Router violations, DRC         0, 0 (107,092 stock markers)
=============================  ===================

3. Diagnosis
============

Every failing setup path runs from a ``lane_rd_offset`` input through its
port buffer and three or four hold buffers (BUFx2 RVT, 28 ps each at SS) into
a lane's ``request_offset`` register, with no logic on the way. The layout's
own report shows the same paths at -9.2 ps, with this path:

.. code-block:: text

   460.00  840.97 v input external delay     (from select_valid/CLK at 381 ps)
    30.38  872.79 v input453/Y (BUFx2_ASAP7_75t_R)
    28.76  901.55 v hold66189/Y (BUFx2_ASAP7_75t_R)
    ...
    28.25  986.57 v hold66192/Y (BUFx2_ASAP7_75t_R)
           1016.23 ^ gen_lane[2].u_lane.request_offset[8]/CLK   (307 ps latency)
                                  -9.25   slack (VIOLATED)

The port budgets count from the register closest to the mean clock arrival,
which is a flop behind a lane clock gate (381 ps at SS, 200 ps at FF). The
``request_offset`` registers sit on the ungated part of the tree, whose lower
levels cross the die on M2 to M4. Their arrival is 307 ps at SS and 229 ps at
FF, so they are clocked 74 ps before the reference at SS but 29 ps after it
at FF. The hold check at FF therefore asks for about 35 ps of delay, which
costs about 110 ps at SS, on a path that has about 140 ps of room.

The two AXI4-Lite inputs had lost their port buffers in placement, and the
flow kept only the port buffers it found.

4. Fixes that followed
======================

- The clock trunks are routed on M5 to M7, so that wire delay, which does not
  scale with the corner, no longer sets the arrival of the ungated branches.
- The placement stage adds a buffer to every switching port that has none
  and keeps it through every repair, and the floorplan and scan check fails
  on a port without one.
- The final report reads the extracted parasitics for each corner.
