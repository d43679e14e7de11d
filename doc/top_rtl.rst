Top level RTL
=============

``bedrock_top`` puts every unit of the baseband on the LFE5U-85F-8BG756 with
exactly the ports of the *Pin and bank plan*. It makes the clocks, hands each
domain its reset from the host block's reset controller, watches the
converter and RGMII clocks, and connects the receive chain, the transmit
chain and the register bus. Besides the wiring it holds a little glue of its
own: the ``clk_sys`` PLL wrapper, the power-on pulse, the register windows of
the converter and RGMII domains, the DAC edge-clock restart, the byte packing
of the demapped symbols and the pilot time stamps. The
sources are in ``rtl/top``, the flow in ``flow`` and its make targets in
``mk/top.mk``.

Block diagram
-------------

The receive path starts at the two ADC captures, one per bank on the left
side of the device. Each capture deserializes its five lanes in IDDRX2F
cells on its own edge clock and writes 10-bit samples in its ``clk_adc``
domain into the sample FIFO pair, which hands them to ``clk_sys`` as pairs.
In ``clk_sys`` the front end (interpolators, shared timing loop, AGCs,
derotators and FIRs) turns the pairs into the FIR outputs ``x``, the
unmixer separates the two streams, and the back end (frame sync, frequency
estimation, acquisition controller, stream rotators, carrier loops and
demappers) delivers the demapped bytes of both streams. Two FEC receive
chains descramble, deinterleave and decode them, and the egress rebuilds the
Ethernet frames and sends them on RGMII transmit, also in ``clk_sys``. The
pilot stamps give the egress the time of each receive frame.

The transmit path starts at RGMII receive. The ingress takes the frames in
``clk_eth_rx`` into its FIFO, and on ``clk_dac`` the framer builds the
codeword pairs, which the transmit chain encodes, interleaves, scrambles,
maps and shapes. The DAC output serializes the samples of both streams onto
the ten LVDS pairs of bank 3 and forwards the bit clocks.

The host block sits beside both paths. Its QSPI port runs on ``clk_host``,
its register bus and registers on ``clk_sys``, and four bridges reach the
register windows of ``clk_adc0``, ``clk_adc1``, ``clk_dac`` and
``clk_eth_rx``. Its reset controller makes every domain's reset, and it holds
the snapshot buffer, which takes every pair read from the sample FIFOs, and
the MDIO station of the PHY.

==================  ====================  ============  ==============================================
Instance            Module                Clock         Role
==================  ====================  ============  ==============================================
``system_pll``      ``sys_pll``           --            ``clk_sys`` from ``ref_clk``
``capture0``        ``adc_capture``       clk_adc0      ADC0 lanes to samples, ECLK0 of bank 7
``capture1``        ``adc_capture``       clk_adc1      ADC1 lanes to samples, bridged to ECLK1 of bank 6
``samples``         ``sample_fifo``       both, sys     sample pairs into ``clk_sys``, branch slips
``receive``         ``rx_frontend``       clk_sys       interpolators, timing loop, AGC, derotators, FIRs
``backend``         ``rx_backend``        clk_sys       frame sync, frequency estimates, acquisition
                                                        controller, stream rotators, carrier loops
``unmix``           ``unmixer``           clk_sys       RLS unmixer, fed and answered through the back end
``bytes``           ``symbol_bytes``      clk_sys       demapped symbols to the bytes of both streams
``decode0/1``       ``fec_receive``       clk_sys       descrambler, deinterleaver, RS decoder per stream
``egress``          ``eth_egress``        clk_sys       frames at their release time, RGMII transmit
``stamps``          ``pilot_stamp``       clk_sys       pilot time stamps for the egress
``ingress``         ``eth_ingress``       eth_rx, dac   RGMII receive, ingress FIFO, framer
``transmit``        ``tx_chain``          clk_dac       FEC, mappers and shapers of both streams
``converters``      ``dac_output``        clk_dac       DAC PLL, edge clocks, gearbox, LVDS outputs
``dac_restart``     ``clock_restart``     clk_sys       stop and divider steps of the DAC edge clocks
``host``            ``host_block``        host, sys     QSPI port, registers, bridges, resets
``*_monitor``       ``clock_monitor``     clk_sys       presence of the four watched clocks
==================  ====================  ============  ==============================================

Clocks as built
---------------

Every clock net carries the name that the LPF constrains. ``clk_eth_rx`` and
``clk_host`` pass a DCCA of their own, so that these nets exist apart from
the pad nets ``eth_rxc`` and ``qspi_sck``.

================  =====  ==================================================  =====================================
Net               MHz    Made by                                             Drives
================  =====  ==================================================  =====================================
``clk_sys``       125    EHXPLLL on ``ref_clk`` (B29), VCO 625 MHz, CLKOP/5  all ``clk_sys`` logic
``eclk_adc0``     200    ECLKSYNCB on ``adc0_dco`` (P6), bank 7 ECLK0        ADC0 IDDRX2F, CLKDIV_L0
``clk_adc0``      100    CLKDIVF /2 of ``eclk_adc0``                         ADC0 capture, FIFO write, DELAYF control
``eclk_adc1``     200    ECLKBRIDGECS and ECLKSYNCB on ``adc1_dco`` (R7),    ADC1 IDDRX2F, CLKDIV_L1
                         bank 6 ECLK1
``clk_adc1``      100    CLKDIVF /2 of ``eclk_adc1``                         ADC1 capture, FIFO write, DELAYF control
``eclk_dac``      200    EHXPLLL on ``dac_clk`` (AD32), CLKOP, ECLKSYNCB     DAC ODDRX2F, CLKDIVF of bank 3
``clk_dac``       100    CLKDIVF /2 of ``eclk_dac``                          ingress read side, framer, transmit
                                                                             chain, DAC gearbox
``clk_eth_rx``    125    DCCA on ``eth_rxc`` (C17)                           RGMII receive, ingress write side
``clk_host``      50     DCCA on ``qspi_sck`` (A18)                          QSPI command decoder and the input
                                                                             registers of the ``qspi_io`` cells
================  =====  ==================================================  =====================================

The DAC PLL also makes the 90-degree copy of ``eclk_dac`` for the forwarded
bit clocks and the 20 MHz marker, which ``clk_dac`` samples as data. The
*Converter I/O RTL* document gives their phases.

The two ADC captures run their DELAYF control on their own ``clk_adc``, not
on ``clk_sys`` as the *Converter I/O RTL* document describes the block. The
register block holds the taps in ``clk_sys`` and the host block carries them
into each ADC domain by its held crossing, which takes the value after every
change and after every reset of the domain, as the *Interface* document
requires. The capture logic is then held in reset until the DELAYF control
reports its taps in place, so word alignment never runs on a moving eye.
``ADC0_STATUS`` bit 5 shows the taps applied and ``ADC0_TAP_n`` the taps in
use, both in ``clk_adc0``. A host write of new taps while the domain runs
sweeps the lanes in mid-traffic, so taps are written while the samples are
not in use.

Resets as built
---------------

The host block's reset controller makes every domain's reset, asserted at
once and released through two flops of the domain's clock. Power-on comes
from a four-bit counter on ``clk_sys`` that starts from the configuration
value of its flops and ends its pulse after eight cycles. The clock detectors
are reset by power-on alone, because a SYS reset must not report a lost
clock.

=================  ===================================================  ==================================================
Domain             Reset at the units                                   Note
=================  ===================================================  ==================================================
``clk_sys``        ``rst_sys`` of the controller in the host block, a   PLL lock and SYS as the *Interface* document gives,
                   registered copy per unit everywhere else             the units leave reset a cycle after the host block
``clk_adc0/1``     ``rst_adc*`` from the controller, then the capture   the controller stops the edge clock and resets the
                   held until its taps are in place (``rst_capture*``)  divider before the release; the sample FIFOs take
                                                                        ``rst_capture*``
``clk_dac``        ``rst_dac`` or the restart sequencer, through the    the transmit chain's ``framer_reset`` also holds
                   DAC output's synchronizer (``rst_dac_logic``)        the framer and the ingress FIFO's read side
``clk_eth_rx``     ``rst_eth_rx``                                       RGMII receive and the ingress write side
``clk_host``       CS_n high                                            inside the QSPI port
=================  ===================================================  ==================================================

The ``clk_sys`` reset reaches about 9,300 pins, most of them the LSR inputs
of flops in every part of the device, and nextpnr promotes only clock nets to
the global network. One net from the controller gave the longest ``clk_sys``
paths of the second full route, so ``reset_copies`` gives each ``clk_sys``
unit outside the host block (front end, back end, unmixer, FEC control,
egress, pilot stamps, byte packing, sample FIFO read side) a registered copy
of its own, which synthesis keeps apart. These units leave reset one cycle
after the host block, which no access can notice, because a register access
takes more cycles than that to reach them. The settings that the register
block gives the back end and the unmixer, and the ADC clock loss that the
back end takes from the reset controller, pass one register stage
(``control_stage``) for the same reason. No setting at the top level rests
on a multicycle path: every one of them is timed as a single-cycle path
into its stage and out of it, and the LPF holds no timing exception, so
there is no multicycle argument for a testbench to assert. What a unit may
assume is that a setting changes only the cycle after a host write to its
register and never in a reset, which ``host-settings`` in the host
testbench checks on every cycle. The DAC trim is the one setting that
crosses into another domain. Its register drives ``phase_trim`` of the DAC
output with no stage between, so the two flops in ``clk_dac`` take it
straight from a flop (*Converter I/O RTL*, section Alignment to the DAC
clock), and ``host-settings`` watches it with the others. The copies inside
each unit are the unit's own (the front end's and the unmixer's documents
give theirs).

The reset controller gives an edge-clock restart only to the two ADC domains.
The DAC's edge clocks and divider are stepped by a ``clock_restart``
sequencer of their own, which qualifies the clock and PLL lock for 1,024
cycles and steps stop, divider reset, release and start 16 cycles apart. The
controller qualifies the same conditions for 1,250 cycles, and the sequencer's
stop also stops ``clk_dac``, which restarts the controller's count, so the
domain is always released after the restart is complete. The DAC domain's
logic leaves reset two ``clk_dac`` cycles after the controller shows it
released, and no bridge access reaches it sooner, because the access alone
takes longer to cross.

Register windows of the converter and RGMII domains
---------------------------------------------------

The bridges of the host block ask for a read value that is a function of the
address within one cycle. The top level gives these values from the unit
outputs of each domain.

=======  ==================  ===================================================================
Address  Register            Source in the domain
=======  ==================  ===================================================================
0x0100   ``ADC0_STATUS``     [0] ``capture0.aligned``, [3:1] ``slips``, [5] taps in place
0x0101   ``ADC0_TAP_0``      ``tap_current`` of lane 0, likewise lanes 1 to 3 and FCO to 0x0105
0x0106   ``ADC0_FRAME_ERR``  ``frame_errors``
0x0110   ADC1 window         as ADC0
0x0120   ``DAC_STATUS``      gearbox ``aligned``
0x0121   ``INGRESS_LEVEL``   ``ingress_level`` of the ingress
0x0122   ``LAST_WAIT``       ``last_wait`` of the framer
0x0123   ``TRACKER_STATUS``  ``tracker_locked`` of the ingress phase tracker
0x0130   ``RGMII_STATUS``    ``rgmii_status`` of the MAC receive
=======  ==================  ===================================================================

``DAC_TRIM`` (0x0124) lies in the DAC window but is a control register of
the ``clk_sys`` block, which the register bus reaches for that one address.

Symbols to bytes and the decoders
---------------------------------

The back end delivers six demapped bits per stream and strobe with the frame
position. ``symbol_bytes`` cuts the data symbols of a frame (positions 16 to
355) into 255 bytes per stream, bit 5 of each symbol first and three bytes
for every four symbols, and marks byte 0. A frame is passed on only when
decoding was on from its first data symbol, so the decoders always see whole
frames.

The FEC receive chains are held in reset while the acquisition controller is
not in decision-directed operation or tracking (``sym_decode`` low), each
by a registered copy of its own in ``decode_control``. Each
decoding period therefore starts the deinterleaver and the decoder on a
frame's byte 0, and the first message leaves the decoders six frames later,
as the *Forward error correction RTL* document gives. The end of decoding is
the egress's loss of lock. An ADC domain in reset ends decoding at once in
``decode_control``, until the controller's decode flag has fallen, because
that flag rides with the symbol strobes, which stop with the samples. Without
this the egress went on sending the frame in progress and the ones decoded
behind it through an ADC clock loss, where the *Baseband specification*
has it abort and drop them. Ending decoding alone leaves the egress waiting
in the middle of a cut pair, so the egress also takes ``staged_clock_lost``
(either ADC domain in reset) as its receive stop and flushes at once, as
the *Payload path* document's receive-stop rule gives. Each codeword pair that leaves the decoders is
reported to the controller with a good flag per stream, which counts the
pairs for decoder lock and loss.

The controller restarts on an ADC clock loss, which the top level gives as
either ADC domain in reset, through the settings stage, and it signals frame
sync found to the snapshot trigger when it leaves the frame search for the
branch alignment. The clock loss sets the loss-of-signal status without the
controller's own loss-of-signal event, so the register block counts
``LOS_EVENTS`` and sets IRQ_STATUS bit 0 on the status bit's rising edge,
which covers both causes.

Counters of the units
---------------------

The top level hands the register block the unit counts that the
*Interface* document maps.

==========================  ===============================================  ===================================
Counter                     Source                                           Carried as
==========================  ===============================================  ===================================
``SAMPLE_OVERFLOWS``        ``samples.overflows``, drops at a full sample    its 16-bit count in ``clk_sys``,
                            FIFO of either branch                            followed by the difference of its
                                                                             low four bits
``ETH_OUT_CUT``,            ``egress.cut`` and ``egress.format_errors``      a change of each count's low bit
``FORMAT_ERRORS``                                                            (``decode_control``), like the
                                                                             other egress counts
``TX_RESTARTS``             ``transmit.running`` falling outside a reset     4-bit Gray counts in ``clk_dac``
``TX_PHASE_ERRORS``,        a step of ``transmit.phase_errors`` or           (``transmit_events``), never reset,
``TX_BYTE_ERRORS``          ``byte_errors`` outside a reset                  through two ``clk_sys`` flops
==========================  ===============================================  ===================================

The drop counts of the sample FIFOs and the transmit event counts are never
reset in their own domains, because ``clk_sys`` follows their differences
and a count cleared by an ADC or DAC domain reset would read as a burst of
events. Before this, the sample FIFOs' drop counts were cleared by the
shared FIFO reset while ``clk_sys`` kept its last value, so every ADC
restart after a drop would have added up to 15 drops that never happened.

Pilot time stamps
-----------------

The egress needs, with each decoded pair, the time of the first pilot symbol
of the receive frame in which the pair left the deinterleaver, in its own
time base of 125 ps units. ``pilot_stamp`` makes it in four steps.

1. **Write times.** A tracker in ``clk_sys`` follows the ``clk_adc0`` cycle
   count, which reaches it as a three-bit Gray count through two flops,
   beside the count's parity, registered on the falling ``clk_adc0`` edge
   and taken through two flops. Equal parity and count mean the sample came
   in the second half of its cycle, so the target is the count plus 1/4 or
   3/4 and the five sample phases give ten 1 ns bins. It is
   a second-order loop (24 fraction bits) with the nominal rate of 0.8 cycles per ``clk_sys``
   cycle and gains that narrow in four steps of 256 cycles, like the
   ingress tracker of the *Ethernet payload RTL* document. Its integer part
   above bit 2 is set from the first pair after the FIFOs start. That pair
   is read two to four cycles after its write and the tracker lags the count
   by about as much, so the bits are set to put their difference within -4
   to +3 cycles. Every pair read gets the
   time ``now - 80 (E - c) - 20 lag``, with ``E`` the tracker's count, ``c``
   the ``clk_adc0`` cycle of the branch-0 write and ``lag`` the sample's lag,
   and the last 128 of these times are kept.
2. **Pair of an output.** After reset the front end's first output
   interpolates from pair 1 at ``mu = 0``, and every later output moves one
   pair on, two when ``mu`` wraps forward and none when it wraps back. The
   top level counts this from the ``mu`` of each output and so knows the pair
   of every on-time output.
3. **Stamp.** The FIR, the unmixer and the carrier loops give one output
   per strobe in order, so the demapped symbol of frame position 0 belongs
   to a known strobe, and the on-time output of that strobe is stamped with
   its pair's write time plus ``mu`` sample periods (``100 mu / 2^16``
   units). Because the FIR delays by four symbols, that is the time of pilot
   4, a constant 100 ns after pilot 0, which the egress delay absorbs like
   every other fixed delay.
4. **Smoothing.** A second-order loop per frame predicts each stamp from the
   last one and the frame period and corrects both, one registered step per
   cycle, since frames are 8.9 us apart. Its gains narrow after 8
   and 32 frames to 2^-4 and 2^-10, a time constant of about 32 frames with
   damping 1.0, it reports lock after 128 frames, and it starts again
   whenever the frame position is lost. Write times and stamps keep 4
   fraction bits of the 125 ps unit and the loop 16, and every write time is
   taken 50 units late, which holds the link latency at its stated value. The stamp of each
   frame is pushed when the frame's first byte reaches the decoders, and the
   egress takes the one of two frames before, since the decoders deliver a
   codeword two frames after it left the deinterleaver.

The stamp's error bound, ±0.95 ns against the specification's ±1.0, has
four terms. The bias of a 1 ns bin and the loop's answer to it give
±0.65 ns: the loop follows the bias as it ramps over ±0.5 ns at low offsets
and overshoots by 13% of each 1 ns step back, and from 128 frames on a step
just before the last gear change has been worked off. A parity sampled
``e`` off mid-cycle makes the bins alternately 1 ns plus and minus ``e``
wide and adds ``e/2``, ±0.2 ns for 0.1 ns of ``clk_adc0`` duty cycle
(assumed) and 0.3 ns between the crossing paths. The stamp's truncation to
125 ps adds ±0.06 ns, and the tracker's own ripple and 21% overshoot, a few
microseconds long, add at most ±0.04 ns after the loop. The bench
``stamp_tb`` measures at most 0.77 ns (run record *Pilot stamp tracker 1*).

Clock crossings
---------------

Every signal that crosses between clocks at the top level is in the table.
The bound is one period of the faster of the two clocks, as the *Baseband
specification* sets for Gray pointers, toggles and held data. Reset
assertions and the inputs of the clock primitives are asynchronous by design
and have no bound. ``flow/timing_report.py`` walks every path of the routed
design from its SDF and lists each crossing with its longest and shortest
datapath delay.

The first flop of a synchronizer must take its data straight from a flop of
the launching clock, because logic in between can put a short pulse on its
output when several of its inputs change, as a Gray code formed from a binary
count does. ``flow/crossing_check.py`` checks this on the synthesized
netlist. It counts a flop as a synchronizer's first flop when its data input
depends on one other clock only (or on a PLL output), and fails when a LUT or
carry cell lies in front of it. A flop whose data or clock enable also
depends on its own clock takes held data under its own control, and a flop
fed from a distributed RAM written in another clock reads a FIFO behind its
Gray pointers. These two kinds are counted and left to the routed bounds.
``make crossings-top`` runs the check in CI, and ``flow/pnr.sh`` runs it
before placement.

==============================  ===================================  ====================================  ========
From and to                     Signal                               Synchronizer                          Routed
==============================  ===================================  ====================================  ========
``clk_adc0``, ``clk_adc1`` to   sample FIFO write pointers           Gray, two flops                       1.46
``clk_sys``
``clk_sys`` to ``clk_adc*``     sample FIFO read pointers            Gray, two flops                       1.38
``clk_adc*`` to ``clk_sys``     word lock                            two flops                             2.23
``clk_sys`` to ``clk_adc*``     FIFO running                         two flops                             1.47
``clk_adc0`` to ``clk_sys``     cycle count for the pilot stamps     3-bit Gray count, two flops           1.89
``clk_adc0`` falling edge to    parity of that count                 one bit, two flops, within 0.3 ns of  --
``clk_sys``                                                          each Gray bit's path
``clk_adc0`` to ``clk_sys``     write cycle and lag of each sample   carried in the FIFO entries           --
``clk_sys`` to ``clk_adc*``     deskew taps                          held value, change toggle, two flops  1.61
``clk_sys`` to each domain      register bridge request              toggle through two flops, address     2.02
                                                                     and data held
each domain to ``clk_sys``      register bridge answer               toggle through two flops, data held   1.59
``clk_host`` to ``clk_sys``     QSPI command                         toggle through two flops, opcode,     1.54
                                                                     address and data held
``clk_sys`` to ``clk_host``     QSPI answer                          toggle through two flops, status and  1.99
                                                                     data held
``clk_eth_rx`` to ``clk_dac``   ingress bytes, records, cycle        block RAM and distributed RAM behind  2.92
                                count, committed address             Gray pointers, 16-bit Gray count
``clk_dac`` to ``clk_eth_rx``   ingress read pointers                Gray, two flops                       1.93
``clk_eth_rx`` to ``clk_sys``   ingress events, link                 4-bit Gray counts, level, two flops   1.14
``clk_dac`` to ``clk_sys``      gearbox started                      two flops                             4.08
``clk_dac`` to ``clk_sys``      transmit chain restarts and faults   4-bit Gray counts never reset, two    --
                                                                     flops
``clk_adc*`` to ``clk_sys``     sample FIFO drops                    4-bit Gray counts never reset, two    --
                                                                     flops
``clk_adc*``, ``clk_dac``,      clock presence                       top bit of a 3-bit counter, two       1.16
``clk_eth_rx`` to ``clk_sys``                                        flops
every domain to ``clk_sys``     reset state                          two flops                             1.12
``clk_sys`` to every domain     resets, shared FIFO reset            asserted at once, released by two     5.59
                                                                     flops of the domain's clock
``clk_sys`` to ECLKSYNCB,       edge clock stop, divider and DDR     asynchronous primitive inputs, 16     3.32
CLKDIVF, DDR cells              resets                               cycles between steps
DAC PLL marker to ``clk_dac``   gearbox start                        one flop, related clocks              0.64
PLL locks to ``clk_sys``        lock                                 two flops                             --
``qspi_cs_n`` to ``clk_host``   decoder reset                        asynchronous, released before the     2.79
                                                                     first SCK edge
==============================  ===================================  ====================================  ========

The last column is the longest datapath delay in ns of each kind in the
routed design of the run record *Top-level place and route 1*, seed 1, from
the launching flop's clock pin to the first flop of the synchronizer. Every
bounded crossing is within its 8 ns. The full-FIFO drop counts of the sample
FIFOs (4-bit Gray counts from each ``clk_adc`` to ``clk_sys``) and the
transmit chain's event counts (``clk_dac`` to ``clk_sys``) had no crossing
in that netlist, since no register read them, so their routed delays come
with the next full route. The PLL lock outputs have no timing arc in
nextpnr's model, so their route is not given.

The marker is the one path between related clocks. Its edges come 2.5 ns
after the CLKOP edges of the DAC PLL, so each edge lies half an ``eclk_dac``
period from the nearest ``clk_dac`` edge in either divider phase. The margin
on each side is 2.5 ns less the difference between the marker's route and
the insertion delay of ``clk_dac`` (PLL output, ECLKSYNCB, edge clock, CLKDIVF
and primary tree), less the flop's hold or setup time. nextpnr does not model
the insertion, so the seed summary takes it as 0.6 to 1.5 ns (*assumed*).
After the edge that the marker follows, the margin is 2.5 ns plus the
shortest route, less 1.5 ns and the hold time. Before the next possible edge
it is 2.5 ns plus 0.6 ns, less the longest route and the setup time. The
summary's ``Crossings`` line gives the smaller of the two and fails the
route when it is below zero or when no marker path is found.

Floorplan
---------

We leave the floorplan to the placer. The pin plan fixes the I/O cells, the
two PLLs (``EHXPLL_UR`` for ``clk_sys``, ``EHXPLL_LR`` for the DAC), the edge
clocks and their dividers, and the placer puts every unit next to the banks
it serves without constraints. The first full placement shows the picture
below, which the run record *Top-level place and route 1* draws.

* The captures sit at the left edge beside banks 7 and 6 and the sample
  FIFOs just inside them, and the transmit chain and the DAC output at the
  lower right beside bank 3.
* The host block with the snapshot buffer and the egress sit under the top
  banks, where RGMII and the QSPI port are, and the ingress along the top
  right and the bottom right, between RGMII receive and the transmit chain.
* The unmixer takes the upper left of four rows of multipliers, the front
  end the middle of the device and the back end below it, and the decoders
  fill the bottom rows. 111 of the 156 multipliers are in use, so the
  multiplier rows are shared between the unmixer, the front end and the
  back end, and their operands cross several tiles.
* 68% of the LUT cells are in use, which leaves no room for floorplan
  regions with spare area, and the routes take close to an hour per seed.
* In the second full route the front end's timing loop sat in the bottom
  rows and the DSP of one of its interpolators 70 rows higher, 4.8 ns of
  routing on a ``clk_sys`` path. Keeping a unit's multipliers in the rows
  next to its control logic would need placement regions, which we have
  not tried.

Implementation flow
-------------------

=================  ============================================================================
Target             Work
=================  ============================================================================
``lint-top``       Verilator ``--lint-only -Wall`` of ``bedrock_top`` with every area's waivers
``synth-top``      ``flow/synth.ys``: ``synth_ecp5 -nowidelut``, ``check -assert``, netlist and
                   statistics in ``build/top``; the log is read for errors, undriven wires and
                   check problems, and the utilization is set against the device
``crossings-top``  ``flow/crossing_check.py`` on the netlist, after its own cases in
                   ``tests/cases/crossings``
``pack-top``       nextpnr ``--pack-only`` with the LPF, every clock of ``clocks.csv`` constrained
``pins-top``       the pin checker on ``rtl/top/bedrock_top.v``
``pnr``            ``flow/pnr.sh``: synthesis flat and with hierarchy, the crossing check,
                   place and route of the committed seed (or ``PNR_SEEDS``), the summary of
                   each seed, and ecppack of each seed whose route and summary pass
=================  ============================================================================

The first five are in ``make test`` and take about 7 minutes on two cores,
most of it synthesis. ``make pnr`` runs outside CI. The synthesis log is read
by ``flow/check_synth.py`` because ``yosys -q`` exits with zero when a check
inside ``synth_ecp5`` found an undriven wire that the final check no longer
sees, which is how open host ports once went through. Each stage
of ``flow/pnr.sh`` keeps a stamp with a sha256 over the content of its
inputs, the tool version and the command, and runs again only when that
changes, so a checkout with new dates but the same sources keeps its
netlist and its routes.

The place and route settings are those of every run record.

==================  ==========================================================================
Setting             Value
==================  ==========================================================================
synthesis           ``synth_ecp5 -nowidelut``, flattened
device              ``--85k --package CABGA756 --speed 8 --lpf constraints/bedrock.lpf``
placer              ``--placer static``
seed                ``flow/seed``
threads             one per seed, at most four seeds side by side
not used            ``--timing-allow-fail``, ``--lpf-allow-unconstrained``
==================  ==========================================================================

Known limits
------------

* The pilot stamps rest on two properties of the receive chain that no
  testbench checks at the top level yet: one demapped symbol per strobe in
  strobe order from reset, and the front end's ``mu`` given with each output.
* A domain counts as released when the reset controller shows it, but the
  DAC domain needs a marker period for its gearbox and the transmit chain
  holds the framer until then, so frames that reach the ingress in the first
  cycles after a DAC release are dropped.
* The hold figures take an assumed clock skew, and the marker margin an
  assumed insertion delay of ``clk_dac``, both of which need the device's
  figures.
* The QSPI capture registers were fabric flops in the first three full
  routes, 0.74 to 1.99, 2.81 to 5.90 and 2.07 to 3.90 ns of routing from
  their pins. They are now the input registers of the ``qspi_io`` I/O cells
  behind a DELAYG of 127 taps, which ``make ooc-host-pins`` confirms on the
  planned balls, but no full route has been made with them yet.
* After an ADC domain reset the egress neither aborts the frame on the port
  nor drops the decoded frames behind it, although ``decode_control`` sends
  the loss of lock at once, because the egress takes a loss of lock only
  between codeword pairs and the held decoders leave it waiting in mid-pair
  (run record *Top-level counters, loss of signal and resets on the host and
  converter side*).
* No full route has met ``clk_sys`` yet. The paths that remain are inside
  the back end, the front end and the unmixer (run records *Top-level place
  and route 2* and *3*).
