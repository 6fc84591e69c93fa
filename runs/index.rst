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
SO3    218e6b8     sign-off (e9322bb)  107,555     -4.8      -27          +2.3      -         0      14,411   signoff-so3.rst
C1     c890b38*    final report        111,774     -52.8     -1,947       +0.6      -         0      15,029   closure-c1.rst
C2     c890b38*    final report        106,887     +10.6     0            -3.4      -         0      14,354   closure-c1.rst
C3     c890b38*    final report        107,371     -4.4      -31          -2.3      -         0      14,424   closure-c1.rst
C4     c890b38*    final report        107,675     +12.0     0            -7.6      -         0      14,413   closure-c1.rst
C5     c890b38*    final report        106,555     -5.7      -23          +10.3     -         0      14,335   closure-c1.rst
C6     906e2e1     final report        108,185     +1.4      0            +10.2     -         0      14,522   closure-c1.rst
C7     906e2e1*    final report        109,368     -1.2      -1           +9.8      -         0      14,484   closure-c1.rst
C8     906e2e1*    final report        107,139     +8.4      0            +3.0      -         0      14,566   closure-c1.rst
C9     906e2e1*    final report        108,441     +0.8      0            +11.1     -         0      14,372   closure-c1.rst
C10    05e4ebe*    final report        107,360     -7.9      -            +11.4     -         0      -        closure-c1.rst
E1     4a4ab6e     ECO (e9322bb)       107,555     +2.1      0            +0.7      -         0      -        eco-e1.rst
SO4    7e96b8e     sign-off (rev. 1)   108,185     +5.3      0            +8.3      -         0      14,522   signoff-so4.rst
E2     7e96b8e     ECO (SO4 layout)    108,186     +3.5      0            +3.9      -         0      14,522   eco-e2.rst
SO5    7e96b8e     sign-off (rev. 2)   108,186     +3.5      0            +2.9      -         0      14,522   eco-e2.rst
SO6    3c22d47     sign-off (rev. 1)   108,195     +5.3      0            +8.3      -         0      14,523   signoff-so6.rst
E3     3c22d47     ECO (SO6 layout)    108,196     +3.5      0            +3.9      -         0      14,523   signoff-so6.rst
SO7    3c22d47     sign-off (rev. 2)   108,196     +3.5      0            +2.9      -         0      14,523   signoff-so6.rst
SO8    892dc0c     sign-off (rev. 1)   108,195     +5.3      0            +8.3      -         0      14,523   signoff-so8.rst
E4     892dc0c     ECO (SO8 layout)    108,196     +3.5      0            +3.9      -         0      14,523   signoff-so8.rst
SO9    892dc0c     sign-off (rev. 2)   108,196     +3.5      0            +2.9      -         0      14,523   signoff-so8.rst
E5     892dc0c     ECO (E4 layout)     108,211     +3.5      0            +3.9      -         0      14,524   signoff-so8.rst
SO10   892dc0c     sign-off (rev. 3)   108,211     +3.5      0            +3.8      -         0      14,524   signoff-so8.rst
N3     d2b9667*    final report        108,190     -11.6     -96          +1.2      -         0      14,505   layout-n1.rst
N5     92b4e89     final report        108,190     -1.4      -            +1.2      -         0      14,504   layout-n1.rst
SO11   92b4e89     sign-off (N5)       108,190     -0.3      -0.4         -1.2      -         0      14,504   layout-n1.rst
N8     59bb4b0     final report        106,991     +0.1      0            +1.7      -         0      14,436   layout-n1.rst
SO12   faef63f     sign-off (rev. 4)   106,991     +4.9      0            +2.0      -         0      14,436   signoff-so12.rst
SO13   faef63f     sign-off (rev. 1)   108,195     +5.3      0            +8.3      -         0      14,523   signoff-so12.rst
SO14   faef63f     sign-off (rev. 2)   108,196     +3.5      0            +2.9      -         0      14,523   signoff-so12.rst
SO15   faef63f     sign-off (rev. 3)   108,211     +3.5      0            +3.8      -         0      14,524   signoff-so12.rst
E6     9669e07*    ECO (rev. 5, M5)    106,991     +0.2      0            +1.4      -         0      14,436   eco-e7.rst
E7     9669e07     ECO (rev. 5)        106,991     +0.2      0            +1.4      -         0      14,436   eco-e7.rst
E8     824fd52     ECO (rev. 5)        106,991     +0.2      0            +1.4      -         0      14,436   signoff-so16.rst
SO16   824fd52     sign-off (rev. 4)   106,991     +4.9      0            +2.0      -         0      14,436   signoff-so16.rst
SO17   824fd52     sign-off (rev. 5)   106,991     +2.2      0            +1.2      -         0      14,436   signoff-so16.rst
E9     d33930c     ECO (E8's build)    106,991     +0.2      0            +1.4      -         0      14,436   signoff-so16.rst
U1     824fd52     census (rev. 4)     106,991     -         -            -         -         -      14,436   census-u1.rst
K3     -           placement           90,043      -1.4      -            -         -         -      12,959   layout-k1.rst
K14    -           final report        99,175      -16.6     -            +4.6      -         2      13,882   layout-k1.rst
K15    -           final report        97,272      +3.8      0            +5.6      -         -      13,814   layout-k1.rst
K18    -           final report        94,907      -36.0     -243.9       -1.1      -         -      12,942   layout-k1.rst
K19    -           final report        97,292      +3.5      0            +7.1      -         2      13,827   layout-k1.rst
D2     -           sign-off (K19)      97,292      +3.1      0            +5.7      -         3      13,827   layout-k1.rst
K22    a4bab43     final report        96,216      +5.4      0            +6.0      -         0      13,690   layout-k1.rst
D3     a4bab43     sign-off (K22)      96,216      -         -            -         -         0      13,690   layout-k1.rst
SO18   115d663     sign-off (rev. 6)   96,216      -3.4      -10.0        +6.5      -         0      13,690   signoff-so19.rst
K23    70dca49     final report        96,187      +4.7      0            +7.1      -         0      13,688   layout-k1.rst
SO19   70dca49     sign-off (rev. 6)   96,187      +3.5      0            +6.2      -         0      13,688   signoff-so19.rst
SO20   259d3e6     sign-off (rev. 4)   106,991     +4.9      0            +2.0      -         0      14,436   signoff-so19.rst
SO21   259d3e6     sign-off (rev. 5)   106,991     +2.2      0            +1.2      -         0      14,436   signoff-so19.rst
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

Runs C1 to C10 went from the clock tree stage to the final report, which from
C1 on reads the extracted parasitics for each corner. A star marks settings
that the record describes on top of the commit named; the record gives the
change of each run. C10's TNS and area were not taken. The hold of E1, E2,
SO5, E3 and SO7 is timed with the 10 ps of uncertainty of revision 2. E1 is the ECO of
revision 2 on an earlier routed layout of revision 1 (flow e9322bb), with its
sign-off figures.

SO4 and SO5 are the two sign-off runs of one ``make signoff`` from a clean
checkout of commit 7e96b8e, which is release 1.0: SO4 on revision 1 and SO5
on revision 2, the ECO E2 on SO4's layout.

SO6 and SO7 are the sign-off runs of release 1.1, on the build of one
``make signoff`` from a clean checkout of commit 3c22d47, whose closure stage
put a buffer on the ten ``scan_in`` ports that revision 1 of release 1.0 had
left without one. E3 is the ECO of revision 2 on SO6's layout.

SO8, SO9 and SO10 are the three sign-off runs of release 1.2, made inside one
``make signoff`` of a clean checkout of commit 892dc0c. E4 is that run's ECO
of revision 2, with E3's figures, and E5 its functional ECO of revision 3 on
E4's layout. The hold figure of E4 and E5 is the ECO's own at FF in shift
mode, timed with the 10 ps of uncertainty of revision 2.

E6 and E7 are revision 5's ECO on a copy of release 2.0's build, E6 with the
new wires held to M5, which its GDS XOR refused. E8 is the ECO inside release
2.1's ``make signoff`` of a clean checkout of commit 824fd52, and SO16 and
SO17 that run's sign-off runs of revisions 4 and 5. E9 is the ECO on the
release sources on the same build, with E8's DEF byte for byte. The ECO rows
give the ECO's own timing with the layout tool's extraction, and the hold of
E6 to E9 is at FF in either mode.

N3 to N8 are layouts of revision 4, with the flow's own timing, and SO11 the
sign-off command's run on N5. Runs N1 to N8 are described in their record,
with the ones not listed here. SO12 is the sign-off run of release 2.0,
inside one ``make signoff`` of a clean checkout of commit faef63f; its layout
is N8's, byte for byte. SO13 to SO15 are ``make signoff-1.2`` on the same
build, without ``--record``, so that each compared its figures with release
1.2's record; all matched.

U1 is the area census by cause of release 2.1's revision 4 layout, from the
build of a clean checkout of commit 824fd52. K3 to K23 are layouts of
revision 6, with the flow's own timing after the closure stage where the
stage reached is the final report; the record of runs K1 to K23 lists every
trial, with the ones not listed here. D2 and D3 are sign-off command runs on
the layouts of K19 and K22 (D3 a subset). SO18 and SO19 are the sign-off runs
of revision 6 inside one ``make signoff`` of a clean checkout each, of
commits 115d663 and 70dca49; SO18 missed setup by 3.4 ps on a lane input,
and SO19's layout is K23's, byte for byte. SO20 and SO21 are ``make
signoff-2.1`` on a clean checkout of the release 3.0 commit 259d3e6, without
``--record``, so that each compared its figures with release 2.1's record;
all matched.

2. Other runs
=============

Runs of a bench or a proof alone, and readings of an earlier build, are
listed below.

=====  ==========  ==================================================  =======  ==================
Run    Commit      What ran                                            Verdict  Record
=====  ==========  ==================================================  =======  ==================
L1     736a3cd     revision 3's register slave at 1, 4, 8 and 9 lanes  pass     bench-l1.rst
T1     892dc0c     paths of SO9, SO10 and views V3 read, none built    -        trace-t1.rst
T2     59bb4b0     clock gate enables and queue read path of N8, SS    -        signoff-so12.rst
V4     59bb4b0     views of revisions 3 and 4, compared                pass     signoff-so12.rst
B4     faef63f     release bar of revision 4 on SO12's build           pass     signoff-so12.rst
Q1     08e3ec0     revision 4's RTL against revision 3's, by units     pass     equiv-q1.rst
Q2     08e3ec0     the same with one fault a unit, each must fail      pass     equiv-q1.rst
M1     f29d232     revision 4's function checks with the extra bench   pass     bench-m1.rst
D1     824fd52     sign-off checks on E7's layout, a subset            pass     eco-e7.rst
R5S1   9669e07     spare reach of revision 4's layout                  -        eco-e7.rst
V5     9669e07     views of revisions 4 and 5, compared                pass     eco-e7.rst
M2     e2fced1     revision 5's function checks with the review bench  pass     signoff-so16.rst
B5     d33930c     release bar of revision 4 on SO16's build           pass     signoff-so16.rst
B6     d33930c     release bar of revision 5 on SO17's build           pass     signoff-so16.rst
M3     4f7b7f3     K17's RTL, function checks; own bench 25 of 30      pass     layout-k1.rst
B7     d255ea8     release bar of revision 6 on SO19's build           fail     signoff-so19.rst
V6     70dca49     views of revisions 5 and 6, compared                pass     signoff-so19.rst
=====  ==========  ==================================================  =======  ==================

M3 passed the sign-off command's function checks with the lane hold bench,
but the design's own bench caught 25 of 30 mutants, one fewer than a release
needs, so its RTL was not taken. B7 failed on the three open goals of
revision 6 alone, which a release bar does not let stand as pending; every
other check passed.
