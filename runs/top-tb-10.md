# Top-level testbench, long runs on the RTL of the front end's third round

The long targets of the top-level testbench on commit 809736b, whose RTL is that of df8566a (the
front end with one LUT level after every carry chain into a multiplier, run record *Receive front
end at the phase wrap, third round*). They ran one after another in a clean clone with its own
build folder, beside eight to ten nextpnr seeds and the release checks, so the machine was loaded:

```
make test-top-long
make test-top-soak
make test-top-rates
make test-top-lengths TOP_TB_LENGTHS=64:1600
```

| Target | Result | Exit | Wall time |
|---|---|---|---|
| `test-top-long` (13 cases, four at a time) | every case passes but `top-counters` (123 passed, the five listed misses) and `top-link-traffic` (196 passed, 1 failed, the listed long-run miss) | 0 | 672 s |
| `test-top-soak` | 1,802 passed, 0 failed | 0 | 789 s |
| `test-top-rates` | 73 passed, 0 failed | 0 | 342 s |
| `test-top-lengths`, 64 to 1,600 bytes | 1,631 passed, 0 failed | 0 | 345 s |

`top-link-centres` passes both parts: with the ADC instants 1 ppm slow crossing the far end's
symbol centres and at 0 ppm sitting on them, tracking comes at 1.519 ms and holds until the end of
the polling, with `SAMPLE_OVERFLOWS` 0 and `FRAME_LOSSES` 0.

```
top-link-centres-slow: tracking polled until 3.750 ms after the signal; SAMPLE_OVERFLOWS 0, FRAME_LOSSES 0, ACQ_RESTARTS 1
top-link-centres-on: tracking polled until 3.519 ms after the signal; SAMPLE_OVERFLOWS 0, FRAME_LOSSES 0, ACQ_RESTARTS 1
```

Soak: twelve events of six causes (rain fades, ADC clock stops, ADC host-bit and SYS resets), each
re-acquired in 1.214 to 1.523 ms, every window's spread 7.9 to 8.7 ns, and every window's mean
within 0.39 ns of the reference mean of 157.1887 us (latency less the air delay).

Rates: 429.72 Mb/s of RS data field and 425.29 Mb/s of 1,518-byte frames at `eth_tx`, sample FIFO
pairs read at 80.00320 MS/s, 40.00002 MBd per stream at the DAC pins, latency less the air delay
157.1888 us, the ingress waits of the 25 frames that did not queue within 0.742 ns.

Lengths: 1,597 frames of every length from 64 to 1,600 bytes, latency less the air delay
157.1884 us mean, spread 8.2 ns.

These are the figures of *Top-level testbench, long runs on the RTL of the front end's second
round* to the last digit given: the front end's changes of this round are bit-exact, and its
cycles are those of before.

## Not run

Lengths 1,601 to 9,216 bytes were not run on this RTL.
