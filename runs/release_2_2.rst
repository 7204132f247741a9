.. ------------------------------------------------------------------
.. release_2_2.rst  run record of release 2.2
.. ------------------------------------------------------------------

============
Release 2.2
============

Release 2.2 mends three defects of release 2.1 (commit 39f1ee8) in one
functional change: the T4B components C5 and C6, the status handshake after
a short core reset, and the timing loops between two and three samples an
interval. This record holds the runs of the change, the layout of both
levels and their whole sign-offs.

1 Tests first
=============

The tests were written from the specification and the defect reports before
the mend and run on the RTL of release 2.1. Each failed, as the following
table shows.

===========================  ==================================  ==============================================
Test                         Run                                 Result on release 2.1's RTL
===========================  ==================================  ==============================================
``t4b``                      bench run ``registers``, both       CODE_PHASE 0x8004B34B against 0x801D034B,
                             levels                              27 of 496 regenerated chips wrong
``symbol_fast_2_01``         bench run ``tracking``, both        1 of 2 frames found, 131 bits wrong
``symbol_slow_2_01``         bench run ``tracking``, both        0 of 2 frames found
``symbol_half_2_01``         bench run ``tracking``, both        0 of 2 frames found
``chip_fast_2_01``           bench run ``corr``, both levels     4,959 strobes of 4,966, 172 chips wrong
``chip_slow_2_01``           bench run ``corr``, both levels     4,963 of 4,965, 2,763 chips wrong
``chip_half_2_01``           bench run ``corr``, both levels     4,968 of 4,965, 2,064 chips wrong
Status handshake sweep       ``make ring_status``                1,570 of 11,712 points fail, 418 of 1,936
                                                                 at one-cycle resets, none at 200 ns
Timing loop cases at 2.01    ``make timing-check``,              10 of 27 cases fail, 1 to 15 symbols lost or
to 2.10 and below the        ``make timing_loop``                repeated in each of the seven at 2.01
border
``make t4b-check``           model                               C5 not a PN sequence, T2B clock coefficient
                                                                 0.62695 against 0.62736
===========================  ==================================  ==============================================

2 Timing loops
==============

Cause. Between two and three samples an interval each half sum holds one or
two samples, so the boundary sum E(m) of the normal mode changes only when
the grouping slips a whole sample, and the error has no steady sign inside
a sample gap. At 2.01 samples an interval the normal mode let the boundary
wander by up to a sample and lost or repeated symbols.

Fix. In the crossing mode a sign change between two samples marks a symbol
edge halfway between them, and theta's distance from its wrap at that point
is the error. Over a sweep of the edges through the sample gap the gap's
centre is the edge's mean position, so the error is the phase error on
average. The two-sample mode's grouping count is kept for the start in the
wrong grouping, where the crossings pull to neither side.

Copies of the model tried before this form, and not kept:

- The gap centre applied only to crossings that lay in the loop's own gap,
  with the prompt sums deciding the transition. It pulled the loop to a
  whole number of samples an interval, and the integrator ran away.
- A larger gain for crossings far from the wrap instead of the grouping
  count. It lost hundreds of symbols at sigma 400.
- Proportional and integral gains twice as high (shifts of 21 and 23). Near
  2.004 samples an interval the loop followed the sweep and lost symbols at
  sigma 400.

The review of the change (design review, findings F1 to F8) then showed the
crossing mode losing symbols between 2.002 and 2.0035 samples an interval,
where the edges sweep the gap once in 300 to 500 symbols. The two-sample
mode now starts at 0x7FC00000 (2.0039), and the model's check runs the new
border (``mode_edge``) and the word below it (``slow_100ppm_below_border``).
The review also showed the loop failing within 0.0005 of three samples an
interval. No form tried holds it there, and those points stay listed
misses of the trial.

The figures of the model's check after the mend are given in the following
table, beside those of the model with its crossing mode taken out, which is
the loop of release 2.1 (``make timing-check``, ``make timing-check-bad``).

============================  ==========================  ==========================
Case                          Crossing mode               Release 2.1's loop
============================  ==========================  ==========================
fast_100ppm_2_01              98.3% right, 0 lost         fails, 3 lost
slow_100ppm_2_01              97.6% right, 0 lost         fails, 1 lost
half_interval_2_01            98.7% right, 0 lost         fails, 5 lost
slow_100ppm_low_snr_2_01      97.6% right, 0 lost         fails, 15 lost
chip_word_2_01                96.0% right, 0 lost         fails, 7 lost
slow_100ppm_below_border      96.1% right, 0 lost         fails
============================  ==========================  ==========================

``make timing-crossing-trial`` runs 240 points from 2.004 to 3 samples an
interval. 217 pass. The 23 listed misses are 20 points within 0.0005 of
three samples an interval and 3 at sigma 750 (pending rows
``timing_near_three`` and ``timing_sigma_750``).

The RTL is bit-exact with the model in all 32 cases of the unit bench,
phase state included, and the top-level cases at 2.01 and at 0x7FF97247
pass at both levels.

3 Layout
========

The change reaches the correlator bank, whose 75 accumulators spread across
the L, the ring's status side and both timing loops, so both levels were laid
out again by the flow from ``rtl/``, on the frozen outlines and with the
scripts of release 2.0, rather than by a second ECO on release 2.1's
databases. ``make check_start`` and the ECO stage left the build.

The first flow run of the derivative left two SRAM inputs over their slew
limit in the sign-off's ``electrical`` check, which the post-route repair
had not cured. The sign-off's lines were::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst
      u_core.u_loader.u_buffer_1.u_macro/A_MEN 0.9433 ns (at most 0.5952),
      u_core.g_engine[0].u_engine.u_bank_3.u_macro/A_ADDR[4] 0.6451 ns

Both nets end in a long wire to the macro pin. A_MEN gained it from the
hold buffers, which the repair inserts after its slew repair, and A_ADDR[4]
is driven by an ``sg13g2_o21ai_1``, which has no larger size. The post-route
repair now repairs slew again after hold, and buffers a macro input that
still misses its limit with an ``sg13g2_buf_4`` beside the pin. The
released level had no such pin, and its layout is unchanged by this.

The figures of the sign-off's checks on the routed layouts of commit
c6e0cff are given in the following table (``signoff run --only
slack,electrical,clocks``).

==================  ==========================  ==========================
Check               evenlode_rxb                evenlode_rxb_dual
==================  ==========================  ==========================
slack               PASS, setup +0.319 ns,      PASS, setup +0.122 ns,
                    hold +0.084 ns              hold +0.065 ns
electrical          PASS                        PASS (FAIL, 2 pins, before
                                                the slew repair after hold)
clocks              PASS                        PASS, on the layout before
                                                the slew repair
==================  ==========================  ==========================

The layouts' ``final.def`` SHA-256 are 49b8120d... (released) and
8a91344a... (derivative). ``make ci`` on a clean clone of 18be8ef with an
empty home folder passed in 18.9 minutes (released 958 s, derivative
1,132 s) and rebuilt both layouts bit for bit.

4 Mutants
=========

The new RTL changes the sign-off's default draw. Its survivors of the
top-level testbench, and what catches each, are given in the following
table.

=========  ==========  ===========================================  ==============================
Level      Mutant      Change                                       Caught by
=========  ==========  ===========================================  ==============================
released   6           ``low_sum[2]`` stuck at 0 in a forward ACS    bench case ``residual``
released   11          ``buffer_free[0]`` stuck at 0 in the loader   ``make mutant_proof``, equal
released   18          ``quiet`` inverted in the status handshake   ``make ring_status_mutant``
released   98          bit 2 of the symbol loop's correction        ``make timing_loop_mutant_98``
                       cleared while it holds
dual       0, 9, 15    range, difference and metric bits of the     bench case ``residual``
                       SISO of engine 1
dual       95, 103     carrier ``sample_valid`` inverted            ``make mutant_proof``
=========  ==========  ===========================================  ==============================

The case ``residual`` decodes a frame at noise 800 that the decoder leaves
with 260 bit errors, so small metric errors reach the decoded words. Each
of the four SISO mutants then gives 52 to 55 of its 56 words wrong.

5 Sign-off of evenlode_rxb
==========================

The whole sign-off of the released level ran alone on the machine, on the
tree of commit a019c85, with figure writing (``make signoff-level
SIGNOFF_ARGS=--record``). It passed in 46.3 minutes, with up to 25 GB in
use. Its last lines were::

    PASS  lvs          11 of 11 items passed, 789 s
    PASS  drc          3 of 3 items passed, 2767 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS evenlode_rxb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures are setup +0.319 ns, hold +0.084 ns fast and +0.308 ns slow,
117.2 mW on the workload, drop 0.155% (VSS) and 0.082% (VDD), 0 markers of
862 DRC rules, LVS clean over 233,762 instances with the SRAMs as black
boxes, coverage 100% and 100%, mutants 28 of 30 and 19 of 20, and 90,798
cells in the sign-off's own synthesis. The DRC check ended 2,767 s into the
run, against 4,269 s for release 2.0's layout and 5,350 s for the first part
of the extra rules on release 2.1's ECO'd layout. The record check writes
and does not compare in a run that writes, so the next whole run compares
the 17 figures.

``make handoff`` then wrote the views from the sign-off's parasitics, and
``make check_views`` (models within 20 ps of the flat timing),
``make check_views_bad`` and ``make current`` (worst 0.149 of the limit)
passed. The loop report gives 528 endpoints, worst +0.734 ns, with none of
the six exceptions reaching a loop path.

6 Sign-off of evenlode_rxb_dual
===============================

The derivative's first whole sign-off on the tree of a218a42 (``signoff
run signoff/evenlode_rxb_dual.toml --record``) was stopped by the kernel's
out-of-memory handler 1,019 s into the run, just after ``power`` had passed,
while a clean clone built the released level's layout beside it. The
sign-off's own process held 13.9 GB, and its DRC, LVS and RTL checks had
started. The checks up to ``power`` had passed. The run was started again
alone on the machine.

The second run passed in 94.4 minutes. Up to 42.8 GB of the machine's 47 GB
were in use, 15 minutes into the run, while the DRC, LVS, IR and RTL checks
ran side by side. Its last lines were::

    PASS  lvs          11 of 11 items passed, 1370 s
    PASS  routing      6 of 6 items passed, 1421 s
    PASS  drc          3 of 3 items passed, 5649 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS evenlode_rxb_dual: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The derivative's figures against those of release 2.1's whole sign-off are
given in the following table.

========================================  ==========================  ==========================
Figure                                    Release 2.1, ECO'd layout   Release 2.2, flow layout
========================================  ==========================  ==========================
Setup, slow corner                        +0.140 ns                   +0.122 ns
Hold, fast and slow corner                +0.101 and +0.341 ns        +0.065 and +0.238 ns
Scan shift, setup and hold                +17.97 and +0.101 ns        +17.89 and +0.068 ns
Power, workload                           137.9 mW                    138.1 mW
Drop, VDD and VSS                         0.088% and 0.086%           0.072% and 0.080%
DRC                                       0 markers of 862 rules      0 markers of 862 rules
LVS                                       clean                       clean, 379,805 instances
Coverage, lines and branches              100% and 100%               100% and 100%
Mutants, all and control                  30 of 30, 18 of 20          30 of 30, 18 of 20
Cells in the sign-off's synthesis         148,575                     149,600
Bench simulation                          45.0 s                      45.8 s
Run time, alone on the machine            198.6 min                   94.4 min
========================================  ==========================  ==========================

The DRC check ended 5,649 s into the run, against 7,698 s for release 2.0's
layout. Its longest part, the first part of the extra rules, ran for 4,935 s
on one thread, where release 2.1's ECO'd layout took 10,227 s. The
RTL check proved 24,480 of 24,521 registers' next states. The other 41
compare points (``u_core.u_carrier.product_is``) rest on 64 random runs of
20,000 cycles. The mutant survivors are 95 and 103 of the carrier, as
before (``make mutant_proof``, pending row ``dual_mutant_103``).

``make LEVEL=evenlode_rxb_dual handoff`` then wrote the views from the
sign-off's parasitics, and ``make check_views`` (models within 20 ps of the
flat timing, worst 4.7 ps), ``make check_views_bad`` (each of the five bad
views fails) and ``make current`` (worst 0.178 of the limit, Metal1 on VSS)
passed. The loop report gives 1,056 endpoints, worst +0.791 ns, with none
of the six exceptions reaching a loop path.

7 Sign-offs from a clean clone
==============================

A clean clone of a218a42 beside the locked limits built the released
level's layout (``make build/flow/final.gds`` at 6 threads, 7.1 minutes,
``final.def`` SHA-256 49b8120d..., the same as the working tree's) and ran
its whole sign-off with ``make signoff-level``, which compares the figures
that section 5's run wrote. The clone took ae94dac, which changes only the
derivative's rows of ``runs/signoff.csv``, during the run's DRC check.
The derivative's layout was built in the same clone (8.1 minutes, 8a91344a...)
beside the run's LVS and DRC checks, with at most 30.2 GB in use. The run
passed in 44.8 minutes. Its last lines were::

    PASS  lvs          11 of 11 items passed, 745 s
    PASS  drc          3 of 3 items passed, 2680 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS evenlode_rxb: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every one of the 17 recorded figures came out as recorded, setup +0.319 ns,
hold +0.084 ns and 117.2 mW among them, and the bench took 38.2 s.

The derivative's whole sign-off then ran again in the same clone at ae94dac,
alone on the machine (``make LEVEL=evenlode_rxb_dual signoff-level``), and
compared the figures that section 6's run wrote. It passed in 97.3 minutes,
with up to 41.8 GB in use. Its last lines were::

    PASS  lvs          11 of 11 items passed, 1258 s
    PASS  drc          3 of 3 items passed, 5823 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS evenlode_rxb_dual: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every one of the 17 recorded figures came out as recorded, and the bench
took 45.4 s. Each level's views, written in the clone from its own
sign-off's parasitics (``make handoff``), passed ``make check_views``,
``make check_views_bad`` and ``make current``, with the figures of the
working tree's views: current density worst 0.149 and 0.178 of the limit,
and loop reports of 528 endpoints (worst +0.734 ns) and 1,056 endpoints
(worst +0.791 ns).

``make ci`` then passed on a clean clone of the release commit, 2a91df2,
with an empty home folder in 17.9 minutes (released 962 s, derivative
1,075 s), and rebuilt both layouts bit for bit.

8 Not run
=========

- The sign-off's ``--release`` bars, which allow nothing open, while
  ``signoff/pending`` holds five rows.
- The kit's density rules, which belong to the chip after its fill. The
  SRAMs stay black boxes in DRC and LVS.
- Both whole sign-offs in one ``make signoff`` run. The clean clone ran
  ``make signoff-level`` level after level, which is what ``make signoff``
  does.
