# Top-level testbench, soak, rates and lengths

The long targets of the top-level testbench, each run from a clean `git archive` of its commit with
`make BUILD=<own folder> test-top-soak`, `test-top-rates` and `test-top-lengths
TOP_TB_LENGTHS=64:1600`, and the full `top-link-fade` run by hand. The "after" runs are at 7ab1f8e,
whose RTL is that of 96ab058 (the ingress, counter and egress fixes and the pilot stamp change of
ea4b569). The "before" runs are at 78b3ca2 (RTL of 8644656) for the soak and the lengths and at
792e254 (RTL of 61c7a6e) for the rates. The machine was shared throughout.

## Soak through re-acquisitions

`top-soak`: reference traffic, then twelve events (two each of a 300 us fade at the antennas, a
200 us ADC0 clock stop, a 100 us ADC1 clock stop restarting on a chosen bit of the word, ADC0 and
ADC1 host-bit resets and a SYS reset), each followed by single frames at all 89 offsets of the air
frame and a burst of mixed lengths up to 1,463 bytes, with a 9,216-byte frame after every second
one. The clocks drift as in every case (RXC 50 ppm fast with 0.6 ns of wander, `ref_clk` 20 ppm
slow, the ADCs 40 ppm fast). 1,803 frames, 55.4 ms of board time, 21 min of wall time.

| | 78b3ca2 (RTL 8644656) | 7ab1f8e (RTL 96ab058) |
|---|---|---|
| re-acquisitions, time to tracking | 12 of 12, 1.21 to 1.52 ms | 12 of 12, 1.21 to 1.52 ms |
| reference mean, spread | 157.5870 us, 22.3 ns (13 of 117 beyond 8 ns) | 157.1886 us, 9.6 ns |
| means after the events against the reference | within 2.18 ns | within 0.48 ns |
| windows with frames beyond 8 ns of the reference | 5 of 12 (events 2, 8, 9, 10, 11, up to 12 frames) | none |
| widest window | 22.4 ns (SYS reset) | 9.7 ns (ADC1 clock stop) |
| result | 1,783 passed, 6 failed | 1,789 passed, 0 failed |

```
top-soak: reference: 117 frames, latency less air delay 157.1886 us mean, 157.1836 to 157.1932 us (spread 9.6 ns)
top-soak: event 9 (SYS reset): 115 frames, latency less air delay 157.1885 us mean, 157.1839 to 157.1931 us (spread 9.2 ns)
top-soak: reference mean 157.1886 us; the means after each event stay within 0.48 ns of it
top-soak: 1789 passed, 0 failed
```

Over all thirteen windows of the second run the latency lies between 157.1832 and 157.1933 us, 5.4 ns
below and 4.7 ns above the reference mean. The first run's spread came from single frames 10 to 16 ns
early, which the pilot stamp change of ea4b569 describes (a 400 ns jump in the stamp's pair time that
left 12.5 ns in the smoothed stamp). The SYS resets of the soak are single pulses. After the twelve
pulses in a row of `top-link-resets-sys` every frame was 77 to 84 ns late on 96ab058 (run record
*Top-level testbench, every domain's reset, fades, counters and lengths on the link*), which this run
does not reproduce.

## Rates at the ports

`top-rates`: 20 ms of 1,518-byte frames offered back to back at line rate after acquisition, so the
ingress refuses what does not fit, then single frames for the latency.

| Figure | Specification | 792e254 (RTL 61c7a6e) | 7ab1f8e (RTL 96ab058) |
|---|---|---|---|
| symbols at the DAC pins, each stream | 40 MBd | not reported | 40.00002 MBd over 22.8 ms |
| sample FIFO reads (ADC 40 ppm fast) | 80 MS/s, 40 MBd per stream | not reported | 80.00325 MS/s, 40.00163 MBd |
| RS data field | 429.7 Mb/s (429.66 in *Payload path*) | 430.20 Mb/s | 429.72 Mb/s |
| 1,518-byte frames at `eth_tx` | 425.3 Mb/s (425.31 in *Payload path*) | 425.31 Mb/s over 686 frames | 425.29 Mb/s over 687 frames |
| latency less the air delay | below 200 us | 157.5888 us, 7.5 ns spread | 157.1888 us, 8.8 ns spread |

The first run's data field was 0.125% high because the bench divided the codewords counted between
two counter latches by the time between the ends of the two readouts, 25 us shorter. The bench now
takes the latch times, and the second run gives 429.72 Mb/s. The DAC rate is 0.5 ppm above 40 MBd
because the segment is measured from its first active slot to the last word captured.

The second run failed two ingress waits by a hair, both frames that did not queue:

```
FAIL top-rates: frame 1639 (311 bytes): wait 1679 (1049.375 ns) against 1047.450 ns from its SFD
FAIL top-rates: frame 1650 (91 bytes): wait 1234 (771.250 ns) against 769.451 ns from its SFD
```

Their errors of 1.93 and 1.80 ns exceed the 1.6 ns that the bench allows for the ingress phase
tracker (1 ns) and the wait's step (0.625 ns), after 20 ms of RXC at 50 ppm with wander and the FIFO
full. The latency of the frames after it stays within 8.8 ns, so the error did not reach the port
beyond the tolerance, but the tracker's bound of the specification's latency table was exceeded.

## Frames of every length

`top-lengths --part 64:1600`: the 60 frames of the mixed set, then every length from 64 to 1,600
bytes in shuffled order, back to back at line rate in 131 bursts that the FIFO admits whole, 1,597
frames in one run.

| | 78b3ca2 (RTL 8644656) | 7ab1f8e (RTL 96ab058) |
|---|---|---|
| frames delivered, queued behind another | 1,596 of 1,597 (the first after lock dropped), 1,596 queued | the same |
| latency mean, spread | 157.5884 us, 22.0 ns | 157.1890 us, 8.2 ns |
| frames beyond 8 ns of the mean | 76 (8.8 to 15 ns early) | none |
| result, wall time | 1,629 passed, 1 failed, 16 min | 1,630 passed, 0 failed, 12 min |

In both runs the admission check of `top-lengths` read the frame matches after the transmit decoder
that they point into had been freed, which 3767627 fixes. Its verdict (no frame refused, none
admitted above the fill rule) agrees with every frame being delivered, but it was not a sound
reading in these two runs.

The run of every length from 64 to 9,216 bytes (9,213 frames with the mixed set) in one run was
started at 16:33 on 7ab1f8e. Its 42.5 MB need about 0.8 s of board time, several hours at the
simulator's 35 to 70 us per second on this machine. It was stopped at 18:25, with about 0.3 s of
board time behind it and no result, so the one-run requirement for the whole range is met only up
to 1,600 bytes.

To have every length through the link before then, the rest of the range ran in four slices at once
on a2ec602 (the RTL of 96ab058 with the egress flush of ac64310, the bench of 1092c1c), each a
fresh power-on with the mixed set ahead of its lengths, `top-lengths --part FROM:TO`:

| Lengths | Frames, bursts | Latency mean, range | Spread | Result, wall time |
|---|---|---|---|---|
| 64 to 1,600 (7ab1f8e) | 1,597, 131 | 157.1890 us, 157.1849 to 157.1931 us | 8.2 ns | 1,630 passed, 0 failed, 12 min |
| 1,601 to 4,812 | 3,272, 919 | 157.1890 us, 157.1849 to 157.1931 us | 8.2 ns | 3,305 passed, 0 failed, 57 min |
| 4,813 to 6,615 | 1,863, 904 | 157.1889 us, 157.1849 to 157.1930 us | 8.1 ns | 1,896 passed, 0 failed, 55 min |
| 6,616 to 8,022 | 1,467, 706 | 157.1891 us, 157.1849 to 157.1930 us | 8.1 ns | 1,500 passed, 0 failed, 55 min |
| 8,023 to 9,216 | 1,254, 600 | 157.1889 us, 157.1849 to 157.1931 us | 8.1 ns | 1,287 passed, 0 failed, 56 min |

Every frame of every slice was delivered intact (the first after lock excepted), none was refused,
every one but the first of each run queued behind another with its wait exact to the take times, and
every latency lay within 4.2 ns of 157.189 us. The five means differ by 0.2 ns.

## Bit slips at the top level

`top-link-fade` full variant at 7ab1f8e: a 2 ms fade at the antennas and a 2 ms stop of the ADC0
clock, each followed by tracking in 1.49 and 1.51 ms, 31 frames within 8 ns of the reference, and
then ADC1 clock restarts until every bit slip had shown. Eight restarts gave the slips 3, 4, 0, 1,
1, 0, 3 and 2, each followed by 17 frames, all within 8 ns of the reference (window means 157.1874
to 157.1887 us against 157.1886 us). 616 passed, 0 failed, 12 min 54 s.

## Not run

`test-top-long` as a whole was not run on these commits. Of its cases the full `top-link-resets` ran
on a2ec602 (only the DAC row failed, as listed), and the full `top-counters` and `top-link-fade` on
7ab1f8e. The every-length run in one go is incomplete as said above.
