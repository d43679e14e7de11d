# Release checks 1

Commands `scripts/release/coverage.sh`, `scripts/release/xcheck.sh` and `scripts/release/smoke.sh`
(the bodies of `make release-coverage`, `release-xcheck` and `release-smoke`) on a `git archive` of
commit 2061fd7, the tree as it stood, with the checks as committed in 57a8d1e (coverage, four-state
run) and 4f61945 (smoke test). Other engineers were changing RTL in the checkout at the time, and none
of their uncommitted edits is in these figures. `make release` and `flow/pnr.sh 1 2 3 4` were not run.

| Check | Result | Wall time | Verdict |
|---|---|---|---|
| line coverage | 5,519 of 5,612 lines, 98.3%, 81 RTL files, none missing | 24 min (builds and runs) | pass |
| four-state run | 52 signals free of X and Z from the release at 19.004 us to 40 us | 79 s per run | pass |
| netlist smoke test, yosys DP16KD | 30 passed, 32 failed against 41 passed on the RTL | 342 s netlist, 46 s RTL | fail |
| netlist smoke test, our DP16KD | 41 passed, 0 failed, as on the RTL, planted fault caught (16 failed) | 360 s netlist, 47 s RTL | pass |

## Line coverage

The ten CI targets of the units and the top level (`test-common`, `test-io`, `test-fec`, `test-tx`,
`test-eth`, `test-host`, `test-rxfe`, `test-rxbe`, `test-unmixer`, `test-top`) ran with every model
build through the coverage wrapper. All ten exited 0. `test-top` passed with its six known misses
(top-resets, top-counters, top-link-resets-adc0, -adc1, -dac and -eth-rx). 306 runs of 23 builds
wrote data, and runs with a planted fault wrote none.

```
release-coverage: 306 runs, 23 coverage builds
total                                  5519 of   5612   98.3%
release-coverage: line coverage 98.3% against 90%, 81 RTL files, 0 missing
release-coverage: 1 passed, 0 failed
```

Ten files have no procedural code and so no line points: `dsp_mult18.v`, `eth_egress.v`,
`eth_egress_core.v`, `eth_ingress.v`, `rgmii_tx.v`, `fec_transmit.v`, `host_block.v`,
`rx_frontend.v`, `timing_frontend.v` and `sys_pll.v`. Each is read by a coverage build. The 17
files with uncovered lines:

| File | Covered | Uncovered lines |
|---|---|---|
| rtl/top/adc_window.v | 8 of 13, 61.5% | 24-27, 29 |
| rtl/top/transmit_events.v | 10 of 12, 83.3% | 42-43 |
| rtl/fec/interleaver.v | 51 of 57, 89.5% | 27, 29-33 |
| rtl/eth/mac_rx.v | 41 of 44, 93.2% | 61, 78-79 |
| rtl/host/reset_ctrl.v | 89 of 94, 94.7% | 171-173, 185-186 |
| rtl/eth/egress.v | 375 of 395, 94.9% | 403, 405-406, 457-460, 475-477, 669-670, 698-699, 704-709 |
| rtl/rx/acquisition.v | 540 of 564, 95.7% | 209, 219-220, 392, 408, 419, 599-600, 698-701, 703-706, 718-724, 1023 |
| rtl/eth/framer.v | 286 of 297, 96.3% | 379-380, 382, 433-437, 443, 487-488 |
| rtl/host/sys_registers.v | 209 of 216, 96.8% | 193, 195-199, 201 |
| rtl/rx/acquisition_queue.v | 31 of 32, 96.9% | 60 |
| rtl/io/dac_output.v | 34 of 35, 97.1% | 183 |
| rtl/tx/tx_shaper.v | 44 of 45, 97.8% | 87 |
| rtl/io/clock_restart.v | 50 of 51, 98.0% | 115 |
| rtl/rx/rx_backend.v | 91 of 92, 98.9% | 480 |
| rtl/rx/carrier.v | 239 of 241, 99.2% | 196, 237 |
| rtl/unmixer/unmixer_rls.v | 481 of 483, 99.6% | 1055, 1144 |
| rtl/rx/freq_est.v | 258 of 259, 99.6% | 481 |

The top-level runs alone give 97.5% and leave `ingress_counters.v` without data, and the unit runs
alone give 97.5% with seven files missing, so each half fails the check on its own and only the
merge passes. The earlier figure of 96.1% (run record *top-tb-2*) counted the quick top-level cases
only, on another tree.

The first attempt kept one counter address per context and wrote when the block holding it was
freed. The unmixer's first counter lies outside its symbol table, so the unmixer, host and
front-end benches wrote nothing and 29 files were missing. The hook now keeps every counter
address, writes a context when any block holding its counters is freed or at exit, and clears the
context afterwards, so that a bench that builds a second model does not read the first one's freed
counters.

Seen to fail: the merged data with the record of `rtl/rx/fir.v` removed fails with "rtl/rx/fir.v:
procedural code but no coverage data", and `test-release-selfcheck` covers a file below 90%, a file
that no build reads, an unparsed line and a missing data file.

## Four-state run

Icarus Verilog 13.0, 40 us from power-up with both ADC lane models running and the host and RGMII
ports idle. The resets were all low from 19.004 us, and every edge of `ref_clk` and `dac_clk` from
there sampled the 16 ports and 36 unit signals of the check.

```
release-xcheck: every domain out of reset from 19.004 us
release-xcheck: 52 signals sampled 4304 times from 19.004 to 40.0 us
release-xcheck: 52 passed, 0 failed
release-xcheck: planted fault caught: FAIL release-xcheck: led unknown at 19.006 us, 0.002 us after the release
```

The planted copy has no reset on `clock_loss` in `sys_registers.v`, which feeds `led[3]`. Its run
found `led` unknown 2 ns after the release and nothing else.

Icarus refuses 11 nets of the RTL that are used before their declaration: `demap_valid`,
`demap_start`, `demap_data`, `decoder_lock_lost`, `fec_reset`, `decoding`, `decoder_report` and
`decoder_good` in `bedrock_top.v`, `cand_replay_r` and `write_pending` in `timing_loop.v`, and
`queue_head` in `stream_rot.v`. The check compiles a copy in which each is declared at the end of
its module's port list. Moving the declarations in the RTL itself would let Icarus read the
committed files as they are.

## Netlist smoke test

Synthesis with the script of `flow/synth.ys` took 802 s (1.59 GB peak) and gave a netlist of 87,268
cells, among them 35,725 LUT4, 42,552 TRELLIS_FF, 8,226 CCU2C, 80 DP16KD, 109 MULT18X18D and 247
TRELLIS_DPR16X4, netlist sha256 273112270bbcba7c8d8acb72807a45978635bcab6e39b11529e19cc7046a0f3e.
Verilator took 3,033 s (50 min) on two cores to build the bench against it.

The first run failed. `top-tx` gave 30 passed and 32 failed on the netlist against 41 passed and
none failed on the RTL of the same tree:

```
FAIL top-tx: segment 0: 273 codewords with parity other than RS(255,239)'s
FAIL top-tx: segment 0: 5098 symbols differ from the model's framing of the decoded codewords
FAIL top-tx: 44 frames on the air that were never sent
FAIL top-tx: ETH_IN_FRAMES 118, expected 0
```

The cause is the simulation library, not the netlist. The `DP16KD` of the yosys ECP5 library
(`cells_sim.v` of yosys 0.69) declares its ports and parameters and has no behaviour, so every
block RAM read zero. The interleaver chain shows it alone: its netlist fails its unit bench with
134,083 failed checks, the same netlist passes all 229,498 with `-nobram` (LUT RAM), and it passes
them all with our `DP16KD` model. The FEC chain's netlist (six 9-bit RAMs) passes its 184,994
checks with the model too. The planted fault was not caught in that first run either, because the
empty RAMs already broke the frames that it would have changed.

The second run used our `DP16KD` model on the same netlist, and the bench was built again in 2,270 s.
The netlist gave the RTL's closing line with no failure line, and the planted fault on the
`ODDRX2F` behind `dac0_d[0]` gave 16 failures:

```
release-smoke: RTL     top-tx: 41 passed, 0 failed
release-smoke: netlist top-tx: 41 passed, 0 failed
release-smoke: the netlist gives the RTL's 1 closing lines and 0 failure lines exactly
release-smoke: planted fault caught, 16 new failure lines, first: FAIL top-tx: 0 idle codeword pairs carry the scrambler sequence
release-smoke: 2 passed, 0 failed
```

The netlist ran 7.7 times slower than the RTL (360 s against 47 s for 2.34 ms simulated), so a
link case with its 1.5 ms acquisition would take well over an hour on it.

## Second tree

Later commits of other engineers changed the RTL (ac64310 and the commits before it), so
`make release-coverage` and `make release-xcheck` ran once more from the checkout, on a6ed004 and
0ced09d. Their RTL is the same, that of ae81b11.

| Check | 2061fd7 | a6ed004 / 0ced09d |
|---|---|---|
| line coverage | 5,519 of 5,612, 98.3%, pass | 5,576 of 5,712, 97.6%, no file missing, fails because `test-tx` did not build |
| four-state run | 52 of 52, release at 19.004 us | 52 of 52, release at 19.004 us, plant caught |
| late declarations moved for Icarus | 11 in 3 files | 15 in 4 files (`ingress_fifo.v` adds 4) |

`test-tx` does not build on a6ed004: `tb/tx/tx_framer_bench.v` leaves out the framer's new pins
`data_advance` and `fetch_follow`, and Verilator stops on the two PINMISSING warnings. The transmit
chain's lines still ran in the top-level cases (`tx_chain.v` 51 of 57), but the check now fails
when a test target exits non-zero or prints no result line, because the figure then lacks that
bench. The first version of the four-state run could not move `drops_owed` in `ingress_fifo.v`,
whose width names a parameter, and failed to compile. It now moves such a declaration too.

## Not run or not checked

`make release` as a whole, and so `flow/pnr.sh 1 2 3 4`, the summary and the smoke test on the
flow's own netlist, were not run. The smoke test ran on a netlist from the flow's script lines
run by hand into the check's folder and passed to `smoke.sh` as JSON, so the path in which
`release-smoke` synthesizes by itself (`synth_script.py`) ran only as far as writing its script.
The smoke test was not repeated on a6ed004. Only the dry run of `make -n release` and a syntax check
of `flow/pnr.sh` were made. The smoke test ran `top-tx`, not a case through the receiver, because
`top-link` needs an acquisition of 1.5 ms before its first frame. The DP16KD model's order of bits
between ports of different widths (the five 4/18 and 9/18 read-only tables of the receive side) is
our reading and is not exercised by `top-tx`.
