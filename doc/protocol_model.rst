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

The pipeline model (``model/fbuf_pipeline.m``) describes the fill path and
lane 0 of the lane pipeline cycle by cycle. One rule is one ``clk`` cycle and
updates every register at once from inputs chosen for that cycle: an R beat
or none and its tag, a read or none and its offset, and a shrink or none. It
holds the tag table, the completion bitmaps, the alloc, head, read base and
release pointers, the read port register with its registered ready, the
skid buffer with the slot and window check of each read, the shrink port
register and the delayed release. Only the stalls and bypasses of the
specification are modelled: a fill holds the lane's banks for its cycle and
the read waits, the head passes up to four contiguous completed lines a
cycle, reads and shrinks are accepted in the cycle after their port
transfer, and the release waits for every read accepted before the shrink to
pass the bank stage. Every read carries the edge expected at acceptance and
is compared with what the banks return.

``make model`` (``model/model.mk``) builds and runs both models in
``build/model/`` and then runs every broken variant of each as an expected
failure. It installs nothing and fails when rumur or gcc is missing, when a run
reports an error, or when a run does not finish within 300 s.

2. Size
=======

Both models are run at the smallest size at which requests collide. The
sizes are listed below.

=====================  ==========  ==========  ==============================
item                   messages    pipeline    block
=====================  ==========  ==========  ==============================
lanes                  2           2           8
line slots a lane      4           4           256
read tags              4           4           256
edges a line           2           1           8
skid buffer a lane     none        2           2 in the RTL
list queue a lane      2           none        32
lists in a run         3           unbounded   unbounded
error responses        1           0           unbounded
credit threshold       1           none        0 to 256
=====================  ==========  ==========  ==============================

The three lists have 3, 2 and 2 lines, start at slots 1, 1 and 0 and end at
slots 0, 1 and 0. Seven lines over two rings of four make a ring wrap and a
slot reuse reachable, and a disabled lane 0 lets lane 1 hold all four tags.

In the pipeline model the splitter requests a line whenever a lane has a free
slot and a tag is free, lanes in round-robin order, so every slot is reused
as soon as the release allows. Lane 1 takes no reads and no shrinks. It holds
tags and uses the fill path until its ring is full, and lane 0 then runs on
alone. A read of lane 0 asks for the oldest line (offset 0) or the newest
line of a full ring (offset 3), which lies past the window until the ring is
full, and a shrink asks for one line. Tags form a scalarset, so states
that differ only in tag numbers are counted once.

3. Properties
=============

The checks of the message model are listed below with the error each one
reports.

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

The checks of the pipeline model are listed below.

====================  ======================================================
property              error
====================  ======================================================
tag ownership         ``tag allocated twice``, ``one tag a slot``, ``beat for
                      a tag not outstanding``
slot ownership        ``slot allocated twice``, ``slot filled while not
                      allocated``, ``slot refilled under a pending read``,
                      ``line released under a pending read``, ``line
                      released while not complete``, ``visible line not
                      complete``, ``read base outside release to head``
bank port             ``bank read and written in one cycle``
data                  ``fill data is not the line allocated to the slot``,
                      ``read accepted for a line not in the window``,
                      ``read result differs from the edge fixed at
                      acceptance``
order                 ``accepted read lost``, ``read data without a read``,
                      ``one result per accepted read``
deadlock              ``outstanding work can complete``
====================  ======================================================

A line is named by its alloc pointer with the wrap bit, and a fill writes
that name into the bank, so a read of a refilled slot returns a different
line. The expected result of a read (the line at read base plus offset, or
the null edge past the window) is fixed when the read is accepted and travels
with it through the skid buffer, so a result that changes with a fill stall
is an error. The one-result check counts reads from the port transfer to the
bank read.

Because the clock rule can fire in every state, a stuck state cannot occur,
and deadlock is checked by an invariant instead. A cycle without inputs only
moves pointers forward and empties registers, so a run of such cycles always
ends in a quiet state: no fill in the fill path, no read or shrink in the
port registers or the skid buffer, no release waiting, no line request
possible and no head advance. Every quiet state in which no beat is left to
return must have no work outstanding (no tag outstanding and every line up
to the alloc pointer visible). Together with the search, which takes every
cycle without inputs and every beat, this shows that some sequence of inputs
completes the outstanding work from every reachable state. That cycles
without inputs always reach a quiet state is argued from the model and not
checked by it.

4. Results
==========

The plan behaviour of both models was run with ``make model`` on this
machine (2 threads). The results of that run are shown below.

=================  ==========  =============  ========  =========
model              states      rules fired    time      result
=================  ==========  =============  ========  =========
message model      6,267,117   38,243,125     154 s     no error
pipeline model     1,887,147   20,128,430     199 s     no error
=================  ==========  =============  ========  =========

The whole ``make model`` run took 8 min 47 s, with other jobs loading the
machine. Every broken variant of the message model fails with its own
error. Its expected-failure runs are shown below (an earlier run of
``make model``).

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

The broken variants of the pipeline model are listed below with their
results in the same run as the table above.

====  ================================================================  =====================================================  ======  ====
flaw  change                                                            error reported                                         states  time
====  ================================================================  =====================================================  ======  ====
1     a shrink frees its lines in its acceptance cycle                  line released under a pending read                     533     0 s
2     a read takes its slot from the read base when it leaves the skid  read result differs from the edge fixed at acceptance  4,997   0 s
3     the head steps over one incomplete line ahead of a completed one  visible line not complete                              14,427  1 s
4     a fill does not stall the read of its lane                        bank read and written in one cycle                     49      0 s
5     the head passes the last line of a run only with a line after it  outstanding work can complete                          88,673  7 s
====  ================================================================  =====================================================  ======  ====

A first draft with four lists, a fill queue between the fill path and the
lane and separate head advance and credit return steps passed 26 million
states in 600 s without finishing, and was cut down to the size above.
Checking "every list completes" as a rumur liveness property took longer than
the state search itself, so it was replaced by the stuck-state check.

The pipeline model was cut down several times before it finished within
300 s. The search rate is low (5,000 to 7,000 states a second a thread),
because every rule updates the whole pipeline. The drafts are listed below.

======================================================  ================================================
draft                                                   result
======================================================  ================================================
two edges a line, read offsets 0 to 8, shrinks of 0     more than 0.8 M states and a growing queue after
to 4 lines, both lanes reading and shrinking            600 s
one edge a line, tags as a scalarset, shrinks of 1      more than 2.8 M states and 1.1 M queued after
line, lane 1 without reads or shrinks                   300 s
read offsets 0, 3 and 4, result compared at the bank    more than 3.9 M states and 1.2 M queued after
read instead of an output register                      300 s
R register and tag read in one stage, one error         1.8 M states and 1.07 M queued after 280 s
response in a run                                       (one thread)
the same without error responses                        more than 2.4 M states, time-out in ``make
                                                        model``
read offsets 0 and 3, deadlock as a rumur liveness      search done, liveness proof 1.7 M states short
property                                                at 300 s
deadlock as the quiet-state invariant                   finishes (the table above)
======================================================  ================================================

5. Decisions
============

The model forced the decisions below. The specification must state each one.

* The outstanding check of an R beat uses the tag state in the cycle the beat
  is captured, and a tag is outstanding from the first cycle in which
  ``m_axi_arvalid`` shows its ID (Tempest-FBUF Interface, section 4.2). A
  beat captured before that cycle is stray, is dropped and is counted, even
  though the tag is allocated and may be outstanding by the time the beat
  reaches the tag RAM. The model runs the AR as shown and handshaken in one
  step, so the cycle between the first show and the handshake is not
  modelled.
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

The pipeline model forced the decisions below.

* A read accepted in the same cycle as a shrink is a read before the shrink.
  It uses the old read base, and the release waits for it.
* A read has passed the bank stage at the end of the cycle in which its
  address enters the banks. The release can take effect at the end of that
  same cycle, because a fill of a freed slot cannot reach the banks before the
  next one.
* The release waits for every read accepted before the shrink, window misses
  included, so it needs only a count of the reads ahead and no window
  information.
* ``lane_rd_ready`` for the next cycle is 1 only when the reads left in the
  skid buffer after this cycle, plus one read that may be transferred in this
  cycle, come to at most one. With that rule two skid entries hold every
  accepted read through any run of fills, and no accepted read is lost.
* The head reads the completion bitmap as registered at the start of the
  cycle. A line whose bank write and bitmap set are in cycle 3 is passed in
  cycle 4 at the earliest, with no bypass from the fill to the head.
* The tag becomes free at the end of the cycle in which its fields are read,
  so a request in the next cycle can reuse it.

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
M9    9     stray R beat with the ID of the next AR, before the first         beat dropped and counted, the real beat
            cycle in which m_axi_arvalid shows that ID                        fills the line
====  ====  ================================================================  =========================================

Case M9 was found against the first draft of the model, which looked up the
outstanding bit after the R register. The other cases are the counterexamples
of the broken variants that ``make model`` runs as expected failures.

The cases of the pipeline model are listed below.

====  ====  ================================================================  =========================================
case  flaw  stimulus                                                          check
====  ====  ================================================================  =========================================
P1    1     lane ring full and visible, a read of offset 0 and a shrink of    the read returns the old line, no AR for
            one line in the same port cycle, a fill to the lane in the        the freed slot before the read has
            acceptance cycle, the other lines returned at once                passed the bank stage
P2    2     a read of offset 0 and a shrink of one line in the same port      the same edge (the line before the
            cycle, run once with a fill to the lane in the acceptance cycle   shrink) with and without the stall
            and once without
P3    3     the beats of the second and third lines of the ring before the    ``lane_visible_lines`` stays 0 until the
            first                                                             first line is filled, a read of offset
                                                                              0 returns the null edge and counts a
                                                                              window miss
P4    4     a read in every cycle while four fills to the lane arrive back    each fill delays the read by one cycle,
            to back                                                           ``lane_rd_ready`` falls, one data pulse
                                                                              for each read, in order, right edges
P5    5     a burst of lines on a lane that ends, with no more traffic        the last line of the burst becomes
                                                                              visible within the fill latency
====  ====  ================================================================  =========================================

7. Not covered
==============

The items below are not checked, and must be covered by the testbench.

* The message model keeps one outstanding read a lane. Back-to-back reads
  and the skid buffer are covered only by the pipeline model, on lane 0.
* The pipeline model has no error responses. A run with one error response
  did not finish within 300 s, so error lines are covered only by the message
  model.
* In the pipeline model the R register and the tag read are one stage, so a
  fill reaches the banks two cycles after its beat instead of three. The
  select and output registers after the banks are left out, and a read is
  compared as it leaves the banks.
* Lane 1 of the pipeline model takes no reads and no shrinks and fills its
  ring once. Reads use offsets 0 and 3 only, so a miss past the ring whose
  slot aliases a line in the window is not modelled. Shrinks are of one line,
  and a line holds one edge, so the 8:1 edge select and a clamp of more than
  one line are not modelled.
* At four lines a lane the head advance limit of four lines a cycle equals
  the ring and never binds, so the limit itself is not checked.
* With FLAW 1 the pipeline model fails on the release rule itself. At four
  lines a lane a refill of the freed slot needs more fills to the lane than
  the ring holds to overtake a stalled read, so the data check alone may not
  catch that bug at this size. This was reasoned and not run. In the block a
  fill in every cycle stalls a read without bound.
* The pipeline model's splitter always has lines to request, and a beat can
  come in the cycle after its request. List boundaries, credit thresholds,
  the list port, end-of-list flags, stray beats, lane enables, clock gates,
  reset and the counters are left to the message model and the testbench.
* Reset, AXI4-Lite registers, credit thresholds other than 1, degree-0
  descriptors, re-enabling a lane, the descriptor queue and AR backpressure
  are left out.
* At most one error response (on list 0), one stray beat (while no request
  is outstanding) and one lane enable clear occur in a run.
* Lines carry two edges, not eight, and counters (DROPPED_BEATS, ERROR_LINES,
  WINDOW_MISSES) are not modelled.
