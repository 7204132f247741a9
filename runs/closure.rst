.. ------------------------------------------------------------------
.. closure.rst  bank gap, post-route repair and the whole DRC deck
.. ------------------------------------------------------------------

Bank gap, post-route repair and the whole DRC deck
==================================================

The layout of the first full sign-off (commit 27507f3, rebuilt from 03a9846)
was closed against four things that sign-off had not checked: the limits of
RTL freeze, the kit's extra DRC rules, the seams between abutting SRAMs and
a repair stage on extracted parasitics. The layout of 03a9846 was rebuilt
first, as the reference for the figures before each change. Its routed
database was identical to the signed-off one (the same setup slack, +0.176
ns by the flow's extraction, and the same hold, +0.053 ns).

Limits
------

The limits of RTL freeze set the planned size to 102,000 cells and add a goal
on the die area, 4,775,200 to 4,775,300 um2. The size check's bar became
153,000 synthesized cells against 89,616, and the pending row on the doubled
planned size was removed. The goal holds the sign-off to the frozen L
(2,676.48 x 1,784.16 um, 4,775,269 um2).

Bank gap
--------

The two banks of each pair abutted, and the final stage's router check
warned about them.

::

    [WARNING DRT-9957] 2 pair(s) of macros abut, and their pins or obstructions
    meet or are too near (first: g_engine\[0\].u_engine.u_bank_0.u_macro and
    g_engine\[0\].u_engine.u_bank_1.u_macro).

The datasheet of the two-port macro states no rule for placement side by
side. A look at the macro's layout with KLayout found NWell, Metal3 (393
shapes on each side edge) and DigiBnd drawn up to the side edges, Metal1
0.205 um and the Metal2 obstruction 0.31 um inside them. The black boxes of
sign-off see none of this. The banks now stand the widest spacing of these
layers apart (NW.b1, 1.80 um), rounded up to the site grid, 2.03 um. The 22
Metal5 straps of the two pairs run on across the gaps, so that each pair is
fed as one. The route check now fails on the warning, and the floorplan check
on banks that abut. Both were seen to fail on the layout of 03a9846.

The a-priori read path of the engine (bank DOUT into the capture registers,
then through the four-bank mux into the fetch registers) was timed with the
flow's extraction before and after, in the final stage's report. The east
banks moved 2.03 um further from the mux.

======================================  =======  ==========  ==========
Segment                                 Corner   Before      After
======================================  =======  ==========  ==========
Bank DOUT to capture registers, setup   slow     +0.476 ns   +0.511 ns
Bank DOUT to capture registers, hold    fast     +2.144 ns   +2.174 ns
Capture registers through mux, setup    slow     +4.475 ns   +4.422 ns
Capture registers through mux, hold     fast     +0.411 ns   +0.455 ns
Router warnings DRT-9957                         1           0
======================================  =======  ==========  ==========

Post-route repair
-----------------

The stage between detailed routing and the final checks (specification,
section 12.7) extracts the routed layout, times the three modes at slow and
fast and repairs to setup 0.05 ns and hold 0.05 ns. On the new floorplan it
found no setup, slew, capacitance or fanout violation and one hold endpoint
under the margin (``u_ring_reset.stage_1``, scan data, +0.046 ns in shift at
fast). It inserted 190 cells and resized 14 (together 179 ``buf_1``, 8
larger buffers and 17 delay cells), and routed 387 nets again with 0
violations left.
Its report (``build/flow/5_2_eco.rpt``) gives the following figures.

::

    Check                     Before    After
    setup    slow              0.253    0.253
    hold     slow              0.223    0.244
    hold     fast              0.055    0.055
    hold     shift_fast        0.046    0.100
    slew     violations            0        0

A first trial of the stage, on the layout of 03a9846, read the routed
database without annotating the extraction, and so repaired on wires of no load: 1,028 cells were resized.
The stage now writes the extraction as SPEF and reads it back before it
times anything.

Surviving mutant
----------------

The README named the survivor as ``u_loader.fill_buffer`` held at 1, the
record of the first full sign-off as ``u_loader.buffer_free[0]`` stuck at 0.
A fresh mutants run settled it as the second, which is the mutant itself;
the first is its effect.

::

    survivor 11 (all): rtl/rxb_loader.sv:123: u_loader.buffer_free[0] stuck
      at 0 in '!buffer_free[0]', in the logic of u_loader.fill_buffer

The mutant sets ``fill_buffer`` to 1 at every frame start. That register is
read only when both ping-pong buffers are full, and at every such moment the
two designs agree (specification, section 13). The one_engine run, which
drops and counts a frame, passes with the mutant on and prints the same
lines as without it. ``make mutant_proof`` then proved the frame loader with
the mutant equal to the original, from reset with every loader input free.

::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate
      of mode reset, with registers free (not paired one to one), assuming
      the run starts from a reset, 2 ticks of clk: rst_n=0

It took 1.4 minutes. The same run on a mutant that inverts the dispatched
engine ends NOT-EQUIVALENT (exit 1) in 9 seconds (``make mutant_proof_bad``).
A plain property search of the same comparison (abc pdr) gave no verdict in
26 minutes and was stopped, and is not counted. The sign-off's own analysis
still lists the mutant as a survivor, within the bar (29 of 30 caught).

The kit's whole DRC deck
------------------------

The configuration no longer leaves the kit's extra rules out, so every full
sign-off runs the main and the extra rules (862 KLayout rules in all), with
the density rules left to the chip after its fill. The deck was first run
alone on the layout of 03a9846 (``signoff run --only drc`` with the extra
rules in), and then as part of the full sign-off of the new layout. Both
found no marker, so no layout script changed for the deck.

=====================================  =====================  =====================
Figure                                 Layout of 03a9846      Layout of 6e6c184
=====================================  =====================  =====================
Rules run                              862                    862
Markers, main rules                    0                      0
Markers, extra rules (six parts)       0                      0
Markers, wells                         0                      0
DRC time                               71.8 min               77.5 min
=====================================  =====================  =====================

Both runs shared the machine with other work, and the first of the six extra
parts took most of the time on one core. The SRAMs stay black boxes in the
deck, as section 12.2 of the specification notes.

Sign-off of the new layout
--------------------------

A clean clone of commit 6e6c184 (bank gap, repair stage, extra rules) ran
``make signoff`` in 87.4 minutes and gave SIGNOFF PASS, 29 checks passed,
with the lock not applicable in that clone. The goals and size checks read
as follows.

::

    goals   bench_frame_cycles   pass 31214 (at most 31700)
            die_area_um2/min     pass 4.7753e+06 (at least 4.7752e+06)
            die_area_um2/max     pass 4.7753e+06 (at most 4.7753e+06)
    size    cells                pass 82620 cells (at most 1.53e+05), buffers
                                 and ties aside; 102000 planned

The main figures before and after are given in the following table.

==============================  ====================  ====================
Figure                          27507f3               6e6c184
==============================  ====================  ====================
Setup slack, slow               +0.133 ns             +0.149 ns
Hold slack, fast                +0.048 ns             +0.092 ns
Cell area                       1,732,144 um2         1,729,900 um2
Wire length                     5,499,212 um          5,504,500 um
Power, workload                 96.73 mW              96.76 mW
IR drop, worst rail             0.095%                0.104%
DRC rules run                   main only             main and extra, 862
==============================  ====================  ====================

Left unchecked: the density rules, the inside of the SRAMs, and 39 of 45,391
compare points of the RTL check, which rest on 20,000 random cycles.
