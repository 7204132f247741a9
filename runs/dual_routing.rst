.. ------------------------------------------------------------------
.. dual_routing.rst  global-routing overflow of the derivative
.. ------------------------------------------------------------------

===================================================
Run record: global-routing overflow of the derivative
===================================================

1 Where and why
===============

On the first full pass (9afc352) global routing left 141 gcell edges over
the adjusted capacity at its first route and 136 after the repair, each one
or two tracks over, all with free tracks::

    [INFO GRT-9010] 141 gcell edges exceed the adjusted capacity by 142 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (619.2, 892.8) (648.0, 921.6) um: 111% of what detailed routing can fill
    Metal1 7, Metal2 49, Metal3 48, Metal4 22, Metal5 16 (Total Congestion)

The congestion report and a map of its edges over the placed cells put them
in two patches: engine 0 west of x = 420 um at y = 1,050 to 1,360 um, and
engine 1 at x = 540 to 860 um, y = 700 to 915 um. None lay at a macro edge,
in a bank channel, at the notch corner, on a region border or on the clock
trunk. Their nets are the SISO window's ``apriori_sum`` and ``parity``
registers and the mux trees that read them; 55% of the cells around the
tightest area are sg13g2_a22oi_1. The patches were no denser than their
regions (65% against 63% in 28.8 um bins). Lines of edges follow the
TopMetal1 straps, whose via stacks take tracks at every rail.

2 Trials
========

Each trial ran placement, the clock tree and global routing on its own copy
at four or six threads, and was judged at global routing, as given in the
following table.

=========================================  ======  ===========  ==========
Trial                                      Edges   After        Setup (ns)
                                                   repair
=========================================  ======  ===========  ==========
First pass                                 141     136          +0.331
Adjustments also set for the placer        153     not run      n/a
Row-end straps (drop record)               92      143          +0.268
Same, density 0.65                         77      74           +0.426
Same, density 0.62                         145     205          +0.475
Density 0.65, a22oi_1 one site apart       16      not run
Same, derived adjustments                  4       3            +0.400
Same, placer aimed at 0.9 of capacity      10      not run
Row-end straps, derived adjustments        11      13           +0.261
=========================================  ======  ===========  ==========

Density did not act in one direction. The spaced a22oi_1 cells left the
fewest edges, and that layout was routed to GDS (0 violations, flow setup
+0.141 ns), but ``signoff run --only slack`` then read setup at -0.221 ns::

    u_core.g_engine[1].u_engine.u_siso.u_acquisition.both_negated[8]  -0.2213
    ... _068488_/Y (sg13g2_nand4_1)  118.56 fF  slew 2.119  delay 1.772

The spread mux tree left a sg13g2_nand4_1 driving 119 fF, which the flow's
own extraction put at 104 fF, on a path of the acquisition unit's state
metrics. Density and spacing were therefore left as on the first pass.

3 Adjustments
=============

The remaining edges lay against capacity that the flow held back by layer
without a derivation (Metal1 0.80, Metal2 0.55, Metal3 0.35, Metal4 and
Metal5 0.10). ``make route_fill`` on the first pass, which routed with no
violation, gave the share of each layer's tracks that its routes filled::

    Layer      Mean    99%  99.9%  Largest
    Metal1     0.02   0.11   0.18     0.38
    Metal2     0.23   0.48   0.57     0.72
    Metal3     0.31   0.70   0.79     0.90
    Metal4     0.21   0.85   1.02     1.17
    Metal5     0.15   0.76   0.89     1.02

The adjustments now hold the global router to the 99.9th percentile fill,
rounded to keep a margin: Metal2 0.45 and Metal3 0.25, with Metal1 at 0.80
and Metal4 and Metal5 at 0.10 (specification, section 14.8). Raising the
router's iteration limit to 50 changed nothing at any stage.

4 Result
========

The derivative was routed to GDS with the row-end straps of the drop record
and the derived adjustments (commit d0f0e1c), at eight threads in 13.1
minutes. The figures before and after are given in the following table.

=====================================  ================  ================
Figure                                 First pass        Final
=====================================  ================  ================
Edges over, first route                141               11
Edges over at detailed routing         136               13
Setup after the repair at GR (ns)      +0.331            +0.261
Detailed routing violations            0                 0
Flow setup, hold after routing (ns)    +0.314, +0.075    +0.161, +0.082
Sign-off setup, hold (ns)              +0.189, +0.108    see the record
                                                         run
=====================================  ================  ================

Thirteen edges remain one track over the adjusted capacity, all with free
tracks, so detailed routing does not start with none. No trial that kept
the sign-off's timing cleared them.
