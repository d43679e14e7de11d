Transmit chain RTL
==================

``tx_chain`` carries both streams in ``clk_dac`` from the framer's codeword
pairs to the 10-bit samples that ``dac_output`` serializes. The pair bytes
pass a small FIFO into one ``fec_transmit`` per stream (RS encoder,
interleaver and scrambler, see *Forward error correction RTL*), and each
stream's air bytes go through a 64-QAM mapper (``tx_mapper``) and a
root-raised-cosine shaper built from the symbol-indexed tables
(``tx_shaper``). The arithmetic, byte order, pilots and tables are those of
the *Payload path* and *Transmitter* documents, and the samples are bit-exact
with the model's ``FrameTransmitter`` and ``Shaper``. The sources are in
``rtl/tx`` and the testbenches in ``tb/tx``.

The chain owns the framer's reset. The framer sits in the ingress next to the
ingress FIFO and its phase tracker, so the top level drives the ``rst_framer``
input of ``eth_ingress`` from ``framer_reset``, gives its ``rst_dac`` the
``clk_dac`` domain reset and connects the framer's pair outputs to the chain.
The FIFO's read side follows the domain reset, so frames are taken while the
framer waits for the gearbox phase (*Ethernet payload RTL*, section Resets).

Frame timing
------------

The framer keeps its own time base, counted from its reset in units of
125 ps, and takes pair bytes ``2k`` and ``2k + 1`` of frame ``f`` at
``T = F_f + (16 + floor(4k / 3)) x 25 ns`` of that time base. The ingress
wait is measured to ``T``, so the air timing must keep one fixed relation to
the framer's time 0 after every reset. A sample that the gearbox takes at
phase ``p`` starts at the DAC pins ``p`` bit periods after one taken at phase
0, so the relation holds only if the framer's time 0 falls on the same
gearbox phase every time.

After a reset the chain waits at least 7 cycles and until ``dac_aligned`` is
high, and then releases ``framer_reset`` on the edge where ``sample_phase``
goes from 4 to 0. The framer's cycle 0 is therefore a phase-0 cycle of the
gearbox, and take ``m`` after it (counting from 0 in that cycle) starts at the
pins at ``12.5 ns x m + 20 ns`` after the framer's time 0. The 20 ns is the
delay from a take edge at phase 0 to its word at the pins in the behavioral
I/O models (*Converter I/O RTL*, section Gearbox).

Air frame 0 begins with take 32. Air symbol ``n`` of frame ``f`` is therefore
samples ``32 + 2 (356 f + n)`` and ``33 + 2 (356 f + n)``, and it starts at
the pins at ``F_f + n x 25 ns + 420 ns`` in the framer's time base. Before
take 32 the chain sends zero samples. As an example, the first pilot of air
frame 0 is taken in the framer's cycle 40 at phase 0 and starts at the pins
420 ns after the framer's time 0. Its second sample is taken in cycle 41 at
phase 1 and starts 12.5 ns later.

Takes, launches and symbols
---------------------------

Every later step follows ``sample_phase``. A sample is launched into the
shapers four cycles before the cycle that takes it, and it reaches the output
registers at the end of the cycle before its take. The launch for a take at
phase ``p`` therefore comes at phase ``p + 1`` (modulo 5), and phase 0 has no
launch. With take 32 at phase 0, the first sample of every symbol is taken at
phase 0 or 2, so symbols enter the shapers at phases 1 and 3.

=====  ======================  =================================  ===================
Phase  Take (sample of the     Launch (for the take 4 cycles on)  Also in this cycle
       symbol)
=====  ======================  =================================  ===================
0      first of symbol ``a``   none                               request decided
1      second of ``a``         first of ``a + 2``, symbol enters
2      first of ``a + 1``      second of ``a + 2``                request decided
3      second of ``a + 1``     first of ``a + 3``, symbol enters
4      none                    second of ``a + 3``
=====  ======================  =================================  ===================

A launch with a symbol entering is the chain's symbol strobe. The first 14
strobes after the release shift in no symbol (level 0), and the fifteenth
shifts in pilot 0 of air frame 0, whose first sample is take 32.

Pair bytes and air bytes
------------------------

Each pair goes into an 8-entry FIFO of 16-bit words in LUT RAM. Both
``fec_transmit`` blocks take its head together when ``in_ready`` is high, and
their encoders hold it until it is asked for.

The chain asks for air byte ``i`` of a frame three symbols before the symbol
that first needs it, which is data symbol ``floor(4i / 3)``. The request goes
to both streams at the strobe of frame position ``n``, for ``n`` from 13 to
352 except multiples of 4, which is 255 requests per frame. The request is
decided in the cycle before its strobe (phase 0 or 2) and leaves a register,
which keeps it off the path to the encoders' clock enables. Each air byte
leaves ``fec_transmit`` four cycles after its request and waits in a two-byte
queue in the mapper. It arrives one cycle before the strobe that loads its
first symbol.

For a byte on interleaver branch 0, which is on the air in the frame of its
codeword, the steps come at these times after its take time ``T``. ``T`` lies
on a cycle edge for an even data symbol and halfway between two for an odd
one.

=====================================================  ===============  ===============
Step                                                   Even symbol      Odd symbol
=====================================================  ===============  ===============
pair leaves the framer and enters the FIFO             13 cycles        13.5 cycles
request to ``fec_transmit``                            28 cycles        28.5 cycles
air byte out of ``fec_transmit``                       32 cycles        32.5 cycles
first symbol of the byte launched into the shapers     36 cycles        35.5 cycles
its first sample taken by the gearbox                  40 cycles        39.5 cycles
that sample's word starts at the DAC pins              420 ns           420 ns
=====================================================  ===============  ===============

A byte on branch ``b`` leaves ``b`` frames (8.9 us each) later. The
request finds its byte in the encoder when the pair arrives no more than 13
cycles after the framer's schedule, and the FIFO holds pairs that arrive up
to 14 cycles early. The framer's schedule sits in the middle of that window,
and at that schedule the FIFO holds at most 4 pairs.

Mapper and shaper
-----------------

The mapper's symbol register holds the next symbol for the shaper and is
loaded at every strobe after the run-in. Positions 0 to 15 load the pilot of
the stream (level 5 with the signs of the *Payload path* tables, and the
cover ``h`` on stream 1). Data symbol ``d`` takes its six bits from the first
one or two bytes of the queue at a place fixed by ``d mod 4``, and a byte
leaves the queue once its last bits are used. A 3-bit Gray code ``g`` maps to
the level index ``x = (g2, g2 ^ g1, g2 ^ g1 ^ g0)``, Gray to binary, and to the
4-bit level ``(~x2, x1, x0, 1)``, which is ``2x - 7``.

The shaper keeps the last eight levels of each component. Each launch reads
one entry per tap and component from ``shaping_table.mem`` at address
``64p + 8k + x``, where ``p`` is the sample's phase. With the tap fixed, each
entry bit is a function of four inputs, so yosys builds the tables as LUT
ROMs. A slot without a symbol clears its entry register by the synchronous
reset of the flip-flops. Two adder levels per half of the taps and a final
add with saturation to 10 bits follow, one register each, so a sample is in
the output register three cycles after the cycle of its table read.

Faults and restarts
-------------------

While running, the chain checks every cycle that ``dac_aligned`` is high, that
``sample_phase`` follows its own count from the release (0, 1, 2, 3, 4, 0 and
so on) and that ``sample_take`` is high exactly off phase 4. Any difference
is a phase fault. A byte fault is a pair offered while the FIFO is full, a
pair whose ``pair_first`` does not match its position, a request for a message
byte that has not reached the encoder, an air byte whose ``out_start`` does
not match its position, the two streams out of step, or a mapper queue that
runs dry or overflows. A fault asserts ``framer_reset``, which drops the frame
on the air and clears the chain, and the chain starts again on the gearbox
phase as after a reset. A realignment of the gearbox (a trim change or a
marker error) therefore ties the frame timing to the new phase. None of the
faults occurs in normal operation.

Reset
-----

``rst`` is the ``clk_dac`` domain reset. It clears the chain's state, and it
asserts ``framer_reset`` at once, combinationally, so the framer and the
ingress FIFO's read side enter reset even when the clock has stopped. The RAMs
are not cleared, since the FIFO pointers and the interleaver's ring flags make
their old contents unused. While ``rst`` is high ``sample_present`` is low
and nothing moves. From the first cycle after it, ``sample_present`` is high
and a take gets a zero sample until take 32 after the release.

Ports
-----

``tx_chain`` (parameter ``TABLE``, the path of ``shaping_table.mem`` for
``$readmemh``, ``rtl/tx/shaping_table.mem`` by default)

==================  =====  =====  ==============================================================
Port                Dir    Bits   Meaning
==================  =====  =====  ==============================================================
``clk``, ``rst``    in     1, 1   ``clk_dac`` and its domain reset
``framer_reset``    out    1      reset of the framer (``rst_framer`` of ``eth_ingress``),
                                  released on the gearbox phase
``pair_valid``      in     1      pair from the framer (``out_valid``), never refused
``pair_data0``      in     8      pair byte ``2k``, message byte ``k`` of stream 0
``pair_data1``      in     8      pair byte ``2k + 1``, message byte ``k`` of stream 1
``pair_first``      in     1      pair position 0 (``out_first``)
``dac_aligned``     in     1      ``aligned`` of ``dac_output``
``sample_take``     in     1      ``dac_output`` takes ``i0`` to ``q1`` in this cycle
``sample_phase``    in     3      gearbox phase, 0 to 3 with a take, 4 without
``sample_present``  out    1      high while ``rst`` is low
``i0``, ``q0``      out    10     stream 0 sample, two's complement
``i1``, ``q1``      out    10     stream 1 sample
``running``         out    1      framer released and the phase followed
``restarts``        out    8      restarts after a fault, saturating, cleared by ``rst``
``phase_errors``    out    8      phase faults, saturating
``byte_errors``     out    8      byte faults, saturating
==================  =====  =====  ==============================================================

The status outputs are not yet in the register map of the *Interface*
document.

``tx_mapper`` (parameter ``STREAM``) and ``tx_shaper`` (parameter ``TABLE``)

==================================  =====  =====  =======================================================
Port                                Dir    Bits   Meaning
==================================  =====  =====  =======================================================
``advance``                         in     1      mapper: the shaper takes the symbol, load the next one
``next_position``                   in     9      mapper: frame position of the symbol to load
``byte_valid``, ``byte_data``       in     1, 8   mapper: scrambled air byte from ``fec_transmit``
``level_i``, ``level_q``            out    4, 4   mapper: levels of the next symbol, odd, signed
``error``                           out    1      mapper: queue ran dry or overflowed
``launch``, ``launch_phase``        in     1, 1   shaper: a sample is launched, and its phase
``level_i``, ``level_q``            in     4, 4   shaper: the entering symbol at a phase-0 launch, 0 for none
``sample_i``, ``sample_q``          out    10     shaper: output registers
==================================  =====  =====  =======================================================

Resources and timing
--------------------

``make ooc-tx TX_SEED=n`` synthesizes ``tx_chain`` with both streams and
places and routes it out of context for 133 MHz, a third above ``clk_dac``.
At commit ``23f6d12`` every seed passed, from 153.8 to 165.0 MHz over seeds
1 to 4, and the run record *Transmit chain out of context* has the paths and
the fix that got there. The worst path is the frame position's increment
into the mappers' queues.

============================  ================  =====  =================  ======  ==========
Design                        LUT+carry cells   FF     LUT RAM            DP16KD  MULT18X18D
============================  ================  =====  =================  ======  ==========
``tx_chain``, both streams    2,235             1,152  4 write ports      2       0
============================  ================  =====  =================  ======  ==========

Synthesized without flattening (``synth_ecp5 -noflatten``, same commit), the
blocks take:

==================================  =====  =====  =====  ============
Block                               LUT4   CCU2C  FF     RAM
==================================  =====  =====  =====  ============
``tx_shaper``, each                 341    50     252
``tx_mapper``, stream 0             150    2      25
``tx_mapper``, stream 1             115    2      25
``rs_encoder``, each                237    8      147
``interleaver``, each               104    24     102    1 DP16KD
``scrambler``, each                 23            25
``tx_chain`` own logic              153    37     82     4 DPR16X4
==================================  =====  =====  =====  ============

The specification estimates 3,500 LUTs, 10 RAMs and 4 multipliers per stream
for the framer, encoder, interleaver, mapper and shaping. The chain without
the framer takes about 1,120 LUT and carry cells and one RAM per stream. The
framer sits in the ingress, and alone it synthesizes to 569 LUT4 and 585
CCU2C for both streams. The shaping needs no multiplier and no block RAM,
because each table read is a 4-input function.

Verification
------------

``make test-tx`` builds two Verilator models, each linked with the model
library, and runs them. A bench prints its seed and ``<name>: N passed, N
failed``. A pass is one check: one per air frame for its samples, one per
run between resets for the symbols and for the times of all takes, and one
per cycle in reset. The figures are from ``make -j2 lint-tx test-tx`` at
commit ``23f6d12``, which took 19 s from a clean build. ``make lint-tx`` runs
Verilator ``-Wall`` on the three modules, a yosys parse and check, and
regenerates the shaping tables into ``build/tx`` to compare them with the
committed files.

The benches stand in for ``dac_output`` with a model of its gearbox
interface. Its edges lie at ``10 ns x k + 5 ns x d`` for divider phase ``d``,
the DAC words start every 12.5 ns, the reported phase is the one that puts
each take's word on a word start, and after a reset the phase counts from 0
until the gearbox aligns. Except in the framer bench, the framer is a stand-in
that puts out pair ``k`` of frame ``f`` in its cycle ``890 f + 53 +
ceil(2.5 floor(4k / 3))``, as ``framer`` does.

==================  ===========================================================================  ===========
Bench               Checks                                                                       Result
==================  ===========================================================================  ===========
``tx_stream_tb``    481 frames: 20 idle, 60 random, 20 of constant ``55``, 20 of constant        500 passed
                    ``FF``, then random. Every sample of both streams against the model, every
                    symbol, every take at ``12.5 ns x m + 20 ns`` after the framer's time 0.
                    Idle frames: the first data symbols of stream 0 are (5, 3), (1, -7),
                    (-5, 1), (-7, -1), at least 48 distinct data symbols per stream, the same
                    in every frame. Constant frames: at least 48 distinct data symbols.
                    A second run (49 frames) with pairs 13 cycles late.                          64 passed
``tx_timing_tb``    40 resets, released in each of the five gearbox phases in both divider       764 passed
                    phases, with the gearbox aligning 0, 3, 6 or 9 cycles after the reset. Each
                    run: air frame 0 at the pins 420 ns after the framer's time 0, every take
                    on its time, three frames against the model. All ten phase and divider
                    cases seen.
``tx_reset_tb``     30 resets in mid-frame (2 to 6 frames after the previous one, 1 to 24        913 passed
                    cycles long), random and idle frames, and 10 one-cycle slips of the
                    gearbox phase. In reset: ``sample_present`` low, ``framer_reset`` high, no
                    strobe. After each reset: zero samples until the framer starts, a take in
                    the first cycle after the reset answered (10 cases), then the model from
                    frame 0. After each slip: one restart and one phase error, then the model
                    from frame 0 again.
``tx_framer_tb``    ``framer`` from ``rtl/eth`` with an empty ingress FIFO ahead of the chain:   57 passed
                    40 idle frames against the model, the idle checks above, no underrun in
                    the framer's ring.
==================  ===========================================================================  ===========

Each bench is also run with one bad input that only the chain sees, and must
fail with the line it names (``tb/tx/selfcheck.sh``). All five do.

===================  =========================================================  ===============================================
Bench                Bad input                                                  Caught by
===================  =========================================================  ===============================================
``tx_stream_tb``     one pair byte of frame 30 flipped                          samples of air frame 30 differ from the model
``tx_stream_tb``     pairs 14 cycles late                                       the chain restarts on a late message byte
``tx_timing_tb``     gearbox phase one step off for one reset                   air frame 0 at the pins after 430 ns, not 420
``tx_reset_tb``      one reset not given to the chain                           ``sample_present`` high in that reset
``tx_framer_tb``     one framer byte of frame 3 flipped                         samples of air frame 3 differ from the model
===================  =========================================================  ===============================================

What is not covered
-------------------

* The benches use a model of the gearbox interface, not ``dac_output`` with
  its PLL and serializers, so the 20 ns from a take to the pins is the
  converter testbench's figure and is not checked here. The chain and
  ``dac_output`` together are left to the top-level testbench.
* The framer bench sends idle frames only. Ethernet frames through the framer
  into the chain are left to the top-level testbench as well.
* Hold timing, the netlist after synthesis and the placement inside the full
  device. A change of the gearbox trim while running is left to the
  top-level testbench (``top-dac-trim``).
