# Pilot stamp tracker 1

Commands: `stamp_tb` (full, seeds 1 to 4, `--quick`, `--plant`) built on the RTL of 1c9467c (by hand, same
source) and on 0c6984b; `top_tb top-link --quick` and `top-link-fade --quick` built once with
`TOP_TB_RTL` on the RTL of 1c9467c and once on the tree; `make test-eth test-eth-selfcheck
test-release-selfcheck crossings-top lint-top`.

## Cause

The tracker sampled the 3-bit Gray count of `clk_adc0` on `clk_sys` only: five phases, 2 ns bins, and
below about 100 ppm the smoothed stamps followed the bins' bias. The falling `clk_sys` edge is 0.4
`clk_adc0` cycles on and lands on the same five phases, so it gives nothing. Three truncations added
bias of their own: the tracker's rate had 16 fraction bits, so its 2^-17 integral gain gave 0 or -1 for
every error below two cycles and held the estimate behind the count by an amount that moved with offset
and phase (means of +-0.5 to 0.95 ns at 150 and 200 ppm); write times and `mu` were cut to 125 ps units;
the smoothing loop's shifted errors floored with 8 fraction bits. At damping 0.5 the smoothing loop
overshot a bias step by 29%, and a step just before its last gear change left a period error that it
took about 100 frames to remove, after its lock at 64 frames.

## Fix

`sample_fifo` registers the count's parity on the falling `clk_adc0` edge (flop to flop), `pilot_stamp`
takes it through two `clk_sys` flops, target the count plus 1/4 or 3/4: ten 1 ns bins. Tracker 24
fraction bits, write times and stamps 4, smoothing loop 16; final gains 2^-4 and 2^-10 (damping 1.0, 13%
overshoot), lock after 128 frames. Write times carry 50 units so the mean stamp stays put. Bound +-0.95 ns
(*Top-level RTL*, Pilot time stamps).

## Results

| Test | RTL of 1c9467c | 0c6984b |
|---|---|---|
| `stamp_tb` worst about the build's constant | 2.263 ns FAIL | 0.762 ns (seeds 2 to 4: 0.772, 0.763, 0.750) |
| worst at 0 / 0.3 / 2 / 5 ppm | 1.272 / 1.494 / 2.263 / 1.022 | 0.723 / 0.762 / 0.540 / 0.224 |
| worst at 20 / 40 / 100 / 150 / 200 ppm | 0.901 / 0.558 / 0.371 / 0.746 / 1.392 | 0.221 / 0.167 / 0.175 / 0.181 / 0.191 |
| constants of builds 0 to 2 | 42.692, 42.908, 42.669 ns | 42.767, 42.822, 42.947 ns |
| `top-link --quick`, latency mean (traffic, ADC stop) | 157.1883, 157.1893 us | 157.1883, 157.1893 us |
| `top-link-fade --quick` reference, antenna, ADC clock | 157.1877, 157.1893, 157.1894 us | 157.1884, 157.1893, 157.1894 us |
| `top-link`, `top-link-fade` | 202 and 266 passed, 0 failed | 202 and 266 passed, 0 failed |

Without the 50 units the tree gave 157.1820 us in `top-link` (6.3 ns earlier). `test-eth` all nine benches
pass, `test-eth-selfcheck` 9 passed, `test-release-selfcheck` 20 passed (18 passed, 2 failed with the route
summary of 1c9467c: a parity path 0.4 ns off and missing parity paths were judged pass), `crossings-top`
passed (239 first flops, 2 half-cycle paths, 0 problems), `lint-top` passed.

## Not checked

No place and route was run, so neither the new parity skew nor the 5 ns half-cycle path in `clk_adc0`
has a routed figure, and the crossing table's Routed column has none for it. The 0.1 ns duty cycle of
`clk_adc0` is assumed. The +-0.65 ns of bias and overshoot comes from a model of the smoothing loop on a
sawtooth bias, not from the RTL. Only the quick variants of the top-level cases were run.
