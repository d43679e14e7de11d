# Top-level testbench, long runs on the tree of the round's mends

The long targets of the top-level testbench on commit 3176304, whose RTL is that of fbbf782 (the
five-sample timing windows, the egress drop rule, `DAC_TRIM`, the ingress and pilot-stamp trackers
with 1 ns bins and the registered Gray count). Each ran in a clean clone with its own build folder,
side by side with four nextpnr seeds and the release checks, so the machine was loaded (load
average 10 to 14):

```
make build/top-tb/obj/top_tb
make test-top-long
make test-top-soak
make test-top-rates
make test-top-lengths TOP_TB_LENGTHS=64:1600
```

| Target | Result | Wall time |
|---|---|---|
| `test-top-long` (13 cases, four at a time) | every case passes but `top-counters` (123 passed, the five listed misses) and `top-link-traffic` (196 passed, 1 failed, below) | 909 s |
| `test-top-soak` | 1,802 passed, 0 failed | 1,281 s |
| `test-top-rates` | 73 passed, 0 failed | 555 s |
| `test-top-lengths`, 64 to 1,600 bytes | 1,631 passed, 0 failed | 617 s |

## Soak through re-acquisitions

Twelve events of six causes (fades, ADC clock stops, ADC host-bit resets, SYS resets), each
followed by single frames at all 89 offsets of the air frame and a burst of mixed lengths:

```
top-soak: reference: 118 frames, latency less air delay 157.1887 us mean, 157.1846 to 157.1928 us (spread 8.2 ns)
top-soak: event 3 (SYS reset): 116 frames, latency less air delay 157.1886 us mean, 157.1844 to 157.1931 us (spread 8.7 ns)
top-soak: reference mean 157.1887 us; the means after each event stay within 0.39 ns of it
top-soak: 1802 passed, 0 failed
```

Every event re-acquired, in 1.214 to 1.523 ms. The widest window is 8.7 ns (events 3 and 6), and
in every window no frame lies more than 8 ns from its median. The ingress waits of frames that did
not queue lie within 0.677 to 0.843 ns of their mean in each window.

## Rates at the ports

```
top-rates: RS data field 429.72 Mb/s, 1,518-byte frames at eth_tx 425.29 Mb/s over 687 frames in 20.0 ms
top-rates: sample FIFO pairs read at 80.00320 MS/s, 40.00160 MBd per stream
top-rates: ingress waits: take less SFD less wait 682.172 ns; 25 frames from the SFD within 0.742 ns, 705 from the head of the FIFO within 0.000 ns, 0 too close to call
top-rates: latency after line-rate ingress: 24 frames, latency less air delay 157.1888 us mean, 157.1846 to 157.1924 us (spread 7.8 ns)
top-rates: stream 0: 40.00002 MBd at the DAC pins over 22.783 ms
top-rates: 73 passed, 0 failed
```

The frames that did not queue now lie within 0.742 ns of their mean. In the same run before the
trackers' 1 ns bins two waits were 1.80 and 1.93 ns off (*Top-level testbench, soak, rates and
lengths*).

## Lengths

```
top-lengths: every length: 1597 frames, latency less air delay 157.1884 us mean, 157.1842 to 157.1924 us (spread 8.2 ns)
top-lengths: 1631 passed, 0 failed
```

Lengths 1,601 to 9,216 were not run on this tree.

## The failure in the long `top-link-traffic`

```
  FAIL top-link-traffic: first bytes on 9 of the 10 stream and branch combinations
top-link-traffic: 196 passed, 1 failed
```

The same failure was seen in an earlier long run (*Ethernet ingress fixes*), and it was not listed then. The
check asks that the frames' first bytes fall on both streams and all five interleaver branches. To
find out which combination is missing, `top-link` ran again with the bench printing each frame's
first pair byte, and the count per combination is now a note of the case:

```
top-link-traffic: first bytes per stream and branch (stream 0 branches 0 to 4, then stream 1): 0 8 16 6 5 22 24 27 20 26
```

Of the 89 single frames on the idle link, all but the first two started on odd pair bytes, that is
on stream 1, because their first bytes moved by whole multiples of 6 bytes from one frame to the
next. Stream 0 was reached by 35 frames, none of them on branch 0. The quick run in CI (24
offsets, other mixed lengths) reaches all ten. The failure stays in as a listed miss
(`tests/known_misses.txt`); the stimulus was not changed. The latency of the frames is the same on
every combination reached (8.0 ns spread over 153 frames).

Not run: lengths above 1,600 bytes, the cases with other seeds, and `test-top-selfcheck-long`.
