.. ------------------------------------------------------------------
.. release_2_1.rst  release run of 39f1ee8 from a clean clone
.. ------------------------------------------------------------------

Release 2.1
===========

Release 2.1 is to be commit 39f1ee8, the first commit that holds the
recorded figures of both ECO'd layouts. A clean clone of it, beside the
locked limits, ran the following steps on 2026-12-21. The two whole
sign-offs with ``record`` comparing have not been run yet, so release 2.1
is not made and release 2.0 stays the released design.

==============================================================  ==========  =========
Step                                                            Time        Exit
==============================================================  ==========  =========
``sh .ci/run`` (``make ci``), with an empty home folder         47.7 min    0
``make handoff``, ``make -k check_views check_views_bad``       2.2 min        0
``make LEVEL=evenlode_rxb_dual handoff``, ``check_views``,      3.5 min        0
``check_views_bad``
``make signoff-level`` (released level)                         not run
``make signoff-level LEVEL=evenlode_rxb_dual``                  not run
==============================================================  ==========  =========

1 Continuous integration
========================

``make ci`` passed at both levels, side by side: the released level in
37.6 minutes and the derivative in 47.6 (peak resident size of one process
11.1 GB). The model's checks ran with the released level, the normal-mode
trial of the timing loops among them (22 listed misses of 36 points, as
listed). The clone rebuilt every layout bit for bit, as the following table
shows.

=======================================  ==================  ==================
Layout                                   evenlode_rxb        evenlode_rxb_dual
=======================================  ==================  ==================
Start (release 2.0), ``final.def``       a444e7bc...         f8eb2702...
ECO'd, ``final.def``                     0e5db490...         73eebfd4...
=======================================  ==================  ==================

Both ECO'd layouts are the ones whose whole sign-offs passed and recorded
their figures (run record of the ECO stage).

2 Hand-off views
================

The views of both levels were written from the clone's ECO'd layouts, side
by side. No sign-off had run in the clone, so ``make handoff`` extracted the
parasitics itself instead of taking the sign-off's. ``make check_views``
passed at both levels, and ``make check_views_bad`` saw each planted fault
fail (a moved pin, a shape in the notch, a missing port, an open Metal1
obstruction and a shifted model)::

    PASS: evenlode_rxb: size 2676.480 x 1784.160, 232016 placed instances under the obstructions ...
    PASS: Liberty models within 20 ps of the flat timing at every port outside the listed exceptions (slow_1p08V_125C, fast_1p32V_m40C)
    PASS: evenlode_rxb_dual: size 3420.480 x 2283.120, 380608 placed instances under the obstructions ...
    PASS: Liberty models within 20 ps of the flat timing at every port outside the listed exceptions (slow_1p08V_125C, fast_1p32V_m40C)

The loop reports kept 528 and 1,056 endpoints, single-cycle, with no
negative slack.

3 Not run
=========

The whole sign-off of each level with ``record`` comparing, one after the
other, has not been run from this clone. The derivative's takes about four
hours alone on its ECO'd layout (one part of the DRC deck's extra rules ran
210 minutes), and the released level's took 2.3 hours beside other runs,
which did not fit in the working session after the derivative's recording
run.
