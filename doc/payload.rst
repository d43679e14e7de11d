Payload path
============

The payload path carries Ethernet frames from the near RGMII port to the far
one over both streams. The ingress cuts each frame into chunks of at most 127
bytes and packs them into a codeword pair of 478 message bytes per air frame.
Each stream codes its half of the pair with RS(255,239), passes the codeword
through a convolutional byte interleaver, scrambles the bits and maps them
onto 340 symbols of 64-QAM behind 16 pilots. The receiver slices, descrambles,
deinterleaves and decodes, and the egress rebuilds the frames and sends each
one at a fixed delay after a reference time that depends neither on the
interleaver branch, nor on the pipeline, nor on where the frame arrived in the
air frame.

This document is normative for the bit-exact model and the RTL. The model
units are ``rs``, ``interleaver``, ``scrambler``, ``qam``, ``framing`` and
``payload`` in ``model/include/bedrock/``, and their entry points are listed
at the end.

Air frame
---------

Both streams send frames of 356 symbols at 40 MBd, aligned with each other.
Symbol ``n`` of air frame ``f`` starts at ``F_f + n x 25 ns``, where ``F_f`` is
the start of the frame's first pilot, and a frame lasts 8.9 us.

===========  =========  ==================================================
Symbols      Count      Content
===========  =========  ==================================================
0 to 15      16         pilots, not scrambled
16 to 355    340        data, 2,040 bits, one codeword of 255 bytes
===========  =========  ==================================================

The data bits of a frame are the 255 interleaved and scrambled codeword
bytes, byte 0 first and every byte MSB first. Data bit ``m`` (0 to 2,039)
goes to symbol ``16 + floor(m / 6)``. Of the six bits of a symbol the first
three are the Gray code of the I level and the last three that of the Q
level, each MSB first. Three bytes fill four symbols exactly, so byte
``i`` of the frame starts in data symbol ``floor(4i / 3)``.

================  ======  ======  ======  ======  ======  ======  ======  ======
Gray code         000     001     011     010     110     111     101     100
Level             -7      -5      -3      -1      +1      +3      +5      +7
================  ======  ======  ======  ======  ======  ======  ======  ======

For example the bytes ``BF 03 82`` are the bits ``101111 110000 001110
000010`` and become the symbols ``(+5, +3)``, ``(+1, -7)``, ``(-5, +1)`` and
``(-7, -1)``.

The mapper sends levels as 4-bit signed odd integers. In the receiver a
level ``L`` sits at ``L x 2^11`` in Q0.15, and the hard slicer decides each
component on its own as ``L = 2 floor(v / 2^12) + 1``, limited to -7 and +7.
A value exactly on a decision boundary therefore goes to the upper level
(``v = 0`` gives +1, ``v = 4096`` gives +3). The carrier unit's slicer uses
the same rule.

The pilots are QPSK at level 5 on both components. Stream 1 uses stream 0's
sequence multiplied by a cover ``h``, which has two plus and two minus signs
on each residue of ``n`` modulo 4, so the two sequences are orthogonal on
every residue class.

=====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
n      0     1     2     3     4     5     6     7     8     9     10    11    12    13    14    15
=====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
sI     \+    \+    \-    \+    \-    \-    \+    \+    \-    \+    \+    \-    \-    \-    \+    \-
sQ     \+    \-    \+    \+    \-    \+    \-    \-    \-    \-    \+    \+    \+    \-    \-    \+
h      \+    \+    \+    \-    \+    \-    \-    \+    \-    \+    \-    \+    \-    \-    \+    \-
=====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====

``p0[n] = 5 (sI[n] + j sQ[n])`` and ``p1[n] = h[n] p0[n]``.

Codeword pair
-------------

The message bytes of one air frame on both streams form the codeword pair of
478 bytes. Pair byte ``t`` (0 to 477) goes to stream ``t mod 2`` as message
byte ``t div 2``, which is also its codeword byte. Both bytes of a pair
position ``k = t div 2`` therefore travel in the same symbols of the two
streams. The receiver merges the two decoded messages back in the same
order.

Reed-Solomon code
-----------------

Each stream uses RS(255,239) over GF(256) with the field polynomial
``x^8 + x^4 + x^3 + x^2 + 1`` (``0x11D``) and ``alpha = 0x02``. The
generator is ``g(x) = (x - alpha^0)(x - alpha^1) ... (x - alpha^15)``, whose
coefficients from ``x^16`` down to ``x^0`` are::

    01 3B 0D 68 BD 44 D1 1E 08 A3 41 29 E5 62 32 24 3B

The code is systematic. Codeword byte 0 is the coefficient of ``x^254`` and
byte 254 that of ``x^0``. Bytes 0 to 238 are the message, and bytes 239 to
254 are the remainder of ``m(x) x^16`` divided by ``g(x)``, with byte 239 the
coefficient of ``x^15``. A message of zero bytes has zero parity. A message
whose bytes are ``0, 1, 2, ... , 238`` has the parity::

    3D 4A 1D AC CC 4A 4C AA 43 48 8E 7B 4F 65 59 C4

The decoder corrects errors only, up to 8 bytes. It computes the syndromes
``S_j = r(alpha^j)`` for ``j = 0 .. 15``. If all are zero the codeword is
passed as it is. Otherwise Berlekamp-Massey gives the error locator
``Lambda(x)`` of degree ``L``, a Chien search over all 255 positions finds
its roots (byte ``i`` has the locator ``X = alpha^(254-i)``), and Forney's
formula gives each error value as ``e = X Omega(X^-1) / Lambda'(X^-1)`` with
``Omega(x) = S(x) Lambda(x) mod x^16`` and ``S(x) = S_0 + S_1 x + ... +
S_15 x^15``. The codeword is uncorrectable when any of these holds:

* ``L`` is above 8, or ``Lambda`` has a nonzero coefficient above ``x^L``
* the Chien search finds a number of roots other than ``L``
* ``Lambda'(X^-1)`` or an error value is zero at a root

An uncorrectable codeword leaves the decoder exactly as it came in, with the
uncorrectable flag set. Otherwise the decoder reports the number of bytes it
corrected. A received word with more than 8 errors can lie within 8 bytes of
another codeword, and is then decoded to that codeword without a flag. The
error-rate runs found no such case. The decoder's latency is fixed at two frames,
as the specification gives, and the egress relies on it.

Interleaver
-----------

A convolutional byte interleaver with ``I = 5`` branches and ``M = 51`` sits
between the encoder and the scrambler of each stream. Codeword byte ``i``
enters branch ``i mod 5``. Branch ``b`` of the interleaver delays its bytes by
``b x 255`` byte periods (``b`` frames) and branch ``b`` of the deinterleaver
by ``(4 - b) x 255``, so every byte is delayed by ``I(I-1)M = 1,020`` byte
periods, exactly four frames. Because 255 is a multiple of 5, byte 0 of every
codeword enters branch 0, and a byte keeps its position in the frame:
codeword ``c`` byte ``i`` is on the air in frame ``c + (i mod 5)``, and it
leaves the deinterleaver in receive frame ``c + 4`` at position ``i``.

Every delay cell holds zero after reset. The receiver resets its
deinterleaver at a frame start, and its first four output codewords after
that reset are incomplete, so they are not passed on.

Scrambler
---------

Each stream has an additive scrambler on the data bits between the
interleaver and the mapper, and the descrambler sits between the slicer and
the deinterleaver. It is a 15-bit Fibonacci register ``r[14:0]`` for
``x^15 + x^14 + 1``. For every data bit, ``fb = r[14] xor r[13]``, the bit is
XORed with ``fb`` and the register shifts to ``{r[13:0], fb}``. The register
is loaded with the stream's seed before the first data bit of every frame,
so every frame uses the first 2,040 bits of the same sequence. Pilots are not
scrambled.

=======  ======  ============================================  ======================
Stream   Seed    First 32 bits                                 First bytes
=======  ======  ============================================  ======================
0        4A80    1011 1111 0000 0011 1000 0010 0000 1001       BF 03 82 09 0C 36
1        1C35    0100 1000 1011 1111 1011 0011 1000 0001       48 BF B3 81 A9 05
=======  ======  ============================================  ======================

An idle link must send the scrambler sequence, never a constant symbol. The
idle pair is all zero bytes, a zero message has zero parity and the delay
cells start at zero, so every data symbol would be ``(-7, -7)`` without the
scrambler. That gives the timing loop no transitions and the unmixer a
rank-one input. With the scrambler the data symbols of an idle frame are
exactly the mapped sequence, on stream 0 beginning with ``(+5, +3)``,
``(+1, -7)``, ``(-5, +1)`` and ``(-7, -1)``, and constant Ethernet payload is
broken up the same way. The idle stream repeats every frame, so its spectrum
has lines 112.4 kHz apart.

Chunks
------

Ethernet frames, from the destination address through the FCS, travel in
chunks. Every chunk starts with a header byte.

==========  ==========================================================
Header      Meaning
==========  ==========================================================
``0x00``    idle, a one-byte filler
bit 7       last flag, set on the chunk that holds the frame's last byte
bits 6..0   number of frame bytes that follow (the payload), 1 to 127
``0x80``    cut marker, ends a frame cut at 9,216 bytes
==========  ==========================================================

The first chunk of a frame carries two more bytes right after its header,
the frame's ingress wait as an unsigned 16-bit number, big-endian, in units
of 1/16 ``clk_dac`` cycle (12 integer and 4 fraction bits), saturating at
``0xFFFF``. Its payload follows them, and the length field does not count
them. Three rules govern where chunks go.

1. Chunks never cross a codeword pair, so pair byte 0 is always a header.
2. A first chunk never begins at pair byte 0. When a frame could start
   there, byte 0 is an idle byte and the first chunk begins at byte 1.
3. After a frame's first chunk, its chunks follow one another without idle
   bytes, except idle bytes that fill the end of a pair.

With these rules the kind of every chunk is known from its own pair. A
header at pair byte 0 begins a continuation chunk, and so does a header right
after a chunk without the last flag. A header after an idle byte or after a
last chunk begins a first chunk. The egress can therefore find every header
in the first good pair after an uncorrectable one.

As an example, take a 300-byte frame whose SFD arrives 3.0 us after the start
of air frame 2 on an idle link. Its 127th byte is in the FIFO at 4.016 us, and
the next pair position is ``k = 109`` (pair bytes 218 and 219) at 4.025 us.
The first frame byte is pair byte 221, which is taken at 4.050 us, so the
wait is 1.050 us or 105.0 ``clk_dac`` cycles (``0x0690``).

==========  ====================  ==============================================
Pair        Bytes                 Content
==========  ====================  ==============================================
2           0 to 217              idle
2           218 to 347            ``7F 06 90`` and frame bytes 0 to 126
2           348 to 475            ``7F`` and frame bytes 127 to 253
2           476, 477              ``01`` and frame byte 254 (room for one byte)
3           0 to 45               ``AD`` (last, 45) and frame bytes 255 to 299
3           46 to 477             idle
==========  ====================  ==============================================

Ingress
-------

The ingress writes frame bytes into a FIFO of 16,384 bytes as they arrive
and the framer reads them as pair bytes. The rules below use the times of
this model.

**Arrival.** A frame's SFD arrives at time ``s``, and its byte ``j`` (0 for
the first byte of the destination address) is in the FIFO at
``s + 8 ns x (j + 1)``. The frame's end is known when its last byte is in
the FIFO.

**Take.** The framer takes pair bytes ``2k`` and ``2k + 1`` of air frame ``f``
together, at the start of the data symbol that holds the first bit of
codeword byte ``k``::

    T(f, t) = F_f + (16 + floor(4 floor(t / 2) / 3)) x 25 ns

It takes no byte during the parity bytes and the pilots. Pair bytes 476 and
477 go at symbol 333 and the next pair's bytes 0 and 1 at symbol 372, so that
gap is 39 symbols (0.975 us).

**Admission.** When a frame's SFD arrives while the FIFO holds more than
16,384 - 9,216 = 7,168 bytes, the frame is refused whole and counted as an
overflow. Every admitted frame therefore fits. The fill is the number of
bytes of admitted frames that have arrived, less those that have been taken,
each byte at its own take time. A chunk that is only partly taken at the SFD
therefore still counts its remaining bytes.

**Runts and long frames.** A frame of fewer than 64 bytes is removed when its
end arrives and counted. It never reaches a chunk, because a chunk of a frame
shorter than 127 bytes waits for the frame's end. Of a frame longer than
9,216 bytes only the first 9,216 are kept. The ingress knows it is cut when
its byte 9,216 (the 9,217th) arrives, sends its 9,216 bytes without a
last flag and then the cut marker ``0x80``, and counts it.

**Head of the FIFO.** The head frame is the oldest admitted frame not yet sent
completely. A frame leaves the head when the framer takes its last byte (or
the cut marker). Its start time ``a`` is its SFD time or the time the
previous frame left the head, whichever is later.

**Chunk decision.** At every pair byte ``p`` of air frame ``f`` that is not
inside a chunk, with ``T = T(f, p)``, the framer decides as follows. ``H`` is
3 for a frame's first chunk and 1 otherwise, and the room is ``R = 478 - p``.

1. With no head frame, or a head frame shorter than 64 bytes whose end has
   not arrived, the byte is idle.
2. When the head frame is cut and all 9,216 of its bytes are sent, the byte is
   the cut marker once the cut is known. Until then it is idle and counted as
   a stall.
3. When the head frame has not started and ``p = 0``, the byte is idle.
4. When ``R < H + 1``, the byte is idle, and so is the rest of the pair.
5. The chunk may start when the frame's end (or cut) is known, or when at
   least 127 of its unsent bytes are in the FIFO. Otherwise the byte is idle.
6. The chunk's length is the least of 127, ``R - H`` and, when the end is
   known, the number of unsent bytes. The last flag is set when the end is
   known, the frame is not cut and the chunk takes all of its unsent bytes.
7. A first chunk carries the wait
   ``W = min(0xFFFF, floor((T(f, p + 3) - a) / 0.625 ns))``, measured to the
   take of the frame's first byte at pair byte ``p + 3``.

Once a frame has started, rule 5 always holds for its next chunk, so rule 3
of the chunk placement holds. Its first chunk started with at least 127 bytes
in the FIFO, the framer takes at most two bytes per 25 ns (12.5 ns per byte)
while the port delivers one per 8 ns, and a pair boundary adds at least
0.975 us, or 121 more bytes, before the next chunk. The model counts any
violation as a stall. The largest wait is about 2.1 us (3,304 units), far
from saturation.

=================  =========================================================
Ingress counter    Counts
=================  =========================================================
``frames``         frames whose SFD arrived
``forwarded``      frames sent completely, cut frames included
``runts``          frames under 64 bytes, dropped
``oversize``       frames over 9,216 bytes, cut
``overflow``       frames refused at the SFD for lack of FIFO room
``fcs_errors``     admitted frames of 64 to 9,216 bytes with a bad FCS, sent all the same
``chunks``         chunk headers sent, cut markers included
``idle_bytes``     idle bytes sent
``stalls``         chunks of a started frame that were not ready, never expected
=================  =========================================================

Egress
------

The egress takes the decoded pairs in order. With each pair come an ok flag,
clear when either codeword was uncorrectable, and the stamp ``sigma``, the
time of the first pilot symbol of the receive frame in which the pair left
the deinterleaver. The reference time of pair byte ``t`` is its slot in the
deinterleaved stream::

    r(t) = sigma + (16 + floor(4 floor(t / 2) / 3)) x 25 ns

which is a fixed four frames after ``T(f, t)`` plus the air and front-end
delay, whatever branch the byte took. The decoder delivers pair byte ``t`` at
``r(t) + 17.8 us``.

**Parsing.** The egress walks each pair from byte 0, skipping idle bytes and
telling first chunks from continuation chunks by the placement rules. A first
chunk starts a frame and a last chunk ends it.

**Release.** A frame's first byte is pair byte ``p + 3`` of its first chunk.
The frame is released at::

    R = r(p + 3) - W x 0.625 ns + D,    D = 120.6 us

Its SFD goes out on the first ``clk_sys`` edge at or after ``R``, and frame
byte ``j`` follows at ``SFD + 8 ns x (j + 1)``. ``D`` is a constant of the
design. The RTL converts ``W`` to ``clk_sys`` time at the nominal ratio 5/4.

**Dropping.** After reset, after an uncorrectable pair, when the decoder
loses lock and after a format error, the egress drops continuation chunks up
to and including the next chunk with the last flag, and counts them. These
are the rest of a frame whose start was lost. A first chunk ends the dropping
and starts a frame, because the placement rules tell it apart in any good
pair. The cut marker is dropped like a continuation chunk. Reset is the case
of decoder lock, so on an idle link the first frame after lock or after a
loss passes whole.

For example, after an uncorrectable pair a good pair that begins ``7F`` and
127 bytes, then ``85`` and 5 bytes, then ``C0 00 40`` and 64 bytes, loses the
first two chunks, which are continuation chunks, and the egress counts them.
The third header follows a last chunk, so it begins a first chunk, and its
64-byte frame is released as usual.

**Loss of a frame in progress.** A pair lost while a frame is in progress
takes the rest of that frame with it. The loss is known at ``lambda``, the
time the lost pair's byte 0 would have left the decoder (for a loss of lock,
the time the first missing pair was due). A frame whose SFD went out at or
before ``lambda`` is aborted. Its bytes from earlier pairs are sent, then four
bytes equal to the complement of the correct FCS over them, with ``TX_ER``
asserted on those four. A frame whose SFD was not yet out is dropped without
a trace on the port and counted.

**Receive stop.** An ADC domain reset stops the decoders at once, usually in
the middle of a pair. The egress then ends the frame on the port after the
bytes it has sent by then, closes it with four bytes of the complement FCS
under ``TX_ER``, and counts it as aborted. Every frame whose preamble has not
started is dropped and counted, whether its pairs were decoded or not, and
the cut pair is discarded. After the stop the egress drops continuation
chunks up to and including the next last chunk, as after reset. A loss of lock in a fade, with
the ADC clocks running, follows the rule above instead.

**Cut frames.** Only a cut frame reaches 9,216 bytes without a last chunk. The
egress ends it at once like an aborted frame (four complement FCS bytes with
``TX_ER``) and counts it as cut. The cut marker that follows closes it.

**Format errors.** A chunk that runs past the pair's end, a first chunk while
a frame is in progress or of length 0, a continuation chunk without a frame in
progress, a frame growing past 9,216 bytes, the cut marker where no cut frame
has ended, and anything other than the cut marker where one has are format
errors. Each is handled as a lost pair at the time its header leaves the
decoder. A chunk that runs past the pair's end ends the pair. Any other such
chunk counts as dropped, and when it carries the last flag the dropping ends
with it. While the egress is dropping, a chunk that runs past the pair's end
is not counted as a format error. Format errors arise only when a codeword is
decoded wrongly.

**Port spacing.** Each frame's SFD comes at least ``8 ns x (n + 20)`` after
that of a frame of ``n`` bytes before it, which leaves the interframe gap and
the preamble, where ``n`` counts the bytes as sent. SFDs at the port are as
far apart as the frames' start times ``a`` at the ingress. Two start times
are either two SFDs at the near port, which Ethernet already keeps this far
apart, or the second is the time the first frame left the head of the FIFO.
A frame of 64 bytes or more takes at least 1 us to pass the framer (two bytes
per 25 to 50 ns), more than the 672 ns that 64 bytes need. An aborted frame
is at most four bytes longer than the frame was, which the same margin
covers. The model counts a violation as late.

==================  =========================================================
Egress counter      Counts
==================  =========================================================
``pairs``           pairs received
``pairs_lost``      pairs with an uncorrectable codeword
``frames``          frames ended normally
``fcs_errors``      of those, frames with a bad FCS (passed through)
``aborted``         frames ended with ``TX_ER`` after a loss
``dropped``         frames in progress dropped before their SFD
``cut``             cut frames ended with ``TX_ER``
``chunks_dropped``  chunks dropped after a loss or for a format error
``format_errors``   chunks that do not fit the frame state
``late``            bytes or SFDs behind the release schedule, never expected
==================  =========================================================

Latency
-------

For a frame with start time ``a`` (SFD, or head of the FIFO if later) the
framer takes the first byte at ``a + W``, and ``r`` of that byte is four
frames plus the front-end delay ``A`` after the take. The SFD therefore goes
out at ``a + 35.6 us + A + D``, rounded up to a ``clk_sys`` edge, and the
latency is the same for every frame. Only the 0.625 ns resolution of ``W``
and the final rounding remain.

``D`` must cover the decoder and the longest time that any byte spends
between its arrival at the ingress and its turn on the port. It is built from
the specification's latency budget.

==================================================  ==========================  ========
Item of ``D``                                       Arithmetic                  us
==================================================  ==========================  ========
RS decoder                                          two frames, 2 x 8.9 us      17.8
Ingress, chunk filling, slot wait, crossings        127 x 8 ns and the gap      2.5
Egress wait for a 9,216-byte frame                  9,216 x (18.78 - 8.00) ns   99.3
Guard for pilot and parity gaps                                                 1.0
``D``                                                                           120.6
==================================================  ==========================  ========

The egress wait follows from the rates. A long frame fills 474 of the 478
bytes of a pair, so its bytes come at 8.9 us / 474 = 18.78 ns each and leave at
8 ns each, and its last byte must wait 9,216 x 10.78 ns = 99.3 us. ``D`` is
15,075 ``clk_sys`` cycles. The total is 35.6 us (interleaver and
deinterleaver, 1,020 x 34.9 ns) plus 1.0 us (``A``) plus 120.6 us, or
157.2 us, which is 42.8 us below the specification's limit of 200 us.

The model confirms the budget. Over 9,216-byte frames whose SFDs step through
the air frame in 5 ns steps, the least time from a byte leaving the decoder to
its turn on the port is 1.864 us, so the longest residence is 100.94 us
against the 102.8 us that ``D`` allows. With ``D = 118.7 us`` 363 bytes of
those frames reach the port's turn before they leave the decoder, and with
118.8 us none do.

Measured figures
----------------

The figures below come from ``build/model/bin/fec_payload`` and
``build/model/bin/fec_ber`` at commits ``89f9618``, ``4825c1a`` and ``cb173bf``,
and the run records in ``runs/`` give the full output. ``fec_payload`` gives
the same figures at ``882894c``, after the admission fix.

=================================================  =================================
Figure                                             Value
=================================================  =================================
RS data field                                      429.66 Mb/s
Ethernet rate, 1,518-byte frames back to back      425.31 Mb/s
Ethernet rate, 64 and 9,216-byte frames            409.46 and 426.16 Mb/s
Latency, single frames at random offsets           157.2000 to 157.2085 us (8.5 ns)
Latency before the ``clk_sys`` rounding            157.2000 to 157.2006 us (0.6 ns)
Latency, back-to-back frames of random lengths     157.2000 to 157.2070 us (7.0 ns)
Latency, 9,216-byte frames at every 5 ns offset    157.2000 to 157.2070 us (7.0 ns)
Spread without the wait field                      1.53 us
Spread with release from the byte's air slot       35.6 us
Post-RS bit error rate of 1e-7, AWGN, hard         about 22.85 dB Es/N0
=================================================  =================================

The spread at the port is the ``clk_sys`` rounding plus one wait unit, and
every frame lies within 4.3 ns of the middle of the range, inside the
specification's ±8 ns. Every interleaver branch and every eighth of the air
frame shows the same range. The model takes the wait and the stamps as exact times, so the
phase trackers of the RTL are not covered here.

Model interface
---------------

Time in the model is in picoseconds (``int64_t``). Every unit is in namespace
``bedrock``.

===================================================  ===========================================================
Entry point                                          Behaviour
===================================================  ===========================================================
``rs_encode(message, codeword)``                     239 bytes in, 255 out
``RsEncoder::push``, ``parity(i)``                   byte-serial encoder, parity byte ``i`` after 239 pushes
``rs_decode(codeword)``                              in place, returns ``corrected`` and ``uncorrectable``
``rs_syndromes``, ``rs_generator``, ``gf_mul`` ...   field and code functions
``Interleaver::step``, ``Deinterleaver::step``       one byte in and out, first byte after ``reset`` on branch 0
``Scrambler::reset``, ``step``, ``byte``             load the seed, one sequence bit, one byte XORed MSB first
``map_bits``, ``demap``, ``gray_level``              6 bits to a symbol and back, 3-bit code to a level
``slice_component``, ``slice``                       Q0.15 to levels by the rule above
``pilot(stream, n)``                                 ``p0`` or ``p1``
``FrameTransmitter::frame``                          one codeword to 356 symbols
``FrameReceiver::frame``                             356 symbols to the codeword of four frames earlier,
                                                     false for the first four frames after ``reset``
``split_pair``, ``merge_pair``                       pair bytes to the two messages and back
``Ingress::push``, ``pair``                          frames with SFD times in, one pair per call out,
                                                     ``records()`` gives each frame's start, take and wait
``Egress::pair``, ``lose_lock``, ``take_frames``     pairs with ok flag and stamp in, port frames out
===================================================  ===========================================================

``Ingress::pair`` builds the pair of air frame ``air_frame()`` with
``F_f = air_phase_ps + f x 8.9 us``, and frames must be pushed before the
pairs that take them. ``Egress::pair`` takes the stamp ``sigma`` of the pair.
A port frame gives its bytes, its SFD time, the index ``error_from`` of the
first byte sent with ``TX_ER`` (-1 for none) and how it ended.
