# Release checks 2: the tree of the round's mends

`scripts/release/coverage.sh`, `scripts/release/xcheck.sh` and `scripts/release/smoke.sh` (the
bodies of `make release-coverage`, `release-xcheck` and `release-smoke`) on a `git archive` of
commit 3176304, whose RTL is that of fbbf782. The smoke test took the netlist of route 8
(`RELEASE_NETLIST=build/top/bedrock_top.json`, sha256 `a5e36f5f...`). The checks ran side by side
with four nextpnr seeds and the long testbench runs.

| Check | Result | Wall time | Verdict |
|---|---|---|---|
| line coverage | 5,620 of 5,750 lines, 97.7%, 81 RTL files, none missing; 428 runs of 24 builds | 31 min | pass |
| four-state run | 52 signals sampled 4,304 times, free of X and Z from the release at 19.004 us to 40 us; planted uninitialised register caught on `led` 2 ns after the release | 72 s per run | pass |
| netlist smoke test | `top-tx` on the netlist 41 passed, 0 failed, as on the RTL, with the RTL's closing line and no failure line; planted inverted DAC bit caught (16 new failure lines) | 77 min to build the netlist model, 1,270 s netlist run, 73 s RTL run | pass |

```
release-coverage: line coverage 97.7% against 90%, 81 RTL files, 0 missing
release-xcheck: 53 passed, 0 failed
release-smoke: netlist top-tx: 41 passed, 0 failed
release-smoke: planted fault caught, 16 new failure lines, first: FAIL top-tx: 0 idle codeword pairs carry the scrambler sequence
release-smoke: 2 passed, 0 failed
```

The netlist model's build (4,613 s, Verilator on the flattened netlist) ran with the machine loaded
by four to eight nextpnr runs, and it was not timed alone; *Release checks 1* does not give its
build time either.

## A race between two release targets

`make release-xcheck` and `make release-coverage` were first started side by side in one checkout.
Each begins with `release-tree`, which deletes and exports `build/release-<commit>/tree`, so the
second export removed the tree under the first, and the four-state run failed to compile
(`tb/io/adc_model.v: No such file or directory`). It was then run alone on the exported tree, with
the result above. `make release` runs the targets one after another and is not affected. The
targets are not guarded against being run side by side.

Not run here: `make release` as one command, and the release summary on route 8, whose seeds fail
(run record *Top-level place and route 8*).
