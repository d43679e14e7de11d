Receive front end RTL
=====================

The front end takes sample pairs from the sample FIFO pair and gives each
branch's FIR output ``x`` once per symbol. It is built from
``timing_frontend`` (the shared timing loop and, per branch, the cubic Farrow
interpolator, the AGC and the derotator) and one ``fir`` per branch, joined
in ``rx_frontend``. All of it runs on ``clk_sys`` and is bit-exact with the
model units ``FrontEnd`` and ``DispersionFir`` of *Receive front end and
acquisition*, whose arithmetic it follows to the bit. The reset ``rst`` is
active high, and every part takes its own copy of it (see Copies of the reset
and the settings below). The FIR coefficient banks, the coefficient registers
and the swap state are cleared only by ``rst_power_on``.

Grid and slots
--------------

The interpolator is the source of the symbol strobes, so it sets its own
pace. Work runs on a grid of three cycles, phase 0, 1 and 2. A slot is one
mid output and the on-time output after it. In phase 0 the slot takes its two
phase steps from the NCO and is committed, and every later stage of the slot
runs at a fixed offset from that cycle, written ``c0 + k``. A slot is
committed when its samples are in the buffer and its NCO input is ready;
otherwise the grid position stays empty. At full rate a slot is committed in
every grid, three cycles per symbol, against the 3.125 cycles that 80 MS/s
needs at 125 MHz.

The datapath pass of a slot starts at ``c0 + 3``, one grid after its
commit. The NCO forms both steps in the commit cycle, and the record of the
commit then feeds the interpolators' ``mu`` registers, which sit right at the
Horner multipliers. The NCO's sums thus end in registers beside the NCO. When
they went straight into the on-time chain's multipliers in the commit cycle,
that path held the front end at about 136 MHz out of context.

The document's loop delays fix the critical path. The step taken after
output ``j + 10`` uses the timing update of on-time output ``j``, so the
update of slot ``s`` must reach the NCO of slot ``s + 6``: eighteen cycles
from one commit to the other at full rate. Three of them are the wait before
the pass, and the chain through the Horner steps, the AGC, the derotator, the
Gardner product and the loop filter takes exactly the other fifteen. The AGC
update of slot ``s`` must reach the on-time gain product of slot ``s + 3``,
whose operand is read from the ring two cycles after the update is written at
full rate.

For example, slot 7 commits at cycle 100. Its pass starts at 103, its
on-time output leaves ``z`` at 116 and its loop update is the NCO's input at
117. Slot 13 commits at 118 at full rate and takes that update, and slot 12,
committed at 115, still steps with the update of slot 6.

The windows of a slot are read five samples wide, one more than the
interpolator needs, so that they hold the four samples of either count that
the step can give. A step moves the phase by at most ``2^24`` (1/256 of a
sample), so over the four steps from the last phase the loop knows to a slot's
on-time output the phase wraps at most once, upwards when it starts in the
upper half and downwards when it starts in the lower half. A window therefore
starts at the guess of one sample per output in the upper half and one sample
below it in the lower half. The base of the on-time window is set in phase 0
of the grid before the commit, while the slot before may still be committing,
so its guess also gives that slot two samples. The on-time window is read in
the commit cycle and the mid window in the cycle after, each into one
register, and in the next cycle the sub-filters take its first or its last
four samples. The choice is ``shift`` xor ``window_count``, bit 0 of the
slot's count, registered at the commit. For the on-time window ``shift``
holds its swap (``window_swap`` in phase 1 of the grid before): the half of
the phase, turned over when the slot before took one or three samples. For
the mid window, whose count is in a register a cycle before its pick,
``shift`` holds its swap (the half of the phase) xor both count bits, so
that ``window_count`` cancels out. Each bit of the pick is one LUT4 instance
on ``shift``, ``window_count`` and its two samples, because written as logic
synthesis shared the xor of the two selects between the bits. The timing loop
gives eight copies of ``window_count`` and each interpolator keeps four of
``shift``, so that no copy drives more than 20 LUTs. No slot is ever issued
twice, so the front end keeps up with the samples whatever the phase does near
its wrap.

For example, let slot ``s - 1`` commit at cycle 100 with the phase at 0.998 of
a sample, and let ``p`` be the position after slot ``s - 2``. The on-time
window of slot ``s``, read at 103 when ``s`` commits, holds samples ``p + 3``
to ``p + 7``. If the phase is still below its wrap after the four steps, the
sub-filters take ``p + 3`` to ``p + 6`` at 104, and if it has passed the
wrap, ``p + 4`` to ``p + 7``.

The sample buffer holds sixteen pairs. A slot is committed only once the
samples for a count of three are in the buffer, so every slot waits for one
sample (12.5 ns) more than its four-sample window would need, at every phase.
Every window read after a commit starts at or above the position before that
commit. The buffer frees the samples below that position at the end of phase
1 after the next commit, so the windows read in that commit cycle and the
cycle after still find theirs.

Each update, gain and phase is kept per slot, not per cycle, so the results
do not depend on the spacing of the slots. The timing updates of unheld
strobes wait in an eight-entry queue until their slot's NCO needs them, the
AGC gains are kept per slot number modulo 4, and the derotator phase steps
only with slots that pass.

Pipeline
--------

==========  =====  ==========================  ===========================  ==================================
Cycle       Phase  On-time output              Mid output                   Shared
==========  =====  ==========================  ===========================  ==================================
c0 - 2      1                                                               controls sampled, NCO input chosen
c0 - 1      2                                                               NCO input loaded
c0          0      window read                                              NCO steps, commit
c0 + 1      1      pick, sub-filter multiples  window read                  counts registered
c0 + 2      2      sub-filter pair sums        pick, sub-filter multiples   on-time ``mu`` registered
c0 + 3      0      sub-filter sums             sub-filter pair sums         pass starts
c0 + 4      1      ``C3 mu``                   sub-filter sums
c0 + 5      2      ``V2``                      ``C3 mu``
c0 + 6      0      ``V2 mu``                   ``V2``
c0 + 7      1      ``V1``                      ``V2 mu``                    phase step after the mid output
c0 + 8      2      ``V1 mu``                   ``V1``                       phase step after the on-time
                                                                            output, on-time AGC gain read
c0 + 9      0      ``v``                       ``V1 mu``                    mid AGC gain read
c0 + 10     1      gain product                ``v``
c0 + 11     2      ``g``                       gain product
c0 + 12     0      derotation product          ``g``
c0 + 13     1      ``z``                       derotation product           squares of the on-time ``g``
c0 + 14     2      Gardner difference          ``z``                        AGC step
c0 + 15     0      Gardner products            ``z`` leaves                 AGC update
c0 + 16     1      ``z`` leaves, strobe                                     loop error as carry-save rows
c0 + 17     2                                                               integrator update, NCO input of s+6
==========  =====  ==========================  ===========================  ==================================

Each ``mu`` register takes in the cycle before every product the value that
product needs, so the Horner multipliers' B inputs see nothing but a
register. The on-time chain multiplies at ``c0 + 4``, ``c0 + 6`` and
``c0 + 8``, and its register loads the newest record in phase 2 and stage 0
of the pass pipeline otherwise. The mid chain multiplies a cycle later, and
its register loads the newest record in phase 0, stage 0 in phase 2 and
stage 1 in phase 1. The other pass signals (slot number, controls, ``mu`` of
the outputs) follow the same pipeline, in which stage ``k`` holds the slot
from ``c0 + 3k + 4`` to ``c0 + 3k + 6``.

The sub-filter sums ``C0`` to ``C3`` are shift-and-add sums on shared
multiples of the window samples, in two register stages after the pick: the
multiples of one addition (9, 3, 5, 17 and 36 times a sample), so that only
the pick and one carry chain lie between the window register and the first
stage, then the pair sums of up to four of them. Each Horner chain hands the
AGC its sum before the saturation, which 20 bits hold because ``C`` and the
shifted product together stay within ±3·2^17. The saturation is one LUT4 per
bit, and the slice's PFUMX picks between two of them: the on-time and the mid
output's for the AGC operand, and ``C3`` and the sum for the chain's own
operand.

The AGC shift ``26 - E`` is split: ``E[0]`` shifts the mantissa operand, and
the remaining even shift picks bits 24 to 0 of the product's window straight
from the multiplier's output. Each bit of the pick is two LUT4 levels, pairs
of terms under the code's one-hot select and then an or of the pairs. The
window bits that lie above the product for every code up to some ``c`` are the
sign, and one term under the select "code at most ``c``" takes them all. In
the next cycle the overflow tests read bits 24 to 17 and 15 to 0 of the
registered window, so only the tests, the rounding and the saturation lie in
front of the derotator's DSP inputs. The AGC reads the ring entry of each gain
product a cycle ahead into a register, the on-time output's in phase 2 and the
mid output's in phase 0, so that its multipliers' gain inputs see nothing but
that register. The entry written at that phase-0 edge is never the one a
valid pass reads, because the written slot lags the read one by at most two
and an equal slot number there belongs to a grid without a pass. The derotator
phasor comes from a 257-word quarter-wave table in one DP16KD, with the
negated words at a second offset so that no sign logic is needed.

Each derotator sum is one 32-bit carry chain on the product registers. The
rounding half is added to one of the two products as it is registered, and
because ``g`` lies within -2^15 to 2^15 - 1 and the table words within
±32767, each sum stays within ±(2^31 - 2^15) and overflows 16 bits after the
shift exactly when its bits 31 and 30 differ. The product registers are
cleared at the end of phase 2 and the AGC's hold copy of ``g`` is zero outside
phase 0, so the Gardner multipliers' second operand is the or of the two, one
LUT4 per bit after the chain.

The loop error ``e`` is not added up in one stage. At ``c0 + 16`` the four
Gardner products and the integrator form carry-save rows of
``TI 2^17 + e 2^(17 - ki)`` and ``e 2^(6 - kp)``, so that in the next cycle one
carry chain gives ``TI + (e >> ki)`` and another ``e >> kp``, beside the clamp
tests. When the slot six on is due at once, this result is the NCO's input
directly; a result that needs the integrator clamp, or whose slot comes later,
reaches the NCO from the queue. Whether the NCO input is valid is held in two
registers, the part that depends on the clamp tests beside their carry chains.
The NCO forms both steps of a slot from ``D = clamp(n_x + n_y)`` with the two
clamped outcomes prepared a cycle early, and its clamp tests read a copy of
``n_x`` and ``n_y`` of their own.

Multipliers
-----------

Every product has its own MULT18X18D in a fixed phase, placed through
``dsp_mult18`` (*DSP multiplier wrapper*). The operand registers of the
products are the DSP's A and B input registers, so the logic that used to load
a fabric operand register now drives the DSP's pins, and its load condition
becomes the wrapper's ``ce``. The product leaves the array without a register
and is taken into a fabric register, so each product still takes two cycles
from its operands' sources. Per branch:

=========================  =====  ====================  ====================  ====================
Multipliers                Count  Phase 0               Phase 1               Phase 2
=========================  =====  ====================  ====================  ====================
Horner, on-time output     2      ``V2 mu`` (slot s-1)  ``C3 mu`` (slot s)    ``V1 mu`` (slot s-1)
Horner, mid output         2      ``V1 mu`` (slot s-2)  ``V2 mu`` (slot s-1)  ``C3 mu`` (slot s)
AGC                        2                            on-time gain          mid gain
Derotator                  4      on-time product       mid product
Gardner                    2      Gardner products      squares for the AGC
FIR                        16     ``cr (sr + si)``      ``(cr + ci) si``      ``(ci - cr) sr``
=========================  =====  ====================  ====================  ====================

The FIR phases count from the cycle after its strobe, and the FIR products of
one strobe go to its 16 multipliers in three consecutive cycles whatever the
phase of the front end.

The receive document plans 4, 2 and 3 multipliers per branch for the
interpolator, the AGC and the derotator, 9 in all. This design uses 12. The
derotation of the on-time output must start at ``c0 + 12`` and its Gardner
product at ``c0 + 15``, both in phase 0, and the on-time power must be squared
at ``c0 + 12`` or ``c0 + 13`` for the AGC loop. Those products and the
four-multiplier derotation cannot share fewer multipliers within the fifteen
cycles from the start of a pass to the NCO. The free phases (AGC phase 0, derotator and Gardner
phase 2) are not offered to the frequency estimator.

Ports
-----

======================  =====  =====  ================================================================
Port                    Dir    Bits   Meaning
======================  =====  =====  ================================================================
``clk``, ``rst``        in     1, 1   ``clk_sys`` and its reset
``rst_power_on``        in     1      power-on reset, clears the coefficient banks and the swap state
``i0`` .. ``q1``        in     10     sample pair, two's complement, from the sample FIFO pair
``pair_valid``          in     1      a pair is offered
``pair_ready``          out    1      the pair is taken this cycle if ``pair_valid``; low in reset and
                                      in the cycle after ``rst`` falls
``timing_hold``         in     1      timing loop held: error ignored, steps at ``TI``
``timing_track``        in     1      track gains ``kp = 6``, ``ki = 17``, else acquire gains 4 and 13
``timing_both``         in     1      loop error from both branches, else ``2 e_0``
``agc_hold``            in     1      AGC register not changed
``agc_settle``          in     1      AGC step shift 18, else 24
``frequency0``, ``1``   in     32     derotator frequency ``RF`` per branch, signed, per T/2 output
``z_valid``             out    1      derotator output valid
``z_strobe``            out    1      on-time output, the symbol strobe
``z0_re`` .. ``z1_im``  out    16     derotator outputs ``z``, Q0.15
``mu``                  out    16     fraction ``mu`` of the output on ``z``
``agc_power0``, ``1``   out    32     ``gr^2 + gi^2`` of the on-time AGC output, with the strobe
``agc_gain0``, ``1``    out    19     newest AGC register ``A``
``timing_integrator``   out    26     ``TI``
``timing_step``         out    26     step ``D`` of the last committed slot
``x_valid``             out    1      FIR output, once per strobe
``x0_re`` .. ``x1_im``  out    16     FIR outputs ``x``, Q0.15
``symbol_strobe``       out    1      the strobe into the FIRs, for the register block's swap count
``fir_swap_latch``      in     1      swap latched, one cycle after the strobe that latched it
``fir_active_bank``     in     1      bank in use as the register block sees it
``coef_write``          in     1      coefficient write from the register block
``coef_read``           in     1      coefficient read from the register block
``coef_address``        in     6      [5] bank, [4] branch, [3:0] tap
``coef_wdata``          in     32     [15:0] real, [31:16] imaginary part, Q1.14
``coef_rdata``          out    32     read data, two cycles after ``coef_read``
``fir_bank_in_use``     out    2      bank whose taps each FIR uses
======================  =====  =====  ================================================================

The register block's ``symbol_strobe`` input must be ``symbol_strobe``, so
that its count of 32 strobes and the FIR's are the same strobes.

The controls pass one register on entry and are sampled in the phase-1
cycle two cycles before a slot's commit, so a slot takes the values present
at the port three cycles before its commit, 18 cycles before its mid output
leaves ``z``. ``timing_hold`` taken with slot ``s`` applies to the
on-time output of slot ``s - 1`` and to the steps after it and after the mid
output of slot ``s``. ``timing_track``, ``timing_both``, ``agc_hold`` and
``agc_settle`` taken with slot ``s`` apply to its own on-time output. The
step after each output uses the ``frequency`` present nine cycles before
that output leaves ``z``. When ``timing_hold`` rises, the slot waits until
every unheld update already in the pipeline has reached ``TI``, so that it
steps at the same ``TI`` as the model.

Copies of the reset and the settings
------------------------------------

Every part of the front end takes its own registered copy of the reset, of
the grid phase and of each setting it uses, so that no net from outside
spans the unit. The reset copies assert together with ``rst`` and release on
the clock edge after it falls, so the whole front end leaves reset one cycle
after ``rst``. The phase copies are reset with them and stay in step with the
timing loop's phase. Yosys merges identical flops, and a ``keep`` on the
register alone did not stop it, so every copy carries ``keep`` on its process
as well.

==================================  ==============================  ==============  ====================================
Copy                                Parts                           Delay (cycles)  Why one register is enough
==================================  ==============================  ==============  ====================================
``rst``                             timing loop, each               1 on release    ``pair_ready`` stays low until the
                                    interpolator, AGC, derotator                    copies release, and no ``z`` comes
                                    and FIR                                         before
``rst_power_on``                    each FIR                        1 on release    the swap state needs a host write
                                                                                    and a strobe after it
grid phase                          each interpolator, AGC and      0               reset with the copies, then rotated
                                    derotator                                       from the timing loop's phase
``timing_hold`` .. ``agc_settle``   timing loop                     1               sampled once per slot, as above
``frequency0``, ``1``               each branch's derotator         1               used by every phase step
``fir_active_bank``                 each FIR                        1               read only at ``fir_swap_latch``
==================================  ==============================  ==============  ====================================

The bank copy is the only one that rests on a multicycle argument. The
register block changes ``fir_active_bank`` at the last strobe of a swap and
latches the next swap on a later strobe, so the bank is steady for at least
three cycles before any ``fir_swap_latch``. The FIR bench checks that the
bank did not change in the cycle of any latch, and runs two swaps back to
back at the closest strobe spacing, where the latch came three cycles after
the bank change.

The FIR's coefficient RAM write gate still takes ``rst`` and ``rst_power_on``
from the ports, because the register block's ``coef_write`` comes from its
own reset.

Latency
-------

================================================  ===========
From, to                                          Cycles
================================================  ===========
commit of a slot to its mid output on ``z``        15
commit of a slot to its on-time output on ``z``    16
strobe on ``z`` to ``x`` on ``x_valid``            13
================================================  ===========

A sample pair taken in one cycle can serve a slot whose window is read in the
next.

Dispersion FIR
--------------

The delay line shifts by two at each strobe, the held mid sample and the
on-time sample, so it is still between strobes and the three product cycles
of a strobe read it freely. Each entry also keeps ``sr + si``. A strobe can
follow the previous one three cycles later; the mid sample may come in any
cycle between them. Each tap's operands are selected into the input registers
of its multiplier, and the 16 products of a cycle go through a four-level adder
tree. The real part is ``S1 - S2`` and the imaginary part ``S1 + S3`` of the
three tree sums. Both are rounded by 14 bits in one cycle, tested for overflow
in the next and saturated in the third.

Each FIR keeps its branch's two banks (A and B, 16 taps each) in one DP16KD,
with one write port for the host and one read port that serves host reads
and the swap copy. The port refuses ``FIR_DATA`` while a swap is pending, so
the two never meet. The pre-added words ``cr``, ``cr + ci`` and ``ci - cr``
of the taps in use sit in registers. ``fir_swap_latch`` starts the copy of the
bank other than ``fir_active_bank`` into a staging register chain, 16 reads in
the cycles after the latch, and the 32nd strobe after the latching strobe
takes the staged words into use for its own output, as the document and the
interface require. A write to the bank in use changes nothing until that bank
is swapped in again. A latch during a swap is not handled, because the
register block refuses the request.

Resources
---------

From the out-of-context synthesis at commit df8566a (``synth_ecp5``, the
commands of ``make ooc-rxfe``, run record *Receive front end at the phase
wrap, third round*):

====================  ============  ==========  =====  ==========  =====================================
Design                LUTs (COMB)   FF          RAM    MULT        Estimate
====================  ============  ==========  =====  ==========  =====================================
``timing_frontend``   7,654         4,202       2      24          2 x 2,500 LUTs, 1 RAM, 6 + 3 MULT
``fir`` (one branch)  2,048         3,887       1      16          4,000 LUTs, 4 RAM, 16 MULT (plan)
====================  ============  ==========  =====  ==========  =====================================

The front end's LUTs are 53% above the estimate. The sub-filter sums take
about 550 LUTs per component and branch, and the loop update's carry-save rows
and the NCO's clamp candidates about 2,000 for both branches. Against the
front end of four-sample windows (8,216 LUTs and 4,788 flip-flops), the fifth
sample, its pick and the copies of the pick's selects add about 160 LUTs, and
the sub-filters' first stage of single additions, whose second stage sums up
to four terms as carry-save trees, about 400. The windows are read in the
cycle before their pick, so they have no wait registers, and the front end has
586 fewer flip-flops than with four-sample windows that waited one grid. Its
24 multipliers are 6 more than planned, as explained above, and 75 LUT RAM
cells hold the sample buffers and the step queue. Each FIR uses half the
estimated LUTs and one block RAM instead of four, because its 32 coefficient
words fit one DP16KD and the taps in use are registers. The operand registers
in the DSPs save about 650 flip-flops in the front end and 540 in each FIR.

Timing
------

Out of context at 166 MHz the front end reaches 152.88 and 149.37 MHz on seeds
1 and 2 at commit df8566a (run record *Receive front end at the phase wrap,
third round*), above the 147.95 and 144.05 MHz of the front end of four-sample
windows, and ``make ooc-rxfe-floor`` passes. The FIR, whose netlist has not
changed since b7c25d5, reaches 194.4 and 190.4 MHz on seeds 1 and 2 (run
record *Receive front end out of context, fifth runs*). The FIR meets 166 MHz
with 0.88 ns to spare. Its worst path is the block RAM's read port into
``read_data``, about 4.3 ns of clock to output and a 0.9 to 1.0 ns route. The
swap copy takes the word from a further register, so that ``read_data`` has
only that register and the host's read data as loads. The bank RAM is read
without a collision check (``no_rw_check``), which is safe because a host
write reads the word it writes and discards it, and ``coef_write`` and
``coef_read`` never come in the same cycle.

The front end misses 166 MHz by 0.52 and 0.67 ns. Every operand path from a
carry chain into a multiplier has one LUT level after the chain, and the AGC
output four after its window register, so that each tolerates the 2.2 to 2.7
ns route that the placer gives a multiplier a row away from its logic. The
worst paths of the two seeds are the sample handshake's ``pair_ready`` through
the buffer's write count (6.54 ns on seed 1, 4.4 ns of it routing) and the
AGC's window pick from its own multiplier (6.69 ns on seed 2, 3.05 ns of it
the multiplier's clock to output and 2.52 ns the route to the first LUT).
Seeds 3 to 6 of the same netlist reach 152.07 to 156.57 MHz. The run records
*Receive front end out of context* (first to fifth runs) and *Receive front
end at the phase wrap* (three rounds) give the critical paths and the changes
that led here.

Verification
------------

``make test-rxfe`` builds two Verilator benches against the model library
and runs the planted-input self-check. The benches and the lint read
``rtl/common/dsp_mult18.v``, the MULT18X18D model ``sim/ecp5/MULT18X18D.v``
and the models ``sim/ecp5/LUT4.v`` and ``sim/ecp5/PFUMX.v`` of the
instantiated LUT4 and PFUMX cells, and synthesis reads only the wrapper and
takes LUT4 and PFUMX from its own cell library. The
self-check also runs the judge of ``make ooc-rxfe-floor`` on logs of
``tests/cases/ooc_floor``, which must pass at the floor and fail below it,
without the figure, on a missing log and on a single seed. ``make
lint-rxfe`` runs Verilator with ``-Wall``, yosys's hierarchy check and a
comparison of the committed derotator table with its generator.

==================  ==========================================================================
Bench               What it checks
==================  ==========================================================================
``frontend_tb``     ``rx_frontend`` against ``FrontEnd`` and ``DispersionFir``, every T/2 output
                    (``z`` of both branches, strobe, ``mu``, on-time power) and every ``x``:
                    the model channel through settling, acquisition and tracking, random,
                    full-scale, small and zero inputs, a clock offset beyond the step limit,
                    random control and frequency changes, full rate and random gaps with a
                    512-pair FIFO, two resets in mid-traffic with a pair offered from the
                    first cycle after ``rst`` (refused while the reset copies hold, taken in
                    the cycle after), a bank swap in mid-traffic, the derotator table against the
                    model's phasor for all 1,024 phases, the throughput at full rate, and
                    the instants on the symbol centres of a clean channel at 0 ppm with a
                    pair exactly every 1.5625 cycles, where the phase must wrap on more
                    than 2% of the slots, no pair may be lost and the FIFO must stay below
                    64 pairs, and that every NCO input source, clamp, saturation, AGC gain
                    limit and all four kinds of counts other than one per output occurred
``fir_tb``          both FIRs behind the register block's coefficient port against
                    ``DispersionFir``: strobes three cycles apart and at random spacing, a
                    swap in mid-traffic at the closest spacing, ``FIR_DATA`` and a second swap
                    refused with code 4 during a swap and the bank unchanged after it,
                    ``FIR_ADDR`` written during a swap, a write to the bank in use, status and
                    read-back, resets in mid-traffic with a strobe in the first cycle after
                    the FIR leaves reset and a register read in the first cycle after ``rst``,
                    two swaps back to back at the closest spacing, ``fir_active_bank``
                    unchanged in the cycle of every ``fir_swap_latch``, and the 13-cycle
                    latency of every ``x``
==================  ==========================================================================

The self-check feeds one wrong sample, one wrong frequency and one wrong table
word to the front-end bench and one wrong coefficient and one wrong FIR input
to the FIR bench, and requires each to fail. The bank check was seen to fail
once, with its bound raised from one cycle to four against the three cycles
that the back-to-back swaps reach.

The model test ``test_frontend`` also runs the model's front end on the
two-stream test signal at ±100 ppm and requires the timing loop to acquire
within the 4,096 strobes of timing lock and ``TI`` to settle within 1% of the
clock offset. It prints the acquisition time and the jitter with both gain
sets, which the run record *Receive front end loop delays: timing 10 outputs,
AGC 6* compares for the old and the new loop delays.

The benches compare the RTL with the model units, not with the model's
``RxChain``: the slip of the sample FIFO pair, the control changes made by the
acquisition controller and the frequency writes all act a fixed number of
cycles after the RTL's outputs, so the chain-level timing of those events is
the integration's to define.
