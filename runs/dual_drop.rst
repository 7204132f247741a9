.. ------------------------------------------------------------------
.. dual_drop.rst  supply drop of the derivative, VDD against VSS
.. ------------------------------------------------------------------

==================================================
Run record: supply drop of the derivative by net
==================================================

1 Question
==========

``make ir_crossings`` read the derivative's first pass at 300 mW as 5.96 mV
on VDD and 14.00 mV on VSS, fed at the chip's 200 um TopMetal2 crossings,
while release 1.0 at 193 mW read 9.4 mV on VDD and 12.4 mV on VSS. The grid
is the same for both nets, and fed at every pin the derivative still read
5.41 against 13.60 mV, so the crossings are not the cause.

2 Cause
=======

The voltage of every instance pin (``ir_crossings/NET_voltage.csv``) was
sorted and the worst points were grouped. The worst VSS points all stand at
x = 858 to 867 um, at the west end of the rows beside the bank pairs of
both engines::

    VSS 13.97 mV  859.2, 1712.2  g_engine[0] ... writeback_extrinsic[4]
    VSS 12.37 mV  863.8,  397.3  clkbuf_11_6_0_clk
    VSS 12.71 mV 2933.3, 1221.3  u_carrier._2846_
    VDD  5.96 mV 2139.6,  513.8  g_engine[1] ..._070174_

The grid's shapes there were listed from the routed database. Those rows
start at 857.76 um, past the banks' 40 um halo. The VSS TopMetal1 strap
nearest them lies at 854.18 to 856.38 um, 1.4 um short of the rows, so the
first VSS via stack of those rails is at 929.9 um, and 73 um of rail are fed
from one side. The VDD rails reach a strap at 892.1 um, 35 um in. A stub of
length L fed from one end drops four times as much as a span of L fed from
both ends. The same was found at every row end of the L, as given in the
following table, and on release 1.0, whose worst VDD point (837, 1157 um)
lies at rows that start at 834.72 um beside the parity memory, with the VDD
strap at 816.38 um.

============================  =============  =============
Row end                       VDD strap      VSS strap
============================  =============  =============
Core west edge, 10.08         51.4 um in     13.6 um in
Beside the banks, 857.76      35.3 um in     73.1 um in
Beside the parity, 1682.40    42.3 um in     4.5 um in
Notch, 2052.48                25.4 um in     63.2 um in
Buffers, 2585.76              29.5 um in     67.3 um in
Core east edge, 3410.40       22.5 um in     60.3 um in
============================  =============  =============

Which net suffers depends on where the halos, the notch and the core edges
fall against the strap offset. The second point, the carrier's multiplier
at (2933, 1221 um), is a full span: its cells sit on a VDD strap and midway
between two VSS straps (2895.5 and 2971.1 um), so VSS reads 12.7 mV there
and VDD 5.8 mV.

3 Fix
=====

``flow/pdn.tcl`` now adds, on the derivative only, a full-height TopMetal1
strap of a net at each row end whose first strap of that net lies more than
half a pitch (37.8 um) in. Six straps were added (VDD at 13.18 and 1697.08
um, VSS at 865.48, 2049.38, 2582.66 and 3407.30 um). The grid generator
left out, without a message, an end strap 3.3 um from a grid strap and
kept one 8 um away, so end straps keep 8 um clear. The layout was placed
and routed again with the derived routing adjustments of the overflow
record, and ``make ir_crossings`` gave the following.

=================================  ===============  ===============
Figure at 300 mW                   First pass       Row-end straps
=================================  ===============  ===============
VDD, fed at the crossings          5.96 mV          6.02 mV
VSS, fed at the crossings          14.00 mV         12.20 mV
VDD, every pin fed                 5.41 mV          5.62 mV
VSS, every pin fed                 13.60 mV         11.60 mV
Worst within 15 um of a row end    VDD 5.56 mV,     VDD 5.63 mV,
                                   VSS 13.97 mV     VSS 3.34 mV
=================================  ===============  ===============

The row ends no longer set the drop. The worst VSS point is now the
carrier's cluster mid-span (12.2 mV at 2936, 1206 um), and VDD's is also in
the carrier (6.0 mV). The remaining difference between the nets is where
that cluster stands against the two nets' straps, which only a closer pitch
would lower. It is within the 16.2 mV share (75%), so the pitch is kept.
The released layout keeps its grid, and its two worst points are explained
in the specification, section 12.3.

A trial layout with the same straps but a different placement (density 0.65
and spaced a22oi_1 cells, not kept) read 8.62 mV on VDD and 8.22 mV on VSS,
because its carrier cluster fell elsewhere against the straps.
