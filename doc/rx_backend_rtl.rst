Receive back end RTL
====================

The back end takes the front end's T/2 outputs and FIR outputs and turns them
into the unmixer's symbol strobes, and the unmixer's outputs into demapped
symbols. It contains the pilot correlators and frame sync of both branches
(``frame_sync``), the pilot-block frequency estimator (``freq_est``), the
acquisition and loss-of-signal controller (``acquisition``), one stream
rotator (``stream_rot``) and one carrier loop with slicer and Gray demapper
(``carrier``) per stream, joined in ``rx_backend``. All of it runs on
``clk_sys`` with a synchronous reset ``rst``, active high, and is bit-exact
with ``PilotCorrelator``, ``FrameSync``, ``FrequencyEstimator``,
``StreamRotator`` and ``Carrier`` of the model. The controller gives the bits
of the model's ``RxChain`` with the two delays described under Controller.

Data flow
---------

Every T/2 output goes through both correlators and one step of the search
machine, one output per cycle, and leaves the frame sync as a step 13 cycles
later. Steps that carry an event or a strobe wait in a 16-entry queue. The FIR
outputs and the fade detector's flags of each strobe wait in queues of their
own. The controller takes the queued steps in output order. It decides a
step in one cycle and acts on it in the next, and a step with a strobe also
runs its second half in that next cycle. The strobe's outputs are formed in a
third cycle, in which the next step or a request may already be decided. A
strobe can therefore follow the last one three cycles later, and a step with
events fits between two strobes at that spacing.

For each strobe the controller gives the unmixer ``x``, ``upd``, ``init`` and
``enable``, and the back end adds the reference of the strobe eight before it
from a 16-entry ring. The unmixer's ``y`` goes through the stream rotators,
which turn it by ``-SPH_t``, and into the carrier loops. Each carrier's
reference goes back through its rotator, which turns it by the ``SPH_t`` of
its own symbol, into the ring. The carrier lock of each strobe goes into a
second ring, and the controller reads the lock of strobe ``n - 8`` when it
takes strobe ``n``. The strobe's mode, frame position and decode flag wait
in a queue for the unmixer's output and then ride along the rotator and the
carrier.

At three-cycle strobes the reference loop closes with no cycle to spare. The
reference of strobe ``n`` enters the ring 22 cycles after strobe ``n`` reached
the unmixer, given the unmixer's ``Y_LATENCY`` of six cycles, and strobe
``n + 8`` reads the ring 23 cycles after it. A longer unmixer latency would
need a longer ring delay, and with it a change of the model.

Frame sync
----------

Each branch's correlator forms the correlation of its last 32 T/2 outputs
with both pilot sequences from adders only, with every pair of terms
registered, so that yosys keeps the sums on carry chains. The metric is registered one cycle ahead of the step that
uses it, with its compare against the current best and against the output
before it, and the step selects one of the two results.

The search keeps, per branch, the distance ``rel`` of the current output from
the branch's peak, so every window and the frame position follow from ``rel``
without a modulo. The window starts (``rel`` 703 or 707) and the peak
(``rel`` 711) are flags that follow ``rel``, and the skew between the
branches is formed over three registered cycles, which the search never sees
because both distances step together outside it. The controller arms the
search to start after a given strobe and may stop it at any time. A slip
request goes to the sample FIFO of branch 1 through the controller, in the
cycle in which the controller takes the confirming step.

Frequency estimator
-------------------

The 16 FIR outputs of a pilot block are written into distributed RAM as their
strobes come. From the registered end of a complete block a sequencer takes
the four paths (branch and stream) in turn. The weighted half-block sums of a
path take 16 cycles and a four-stage pipeline. The fine angle then runs on
the CORDIC while two shift-add multipliers add ``Sb conj(Sa)`` to the path's
48-bit accumulator in 33 cycles, and the next path's sums run beside them.
When the accumulators hold enough frames, the coarse angles follow, two paths
per CORDIC run, and last the four fine steps ``psi``. The sequencer and the
block's own registers (fine validity, predictions, coarse count) start from
the registered block end, so ``busy`` rises the cycle after ``block_end``.

The CORDIC normalizes by one or eight bits per cycle from flags of
``|X| | |Y|``, which is shifted with the vector. Each iteration takes a shift
cycle and an add cycle, and two vectors take turns in them, so a pair of
coarse angles costs no more time than one. Every sum that adds a negated
term is one carry chain, with the carry-in on an extra low bit.

A block takes at most 357 cycles from its last strobe to the end of
``busy`` in the estimator bench, against 381 cycles that the bench allows.
The controller's frame-end step comes 160 strobes (480 cycles or more) after
the block, and its preparation takes nine steps of three cycles after
``busy`` ends.
A frame-end step that finds its preparation unfinished sets the back end's
error flag.

Controller
----------

The controller runs the state machine of *Receive front end and
acquisition*, section Acquisition controller, with the thresholds of that
section as parameters (``AGC_SETTLE``, ``TIMING_SETTLE``, ``LOS_STROBES`` and
the others, at the document's values). An item's events are applied in the
model's order, failure first, then confirmation, alignment and the peak
check. The strobe's fade detector, restarts and state exits follow.

Each item and each request takes two cycles, a decision and an act:

=========  ===================================================================
Cycle      Work
=========  ===================================================================
decide     the state, the fade, the search attempts and frame misses, the
           frame sync's enable, the slip and the estimator's invalidate are
           written. The strobe, fade and present counters get a select
           (keep, clear, set to one, count).
act        the counters take their select, the events go out, and the stage
           registers of a state just entered are cleared (frame count,
           training attempts, fine sums, the arm of the frame sync). For a
           strobe this is also its second half: position, estimator step and
           frame-end step.
emit       the strobe's outputs to the unmixer and the carriers. A request or
           a step without a strobe can be decided here.
=========  ===================================================================

The decision is written out per state rather than as a chain, because an
event depends on the state only through the one before it. For example a
failure restarts only in the search states, and the peak check counts from
the coarse state on, including the state that the alignment in the same item
enters. A fade exists only from training on, where no event restarts,
and a fade that starts below training is a restart. The wide thresholds
(AGC settling, timing settling, decoder timeout, presence run, loss of
signal) are flags that follow their counters, so no comparator stands in the
decision. A flag is cleared with its counter and set on a step from the value
just below the threshold. A decision in the act cycle of a step without a
strobe sees a counter being cleared through its flag. The frame sync's
enable is registered a cycle late, which is safe because it changes only at a
strobe's decision, two or more cycles before the next decision, or at a
restart, after which no event has an effect. It is registered from the
manual input itself, so that it turns off and on in the same cycle as the
decision's copy of the manual bit, and no step is acted on in the first
cycle of manual mode or dropped in the first cycle after it.

The frame-end step's choices are registered in the decision cycle from the
state before the decision. If the decision enters a state, the second cycle
uses the step of the new state instead, which can only be the coarse stage's
skip or the tracking. The estimator's outputs and the counters' flags that
the step reads stay fixed from the decision to the step, because they change
a frame or more apart.

Two timings differ from the model, which applies them with no delay.

=========================  ====================================================================
Model                      RTL
=========================  ====================================================================
frame-end step at the      160 strobes after the estimator's block (``FRAME_END_DELAY``), so
strobe of the block        that the estimator and the preparation of the frequency words can
                           finish. Until then ``RF``, ``SF`` and the state keep their values.
carrier lock of strobe     lock of strobe ``n - 8``, the carrier's result for that strobe being
``n - 1`` at strobe ``n``  the newest one the ring holds when strobe ``n`` is taken
=========================  ====================================================================

The frame-end step is prepared by a small sequencer with one 34-bit adder.
Each step selects its operands in one cycle, adds them in the next and
saturates the registered sum into its result in the third. A one-hot step
count selects the operands. The sequencer forms the coarse words from the
four angles, the fine means and their words, the tracking steps, and the next
alias candidate. At the step itself the controller only selects among
prepared words. The alias multiples come from a table, so no multiplier is
used.

The controller saves ``RF_0``, ``RF_1`` and ``SF`` when the fine stage ends
and enters training. Each alias candidate is added to the saved values, so
the tracking of a failed attempt does not carry into the next one. After the
last candidate the saved values themselves are restored and the controller
restarts, as in the model.

Clock loss, a host restart and a decoder report are taken between items, a
request before the next item, as the model takes them between two T/2
outputs. In manual mode the controller stops, the unmixer and carrier
controls come from the host, and no event is counted. The controller keeps
its own registered copies of the manual settings, one for the decision and
one for the frame-end step and the outputs.

The front-end controls follow the state: ``fe_agc_settle`` in AGC settling,
``fe_agc_hold`` in a fade after it, ``fe_timing_track`` and
``fe_timing_both`` from branch alignment on, and ``fe_timing_hold`` in AGC
settling and in a fade. ``fe_rf0`` and ``fe_rf1`` are the derotator
frequencies ``RF``, which change only at frame-end steps.

Stream rotators and carriers
----------------------------

Each stream rotator reads its phasor from a 256-word quarter-wave cosine
table in one DP16KD, read every cycle so that the registered pair follows
``SPH`` two cycles behind. One MULT18X18D per direction takes the three
products of ``y W*`` and of ``ref W`` in three cycles, with its operands
loaded into registers a cycle ahead. The rounded difference ``sat_16(rnd(.,
15))`` comes from one carry-save layer and one carry chain. The phasors of
the strobes wait in an eight-entry queue for their references.

Each carrier derotates with three multipliers in the three-multiplier form
and uses a fourth for ``zi ar``, while ``zr |ai|`` is a shift-add of the 3-bit
level. Its sine and cosine tables are two DP16KD addressed by the next index,
and the phase update is formed in the cycle after the strobe, behind one
registered step flag. One shifter serves ``kp`` and ``ki`` in consecutive
cycles. ``out_valid`` comes six cycles after ``sym_valid``, and ``locked``
two cycles after ``out_valid``. The carrier has one port more than
*Carrier tracking and demapper* lists, ``sym_clear``, which clears the loop
with the strobe that carries it, as the model resets its carriers at a
restart and at an unmixer init.

The carrier gains and lock thresholds from the register block are taken at
a strobe in hold mode behind two more hold strobes, so that no active symbol
in a loop's pipeline sees a change. A restart puts the loops in hold mode,
so its change applies three strobes later.

Resets and settings
-------------------

Each part of the back end takes its own registered copy of ``rst``: the
frame sync with its step queue, the fade detector with the FIR and flag
queues, the controller, the estimator, the rings with the carrier-side
queue, each rotator and each carrier. Every part therefore leaves reset in
the same cycle, one cycle after the port, and no reset net crosses the unit.
The copies carry the ``keep`` attribute so that synthesis does not merge
them. Each carrier has its own copy of the carrier gains and lock
thresholds, loaded at the same strobe. All of these are plain one-cycle
register paths, and no multicycle or false path is claimed inside the back
end.

Pipeline and latency
--------------------

==============================================  =============  ==================================
From, to                                        Cycles         Notes
==============================================  =============  ==================================
T/2 output on ``fe_valid`` to its step          13             frame sync
strobe on ``fe_valid`` to ``um_sym_valid``      18             FIR output 13 cycles after the
                                                               strobe, as the front end gives it
``um_y_valid`` to ``sym_out_valid``             11             rotator 5, carrier 6
``sym_out_valid`` to the reference in the ring  6              rotator 5
``um_sym_valid`` of strobe ``n`` to its         22             with ``Y_LATENCY`` 6, read by
reference in the ring                                          strobe ``n + 8`` one cycle later
==============================================  =============  ==================================

The figures come from the closed-loop bench, whose replay measures the first
two. A step without events or a strobe is dropped at the queue, so the item
queue holds only the steps the controller must see.

Ports
-----

==============================================  ===  =====  =============================================================
Port                                            Dir  Bits   Meaning
==============================================  ===  =====  =============================================================
``clk``, ``rst``                                in   1, 1   ``clk_sys`` and its synchronous reset
``fe_valid``, ``fe_strobe``                     in   1, 1   T/2 output of the front end, on-time output
``fe_z0r`` .. ``fe_z1i``                        in   16     derotator outputs ``z`` of both branches
``fe_power0``, ``fe_power1``                    in   32     on-time AGC output power, with the strobe
``fe_gain0``, ``fe_gain1``                      in   19     AGC register ``A``, with the strobe
``fir_valid``                                   in   1      FIR outputs of the next strobe, in strobe order
``fir_x0r`` .. ``fir_x1i``                      in   16     FIR outputs ``x`` of both branches
``fe_rf0``, ``fe_rf1``                          out  32     derotator frequencies ``RF``
``fe_agc_settle``, ``fe_agc_hold``              out  1, 1   AGC controls
``fe_timing_hold``, ``_track``, ``_both``       out  1      timing loop controls
``fe_slip_valid``, ``fe_slip``                  out  1, 5   slip of branch 1 by ``fe_slip`` samples, signed, one cycle
``um_sym_valid``, ``um_sym_upd``                out  1, 1   unmixer strobe, update symbol
``um_x1r`` .. ``um_x2i``                        out  16     ``x`` of the strobe
``um_init``, ``um_enable``                      out  1, 1   RLS init pulse and enable, with the strobe
``um_ref_valid``, ``um_ref1r`` .. ``um_ref2i``  out  1, 16  reference of the strobe eight before
``um_y_valid``, ``um_y1r`` .. ``um_y2i``        in   1, 16  unmixer outputs, in strobe order
``cfg_carrier_gain``                            in   16     ``CARRIER_GAIN[15:0]``
``cfg_lock_on``, ``cfg_lock_off``               in   16     ``CARRIER_LOCK``
``manual``, ``manual_mode``                     in   1, 2   ``ACQ_CTRL`` MANUAL and carrier mode
``manual_enable``, ``manual_init``              in   1, 1   ``ACQ_CTRL`` RLS enable, RLS init pulse
``host_restart``                                in   1      ``ACQ_CTRL`` RESTART pulse
``clock_lost``                                  in   1      an ADC clock is lost (level, ``clk_sys``)
``decoder_report``, ``decoder_good``            in   1, 2   one pulse per codeword pair, good flag per stream
``sym_out_valid``                               out  1      demapped symbol of both streams
``sym_bits0``, ``sym_bits1``                    out  6      Gray code, bit 5 first
``sym_pos_valid``, ``sym_pos``                  out  1, 9   frame position of the symbol
``sym_decode``                                  out  1      decoders fed: decision-directed or tracking
``acq_state``, ``acq_restart_state``            out  4, 4   ``ACQ_STATUS`` state and state at the last restart
``acq_fade``, ``loss_of_signal``                out  1, 1   ``STATUS`` fade, loss of signal
``carrier_locked``                              out  2      ``STATUS`` carrier 0 and 1 locked
``acq_events``                                  out  7      one-cycle counter pulses, see below
``stream_freq``                                 out  32     ``SF`` of stream 0, stream 1 has ``-SF``
``idle``                                        out  1      nothing in the frame sync or the controller
``error``                                       out  1      queue overflow, ``y`` without a strobe or late frame-end step
==============================================  ===  =====  =============================================================

``acq_events`` bits 0 to 6 are the counter increments of ``LOS_EVENTS``,
``ACQUISITIONS``, ``ACQ_RESTARTS``, ``FADES``, ``SEARCH_FAILURES``,
``FRAME_LOSSES`` and ``DECODER_LOSSES``. ``error`` is held until reset and is
not in the register map. The fade averages and thresholds and the signal
presence level are parameters (``FADE_ON``, ``FADE_OFF``, ``AGC_PRESENT``).

Resources
---------

From ``make ooc-rxbe``, seed 1 (``synth_ecp5``, out of context, each unit
from its own files). The controller and the estimator are at commit de01e98,
the top at 4365ec7, the other units at ad244b3, whose files they still are:

===================  ======  ======  =====  =====  ======
Design               LUTs    FF      RAM    MULT   LUTRAM
===================  ======  ======  =====  =====  ======
``frame_sync``       3,264   4,287   0      0      0
``freq_est``         3,630   1,832   0      0      16
``acquisition``      1,996   1,191   0      0      0
``stream_rot``       1,168   596     1      2      13
``carrier``          1,758   1,282   2      4      0
``rx_backend``       15,575  11,406  6      12     93
===================  ======  ======  =====  =====  ======

The estimate for pilot sync, carrier tracking and demapper is 3,000 LUTs,
6 RAMs and 4 multipliers per stream, 6,000, 12 and 8 for both. The back end
uses 2.6 times the LUTs, half the RAMs and 12 multipliers. The rotators'
four multipliers are the ones *Receive front end and acquisition* adds to
the plan. The LUTs exceed the estimate because the frequency estimator does
its products by shift-add, where the document places them in the
derotators' spare slot, which the front end does not offer, and because the
frame sync's correlators and search registers, about 3,300 LUTs for both
branches, and the controller were not in the estimate's split. Nothing is
padded.

Timing
------

Out of context at 166 MHz (``make ooc-rxbe RXBE_SEED=n``, heap placer). The
estimator's figures are of de01e98, before its per-block registers moved to
the registered block end, and it was not run again:

===================  ===========  ===========  ===========  ==========
Design               Seed 1       Seed 2       Seed 3       Commit
===================  ===========  ===========  ===========  ==========
``frame_sync``       178.5 MHz    173.8 MHz    188.3 MHz    ad244b3
``freq_est``         185.6 MHz    171.5 MHz    not run      de01e98
``carrier``          173.7 MHz    167.9 MHz    171.0 MHz    ad244b3
``stream_rot``       168.3 MHz    165.4 MHz    172.4 MHz    ad244b3
``acquisition``      172.4 MHz    168.2 MHz    not run      de01e98
``rx_backend``       146.5 MHz    122.4 MHz    131.2 MHz    4365ec7
===================  ===========  ===========  ===========  ==========

Every unit meets 166 MHz on the seeds run, except the rotator on seed 2,
where the only path that fails is its cosine table's DP16KD output (4.26 ns
without the output register, which yosys does not infer) and a 1.78 ns route
to the register behind it. The controller's decision now goes into about 60
registers of state, fade and search counters, and everything else follows
in the act cycle, so its worst paths are 5.8 to 6.0 ns.

The whole back end does not meet 166 MHz. At 4365ec7 it reaches 146.5 MHz
at best (seed 1) and 122.4 MHz at worst (seed 2, below the 125 MHz of
``clk_sys``), and on each of the four seeds run the worst path is the frame
sync's ``take`` into its best-metric registers, with 2.0 to 2.8 ns of route
on that one net.
The frame sync alone meets 166 MHz, but in the whole back end the placer
spreads its registers over 40 to 60 columns. At de01e98 the estimator's
block completion and the FIR output queue's refill were the worst paths on
other seeds. The estimator's per-block registers now start from the
registered block end, which took them off the list. The run record
*Receive back end out of context, third run* gives the paths, the other
seeds and the steps that led here.

Verification
------------

``make lint-rxbe`` runs Verilator with ``-Wall`` and yosys's hierarchy
check on every unit and on the top. ``make test-rxbe`` builds five Verilator
benches against the model library and runs the planted-input self-check.

==================  =================================================================================
Bench               What it checks
==================  =================================================================================
``carrier_tb``      both carriers against ``Carrier`` over 480,000 strobes from the model's chain,
                    in hold, pilot and decision-directed mode (more than 150,000 strobes each),
                    mode changes, clears and the lock detector, at three-cycle and random spacing
``stream_rot_tb``   the rotator against ``StreamRotator`` over 300,000 symbols and their references
``frame_sync_tb``   both correlators and the frame sync against ``PilotCorrelator`` and ``FrameSync``
                    over 500,000 T/2 outputs of the model front end in five segments (skews of +3,
                    -5 and +11 samples, 0 dB, 300 kHz), every metric, event, slip and position
``freq_est_tb``     the estimator against ``FrequencyEstimator`` over 561 pilot blocks of the chain
                    and synthetic pilots, every coarse angle and fine step, and the cycle budget
``rx_backend_tb``   first the bench's own copy of the controller against ``RxChain`` with no delays;
                    then the back end in closed loop with the model front end running on the RTL's
                    controls, against that copy with the delays above and the model back end,
                    strobe by strobe (unmixer inputs and references, state, fade, ``SF``, ``RF``,
                    unmixer outputs, carrier outputs, demapper bits and positions, slips, events);
                    then the same inputs again with strobes three cycles apart
==================  =================================================================================

The closed loop runs three scenarios. The first is 13.4 ms with acquisition,
an 80 us dropout (a fade shorter than loss of signal), 16 bad codeword pairs
(decoder-lock loss), a 1 ms signal loss (loss of signal), a 1 ms loss of the
branch-1 ADC clock, and two resets, the second in mid-acquisition, each
followed by a new acquisition to tracking. The second runs carrier loops that
never lock, through six trainings and five alias candidates. The third
switches the ADCs to another transmitter twice, which gives a frame loss and
a search failure. The unmixer in the loop is the model's, six cycles behind
the RTL.

==================  ===============================  ================
Bench               Result at commit 31445ed         Time at 74c7f91
==================  ===============================  ================
``carrier_tb``      2,400,005 passed, 0 failed       1 s
``stream_rot_tb``   600,001 passed, 0 failed         0.2 s
``frame_sync_tb``   750,010 passed, 0 failed         3 s
``freq_est_tb``     135,124 passed, 0 failed         1.4 s
``rx_backend_tb``   11,977,181 passed, 0 failed      about 90 s
self-check          6 passed, 0 failed               about 20 s
==================  ===============================  ================

``make -j2 test-rxbe`` took 2 min 39 s from a clean build directory, the
builds included, at commit 74c7f91. At 31445ed ``make -j4 test-rxbe`` took
2 min 20 s on a shared machine with a load near 30, with only the closed-loop
bench to build, and ``make lint-rxbe`` gave 12 passed, 0 failed.

The self-check gives each bench one wrong input that the model does not see
(a carrier input, a rotator input, a front-end output, an estimator input,
and a FIR output in the closed loop and in the replay only) and requires it
to fail with the expected message. A ``FRAME_END_DELAY`` of 100 strobes,
built by hand, raised the error flag at the first frame-end step of the
replay. That build is not part of the target.

The bench holds the inputs idle for one cycle after ``rst`` falls, because
the parts of the back end leave reset one cycle after the port. It also
asserts the two values that the controller uses a cycle late: at every item
decision the frame sync's enable must equal its source unless the state is
AGC settling, and at every frame-end step the choices registered at the
strobe's decision must equal those of the registers the step reads (1,818
steps over the three scenarios). Each assertion was seen to fail on a
planted fault built by hand outside the target (the training choice taken
from the timeout flag, the enable tied high).

Not covered: the manual mode, the host restart and the reset values of the
``cfg_`` inputs are not exercised by a bench, and the queue overflow and
``y``-without-strobe errors have never been seen to fire. The benches use
the carrier gains of *Carrier tracking and demapper* (``0x6858``), not the
reset value of ``CARRIER_GAIN`` (``0x6887``), because the two documents
disagree.
