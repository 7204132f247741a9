.. ------------------------------------------------------------------
.. record_2_0.rst  figures recorded for release 2.0
.. ------------------------------------------------------------------

======================================
Run record: figures recorded for 2.0
======================================

1 Released level
================

The released level's figures in ``runs/signoff.csv`` were those of release
1.0's testbench, whose workload run decoded fewer frames. Its layout is
unchanged (``final.def`` a444e7bc...5ecb1988). ``make signoff-level
SIGNOFF_ARGS=--record SIGNOFF_JOBS=6``, from a clone of 6ad2a11 with that
layout and without the pending row of the old figures, gave SIGNOFF PASS in
71 minutes (DRC 4,263 s)::

    PASS  slack        57 of 57 items passed, 696 s
    PASS  drc          3 of 3 items passed, 4263 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS evenlode_rxb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Three figures moved, all from the testbench: ``bench_cycles`` 129,543 to
628,218 (20 frames), the new ``bench_dropped_frames`` of 1, and
``power_mw`` 96.76 to 117.99, since the power is read with the workload
run's activity, which now decodes frames for longer. The pending row is
gone (commit e73d5fb).

2 Derivative
============

A whole sign-off with ``--record`` of the derivative's layout with the
row-end straps and the derived routing adjustments (d0f0e1c plus documents,
commit c8f6366) was stopped after 20 minutes, when its ``slack`` check failed::

    FAIL  slack        55 of 57 items passed, 1185 s
      fail setup/func/slow_1p08V_125C: -0.15316 ns (at least 0),
        ...siso_time[1]$_DFFE_PN0P_/Q to ...u_forward.both_negated[8]$_DFF_P_

The flow had read that layout at +0.161 ns. The post-route repair now reads
the routed parasitics with the sign-off's capacitance factors (specification,
section 14.9), and the layout of 42a3bd3 read +0.109 ns in the flow.

Its figures were then recorded by ``make signoff-level
LEVEL=evenlode_rxb_dual SIGNOFF_ARGS="--record --only ..."`` on a clone of
3eb15eb, with every check that gives a figure or bears on one (lock, design,
bench, size, structure, crossings, placement, macros, grid, routing,
antenna, power, ir, corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions, goals, record), at 14 jobs in 33 minutes. With
``--only`` the command renews the figures of the checks that run. DRC, LVS,
the RTL and equivalence checks, coverage, mutants and gate-level simulation
give no figure and were left to the whole run of the release, which takes
about 2.3 hours at this size, so that both fit in one working session::

    PASS  slack        57 of 57 items passed, 747 s
    PASS  ir           2 of 2 items passed, 1236 s
      note: static, with ideal supplies: VDD over its 47 pin shapes on TopMetal1; VSS over its 49 pin shapes on TopMetal1
    PASS  routing      6 of 6 items passed, 1992 s
    SIGNOFF PARTIAL evenlode_rxb_dual (not signed off): 22 passed; not applicable: record; not run: coverage,
      mutants, gatesim, equiv, rtl, frozen, drc, lvs, rebuilt, levels, faults

The figures that moved against those of the first full pass are given in the
following table (commit c784e80).

======================  ==================  ==================
Figure                  First full pass     Release 2.0 layout
======================  ==================  ==================
Setup slack             +0.189 ns           +0.140 ns
Hold slack              +0.108 ns           +0.102 ns
Power, workload         136.4 mW            137.7 mW
Cell area               2,892,320 um2       2,893,360 um2
Wire length             8.818 m             8.828 m
======================  ==================  ==================

The whole sign-offs of both levels with the ``record`` check comparing are
in the run record of release 2.0.
