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
Timing trial, 2,244         ``make timing-crossing-trial``   409 points fail; clean and at sigma 150 and
points                      with release 2.2's model         400, 289 fail and 86 lose or repeat symbols,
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

3 Results on this release
=========================

PENDING: filled in from the runs of this release.
