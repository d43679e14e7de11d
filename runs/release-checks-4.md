# Release checks 4: the RTL of the front end's third round, with the summary on route 18

`make release-coverage`, `make release-xcheck` and `make release-smoke` on commit 809736b (the RTL
of df8566a), each in a clean clone of its own so that no two share an exported tree, side by side
with the routes and the long testbench runs. Each ran as one command whose exit code was kept. The
smoke test ran its own synthesis (netlist sha256 `25e27741...`).

| Check | Result | Exit | Wall time | Verdict |
|---|---|---|---|---|
| line coverage | 97.7% against 90%, 81 RTL files, none missing; 428 runs of 24 builds | 0 | 1,158 s | pass |
| four-state run | 52 signals sampled 4,304 times from the release at 19.004 us to 40 us, free of X and Z; planted uninitialised register caught on `led` 2 ns after the release | 0 | 74 s | pass |
| netlist smoke test | `top-tx` on the netlist 41 passed, 0 failed, with the RTL's closing line and no failure line; planted inverted DAC bit caught (16 new failure lines) | 0 | 2,702 s (synthesis 294 s, netlist model 1,994 s, netlist run 274 s, RTL run 27 s) | pass |

`make release-summary` then ran in the clone of route 18 (commit 00ae077, whose RTL, testbenches
and simulation models are those of 809736b) in `build/release-00ae077`, with the flow's output of
that route as `flow.txt` and its exit code (1) as `flow.rc`, and the three checks' outputs and exit
codes copied in:

```
| flow | FAIL | committed seed 1 fails, other seeds passing: none, every seed reported, flow/pnr.sh exit 1 |
| seed 1 | FAIL | Timing: FAIL, 5 of 6 clocks at target; Hold: PASS, 0 same-clock endpoints below zero with the assumed skew; Crossings: PASS, 97 groups, 0 over their bound, parity skew 0.25 ns, DAC marker margin 1.17 ns; Floorplan: PASS, 16 regions, 9,779 cells constrained, 0 outside their region; no bitstream |
| release-coverage | pass | release-coverage: line coverage 97.7% against 90%, 81 RTL files, 0 missing (exit 0) |
| release-smoke | pass | release-smoke: top-tx on the netlist, 2 passed, 0 failed (exit 0) |
| release-xcheck | pass | release-xcheck: 53 passed, 0 failed (exit 0) |
release: 3 passed, 1 failed
```

The release is judged FAIL on the flow alone: every seed misses `clk_sys` at 125 MHz and passes
every other gate (run record *Top-level place and route 16 to 18*), so no bitstream was packed.

Not run: `make release` as one command (its steps ran apart, above); the smoke test covers the
transmit case only, as before.
