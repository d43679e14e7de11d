Design review
=============

The plan was reviewed before any design work by reviewers who had only the
customer's requirements and the plan. Each finding below came with a failing
case, and the plan was changed for every one of them. A second review of the
plan added the cases S1 to S5. Cases found while building the design are
listed after them. A status names the test or run that shows it and what that
run found, or says plainly that nothing has run yet.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 25 30

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run, status
   * - R1
     - The interleaver holds byte ``m`` for ``m mod 5`` frames before the
       air. Releasing a frame a fixed time after its first byte reaches the
       air moves latency by up to 35.6 us and can reorder a short frame behind
       the next.
     - serious
     - A byte's reference time is its slot in the deinterleaved stream,
       ``I(I-1)M`` byte periods after its interleaver input slot.
     - Payload model run *Payload path rates, latency and losses*: equal
       latency over all five branches, passes. Ethernet link testbench
       through the model's air chain: first bytes on all five branches,
       every latency within 8 ns of the mean, passes. Top-level link: the
       long run delivers 152 frames in order, 4 of them more than 8 ns from
       the mean, so the port-level case is a listed miss.
   * - R2
     - After an ADC clock restart the divider phase and bit slip are new, so
       the pin-to-FIFO delay moves by up to 10 ns.
     - serious
     - The gearbox pads to the same delay in bit periods for every bit slip
       and divider phase.
     - ADC capture testbench over all five bit-slip values and both divider
       phases: the write time less the sample's lag is one value to 1 ps,
       passes. Top-level link with ADC1 restarts: after one restart every
       frame was 77 to 84 ns late, and no run has yet shown all five slip
       values, so this is a listed miss.
   * - R3
     - Every path has its own frequency offset, so pilot-trained RLS averages
       unrelated phases and never converges, and rank-one pilots on update
       symbols leave ``x`` singular.
     - serious
     - Per-branch derotator from pilot correlations, per-stream carrier loop,
       error rotated back by the carrier phase, training after coarse
       correction, pilots orthogonal on every residue class mod 4. Offsets
       up to +-860 kHz per path.
     - Model run *Full-link acquisition*: 71 of 72 runs lock within
       1.51 ms, seed 4 never locks (listed miss, cause found in the
       controller's alias candidates). *Full-link output SNR against double
       precision*: 0.014 dB worst, passes. Top-level link: the design
       acquires on its own signal in 1.52 ms.
   * - R4
     - SCK runs only during transfers, so a reset released through an SCK
       synchronizer ends inside the next opcode and the first command is
       lost.
     - serious
     - The command decoder is reset while CS_n is high, and the port's other
       resets act on the ``clk_sys`` side.
     - Host-port testbench and the top-level case ``top-host-first``, first
       transfer after power-on and after each host-port reset, pass.
   * - R5
     - The framer takes no byte during the parity and pilot gap, so the wait
       of a frame on an idle link swings by about 0.96 us with its arrival.
     - serious
     - The ingress measures each frame's wait and sends it in the first
       chunk, and the egress subtracts it.
     - Payload model run: equal latency at every air-frame offset, passes.
       Ethernet link testbench, single frames at all 89 places of the air
       frame, passes. At the top level a frame queued behind another gets a
       wait 1.6 us off (listed miss ``top-tx``).
   * - R6
     - Four chunk headers per codeword pair leave 474 of 478 bytes, so
       Ethernet frames pass at about 426 Mb/s, not 429.7 Mb/s.
     - minor
     - The plan quotes both figures.
     - Payload model run: 429.66 Mb/s data field, 425.31 Mb/s for 1,518-byte
       frames. A full-length Verilator run that measures the rates at the
       ports has not been run.
   * - R7
     - 16 complex taps in the plain form need 64 products per symbol against
       60 slots, and the three-multiplier form needs 48 coefficient words per
       symbol.
     - minor
     - Three-multiplier form on 16 multipliers, pre-added coefficients copied
       into registers at each swap.
     - FIR testbench with strobes three cycles apart and a swap in
       mid-traffic, bit-exact with the model, passes.
   * - R8
     - When one ADC stops, the other FIFO keeps filling and the branch skew
       after the restart exceeds half a frame.
     - serious
     - Both sample FIFOs share one reset, asserted while either ADC domain is
       in reset.
     - Sample FIFO testbench: skew after 100 restarts at most 1 sample,
       passes. Model run of an ADC clock stopped for 1 ms: lock again
       1.49 ms after the return. Top-level link re-acquires after 12 ADC1
       restarts, but a stopped ADC clock is not counted as loss of signal
       (listed miss ``top-link-adc-stop``).
   * - R9
     - A register read to an ADC domain whose clock stops in mid-handshake
       waits forever and blocks the bus.
     - serious
     - An access pending when its domain resets ends with an error, and the
       bus has a timeout.
     - Host-port testbench and the top-level case ``top-r9``, read with the
       ADC clock stopped mid-access, then a normal access, pass.
   * - R10
     - Saturating ``P`` entry by entry during a weak input makes it
       indefinite, so ``d`` can go negative when the signal returns and the
       weights jump.
     - serious
     - ``P`` is limited as a whole, ``|p12|^2 <= p11 p22`` is enforced at
       use, updates are held below an energy floor and ``d`` is clamped.
     - Model run *RLS dropout*: ``P`` positive definite at every update in
       both models, every update in the dropout held. Recovery within a few
       updates holds without phase drift and is missed with it (listed in the
       known issues). Unmixer RTL testbench, dropout case: bit-exact and
       positive definite at every update, passes. A study of five rules
       found none that recovers within a few updates (*Recovery after a
       short dropout*). Its best rule is now built in the unit and the model,
       bit-exact (unmixer testbench, recovery case), and wired at the top
       level. *Full-link dropouts with the recovery rule wired*: ensembles of
       112, 27 and 45 updates at 50, 75 and 100 us (217, 188 and 167 before),
       so "a few updates" is still missed and listed in the known issues.
   * - R11
     - Chunks carry no first flag, so after an uncorrectable codeword the
       egress takes a continuation as a new frame.
     - minor
     - Drop up to and including the next last chunk after an uncorrectable
       codeword and at decoder lock, counted.
     - Payload model run, losses, passes. Egress RTL testbench bit-exact
       with the model on lost pairs, loss of lock and format errors, passes.
   * - R12
     - A 10,000-byte frame runs the egress dry, and runts behind a jumbo
       frame leave late.
     - minor
     - Runts are dropped and frames over 9,216 bytes are cut at the ingress,
       both counted.
     - Payload model run, passes. Ingress RTL testbench, 100 runts behind a
       jumbo frame and frames over 9,216 bytes, bit-exact, passes.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 25 30

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run, status
   * - S1
     - With no scrambler an idle link fills every codeword with zeros, both
       streams send one constant point, the timing loop loses its
       transitions and the RLS sees a rank-one ``x``.
     - serious
     - Additive scrambler per stream between interleaver and mapper, with
       its own seed per stream and a reload at every frame.
     - Model run *Idle link and constant payload*: 63 to 64 distinct symbols
       per frame, and the check fails with the scrambler bypassed. Scrambler
       RTL testbench, and the transmit-chain testbench on an idle link and
       constant payload at the DAC samples, pass.
   * - S2
     - CS_n may rise 10 ns after the last SCK edge, but the host decoder is
       reset by CS_n, so a write is cleared before ``clk_sys`` has taken it.
     - serious
     - Request toggle, address, data and command kind are held in SCK
       registers that CS_n does not reset.
     - Host-port testbench with the shortest allowed CS_n time passes, and
       the variant that clears them fails it (125 of 138 checks).
   * - S3
     - The DAC can frame words only from its 80 MHz clock, and the gearbox
       starts on a 10 ns cycle chosen by reset release, so four resets in
       five send rotated words.
     - serious
     - The gearbox start is taken from a PLL phase marker sampled in
       ``clk_dac`` after every reset.
     - DAC output testbench, resets at 20 offsets against a DAC model that
       frames from its own clock, and the transmit-chain timing testbench
       over all five gearbox slots and both divider phases, pass.
   * - S4
     - A long frame is already on the port when a later codeword fails, and
       the plan had no way to end it.
     - serious
     - A started frame ends with TX_ER and a wrong FCS and is counted. Only
       unstarted frames are dropped silently.
     - Payload model run, losses, passes. Egress RTL testbench, started
       frames end with TX_ER and a wrong FCS, passes.
   * - S5
     - The ingress wait counted in whole ``clk_dac`` cycles errs by up to
       10 ns and the release on a ``clk_sys`` edge adds 8 ns more.
     - serious
     - The wait carries four fractional bits from a phase tracker between
       ``clk_eth_rx`` and ``clk_dac``, and the egress rounds once, at release.
     - Ingress RTL testbench with drifting clocks: delimiter times within
       -0.85 to +0.57 ns of their mean, passes. The model treats the wait as
       exact.

Found during design
-------------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 25 30

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run, status
   * - D1
     - nextpnr gives both ADC edge clocks the first free slot, ECLK0, but the
       divider for bank 6 takes only ECLK1, so packing fails.
     - serious
     - ADC1's bit clock passes through an ECLKBRIDGECS, which moves it to
       ECLK1. Its delay enters ADC1's timing budget.
     - Place and route of the converter I/O with the committed pins: ADC0 on
       bank 7 ECLK0 and ADC1 on bank 6 ECLK1, routes and packs.
   * - D2
     - At ``k = 10`` and above the correction term of ``P`` and the weight
       increments fall to a few LSBs, and the fixed-point output SNR misses
       double precision by 0.65 dB or more.
     - serious
     - ``k`` is limited to 4 to 8, with 6 after reset.
     - Model run *RLS output SNR*: within 0.04 dB at ``k`` from 4 to 8.
   * - D3
     - Independent receive phase noise per antenna moves each branch faster
       than the RLS can follow. At 100 Hz linewidth per oscillator the
       output SNR falls to 14.3 dB with ``k = 8``.
     - serious
     - The receiver is specified for oscillators of 20 Hz linewidth or less
       (-95 dBc/Hz at 100 kHz), and ``k`` defaults to 6. Faster per-branch
       phase tracking is not built.
     - Model runs in the RLS records. Listed in the known issues.
   * - D4
     - The egress drops up to the next last chunk at every decoder lock, so
       the first frame after each lock is lost even on an idle link.
     - minor
     - Fixed. While dropping, the egress drops only continuation chunks, up
       to and including the next last chunk, and a first chunk starts a
       frame (*Payload path*, Egress), in the model and the RTL.
     - ``top-link-egress`` (first frame after lock, after a dropout and after
       a fade), the model's egress test and the Ethernet bench, run record
       *Egress drop rule: the first frame after a lock or a loss*.
   * - D5
     - After the derotators the two streams still turn at up to +-860 kHz,
       far beyond the +-78 kHz the carrier loop can pull in, so no run
       locked.
     - serious
     - A stream rotator, preset from the stream frequency estimate, sits
       between the unmixer and each carrier loop.
     - Model runs in the receiver records lock with it. Rotator RTL
       testbench, bit-exact over 300,000 symbols, passes.
   * - D6
     - When an alias candidate of the fine frequency stage is tried, the
       frame-to-frame tracking of the previous attempt is not undone, so the
       right candidate comes with both derotators 22.7 kHz off.
     - serious
     - The controller saves both derotator frequencies and the stream
       frequency when the fine stage ends, and each carrier-lock timeout
       restores them before the next candidate, in the model and the RTL.
     - *Link acquisition with the alias candidates on the saved
       frequencies*: 216 of 216 runs (200 random, 16 corners at +-860 kHz
       and +-100 ppm) lock within 10 ms, worst 2.552 ms, against 215 before.
       Back-end testbench bit-exact, passes.
   * - D7
     - One FIR per receive branch cannot equalize two different path
       responses, so strong path-specific echoes (-15 dB) leave 16 to 20 dB
       of stream SIR and most runs never lock.
     - serious
     - None in the architecture. The channel model takes each path as the
       product of its radios' filters with a weak echo, which the FIRs can
       equalize, and the limit is stated in the channel document.
     - Model run of the dispersion the architecture removes, in the channel
       document. Listed in the known issues.
   * - D8
     - An inferred multiplier between two fabric registers leaves about
       2.5 ns for its routes at 166 MHz, which caps the units on ``clk_sys``
       near 145 to 155 MHz.
     - serious
     - Multipliers are instantiated through a wrapper that uses the DSP's
       own input registers, keeping the schedule and the bits.
     - Out-of-context records of the unmixer (runs 6 to 11) and the receive
       front end (run 4). The unmixer still misses 166 MHz, listed in the
       known issues.

Review of later changes
-----------------------

Four changes made while closing timing and the top level were reviewed by
an engineer who had no part in them: the receive front end's loop
reschedule (timing loop delay 8 to 10 outputs, AGC loop delay 4 to 6), the
unmixer's recovery rule, the two-cycle acquisition controller with the
saved-frequency restore, and the ingress reset release with the framer's
queued-frame wait. The cases that failed are below. Cases worked through
that held include full-rate slots, phase-wrap repeats, the hold rising with
updates in flight, the step queue with six slots outstanding and the reset
release of the front end, the phase margin of both loops with the added
delay (71.4 degrees at the acquisition gains, of which the delay takes 1.7),
fades ending at every frame position, back-to-back fades and a reset during
the rule's hold, a strobe in the controller's act cycle, loss of signal
during a candidate search, and delimiters in every cycle around each
ingress reset release. Each failing case has its testbench under
``tests/cases/review``.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 25 30

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run, status
   * - L1
     - The top level instantiated the unmixer without its frame-position-0
       and fade inputs, which read zero when unconnected, so the recovery
       rule never armed. ``link_run``, ``rx_link``, the back-end bench and
       the unmixer replay also left them at zero.
     - serious
     - The controller emits each strobe's fade beside its enable, the back
       end registers it with the position-0 flag, and the top level and
       every model caller pass both.
     - ``unmixer_fade_wiring.py`` fails before and passes after.
       *Full-link dropouts with the recovery rule wired*. Fixed.
   * - L2
     - The frame sync's events followed MANUAL one cycle later than the
       strobes. In the first cycle of manual mode a search failure was
       still counted and could restart the controller, and in the first
       automatic cycle after it a confirmation moved the frame sync but not
       the controller, which then stayed in frame search until a fade.
     - moderate
     - The event enable is registered from the manual input itself, so it
       changes in the same cycle as the decisions' copy of it.
     - ``acq_manual_event_tb.v`` and ``acq_manual_clear_tb.v`` fail before
       and pass after. Fixed.
   * - L3
     - An ``init`` on the last strobe of a fade cleared the rule's state
       before the strobe was seen, so the RTL ended with its hold clear and
       the model with it set, and ``E`` differed by 4 from then on.
     - minor
     - An ``init`` clears the rule as a reset does, and its own strobe's
       fade sets the hold again.
     - ``unmixer_init_fade_tb.v`` against the model case. Unmixer
       testbench, recovery case with inits in the fades and the waits,
       passes. Fixed.
   * - L4
     - After a ``clk_eth_rx`` reset the ingress FIFO's write side admits
       frames 10 to 20 ns before its read side is out, against the rule that
       each side waits for both.
     - minor
     - The specification states the exception and why no data is lost (the
       first read comes at least 490 ns after the read side is out).
     - Ethernet testbench, release case. Documented.
   * - L5
     - A ``clk_eth_rx`` reset under a frame's last chunk sent the frame on
       with wrong bytes, a wrong FCS and no ``TX_ER``, and counted it as
       forwarded.
     - moderate
     - The RAM is read through a second copy of the read address that only
       ``clk_dac`` resets, so the chunk in progress ends from the bytes
       already written. A first chunk is then cut as specified, and a last
       chunk, whose header has already ended the frame at the far end,
       arrives whole, as the specification now states.
     - Ethernet testbench, reset case. ``review-tail`` still expects the
       cut for a last chunk and reports the frame whole, which the
       specification now requires.
   * - L6
     - A ``clk_dac`` reset lost the frames queued in the ingress FIFO, and
       no counter saw them.
     - minor
     - The frames begun by the framer are counted in Gray code into
       ``clk_eth_rx``, and after the reset the rest of the queued frames are
       added to ETH_IN_DROPPED.
     - ``review-dac-queue`` fails before and passes after. Fixed.
   * - L7
     - The D6 and R10 rows and the README still gave both changes as not
       applied.
     - minor
     - Rows and README brought up to date.
     - This table.
