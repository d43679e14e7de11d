Receive front end and acquisition
=================================

The receive front end turns the ADC samples of both antennas into the FIR
outputs ``x`` that the unmixer takes, one pair per symbol. Both branches are
read from their sample FIFOs together. A cubic Farrow interpolator per branch
produces T/2 samples at the far end's symbol rate, steered by one timing loop
that sums the Gardner detectors of both branches. An AGC per branch brings the
samples to 0.25 RMS per component, and a derotator per branch removes that
branch's receive oscillator offset. Pilot correlators on the derotator outputs
find the frame, align the branches and measure the frequency offsets. The
dispersion FIR of each branch then forms ``x`` from 16 T/2 samples. An
acquisition controller runs the stages in order, holds every loop through
short dropouts and starts again after loss of signal.

Everything below runs on ``clk_sys`` (125 MHz) and is driven by the
interpolator's outputs, two per symbol. The second of each pair is the
on-time output and carries the symbol strobe. Strobes can come three cycles
apart. This document is normative for the model (``model/src/frontend.cpp``,
``timing.cpp``, ``fir.cpp``, ``frame_sync.cpp``, ``acquisition.cpp``) and
the RTL. Both must produce the same bits for every input. The notation
(``>>``, ``rnd``, ``sat_n``, ``msb``) is that of the RLS unmixer document.
Intermediate values are exact unless a rounding or saturation is written.

Formats
-------

================================  ===========================  ====================================
Quantity                          Format                       Real value
================================  ===========================  ====================================
ADC sample ``a``                  10-bit complex               ``a / 512``
interpolator output ``v``         18-bit complex               ``v / 2^16`` (ADC full scale at 1)
``mu``                            16-bit unsigned              ``mu / 2^16`` of an input sample
timing phase ``TPH``              32-bit unsigned              fraction of an input sample
timing step ``TST``, ``TI``       signed, within ±2^24         ``/ 2^32`` input samples per output
AGC gain register ``A``           19-bit unsigned              see AGC
AGC output ``g``                  16-bit complex (Q0.15)       ``g / 2^15``
derotator phase ``RPH``           32-bit unsigned              ``RPH / 2^32`` turns
derotator frequency ``RF``        32-bit signed                ``RF / 2^32`` turns per T/2 output
derotator output ``z``            16-bit complex (Q0.15)       ``z / 2^15``, 0.25 RMS per component
FIR coefficient ``c``             16-bit complex (Q1.14)       ``c / 2^14``
FIR output ``x``                  16-bit complex (Q0.15)       ``x / 2^15``
angle                             16-bit signed                ``angle / 2^16`` turns
stream frequency ``SF``           32-bit signed                ``SF / 2^32`` turns per symbol
================================  ===========================  ====================================

One unit of ``RF`` is 0.0186 Hz at 80 MS/s, so ±860 kHz is ±46,170,898.

Sample FIFOs
------------

Each ADC domain writes its samples into its own FIFO (512 deep). The reader
takes one sample from each FIFO at the same time, and only when both can
deliver. Both FIFOs share one reset, held while either ADC domain is in reset
(clock loss), and samples written during it are dropped. A sample that finds
its FIFO full is dropped and counted.

Branch 0 is the timing reference and is never moved. Branch alignment moves
branch 1 by ``d`` samples with one request:

* ``d > 0``: the next ``d`` samples of branch 1 are read and discarded before
  the next pair is read. Pair reads wait until they have been discarded.
* ``d < 0``: the next ``-d`` pair reads take a new sample from branch 0 only
  and repeat the last sample read from branch 1.

The request acts on the pair reads after the T/2 output on which the frame
sync decided it.

Interpolator
------------

The interpolator of each branch holds the last four samples read,
``a(k-1), a(k), a(k+1), a(k+2)``, and interpolates between ``a(k)`` and
``a(k+1)`` at ``mu``. The four sub-filter outputs are, per component::

    C_m = B[m][0] a(k-1) + B[m][1] a(k) + B[m][2] a(k+1) + B[m][3] a(k+2)

with the constants (units of ``2^-7``)::

    B[0] = (  0, 128,    0,   0)
    B[1] = (-72, -34,  131, -39)
    B[2] = (104, -184,  90,   4)
    B[3] = (-32,  90,  -93,  35)

and the Horner steps on 18-bit operands::

    V2 = sat_18(C_2 + rnd(C_3 mu, 16))
    V1 = sat_18(C_1 + rnd(V2 mu, 16))
    v  = sat_18(C_0 + rnd(V1 mu, 16))

``|C_3| < 2^17`` for every 10-bit input, so only the later operands need
the saturation. The constants are a least-squares fit over ``mu`` and over
the band ±0.3 of the sample rate (the signal with ±860 kHz offsets), with
``mu = 0`` and ``mu = 1`` exact, and rounded to 7 fractional bits. At 2
samples per symbol and roll-off 0.2 the signal reaches 60% of the Nyquist
band, where cubic Lagrange interpolation loses most. The sub-filters are
constant multiplications (shift and add), so each output needs three
multiplier products per component.

Timing loop
-----------

The NCO works per output. After output ``j`` it forms
``TPH + 2^32 + TST``. The part above bit 31 (0, 1 or 2) is the number of
pairs to read before output ``j + 1``, the low 32 bits are the new ``TPH``,
and ``mu = TPH >> 16``. A positive
``TST`` makes the outputs slower. ``TST`` settles at ``2^32`` times the
receiver's clock excess over the far end's, about ±429,500 for ±100 ppm.

The Gardner detector of branch ``b`` at a strobe uses the on-time output
``z[j]``, the mid output ``z[j-1]`` and the previous on-time output
``z[j-2]``::

    e_b = (zr[j-2] - zr[j]) zr[j-1] + (zi[j-2] - zi[j]) zi[j-1]

The loop error is ``e = e_0 + e_1`` when both branches are used and
``e = 2 e_0`` before branch alignment. The loop filter runs at the strobe::

    TI  = clamp(TI + (e >> ki), -2^24, 2^24)
    TST = clamp(TI + (e >> kp), -2^24, 2^24)

and the new ``TST`` is used for the phase steps after outputs ``j + 10`` and
later (``kTimingLoopDelay`` = 10 outputs, five symbols). The delay covers the
interpolator, AGC and derotator pipeline and one symbol in which the
interpolator's operands wait in registers after the NCO has formed them. While
the loop is held, the error is ignored and ``TST = TI``, so the NCO keeps the
far end's rate.

The loop tolerates the delay because its bandwidth is narrow. The acquire
gains cross over near 0.0055 radians per symbol, so five symbols of delay take
about 1.6 degrees of phase margin, and the track gains about 0.4 degrees. With
8 and with 10 outputs of delay the loop acquires in the same number of
strobes and tracks ±100 ppm with the jitter within 1% (run record *Receive
front end loop delays: timing 10 outputs, AGC 6*).

The detector slope at the AGC target is about ``-9.4e7`` per T/2 sample of
timing error for each branch (``rx_acquire --scurve 1 --snr 40``), so the
proportional gain per symbol is ``2 |K_D| 2^-(kp+32)`` with
``|K_D| = 1.9e8`` for the sum.

=========  ======  ======  =================================================
Gains      ``kp``  ``ki``  Loop, both branches
=========  ======  ======  =================================================
acquire    4       13      proportional gain 0.0055 per symbol, damping 0.84
track      6       17      proportional gain 0.0014 per symbol, damping 0.84
=========  ======  ======  =================================================

AGC
---

The gain register ``A`` holds an exponent ``E = A >> 15`` (0 to 15) and a
mantissa ``M = 2^15 + (A & 0x7FFF)``. The gain is ``M 2^(E-26)``, from about
``2^-11`` to 32, and the output is::

    g = sat_16(rnd(v M, 26 - E))         per component

At each strobe the AGC of each branch takes the power of its on-time output
and moves the register towards the target ``P_T = 2^27`` (0.25 RMS per
component)::

    P = gr^2 + gi^2
    A = clamp(A + rnd(P_T - P, s), 0, 2^19 - 1)

The new gain applies to outputs ``j + 6`` and later (``kAgcLoopDelay``, three
symbols). Against a time constant of 45 symbols or more the delay moves the
settled level by no more than 0.01% of the target (run record *Receive front
end loop delays: timing 10 outputs, AGC 6*). The
register starts at ``11 << 15`` (gain 1 to 2). ``s`` is 18 during AGC settling
(time constant about 45 symbols) and 24 afterwards (about 2,900 symbols).
While the AGC is held the register does not change. One unit of ``A`` is a
gain step between ``2^-16`` and ``2^-15``, so the loop is nearly exponential
in the gain and needs no table.

The step must be rounded. A floored step would be half a unit low on
average, so the loop would settle where the mean power is ``2^(s-1)`` short
of ``P_T``. At ``s = 24`` that is 6% of the power, or 3% of the RMS. With
the rounding the mean step is zero at the target.

Derotator
---------

The derotator of each branch multiplies by ``exp(-j 2 pi RPH / 2^32)`` and
then advances ``RPH`` by ``RF``. The phasor comes from the top 10 bits of
``RPH``::

    i = RPH >> 22
    W = (round(32767 cos(2 pi i / 1024)), round(32767 sin(2 pi i / 1024)))
    zr = sat_16(rnd(gr Wr + gi Wi, 15))
    zi = sat_16(rnd(gi Wr - gr Wi, 15))

For example ``W[1] = (32766, 201)`` and ``W[128] = (23170, 23170)``. No
value lies near a rounding tie. The product takes three multipliers in the
three-multiplier form, and the products are exact, so the bits do not depend
on the form. The phase step of ``2 pi / 1024`` limits the output to about 55 dB signal
to error. A write of ``RF`` by the controller acts from the next output.

The controller sets ``RF`` of each branch to the mean of the two path offsets
seen on that branch. The receive oscillator of branch ``b`` and the transmit
oscillators of the streams are only known as sums, so the split is a choice.
The mean leaves the two streams at ``+nu`` and ``-nu`` on both branches, half
their difference, which is the smallest residual that a per-stream stage has
to remove.

Pilot correlation and frame sync
--------------------------------

With ``s_t[n] = sI + j sQ`` the signs of the pilot of stream ``t`` at position
``n`` (the pilot divided by 5), each branch correlates its derotator outputs
with both pilots at every output::

    C_bt[j] = sum over n = 0..15 of conj(s_t[n]) z_b[j - 2 (15 - n)]

The products are sign changes and additions. The detection metric of the
branch is ``M_b = |C_b0| + |C_b1|`` with ``|c| = max + ((3 min) >> 3)`` of the
absolute components. A pilot block on branch ``b`` gives the peak of
``M_b`` on the output that carries pilot 15.

A counter ``q`` runs over the 712 outputs of a frame. The search takes the
first strict maximum of ``M_b`` over one frame for each branch, at ``P_0`` and
``P_1``. ``P_0`` must fall on a strobe, or the search starts again. The peaks
are then confirmed over the next three frames: in the window ``P_b ± 8`` the
first strict maximum must fall on ``P_b`` for both branches in each frame. A
miss starts the search again.

After the third confirmation the skew ``d = P_1 - P_0``, taken modulo 712 into
-356 to 355, moves branch 1 (Sample FIFOs). A skew above 8 is a failure.
From that output on the frame position of the FIR output is known. It is 11
on the strobe with ``q = P_0`` and advances by one per strobe modulo 356, so
on any strobe it is ``(11 + ((q - P_0) mod 712) / 2) mod 356``. The slip
moves branch 1 only, and branch 0 and ``q`` run on undisturbed, so the
position holds across the alignment without a gap. Update symbols are those
with position ``mod 4 = 0``. One frame later the window check is skipped
while branch 1's correlator refills, and in the next frame both windows must
peak on ``P_0``. This check closes at ``q = P_0 + 8``, the strobe with
position 15. From then on, each frame's window ``P_0 ± 4`` is checked on both
branches, and the controller counts the misses.

The fixed FIR delay of four symbols is the reason for the 11: the strobe that
brings pilot 15 to the derotator output brings pilot 11 to the FIR output.

Frequency estimates
-------------------

The estimates use the FIR outputs ``x_b[n]`` of the 16 pilot positions of a
frame, and are computed once per frame after position 15. They run from
coarse frequency on, and a pilot block counts as a frame only when all 16 of
its positions were collected. Coarse frequency begins on the strobe with
position 15, so that block is incomplete, and the first frame ends 356
strobes later. For path ``(b,t)``
with ``u[n] = conj(s_t[n]) x_b[n]`` (sign changes)::

    Ca = sum over n = 0..7 of w[n] u[n]
    Cb = sum over n = 0..7 of w[n] u[n + 8]
    w  = (-1, 0, 3, 4, 5, 0, 7, 4)

The weights cancel the other stream's pilot in each half to the second order
in the two streams' frequency difference, because ``sum w[n] h[n] n^k`` and
``sum w[n] h[n+8] n^k`` are zero for ``k = 0, 1, 2`` (``h`` the cover of
stream 1). Plain half-block correlations would be biased by that cross-talk
whenever the streams' frequencies differ.

**Coarse.** Per frame and path, with ``Sa = Ca >> 6`` and ``Sb = Cb >> 6``
(both below ``2^15``), the product ``Sb conj(Sa)`` is added to a 48-bit
accumulator. After 64 frames the angle ``phi_bt`` of each accumulator (per 8
symbols) gives::

    RF_b += (phi_b0 + phi_b1) << 11
    SF_0  = (phi_00 - phi_01 + phi_10 - phi_11) << 11,   SF_1 = -SF_0

The range is ±2.5 MHz.

**Fine.** Per frame and path the angle ``theta_bt`` of ``Ca + Cb`` is kept.
The stream prediction per frame is ``Q_t = rnd((SF_t 356) mod 2^32, 16)`` as
an angle. Each path's step, less its prediction, is wrapped on its own, and
the branch and stream steps are::

    psi_bt = wrap_16(theta_bt[k] - theta_bt[k-1] - Q_t)
    D_b    = psi_b0 + psi_b1
    D_s    = (psi_00 - psi_01) + (psi_10 - psi_11)

``D_b`` is twice the branch's residual phase step per frame and ``D_s`` four
times stream 0's. A frequency follows as ``(D 46) >> shift``, because
``2^16 / (2 x 712) = 46.02``, for both the derotator (per T/2 output) and the
stream (per symbol). Each path resolves ±56.2 kHz.

**Angles.** The angle of a complex value ``(X, Y)`` is a vectoring CORDIC:
shift both by ``msb(max(|X|, |Y|)) - 15`` (right, or left if negative, with
``>>`` as floor), multiply by 16, rotate by a half turn if ``X < 0`` (start
angle ``2^19``), then 16 iterations ``i = 0..15``::

    if Y >= 0:  X, Y, Z = X + (Y >> i), Y - (X >> i), Z + T[i]
    else:       X, Y, Z = X - (Y >> i), Y + (X >> i), Z - T[i]

with ``T = 131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652, 326,
163, 81, 41, 20, 10, 5`` (``round(atan(2^-i) 2^20 / 2 pi)``). The angle is
``wrap_16(rnd(Z, 4))``. Zero input gives zero.

Dispersion FIR
--------------

At each strobe ``n``, with ``z[j]`` the on-time output::

    x[n] = sat_16(rnd(sum over i = 0..15 of c_i z[j - i], 14))     (complex products)

The default taps are ``c_8 = 16384`` and zero elsewhere, so ``x[n]`` is then
the on-time sample of symbol ``n - 4``. The products are exact, so the
three-multiplier form (``c`` pre-added into ``cr + ci`` and ``ci - cr``)
gives the same bits on 16 multipliers.

The host writes the inactive bank (A = 0, B = 1) and sets the swap request.
The request is latched on the first strobe ``n_r`` that sees it, and the
active bank's contents at that strobe are copied, with the pre-additions, into
the registers over the next cycles. Outputs ``x[n]`` for ``n >= n_r + 32``
use the new bank, all earlier ones the old bank. The host must not write the
bank being swapped in while the swap is busy. A request during a swap is
latched on the strobe at which the swap completes. Coefficients persist
through every reset except power-on.

The taps should contain the matched filter. With the default single tap,
``x`` carries the transmit pulse's own intersymbol interference (18.6 dB on
the test signal), which also biases the coarse frequency estimate.

**Coefficient design.** ``design_fir`` computes the minimum mean-square-error
taps in double precision for a T/2-spaced composite response (transmit
root-raised-cosine and channel) and a noise level, with the response's
origin on the timing loop's on-time instant and the cursor on tap 8. The
origin comes from ``gardner_lock_time``, the zero of the mean Gardner
detector for the composite pulse. ``quantize_fir`` rounds to Q1.14. For a
branch, ``rx_link`` uses the power-weighted mean of that branch's two path
responses. The host procedure is:

1. Describe the channel's echoes per branch (delay, complex gain), for
   example from the radio's calibrated filter response, or from a snapshot
   of ``z`` fitted against the decided symbols.
2. Compute the taps with ``design_fir`` at the expected SNR and quantize.
   ``rx_fir_design --snr 30 0.5:0.178:0.05 1.0:0.056:0`` does this for rays
   given as delay in symbols and complex gain (the main ray at delay 0 is
   added) and prints the 16 taps.
3. Write the 16 complex taps of each branch into the inactive bank, set the
   swap request, and wait until it has completed.

A per-branch FIR cannot equalize two different path responses, so residual
per-path dispersion limits the output SNR (see Measured figures).

Stream rotator
--------------

The carrier loops cover ±78.1 kHz, less than the ±860 kHz that the two
streams can be apart after the derotators. The receiver therefore rotates
each stream's unmixer output by ``SF_t`` before its carrier loop, and
rotates the carrier's reference back by the same phase before the unmixer::

    y'_t   = y_t W*(SPH_t)            ref_t = ref'_t W(SPH_t)
    SPH_t += SF_t                      once per strobe

with ``W`` the derotator's 10-bit phasor and the same rounding (``rnd(., 15)``,
``sat_16``). The phase used for the reference is that of the reference's own
symbol. This stage is not in the architecture's unit list. It costs two
complex products per stream and symbol (two multipliers per stream in the
three-multiplier form), and it could instead be a frequency preset of the
carrier NCO with a wider ``FREQ`` range.

Acquisition controller
----------------------

The controller advances on strobes and frames (the strobe at FIR position
15 that completes a pilot block). Every state below names its exit conditions. A restart goes back to AGC
settling, clears the fade state, stops frame sync and drops the unmixer and
the carrier to hold. It keeps ``TI``, ``RF``, ``SF``, the AGC register and the
FIR taps.

====================  ===============================================  ==============================================
State                 Action                                           Exit
====================  ===============================================  ==============================================
AGC settling          AGC gain shift 18, timing held                   after 512 strobes and 256 strobes with both
                                                                       AGC registers below ``agc_present``
timing lock           Gardner of branch 0, acquire gains, AGC 24       after 4,096 strobes (102 us)
frame search          search and three confirmations                   confirmed: branch alignment; 8 failures: restart
branch alignment      skew applied, Gardner of both, track gains       both peaks on ``P_0``: coarse; miss: search
coarse frequency      one frame skipped, 64 frames accumulated         derotators and ``SF`` set: fine
fine frequency        rounds of 32 frames, mean ``D`` applied in full  both ``|mean D_b| <= 1536``: training;
                      (shift 0), ``SF_0 += (mean D_s 46)``, one        8 rounds: coarse
                      frame skipped after each round
training              unmixer ``init`` on the first strobe, pilot      after 8 frames
                      references, carrier pilot mode
carrier lock          decision references, carrier decision mode       carrier locked on both streams; after 16 frames
                                                                       the next alias candidate and training again,
                                                                       after 25 candidates restart
decision-directed     decoders fed from a frame start                  4 good codeword pairs: locked;
                                                                       64 frames of strobes: restart
locked                normal operation                                 16 failed pairs in a row or 8 missed peak
                                                                       checks in a row on a branch (a hit clears the
                                                                       branch's count): restart. Pairs are not
                                                                       counted in a fade or for 8 frames after it
====================  ===============================================  ==============================================

From training on, every frame also applies ``RF_b += (D_b 46) >> 6`` unless a
fade is active. Update symbols (``upd``) and the frame position are valid from
coarse frequency on. The unmixer is enabled from training on except during a
fade.

**Alias candidates.** A path whose residual after the coarse stage exceeds
56.2 kHz wraps in the fine stage. One wrapped path of branch ``b`` leaves
``RF_b`` off by ``2^32 / 1424`` and ``SF`` off by the same number. Training
attempt ``i`` assumes the wraps ``(k00, k01, k10, k11)`` of candidate ``i``
(none, each path +1 or -1 alone, then one path of each branch). The
controller saves ``RF_b`` and ``SF`` when the fine stage ends, and each
carrier-lock timeout restores them before it applies the next candidate,
``RF_b += (k_b0 + k_b1) 3016129`` and ``SF_0 += (k00 - k01 + k10 - k11)
3016129``. Restoring matters because the frame-to-frame tracking moves
``RF_b`` during every failed attempt. Undoing only the last candidate kept
that drift, and in one recorded run the right candidate came with both
derotators 22.7 kHz off and never locked. After the 25th candidate the saved
values are restored and the controller restarts.

**Fade and loss of signal.** Each branch averages the power of its on-time AGC
output, ``F_b += (P - F_b) >> 4`` per strobe (time constant 16 symbols). From
timing lock on, a fade starts when either ``F_b`` falls below ``2^24`` (-9 dB
from the target) and ends when both are at or above ``2^25``. During a fade
the AGC and the timing loop are held, the unmixer is disabled, the carriers
are in hold mode, the frequency tracking and the decoder and peak-check
counters stop, and the pilot angles are discarded at its start and end.
Before training a fade restarts at once. From training on, a fade longer than
6,000 strobes (150 us at 40 MBd) is loss of signal and restarts. A dropout of
50 to 100 us is therefore ridden through with every update held. The fade
detector reacts within about 16 symbols (0.4 us).

**Clock loss.** When the toggle detector reports a stopped ADC clock, both
sample FIFOs are held in reset and the controller restarts. No strobes come
until the clock returns, and the AGC settling state then waits for the
signal.

================  =======  ======================================================
Register          Default  Meaning
================  =======  ======================================================
agc_present       14<<15   signal present while both AGC registers are below (ADC
                           RMS above about 8 LSB)
agc_settle        512      strobes
timing_settle     4096     strobes
coarse_frames     64       frames
fine_frames       32       frames per fine round, a power of two
fine_lock         1536     ``|mean D_b|`` limit, about 1.3 kHz
training_frames   8
carrier_timeout   16       frames
decoder_timeout   64       frames, counted as 356 strobes each from the first
                           strobe of decision-directed operation, and counting
                           on through a fade
decoder_lock      4        good codeword pairs
decoder_loss      16       failed codeword pairs
frame_loss        8        missed peak checks
fade_on           2^24     average power
fade_off          2^25     average power
los_strobes       6000     fade length that is loss of signal
================  =======  ======================================================

Cycle and multiplier budget
---------------------------

Per branch, one symbol gives two outputs and at least three cycles. The
products per symbol and the multipliers (MULT18X18D) that carry them are:

===================  ========================================  ========  ===========
Unit                 Products per symbol                       Slots     Multipliers
===================  ========================================  ========  ===========
interpolator         3 per component per output: 12            12 of 12  4
AGC                  gain 4, power 2                           6 of 6    2
derotator            3 per output: 6, Gardner 2, estimates 1   9 of 9    3
dispersion FIR       3 per tap: 48                             48 of 48  16
===================  ========================================  ========  ===========

That is 25 per branch, 50 for both, with the stream rotators 4 more. The
frame-rate estimates need 16 products and 4 CORDIC runs per frame (712 or
more cycles) and use the derotators' spare slot. The correlators are adders
only (4 correlators of 32 additions each per output). The timing and AGC
loops close within their stated output delays (10 and 6 outputs, at least 15
and 9 cycles).

Measured figures
----------------

All figures come from the model at commit ``882894c`` (``make model`` in a
clean export of the commit). The run records hold the commands, seeds and full
tables.

===============================================  ==============================================
Case                                             Result
===============================================  ==============================================
front end alone, ``rx_acquire``, 30 dB           ``x`` at 32.8 to 32.9 dB against the two-stream
                                                 fit, derotators within 2 Hz, streams within 6 Hz
full link, random offsets, echoes -25 dB         8 of 8 seeds at decoder lock in 1.48 to 1.78 ms
full link, ±860 kHz paths, ±100 ppm, -25 dB      5 of 5 at decoder lock in 1.48 ms
full link, echoes -20 dB                         4 of 8 at decoder lock (1.48 to 1.99 ms), one
                                                 more at 8.46 ms after a restart
full link, echoes -15 dB                         1 of 8 at decoder lock
dropout 80 us                                    3 of 3 ridden through without a restart
dropout 100 us                                   3 of 3 ridden through without a restart
signal loss 1 ms                                 loss of signal after about 150 us, decoder lock
                                                 1.48 ms after the return
ADC 1 clock stopped for 1 ms                     decoder lock 1.49 ms after the clock returned
===============================================  ==============================================

The full-link runs use 30 dB, 100 Hz oscillator linewidth, the unmixer
forgetting ``k = 5``, ADC gain 0.5 and the channel's independent per-path
echoes (``rx_link --radio 0``). With 1 kHz linewidth the link does not reach
decoder lock, and with ``k = 8`` it locks but loses 130 of 280 codeword pairs
and restarts four times in 10 ms. Without the stream rotator no seed locks.
The runs that miss at -20 and -15 dB end in the carrier lock state after all
alias candidates. Some have two wrapped paths on one branch, which the
candidates do not cover, but even without noise and phase noise the per-path
echoes at -15 dB hold the output SNR at 21.6 to 26.0 dB where the link locks
at all, so one FIR per branch is the limit there.

With the alias candidates applied to the saved frequencies (commit 1309aa3),
``link_run acquire`` at the channel's defaults (radio-filter dispersion,
-25 dB echoes, sway, 20 Hz linewidth) locked 216 of 216 runs within 10 ms:
200 seeds with random offsets and 16 corners of ±860 kHz paths at ±100 ppm.
The worst lock time was 2.552 ms, on the sixth candidate. Before the change
the same runs locked 215 of 216 (run record *Link acquisition with the alias
candidates on the saved frequencies*).
