# Receive back end out of context, third run: the controller meets 166 MHz, the whole back end does not

Commands `make ooc-rxbe RXBE_SEED=n RXBE_OOC_TOPS="..."` (heap placer unless stated,
`RXBE_PLACER=static` for the static placer) at commit de01e98, and for the whole back end also at
4365ec7, two nextpnr processes at a time on a shared machine. Settings as in the earlier runs: `synth_ecp5 -top <design>` on the design's
own files, `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 166`. The
make target now takes `RXBE_PLACER` (default `heap`, the placer of the earlier runs) and names each
report and log by design, placer and seed.

| Design | Netlist sha256 | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 |
|---|---|---|---|---|---|---|
| acquisition | 619f4979eb61acde... | 172.41 | 168.18 | not run | not run | not run |
| acquisition at 55f609e | 452c6f1be85627a7... | 167.73 | not run | not run | not run | not run |
| freq_est | bbc209db405d647b... | 185.60 | 171.53 | not run | not run | not run |
| rx_backend | 58af23e845be2e15... | 108.84 | 128.50 | 123.29 | 137.95 | 131.48 |
| rx_backend, static placer | 58af23e845be2e15... | 115.38 | not run | not run | not run | not run |
| rx_backend at 4365ec7 | 27030a1558348861... | 146.48 | 122.43 | 131.22 | 128.68 | not run |

Post-route Fmax in MHz against 166 MHz. At 55f609e the controller's frame sync enable is
registered from the manual input instead of the controller's copy of it, which a review case
showed to be needed at the edges of manual mode. The frame sync's netlist is unchanged
(67f27bfcc0c9017a...), and the carrier and rotator files are those of ad244b3, so their figures in
the second run stand and they were not run again. Utilization, seed 1:

| Design | LUTs | FF | DP16KD | MULT18X18D | LUT RAM |
|---|---|---|---|---|---|
| acquisition | 1,996 | 1,191 | 0 | 0 | 0 |
| rx_backend | 15,213 | 11,405 | 6 | 12 | 93 |
| rx_backend at 4365ec7 | 15,575 | 11,406 | 6 | 12 | 93 |

## Before and after

| Design | Second run | This run | Change |
|---|---|---|---|
| acquisition | 135.14, 127.34, 137.29 (ad244b3) | 172.41, 168.18 | decision and act in two cycles, decision written out per state, thresholds as flags that follow their counters, frame-end choices registered in the decision cycle, preparation adder saturating in a third cycle |
| freq_est | 178.76, 170.79 (ad244b3) | 185.60, 171.53 | pilot window from the position's upper bits |
| rx_backend | 115.00, seed 1 (74c7f91) | 108.84 to 137.95 on seeds 1 to 5 (de01e98) | the above, reset and settings copies, separate estimator step registers |
| rx_backend | | 122.43 to 146.48 on seeds 1 to 4 (4365ec7) | estimator's per-block registers from the registered block end |

The controller took these working states on seed 1, in order. They come from the same command and
are not reproducible from a commit, except the last, which is the RTL of 1309aa3 with the
comment of one block shorter:

| Controller state | acquisition | Worst path |
|---|---|---|
| every decision registered, then copied in the act cycle | 117.73 | the old decision chain into the registered strobe count, 8.49 ns |
| decision written out per state, state and counters written at the decision | 142.07 | strobe count comparator (carry chain) into the AGC-settling exit, 7.04 ns |
| thresholds as flags that follow their counters | 146.93 | preparation adder into its saturation, 6.81 ns |
| preparation saturates in a third cycle | 149.52 | manual bit through the peak check into the presence count, 6.69 ns |
| counter steps in the act cycle, frame sync enable registered | 150.81 | preparation step decode into the operand select, 6.63 ns |
| one-hot preparation step | 133.46 | frame-end step: state, skip forward, coarse readiness into `rf1`, 7.49 ns |
| frame-end choices registered in the decision cycle | 171.44 | (passes) |

The whole back end on seed 1 reached 142.78 MHz in the working state with the threshold flags and
the three-cycle preparation, where synthesis had merged all reset copies into one flop, and
116.81 MHz at the state of 1309aa3, where the estimator's position input came from the register
that also fed the strobe's outputs.

## Cause and fix

In the second run an item without a strobe had to be decided in one cycle, and its decision went
straight into several hundred registers. The controller now writes only the state, the fade, the
search and frame-miss counts and the frame sync's enable at the decision, about 60 registers.
The strobe, presence and fade counters take a select that the act cycle applies, the events and
the stage clears of a state just entered follow there too, and the frame-end step uses choices
that the decision cycle registered from the state before it. A strobe still takes two cycles and
can follow the last one three cycles later, with a free cycle for a step without a strobe or a
request, so the back-end bench's replay with strobes three cycles apart passes unchanged. The
latency from a front-end strobe to the unmixer stays 18 cycles. The bench needed one change:
after `rst` falls it holds the inputs for a cycle, because every part of the back end now leaves
reset a cycle after the port.

Two values are used a cycle late, and the back-end bench asserts both. The frame sync's enable
must equal its source at every item decision unless the state is AGC settling, and the frame-end
choices registered at a strobe's decision must equal those of the registers that the step reads
in the strobe's second cycle (1,183, 273 and 362 steps in the three scenarios). A hand-built fault
that took the training choice from the timeout flag failed the second assertion at cycle 1,626,068
of the first scenario (`--scale 0.3`), and one that tied the enable high failed the first at cycle
14,885 (`--scale 0.1`). Neither fault build is part of the target.

Synthesis merged identical copies. The nine reset copies, the two carriers' settings and the two
copies of the manual bit were one flop each in the netlist of 1309aa3 until each copy went into
its own process with the `keep` attribute (de01e98), as the unmixer's record found for its copies.

The controller's worst paths are now the decoder-report decision into the act cycle's events
(seed 2, 5.95 ns, below) and the decision from the state back into the state (seed 1, 5.80 ns):

```
Info:   clk-to-q  0.40  0.40 Source bad_pairs_TRELLIS_FF_Q.Q
Info:      logic  0.33  1.98 Source report_good_LUT4_D_Z_CCU2C_S0$CCU2_COMB0.F
Info:      logic  0.18  5.02 Source act_events_TRELLIS_FF_Q_5_LSR_LUT4_Z.F
Info:      setup  0.29  5.95 Source act_events_TRELLIS_FF_Q_5.LSR
Info: 2.14 ns logic, 3.81 ns routing
```

## What limits the whole back end

The back end's worst paths are inside units that meet 166 MHz alone, on enables whose registers
the placer spreads over 40 to 60 columns in the whole back end:

```
seed 1, 9.19 ns
Info:   clk-to-q  0.40  0.40 Source strobe_taken_TRELLIS_FF_Q.Q
Info:    routing  3.82  4.88 Net fir_outputs.refill (92,25) -> (30,8)
Info:    routing  3.75  8.81 Net fir_outputs.from_store (30,8) -> (94,24)
Info:      setup  0.00  9.19 Source fir_outputs.stored_TRELLIS_FF_Q_1.CE

seed 2, 7.78 ns
Info:      logic  0.18  3.55 Source sync.take0_LUT4_Z.F
Info:    routing  3.30  6.85 Net sync.take0 (81,32) -> (21,17)
Info:      setup  0.00  7.78 Source sync.best0_TRELLIS_FF_Q_22.CE

seed 3, 8.11 ns
Info:   clk-to-q  0.40  0.40 Source control.est_strobe_TRELLIS_FF_Q.Q
Info:    routing  2.23  3.85 Net estimator.pilot_in_LUT4_Z_D[3] (75,28) -> (54,6)
Info:    routing  1.61  5.64 Net estimator.complete~[4] (54,6) -> (58,23)
Info:      setup  0.00  8.11 Source estimator.block_predicted1_TRELLIS_FF_Q_9.CE
```

Seed 4 (137.95 MHz, the best) ends in the controller's second cycle, whose registers the placer
spread over 48 columns, and seed 5 (131.48 MHz) again in the frame sync's `take`:

```
seed 4, 7.25 ns
Info:   clk-to-q  0.40  0.40 Source control.second_TRELLIS_FF_Q.Q
Info:    routing  1.49  1.88 Net idle_LUT4_Z_D[0] (78,28) -> (46,28)
Info:    routing  1.38  4.15 Net control.attempts_more_LUT4_C_Z[2] (46,28) -> (30,23)
Info:    routing  1.23  6.32 Net control.end_coarse_apply_LUT4_A_Z[4] (30,23) -> (38,28)
Info:      setup  0.00  7.25 Source control.fine_count_TRELLIS_FF_Q_4.DI
Info: 1.48 ns logic, 5.77 ns routing
```

Routing is 75 to 90% of each. The static placer (115.38 MHz on seed 1) did not help.

At 4365ec7 the estimator's per-block registers (fine validity, block predictions, coarse count,
busy) take the registered block end instead of the completion, so their enables no longer hang
on the strobe's inputs. The estimator bench waits a cycle longer for `busy`, and every bench stays
bit-exact. The whole back end then reached 146.48, 122.43, 131.22 and 128.68 MHz on seeds 1 to 4.
It gained on seeds 1 and 3 and lost on seeds 2 and 4, and all four now end in the frame sync's
`take` (routes of 2.0 to 2.8 ns on that net alone), so the estimator is no longer the limit but
the figure still moves by 24 MHz with the seed:

```
seed 1 at 4365ec7, 6.83 ns
Info:   clk-to-q  0.40  0.40 Source sync.phase_TRELLIS_FF_Q_1.Q
Info:    routing  1.04  3.95 Net sync.rel0_is707~[3] (67,35) -> (51,35)
Info:    routing  2.03  6.16 Net sync.take0 (51,35) -> (34,15)
Info:      setup  0.00  6.83 Source sync.best0_TRELLIS_FF_Q_9.CE
Info: 1.48 ns logic, 5.35 ns routing
```

The frame sync's `take` closes its search loop in one cycle and cannot be delayed without a change
of the model. Its best-metric registers are spread because the correlators that feed them are
large (about 3,300 LUTs). Placement regions for the back end's units in a `--pre-place` script
would keep each unit as compact as it is alone, and belong with the device floorplan. That was not
tried.

## Not checked

Hold, the units inside the full device, seeds 3 to 5 of the controller, the estimator unit at
4365ec7 (its figures above are of de01e98), seed 5 of the whole back end at 4365ec7, and the
static placer on more than one seed. The reset and settings copies were not checked in a full
route, where the third route's worst `clk_sys` path was the back end's manual bit.
