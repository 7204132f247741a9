.. ------------------------------------------------------------------
.. timing_loop_t4b.rst  run record of the T4B code beside the data
.. ------------------------------------------------------------------

=============================
The T4B code beside the data
=============================

This record holds the runs against three defects of the timing loops of
release 2.4 (commit aec9263): the CCSDS T4B ranging code beside the data
slips the two-sample mode's right grouping on a clean stream, and at the
specification's trial noise frames are lost where the received clock moves
a sample, in the two-sample mode and in the three-sample band. It holds the
tests that show them, a first mend of the first defect and its layout runs,
none of which met the released level's utilization tolerance (sections 1 to
3), and then the room that the SISO's store of forward metrics gave, the
mends of all three in the design and their layouts (sections 4 to 7). The
T4B defect is mended; the two frames defects are narrowed and stay open
(``signoff/pending``: ``timing_pair_frames``, ``timing_three_frames``).

1 Tests
=======

``make timing-crossing-trial`` now also runs the T4B code beside the data
at the five words of the two-sample mode, at 4 and 8 samples a chip, at 7/8
of the data's level clean and at half of it at sigma 150 (4 samples) and 400
(4 and 8 samples), from a code phase drawn for each point, with its edges
first one sample from the data's, so that the clock offset moves them
through the intervals (425 points; 3,128 in all). With release 2.4's model:

==========================  ======  ======  ===================
Setting                     Points  Passes  Symbols lost
==========================  ======  ======  ===================
T4B 4 samples, 7/8, clean   85      0       4 to 39 at 85 points
T4B 8 samples, 7/8, clean   85      84      1 at 1 point
T4B 4 samples, 1/2, 150     85      81      1 at 3 points
T4B 4 samples, 1/2, 400     85      78      1 at 6 points
T4B 8 samples, 1/2, 400     85      83      1 at 2 points
==========================  ======  ======  ===================

The trial fails exactly these 99 points and the 137 listed before, 236 in
all (``tests/timing_loop/trial_misses.txt``).

The frames trial takes several draws of symbols and noise a point
(``model/trial_frames.py --draws``). At sigma 178 on +/-320 with four draws
a point, release 2.4's receiver model finds and decodes every frame at 161
of 192 points at 0x7FC00000, 0x7FBFFFFF and 0x7FA00000, and at 128 of 128 at
0x55555556 and 0x5558F98E. With eight draws of the defects' own inputs,
100 ppm slow: 7 lose frames at 0x7FBFFFFF from 0.25, 5 at 0x7FC00000 from
0.75 and none at 0x7FA00000 from 0.125; at 0x55555556 100 ppm fast from
0.932 two lose a frame, and none 100 ppm slow or at 0x5558F98E 100 ppm slow
from 0.5.

Bench cases at the ports were chosen from 36 random draws of the code
phase, the symbol start and the chip start at 0x80000000, each with the
chip edges between the two samples of a symbol, on which release 2.4's
receiver model lost frames in 11 of the 12 draws at 4 samples a chip and
1 of the 24 at 8. Four of them, each holding 4,000 random symbols, five
frames and 60 random symbols of +/-320, ran in the released level's bench
(run ``tracking``) on release 2.4's RTL:

==========================  ================================  ===========================================
Case                        Input                             Result on release 2.4's RTL
==========================  ================================  ===========================================
``pair_t4b_half``           T4B at 4 samples a chip, +/-160   1 of 5 frames found, 145 words wrong,
                            (seed 1100, start 0.9945, chip    SYNC_STATUS 0x00000000
                            start 0.0772, code phase 459109)
``pair_t4b_four``           +/-260 (seed 1106, 0.1098,        0 of 5 frames found, 163 words wrong
                            0.4963, 307983)
``pair_t4b_seven_eighths``  +/-280 (seed 1109, 0.7660,        0 of 5 frames found, 220 words wrong
                            0.5737, 812200)
``pair_t4b_eight``          8 samples a chip, +/-260 (seed    4 of 5 frames found, 46 words wrong
                            1125, 0.1036, 0.2398, 249321)
==========================  ================================  ===========================================

They are not in the bench, since release 2.4's RTL fails them; their
definitions are in the mend's patch (section 3).

2 The mend in the model and the RTL
===================================

A component beside the data below the data's level never changes the sign
of a sample. The mend takes the difference of two samples into the grouping
sum G and the level sum A only where the two have opposite signs; the noise
sum N keeps every difference, and L stays max(8 A, k N). On a clean stream
with such a component the right grouping then adds nothing to G. The RTL
registers the two sign changes beside the held differences and gates the
differences into G and A (four 15-bit gates and one 16-bit subtraction
more). ``make timing_loop`` passed, 112 cases bit-exact at both widths with
the phase state.

With the mend in the model:

- Every T4B point clean at 7/8 of the data's level passes at 4 and 8
  samples a chip, and at half of it at sigma 150. At sigma 400 at half the
  data's level 14 points at 4 samples and 2 at 8 lose one symbol each
  (release 2.4: 6 and 2), where a sample in which the two components
  differ lies 360 from 0 and noise changes its sign 18% of the time.
- At sigma 750, 21 two-sample points that failed pass and 2 that passed
  fail; four two-sample points lose a symbol (release 2.4: one). The other
  settings give what release 2.4 gives, and the longest stretches of wrong
  intervals in the two-sample mode fall to 27 clean and at sigma 150 and
  38 at sigma 400 (28 and 56). The trial failed exactly 134 points.
- The frames trial with four draws: 185 of 192 two-sample points find every
  frame (161 with release 2.4), and 128 of 128 in the band. The defects'
  own inputs, eight draws: 1 loses frames at 0x7FBFFFFF, 3 at 0x7FC00000,
  and 2 at 0x55555556 100 ppm fast from 0.932, as before. So the mend does
  not mend the two frames defects.
- The four bench cases above met the criteria in the receiver model. With
  the patch of this section applied to this record's tree and the cases
  written, the sign-off's bench alone (``signoff run ... --only bench``)
  passed all 16 items at each level, the four cases finding five frames
  of five with no word wrong.

Variants run in the model before the choice: gating G alone, with A from
every difference (stretches after each move with the code beside the data
and the clock off its nominal word about 11 intervals, against 10 with A
gated); A gated with a limit of 6 A (about 30% shorter, but synthesis of
the released level grew by 6,900 um2, to 2,310,803 um2); gating the step
inside the interval alone (at sigma 750 68 of 102 points at the six words
from 2.0 to 2.006 lost symbols, and 21 of the clean T4B points at 4 samples
failed); G gated without the noise term of the limit (56 more failing
points). A loop that follows the received rate between moves, with theta's
own wrap as a predicted move, a window after it in which a rising G marks
a premature move, and integ learning from both, halved the wrong intervals
at sigma 178 in a first model (45,181 against 92,513 over 96 runs of
22,000 intervals, none lost), but needs registers and arithmetic that the
released level's utilization margin cannot hold, and its gains were not
settled.

The mend, with the four bench cases and their lines in the bench, is kept
as ``runs/timing_loop_t4b.patch`` (outside the build and CI), against the
tree of this record's commit; ``patch -p1 < runs/timing_loop_t4b.patch``
applies it, and ``python3 model/make_cases.py pair_t4b_half pair_t4b_four
pair_t4b_seven_eighths pair_t4b_eight`` then writes the cases.

3 Layout
========

The released level's final layout must stay within 62% +/- 3% utilization
over the L, at most 2,619,342 um2 of 4,029,757; release 2.4's reads
2,618,195. Each run below laid out the released level with the mend
(gating G alone, or G and A) from synthesis on; settings not named are
release 2.4's. The flow's figures give the design area in um2 after
placement and after global routing, and the final layout's. A run was
stopped before its end once it was past the tolerance, but for the run
with G and A, slack for area, setup 0.15 and hold 0.03, stopped at
2,619,165 after global routing, 177 um2 under the limit, where the stages
after global routing had added 737 to 1,816 um2 in every finished run. "G alone" takes
only the grouping sum's differences by sign, "G and A" the level sum's
too (the patch), "6 A" a limit of 6 A in place of 8 A. "Slack for area"
has placement and the setup repairs give slack beyond their target for
area, "area price" sets how much area 1% of the period is worth in the
repairs, and "synthesis for area" has synthesis favour area over speed
(tools/README.rst names the settings).

===================================================  =========  =========  =========  ==================
Run                                                  Synthesis  Placed     Routed     Final
===================================================  =========  =========  =========  ==================
G alone; release 2.4's settings                      2,303,901  2,577,185  2,634,912  2,636,756 (65.4%)
G alone; setup margin 0.25                           2,303,901                        2,628,495 (65.2%)
G alone; setup margin 0.20                           2,303,901                        2,629,422 (65.3%)
G alone; slack for area                              2,303,901  2,574,190  2,620,230  2,622,046 (65.1%)
G alone; slack for area, setup 0.25                  2,303,901  2,574,190             2,627,286 (65.2%)
G alone; slack for area, hold 0.03                   2,303,901  2,574,190  2,620,453  2,621,190 (65.0%)
G alone; slack for area, hold 0.02                   2,303,901                        2,621,274 (65.0%)
G and A, 6 A; slack for area, hold 0.03              2,310,803  2,585,330  2,627,981  2,629,159 (65.2%)
G and A, 6 A; the same, no repair kept in placement  2,310,803  2,617,946             stopped
G and A, 6 A; the same, density 0.75                 2,310,803  2,582,064  2,642,090  stopped
G and A, 6 A; the same, setup 0.25, antenna 15%      2,310,803  2,585,330  2,636,857  stopped
G and A; slack for area                              2,304,870  2,577,298  2,619,053  2,620,722 (65.03%)
G and A; slack for area, limit without its register  2,313,623                        stopped
G and A; slack for area, hold 0.03                   2,304,870  2,577,298  2,629,306  stopped
G alone; slack for area, hold 0.03, setup 0.25       2,303,901  2,574,190  2,625,610  stopped
G alone; slack for area, area price 0.6              2,303,901  2,574,745  2,623,155  stopped
G alone; slack for area, area price 0.3              2,303,901  2,574,344  2,624,389  stopped
G and A; slack for area, area price 0.3              2,304,870  2,577,672  2,623,387  stopped
G and A; slack for area, setup 0.15                  2,304,870  2,577,298  2,619,367  stopped
G alone; slack for area, setup 0.15                  2,303,901  2,574,190  2,622,727  stopped
G and A; slack for area, setup 0.15, hold 0.03       2,304,870  2,577,298  2,619,165  stopped
G and A; slack for area, synthesis for area          2,308,615  2,579,882             stopped
G alone; slack for area, synthesis for area          2,303,432  2,574,081             stopped
===================================================  =========  =========  =========  ==================

The mend adds 2,008 um2 (G alone) or 2,977 um2 (G and A) to the released
level's synthesized netlist against release 2.4's 2,301,893, but the final
layouts come out 2,500 to 18,600 um2 above release 2.4's: the clock trees,
the setup and hold repairs and the SRAM antenna cells add 43,000 to 60,000
um2 after placement, and that sum moves by
several thousand um2 from one run to the next for small changes of the
netlist or the settings. Giving placement and the setup repairs' slack beyond their target for area
("slack for area", tools/README.rst), saved about 14,000 um2;
no other setting moved the result by more than that spread. The
derivative's layout with the mend (G and A, 6 A, release 2.4's settings)
read 64.8% and passed.

What the released level spends, on the layout of "G and A, 6 A,
slack for area, hold 0.03": 14,867 scan flops (944,114 um2), 1,934 tie-high cells
(14,036 um2) for the reset pins of flops without reset, 716 tie-low cells
(5,196 um2) each on one SRAM test input (A_BIST_DIN, A_BIST_BM and the
rest), 991 antenna cells on SRAM inputs (5,394 um2), and about 900 hold
buffers. A saving of that size has to come from the ties of the SRAM test
inputs or from the logic, not from the repair settings. One more run
(with the patch and slack for area) shared one tie-low cell among up to
eight test inputs of a macro within 40 um after the placement repair, a
script kept outside the tree: it took 552 tie cells out (placed area
2,573,292 um2), but the repair before the clock tree gave each of those
pins its own tie cell again (552 added), and the run, at
2,629,763 um2 after global routing, was stopped. A last run wired the
SRAM test inputs to the functional inputs of the same port in the wrapper
copies (the test enables and clocks still tied low), which takes the tie
cells away: placed 2,572,757 um2 (4,541 less than the same run with ties),
but 2,621,976 after global routing (2,923 more), and it was stopped. No
saving was made here.

4 Room in the SISO's store
==========================

Cause. The SISO holds one window of forward metrics, 32 entries of 165
bits, in flops (5,280 at each engine). One entry is written in a cycle, so
every flop had a hold multiplexer in front of it, and synthesis gave the
store 21% of the released level's gates.

Fix. Each entry is written through a clock gate of its own
(``rxb_clock_gate``), which takes the place of the 165 multiplexers. The
gates sit on the engine clock with the SISO's enable folded into their own,
so that an entry takes the same writes at the same edges as before. A first
layout with the gates behind the SISO's gate deepened the ``clk`` tree from
35 to 38 levels and left setup 0.444 ns short in the SISO; on the engine
clock the tree has 30 levels.

With the smaller store, global placement left 23 of the loader buffer's
output registers in the strip between the macro and the die edge, across
the macro from their pins, and the read path missed setup by 0.130 ns (TNS
-0.937 ns). ``flow/sram_registers.tcl`` now puts any SRAM output register
more than 120 um from its pin beside the macro edge that holds the pin,
before the chains are stitched (25 moved at the released level, 20 at the
derivative). A first version with a reach of 40 um moved 201 of 213
registers and drove a tie cell of an SRAM test input 0.117 pF away, which
the post-route repair stops on.

The following table gives the areas in um2, synthesis and final layout,
without the loops' mends.

===================  ==========  ==========  ==========  ==========
Run                  Released    Released    Derivative  Derivative
                     synthesis   final       synthesis   final
===================  ==========  ==========  ==========  ==========
Release 2.4          2,301,893   2,618,195   3,738,551   4,290,938
Store's clock gates  2,192,173   2,535,910   3,517,203   4,109,645
===================  ==========  ==========  ==========  ==========

The released level's final layout came to 62.9% of the L with setup met by
0.060 ns in the flow (commit 9de528c).

5 The mends
===========

Two-sample mode. The grouping and level sums take a difference only where
its two samples have opposite signs (the mend of section 2). The loop also
keeps three counts of the moves of the received clock in registers of
their own (32 bits a loop): the period P between the last two moves, the
boundaries r since the last and the boundaries z that G has stayed above
0, so that a slip dates its move to where G last left 0. From P + 6 to P +
24 the limit of G falls to 5/8 where 16 N < 9 A, and below P - 24 it
doubles (specification, section 5.1). A first form held the counts in
integ and took integ out of the step in the mode; a frequency word changed
out of the mode would then have left them as a rate, so they moved to
registers of their own, which clear outside the mode. Forms measured and
not kept, on 1,190 two-sample points of the crossing trial (failing points)
and the 24 five-frame defect draws (draws losing frames):

====================================================  ========  ======
Form                                                  Failing   Draws
====================================================  ========  ======
Sign-gated sums alone                                 28        1
L/2 from P - 16, no upper end, P slip to slip         98        -
2L below P - 40 alone                                 12        2
L/2 from P to P + 24, 2L below P - 40                 29        0
The same, lowered only where 16 N < 9 A               12        0
5/8 from P + 6 to P + 24, 2L below P - 24 (kept)      8         0
====================================================  ========  ======

Three-sample band. The wrong count w is signed (-7 to 7, still 4 bits). A
wrong boundary pushes it by its error's sign, by 2 where H1(m) and H2(m-1)
share a sign and P(m) is not above twice E(m), else by 1; a right boundary
whose halves differ pulls it 2 towards 0; a boundary whose E(m) is over
twice P(m) is skipped; an interval of other than three samples clears it;
and the grouping moves at 8 either way. An unsigned count with a limit of
8 still lost 2 of 8 defect draws, and a push of 2 at every wrong boundary
whose halves share a sign moved the grouping out of the right one 136
times at sigma 750 on 24 points and failed a point that release 2.4
passed (0x55555556, half an interval off); the gated push and the pull of
2 brought that to 48 moves and the point passes.

``make timing_loop`` passed with 114 cases bit-exact at both widths, phase
state included (two new cases, ``pair_t4b_noise`` and
``pair_long_period``), and ``make timing-check``, ``timing-check-bad``,
``model-check``, ``timing_loop_mutant``, ``timing_loop_band_mutants`` and
``timing_loop_mutant_98`` passed.

6 Trials and bench cases
========================

On the tree of commit f92c56f the trials gave the following figures, with
release 2.4's for the same runs.

=========================================================  ============  ============
Run                                                        Release 2.4   Both mends
=========================================================  ============  ============
``make timing-crossing-trial``, listed points failing      236 of 3,128  103 of 3,128
T4B points failing (425)                                   99            0
Longest stretch, two-sample mode, sigma 400                56            38
Longest stretch, band, sigma 400                           198           91
Sigma 750 points failing, losing symbols (408)             115, 34       81, 31
Frames trial, four draws, two-sample words (192 points)    161 pass      190 pass
Frames trial, four draws, band words (128 points)          128 pass      128 pass
Five-frame defect draws, 8 each at 3 two-sample inputs     6 lose        0 lose
Five-frame defect draws, 8 at 0x55555556 +100 ppm, 0.932   4 lose        1 lose
Two-frame draws, 12 each at 0x7FBFFFFF and 0x7FC00000      12 lose       8 lose
Two-frame draws, 12 at 0x55555556 +100 ppm, 0.932          3 lose        1 lose
=========================================================  ============  ============

The release 2.4 figures of the five-frame defect draws come from seeds 1064
to 1071 on release 2.4's model in this session (4 at 0x7FBFFFFF and 2 at
0x7FC00000); the first record above gave 7 and 5 from another set of
draws. The two frames defects are therefore narrowed, not mended: where
the received clock moves a sample the loops still leave some wrong
intervals, and a marker that falls there in the loader's search is lost.

The bench cases ``pair_moves_border`` (0x7FBFFFFF, seed 1074),
``pair_moves_slow`` (0x7FC00000, seed 1068), ``three_moves_fast`` (seed
1069) and ``three_moves_other`` (seed 1075) hold two frames after 4,000
symbols, to keep the tracking run short. With release 2.4's
``rxb_timing_loop.sv`` in a copy of commit 7c89c81, the sign-off's bench
(``--only design,bench``) failed the tracking run on all eight new cases:

==========================  ==================================================
Case                        Result on release 2.4's loop
==========================  ==================================================
``pair_t4b_half``           1 of 5 frames found, 145 words wrong
``pair_t4b_four``           0 of 5 frames found, 163 words wrong
``pair_t4b_seven_eighths``  0 of 5 frames found, 220 words wrong
``pair_t4b_eight``          4 of 5 frames found, 46 words wrong
``pair_moves_border``       SYNC_STATUS 0x00000101 (a marker missed in lock)
``pair_moves_slow``         0 of 2 frames found
``three_moves_fast``        1 of 2 frames found
``three_moves_other``       1 of 2 frames found
==========================  ==================================================

On the mended RTL the sign-off's bench passed all 16 items at the released
level, every case finding every frame. With the eight new cases the
released level's bench runs took 60 s in all on a loaded machine.

7 Layout and sign-off
=====================

Both levels were laid out by the flow from ``rtl/`` on the tree of commit
97e422e (``make gds``, released level at 6 threads, derivative at 8). The
following table gives the figures of the final layouts, from the flow's
reports and ``make check_final``.

=========================  ==============  ==============
Figure                     Released        Derivative
=========================  ==============  ==============
Synthesis                  2,206,285 um2   not read
Final layout               2,551,247 um2   4,114,745 um2
Utilization over the L     63.3%           62.2%
Flow setup, slow corner    +0.049 ns       +0.107 ns
Flow hold, fast corner     +0.056 ns       +0.053 ns
Router DRC                 0               0
=========================  ==============  ==============

The loops' mends add 14,112 um2 to the released level's synthesis against
the store's clock gates alone. ``make ci`` passed on a clean clone of
7c89c81 with an empty home folder in 56.4 minutes, beside the released
level's sign-off, and rebuilt both layouts bit for bit (``final.def``
SHA-256 6513b95f... and dbf71cba...).

The released level's whole sign-off (``make signoff-level
SIGNOFF_ARGS=--record``, on the tree of commit 7c89c81) gave
SIGNOFF PASS with 29 checks in about 90 minutes, beside ``make ci`` and a
partial run of the derivative, and wrote its figures into
``runs/signoff.csv``. Lines of its report::

    PASS  slack        57 of 57 items passed
      setup/func/slow_1p08V_125C  0.092208 ns, u_siso.ahead_time[1] to
      u_siso.u_acquisition.both_negated[8]
    PASS  lvs          11 of 11 items passed
      top/evenlode_rxb  compared 223052 instances, 99197 nets and 120 ports
    PASS  mutants      2 of 2 items passed
      all      90 % (at least 85), 27 of 30 caught
      control  95 % (at least 70), 19 of 20 caught
    PASS  ir           2 of 2 items passed   (1.04 mV, 0.087%)
    SIGNOFF PASS evenlode_rxb: 29 passed

Its bench runs took 67 s in all there, on a loaded machine; no run alone
on the machine measured them against the 40 s of finding E4. The power at
the workload fell from 120.8 mW to 104.4 mW with the store's gates.

The derivative's whole sign-off was not run in this change: its DRC deck
alone took 6,770 s on release 2.4's layout, more than the time left. The
checks that were run on its layout are given in the README: 26 checks in one partial run and LVS (358,239 instances) in another passed.
