.. ------------------------------------------------------------------
.. dual_first_pass.rst  derivative's first full pass and sign-off
.. ------------------------------------------------------------------

=================================================
Run record: first full pass of evenlode_rxb_dual
=================================================

1 Runs
======

``make LEVEL=evenlode_rxb_dual THREADS=8 gds`` built the derivative from
synthesis to GDS on the frozen outline, with the scripts and settings of
058a1c8, in 10.4 minutes of wall time. The stages' times are given in the
following table.

==================  ==========  ==================================================
Stage               Wall time   Result
==================  ==========  ==================================================
Synthesis           10 s        148,071 cells, 24,465 flops
Floorplan           2 s         12 macros placed by query, 24,465 scan flops
Placement           20 s        162,710 instances, 62.0% over the L, 16 chains
Clock trees         2.6 min     14 to 16 levels, setup +0.373 ns, hold +0.054 ns
Global routing      1.6 min     136 edges over the adjusted capacity, all with
                                free tracks; setup +0.331 ns
Detailed routing    1.9 min     0 violations, 0 antenna violations
Post-route repair   2.0 min     207 cells added, 22 resized, 437 nets routed again
Final               3 s         0 unrouted nets, 0 open supply pins
GDS                 1.6 min     notch empty
==================  ==========  ==================================================

The sign-off (``signoff run signoff/evenlode_rxb_dual.toml -j 10``) ran on
that layout from a copy of the work tree taken at 17:44, whose testbench was
the one of 50c7e64 but for the last changes to its runs (section 4).
Continuous integration later rebuilt the same ``final.def`` (SHA-256
eb30f17e...) at 9 threads from a clean clone, so the layout does not depend
on the thread count.

2 Post-route repair
===================

The repair on the routed layout's own extraction changed the slacks as
follows (ns, worst of each check).

==============  =========  ========
Check           Before     After
==============  =========  ========
setup slow      +0.313     +0.314
hold slow       +0.190     +0.296
setup fast      +2.841     +2.839
hold fast       +0.046     +0.075
setup shift     +17.975    +18.002
hold shift      +0.046     +0.113
==============  =========  ========

3 Clock tree
============

The trunk is built of ``sg13g2_buf_16`` at up to 700 um (specification,
section 14.6). The following table compares it with the tree builder's own
choice on the same placement, read at the clock tree stage, and gives the
routed figures of the chosen tree (``make LEVEL=evenlode_rxb_dual
report_clocks CLOCK_DB=build/dual/flow/6_final.odb``).

=====================================  ===========  ==================  ============
Tree                                   Levels       Insertion (ns)      Tree cells
=====================================  ===========  ==================  ============
Own cells, 200 um (clock tree stage)   36 to 43     3.19 to 3.27        4,743
buf_16 trunk, 400 um (clock tree       18 to 22     2.60 to 2.74        3,739
stage)
buf_16 trunk, 700 um (clock tree       14 to 16     2.41 to 2.52        3,699
stage)
buf_16 trunk, 700 um, routed           14 to 16     2.29 mean slow,     3,699
                                                    1.02 mean fast
=====================================  ===========  ==================  ============

The released level's worst path (``u_siso.ahead_time[0]`` to
``u_acquisition.both_negated[8]``) was read on engine 0 of the derivative
with ``make LEVEL=evenlode_rxb_dual report_path``. Its launch clock passes
7 levels to the SISO's clock gate and 8 below it, for 2.45 ns, against 14
and 15 levels and 2.94 ns on the released layout. The path has +1.041 ns at
the slow corner. Its ``nand4_1`` still takes 1.09 ns into a 67 fF net at
1.21 ns output slew, and the ``nor4_1`` after it 0.58 ns::

    u_core.g_engine[0].u_engine._055317_/Y  (a22oi_1)    0.195   4.159 ^
    u_core.g_engine[0].u_engine._055320_/Y  (nand4_1)    1.091   5.250 v  (slew 1.213)
    u_core.g_engine[0].u_engine._074251_/Y  (nor4_1)     0.578   5.827 ^
    remap55229/X                            (a21o_1)     0.322   6.149 ^
    ...
    slack 1.041 (MET)

The repair leaves such stages alone. It resizes and buffers only on paths
whose slack is under its margin (0.30 ns at the tree, 0.05 ns after
routing). The ``remap`` and ``rebuffer`` cells after the ``nor4_1`` are its
work on later stages that this path shares with others, while the
``nand4_1`` and the ``nor4_1`` stand as synthesized. A slow cell on a path
with over a nanosecond in hand is not repaired, and its slew stays within
the library's limits, which the sign-off's electrical check holds.

4 Sign-off
==========

The first sign-off of the derivative took 135.9 minutes at 10 cores, of which
the DRC with the kit's extra rules took 8,132 s (one part of the extra rules
alone ran about two hours on one core) and the mutants 2,038 s. Every check
that judges the design passed in every mode at the slow, typical and fast
corners; the run failed only on ``record``, since ``runs/signoff.csv`` had
no row for the derivative yet::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 51 s
    PASS  coverage     4 of 4 items passed, 134 s
    PASS  equiv        6 of 6 items passed, 433 s
    PASS  slack        57 of 57 items passed, 1103 s
    PASS  gatesim      24 of 24 items passed, 1370 s
    PASS  power        4 of 4 items passed, 1488 s
    PASS  clocks       24 of 24 items passed, 1659 s
    PASS  rtl          7 of 7 items passed, 1666 s
    PASS  lvs          11 of 11 items passed, 1887 s
    PASS  mutants      2 of 2 items passed, 2038 s
    PASS  ir           2 of 2 items passed, 2065 s
    PASS  drc          3 of 3 items passed, 8132 s
    PASS  goals        5 of 5 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for evenlode_rxb_dual: run once with --record, and commit it
    SIGNOFF FAIL evenlode_rxb_dual (not signed off): 29 passed; failed: record;
      not applicable: frozen, rebuilt, levels, faults

The main figures of the run are given in the following table.

================================  ==================================
Figure                            Value
================================  ==================================
Setup slack, slow (func)          +0.189 ns
Hold slack, fast / slow           +0.108 ns / +0.330 ns
Shift setup, slow / hold, fast    +17.96 ns / +0.108 ns
Clock skew, port skew             0.278 ns, 0.124 ns
Clock latency (ring_clk, slow)    2.51 ns
Power, workload                   136.4 mW (clock 31.8 mW)
Static drop                       0.097% (1.16 mV), limit 1.5%
DRC, LVS                          0 markers; LVS clean, SRAMs as
                                  black boxes
Synthesized cells                 148,059 (136,696 logic)
Placed cells                      169,020
Cell area                         2,892,324 um2
Die area                          7,809,366 um2 (goal 7,809,300 to
                                  7,809,400)
Wire length                       8.82 m
Frame cycles, decoded rate        31,214; 7.81 Mbit/s
Dropped frames                    0
Coverage, mutants                 100% / 100%; 30 of 30, 18 of 20
================================  ==================================

The testbench of this run was the one of a copy of the work tree taken at
the start. The final runs of 50c7e64 differ from it in the survivors they
catch, and ``make LEVEL=evenlode_rxb_dual function`` on 50c7e64 passed with
100% of lines and branches and 30 of 30 and 18 of 20 mutants. The same two
carrier-loop mutants survive in both (specification, section 13). The
power, drop and gate-level runs of this sign-off used the earlier workload,
whose frame count and figures (frame cycles 31,214, 7.81 Mbit/s, 0 dropped)
are those of the final one.

5 Project checks
================

The project's own checks were run on the derivative's layout, each with
exit status 0.

================================================  =====================================================
Check                                             Result
================================================  =====================================================
``check_floorplan``, placed and final             62.0% placed and 63.5% routed over the L, 12
                                                  macros, 24,465 scan flops, 16 chains of 1,529 or
                                                  1,530, notch empty
``scan_shift`` on ``final.v``                     16 chains, 24,465 flops, 2,042 shifts, 20 SRAM
                                                  enables low on 4,083 edges
``reset_x`` and ``reset_x_netlist``               RESET X PASS on the RTL and the synthesized netlist
``ring_reset``                                    shared with the released level (the ring is the same
                                                  RTL), run by ``make ci``
``loops`` and the hand-off loop report            1,056 endpoints, worst +0.706 ns on the sign-off's
                                                  slow parasitics, no exception reaching a loop path
``route_check``                                   pass
``equivalence_final``                             proved, 97 s
``ir_crossings``                                  VDD 0.55%, VSS 1.30% fed at 200 um crossings, at 300
                                                  mW
``current``                                       worst 0.170 of the technology LEF's limit
``handoff`` and the view checks                   views written; ``check_views`` passes on the LEF
                                                  and models, ``check_views_bad`` sees each
                                                  spoilt input fail
================================================  =====================================================

6 Open
======

- The run that compares the derivative's recorded figures (section 7) has
  not been made.
- Two carrier-loop mutants survive the derivative's bench; that no legal
  input shows them rests on reasoning, not on a proof.
- Not tested on the derivative: both engines finishing in the same cycle,
  the core keeping ENGINE_MASK while the ring is in reset, the ring-side
  status copies reading 0 after a ring reset, and a mask bit cleared while
  its engine is loading.
- Global routing leaves 136 edges over the adjusted capacity, all with free
  tracks, which detailed routing closes with no violation.
- 40 of 76,042 compare points of the RTL check rest on random cycles
  (``u_core.u_carrier.product_is``), as on the released level.
- The SRAMs are black boxes in DRC and LVS, and density was not checked.

7 Sign-off with recorded figures
================================

A clean clone of 9afc352, whose continuous integration had rebuilt the same
``final.def``, then ran ``make LEVEL=evenlode_rxb_dual SIGNOFF_JOBS=14
SIGNOFF_ARGS=--record signoff-level`` in 133.4 minutes (DRC 7959 s), on
the final testbench, and wrote the derivative's figures into
``runs/signoff.csv``::

    SIGNOFF PASS evenlode_rxb_dual: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record check is not applicable in a run that records. Its figures:
setup +0.189 ns, hold +0.108 ns, power 136.4 mW, static
drop 0.097%, frame cycles 31214, decoded rate
7.81 Mbit/s, 0 frames dropped, mutants 100% and
90%. A second run that compares the recorded figures was not
run in this work.
