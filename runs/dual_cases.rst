.. ------------------------------------------------------------------
.. dual_cases.rst  four two-engine cases on the derivative
.. ------------------------------------------------------------------

=================================================
Run record: four two-engine cases on the derivative
=================================================

1 Cases
=======

Four cases of the two-engine derivative had no testbench run. Each now
has one, written from the interface description (sections 1.1, 3.1, 4 and
5), inside the derivative's existing runs, since each level's bench holds
twelve runs at most. The released level's runs are unchanged. The cases are
listed in the following table.

=============================  ==================  ==========================================
Case                           Run                 Checked
=============================  ==================  ==========================================
Both engines finishing         ``dispatch_order``  two frames dispatched back to back, then
                                                   two held in both engines at once by
                                                   ``dec_ready``; order 0, 1, 2, 3, each frame
                                                   bit-exact and whole; counts 4, 0, 4
Core keeps its configuration   ``ring_reset``      every configuration register non-default
during a ring reset            ``+busy``           and ENGINE_MASK 0 through a long ring
                                                   reset in traffic: 783 chips bit-exact, no
                                                   word out; first flit at the first allowed
                                                   edge; reset values in the core within
                                                   3 us
Ring-side status copies        ``ring_reset``      the six status registers read from the
after a ring reset             ``+busy``           first allowed edge (0 or the core's value)
                                                   and 3 us later (the core's value), after
                                                   two ring resets
Mask cleared during a load     ``engine_mask``     engine 1's bit cleared 555 cycles after
                                                   its dispatch and set again: its frame
                                                   leaves in turn, no frame goes to it while
                                                   cleared, the next one does once set;
                                                   counts 4, 0, 4
=============================  ==================  ==========================================

All four pass. ``signoff run signoff/evenlode_rxb_dual.toml --only
lock,design,bench,coverage,mutants`` passed with 100% of lines (1,177) and
branches (528), 30 of 30 and 18 of 20 mutants, and 20.7 s of simulation for
the twelve runs. The workload's figures did not move (frame cycles 31,214,
7.810 Mbit/s, 0 dropped, 619,587 cycles). The released level's twelve run
logs were identical to those before the change, apart from their times.

Some lines of the runs::

    dispatch_order: frame 0 first of a pair left 31279 cycles after ...
    dispatch_order: handover from frame 0 to 1 in 8 cycles, from frame 2 to 3 in 8 cycles
    ring_reset: 9 chip intervals of 8 to 8 samples from 3 us after ring reset
    ring_reset: first reads after ring reset: 2 status copies read 0 and 1 the core's value
    engine_mask: frame 3 waiting while only engine 1 was idle left 31275 cycles after ...

2 Findings
==========

The two engines cannot finish a frame in the same cycle. Their loads from
the ping-pong buffers are serialized and a decode has a fixed length, so
two decodes end at least one load (about 370 cycles) apart, and the ports
cannot show two finishes in one cycle. The run comes as close as the rules
allow: both engines hold decoded frames at once, and frame 1's first word
follows frame 0's last word within the word spacing. The interface's table
of concurrent requests now says so, in place of a row for two engines
finishing in the same cycle.

The interface did not state what a ring reset does to the core's other
configuration registers, nor when the status copies return. It now states
both (section 5.4), and the runs check them. The bench times only the arrival
of CHIP_FREQ after the ring reset (1.0 to 1.2 us), not that of every
register. That the clear of case 4 fell in the load and not early in the
decode rests on the specification's load length, which the ports do not
show.

3 Checks seen to fail
=====================

A copy of the bench, outside the project, changed one input or expectation
at a time. Each was refused, as given in the following table.

=================================  ==========================================================
Change                             Failure
=================================  ==========================================================
Wrong output order expected        ``output frames '{0,1,2,3}, expected '{1,0,3,2}``
Held pair sent with mask 0x1       ``frame 3 second of a held pair left 31646 cycles``
Wrong FRAMES_DROPPED expected      ``FRAMES_DROPPED read 0x00000000, expected 0x00000001``
Clear sent with the set            ``frame 1 loading as its engine was cleared left 31221``
Bit never set again                ``frame 3 ... left 36544 cycles, expected 30400 to 33158``
ENGINE_MASK 0x3 before the reset   ``56 words left during ring reset with ENGINE_MASK 0``
12 samples per chip expected       ``9 chip intervals of 8 to 8 samples after ring reset``
First flit expected at edge 5      first-flit error
Status values off by one           early-read errors and six mismatches 3 us after the reset
=================================  ==========================================================

Gate-level runs of the new cases were not made here. They run in the whole
sign-off of the derivative.
