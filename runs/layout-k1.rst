.. ----------------------------------------------------------------------------
.. layout-k1.rst
.. Runs K1 to K23 and D2: trial layouts of revision 6
.. ----------------------------------------------------------------------------

======================================================
Runs K1 to K23 and D2: trial layouts of revision 6
======================================================

The trials were made to find what revision 4's layout spent its area on and
to judge each fix at placement or after the clock tree, before revision 6's
scripts were committed. Each ran revision 6's layout stages on revision 6's
synthesized netlist (revision 5's, byte for byte) and revision 5's outline and
pins, from a copy of the working tree with its own output folder, at 4 threads
(8 for K10 to K16). Their settings are those of the committed scripts but for
the change each row names, and each builds on the one it names. Figures are
the layout tool's own, at SS for setup and FF for hold; cells and area are
standard cells without taps and fill, counted on the stage's database. The
census of revision 4 is run U1.

Placement and repair
====================

Revision 4's placement held 99,113 cells and 13,553 um2, with a worst slack
of +9.1 ps after its repair.

=====  ======================================================  ==========  ========  ===============================================
Run    Change                                                  Cells       um2       Result
=====  ======================================================  ==========  ========  ===============================================
K1     Revision 4's settings, placement repair kept below      -           -         23,322 buffers of placement against 25,576,
       an overflow of 0.2                                                            worst slack -31.7 ps after repair: dropped
K2     Density 0.70                                            97,104      13,406    147 um2 less
K3     K2, placement keeps no repair, scan enable tree,        90,043      12,959    Worst slack -1.4 ps after repair: kept
       hold cells freed
K4     K3 with placement not timing-driven                     -           -         -107.3 ps after repair, 522 ends: dropped
K7     K3 at density 0.80                                      -           12,965    -34.1 ps after repair: dropped
K8     K6 with the spare groups and the port gates' search     -           12,973    Scoreboards' repair 2,703 buffers, 190 um2
K9     K8 with a placement region for each scoreboard          -           13,413    Scoreboards' repair 7,029 buffers, 445 um2:
                                                                                     dropped
=====  ======================================================  ==========  ========  ===============================================

The census of K8's placement (``flow/census_causes.py`` on its database
written out as DEF and netlist) put the repair behind the scoreboards' done
bits at 1,918 buffers and behind their heads at 785, against 5,522 and 2,044
in revision 4's final layout.

Clock tree
==========

=====  =================================================================  =======================================================
Run    Change                                                             Result after the tree
=====  =================================================================  =======================================================
K5     K2 with the scan enable tree and the hold cells freed              Hold 1,996 cells, 166 um2, against revision 4's 4,166
                                                                          and 347
K6     K3 to the tree                                                     Ungated flops at 375.2 ps; the queue's clock 70.5 ps
                                                                          after the aim; 601 ends miss, most from the queue's
                                                                          read data to the splitter
K7     K3 at density 0.80                                                 736 ends miss
K9     Entry gates off the tree, each hung alone within 40 um, no         Entry flops +131 ps from the lane's others at the
       buffer below (ICGx5)                                               median, +164 at most
K10    Entry gates off the tree, one tap a lane on the net nearest the    Ungated flops at 338.1 ps; entry flops -9 to +114 ps
       aim, no buffer below
K11    K10 with the tap at the gates' middle, within 80 um                +25 to +149 ps, 72 to 81 ps of slew at the entry flops
K12    K11 with each gate's BUFx24 kept, within 120 um                    -6 to +110 ps
K13    Each gate alone with its BUFx24, within 100 um, 5 buffers tried    +44 to +138 ps, +85 ps at the median
=====  =================================================================  =======================================================

None of K9 to K13 clocked the entry flops with the rest of their lane, so
the entry gates stay sinks of the lane trees (Tempest-FBUF Specification,
section 19.3).

Routed layouts
==============

=====  =====================================================  ======  =========  ======  ======  ====================================
Run    Change                                                 Cells   um2        Setup   Hold    Note
=====  =====================================================  ======  =========  ======  ======  ====================================
K14    K8 without regions, to GDS                             99,175  13,882.2   -16.6   +4.6    The closure stage put a buffer in
                                                                                                 front of 70 inputs, after the hold
                                                                                                 cells that the tree stage had put
                                                                                                 on their nets; -16.6 ps from +3.7
K15    K14 with input port nets kept from repair and hold     97,272  13,813.6   +3.8    +5.6    Hold recovery took out 1,640 of
       recovery after global routing                                                             4,851 hold cells, 128.4 um2
K16    K15 with each bank tap at its banks' middle and the    97,717  13,840.9   +3.5    +1.0    Lane flops 30 ps later, bank advance
       port gates' search of revision 4                                                          42.2 to 90.3 ps: dropped
K17    K15 on the RTL with the scoreboard's one-hot head      94,820  12,923.8   -37.6   +1.3    The lane outputs of the visible line
       decoded from its pointer                                                                  count, from registers the placer drew
                                                                                                 to the north band
K18    K17 with the constraints read again before the         94,907  12,941.6   -36.0   -1.1    Hold recovery took out 2,287 of 4,799
       global route stage's repair, and a design repair                                          hold cells; the scoreboard change is
       after its hold recovery                                                                   not kept
K19    K15 with K18's global route stage and a repeater at    97,292  13,827.3   +3.5    +7.1    Bank advance 39.5 to 59.3 ps at SS,
       the middle of each lane's banks after its bank tap                                        clock slew 113.4 ps at most; signed
                                                                                                 as run D2
K20    K19 with BUFx6f scan enable leaves                     97,288  13,876.8   +7.1    +7.3    175 ps of slew at the queue's gates,
                                                                                                 bank advance -1.9 to 68.8 ps
K21    K20 with revision 4's port gate search, 5 bank tap     96,216  13,690.3   +5.4    +6.0    Clock slew 87 ps at most; three
       places tried, and power recovery after the hold                                           router violations left
       recovery
K22    K21 with 10 bank tap places tried and the closure      96,216  13,690.3   +5.4    +6.0    No router violation left; the layout
       stage's handling of router violations                                                     of sign-off run SO18
K23    K22 with the closure stage reading the constraints     96,187  13,688.2   +4.7    +7.1    The lane input that SO18 read at
       again on the routed extraction                                                            -3.4 ps mended by 6 threshold
                                                                                                 voltage swaps
=====  =====================================================  ======  =========  ======  ======  ====================================

In K14, the AXI4 read data inputs held 36.6 ps of hold slack at FF at the
median after routing (22.3 ps at least), the request inputs ``fr_*`` 46 to
47 ps, against 19.9 ps and about 21 ps after the tree stage. That excess is what
K15's hold recovery takes back. A first run of K15 stopped in the closure
stage, which could not buffer ``scan_in[11]``: placement had left that port
with an inverter pair, and its net was then kept from repair too. Only nets
that meet a buffer are kept since.

K15's clock report gave a bank clock advance of 29.1 to 73.3 ps at SS by
lane, and 139 ps of slew at SS at the upper row's bank gates of lane 0 (113
ps at the queue's gates), over the 120 ps limit of every net.

K17's worst path ran from lane 0's ``visible_lines[0]``, placed at y = 219
um beside the scoreboards, to its pin on the south edge through five
inverters and two buffers (216.3 ps from its clock pin to the pin), and its port budget counted from
a list entry register clocked 62 ps before it. K18 read the constraints again
on the global route, which left the miss at 36.0 ps. K18's clock report also
showed lanes 1 and 5 with their banks clocked after their flops (-7.7 and
-10.0 ps at SS) and 169 ps of slew at bank gates.

The mutant draw of the sign-off command on K17's RTL (run M3: ``signoff run
--only lock,design,bench,coverage,mutants`` with its own output folder)
passed with the lane hold bench (26 of 30, 19 of 20), but the design's own
bench caught 25 of 30: survivors 12 (lane 2's done bit 43 stuck at 0 in the
fourth term of a slot's retire) and 16 (bit 56 of a run's shifted done
vector) in the scoreboard, which need the ring of 256 slots to wrap with a
run of four at one place. At a release the design's own bench must catch
26, so the change was not taken.

K19 is K15 on the unchanged RTL with the review's fixes: its hold recovery
took out 1,773 of 4,739 hold cells and set 68 one size smaller (142.2 um2),
the closure stage brought setup from -4.4 to +3.5 ps and hold at FF from
-2.1 to +7.1 ps with 81 nets routed again, and the ungated flops arrived at
369.3 ps after the tree stage. Its bank clock advance by lane was 59.2,
39.5, 58.3, 59.3, 45.8, 45.1, 58.3 and 45.9 ps at SS (19.2 to 35.0 ps at FF),
and the slowest clock pin was the descriptor queue's read gate at 113.4 ps.

K21's and K22's bank clock advance by lane was 38.5, 43.7, -0.7, 59.8,
62.3, 26.3, 48.4 and 29.7 ps at SS: lane 2's banks came with its flops, and
none of the ten tap places tried brought them nearer (60.4 ps from the aim
after the tree stage). In K21 the power recovery of the global route stage
first stopped on the flow's own helper, which reads power without naming a
corner; the stage calls ``repair_timing -recover_power`` itself since. The
closure stage of K22 moved the flip-flop at the three violations by a row,
with its other drive strength, and routed its nets again; the first try,
which routed only the violating net again in place, left the same three.

K23's setup figure is the closure stage's own, against the register that
the routed extraction puts nearest the mean: before its repairs the stage
read the lane input of SO18's miss at -3.4 ps, as sign-off did, and after
six threshold voltage swaps on input paths and eight delay cells at +4.7 ps.
The layout tool's final report, which keeps the global route stage's
reference, reads +13.5 ps.

Sign-off run D2
===============

D2 is the sign-off command's whole run on K19's layout (``signoff run
signoff/tempest_fbuf_rev6.toml -D final=...`` with its own output folder).
26 checks passed, among them slack (+3.1 ps setup at SS, +5.7 ps hold at
FF), clocks (mean arrival 335.3 ps at SS, 0 of 1,832 port registers over
their skew), power (227.48 mW), IR drop (1.57%), DRC, LVS, equivalence,
gate-level simulation and mutants. It failed four:

- electrical: 20 scan enable pins at up to 124.8 ps, against 120 ps, below
  BUFx4f leaves of the new tree (mended in K20 by BUFx6f leaves);
- routing: three end-of-line violations on M2 that the router left in lane
  4's channel (mended in K22 by the closure stage);
- goals: cell area 13,827 um2, 97,292 cells and 227.48 mW, against 13,500,
  95,000 and 225;
- record: no row of ``tempest_fbuf_rev6`` yet, which the release run writes.

What was not run
================

Only D2 went through the sign-off command. The other trials' figures are
the layout tool's; sign-off's for the release are in its own record.
