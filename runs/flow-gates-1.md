# Flow gates 1: pilot-stamp Gray register, first-flop check, hold and marker verdicts

Commits cd88354 (Gray register and `flow/crossing_check.py`) and 49c0cf2 (route summary and release
judge), against 0e4fb94 before them. No full-device route was made. yosys and nextpnr-0.11.1 as
installed.

## Gray count in front of the pilot-stamp synchronizer

`sample_fifo` formed `cycle_gray0` from `cycle0[2:0]` through LUTs, and `pilot_stamp` sampled it
straight into `gray_first` on `clk_sys`. On the 3 to 4 and 7 to 0 steps two or three binary bits
change, so a route with skew between them can give a Gray bit a short pulse, and a `clk_sys` edge
in it reads a count 3 to 4 cycles off. The count is now a `clk_adc0` register loaded with the code
of the next count. It holds the same value in the same cycle as the old logic, so no stamp or
latency constant moves.

`flow/crossing_check.py` reads the synthesized netlist and fails when a flop whose data depends on
one other clock only has a LUT or carry cell in front of it. On the netlist of `make synth-top` at
0e4fb94 (`python3 flow/crossing_check.py build/top/bedrock_top.json`):

```
crossing-check: bedrock_top, 25 RAM read, 171 held data under the own clock, 234 synchronizer first flop
  FAIL stamps.gray_first[0] (clk_sys) samples clk_adc0 through logic, from samples.cycle0_TRELLIS_FF_Q, samples.cycle0_TRELLIS_FF_Q_2
  FAIL stamps.gray_first[1] (clk_sys) samples clk_adc0 through logic, from samples.cycle0_TRELLIS_FF_Q_1, samples.cycle0_TRELLIS_FF_Q_2
crossing-check: 2 problems
```

At cd88354, `make crossings-top`:

```
test-crossing-check: 5 passed, 0 failed
crossing-check: bedrock_top, 25 RAM read, 171 held data under the own clock, 234 synchronizer first flop
crossing-check: 0 problems
crossings-top: 1 passed, 0 failed
```

No other first flop of the specification's crossings was behind logic. The only other cross-clock
flops with logic in front are held-data captures under their own clock's enable (the QSPI
command's address nibble, `request_address`, a multiplexer of `clk_host` registers taken by
`regbus` after the request toggle, and the QSPI answer shift register) and the reads of the
ingress record queue's distributed RAM. The check has no clock-by-clock list of them, it only
counts them.

| Run | 0e4fb94 | cd88354 |
|---|---|---|
| first flops fed through logic | 2 (`gray_first[0]`, `[1]`) | 0 |
| `top-link --quick` | 202 passed, 0 failed, 78.9 s | same lines, 71.6 s |
| `top-link-fade --quick` | 266 passed, 0 failed, 183.4 s | same lines, 194.6 s |
| latency less air delay, `top-link-traffic` | 157.1884 us mean, spread 7.9 ns | 157.1884 us mean, spread 7.9 ns |

The two builds of `tb/top` (`TOP_TB_RTL` on an export of 0e4fb94, and the worktree) print the same
lines apart from the wall time. `make test-io`, `lint-io` and `lint-top` pass. Synthesis gives
53,410 LUT4 against 53,606 and 42,725 flops against 42,723.

## Hold and marker verdicts of the route summary

`flow/timing_report.py` printed `Hold: N same-clock endpoints ...`, `Crossings: N groups, M over
their bound` and `Floorplan: ...` without a verdict and never failed on hold or on the marker,
while the release summary passes a seed only on `<Key>: PASS`. The new flow cases of
`scripts/release/selftest.py`, run against the scripts of 0e4fb94:

```
== good: timing_report exit 0
Hold: 0 same-clock endpoints below zero with the assumed skew
| seed 1 | FAIL | Timing: PASS, 6 of 6 clocks at target; Hold: 0 same-clock endpoints ... |
== hold: timing_report exit 0
Hold: 1 same-clock endpoints below zero with the assumed skew
== marker: timing_report exit 0
Crossings: 2 groups, 0 over their bound
test-release-selfcheck: 14 passed, 4 failed
```

At 49c0cf2, `make test-release-selfcheck` gives 18 passed, 0 failed. The route that meets
everything prints `Hold: PASS, 0 ...` and `Crossings: PASS, 2 groups, 0 over their bound, DAC
marker margin 1.40 ns` and is judged pass. One endpoint with its hold raised to 0.3 ns gives
`Hold: FAIL, 1 ...`, and a marker route of 3.1 to 3.2 ns gives `DAC marker margin -0.20 ns`. Both
exit 1 and are judged FAIL, as is a route without the marker path.

| Case | 0e4fb94 exit, verdict | 49c0cf2 exit, verdict |
|---|---|---|
| meets everything | 0, FAIL | 0, pass |
| one same-clock endpoint below zero hold | 0, FAIL | 1, FAIL |
| marker margin below zero | 0, FAIL | 1, FAIL |
| no marker path | 0, FAIL | 1, FAIL |

End to end on a real route, the ingress core out of context (the sources of `make ooc-eth`,
`clk_eth_rx` at 125 MHz and `clk_dac` at 100 MHz, seed 1, 36.8 s, written with `--sdf` and
`--write`) gives 10 crossing groups within 8 ns, hold with no endpoint below zero (worst 0.149 ns
with the assumed skew on both clocks), and fails as it must on the four clocks and the marker
that the unit does not have:

```
Timing: FAIL, 2 of 6 clocks at target
Hold: PASS, 0 same-clock endpoints below zero with the assumed skew
Crossings: FAIL, 10 groups, 0 over their bound, no marker path
Floorplan: PASS, placed without regions
```

The gate in `flow/pnr.sh` ran with stand-ins for `nextpnr-ecp5` (writing the self-test's small
routed design) and `ecppack` first on the path, on the real netlist and unit synthesis, with
`PNR_FLOORPLAN=none flow/pnr.sh 1` four times in a row. At 0e4fb94 the script packed whenever
nextpnr exited 0, before the summary was written.

| Routed design | Exit | Bitstream |
|---|---|---|
| meets everything | 0 | written |
| one endpoint below zero hold | 1 | `seed 1: the summary fails, no bitstream`, the earlier one removed |
| marker margin -0.20 ns | 1 | none |
| meets everything again | 0 | written |

## Not checked

No full-device route was made, so the marker margin of the real design has not been computed and
the gate has not run with the real nextpnr. `make ooc-host` could not be used: nextpnr stops at packing because the QSPI input
registers carry `syn_useioff` and have no I/O cell out of context. The full top-level CI list was
not run, only `top-link` and `top-link-fade`.
