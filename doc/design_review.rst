.. ----------------------------------------------------------------------------
.. design_review.rst
.. Review findings of the Tempest-FBUF plan
.. ----------------------------------------------------------------------------

============================
Tempest-FBUF Design Review
============================

The plan of the block was reviewed before design work, against the
requirements alone. The review worked concrete cases through the plan, step by
step: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. It reported only faults that it could show with a failing case. R1 to
R12 came from the first pass. R13 to R15 came from a second pass over the
fixed plan. No requirement was eased by any fix.

1. Findings
===========

The findings are listed below. The last column names the testbench run or the
layout run that must show each fix to hold. It records no result, and the
results are kept with the run records.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A lane clock gate driven by the lane enable alone stops the lane while
       fills are still in flight. A lane disabled with 40 lines outstanding
       loses their bank writes and bitmap bits, and its head never moves
       again. Because the enables reset to 0, no lane flip-flop is clocked
       during reset either.
     - high
     - The gate is open while the lane's reset is active, while it is enabled
       and while it holds allocated lines, fills in flight or list entries.
       The enable only stops new lists. Port registers are on ungated leaves,
       and the minimum reset length counts the gate's enable latch.
     - ``+test=lane_disable``, ``+test=resets`` (``axil_rst_n`` alone in
       mid-traffic), gate-level runs of the testbench from random starts
   * - R2
     - ``rst_n`` is asserted alone with reads outstanding. The memory side
       still holds the old reads, so after reset a stale beat with a reissued
       ID fills a new line, or a beat with a free ID sets the bitmap bit of a
       slot that was never allocated.
     - high
     - ``rst_n`` resets the AXI4 read link, and the interconnect and memory
       must be reset with it. An R beat whose ID is not outstanding is
       accepted, dropped and counted in ``DROPPED_BEATS``.
     - ``+test=resets`` (``rst_n`` alone with all 256 tags outstanding and
       beats pending, the memory model dropping its reads at reset),
       ``+test=ooo_errors`` (beats with IDs not outstanding)
   * - R3
     - With ``rst_n`` asserted and ``axil_rst_n`` not, the AXI4-Lite port
       accepts a read of a status counter that is held in reset.
     - high
     - The AXI4-Lite port refuses every transfer while either reset is active.
     - ``+test=resets`` (AXI4-Lite access during ``rst_n`` and in the first
       ``axil_clk`` cycle after it), ``+test=regs``
   * - R4
     - An R beat with an error response has no defined outcome. Written as
       data, it sends eight undefined records to the edge processor, and
       dropped, it stops the head at that line for ever. A credit threshold
       above 256 can never be met, so the splitter hangs.
     - medium
     - An error line is written as null edges that keep the list's
       end-of-list flag, completes as usual and is counted in its lane's
       ``ERROR_LINES``. Thresholds saturate at 256.
     - ``+test=ooo_errors`` (errors on the first, a middle and the last line
       of a list), ``+test=regs`` (thresholds 0, 256 and 511)
   * - R5
     - The null edge (ID ``0x7FFFFFFF``, weight 0) is also a legal edge, and a
       list that starts in the middle of a line can only be found by skipping
       nulls.
     - medium
     - Neighbor ID ``0x7FFFFFFF`` is reserved, and the list port gives the
       first valid slot of every list.
     - ``+test=short_lists`` (lists starting at every slot from 0 to 7)
   * - R6
     - The kit's fakeram model ORs a write into the old word, and the
       fakeregfile models have the wrong ports. Once a lane ring wraps, reads
       return ORed records with false end-of-list flags.
     - medium
     - Every macro has a behavioural model written for the block, bound in
       RTL and netlist simulation. It overwrites, has the Liberty pins and
       defines read-during-write and the output while disabled.
     - ``+test=workload``, long enough to wrap every lane ring and reuse
       every tag
   * - R7
     - With strict round-robin over one list at a time, a hub vertex of
       degree 20,000 on lane 0 holds the queue for about 20,000 cycles while
       lanes 1 to 7 idle, and ``lane_edges_per_kcycle`` collapses.
     - medium
     - Each lane has its own list context. A descriptor goes to the next
       enabled lane in round-robin order whose context is free, and line
       requests are issued from all active contexts in round-robin order.
     - ``+test=hub`` (a hub vertex of at least 4,096 edges followed by short
       lists, with every other lane at full rate)
   * - R8
     - A list queue of 16 entries caps the lines in flight for one-line lists.
       Above about 135 cycles of memory latency a lane falls below eight
       edges in nine cycles while half of the tags stand idle.
     - medium
     - The list queue has 32 entries a lane, which matches 256 tags over 8
       lanes.
     - ``+test=short_lists`` (one-line lists at 250 cycles of memory latency)
   * - R9
     - A read of line L is accepted and then stalls behind a burst of fills.
       L is shrunk in the next cycle, requested again and refilled before the
       read reaches the banks, which then return an edge of the new line.
     - medium
     - A shrink frees its lines only after every read accepted before it has
       passed the bank stage. The interface states the outcome of a read and a
       shrink in the same cycle.
     - ``+test=shrink_race`` (read of a line's last edge, shrink of that line
       in the next cycle, with a fill burst to the lane)
   * - R10
     - The late change caps the ECO at 3% of the instances, about 2,300. The
       4,416 bank inputs move in groups of 138, so 17 banks left with 0 to
       5 ps of hold slack already exceed the cap, and nets left between 120
       and 160 ps of transition add more.
     - high
     - The bank clock advance is sized for 10 ps of hold uncertainty plus
       margin, and hold repair keeps 5 ps of margin in both modes and at both
       corners. Before it is frozen, the base is timed against the late
       change's limits and must show fewer than 1,500 failing endpoints and
       over-limit nets.
     - late-change timing of the base, before RTL freeze and again before the
       ECO
   * - R11
     - Port registers behind the eight lane gates and on the free trunk must
       lie within 30 ps of their mean arrival at every corner, while a gate
       alone adds 20 to 53 ps at SS.
     - medium
     - Every port register is on an ungated leaf. The banks are clocked early
       from a tap added after the tree is built.
     - sign-off clocks check at every corner
   * - R12
     - A tag RAM read, the lane decode and a die-wide fan-out in one cycle come
       to about 770 ps at RVT, and a register added to split them pushes the
       line count to cycle 7.
     - medium
     - The tag fields are registered straight out of the RAM. The null mask
       and lane decode run in the bank-write cycle from one 512-bit register
       at the middle of the north band, and ``lane_visible_lines`` loads from
       the next head, which leaves one spare cycle.
     - placed timing at SS of the fill path, ``+test=latency``
       (``fill_latency_cycles`` at most 6)
   * - R13
     - A lane is partway through a list of 1,000 lines, its list entry has
       been popped and every line fetched so far has been read and shrunk,
       while the other lanes hold all 256 tags. Software clears the lane's
       enable. The lane then has no allocated line, fill or list entry, so its
       gate closes, and the alloc pointer move of the next line the splitter
       issues for it is lost.
     - high
     - The gate also stays open while the splitter holds a list context for
       the lane, while a line request or list entry is on its way to it, and
       while a read or shrink is in its port registers or pipeline.
     - ``+test=lane_disable`` (enable cleared in the middle of a long list
       with every tag taken by other lanes)
   * - R14
     - A read and a shrink meet near the window edge. If a fill stalls the
       read, it reaches the banks after the shrink has moved the base, so the
       edge returned depends on whether a fill happened to arrive.
     - high
     - A read's offset counts from the read base after every shrink accepted
       in an earlier cycle, and each accepted read keeps that base until it
       returns. The read base is kept apart from the release pointer, which
       frees lines only after earlier reads pass the bank stage.
       ``lane_visible_lines`` reflects a shrink from the cycle after its
       acceptance, measured from the read base.
     - ``+test=shrink_race`` (reads before, with and after a shrink, with and
       without a fill stall)
   * - R15
     - Hold between ``clk`` and ``axil_clk`` is signed off with no skew between
       their pins, but the tile can deliver the two clocks with some skew, so
       a crossing that passes at sign-off can fail hold in the chip.
     - high
     - The integration notes set a maximum skew of 20 ps between the two clock
       pins at the block boundary. The constraints add it to the setup and
       hold uncertainty of every path between the two clocks, in both
       directions (41 ps setup, 25 ps hold, 30 ps hold in revision 2).
     - placed timing at SS, late-change timing of the base


2. Revision 3 register responses
================================

The change of revision 3 (SLVERR for writes to read-only or unmapped
addresses and for reads of unmapped addresses) was reviewed against the
requirements, Tempest-FBUF Interface and the change alone, with the patched
register slave. The review worked every address class for reads and writes
(with ``LANES`` at 8 and 4), both orders of AW and W with gaps, each reset in
the middle of a transfer and in the first cycle after it, partial and zero
strobes, a write and a read of one address together, and the responses held
while BVALID or RVALID waits on ready. These cases showed no fault in the
patched RTL. The four faults that it showed are listed below, C4 being older
than the change. Timing, the ECO itself and gate-level simulation were
outside this review and are covered by the ECO's own checks and sign-off.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A write to 0x04 or a read of 0x14. ``s_axil_bresp[1]`` and
       ``s_axil_rresp[1]`` are decoded through gates from the held word
       address and the valid flag, while the interface states that every
       output but the constant AXI4 fields comes straight from a flip-flop.
     - medium
     - Tempest-FBUF Interface, section 3, names the two bits as the one
       exception of revision 3, with no input port on their path, and the
       path is timed against the AXI4-Lite output budget. A register for
       each bit would add two scan flip-flops to the routed layout for no
       gain in timing.
     - the ECO's path report and the sign-off command's slack and clocks
       checks on revision 3
   * - C2
     - A build of nine lanes. The register table places lane 8's blocks on
       0x40, 0x60 and 0x80, where lane 0's counters and the unmapped range
       already are, and the RTL maps eight lanes at most.
     - low
     - The unmapped rule counts lanes at or above the smaller of ``LANES``
       and 8, and the interface says that lane 8 of a nine-lane build has no
       registers and keeps a credit threshold of 1.
     - ``make rev3-lanes``: the register slave's own bench at nine lanes
       writes every word and sees lane 8's threshold stay at 1 and its
       words answered as unmapped; at one and four lanes it sees the
       per-lane words of the missing lanes unmapped (runs record L1). The
       block's bench still runs eight lanes only
   * - C3
     - A write and a read of ``CREDIT_THRESHOLD[0]``. An AR at the edge of
       the later of AW and W returns the old value, and an AR one edge later
       returns the new value although B has not yet been given. The rule
       "the read returns the value before the write" leaves the second case
       open.
     - low
     - The interface states the outcome by edge: a read taken at or before
       the edge of the later of AW and W returns the old value, and a later
       read the new one, even before B. This is the behaviour of every
       revision.
     - ``+test=regs`` of revision 3 (reads at offsets of 0 to 7 cycles from
       a write in each order, with B held back, reaching all three
       positions)
   * - C4
     - ``rst_n`` falls just before an ``axil_clk`` edge with AW, W and AR
       offered. The readies are registered from the core's reset one edge
       earlier, so all three are taken at the first edge of the core's
       reset, while the interface says that no transfer is taken while the
       core is in reset.
     - low
     - The interface states that the port stops taking transfers one
       ``axil_clk`` edge after the core's synchronized reset is seen, and
       that a transfer at that first edge is served like any made while only
       ``rst_n`` is low. The RTL of revision 1 is frozen and stays as it is.
     - ``+test=resets`` (``rst_n`` asserted in every cycle of a register
       transfer, the transfer served and its value checked) and
       ``+test=regs`` of revision 3 (``rst_n`` asserted 0 to 11 cycles into
       an access of each class, with the outcome of its class)

3. Revision 4 clock gates
=========================

The clock gates and spare cells of revision 4 were reviewed against the
requirements, Tempest-FBUF Interface and section 17 of the specification
alone, before layout. The review worked a fill and a read to one lane in one
cycle, a lane disabled with fills outstanding, both resets and their first
cycles, the gates' latches after power-up, scan shift and capture, the
AXI4-Lite domain, a tag freed and reused, the head advance over four lines,
glitches, the enable timing of the bank and list entry gates, equivalence to
the ungated design and the power arithmetic. Those cases showed no fault. The
four findings are listed below. Two of them rest on parts of the design that
the review did not have, which were then read in the RTL and the layout.
The review also found that section 17 counted the lane gates among the new
gates (296 are new) and summed the planned savings to 225 mW where they give
227.6 mW, both corrected.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The descriptor queue's read enable had 54 ps of setup slack at the
       register file in revision 3, and the gate's clock comes about 40 ps
       before the pin's. The queue's read path to the splitter, the block's
       longest, needs the pin clocked early, which takes the same amount
       from the enable. Both may not close at once.
     - high
     - The register file gates hang on the ungated tree 40 ps ahead of the
       mean arrival of the ungated flops (``PORT_CLOCK_ADVANCE``), which
       gives the read path the time that revision 1's tree gave it by
       chance. Both paths are timed by sign-off, and the figures are in
       section 17.7.
     - Sign-off timing of revision 4 at SS (setup of each register file
       gate's enable and of the read path to the splitter)
   * - G2
     - With 256 tags outstanding, a freed tag is taken by the next request.
       If the table's read of the freed tag and the write of its new entry
       fall on one edge, the read and write clocks now come from two gates,
       and the read could return the new entry.
     - medium
     - None needed. In the RTL a beat's table read is at the edge that ends
       its lookup cycle, the tag returns to the free map at that edge, the
       offer queue takes it one edge later and the splitter's table write
       comes one edge after that at the earliest. A read and a write of one
       word on one edge can only come from a stray beat, whose entry is
       dropped. The descriptor queue reads only words written in an earlier
       cycle. The two gates of each register file stand beside their pins.
     - ``+test=ooo_errors`` (stray and repeated IDs) and ``+test=workload``
       of the bench, on revision 4's RTL and final netlist
   * - G3
     - Section 17.6 put the spare flip-flops' clock pins on the ungated root
       of ``clk``, where a flip-flop taken into a path by a metal-only change
       would be clocked early by the whole insertion delay and fail hold.
     - medium
     - Not a fault of the layout, a fault of the text. The spare flip-flops
       are connected to ``clk`` before the tree is built, so they are sinks
       of the balanced ungated tree (``spare_0_dff`` is on
       ``clknet_leaf_142_clk`` with register block counters). Section 17.6
       says so, and their clock power is in the workload power.
     - The clock tree database of revision 4 and the sign-off clock checks
   * - G4
     - The SLVT share is limited to 32% of cells. The list entries lose
       about 9,700 multiplexer cells, which are off the critical paths, so
       the share rises by a factor of 1.14 at the same SLVT count, and the
       7% hold buffer limit tightens the same way.
     - low
     - Both limits are measured on revision 4's layout by the project's
       targets check.
     - ``make rev4-checks`` (targets on revision 4's final layout)

4. Revision 5 metal stepping
============================

The stepping of revision 5 was reviewed against the requirements, Tempest-FBUF
Interface and section 18 of the specification alone, after the first ECO run
and before sign-off. The review worked ``axil_rst_n`` alone in mid-traffic
with one lane disabled and fills outstanding on it, ``rst_n`` alone, both
resets together, an access and a write of ``LANE_ENABLE`` in the first cycle
after each reset, reads of ``BLOCK_INFO`` at every lane count, a spare gate
whose old tie leaves an input open, scan shift and capture with the used spare
cells outside the chains, an X from a spare cell at power-up, the gate
functions of the plan, the masks and the timing. The first three cases, the
first-cycle accesses, the ``BLOCK_INFO`` values, shift, the power-up X and
the gate functions showed no fault. The twelve findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The requirements name two revisions and freeze the RTL for the late
       change, and revision 5 changes the register RTL, so it breaks that
       rule if it is taken for the late change.
     - high
     - Not a fault of the design, a gap in section 18, which did not say
       where revision 5 stands. It is a later stepping of revision 4, after
       the requirements' two revisions (1 and 2), with an RTL change of its
       own that the tile's boot asks for. Revisions 1 to 4 and their RTL stay
       as they are. Section 18 now says so.
     - Document; the lock check of every sign-off run (revision 1's bench and
       limits unchanged)
   * - S2
     - Rerouting a net that lost a pin could cut a power stripe on M5 to M7,
       or move a net outside the change, and no check would see it: LVS
       keeps the mesh connected, the XOR allows M1 to M7, and sign-off keeps
       only M8, M9 and their vias.
     - medium
     - The ECO stage compares both revisions' DEF: every cell, the power and
       ground nets shape for shape, every net outside the change, and every
       pin that lost its net. A neighbour whose wire moved within 3 um of a
       cell of the change, with the same pins, is listed (one clock leaf net
       in run E7).
     - ``make rev5-def`` in the stage; ``make rev5-def-bad`` (fails on a moved
       cell, a missing stripe, a far net's missing wire and an open spare
       input)
   * - S3
     - No bench case holds ``axil_rst_n`` at its minimum length at each phase
       of ``clk``, or lets the synchronized reset meet the commit of a write
       of 0 to ``LANE_ENABLE``, where the reset must win.
     - medium
     - Both cases are added to revision 5's bench.
     - Revision 5's bench (``fbuf_tb.patch``), seen to fail on an RTL where
       the write wins
   * - S4
     - No bench case wakes a lane whose clock gate has closed: the case of
       section 18.6 has fills outstanding, so the lane clock runs.
     - medium
     - A case is added with the lane disabled and idle and a descriptor
       waiting that only it can take, then ``axil_rst_n`` alone.
     - Revision 5's bench (``fbuf_tb.patch``)
   * - S5
     - The register slave's bench runs one, four, eight and nine lanes, so
       five to seven are never read.
     - low
     - ``make rev5-lanes`` runs one and four to nine lanes.
     - ``make rev5-lanes``
   * - S6
     - The interface's response tables name revision 3 only, so revisions 4
       and 5 have no outcome.
     - low
     - The tables and their text say revisions 3 to 5.
     - Document
   * - S7
     - Section 18 said that nothing else changes at any port, but after
       power-up revision 5 assigns a waiting descriptor with no write, which
       revision 4 does not.
     - low
     - Section 18 names the port outcomes that follow from the new reset
       value (Tempest-FBUF Interface, sections 4.5, 5 and 6).
     - Revision 5's bench, first descriptor after both resets
   * - S8
     - The instance comparison, the check of the changed registers and the
       local proof of the plan were never seen to fail, and a failing
       comparison with revision 4 shows only that something differs.
     - low
     - The DEF comparison fails on a moved cell; the plan stops on a wrong
       set of changed registers and on a planted fault; the comparison with
       nothing left out must differ at exactly the nine next states.
     - ``make rev5-def-bad``, ``make rev5-plan-bad``,
       ``make rev5-equiv-rev4-all``
   * - S9
     - An unused spare input taken off its tie would float, and no check
       looks at unused spare cells.
     - low
     - The DEF comparison fails on every pin that had a net in revision 4
       and has none in revision 5.
     - ``make rev5-def-bad`` (an unused NAND2 input off its tie)
   * - S10
     - The 11 um rule rests on one figure, and the legs reach 34.5 um with no
       stated slew.
     - low
     - None needed. The stage fails on any net over 120 ps at SS, input legs
       included, and the worst is 101.6 ps (run E7); section 18.7 lists each
       leg's length.
     - The ECO stage; sign-off's electrical check
   * - S11
     - In capture, ``test_mode`` takes the reset from the pin, so the nine
       changed flip-flops capture other values than in revision 4, and any
       capture patterns of revision 4 are wrong for revision 5.
     - low
     - The block delivers no capture patterns. The integration notes say
       that patterns must be generated from revision 5's netlist, and
       section 18.4 says how capture sees the new gates.
     - Document; scan shift simulation of revision 5
   * - S12
     - The netlist proved against a netlist synthesized from the patched
       RTL would carry a synthesis error into both sides.
     - low
     - None needed. The equivalence run of ``make rev5-equiv`` and sign-off's
       rtl check compare the final netlist with the patched RTL itself.
     - ``make rev5-equiv``; sign-off's ``rtl`` check

5. Revision 6 area and clock recovery
=====================================

The respin of revision 6 was reviewed against the requirements, Tempest-FBUF
Interface and section 19 of the specification alone, as section 19 stood
before its scoreboard change and its K16 result. The review worked a fill to
the bank farthest from the fill registers, a lane read from the upper bank
row to the south band, hold at FF on the AXI4 read and lane inputs after the
hold recovery, scan shift with every gate open, each gated branch against the
ungated tree at SS and FF, power-up and each reset with the gates closed, and
a metal-only change to the splitter and to a lane port register from the new
spare groups. The lane read, power-up and the resets showed no fault. The
twelve findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The new spare groups stand in the lane channels and the north band,
       while the splitter's list loads and the lane port registers stand in
       the south band, so the loads that section 18.8 found unserved gain no
       nearer group.
     - medium
     - None in the layout. Revision 4's grid keeps its 22 groups in the south
       band, and section 18.8 found those loads unserved by their setup
       slack (15 um to the nearest group, 20.7 ps of slack at the 10th
       percentile for the port registers), not by distance, so a nearer group
       would not serve them either. The reach table is measured again on
       revision 6, and section 19.4 no longer claims the channel groups for
       those loads.
     - Reach table on revision 6 (section 19.8, ``make rev6-spare-reach``)
   * - V2
     - Moving each bank tap to the middle of its banks had no trial; its long
       wire loads the lane tree and the advance is aimed at SS alone.
     - medium
     - The move was tried (K16): the lanes came 30 ps later and the advance
       spread to 42 to 90 ps, so revision 4's tap place stays, and each tap
       drives its four gates through a repeater at their middle, the two
       stages the finding proposes. The advance at FF is reported beside SS
       in the clock report, and hold at FF at the bank pins is judged by
       sign-off.
     - Run K16; the clock report and sign-off timing of the release
   * - V3
     - The hold recovery rule names only the registers behind a cell, so a
       cell before a macro pin or a gate enable would go whatever its slack;
       removals may break the transition limit; removed cells leave nets
       without route guides.
     - medium
     - The rule measures the worst early path through the cell to any
       timing check behind it (macro pins, gate enables, outputs and scan
       pins included) at both corners; the script's comment and section 19.2
       now say so. A design repair follows the recovery for any net whose
       driver now sees a larger load. The recovery runs inside the global
       route stage, before its incremental route, so every changed net is
       routed again.
     - Sign-off slack and electrical checks of the release
   * - V4
     - After recovery, the closure stage must add hold delay on the lane
       inputs, whose setup slack was +3.8 ps in K15, and no trial gave their
       hold at FF.
     - medium
     - None in the plan. The recovery keeps 5 ps above the hold margin, so
       the closure adds delay only where routing takes more; the lane inputs'
       setup and hold window is reported from sign-off.
     - Sign-off slack of the release; section 19.8's window of the lane inputs
   * - V5
     - If the layout timed the functional mode alone, recovery could take
       delay off scan links (Q to SI), and nothing would put it back.
     - medium
     - Not a fault: the layout constraints leave ``scan_en`` and
       ``test_mode`` free, so the scan links are timed in every layout stage,
       and the recovery sees them. Section 19.2 says so.
     - Sign-off slack in the shift mode; the scan shift simulation of the
       release (``make scanshift`` on revision 6)
   * - V6
     - No trial ran the whole plan, its own savings summed missed the area
       goal, and no trial measured power.
     - medium
     - The scoreboard change was made as the third attempt and not kept
       (section 19.2); the release run is the whole plan, with power from
       sign-off, and a goal it misses is listed as pending.
     - The release's sign-off run and run record
   * - V7
     - Section 19's opening says the tree is designed instead of balanced to
       its deepest branch, while section 19.3 keeps that balance.
     - low
     - Opening corrected; the mean arrival aim is listed as not met, with the
       entry gate trials as its cause.
     - Document
   * - V8
     - The spare cell total (603) does not follow from the census's 248 and
       the 324 added.
     - low
     - Not a fault: each group holds eight cells and a tie cell, and the
       census counts revision 4's 31 group ties with the ties, so 31 groups
       hold 279 cells and 67 hold 603. Section 19.4 says so.
     - Document; the census of revision 6
   * - V9
     - The freed hold cells are not confined to hold repair, so setup and
       slew repair may put slow cells on a path.
     - low
     - Kept, and said plainly: in K15 the design repair used 872 of them and
       setup repair 1,160, where timing allowed, since they are the kit's
       buffers too. Their delay is timed like any cell's, and no limit is
       eased by it.
     - Sign-off slack and DRC and LVS of the release
   * - V10
     - The proofs never reach revision 5's metal-stepped netlist, which is
       what the tile holds.
     - low
     - Not a fault: revision 5's final netlist is proved equal to revision
       5's RTL (its own sign-off and ``make rev5-equiv``), revision 6's RTL
       equal to revision 5's (section 19.5), and revision 6's final netlist
       equal to its RTL, so the chain is closed at every link.
     - ``make rev6-equiv-rev5-rtl``, ``make rev6-equiv``, revision 5's
       sign-off
   * - V11
     - Sections 19.7 and 19.8 are cited but absent, and the port gate aim
       reads as 40 ps and as 70 ps.
     - low
     - Sections 19.7 (this review) and 19.8 (results) added; the aim is 40 ps
       ahead of the mean, and 70 ps was how late the queue's clock came
       after that aim.
     - Document
   * - V12
     - Nothing aligns the ``axil_clk`` tree with ``clk`` while the core
       clock's insertion delay changes.
     - low
     - Not a fault: the tree stage delays ``axil_clk`` at its root until its
       mean arrival is within 10 ps of the core clock's (revision 4's
       script, kept), and sign-off times the crossings both ways at both
       corners.
     - Sign-off slack and the clocks check of the release
