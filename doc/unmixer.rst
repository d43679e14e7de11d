RLS unmixer
===========

The unmixer separates the two streams. Every symbol it applies a 2x2 complex
weight matrix to the two FIR outputs, and every fourth symbol it updates the
weights by recursive least squares (RLS). The update needs the inverse
correlation matrix ``P`` and a reciprocal, and the loop from ``P`` back to
``P`` must close in 12 ``clk_sys`` cycles, because the next update can start
four symbol strobes, or 12 cycles, later. That loop sets the clock of the
design, so the arithmetic below is chosen to keep it short: ``P`` is stored in
block floating point, the input vector is normalized before the loop starts,
and the reciprocal comes from two tables and one adder.

This document is normative for the model and the RTL. Both must produce the
same bits for every input.

Notation
--------

All quantities are integers. ``a >> n`` is an arithmetic shift right, that is
``floor(a / 2^n)``, and ``a << n`` multiplies by ``2^n``. ``sat_n(a)`` limits
``a`` to the ``n``-bit two's complement range. ``rnd(a, n)`` is
``(a + 2^(n-1)) >> n`` for ``n > 0`` and ``a`` for ``n = 0``. ``msb(a)`` is
``floor(log2(a))`` for ``a > 0``. Complex values are pairs of integers with the
suffixes ``r`` and ``i``. Intermediate values are exact: the RTL may use any
width that gives the same result.

Formats
-------

=====================  ===========================  ==================================
Quantity               Format                       Real value
=====================  ===========================  ==================================
``x1``, ``x2``         16-bit complex               ``X / 2^15``
``ref1``, ``ref2``     16-bit complex               ``REF / 2^15``
``y1``, ``y2``         16-bit complex               ``Y / 2^15``
``w11 .. w22``         18-bit complex               ``W / 2^14``
``A``, ``B``           18-bit, positive             ``p11 = A * 2^(E-17)``
``Cr``, ``Ci``         18-bit                       ``p12 = (Cr + j Ci) * 2^(E-17)``
``E``                  6-bit signed, -16 to 15      shared exponent of ``P``
=====================  ===========================  ==================================

Stream ``i`` uses the weight vector ``w_i = (w_i1, w_i2)`` and its output is
``y_i = w_i^H x``. A constellation level ``L`` sits at ``L * 2^11``.

Control values come from registers, except ``enable``, which the receiver's
controller sets per strobe and which is read with the strobe. The others must
not change while an update is in progress, and a new value must be on its
input two ``clk_sys`` cycles before the init, the end of the reset or the
update strobe that is to use it, because the RTL takes a registered copy of
each of them in every part of the unit that reads it.

==============  =======  =========================================================
Name            Default  Meaning
==============  =======  =========================================================
``k``           6        forgetting factor ``lambda = 1 - 2^-k``, 4 to 8
``e_delta``     6        exponent of ``P`` at initialization, ``delta = 2^(e_delta-1)``
``e_limit``     10       largest exponent of ``P`` (the P limit), at most 15
``floor``       1024     updates are held while ``|x|^2 < floor * 2^-16``
``enable``      0        updates allowed
==============  =======  =========================================================

We keep ``k`` at 8 or below. At ``k = 10`` the steady-state correction term
``Htl`` is only a few LSBs and the weight increments round to zero, and the
output SNR falls 0.65 dB short of the double-precision reference (run record
*RLS output SNR against double precision*). No channel of the specification
needs a longer memory, and receive phase noise favours a short one, so the
default is ``k = 6``.

The fixed constants are ``E_MIN = -16``, ``REF_DELAY = 8`` symbols,
``WEIGHT_DELAY = 5`` symbols and ``BOOST = 4``.

Symbol schedule
---------------

The unit is driven by symbol strobes, numbered ``n``. Strobes can come as close
as three cycles apart. With strobe ``n`` the unit takes ``x[n]`` and the flag
``upd[n]``, which is set on update symbols (frame positions that are multiples
of four). It also takes the reference ``ref[n - REF_DELAY]`` with a valid bit,
so a reference always belongs to the symbol eight strobes earlier. The carrier
loop supplies either the stream's pilot (training) or its decision
(decision-directed), rotated back by the stream's carrier phase. The unmixer
does not distinguish the two modes.

An update starts at strobe ``n`` when ``enable`` is set, the reference is valid,
``upd[n - REF_DELAY]`` is set and the recovery rule below does not hold it. It
uses ``x[n - REF_DELAY]``, the reference, the newest weights ``W`` and the
current ``P``. The weights it produces are
applied to the outputs from strobe ``n + WEIGHT_DELAY`` on. Because update
symbols are four strobes apart, the next update uses both the new ``P`` and the
new weights.

The output of strobe ``n`` is ``y[n] = Wa^H x[n]``, where ``Wa`` are the
applied weights, rounded as::

    y_i = sat_16(rnd(Re/Im of conj(w_i1) * x1 + conj(w_i2) * x2, 14))

with the products and their sum exact.

Reset and the ``init`` pulse set ``P`` to ``delta I`` (``A = B = 2^16``,
``C = 0``, ``E = e_delta``) and both the newest and the applied weights to
the identity (``w11 = w22 = 2^14``, ``w12 = w21 = 0``). They also clear the
state of the recovery rule. An update in progress is discarded. Reset also
clears the delay line and the counters. A strobe during reset is lost, and a
strobe in the first cycle after ``rst`` falls is taken.

A strobe in the cycle of ``init`` is taken after the init, as in the model's
``init()`` followed by ``strobe()``. It sees the identity weights, can start
an update from the initial ``P`` and ``W``, and applies the recovery rule to
the cleared state. The back end raises ``init`` with the strobe that enters
training, which can be the last strobe of a fade, so that strobe's ``fade``
sets ``wait`` and ``hold`` again.

Precomputation
--------------

These values depend only on ``x`` of the update symbol, which is known
``REF_DELAY`` strobes before the update starts, so they are outside the loop.

1. Energy ``q = X1r^2 + X1i^2 + X2r^2 + X2i^2``. If ``q < floor << 14`` the
   update is held: ``P`` and ``W`` stay as they are and the held-update counter
   counts.
2. Normalization shift ``s``: the smallest count of redundant sign bits among
   the four 16-bit components of ``x``, limited to 8. ``xn = x << s``, which
   still fits 16 bits.
3. ``N1 = min(2^17 - 1, (Xn1r^2 + Xn1i^2) >> 14)``, likewise ``N2``, and::

       Gr = sat_18((Xn1r Xn2r + Xn1i Xn2i) >> 14)
       Gi = sat_18((Xn1r Xn2i - Xn1i Xn2r) >> 14)

   which are ``|xn1|^2``, ``|xn2|^2`` and ``conj(xn1) xn2`` in units of
   ``2^-16``.
4. The forgetting term, aligned to the quadratic form::

       Lam = 2^30 - 2^(30-k)
       eL  = 2s + 3 - E
       L   = Lam << eL  if eL >= 0,  Lam >> -eL  otherwise

Update
------

**Positive definiteness at use.** ``viol`` is set when
``A * B < Cr^2 + Ci^2``. When it is set, ``Cr`` and ``Ci`` are taken as zero
for the whole update, so an indefinite ``P`` is never used. The fix counter
counts.

**Gain vector and quadratic form.** With ``xn`` and the stored mantissas::

    PR1r = A Xn1r + Cr Xn2r - Ci Xn2i        PR1i = A Xn1i + Cr Xn2i + Ci Xn2r
    PR2r = Cr Xn1r + Ci Xn1i + B Xn2r        PR2i = Cr Xn1i - Ci Xn1r + B Xn2i
    Q    = A N1 + B N2 + 2 (Cr Gr - Ci Gi)

``PR = P xn * 2^(32-E)`` and ``Q = xn^H P xn * 2^(33-E)``.

**Denominator and its clamp.** ``Dsum = max(Q, 0) + L``, which is
``d * 2^(2s + 33 - E)`` with ``d >= lambda``. ``L`` alone is at least
``2^17``, so ``m = msb(Dsum) >= 17``.

**Reciprocal.** ``Dm = Dsum >> (m - 17)`` lies in ``[2^17, 2^18)``. With
``F = Dm - 2^17``::

    R = TA[(F >> 5)] + TB[((F >> 11) << 5) | (F & 31)]

``TA`` (4,096 entries, 17 bits) and ``TB`` (2,048 entries, 6-bit signed) are
generated by ``scripts/gen_recip.py``. ``R`` lies in ``[2^16 - 1, 2^17 - 1]``
and is ``(2^34 - 2^18) / Dm`` within 1.14 LSB.

**Correction term.** ``j = (m >> 1) + 1``, ``p = m & 1`` and ``Gz = 13 + p``::

    PRt   = sat_18(PR >> j)                      (four components)
    H11   = PRt1r^2 + PRt1i^2                    H22 = PRt2r^2 + PRt2i^2
    H12r  = PRt1r PRt2r + PRt1i PRt2i            H12i = PRt1i PRt2r - PRt1r PRt2i
    Ht    = H >> 16                              (four values)
    Htl   = Ht + (Ht >> k) + (Ht >> 2k)
    Z     = R * Htl

``Z * 2^-Gz`` is ``r pi pi^H / lambda`` in units of the mantissa LSB. The
shift ``j`` grows with ``m``, so a small correction keeps its absolute
precision, and ``1/lambda`` is folded into ``Htl``, which is ready before
``R``.

**New mantissas.** For each of ``A``, ``B``, ``Cr``, ``Ci`` (``Cr`` and ``Ci``
zero when ``viol``)::

    Mw = M << Gz
    V  = Mw + (Mw >> k) + (Mw >> 2k) - Z

``V`` of ``Cr`` pairs with ``Z`` of ``H12r`` and ``V`` of ``Ci`` with
``H12i``.

**Normalization and the P limit.** ``P`` is scaled as a whole, never entry by
entry::

    n   = msb(max(VA, VB, 1))
    rel = clamp(n - 16 - Gz, -7, 1)
    t   = Gz + rel
    E'  = E + rel
    if E' > e_limit:  E' = e_limit                    (P limit, counted)
    if E' < E_MIN:    t = Gz + E_MIN - E,  E' = E_MIN
    A'  = max(VA >> t, 1)      B' = max(VB >> t, 1)
    Cr' = sat_18(VCr >> t)     Ci' = sat_18(VCi >> t)

``VA`` and ``VB`` are below ``2^(17 + Gz + 1)``, so ``rel`` never needs to be
above 1 and ``A'``, ``B'`` fit 18 bits. The diagonal is kept at least 1 so that
``P`` cannot lose a direction for good. The P limit keeps the mantissas and
lowers the exponent, so every entry is scaled by the same power of two and
``P`` stays positive definite.

**Weights.** The a priori error uses the newest weights and the unnormalized
``x`` of the update symbol, rounded exactly as the output::

    Yu_i  = sat_16(rnd(conj(w_i1) x1 + conj(w_i2) x2, 14))
    E_i   = REF_i - Yu_i                             (17 bits)
    PRk   = sat_18(PR >> 17)                         (four components)
    Gt_ic = sat_18((PRk_c * conj(E_i)) >> 17)        (complex, c = 1, 2)
    sw    = m - s - 17                               (never negative)
    w_ic' = sat_18(w_ic + rnd(R * Gt_ic, sw))

This is ``w_i' = w_i + k conj(e_i)`` with ``k = P x / d``.

Why these widths hold
---------------------

``A`` and ``B`` are below ``2^17`` and ``|C| <= sqrt(A B)``, so each ``PR``
component is below ``2^33.6``. For a positive definite ``P``,
``|pi|^2 <= trace(P) x^H P x``, which gives ``|PR|^2 < 2^(33 + m)`` and so
``|PRt| < 2^16`` and ``H11 + H22 < 2^32``. Then ``Ht < 2^16``,
``Htl < 2^16.1`` and ``Z < 2^33.2``. ``L >= 2^(33 - E) * (1 - 2^-k) / 2``
and ``E <= 15`` give ``m >= 17`` and ``sw >= 0``. ``Dsum`` can reach about
``2^65`` when ``E`` is at ``E_MIN`` and ``s`` is 8, but the low
``30 - k + eL`` bits of ``L`` are zero, so only the top bits of ``Q`` affect
``Dm``.

Double-precision reference
--------------------------

The reference runs the same schedule with the same ``REF_DELAY``,
``WEIGHT_DELAY``, floor test, initialization, freeze and recovery rule, in
double precision. Where the rule raises ``E``, the reference multiplies
``P`` by ``2^BOOST``::

    pi = P x,  d = lambda + x^H pi,  k = pi / d
    P' = (P - k pi^H) / lambda
    e_i = ref_i - w_i^H x,  w_i' = w_i + k conj(e_i)

It has no P limit, because it never needs one on the runs we compare.

Loss of signal and acquisition
------------------------------

During loss of signal ``enable`` is cleared, so ``P`` and ``W`` are frozen.
At acquisition the controller pulses ``init`` before pilot training starts.
A dropout shorter than loss-of-signal detection brings ``|x|^2`` below the
floor, so the updates in it are held and ``P`` does not grow.

Recovery after a fade
---------------------

The receiver's fade flag clears ``enable`` for the length of a fade, so ``P``
and ``W`` come out of it as they went in. The channel has moved meanwhile.
After 100 us of oscillator drift and sway the streams come back turned by a
median 0.22 rad and up to 0.56 rad, while decision-directed tracking of 64-QAM
loses its pull between 0.15 and 0.20 rad (run record *Recovery after a short
dropout*).
Decisions are then wrong often enough that neither the carriers nor the RLS
find their way back. We therefore hold the updates until the next whole pilot
block brings correct references, and we raise ``P`` by ``2^BOOST`` so that the
first updates on the pilots move quickly.

The unit samples the fade flag ``fade[n]`` and the frame marker ``first[n]``
(symbol ``n`` is at frame position 0) with every strobe. The rule keeps two
flags, ``wait`` and ``hold``, and a mark bit for every symbol in the delay
line:

1. A strobe with ``fade`` set clears every mark and sets ``wait`` and
   ``hold``.
2. A strobe with ``fade`` clear and ``wait`` set marks its symbol if ``first``
   is set, and then clears ``wait``. This is position 0 of the first pilot
   block that starts after the fade.
3. At a strobe with ``fade`` clear whose symbol four strobes back
   (``x[n - 4]``) is marked, ``P`` is boosted::

       E' = min(E + BOOST, e_limit)

   ``A``, ``B``, ``Cr``, ``Ci`` and ``W`` are left as they are. Every entry
   of ``P`` is scaled by the same power of two, so ``P`` stays positive
   definite. No update can be in progress then, because updates are held
   from the fade on.
4. An update can start at strobe ``n`` only when ``fade[n]`` is clear and
   either ``hold`` is clear or ``x[n - REF_DELAY]`` is marked. The strobe that
   finds the marked symbol at the end of the delay line clears ``hold``,
   whether or not its update runs.

Updates kept from starting by the rule are not counted, as with ``enable``
low. For example, if the flag clears at frame position 200, the updates stay
held for the 156 strobes up to the next position 0 and the 8 after it.
``E`` is raised at the strobe that takes position 4, and the first update
runs at the strobe that brings the pilot reference of position 0. The updates
of positions 0, 4, 8 and 12 then train on pilots with a memory of about
``2^(k - BOOST)`` updates, which grows back to ``2^k`` as ``P`` shrinks.

The rule is armed only by the fade flag, so steady state and acquisition
are exactly as without it, and a channel that did not move during the fade
costs only the wait for the pilot block. If the frame position slips during
a fade, the first updates train on wrong pilots. The decoder's failed
codewords should then restart acquisition, which pulses ``init``, but no run
has shown that case yet.

RTL ports
---------

The module ``unmixer`` runs on ``clk_sys``. All data ports are two's
complement.

===================================  =====  ======  =============================================
Port                                 Dir    Bits    Meaning
===================================  =====  ======  =============================================
``clk``                              in     1       ``clk_sys``
``rst``                              in     1       synchronous reset, active high
``init``                             in     1       one-cycle pulse, ``P = delta I``, identity weights
``cfg_enable``                       in     1       updates allowed
``cfg_k``                            in     4       ``k``
``cfg_e_delta``, ``cfg_e_limit``     in     6       signed exponents
``cfg_floor``                        in     16      energy floor
``sym_valid``                        in     1       symbol strobe
``sym_upd``                          in     1       this symbol is an update symbol
``sym_first``                        in     1       this symbol is at frame position 0
``fade``                             in     1       the receiver's fade flag, sampled with ``sym_valid``
``x1r x1i x2r x2i``                  in     16      FIR outputs of this symbol
``ref_valid``                        in     1       reference of the symbol ``REF_DELAY`` strobes back
``ref1r ref1i ref2r ref2i``          in     16      references, sampled with ``sym_valid``
``y_valid``                          out    1       ``Y_LATENCY`` cycles after ``sym_valid``
``y1r y1i y2r y2i``                  out    16      stream outputs
``upd_done``                         out    1       pulse when an update has written ``P`` and ``W``
``w_latest``                         out    144     ``{w11r, w11i, w12r, w12i, w21r, w21i, w22r, w22i}``
``p_state``                          out    78      ``{A, B, Cr, Ci, E}``
``cnt_update``                       out    16      completed updates, wrapping
``cnt_held``                         out    16      updates held by the floor
``cnt_psd_fix``                      out    16      updates that found ``viol`` set
``cnt_limit``                        out    16      updates that hit the P limit
===================================  =====  ======  =============================================

``sym_first`` and ``fade`` read as zero when they are left unconnected, and
the recovery rule is then never armed. ``Y_LATENCY`` is a parameter of at most
6 cycles. ``upd_done`` and the state outputs let a testbench compare every
update with the model. A boost changes ``E`` in ``p_state`` two cycles after
its strobe, without ``upd_done``.
