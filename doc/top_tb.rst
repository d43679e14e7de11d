Top-level testbench
===================

The top-level testbench runs ``bedrock_top`` in Verilator with ``--timing``
and puts a whole board around it in C++. The board drives every input pin at
the times a real board would, and the far end of the radio link is the design
itself: the words that the design sends on its DAC lanes go through the
model's channel and come back on its ADC lanes. The bench was written from the
documents alone, and it checks the design against the model wherever the
documents define bit-exact outputs, and at the ports everywhere else. The
sources are in ``tb/top``, the make targets in ``mk/top_tb.mk`` and the frame
lists in ``tests/cases/top``.

The board
---------

The kernel (``Sim`` in ``tb/top/bench.h``) merges the event times of the board
with Verilator's own time slots, so the behavioral PLL, edge-clock and DDR
models of ``sim/ecp5`` run on their own delays while the board's sources fire
at theirs. Time is kept in femtoseconds, the precision of the models'
timescale. Every source below is an agent with its next event time, and the
output monitors (DAC bit clocks, RGMII transmit clock) look at the pins after
each evaluation.

==============================  ===============================================================
Source                          What the bench drives
==============================  ===============================================================
``dac_clk``                     80 MHz exactly. It is the time base of the bench, and the
                                channel's input instants are its rising edges.
``ref_clk``                     125 MHz, 20 ppm slow against ``dac_clk``, with 0.2 ns of phase
                                wander at 3 kHz.
``eth_rxc`` and ``eth_rx*``     The PHY at 1000 Mb/s: 125 MHz, 50 ppm fast, with 0.6 ns of
                                wander at 15 kHz, so the rate swings between -7 and +107 ppm.
                                Data change 2 ns before each RXC edge (the PHY's clock
                                delay). Frames get seven preamble bytes, the SFD and at least
                                12 idle bytes between them, and the idle bytes carry the
                                in-band status of a full-duplex gigabit link.
``adc0_*`` and ``adc1_*``       DCO, FCO and four lanes of each ADC from the model's
                                ``LaneSerializer``, 5 bits per lane per sample MSB first, the
                                DCO edges in the middle of the bits. Both ADCs share one
                                sampling clock, 40 ppm fast against ``dac_clk``.
``qspi_*``                      The board controller: SPI mode 0 at 50 MHz, tCSS 10 ns, tCSH
                                10 ns (5 ns where a case says so), tSHSL 20 ns.
``eth_mdio``, ``qspi_io``       Pulled up on the board, as the pin plan's weak pulls.
==============================  ===============================================================

The DAC capture frames words from ``dac_clk`` with the model's
``DacReceiver``, one capture on each edge of ``dac0_bclk`` and ``dac1_bclk``,
and counts every broken word and every capture within 0.5 ns of a bit edge.
Each word is stored with its slot, the ``dac_clk`` period it belongs to.

The air
~~~~~~~

At the end of every ``dac_clk`` period the word of both DACs for that slot goes
through ``dac_output`` into the model's ``Channel``, with its defaults: the
line-of-sight matrix at 1,000 m, antenna sway, an offset and 20 Hz of phase
noise on each of the four oscillators (path offsets of 840, 260, 210 and
-370 kHz), the radios' filters with their 20% spread, a path echo at -25 dB,
the sample-clock offset of 40 ppm and noise at 30 dB. A slot without a word,
for example while ``dac_clk`` is stopped, sends zero. The model's ADC (gain
0.6) converts each output, and the ADC lanes send sample ``m`` from
``300 ns + 0.3 x 12.5 ns`` after its sampling instant. That is the air delay
of the bench, 303.75 ns from a DAC word at the pins to the same instant's ADC
word at the pins, and the latency figures below are given without it. A
stopped ADC clock holds its lanes and stops its DCO on a falling edge, and
restarts on a rising edge of the same grid, so the samples after the restart
are those the channel would have sent anyway.

Transmit path at the DAC pins
-----------------------------

The transmit path is checked bit for bit without knowing when the design
started to send. The shaper's tables are such that, with the last seven
levels of a component known, the two samples of a symbol fix its newest level:
the newest tap's entries are -5, -3, -2, -1, 1, 2, 3, 5 in phase 0 and
-14 to 14 in steps of 4 in phase 1, all different and none zero. The decoder
(``tb/top/txcheck.cpp``) therefore starts at the first nonzero word after a
run of zeros, with an empty history, and takes every pair of words as one
symbol. A word pair that no level explains is a failure, so every DAC word is
checked against the model's ``Shaper`` exactly. Sixteen zero words end a
segment, and a DAC reset starts a new one.

The symbols of each segment are then checked as the *Payload path* document
defines them:

* both streams start on the same slot and carry the pilot blocks at the same
  symbols, every 356 symbols
* every pilot symbol is ``p0[n]`` or ``p1[n]``
* the data symbols, demapped, descrambled and deinterleaved with the model's
  units, give codewords that ``rs_encode`` reproduces exactly
* in the first four frames after a restart, every byte that comes from an
  interleaver cell is zero
* the model's ``FrameTransmitter``, fed with the recovered codewords from
  reset, gives every symbol of every complete frame
* the codeword pairs parse by the chunk rules: pair byte 0 is always a header,
  no first chunk begins there, a frame's chunks follow one another with idle
  bytes only at the end of a pair, no chunk runs past the pair, and the cut
  marker follows a frame of 9,216 bytes (or, in the reset cases, a frame whose
  ingress was reset)

The frames rebuilt from the chunks are matched in order with the frames sent.
A frame sent and not carried must be a runt, be refused for room, or have its
SFD in a window the case declares (a reset of the ingress side). Runts must
never be carried.

Ingress waits
~~~~~~~~~~~~~

The framer's take of pair byte ``t`` of air frame ``f`` is placed at the DAC
pins at ``F + (16 + floor(4 floor(t / 2) / 3)) x 25 ns``, with ``F`` the slot
of pilot 0 of that frame. The design's own delay from the framer to the pins
and from the RGMII pins to its SFD time stamp are unknown, but they add up to
one constant ``K``. For frames sent on an idle link, the take of the first
byte less the SFD less the wait is that constant, and the bench takes its
median as ``K``. Each frame's wait must then be the smaller of:

* its first take less its SFD less ``K``, within 1.6 ns, which covers the
  phase tracker's 1 ns and the 0.625 ns step of the wait
* its first take less the last take of the frame before it, within 0.7 ns,
  when it waited behind that frame at the head of the FIFO

A first chunk must not start before its frame's end, or 127 of its bytes, were
in the FIFO, judged at the take of its header with the same ``K``. The bench
allows the byte path to run up to 16 ns ahead of the SFD path here, because
the design's two paths need not have the same delay.

The bench also runs the model's ``Ingress`` on the same arrivals, shifted by
``K``, and compares its codeword pairs and waits with the design's. That
comparison is reported and not judged, because a chunk decision that falls
within a few nanoseconds of a byte's arrival moves by a pair position between
model and design without any effect on the latency.

A frame refused at its SFD must have found more than 7,168 bytes in the FIFO,
and a frame admitted must have found fewer, within 300 bytes. The fill is the
bytes of carried frames that have arrived less those taken, each frame's bytes
taken evenly between its first and last take.

Receive path and ports
----------------------

The RGMII sink samples ``eth_txd`` and ``eth_tx_ctl`` 2 ns after each edge of
``eth_txc``, builds the frames from TX_EN, and keeps TX_ER for every byte and
the SFD time as the ``eth_txc`` edge that launched its first nibble. Every
frame at ``eth_tx`` must be a frame sent, in order, intact, with seven preamble
bytes and no TX_ER, unless the case declares it may be aborted. Frames must
keep the spacing of the interframe gap and the preamble.

The latency of a frame is measured from its SFD at ``eth_rx`` to its SFD at
``eth_tx``, less the time it queued behind earlier frames and less the air
delay. With the transmit decode that is::

    latency = SFD out - first take + expected wait + K - air delay

where the expected wait is the smaller of the two figures of the ingress wait
check, from the SFD or from the head of the FIFO. That is the SFD-to-SFD time
for a frame that did not queue, and removes the queue for one that did. The
wait the design sent is not used, so a wrong wait shows as a wrong latency. Every frame must be within 8 ns of the mean of its
run, and below 200 us. After a re-acquisition every frame must be within
8 ns of the mean measured before it.

Host port
~~~~~~~~~

The QSPI master (``Qspi``) sends the opcode, the address and the write data on
falling SCK edges and takes the status and read data on the rising edge after
the one that launched them, edges 23 to 32 of a read. It counts reads in which
``qspi_io`` was not at the pull-up level before edge 22. A command can be
started so that its hand-over edge (6 of a read, 14 of a write) falls at a
chosen time, and a callback runs before every rising edge, which the R9 case
uses to stop a clock in mid-command.

The snapshot window gives the samples at the output of the sample FIFOs
without any probe. ``top-adc`` keeps every sample that the bench sent on the
ADC lanes and looks for the window among them, so the lane order, the bit order
of the deserializers, the word alignment, the gearboxes and the FIFOs are all
checked bit for bit at the top level.

The link case also runs the model's receive chain (``RxChain``) on the same
ADC samples, with the same FIR taps, and reports its states beside the
design's. The model chain has no carrier loops or decoders, so it stops in
carrier lock, but up to there the two must pass the same states at about the
same times. This tells a bench whose air is wrong from a design that does not
acquire.

Probes
~~~~~~

Where the bench must know the cycle in which a reset ends, it reads signals of
the design by name through VPI. ``tb/top/probes.vlt`` makes them readable. The
probes are optional: a check that needs a probe the design does not have fails
with a ``not run`` line that names it.

====================================  =====================================================
Probe                                 Use
====================================  =====================================================
``dut.clk_sys``                       edges of ``clk_sys``
``dut.host.domain_in_reset``          release edge of each converter and RGMII domain
``dut.host.rst_sys``                  release edge of a SYS reset
``dut.host.rst_host``                 release edge of a HOST reset and of power-on
``dut.host.bus_select``               the cycle of each read's bus request
``dut.unmix.*``                       the unmixer's ports, replayed against the model
====================================  =====================================================

The unmixer replay (``tb/top/rxprobe.cpp``) reads the unmixer's inputs in the
middle of every ``clk_sys`` cycle and runs the model's ``Unmixer`` on the same
strobes, resets, ``init`` pulses and settings. Every output ``y`` must be the
model's, bit for bit, and so must the newest weights at each ``upd_done``,
compared with the model's state after the same update, because the model may
have started the next update by the time the RTL reports one. This checks the
unit in place, with the strobes, settings and references that the top level
gives it, but it cannot see a reference that arrives on the wrong strobe, which
only the link's traffic shows.

An access in the first cycle after a reset is found as follows. A sweep
repeats the reset, and each read's hand-over edge is put in the middle of a
``clk_sys`` cycle, so its distance in whole cycles from that trial's release
edge is exact. Each trial aims at the gap between the latest refused and the
earliest accepted read until the two are one cycle apart. The release then
lies between them, and the first accepted read must have its bus request
two cycles after the release edge for a converter or RGMII domain and three
for the port's own reset. Those counts follow from the command path of the
*Host port and register RTL* document: the domain's state is sampled one cycle
before the request, and the port's reset when the command is taken over, two
cycles before it. No read may be refused after one that was accepted, and
every read must end with the value, with code 1, or unanswered. For frames
the sweep places SFDs at fixed offsets around the release, and every frame
whose SFD comes after the release edge must be carried.

A ``clk_dac`` release is judged against the ingress FIFO's own release,
because its write side leaves that reset 8 to 16 ns after ``rst_dac``, a
few nanoseconds before RESET_STATUS shows the release. The bench times
``rst_dac`` and both sides' resets of the FIFO with probes, at every
evaluation, and a missing probe makes the check fail as not run. The sweep
places ten (sixteen) SFDs 4 ns apart, from 28 (36) ns before the expected
release edge of RESET_STATUS. Every frame whose SFD comes before the
``clk_eth_rx`` edge at which the write side leaves reset must be refused and
counted in ETH_IN_DROPPED, and every frame from that edge on, with the read
side out too, must be carried and not counted. Against RESET_STATUS, a frame
up to 16 ns before the release edge may be either, a frame earlier must be
refused and counted and a frame after it carried and not counted. The write
side's release must lie within those 16 ns. The count is taken for each
frame alone, from a latch in the reset (after the frame in flight has
ended) to a latch 2 us after the SFD. Each DAC reset restarts the
interleaver with its cells at zero, so a frame still in it is lost. The next
trial therefore starts 48 us after the SFD, once the frame has left the
interleaver (35.6 us), and the sweep must have frames on both sides of the
write side's release.

Cases
-----

Each case is a fresh power-on. ``top_tb CASE [--quick] [--seed N]`` runs one,
prints its failures as they happen and ends with ``CASE: N passed, N failed``.
A check that could not run adds a failure and a ``not run`` line. ``--quick``
is the variant that CI runs.

=====================  ==========================================================  ==========================================================
Case                   Stimulus                                                    Pass criterion
=====================  ==========================================================  ==========================================================
``top-host``           Power-on, then the registers of the *Interface* document    Reset values, access types and error codes as the
                       with the domains up: reset values, both FIR banks, RW       document gives them, FIR_ADDR wrapping at 31 with the
                       read-back, WO reads, unmapped addresses, out-of-range       bank bit kept, code 3 with zero data, code 5 recorded in
                       writes, interrupt, control lines                            HOST_STATUS and nothing written, ``host_irq_n`` low
                                                                                   while the error is enabled, ``eth_rst_n`` and
                                                                                   ``dac_reset_n`` low within 10 ms, ``qspi_io`` not driven
                                                                                   before edge 22
``top-host-first``     Reads from time zero, HOST and SYS pulses with reads        The first command run after power-on reads ID, and every
                       swept across their end, a SYS reset with a control          one before it is refused. Each pulse: the first cycle
                       value set, 16 writes with CS_n 5 and 10 ns after the last   after it accepts the read, RESET_SEEN and RESET_CAUSE
                       SCK edge at eight phases against ``clk_sys``, SCK then      set. Control registers kept. Every short-tCSH write
                       stopped                                                     reads back (R4)
``top-r9``             ADC0 clock stopped on edge 6 and on edge 8 of a read of     Code 2 for the read, the next accesses succeed, code 1
                       ADC0_STATUS, restored; clock-loss releases of ADC0, ADC1,   once the loss is seen, RESET_STATUS, CLOCK_STATUS,
                       DAC and RGMII receive with reads swept across each          CLOCK_LOSS, RESET_CAUSE, IRQ_STATUS, ``led[3]`` and
                                                                                   CLOCK_LOSS_ADC0 as specified, word lock after the
                                                                                   restart, and a read in the first cycle after each
                                                                                   release accepted (R9)
``top-adc``            A snapshot armed and triggered by the host, then its        Every pair of the window is an ADC sample the bench sent,
                       window read through QSPI                                    in order and unchanged on both branches, with the branch
                                                                                   skew within 2 samples, no FCO frame error and no FIFO
                                                                                   overflow
``top-tx``             Single short frames, bursts of mixed lengths, a burst       Every DAC word bit-exact, one segment, idle pairs, every
                       beyond the FIFO, a bad FCS, runts (one between two          frame carried intact in order or refused by the fill
                       frames), single 64-byte frames at 24 (89) offsets in the    rule, runts dropped, every wait within its tolerance,
                       air frame, all with RXC drifting                            every offset covered, the ingress counters,
                                                                                   INGRESS_LEVEL, LAST_WAIT, tracker locked, no broken DAC
                                                                                   word after start-up, no frame at ``eth_tx`` without a
                                                                                   receive lock (R5 and R1, ingress side)
``top-dac-trim``       Every edge clock 3 ns later (``+eclksync_delay=3.0``),      At trim 0 no DAC word is a shaper output, and a second
                       idle air frames at trim 0, ``DAC_TRIM`` 5 and then 4        pair of DAC receivers one bit before ``dac_clk`` decodes
                       written over QSPI, eight frames of 64 to 1,518 bytes        every word. The 5 is refused with code 5. At 4 the chain
                       after it                                                    restarts once (TX_RESTARTS and TX_PHASE_ERRORS 1), and
                                                                                   every frame is carried bit-exact in one segment
``top-tx-wait``        One power-on per RXC offset (0, 2, 20, 40, -20, 200 and     For every frame that did not queue, the take of its
                       -200 ppm, ``--quick`` 2 and 20 ppm), ``dac_clk`` and        first byte less its SFD less its wait within a spread of
                       ``ref_clk`` nominal, no wander: 95 frames of 64 to 400      2.625 ns (the tracker's ±1.0 ns and the wait's step),
                       bytes, each on the air before the next SFD, at random       in each part and over all parts together, and the
                       positions in the air frame                                  tracker locked
``top-resets``         Background traffic of about 310 Mb/s, and in it: ETH_RX     Register reads in reset end with code 1 and succeed
                       and DAC host-bit resets with a frame in flight and frames   after; one DAC segment per DAC reset, each starting
                       swept across the release, each 48 us before the next        with zero cells; frames with their SFD after the ETH_RX
                       reset, ADC0 and ADC1 host bits, a SYS pulse while a frame   release carried, and the DAC release judged as in
                       is on the air, the ingress FIFO empty before it and at the  *Probes*; the SYS pulse leaves transmit untouched,
                       end                                                         keeps control registers and restarts the counters,
                                                                                   INGRESS_LEVEL zero at the end
``top-link``           Power-on, FIR taps designed by ``design_fir`` for the       Tracking within 10 ms with the states reported, then
                       channel and loaded into bank B through QSPI, swap, then     every frame delivered intact in order, every latency
                       acquisition; traffic (single frames at every offset,        within 8 ns of the mean and below 200 us, first bytes
                       mixed bursts, errors); ADC1 clock stopped 1 ms; SYS         on all ten stream and branch combinations, counters; after
                       reset; 80 us dropout                                        the stop and the SYS reset tracking again within 10 ms
                                                                                   and the same latency to 8 ns; the dropout ridden
                                                                                   through without a restart (R1, R2, R5, R8, R10)
``top-link-egress``    Power-on, FIR load and acquisition, then a frame of 64 to   The first frame of each batch and the frames behind it
                       300 bytes 40 us into tracking on the idle link and 4 (8)    delivered whole, the first within 8 ns of the latency of
                       more behind it; an 80 us dropout at the antennas, 100 us    the frames after power-up, CHUNKS_DROPPED unchanged;
                       idle, then such a batch; a 300 us fade, re-acquisition and  the dropout lost codewords and was ridden through
                       such a batch 40 us into tracking                            without loss of signal or restart, the fade counted in
                                                                                   LOS_EVENTS
``top-lengths``        Power-on, FIR load and acquisition, then back-to-back       Every frame carried and delivered intact in order, none
                       frames at line rate in bursts that the FIFO admits whole:   refused, each wait within its tolerance, more than half of
                       the mixed set of ``top-tx`` in its order, then every        them queued behind another, every latency within 8 ns of
                       length from 64 to 9,216 bytes in shuffled order (the quick  the run's mean and below 200 us
                       variant: 64 to 127 and 28 lengths up to 9,216, the long
                       target's range set by ``TOP_TB_LENGTHS``)
``top-link-resets``    A tracking link with reference traffic, then each domain    The rows of the specification's reset tables, as in the
                       reset alone in its traffic with an access in the first      table below, tracking again within 10 ms where the row
                       cycle after it: QSPI commands cut by CS_n, then the         reacquires, and the latency of new traffic within 8 ns of
                       ETH_RX, DAC, ADC0, ADC1 (full variant) and SYS host bits    the reference mean
                       and HOST pulses
``top-link-fade``      A tracking link, a fade at the antennas of 400 us (2 ms),   Loss of signal in IRQ_STATUS, LOS_EVENTS and ``led[1]``,
                       the ADC0 clock stopped as long, then ADC1 clock restarts    FADES for the fade and CLOCK_LOSS_ADC0 for the stop,
                       on successive bits of the word until all five bit slips     ETH_IN_FRAMES counting and the transmitter sending through
                       have shown, at most 3 (20)                                  it, no frame leaving ``eth_tx`` without TX_ER while it
                                                                                   lasts, tracking within 10 ms of the return, FIR bank B and
                                                                                   control registers kept, the latency after every return and
                                                                                   every slip within 8 ns of the reference (R2, R8)
``top-link-centres``   Clean line of sight (``[[1, -j], [-j, 1]] / sqrt(2)``, no   Tracking within 10 ms, then kept at every poll (every
                       offsets, sway or radio filters, 40 dB SNR) and FIR taps     10 us) until 0.5 ms (2 ms) past the later of the lock and
                       for it. Part ``slow``: the ADC clock 1 ppm slow, its        the centres, SAMPLE_OVERFLOWS zero, FRAME_LOSSES and
                       instants 0.36 of a sample after the DAC's, so that they     ACQ_RESTARTS unchanged from the lock, STATUS tracking
                       cross the far end's symbol centres 1.75 ms later. Part      with both carriers locked at the end
                       ``on``: 0 ppm with the instants on the centres
``top-counters``       A tracking link and the stimuli of the counter table        Every counter of the *Interface* document answers and
                       below, one after another                                    counts under at least one stimulus
``top-soak``           Long only: reference traffic, then 12 re-acquisitions       Tracking within 10 ms after every event, every frame
                       (fades, ADC0 and ADC1 clock stops, ADC0 and ADC1 host-bit   within 8 ns of the reference mean, and the mean after each
                       resets, SYS resets), each followed by single frames at all  event reported against it
                       89 offsets and a burst of mixed lengths, with a 9,216-byte
                       frame after every second one
``top-rates``          Long only: 20 ms of 1,518-byte frames offered back to back  Sample FIFOs read at the ADC rate (40 MBd per stream), 40
                       at line rate, then single frames                            MBd per stream at the DAC pins, the RS data field at
                                                                                   429.66 Mb/s within 0.1, the 1,518-byte frame rate at
                                                                                   ``eth_tx`` at 425.31 Mb/s within 1.0 (*Payload path*,
                                                                                   section Measured figures), refusals at the ingress, and
                                                                                   the latency after it
=====================  ==========================================================  ==========================================================

``top-link`` prints one closing line for each of its parts (``top-link``,
``top-link-traffic``, ``top-link-adc-stop``, ``top-link-sys-reset``,
``top-link-dropout``), and a part that cannot run because an earlier one
failed reports itself as not run. ``top-link-centres`` prints one for each of
its two parts (``top-link-centres-slow``, ``top-link-centres-on``), and
``--part slow`` or ``--part on`` runs one of them.
``top-link-egress`` does the same for
``top-link-egress-lock``, ``top-link-egress-dropout`` and
``top-link-egress-fade``. It needs its first frame on a link that has carried
nothing since lock, so its latency reference is the mean of the frames behind
that first one.

Link cases
~~~~~~~~~~

The link cases other than ``top-link`` and ``top-link-egress`` share one
procedure. After power-on the FIR taps are loaded into bank B and swapped in,
and the receiver acquires. Single
frames at stepped offsets in the air frame and a burst then give the
reference, the mean latency of that traffic. After every event the case
waits until every frame sent has left the far port (the ingress FIFO empty
and one latency and one longest frame more), sends new traffic and checks
each of its frames against the reference, so a mean that moves shows as
frames outside the 8 ns. Where the receiver must reacquire, the case first
waits until it has left tracking, because after a DAC reset the far end only
notices when the frames no longer fit, and then gives it 10 ms from the end of
the event. Every frame of that traffic must arrive, the first after decoder
lock included. Each part prints its own closing line
(``top-link-resets-dac``, ``top-link-fade-slips`` and so on).

``top-link-resets`` checks the rows of the two reset tables of the
specification as below, and in every row that the control registers and FIR
bank B (with its words) are kept. The accesses in the first cycle after each
release use the sweeps of the sections above, so a reset is repeated within
the same outage and the receiver reacquires once.

==========================  =============================================  ================================================================
Domain                      Traffic at the reset                           Checked
==========================  =============================================  ================================================================
``clk_host``                Eight reads of ID cut by CS_n in their data    ``qspi_io`` at the pull-up level in every sample over the 20 ns
                            phase, eight writes cut before their hand-     after CS_n rises, the cut writes without effect and no write
                            over and a read of FIR_DATA cut after its      error, the cut FIR_DATA read still moving FIR_ADDR on, a read
                            hand-over, in traffic                          with CS_n falling tSHSL after the cut and SCK tCSS after that
                                                                           reading ID at eight phases, no restart, the traffic's latency
                                                                           unchanged
Host port's ``clk_sys``     HOST pulses with reads swept across their      Reads refused until the first cycle after the pulse and answered
side                        end, in traffic                                from it, RESET_SEEN, ETH_IN_FRAMES counting every arrival, no
                                                                           restart, the traffic's latency unchanged
``clk_eth_rx``              A 1,000-byte frame whose first chunk is on     RGMII_STATUS refused with code 1, the frame in the reset not
                            the air, a frame behind it arriving wholly in  carried, the cut frame leaving the far port with TX_ER and a
                            the reset, then frames swept across the        wrong FCS, ETH_OUT_CUT counting it, a frame with its SFD in the
                            release                                        first cycle after the release carried, no restart
``clk_dac``                 A frame decoded and waiting in the egress, a   DAC_STATUS refused with code 1, zero words and running bit
                            4,000-byte frame partly on the air, two        clocks in reset, ETH_IN_DROPPED counting at least the two
                            frames arriving in the 18 us reset, then       frames, the decoded frame leaving at its time, the partial frame
                            frames swept across the release, each 48 us    lost at the far end, one DAC segment per reset, the far end
                            before the next reset                          leaving tracking and tracking again within 10 ms, the frames
                                                                           across the release judged as in *Probes*
``clk_adc0``, ``clk_adc1``  A 1,500-byte frame on ``eth_tx`` and a         ADCn_STATUS refused with code 1, IRQ_STATUS bit 0 at once,
                            decoded frame waiting behind it, frames        LOS_EVENTS and ACQ_RESTARTS, the frame on the port ended with
                            arriving in the reset, then reads swept        TX_ER and counted in ETH_OUT_ABORTED, nothing sent after it (the
                            across the release                             waiting frame dropped), ETH_IN_FRAMES counting every arrival,
                                                                           the frames in the reset on the air, the read in the first cycle
                                                                           after the release accepted, tracking within 10 ms
``clk_sys``                 A 4,000-byte frame on ``eth_tx``, an MDIO      From two cycles after ``rst_sys`` rises to its fall, in every
                            write of zeros in its data bits and an         evaluation: ``eth_tx_ctl`` low, ``eth_txd`` zero, ``host_irq_n``
                            enabled interrupt pending, then reads swept    high, ``led`` zero, ``eth_mdc`` low, ``eth_mdio`` released,
                            across the end of further pulses               ``adc_pdn``, ``dac_reset_n``, ``dac_txen`` and ``eth_rst_n`` at
                                                                           their levels from before, with ``eth_txc`` running. The frame on
                                                                           the port cut short with a wrong FCS, reads refused until the
                                                                           first cycle after the pulse, ETH_IN_FRAMES from zero at the last
                                                                           pulse, the receive counters at zero, RESET_SEEN, MDIO BUSY
                                                                           clear, the frames sent around the pulses on the air, tracking
                                                                           within 10 ms
==========================  =============================================  ================================================================

The far end is the design itself, so "receive and egress go on" during a DAC
reset is checked only on the frame that had been decoded before it. A DAC
reset of 18 us is shorter than the 150 us that loss of signal needs, so the
far end is checked to leave tracking and reacquire, not to count a loss of
signal. Not checked are the ADC samples held out of the sample FIFOs during a
SYS reset, the first sample written after an ADC release, the snapshot
taking pairs again from the release, and the frame sent whole when an
ETH_RX reset comes during its last chunk.

``top-counters`` applies the stimuli below in turn, from a tracking link each
time, and credits every counter that moved to the first stimulus that moved
it. The table gives the counters each stimulus is meant for, and the log
lists what moved. A counter that no stimulus moved fails. FORMAT_ERRORS,
which the *Payload path* document ties to a wrongly decoded codeword, fails
as not run when nothing moved it, because the board cannot make the decoder
miscorrect on purpose.

=================================================  ================================================================
Stimulus                                           Counters expected to move
=================================================  ================================================================
Ingress errors and a burst beyond the FIFO         ETH_IN_FRAMES, ETH_IN_RUNTS, ETH_IN_CUT, ETH_IN_BAD_FCS,
                                                   ETH_IN_DROPPED, ETH_OUT_FRAMES, ETH_OUT_BAD_FCS, ETH_OUT_CUT,
                                                   RS_CODEWORDS, RLS_UPDATES
SNR lowered to 21 dB for 20 frames                 RS_CORRECTED_0, RS_CORRECTED_1, RS_UNCORRECTABLE_0,
                                                   RS_UNCORRECTABLE_1, DECODER_LOSSES
A frame after each stimulus, on a tracking link    ETH_OUT_FRAMES by one and CHUNKS_DROPPED unchanged (checked
                                                   every time)
A 60 us dropout under a 9,000-byte frame on the    ETH_OUT_ABORTED or ETH_OUT_DROPPED (checked whenever pairs were
port, with decoded frames behind it                lost), RLS_HELD
An ADC0 host-bit reset under a 1,500-byte frame    ETH_OUT_ABORTED, ETH_OUT_DROPPED
on the port, with a decoded frame behind it
A 400 us fade                                      LOS_EVENTS, ACQUISITIONS, ACQ_RESTARTS, FADES
A 20 us DAC reset, which moves the far end's       FRAME_LOSSES, SEARCH_FAILURES
frames
An ETH_RX reset under a frame on the air           ETH_OUT_CUT
RLS run by the host (MANUAL, decision-directed,    RLS_PSD_FIX, RLS_P_LIMIT
RLS enabled) with stream 1 muted at the far end
for 1.5 ms, ``e_limit`` 3 below ``e_delta`` and
an init for the last 0.5 ms
A 30 us dropout 60 us into a 9,000-byte frame on   CHUNKS_DROPPED, ETH_OUT_DROPPED
the air
A 3 us stop of each watched clock                  CLOCK_LOSS_ADC0, CLOCK_LOSS_ADC1, CLOCK_LOSS_DAC,
                                                   CLOCK_LOSS_ETH_RX
Ten single missing edges of ``dac_clk``            TX_RESTARTS, TX_PHASE_ERRORS, TX_BYTE_ERRORS
150 holds of the ADC1 bit clock for 150 ns, below  SAMPLE_OVERFLOWS, SEARCH_FAILURES
the loss detection, so ADC0's FIFO gains about 12
samples each time
=================================================  ================================================================

Make targets
------------

===========================  ====================================================================
Target                       Runs
===========================  ====================================================================
``test-top``                 CI: the twelve cases above but the soak and the rates, with
                             ``--quick``, four at a time and the longest first
``test-top-long``            ``top-link`` and the full variants of the other cases, but
                             ``top-lengths``
``test-top-lengths``         ``top-lengths`` with every length from 64 to 9,216 bytes
``test-top-soak``            ``top-soak``
``test-top-rates``           ``top-rates``
``test-top-selfcheck``       the planted faults below, each of which must fail its case
``test-top-selfcheck-long``  the planted latency fault, which needs an acquisition first
``coverage-top``             the long cases on a build with line coverage, reported per RTL
                             file against 90%
===========================  ====================================================================

The planted faults are ``--plant host-id`` (``top-host`` expects another ID),
``--plant tx-word`` (``top-tx`` flips a bit of one captured DAC word),
``--plant frame`` (``top-tx`` changes a byte of its own copy of a frame sent) and
``--plant wait-spread`` (``top-tx-wait`` adds 3 ns to one measured time).
``test-top-selfcheck-long`` runs ``top-link --plant latency``, which adds
20 ns to the largest measured latency and must fail the latency check.

Any copy of the RTL builds with ``TOP_TB_RTL=path`` (and its own
``TOP_TB_BUILD``), which is how defects planted in the RTL are run. Every
check of the link cases has failed at least once, either on a defect of the
design as it stands (the listed misses below) or on one of the planted
defects in the table, each run once on a copy of the RTL with the quick
variant of its case (the first three on 61c7a6e, the last two on 96ab058).

==============================================  ==========================================  ==========================================================
Defect planted                                  Where                                       Case and checks that failed
==============================================  ==========================================  ==========================================================
every frame's wait taken from its own SFD       ``rtl/eth/framer.v``, ``wait_origin``       ``top-lengths``: 86 of 86 frames more than 8 ns from the
                                                                                            mean, queued waits up to 41 us off (116 passed, 17 failed)
``led`` not cleared by the ``clk_sys`` reset    ``rtl/host/sys_registers.v``                ``top-link-resets-sys``: 375 of 375 samples in reset with
                                                                                            a port off its level (``led`` 5)
RS_CORRECTED_1 never incremented                ``rtl/top/bedrock_top.v``,                  ``top-counters``: RS_CORRECTED_1 did not count under any
                                                ``rs_corrected_1``                          stimulus
``qspi_io`` enable not cleared by CS_n          ``rtl/host/qspi_port.v``                    ``top-link-resets-host``: ``qspi_io`` driven in 80 samples
                                                                                            after CS_n rose
DAC chunks kept through a ``clk_dac`` reset     ``rtl/io/dac_output.v``                     ``top-link-resets-dac``: 2,880 nonzero DAC words in reset
==============================================  ==========================================  ==========================================================

Results
-------

The run records *Top-level testbench, first runs*, *Top-level testbench, link
runs*, *Top-level testbench on the committed top level*, *Top-level
testbench, frames through the whole link* and *Top-level testbench, every
domain's reset, fades, counters and lengths on the link* have the CI runs so
far, and *Top-level testbench, soak, rates and lengths* the long ones. The
last CI run is in *Top-level testbench, frames across a DAC release and the
top-resets timing*, with the bench of ca01f6a on the RTL of 59fd5ed, and
``test-top`` took 5 min 57 s at a load average of 6 to 8. The run before
used the bench of ecc4257 on the RTL of a2ec602, with
``TOP_TB_RTL`` pointing at a clean copy of that commit. ``test-top`` took
7 min 52 s on a shared machine (load average about 15 on 15 cores, five long
runs of this bench among them), with the three longest cases at 6 to 8 min
each. The run before, on 1dd6123 at a load of about 10, took 4 min 46 s. The
simulator gives about 70 us of board time per second on a quiet machine.

===============================  ========  ========  ==========  ==============================================
Case (``--quick``)               Passed    Failed    Wall time   Failures
===============================  ========  ========  ==========  ==============================================
``top-host``                     91        0         4.2 s
``top-host-first``               30        0         3.1 s
``top-r9``                       65        0         43.8 s
``top-adc``                      18        0         3.3 s
``top-tx``                       41        0         59.2 s
``top-resets``                   100       17        17.4 s      SYS reset stops the framer, frames just after
                                                                 an ingress-side release dropped
``top-link``                     13        0         139.2 s     tracking in 1.52 ms
``top-link-traffic``             131       0
``top-link-adc-stop``            52        0
``top-link-dropout``             6         0
``top-lengths``                  185       0         114.7 s     152 frames, 8.1 ns spread
``top-link-resets``              58        0         344.2 s
``top-link-resets-host``         66        0
``top-link-resets-eth-rx``       53        0
``top-link-resets-dac``          109       4                     frames 3.4 and 9.7 ns after the release lost
``top-link-resets-adc0``         117       0
``top-link-resets-sys``          119       0
``top-link-resets-host-port``    115       0
``top-link-fade``                58        0         398.6 s
``top-link-fade-antenna``        55        0
``top-link-fade-adc-clock``      57        0
``top-link-fade-slips``          96        0
``top-counters``                 112       5         467.0 s     SEARCH_FAILURES, the transmit counters and
                                                                 FORMAT_ERRORS never count
===============================  ========  ========  ==========  ==============================================

``top-dac-trim`` joined CI after that run. With the bench of 22de523 it
passes 35 checks in 4.2 s on the RTL of 56b0b7a and fails 19 of 36 on the
RTL of 0e4fb94, which had no ``DAC_TRIM`` (run record *DAC word trim from
the register bus*).

The link's latency less the air delay is 157.188 us with a spread of 7.9 ns
over 87 frames in ``top-link`` and 8.1 ns over the 152 frames of
``top-lengths``. The reference of the link cases lies within 1 ns of it.

Checks of the link cases that have not yet failed on any input are the cut
writes without effect, the running bit clocks and the frames dropped and
counted in a DAC reset, the registers kept through loss of signal and
resets, the frames on the air during an outage and the absence of frames at
``eth_tx`` during it.

Line coverage was last measured on the tree of the *link runs* record, where
5,192 of the 5,401 coverable lines of ``rtl`` ran (96.1%) with every case then
in CI at ``--quick``. ``coverage-top`` has not been run with the new cases.

Known limits
------------

* R2 asks for ADC clock restarts until every bit-slip value has occurred.
  The slip follows the phase in which the divider restarts, which the bench
  cannot set, so ``top-link-fade`` restarts ADC1 on successive bits of the
  word until all five have shown, up to 20 times in the full variant. The
  quick variant makes three restarts and only reports the slips it saw, and
  ``top-link`` still makes its own twelve (one in CI). The *Interface*
  document has no divider phase bit, and the bench reports none.
* Every length from 64 to 9,216 bytes in one run takes about 0.8 s of board
  time, several hours of simulation. CI runs 152 frames, and the long target
  takes its range from ``TOP_TB_LENGTHS``.
* FORMAT_ERRORS needs a codeword that the decoder corrects into another
  valid codeword, which no stimulus at the pins produces on purpose, and no
  stimulus of the board has made SEARCH_FAILURES or the three transmit
  counters count yet (see ``top-counters``).
* The stimulus for SAMPLE_OVERFLOWS, holds of the ADC1 bit clock shorter
  than the loss detection, is a board fault that the specification does not
  describe, and it upsets the receiver as well.
* The model's ingress comparison is reported, not judged (see Ingress waits).
* The bench's DACs and PHY ignore ``dac_reset_n``, ``dac_txen`` and
  ``eth_rst_n``, which the design holds low for 10 ms after power-on. The
  host case checks that they are low, and no case runs long enough to see
  them rise.
* The bench's PHY answers MDIO reads with a fixed value per register and
  ignores ``eth_rst_n``.
* Of the receive-side units only the unmixer is compared with the model at
  its boundary. The front end, FIR, carrier loops, demappers, decoders and
  egress are checked through the ports and the snapshot window.
