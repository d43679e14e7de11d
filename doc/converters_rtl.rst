Converter I/O RTL
=================

The converter I/O sits between the LVDS pins of the two dual ADCs and the two
dual DACs and the rest of the design. On the receive side each ADC has an
``adc_capture`` block that turns five 400 Mb/s lanes (four data lanes and the
frame clock FCO) into 10-bit I and Q samples in its own ``clk_adc`` domain,
and ``sample_fifo`` carries the samples of both branches into ``clk_sys`` as
pairs. On the transmit side ``dac_output`` makes the DAC clocks from the
80 MHz ``dac_clk`` and serializes two streams of 10-bit samples onto ten LVDS
pairs. ``clock_monitor`` and ``clock_restart`` watch each converter clock
from ``clk_sys`` and restart its edge clock and divider after a loss. All
sources are in ``rtl/io``, the behavioral models of the ECP5 primitives in
``sim/ecp5`` and the testbenches in ``tb/io``.

The blocks take the single-ended outputs of the LVDS input buffers, which the
top level makes from the ports of the *Pin and bank plan*, and drive the DAC
ports directly, because nextpnr packs an ODDRX2F only when it drives a
top-level output. The edge clocks and divided clocks leave the blocks on ports
that the top level must connect to nets named ``eclk_adc0``, ``clk_adc0``,
``eclk_adc1``, ``clk_adc1``, ``eclk_dac`` and ``clk_dac``, because the LPF
constrains those names.

ADC capture
-----------

Clocks and deserializers
~~~~~~~~~~~~~~~~~~~~~~~~

The DCO (200 MHz) enters on the PCLK pin of its bank and drives ECLKSYNCB,
whose output ``eclk`` clocks the IDDRX2F cells and a CLKDIVF that divides it
by two into ``clk`` (100 MHz). For ADC1 the DCO first passes an ECLKBRIDGECS
with both inputs on the DCO (parameter ``BRIDGE = 1``). nextpnr gives every
edge clock the first free ECLK of its bank, so without the bridge both ADCs
would land on ECLK0, while CLKDIV_L1 can only take ECLK1. With the bridge the
placement check below puts ADC0 on bank 7 ECLK0 and ADC1 on bank 6 ECLK1. The
bridge adds delay to the ADC1 bit clock only, which the ADC timing budget of
the *Interface* document carries.

Every lane passes a DELAYF and an IDDRX2F. The IDDRX2F hands over four bits
per lane per ``clk`` cycle with the oldest bit on Q0. We register these
chunks twice in the fabric (``current`` and ``previous``), so eight
consecutive bits of every lane are visible in each cycle. ALIGNWD of IDDRX2F
and CLKDIVF is tied low, and the word alignment is done entirely in the
fabric.

Word alignment
~~~~~~~~~~~~~~

A sample is 5 bits per lane (12.5 ns) and a chunk is 4 bits (10 ns), so 20
bits make 4 words in 5 cycles. A phase counter runs through 0, 1, 2, 3, 4.
Phase ``e`` from 0 to 3 says that a word ends at bit ``e`` of the current
chunk, and that word is bits ``7 - e`` down to ``3 - e`` of the
``{previous, current}`` window. Phase 4 marks the one cycle in five in which
no word ends. For example, with phase 2 the word is the last bit of
``previous`` and the first three bits of ``current``.

The FCO lane reads 1, 1, x, 0, 0 within a word, the middle bit being
ambiguous, so a word is aligned when its first two bits are 1 and its last
two are 0. Any of the other four rotations fails this test. In the search
the capture checks every FCO word, and on a mismatch it advances the phase
counter by one extra step, which moves the word boundary by one bit, and
ignores the next two words. After 16 good FCO words in a row it reports
``aligned``, and four bad words in a row start the search again. Every bad
FCO word while aligned counts in ``frame_errors``, the fourth of a run of
four included. The search needs at most
five slips and locks in about 31 words (0.4 us).

Constant pin-to-FIFO delay
~~~~~~~~~~~~~~~~~~~~~~~~~~

A restart gives the divider a new phase (which of two DCO rising edges starts
``clk``) and the phase counter a new start, so the bit-slip count differs
from restart to restart. A gearbox that collected words on a fixed cycle of
its counter would then move the samples by up to one ``clk`` cycle (10 ns)
in 2.5 ns steps. Here a word leaves the gearbox in the cycle after the chunk
that holds its last bit reaches ``current``, whatever the phase and slip
count, so it is written into the FIFO a fixed time after the end of its
chunk. The write edges come every 10 ns and the words every 12.5 ns, so the
last bit of a word lies 0 to 3 bit periods before the end of its chunk, and
that lag goes with the sample as ``sample_lag`` (3 minus the phase). The
write time less the lag is then a fixed number of bit periods after the
sample's last bit at the pins, for every sample, slip count and divider
phase.

The lag matters. Without it every sample's write time is right only to
within the chunk, and a restart that flips the divider phase moves each
sample's write time by 5 ns (in the testbench the sample with ``m mod 4 = 0``
was written 58.75 ns after its last bit in one divider phase and 53.75 ns in
the other, with lags of 3 and 1). The set of write delays over four samples
stays the same, but the pilot stamp of the receiver is the write time of one
sample, so it would move by 5 ns. The FIFO pair therefore carries each
sample's lag and, for branch 0, the ``clk_adc0`` cycle of its write to
``clk_sys`` (see Sample FIFOs), and the stamp is the write time less the lag.

In the testbench the write time less the lag is 51.25 ns after the last bit
for ADC0 and 51.65 ns for ADC1, whose clock is 0.4 ns later through the
modelled bridge, to within 1 ps for every sample after every restart. The
figure depends on the behavioral models' latencies, and the silicon value is
fixed by the same construction but not known here.

Delay taps
~~~~~~~~~~

The DELAYF control (``delay_control``) runs in ``clk_sys``, so the taps keep
their value while an ADC clock is stopped and need no reload after the
restart. ``tap_target`` holds 7 bits per lane (lanes 0 to 3 are the data
lanes, lane 4 the FCO) and would come from the register block. A lane whose
target is above its count gets MOVE pulses (two cycles high, two low), one
tap of 25 ps each. A lower target reloads the lane to zero with LOADN and
counts up again, so DIRECTION stays low. After a ``clk_sys`` reset every lane
is reloaded once, because the count held in the DELAYF is unknown then.
``tap_current`` shows the taps in use and ``tap_busy`` is high while any lane
moves. A tap change disturbs the lane while it sweeps, so taps are set while
the samples are not in use.

Sample FIFOs
------------

Each branch writes into its own FIFO of 512 samples in one DP16KD, with Gray
pointers through two flops. A branch-0 entry holds the sample, its lag and
the value of a free-running 12-bit ``clk_adc0`` cycle counter at the write,
and a branch-1 entry the sample and its lag. ``cycle_gray0`` gives the low
three bits of that counter as a Gray count from a ``clk_adc0`` register of
its own, for the phase tracker that turns ``clk_adc0`` cycles into
``clk_sys`` time. The register is loaded with the code of the next count, so
it shows the counter's value without a cycle of delay, and no logic lies
between it and the synchronizer in ``clk_sys``. The stamp of a
sample is then the time of cycle ``write_cycle0`` less ``lag0`` bit periods.
A sample stays in the FIFO for at most 513 sample periods (about 640
cycles), well inside the 4,096 cycles of the tag.

The read side takes the words through the RAM output register into a head
register in the fabric, because the DP16KD
output without its register leaves only about 3 ns for ``clk_sys`` logic
(the first placement check failed at 121 MHz on this path). ``valid`` is
high when both heads hold a sample, and a pair leaves on every cycle with
``valid`` and ``ready``. With ``ready`` tied high the pairs are read as soon
as both branches have one.

Shared reset and start
~~~~~~~~~~~~~~~~~~~~~~

The write sides and the read side share one reset, the OR of ``rst_adc0``,
``rst_adc1``, ``rst_sys`` and a flush, asserted asynchronously in all three
domains and released through two flops of each. While an ADC clock is
stopped its domain reset is asserted, so neither branch can write and the
running branch cannot fill its FIFO. A write needs the domain out of the
shared reset and ``running``, which ``clk_sys`` raises once it has seen both
captures aligned and passes to both write domains through two flops. If a
branch loses word alignment without a clock loss, ``clk_sys`` flushes both
FIFOs by an eight-cycle pulse on the shared reset (counted in
``flush_count``), and the start repeats when both are aligned again. A sample
that finds its FIFO full is dropped and counted in ``overflows``, which
breaks the pairing and needs a new branch alignment.

Skew after a restart
~~~~~~~~~~~~~~~~~~~~

Both ADCs sample at the same instants, so sample ``k`` of both branches ends
at the pins at the same time ``a_k`` (up to the board skew). Branch ``n``
writes its first sample at the first write edge after ``running`` reaches
it, ``r_n`` after ``running`` rises, with ``r_n`` between 10 and 20 ns (two
flops at 100 MHz). Sample ``k`` is written at ``a_k + D_n + q``, with ``q``
from 0 to 7.5 ns. The first samples of the two branches therefore lie at most
``|r_0 - r_1| + |D_0 - D_1| + 7.5`` ns apart, below 10 + 2.5 + 7.5 = 20 ns if
the two fixed delays differ by less than one bit, which is less than two
sample periods (25 ns). The skew between the branches after any restart is
therefore at most 2 samples, against the 8 that branch alignment accepts.
The testbench saw at most 1 over 100 restarts.

Slips
~~~~~

Branch 0 is the timing reference. ``slip_request`` with a signed ``slip`` of
``d`` moves branch 1 as the *Receive front end and acquisition* document
defines it. For ``d > 0`` the next ``d`` samples of branch 1 are discarded
before the next pair, and ``valid`` stays low until they are gone. For
``d < 0`` the next ``-d`` pairs take a new branch-0 sample and repeat the
last branch-1 sample read. ``slip`` covers -16 to 15, and ``slip_busy`` is
high until the slip is done. A request while busy is ignored.

DAC output
----------

Clocks
~~~~~~

The EHXPLLL on ``dac_clk`` follows the PLL plan of the *Transmitter*
document.

=========  =========  =======  ================================================  ======================
Output     Frequency  Divider  Phase (CPHASE, FPHASE)                            Use
=========  =========  =======  ================================================  ======================
VCO        600 MHz    --       input divider 2, feedback divider 5 on CLKOP
CLKOP      200 MHz    3        2, 0 (reference)                                  ``eclk_dac``
CLKOS      200 MHz    3        2, 6: 0.75 VCO periods, 1.25 ns, 90 degrees       forwarded bit clocks
CLKOS2     20 MHz     30       3, 4: 1.5 VCO periods, 2.5 ns                     phase marker
=========  =========  =======  ================================================  ======================

CLKOP and CLKOS each drive an ECLKSYNCB, and a CLKDIVF divides ``eclk_dac``
into ``clk_dac``. Both edge clocks are in bank 3 (nextpnr put the shifted one
on ECLK0 and ``eclk_dac`` on ECLK1, and the divider followed). Each data lane
has an ODDRX2F on ``eclk_dac``, and each forwarded clock an ODDRX2F on the
shifted edge clock with the constant pattern 1, 0, 1, 0, so both edges of
``dac*_bclk`` fall in the middle of the bits.

Gearbox
~~~~~~~

The gearbox is the ADC one in reverse. Phase ``p`` from 0 to 3 says that the
word taken in this cycle starts at bit ``p`` of the chunk, so the chunk holds
the last ``p`` bits of the previous word and the first ``4 - p`` bits of the
new one. In phase 4 nothing is taken and the chunk is the last four bits of
the previous word. ``sample_take`` is high in the four cycles of five that
take a sample, the transmit chain presents ``i0``, ``q0``, ``i1``, ``q1``
with ``sample_present`` in that cycle, and a take without ``sample_present``
sends a zero word and counts in ``underruns``. Before the gearbox is aligned
after a reset it sends zero words and offers no take. ``sample_phase`` gives
the phase to the transmit chain, because a sample taken in phase ``p``
starts at the pins ``p`` bit periods later than one taken in phase 0. The
take edge plus ``p`` bit periods is then a fixed time before the word starts
at the pins, whatever the reset and the divider phase: 20.0 ns in the
testbench for every sample after every reset. The chain must tie its own
timing (symbol strobes, the framer's byte takes) to this phase and not to
its own count of cycles, or the ingress wait would miss up to 7.5 ns.

Alignment to the DAC clock
~~~~~~~~~~~~~~~~~~~~~~~~~~

The DAC starts a word at every rising edge of ``dac_clk``, so the gearbox
must know where those edges fall in its five-cycle pattern, after every
reset and whichever phase the divider starts in. The marker rises 2.5 ns
after the CLKOP edges that fall on ``dac_clk`` edges, once every four words,
and is high for 25 ns. ``clk_dac`` rises on every other ``eclk_dac`` rising
edge, so the marker edges are 2.5 ns from every ``clk_dac`` edge in either
divider phase. One flop samples the marker and a five-bit history follows.
With its 50 % duty the marker is sampled high three times in one divider
phase and twice in the other, so the history reads 0, 0, 1, 1, 1 or
0, 0, 1, 1, 0 two cycles after the first high sample (cycle 0). As in the
*Transmitter* document, a word then starts at pattern bit ``(3 - D) mod 5``
after three highs and ``(1 - D) mod 5`` after two, where ``D`` is the output
delay from the start of a ``clk_dac`` cycle to its first bit at the pins in
whole bits. The gearbox loads its phase on the edge after cycle 2 and
reports ``aligned``. Later marker edges are checked against the running
phase and a disagreement counts in ``marker_errors`` and realigns.

``D`` is the parameter ``OUTPUT_DELAY``. It is 1 for the behavioral models,
and ``phase_trim`` (0 to 4) adds whole bits to it for the pad, board and DAC
delays that the models do not have. The testbench run with 3 ns added to
every edge clock shows the words rotated by a bit, and a trim of 4 restores
them. The bring-up must find the trim with the DAC, because the silicon
latency of ODDRX2F and the pad delays are not known here, and writes it to
``DAC_TRIM`` (*Interface*, section Converter and RGMII domains).

``phase_trim`` is that register, held in ``clk_sys`` and checked there for
its range, so it enters the two flops of ``trim_sync`` straight from a flop.
While a write changes it, its bits can leave the synchronizer one
``clk_dac`` cycle apart, because the crossing delay is bounded by one period
of ``clk_sys`` in the routed design (*Baseband specification*, Clock
crossings). A mixed value, 7 between 3 and 4 for example, would load a
gearbox phase outside 0 to 4, so the gearbox takes a synchronized value only
when it equals the one of the cycle before, three cycles after the change.
It then realigns at the next marker edge without counting a marker error.

The sampling of the marker is safe because the marker and ``clk_dac`` come
from one PLL with a fixed phase relation, so the path is timed by
calculation rather than synchronized. The budget is 2.5 ns less the
difference between the clock insertion of ``clk_dac`` (ECLKSYNCB, edge clock,
CLKDIVF and global network) and the marker's route to the flop, which
nextpnr does not model. The testbench passes with up to 1 ns of edge-clock
insertion at trim 0 (and with 1.2 ns). If the routed difference comes close to 2.5 ns the
marker edge meets a ``clk_dac`` edge, and ``MARKER_SHIFT`` (eighths of a VCO
period, 12 by default) must move the marker before the trim is found again.
The 2.5 ns also assumes that the PLL's output dividers start together with
the feedback divider, which the *Transmitter* document leaves to be
confirmed on the PLL.

Clock loss and restart
----------------------

``clock_monitor`` runs a three-bit counter, never reset, on the watched clock
and resynchronizes its top bit in ``clk_sys`` through two flops. The clock
is reported absent when that bit has not changed for 32 cycles (256 ns), so
a clock below about 16 MHz reads as absent.

``clock_restart`` is one state machine per edge-clock domain in ``clk_sys``.

=========  ============================================================  ============================
State      Outputs                                                       Leaves when
=========  ============================================================  ============================
DOWN       domain reset, edge clock and divider running                  clock present and PLL locked
                                                                         for ``QUALIFY`` cycles (4096)
STOP       ECLKSYNCB stopped                                             16 cycles
RESET      stopped, CLKDIVF and the DDR cells in reset                   16 cycles
RELEASE    stopped, resets released                                      16 cycles
START      edge clock running, monitor ignored                           64 cycles, then RUN if healthy,
                                                                         else DOWN
RUN        domain reset released, ``running``                            clock absent, unlocked or
                                                                         ``hold_reset``
=========  ============================================================  ============================

In DOWN the edge clock and the divider keep running so that the monitor sees
the clock come back. The stop, reset, release and start steps are the
sequence that lets CLKDIVF and the IDDRX2F and ODDRX2F cells leave reset on
the same edge-clock edge, so their word transfers keep one relation to the
divided clock. ``loss_count`` counts the losses, not the ``hold_reset``
requests. Each block synchronizes the domain reset with ``reset_sync``
(asserted at once, released by two flops of the domain clock) and gives the
result out as ``rst``. For the ADCs ``pll_locked`` is tied high, and for the
DAC it is the PLL's LOCK, because the VCO of an unlocked PLL keeps running.

Ports
-----

``adc_capture`` (parameters ``BRIDGE``, ``LOCK_WORDS`` = 16, ``LOSS_WORDS`` = 4)

==================  =====  ========  ================================================================
Port                Dir    Domain    Meaning
==================  =====  ========  ================================================================
``dco``             in     pin       bit clock from the input buffer, on the bank's PCLK pin
``fco``, ``data``   in     pin       frame clock and lanes 0 to 3 from the input buffers
``eclk_stop``       in     clk_sys   ECLKSYNCB STOP, from ``clock_restart``
``divider_reset``   in     clk_sys   CLKDIVF and IDDRX2F reset, from ``clock_restart``
``domain_reset``    in     clk_sys   domain reset request, from ``clock_restart``
``tap_target``      in     clk_sys   7 bits per lane, lane 4 is FCO
``tap_current``     out    clk_sys   taps in use
``tap_busy``        out    clk_sys   a lane is still moving
``eclk``, ``clk``   out    --        edge clock and divided clock
``rst``             out    clk       synchronized domain reset
``sample_i/q``      out    clk       10-bit two's complement, valid with ``sample_valid``
``sample_lag``      out    clk       bit periods from the last bit to the end of its chunk, 0 to 3
``sample_valid``    out    clk       four cycles in five while aligned and out of reset
``aligned``         out    clk       word lock on FCO
``slips``           out    clk       bit slips since the domain reset, 0 to 4
``frame_errors``    out    clk       bad FCO words while aligned, 16 bits, wrapping
==================  =====  ========  ================================================================

``sample_fifo`` (parameter ``DEPTH_LOG2`` = 9)

==================================  =====  ========  ==========================================================
Port                                Dir    Domain    Meaning
==================================  =====  ========  ==========================================================
``adc*_i/q/lag``, ``adc*_valid``    in     clk_adc*  samples and lags from the captures
``adc*_aligned``, ``rst_adc*``      in     clk_adc*  word lock and domain reset of each capture
``cycle_gray0``                     out    clk_adc0  low three bits of the write-cycle counter, Gray code, registered
``i0``, ``q0``, ``i1``, ``q1``      out    clk_sys   the pair, with ``valid``
``lag0``, ``lag1``                  out    clk_sys   lags of the two samples
``write_cycle0``                    out    clk_sys   ``clk_adc0`` cycle in which the branch-0 sample was written
``valid``, ``ready``                both   clk_sys   a pair moves on a cycle with both high
``slip_request``, ``slip``          in     clk_sys   move branch 1 by ``slip`` (signed, 5 bits)
``slip_busy``                       out    clk_sys   a slip is in progress
``running``                         out    clk_sys   both branches aligned, writing
``overflows``                       out    clk_sys   samples dropped at a full FIFO, both branches, 16 bits
``flush_count``                     out    clk_sys   flushes after a loss of alignment, saturating at 255
==================================  =====  ========  ==========================================================

``dac_output`` (parameters ``MARKER_SHIFT`` = 12, ``OUTPUT_DELAY`` = 1)

==================  =====  ========  ==========================================================
Port                Dir    Domain    Meaning
==================  =====  ========  ==========================================================
``dac_clk``         in     pin       80 MHz from the input buffer on LRC_GPLL0T_IN
``pll_reset``       in     --        PLL reset, asynchronous
``pll_locked``      out    --        PLL LOCK, asynchronous
``eclk_stop``       in     clk_sys   as for the ADC capture, likewise ``divider_reset`` and
                                     ``domain_reset``
``phase_trim``      in     clk_sys   added output delay in bits, 0 to 4, quasi-static
``eclk``, ``clk``   out    --        ``eclk_dac`` and ``clk_dac``
``rst``             out    clk_dac   synchronized domain reset
``sample_take``     out    clk_dac   a sample is taken in this cycle
``sample_phase``    out    clk_dac   gearbox phase, 0 to 3 with a take, 4 without
``sample_present``  in     clk_dac   the chain has a sample for the take
``i0`` to ``q1``    in     clk_dac   streams 0 and 1, 10-bit two's complement
``aligned``         out    clk_dac   gearbox started on the marker
``marker_errors``   out    clk_dac   marker edges against the running phase, saturating
``underruns``       out    clk_dac   takes without a sample, saturating
``dac*_d``          out    pin       lanes to the ports, likewise ``dac*_bclk``
==================  =====  ========  ==========================================================

Clock crossings
---------------

=====================================  =======================================  =====================================
From and to                            Signal                                   Synchronizer
=====================================  =======================================  =====================================
``clk_adc*`` to ``clk_sys``            FIFO write pointers                      Gray, two flops
``clk_sys`` to ``clk_adc*``            FIFO read pointers                       Gray, two flops
``clk_adc*`` to ``clk_sys``            full-FIFO drops                          4-bit Gray count, two flops
``clk_adc0`` to ``clk_sys``            sample lags and write cycle              carried in the FIFO entries
``clk_adc*`` to ``clk_sys``            ``aligned``                              two flops
``clk_sys`` to ``clk_adc*``            ``running``                              two flops
``clk_sys`` to ``clk_dac``             ``phase_trim``                           two flops, quasi-static, taken when
                                                                                two successive values agree
``clk_sys`` to every domain            domain and shared FIFO resets            asynchronous assert, two-flop release
``clk_adc*``, ``clk_dac`` to           clock presence                           top counter bit, two flops
``clk_sys``
DAC PLL LOCK to ``clk_sys``            lock                                     two flops
``clk_sys`` to DELAYF                  LOADN, MOVE                              asynchronous primitive inputs
``clk_sys`` to ECLKSYNCB, CLKDIVF,     stop, divider and DDR resets             asynchronous primitive inputs,
DDR cells                                                                       16-cycle steps
DAC marker to ``clk_dac``              gearbox start                            one flop, related clocks (above)
=====================================  =======================================  =====================================

Timing budgets
--------------

The margins of the ADC inputs and the DAC outputs are worked out in the
*Interface* document, section Timing budgets, which also gives the tap
counts that cancel the nominal edge-clock and bridge insertion (24 taps on
the ADC0 lanes, 36 on the ADC1 lanes). nextpnr does not model the
edge-clock insertion from the PCLK pin through ECLKSYNCB to the I/O cells,
nor the ECLKBRIDGECS, and it does not time the pins, so those margins are
by calculation. The taps are registers, so the real insertion can be found
on the board by a tap sweep against the FCO pattern.

Behavioral models
-----------------

``sim/ecp5`` holds models of DELAYF, IDDRX2F, ODDRX2F, IDDRX1F, ODDRX1F,
ECLKSYNCB, ECLKBRIDGECS, CLKDIVF and EHXPLLL for Verilator (``--timing``) and
Icarus, with the port names of the yosys ECP5 cell library. They are written
for this project from the behaviour described below.

============  ====================================================================  ================================================
Model         Behaviour                                                             Source of the bit order and behaviour
============  ====================================================================  ================================================
IDDRX2F       Q0 oldest, Q3 newest. Word handed over on the ECLK edge where SCLK    Lattice ECP5 simulation library, LiteDRAM ECP5
              falls, so it is stable a whole ECLK period before SCLK rises.         DDR3 PHY (Q0 is the first DFI phase)
ODDRX2F       D0 first, then D1, D2, D3. D0 and D2 while ECLK is high. D0 reaches   Lattice ECP5 simulation library, LiteDRAM ECP5
              the pin two ECLK periods after the SCLK edge.                         DDR3 PHY (D0 and D1 are the first phase)
IDDRX1F       Q0 is the bit of the rising edge, Q1 of the falling edge              Lattice FPGA Libraries Reference Guide, LiteX
                                                                                    ECP5 DDR input (Q0 is the first output)
ODDRX1F       D0 while SCLK is high, D1 while it is low                             LiteX ECP5 DDR output (D0 is the first input)
DELAYF        25 ps per tap, 128 taps, LOADN reloads DEL_VALUE, a falling MOVE      Lattice ECP5 simulation library
              edge steps once, DIRECTION high steps down, CFLAG at the end
ECLKSYNCB     STOP resynchronized on two falling ECLKI edges, whole pulses only     High-Speed I/O Interface technical note,
              (the two stages are assumed)                                          section Edge Clocks, LiteDRAM's restart order
ECLKBRIDGECS  SEL chooses CLK0 or CLK1, delay from ``+eclkbridge_delay``            yosys ECP5 cell library (ports only)
CLKDIVF       DIV 2.0 only, first CDIVX rise on the first CLKI edge after RST       High-Speed I/O Interface technical note (the
              (the first edge is assumed)                                           divider and its reset)
EHXPLLL       PFD at CLKI / CLKI_DIV, VCO at PFD x CLKFB_DIV x CLKOP_DIV, outputs   Trellis ecppll
              at VCO / divider, phase from the CPHASE and FPHASE differences to
              CLKOP, CLKOP on a CLKI edge, LOCK after 16 steady periods
============  ====================================================================  ================================================

The plusargs ``+eclksync_delay`` and ``+eclkbridge_delay`` (ns) add insertion
delays to every ECLKSYNCB and ECLKBRIDGECS. The EHXPLLL model takes its VCO
period from a single CLKI period at lock and does not follow CLKI afterwards,
so CLKOP stays on CLKI edges only while CLKI's period is constant (a 100 ppm
clock rounded to whole picoseconds drifts against it). The models share a transport
delay line (``ecp5_transport_delay``), because Verilator evaluates the
right-hand side of an intra-assignment delay when the delay ends. The silicon
latencies of IDDRX2F and ODDRX2F are not known, which is why ``D`` of the
DAC alignment is a parameter and a trim.

Verification
------------

``make lint-io`` lints the RTL with Verilator ``-Wall`` against the yosys
black boxes, the models with Verilator and the blocks through yosys
``synth_ecp5``. ``make test-io`` runs three testbenches on Verilator and on
Icarus and a set of planted faults, in about 45 s from a clean build with
``make -j2``.

=====================  ======================================================================
Testbench              Checks
=====================  ======================================================================
``tb_ecp5_models``     model bit order (IDDRX2F Q0 oldest, ODDRX2F D0 first), x2 and x1
                       loopbacks, DELAYF steps, reload and limit, ECLKSYNCB whole pulses,
                       CLKDIVF start edge, PLL frequencies, phases and lock
``tb_adc_capture``     two ADC models on one sampling grid, both captures, monitors and
                       sequencers and the FIFO pair. 100 clock losses of ADC0, ADC1 or
                       both in mid-traffic. After each restart: every sample's write time
                       less its lag equal to that of the first sample to 1 ps, the raw write
                       delays spanning exactly four bit periods, every write contiguous,
                       the branch skew within 2 samples, the loss counted. All five slip
                       counts in both divider phases on both branches, no write while
                       either ADC domain is in reset, taps kept across restarts and
                       reloaded to a lower target, host resets of each domain and a
                       ``clk_sys`` reset in mid-traffic, slips of +1, -3 and +8, the lags
                       and write cycles carried with every pair, a stalled reader with
                       every drop counted, and a lane that fails with its tap on the bit
                       edge and recovers
``tb_dac_output``      PLL, gearbox and forwarded clocks against two DAC models that frame
                       words from ``dac_clk``. Resets at every 2.5 ns offset over a marker
                       period, covering all five ``clk_dac`` slots in both divider
                       phases. After each reset: the first word is the first sample
                       taken, 40 words unrotated and contiguous, the take edge plus the
                       phase one fixed time before every word, bit clocks 1 ns clear of every data
                       edge. A DAC clock loss through the sequencer, an underrun, a
                       trim that rotates and restores the words, and a trim of 7 held for
                       one cycle at each slot of the marker period, never taken
=====================  ======================================================================

The planted faults are copies of the RTL or a model with one change, run on
Icarus, and each must fail with its expected line: a gearbox output that
waits one cycle more for odd slip counts, a lag stuck at zero, a FIFO write
reset without the other ADC domain, a DAC gearbox that ignores the divider
phase, a take offered while the DAC domain is in reset, IDDRX2F and ODDRX2F
models with their bit order reversed, and an unused signal for the lint.

Results of ``make -j2 lint-io test-io`` at commit 56b0b7a:

=============================  ======  ======
Suite                          Passed  Failed
=============================  ======  ======
io-lint                        19      0
io-models-verilator            18      0
io-models-icarus               18      0
io-adc-verilator               824     0
io-adc-icarus                  824     0
io-dac-verilator               101     0
io-dac-verilator-trim          101     0
io-dac-icarus                  101     0
io-selfcheck                   8       0
=============================  ======  ======

Placement check
---------------

A throwaway top level, not kept in the repository, instantiates both
captures, the FIFO pair, the DAC output, the three monitors and sequencers
and a ``clk_sys`` PLL on ``ref_clk`` with the real port names, and feeds the
tap, trim and slip settings from the host pins. It was built at commit
a8a1c45 with::

    yosys -p "read_verilog rtl/io/*.v top_io.v; synth_ecp5 -top top_io -json top_io.json"
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json top_io.json \
        --lpf constraints/bedrock.lpf --textcfg top_io.cfg --threads 2 --seed N

Every run placed, routed and passed every constrained clock, and ecppack
accepted the result of seed 1. The only warnings were the four clock nets of
the LPF that the check does not have (``eth_rxc``, ``clk_eth_rx``,
``qspi_sck``, ``clk_host``).

====================  ===========  ===========  ===========  ===========  ===========
Clock (MHz)           Constraint   Seed 1       Seed 2       Seed 3       Seed 4
====================  ===========  ===========  ===========  ===========  ===========
``clk_adc0``          100          224.11       245.52       226.14       224.06
``clk_adc1``          100          232.40       235.57       239.35       236.74
``clk_dac``           100          223.51       211.01       213.17       212.31
``clk_sys``           125          182.92       181.29       180.54       182.92
====================  ===========  ===========  ===========  ===========  ===========

nextpnr reports no figure for ``eclk_adc0``, ``eclk_adc1`` and
``eclk_dac``, because they clock only I/O cells and dividers, whose pin
timing it does not analyse. The cross-domain paths it lists are the
asynchronous assertions of the shared FIFO reset and the ``clk_sys``
outputs to the primitives. The placement put ``eclk_adc0`` on bank 7 ECLK0,
``eclk_adc1`` on bank 6 ECLK1, the DAC's shifted edge clock on bank 3 ECLK0
and ``eclk_dac`` on bank 3 ECLK1, the DAC PLL on EHXPLL_LR and the
``clk_sys`` PLL on EHXPLL_UR, and packed all ten DELAYF and IDDRX2F and the
ten ODDRX2F into I/O cells. Hold was not reported, and the check has no
register block, so the taps, trim and slips come from a shift register.

Synthesis of each block alone (``synth_ecp5``, same commit) gives:

=================  ======  ==========  ===========  ======
Block              LUT4    CCU2C       TRELLIS_FF   DP16KD
=================  ======  ==========  ===========  ======
``adc_capture``    220     46          183          0
``sample_fifo``    242     47          341          2
``dac_output``     228     8           101          0
``clock_restart``  69      11          33           0
``clock_monitor``  10      3           13           0
=================  ======  ==========  ===========  ======

What is not covered
-------------------

* Nothing here was run on silicon. The pin-to-FIFO delay, the DAC output
  delay ``D`` and the trim rest on the behavioral models.
* The lags and write cycles reach ``clk_sys``, but the phase tracker and
  the pilot stamp that use them belong to the receiver and are not part of
  these tests.
* The divider phase is not visible to the fabric: every combination of
  divider phase and slip count gives the same sample stream up to which
  chunk is first, so the capture reports the slip count only.
* The ADC and DAC timing budgets use assumed figures and need the converter
  data sheets and a board measurement.
* A full-FIFO drop changes the branch skew, which only a new branch
  alignment corrects.
