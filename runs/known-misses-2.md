# Known misses judged by message and count

The known-miss judge (`scripts/known_misses.py`) passed a suite whenever every failing closing line
belonged to a suite named in `tests/known_misses.txt`. It looked at neither the failure messages nor
their number, so a listed suite could fail anything. Each line of the list now gives the suite, the
most failures it waives, a regular expression for the whole failure message and the reason, and the
judge matches every `FAIL` and `NOT RUN` line of the suite against it. Every failed check must have
its line, so a count beyond the 40 lines the bench prints, an unparsed failure line, an exit status
that disagrees with the checks and a list line that does not read fail the stage too.

The same round changed how the top-level bench judges frames around a `clk_dac` release. It used
the `clk_sys` edge at which RESET_STATUS shows the release, and the design takes frames up to
about 13 ns before that edge, which kept `top-resets` and `top-link-resets-dac` on the list. The bench
now times `rst_dac` and both resets of the ingress FIFO with probes at every evaluation. A frame
with its SFD before the `clk_eth_rx` edge at which the write side leaves reset must be refused and
counted in ETH_IN_DROPPED, and one from that edge on carried and not counted. Against RESET_STATUS
either outcome is allowed up to 24 ns before the release edge. The DAC sweeps now place 10 (16)
SFDs 4 ns apart from 28 (36) ns before the expected edge, so they reach the edge before the write
side's release and the edge of it.

```
make build/top-tb/obj/top_tb                      # bench of 0e4fb94 (before) and of 58b3289 (after)
build/top-tb/obj/top_tb top-resets [--quick]
build/top-tb/obj/top_tb top-link-resets [--quick]
build/top-tb/obj/top_tb top-counters --quick
make test-top TOP_TB_CI="top-counters top-link-resets top-resets"          # on b3c5a0b, 3 min 55 s
make TOP_TB_RTL=build/plant/rtl TOP_TB_BUILD=build/top-tb-plant build/top-tb-plant/obj/top_tb
```

## Results

| Suite, passed / failed | bench of 0e4fb94 | bench of 58b3289 |
|---|---|---|
| top-resets `--quick` | 155 / 4 | 182 / 0 |
| top-resets | 209 / 3 | 260 / 0 |
| top-link-resets-dac `--quick` | 160 / 0 | 184 / 0 |
| top-link-resets-dac | 219 / 3 | 266 / 0 |
| top-counters `--quick` | 112 / 5 | 112 / 5, each waived by its own line |

Every run is on seed 1 and the RTL of 0e4fb94. The other parts of `top-link-resets` pass in all four
runs. They gain 7 checks for each DAC reset added by the longer sweeps, one per transmit segment.

In the four runs after the change (52 trials) the write side left reset 8.4 to 16.0 ns after
`rst_dac` fell and RESET_STATUS showed the release 16.1 to 23.7 ns after it, 0.4 to 13.1 ns after the
write side. SFDs fall on `clk_eth_rx` edges, and so does the write side's release:

```
top-resets: DAC host bit: SFDs from the write side's release (from RESET_STATUS) -16.0 ns (-27.3 ns) refused,
  -24.0 ns (-31.5 ns) refused, -8.0 ns (-11.8 ns) refused, -16.0 ns (-16.4 ns) refused, -8.0 ns (-21.1 ns) refused,
  0.0 ns (-9.9 ns) carried, 8.0 ns (1.3 ns) carried, 8.0 ns (4.6 ns) carried, 8.0 ns (0.1 ns) carried, 16.0 ns (11.8 ns) carried
```

A frame whose SFD is on the very edge of the release was carried in all 10 trials that had one,
so the first version of the check, which wanted it refused, failed 1 to 5 frames per run. The frame one
edge earlier was refused and counted in all 5 trials that had one. Carried frames came up to 12.8 ns
before RESET_STATUS, and refused ones up to 11.8 ns before it.

## The checks seen to fail

| Input | judge of 0e4fb94 | judge of b3c5a0b |
|---|---|---|
| top-counters log failing RS_CODEWORDS, a check outside the listed reason | passes | fails |
| top-counters log with 0 passed and 117 failed | passes | fails |
| top-counters log failing TX_RESTARTS only | passes | passes |
| top-resets, admission planted one cycle early (`ready_line[1]`) | passes (181 / 3, suite listed) | fails |
| top-resets, `write_reset` renamed so the probe is missing | passes (177 / 1, not run) | fails |
| top-counters `--quick`, real log | passes | passes, 5 failures waived |

The self-test (`make test-scripts`, 30 passed) stops with an AttributeError on the judge of 0e4fb94.
With the FIFO's admission planted one cycle early, `top-resets --quick` fails two frames at -8.0 ns
carried and not counted. The RESET_STATUS window alone does not catch that plant, because both frames
were within 24 ns of the edge.

`make test-inplace`, whose log names its units in its failure lines, passes with the new judge
(48 passed, 0 failed, on b3c5a0b).

Not run: `make test` as a whole, `test-top-long` beyond the two full cases above, other seeds, and
`release-smoke` with the judge it now calls (its part was run on a hand-made log only).
