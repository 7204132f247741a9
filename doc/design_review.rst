.. ------------------------------------------------------------------
.. design_review.rst  review findings of the plan and their fixes
.. ------------------------------------------------------------------

==========================
evenlode-rxb design review
==========================

1 Findings
==========

The plan was reviewed against the requirements before design work, by
readers who had no part in it. Each finding is a failing case that they
worked through the plan. A second reading of the plan added R13 to R15. The
findings, their fixes and the test or run that covers each are given in the
following table. Bench runs are named by their ``+test`` argument.

=====  ==========  ==============================================  ==============================================  ==========================================
ID     Severity    Failing case                                    Fix                                             Covered by
=====  ==========  ==============================================  ==============================================  ==========================================
R1     serious     One sample in four cycles at two samples per    The specification states the end-to-end         Bench runs ``workload`` (frame cycles and
                   symbol gives a frame every 29,120 cycles, so    ceiling and the engine capacity, section 1.2.   decoded rate) and ``one_engine`` (drop
                   two engines are never saturated and no engine   The engine mask lets one engine take every      counted).
                   ever runs back to back.                         frame.
R2     serious     Step 1 carries parity b. If decoder a used it,  The parity is stored once per step. Decoder a   Bench runs ``workload`` and ``low_snr``,
                   or it were zeroed, one decoder would lose its   uses it at even steps and decoder b at odd      bit-exact frames against the model.
                   parity on every frame.                          steps, tail included (section 8.4).
R3     moderate    Decoder a writes extrinsics at the tail steps   Tail steps write no extrinsic and read a zero   Bench run ``low_snr``, with channel errors
                   and reads them back two half-iterations later   a-priori in the RTL and the model alike         in the tail steps.
                   as a-priori, a positive feedback.               (section 8.4).
R4     serious     A core reset alone returns the core's           When either reset ends, the ring side sends     Bench runs ``core_reset`` and
                   configuration to its reset values while the     the whole configuration and the core sends its  ``ring_reset``.
                   ring still reads the written values. A ring     status continuously (section 10.1).
                   reset alone is the mirror case for status.
R5     moderate    ring_in_valid has no ready, so a flit sent      The upstream node holds ring_in_valid low for   Bench run ``ring_reset``, flit at the
                   while the ring reset synchronizer releases is   three ring_clk cycles after ring_rst_n rises    first allowed edge.
                   lost without notice.                            (interface, section 1.1).
R6     moderate    A core reset while dec_ready is low ends a      A core reset drops the partial frame, and the   Bench run ``core_reset``.
                   frame without dec_last, and a consumer that is  integration notes require the consumer to be
                   not reset sees a long frame.                    reset with rst_n.
R7     moderate    In shift the scan flops toggle the SRAM         The wrappers hold the memory enables off while  The scan shift simulation of the final
                   enables, so every macro writes random rows.     scan_en is high, and the DOUT capture flops     netlist (``make scan_shift``): every SRAM
                                                                   are unknown sources in capture.                 enable low on each shift edge.
R8     moderate    A ring reset during a transfer clears the       The ring-side holding register loads only when  The ring reset sweep across a transfer
                   source word while the core captures it.         a transfer starts and has no reset.             (``make ring_reset``), 27 points, zero-delay
                                                                                                                   logic only.
R9     serious     The planned cell area cannot hold the engines'  The outline is sized from flop counts and       The run records of the first synthesis
                   flip-flops at 14.8 um2 per cell.                measured area, and fixed at RTL freeze.         (cells, flops, area per unit) and the
                                                                                                                   trial placement (region density).
R10    minor       A pair of banks, the parity SRAM and the halos  The banks form two facing pairs; on the frozen  The placement runs (each macro's box
                   are wider than an engine's region.              outline the parity SRAM stands below them.      against its region).
R11    minor       The SRAM inputs' hold of up to 1.05 ns at slow  Hold cells are budgeted in the channels and     The routed layout's timing and the full
                   needs one or two delay cells per input.         the cell count.                                 sign-off (hold met at slow and fast, 0.1
                                                                                                                   ns kept at the SRAM pins).
R12    moderate    Scan port delays set only in shift leave 32     Scan port delays are set in every mode.         ``signoff run --early`` on the placed
                   ports unconstrained in func and capture.                                                        design and the full sign-off, constrained
                                                                                                                   check clean in every mode.
R13    serious     A core reset of three clk cycles is shorter     The core's ready level rises 32 clk cycles      Bench run ``core_reset``, one-cycle resets
                   than a ring_clk period, so the ring side may    after the core reset ends, so the ring side     at swept ring_clk phases.
                   miss it and never re-send the configuration.    always sees it low.
R14    moderate    A node reset in mid-message leaves the          A message is six consecutive flits, and a       Bench run ``registers``, cut message
                   downstream node counting flits, so it takes     cycle with ring_in_valid low discards a         followed by a whole one.
                   the next message's header as data.              partial message at every node.
R15    moderate    A core reset while the ring captures a status   The core-side status holding register has no    Not shown by zero-delay simulation, and no
                   word clears its bits at different times, and    reset and loads only when a transfer starts,    test shows it. The sign-off crossings
                   the ring keeps a word that never existed.       and the first transfer after a core reset       check holds the handshake to the qualified
                                                                   waits for the old acknowledge to fall.          structure.
=====  ==========  ==============================================  ==============================================  ==========================================

2 Two-engine derivative
=======================

Findings D1 to D4 concern the plan of ``evenlode_rxb_dual``, the two-engine
derivative. Regions are given as fractions of the bounding box, origin
at the southwest corner. The findings, their fixes and the run that covers
each are given in the following table, which names the runs and not their
results.

=====  ==========  ==============================================  ==============================================  ==========================================
ID     Severity    Failing case                                    Fix                                             Covered by
=====  ==========  ==============================================  ==============================================  ==========================================
D1     serious     A quarter of the bounding box for each engine   Regions are sized from the unit areas.          The run record of the derivative trial
                   puts its cells and five macros at about         Engine 0 covers x 0 to 0.60 and y 0.45 to 1.0,  placement (region densities, each macro's
                   84% local density.                              engine 1 covers x 0 to 0.74 and y 0 to 0.45,    box against its region, the load path from
                                                                   the loader takes the column from x 0.74 to      the buffers to each engine stage by
                                                                   1.0 below y 0.45, and the front end sits under  stage).
                                                                   the notch. The ring and scan pins lie at
                                                                   0.74 to 0.98 of the south edge.
D2     serious     The plan sizes the grid for 18 mV of 1.2 V at   The grid is sized for 139 mA within the         The sign-off's ir check at its 1.5% limit,
                   125 mA. The block's share is 16.2 mV, 1.5% of   16.2 mV share.                                  and the drop fed only at TopMetal2
                   1.08 V at the slow corner, where 150 mW draws                                                   crossings at a 200 um pitch
                   139 mA, so that grid would drop 1.85%.                                                          (``make ir_crossings``) on the derivative.
D3     moderate    The released ``make ci`` takes 16.4 min on      Both levels run side by side within 15 cores,   The CI time of the first commit that
                   8 threads. Both levels at 8 threads each would  and the derivative, whose layout is the         builds both levels, in the table of flow
                   need 16 cores, and run one after the other      larger, gets most of the threads.               runs.
                   they add their times.
D4     minor       The plan counts 22 SRAM clock pins and a load   The twelve macros have 20 clock pins. The load  The clock report, which lists the SRAM
                   path of 2.5 mm from the buffers to the far      path to the far engine is about 3.7 mm over     clock pins, and the load path report of
                   engine.                                         three register stages.                          the derivative trial placement.
=====  ==========  ==============================================  ==============================================  ==========================================

3 Timing loops at two samples per interval
==========================================

Findings E1 to E5 concern the change of the timing loops for two samples per
interval, the first functional change after release 2.0. The findings, their
fixes and the test or run that covers each are given in the following table.

=====  ==========  ==============================================  ==============================================  ==========================================
ID     Severity    Failing case                                    Fix                                             Covered by
=====  ==========  ==============================================  ==============================================  ==========================================
E1     serious     At SYMBOL_FREQ = 2^31 a transmitted symbol      The highest rate is a limit on the received     Specification, sections 5.2 and 5.3, and
                   clock 100 ppm fast gives 1.9998 samples per     rate, offset included: at most half the sample  the interface, section 1.2, state the
                   symbol. An interval always holds two samples,   rate. The highest nominal setting for +/-100    limit. Bench runs ``tracking`` (cases
                   so theta wraps past a boundary and a symbol is  ppm is 0x7FF97247.                              ``symbol_fast``, ``symbol_slow``) and
                   lost about every 10,000 symbols, whatever the                                                   ``corr`` (``chip_fast``, ``chip_slow``)
                   error formula.                                                                                  at that setting, 100 ppm each way.
E2     serious     A start half an interval off at zero offset     Two-sample mode (section 5.1): inside the       Bench runs ``tracking`` (``symbol_half``,
                   with the reset gains (kp 14, ki 4): inside the  right grouping the error holds theta's own      four frames) and ``corr``
                   right grouping the error is flat in theta, so   phase, a full grouping count delays the next    (``chip_half``, eleven decisions); the
                   the integrator drifts with noise and keeps any  interval by one sample through the one-shot     unit bench and the model's check count
                   bias left by acquisition, and theta crosses     correction, and the integrator does not         slips, lost symbols and wrong groupings
                   the grouping within a frame or two.             change.                                         (``make timing_loop``,
                                                                                                                   ``make timing-check``).
E3     moderate    Grouping, slips and soft-symbol signs are       The bench judges the ports: frames found from   The six cases above; the unit bench and
                   inside the chip filter. At high SNR the         a stated frame on, miss count 0,                the model's check in ``make ci``.
                   decoder corrects a wrong sign, so no port       FRAMES_RECEIVED, bit-exact frames against the
                   shows it.                                       transmitter; chip strobes, each regenerated
                                                                   chip and CODE_PHASE. Symbol-level checks go
                                                                   into the model's check and a unit bench of
                                                                   the timing loop.
E4     moderate    Both levels' benches already list twelve        The new cases go into the existing runs         The sign-off's design and bench checks in
                   runs, the most that the sign-off allows,        ``tracking`` and ``corr``, after their first    ``make ci``, with the bench's simulation
                   within 40 s in all, so one more run fails the   passes, whose outputs are unchanged.            time against its 40 s.
                   design check.
E5     moderate    A setting for the change would add a ring_clk   The change adds no register field: the          The register map is unchanged; the bench
                   flop in the ring node, a clk copy and read-mux  frequency word selects two-sample mode.         run ``registers``, equivalence and the
                   logic, which the change would place and chain                                                   sign-off's crossings check run as before.
                   as chip filter logic in the wrong domain.
=====  ==========  ==============================================  ==============================================  ==========================================

4 Release 2.2
=============

Findings F1 to F8 concern the crossing mode of the timing loops, the T4B
components and the status handshake after a short core reset, reviewed by
reading the changed specification and interface and by simulating the
equations of section 5.1 as written. The findings, their fixes and the test
or run that covers each are given in the following table.

=====  ==========  ==============================================  ==============================================  ==========================================
ID     Severity    Failing case                                    Fix                                             Covered by
=====  ==========  ==============================================  ==============================================  ==========================================
F1     serious     With the crossing mode up to 0x7FDFFFFF, a      The two-sample mode starts at 0x7FA00000        The model's check, cases mode_edge
                   clock at 0x7FDFFFFF and 0 ppm reaches the       (2.0059 samples an interval), and the crossing  (0x7FA00000) and slow_100ppm_below_border;
                   grouping limit once a sweep, and the            mode slips its grouping at the 32nd net rise    make timing-crossing-trial from 2.0 to
                   integrator settles at exactly two samples an    of its count, since up to 2.006 samples the     2.02; bench cases symbol_border_slow and
                   interval: 21 symbols lost in 20,000, and 51 at  crossings still settled with grouping slips     chip_border_slow.
                   2.003 samples an interval 100 ppm slow.         making up the rate.
F2     serious     Near a whole number of samples an interval the  From 0x55400000 to 0x555FFFFF the normal mode   make timing-crossing-trial at 0x5558F98E,
                   edges hardly sweep the sample gap. At           holds the grouping, and a count of boundaries   0x55555556 and 2.50; make timing_loop,
                   0x55555556 with +/-100 ppm the loop leaves      whose error sign disagrees with the halves'     swept cases at both ends of the band;
                   runs of hundreds of wrong intervals and loses   sample counts moves it by one sample. The       bench case symbol_three_noise.
                   symbols at sigma 400. At 2.5 samples an         sweep period is 1 / d with d the distance from
                   interval runs of 244 to 266 were reported.      the nearest whole number, as section 5.1
                                                                   states.
F3     moderate    A crossing and the grouping limit on one        Section 5.1 states the sum, as the model and    The unit bench, bit-exact with the phase
                   sample: if the crossing's correction replaced   the RTL compute it.                             state, in cases ``half_interval_2_01``,
                   the 2^31, pull-in took up to 1,961 wrong                                                        ``half_interval_2_05``, ``chip_word_2_01``
                   intervals.                                                                                      and ``below_border``, which hold such
                                                                                                                   samples.
F4     moderate    At 2.0041 samples an interval, +100 ppm and     None: the model lost no symbol at 2.004         ``make timing-crossing-trial`` at 2.004
                   sigma 400, the reviewer's simulation lost one   samples an interval at sigma 150 and 400 (one   and sigma 400.
                   symbol in 3 of 10 streams during pull-in.       stream of each condition), so the case is not
                                                                   reproduced.
F5     minor       The gains quoted for the crossing mode were     Corrected: a crossing corrects 1/256 of its     Section 5.1.
                   twice too high, and the integrator's pull-in    lead; the pull-in time is no longer quoted.
                   time was not reached.
F6     minor       The 32-cycle wait after a core reset holds      The interface states that the waits hold for a  Interface, section 1.
                   only for a ring clock of 15.9 MHz or more.      ring_clk period of up to 62 ns.
F7     minor       Within 3 us of a core reset a status read can   The interface states this exception.            Interface, section 3.1.
                   return a value older than 3 us.
F8     minor       The Legendre sequence's element 0 and the T4B   Section 6.1 states element 0 as +1 and keeps    ``make t4b-check``; bench run
                   coefficient against Table 2-15 were left out.   the T4B coefficient 0.93868 against 0.9368.     ``registers`` (case ``t4b``).
=====  ==========  ==============================================  ==============================================  ==========================================
