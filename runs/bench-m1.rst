.. ----------------------------------------------------------------------------
.. bench-m1.rst
.. Run M1: revision 4's function checks with the lane hold bench
.. ----------------------------------------------------------------------------

==============================================================
Run M1: revision 4's function checks with the lane hold bench
==============================================================

The sign-off command's mutant draw of revision 4 (run SO12) left mutant 19
alive: bit 4 of lane 5's allocated-lines count stuck at 0 in the splitter's
``lane_hold`` term (``lines_now[l] != '0``). The term keeps a lane's clock
gate open while the lane holds allocated lines, which is what keeps it open
for a fill in flight. With the bit stuck, lane 5's gate can close while
exactly 16 lines are allocated, so that fills arriving then are lost. The
locked bench never disables a lane at that count with fills outstanding. The
same mutant survives revision 1's draw, since the draw follows each
expression's text.

The extra bench ``tb/lane_hold_tb.sv`` (top ``fbuf_lane_hold_tb``) enables
one lane at a time, sends it lists of 16, 15, 17, 32 and 16 lines, holds the
read responses back until every line request has been made and the list
entry has been taken, clears the lane's enable, waits 40 cycles, releases the
responses in a scrambled order, checks that the disabled lane shows every
line, enables it again and reads and checks every edge, then shrinks and
checks that the block drains. Its two runs cover lanes 0 to 3
(``+lanes=0f``) and 4 to 7 (``+lanes=f0 +seed=3``), about 7,600 cycles each.
It is listed under ``[[extra_bench]]`` in revision 4's configuration, so it
counts in the coverage and mutant checks but not at a release, where the
locked bench alone binds.

1. Run
======

``signoff run signoff/tempest_fbuf_rev4.toml --only
lock,design,bench,coverage,mutants -j 8``, in its own output folder, on the
files of commit f29d232 and revision 4's sources from ``make rev4-src``, in
3.6 minutes. Its lines are below.

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 24 s
    PASS  coverage     3 of 3 items passed, 61 s
    PASS  bench        16 of 16 items passed, 62 s
    PASS  mutants      2 of 2 items passed, 213 s
            note: all: 96.7% by the design's own bench alone, which is what binds at a release
            note: control: 95.0% by the design's own bench alone, which is what binds at a release
            note: survivor 99 (control): .../rev4/src/rtl/fbuf_lane.sv:120: gen_lane[4].u_lane.gate_enable stuck at 1

The mutant figures before and after are given below.

=====================  ====================  ====================
Draw                   SO12                  M1
=====================  ====================  ====================
All (at least 85 %)    29 of 30, 96.7 %      30 of 30, 100 %
Control (at least 70)  19 of 20, 95 %        19 of 20, 95 %
=====================  ====================  ====================

Mutant 19 is caught by the run ``lanes=f0,seed=3`` of the extra bench. The
survivor left, mutant 99, holds lane 4's clock gate open for good, which only
costs power and shows at no port.

2. Bad inputs and other revisions
=================================

The bench was also built and run by hand in the simulator of the sign-off
bench check, in a folder outside the repository, on the copies below.

=====================================================  ==========  ============================================
Design                                                 Runs        Result
=====================================================  ==========  ============================================
Revision 4's RTL                                       both        BENCH PASS
Revision 1's RTL, revision 3's patched RTL             both        BENCH PASS
Revision 4 with the hold term's bit 4 dropped, lane 2  ``0f``      BENCH FAIL, 131 errors on lane 2
Revision 4 with the hold term's bit 4 dropped, lane 5  ``f0``      BENCH FAIL, 131 errors on lane 5
Revision 4 with the hold term's bit 4 dropped, lane 6  ``f0``      BENCH FAIL, 131 errors on lane 6
The sign-off command's mutated netlist, mutant 19 on   ``f0``      BENCH FAIL, 131 errors on lane 5
=====================================================  ==========  ============================================

The first error is the same in each failing run (Tempest-FBUF Interface,
section 4.5: a disabled lane still fills and shows its lines)::

    error at cycle 2095: disabled lane 5 shows 0 of 16 lines after every fill

A copy of the bench with a shorter watchdog was seen to stop with ``BENCH
FAIL watchdog``.

3. What was not run
===================

- Revisions 1 to 3's configurations do not take the extra bench, since
  their releases stand as recorded. Their draws keep mutant 19 as a survivor.
- The bench was not run on a netlist, and it does not disable a lane during
  reads or send error responses. It waits out the fill latency with margin
  rather than checking it.
- From a random start state, the scoreboard's RTL assertions fire before the
  reset has acted, because the flag that arms them starts random too. This
  holds for the locked bench as well. Sign-off's gate-level and mutant runs
  are not affected.
