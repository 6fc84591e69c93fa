.. ----------------------------------------------------------------------------
.. bench-l1.rst
.. Run L1: revision 3's register slave at other lane counts
.. ----------------------------------------------------------------------------

=======================================================
Run L1: revision 3's register slave at four lane counts
=======================================================

The block's bench runs the built size of eight lanes, where every per-lane
word of the register map belongs to a lane. Revision 3's rule that the
per-lane words of lanes at or above the smaller of ``LANES`` and 8 are
unmapped (Tempest-FBUF Interface, section 5.1) has no address to act on
there, and Tempest-FBUF Design Review, section 2, row C2 was covered by no
run in release 1.2. Run L1 is the register slave's own bench, added as
``eco/rev3/fbuf_regs_tb.patch`` and run by ``make rev3-lanes`` at one, four,
eight and nine lanes (Tempest-FBUF Specification, section 16.1, gives what
it does). It needs no layout, and changes no figure of the three signed-off
revisions.

1. Passing run
==============

``make rev3-lanes`` on the working tree of commit 736a3cd, in the simulator
that sign-off's bench check uses. Each lane count is built and run on its
own, in about ten seconds.

=====  ======================  ======================  =========================  =======
LANES  Writes RW / RO / unmap  Reads RW / RO / unmap   Cycles waited on B and R   Verdict
=====  ======================  ======================  =========================  =======
1      8 / 18 / 86             8 / 22 / 178            111 and 143                PASS
4      20 / 24 / 68            20 / 40 / 148           111 and 143                PASS
8      36 / 32 / 44            36 / 64 / 108           111 and 143                PASS
9      36 / 32 / 44            36 / 64 / 108           111 and 143                PASS
=====  ======================  ======================  =========================  =======

At nine lanes the write counts equal those at eight: lane 8 has no words, and
its credit threshold output was compared with 1 after each of the 112 writes.

2. Bad inputs
=============

The same target was run with ``REV3_LANES_RTL`` naming another register
slave, on the same tree. Each must fail at one lane count or more. The
mutants below are hand-made, one line each, in a copy of the patched
register slave outside the repository.

=================  ======================================================  ============================
Input              Change                                                  Failures at LANES 1/4/8/9
=================  ======================================================  ============================
revision 1         ``rtl/fbuf_regs.sv`` as it stands: every response OKAY  run at 4 and 9: 240, 184
write_lanes        ``write_mapped``'s lane loop runs to ``LANES``          pass / pass / pass / 1
read_eight         ``read_mapped``'s lane loop runs to 8                   70 / 40 / pass / pass
mapped_all         ``MAPPED_LANES`` set to ``LANES``                       pass / pass / pass / 77
bresp_ungated      ``s_axil_bresp[1]`` not ANDed with ``s_axil_bvalid``    780 / 736 / 486 / 486
rresp_ungated      ``s_axil_rresp[1]`` not ANDed with ``s_axil_rvalid``    793 / 691 / 569 / 569
read_ro_four       ``read_mapped`` ends at word 3, not 4                   4 / 4 / 4 / 4
=================  ======================================================  ============================

Every input failed, and the target exited with an error each time. A pass
in the table is a lane count at which the mutant is equal to the patched
register slave. Three of the mutants (``write_lanes``, ``read_eight``,
``mapped_all``) fail only away from the built size of eight lanes, which is
the case this bench was added for. A missing register slave file stops the
build at the first lane count, and the target fails.

3. What was not run
===================

The block's bench, coverage and the sign-off command's mutant draw still run
at eight lanes only; the whole block was not simulated, synthesized or laid
out at one, four or nine lanes. The bench does not reset in the middle of a
transfer; the block's bench does, at eight lanes.
