Unmixer RTL
===========

The unmixer RTL (``rtl/unmixer``) implements the arithmetic of the *RLS
unmixer* document bit for bit, with the ports given there. It has two parts.
``unmixer`` holds the 8-strobe delay line, the precomputation of an update
symbol, the applied weights and the output multipliers. ``unmixer_rls`` runs
the update itself, the P recursion and the weight update, in 12 cycles of
``clk_sys``. All 39 multipliers are ``dsp_mult18`` instances (*DSP multiplier
wrapper*), so every product is taken from operands that were registered in
the DSP at the end of the previous cycle.

This document describes how the work is spread over the cycles and why. The
arithmetic, the formats and the ports are those of the *RLS unmixer* document
and are not repeated.

Symbol path
-----------

Every strobe loads x and the applied weights into eight multipliers, which
form the real parts of ``conj(w_i1) x1 + conj(w_i2) x2`` in the first cycle
and the imaginary parts in the second. Pairs are added in the next cycle,
then the stream sums with the rounding constant in one carry-save stage, and
the rounded and saturated outputs are registered four and five cycles after
the strobe. ``y_valid`` follows six cycles after ``sym_valid``
(``Y_LATENCY`` is fixed at 6).

The applied weights are copied from the newest ones one cycle after the
fourth strobe that follows an update's start. That is after strobe n + 4 has
taken the old set and before the next update can write, so new weights apply
from strobe n + 5.

Precomputation
--------------

Three strobes before an update symbol leaves the delay line, it stands in
stage 4 of the line. With that strobe the unit takes x and finds the
normalization shift ``s`` from the same stage. One cycle later xn is
registered, and two multipliers form the squares and cross products of xn in
four loads. N1, N2, G and the floor test are ready eight cycles after the
strobe, and an update can start no earlier than nine cycles after it, at the
third strobe that follows.

Update schedule
---------------

An update runs through steps 1 to 12, one cycle each, and the next update can
start in step 12. The P loop reads ``A``, ``B``, ``Cr``, ``Ci`` and ``E`` when
the update starts and writes them at the end of step 12. The weight loop
reads stream 1 at the start and stream 2 in step 1, and writes them at the
end of steps 11 and 12.

======  ===============================================  ============================================
Step    P loop                                           Weight loop
======  ===============================================  ============================================
start   P entries and N1, N2, G into the P multipliers   w of stream 1 and x already in place
1       products for Q and viol                          w x of stream 1; w of stream 2 taken
2       Q with and without the C terms, viol;            w x of stream 2; pairs of stream 1
        products of P xn, real parts
3       Dsum for both values of Q, nibble flags of the   pairs of stream 2; sums of stream 1
        leading-one search; PR real parts;
        products of P xn, imaginary parts
4       mm, PRt shift, coarse mantissa window; PR        error of stream 1; sums of stream 2
        imaginary parts
5       PRt into the H multipliers; fine window, table   error of stream 2; gain and error 1 taken
        address; sw, parity
6       H summed from the multiplier outputs; Mw terms   Gt products of stream 1; error 2 taken
7       Ht shifted by k and 2k; R registered; sums of    Gt products of stream 2; Gt of stream 1
        the Mw terms
8       Htl into the Z multipliers with R                Gt of stream 2; R and Gt 1 taken
9       Z                                                R Gt of stream 1 and its coarse rounding
                                                         shift; R and Gt 2 taken
10      V and its range tests                            R Gt of stream 2; rounding of stream 1
11      candidates, choice and the new entries           weights of stream 1 written; rounding of
        registered                                       stream 2
12      P written                                        weights of stream 2 written
======  ===============================================  ============================================

Every step is in the loop, so no step can be moved or split. The schedule is
therefore shaped around the multipliers' input registers. A multiplier costs
about 3.05 ns from the clock to its product, so its output side has about
2 ns left for routing and logic, while its input side has the whole cycle
less the route into the DSP. We use both sides:

* Logic that must run in front of a multiplier is kept short and selected by
  registered one-hot terms. The new P entries are picked in step 11 and
  registered, so step 12 only chooses between them and the held state, under
  a copy of the keep flag per entry. The weight operands are an OR of gated
  sources under copies of the step bits per multiplier.
* Work that fits after a multiplier is done there. H is summed straight from
  the H products in step 6, and the rounding shift by multiples of eight is
  taken from the R Gt products before they are registered.
* Decisions are prepared a step early. The leading-one search registers a flag
  and the candidate mm and PRt shift for every nibble of Dsum with Dsum, the
  range tests of V are registered with V, the floor part of the exponent
  thermometer is registered from E, and R is registered a step before the Z
  multipliers need it.
* Wide selects are copied so that no select net drives more than one shifter
  (PRt shift per component, mantissa window, sw per rounding shifter), and
  viol selects between finished sums instead of gating their operands.

The weight multipliers load every cycle. Between scheduled loads they take w
of stream 1 and x, so that these are in place when an update starts without
the start itself selecting them. An ``init`` in the start cycle gives the
identity weights through the same select.

Resets and settings
-------------------

Each part of the unit (delay line, precomputation, update start, applied
weights, output path, counters, step register, P state and weight loop) takes
its own registered copy of ``rst``, and every part that reads a setting takes
its own copy of it (``floor`` in the precomputation, ``k`` for L, the Mw terms
and the Ht shifts, ``e_delta`` and ``e_limit`` at the P state). ``enable`` is
not copied, because the controller changes it from strobe to strobe, and it
is read at the start with the strobe. The copies are kept in separate processes with the keep
attribute, because synthesis merges identical flops and had folded the nine
reset copies into one. In the third full place and route that one reset net
spanned the unit and set 64 failing endpoints at 9.99 ns.

A reset copy follows ``rst`` by one cycle, so a part clears its control state
in the cycle after each reset cycle. In the first cycle after ``rst`` falls
the parts clear again and take that cycle's strobe on top of the cleared
state: the delay line's upd bits load only the new one, the output pipeline
starts from that strobe, and the applied weights given to the output
multipliers are the identity. An update cannot start in that cycle, because
the delay line holds no update symbol yet. Only ``upd_done`` takes ``rst``
itself, so that an update in step 12 during the first reset cycle never
reports. No multicycle path is involved. Every copy is an ordinary one-cycle
path, and the settings rule of the *RLS unmixer* document (no change during
an update, a new value two cycles ahead of its use) is what the copies rely
on. The testbench checks that rule on every cycle.

The recovery rule keeps its mark bits beside the upd bits of the delay line,
with ``wait`` and ``hold`` next to them. The start condition gains ``fade``
and the term ``hold`` or mark, both from registers or inputs of the start
cycle. A boost is registered from the strobe and writes ``E`` one cycle
later, through the same write port as step 12, which it can never meet.
``init`` clears the rule the way a reset copy does, so a strobe in its cycle
that carries ``fade`` sets ``wait`` and ``hold`` again, and the start term
treats ``hold`` as clear under ``init``. This keeps the order of the model,
which applies the init before the strobe.

Multipliers
-----------

============================  =====  ===========================================================
Group                         Count  Use
============================  =====  ===========================================================
output                        8      y, real parts then imaginary parts
precomputation                2      squares and cross products of xn
P                             9      Q, viol and P xn (A, B, Cr, Ci with their operand lists)
H                             8      products of PRt
Z                             4      R Htl
weight                        8      w x, Gt, R Gt
============================  =====  ===========================================================

Every multiplier input register loads in every cycle, except those of the
precomputation, whose enable is the precomputation's operand steps. A P entry
is given to its multipliers together with the state register, so the DSP's
copy always equals the state.

Verification
------------

``make test-unmixer`` runs the Verilator testbench against the bit-exact
model with the MULT18X18D simulation model of the *DSP multiplier wrapper*
document, and ``make test-unmixer-selfcheck`` plants eight faults in the
testbench's expectations. The case ``recovery`` runs fades of 1 to 4,000
strobes that end at every frame position, with a fade, an init or a reset
cut into a quarter of the waits for the pilot block, an init with the last
strobe of a fifth of the fades and with a strobe in a fifth of the waits, and
a boost limited by ``e_limit``. At commit b473343 the testbench passed 1,551,162 checks and
failed none, and every planted fault was caught (run record *Review fixes*).
``make lint-unmixer`` runs Verilator's lint with all warnings on.

Timing
------

``make ooc-unmixer`` (``flow/ooc/run_ooc.sh``) places and routes the unit
alone against 166 MHz, optionally with a floorplan of
``flow/ooc/unmixer_floorplan.py``. The netlist of commit a49d332 uses 11,069
LUT and carry cells, 5,545 flip-flops, 39 MULT18X18D and 5 DP16KD, and
reaches 144.74 MHz (static, seed 1) and 155.23 MHz (heap, seed 1). That of
commit 99f5cdf, one flop larger, reaches the following (run record *Unmixer
out of context, twelfth placement*):

=======  ====  =========  ==========
Placer   Seed  Floorplan  Fmax
=======  ====  =========  ==========
static   1     none       143.66 MHz
heap     1     none       153.85 MHz
heap     2     none       147.10 MHz
heap     1     box        125.49 MHz
heap     1     groups     131.25 MHz
=======  ====  =========  ==========

The 166 MHz target is not met. The best placement is 0.42 ns short and the
recorded one (static, seed 1) 0.89 ns. The worst group in most runs is the
PRt shift into the H multipliers (five LUT levels, each component feeding
three multipliers), followed by the H sums, the range tests of V, the
weight loop's coarse rounding shift and the nibble flags of Dsum, with 70 to
80% of their delay in routing. None of the floorplans helped, and a second
PRt shifter per component (421 LUTs) moved the worst group elsewhere
without a gain over both placers, so it was not kept. The DP16KD
count is one above the unit's estimate of four, because the two reciprocal
tables take five blocks.
