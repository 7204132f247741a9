.. ------------------------------------------------------------------
.. specification.rst  evenlode-rxb datasheet and specification
.. ------------------------------------------------------------------

==========================================
evenlode-rxb receive block: specification
==========================================

1 Design
========

evenlode-rxb is the receive block of a deep-space transponder. It tracks a
residual-carrier PM uplink, recovers the CCSDS T4B ranging code and regenerates
it for the downlink modulator, and decodes a data channel coded with the
rate-1/2 CCSDS turbo code (K = 1784). The block is hardened flat on IHP SG13G2
as one level, ``evenlode_rxb``, with a core clock of 127.5 MHz (7.843 ns).

The data flow is a single chain. Complex baseband samples enter on ``smp_*``.
The carrier loop removes the carrier, the chip filter produces prompt chips
and 6-bit soft symbols, the correlator bank decides the phase of each ranging
code component, and the code regenerator sends the regenerated chips on
``chip_*``. The frame loader finds the attached sync marker, packs the code
symbols of each frame into one of two ping-pong buffers and dispatches the
frame to a turbo engine. The engines decode and the output stream sends the
decoded frames, in arrival order, on ``dec_*``. Configuration and status pass
over a daisy-chained register ring on its own clock.

1.1 Units
---------

The units, their instances and their contents are listed in the following
table, with the cells and flops of the first synthesis (slow corner, before
the scan swap).

======================  ====================  ==========================================  ======  ======
Unit                    Instance              Contents                                     Cells   Flops
======================  ====================  ==========================================  ======  ======
Carrier loop            u_carrier             32-bit NCO, sine and cosine table, mixer,    2,586     234
                                              loop filter
Chip filter and timing  u_chipmf              chip and symbol timing loops, prompt         5,248     574
                                              chips, 6-bit soft symbols
Correlator bank         u_corr                75 correlators, clock phase, decision       14,831   2,456
Code regenerator        u_regen               T4B recombination, chip output register        254      24
Frame loader            u_loader              marker search, lock and loss, packing,       1,711     420
                                              two buffers, engine dispatch
Turbo engine            g_engine[0].u_engine  load, SISO, interleaver, bank control,      60,131   9,876
                                              read-out
Output stream           u_out                 in-order arbitration, 32-bit packer,           719     185
                                              skid buffer
Register ring           u_ring                ring node, registers, clock-domain           3,530     814
                                              handshakes
Total                                                                                     89,112  14,587
======================  ====================  ==========================================  ======  ======

``NUM_ENGINES`` is the sizing parameter of the top (1 to 3), and the engines
are instantiated as ``g_engine[n].u_engine``. It is set to 1, the value whose
cell count comes nearest the planned 102,000: one engine gives 89,112 cells
and two give 148,319. An engine is about 60,000 cells, against the 35,000 of
the first plan, so the corrected planned size of the block is 89,000 cells
and seven macros.

1.2 Rates
---------

Samples arrive at most once in any four cycles, which is 31.875 MS/s. With the
fewest samples per symbol, two, a frame of 3,640 symbols (the 64-symbol
attached sync marker and 3,576 code symbols) arrives every 29,120 cycles,
which is 7.81 Mbit/s of decoded data. That is the end-to-end ceiling of the
block.

The engine capacity is NUM_ENGINES x 1784 x f_clk / frame_cycles. One engine
decodes a frame in 31,214 cycles, which is 7.29 Mbit/s (7.18 Mbit/s at the
limit of 31,700 cycles). With one engine the engine, not the sample port, is
the ceiling: at the highest sample rate and two samples per symbol the
buffers fill slowly and about one frame in fifteen is dropped and counted by
the rule of section 7.4. Below 7.29 Mbit/s of frames, for example at three
samples per symbol, no frame is dropped. A second engine would lift the
ceiling to the sample port's, at 148,000 cells.

1.3 RTL freeze
--------------

The RTL is frozen at commit e07185b. The changes before freeze were those
that the first full pass called for: the SISO clock runs during reset (a
failing run of the testbench from a random start), and the decoded-stream
port loads only with a word (the four-state reset simulation). The outline
was fixed at the same time (section 12.1). After freeze an RTL change needs a
reason from a report, a review finding or a failing test, and is recorded
with it.

2 Clocks, resets and test modes
===============================

2.1 Clocks
----------

The following table lists the clocks.

==========  ===========  =========================================================
Clock       Frequency    Logic
==========  ===========  =========================================================
clk         127.5 MHz    every unit except the ring node
ring_clk    20 MHz       ring node, ring-side registers, ring-side handshake
==========  ===========  =========================================================

The two clocks are asynchronous. Every signal that crosses between them goes
through a two-flop synchronizer (``rxb_sync``), either as a level that is
static while read (the ready levels) or as the request or acknowledge of a
four-phase handshake whose data is held in a register that does not change
while the request is high (qualified crossing). No divided or generated clock
leaves the block. Clock gates are ``rxb_clock_gate`` cells around
``sg13g2_slgcp_1``, with the test enable driven by ``scan_en``. They gate the
SISO of each engine while it is idle, the correlator accumulators, which
change only with a chip, and each of the 32 entries of the SISO's store of
forward metrics, of which one is written in a cycle. The store's gates take
the ungated clock with the SISO's enable in their own, so that no gate
stands behind another. The SISO's gate is open while the core is in reset,
so that every SISO flop takes its reset.

2.2 Resets
----------

``rst_n`` resets the clk domain and ``ring_rst_n`` resets the ring_clk domain.
Each is asserted asynchronously and released through a two-flop reset
synchronizer (``rxb_reset_sync``) in its own domain. A reset of one domain
alone leaves the other domain running.

While the core is in reset, ``smp_valid`` is ignored, ``dec_valid`` and
``chip_strobe`` are low, and the core drops every frame in flight, including a
partial decoded frame on ``dec_*``. The ring node keeps forwarding flits, and
a register read returns the ring-side copy. Once the core leaves reset, its
configuration copy holds the reset values until the ring side has sent the
whole configuration again (section 10.1), which takes at most 3 us. The
core's status handshake waits 32 clk cycles after the reset before its first
transfer, so that the ring side has let go of a request that the reset
cleared (section 10.1).

While the ring node is in reset, ``ring_out_valid`` is low and flits on
``ring_in_*`` are lost. The ring is broken while any node is in reset. The
upstream node must hold ``ring_in_valid`` low while this node is in reset and
for three ring_clk cycles after ``ring_rst_n`` rises. After a ring reset the
ring-side registers hold their reset values, and the ring side sends them to
the core, so that the core returns to the default configuration too. The core
keeps decoding frames while the ring is in reset.

2.3 Test modes
--------------

The following table gives the three modes.

=========  ==========  =========  ===========  ==============
Mode       test_mode   scan_en    clk period   ring_clk period
=========  ==========  =========  ===========  ==============
func       0           0          7.843 ns     50 ns
shift      1           1          40 ns        40 ns, in phase
capture    1           0          7.843 ns     50 ns
=========  ==========  =========  ===========  ==============

In test mode the reset synchronizers are bypassed, so that the reset pins
control the flops. While ``scan_en`` is high every SRAM enable is forced off,
so that shifting writes no memory, and every clock gate is open. The 16 scan
chains are stitched after the first global placement. A chain that passes
from ring_clk flops to clk flops does so through a lockup latch. In capture
the SRAM DOUT capture registers read unknown content, and they are listed as
unknown sources for pattern generation.

3 Interfaces
============

The ports, the ring protocol and the register map are specified in the
interface description (evenlode-rxb interface, sections 1 to 4). The port
budgets are counted from the mean clock arrival at the registers, since the
chip integrator balances its clock to the block's registers. The following
table lists them.

==============  ==========  ============================  ===============
Ports           Direction   Budget                        Reference
==============  ==========  ============================  ===============
smp_*           in          2.75 ns input delay           clk
chip_*          out         3.14 ns output delay          clk
dec_*           in, out     3.92 ns input and output      clk
ring_in_*       in          45% of 50 ns                  ring_clk
ring_out_*      out         45% of 50 ns                  ring_clk
scan_in         in          8.0 ns in shift, 2.75 ns      clk
                            otherwise
scan_out        out         8.0 ns in shift, 3.14 ns      clk
                            otherwise
==============  ==========  ============================  ===============

The scan port delays are this block's own choice. They are set in every mode,
since ``scan_out`` follows the last flop of its chain in func and capture too.

4 Carrier loop
==============

The carrier loop works once per sample. Every figure below is bit-exact and
the reference model computes the same values. Samples are numbered n = 0, 1,
2 and so on from the release of rst_n. The arithmetic is two's complement;
``>>>`` is an arithmetic right shift (rounding towards minus infinity),
``<<`` a left shift, and every 32-bit quantity wraps modulo 2^32.

4.1 NCO and table
-----------------

The NCO phase phi is 32 bits and resets to 0. Sample n is mixed with phi(n).
The table index is j = phi(n)[31:24], and the table holds 10-bit values::

    sin_table[j] = round(511 * sin(2 * pi * (j + 0.5) / 256))
    cos_table[j] = round(511 * cos(2 * pi * (j + 0.5) / 256))

where round() rounds half away from zero. The RTL table is generated by the
reference model and committed with it.

4.2 Mixer
---------

With i and q the 12-bit input sample and c, s the table values, the
quadrature arm of the sample turned back by phi(n) is::

    y(n) = (q * c - i * s) >>> 9

y is a 13-bit signed value (its largest magnitude is 2,892). It carries the
ranging chips and the data symbols, and it is also the phase error. The
in-phase arm holds the residual carrier and is not needed.

4.3 Loop filter
---------------

With kp and ki the proportional and integral shifts of CARRIER_LOOP and f the
CARRIER_FREQ word, and e(n) = y(n) sign-extended to 32 bits::

    integ(n+1) = integ(n) + (e(n-1) << ki)
    phi(n+1)   = phi(n) + f + integ(n+1) + (e(n-1) << kp)

with e(-1) = 0 and integ(0) = 0. The error of a sample thus first changes the
phase step from sample n+1 to n+2, which leaves the sample time to compute
it. When CARRIER_LOOP's enable is 0, e is taken as 0 in both lines and integ
holds its value.

5 Chip filter and timing loops
==============================

5.1 Timing loop
---------------

The chip filter holds two timing loops of one structure, one for the ranging
chips and one for the data symbols. Each works on the stream y(n) and has a
32-bit phase theta (reset 0), a 32-bit integrator (reset 0), a 32-bit one-shot
correction (reset 0) and 24-bit half sums H1 and H2 (reset 0), all wrapping.
For each sample n::

    if theta(n)[31] == 0:  H1 = H1 + y(n)   else:  H2 = H2 + y(n)
    step        = freq + integ + corr
    theta(n+1)  = theta(n) + step
    corr        = 0
    boundary    = theta(n)[31] == 1 and theta(n+1)[31] == 0

At a boundary the current interval m ends with its sums H1(m), H2(m) and its
prompt sum P(m) = H1(m) + H2(m) (24 bits, wrapping); H1 and H2 then restart at
0. For m >= 1 the boundary sum E(m) = H2(m-1) + H1(m) (24 bits, wrapping) joins the late half of
interval m-1 and the early half of interval m, and the transition sign is::

    t = +1   if P(m-1) <  0 and P(m) >= 0
    t = -1   if P(m-1) >= 0 and P(m) <  0
    t =  0   otherwise

and the error is e(m) = t * E(m), 25 bits, sign-extended to 32. When the loop
is enabled, the boundary then sets::

    integ = integ + (e(m) << ki)
    corr  = e(m) << kp

These new values first enter the step of sample n+1. A late local boundary
gives a positive error and speeds the phase up. The interval m = 0 gives no
error. Intervals are counted from reset.

With a frequency word of 0x7FA00000 or more, an interval holds two samples
and at most 2.0059 on average. Each half sum then holds one sample, so E(m)
no longer depends on theta's fraction, and t has no steady sign where each
interval straddles a symbol boundary. In this two-sample mode the boundary
of interval m >= 1 compares the two samples of the interval with the two on
either side of its start. It uses a 23-bit grouping sum G, 23-bit noise and
level sums N and A, a 9-bit count c of the boundaries that the sums have
taken (all reset 0) and theta's own phase in place of e(m). With mag(x) the
ones' complement magnitude of a 24-bit value (x for x >= 0, -x-1
otherwise), held to 32,767, and x[23] the sign bit of x::

    u = min(mag(H2(m) - H1(m)), 32767)       v = min(mag(H1(m) - H2(m-1)), 32767)
    u' = u if H1(m)[23] != H2(m)[23] else 0   v' = v if H2(m-1)[23] != H1(m)[23] else 0
    k = 18 if 16 N >= 6 A,  plus 4 if 16 N >= 9 A,  plus 8 if 16 N >= 10 A
    L = max(8 A, k N) >> min(floor(log2(c)), 8)
    h = 2^13 - (theta(n+1) >> 17)

Both differences wrap at 24 bits like the half sums. theta(n+1) is the phase
of the first sample after the boundary, below 2^31, so h lies in -8,191 to
8,192. The mode also keeps three move counts of the received clock (all
reset 0, and 0 outside the mode): the period P between the last two moves
(13 bits, 0 while unknown), the boundaries r since the last move (13 bits,
held to 8,191) and the boundaries z that G has stayed above 0 (6 bits, held
to 63). The limit of G at boundary m depends on where r lies against P::

    L' = (L >> 1) + (L >> 3)   if P != 0 and P + 6 <= r <= P + 24 and 16 N < 9 A
    L' = 2 L                   if P != 0 and r + 24 < P
    L' = L                     otherwise

When the loop is enabled the boundary sets, with N, A, c, P, r and z as
they were before it::

    if c >= 32:  s = max(G + u' - v', 0),  slip = s > L'
    else:        s = 0,                    slip = false
    if slip:     G = 0, corr = 2^31
    else:        G = s, corr = h << kp
    if c < 256:  N = N + min(u, v),               A = A + |u' - v'|,               c = c + 1
    else:        N = N - (N >> 8) + min(u, v),    A = A - (A >> 8) + |u' - v'|

and then, where c is 256 after it, with r+ = min(r + 1, 8191) and r+ - z
taken to 13 bits, wrapping::

    if slip:     P = 0 if r+ = 8191,  r+ - z if r+ - z >= 64,  else P unchanged
                 r = z,  z = 0
    else:        r = r+,  z = min(z + 1, 63) if G > 0 else 0

P, r and z are not changed before c reaches 256, and integ keeps its value
in this mode. When the loop is disabled G, N, A, c, P, r and z hold, as
integ and corr do in the normal mode. N and A stay below 2^23, and L below
2^23.

These rules act as follows:

- In the right grouping, where each interval lies inside one symbol, u is
  0 but for noise and v is the step between two symbols, so G stays near 0.
  The rule compares the samples of one symbol with each other, so a symbol
  of any level counts as right: a soft symbol of 0 after one of full level
  gives u = 0 and v = the full level.
- In the wrong grouping, where each interval straddles a boundary, u is the
  step and v is 0 but for noise, so G grows by each transition. When it
  passes L' the correction adds 2^31 to one step, so the next interval
  holds three samples and the grouping moves one sample later. The
  correction always has this sign, since a received rate at or below half
  the sample rate can only fall behind the loop.
- A second component below the symbols' level never changes a sample's
  sign, so u' and v' leave out its steps, and on a clean stream the right
  grouping adds nothing to G where its edges fall inside the intervals.
  This holds for the T4B ranging code, which changes at 94% of its chip
  edges, as well as for random chips. With noise a component near the
  symbols' level changes some signs, so its steps still reach G at some
  transitions. N takes every difference.
- A / 256 is the mean magnitude of u' - v' over 256 intervals, which is the
  symbols' level at any noise, and N / 256 the mean of the smaller
  difference, about 0.9 sigma of the noise per sample. On a clean stream
  L is 8 times that level, the steps of about four transitions. With
  noise, runs of intervals without a transition carry G up by noise alone,
  so from 16 N = 6 A (sigma near 300 on +/-720) L follows k N, which keeps
  the chance of such a run reaching L of the same order at every noise. At
  sigma 400 on +/-720 L is about 18 N.
- A received clock off two samples an interval moves by one sample once in
  every 1 / d intervals, with d its distance from two samples (1/243 at
  0x7FBFFFFF 100 ppm slow), and each move puts the grouping wrong until G
  passes the limit. z counts the boundaries since G last left 0, which in
  the wrong grouping is about where the clock moved, so P is the period of
  the moves within a few intervals and r counts from the last move. Just
  past P + 6, where the next move is due and the loop has not yet moved,
  the limit falls to 5/8. At sigma 400 on +/-720 the two-sample points of
  the trial below then hold 3.5% wrong intervals on average, against 4.2%
  with the limit L alone. It falls only where 16 N < 9 A (sigma below about 450
  on +/-720), since at higher noise the lower limit gives slips before the
  move. Far from the move, up to P - 24, the limit doubles, so that noise
  or a second component near the symbols' level seldom slips the right
  grouping there. A slip less than 64 boundaries after the last move leaves
  P as it was, and a move more than 8,191 boundaries after the last one
  (below 2.0001 samples an interval) clears it, so that P = 0 and L' = L.
- From reset the sums add their first 256 boundaries whole, and L scales
  them by the power of 2 at or below their count, which gives a limit up to
  twice the final one. The grouping sum starts at the 32nd boundary, so a
  loop that starts in the wrong grouping moves after about 40 intervals.
  The move counts start once the sums are full. The first slip after that
  gives P from the fill of the sums, and P is the period of the moves from
  the second slip on.
- h pulls theta(n+1) to 2^30, half a sample from either edge of the
  grouping, which is the only timing left at two samples an interval. With
  kp = 14 each boundary corrects one eighth of the phase error.
- integ does not change in this mode, so a correction leaves no bias in it.
  From reset it is 0, and h holds theta with an offset of about
  16 x (2^31 - freq - integ) at kp = 14, 1.0 x 10^8 (9.4% of 2^30) at
  0x7FA00000 and 7 x 10^6 at 0x7FF97247.
- Below 0x7FA00000 the two-sample mode is off.

From 0x55600000 to 0x7F9FFFFF (2.0059 to 2.9985 samples an interval) each
half sum holds one or two samples, so E(m) barely depends on theta's
fraction either. In this crossing mode the loop takes its error from the
samples themselves. A sign change between y(n-1) and y(n) puts a symbol
edge halfway between them, where theta should wrap, and the phase by which
that point lies before the wrap is::

    lead = (step(n-1) >> 1) - theta(n)     (32 bits, wrapping, signed)

with step(n-1) the step that led to sample n (reset 0). When the loop is
enabled, each sample n >= 1 whose sign (y < 0) differs from that of y(n-1)
sets, before the step of sample n+1::

    integ = integ + ((lead >>> 24) << ki)
    corr  = (lead >>> 22) << kp

A late local boundary gives a positive lead, as in the normal mode. The
boundaries use neither e(m) nor h. They keep the grouping count g, 5 bits
wide in this mode, with the rules of the two-sample mode's up and down on
the whole magnitudes, each rise 1, and its 32nd net rise (up where g is 31)
clears it and adds 2^31 to the correction of that sample, so that a loop
that starts in the wrong grouping, where the crossings pull it to neither
side, moves one sample. integ is not changed at a boundary.

A crossing and a 32nd net rise on the same sample give
corr = ((lead >>> 22) << kp) + 2^31.

From 0x55400000 to 0x555FFFFF (3.0029 to 2.9985 samples an interval) the
normal mode keeps a signed 4-bit wrong count w (reset 0, -7 to 7) and the
sample counts n1 and n2 of H1 and H2 of each interval, each held to 7. At
three samples an interval the error of the right grouping has a sign set by
the halves' counts: at a transition e(m) > 0 where n1(m) is at least
n2(m-1), and e(m) < 0 where it is smaller. With s = 1 where H1(m) and
H2(m-1) have the same sign bit and s = 0 otherwise, and b = 1 where mag(P(m))
> 2 mag(E(m)) and b = 0 otherwise, each boundary sets, when the loop is
enabled and after its integ and corr::

    if n1(m) + n2(m) != 3:      w = 0
    elif e(m) != 0 and mag(E(m)) <= 2 mag(P(m)):
        wrong = (e(m) > 0) == (n1(m) < n2(m-1))
        if wrong:               w = w + (1 + s (1 - b)) sign(e(m))
        elif s == 0:            w = w - min(|w|, 2) sign(w)
        if w >= 8:              w = 0,  corr = freq + (freq >> 1) - theta(n+1)
        if w <= -8:             w = 0,  corr = -(freq >> 1) - theta(n+1)

The move in place of e(m) << kp puts the first sample after the boundary
half a step after the wrap, one sample earlier for w >= 8, so that the next
interval holds a sample less, and one sample later for w <= -8. Outside
this band w holds.

These rules act as follows:

- The edge lies anywhere in the sample gap in which the sign changes. A rate
  that is not a whole number of samples an interval sweeps it through that
  gap once in every 1 / d symbols, with d the rate's distance from the
  nearest whole number. Over a sweep the gap's centre is the edge's mean
  position, so lead is the loop's phase error on average, with no bias
  towards a whole number of samples an interval.
- At the reset gains (kp 14, ki 4) a crossing corrects 1/256 of its lead, so
  the loop averages over several sweeps where d is 0.006 or more.
- Noise that flips one sample's sign adds crossings whose lead is spread
  over the whole interval, which the loop averages out.
- Within 0.0015 of three samples an interval the edges sweep too slowly
  for the crossings to average, and the normal mode holds the grouping.
  When an edge crosses a sample so that each interval holds one sample of
  the next symbol or of the last, the normal mode's error at the reset
  gains is only as large as its steady swing, and each such interval's
  soft value is a third of the right one where the symbols differ. w ends
  such a stretch. In the right grouping H1(m) and H2(m-1) lie on either side
  of the edge, so that at a transition they mostly differ in sign, and the
  wrong boundaries that noise gives come with either sign of e(m) and push
  w by 1. In a wrong grouping the halves beside the boundary more often
  share a sign, and the wrong boundaries' errors take the sign of the move
  that ends the stretch, so w runs to 8 that way. Where noise changes the
  sign of a prompt sum beside an edge, E(m) is about three times P(m) and
  its error points the wrong way, so such boundaries are not counted.
- At sigma 750 on +/-720 the noise also gives wrong boundaries whose halves
  share a sign in the right grouping. Those with E(m) small against P(m)
  push w by 1 only, and the right boundaries whose halves differ pull it
  back by 2, so that w seldom reaches 8 in the right grouping.
- At the gains of 0x07010211 the normal mode's larger correction moves the
  grouping by itself, mostly before w reaches 8. The interval of two or
  four samples that any move gives clears w, so the count of the stretch
  before it does not move the grouping again.

``make timing-crossing-trial`` runs the model at 23 words from 2.0 to
3.01 samples per interval, each with the clock 100 ppm fast and 100 ppm
slow with the start in eighths of an interval and at the nominal rate half
an interval off, over 20,000 symbols of +/-720, judged from the 4,000th
interval, at noise 0, sigma 150 and sigma 400 with the SYMBOL_LOOP and
CHIP_LOOP reset gains, at sigma 150 with 0x07010211, and at sigma 750. At
the five words of the two-sample mode it also runs clean symbols of several
levels: one in 12 at level 0, and a second component of 8 samples a symbol
beside them at 7/8 of their level (SYMBOL_LOOP gains) and at 13/16 (CHIP_LOOP
gains), whose edges the clock offset moves into the intervals. There it
also runs the T4B code beside the data at 4 and 8 samples a chip, at 7/8
of their level clean and at half their level at sigma 150 (4 samples) and
400 (4 and 8 samples), from a code phase drawn for each point, with its
edges first one sample from the data's (3,128 points). With the reset
gains, clean and at sigma 150 and 400 (1,632 points), no symbol was lost or
repeated at any word and no stretch of wrong intervals was longer than 144.
Up to three samples 93.7% or more of the intervals were right (94.4% or
more clean and at sigma 150), and at 3.005 and 3.01, where the edges cross
samples and the normal mode alone moves the grouping, 66.2% or more (74.6%
clean). In the two-sample mode the longest stretch of wrong intervals was
21 clean and at sigma 150 and 38 at sigma 400, and every point of the
streams of several levels passed, with stretches of at most 29. Every
point with the T4B code beside the data passed, with stretches of at most
25 clean and at sigma 150 and 54 at sigma 400. In the three-sample band
(2.9995 and 0x55555556) the longest stretch was 34 clean and at sigma 150
and 91 at sigma 400, and 97.2% or more of the intervals were right. At
3.005 samples, below the band, 12 of the 34 points at sigma 400 hold wrong
intervals whose stray sample lies more than half a sample from the edge,
where the normal mode fails the same points as in release 2.2. With
0x07010211, 10 of the 17 points at 2.02 samples lost symbols, as the faster
crossing loop follows the edge's place in its sample gap, which sweeps only
once in 50 symbols there; the other 391 points of that setting passed. At
sigma 750, where a sample's sign is wrong one time in six, 81 of 408 points
failed, 31 of them with symbols lost or repeated, none of those in the
two-sample mode, where 8 of 85 points failed. These 103 points are the
trial's listed misses.

The frames trial runs the receiver model over cases of 4,000 random
symbols, five frames and 60 random symbols of +/-320 with the carrier loop
off, at sigma 178 per sample, 100 ppm fast and slow, with the start in
eighths of a symbol. With four draws of symbols and noise a point, every
frame was found and decoded at 318 of the 320 points at 0x7FC00000,
0x7FBFFFFF, 0x7FA00000, 0x55555556 and 0x5558F98E. The other two lie at
0x7FA00000 (100 ppm fast from 0.25 and slow from 0.75, seeds 1064 and
1066), where markers fall in 9 to 13 wrong intervals after a move. Eight
draws each of 0x7FBFFFFF 100 ppm slow from 0.25, 0x7FC00000 slow from 0.75
and 0x7FA00000 slow from 0.125 decoded every frame. At 0x55555556 100 ppm
fast from 0.932, where the first crossing of a sample falls in the first
frame's marker, one of eight draws (seed 1069) lost that frame. With two
frames in place of five, twelve draws (seeds 1064 to 1075) each at 0x7FBFFFFF 100 ppm slow from
0.25 and 0x7FC00000 slow from 0.75 lost a frame or the lock at 8 of 24,
and at 0x55555556 100 ppm fast from 0.932 at 1 of 12. The loops still lose
frames there where the received clock moves a sample.

At the border of the two-sample mode, 0x7FA00000, a clock at the nominal
rate slips once in 170 intervals, and the model's check
(``make timing-check``, case ``mode_edge``) groups 94.7% of the intervals
right there at sigma 150. The border lies at 0x7FA00000 because the crossing
mode settled with its integrator of the wrong sign, where grouping slips and
not the integrator make up the rate, at words closer to two samples an
interval.

5.2 Chips
---------

The chip loop uses CHIP_FREQ and CHIP_LOOP. For each chip m it delivers the
8-bit prompt chip value::

    chip(m) = clamp(P(m) >>> chip_shift, -127, 127)

and the chip count m, from 0 at reset.

The received chip rate, offset included, must not exceed half the sample
rate, so that every chip holds two samples or more. An interval opens on an
early-half sample and closes on a late-half one, so it always holds two
samples, and a faster chip clock would lose a chip at each slip of the
grouping whatever the loop's error. With +/-100 ppm of offset between the
transmitted clock and the nominal setting, the highest nominal CHIP_FREQ is
2^31 x (1 - 2e-4), rounded down to 0x7FF97247.

5.3 Symbols
-----------

The symbol loop uses SYMBOL_FREQ and SYMBOL_LOOP. For each symbol m it
delivers the 6-bit soft symbol::

    symbol(m) = clamp(P(m) >>> symbol_shift, -31, 31)

A positive soft symbol stands for code bit 1, and its magnitude is the
channel LLR in the decoder's units (section 8.3).

The received symbol rate is held to the same limit: at most half the sample
rate with its offset included, so at most 0x7FF97247 as the nominal
SYMBOL_FREQ for +/-100 ppm. The reset value 0x80000000 suits a symbol clock
of exactly half the sample rate, as in the workload case, or one slightly
slower.

6 Correlator bank and code regenerator
======================================

6.1 Code components
-------------------

The T4B code combines the clock component C1 and five component codes C2 to
C6 as in the CCSDS recommended standard on pseudo-noise (PN) ranging
systems::

    r(k) = 4*C1(k) + C2(k) - C3(k) - C4(k) + C5(k) - C6(k)
    chip = 1 if r(k) > 0 else 0

r(k) is odd and never zero. The component sequences are given in the
following table, as +1 (written 1) and -1 (written 0) from element 0.

=========  ======  ============================
Component  Length  Sequence
=========  ======  ============================
C1         2       10
C2         7       1110010
C3         11      11100010110
C4         15      111100010011010
C5         19      1111010100001101100
C6         23      11111010110011001010000
=========  ======  ============================

The weight w(j) of component j is +1 for C2 and C5 and -1 for C3, C4 and C6.
C5(k) is element (k + 4) mod 19 of the Legendre sequence of length 19, whose
element 0 is +1 and whose element i is +1 where i is a square modulo 19, as a
ground station's user manual that states conformance to the recommendation
gives it (Cortex CRT Quantum User's Manual, section 3.6.12.3).

``make t4b-check`` holds the table and weights to three properties. Each of
C2 to C6 is a PN sequence, with periodic autocorrelation -1 at every shift
but 0. C5 is the Legendre sequence above. The code built with clock weight 2
(T2B) correlates with C1 at 0.62736 over one period, as the CCSDS
informational report on pseudo-noise ranging systems gives it (section 2,
Table 2-15), which needs C6 subtracted. For T4B these components give
0.93868, against 0.9368 in the same table, which is not explained. The
recommendation's own section 2 was not read, since the stored public pages
hold only its front matter.

6.2 Integration
---------------

The bank integrates over CORR_LENGTH chips. The first integration starts with
chip 0. For component j of length L(j) and phase p in 0 to L(j)-1, and for the
clock::

    acc[j][p] = acc[j][p] + w(j) * Cj((m + p) mod L(j)) * chip(m)
    clk_acc   = clk_acc + C1(m mod 2) * chip(m)

with 24-bit accumulators that start at 0. CORR_LENGTH is at most 65,535, so
no accumulator can overflow. CORR_LENGTH is read at every chip. An
integration ends with the first chip at which it holds at least CORR_LENGTH
chips, so a lower value that arrives during an integration ends it at the
next chip. After the last chip of an integration the
decision is made, the four following chips are not integrated, and the next
integration starts with the fifth chip after the last one, with every
accumulator at 0.

6.3 Decision
------------

The decided phase of component j is the p with the largest acc[j][p], the
lowest such p where several are equal. The clock phase p1 is 0 when clk_acc
is zero or positive and 1 otherwise. The decision is complete before the
fifth chip after the integration, and it replaces the previous one in the
CODE_PHASE register.

6.4 Regeneration
----------------

Before the first decision no chip is sent. From the fifth chip after the end
of the first integration on, the regenerator sends one chip for every chip m
of the chip loop::

    r(m) = 4*C1((m + p1) mod 2) + sum over j of w(j) * Cj((m + p(j)) mod L(j))
    chip_out = 1 if r(m) > 0 else 0

with the phases of the latest decision whose integration ended at least five
chips before m. ``chip_strobe`` is high for one cycle with each chip, and
``chip_out`` holds its value until the next strobe.

7 Frame loader
==============

7.1 Frame
---------

A frame is the 64-symbol attached sync marker followed by 3,576 code symbols.
The marker is the 64-bit pattern 0x034776C7272895B0, sent from its most
significant bit. The code symbols follow the turbo encoder's order: for
trellis step k = 0 to 1787, symbol 2k is the systematic bit and symbol 2k+1
the parity bit (section 8.1).

7.2 Marker search and lock
--------------------------

The hard decision of a soft symbol s is 1 when s >= 0. The loader keeps the
last 64 hard decisions and counts the positions that differ from the marker
(d). With the threshold T of the SYNC register:

* In search, a marker is found at the symbol where d <= T (normal phase) or
  d >= 64 - T (inverted phase). The frame's code symbols start with the next
  symbol, and the loader is locked with that phase.
* Where both phases match, the normal phase is taken.
* In lock, the marker is checked only where the next one is due, 3,640
  symbols after the previous one. If it is found in either phase, the frame
  is taken with that phase and the miss count clears. If not, the miss count
  rises by one and the frame is still taken, with the previous phase. When
  the miss count exceeds the loss limit of the SYNC register, the loader
  returns to search and that frame is not taken. On the return to search
  the miss count and the inverted flag clear.

Before 64 symbols have arrived since reset, the missing hard decisions count
as 0.

In the inverted phase every code symbol of the frame is negated. The soft
symbols lie in -31 to 31, so negation never overflows.

7.3 Packing
-----------

Code symbol i of a frame goes to word i div 10 of a buffer, bits
6*(i mod 10)+5 to 6*(i mod 10). A frame fills 358 words. Bits 63 to 60 of
every word and the unused symbols of word 357 are 0.

7.4 Buffers and dispatch
------------------------

The two 512x64 buffers are free, filling, full or loading. A frame takes the
lower-numbered free buffer when its first code symbol arrives. If neither is
free, the whole frame is dropped and FRAMES_DROPPED rises by one. A full
buffer is dispatched, in the order of arrival, to the lowest-numbered engine
that is enabled by ENGINE_MASK and idle. It is free again once that engine
has read its 358 words. A full buffer is dispatched only while no other
buffer is being loaded, since the engines share the buffers' read data. FRAMES_RECEIVED counts the frames that found a
buffer. Clearing an engine's mask bit lets a frame in progress finish.

8 Turbo engine
==============

8.1 Code
--------

Each constituent encoder is the CCSDS 16-state recursive systematic encoder
with feedback 1 + D^3 + D^4 and parity 1 + D + D^3 + D^4. Its state is
s = {d1, d2, d3, d4}, d1 the most recent bit and the most significant. For
input u::

    a      = u xor d3 xor d4
    parity = a xor d1 xor d3 xor d4
    next   = {a, d1, d2, d3}

Encoder a takes the information bits in natural order and encoder b takes
bit pi(k) at step k. After the 1,784 bits each encoder is terminated in four
steps with u = d3 xor d4. The rate-1/2 frame sends, for steps k = 0 to 1787,
the systematic bit of encoder a (its tail inputs at k >= 1784) and then the
parity of encoder a at even k and of encoder b at odd k. The systematic bits
of encoder b's tail and the other parities are not sent.

8.2 Interleaver
---------------

The CCSDS permutation for K = 1784 (k1 = 8, k2 = 223) is computed each cycle,
not stored. For s = 0 to 1783::

    m = s mod 2,  i = s div 446,  j = (s div 2) - 223*i
    t = (19*i + 1) mod 4,  q = t + 1
    c = (P[q]*j + 21*m) mod 223
    pi(s) = 2*(t + 4*c + 1) - m - 1

with P[1..4] = 31, 37, 43, 47. The RTL keeps i, j, m and P[q]*j mod 223 as
counters.

8.3 Memories and load
---------------------

Each engine has four 512x16 bit banks and one 512x64 parity memory. Entry e
of the bit store is row e div 4 of bank e mod 4. The bit fields are given in
the following table.

=======  ==============================================
Bits     Field
=======  ==============================================
5:0      systematic LLR
13:6     extrinsic, 8-bit two's complement
14       hard decision
15       0
=======  ==============================================

Entries 0 to 1783 hold the information bits, 1784 to 1787 encoder a's tail
and 1788 to 1791 encoder b's tail, whose systematic LLR is 0. The parity
memory holds the parity LLR of step k in word k div 10, bits
6*(k mod 10)+5 to 6*(k mod 10).

The load reads the 358 buffer words, writes the systematic LLRs with the
extrinsic and hard decision at 0, writes 0 to entries 1788 to 1791, and
writes the parity memory. LLRs are in units of a quarter of a natural-log
unit, and a positive LLR favours bit 1.

8.4 Half-iterations
-------------------

A frame is decoded in 8 iterations of two half-iterations, h = 0 to 15. Even
h runs decoder a and odd h decoder b, each over N = 1788 steps. At step k
decoder a uses::

    Ls = sys[k],       La = ext[k] (0 for k >= 1784),  Lp = par[k] if k even else 0

and decoder b uses::

    Ls = sys[pi(k)],   La = ext[pi(k)]               for k < 1784
    Ls = 0,            La = 0                        for k >= 1784
    Lp = par[k] if k odd else 0

where sys, ext and par are the fields of section 8.3. In h = 0 every ext is 0.
Each half-iteration writes the new extrinsic and hard decision of every
step k < 1784 at the entry that it read (k for decoder a, pi(k) for
decoder b). Tail steps write nothing. A half-iteration starts only after the
previous one has written its last extrinsic.

8.5 Metrics
-----------

The branch metric of the transition from state s with input u is::

    g(s, u) = u * (Ls + La) + parity(s, u) * Lp

State metrics are 11 bits, modulo 2^11. The difference of two metrics is
taken modulo 2^11 and read as a signed 11-bit value D. The max* of metrics a
and b is::

    max*(a, b) = (a if D >= 0 else b) + T(abs(D))      with D = a - b

where the correction table is T(0) = 3, T(1 to 3) = 2, T(4 to 8) = 1 and
T(9 and above) = 0, and the magnitude of D = -1024 is 1024. This is round(4 ln(1 + e^(-d/4)))
for the quarter-nat LLR unit.

The forward metrics start at alpha(0) = Z, the terminated start, where Z is 0
for state 0 and -256 for every other state. For each step::

    alpha(k+1)[s'] = max* over the two transitions (s, u) into s' of
                     alpha(k)[s] + g(s, u)

The backward recursion is the mirror::

    beta(k)[s] = max* over the two transitions (s, u) out of s of
                 beta(k+1)[next(s, u)] + g(s, u)

The max* operands are in the order of their predecessor (forward) or input
u (backward), the lower state number or u = 0 first.

8.6 Sliding window
------------------

The steps are cut into windows of W = 32 steps: window w holds steps 32w to
min(32w + 31, N - 1), so that the last of the 56 windows holds 28 steps. The
forward metrics run from step 0 to N without a break. For window w, with
B = min(32(w + 1), N) and B2 = min(32(w + 2), N):

* If B = N, beta(B) = Z.
* Otherwise beta(B) is found by acquisition: start at B2 with Z if B2 = N,
  else with every metric 0, and run the backward recursion down to B.
* The backward recursion then runs from B down to 32w.

At each step k of window w both metric vectors are first taken relative to
their state 0, since the 16 metrics of a vector can lie on both sides of a
wrap::

    a(s) = alpha(k)[s] - alpha(k)[0]          (modulo 2^11, signed 11-bit)
    b(s) = beta(k+1)[s] - beta(k+1)[0]        (modulo 2^11, signed 11-bit)

and the output metrics of all 32 transitions are
M(s, u) = a(s) + g(s, u) + b(next(s, u)), taken modulo 2^12.
The 12-bit max* uses the same table with D read as a signed 12-bit value.
With L1 the max* tree over the 16 transitions with u = 1 and L0 over those
with u = 0 (pairs of adjacent states first, then pairs of results, lower
state numbers first)::

    LLR = L1 - L0                            (12-bit signed, modulo 2^12)
    ext = clamp(LLR - Ls - La, -127, 127)
    hard decision = 1 if LLR > 0 else 0

8.7 Read-out and cycle budget
-----------------------------

After h = 15 the engine reads the hard decisions of entries 0 to 1783 in
order, four a cycle (one from each bank), and hands them to the output stream
as 446 groups of 4 bits. The cycle budget per frame is derived in the
following table.

==========================================  =========  ==================================
Phase                                       Cycles     Derivation
==========================================  =========  ==================================
Load from the ping-pong buffer              about 370  358 words and the read latency
16 half-iterations                          30,400     16 x (56 x 32 + 3 x 32 + 12)
Read-out                                    about 450  446 groups and the read latency
Total                                       31,220
==========================================  =========  ==================================

The limit is 31,700. The SISO runs the forward unit two windows behind the
memory read, the acquisition unit one window behind, and the backward unit
three windows behind, with one window of forward metrics held in flip-flops
and addressed up and down in turn. The engine records the cycles from the
start of its load to the acceptance of its last read-out group, and the
FRAME_CYCLES register holds the largest such count of any engine.

9 Output stream
===============

Decoded frames leave in the order in which their buffers were dispatched. A
frame is 56 words of 32 bits. Bit b of word w is information bit 32w + b.
Bits 31 to 24 of word 55 are 0, and ``dec_last`` is high with word 55. A word
is transferred in a cycle where ``dec_valid`` and ``dec_ready`` are both
high, and ``dec_valid`` with its word stays until then. FRAMES_DECODED counts
the frames whose last word was transferred.

10 Register ring
================

The ring protocol and the register map are in the interface description. The
ring node holds the ring-side copy of every register. Configuration passes to
the core and status to the ring through four-phase handshakes, section 10.1.

10.1 Configuration and status transfer
--------------------------------------

Each domain drives a ready level that the other synchronizes. The core's
ready level rises 32 clk cycles after the core leaves reset, so that it is
low for at least five ring_clk periods after any core reset, however short.
The ring's ready level rises when the ring node leaves reset.

On the ring side each configuration register has a pending bit. A write from
the ring sets it, and a rising core ready level sets every one. The ring side
sends pending registers, lowest address first, one per handshake: it loads
the address and value into its holding register, raises the request, and
clears the pending bit. The holding register is loaded only when a transfer
starts and is not cleared by ``ring_rst_n``. The core takes the word when it
sees the request, and acknowledges.

The core sends its status registers in turn, one per handshake, without
pause, while the ring's ready level is high. Its holding register is loaded
only when a transfer starts and is not cleared by ``rst_n``. A core reset
clears the request, which the ring side may still hold in its request
synchronizer and capture. The first transfer after a core reset therefore
starts no earlier than 32 clk cycles (251 ns) after the reset ends, and only
once the acknowledge has fallen. By then the cleared request has left the
ring side and its acknowledge has fallen, which takes at most four ring
periods (200 ns) from the reset, so the holding register never changes while
the ring can capture it, and the transfers return to one word per
handshake.

11 Memories
===========

All seven macros sit behind the wrappers ``rxb_sram_sp512x64`` and
``rxb_sram_dp512x16``, which tie the BIST inputs inactive and A_DLY and B_DLY
to 1, hold the memory enables off while ``scan_en`` is high, and capture
every DOUT bit in a flip-flop. A read issued in cycle c returns its word from
the wrapper in cycle c + 2. The macros are listed in the following table.

==========================  =================================  =====  ==================
Use                         Macro                              Count  Size (um)
==========================  =================================  =====  ==================
Ping-pong frame buffer      RM_IHPSG13_1P_512x64_c2_bm_bist    2      784.48 x 191.34
Engine parity memory        RM_IHPSG13_1P_512x64_c2_bm_bist    1      784.48 x 191.34
Engine bit banks            RM_IHPSG13_2P_512x16_c2_bm_bist    4      402.61 x 219.77
==========================  =================================  =====  ==================

12 Floorplan
============

12.1 Outline
------------

The outline is an L in a bounding box of 3:2, with the notch of 40% of the
width by 35% of the height at the northeast corner, kept for the receive ADC.
It was fixed at RTL freeze from the placed cell area of the trial placement
(the run record of the trial placement), at 62% utilization over the L's
core, as derived in the following table.

================================================  ===================
Item                                              Value
================================================  ===================
Placed cell area, with scan flops                 1,682,646 um2
Macro area, 3 x 0.1501 + 4 x 0.0885 mm2           804,234 um2
Core L area needed at 62%                         4,011,097 um2
Bounding box, 5,576 sites by 472 rows             2,676.48 x 1,784.16 um
Notch, 2,230 sites by 165 rows                    1,070.40 x 623.70 um
Core inset, 21 sites and 3 rows                   10.08 and 11.34 um
Core L area                                       4,029,757 um2
Utilization over the core L                       61.7%
================================================  ===================

The width-to-height ratio is 1.5001, and the bounding box is 4,775,269 um2.
The specification's limits hold the die area between 4,775,200 and
4,775,300 um2, so a layout on any other outline fails sign-off. The trial
outline, 2,750 x 1,833 um, was derived before any placement from the
synthesized area with estimates for scan and repair, and placed at 58.5%.

12.2 Regions
------------

The units are placed by data flow, as in the following table (x and y as
fractions of the bounding box, origin at the southwest corner). The
densities are those of the placement on the frozen outline.

===========  ============  ============  =======  ==========================================
Region       x             y             Density  Contents
===========  ============  ============  =======  ==========================================
Engine       0.00 to 0.55  0.00 to 1.00  58.5%    engine macros at the northwest corner,
                                                  SISO east and south of them
Front end    0.55 to 1.00  0.35 to 0.65  57.2%    carrier loop, chip filter, correlator
                                                  bank, code regenerator, south of the notch
                                                  edge where the samples enter
Loader       0.60 to 1.00  0.00 to 0.35  55.0%    ping-pong buffers facing a shared channel,
                                                  frame loader, ring node
Output       0.00 to 0.12  0.40 to 0.52  49.7%    output stream beside the west pins
===========  ============  ============  =======  ==========================================

The engine's four banks form two pairs that face each other across a
channel, with the outer pair against the north edge. The DOUT capture
registers sit in that channel, whose east mouth opens onto the SISO. The
parity memory stands 40 um below the inner pair against the west edge, with
its pins facing the SISO to the south, since the frozen outline leaves 1,596
um beside the north edge against the 1,630 um that the outer pair, a halo
and the parity memory would need. Every SRAM signal pin is on Metal2 along
the macro's bottom edge, so the macros are placed in R0 or MX with their pins
towards their logic. Halos are at least 40 um, or the macro is flush with the
core edge. The ping-pong pair stands 80 um clear of the south edge.

The two banks of a pair stand 2.03 um apart. The kit's datasheet of the
two-port memory states no rule for placing two of them side by side, and
their layouts carry NWell, Metal3 and the digital boundary layer up to the
side edges, which sign-off cannot see, since it checks the macros as black
boxes. The gap is sized from the following figures of the macro's LEF and
layout.

================================================  ===========
Item                                              Value
================================================  ===========
NWell, Metal3 and DigiBnd from the side edge      0.00 um
Metal1 from the side edge                         0.205 um
Metal2 obstruction from the side edge             0.31 um
Signal pins (Metal2, long edge) from the side     2.19 um
Supply pins (Metal4) from the side edge           6.145 um
Widest spacing among these layers (NW.b1)         1.80 um
Site and vertical track pitch                     0.48 um
Gap, 1.80 um rounded up to the site grid          2.03 um
================================================  ===========

The signal pins are reached from the long edge, so the gap carries no
signal. Its Metal5 straps join those of the two banks, as section 12.3
describes, and the router reports no macros too near to each other.

An SRAM read takes 6.84 ns of the 7.84 ns period at the slow corner, so the
register behind each data output must sit at its pin. After global
placement, any such register more than 120 um from its pin is put just
outside the macro edge that holds the pin, before the scan chains are
stitched, and detailed placement then legalizes it. Otherwise the placer
can leave one in the strip between a macro and the die edge, across the
macro from its pin.

12.3 Pins and grid
------------------

The samples ``smp_*`` enter on the notch's south-facing edge. ``chip_*`` and
``dec_*`` leave on the west edge at mid-height. The ring, scan, test, clock
and reset pins are on the south edge, below the loader. Signals use Metal1 to
Metal5. The power grid is the Metal1 rails, vertical TopMetal1 straps and
horizontal Metal5 straps, which cross the SRAMs' Metal4 supply pins. Each
Metal5 strap of a bank runs on across the gap to its twin on the other bank
of the pair. The block's supply pins are its TopMetal1 straps. TopMetal2 belongs to the chip.

The core grid takes the strap width, pitch and offset of the layout
platform's own grid. The TopMetal1 straps are 2.2 um wide, with one VDD and
one VSS strap in every 75.6 um. The first VSS strap lies 13.6 um from the
west edge of the core and each VDD strap half a pitch east of its VSS strap.
The Metal1 rails are 0.44 um wide on every row boundary, and the Metal5
straps over the SRAMs are 2.0 um wide at a pitch of 20 um. The L holds 35
straps of each net, 21 over the whole core height of 1,762 um and 14 of
1,148 um beside the notch, and the row-end straps described below are added
to them.

These figures are checked in the following table against the current, the
current density and the drop measured on release 1.0. The current is that of
the workload at the slow corner, 96.76 mW at 1.08 V, taken as spread evenly
over the core L. The current limits (DCCURRENTDENSITY) and the resistances
are those of the technology LEF, with the via limits read per cut, as the
current check reads them. The drop of each wire is that of a uniformly loaded
span fed at both ends, IR/8.

====================================  ==============================================  ================  ========================
Item                                  Arithmetic                                      Value             Against
====================================  ==============================================  ================  ========================
Current per rail                      96.76 mW / 1.08 V                               89.6 mA
Mean current density                  89.6 mA / 4,029,757 um2 of core L               22.2 nA/um2
Full-height TopMetal1 strap           75.6 um x 1,762 um x 22.2 nA/um2                2.96 mA           mean of the 35 straps
                                                                                                        2.56 mA
TopMetal1, whole strap current at     2.96 mA / 2.2 um                                1.35 mA/um        0.090 of 15 mA/um
one end
TopMetal1 between TopMetal2           75.6 um x 200 um x 22.2 nA/um2 = 0.336 mA,      0.076 mA/um       0.005 of 15 mA/um
crossings                             half each way, / 2.2 um
Metal1 rail between straps            7.56 um x 75.6 um x 22.2 nA/um2 = 12.7 uA,      14.4 uA/um        0.014 of 1 mA/um
                                      half each way, / 0.44 um
Metal1 rail, measured worst           release 1.0 sign-off, VSS                                         0.161 of 1 mA/um
Via1 to Via4 under a strap, 5 cuts    12.7 uA / 5                                     2.5 uA per cut    0.006 of 0.4 mA
TopVia1 under a strap, 2 cuts         12.7 uA / 2                                     6.4 uA per cut    0.005 of 1.4 mA
Metal5 over an SRAM, bound            all 89.6 mA in one 512x64 macro, 9 straps of    0.25 mA/um        0.12 of 2 mA/um
                                      each net, 10 TopMetal1 crossings each, 1.0 mA
                                      a span, half each way, / 2.0 um
TopVia1 on an SRAM strap, bound       1.0 mA / 2 cuts                                 0.50 mA per cut   0.36 of 1.4 mA
Drop in a Metal1 rail span            12.7 uA x 23.2 ohm / 8, with 0.135 ohm/sq x     0.037 mV
                                      75.6 / 0.44
Drop in a via stack                   12.7 uA x 18 ohm, with 4 x 20 ohm / 5 +         0.23 mV
                                      4.0 ohm / 2
Drop in TopMetal1 between crossings   0.336 mA x 1.91 ohm / 8, with 0.021 ohm/sq x    0.080 mV
                                      200 / 2.2
Estimate, every pin fed               rail and via stack                              0.27 mV           1.6% of 16.2 mV
Estimate, fed at the crossings        rail, via stack and TopMetal1                   0.35 mV           2.1% of 16.2 mV
Measured, every pin fed               release 1.0 sign-off, 96.76 mW                  1.25 mV           7.7% of 16.2 mV
Measured, fed at the crossings        ``make ir_crossings`` on release 1.0, 193 mW    9.4 mV VDD,       58% and 77% of 16.2 mV
                                                                                      12.4 mV VSS
Measured, every pin fed               ``make ir_crossings`` on release 1.0, 193 mW    8.6 mV VDD,       53% and 73% of 16.2 mV
                                                                                      11.9 mV VSS
====================================  ==============================================  ================  ========================

The straps carry less than a tenth of their current limit even if a whole
strap were fed from one end, and about a two-hundredth when they are fed at
the chip's crossings. Feeding them only at the crossings adds 0.5 mV (VSS)
and 0.8 mV (VDD) to the measured drop at twice the workload's power. The
drop therefore lies below the straps, in the Metal1 rails and the via
stacks. The sign-off's drop is about five times the estimate from the mean
density, and its worst rail density about eleven times, because the cell
current peaks locally. The flow's analysis reads about five times the
sign-off's drop at equal power (run record of release 1.0), and its figure
is the one held against the share.

The strap density is thus set by neither the current limits nor the drop
share, and the platform's TopMetal1 pitch is denser than the block needs.
The pitch still sets the span of the Metal1 rails and the current of each
via stack, whose drop grows with the span. A sparser pitch would therefore
add drop in the lower layers, where the flow read 12.4 mV of the 16.2 mV
share at 193 mW on release 1.0. No sparser grid has been run.

Both worst points of ``make ir_crossings`` on release 1.0 lie at the west
ends of rows that start beside a macro's halo, where the nearest strap of
that net stops just short of the rows. The rows beside the bank pairs start
at 857.76 um and the VSS strap at 854.18 um misses them, so their VSS rails
are fed from 73 um in (12.4 mV at 860, 1221 um). The rows beside the parity
memory start at 834.72 um and the VDD strap at 816.38 um misses them, so
their VDD rails are fed from 57 um in (9.4 mV at 837, 1157 um).

The VSS rails at the core's east edge are fed the same way, from the last VSS
strap 72 um in. On a layout of release 2.4's RTL without further straps, the
flow's analysis fed at the crossings read 54.9 mV (5.08%) on VSS at the symbol
loop's cells there, over the block's share. From release 2.4 the released
level therefore takes the derivative's row-end straps (section 14.5). A row
end whose first strap of a net lies more than half a pitch in gets a
full-height TopMetal1 strap of that net just inside it. The layout of release
2.4 has six such straps, at the row ends beside the core's west edge (VDD),
the parity memory (VDD), the bank pairs (VSS), the notch (VSS), the ping-pong
buffers (VDD) and the core's east edge (VSS). They are supply pins like the
grid's straps. Their positions and the drop that the flow reads with them are
given in the integration notes, section 5.

12.4 Clock trees
----------------

Each clock has its own buffer tree from its port. Every level of both trees
drives at most eight pins, which is the fanout limit of the cell library. In
the layout of commit 97e422e the ``clk`` tree reaches 14,407 registers and
the 11 SRAM clock pins. The 39 clock gates (``rxb_clock_gate``: the SISO's,
the 32 of its store and the six of the correlator bank) are sinks of its
upper levels, and the registers behind each gate hang on a subtree of its
own, which is balanced against the ungated branches. A gate therefore sees
its clock 0.4 to 1.1 ns (slow corner) before the mean register arrival, and
the enable path into the gate is timed against that earlier edge. The
``ring_clk`` tree reaches 599 registers and the scan lockup latches.

The trees of the layout of commit 97e422e are given in the following table,
with their levels of buffers, inverters and gates from the port (``make
report_clocks CLOCK_DB=build/flow/6_final.odb``). Their insertion delays and
skew are given in the integration notes, section 3.

========  ======  =====  ==========
Clock     Sinks   Cells  Levels
========  ======  =====  ==========
clk       14,418  3,497  29 to 33
ring_clk  603     132    26
========  ======  =====  ==========

The tester runs both clocks in phase in shift mode, where the paths between
the domains are timed as ordinary paths. Buffers are therefore added at the
root of the ``ring_clk`` tree, beyond what its fanout needs, until its mean
register arrival at the slow corner, estimated from the placement, is that of
``clk``, 17 buffers in the layout of commit 97e422e. In functional mode the two
clocks stay asynchronous and the extra delay has no effect.

12.5 SRAM clocks
----------------

The SRAM clock pins are balanced with the registers as ordinary sinks of the
``clk`` tree, with no skew on purpose. Their Liberty views give no internal
clock delay, so an early or late SRAM clock would only move slack between
the read path and the address and write paths, both of which meet timing.
In the layout of commit 97e422e the SRAM clock pins arrive 0.00 to 0.26 ns
after the mean register arrival at the slow corner, the latest being the
two loader buffers, and 0.02 ns before to 0.09 ns after it at the fast
corner. The output registers of every SRAM are placed beside their pins
(section 12.2).

Hold into the SRAM inputs is the tightest of the design at the fast corner,
so it is met with delay cells on the address, data and enable paths. The
layout keeps 0.1 ns of hold slack at these pins, against 0.05 ns at every
other register.

12.6 Scan chains
----------------

The scan flops form 16 chains, stitched by their placement after the first
global placement. The chains are cut out of the die by location, so each chain
covers a compact area and runs in bands from south to north. A chain that
holds ``ring_clk`` flops starts with them at ``scan_in``, passes to its
``clk`` flops through a lockup latch (``sg13g2_dllrq_1``, open while
``ring_clk`` is low, with ``RESET_B`` tied high) and ends on a ``clk`` flop at
``scan_out``. No chain ends on, or passes into a lockup latch from, the first
stage of a synchronizer. ``scan_en`` reaches the flops through a buffer tree.
In the layout of commit 97e422e the 14,939 scan flops form chains of 933 or
934 flops, and four chains carry a lockup latch.

The chain order is written for the scan shift simulation in
``build/flow/scan_chains.txt``, one line for each chain with its length and
ports, followed by its flops and latch in shift order from ``scan_in``.

12.7 Post-route repair
----------------------

The routed layout is extracted and timed in func, shift and capture at the
slow and fast corners, and repaired once more before the final checks. From
release 2.4 the routed timing is read with the sign-off's capacitance
factors, the extraction rules' capacitance times 1.12 at the slow corner and
0.88 at the fast one, as on the derivative (section 14.9). Setup is repaired
to 0.05 ns, because the layout's own extraction read setup 0.043 ns above the
sign-off's on the layout of the first full sign-off. Hold keeps the flow's
margin of 0.05 ns, with 0.1 ns more at the SRAM clock pins. Slew,
capacitance and fanout are repaired to their limits. Only new and resized
cells move, and only the nets on their pins are routed again. A repair that
changes nothing passes the routed database on unchanged.

An SRAM input that the repair leaves over its slew limit behind a driver
with no stronger size then gets a buffer beside the pin. An SRAM input on a
constant (tied) net with more than 0.06 pF of wire has its driver, a buffer
or inverter, sized to its strongest cell. The flow's timer propagates the
constant and reads no slew on such a net, while the sign-off times it from
its driver, and the first sign-off of release 2.4 read 0.630 ns at a BIST
input of ``u_loader.u_buffer_1`` against the limit of 0.595 ns. A buffer
placed at such a pin is legalized outside the macro's halo, up to 290 um
away, so the driver is sized in place. In the layout of release 2.4 one
such driver is sized up and no input is buffered for slew.

13 Verification
===============

The reference model (Python, in the model folder) computes every unit of
sections 4 to 9 bit-exactly. It also writes the test cases that the
top-level testbench reads, and the testbench compares the regenerated chips,
the decoded words and the status registers with them. The testbench is
written from this specification and the interface description, not from the
RTL. Its runs are listed in the following table.

The same testbench runs against both levels, and a bench define picks the
derivative's top. The runs of each level are listed in the following table.

================  =============  ====================================================
Run               Levels         Purpose
================  =============  ====================================================
workload          both           sustained workload over 20 frames at the highest
                                 sample rate, two samples per symbol; bit-exact;
                                 prints ``FIGURE frame_cycles``, the decoded rate and
                                 ``FIGURE dropped_frames``
dispatch_order    derivative     frames alternating between the engines with
                                 ``dec_ready`` held low until one engine finishes
                                 while the other's frame is still leaving; output
                                 in dispatch order; then two frames dispatched back
                                 to back and two more held in both engines at once,
                                 each pair leaving whole and in order
engine_mask       derivative     each engine's mask bit cleared and set again in
                                 mid-traffic; FRAME_CYCLES against a held frame;
                                 then engine 1's bit cleared while it loads a frame
                                 and set again, with the frame finishing in turn
                                 and no frame dispatched to it while cleared
one_engine        both           engine mask cleared until a frame is dropped and
                                 counted, then the frames taken back to back
core_reset        both           core reset alone in mid-frame with a non-default
                                 configuration, samples at the ignored edges,
                                 one-cycle resets at swept ring_clk phases; on the
                                 derivative first with both engines busy
                                 (``+busy``) and an access in the first cycle after
ring_reset        both           ring reset alone in mid-frame, first flit at the
                                 first allowed edge, registers back at reset values,
                                 status restored; on the derivative first with both
                                 engines busy (``+busy``), then a long ring reset
                                 in traffic with every configuration register
                                 non-default and ENGINE_MASK 0, which the core keeps
                                 until the reset ends, and the ring-side status
                                 copies read before and after the core sends them
backpressure      both           random ``dec_ready`` (seed 1 on both levels, seed 2
                                 on the released one), stream rules asserted
registers         both           every register read and written, hop counts, cut
                                 messages, CORR_LENGTH of 0, ENGINE_MASK reset value;
                                 then the CCSDS T4B code from chip 934,113 at four
                                 samples per chip with both loops open (``t4b``):
                                 CODE_PHASE 0x801D034B and every regenerated chip
sync              both           inverted frame, loss of lock and reacquisition, a
                                 carrier loop write after SYNC reaches the core
corr              both           correlator decisions and regenerated chips; then
                                 the chip loop at two samples per chip (0x7FF97247,
                                 reset gains): chip clock 100 ppm fast
                                 (``chip_fast``), 100 ppm slow (``chip_slow``) and
                                 half a chip off over eleven decisions
                                 (``chip_half``), judged against the transmitted
                                 code: strobe count, every regenerated chip and
                                 CODE_PHASE; the same three clocks at 2.01 samples
                                 per chip (0x7F5CF9A2), about 6,000 chips each
                                 (``chip_fast_2_01``, ``chip_slow_2_01``,
                                 ``chip_half_2_01``); chips at two samples a
                                 chip with data of +/-280 and +/-260 beside
                                 them, at 0x80000000 and at 0x7FC00000 100 ppm
                                 slow (``pair_chips``, ``pair_chips_slow``),
                                 judged from the first decision at the count
                                 offset that CODE_PHASE reads
low_snr           both           frames with channel errors in the tail steps,
                                 then a frame that the decoder leaves with bit
                                 errors (``residual``); on the derivative each
                                 case decoded on each engine alone
mask_clear        released       engine mask cleared while a frame is decoded
tracking          both           three samples per symbol with both timing loops
                                 on, a corrupt marker within the loss limit, chip
                                 frequency 0.4% fast; then the symbol loop at two
                                 samples per symbol (0x7FF97247, reset gains):
                                 symbol clock 100 ppm fast (``symbol_fast``), 100
                                 ppm slow (``symbol_slow``) and half a symbol off
                                 over four frames (``symbol_half``), judged against
                                 the transmitter from frame 0: every frame found
                                 bit-exact and in order, SYNC_STATUS locked with
                                 miss count 0, FRAMES_RECEIVED; the same three
                                 clocks at 2.01 samples per symbol (0x7F5CF9A2),
                                 two frames after 3,000 symbols each
                                 (``symbol_fast_2_01``, ``symbol_slow_2_01``,
                                 ``symbol_half_2_01``); at two samples a
                                 symbol, five frames after 4,000 symbols with
                                 one code symbol in 12 at 0
                                 (``pair_erasures``), with the T4B chips beside
                                 the data, their edges inside and on the
                                 symbols' (``pair_ranging``,
                                 ``pair_ranging_edges``), six saturated frames
                                 with erasures in the inverted ones
                                 (``pair_saturated``), with the T4B code
                                 beside the data at 4 and 8 samples a chip
                                 from half the data's level to 7/8 of it
                                 (``pair_t4b_half``, ``pair_t4b_four``,
                                 ``pair_t4b_seven_eighths``,
                                 ``pair_t4b_eight``), and at sigma 178 on
                                 +/-320 at 0x7FC00000, 0x7FBFFFFF and
                                 0x7FA00000, 100 ppm slow (``pair_noise_slow``,
                                 ``pair_noise_border``, ``pair_noise_lowest``);
                                 two frames after 4,000 symbols at the same
                                 noise at 0x7FBFFFFF and 0x7FC00000 100 ppm
                                 slow (``pair_moves_border``,
                                 ``pair_moves_slow``) and twice at 0x55555556
                                 100 ppm fast (``three_moves_fast``,
                                 ``three_moves_other``)
================  =============  ====================================================

The cases ``sustained`` (20 frames), ``engines`` (10 frames) and ``quiet``
(3 frames) serve the workload, the two-engine runs and the resets. Every case
lists the sample at which each frame's buffer becomes full, so that the
testbench knows when a frame can be dispatched.

A four-state simulation of the RTL checks that no output is unknown from the
release of both resets on, with no input driven. Every run of the testbench
is also run in four states from unknown register and memory contents
(``make bench_x``), where a control register without a reset fails the
runs that pass a frame through it; the sign-off runs the testbench in two
states, from zeros. Mutants are drawn by the sign-off command and
caught by these runs, and the runs reach every line and branch of the RTL but
three branches that no input reaches with one engine. On the derivative they
reach every line and branch but one (a ``default`` arm of the ring
configuration that no index reaches).

On the derivative two mutants of the default draw survive the bench, both in
the carrier loop with ``sample_valid`` inverted as the load enable of one
register. Mutant 95 (``cos_value``) loads one cycle before the sample, from
the same phase, because the phase changes only two cycles after a sample and
samples are at least four cycles apart. ``make mutant_proof`` proves it equal
to the original at ``mix_valid`` and ``mix_q`` from reset, with the sample
strobes held four or more cycles apart and every other input free. Mutant
103 (``phase_sum``) takes the CARRIER_FREQ of the cycle before the sample, so
it differs where CARRIER_FREQ changes at the clock edge that takes a sample,
and then acts as the same write one sample later. The interface leaves that
edge to the clock phases, so no test written from it can catch the mutant,
and it stays listed in ``signoff/pending``. ``make mutant_proof`` proves it
equal to an original that receives CARRIER_FREQ one cycle later, and equal
to the original when CARRIER_FREQ is held across every sample edge. These
proofs run by k-induction on SymbiYosys, because the equivalence checker of
the loader's proof left both undecided within its 1,200 s budget (``make
mutant_proof_carrier_eqcheck``). ``make mutant_proof_bad`` shows the same
proofs refusing mutants that change a visible register.

One mutant of the default draw survives every run: ``buffer_free[0]`` stuck at
0 where a frame start picks the buffer to fill, which sets ``fill_buffer`` to
1 at every frame start. ``fill_buffer`` is read only when both ping-pong
buffers are full, to tell which one is older, and at every such moment the
mutant gives the same answer, because the buffer still being filled is never
yet full. Frames start and end alternately, so a second frame cannot start
while the first is filling, and no port can show the mutant. ``make
mutant_proof`` proves the frame loader with the mutant equal to the original
from reset, with every input of the loader free. The same run refuses a
mutant that inverts the dispatched engine (``make mutant_proof_bad``).

The low_snr run also decodes the case ``residual``, one frame at a noise of
800 with 506 channel errors in its 3,576 code symbols, which the decoder
leaves with 260 bit errors after its 16 half-iterations, and its decoded
words must match the model bit-exactly on each engine alone. A frame that
converges hides a small metric error, because the smallest LLR magnitude of
the last half-iteration is 32 and 60 in the two low_snr frames, while some
mutants of the SISO move an LLR by at most 9 in a half-iteration. The case
generator refuses the case if its frame decodes without bit errors.

On the released level two more mutants survive the top-level testbench,
and a unit bench catches each; the draws of releases 2.3 and 2.4 number
them 19 and 99 (18 and 98 in release 2.2's). Mutant 19 inverts ``quiet`` where the
status handshake reads it, which takes out the wait after a core reset
(section 10.1), and no run resets the core just before a status capture.
``make ring_status_mutant`` shows the handshake's unit bench failing on it.
Mutant 99 clears bit 2 of the symbol loop's correction while the register
holds. Every correction but the three-sample band's move is an error
shifted left by kp, so at kp 3 or more the mutant changes at most a move,
by 4 / 2^32 of an interval, and the testbench runs the symbol loop at kp 14
and 17. ``make timing_loop_mutant_98`` shows the timing loop's unit bench
failing on it by its phase state at kp 0. Both stay listed in
``signoff/pending``, because the sign-off's mutants check runs the top-level
testbench alone.

Three unit benches check what the top-level testbench can reach only by
chance. The timing loop's unit bench compares both loop widths bit-exactly
with the model, phase state included, in 112 cases, and judges the soft
values at symbol level by the rules of the model's check (``make
timing-check``). At every frequency word no symbol may be lost or repeated,
a stretch of wrong intervals is at most 120 intervals at sigma 150 and 240
at 400, and each end of a wrong interval may move across only the sample
nearest the symbol edge. From 0x7FA00000 up a stretch must also begin within
two symbols after a rate slip. 80 of the bit-exact cases sweep the start in
eighths of an interval with the clock 100 ppm fast and slow at 0x7FC00000,
0x7FBFFFFF and 0x55555556 and at both ends of the three-sample band. The status handshake's unit bench (``make
ring_status``) holds ``rxb_ring_status`` behind the core's reset
synchronizer and sweeps core resets of 1, 2, 3, 5 and 8 clk cycles and of
200 ns across two handshakes in 5 ns steps, at 16 phases of clk against
ring_clk, with an access in the first cycle after each short reset. A point
fails when the holding register changes while the ring's synchronized
request is high and not yet acknowledged or while its acknowledge is high,
when the captures from 1 us after the reset are not one word per handshake
at the pace of 300 ns, or when the ring captures a word that the core never
loaded. ``make ring_status_bad``, ``make timing-check-bad`` and ``make
t4b-check-bad`` show each check failing on a spoilt copy.

14 Two-engine derivative
========================

``evenlode_rxb_dual`` is the receive block with two turbo engines. It holds
``evenlode_rxb`` with NUM_ENGINES = 2 as the instance ``u_core``, so every
cell name in its netlist starts with ``u_core.``. Its ports are those of the
released level, and what differs at the ports and registers is given in the
interface description (evenlode-rxb interface, section 5). Both engines
share the loader's ping-pong buffers. The loader dispatches each frame to an
idle engine that ENGINE_MASK enables, and the output stream returns the
frames in dispatch order. The derivative has twelve SRAM macros: the two
512x64 ping-pong buffers and, for each engine, four 512x16 two-port bit banks
and one 512x64 parity memory. It is hardened flat on an L outline of its
own.

14.1 Units
----------

The units of the derivative are listed in the following table, with the
cells and flops of its first synthesis (slow corner, before the scan swap).
The other instance names are relative to ``u_core``, and the last row is the
logic of ``u_core`` itself outside them. The synthesis report gives that row
as one figure and does not split it among the reset synchronizers, the
selection of the largest frame cycle count, the buffers and the tie cells.
Both engines are instances of one module, so each carries that module's
figures.

======================  ====================  ==========================================  =======  ======
Unit                    Instance              Contents                                      Cells   Flops
======================  ====================  ==========================================  =======  ======
Carrier loop            u_carrier             32-bit NCO, sine and cosine table, mixer,     2,587     234
                                              loop filter
Chip filter and timing  u_chipmf              chip and symbol timing loops, prompt          5,100     574
                                              chips, 6-bit soft symbols
Correlator bank         u_corr                75 correlators, clock phase, decision        14,683   2,456
Code regenerator        u_regen               T4B recombination, chip output register         254      24
Frame loader            u_loader              marker search, lock and loss, packing, two    1,707     421
                                              buffers, engine dispatch
Turbo engine 0          g_engine[0].u_engine  load, SISO, interleaver, bank control,       59,598   9,876
                                              read-out
Turbo engine 1          g_engine[1].u_engine  load, SISO, interleaver, bank control,       59,598   9,876
                                              read-out
Output stream           u_out                 in-order arbitration, 32-bit packer, skid       756     185
                                              buffer
Register ring           u_ring                ring node, registers, clock-domain            3,593     815
                                              handshakes
Top logic               u_core                reset synchronizers, frame cycle                195       4
                                              selection, buffers, ties
Total                                                                                     148,071  24,465
======================  ====================  ==========================================  =======  ======

The synthesized area is 3,673,437 um2 with the macros. These figures come
from the synthesis of the derivative itself, not from the two-engine trial
of section 1.1.

14.2 Rates
----------

The rates of the derivative are derived in the following table.

=================================  ===========================================  ============
Rate                               Derivation                                   Value
=================================  ===========================================  ============
Sample port ceiling                1,784 bits x 127.5 MHz / 29,120 cycles       7.81 Mbit/s
Engine capacity                    2 x 1,784 bits x 127.5 MHz / 31,214 cycles   14.6 Mbit/s
Busy share of each engine at the   31,214 / (2 x 29,120)                        54%
ceiling
=================================  ===========================================  ============

The engines can take nearly twice the ceiling, so the sample port, not the
engines, limits the derivative. A frame takes longer to decode than the next
one takes to arrive, so at the ceiling the engines take the frames in turn,
each one frame in two. The derivative then drops no frame, where the
one-engine block drops about one in fifteen. The testbench run ``workload``
on the derivative measures the frames dropped at this rate.

14.3 Outline
------------

The derivative's outline is an L of the released shape: a bounding box of
3:2 with the notch of 40% of the width by 35% of the height at the northeast
corner. It was fixed from the placed cell area of the trial placement (run
record of the derivative trial placement), at 62% utilization over the L's
core, as derived in the following table.

================================================  ===================
Item                                              Value
================================================  ===================
Placed cell area of the trial, with scan flops    2,793,156 um2
Macro area, 4 x 0.1501 + 8 x 0.0885 mm2           1,308,262 um2
Core L area needed at 62%                         6,615,190 um2
Bounding box, 7,126 sites by 604 rows             3,420.48 x 2,283.12 um
Notch, 2,850 sites by 211 rows                    1,368.00 x 797.58 um
Core inset, 21 sites and 3 rows                   10.08 and 11.34 um
Core L area                                       6,618,568 um2
Utilization over the core L                       62.0%
================================================  ===================

The width-to-height ratio is 1.4982, the nearest on the site and row grid to
a core L of the needed area, and the bounding box is 7,809,366 um2. The
derivative's limits hold the die area between 7,809,300 and 7,809,400
um2. The trial outline, 3,420.00 x 2,279.34 um from the synthesized area,
placed at 62.1%, and the frozen one at 62.0% (63.5% once routed).

14.4 Regions and macros
-----------------------

The regions are sized from the units' areas, since each engine with its five
macros needs about 2.6 mm2 at 62%. They are given in the following table, as
fractions of the bounding box, with the densities of the placement on the
frozen outline.

===========  ============  ============  =======  ==========================================
Region       x             y             Density  Contents
===========  ============  ============  =======  ==========================================
Engine 0     0.00 to 0.60  0.45 to 1.00  58.9%    bank pairs and parity memory against the
                                                  north edge at the west corner, SISO east
                                                  and south of them
Engine 1     0.00 to 0.74  0.00 to 0.45  57.6%    mirror image of engine 0 against the south
                                                  edge, SISO east and north of its macros
Front end    0.60 to 1.00  0.45 to 0.65  56.6%    carrier loop, chip filter, correlator
                                                  bank, code regenerator, under the notch
Loader       0.74 to 1.00  0.00 to 0.45  57.6%    ping-pong buffers against the east edge,
                                                  frame loader, ring node
Output       0.00 to 0.12  0.40 to 0.52  61.8%    output stream beside the west pins
===========  ============  ============  =======  ==========================================

Each engine's banks form the released level's two facing pairs, the outer
pair against its edge, and its parity memory stands beside the outer pair,
40 um east of it on the site grid, with its pins facing the SISO. Engine 1's
macros are engine 0's mirrored about the horizontal axis (MX for the outer
pair and the parity memory, R0 for the inner pair). The two banks of each
pair stand 2.03 um apart, as in section 12.2. The ring, scan, test, clock and
reset pins lie at 0.74 to 0.98 of the south edge, below the loader, so that
engine 1's macros can stand against the west part of that edge. The
``chip_*`` and ``dec_*`` pins lie at 0.40 to 0.52 of the west edge, between
the engines.

14.5 Power grid
---------------

The derivative keeps the released grid of section 12.3: TopMetal1 straps of
2.2 um at 75.6 um per net, Metal1 rails of 0.44 um and Metal5 straps of
2.0 um at 20 um over the SRAMs, with the straps of each bank pair joined
across its gap. Its power density is about that of the released level, and
the block's share of the static drop is 16.2 mV at the slow corner, 1.5% of
1.08 V. The grid is checked in the following table at the timer's default
activity, which draws about twice the workload's power, with the same
arithmetic as in section 12.3 (the mean current density over the core L,
current limits and resistances of the technology LEF).

====================================  ==============================================  ================  ========================
Item                                  Arithmetic                                      Value             Against
====================================  ==============================================  ================  ========================
Current per rail                      300 mW / 1.08 V                                 278 mA
Mean current density                  278 mA / 6,618,568 um2 of core L                42.0 nA/um2
Full-height TopMetal1 strap           75.6 um x 2,260 um x 42.0 nA/um2                7.17 mA
TopMetal1, whole strap current at     7.17 mA / 2.2 um                                3.26 mA/um        0.22 of 15 mA/um
one end
TopMetal1 between TopMetal2           75.6 um x 200 um x 42.0 nA/um2 = 0.635 mA,      0.144 mA/um       0.010 of 15 mA/um
crossings                             half each way, / 2.2 um
Metal1 rail between straps            7.56 um x 75.6 um x 42.0 nA/um2 = 24.0 uA,      27.3 uA/um        0.027 of 1 mA/um
                                      half each way, / 0.44 um
Via1 to Via4 under a strap, 5 cuts    24.0 uA / 5                                     4.8 uA per cut    0.012 of 0.4 mA
Measured, every pin fed               ``make ir_crossings``, 300 mW, first layout     5.62 mV VDD,      35% and 72% of 16.2 mV
                                      with the row-end straps                         11.60 mV VSS
Measured, fed at the crossings        ``make ir_crossings``, 300 mW, first layout     6.02 mV VDD,      37% and 75% of 16.2 mV
                                      with the row-end straps                         12.20 mV VSS
====================================  ==============================================  ================  ========================

The straps stay below a quarter of their current limit even if a strap were
fed from one end. The crossings add 0.4 to 0.6 mV to the drop with every pin
fed, and 0.6 mV (VDD) and 0.3 mV (VSS) on the layout of release 2.4, whose
drop is given in the integration notes, section 9.3. The drop therefore lies
in the Metal1 rails and via stacks under the cells, as on the released level.
A sparser TopMetal1 pitch would lengthen the rail spans and add drop there, so
the released density is kept.

The worst drop is set by where the rails end and where the busiest cells
stand against the straps, not by the grid's mean current. On the first full
pass the worst VSS drop, 14.0 mV, lay at the west end of the rows beside the
bank pairs of both engines (x = 858 to 867 um), and the worst VDD drop,
5.96 mV, in the middle of a rail span. Those rows start at 857.76 um, past
the banks' halo, and the nearest VSS strap (854.18 to 856.38 um) stops
1.4 um short of them, so their VSS rails reach their first via stack 73 um
in and are fed from that side alone, while their VDD rails reach a strap
35 um in. A rail fed from one end over a length L drops at its end four
times as much as a span of length L fed at both ends, so a stub longer than
half a pitch (37.8 um) drops more than any full span. The drop of each net
thus depends on where the macro halos, the notch and the core edges fall
against the strap offset, and the two nets of one grid differ. The row ends
of the derivative are listed in the following table, with the distance from
each end to the first strap of each net and the strap added in the layout of
release 2.4.

============================  ======  =============  =============  ==============
Row end                       Rows    VDD strap      VSS strap      Strap added
============================  ======  =============  =============  ==============
Core west edge, x = 10.08     300     51.4 um in     13.6 um in     VDD at 13.18
East of the bank pairs,       174     35.3 um in     73.1 um in     VSS at 865.48
x = 857.76
East of the parity memories,  124     42.3 um in     4.5 um in      VDD at 1697.08
x = 1682.40
West of the notch,            209     25.4 um in     63.2 um in     VSS at 2049.38
x = 2052.48
West of the ping-pong         146     29.5 um in     67.3 um in     VSS at 2582.66
buffers, x = 2585.76
Core east edge, x = 3410.40   243     22.5 um in     60.3 um in     VSS at 3407.30
============================  ======  =============  =============  ==============

Each row end whose first strap of a net lies more than half a pitch in gets
a full-height TopMetal1 strap of that net just inside it (``flow/pdn.tcl``),
2 um from the end or 8 um clear of a grid strap, since the grid generator
left out a strap 3.3 um from another without a message. The six straps are
also supply pins.

The second difference between the nets comes from the carrier's multiplier,
whose cells draw the most current per area at the default activity. They sit
on a VDD strap and half a span from the nearest VSS straps, so their VSS rails
carry their current 38 um each way and their VDD rails hardly at all. They
read 12.7 mV on VSS against 5.8 mV on VDD on the first pass, and 12.2 mV
against 6.0 mV on the first layout with the row-end straps. This is the drop
in the middle of a full span, which any net shows under a cluster that busy,
and which only a closer pitch would lower. It is within the share, so the
pitch is kept. The drop before and after the row-end straps is given in the
following table, from ``make ir_crossings`` at 300 mW with the 200 um
crossings on the first full pass and on the first layout with the straps.

==============================  =====================  =====================
Figure                          First pass             Row-end straps
==============================  =====================  =====================
VDD, worst                      5.96 mV, mid-span in   6.02 mV, carrier
                                engine 1               (2903, 1218 um)
VSS, worst                      14.00 mV, row end      12.20 mV, carrier
                                beside engine 0's      (2936, 1206 um)
                                banks (867, 1713 um)
Worst within 15 um of a row     VDD 5.56 mV,           VDD 5.63 mV,
end                             VSS 13.97 mV           VSS 3.34 mV
VSS at the carrier              12.7 mV                12.2 mV
==============================  =====================  =====================

14.6 Clock trees
----------------

In the layout of commit 97e422e the ``clk`` tree reaches 24,285 registers and
the 20 SRAM clock pins (two for each of the eight two-port banks and one for each
of the four 512x64 memories). It is built from the clock port at the south
edge. Its trunk is made of the strongest buffer (``sg13g2_buf_16``) with at
most 700 um between cells, since the farthest engine registers lie about 5 mm
from the port. Below the trunk, every level drives at most eight pins, the
fanout limit of the cell library.

The 72 clock gates (``rxb_clock_gate``: the SISO gate of each engine, the 32
of each engine's store and the six of the correlator bank) are sinks of the
trunk. Behind them stand 20,164 of the registers, each gate with a subtree
of its own. The tree builder balances each gated branch against the ungated
ones, so that the ungated registers sit as many levels below the port as the
gated ones. A gate therefore sees its clock 0.5 to 1.1 ns (slow corner)
before the mean register arrival, and the enable path into the gate is timed
against that earlier edge. The trees of the layout of commit 97e422e are
given in the
following table as in section 12.4 (``make LEVEL=evenlode_rxb_dual
report_clocks CLOCK_DB=build/dual/flow/6_final.odb``). Their insertion
delays and skew are given in the integration notes, section 9.2.

========  ======  =====  ==========
Clock     Sinks   Cells  Levels
========  ======  =====  ==========
clk       24,305  4,277  16 to 18
ring_clk  603     111    21
========  ======  =====  ==========

A gated register is 12.5 levels below the port to its gate and 4.0 levels
below the gate, on the mean. Of the cells of the ``clk`` tree, 135 drive a
single pin. The SRAM clock pins arrive 0.05 to 0.10 ns before the mean
register arrival at the slow corner and 0.02 to 0.04 ns before it at the
fast corner, with no skew on purpose, as in section 12.5. The
``ring_clk`` tree reaches 599 registers and the four lockup latches, and it
gets 15 buffers at its root for the shift mode, as in section 12.4.

The tree builder's own choice, with its picked cells at 200 um, gave 36 to
43 levels and 3.19 to 3.27 ns of insertion delay on the derivative (run
record of the derivative's first full pass, section 3).

14.7 Scan chains
----------------

The scan flops form 16 chains, stitched by location as in section 12.6. In
the layout of commit 97e422e the 24,817 scan flops form chains of 1,551 or
1,552 flops, and four chains pass from ``ring_clk`` flops to ``clk`` flops
through a lockup latch. The chain order is written to
``build/dual/flow/scan_chains.txt``.


14.8 Global routing
-------------------

Global routing on the first full pass left 136 gcell edges one or two tracks
over the adjusted capacity, all with free tracks. They lay in two patches,
in engine 0 west of x = 420 um at y = 1,050 to 1,360 um and in engine 1 at
x = 540 to 860 um, y = 700 to 915 um, on every layer (Metal2 49, Metal3 48,
Metal4 22, Metal5 16 and Metal1 7 of the 142 at the first route). Their nets
are the SISO window's a-priori and parity registers and the mux trees that
read them, and 55% of the cells around the tightest area are
sg13g2_a22oi_1, a five-pin cell six sites wide. The patches were no denser
than the rest of their regions (65% against 63% of the area in 28.8 um
bins), but their pins are denser. Many of the edges lie in lines along the
TopMetal1 straps, whose via stacks take a few Metal2 to Metal5 tracks at
every rail. No edge lay at a macro edge, in a bank channel, at the notch
corner, on a region border or along the clock trunk, and the regions are not
fences.

The placer packs each bin up to its target density of 0.70 while the engine
regions average 58%. At a target of 0.65 the overflow fell to 74 edges, and
at 0.62 it rose to 205, so density alone does not settle it. One empty site
at the right of every sg13g2_a22oi_1, at 0.65, spread the mux trees' pins
and left 16 edges, but it stretched the a-priori mux trees: a sg13g2_nand4_1
of engine 1 then drove 119 fF, and the sign-off read setup at -0.221 ns on
the acquisition unit's state metrics. Density and padding are therefore
kept as on the first pass. The rest of the overflow lies against capacity
that the flow holds back by layer and never derived.

The layer adjustments are derived from the first routed layout, whose
detailed routes had no violation. For each layer the share of its tracks
that those routes filled was measured in every 7.2 um gcell, and the
adjustment holds the global router to the fill of the busiest gcells (99.9th
percentile), as given in the following table.

=========  ==============  ================  =================  ==========
Layer      Busiest fill    Held back, first  Derived            Used
                           pass
=========  ==============  ================  =================  ==========
Metal1     18%             0.80              0.82               0.80
Metal2     57%             0.55              0.43               0.45
Metal3     79%             0.35              0.21               0.25
Metal4     about 100%      0.10              0.00               0.10
Metal5     89%             0.10              0.11               0.10
=========  ==============  ================  =================  ==========

Metal1 keeps 0.80, since the cells' own Metal1 takes the rest of it. Metal2
and Metal3 are rounded up to keep a margin, and Metal4 and Metal5 keep 0.10
for the SRAM pins and the grid's via stacks, which the fill counts no
further. ``make route_fill`` prints these shares for a routed layout, and
the table holds those of the first pass (commit 9afc352).

The changes were judged at global routing, each on the same floorplan
with the row-end straps of section 14.5 except the first, as given in the
following table. Setup is the flow's, after the repair at global routing.

=======================================  =========  ===========  ============
Placement and adjustments                Edges      Edges after  Setup (ns)
                                         over       repair
=======================================  =========  ===========  ============
0.70, first pass, no row-end straps      141        136          +0.331
0.70                                     92         143          +0.268
0.65                                     77         74           +0.426
0.62                                     145        205          +0.475
0.65, a22oi_1 spaced                     16         not run
0.65, a22oi_1 spaced, derived            4          3            +0.400,
adjustments                                                      -0.221 at
                                                                 sign-off
0.70, derived adjustments, kept          11         13           +0.261
=======================================  =========  ===========  ============

Thirteen edges, each one track over its adjusted capacity with free tracks,
remained where detailed routing starts in these trials, against 136 on the
first pass. The global router stops there, and raising its iteration limit
changed nothing. On the layout of commit 97e422e the flow leaves 32 edges one
track over the adjusted capacity, with free tracks, against one on that of
release 2.4, 50 on that of release 2.3 and 45 on that of release 2.2, where
detailed routing ended clean.
Two trials that were not kept set the adjustments for the placer too (153
edges at 0.70, before the row-end straps) and aimed its routability at 0.9
of capacity (10 edges, with the spaced a22oi_1).

14.9 Post-route repair
----------------------

The first full pass read setup at +0.314 ns in the flow and +0.189 ns at
sign-off. With the row-end straps and the derived adjustments the flow read
+0.161 ns and the sign-off -0.153 ns, on a path from the SISO's window count
through an a-priori mux tree (a sg13g2_nand4_1 driving 42 fF) into the
forward unit's state metrics. The sign-off reads the extraction rules'
capacitance times 1.12 at the slow corner and 0.88 at the fast one, and the
flow read it as extracted, so a weak cell with a long wire reads slower at
sign-off by more than the flow's margin. The post-route repair of the
derivative therefore reads the routed parasitics with the sign-off's factors
in every mode (``flow/extracted.tcl``) and repairs setup to 0.10 ns on them.
It then read the path at -0.188 ns before the repair and the worst setup at
+0.109 ns after it, with 354 cells added. From release 2.4 the released
level reads its routed timing with the same factors but keeps the setup
margin of section 12.7.

The drivers of tied SRAM inputs with long wires are sized up as in section
12.7. The first sign-off of release 2.4 read 0.608 ns of slew at four BIST
inputs of ``u_core.u_loader.u_buffer_1`` against 0.595 ns, and the layout
of release 2.4 has one such driver sized up and no input buffered for
slew.

