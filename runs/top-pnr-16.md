# Top-level place and route 16 to 18: the front end's third round, a frame-sync region tried, and LUTs named after another unit's net

`flow/pnr.sh` (yosys 0.69+post, nextpnr 0.11.1, static placer, router1, one thread per seed, up to
ten seeds side by side in clean clones, with the long top-level runs and the release checks on
other cores of the same machine). Every route takes the netlist of the RTL of df8566a (the front
end of *Receive front end at the phase wrap, third round*), sha256 `8697ed8c...`, which is also the
netlist of 809736b and 00ae077: those commits changed documents and the flow only.

| Route | Commit | Seeds | Change |
|---|---|---|---|
| 16 | 809736b | 1 to 8 | none: the floorplan of route 15 |
| 17 | 809736b and a trial edit of `flow/floorplan.py`, not committed | 1 to 4 | the frame sync's logic held in a region of its own, x 12 to 51, y 71 to 92 (where route 15 had placed most of it), added to `REGIONS`, `UNITS` (`backend.sync.`) and `LOGIC_REGIONS` |
| 18 | 00ae077 | 1 to 4 | a LUT that synthesis named after a held unit's net, but none of whose input drivers and output loads lies in that unit's region, goes with those cells (*Floorplan*, How cells are assigned) |

## Clocks

`clk_sys` target 125 MHz, `clk_dac` 100, `clk_eth_rx` 125, the ADC clocks 100, `clk_host` 50.
All figures in MHz.

| Route, seed | `clk_sys` | `clk_adc0` | `clk_adc1` | `clk_dac` | `clk_eth_rx` | `clk_host` | nextpnr wall (s) |
|---|---|---|---|---|---|---|---|
| 16, 1 | 99.06 FAIL | 155.21 | 165.86 | 122.58 | 161.71 | 235.85 | 1,574 |
| 16, 2 | 107.77 FAIL | 153.85 | 173.37 | 118.05 | 163.56 | 213.31 | 1,712 |
| 16, 3 | 101.44 FAIL | 146.56 | 152.16 | 120.09 | 161.50 | 235.35 | 1,483 |
| 16, 4 | 96.60 FAIL | 154.70 | 170.85 | 118.43 | 164.26 | 217.72 | 1,775 |
| 16, 5 | 102.63 FAIL | 144.36 | 165.65 | 123.05 | 162.31 | 211.06 | 1,093 |
| 16, 6 | 103.32 FAIL | 156.47 | 169.58 | 108.35 | 160.85 | 198.77 | 986 |
| 16, 7 | 102.94 FAIL | 159.80 | 164.31 | 113.20 | 163.35 | 207.73 | 1,184 |
| 16, 8 | 108.35 FAIL | 140.35 | 161.29 | 114.50 | 168.55 | 224.92 | 1,136 |
| 17, 1 | 92.64 FAIL | 186.67 | 166.22 | 115.75 | 164.96 | 216.87 | 1,379 |
| 17, 2 | not placed | | | | | | |
| 17, 3 | 89.37 FAIL | 161.86 | 184.88 | 124.10 | 164.45 | 209.78 | 1,284 |
| 17, 4 | 96.09 FAIL | 167.90 | 169.43 | 116.09 | 171.79 | 206.61 | 1,415 |
| **18, 1** | **106.39 FAIL** | 163.61 | 158.55 | 119.96 | 163.69 | 211.01 | 1,128 |
| **18, 2** | **108.41 FAIL** | 165.10 | 171.26 | 118.75 | 154.87 | 205.30 | 1,274 |
| **18, 3** | **109.70 FAIL** | 153.35 | 160.33 | 120.19 | 153.05 | 206.40 | 1,216 |
| **18, 4** | **108.81 FAIL** | 167.03 | 173.94 | 112.04 | 150.47 | 207.90 | 1,054 |

Seed 2 of route 17 stopped in the placer after 14 minutes: `ERROR: Unable to find legal placement
for all cells, design is probably at utilisation limit.`, at strict legalization of 57,797 cells.

## The other gates

Hold is the worst same-clock margin by calculation with the assumed skew (50 ps within two tiles,
300 ps beyond); every seed has no endpoint below zero. The parity skews are the parity's delay to
its first flop against each Gray bit's, bound 0.3 ns.

| Route, seed | Hold (ns) | Ingress parity (ns) | Pilot stamp parity (ns) | Crossing groups over bound | DAC marker margin (ns) | Held cells outside their region |
|---|---|---|---|---|---|---|
| 16, 1 | 0.149 | 0.103 | 0.147 | 0 of 95 | 1.27 | 0 |
| 16, 2 | 0.149 | 0.250 | 0.181 | 0 of 96 | 1.30 | 0 |
| 16, 3 | 0.149 | 0.103 | 0.147 | 0 of 95 | 1.18 | 0 |
| 16, 4 | 0.149 | 0.252 | 0.328 OVER | 0 of 96 | 1.55 | 0 |
| 16, 5 | 0.149 | 0.103 | 0.328 OVER | 0 of 97 | 1.06 | 0 |
| 16, 6 | 0.149 | 0.252 | 0.328 OVER | 0 of 96 | 1.52 | 0 |
| 16, 7 | 0.149 | 0.250 | 0.147 | 0 of 96 | 1.78 | 0 |
| 16, 8 | 0.149 | 0.078 | 0.181 | 0 of 96 | 1.31 | 0 |
| 17, 1 | 0.149 | 0.252 | 0.147 | 0 of 95 | 1.36 | 0 |
| 17, 3 | 0.149 | 0.078 | 0.147 | 0 of 96 | 1.78 | 1 |
| 17, 4 | 0.149 | 0.250 | 0.328 OVER | 0 of 95 | 0.98 | 1 |
| 18, 1 | 0.149 | 0.250 | 0.147 | 0 of 97 | 1.17 | 0 |
| 18, 2 | 0.137 | 0.250 | 0.147 | 0 of 95 | 1.73 | 0 |
| 18, 3 | 0.137 | 0.250 | 0.181 | 0 of 95 | 1.17 | 0 |
| 18, 4 | 0.010 | 0.250 | 0.181 | 0 of 96 | 0.79 | 0 |

The worst hold margin of route 18, seed 4, is `clk_sys` from `samples.fifo1.rd_bin` into the read
address of the sample FIFO's distributed RAM (0.310 ns at zero skew, less the assumed 300 ps).

Seed summaries of route 18 (`flow/pnr.sh 1 2 3 4` in a clean clone of 00ae077's tree):

```
seed 1: Timing: FAIL, 5 of 6 clocks at target
seed 1: Hold: PASS, 0 same-clock endpoints below zero with the assumed skew
seed 1: Crossings: PASS, 97 groups, 0 over their bound, parity skew 0.25 ns, DAC marker margin 1.17 ns
seed 1: Floorplan: PASS, 16 regions, 9,779 cells constrained, 0 outside their region
seed 2: Timing: FAIL, 5 of 6 clocks at target
seed 2: Crossings: PASS, 95 groups, 0 over their bound, parity skew 0.25 ns, DAC marker margin 1.73 ns
seed 3: Crossings: PASS, 95 groups, 0 over their bound, parity skew 0.25 ns, DAC marker margin 1.17 ns
seed 4: Crossings: PASS, 96 groups, 0 over their bound, parity skew 0.25 ns, DAC marker margin 0.79 ns
```

Seeds 2 to 4 pass hold and the floorplan as seed 1 does. Utilization of route 18: 58,506 LUT cells
(69%), 42,282 FF, 110 MULT18X18D, 80 DP16KD, 259 TRELLIS_RAMW. No bitstream was packed, because
every seed misses `clk_sys`.

## What decided each step

Route 16, the flow as committed, gave 96.60 to 108.35 MHz over eight seeds. Its committed seed
(99.06 MHz) was limited by the frame sync's loop from `phase` through the window results and the
confirmation back into `phase`, 10.10 ns with 7.90 ns of routing. Two of the hops went from the
frame sync at x 49 to 53, y 47 to 55 to x 38, y 41 and back (1.30 and 1.25 ns): the LUTs there,
`backend.control.sync_stop_LUT4_C_Z_LUT4_Z` and `..._1`, take only frame-sync signals
(`confirm_ok`, `metric_valid`, `phase`, `settle`) and feed only frame-sync registers, but
synthesis had named them after the controller's `sync_stop` net, so the floorplan held them in the
controller's region. Seed 3's worst path was the controller's decision into `restart_state`
(9.86 ns, eleven LUT levels inside the controller's region).

Route 17 tested the cause named in route 15's record, the frame sync spread away from the back
end, by holding its logic in a region. It made `clk_sys` worse on every seed that placed (89.37
to 96.09 MHz against 99.06 to 101.44 on the same seeds of route 16), left one held cell outside
its region on two seeds and failed legalization on one, so it was not committed.

Route 18 keeps the floorplan of route 16 and corrects the assignment by name: the floorplan script
now moved three LUTs (the two above to the back end, which has no held logic, and one
estimator-named LUT whose 69 connections all lie in the controller, to the controller). The same
seeds reached 106.39, 108.41, 109.70 and 108.81 MHz, 7.33, 0.64, 8.26 and 12.21 MHz above the
same seeds of route 16, and every seed above the 102.80 MHz best listed for route 6. Worst `clk_sys` register groups, from
`flow/paths.py` on the routed designs:

```
seed 1 (9.40 ns): stamps.age_lag -> pilot-stamp multiplier (3.07 ns) -> 1.43 + 1.50 ns -> stamps.part_rest
seed 2 (9.22 ns): backend.control.state -> eleven LUT levels -> backend.control.restart_state (7.03 ns routing)
seed 3 (9.12 ns): backend.control.misses1 -> eleven LUT levels -> backend.control.restart_state (6.92 ns routing)
seed 4 (9.19 ns): egress.core.frames_out.queue1_read -> queue0_read (7.18 ns routing)
```

The frame sync's loop is now 8.73 ns on seed 1. The remaining worst paths are the controller's
decision, the pilot stamps' unregistered multiplier and the egress queue selects, each 9.1 to 9.4
ns, about 75% of it routing.

## Release summary

`make release-summary` in the clone of route 18 (commit 00ae077), with the flow's output as
`flow.txt` and the exit codes of the release checks of *Release checks 4*:

```
| flow | FAIL | committed seed 1 fails, other seeds passing: none, every seed reported, flow/pnr.sh exit 1 |
| release-coverage | pass | release-coverage: line coverage 97.7% against 90%, 81 RTL files, 0 missing (exit 0) |
| release-smoke | pass | release-smoke: top-tx on the netlist, 2 passed, 0 failed (exit 0) |
| release-xcheck | pass | release-xcheck: 53 passed, 0 failed (exit 0) |
release: 3 passed, 1 failed
```

Each seed fails on `clk_sys` alone. The placement picture `top-pnr-18.png` is route 18, seed 1.
