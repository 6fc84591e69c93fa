.. ----------------------------------------------------------------------------
.. equiv-q1.rst
.. Runs Q1 and Q2: revision 4's RTL against revision 3's, unit by unit
.. ----------------------------------------------------------------------------

===================================================================
Runs Q1 and Q2: revision 4's RTL against revision 3's, unit by unit
===================================================================

1. What was run
===============

Both runs were made on commit 08e3ec0, in the main checkout, on the
sources that ``make rev4-src`` writes from the committed patches (revision 3's
patched copy, and revision 4's copy with ``eco/rev4/fbuf_clock_gates.patch``):

- Q1: ``make rev4-equiv-rev3``, 43 s of wall time.
- Q2: ``make rev4-equiv-rev3-bad``, 63 s of wall time.

The method, the settings of each step and why the steps compose are in
Tempest-FBUF tools, section 5. In short, each module that revision 4 changed
is proved equal to revision 3's module on its own, from the three macro
wrappers up to the top, with the changed modules below it as black boxes on
revision 3's pins; the macros are their behavioural models, every clock gate
is the kit's cell, registers are free (each power-up of revision 4 acts as
one of revision 3), ``test_mode`` is free and ``scan_en`` is held at 0 in the
lane and at the top.

2. Q1: the proof
================

Each step's verdict, from ``build/rev4/equiv_rev3/summary.txt``, is given
below. Every verdict is the checker's exit 0 with its certificate accepted.

==================  =====================  ===========  ==========  =====  =======
Step                Boxes                  Held         Verdict     Proof  Memory
==================  =====================  ===========  ==========  =====  =======
``fbuf_bank_ram``   -                      -            equivalent  18 s   0.8 GiB
``fbuf_tag_ram``    -                      -            equivalent  12 s   0.4 GiB
``fbuf_queue_ram``  -                      -            equivalent  2 s    0.0 GiB
``fbuf_intake``     2 register files       -            equivalent  2 s    0.0 GiB
``fbuf_tags``       2 register files       -            equivalent  2 s    0.0 GiB
``fbuf_lane``       4 banks                ``scan_en``  equivalent  10 s   0.2 GiB
``tempest_fbuf``    intake, tags, 8 lanes  ``scan_en``  equivalent  2 s    0.0 GiB
==================  =====================  ===========  ==========  =====  =======

The last line of the summary reads::

    split PASS: proof, 7 of 7 steps as required

The lane's candidate held 7,186 cells (1,903 registers), the top's 11,595
(3,300). A memory below 0.05 GiB reads as 0.0.

3. Q2: the bad run
==================

Q2 puts one fault into revision 4's copy of each step's module and passes
only if every step ends as not equivalent (the checker's exit 1, with a
difference shown); no answer would fail it.

==================  ==================================================  =========
Step                Fault                                               Verdict
==================  ==================================================  =========
``fbuf_bank_ram``   the bank gate takes the write enable                not equal
``fbuf_tag_ram``    the read port's gate takes the write enable         not equal
``fbuf_queue_ram``  the read port's gate takes the write enable         not equal
``fbuf_intake``     the queue register files are never written          not equal
``fbuf_tags``       both tag register files are written on every write  not equal
``fbuf_lane``       list entry e's gate opens for write pointer 31 - e  not equal
``tempest_fbuf``    the tags never see a tag taken                      not equal
==================  ==================================================  =========

The last line of its summary reads::

    split PASS: bad run, 7 of 7 steps as required

4. What this shows and what it does not
=======================================

- Revision 4's RTL gives the same values at every port in every cycle as
  revision 3's patched RTL, with ``scan_en`` at 0 and ``test_mode`` at
  either value, so revision 4 keeps revision 3's cycle timing at every port.
- The checker proved each step; that the steps compose into the whole block
  is the argument of Tempest-FBUF tools, section 5, and is not checked by a
  tool.
- Glitches on clocks and resets are not looked for (``control_rule: off``);
  the clock gates are the kit's latch-based cell, and the sign-off command
  times their enables.
- Scan shift (``scan_en`` at 1) is not compared: the list entry gates then
  pass every edge, by design. Revision 4's scan shift simulation covers it.
- The first form of the proof took the synthesis hints and boxed the macro
  wrappers through a module of their own. With the hints, the lane's step
  found no relation between revision 3's list memory and revision 4's list
  entries (no answer); with the extra module level, a fault gave no answer
  instead of a difference, because the boxes then paired by guess and not by
  name. Both were changed before Q1 and Q2.
- The whole-block proof at once (``make rev4-equiv-rev3-flat``) still gives
  no answer within its hour.
