.. ------------------------------------------------------------------
.. integration.rst  notes for the chip integrator
.. ------------------------------------------------------------------

=================================
evenlode-rxb integration notes
=================================

1 Block
=======

``evenlode_rxb`` is delivered as one hardened level with the views listed in
section 8. Its outline is an L: a 3:2 bounding box with a notch of 40% of the
width by 35% of the height at the northeast corner, which is kept for the
receive ADC and its reference. The outline, 2,676.48 x 1,784.16 um with a
notch of 1,070.40 x 623.70 um, was fixed at RTL freeze (specification,
section 12.1).

The LEF abstract blocks Metal1 to TopMetal1 over the L, with a window around
each pin shape that opens to the die edge, and leaves the notch and
TopMetal2 free. ``make check_views`` holds it to the layout, the netlist and
the pin list.

2 Resets
========

The stream consumer on ``dec_*`` must be reset with ``rst_n``. A core reset
ends the decoded stream at once, in mid-frame if need be, without
``dec_last``, and a consumer that is not reset with it would join the partial
frame to the next one.

The upstream ring node must hold ``ring_in_valid`` low while this block's
``ring_rst_n`` is low and for three ring_clk cycles after it rises. The ring
is broken while any node is in reset, and a node that stops sending in
mid-message abandons the message and starts again with a header after a gap
of at least one cycle.

After either reset the block restores its configuration from the ring-side
registers by itself, within 3 us. Software need not write it again after a
core reset. After a ring reset the registers hold their reset values, and
the core follows them.

3 Clocks
========

``clk`` and ``ring_clk`` are asynchronous. The port budgets are counted from
the mean clock arrival at the block's registers, so the integrator balances
the chip's clock to that arrival. The following table gives the insertion
delays, the mean of the early and late arrival, from the clock ports to the
registers of the layout of commit 97e422e, with extracted wires (``make
report_clocks CLOCK_DB=build/flow/6_final.odb``). The specification,
sections 12.4 and 12.5, gives the trees and the SRAM clock pins.

==========  ======  =========  =========  =========  =========
Clock       Corner  Minimum    Mean       Maximum    Skew
==========  ======  =========  =========  =========  =========
clk         slow    2.752 ns   2.847 ns   3.174 ns   0.422 ns
clk         fast    1.174 ns   1.207 ns   1.323 ns   0.149 ns
ring_clk    slow    3.024 ns   3.040 ns   3.046 ns   0.022 ns
ring_clk    fast    1.288 ns   1.297 ns   1.301 ns   0.012 ns
==========  ======  =========  =========  =========  =========

The Liberty models carry this latency in their clock arcs. In shift both
clocks come from one tester clock at 40 ns, in phase.

4 Notch
=======

The notch is a keep-out for the block. It holds no cell, no wire of any
layer and no pin, so the ADC and its reference may use every layer there,
TopMetal2 included. The sample pins ``smp_*`` lie on the notch's
south-facing edge, facing the ADC.

5 Supply
========

The block's supply pins are its TopMetal1 straps, VDD and VSS, 2.2 um wide at
a pitch of 75.6 um for each net. In the layout of commit 97e422e six more
full-height TopMetal1 straps stand at row ends (VDD at x = 13.18, 837.82 and
1,827.88 um, VSS at 865.48, 1,601.08 and 2,659.48 um), which are supply pins
too (specification, section 12.3). The chip's TopMetal2 straps must cross
all of them at a pitch of 200 um or less for each net, with vias at every
crossing. TopMetal2 over the block is the chip's.

The static drop limit of 3% per rail is shared as follows. The two drops add,
so each level keeps to its own share.

==========================================  ========  ==========
Level                                       Share     At 1.08 V
==========================================  ========  ==========
Block, from the TopMetal1 crossings down    1.5%      16.2 mV
Chip grid, from the pads to the crossings   1.5%      16.2 mV
==========================================  ========  ==========

The block's own drop was computed by the flow's grid analysis with sources
only at the crossings of TopMetal2 straps at a 200 um pitch for each net
(``make ir_crossings`` on the layout of commit 97e422e). At the timer's
default activity of 219 mW, the worst drop is 14.6 mV (1.352%) on VDD and
12.4 mV (1.148%) on VSS, against 14.2 mV (1.315%) and 11.2 mV (1.037%) with
every TopMetal1 pin fed. The sign-off's own analysis at the workload's power is in
the README.

6 Test
======

The tester uses the three modes of the specification, section 2.3. In shift
``test_mode`` and ``scan_en`` are high and both clocks are driven in phase at
40 ns or slower. The 16 chains run from ``scan_in[n]`` to ``scan_out[n]``, 933
or 934 flops each in the layout of commit 97e422e, and
``build/flow/scan_chains.txt`` lists their flops in shift order. Four chains
(12 to 15) pass from ``ring_clk`` flops to ``clk`` flops through a lockup
latch. In capture ``test_mode`` is high and ``scan_en`` low, the reset
synchronizers are bypassed, and ``rst_n`` and ``ring_rst_n`` must be held high
by the tester unless a pattern uses them. The SRAM DOUT capture registers read
unknown content in capture and are unknown sources for pattern generation. In
func both pins are held low.

The SRAMs' BIST ports are not used. Every ``*_BIST_*`` input, including
``A_BIST_EN`` and ``B_BIST_EN``, is tied low in the SRAM wrappers, and
``A_DLY`` and ``B_DLY`` are tied high, as the kit's datasheets recommend.
The memories are not tested by scan, which only reaches their capture
registers.

7 Timing models
===============

The Liberty models are written one corner at a time, without driving cells on
the ports, from the func SDC and the sign-off's parasitics. ``make
check_views`` times each model with the ports' paths and compares it with the
flat timing of the netlist and SPEF of the same corner. The following table
gives the largest difference of slack, model minus block, for each group of
ports (positive where the model is optimistic), from ``make check_views`` on
the views of release 2.4.

============  =======  ==========  ==========  ==========  ==========
Ports         Checks   Slow setup  Slow hold   Fast setup  Fast hold
============  =======  ==========  ==========  ==========  ==========
smp_*         50       +0.4 ps     -0.6 ps     +0.4 ps     -0.5 ps
chip_*        4        -3.3 ps     -1.7 ps     -1.2 ps     +0.5 ps
dec_*         70       -1.6 ps     -1.8 ps     -1.1 ps     -0.8 ps
ring_in_*     18       +0.4 ps     -0.9 ps     +0.3 ps     -0.5 ps
ring_out_*    18       -1.9 ps     +1.3 ps     -1.1 ps     +0.6 ps
scan_*        56       -2.6 ps     -1.7 ps     -1.1 ps     +0.6 ps
============  =======  ==========  ==========  ==========  ==========

The models leave out two exceptions of the SDC, and are optimistic on the
paths under them. The bounded reset inputs (``set_max_delay
-ignore_clock_latency`` from ``rst_n`` and ``ring_rst_n``) and the bounded
crossing from ``clk`` to ``ring_clk`` (on ``scan_in[12]`` to ``scan_in[15]``
in the layout of release 2.4) cannot be written as arcs without the clock
latency, so the models read those checks up to 2.63 ns (slow) and 1.13 ns
(fast) looser than the block. The chip must time the reset inputs as the block's SDC
does. The hold false paths on the same inputs are carried. The bound from
``ring_clk`` to ``clk`` and its hold false path reach no port. The models
hold for func only.

8 Hand-off files
================

``make handoff`` writes the following files into ``build/handoff`` from the
signed-off layout, after ``make signoff``. Where a file is made by an
earlier target and copied, the table names that target.

==============================================  ===================  =====================================
File                                            Made by              Content
==============================================  ===================  =====================================
``evenlode_rxb.gds``                            ``make gds``         layout, SRAMs as the kit's cells
``evenlode_rxb.lef``                            ``make handoff``     abstract, obstructions over the L
``lib/evenlode_rxb_slow_1p08V_125C.lib``        ``make handoff``     timing model, slow corner
``lib/evenlode_rxb_fast_1p32V_m40C.lib``        ``make handoff``     timing model, fast corner
``evenlode_rxb.v``                              ``make final``       final netlist, without fill cells
``spef/*.spef``                                 ``make signoff``     parasitics at slow, typical and fast
``sdc/*.sdc``                                   ``make handoff``     constraints of func, shift and capture
``evenlode_rxb_pins.txt``                       ``make handoff``     pin list: name, side, layer, position
``evenlode_rxb_loops.rpt``                      ``make handoff``     state-metric loop report, slow corner
==============================================  ===================  =====================================

``make check_views`` then checks the LEF and the models as sections 1 and 7
describe.

9 Two-engine derivative
=======================

``evenlode_rxb_dual`` is delivered the same way as ``evenlode_rxb``, with
the same ports, pin sides, modes, resets, test and supply rules as sections 2
to 8 give, and with the differences below. Its views are written by ``make
LEVEL=evenlode_rxb_dual handoff`` into ``build/dual/handoff``, with the
level's name in every file name and cell name, and ``make
LEVEL=evenlode_rxb_dual check_views`` checks them.

9.1 Outline and pins
--------------------

The outline is an L of the same shape, 3,420.48 x 2,283.12 um with a notch of
1,368.00 x 797.58 um at the northeast corner (specification, section 14.3).
The ring, scan, test, clock and reset pins lie at 0.74 to 0.98 of the south
edge, and the ``chip_*`` and ``dec_*`` pins at 0.40 to 0.52 of the west
edge. The samples enter on the notch's south-facing edge.

9.2 Clocks
----------

The insertion delays to the registers of the layout of commit 97e422e, with
extracted wires, are given in the following table as in section 3 (``make
LEVEL=evenlode_rxb_dual report_clocks CLOCK_DB=build/dual/flow/6_final.odb``).
The specification, section 14.6, gives the trees and the SRAM clock pins.

==========  ======  =========  =========  =========  =========
Clock       Corner  Minimum    Mean       Maximum    Skew
==========  ======  =========  =========  =========  =========
clk         slow    2.393 ns   2.491 ns   2.559 ns   0.166 ns
clk         fast    1.071 ns   1.117 ns   1.143 ns   0.072 ns
ring_clk    slow    2.742 ns   2.759 ns   2.766 ns   0.023 ns
ring_clk    fast    1.169 ns   1.176 ns   1.179 ns   0.010 ns
==========  ======  =========  =========  =========  =========

9.3 Supply
----------

The grid and the supply pins are those of section 5, with the derivative's
own six row-end straps in the layout of commit 97e422e (VDD at x = 13.18 and
1,697.08 um, VSS at 865.48, 2,049.38, 2,582.66 and 3,407.30 um), which must
be crossed by the chip's TopMetal2 like the others (specification, section
14.5). The block keeps to the same share of 1.5% (16.2 mV). Fed only at
TopMetal2 crossings at a 200 um pitch, at the timer's default activity of
344 mW, the worst drop is 10.6 mV (0.981%) on VDD and 7.86 mV (0.728%) on
VSS, against 10.0 mV (0.926%) and 7.29 mV (0.675%) with every TopMetal1 pin
fed (``make LEVEL=evenlode_rxb_dual ir_crossings`` on the layout of commit
97e422e).

9.4 Test
--------

In the layout of commit 97e422e the 16 chains hold 1,551 or 1,552 flops each,
listed in ``build/dual/flow/scan_chains.txt``. Four chains (12 to 15) pass
from ``ring_clk`` flops to ``clk`` flops through a lockup latch. The twelve
SRAMs are tied off as in section 6, and their 20 enables stay low in shift.

9.5 Timing models
-----------------

The models of the derivative leave out the same exceptions as section 7
describes and keep within the same tolerance elsewhere. The largest
differences of slack, model minus block, are given in the following table.
The checks left out read up to 2.44 ns (slow) and 1.06 ns (fast) looser than
the block (``make LEVEL=evenlode_rxb_dual check_views`` in the release run of
2.0).

============  =======  ==========  ==========  ==========  ==========
Ports         Checks   Slow setup  Slow hold   Fast setup  Fast hold
============  =======  ==========  ==========  ==========  ==========
smp_*         50       +2.8 ps     -3.3 ps     +2.5 ps     -2.8 ps
chip_*        4        -4.5 ps     +3.6 ps     -3.4 ps     +2.6 ps
dec_*         70       -4.6 ps     -2.8 ps     -3.3 ps     -2.6 ps
ring_in_*     18       -0.2 ps     -0.7 ps     +0.2 ps     -0.4 ps
ring_out_*    18       -3.0 ps     +1.2 ps     -0.9 ps     +0.5 ps
scan_*        56       -5.1 ps     -4.0 ps     -3.8 ps     -2.8 ps
============  =======  ==========  ==========  ==========  ==========

The loop report ``evenlode_rxb_dual_loops.rpt`` times the 1,056 state-metric
endpoints with the sign-off's slow parasitics as extracted. On the views of
release 2.3 their worst slack is +0.841 ns (engine 1's forward unit), with
no exception on any loop path. The sign-off's own slack check, which reads the same paths with 1.12
times the extracted capacitance, passed.
