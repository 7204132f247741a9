.. ------------------------------------------------------------------
.. released_rebuild.rst  released level after the derivative's scripts
.. ------------------------------------------------------------------

=============================================================
Run record: the released level after the derivative's scripts
=============================================================

1 Limits
========

The released level's limits now hold the static drop at 1.5% per rail, the
block's share, and the derivative's limits were added beside them. On the
released layout (``final.def`` of release 1.0), ``signoff run
signoff/evenlode_rxb.toml --only lock,ir`` gave the following, in 11.3
minutes.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  ir           2 of 2 items passed, 678 s
      drop/VDD  0.10067 % (at most 1.5), 1.21 mV at clkbuf_16_8_0_clk (2504.71, 340.477)
      drop/VSS  0.10433 % (at most 1.5), 1.25 mV at clkbuf_18_10_0_clk (2341.62, 343.674)
    SIGNOFF PARTIAL evenlode_rxb (not signed off): 2 passed

The power of that run's workload was 96.8 mW, from the testbench of release
1.0. The project row that stood for the 3% limit is gone from
``signoff/pending``.

2 Rebuild
=========

The scripts are shared between the levels, and each level's settings come
from its own file in ``flow/levels``. The released values moved there
unchanged. The released level was rebuilt twice from these scripts, the second time
from an export of the commit with ``make THREADS=6 gds``, with the following
SHA-256 of ``final.def``.

=============================  =========  ========  ====================
Build                          Commit     Threads   ``final.def``
=============================  =========  ========  ====================
Release 1.0, reference         c5040f2    8         a444e7bc...5ecb1988
Work tree, ``make gds``        eccac9c    8         a444e7bc...5ecb1988
Export of the commit           b05c79e    6         a444e7bc...5ecb1988
=============================  =========  ========  ====================

The full hash is a444e7bc8f957fdb17300d266f4bedc138766b40fa90abe6b1a84b315ecb1988
in each case, and the GDS of both rebuilds has SHA-256 3dac48b4...39cb3963.
The synthesis netlist and the placed DEF were also compared with those of
release 1.0 and are bit-identical. The build at six threads, as continuous
integration runs the released level, took 7.0 minutes to GDS.

The whole sign-off of the released level was not run again in this work,
since the layout it would judge is bit-identical to the one that passed it.
The testbench did change (the runs of both levels, specification, section
13), and ``signoff run signoff/evenlode_rxb.toml --only
lock,design,bench,coverage,mutants`` passed on it: 100% of lines and branches,
29 of 30 and 20 of 20 mutants, and the workload run's 1 of 20 frames dropped
at the port's ceiling.

The figures recorded for the released level in ``runs/signoff.csv`` are
those of release 1.0's testbench. ``signoff run signoff/evenlode_rxb.toml
--only lock,design,bench,record`` on the new testbench fails ``record`` on
two items: ``bench_cycles`` is 628,218 against 129,543 recorded, since the
workload run now decodes 20 frames, and ``bench_dropped_frames`` is a new
figure. The layout's figures are unchanged. ``signoff/pending`` lists the
item until the released level is recorded again with ``--record``.
