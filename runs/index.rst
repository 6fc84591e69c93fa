.. ----------------------------------------------------------------------------
.. index.rst
.. Table of the block's implementation runs
.. ----------------------------------------------------------------------------

=====================
Tempest-FBUF runs
=====================

Each row below is a run that decided something. The commit names the state of
the RTL, constraints and flow that the run used, and the record gives the
paths, the cause and the fix. Slack is at the SS corner for setup and at the
FF corner for hold, in ps, on the functional paths of the layout constraints.
A dash marks a figure that the stage does not give.

1. Runs
=======

The runs are listed below in the order they were made.

=====  ==========  ==================  ==========  ========  ===========  ========  ========  =====  =======  ==================
Run    Commit      Stage reached       Cells       WNS       TNS          Hold      Overflow  DRC    Area     Record
=====  ==========  ==================  ==========  ========  ===========  ========  ========  =====  =======  ==================
S1     6f62183     synthesis           74,871      -11       -            -         -         -      10,009   synth-s1.rst
P1     335ab61     placement           97,889      -273      -            -         -         -      13,252   place-p1.rst
R1     dd473ed     detailed route      112,880     -74       -9,043       -4.8      35        0      14,901   route-r1.rst
SO1    7f826ad     sign-off (R1)       112,880     -73       -8,239       -0.4      -         -      14,901   signoff-so1.rst
R2     4e2bd8e     detailed route      106,779     -58       -237         +1.0      0         0      14,427   signoff-so2.rst
SO2    34e4e53     sign-off (R2)       106,779     +3.7      -            -15.9     -         0      14,427   signoff-so2.rst
SO3    218e6b8     sign-off (e9322bb)  -           -4.8      -27          +2.3      -         0      14,411   index.rst
=====  ==========  ==================  ==========  ========  ===========  ========  ========  =====  =======  ==================

Cells are standard cells without taps and fill. Area is the standard-cell
area in um2, without the 45,709 um2 of macros. S1's slack is the synthesis
estimate with ideal clocks. SO1 is the sign-off command's whole run on the
layout of R1, made while the flow went on, so its netlist is older than the
RTL of its commit. R2 is the first layout of the current RTL (netlist of
78,208 cells), and SO2 its sign-off run; R2's -58 ps are the ``test_mode``
paths that sign-off holds by case analysis. SO2's hold figure is the worst of
both modes and three corners.

SO3 is the whole sign-off run on the layout of flow commit e9322bb (denser
M8/M9 mesh and M9 pins, register-file straps at 1.35 um, port buffers kept,
reset inputs hold-repaired for the shift mode, 12 ps hold margin, BUFx8 bank
taps). It passed 25 checks: IR drop fell from 4.78 % to 2.74 % on VDD and
from 4.37 % to 2.63 % on VSS, hold rose from -15.9 ps to +2.3 ps and the bank
tap slew from 180 ps to within 160 ps. Setup at SS fell to -4.8 ps on the lane
read-offset inputs, which carry hold buffers, and two AXI4-Lite inputs were
left without a port buffer; both are in the pending list.
