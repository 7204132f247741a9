.. ------------------------------------------------------------------
.. README.rst  functional ECO patches against the released RTL
.. ------------------------------------------------------------------

===================
Functional ECOs
===================

The layouts of releases 1.0 and 2.0 were frozen with an earlier RTL, and
release 2.1 carried its change of the timing loops into both of them as a
functional ECO. The patch and the scripts of that ECO are kept here as its
record. They are not part of the build or of continuous integration, since
the layouts of this tree come from a new run of the flow on ``rtl/``. They
run at commit 39f1ee8 (release 2.1), where ``make start_rtl`` takes the patch
back from a copy of ``rtl/``, ``make check_start`` compares both start
layouts with their releases' SHA-256, and ``make eco_gds`` runs the stage.

The following table lists the patches.

=================================  ============================================  ==========================
Patch                              Change                                        Specification
=================================  ============================================  ==========================
``timing_loop_two_samples.patch``  two-sample mode of the timing loops:           section 5.1
                                   grouping count, one-sample delay, hold of
                                   theta's own phase, integrator held
=================================  ============================================  ==========================

At commit 39f1ee8 the ECO stage carried the patch into the routed layouts of
both levels. The files of the stage are listed in the following table.

=========================================  ==========================================
File                                       Content
=========================================  ==========================================
``timing_loop_two_samples_gates.sv``       the change at the inputs of the registers
                                           that it touches, one copy a loop
``timing_loop_two_samples_gates.sdc``      budgets of that logic between registers
``flow/eco_timing_loop.tcl``               insertion, placement, clock and scan,
                                           repair and global routing
``flow/eco_timing_loop_route.tcl``         detailed routing, antennas, extracted
                                           timing and one repair round
=========================================  ==========================================

The patch keeps the start logic of every changed register. Its inputs are
the registers' outputs that the change reads (the frequency word's top bits,
the enable, the stage, boundary, prompt, boundary sum, theta's top bits and
the integrator) and the next state that the start netlist computes for
``error``, ``integral`` and ``correction[31]``. Its outputs drive those
registers' D pins, and it holds the five new flops of each loop. A copy of
the changed registers' whole fan-in cones from a synthesis of ``rtl/``
would add about 1,671 gates and leave 1,054 start gates dead, above the ECO
budget of 1% of the level's cells (run record of the gate-level patch), so
the stage adds the difference only. The final netlist of each level was
proved equal to the RTL of that commit by the equivalence checker
(``make equivalence_final``).

At that commit ``make eco_gds`` runs the stage into ``build/timing_loop_eco``
(``build/dual/timing_loop_eco``), where the flow's last stage then writes the
DEF, netlist, parasitics and GDS that the checks, the views and the sign-off
read. Start cells are locked through every step and the repairs may touch
only the new cells and the nets that the patch touched. Register outputs
that a flop holds inverted (those that reset to 1) pass an inverter. New
flops are scan flops on the nearest chip filter clk leaf with fewer than
eight sinks, and each goes into one of the shortest scan chains, after that
chain's nearest clk flop. Cells that the repairs add are named
``eco_timing_loop_*``.
