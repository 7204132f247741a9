.. ------------------------------------------------------------------
.. release_2_3.rst  run record of release 2.3
.. ------------------------------------------------------------------

============
Release 2.3
============

Release 2.3 mends the timing loops of release 2.2 (commit 2a91df2) between
two and three samples an interval, in one functional change at both levels:
frames lost in the wrong grouping of the two-sample mode, symbols and chips
lost at the top of the crossing mode with a clean signal, and symbols lost
near three samples an interval with noise. This record holds the runs of the
change, the layout of both levels and their whole sign-offs.

1 Tests first
=============

The bench cases and the wider trial were written from the defect reports
before the mend and run on the RTL and model of release 2.2. Each failed, as
the following table shows. Every symbol case holds 4,000 random symbols,
five frames and 60 random symbols of +/-320 with the carrier loop off, the
chip case 18,000 chips of the T4B code.

==========================  ===============================  ==============================================
Test                        Run                              Result on release 2.2
==========================  ===============================  ==============================================
``symbol_pairs_slow``       bench run ``tracking``, both     0 of 5 frames found, SYNC_STATUS 0x00000000
(0x7FC00000, 100 ppm        levels
slow, start 0.25)
``symbol_border_slow``      bench run ``tracking``, both     0 of 5 frames found, 3 frames taken with
(0x7FBFFFFF, 100 ppm        levels                           2,513 bits wrong
slow, start 0.25)
``chip_border_slow``        bench run ``corr``, both         15,964 chip strobes of 15,994, 8,007 chips
(0x7FBFFFFF, 100 ppm        levels                           differing, CODE_PHASE 0x8010C197 for
slow, start 0.75)                                            0x80021113
``symbol_three_noise``      bench run ``tracking``,          2 of 5 frames found, 4 frames taken with 5
(0x55555556, 100 ppm        released level                   bits wrong
slow, start 0.375,
sigma 178)
``chip_three_noise``        bench run ``corr``, released     15,997 chip strobes of 15,995, 13,157 chips
(0x55555556, 100 ppm        level                            differing
slow, start 0.125,
sigma 67)
Timing trial, 2,448         ``make timing-crossing-trial``   455 points fail; clean and at sigma 150 and
points                      with release 2.2's model         400, 301 fail and 86 lose or repeat symbols,
                                                             47 of them within 0.0006 of three samples an
                                                             interval and 29 from 2.0039 to 2.0059
==========================  ===============================  ==============================================

The bench runs on release 2.2's RTL took the tree of this release with
``rtl/rxb_timing_loop.sv`` of commit 6c07f6b in its place (``signoff run
... --only lock,design,bench``). The first three cases failed in the same
way at the derivative's level. The two cases near three samples were also
run on a copy of this release's RTL with the three-sample band's wrong
count taken out (``wrong_side`` held at 0, which survived the mutants check
of an earlier draft, when the near-three case was at 100 ppm fast and
start 0.375): ``symbol_three_noise`` found 4 of 5 frames and
``chip_three_noise`` gave 15,996 chip strobes of 15,995, while the first
three cases passed.

2 Timing loops
==============

2.1 Two-sample mode
-------------------

Cause. The grouping count rose by one for each wrong interval whose E
was more than twice its P, and the grouping slipped at the sixteenth net
rise, about 32 intervals of random data after the edge had crossed a
sample. A marker that fell in such a run was lost, and at 0x7FC00000 the
runs recur once in 243 intervals, so that every marker of a frame that fell
in one was lost too.

Fix. Noise and level sums of the intervals that are neither up nor down
tell a quiet signal from a noisy one (six times the noise sum below the
level sum). Where it is quiet, an up interval raises the count by 1, 2, 4
or 8 by the ratio of mag(E) to mag(P), and the grouping slips after one or
two transitions. Where it is not, the rise stays 1, since noise then gives
right intervals a small P as well.

Forms tried in copies of the model and not kept (the issue's cases and the
sweep of starts and offsets in ``build``, not committed):

- The graded rise without the quiet signal, and a reset of the count on a
  down: symbols lost at sigma 178 on +/-320 at every word tried.
- A middle step (rise 2 where the ratio of the sums lies between 4.2 and
  6): fewer frames lost at sigma 178, symbols lost at sigma 334.

2.2 Top of the crossing mode
----------------------------

Cause. From 2.004 to 2.006 samples an interval the crossing mode settled in
a state where grouping slips, not the integrator, made up the rate: at
2.006 samples, the nominal rate and the start 0.75, a slip at the
sixteenth net rise came once a sweep and the loop lost 11 symbols past the
4,000th interval.

Fix. The two-sample mode starts at 0x7FA00000 (2.0059 samples an
interval), and the crossing mode slips its grouping at the 32nd net rise of
a 5-bit count, long after a sweep's run of wrong intervals ends.

Forms tried and not kept: subtracting 2^16 to 2^20 from the integrator at
each slip lost more symbols, and clearing it there changed no point;
taking the slips out left 9 of 24 starts with stretches of wrong grouping
over the limit.

2.3 Near three samples an interval
----------------------------------

Cause. The crossing mode from 0x55555556 took its error from sign changes
where the edges hardly sweep the sample gap, and lost symbols with noise.
The normal mode, which release 2.1 ran there, holds the symbols but, where
an edge crosses a sample so that each interval holds one sample of the
next or the last symbol, its error at the reset gains is no larger than its
steady swing, and the trial's stretches of wrong intervals reached 365.

Fix. The crossing mode ends at 0x55600000 (2.9985 samples an interval).
From 0x55400000 to 0x555FFFFF the normal mode counts boundaries whose error
has the sign that the halves' sample counts do not give in the right
grouping, less those with the right sign, and at 16 puts the first sample
after the boundary half a step after the wrap in the neighbouring gap.

Forms tried and not kept: a shift of one whole sample in place of the
placed move, and a count that cleared on a right boundary after six wrong
ones, each lost symbols with the loop word 0x07010211, whose larger gain
moves the grouping by itself; a gate on theta's place in the gap with the
same count failed the stray rule at sigma 400.

3 Results in the model and the unit bench
=========================================

``make timing-crossing-trial`` on this release's model (2,448 points,
judged from the 4,000th interval) fails exactly the 176 listed points of
``tests/timing_loop/trial_misses.txt``, against 455 failing points with
release 2.2's model. With the reset gains, clean and at sigma 150 and 400
(1,632 points), no symbol is lost or repeated (76 points with release 2.2's
model) and the longest stretch of wrong intervals is 198; the failing
points among them are two at 0x7FA00000 (sigma 400, 100 ppm slow from the
start 6/8, at both loop words), each with one wrong interval whose stray
sample lies more than half a sample from its edge, and 12 at 3.005 samples
with sigma 400 on the same rule, which release 2.2's model fails alike.
With 0x07010211, 10 of the 17 points at 2.02 samples lose 1 to 6 symbols,
as with release 2.2's model. At sigma 750, 152 of 408 points fail, 45 with
symbols lost.

``model/trial_frames.py`` runs the receiver model on symbol cases of the
bench's kind (4,000 random symbols, five frames, 60 random symbols, +/-320,
carrier loop off) at six words, with the clock 100 ppm fast and slow and
the start in eighths of a symbol (96 points at each noise). Clean every
point finds and decodes all five frames with SYNC_STATUS locked and no
miss. At sigma 178 (400 on +/-720) the points of 0x7FF97247, 0x5558F98E
and 0x55555556 all pass, and 25 of the 48 at 0x7FC00000, 0x7FBFFFFF and
0x7FA00000 do (0x7FC00000 and 0x7FBFFFFF 11 of 16 each, 0x7FA00000 3 of
16), with no symbol lost. With the model of 44187f9, before the
three-sample band, 5 of the 32 points at 0x5558F98E and 0x55555556 had
missed a frame or the lock.

``make timing_loop`` compares 112 cases bit-exactly at both widths, phase
state included, 80 of them sweeping the start in eighths of an interval
with both clock offsets at 0x7FC00000, 0x7FBFFFFF, 0x55555556, 0x55480000
and 0x555FFFFF; the grouping moves 186 times in the streams of the
three-sample band. ``make timing-check``, ``make timing-check-bad``, ``make
timing_loop_mutant`` and ``make timing_loop_mutant_98`` pass.

4 Layout
========

Both levels were laid out again by the flow from ``rtl/`` (``make gds`` at
each level, the released one at 6 threads and the derivative at 9, side by
side, about 20 minutes), on the outlines, pins and scripts of release 2.2.
The flow's own reports on the final layouts are given in the following
table.

=====================  ==================  ==================
Figure                 evenlode_rxb        evenlode_rxb_dual
=====================  ==================  ==================
Setup, func, slow      +0.222 ns           +0.097 ns
Hold, func, fast       +0.074 ns           +0.060 ns
Global routing         7 edges over the    50 edges (51
                       adjusted capacity   tracks), free
                                           tracks
Scan flops, chains     14,765; 922 or 923  24,643; 1,540 or
                                           1,541
final.def SHA-256      ab93376e...         909559e8...
=====================  ==================  ==================

5 Sign-off of evenlode_rxb
==========================

``make signoff-level SIGNOFF_ARGS=--record``, alone on the machine, on the
tree of af7b697 with documents edited during the run, gave SIGNOFF PASS
with 29 checks in 49.3 minutes (``record`` wrote 17 figures, commit
a01e1a7). The DRC checks ended 2,949 s into the run. Excerpts::

    PASS  bench        16 of 16 items passed, 54 s
    PASS  coverage     6 of 6 items passed, 206 s
    PASS  mutants      2 of 2 items passed, 782 s
    PASS  lvs          11 of 11 items passed, 906 s
    PASS  drc          3 of 3 items passed, 2949 s
    SIGNOFF PASS evenlode_rxb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    slack | setup/func/slow_1p08V_125C | 0.16881 ns (at least 0),
            u_chipmf.u_symbol_loop.boundary_sum[19] to u_chipmf.u_symbol_loop.noise[19]
    slack | hold/func/fast_1p32V_m40C | 0.086112 ns (at least 0)
    coverage | branches | 99.314 % (at least 90), 579 of 583 covered; not
            rtl/rxb_timing_loop.sv:199 (cond_then), :200 (cond_then), :68 (else), :74 (else)
    mutants | all | 93.333 % (at least 85), 28 of 30 caught (1 others proved
            equivalent, 1 set aside)
    mutants | control | 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)
    lvs | top/evenlode_rxb | compared 235985 instances, 107684 nets and 120 ports
    ir | drop/VSS | 0.1425 % (at most 1.5), 1.71 mV
    power | total | 119.1 mW on the run test=workload, mode func, corner typ_1p20V_25C

The worst setup path is the new noise sum of the two-sample mode, from
the boundary sum through its magnitude and 15-bit hold. The survivors are
12 (the loader's ``buffer_free[0]``, which ``make mutant_proof`` proves
unobservable), 19 (the status handshake's ``quiet``) and 99 (bit 2 of the
symbol loop's correction while it holds), each caught by a unit bench or
proof in ``make ci``. Survivor 109 of a run of the mutants check on
33856b7 (``wrong_side`` of the three-sample band stuck at 0) is caught by
the bench cases near three samples of af7b697.

The four uncovered branches are the two-sample mode's 15-bit hold of
mag(P) and mag(E) and the hold of the half sums' sample counts at 7, which
no legal rate reaches. The bench case ``saturation`` (7287a43) runs both
loops at 0xF1000000 and reaches them, and ``signoff run ... --only
lock,design,bench,coverage`` on 7287a43 gave lines 1,267 of 1,267 and
branches 583 of 583. ``make current`` gave a worst current density of
0.180 of the limit.

6 Sign-off of evenlode_rxb_dual
===============================

``make LEVEL=evenlode_rxb_dual signoff-level SIGNOFF_ARGS=--record``, alone
on the machine, on the tree of 7287a43, gave SIGNOFF PASS with 29 checks
in 92.8 minutes and wrote its 17 figures into ``runs/signoff.csv``. A first
start of this run on a01e1a7 was stopped after 3 minutes by hand, to take
the bench case ``saturation`` in. The DRC checks ended 5,553 s into the
run; the largest process held 14.2 GB. Excerpts::

    PASS  bench        16 of 16 items passed, 44 s
    PASS  lvs          11 of 11 items passed, 1388 s
    PASS  drc          3 of 3 items passed, 5553 s
    SIGNOFF PASS evenlode_rxb_dual: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    slack | setup/func/slow_1p08V_125C | 0.12825 ns (at least 0),
            u_core.g_engine[1].u_engine.u_siso.siso_time[0] to ...u_backward.both_negated[8]
    lvs | top/evenlode_rxb_dual | compared 384897 instances, 174649 nets and 120 ports
    ir | drop/VSS | 0.091833 % (at most 1.5), 1.1 mV
    coverage | lines | 100 % (at least 90), 1277 of 1277 covered
    coverage | branches | 100 % (at least 90), 589 of 589 covered
    mutants | all | 96.667 % (at least 85), 29 of 30 caught (1 others proved
            equivalent, 1 set aside)
    mutants | control | 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
    figures: ... power_mw=140 setup_slack_ns=0.12825 hold_slack_ns=0.090973 ...

Survivors: 0 (``rising`` inverted in the first term of the chip loop's
``error_negative``) and 106 (the second term of the symbol loop's
``error_negative`` stuck at 0) change which boundaries of the three-sample
band count, and so when its moves come; the bench still finds every frame
and chip. ``make timing_loop_band_mutants`` (added to ``make ci``) shows the
timing loop's unit bench failing on both by its phase state, in
band_low_fast_start_0 from interval 682. 95 and 103 are the carrier's, as
in release 2.2 (``make mutant_proof``). The four are listed in
``signoff/pending`` or proved.

7 Views
=======

``make handoff``, ``make check_views`` (Liberty models within 20 ps of the
flat timing), ``make check_views_bad`` and ``make current`` passed at both
levels in the working tree, from each level's sign-off above. Current
density: worst 0.180 (released) and 0.231 (derivative) of the limit. Loop
reports: 528 endpoints, worst +0.838 ns, and 1,056 endpoints, worst +0.841
ns, with none of the six exceptions reaching a loop path.

``make report_clocks`` (with ``CLOCK_DB`` set to each level's
``6_final.odb``) and ``make ir_crossings`` on the same layouts, at 4
threads each, gave the figures of the specification, sections 12.4, 12.5
and 14.6, and of the integration notes, sections 3, 5, 9.2 and 9.3.
Their figures at the slow corner (ns), the clock gates' clock pins against
the mean register arrival::

    evenlode_rxb       clk       registers 14165  2.416  2.483  2.666  0.250
                       ring_clk  registers   603  2.523  2.556  2.603  0.081
                       clk levels 25 to 29, tree cells 2531; ring_clk 22 to 23, 136
                       clock gates -1.390 (SISO) to -0.334 (correlator clock)
                       drop fed at crossings, 194 mW: VDD 8.930 mV (0.827%),
                       VSS 10.300 mV (0.954%)
    evenlode_rxb_dual  clk       registers 24043  2.093  2.265  2.389  0.296
                       ring_clk  registers   603  2.330  2.371  2.383  0.053
                       clk levels 14 to 19, tree cells 4078; ring_clk 17 to 18, 114
                       clock gates -1.221 (SISO 1) to -0.554 (correlator clock)
                       drop fed at crossings, 309 mW: VDD 7.230 mV (0.669%),
                       VSS 12.200 mV (1.130%)

8 From a clean clone
====================

``make ci`` (``.ci/run``) on a clean clone of bd4ddc6 under ``/work``, with
an empty home folder, passed in 20.4 minutes: the released level in 1,184
s, the derivative in 1,225 s. Both layouts were rebuilt bit for bit
(``final.def`` SHA-256 ab93376e... and 909559e8...). ``make
timing_loop_band_mutants``, added to ``make ci`` after that commit, passed
in the same clone at 965a637.

In the same clone at 965a637, beside the locked limits, the released
level's whole sign-off (``make signoff-level``, alone on the machine) gave
SIGNOFF PASS with 30 checks in 45.7 minutes, ``record`` passing 19 of 19
items against the figures of section 5; coverage 1,267 of 1,267 lines and
583 of 583 branches, mutants 28 of 30 and 19 of 20 (survivors 12, 19 and
99). The bench cases counted as rate cases in the commit message of af7b697
("seven") are five.

9 Not run
=========

- The derivative's whole sign-off was not run again from a clean clone with
  ``record`` comparing; its one whole run is that of section 6.
- The sign-off's ``--release`` bars, which allow nothing open.
- The frames trial (``model/trial_frames.py``) and the share of quiet
  boundaries (``model/quiet_share.py``) run the model only; the bench runs
  the five rate cases at the ports.
