.. ------------------------------------------------------------------
.. release_2_4.rst  run record of release 2.4
.. ------------------------------------------------------------------

============
Release 2.4
============

Release 2.4 mends the two-sample mode of the timing loops of release 2.3
(commit 9fdf888), in one functional change at both levels: a symbol or chip
of low level slipped a right grouping on a clean stream, and with noise the
grouping slipped so late that markers were lost. This record holds the runs
of the change, the layout of both levels and their whole sign-offs.

1 Tests first
=============

The bench cases were written from the defect reports before the mend and
run on release 2.3's RTL. Each failed, as the following table shows. Every
symbol case holds 4,000 random symbols, five frames and 60 random symbols of
+/-320 with the carrier loop off, one sample every 4 cycles, and every chip
case 18,000 chips of the T4B code.

========================  ================================  ===============================================
Test                      Input                             Result on release 2.3
========================  ================================  ===============================================
``pair_erasures``         0x80000000, start 0.25, one code  0 of 5 frames found, 167 words wrong
                          symbol in 12 at level 0
``pair_ranging``          0x80000000, T4B chips of +/-280   0 of 5 frames found, SYNC_STATUS 0x00000201
                          and +/-260 beside the data at 8
                          samples a chip, edges inside the
                          symbols
``pair_ranging_edges``    the same with the chips' edges    0 of 5 frames found, SYNC_STATUS 0x00000000
                          on the symbols'
``pair_saturated``        SYMBOL_LOOP 0x0101040E, y of      2 of 6 frames found
                          +/-31, a sample every 5 cycles,
                          six frames, 300 code symbols at
                          0 in each of the two inverted
                          ones
``pair_chips``            CHIP_FREQ 0x80000000, start       15,985 chip strobes of 15,995, 9,704 chips
                          0.25, data of +/-280 and +/-260   differing (CORR_LENGTH 2,000)
                          at 8 samples beside the chips
``pair_chips_slow``       the same at 0x7FC00000, 100 ppm   15,894 chip strobes of 15,995, 8,059 chips
                          slow                              differing (CORR_LENGTH 2,000)
``pair_noise_slow``       0x7FC00000, 100 ppm slow, start   0 of 5 frames found
                          0.75, sigma 178
``pair_noise_border``     0x7FBFFFFF, 100 ppm slow, start   0 of 5 frames found
                          0.25, sigma 178
``pair_noise_lowest``     0x7FA00000, 100 ppm slow, start   4 of 5 frames found
                          0.125, sigma 178
Timing trial, two-sample  the five words from 0x7FA00000    erasures and both settings of a second
points                    with the three new settings of    component: 255 of 255 points fail, each
                          several levels                    losing symbols; sigma 750: 68 of 85 fail
Frames trial              ``model/trial_frames.py``,        25 of 48 points find every frame (release 2.3's
                          sigma 178 on +/-320               record)
========================  ================================  ===============================================

The bench runs on release 2.3's RTL took the tree of 206cfee with the cases
added, in the tracking and corr runs of the released level's bench. The two
chip cases then correlated over 2,000 chips; even with exact chip timing
their data beside the chips pulled two of eight decisions to a wrong C5 or
C6 phase, so they now correlate over 4,000 chips. The two-sample points of
the timing trial with release 2.3's model were run by a script in
``build`` (not committed) that runs the trial's points at the words from
0x7FA00000 up.

2 Two-sample mode
=================

Cause. The grouping decision compared mag(P) with mag(E). In the right
grouping a symbol of level near 0 after one of full level gives P near 0
and E equal to the neighbour's sample, which is the pattern of a wrong
interval, and on a quiet stream such an interval raised the count by up to
8, so two of them within about 15 intervals slipped a right grouping. The
same holds for the lower of the two levels of data with chips beside it.
With noise the count rose by 1 at each wrong interval and slipped at the
16th net rise, about 40 intervals after an edge crossed a sample, and
markers in that stretch were lost.

Fix. In the right grouping the two samples of an interval belong to one
symbol whatever its level, and in the wrong grouping the two samples on
either side of the interval's start do. The loop now sums the difference
inside the interval less the difference across its start, held at 0 from
below, and slips the grouping when the sum passes a limit. The limit is 8
times a 256-interval sum of the magnitudes of those differences' difference
(the symbols' level) on a clean stream, about four transitions, and 18 to
30 times a sum of the smaller difference (the noise) once the noise reaches
a set share of the level. The sums add their first 256 boundaries whole,
the limit scaling them by the power of 2 at or below their count, and the
grouping sum starts at the 32nd boundary (specification, section 5.1).

Forms tried in copies of the model and not kept (the bench cases' inputs,
the trial's points and streams of several levels over starts and offsets,
in ``build``, not committed):

- The same sum with a limit of 4 to 6 times a 64-interval mean of the
  larger difference: at 4, one to three false slips in 1.3 million
  intervals at sigma 400 on +/-720; at 6, frames lost at 9 of 48 points.
  A per-interval weighting by the exact likelihood ratio of the two
  groupings, computed with the true level and noise, needed about 12
  intervals after a crossing for no false slip in 10^6 intervals, within
  15% of the linear sum, so the limit, not the weighting, sets the
  trade.
- A dead zone of one level on each difference: no better at the same
  false-slip rate.
- Sums of 64 intervals: over a run of 15 equal data symbols with the T4B
  chips moving beside them the level sum decays, and ``pair_ranging`` lost
  a frame in the model.
- A grouping sum that starts at the 255th boundary: the unit bench's
  half-interval cases, which allow 120 wrong intervals from reset, failed
  with 261.
- A top noise step at 11/16 in place of 10/16: symbols lost at sigma 750
  at 0x7FF97247.

3 Results in the model and the unit bench
=========================================

``make timing-crossing-trial`` on this release's model (2,703 points, the
2,448 of release 2.3 and 255 of symbols of several levels at the five words
of the two-sample mode) fails exactly the 137 listed points of
``tests/timing_loop/trial_misses.txt``, with no point failing that release
2.3's model passed. With the reset gains, clean and at sigma 150 and 400, no
symbol is lost or repeated; in the two-sample mode the longest stretch of
wrong intervals is 26 clean and 28 at sigma 150 (19 and 27 with release 2.3's
model, which at sigma 400 reached 91) and 56 at sigma 400, and every point
of the new settings passes. The two points at 0x7FA00000 and sigma 400 that
release 2.3 listed for a stray sample pass. At sigma 750, 115 of 408
points fail (152 with release 2.3's model) and 34 lose symbols (45), one
of them in the two-sample mode (12).

``model/trial_frames.py`` at sigma 178 on +/-320 at 0x7FC00000,
0x7FBFFFFF and 0x7FA00000 (48 points): every frame is found at 39 points
(25 with release 2.3's model). Six points lose their first frame, whose
marker falls in the loader's search into a stretch of wrong intervals
after a crossing, and three end with the last marker missed (SYNC_STATUS
miss count 1), with that frame still taken and decoded right. No symbol is
lost. The three bench cases of this kind find all five frames.

``make timing_loop`` compares the 112 cases bit-exactly at both widths,
phase state included. ``make timing-check`` passes, with ``mode_edge`` at
93.8% right (94.5% with release 2.3's model). The generator's model
verdict meets the criteria for every case.

4 Layout
========

Both levels were laid out again by the flow from ``rtl/`` (``make gds``,
the released level at 6 threads and the derivative at 9, side by side) on
the outlines, pins and scripts of release 2.3. The first whole sign-off of
each, on the tree of 63d04c3, failed its electrical check on slew at BIST
inputs of the loader's second ping-pong buffer, and each run was stopped
by hand once that was read. Three layout changes followed, each a run of
the flow from the stage it changed::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst
         u_loader.u_buffer_1.u_macro/A_BIST_DIN[0] 0.6298 ns (at most 0.5952)
    fail slew/func/slow_1p08V_125C: 4 pins over; worst
         u_core.u_loader.u_buffer_1.u_macro/A_BIST_BM[21] 0.6081 ns (at most 0.5952)

Cause. Those inputs are tied low in the SRAM wrapper, and synthesis and the
placement repair carry the constant through a chain of buffers and
inverters over about 1 mm (0.14 pF of wire behind an inv_2 on the released
level). The flow's timer propagates the constant and reads a slew of 0.01
ns at the pin, so the repair leaves the net, while sign-off times it from
its driver.

Fix. The post-route repair (``flow/eco.tcl``) finds every macro input on a
constant net with more than 0.06 pF of wire; on the released level only
that pin had more than 0.034 pF. A first form put a buffer at the pin
(0c64d34); the legalizer moved the derivative's buffers up to 290 um away,
outside the macro's halo, and the derivative's next whole sign-off read
0.624 ns at ten pins, so it was stopped too. The driver is now sized to its
_16 cell in place (cd12a02): one on the released level, seven on the
derivative. The released level also reads its routed timing with sign-off's
capacitance factors, as the derivative does (0c64d34).

Row-end straps. On the released layout of 0c64d34 ``make ir_crossings`` read
54.9 mV (5.08%) on VSS at the symbol loop's cells 72 um east of the last
VSS strap, over the block's share of 1.5%, while the sign-off's analysis read
0.096%. The released level now takes the derivative's row-end straps
(5167c44), six of them, and the same analysis reads 12.3 mV on VDD and 13.2
mV on VSS.

The flow's own reports on the final layouts, of the tree of cd12a02, are
given in the following table.

=====================  ==================  ==================
Figure                 evenlode_rxb        evenlode_rxb_dual
=====================  ==================  ==================
Setup, func, slow      +0.060 ns           +0.082 ns
Hold, func, fast       +0.060 ns           +0.019 ns
Global routing         2 edges over the    2 edges over the
                       adjusted capacity,  adjusted capacity,
                       free tracks         free tracks
Scan flops, chains     14,975; 935 or 936  24,853; 1,553 or
                                           1,554
Tied drivers sized up  1                   7
final.def SHA-256      67799e1a...         68676adb...
=====================  ==================  ==================

5 Sign-off and continuous integration
=====================================

No whole sign-off of this release's final layouts has ended. The runs
made on them, with their results:

- ``evenlode_rxb``, tree of 5167c44 and cd12a02: ``signoff run ... --only
  lock,design,parasitics,slack,electrical`` passed (setup +0.083 ns at the
  slow corner, hold +0.091 ns fast, every slew, capacitance and fanout
  item), and ``--only lock,design,ir`` passed (VSS 0.096%, VDD 0.078%) on
  the layout of 0c64d34. The whole sign-off on cd12a02 passed every check
  that it reached, up to routing, LVS, IR and the RTL check, and was
  stopped by hand before its mutants and DRC checks ended.
- ``evenlode_rxb_dual``, tree of cd12a02: ``signoff run ... --only
  lock,design,parasitics,electrical,slack`` passed (setup +0.115 ns, hold
  +0.060 ns fast).
- ``make bench`` passed 16 of 16 items with 43.4 s of simulation, over the
  40 s of finding E4 (27.5 s in release 2.3); the nine cases add about 16 s.
- ``make ci`` on a clean clone of e5962f8 with an empty home folder failed
  at both levels in the floorplan check of the final layout::

      INFO  utilization over the L: 65.6% (2643665 of 4029757 um2, target 62%)
      FAIL  utilization 65.6% is outside 62% +/- 3%
      INFO  utilization over the L: 65.3% (4319056 of 6618568 um2, target 62%)
      FAIL  utilization 65.3% is outside 62% +/- 3%

  The placed layouts read 64.4% and 63.6%. The two-sample mode's new
  logic in both timing loops (the differences, the grouping sum, the 23-bit
  sums and the limit's adders and comparators) and its repair take the
  final layouts past the tolerance. Every other step of ``make ci`` that
  ran before the check passed at both levels.

6 Open
======

- The final layouts exceed the utilization target's tolerance (section 5).
  The timing loops' two-sample logic must shrink, or its area be found
  elsewhere, before the layouts can be signed off and the change can land.
  Its synthesis adds 3,735 cells to the released level against release 2.3
  (98,476 against 94,741). be113ff registers the differences' 15-bit levels
  and takes the grouping sum, the smaller difference and the spread from one
  subtraction, bit-exact (``make timing_loop``, ``make bench``), which
  brings the released synthesis to 97,863 cells and 6,064 um2 less; no
  layout was run on it. In copies synthesized and not kept, the limit's
  noise part (the three comparisons of N with multiples of A and the sum
  of 18, 4 and 8 times N) accounted for 2,543 cells and 27,626 um2 of the
  two loops, and a register between that sum and the limit's maximum and
  shift saved 55 cells but added area. A limit computed from narrower sums
  changes the function, and so the model, the trial and the specification.
- The whole sign-off of both levels, the hand-off views, ``make current``
  and ``make check_views`` on this release's layouts were not run to their
  end.
- At sigma 178 on +/-320 the frames trial still misses at 9 of 48 points
  (pending row ``timing_pair_frames``).
- The bench takes 43.4 s of simulation, over the 40 s of finding E4.
