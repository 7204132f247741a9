.. ------------------------------------------------------------------
.. release_1_0.rst  release run from a clean clone of ac61401
.. ------------------------------------------------------------------

Release 1.0
===========

Release 1.0 is commit ac61401. A clean clone of it, beside the locked
limits, ran the following steps in order on 2026-12-20, each with exit
status 0.

================================================================  ==========
Step                                                              Time
================================================================  ==========
``sh .ci/run`` (``make ci``), with an empty home folder           16.4 min
``make signoff SIGNOFF_ARGS=--record``                            69.5 min
``make handoff``                                                  1.0 min
``make -k check_views``                                           8 s
``make current``                                                  2.0 min
``make ir_crossings``                                             42 s
``make report_clocks CLOCK_DB=build/flow/6_final.odb``            16 s
``make loops_bad``, ``check_views_bad`` and ``mutant_proof_bad``  23 s
``make doc/images/layout.png``                                    11 s
================================================================  ==========

Sign-off
--------

The sign-off gave SIGNOFF PASS with the kit's main and extra DRC rules, the
lock compared, and the figures recorded into ``runs/signoff.csv``.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 27 s
    PASS  slack        57 of 57 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed, 4137 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: bench_frame_cycles=31214 synth_cells=89616 die_area_um2=4.7753e+06
      cell_area_um2=1.7299e+06 wire_length_um=5.5045e+06 power_mw=96.76
      setup_slack_ns=0.1492 hold_slack_ns=0.092182
    SIGNOFF PASS evenlode_rxb: 29 passed; not applicable: frozen, rebuilt,
      levels, faults, record

The record check is not applicable in a run that records. The layout was
identical to that of the closure (``final.def`` of the same SHA-256 as the
build of 6e6c184), and so were the figures.

The recorded figures were then committed (ad2a0dc), and a clean clone of that
commit ran ``make signoff`` once more, in 77.5 minutes. It rebuilt the same
``final.def`` and passed every check, the record among them.

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS evenlode_rxb: 30 passed; not applicable: frozen, rebuilt,
      levels, faults

Frame cycle count
-----------------

The sustained workload run of the testbench, inside the sign-off, printed
the frame cycle count, against the specification's 31,700.

::

    FIGURE frame_cycles 31214

State-metric loop report
------------------------

``make handoff`` wrote ``build/handoff/evenlode_rxb_loops.rpt`` on the
sign-off's slow-corner parasitics. It holds every loop endpoint of the three
recursions, with its slack, and the six path exceptions of the func SDC,
none of which admits a loop path.

::

    Unit                        Endpoints    Worst slack  Negative  Exceptions
    g_engine[0] forward               176          0.246         0           0
    g_engine[0] backward              176          0.985         0           0
    g_engine[0] acquisition           176          0.942         0           0
    PASS: report_loops, 528 loop endpoints, single-cycle, no negative slack,
      none of 6 exceptions reaching a loop path

The five worst loop paths are all in the forward recursion, and all start
on the same metric register. Each passes 27 or 28 cells, mostly two-input
XOR, AND-OR and inverting gates of drive strength 1. The capture clock
arrives 0.28 ns before the launch clock on them, with derates.

==========================  ==========================  =========  ======
Startpoint (metrics bit)    Endpoint (metrics bit)      Slack      Cells
==========================  ==========================  =========  ======
144                         76                          +0.246 ns  28
144                         75                          +0.399 ns  27
144                         164                         +0.497 ns  27
123                         153                         +0.602 ns  27
144                         162                         +0.604 ns  27
==========================  ==========================  =========  ======

The report was seen to fail on a bad input (``make loops_bad``): the func
SDC with a multicycle path planted on one forward metric register.

::

    FAIL: exception reaches the loop registers: set_multicycle_path 2 -setup
      -to {g_engine[0].u_engine.u_siso.u_forward.metrics[76]$_DFF_P_}
    FAIL: g_engine[0] forward has 1 loop endpoints captured after 2 periods

Views checked against each other
--------------------------------

``make check_views`` passed both parts.

::

    PASS: evenlode_rxb: size 2676.480 x 1784.160, 231729 placed instances
      under the obstructions, 118 signal pins against netlist, pin list and
      DEF, notch (1606.080 1160.460 2676.480 1784.160) free
    PASS: Liberty models within 20 ps of the flat timing at every port
      outside the listed exceptions (slow_1p08V_125C, fast_1p32V_m40C)

The largest differences by port group are in the integration notes,
section 7. Both parts failed on their bad inputs (``make
check_views_bad``), each with its fault named.

::

    FAIL: pin chip_out: LEF Metal3 (0.000 741.960 0.720 742.160) is not DEF
      Metal3 (0.000 731.960 0.720 732.160)
    FAIL: shape inside the notch (...): OBS Metal4 (2000.000 1400.000 2010.000 1410.000)
    FAIL: port dec_valid is missing from the LEF
    FAIL: not under the Metal1 obstruction of the LEF (231729 of 231729 instances)
    FAIL: slow_1p08V_125C dec_*: 1 of 70 checks differ by more than 20 ps
      (setup -98.6 ps at dec_ready, ...)

Before the abstract was clipped to the L, the same check failed the
abstract of the layout tool with 300 faults: 275 obstructions reaching into
the notch, and the way out of all 25 sample pins closed by Metal2
obstructions.

Drop at the TopMetal2 crossings
-------------------------------

``make ir_crossings`` ran the flow's grid analysis at the slow corner with
sources only where TopMetal2 straps at 200 um a net would cross the
block's TopMetal1 pins, and with every pin fed for comparison. The cell
power is the timer's at its default activity, 193 mW.

::

    Net    Sources      Fed at pins Fed at crossings
    VDD        273         8.600 mV         9.400 mV  (0.796% and 0.870%)
    VSS        273        11.900 mV        12.400 mV  (1.102% and 1.148%)

The sign-off's own analysis, at the workload's 96.8 mW and with every pin
fed, read 0.104% (1.25 mV). The two analyses differ by about five times at
equal power. The integration notes take the flow's figure for the block's
share, 1.5%.

Other checks
------------

``make current`` read a worst current density of 0.161 of the limit
(Metal1, VSS). The clock report gave a mean insertion delay of 2.615 ns at
slow and 1.118 ns at fast for ``clk``, and 2.788 ns and 1.185 ns for
``ring_clk``. The scan shift simulation of the final netlist, the reset X
check, the ring reset sweep, the equivalence check of the final netlist and
the proof of the loader mutant passed within ``make ci``, and the proof
refused the bad mutant (``make mutant_proof_bad``, exit 1). The reset X
check of the synthesized netlist (``make reset_x_netlist``) was run
afterwards in the same clone and passed.

Not run or not checked: the kit's density rules, the inside of the SRAMs,
and 39 compare points of the sign-off's RTL check, which rest on random
cycles.
