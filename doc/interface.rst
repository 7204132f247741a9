.. ------------------------------------------------------------------
.. interface.rst  evenlode-rxb ports, ring protocol and registers
.. ------------------------------------------------------------------

=============================
evenlode-rxb interface
=============================

1 Ports
=======

The ports of ``evenlode_rxb`` are listed in the following table. Every input
is registered at the port and every output comes from a flip-flop, except the
scan ports, which join the first and last flops of their chains, and
``dec_ready``, which drives only the load enables of the ``dec_*`` output and
skid registers.

===============  =====  =====  ==========  ===========================================
Port             Dir    Width  Clock       Function
===============  =====  =====  ==========  ===========================================
clk              in     1                  core clock, 127.5 MHz
rst_n            in     1      async       core reset, active low
ring_clk         in     1                  register ring clock, 20 MHz
ring_rst_n       in     1      async       ring reset, active low
smp_i            in     12     clk         in-phase sample, two's complement
smp_q            in     12     clk         quadrature sample, two's complement
smp_valid        in     1      clk         sample strobe, at most one in four cycles
chip_out         out    1      clk         regenerated T4B chip
chip_strobe      out    1      clk         one-cycle strobe per regenerated chip
dec_data         out    32     clk         decoded frame word
dec_valid        out    1      clk         word valid
dec_last         out    1      clk         last word of a frame
dec_ready        in     1      clk         consumer ready
ring_in_data     in     8      ring_clk    ring flit from the upstream node
ring_in_valid    in     1      ring_clk    flit strobe from the upstream node
ring_out_data    out    8      ring_clk    ring flit to the downstream node
ring_out_valid   out    1      ring_clk    flit strobe to the downstream node
scan_en          in     1      static      scan shift enable
test_mode        in     1      static      test mode
scan_in          in     16     clk         scan chain inputs
scan_out         out    16     clk         scan chain outputs
===============  =====  =====  ==========  ===========================================

``clk`` runs at up to 127.5 MHz, a period of at least 7.843 ns, and
``ring_clk`` at 20 MHz. The core's reset waits of section 4 are counted in
clk cycles and hold for a ring_clk period of up to 62 ns.

1.1 Reset values and first cycles
---------------------------------

The outputs reset as given in the following table.

===============  ===========  ==============================================
Output           Reset value  After reset
===============  ===========  ==============================================
chip_out         0            holds 0 until the first regenerated chip
chip_strobe      0
dec_data         0
dec_valid        0
dec_last         0
ring_out_data    0
ring_out_valid   0            low until the first flit is forwarded
scan_out         0            follows the chains in test mode
===============  ===========  ==============================================

A sample is first taken at the third rising clk edge after ``rst_n`` rises;
``smp_valid`` at the two edges before is ignored. The ring node first takes a
flit at the third rising ring_clk edge after ``ring_rst_n`` rises. The
upstream node must hold ``ring_in_valid`` low for three ring_clk cycles after
``ring_rst_n`` rises, so the first flit that it may send arrives at the
fourth edge.

1.2 Samples
-----------

A sample is taken at each rising clk edge where ``smp_valid`` is high. Two
strobes must be at least four cycles apart. Samples are numbered from the
first one taken after the core reset.

The received chip and symbol rates, each with its clock offset included,
must not exceed half the sample rate. For a transmitter within +/-100 ppm
of its nominal rate the highest nominal setting of CHIP_FREQ and
SYMBOL_FREQ is therefore 0x7FF97247 (specification, sections 5.2 and 5.3).
Any rate up to that limit is allowed, with any phase of the received clock
against the samples. From two to three samples a chip or symbol the loops
take a two-sample mode, a crossing mode or the normal mode by the frequency
word (specification, section 5.1). With the reset loop gains the model's
trial over these rates, with the clock 100 ppm fast and slow and the start
in eighths of an interval, lost or repeated no symbol clean or at noise
sigma 150 and 400 on +/-720; at sigma 750 symbols are still lost at some
rates, and with the loop word 0x07010211 at 2.02 samples an interval. In the
two-sample mode no symbol was lost either on clean streams whose symbols
have several levels, with one symbol in 12 at level 0, with a random second
component of 8 samples a symbol beside them at up to 7/8 of their level, or
with the T4B ranging code beside them at 4 and 8 samples a chip, at up to
7/8 of their level clean and at half of it at noise sigma 150 and 400. At
noise sigma 178 on +/-320 frames are still lost at some draws in the
two-sample mode and near three samples an interval, where the received
clock moves a sample against the loop's intervals and a frame marker falls
in the wrong intervals that follow.

1.3 Decoded stream
------------------

``dec_*`` is a valid/ready stream. A word transfers at a rising edge where
``dec_valid`` and ``dec_ready`` are both high. Once ``dec_valid`` is high it
stays high, with ``dec_data`` and ``dec_last`` unchanged, until the word
transfers. ``dec_valid`` never depends on ``dec_ready`` in the same cycle. A
core reset ends the stream at once, in mid-frame if need be, so the consumer
must be reset with ``rst_n``.

1.4 Regenerated chips
---------------------

``chip_strobe`` is high for one cycle with each new ``chip_out`` value. The
chips follow the chip loop's timing, so two strobes are at least eight cycles
apart at the highest sample rate and two samples per chip. ``chip_strobe``
rises at the eighth rising clk edge after the edge that takes the last sample
of its chip.

2 Ring protocol
===============

The ring carries messages of six flits on six consecutive ring_clk cycles,
with ``ring_in_valid`` high on each. A cycle with ``ring_in_valid`` low ends
any message. Messages may follow one another on consecutive cycles, and the
flit after flit 5 is the header of the next message. A message of fewer than six flits is discarded by every node,
which is how the ring recovers from a reset in mid-message. A source that
stops in mid-message abandons that message, and the next flit that it sends
after the gap is a header. The flits are given in the following table.

=====  ==========================================================
Flit   Content
=====  ==========================================================
0      header: bits 7 and 6 the operation, bits 5 to 0 the hop count
1      register address
2      data bits 31 to 24
3      data bits 23 to 16
4      data bits 15 to 8
5      data bits 7 to 0
=====  ==========================================================

The operations are listed in the following table.

=====  ==========  =========================================================
Code   Operation   Action at the node that it addresses
=====  ==========  =========================================================
00     write       writes the data once flit 5 is taken, then marks it done
01     read        replaces flits 2 to 5 with the register value, marks done
10     write done  forwarded unchanged
11     read done   forwarded unchanged
=====  ==========  =========================================================

A node is addressed by a write or read whose hop count is 0. It sets the
operation to done (code 10 or 11) and forwards the message. A write or read
with a hop count above 0 is forwarded with the count less one. Done messages
are forwarded unchanged. Every flit is taken into the port register and
leaves from the output register, two ring_clk cycles after it is on
``ring_in_data``, so a message keeps its six consecutive cycles, and a cut
message leaves cut. A read returns the register value held in the cycle after its
address flit is taken. A read of an address that is not in the map returns
0, and a write to it or to a status register is ignored.

3 Registers
===========

Registers are 32 bits wide, at the word addresses of the following table.
Bits that the table does not name read 0 and ignore writes.

=======  ===============  ======  ==========================================  ============
Address  Name             Access  Fields                                      Reset
=======  ===============  ======  ==========================================  ============
0x00     ENGINE_MASK      rw      2:0 engine enables; bits at and above       0x00000007
                                  NUM_ENGINES read 0
0x01     CARRIER_FREQ     rw      31:0 NCO frequency word                     0x00000000
0x02     CARRIER_LOOP     rw      4:0 kp, 12:8 ki, 16 enable                  0x0001040C
0x03     CHIP_FREQ        rw      31:0 chip NCO frequency word                0x20000000
0x04     CHIP_LOOP        rw      4:0 kp, 12:8 ki, 16 enable,                 0x0401040E
                                  27:24 chip_shift
0x05     SYMBOL_FREQ      rw      31:0 symbol NCO frequency word              0x80000000
0x06     SYMBOL_LOOP      rw      4:0 kp, 12:8 ki, 16 enable,                 0x0601040E
                                  27:24 symbol_shift
0x07     CORR_LENGTH      rw      15:0 chips per integration (1 or more)      0x00000400
0x08     SYNC             rw      5:0 marker threshold T, 11:8 loss limit     0x00000204
0x10     SYNC_STATUS      r       0 locked, 1 inverted, 11:8 miss count       0x00000000
0x11     FRAMES_RECEIVED  r       31:0                                        0x00000000
0x12     FRAMES_DROPPED   r       31:0                                        0x00000000
0x13     FRAMES_DECODED   r       31:0                                        0x00000000
0x14     CODE_PHASE       r       0 p1, 3:1 p2, 7:4 p3, 11:8 p4, 16:12 p5,    0x00000000
                                  21:17 p6, 31 valid
0x15     FRAME_CYCLES     r       15:0 largest frame cycle count              0x00000000
=======  ===============  ======  ==========================================  ============

A CORR_LENGTH of 0 is taken as 1. The meaning of each field is in the
specification, sections 4 to 8.

3.1 Timing of register effects
------------------------------

Configuration writes reach the core within 3 us of the last flit of the
last write. The effect of a write on the sample processing starts at a sample
that depends on the clock phases, so a test that compares samples bit-exactly writes the configuration
first and waits 3 us before the first sample. A status register that is read
shows a value that the core held at most 3 us before, except within 3 us of
the end of a core reset, when it may still show the value from before the
reset.

4 Concurrent requests
=====================

The places where two requests can meet on one register or resource, and the
outcome of each, are listed in the following table.

=================================================  ==============================================
Case                                               Outcome
=================================================  ==============================================
Ring write to a register whose transfer to the      The transfer in flight carries the old value,
core is in flight                                   the register is sent again, and the core ends
                                                    with the written value.
Ring write in the cycle where the core's ready      Both set the pending bit; the core ends with
level rises                                         the written value.
Status update in the cycle where a read takes its   The read returns the old or the new value,
value                                               never a mix; the order is free.
Two messages for this node                          Messages are taken in ring order; they can
                                                    not overlap, since flits are consecutive.
Two full buffers and one idle engine                The buffer filled first is dispatched first.
A frame starts while no buffer is free              The frame is dropped and counted.
Both engines hold a decoded frame, or one engine    Frames leave in dispatch order, each whole.
finishes while the other's frame is leaving         The two engines never finish in the same
                                                    cycle, since their loads from the buffers
                                                    are serialized and a decode has a fixed
                                                    length.
Engine mask bit cleared while the engine loads or   The frame finishes and leaves; no new frame is
decodes                                             dispatched to that engine.
Core reset while a status word is captured by the   The ring keeps the old or the new word, never
ring                                                a mix, since the core's holding register is
                                                    not reset and is loaded again only 32 clk
                                                    cycles after the reset, once the ring side
                                                    has let go of the cleared request.
Ring reset while the core captures a                The core takes the old or the new word, never
configuration word                                  a mix, since the ring's holding register is
                                                    not reset.
=================================================  ==============================================

5 Two-engine derivative
=======================

``evenlode_rxb_dual`` is the receive block with two turbo engines. Its ports
are those of section 1, with the same names, widths, clocks and reset values,
and its ring node, protocol and register map are those of sections 2 and 3.
Both engines decode from the two ping-pong buffers that the frame loader
fills, and the output stream merges their frames onto one ``dec_*`` stream.
The registers whose behaviour depends on the number of engines are listed in
the following table.

===============  ===========================  ===========================
Register         evenlode_rxb                 evenlode_rxb_dual
===============  ===========================  ===========================
ENGINE_MASK      bit 0 writable, reset        bits 1:0 writable, reset
                 0x00000001                   0x00000003
FRAMES_DROPPED   frames that found no free    same rule, with either
                 buffer                       engine able to free one
FRAME_CYCLES     count of the one engine      largest count of the two
                                              engines
===============  ===========================  ===========================

5.1 Engine mask
---------------

Bit n of ENGINE_MASK enables engine n. Bit 2 reads 0 and ignores writes. A
full buffer is dispatched to the lower-numbered engine that is enabled and
idle, and the buffers are dispatched in the order in which they were filled.
A write takes effect in the core within the 3 us of section 3.1, and a frame
dispatched before then goes by the old mask.

Clearing the bit of an engine that is loading or decoding a frame lets that
frame finish, and it leaves on ``dec_*`` in its turn. The engine takes no
further frame. Frames that are not yet dispatched stay in their buffers and
go to the other engine if its bit is set. With both bits clear they wait in
the buffers, at most two of them, and each frame that starts while both
buffers are occupied is dropped and counted in FRAMES_DROPPED. No frame that
has found a buffer is discarded because of the mask.

Setting the bit again makes the engine available for the next dispatch. A
frame waiting in a buffer is dispatched as soon as the engine is idle and no
other load from the buffers is in progress, the older buffer first. With one
bit set, the derivative decodes and drops frames as the one-engine block
does.

5.2 Status registers
--------------------

Each engine counts the cycles from the start of its load to the acceptance
of its last read-out group, and FRAME_CYCLES holds the largest such count of
either engine since the core reset. The count includes the time that a
decoded frame waits in its engine for the frame before it to leave, and the
time that ``dec_ready`` holds the read-out. It stops at 65,534 (0xFFFE).

FRAMES_RECEIVED and FRAMES_DROPPED count as in the one-engine block. A frame
is dropped only when both buffers are occupied as its first code symbol
arrives, for example while an engine is disabled or ``dec_ready`` holds the
read-out. FRAMES_DECODED counts the frames of both engines whose last word
was transferred.

5.3 Frame order
---------------

Decoded frames leave on ``dec_*`` in the order in which they were dispatched,
which is the order in which they arrived. The words of two frames never
interleave, and ``dec_last`` ends each frame as in section 1.3. An engine
that finishes its frame while the frame dispatched before it is still in the
other engine or still leaving holds its decoded frame until that frame has
been read out, and takes no new frame in that time.

5.4 Resets
----------

The effect of each reset on the frames in flight and on the registers is
given in the following table.

==========================  ================================================  ================================================
Frames                      rst_n                                             ring_rst_n
==========================  ================================================  ================================================
Frame in engine 0 or 1      lost, in load, decoding or read-out               decoded and sent in its turn
Frames in the buffers       lost                                              dispatched and decoded
Frame leaving on dec_*      cut at once, without ``dec_last``                 sent whole
Frame being received        lost                                              received
Core ENGINE_MASK            reset to 0x3 until the ring side sends the        kept while the ring is in reset, then set to
                            written value again, within 3 us                  0x3 within 3 us after ``ring_rst_n`` rises
Other core configuration    reset values until the ring side sends the        kept while the ring is in reset, then set to
                            written values again, within 3 us                 the reset values within 3 us after
                                                                              ``ring_rst_n`` rises
Status registers            0 in the core, and in the ring-side copies once   0 in the ring-side copies until the core sends
                            the core has sent them                            them again, within 3 us after ``ring_rst_n``
                                                                              rises
==========================  ================================================  ================================================

After a core reset no frame can be dispatched before the written
ENGINE_MASK has reached the core, since a frame takes at least 28,608 cycles
(224 us) of code symbols to arrive. After a ring reset the ring side sends
the reset value of ENGINE_MASK to the core before any write can reach it. A
disabled engine can therefore take a frame in the interval between the
ring's release and the arrival of a new ENGINE_MASK write, which must be sent
again after every ring reset to keep an engine disabled.
