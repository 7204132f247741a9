.. ------------------------------------------------------------------
.. timing_normal_trial.rst  normal mode from 2.002 to 3 samples
.. ------------------------------------------------------------------

Timing loop in the normal mode from 2.002 to 3 samples per interval
===================================================================

The two-sample mode of the timing loops starts at the word 0x7FE00000
(specification, section 5.1). Below it the normal mode's equations hold, and
between 0x55555556 and 0x7FDFFFFF they had not been run. ``make
timing-normal-trial`` (``model/trial_normal_mode.py``) now runs the model
there with the symbol-level judge of ``make timing-check`` and its bounds
unchanged (Timing loop unit bench, section 3), on streams of 20,000
symbols at sigma 150. Each of six words takes the clock 100 ppm fast,
100 ppm slow and half an interval off at 0 ppm, under the reset gains
(0x0601040E) and under the gains of the case ``three_samples``
(0x07010211), 36 points in all. The trial takes about 5 s at four
processes and runs in ``make ci``.

1 Results
=========

The following table gives the share of right intervals and the symbols
lost or repeated at each word, over its six points.

===========  ========  ==============  ===========  ======  ===============
Word         Samples   Right           Lost         Failed  Rule that fails
===========  ========  ==============  ===========  ======  ===============
0x7F5CF9A2   2.01      73.0% to 95.9%  0 to 131     6 of 6  stretch, cause,
                                                            count
0x79E79E7A   2.10      96.4% to 98.1%  0            6 of 6  cause
0x71C71C72   2.25      97.0% to 99.8%  0            5 of 6  cause
0x66666666   2.50      97.0% to 100%   0            0 of 6
0x5D1745D1   2.75      95.8% to 99.0%  0            5 of 6  cause
0x559E6508   2.99      85.0% to 88.5%  0            0 of 6
===========  ========  ==============  ===========  ======  ===============

No point gave a wrong sign. Some lines of the table at 2.01::

    rate_2_01_fast_100ppm_reset  0x7F5CF9A2  2.010  +100  0.0  0x0601040E  19993  195  193  180  73.0%    6  FAIL
    rate_2_01_fast_100ppm_three  0x7F5CF9A2  2.010  +100  0.0  0x07010211  19835  195  268  102  80.9%  124  FAIL
    rate_2_01_slow_100ppm_reset  0x7F5CF9A2  2.010  -100  0.0  0x0601040E  19999  204  170   23  95.9%    0  FAIL

2 Findings
==========

At 2.01 samples per interval each half sum holds about one sample, so the
early-minus-late error E barely depends on the phase. This is the reason
for the two-sample mode, and it holds just below the border as well. The
boundary wandered by up to a sample, the integrator walked to several
hundred ppm, and five of the six points lost or repeated symbols, more with
the higher kp of 0x07010211. This is a weakness of the normal mode's
equations near two samples per interval, not of the judge, and it stays
open as the pending row ``timing_normal_2_01``.

From 2.10 to 2.75 every failure is of the cause rule, which asks that each
stretch of wrong grouping follow a rate slip. That rule was written for two
samples per interval, where a wrong interval straddles a whole boundary.
At a fractional rate a wrong interval ends one sample off at an edge that
lies close to a sample, and no symbol is lost. Which points fail follows the
slip pattern and the sign of the loop's small phase lag: every point at 2.50
passes with as many wrong intervals as a failing point at 2.25. The judge's
bounds were not changed, so these 16 points are listed misses (pending row
``timing_normal_cause``). After the 200 intervals of acquisition the points
half an interval off at 0 ppm still pulled in for up to 2,358 intervals at
2.10, 1,085 at 2.25 and 1,149 at 2.75.

At 2.99 every point passes, with only 85% to 89% of the intervals right:
the boundary sits about 0.1 sample late at every offset and under both
gains, and each wrong stretch follows one of the two-sample symbols that
come once in 100.

3 The trial's own check
=======================

``make timing-normal-trial`` passes while exactly the 22 points of
``TIMING_TRIAL_MISSES`` fail and the other 14 pass. It was seen to fail on
bad inputs: a model copy with the loop opened failed all 36 points (14 not
listed), a copy whose loop crashed and one whose boundaries stopped after
299 intervals ended with status 2, and so did a model folder without
``timing.py``. A list with one name left out or one passing point added
failed as well.

4 Not run
=========

Only sigma 150 was run, where the expected number of wrong signs is 0, so
the sign rule judged nothing here. Each point has one seed, and the RTL
testbench was not run at these words. The boundary wander, the
integrator's walk, the phase lag and the pull-in lengths quoted above come
from readings of the model's loop state that are not committed.
