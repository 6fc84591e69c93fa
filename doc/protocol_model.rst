.. ===========================================================================
.. protocol_model.rst   Reorder path protocol model checks
.. ===========================================================================

=============================
Reorder Path Protocol Model
=============================

1. Design
=========

The reorder path turns out-of-order AXI4 read responses back into list order
for each lane. Its protocol is checked with an explicit-state model checker
(rumur) before and while the RTL is written. The message model
(``model/fbuf_messages.m``) describes the units as agents that exchange
messages: descriptor, line request with tag allocation, R beat (OKAY, error
or stray), fill, head advance, read, shrink, free-line credit return, list
entry push and pop, and lane enable clear. A message that the receiving state
does not expect stops the check with an error.

``make model`` (``model/model.mk``) builds and runs the model in
``build/model/`` and then runs every broken variant as an expected failure.
It installs nothing and fails when rumur or gcc is missing, when a run
reports an error, or when a run does not finish within 300 s.

2. Size
=======

The model is run at the smallest size at which requests collide. The sizes
are listed below.

=====================  =========  ==============================
item                   model      block
=====================  =========  ==============================
lanes                  2          8
line slots a lane      4          256
read tags              4          256
edges a line           2          8
list queue a lane      2          32
lists in a run         3          unbounded
credit threshold       1          0 to 256
=====================  =========  ==============================

The three lists have 3, 2 and 2 lines, start at slots 1, 1 and 0 and end at
slots 0, 1 and 0. Seven lines over two rings of four make a ring wrap and a
slot reuse reachable, and a disabled lane 0 lets lane 1 hold all four tags.

3. Properties
=============

The checks are listed below with the error each one reports.

====================  ======================================================
property              error
====================  ======================================================
tag ownership         ``tag allocated twice``, ``one tag a slot``
slot ownership        ``slot allocated twice``, ``slot filled while not
                      allocated``, ``slot refilled under a pending read``,
                      ``line released while not visible``
data                  ``fill data is not the line requested for the slot``,
                      ``read of a slot not visible``, ``edge from the wrong
                      list``, ``error line returned data``
list order            ``edge out of list order``, ``end-of-list flag wrong``,
                      ``list entry popped out of list order``
credit                ``credit matches the free lines``
clock gate            ``line issued to a stopped lane`` and the same for
                      list push, fill and request acceptance
deadlock              a reachable state with no rule enabled before every
                      list is done
====================  ======================================================

Deadlock is checked as a stuck state (rumur ``--deadlock-detection stuck``).
Every counter in the model only moves forward, so no cycle without progress
exists, but a livelock is not checked as such.

4. Results
==========

The plan behaviour was run with ``make model`` on this machine (2 threads).
The result is shown below.

=================  ==========  =============  ========  =========
model              states      rules fired    time      result
=================  ==========  =============  ========  =========
message model      6,267,117   38,243,125     153 s     no error
=================  ==========  =============  ========  =========

Every broken variant fails with its own error. The expected-failure runs are
shown below (same run).

=====  ======================================================  ==========  =======
flaw   error reported                                          states      time
=====  ======================================================  ==========  =======
1      read of a slot not visible                              3,764       0 s
2      line issued to a stopped lane                           159         0 s
3      deadlock                                                4,604,894   93 s
4      tag allocated twice                                     110         0 s
5      slot filled while not allocated                         1,160       0 s
6      end-of-list flag wrong                                  599         0 s
7      list entry popped out of list order                     140         0 s
8      deadlock                                                460,116     8 s
9      stray beat taken as a fill                              71          0 s
=====  ======================================================  ==========  =======

A first draft with four lists, a fill queue between the fill path and the
lane and separate head advance and credit return steps passed 26 million
states in 600 s without finishing, and was cut down to the size above.
Checking "every list completes" as a rumur liveness property took longer than
the state search itself, so it was replaced by the stuck-state check.

5. Decisions
============

The model forced the decisions below. The specification must state each one.

* The outstanding check of an R beat uses the tag state in the cycle the beat
  is captured. A beat captured before (or in the same cycle as) the AR
  handshake of its ID is stray, is dropped and is counted, even though the
  tag is outstanding by the time the beat reaches the tag RAM.
* A tag returns to the free pool only after the fill path has read its tag
  fields, so that a new request never overwrites the entry of a beat in
  flight.
* The lane clock gate stays open while the splitter holds a context for the
  lane, because a lane can be disabled after its list entry was popped and
  before any line of the list was issued. At that point it holds no line, no
  fill and no list entry.
* Clearing a lane enable stops new lists only. The active context issues all
  its lines, or a lane disabled mid-list while the other lane holds every tag
  never completes.
* Reads and shrinks of a lane are taken in port order. A read uses the read
  base before any shrink accepted after it. A shrink larger than the visible
  lines is clamped to them.
* The release pointer and the free-line credit move only after every read
  accepted before the shrink has passed the bank stage. A second shrink that
  arrives while a release waits is merged into it and waits for the reads
  before the second shrink.
* The head passes only contiguous completed lines, and an error line counts
  as completed.
* End-of-list is set only on the record at the last valid slot of a list's
  last line, also when that line is an error line of null edges.

6. Testbench cases
==================

Each counterexample is a testbench case. The cases are listed below with the
broken variant that produced them (``FLAW`` in the model).

====  ====  ================================================================  =========================================
case  flaw  stimulus                                                          check
====  ====  ================================================================  =========================================
M1    1     read of the last edge of the head line, shrink of that line       the read returns the old line, no bank
            next cycle, fills to the lane, freed slot reissued at once        write to the slot before the read passes
M2    2     list assigned to lane 0 and popped, lane 0 disabled before its    line issued, filled and read, list
            first line is issued, all tags held by lane 1                     completes
M3    3     lane 0 disabled mid-list while lane 1 holds every tag             remaining lines issued, every list done
M4    4     R beat in the fill pipeline while every other tag is busy and a   the tag is not reused before its fields
            new line request waits                                            are read, fill goes to its own slot
M5    5     second line of a lane completes before the first                  no line is counted before the first
M6    6     lists of several lines starting at slot 1, ending at slot 0       end-of-list only on the last edge
M7    7     two lists queued on one lane before the first pop                 list port in assignment order
M8    8     RRESP error on the first, middle and last line of a list          null edges, end-of-list kept, list done
M9    9     stray R beat with the ID of the next AR, in the cycle before the  beat dropped and counted, the real beat
            AR handshake                                                      fills the line
====  ====  ================================================================  =========================================

Case M9 was found against the first draft of the model, which looked up the
outstanding bit after the R register. The other cases are the counterexamples
of the broken variants that ``make model`` runs as expected failures.

7. Not covered
==============

The items below are not checked, and must be covered by the testbench.

* The cycle-by-cycle fill and scoreboard pipeline model (``fbuf_pipeline``)
  was not written in this step. Its properties (bank stall by a fill, head
  advance of up to four lines in one cycle, the read pipeline with its saved
  base, the delayed release timing, and that a stall does not change the
  edge returned) are not model-checked.
* The message model keeps one outstanding read a lane, so the read skid
  buffer and back-to-back reads are not covered.
* Reset, AXI4-Lite registers, credit thresholds other than 1, degree-0
  descriptors, re-enabling a lane, the descriptor queue and AR backpressure
  are left out.
* At most one error response (on list 0), one stray beat (while no request
  is outstanding) and one lane enable clear occur in a run.
* Lines carry two edges, not eight, and counters (DROPPED_BEATS, ERROR_LINES,
  WINDOW_MISSES) are not modelled.
