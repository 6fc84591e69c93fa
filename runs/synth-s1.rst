.. ----------------------------------------------------------------------------
.. synth-s1.rst
.. Run S1, first full-size synthesis
.. ----------------------------------------------------------------------------

=========================
Run S1: first synthesis
=========================

The first synthesis of the whole block took the RTL of commit 217d003 at
``LANES`` = 8 with the SS libraries of all three threshold voltages, the
functional constraints and high effort (commit 6f62183, ``make synth``).

1. Result
=========

The figures below are read from ``build/synth/summary.rpt`` of the run.

==============================  ==========================
Figure                          Value
==============================  ==========================
Cells                           74,871
Logic cells (no buffer or tie)  74,551
Flip-flops                      18,960 (DFFHQNx1 to x3)
Clock gates                     8 (ICGx1)
Macros                          36
Standard-cell area              10,009 um2
Macro area                      44,745 um2
SLVT share of cells             4.3 %
Setup estimate                  11 ps short of 709 ps
==============================  ==========================

2. Findings
===========

The lane list queues take 8,704 of the flip-flops (8 lanes of 32 entries of
34 bits) and the scoreboards 4,096 (completion bitmap and one-hot head), as the
plan expects. At medium effort the estimate was 103 ps short. High effort took
it to 11 ps, with the worst path from the input ``lane_list_ready`` into the
list queue of every lane, which pops in the handshake cycle.

The count sets the size. 74,871 synthesized cells grow by the scan flops, the
clock tree and repair to about 113,000 placed cells (run R1), which fits the
sign-off command's capacity on this machine. ``LANES`` stays at 8, the plan's
value: at 9 lanes the register map would no longer address every lane, and a
smaller block would not carry the tile's edge rate.

3. What followed
================

The list port was changed so that ``lane_list_ready`` only loads flops at the
port (commit a8734e2), after the routed run R1 showed the same path as its
worst.
