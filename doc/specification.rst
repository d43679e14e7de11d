Baseband specification
======================

The baseband sits between the radio's converters and one gigabit Ethernet
port, and the same design runs at both ends of the link. On the transmit
side, Ethernet frames from the RGMII port are cut into chunks, coded with
RS(255,239), interleaved, scrambled, mapped to 64-QAM and shaped at two
samples per symbol for two DACs, one per stream. On the receive side, two
dual ADCs sample the two antennas at 80 MS/s. Each branch is resampled to the
far end's symbol timing, derotated and equalized by a 16-tap FIR, and a 2x2
unmixer, updated by recursive least squares (RLS), separates the two streams.
Each stream then has its own carrier loop, demapper, descrambler,
deinterleaver and RS decoder. The egress rebuilds the Ethernet frames and
releases each one at a fixed delay, so that every frame takes the same time
from port to port.

The design is placed on an LFE5U-85F-8BG756 (83,640 LUT4s, 208 DP16KD block
RAMs, 156 MULT18X18D multipliers). The estimate is 54,400 LUTs, 130 RAMs and
108 multipliers, or 65%, 63% and 69% of the device. A C++ model of both
chains is bit-exact with the RTL at every unit boundary listed below, and
error rates and the fixed-point SNR loss come from that model.

This document fixes the figures and rules that more than one unit depends
on. The arithmetic inside each unit is given in the unit documents, which we
cite by title, and the *Interface* document gives everything that is seen at
the pins and registers.

Rates and cycle budgets
-----------------------

Each stream runs at 40 MBd with two samples per symbol, so every converter
runs at 80 MS/s. The transmit chain runs on ``clk_dac``, which is made from
the DAC's own 80 MHz clock, so it has exactly 2.5 cycles per symbol and a
fixed five-cycle pattern for every two symbols. The receive chain from the
interpolators on runs on ``clk_sys`` at 125 MHz and follows the far end's
symbol rate, which differs from ours by up to 100 ppm. We chose 125 MHz
because it gives three cycles per symbol with room to spare. Three cycles
per symbol would carry 41.67 MBd, which is 4.2% above 40 MBd. The 100 ppm
offset uses 0.01% of that, and the rest lets the sample FIFOs drain after a
stall or a slip. The interpolators therefore produce a symbol strobe on
average every 3.125 cycles (25 cycles for 8 symbols), and strobes can come as
close as three cycles apart. Every unit on ``clk_sys`` is driven by the
strobe, never by a fixed cycle pattern, and must accept a strobe every three
cycles.

=================================  ==========  ================================================================
Unit                               Clock       Rate and budget
=================================  ==========  ================================================================
ADC capture and gearbox            clk_adc*    A sample is 5 bits per lane (12.5 ns at 400 Mb/s). IDDRX2F
                                               delivers 4 bits per lane per 10 ns cycle, so the gearbox makes
                                               4 samples in 5 cycles.
Sample FIFO read                   clk_sys     80 MS/s per branch is one sample every 1.5625 cycles. Both
                                               FIFOs are read as soon as both hold a sample.
Interpolator, AGC, derotator       clk_sys     Two outputs per symbol (T/2), at least 3 cycles per symbol.
Dispersion FIR                     clk_sys     16 complex taps at T/2 in the three-multiplier form are 48 real
                                               products per symbol, which 16 multipliers give in 3 cycles.
                                               The same form needs 48 coefficient words per symbol. Four
                                               DP16KD give 8 words per cycle, or 24 in 3 cycles, so the words
                                               are held in registers (below).
RLS unmixer                        clk_sys     The weights are applied every symbol. An update every fourth
                                               symbol must close the loop from ``P`` to ``P`` in
                                               4 x 3 = 12 cycles.
Carrier loop and demapper          clk_sys     Two strobes of loop delay, so 6 cycles from ``y`` to the next
                                               phase.
Descrambler, deinterleaver         clk_sys     255 bytes per stream per frame of 356 symbols, one byte every
                                               4.19 cycles at the closest strobe spacing.
RS decoder                         clk_sys     1,068 cycles per codeword (below).
Egress and MAC transmit            clk_sys     RGMII takes one byte per cycle (8 ns). The decoders deliver
                                               478 bytes per 8.9 us, one every 18.6 ns.
RGMII receive and ingress write    clk_eth_rx  One byte per cycle at 125 MHz.
Framer, encoder, interleaver       clk_dac     478 message bytes of the codeword pair per 890 cycles, or
                                               255 coded bytes per stream, one every 3.49 cycles.
Scrambler, mapper, shaping         clk_dac     6 bits per symbol, 2 samples per symbol, 0.8 samples per cycle.
DAC gearbox                        clk_dac     4 samples in 5 cycles, the reverse of the ADC gearbox.
=================================  ==========  ================================================================

The frame has 356 symbols (8.9 us). At the closest strobe spacing that is
356 x 3 = 1,068 ``clk_sys`` cycles, and 1,112.5 cycles at the nominal rate.
Each stream carries one codeword per frame, so each RS decoder gets 1,068
cycles per codeword in every stage of its pipeline. The syndromes take the
bytes as they arrive. The key equation, the Chien search and the error
values for that codeword then have the whole of the next frame. As an
example, a Chien search that tests one position per cycle takes 255 cycles,
and a Berlekamp-Massey solver that spends up to 16 cycles on each of its 16
iterations takes 256, which together use less than half of the budget. The
decoder's latency is exactly two frames counted in symbol strobes (17.8 us),
whatever the errors.

The FIR coefficient banks stay in block RAM, where the host writes them. At a
bank swap the pre-added coefficient words of the new bank are copied into
registers, and the FIR reads its 48 words per symbol from there. The
*Receive front end and acquisition* document gives the swap sequence.

Air frame and payload
---------------------

Both streams send frames of 356 symbols, aligned with each other. Symbols 0
to 15 are pilots and symbols 16 to 355 carry data. At 64-QAM the 340 data
symbols hold 2,040 bits, which is exactly one RS(255,239) codeword per
stream. The pilots are QPSK at level 5 on both components, and the two
streams' sequences are orthogonal on each residue of the symbol position
modulo 4. They are therefore also orthogonal on the RLS update symbols 0, 4,
8 and 12, so the unmixer's input has full rank during pilot training.

================================  ============================================
Quantity                          Value
================================  ============================================
Frame                             356 symbols, 8.9 us
Pilots                            symbols 0 to 15, QPSK at level 5
Data                              symbols 16 to 355, 2,040 bits per stream
Code                              RS(255,239), one codeword per stream and frame
Interleaver                       convolutional, I = 5 branches, M = 51 bytes
Message bytes per frame           2 x 239 = 478 (the codeword pair)
Coded byte period per stream      8.9 us / 255 = 34.9 ns
RS data field                     478 x 8 bits / 8.9 us = 429.7 Mb/s
Ethernet throughput               about 425 Mb/s, measured in *Payload path*,
                                  section Measured figures
================================  ============================================

The Ethernet throughput is below the data field because every chunk costs a
header byte, chunks never cross a codeword pair, and the first chunk of each
frame carries two bytes of ingress wait. A pair holds at least four chunk
headers, which leaves 474 of its 478 bytes for 9,216-byte frames. The
constellation map, pilot sequences, chunk format, code, interleaver and
scrambler are defined in the *Payload path* document, and the ingress and
egress rules there as well.

Every stream has an additive scrambler on the data bits between the
interleaver and the mapper, and the matching descrambler sits ahead of the
deinterleaver. It uses the 15-bit sequence ``x^15 + x^14 + 1``, reloaded with
a different seed per stream at the first data bit of every frame. Without it
an idle link would send one constant symbol. Idle chunks are zero bytes, a
codeword of zero bytes has zero parity, and the Gray map sends ``000`` as
level -7, so every data symbol would be ``-7 - 7j``. A constant symbol has
no transitions for the timing loop, and with both streams constant the
unmixer's input ``x`` stays on one line, so the RLS sees a rank-one input.
Constant Ethernet payload would do the same. With the scrambler every frame
carries a pseudo-random pattern, and a different one on each stream.

Fixed-point formats
-------------------

The model and the RTL agree bit for bit at every boundary in the table.
Complex values have the format given for each component. ``Qm.n`` has one
sign bit, ``m`` integer bits and ``n`` fraction bits.

======================================  ===========================================================
Boundary                                Format
======================================  ===========================================================
ADC lanes into the capture              5 bits per lane per sample, MSB first, lanes 0 to 3 carry
                                        I[9:5], I[4:0], Q[9:5], Q[4:0]
ADC sample, sample FIFO                 10-bit two's complement I and Q per branch, 80 MS/s
Interpolator, AGC, derotator output     16-bit Q0.15 complex, two per symbol, AGC target RMS 0.25
                                        per component (8,192)
FIR coefficients                        16-bit Q1.14 complex, 16 taps at T/2, banks A and B
FIR output ``x``                        16-bit Q0.15 complex, one per symbol
Unmixer weights ``W``                   18-bit Q3.14 complex
Unmixer output ``y``                    16-bit Q0.15 complex, level ``L`` at ``L * 2^11``
Carrier phase                           16-bit unsigned, ``2^16`` is 2 pi
Reference to the unmixer                16-bit Q0.15 complex, the decision or pilot rotated back by
                                        the carrier phase
Demapper output                         6 bits per symbol, Gray code, bit 5 first
Descrambler to deinterleaver            bytes, MSB first
RS decoder to egress                    239 message bytes per codeword with an uncorrectable flag
Ingress FIFO                            bytes with frame start and end marks, and the frame's
                                        delimiter time in ``clk_eth_rx`` cycles
Ingress wait in the first chunk         16-bit unsigned, 12 integer and 4 fraction bits of
                                        ``clk_dac`` cycles, big-endian, saturating at ``0xFFFF``
Framer to encoder                       239 message bytes per codeword, pair byte ``t`` to stream
                                        ``t mod 2``
Mapper output                           4-bit signed odd levels -7 to 7 per component
Shaping output, DAC sample              10-bit two's complement I and Q, two per symbol
DAC lanes                               as the ADC lanes
======================================  ===========================================================

The RLS arithmetic inside the unmixer is normative in *RLS unmixer*, and the
carrier loop's internal formats in *Carrier tracking and demapper*.

Frequency and timing offsets
----------------------------

The radios' oscillators are independent, so every path from a transmit
antenna to a receive antenna carries a frequency offset. The specification
assumes up to ±10 ppm between the ends at 86 GHz, which is ±860 kHz on each
path. The channel is taken to factor into one rotation per receive branch
and one per transmit stream. The derotator of each branch removes its
branch's rotation ahead of the FIR, and the carrier loop of each stream
removes the rest after the unmixer, so that the RLS sees a channel that moves
only with antenna sway and phase noise. Between the unmixer and each carrier
loop a stream rotator, set from the coarse pilot estimate, takes out the part
of the stream's offset that the derotators leave, because the carrier loop
itself covers only ±78.1 kHz (*Carrier tracking and demapper*). *Receive
front end and acquisition* gives the estimators and how the offsets are
split.

The converter clocks of the two ends differ by up to ±100 ppm. At 80 MS/s
that moves the far end's sampling instants by one sample every 125 us, which
the interpolators follow. Pilot training of the RLS starts only after the
coarse frequency correction, because the pilots come only every 8.9 us and
an uncorrected offset of even 86 kHz (1 ppm) turns the phase by 0.77 of a
turn between two pilot blocks.

RLS schedule
------------

The unmixer applies its 2x2 complex weights to the FIR outputs every symbol
and updates them by RLS on the update symbols, which are the frame positions
``n`` with ``n mod 4 = 0``. That gives 89 updates per frame, 4 of them on
pilots. The figures below fix the schedule, and *RLS unmixer* gives the
arithmetic that the model and the RTL share, including the block floating
point form of ``P`` and the reciprocal tables.

==================  ================================================================
Item                Rule
==================  ================================================================
Update symbol       frame position ``n`` with ``n mod 4 = 0``
``REF_DELAY``       8 strobes, the reference of symbol ``n`` arrives with strobe
                    ``n + 8``, when the update that uses it starts
``WEIGHT_DELAY``    5 strobes, new weights apply from the fifth strobe after the
                    update starts
Forgetting factor   ``lambda = 1 - 2^-k``, ``k`` from 4 to 8, 6 after reset, so
                    that ``1/lambda`` is a short shift-add inside the loop
Initial ``P``       ``delta I`` with ``delta = 2^(e_delta - 1)``, ``e_delta`` 6 after
                    reset, set at reset and by the ``init`` pulse
P limit             the shared exponent of ``P`` never exceeds ``e_limit`` (10 after
                    reset), and ``P`` is scaled as a whole so that it stays positive
                    definite, with ``|p12|^2 <= p11 p22`` enforced at use
Energy floor        an update is held while ``|x|^2 < floor * 2^-16`` (``floor`` 1,024
                    after reset, so 1/64, 12 dB below the AGC target of 0.25)
Denominator clamp   ``d`` is never below ``lambda`` before the reciprocal
Freeze              during a fade and loss of signal updates are disabled, so ``P``
                    and ``W`` keep their values
==================  ================================================================

The double-precision reference in the model runs the same schedule with the
same delays, floor, initialization and freeze, and the fixed-point output SNR
must come within 0.5 dB of it on the same channel.

Clocks
------

=================  =======  ==============================================  ======================================
Clock              MHz      Source                                          Logic
=================  =======  ==============================================  ======================================
``clk_sys``        125      PLL (URC) on the 125 MHz reference              interpolators to RS decoders, egress,
                                                                            MAC transmit, registers, snapshot,
                                                                            reset controller
``eclk_adc0/1``    200      each ADC's bit clock (DCO) on its PCLK pin,     IDDRX2F only
                            through ECLKSYNCB
``clk_adc0/1``     100      CLKDIVF, edge clock / 2                         deskew, word alignment, gearbox
``eclk_dac``       200      PLL (LRC) on the 80 MHz DAC clock, through      ODDRX2F only
                            ECLKSYNCB
``clk_dac``        100      CLKDIVF, ``eclk_dac`` / 2                       ingress FIFO read, transmit chain,
                                                                            DAC gearbox, phase tracker
``clk_eth_rx``     125      PHY receive clock (RXC)                         RGMII and MAC receive, ingress
                                                                            FIFO write
``clk_host``       50 max   QSPI SCK from the board controller              host port command decoder
=================  =======  ==============================================  ======================================

``clk_sys`` also times RGMII transmit, so the received payload reaches the
port without a further crossing, and it runs on when an ADC clock stops. The
edge clocks drive only the I/O cells and the dividers. ADC0 uses ECLK0 of
bank 7 with CLKDIV_L0 and ADC1 ECLK1 of bank 6 with CLKDIV_L1, because each
left-side divider takes only one edge clock. The *Pin and bank plan* gives
the pins and the clock constraints.

Each ADC's 80 MHz frame clock (FCO) is captured as a fifth lane and gives the
word alignment. The ADC gearbox pads its output so that the delay from the
pins to the sample FIFO is the same number of bit periods for every bit-slip
value and every phase of the divider. Without the padding an ADC clock
restart would move the receive timing by up to one ``clk_adc`` cycle (10 ns),
in 2.5 ns steps, which is more than the latency tolerance.

The DAC gearbox has the same problem the other way round. The DAC starts a
word at every rising edge of its 80 MHz clock, so a word is 12.5 ns, while a
``clk_dac`` cycle is 10 ns. The gearbox repeats every 5 cycles (4 words),
and a start cycle chosen by the release of the reset would put the word
boundary at any of five bit offsets, which rotates every word in four resets
out of five. The gearbox is therefore started, after every reset, from the
phase of the DAC clock itself. The DAC PLL gives a 20 MHz phase marker whose
rising edge comes with every fourth word start of the DAC (a rising edge of
the DAC clock at the pins, with the PLL's delay compensated), and places it
half an ``eclk_dac`` period (2.5 ns) from the rising edges of ``eclk_dac``.
``clk_dac`` samples the marker, and after every reset the gearbox places
its five-cycle pattern and the word boundary from what it sees. Since ``clk_dac`` edges fall on
rising edges of ``eclk_dac``, the marker's edge is at least 2.5 ns from every
``clk_dac`` edge, whichever phase the divider starts in, so the sampling
path is a timed path between related clocks. The *Transmitter* document
gives the PLL's phase plan and how the word boundary follows from the
sampled marker. Both gearboxes thus get their divided clock and its
phase within the word pattern at their boundary.

Clock crossings
---------------

Every signal that crosses between clocks is in this table. Gray pointers,
toggles, held data paths and the DAC gearbox trim are constrained by a
maximum delay of one period of the faster clock and checked in the routed
design.

===============================  =============================  ===========================================================
From and to                      Signal                         Synchronizer
===============================  =============================  ===========================================================
``clk_adc0``, ``clk_adc1`` to    samples                        asynchronous FIFO per branch, 512 samples, Gray pointers
``clk_sys``                                                     through two flops, one reset shared by both FIFOs
``clk_eth_rx`` to ``clk_dac``    ingress bytes, frame marks,    asynchronous FIFO, 16 KB, Gray pointers through two flops
                                 delimiter time
``clk_eth_rx`` to ``clk_dac``    cycle count for the phase      16-bit Gray count through two flops
                                 tracker
``clk_eth_rx`` to ``clk_dac``    parity of that cycle count,    one bit through two flops on the falling edge of
falling edge                     for the phase tracker          ``clk_dac``, then one flop on the rising edge; its
                                                                delay to the first flop within 0.3 ns of each Gray
                                                                bit's (see Latency)
``clk_adc0`` to ``clk_sys``      cycle count for the pilot      3-bit Gray counter through two flops
                                 time stamps
``clk_adc0`` falling edge to     parity of that cycle count,    one bit registered on the falling edge of ``clk_adc0``
``clk_sys``                      for the pilot stamp tracker    from the count's flop, through two flops; its delay to
                                                                the first flop within 0.3 ns of each Gray bit's (see
                                                                Latency)
``clk_dac`` to ``clk_eth_rx``    frames begun by the framer,    Gray count of the ingress FIFO's records through two
                                 for the frames lost at a       flops, never reset, ``clk_eth_rx`` takes the difference
                                 ``clk_dac`` reset              from the frames it queued
``clk_eth_rx`` to ``clk_sys``    ingress events for the         4-bit Gray event count per kind through two flops,
                                 counters                       ``clk_sys`` adds the difference
``clk_adc0``, ``clk_adc1`` to    sample FIFO drops for the      4-bit Gray count per branch through two flops, never
``clk_sys``                      counters                       reset, ``clk_sys`` adds the difference
``clk_dac`` to ``clk_sys``       transmit chain restarts and    4-bit Gray event count per kind through two flops,
                                 faults for the counters        never reset, ``clk_sys`` adds the difference
``clk_host`` to ``clk_sys``      command request                toggle through two flops, opcode, address and write data
                                                                held in ``clk_host`` registers
``clk_sys`` to ``clk_host``      command response               toggle through two flops on SCK, status and read data
                                                                held in ``clk_sys`` registers
``clk_sys`` to and from          register bridge, deskew taps   request toggle and acknowledge toggle through two flops,
``clk_adc*``, ``clk_dac``,                                      address and data held by the sending side
``clk_eth_rx``
``clk_sys`` to ``clk_dac``       DAC gearbox trim               two flops, quasi-static (changed only by a host write),
                                                                taken when two successive values agree
``clk_sys`` to every domain      reset                          asserted asynchronously, released through two flops of
                                                                the domain's clock
every domain to ``clk_sys``      reset state                    two flops
``clk_adc*``, ``clk_dac``,       clock presence                 top bit of a free-running 3-bit counter through two flops
``clk_eth_rx`` to ``clk_sys``
``clk_sys`` to ECLKSYNCB and     stop and divider reset         asynchronous primitive inputs, stepped by the reset
CLKDIVF                                                         controller with 16 cycles between steps
DAC PLL marker to ``clk_dac``    gearbox start                  one flop, timed as a related clock (above)
===============================  =============================  ===========================================================

Latency
-------

Latency is measured from a frame's start-of-frame delimiter (SFD) at the near
RGMII receive port to the same frame's SFD at the far RGMII transmit port,
less the air delay and less the time the frame queued in the ingress FIFO
behind earlier frames. It must be below 200 us and constant to one clock,
which means that across frames of every length, every position in the air
frame and every re-acquisition, each frame's latency is within 8 ns (one
``clk_sys`` period) of the link's mean latency. The customer calibrates the
link's asymmetry once, so the mean must not move either.

==============================================================  ===============================================  ========
Item                                                            Arithmetic                                       us
==============================================================  ===============================================  ========
Ingress, chunk filling, slot wait, crossings                    127 bytes x 8 ns, up to 0.93 us of parity and    2.5
                                                                pilot gap, two FIFO crossings
Interleaver and deinterleaver                                   I(I-1)M = 1,020 bytes x 34.9 ns (four frames)    35.6
Shaping, converters, front end, FIR, unmixer                                                                     1.0
RS decoder                                                      two frames, 2 x 8.9 us                           17.8
Egress wait for a 9,216-byte frame                              9,216 x (18.78 - 8.00) ns                        99.3
Guard for pilot and parity gaps                                                                                  1.0
Total                                                                                                            157.2
==============================================================  ===============================================  ========

The total leaves 42.8 us (21%) below the 200 us limit. The egress wait is the
largest item. Under fixed-delay release every frame waits as long as the
longest one must, and a 9,216-byte frame leaves the port at 8 ns per byte
while its bytes arrive at 8.9 us / 474 = 18.78 ns per byte, so its release
must trail its first byte by 99.3 us for the port never to run dry. The slot
wait is the framer's gap, during which it takes no byte, of 16 parity bytes
(128 bits, 21.3 symbols) and 16 pilot symbols, 37.3 symbols or 0.93 us in
all.

How latency is held constant
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pipeline delays, FIFO fills and the decoder's timing all change across
re-acquisitions, so no unit may add to the latency what it happens to hold.
Instead the far egress releases every frame at a fixed time after a reference
that depends only on where the frame's first byte sits in the air frame, and
the near ingress measures and sends the one variable part that the far end
cannot see, its own wait. Five rules do this.

1. **Ingress wait.** The ingress measures, for each frame, the time from its
   SFD (or from its reaching the head of the FIFO, if later) to the framer's
   take of its first byte, and sends it in the frame's first chunk. That wait
   covers chunk filling and the framer's parity and pilot gap. On an idle
   link it swings by up to 0.93 us (116 ``clk_sys`` cycles) with the frame's
   arrival within the air frame, and only the ingress can see it.
2. **Fractional wait.** The SFD arrives in ``clk_eth_rx`` and the wait is
   counted in ``clk_dac``. A whole-cycle count would add up to one
   ``clk_dac`` cycle of error (±5 ns about its mean), which with the ±4 ns of
   the final rounding would exceed the tolerance. A phase
   tracker in ``clk_dac`` therefore follows ``clk_eth_rx`` and gives the SFD's
   position within the ``clk_dac`` cycle to 1/16 cycle, the wait travels as a
   12.4 fixed-point number of ``clk_dac`` cycles (0.625 ns resolution), and
   the egress rounds only once, at the release, to a ``clk_sys`` edge.
3. **Pilot time stamps.** The far receiver stamps the pilot block of every
   frame in ``clk_sys`` time. The stamp is the time at which the first pilot
   sample was written into the sample FIFO of ADC0, from a second phase
   tracker of the same kind between ``clk_adc0`` and ``clk_sys``, plus the
   interpolator's fractional phase. A second-order loop over 32 frames then
   smooths the stamps and follows the 100 ppm rate offset without a phase
   error. It starts at frame sync and has settled long before tracking
   begins. Taking the write time, and not the read time, keeps the FIFO's
   synchronizer delay out of the stamp.
4. **Reference time.** A byte's reference time is its slot in the
   deinterleaved codeword stream, which is a fixed I(I-1)M byte periods
   (four frames) after its slot at the interleaver input, whichever branch it
   took. It is the stamp of the frame in which the byte leaves the
   deinterleaver plus the byte's fixed offset from that frame's pilot block
   (*Payload path*).
5. **Fixed release.** The egress releases each frame's SFD at a fixed delay
   of 120.6 us after the reference time of its first byte, less the frame's
   ingress wait converted to ``clk_sys`` at the nominal 5/4, rounded up to the
   next ``clk_sys`` edge. The delay is the RS decoder's 17.8 us, the 99.3 us
   egress wait, the largest ingress wait of 2.5 us and the 1.0 us guard. It is
   a constant of the design, not a register, so no setting can move the
   latency.

The gearbox padding on the ADC side and the marker start on the DAC side
keep the converter paths to a fixed number of bit periods after every
restart. With these rules the residual error of a frame's latency is the sum
below, against ±8 ns.

=================================================================  ==============
Source                                                             Bound (ns)
=================================================================  ==============
Release rounded up to a ``clk_sys`` edge, about its mean           ±4.0
Ingress phase tracker (below)                                      ±1.0
Wait truncated to 1/16 ``clk_dac`` cycle, about its mean           ±0.31
Wait converted at the nominal 5/4, 200 ppm of at most 2.5 us       ±0.5
Pilot stamp tracker                                                ±1.0
ADC and DAC gearboxes after restarts                               0
Total                                                              ±6.8
=================================================================  ==============

This leaves 1.2 ns of margin. The trackers' bounds need a word. Each
tracker samples a cycle count of one clock in the other, one at 125 MHz and
one at 100 MHz, and its loop averages the samples over a few microseconds
(3.4 us in the ingress tracker). Because
five cycles of the one span four of the other, the samples fall on a few
phases spread evenly over the cycle, so they divide it into bins, and at an
exact 5:4 ratio the tracker settles on the middle of the bin that holds the
true phase. Drift between the clocks moves the samples across the bins, but
only slowly. At 20 ppm a sample takes 50 us to cross a 1 ns bin, so below
about 100 ppm the tracker follows the bias of the bins wherever it lies, and
the bin width sets the bound at every offset.

The ingress tracker samples the Gray count of ``clk_eth_rx`` on the rising
edge of ``clk_dac`` and the count's parity on the falling edge, eight phases
in four ``clk_dac`` cycles, so its bins are 1 ns wide. Its bound is ±0.5 ns
for the bias, ±0.21 ns for the loop's overshoot when the bias steps back by
a bin, ±0.06 ns for the truncation of its estimate and ±0.2 ns for the
falling sample being off mid-cycle, by up to 0.1 ns of ``clk_dac`` duty cycle
(assumed) and 0.3 ns between the crossing paths (clock-crossing table). That
is ±0.97 ns in all, within the ±1.0 ns above, and the *Ethernet payload RTL*
document derives each term.

The pilot stamp tracker samples the 100 MHz count at 125 MHz, five phases
2 ns apart. Its falling ``clk_sys`` edge would add nothing, because half a
``clk_sys`` cycle is 0.4 ``clk_adc0`` cycles and lands on the same five
phases. The count's parity is therefore registered on the falling edge of
``clk_adc0`` and sampled on the rising edge of ``clk_sys`` beside the Gray
count, which splits each ``clk_adc0`` cycle into halves and gives ten 1 ns
bins. The stamps then pass a loop over about 32 frames, which follows the
bias at low offsets and overshoots by 13% when the bias steps back by a
bin. Its bound, from 128 frames after frame sync, is ±0.65 ns for the bias
and that overshoot together (including a step just before the loop's last
gear change), ±0.2 ns for the parity being off mid-cycle (0.1 ns of
``clk_adc0`` duty cycle, assumed, and 0.3 ns between the crossing paths),
±0.06 ns for the stamp's truncation to 125 ps and ±0.04 ns for the
tracker's own ripple and overshoot after the loop, ±0.95 ns in all. The
*Top-level RTL* document derives each term. Both trackers work over
±200 ppm. Note that the model computes the wait and the stamps exactly, so
the tracker terms are checked only in the RTL, by the trackers' own
testbenches and at the top level.

Aborted frames
~~~~~~~~~~~~~~

A 9,216-byte frame takes 9,216 x 18.78 ns = 173.0 us on the air. If the
egress waited for every codeword of a frame before starting it, its wait
would be 173.0 us instead of 99.3 us, and the total would be 230.9 us, over
the 200 us limit. The egress therefore starts a frame before all of its
codewords have been decoded. When a later codeword of a frame already
started on the port is uncorrectable, the egress ends that frame with
``TX_ER`` asserted and a wrong FCS, and counts it as aborted. A frame that
has not yet started is dropped without a trace on the port, and counted.
After an uncorrectable codeword the egress drops continuation chunks up to
and including the next chunk with the last flag, so no partial frame reaches
the port either way. A first chunk starts a frame at once, so the next frame
after a loss or a decoder lock is carried whole.

Acquisition and loss of signal
------------------------------

The receiver acquires through the states of the acquisition controller in
*Receive front end and acquisition*: AGC settling, timing lock, frame search,
branch alignment, coarse frequency, fine frequency, training, carrier lock,
decision-directed and locked, which we call tracking. That document gives
each state's detectors, thresholds and limits. The system depends on the
figures below.

=======================================  ==============================================================
Item                                     Figure
=======================================  ==============================================================
Loss-of-signal detection                 a fade longer than 6,000 strobes (150 us), or at once when an
                                         ADC clock is lost
Shortest loss-of-signal detection        longer than 100 us, so that a dropout of 50 to 100 us is
                                         ridden through
RLS during a fade                        updates disabled, ``P`` and ``W`` frozen
Re-acquisition                           tracking within 10 ms of the signal's return
Kept through loss of signal              deskew taps, FIR banks and the active bank, every control
                                         register (no reload)
=======================================  ==============================================================

A fade is declared within about 16 symbols when the average AGC output power
of a branch drops 9 dB. Before training a fade restarts the acquisition at
once. From training on, the loops hold through the fade and the counters
that would restart the acquisition stop. Even before the fade is declared,
``|x|^2`` falls below the RLS energy floor, so no update runs on a faded
input and ``P`` does not grow.

The 10 ms starts when the signal returns. An attempt that began on a
fragment of the signal ends within 150 us of the fragment's end, so the
budget is 150 us plus one pass through the states. With the controller's
limits a pass takes the times below. The longest column lets every state
use every retry it has and still succeed.

===========================================  ================  =====================================
State                                        Typical (us)      Longest (us)
===========================================  ================  =====================================
AGC settling                                 13                13
timing lock                                  102               102
frame search and branch alignment            45 (5 frames)     356 (7 failed attempts, 40 frames)
coarse frequency                             579 (65 frames)   579
fine frequency                               294 (33 frames)   2,350 (8 rounds of 33 frames)
training and carrier lock                    80                5,340 (25 candidates of 24 frames)
decision-directed, to decoder lock           89 (10 frames)    570 (64 frames)
Total                                        1,202             9,310
===========================================  ================  =====================================

The longest pass and the 150 us give 9.46 ms, within the 10 ms. A fine
frequency stage that uses up its 8 rounds goes back to coarse frequency and
costs another 2.9 ms, which the budget does not hold. The re-acquisition
runs of the model and the top-level testbench therefore report the time of
every re-acquisition and the states it passed through, and each must be
under 10 ms.

No reload is needed. The deskew taps, the FIR coefficient banks and the
active bank, and every control register keep their values through loss of
signal and through any reset other than power-on.

During loss of signal the Ethernet side stays up. The ingress keeps
accepting frames and the transmitter keeps sending, and all counters keep
counting. The egress sends no frame that was not whole in the decoders when
the signal went. In a fade, frames already decoded still leave, and the one
that a lost pair cuts is aborted, as the *Payload path* document gives. At
an ADC domain reset the egress aborts the frame on the port and drops the
rest at once, as the reset table below gives.

Resets
------

Each clock domain has its own reset. The sources are power-on, the lock of
the domain's PLL, loss of the domain's clock and a host bit. The reset
controller runs on ``clk_sys`` and is reset by power-on alone. It asserts
each domain's reset asynchronously and releases it through two flops of the
domain's clock, so a domain whose clock has stopped still enters reset at
once. Each domain's reset state comes back to ``clk_sys`` through two flops,
and that is the state that the register bus and the FIFOs see.

=================  ===============================  ==========================================================
Domain             Reset sources                    Released
=================  ===============================  ==========================================================
``clk_sys``        power-on, ``clk_sys`` PLL lock,  1,024 cycles after the PLL locks, or at the end of the
                   host bit ``SYS``                 host bit's 16-cycle pulse
``clk_adc0/1``     power-on, loss of the clock,     when the clock has been present for 10 us since the reset
                   host bit                         began and the host bit is clear, after the edge clock and
                                                    divider restart
``clk_dac``        power-on, DAC PLL lock, loss of  when the PLL has been locked and the clock present for
                   the clock, host bit              10 us since the reset began, and the host bit is clear,
                                                    about 19.6 us after the clock returns from a loss of the
                                                    clock or of the lock (Reset of one domain)
``clk_eth_rx``     power-on, loss of RXC, host bit  when RXC has been present for 10 us since the reset began
                                                    and the host bit is clear
``clk_host``       CS_n high                        when CS_n falls
=================  ===============================  ==========================================================

Power-on clears everything, including the configuration registers and the
FIR coefficient banks, which are loaded from the bitstream (both banks with
the centre tap 8 at 1.0). Every other reset clears the logic, state and
counters of its domain but never the configuration that the host has
written, which lives in ``clk_sys`` registers reset by power-on alone.

The clock-loss detectors run in ``clk_sys``. Each watched clock (both
``clk_adc``, ``clk_dac`` and ``clk_eth_rx``) drives a free-running 3-bit
counter, whose top bit changes every 32 or 40 ns. The clock is lost when that
bit has not changed for 32 ``clk_sys`` cycles (256 ns), and present again
after it has changed regularly for 10 us. While an ADC clock is away its
divider runs free, so the divider's output shows the clock's return. When
the clock has returned, the controller stops the edge clock (ECLKSYNCB), resets the divider (CLKDIVF),
releases both in that order with 16 ``clk_sys`` cycles between steps, and
then releases the domain's reset. The ADC domain then steps its input delays
to the deskew taps held in ``clk_sys``.

No port accepts a transfer while the logic behind it is in reset. This is
kept by four rules.

* A crossing FIFO is held in reset while either side is, and each side
  refuses transfers until both sides are out. The two sample FIFOs share one
  reset, asserted while either ADC domain or ``clk_sys`` is in reset, so the
  running branch cannot fill its FIFO while the other is down. Reading
  restarts when both writers are out, and the branch skew after a restart
  stays within the alignment step's slip of 8 samples. The ingress FIFO's
  write side after a ``clk_eth_rx`` reset is the one exception. It admits
  frames from its own release, while the read side leaves reset through two
  ``clk_dac`` flops 10 to 20 ns later, because waiting for the read side would
  refuse the frames of the first cycles after the release. No data is lost,
  since the read side reads a frame only after its first record, which comes
  at the 64th byte at the earliest, 512 ns after the SFD. The read side is
  therefore out at least 490 ns before it.
* A register access to a domain in reset ends at once with an error.
* An access that is pending when its domain's reset asserts ends with an
  error.
* Every register access ends within 16 ``clk_sys`` cycles, with a timeout
  error if its domain has not answered, so the bus never waits on a stopped
  clock.

A domain counts as out of reset from the ``clk_sys`` cycle in which its reset
state shows it released. An access, a sample or a frame that arrives in the
first cycle after that is accepted normally. The *Interface* document gives
the error codes and the outcome of every access that meets a reset.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

The tables give what a reset of each domain alone does. The first says what
stops and what the ports and the far end of the link see while the domain is
in reset, and the second how the domain comes back and what the first
access after the release gets. A port or a counter not named for a domain is
not affected, and the control registers, the deskew taps and the FIR banks
keep their values through every row. Times after the release are counted
from the ``clk_sys`` cycle in which ``RESET_STATUS`` (or, for ``clk_sys`` and
the host port's ``clk_sys`` side, the end of the reset pulse) shows it. Frames
at a ``clk_dac`` release are the exception, judged by the ingress FIFO's own
release (below).

=================  ===========================================================  ===========================================================
Reset              What stops                                                   What the ports and the far end see
=================  ===========================================================  ===========================================================
``clk_sys``        The whole receive chain, the decoders and the egress, so     ``eth_tx_ctl`` low and ``eth_txd`` zero with ``eth_txc``
(SYS bit or        the frames in them are lost and the frame being sent on      running, so the frame that was on the port ends short and
``clk_sys`` PLL    RGMII is cut short. The register bus, the bridges, the       its receiver sees a wrong FCS. QSPI commands get DONE 0 or
lock)              snapshot capture and the MDIO station stop. Every counter    code 1. ``host_irq_n`` high, ``led`` low, ``eth_mdc`` low
                   and status bit is cleared, and RESET_SEEN is set. The        and ``eth_mdio`` released. ``adc_pdn``, ``dac_reset_n``,
                   sample FIFOs are held, so ADC samples are not written and    ``dac_txen`` and ``eth_rst_n`` keep their levels. The far
                   not counted. Transmit, the ingress and its RGMII receive     end sees nothing, because our transmit goes on.
                   counts go on.
Host port's        The register bus and the host port's ``clk_sys`` side        QSPI commands handed over during the 16-cycle pulse get
``clk_sys`` side   only. RESET_SEEN is set.                                     DONE 0 or code 1. Nothing else changes.
(HOST bit)
``clk_adc0`` or    That capture, and both sample FIFOs, so the whole receive    The ADC's lanes are ignored, and accesses to its window
``clk_adc1``       chain stops. Loss of signal is declared at once, which       (0x0100 or 0x0110) end with code 1. ``eth_tx`` ends the frame
(host bit or       sets IRQ_STATUS bit 0 and counts one LOS_EVENTS and one      in progress with TX_ER and a wrong FCS and sends no more.
loss of the        ACQ_RESTARTS. The egress aborts the frame on the port,       The far end sees nothing, because our transmit goes on.
ADC clock)         which counts in ETH_OUT_ABORTED, and drops the chunks in
                   the decoders. Transmit, the ingress and every counter go
                   on, and a clock loss also counts in CLOCK_LOSS_ADC0 or 1.
``clk_dac`` (host  The framer, the transmit chain, the DAC gearbox and the      ``dac0_d`` and ``dac1_d`` send zero words while the
bit, loss of the   read side of the ingress FIFO. A codeword's bytes go out     forwarded bit clocks keep running, so the far end sees its
DAC clock or of    over five air frames, so every frame whose bytes the framer  signal fade. The transmit chain restarts its air frames on
the DAC PLL lock)  took in the last four air frames before the reset is lost    a new gearbox phase after the release, so the far end then
                   without a count. The frames already taken and queued in the  loses frame lock and re-acquires, and it also declares loss
                   ingress FIFO are lost and counted in ETH_IN_DROPPED. The     of signal if the reset lasts longer than its detection (150
                   ingress FIFO is held, so frames that arrive on RGMII are     us). Frames arriving on ``eth_rx`` are dropped. Accesses to
                   dropped and counted in ETH_IN_DROPPED. Receive and egress    0x0120 to 0x0123 end with code 1.
                   go on.
``clk_eth_rx``     RGMII receive and the write side of the ingress FIFO, and    ``eth_rx`` is ignored and accesses to ``RGMII_STATUS`` end
(host bit or loss  the ingress counters stop counting. The frames queued in     with code 1. The cut frame leaves the far end's RGMII port
of RXC)            the ingress FIFO are lost. The framer finishes the chunk it  with a wrong FCS and TX_ER, and counts in ETH_OUT_CUT
                   is sending from the bytes already in the FIFO, and a frame   there. A frame whose last chunk was on the air leaves it
                   whose first chunk is already on the air is then ended by     whole.
                   the framer as a cut frame. A frame whose chunk in progress
                   is its last is sent whole, because that chunk's header has
                   already ended the frame at the far end. Everything else
                   goes on.
``clk_host``       The QSPI command decoder only. A command cut before the      ``qspi_io`` is released at once. The hand-over registers
(CS_n high)        edge that completes it (edge 6 of a read, edge 14 of a       keep the last completed command, so a command already
                   write) is dropped. A read cut after its edge 6 is still      handed over is still carried out.
                   carried out, and a read of ``FIR_DATA`` then still moves
                   ``FIR_ADDR`` on.
=================  ===========================================================  ===========================================================

=================  ===============================================================  ===============================================================
Reset              Release and recovery                                             First access after the release
=================  ===============================================================  ===============================================================
``clk_sys``        The SYS pulse lasts 16 cycles (128 ns) after the write that      A command handed over in the first ``clk_sys`` cycle after the
                   sets it, and a PLL lock loss ends 1,024 cycles (8.2 us) after    release is answered normally. The units behind the register
                   the lock returns. The units leave reset one cycle after the      block leave reset one cycle later, which no access can reach
                   register block. The receiver then acquires as from power-on,     sooner. The egress sends its first frame once the decoders
                   within 10 ms, and the latency after it is the same to one        lock.
                   clock.
Host port's        16 cycles (128 ns) after the write that sets HOST.               As for ``clk_sys``.
``clk_sys`` side
``clk_adc0`` or    The clock must have been present for 10 us, counted from the     A register access in the first cycle after the release
``clk_adc1``       start of the reset, and the host bit clear. The edge clock       completes normally. The capture then reloads its deskew taps
                   stop, divider reset and their releases then take 64 cycles       (at most 127 steps of 40 ns, 5.1 us), finds its word
                   (0.5 us). The receiver re-acquires within 10 ms of the           alignment and restarts the sample FIFOs, and the first sample
                   clock's return, and the latency after it is the same to one      after that is written normally. The snapshot takes pairs
                   clock.                                                           again from the release.
``clk_dac``        For the host bit, the clock must have been present, and the DAC  A register access in the first cycle after the release
                   PLL locked, for 10 us counted from the start of the reset, and   completes normally. The gearbox starts on the next marker (50
                   the bit clear. After a loss of the clock or of the PLL's lock,   ns), and the transmit chain restarts on the five-cycle pattern
                   the DAC restart sequencer first qualifies the clock over 1,024   after it, with the interleaver's delay cells at zero. Frames
                   cycles and restarts the edge clocks and the divider in 64        are judged by the ingress FIFO's release, when its write side
                   cycles, and that stop of ``clk_dac`` starts the controller's     leaves reset through two ``clk_eth_rx`` flops, 8 to 16 ns
                   1,250 cycles again, so the domain is released about 19.6 us      after the domain (the read side). A frame whose SFD comes while
                   after the clock returns. The far end re-acquires within 10 ms    the write side is in reset is dropped and counted in
                   of the signal's return.                                          ETH_IN_DROPPED, and a frame whose SFD comes on the edge of its
                                                                                    release or later is accepted. ``RESET_STATUS`` shows the
                                                                                    release 16 to 24 ns after the domain, so a frame whose SFD comes
                                                                                    in the 16 ns before that is either accepted or dropped and
                                                                                    counted.
``clk_eth_rx``     RXC must have been present for 10 us, counted from the start of  A register access in the first cycle after the release
                   the reset, and the host bit clear.                               completes normally. The first frame accepted is the first whose
                                                                                    SFD comes after the write side of the ingress FIFO is out of
                                                                                    reset, so the ingress never starts in the middle of a frame.
                                                                                    The read side follows 10 to 20 ns later (see the exception to
                                                                                    the first rule above).
``clk_host``       At once when CS_n falls.                                         The first SCK rising edge after CS_n falls (at least tCSS
                                                                                    later) is edge 1 of a new command.
=================  ===============================================================  ===============================================================

Since the 10 us of presence is counted from the start of every reset, a
host bit holds an ADC, DAC or RGMII receive domain in reset for at least
1,250 ``clk_sys`` cycles, however short the bit is set. The ADC and DAC rows
hold for a loss of the clock too, once the clock has returned: the clock is
declared lost after 32 ``clk_sys`` cycles (256 ns) without a change of its
counter's top bit, and its domain is in reset from then on.

The top-level testbench resets each domain alone, in the middle of traffic,
and makes an access (a register access, a sample, a frame or a QSPI
command, as the domain allows) in the first cycle after each reset ends.

Host port
~~~~~~~~~

SCK runs only during transfers, so the host port cannot release a reset
through SCK flops without losing the first command. Its command decoder is
held in reset while CS_n is high and released when CS_n falls. The port's
power-on and host-bit resets act on its ``clk_sys`` side, and each command
crosses to ``clk_sys`` by a toggle handshake.

CS_n must not cut off a command that SCK has completed. The decoder keeps the
request toggle, the opcode, the address and the write data in SCK-clocked
registers that CS_n does not reset, loaded on the SCK edge that completes the
command and held until the next command completes. The board controller may
raise CS_n 10 ns after the last SCK edge, while ``clk_sys`` takes 16 to 24 ns
(two to three cycles) to see the toggle, and the write still lands, because
nothing it needs is reset by CS_n. The shortest allowed time from the last
SCK rising edge to CS_n rising is 5 ns at the pins. It covers the skew
between the CS_n reset net and the SCK clock tree inside the device, which
the host port's timing budget must show to be below 4 ns in the routed
design. The top-level testbench writes a register with CS_n rising 5 ns and
10 ns after the last SCK edge, at eight phases of SCK against ``clk_sys``,
lets SCK stop, and reads every value back.
