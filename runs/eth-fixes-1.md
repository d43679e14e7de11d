# Ethernet ingress fixes

Commands: `make BUILD=build/eth-fix lint-eth test-eth test-eth-selfcheck lint-tx test-tx` at 67d6a13, the new
`eth_tb queue` and `eth_tb release` cases also built against the ingress RTL of 61c7a6e (unchanged up to
55cc00d), and `top_tb top-tx --quick`, `top-resets --quick` and `top-link --quick` in private build folders
on the committed tree. The top-level testbench is the one of the tree, unchanged.

## Queued frame's wait

At the top level, frame 16 of `top-tx` (127 bytes, queued behind a 128-byte frame) carried the wait 2680
where the model gives 120 on the same arrivals. 2680 - 120 is exactly 0x0A00, so only the high byte was
wrong. A trace of the framer showed the wait computed as 120 and the output stage counting an underrun at
the same pair position: the engine wrote the wait's high byte into the 32-byte ring after the output had
taken the slot, which still held the byte of 16 pair positions earlier. The engine falls behind after a
queued frame's end record, its one-byte last chunk, the next start record and the next first chunk, and
the division for the wait cost six cycles more inside the first chunk.

The framer now keeps the wait ready. Take times lie on symbols, a symbol is 40 wait units, and the wait
from the last take of the frame before needs no division, so it is a base plus 40 per engine symbol. The
division for a delimiter origin runs once, when the record is converted (*Ethernet payload RTL*, section
Framer). The first chunk costs no more engine cycles than another chunk.

```
old: FAIL framer counters: chunks 3606/3606, idle 368865/368865, stalls 0/0, forwarded 667/667, underruns 9
old:   frame 90 (128 bytes): wait 47480 (29675.000 ns), 2105.014 ns from the delimiter, 75.000 ns from the frame before
new:   667 frames: 239 waits from the delimiter (worst 1.11 ns off), 428 from the frame before (worst 0.31 ns off)
top, old:  FAIL top-tx: frame 16 (127 bytes): wait 2680 (1675.000 ns) against 75.000 ns from the head of the FIFO
top, new:  top-tx: ingress waits: ... 41 frames from the SFD within 1.171 ns, 77 from the head of the FIFO within 0.000 ns
```

## First frames after a reset

The clk_sys view of a domain's reset shows the release 16 to 24 ns after the domain's own reset falls,
and a frame in the first clk_sys cycle after it must be taken. The ingress FIFO held its read side in the
transmit chain's `framer_reset`, which stays asserted 7 to 20 cycles after the clk_dac reset until the
gearbox phase, and the write side waited for the read side through two more flops. Frames whose
delimiter came up to about 200 ns after a clk_dac release were refused. The FIFO's read side now follows
the clk_dac domain reset (`rst_dac`), the framer takes `rst_framer` as well, and a framer restart on its
own still flushes the read side. Each side is released by its own domain reset without a synchronizer on
its own clock, the write side no longer waits for the read side after a clk_eth_rx reset, and the
admission looks back over the three cycles from the pins to the delimiter flag, so a frame is taken when
its delimiter at the pins came at or after the release of clk_eth_rx, or 8 to 16 ns after that of
clk_dac. The framer also stops reading the FIFO once it was reset under a chunk, since a reset shorter than
the chunk left the read address inside the next frame.

```
old: FAIL clk_dac: every frame 16 ns or more after the release framed (17 lost)
old: FAIL short clk_eth_rx reset under a chunk: the next frame is framed whole
new:   clk_eth_rx: 26 releases, 2 frames in the first clk_sys cycle of the release framed
new:   clk_dac: 26 releases, 1 frames in the first clk_sys cycle of the release framed
```

The old RTL ran the release case with the bench's framer reset on its single `rst_dac` input, as the top
level wires it. The top level must wire the new input for the clk_dac part to take effect
(`.rst_dac(rst_dac)`, `.rst_framer(framer_reset)` on `eth_ingress`). Without it, the core behaves as
before, which the run on the unchanged top level shows.

## Latency to one clock: the pilot stamps

A long `top-link` on the wired tree with the two fixes above still had 20 of 152 frames 8 to 13 ns
early, in clusters, and the mean moved by up to 12.4 ns after ADC restarts. A trace of `pilot_stamp`
showed single measured stamps 3,198 units (400 ns) early, and a count of the pairs read between a
pair's write and its stamp's lookup gave 37 to 39 pairs, 27 and 32 at the two glitches. The write times
were kept for 32 pairs only, so most stamps read the pair 32 on (a constant 400 ns, absorbed in the
latency) and a few read their own, and each such stamp moved the smoothed stamp by 400 / 32 = 12.5 ns
for the frames that followed. The new bench `stamp_tb` found a second fault: the smoothing loop reads
the measured stamp two cycles after it is valid, and a demapped symbol that came within two cycles
replaced it with the next strobe's (25 ns, 6 ns after smoothing). The ring now holds 128 pairs and the
measured stamp is held from the take. Both are needed: with the ring alone the bench's worst stamp was
13.2 ns off, with the hold alone 312 ns.

```
old: 1283 stamps after lock, constant 1767.9 ns, worst 103.25 ns about it
new: 1283 stamps after lock, constant 1642.6 ns, worst 0.24 ns about it
top, old: FAIL top-link-traffic: all frames: 20 of 152 frames more than 8 ns from the mean latency 157.586 us
top, new (quick): top-link-traffic: all frames: 87 frames, latency less air delay 157.1884 us mean, 157.1848 to 157.1927 us (spread 7.9 ns)
top, new (long):  top-link-traffic: all frames: 152 frames, latency less air delay 157.1887 us mean, 157.1842 to 157.1929 us (spread 8.6 ns)
top, new (long):  top-link-adc-stop: restart 1: ADC1 bit slip 3, divider phase 0
top, new (long):  top-link-adc-stop: after the restart: 23 frames, latency less air delay 157.1890 us mean, 157.1837 to 157.1926 us (spread 8.9 ns)
```

The mean latency is 400 ns lower than before (157.188 us against 157.589 us), because the stamps no
longer carry the 32 pairs of the old read.

## A frame cut by a clk_eth_rx reset at the far port

The specification's table of resets has a frame whose first chunk is on the air when clk_eth_rx is
reset leave the far port with a wrong FCS. The framer ends such a frame with the cut marker, and the
egress took the marker as a format error, which drops a frame whose delimiter is not yet due, so the
frame never left (`top-link-resets-eth-rx`: "the frame on the air at the reset leaves the far port
cut, with a wrong FCS (no frame, 0 of 1000 bytes)"). The egress and the model's `Egress` now end a
frame in progress at a cut marker as a cut frame, with TX_ER on four complement FCS bytes, counted in
ETH_OUT_CUT. The Ethernet reset testbench checks it and failed on the old egress ("the cut frame leaves
the far port cut, with a wrong FCS and TX_ER, counted as cut").

## Results

| Check | Before | After |
|---|---|---|
| `eth_tb queue` (667 frames, 178 queued pairs) | 3 passed, 3 failed: 9 underruns, 9 wrong waits | 6 passed, 0 failed |
| `eth_tb release` (26 releases per domain, restarts) | 5 passed, 3 failed: 17 frames lost after clk_dac | 8 passed, 0 failed |
| `eth_tb` ingress, egress, link, reset | pass | pass |
| `make lint-eth test-eth-selfcheck lint-tx test-tx` | pass | pass |
| `top-tx --quick` | 40 passed, 2 failed (frame 16, wait 1.6 us too long) | 41 passed, 0 failed |
| `top-resets --quick`, top level as committed | 100 passed, 18 failed | 100 passed, 18 failed (same) |
| `top-resets --quick`, `rst_framer` wired | not run | 100 passed, 17 failed |
| `stamp_tb` (1,283 frames) | 1 passed, 1 failed: worst stamp 103 ns off | 2 passed, 0 failed: 0.24 ns |
| `top-link --quick`, traffic | 157.5890 us mean, spread 8.8 ns (with the ingress fixes) | 157.1884 us, spread 7.9 ns |
| `top-link --quick`, after the ADC restart | 157.5895 us mean | 157.1895 us mean, spread 6.5 ns |
| `top-link` long, traffic, `rst_framer` wired | 20 of 152 frames beyond 8 ns, spread 24.9 ns | 157.1887 us mean, spread 8.6 ns, none beyond 8 ns |
| `top-link` long, six ADC restarts (slips 2, 3, 1, 0, 1, 4) | means 157.5765 to 157.5906 us, 21 frames beyond 8 ns | means 157.1872 to 157.1890 us, none beyond 8 ns |
| `top-link` long, after the clk_sys reset | 157.5874 us mean | 157.1874 us mean, spread 7.9 ns |
| `eth_tb reset`, the frame cut by a clk_eth_rx reset | 17 passed, 1 failed | 18 passed, 0 failed |
| `top-lengths --quick` at 0f8bb1a (every length, back to back) | not run on the old RTL | 185 passed, 0 failed, 151 frames, spread 8.1 ns |
| `top-link-fade --quick` at 0f8bb1a | frames 8 to 17 ns early after re-acquisition (listed) | every sub-case passes (antenna, ADC clock, slips) |
| `top-link-resets --quick` at 96ab058, eth-rx row | 45 passed, 2 failed | 47 passed, 0 failed |
| `top-link-resets --quick` at 96ab058, dac row | frames up to 5 ns after the release lost (listed) | 104 passed, 4 failed: three trial frames, see below |
| `top-resets --quick` at 96ab058 | 100 passed, 18 failed | 100 passed, 17 failed, see below |
| `make ooc-eth`, seed 1 | `clk_dac` 154.15, `clk_eth_rx` 189.14 MHz (run record *Ethernet payload path, out-of-context timing*) | 149.77 and 189.61 MHz, `clk_sys` 181.42 MHz, all pass |

## What still fails at the top level, and why

With `rst_framer` wired, a trace of the FIFO and framer in `top-resets` showed every access frame of both
sweeps admitted and framed, except one DAC trial whose delimiter came before the write side saw the read
side out (it lay before the clk_sys release and is not judged). The last DAC trial's frame (frame 40, SFD
291.852 us) now reaches the air. The remaining failures come from the case's timing:

- The DAC trials of `top-resets` and of `top-link-resets-dac` are 13 to 14 us apart (their DAC output
  segments are cut every 1,006 to 1,176 slots), and each clk_dac reset clears the transmit interleaver, which
  holds message byte m for (m mod 5) air frames. A frame needs four air frames (35.6 us) after its pair to
  be whole on the air, so only the last trial's frame can be seen there. The `top-resets` trace shows the
  others popped 4 us before the next reset (for example the frame popped at 219.131 us, reset at
  223.134 us). The three frames that `top-link-resets-dac` reports lost fit the same spacing, but that
  case was not traced.
- The last ETH_RX trial's frame (SFD 159.530 us) is framed at 160.131 us, and the first clk_dac reset of
  the next sweep comes at 194.766 us, 34.6 us later, so its last bytes are still in the interleaver.
- The background traffic offers about 571 Mb/s (64 to 763 bytes, 1 to 4 us apart) against the link's
  426 Mb/s, so the FIFO builds a backlog. Frame 56 (1,500 bytes, SFD 386.046 us) is framed 64.8 us after
  its SFD, and frames 56 to 63 leave after the case's settle time of seven air frames after the last
  arrival. The framer keeps running through the clk_sys pulse (records popped at 387.9, 393.7 and 415.8 us
  and on), and the INGRESS_LEVEL of 0x374 at the end is that backlog.

The long `top-link` above ran on the tree of 67d6a13 with `rst_framer` wired and the stamp fix of
ea4b569 (a private build with the wiring that the top level took in 8644656). Its other failures are not
in these units: LOS_EVENTS and IRQ_STATUS after an ADC clock stop, FORMAT_ERRORS and ETH_OUT_CUT not
mapped, and first bytes on 9 of the 10 stream and branch combinations in the traffic. The long run was
not repeated on the top level as committed, and no case ran with another seed. Place and route of the
ingress core ran on seed 1 only, and `pilot_stamp` has not been placed and routed after the change (its
128-entry ring is 4 Kbit).
