# Ingress phase tracker

Commands: `make build/eth/tracker/tracker_tb` and `tracker_tb` (full and `--quick`) at 08a4584 (RTL of
0e4fb94) and at bd94a5c; `make test-eth test-eth-selfcheck lint-eth`; `top_tb top-tx-wait` (full and
`--quick`) and `top_tb top-tx --quick` built once with `TOP_TB_RTL=/work/main/rtl` (the RTL of 0e4fb94)
and once on the tree; the ingress core of `make ooc-eth` (yosys and one nextpnr, seeds 1 and 2) on both
RTLs, seed 1 again with `--sdf` for the crossing delays.

## Cause

With RXC 20 ppm fast, the SFD-to-take time less the carried wait spread over 2.72 ns at the top level,
against 2.625 ns. The tracker sampled the Gray count of `clk_eth_rx` on the rising edge of `clk_dac` only,
which near 5:4 gives four phases and 2 ns bins. Its loop averages over about 3.4 us (noise bandwidth
147 kHz), while a sample takes 100 us at 20 ppm, or 1 ms at 2 ppm, to cross a bin. The estimate's error
against the true phase, averaged over 2 us, ramped from -1 ns to +1 ns and stepped back by 2 ns every
100 us at 20 ppm, overshooting by 0.2 to 0.3 ns after each step:

```
+20 ppm  t  84.30 us  error -21.0246 ns
+20 ppm  t  90.30 us  error -20.4496 ns
+20 ppm  t  96.30 us  error -18.8903 ns
+20 ppm  t 102.30 us  error -19.1321 ns
```

So the specification's claim that drift makes the average finer held only above about 100 ppm.

## Fix

`ingress_fifo` registers the parity of the RX cycle count beside its Gray count, and the tracker samples
it through two falling-edge flops and one rising-edge flop. The count moves by 0 or 1 between the two
samples, so the target is the rising sample plus 3/16 or 11/16 of a cycle, and the eight phases give 1 ns
bins. The bound (*Ethernet payload RTL*, Phase tracker) is ±0.97 ns: bias 0.5, overshoot 0.21,
truncation 0.06, and 0.2 for a falling sample 0.1 ns (duty cycle, assumed) plus 0.3 ns (path skew,
crossing table) off mid-cycle. `tracker_tb` gives the crossing paths delays within 0.3 ns of one another
and, in two builds, moves the falling sample by the full 0.4 ns either way.

## Results

| Test | 0e4fb94 RTL | bd94a5c |
|---|---|---|
| `tracker_tb`, worst error from the constant (full run) | 1.331 ns FAIL (no path delays) | 0.823 ns (0.629 ns in build 0) |
| `top-tx-wait` exact 5:4 | 0.500 ns | 0.500 ns |
| `top-tx-wait` 2 ppm | 2.691 ns FAIL | 1.702 ns |
| `top-tx-wait` 20 ppm | 2.715 ns FAIL | 1.501 ns |
| `top-tx-wait` 40 ppm | 2.622 ns | 1.401 ns |
| `top-tx-wait` -20 ppm | 2.388 ns | 1.464 ns |
| `top-tx-wait` 200 ppm | 1.386 ns | 0.771 ns |
| `top-tx-wait` -200 ppm | 1.453 ns | 0.777 ns |
| `top-tx-wait`, all seven parts together | 2.909 ns FAIL | 1.761 ns |
| `top-tx-wait --quick` (2 and 20 ppm) | 0 passed, 2 failed, 40 s | 2 passed, 0 failed, 44 s |
| `top-tx --quick`, waits from the SFD | within 1.171 ns, 41 passed | within 0.749 ns, 41 passed |
| mean take less SFD less wait at 20 ppm | 682.310 ns | 682.303 ns |
| OOC `clk_dac`, seeds 1 and 2 (133 MHz target) | 144.76, 139.63 MHz | 137.55, 145.94 MHz |

The spreads are of the first take less SFD less wait over 95 frames per part. `tracker_tb` at 08a4584
drove no path delays, and the RTL of 0e4fb94 has no parity port, so its 1.331 ns is from that bench.
`make test-eth`: all nine benches pass, `tracker_tb --quick` in 1.4 s; `test-eth-selfcheck` 9 passed;
`lint-eth` 3 passed. `eth_tb ingress --nominal` and `queue --nominal` pass. `top-tx-wait --quick --plant
wait-spread` fails as it must (0 passed, 2 failed).

Every out-of-context `clk_dac` critical path is in the framer, and the seed-to-seed change is larger than
the difference between the RTLs. In the seed-1 route with SDF the Gray bits' interconnect to their first
flops is 0.336 to 0.666 ns (typical corner) and the parity's 0.473 ns, so the parity is within 0.21 ns of
every Gray bit at each corner, against the 0.3 ns allowed.

## Not checked

The skew between the parity's and the Gray bits' paths is measured here out of context only. The flow's
crossing report bounds each path by one period of the faster clock and does not check the 0.3 ns, so a
full route needs it read from its crossing table by hand. The 0.1 ns of `clk_dac` duty cycle is an
assumption. The pilot stamp tracker keeps its 2 ns bins: a local copy of `stamp_tb` at 2 ppm (not
committed) gave 0.95 ns worst about its constant, and 0.31 ns at 20 ppm, against ±1.0 ns.
