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

Utilization. ``make ci`` on a clean clone of e5962f8 then failed at both
levels in the floorplan check of the final layout, and on aad1426, with
be113ff's restructure, again::

    INFO  utilization over the L: 65.5% (2640455 of 4029757 um2, target 62%)
    FAIL  utilization 65.5% is outside 62% +/- 3%
    INFO  utilization over the L: 65.0% (4305081 of 6618568 um2, target 62%)
    FAIL  utilization 65.0% is outside 62% +/- 3%

The two-sample logic adds 3,122 cells to the released synthesis against
release 2.3 (97,863 against 94,741), in both timing loops. The placed
layouts of e5962f8 read 64.4% and 63.6%, and the clock trees, hold repair
and antenna cells took them past the tolerance (they add 48,327 and
98,847 um2 between placement and the final layouts of db47b6f). Two
flow changes followed, neither of which changes the RTL.

- Synthesis runs at its highest effort (ce3c6fe). Copies synthesized at
  the next effort down saved 16,991 and 15,468 um2, and the highest saves
  22,273 and 28,719 um2 with the same registers (table below).
- Timing-driven placement repaired the netlist at overflows of 0.3 and
  0.18 and kept both passes. The first, with the cells still far from
  their places, added 85,348 um2 of buffers on the released level (138,105
  on the derivative). Only the second is kept now (db47b6f). The placed
  area stays about the same, because the second pass then buffers what
  the first had, but the final layouts came out 5,396 and 5,636 um2
  smaller, and the released level's setup slack rose from +0.122 to +0.206
  ns.

The run between the two changes, at the highest effort with both passes
kept, read 65.1% (2,623,591 um2) on the released level and 64.9%
(4,296,574 um2) on the derivative. Its released layout first stopped in
the post-route repair, which found a tie cell itself driving an SRAM input
(``u_loader.u_buffer_0.u_macro/A_BM[23]``) over 0.078 pF of wire, and a
tie cell has no stronger size; that layout was finished with a copy of the
repair script that lists such drivers (not kept). The final layouts have no
such pin, and the repair still stops on one.

=========================  =====================  =====================  =====================  =====================
Figure                     evenlode_rxb, cd12a02  evenlode_rxb, db47b6f  derivative, cd12a02    derivative, db47b6f
=========================  =====================  =====================  =====================  =====================
Synthesis, cells           98,476                 95,700                 157,388                152,779
Synthesis, area (um2)      2,330,230              2,301,893              3,775,637              3,738,551
Placed utilization         64.4%                  63.8%                  63.6%                  63.3%
Final utilization          65.6% (fails)          65.0%                  65.3% (fails)          64.8%
Setup, func, slow (flow)   +0.060 ns              +0.206 ns              +0.082 ns              +0.112 ns
Hold, func, fast (flow)    +0.060 ns              +0.071 ns              +0.019 ns              +0.047 ns
Global routing, edges      2, free tracks         1, free tracks         2, free tracks         1, free tracks
Scan flops, chains         14,975; 935 or 936     14,939; 933 or 934     24,853; 1,553 or       24,817; 1,551 or
                                                                         1,554                  1,552
Lockup latches             3                      4                      4                      4
Tied drivers sized up      1                      1                      7                      1
final.def SHA-256          67799e1a...            8f42b2e6...            68676adb...            f49b2148...
=========================  =====================  =====================  =====================  =====================

The 36 fewer scan flops of db47b6f at each level come from be113ff's RTL,
which both efforts of synthesis map to the same registers. The
derivative's synthesis at the default effort on be113ff's RTL, for
comparison, gave 156,634 cells and 3,767,270 um2. The released level's
final utilization of 64.97% leaves only 1,147 um2 below the tolerance's
edge of 65%, and the derivative's 64.83% leaves 11,131 um2.

5 Sign-off and continuous integration
=====================================

On the first layouts (cd12a02), ``signoff run ... --only
lock,design,parasitics,slack,electrical`` passed at the released level
(setup +0.083 ns, hold +0.091 ns fast) and the derivative (+0.115 ns,
+0.060 ns), and a whole released sign-off passed every check it reached
before it was stopped by hand. ``make ci`` on clean clones of e5962f8 and
aad1426 failed the floorplan check of the final layouts, as section 4
gives.

The runs on the final layouts, of db47b6f's tree, were the following.

- ``make ci`` on a clean clone of db47b6f with an empty home folder passed
  in 20.8 minutes (released level 1,136 s, derivative 1,246 s) and rebuilt
  both layouts bit for bit (``final.def`` SHA-256 8f42b2e6... and
  f49b2148...). Its floorplan checks read::

      INFO  utilization over the L: 65.0% (2618195 of 4029757 um2, target 62%)
      INFO  utilization over the L: 64.8% (4290938 of 6618568 um2, target 62%)

- ``signoff run ... --only lock,design,parasitics,electrical,slack``, run
  on these layouts from a copy of the tree outside the checkout (so
  ``lock`` had nothing to compare), passed at both levels: setup +0.241
  and +0.129 ns, hold +0.091 and +0.093 ns fast.
- ``evenlode_rxb``: the whole sign-off, alone on the machine, gave SIGNOFF
  PASS with 29 checks in 46.3 minutes on the tree of db47b6f, writing its
  figures into ``runs/signoff.csv`` (``make signoff-level
  SIGNOFF_ARGS=--record``). ``make handoff`` then wrote the views from its
  parasitics, and ``make check_views``, ``make check_views_bad`` and
  ``make current`` (worst 0.159 of the limit) passed. The loop report
  times 528 endpoints, worst +0.618 ns.
- ``evenlode_rxb_dual``: the whole sign-off, alone on the machine, gave
  SIGNOFF PASS with 29 checks in 112.9 minutes on the tree of db47b6f
  (setup +0.129 ns, hold +0.093 ns fast, DRC 0 markers of 862 rules, LVS
  clean over 382,202 instances, IR 0.080%, 140.4 mW, coverage 100% and
  100%, mutants 29 of 30 and 17 of 20 with survivors 0, 95, 103 and 106 as
  in release 2.3's draw, bench 36.8 s of simulation), writing its figures
  into ``runs/signoff.csv``. ``make handoff`` wrote its views from that
  run's parasitics, and ``make check_views``, ``make check_views_bad`` and
  ``make current`` (worst 0.175 of the limit) passed; the loop report times
  1,056 endpoints, worst +0.493 ns.

The released level's sign-off read these lines, among others::

    PASS  slack        57 of 57 items passed, 191 s
    PASS  drc          3 of 3 items passed, 2766 s
    PASS  lvs          11 of 11 items passed, 948 s
    figures: ... synth_cells=95693 ... cell_area_um2=1.814e+06 ...
             power_mw=120.8 period_ns=7.843 setup_slack_ns=0.24087
             hold_slack_ns=0.090857 ...
    SIGNOFF PASS evenlode_rxb: 29 passed; not applicable: frozen, rebuilt,
             levels, faults, record

Its worst setup path runs from the second ping-pong buffer's read data to
its register (``u_loader.u_buffer_1.u_macro/A_DOUT[8]``), and its worst
hold at the fast corner from ``ring_in_data[0]``. The bench's twelve runs
took 26.0 s of simulation in it, under the 40 s of finding E4; ``make
bench`` had read 43.4 s on a loaded machine. Its mutants check found 28 of
30 and 19 of 20, with survivors 12, 19 and 99, as in release 2.3's draw.

6 Open
======

- The released level's final layout stands 1,147 um2 below the
  utilization tolerance's edge of 65%, so a later change that adds area
  must find it elsewhere first.
- At sigma 178 on +/-320 the frames trial still misses at 9 of 48 points
  (pending row ``timing_pair_frames``).
- The post-route repair stops on a tie cell that itself drives an SRAM
  input over 0.06 pF of wire, since it has no stronger size. No final
  layout has one; the run of section 4 that met one was finished with a
  copy of the script that lists such drivers, and sign-off's slew check was
  never run on such a pin.
