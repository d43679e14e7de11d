Ethernet payload RTL
====================

The payload RTL carries Ethernet frames between the RGMII port and the codeword
pairs, in both directions. On the way in, ``rgmii_rx`` and ``mac_rx`` turn the
RGMII pins into frame bytes in ``clk_eth_rx``, ``ingress_fifo`` holds them in
16 KB of block RAM, and ``framer`` builds the pairs of chunks in ``clk_dac``,
with ``phase_tracker`` giving it the phase of ``clk_eth_rx``. On the way out,
``egress`` takes the decoded pairs in ``clk_sys``, rebuilds the frames in a
second 16 KB ring and releases each one at its fixed time, and ``mac_tx`` and
``rgmii_tx`` send it. The chunk format, the ingress and egress rules and the
latency reference are those of the *Payload path* document, and the model
units ``Ingress`` and ``Egress`` are the reference for every byte and every
release cycle. The sources are in ``rtl/eth``, the testbenches in ``tb/eth``.

The blocks are grouped in two cores and their pin wrappers. ``eth_ingress``
is ``rgmii_rx`` and ``eth_ingress_core`` (MAC receive, FIFO, tracker,
framer). ``eth_egress`` is ``eth_egress_core`` (egress, MAC transmit) and
``rgmii_tx``. ``ingress_counters`` turns the receive events into ``clk_sys``
counters. Every sequential block has an active-high reset that asserts at
once and is released on its clock, as the top-level reset controller
delivers it.

Times
-----

The framer and the egress do their timing arithmetic on 32-bit counts of
125 ps, which we call units. In ``clk_dac`` a cycle is 80 units, in
``clk_sys`` 64, a byte at 8 ns is 64 and a symbol 200. The unit is fine
enough that every rule of the payload document becomes exact integer
arithmetic. The ingress wait of 1/16 ``clk_dac`` cycle is 5 units, and it
converts to ``clk_sys`` at the nominal 5/4 as exactly 5 units. Each core keeps
its own counter of units from its reset (``time_now``), and differences are
taken modulo 2^32, which holds for times within 0.27 s of each other.

Receive and ingress
-------------------

``rgmii_rx`` takes the five receive lines in IDDRX1F cells clocked by
``clk_eth_rx`` itself, since the PHY adds the 2 ns clock delay. The rising
edge carries the low nibble and RX_DV, the falling edge the high nibble and
RX_DV xor RX_ER, and one byte per cycle leaves a register. ``mac_rx`` starts a
frame on the byte 0xD5 after a byte 0x55, both with RX_DV, and ends it when
RX_DV falls. It checks the FCS over all frame bytes against the CRC residue
0xDEBB20E3, and RX_ER anywhere in the frame also marks it bad. Between frames
it keeps the PHY's in-band status (link, speed, duplex) for ``RGMII_STATUS``.
Outside a frame, RX_DV high on anything but preamble bytes is skipped until
RX_DV falls, so after a reset the ingress never starts in the middle of a
frame. The byte history that finds the delimiter is not reset, so a delimiter
in the first cycle after a reset is taken when the preamble came during it.

At the delimiter the FIFO's write side admits the frame if the write side was
out of reset when the delimiter was at the pins and the FIFO holds at most
16,384 - 9,216 = 7,168 bytes, so every admitted frame fits. The delimiter flag
reaches the FIFO three ``clk_eth_rx`` cycles after its low nibble is taken at
the pins, and the admission looks back over those three cycles. Otherwise the frame is refused and counted as
dropped. The fill is the write address less the read address that comes back
in Gray code, and the admission flag is registered, so the fill it uses is up
to four ``clk_eth_rx`` cycles old. The read address moves as the framer reads
bytes, while the model counts a chunk's bytes as sent when it decides the
chunk, so near the limit the RTL can refuse a frame that the model admits. The
difference is at most one chunk and a few bytes, and the testbenches keep the
fill well away from the limit at every delimiter. Admitted bytes go into
the RAM as they arrive. A frame that ends under 64 bytes is taken back by
setting the write address back to its start, which frees its room at once, as
the model does. At the 9,217th byte the frame is cut, and its remaining bytes
are ignored.

The read side learns of a frame only from its records. A frame of 127 bytes
or more writes a start record (its delimiter stamp, the 16-bit count of
``clk_eth_rx`` cycles) at its 127th byte and an end record (length, cut flag)
at its end or cut. A frame of 64 to 126 bytes writes one whole record at its
end, and a runt writes none. Runts are therefore invisible to the framer,
which matches the model, where a runt at the head of the FIFO only makes idle
bytes that would be idle anyway.

Phase tracker
-------------

The tracker in ``clk_dac`` samples the 16-bit Gray count of ``clk_eth_rx``
cycles through two flops on the rising edge, and the parity of the same
count, a flop beside the Gray count in ``clk_eth_rx``, through two flops on
the falling edge. A third flop, on the rising edge and without logic in front
of it, hands the parity on, so the only half-cycle path is a flop to a flop.
Half a ``clk_dac`` cycle is 5/8 of an ``clk_eth_rx`` cycle, so the count moves
on by 0 or 1 between the two samples, and the parity tells which. The rising
sample puts the true phase in the bin from the count to the count plus one,
with its middle at the count plus 1/2. The falling sample, 5/8 of a cycle
later, puts it at the count plus the move plus 1/2 - 5/8. The mean of the two
is the count plus 3/16 if the count did not move and plus 11/16 if it did, and
a second-order loop (24 fraction bits) pulls a local estimate, which advances
by about 1.25 cycles per ``clk_dac`` cycle, towards it. The proportional and
integral gains start at 2^-2 and 2^-5 and narrow every 256 cycles, to 2^-8
and 2^-17 after 768 cycles, which gives a damping of 0.7, a time constant of
about 5 us and a noise bandwidth of 147 kHz, so the loop averages its targets
over about 3.4 us. The error is registered twice, so the loop acts on an
error one cycle old. The estimate leaves with 6 fraction bits, that is in
units (an ``clk_eth_rx`` cycle is 64 units). ``TRACKER_STATUS`` is set after
2,048 cycles in the final gains with every error below one cycle.

At an exact 5:4 ratio the rising edges of four cycles fall on four phases a
quarter cycle apart and the falling edges half-way between them, so the eight
samples cut the cycle into eighth-cycle (1 ns) bins, and the loop settles on
the middle of the bin that holds the true phase. The bias is then at most
1/16 cycle (0.5 ns). When the clocks drift apart, the bins sweep past the
true phase, but at 20 ppm a sample takes 50 us to cross one bin, far longer
than the loop averages. The estimate therefore follows the bias as it ramps
over ±0.5 ns and steps back by 1 ns each time a sample crosses a count edge.
The bias shrinks only from about 100 ppm on, where a sample crosses a bin in
10 us, a few times the averaging window. The bound below therefore holds at
every offset within ±200 ppm.

=================================================================  ==========
Term                                                               ns
=================================================================  ==========
Bias, half an eighth-cycle bin                                     ±0.50
Overshoot of the loop (21% at damping 0.7) after a 1 ns step       ±0.21
Estimate truncated to 1/64 cycle, about its mean                   ±0.06
Falling sample off mid-cycle, half of 0.1 + 0.3 ns                 ±0.20
Total, against the specification's ±1.0                            ±0.97
=================================================================  ==========

The last term needs a word. If the falling sample is taken ``e`` later than
half-way between two rising samples, the eight bins are alternately 1 ns plus
and minus ``e`` wide, and the bias grows to half the wider one. Two things
move it. The falling edge of ``clk_dac`` may be off mid-cycle. ``clk_dac`` comes
from CLKDIVF, which toggles on rising edges of ``eclk_dac``, so its high and
low times are both one ``eclk_dac`` period, and we assume at most 0.1 ns for
the difference of the rise and fall delays through the divider and the clock
tree, which the timing model does not give. And the parity's path to its first
flop may differ from the Gray bits' paths to theirs. The crossing table of the
specification allows 0.3 ns between them, and the out-of-context route of the
ingress core gives at most 0.21 ns (run record *Ingress phase tracker*).
Differences among the Gray bits themselves only smear the bins' edges, since
a different bit changes at each count, and do not add to the bound.

The bench ``tracker_tb`` measures at most 0.82 ns, with the falling sample
moved by the full 0.4 ns either way, and 0.63 ns with path delays drawn at
random within 0.3 ns. With equal path delays the mean estimate is the same as
with rising-edge samples alone, so the mean latency does not move.

When the framer takes a start or whole record, it converts the stamp ``S`` to
``clk_dac`` time as ``now - (E - S) + DELAY_U``, where ``E`` is the tracker's
estimate, and calls the result the frame's delimiter time ``s``. The
difference ``E - S`` is in units at the nominal rate, so a stamp converted
late carries 125 ps of error per 2 us of age at 250 ppm. A record is taken
within about a microsecond of the delimiter whenever the frame is not queued,
and the delimiter time of a queued frame does not enter its wait, which runs
from the time the previous frame left the FIFO head.

Framer
------

The framer decides every pair byte ``p`` of air frame ``f`` at its take time
``T = F + 200 (16 + floor(4k/3))`` units, ``k = floor(p/2)``, by rules 1 to 7
of the payload document's chunk decision. Air frame 0 starts when the
framer's reset ends, and frame ``f`` 71,200 units (890 cycles) later. Arrival
is not sensed but computed from ``s``, exactly as the model counts it: byte
``j`` of the head frame is in the FIFO from ``s + 64 (j + 1)``. The framer
therefore needs two compares per decision, of ``T`` with ``t_full = s + 64
(sent + 127)`` (the next 127 bytes are in) and with ``t_end = s + 64 n``
(the end is known, ``n`` the length, or 9,217 for a cut frame), and its
decisions are the model's for delimiter times ``s``.

``DELAY_U`` (1,600 units, 200 ns) moves ``s`` later than the true delimiter
by enough that every byte and record the computed arrival counts has really
reached the read side. The write pipeline, the Gray crossing and the RAM's
three-cycle read take about 70 ns, and the testbench still passes with
``DELAY_U`` at 600 and fails at 500, so 1,600 leaves 125 ns. The delay adds
200 ns to the link latency and moves nothing else, because every frame's wait
and take move together.

The wait of a first chunk is ``min(0xFFFF, floor((T(p + 3) - a) / 5))``, with
``a`` the later of ``s`` and the take time of the last byte of the frame that
left the head before. The framer keeps the wait ready before the decision, so
that a first chunk costs the engine no more cycles than another chunk. Every
take time lies on a symbol (200 units), and a symbol is exactly 40 wait units,
so the wait to any take is the wait to the engine's current symbol plus 40 for
each symbol on. The engine counts 40 per symbol in ``engine_wait``. When a
frame leaves the head, its last take becomes the origin ``ready_base``, which
is minus ``engine_wait`` at that take, so a queued frame's wait needs no
division. For a delimiter time ``s``, the division by 5 runs once, when the
record is converted, on the distance from the engine's take time to ``s``. It
is a multiply by 0x66667 and a shift by 21, exact for every value below
699,050 units, over five registered steps, and the distance is biased by 64
symbols because ``s`` can lie up to ``DELAY_U`` ahead of the engine. A
distance of 327,680 units or more saturates. The engine does not decide a
first chunk from ``s`` until the division is done, which could only hold it up
when a frame's first decision came within six cycles of its record.

As an example, take a frame queued behind a 128-byte frame whose one-byte
second chunk is taken at symbol 100 of the engine's count. The queued frame's
header goes to the next pair position, and its first byte, three pair bytes
on, is taken at symbol 103. Its wait is 3 x 40 = 120 (75 ns), whatever its
delimiter time was.

An engine walks the pair bytes in order, one decision or one byte per cycle,
and may work on a byte from ``AHEAD_U`` (480 units) before its take time. An
idle position costs three cycles, a chunk one cycle per byte and a record
three. A pair's positions are on average 3.33 cycles apart outside the parity
and pilot gap, so the engine keeps up on average. The tight case is a frame
queued behind another whose end record comes late. The end record, a one-byte
last chunk, the next start record and the first chunk's header and wait take
about 12 cycles for two pair positions. When the framer still divided inside
the first chunk, that took six cycles more, the engine fell further behind
than the ring allows, and the output stage sent the byte of 16 positions
earlier as the wait's high byte (1.6 us of wait too much at the top level, run
record *Ethernet ingress fixes*). It writes the bytes
into a 32-byte ring, and the output stage hands pair position ``k`` to the
encoders in the first cycle at or after ``T + OUT_DELAY_U`` (960 units). The
``underruns`` count of positions not ready in time stays zero in every test.

=====================  =====  =====  ==============================================
Framer output          Dir    Bits   Meaning
=====================  =====  =====  ==============================================
``out_valid``          out    1      pair position ``k``, 239 per air frame, none
                                     during the pilots and parity
``out_data0``          out    8      pair byte ``2k``, stream 0 message byte ``k``
``out_data1``          out    8      pair byte ``2k + 1``, stream 1 message byte ``k``
``out_first``          out    1      ``k = 0``
``out_last``           out    1      ``k = 238``
``frame_start``        out    1      12 cycles after each air frame starts
``frame_time``         out    32     that air frame's start ``F`` in units
=====================  =====  =====  ==============================================

When a reset of ``clk_eth_rx`` reaches the FIFO's read side while a frame has
its first chunk on the air, the framer finishes the chunk in progress and
sends the cut marker 0x80 at its next decision. The chunk's bytes are all in
the RAM, because the framer decides a chunk only once its bytes have
arrived, and the reset clears neither the RAM nor the fetch address, a
second copy of the read address that addresses the RAM. During such a chunk
the reads move only the fetch address, and between chunks it follows the
read address again. A reset shorter than the chunk therefore cannot leave
the read address inside the next frame. The far egress ends the frame after
the chunk as a cut frame (below), so it leaves the far port with the bytes
that reached the air, a wrong FCS and TX_ER, and counts in ``cut``. If the
chunk in progress is the frame's last one, its header has already told the
far end that the frame ends with it, and no cut marker can follow. That
frame leaves the far port whole, with a good FCS, and counts as forwarded.
For example, a 200-byte frame whose last chunk has 2 bytes left at the reset
arrives whole, while a 300-byte frame reset with 3 bytes left in its first
chunk arrives as 131 bytes with TX_ER. A frame not yet on the air is
forgotten.

Egress
------

Both decoders run on the same symbol strobes, so stream 0's byte ``2k`` and
stream 1's byte ``2k + 1`` normally arrive in the same cycle. Each stream has
an 8-byte input queue, and the parser takes the pair bytes in order. A pair
starts only on the start bytes of both streams, and it counts as lost when
either carries ``in_uncorrectable``. Its stamp ``sigma`` (``in_stamp``, in
units of the egress's own time base, with ``in_start`` of stream 0) is the
time of the pilots of the receive frame in which the pair left the
deinterleaver. The parser keeps the reference time ``r(p) = sigma + 200 (16 +
floor(4k/3))`` of the byte in hand.

The parser follows the payload document's egress rules: idle bytes, first and
continuation chunks told apart by the placement rules, dropping of
continuation chunks after reset, after a lost pair, after a loss of lock
(``lock_lost``, a pulse) and after a format error up to and including the
next last chunk, a first chunk that ends the dropping and starts a frame, and
the cut marker.
The payload document counts a cut marker where no cut frame has ended as a
format error. A cut marker inside a frame that is still in progress is the
one exception: it comes from an ingress reset under the frame, and the egress
ends the frame at once as a cut frame and counts it in ``cut``. The model's
``Egress`` does the same. An idle byte takes one cycle and a header two. A first chunk's frame gets its
delimiter cycle ``ceil((r(p + 3) - 5 W + RELEASE_U) / 64)``, where
``RELEASE_U`` is 964,800 units (120.6 us), or the cycle at which the port is
free again if that is later (counted as late). The frame goes into the ring
as three words of delimiter cycle, its bytes and an end word (good, aborted or
cut). The ring holds 9-bit words, and a frame's bytes never wait longer than
the 102.8 us that the release leaves, at 478 bytes per 8.9 us at most, so at
most about 5,500 words are in use.

A loss at time ``L`` aborts the frame in progress if its delimiter cycle is at
or before ``L``, and drops it otherwise by setting the ring's write address
back. ``L`` is ``sigma + LOSS_U + 3,200`` for a lost pair, ``r(p) + LOSS_U``
for a format error at byte ``p`` and the pulse's cycle for ``lock_lost``, with
``LOSS_U`` 142,400 units (17.8 us), as in the model. A drop is only possible
before the frame's preamble, so the egress needs every pair byte ``t`` at its
input 16 cycles before ``r(t) + LOSS_U``: a lost pair reaches the rewind five
cycles after its first byte arrives, and a preamble starts eight cycles before
its delimiter. The testbenches deliver every byte 40 cycles early and do not
test the bound. With the stamp of the specification, taken where the pilots
enter the ADC0 sample FIFO, the decoded bytes come later than ``r(t) + 17.8
us`` by the depth of the receive pipeline, so the top level must raise
``LOSS_U`` by that depth and the 16 cycles. Frames whose delimiter falls in
that window are then aborted where the model drops them. If a frame to be dropped has already started, the egress
aborts it and counts it as late.

The transmitter reads the next frame's three header words, waits for its
delimiter cycle less eight, then signals ``mac_tx`` and streams the frame's
words through an 8-word buffer. Ring reads take three cycles. ``mac_tx``
sends seven preamble bytes and the delimiter, then one byte per cycle on
demand. A good frame carries its own FCS and is only checked (residue
0xDEBB20E3, counted as a bad FCS otherwise). An aborted or cut frame is closed
with four bytes of the running CRC register, the complement of the right FCS
over the bytes sent, with TX_ER on those four. The delimiter reaches the pins
four ``clk_sys`` cycles after its delimiter cycle. ``rgmii_tx`` sends TXC
through an ODDRX1F like the data, so clock and data leave together, and the
PHY's 2 ns delay centres TXC.

Receive stop
~~~~~~~~~~~~

An ADC domain reset stops the decoders wherever they are, usually in the
middle of a pair, and the specification's reset table wants the frame on the
port ended with TX_ER and every frame not yet started dropped. The loss of
lock cannot do this. It is settled only between pairs, so a parser left
waiting for the rest of a pair never sees it, and it would in any case spare
the whole frames already in the ring. The top level therefore drives
``receive_stop`` high while either ADC domain is in reset, and the egress
handles it apart from every other loss.

In the first cycle of ``receive_stop`` the parser stops wherever it is and
enters its flush state. The input queues are emptied and the pair position
goes back to byte 0, and both keep being cleared for as long as the flush
lasts, so the pairs after the stop are parsed from their start bytes. The
ring's read address jumps to its write address, which throws away every frame
in it. A frame already started on the port, which means that ``tx_start`` came
at least one cycle before the stop, gets an aborted end word in place of its
next byte, so ``mac_tx`` closes it with the four complement FCS bytes and
TX_ER and counts it in ``aborted``. A frame whose delimiter cycle is ``S`` and
that sees the stop first in cycle ``F`` therefore sends ``F - S - 1`` bytes
(none if the stop comes in its preamble) unless its end word was taken
before. Every other frame is dropped. The egress keeps a count ``held`` of
the frames begun in the ring and not yet started (one up at a delimiter word,
one down at ``tx_start`` or at a rewind), and the flush adds them to
``dropped`` one per cycle, because ``decode_control`` reads each counter step
from the change of its low bit. For example, a stop 3 us into a 1,518-byte
frame with two short frames queued behind it and a jumbo frame being parsed
sends 375 bytes of the first with TX_ER, counts it as aborted, and counts three
frames as dropped. The flush ends at least eight cycles after it began, once
``receive_stop`` is low, the drops are counted and the transmitter is idle.
The parser then drops continuation chunks up to the next last chunk, as after
reset. The
model's ``Egress::stop`` applies the same rule to its frames.

Ports
-----

====================  =====  =====  ============  ==============================================
Port                  Dir    Bits   Domain        Meaning
====================  =====  =====  ============  ==============================================
``rst_eth_rx``        in     1      clk_eth_rx    domain reset, released on the clock
``rst_dac``           in     1      clk_dac       domain reset: FIFO read side and tracker
``rst_framer``        in     1      clk_dac       ``framer_reset`` of the transmit chain
``rst_sys``           in     1      clk_sys       domain reset: egress and MAC transmit
``eth_rxd``           in     4      RXC           RGMII receive data
``eth_rx_ctl``        in     1      RXC           RGMII receive control
``rgmii_status``      out    4      clk_eth_rx    in-band status: [0] link, [2:1] speed,
                                                  [3] duplex
``write_ready``       out    1      clk_eth_rx    the FIFO's write side is out of reset
``event_gray``        out    20     clk_eth_rx    Gray counts of taken, runt, cut, bad-FCS and
                                                  dropped frames, 4 bits each
``time_now``          out    32     clk_dac       framer time in units
``start_valid``,      out    1, 32  clk_dac       a record taken and its delimiter time ``s``
``start_time``
``ingress_level``     out    15     clk_dac       ``INGRESS_LEVEL``
``last_wait``         out    16     clk_dac       ``LAST_WAIT``
``tracker_locked``    out    1      clk_dac       ``TRACKER_STATUS[0]``
``chunks``,           out    32     clk_dac       chunk headers, idle bytes, stalls, frames sent,
``idle_bytes``,                                   positions not ready; not in the register map
``stalls``,
``forwarded``,
``underruns``
``in_valid``          in     2      clk_sys       decoded byte per stream
``in_data``           in     16     clk_sys       [7:0] stream 0, [15:8] stream 1
``in_start``          in     2      clk_sys       message byte 0 per stream
``in_uncorrectable``  in     2      clk_sys       codeword flag, taken with ``in_start``
``in_stamp``          in     32     clk_sys       ``sigma`` in units, taken with stream 0's start
``lock_lost``         in     1      clk_sys       decoder lock lost, one-cycle pulse
``receive_stop``      in     1      clk_sys       an ADC domain is in reset, a level
``time_now``          out    32     clk_sys       egress time in units, the base of ``in_stamp``
``eth_txc``,          out    1,4,1  clk_sys       RGMII transmit pins
``eth_txd``,
``eth_tx_ctl``
====================  =====  =====  ============  ==============================================

The framer outputs are given above. The egress counters are 32 bits in
``clk_sys``: ``pairs``, ``pairs_lost``, ``frames`` (``ETH_OUT_FRAMES``),
``fcs_errors`` (``ETH_OUT_BAD_FCS``), ``aborted`` (``ETH_OUT_ABORTED``),
``dropped`` (``ETH_OUT_DROPPED``), ``cut`` (``ETH_OUT_CUT``),
``chunks_dropped`` (``CHUNKS_DROPPED``), ``format_errors``
(``FORMAT_ERRORS``) and ``late``. ``ingress_counters`` gives ``taken``
(``ETH_IN_FRAMES``, admitted frames of 64 bytes or more), ``runts``, ``cut``,
``bad_fcs`` and ``dropped`` (``ETH_IN_RUNTS`` to ``ETH_IN_DROPPED``).

Crossings
---------

============================  ==============================  ===================================================
From and to                   Signal                          Synchronizer
============================  ==============================  ===================================================
``clk_eth_rx`` to             frame bytes                     block RAM, read only after the record and
``clk_dac``                                                   ``DELAY_U``
``clk_eth_rx`` to             records                         128-entry queue in distributed RAM, Gray pointers
``clk_dac``                                                   through two flops
``clk_eth_rx`` to             cycle count                     16-bit Gray count through two flops
``clk_dac``
``clk_eth_rx`` to             parity of the cycle count       one bit through two flops on the falling edge,
``clk_dac``                                                   then one on the rising edge
``clk_eth_rx`` to             committed write address         Gray pointer through two flops, for ``INGRESS_LEVEL``
``clk_dac``                                                   only; it stays out of the first 64 bytes of a frame
``clk_dac`` to                read address, record read       Gray pointers through two flops
``clk_eth_rx``                pointer
``clk_dac`` to                frames begun by the framer      8-bit Gray count through two flops, never reset,
``clk_eth_rx``                                                read 16 cycles after a reset of the FIFO
``clk_eth_rx`` to             frame events                    4-bit Gray count per kind through two flops, never
``clk_sys``                                                   reset, ``clk_sys`` adds the difference
either to the other           reset of the FIFO               the other domain's reset asserted at once and
                                                              released through two flops
============================  ==============================  ===================================================

The tracker takes the whole 16-bit count, and not only the few bits it
needs for its own phase, so that a stamp can be converted at any age up to
0.5 ms, which a frame queued behind 16 KB needs.

Depths
------

==================  ==========  =========================================================
Buffer              Depth       Derivation
==================  ==========  =========================================================
ingress FIFO        16,384 B    7,168 bytes at admission plus a whole 9,216-byte frame
record queue        128         at a delimiter at most 7,168 bytes of earlier frames wait,
                                64 bytes or more each, so at most 112 frames of one record
                                or 56 of two are ahead, plus the head and the new frame
egress ring         16,384 w    the estimate's 16 KB, about 5,500 words in use (above)
framer ring         32 B        bytes between ``T - AHEAD_U`` and ``T + OUT_DELAY_U``
                                and the four-cycle write pipeline, about 16
egress input        8 per       a pair position every 4.2 cycles or more, the parser at
                    stream      one byte per cycle with at most 6 cycles per frame start
transmit buffer     8 w         three-cycle reads and one word per cycle
==================  ==========  =========================================================

Resets
------

The ingress takes two resets in ``clk_dac``. ``rst_dac`` is the domain reset
as the reset controller releases it, and it holds the FIFO's read side and the
tracker. ``rst_framer`` is the transmit chain's ``framer_reset``, which stays
asserted after the domain reset until the gearbox phase comes round (*Transmit
chain RTL*, section Frame timing), 7 to 20 cycles later. The framer takes
both. Frames admitted in that time wait in the FIFO, and their waits count
from their delimiters as usual. A ``framer_reset`` on its own, after a fault
of the transmit chain, also holds the read side, because the framer forgets
the frame it was reading. The read side tells the two apart by whether the
framer has run since the last domain reset.

Either domain's reset puts both sides of the FIFO in reset at once. Each side
is released by its own domain reset, with no synchronizer on its own clock,
because the reset controller already releases the domain on that clock and
every flop more would refuse frames after the reset. The other domain's reset
is released through two flops. After a ``clk_eth_rx`` reset the write side
is the one exception to the rule that a side refuses transfers until both
sides are out. It admits frames from its own release, while the read side
leaves reset through two ``clk_dac`` flops 10 to 20 ns later. Waiting for the
read side would refuse the frames in the first cycles after the release, and
no data is lost without the wait, because the read side reads only after a
record. The first record of a frame comes at its 64th byte at the earliest,
512 ns after its delimiter, so the read side is out at least 490 ns before
it.

A reset of ``clk_eth_rx`` resets the MAC receive and the FIFO on both sides.
Frames on the pins are ignored, and those whose delimiter came in the reset
are not counted, because the ingress counters stop while ``clk_eth_rx`` is in
reset. The first frame taken is the first whose delimiter at the pins comes
at or after the release. A reset of ``clk_dac`` resets the
framer and the tracker and holds the FIFO, so frames are dropped and counted
until the write side sees the read side out, 8 to 16 ns after the release, and
the framer starts air frame 0 afresh. The frames that were already taken and
still queued at the reset are lost as well, and they also count as dropped.
The read side keeps a count of the frames that the framer has begun, which
no reset clears, and the write side counts the frames that it queues. Sixteen
``clk_eth_rx`` cycles after the write side sees the reset, every pop from
before it has crossed, and the difference is the number of queued frames.
The frame being written at the reset is counted by the write side already,
so it is taken off when its start record is among them. The write side then
adds the rest to ``dropped``, one per cycle. A reset of ``clk_eth_rx`` also
empties the queue, and those frames are not counted, because
``ETH_IN_DROPPED`` counts only frames dropped for lack of room or because the
transmit side was in reset. The reset state that the register bus
sees comes 16 to 24 ns after either release, so a frame in the first
``clk_sys`` cycle after it is always taken. A reset of
``clk_sys`` resets the egress and MAC transmit. Its counters restart, TX_CTL is
low and TXD zero at once (the data ODDRX1F cells take the reset), TXC keeps
running, and after the reset the egress drops continuation chunks up to the
first last chunk, so the first frame after the reset passes. No port takes a
transfer while its logic is in reset, and a transfer in the first cycle after
is taken normally.

RGMII timing budget
-------------------

The PHY adds the 2 ns clock delay in both directions (RGMII version 2.0 with
internal delay), so the FPGA samples the receive data with RXC as it comes
and sends TXC and the data edge-aligned. Figures marked assumed are inputs to
this budget, not measured.

========================================================  ==========  =====================================
Receive, at the FPGA pins                                 ns          Source
========================================================  ==========  =====================================
PHY data setup to RXC, least                              1.0         RGMII 2.0, TsetupR
PHY data hold after RXC, least                            1.0         RGMII 2.0, TholdR
Board skew between RXC and the data, either way           0.1         assumed, matched traces
IDDRX1F setup, RXC on the PCLK pin, centred input         0.52        assumed, ECP5 data sheet
IDDRX1F hold, likewise                                    0.52        assumed, ECP5 data sheet
Setup margin (1.0 - 0.1 - 0.52)                           0.38
Hold margin (1.0 - 0.1 - 0.52)                            0.38
========================================================  ==========  =====================================

========================================================  ==========  =====================================
Transmit, at the PHY pins                                 ns          Source
========================================================  ==========  =====================================
Data to TXC skew the PHY accepts, either way              0.5         RGMII 2.0, TskewT
ODDRX1F data to forwarded clock, either way               0.2         assumed, ECP5 data sheet, aligned
Board skew between TXC and the data, either way           0.1         assumed, matched traces
Margin (0.5 - 0.2 - 0.1)                                  0.2
========================================================  ==========  =====================================

The two ECP5 figures must be checked against the data sheet's external
switching characteristics for grade 8 before the board is released.

Verification
------------

``make test-eth`` builds one Verilator harness (``tb/eth``) around both cores
and runs seven testbenches against the payload model, an eighth bench around
the top level's pilot stamps and a ninth around the phase tracker. Each prints its
``<name>: N passed, N failed`` line, and ``make test-eth-selfcheck`` runs each
with ``--plant``, which corrupts one expected value, and requires it to fail.
``make lint-eth`` runs Verilator lint on the three tops. The RGMII lines are
driven nibble by nibble, and the clocks run from their own periods in
femtoseconds.

==============  ================================================================================
Testbench       What it checks
==============  ================================================================================
``ingress``     160 frames at ``clk_eth_rx`` +100 ppm and ``clk_dac`` -60 ppm: 64, 65, 127,
                128, 1,518, 9,216, 9,217 and 10,000 bytes, runts of 8 to 63, bad FCS, bursts at
                line rate, 100 runts behind a jumbo frame, three jumbo frames of which one is
                refused. Every pair byte and the framer counters equal the model's for the
                RTL's delimiter times, the ``clk_sys`` event counters equal the model's, and
                every delimiter time lies within 1.125 ns of their mean
``egress``      pairs from the model's ingress with lost pairs, on one stream only and on both,
                a loss of lock, a format error, a first chunk with one byte at a pair's end, a
                short frame's lost pair with the next first chunk in a later pair, and two
                pairs built by hand: after a lost pair, continuation chunks at byte 0 and
                behind a chunk without the last flag, then a first chunk right after the last
                one, and a 127-byte first chunk inside a frame (a format error skipped whole)
                with a continuation chunk and a first chunk behind it. Every port frame's
                bytes, its delimiter cycle and its TX_ER bytes, and every counter, equal the
                model's, and both hand-built frames leave whole
``link``        RGMII to RGMII through the model's RS code, interleaver, scrambler and mapping
                at ``clk_eth_rx`` +100, ``clk_dac`` -60 and ``clk_sys`` +40 ppm: 97 single
                frames stepping through the air frame in 92 ns steps and 96 frames in bursts.
                Ingress and egress against the model as above, every frame at the far port
                including the first after the egress reset, every latency less its queueing
                within 8 ns of the mean, first bytes on every interleaver branch, single
                frames in all 89 100-ns places of the air frame
``reset``       each domain reset alone in mid-traffic, then a frame or a pair in the first
                cycle after: nothing taken in reset, the cut frame at the far port cut with
                TX_ER and counted,
                dropped frames counted, the frame on the port cut short, TX_CTL and TXD quiet
                with TXC running, counters restarted, the first frame after a ``clk_sys``
                reset at the far port, and the model from reset after it.
                Then a ``clk_eth_rx`` reset with 2 and 10 bytes left in the last chunk of a
                200-byte frame and 20 left in that of a 100-byte frame (whole at the far port,
                forwarded), and with 3 left in the first chunk of a 300-byte frame (cut with
                TX_ER after the chunk, counted as cut), and a ``clk_dac`` reset with three of
                six 1,000-byte frames queued (each counted as dropped)
``queue``       667 frames at line rate in bursts the FIFO holds: every length from 64 to 300,
                the chunk and pair boundaries, 40 random lengths to 9,216, and 178 pairs whose
                second frame queues behind the first while the first delimiter steps through
                the air frame. Every wait within 1.6 ns of its take less the true delimiter,
                or within 0.7 ns of its take less the last take of the frame before when it
                queued, and the pairs and counters (no underrun) against the model
``release``     26 releases each of ``clk_eth_rx`` and ``clk_dac`` with a 64-byte frame whose
                delimiter lies from 3 cycles before to 9 after the release: none taken before
                it, every one framed from 16 ns after it. A framer restart on its own under a
                frame, and a 300 ns ``clk_eth_rx`` reset under a chunk, each followed by a
                frame that must be framed whole
``stop``        a receive stop of 10 us in the middle of a pair inside a jumbo frame, 3 us into
                a 1,518-byte frame on the port with a 300-byte and a 200-byte frame queued
                behind it, then 20 frames after a gap: port frames, delimiter cycles, TX_ER
                bytes and counters equal the model's, the frame on the port ends with TX_ER
                after 375 bytes, one frame is aborted and three dropped, and all 20 later
                frames leave whole
``stamp``       ``pilot_stamp`` of the top level on its own (bench ``stamp_tb``): ``clk_adc0`` at
                0.3, 2, 5, 20, 40, 100, 150 and 200 ppm either way and at ten phases of the
                exact ratio, samples within 20 ps of an edge taking either count, path delays
                within 0.3 ns and the parity moved by up to 0.4 ns, a stand-in front end and
                demapped symbols 33 to 50 cycles after their strobes. Every stamp after lock
                within 1.0 ns of its frame's true pilot time plus one constant per build
``tracker``     ``phase_tracker`` on its own (bench ``tracker_tb``, ``--quick`` in
                ``test-eth``): ``clk_eth_rx`` at 0.3, 2, 5, 20, 40, 100, 150 and 200 ppm either
                way from a random phase, at eight phases of the exact 5:4 ratio, and at 2 and
                -20 ppm with the falling ``clk_dac`` edge 0.1 ns either side of mid-cycle. A
                sample within 20 ps of a count edge takes either count. Every estimate after
                lock within 1.0 ns of the true phase plus one constant for all runs
==============  ================================================================================

The figures below come from ``build/eth/obj/eth_tb`` at commit ``6b6bea4``.

=====================================================  ==============================================
Figure                                                 Value
=====================================================  ==============================================
Delimiter times about their mean, drifting clocks      -0.85 to +0.57 ns (seeds 1 to 6)
Same at exactly 5:4, over 17 phases of ``clk_eth_rx``  16 units from end to end, ±1.0 ns
Link latency, mean (model 157.2 us)                    157.491 us, the excess is ``DELAY_U``, the
                                                       receive pipeline and the transmit pins
Latency about the mean, all 193 frames                 -5.01 to +4.40 ns
Latency about the mean, single frames                  -3.89 to +4.40 ns
Least slack of a byte before its turn on the port      1.891 us
=====================================================  ==============================================

The model's own spread is the ``clk_sys`` rounding and one wait unit. The
RTL adds the tracker's error and two terms at ±100 ppm that the
specification's latency budget does not list: the offset ``r(t) - sigma`` is
nominal ``clk_sys`` time while the air runs on the far ``clk_dac``, which
differs by up to 0.9 ns at the end of the air frame, and a stamp of a queued
frame is converted at the nominal ratio. Both stay inside the measured range.

Out-of-context place and route (``make ooc-eth``, runs/eth-ooc-1.md) meets
166 MHz in ``clk_sys`` and ``clk_eth_rx`` and 133 MHz in ``clk_dac`` on four
seeds, with the least margins 175.3, 182.6 and 152.5 MHz. The cores take
about 6,300 LUTs and 16 DP16KD, against the estimate of 3,000 LUTs and 16
RAMs. Hold, the pin cells and the cross-domain delays as constraints are not
covered there. With the reset handling of the fetch address and the count of
queued frames (runs/review-fixes-1.md), seed 1 gives 174.7, 192.2 and
144.8 MHz.

The testbenches do not cover the FEC RTL between the framer and the egress,
the tracker against a real clock-domain crossing with metastable samples, or
the top-level pilot stamp in place (``stamp_tb`` checks it alone against a
stand-in front end and back end), whose definition the egress's input timing depends
on.
