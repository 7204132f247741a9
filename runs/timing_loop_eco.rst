.. ------------------------------------------------------------------
.. timing_loop_eco.rst  ECO stage of the timing loops on both levels
.. ------------------------------------------------------------------

===================================================
ECO stage: timing loops at two samples per interval
===================================================

The two-sample mode of the timing loops (specification, section 5.1) was
carried into the routed layouts of both levels by the ECO stage
(``make eco_gds``, ``eco/README.rst``): release 1.0's layout for
``evenlode_rxb`` and release 2.0's for ``evenlode_rxb_dual``. Both start
layouts rebuilt bit-identical first (``make check_start``). This record
covers the trials of the stage at global route, the routed results and the
sign-off checks of each level.

Patch
=====

A copy of the changed registers' whole fan-in cones from a synthesis of
``rtl/`` would have added 1,671 gates to the released level, above the
budget of 1% of its cells (run record of the gate-level patch), because the
integrator's new enable pulls in its shifter and adder. The stage therefore
keeps every start cone and adds the change beside it, as written in
``eco/timing_loop_two_samples_gates.sv``: two comparators of the prompt and
boundary magnitudes, the grouping count and slip, the hold term from theta,
a select in front of ``error`` and ``integral``, and an OR into
``correction[31]``. The frequency word's top bits and the enable are held
inverted in their flops (they reset to 1), so four inverters join them.

The first synthesis of that logic, with the unit script's budgets (no input
or output delay), built both 23-bit comparators as ripple chains of 18
a221oi gates. Placed in the layout, the worst path ran from
``u_chipmf.u_symbol_loop.boundary_sum[23]`` through such a chain to
``error[20]`` at -2.011 ns before repair, and repair then added 285 buffers
and resized 203 cells. With budgets of 2.5 ns at each end
(``eco/timing_loop_two_samples_gates.sdc``), synthesis built carry chains of
nand2 gates instead, 357 cells a loop, and the worst path before repair fell
to -0.255 ns.

Trials at global route
======================

Each trial ran ``flow/eco_timing_loop.tcl`` to global route and was judged
there. The following table gives the released level's trials in order.

======================================  =========  ==========  ===========  ==================================
Trial                                   Cells      WNS before  Buffers      Finding
                                        added      repair      from repair
======================================  =========  ==========  ===========  ==================================
patch at the unit script's budgets      692        -2.011      327          ripple comparators; one flop
                                                                            legalized 222 um away
flops at their clock leaf's centre      706        -2.024      236          the leaves' area is full, so the
(2.0 ns budgets)                                                            flop landed 222 um off its logic
flops at their logic, 2.5 ns budgets    718        -0.128      49           within the budget, 767 in all
new flops on existing leaves with       718        -0.255      163          clock slew 167 to 186 ps at the
room                                                                        typical corner (limit 150 ps):
                                                                            the only leaves with room lay 400
                                                                            to 950 um away
a new leaf buffer for each loop's       720        -0.255      163          see the routed results
flops
======================================  =========  ==========  ===========  ==================================

The chip filter's leaves near both loops hold eight sinks each, the tree's
fanout rule, and only three of its 93 leaves had room, all at the south
edge. Each loop's five new flops therefore hang on a new leaf buffer of
their own (``grouping_clock``), a ``sg13g2_buf_4`` like its neighbours,
placed among the flops and driven from the nearest branch of the chip
filter's tree with room (``clknet_23_45__f_clk``, 7 sinks, and
``clknet_22_26__f_clk``, 4 sinks, on the released level).

Global routing of the touched nets ended with no congestion marker. Every
start cell stayed in place and kept its master, and the repairs could size
only new cells and buffer only the touched nets.

Routed results
==============

``flow/eco_timing_loop_route.tcl`` routed the touched nets incrementally,
read the routed layout at sign-off's capacitance (the extraction rules'
times 1.12 at slow and 0.88 at fast, on both levels) and repaired once where
a setup, hold or limit check failed. The results are given in the following
table, from the stage reports of the commits named in the last row.

==========================================  ================  ==================
Figure                                      evenlode_rxb      evenlode_rxb_dual
==========================================  ================  ==================
Cells added by the patch                    704 logic, 4      704 logic, 4
                                            inverters, 10     inverters, 10
                                            flops, 2 leaf     flops, 2 leaf
                                            buffers           buffers
Cells added by repair                       163               150
Cells added in all, of the start's cells    883 of 102,621    870 of 169,356
                                            (0.86%)           (0.51%)
Start cells removed, resized, moved         0, 0, 0           0, 0, 0
Nets touched                                1,243             1,105
Router violations, antenna violations       0, 0              0, 0
Setup at slow, routed, sign-off's           +0.024            -0.058, +0.109
capacitance (ns)                                              after one repair
                                                              round
Chip filter area, cell density              39.6% to 40.9%    62.2% to 65.9%
                                            (789 x 828 um)    (489 x 412 um)
Scan chains                                 11 of 912, 5 of   5 of 1,529, 11 of
                                            913               1,530
``make scan_shift``                         PASS, 14,597      PASS, 24,475
                                            flops             flops
``make loops``                              PASS, 528         PASS, 1,056
                                            endpoints         endpoints
Final netlist against ``rtl/``              EQUIVALENT        EQUIVALENT (499 s)
==========================================  ================  ==================

A start path of the derivative's engines read -0.007 ns of hold at global
route with estimated parasitics; the repairs may not touch it, and the
routed layout met hold there. The released level's worst routed path at
sign-off's capacitance, +0.024 ns, ends at ``u_chipmf.u_chip_loop.grouping[2]``,
the new flop that legalization put 128 um from its logic because the sites
near the chip loop are full; the next is ``u_chipmf.u_symbol_loop.integral[17]``
at +0.035 ns, through the new select.

Sign-off of the released level
==============================

``make signoff-level SIGNOFF_ARGS=--record`` ran on the layout that commit
4f8473a builds, beside the derivative's checks and its whole run for part
of the time, and gave SIGNOFF PASS with 30 checks in 136.8 minutes (the DRC
deck's 862 rules, 0 markers, in 8,183 s; the process's largest resident set
11.3 GB). Its last lines were::

    PASS  frozen       6 of 6 items passed, 1085 s
    PASS  drc          3 of 3 items passed, 8183 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS evenlode_rxb: 30 passed; not applicable: rebuilt, levels, faults, record

The figures against release 2.0's recorded ones are given in the following
table.

================================  ==============  ==============
Figure                            Release 2.0     ECO
================================  ==============  ==============
cells_added, removed, resized,    n/a             883, 0, 0, 0
moved
nets_rerouted                     n/a             1,618
Setup, slow (ns)                  +0.149          +0.127
Hold, fast (ns)                   +0.092          +0.092
Power, workload (mW)              118.0           118.2
IR drop (%)                       0.105           0.105
Cells synthesized                 89,616          90,169
Cell area (um2)                   1,729,950       1,738,511
Wire length (um)                  5,504,540       5,582,638
================================  ==============  ==============

The worst setup path now runs from ``u_ring.u_config.cfg_symbol_en`` through
the new select into ``u_chipmf.u_symbol_loop.integral[17]``. The scan shift
check passed on the new chains (``make scan_shift``), and the loop report
kept its 528 endpoints (``make loops``). ``make handoff`` and ``make
check_views`` then passed on the ECO'd layout: the loop report on the
sign-off's slow parasitics kept 528 endpoints, the LEF matched the layout,
netlist and pin list, and the Liberty models stayed within 20 ps of the
flat timing.

Sign-off of the derivative
==========================

Before the whole run, ``signoff run`` with ``--only
frozen,clocks,slack,electrical`` passed on the derivative's ECO'd layout,
with setup +0.140 ns (release 2.0: +0.140) and hold +0.101 ns at the fast
corner (+0.102). A first whole run, started while the released level's DRC
deck still ran, passed 24 checks and was stopped after 105 minutes at the
end of the session that ran it, with ``rtl``, ``ir``, ``routing``, ``lvs``,
``drc`` and ``record`` unfinished.

The whole run was then made again alone on the machine, ``make
LEVEL=evenlode_rxb_dual signoff-level SIGNOFF_ARGS=--record`` on the same
layout (``final.def`` SHA-256 73eebfd4...), and gave SIGNOFF PASS with
30 checks in 243.0 minutes, the DRC deck's 862 rules with 0 markers
among them (14,544 s), at a peak of 44.7 GB in use of 47. It recorded its
figures in ``runs/signoff.csv``. Its last lines were::

    PASS  rtl          7 of 7 items passed, 2862 s
    PASS  lvs          11 of 11 items passed, 3550 s
    PASS  routing      6 of 6 items passed, 3768 s
    PASS  drc          3 of 3 items passed, 14544 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS evenlode_rxb_dual: 30 passed; not applicable: rebuilt, levels, faults, record

The figures against release 2.0's recorded ones are given in the following
table.

================================  ==============  ==============
Figure                            Release 2.0     ECO'd layout
================================  ==============  ==============
Cells synthesized                 148,059         148,575
Cells added, removed, resized,    none            870, 0, 0, 0
moved
Nets routed again                 none            1,530
Setup, slow (ns)                  +0.140          +0.140
Hold, fast (ns)                   +0.102          +0.101
Power, workload (mW)              137.7           137.9
Cell area (um2)                   2,893,360       2,901,950
Wire length (um)                  8,828,350       8,902,879
Bench simulation (s)              not recorded    51.6
================================  ==============  ==============

The routing check's first tiling had reported 842 markers from the router's
checker (242, 326 and 274 in its three strips), most of them Metal1 spacing
on engine nets whose wires and neighbours are those of release 2.0, bit for
bit. Its second tiling reported 688, and only 3 stood in both, all at
y = 1,068.8 um. A third tiling did not report them, and the check passed
with no marker. The check leaves out the markers that its tiles' edges
cause, so the counts of one tiling are not findings; the first whole run
had been stopped during the first tiling, and its count was misread as
three runs of one strip then.

Clean clone
===========

A clean clone with an empty home folder ran the ECO's checks of continuous
integration for each level at 4 threads (``route_check``, ``check_final``,
``check_start``, ``equivalence_final``, ``scan_shift``, ``loops``, and
``timing_loop_mutant`` with the released level). At 4f8473a the released
level's route check failed: ``route_check.py`` looked for the flow's stage
logs and ``5_route_drc.rpt`` in the ECO's folder, which has its own. From
071056a it holds the release's stages and then the ECO stage's own logs and
router reports, and the released level passed every target; the derivative
passed them all at 3aeaa32. Each level's ECO'd ``final.def`` came out
bit-identical to the one of the 8-thread runs above (released 0e5db490...,
derivative 73eebfd4...).

Open
====

- Release 2.1: ``make ci`` and ``make signoff`` level after level from a
  clean clone of the commit with both levels' recorded figures, with
  ``record`` comparing, then ``make handoff`` and ``make check_views`` for
  both levels. The derivative's views have not been written from its
  ECO'd layout.
- On the released level the worst paths are the ECO's own (``grouping[2]``,
  whose flop sits 128 um from its logic because the nearer sites are full,
  and ``integral[17]`` through the new select), at +0.127 ns in sign-off.
- The derivative's whole sign-off took 243.0 minutes alone, against
  128 minutes for release 2.0's layout, nearly all of it in one part of the
  DRC deck's extra rules (the first of them ran from 32 to 242 minutes into the run; the
  others ended by 170 minutes). The cause was not found.
