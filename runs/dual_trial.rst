.. ------------------------------------------------------------------
.. dual_trial.rst  derivative trial placement and frozen outline
.. ------------------------------------------------------------------

==========================================================
Run record: derivative trial placement and frozen outline
==========================================================

1 Runs
======

``make LEVEL=evenlode_rxb_dual place`` and ``make LEVEL=evenlode_rxb_dual
placed_paths`` at the level commit eccac9c, first on the trial outline and
then on the frozen one. Each run is synthesis (148,071 cells, 24,465 flops),
the floorplan with the twelve macros placed by query, the scan swap of every
flop, the power grid, timing-driven global placement, scan stitching into 16
chains, design repair and detailed placement, in under a minute of wall time
on 7 and 8 threads. Timing is at the slow corner with ideal clocks, scan
flops and clock gates in place, 5% derates and 235 ps of setup uncertainty,
on placement parasitics.

The trial outline came from the synthesis estimate: 3,420.00 x 2,279.34 um
(7,125 sites by 603 rows) with the notch of 1,368.00 x 797.58 um. Engine 0
stands against the north edge and engine 1, mirrored, against the south
edge, each with its outer bank pair at the west corner and its parity memory
beside the pair. The buffers stand against the east edge in the loader
column, and the ring, scan, clock and reset pins at 0.74 to 0.98 of the
south edge.

2 Results on the trial outline
==============================

The main figures are given in the following table.

==================================  ====================
Figure                              Value
==================================  ====================
Instances placed                    162,903
Cell area                           2,793,156 um2
Macro area                          1,308,262 um2
Utilization over the L              62.1%
Setup WNS, TNS (func)               +0.327 ns, 0.000 ns
Hold WNS before the clock tree      -0.514 ns
Power grid                          VDD and VSS connected
==================================  ====================

The worst placed slack is inside 5% of the period (-0.39 ns or better)
without any change, so no path needed a fix before the outline was frozen.
The region densities are given in the following table. "Own in" is the share
of a region's own cells that stand inside it.

===========  ========================  ==========  =======  ======
Region       Box (um)                  Cells um2   Density  Own in
===========  ========================  ==========  =======  ======
Engine 0     0 1026 2052 2279          1,098,227   58.9%    94.2%
Engine 1     0 0 2531 1026             1,092,503   57.9%    92.2%
Front end    2052 1026 3420 1482         349,704   56.9%    74.6%
Loader       2531 0 3420 1026            252,722   57.9%    99.6%
Output       0 912 410 1185               66,866   61.1%     9.4%
===========  ========================  ==========  =======  ======

Every macro stands wholly inside its region. Most of the output stream's
16,371 um2 of cells and a quarter of the front end's stand outside their
own regions, and no region is denser than 61.1%.

Both engines' a-priori reads are the same shape, mirrored. The bank DOUT to
capture register segment has +0.564 ns in both, and the capture registers
through the four-bank mux +4.816 ns (engine 0) and +5.522 ns (engine 1).

3 Frame load from the buffers
=============================

The frame load runs from the buffers' read registers in the southeast to
each engine's word register, then to the lane registers and into the banks
and parity memory. The worst setup path of each stage is given in the
following table, on the frozen outline, with the trial outline's figure in
the last column.

===========================================  ===========  ==========
Stage                                        Frozen (ns)  Trial (ns)
===========================================  ===========  ==========
Address and enable into the buffers          +6.475       +6.556
Buffers to read registers                    +0.491       +0.492
Engine 0 read request to the loader          +5.207       n/a
Engine 0 read registers to word              +3.531       +3.388
Engine 0 word to lane registers              +3.855       +3.967
Engine 0 lane registers to memories          +4.985       +5.253
Engine 1 read request to the loader          +5.404       n/a
Engine 1 read registers to word              +3.516       +3.377
Engine 1 word to lane registers              +5.195       +5.264
Engine 1 lane registers to memories          +6.199       +6.230
===========================================  ===========  ==========

On the trial outline the request stage was read from the request registers
to anything, which gave their own address counter, so it has no figure
there. The longest stage is the read registers to engine 0's word, about
4 mm of wire: a buffer read register drives the 64-bit read mux, one repair
buffer and the engine's load mux, and arrives at 3.73 ns::

    u_core.u_loader.u_buffer_1.rdata[59]/Q          1.098   1.098 ^  (slew 1.276)
    u_core.u_loader._1461_/X         mux2_1         1.061   2.159 ^
    rebuffer25245/X                  buf_2          0.878   3.037 ^
    u_core.g_engine[0].u_engine._052162_/X  mux2_1  0.695   3.732 ^
    slack 3.531 (MET)

Every stage has at least 3.3 ns in hand, so neither the placement of the
register stages along the route nor an RTL pipeline stage is needed.

4 Frozen outline
================

The outline was frozen from the trial's placed cell area at 62% over the
L's core (specification, section 14.3). The run on the frozen outline of
3,420.48 x 2,283.12 um placed 162,710 instances with 2,792,340 um2 of cells
at 62.0% over the L. Its worst placed setup slack is -0.098 ns, on the
recovery check from the core reset synchronizer to engine 0's registers
across the die, which is inside the 5% and met +0.373 ns once the clock tree
is built. The region densities are 58.9% (engine 0), 57.6% (engine 1), 56.6%
(front end), 57.6% (loader) and 61.8% (output).

5 Not checked here
==================

Hold is not judged before the clock tree. Routing congestion is not judged
at placement; global routing of the frozen outline is in the run record of
the derivative's first full pass.
