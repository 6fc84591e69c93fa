.. ----------------------------------------------------------------------------
.. route-r1.rst
.. Run R1, first routed pass to GDS
.. ----------------------------------------------------------------------------

===========================
Run R1: first routed pass
===========================

The netlist of run S1 went through the whole flow for the first time (flow
commit dd473ed): clock tree with the banks tapped early off each lane's tree,
repair at both corners, global and detailed routing, fill and GDS.

1. Result
=========

The figures below are read from ``build/flow/reports/*_summary.rpt`` and the
router's report of the run.

==================  ==========  ==========  ==========  ==========
Figure              Placement   Tree        Global      Detailed
==================  ==========  ==========  ==========  ==========
Cells               96,362      108,518     112,880     112,880
Utilization         63.2 %      64.6 %      65.0 %      65.0 %
Setup WNS, SS       +8.5 ps     -116 ps     -79 ps      -74 ps
Hold WNS, FF        -5.1 ps     +1.0 ps     +0.9 ps     -4.8 ps
Overflow            -           -           35 (M6)     -
Router violations   -           -           -           0
==================  ==========  ==========  ==========  ==========

Slack is on the functional paths. The hold figures from ``scan_en`` read
-1,177 ps, because the layout constraints counted its hold in launching-clock
cycles at the ``axil_clk`` flops (fixed in commit b473d45).

2. Diagnosis
============

Every one of the 30 worst setup paths after routing starts at the input
``lane_list_ready`` (460 ps of 709 taken outside) and ends in the list queue
of its lane, which sits in the lane's channel, far from the south edge. The
list queue popped in the handshake cycle, so the input drove a count and a
34-bit select across most of the die's height.

3. Fix
======

The list port was changed so that ``lane_list_ready`` only loads three flops
at the port and the queue pops from a registered flag one cycle later (commit
a8734e2). The list port then serves one pop every three cycles, which costs
nothing at one pop a list. The same path went from -55.9 ps to +124.7 ps in
the synthesis estimate. After routing in run R2 the worst path from
``lane_list_ready`` is -0.5 ps (into the copy of the valid flag), against
-74 ps in R1, and the worst path of R2 is elsewhere.
