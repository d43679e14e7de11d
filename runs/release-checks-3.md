# Release checks 3: the RTL of the front end's second round, with the summary on route 15

`make release-coverage`, `make release-xcheck` and `make release-smoke` on commit 5f06de4 (the RTL
of 594254f but for a comment; the flow of route 15), each in a clean clone of its own so that no two
share an exported tree, side by side with the long testbench runs. The smoke test ran its own
synthesis (netlist sha256 `023c4edc...`). The same three checks had run once before on 007759b
(the same RTL, the floorplan of route 14) with the same results: coverage 97.7%, four-state run 53
passed, smoke test 2 passed.

| Check | Result | Wall time | Verdict |
|---|---|---|---|
| line coverage | 97.7% against 90%, 81 RTL files, none missing; 428 runs of 24 builds | about 27 min | pass |
| four-state run | 52 signals sampled 4,304 times from the release at 19.004 us to 40 us, free of X and Z; planted uninitialised register caught on `led` 2 ns after the release | about 10 min | pass |
| netlist smoke test | `top-tx` on the netlist 41 passed, 0 failed, with the RTL's closing line and no failure line; planted inverted DAC bit caught (16 new failure lines) | synthesis 487 s, netlist model 3,589 s, netlist run 1,022 s, RTL run 56 s | pass |

`make release-summary` then ran in the clone of route 15 (commit 5f06de4, `build/release-5f06de4`)
with the flow's output of that route as `flow.txt`. The three checks ran as separate `make`
commands whose exit codes were not kept, except the four-state run's, which was run a second time
for it (exit 0); `coverage.rc` and `smoke.rc` were written as 0 from their closing lines
(`1 passed, 0 failed` and `2 passed, 0 failed`), which their scripts print only on exit 0.

```
| flow | FAIL | committed seed 1 fails, other seeds passing: none, every seed reported, flow/pnr.sh exit 1 |
| seed 2 | FAIL | Timing: FAIL, 5 of 6 clocks at target; Hold: PASS, ...; Crossings: PASS, 96 groups, 0 over their bound, parity skew 0.18 ns, DAC marker margin 1.31 ns; Floorplan: PASS, ...; no bitstream |
| release-coverage | pass | release-coverage: line coverage 97.7% against 90%, 81 RTL files, 0 missing (exit 0) |
| release-smoke | pass | release-smoke: top-tx on the netlist, 2 passed, 0 failed (exit 0) |
| release-xcheck | pass | release-xcheck: 53 passed, 0 failed (exit 0) |
release: 3 passed, 1 failed
```

The release is judged FAIL on the flow alone: every seed misses `clk_sys` at 125 MHz (run record
*Top-level place and route 13 to 15*), so no bitstream was packed.

Not run: `make release` as one command (its steps ran apart, above); the smoke test covers the
transmit case only, as before.
