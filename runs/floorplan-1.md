# Floorplan 1

The first floorplan (`flow/floorplan.py` of commit 2061fd7) fixes the 109 multipliers and the
block RAMs of the front ends, FIRs, unmixer, back end streams, captures and transmit chain in
regions beside their own sites. It was compared with the placement of the fourth full route,
which runs without regions, on the same netlist and seed.

Netlist: `yosys -s synth.ys` with the output paths of `flow/synth.ys` moved to a build folder of
its own, on a clean export of commit 61307d1 (the RTL of 61c7a6e is the same). Netlist sha256
`934a10c075cd6140e7e261a1c9a824a5e9d3c84153975e05f2f410d51878d6eb`, the same as the fourth full
route's. nextpnr-0.11.1, `--placer static --seed 1 --threads 1`, router1, no allow-fail or
allow-unconstrained option. Placement-only runs add `--no-route`:

```
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --lpf constraints/bedrock.lpf \
    --json bedrock_top.json --pre-place flow/floorplan.py --placer static --seed 1 --threads 1 \
    --no-route --write placed.json --report report.json --log nextpnr.log
```

The machine carried a load of 25 to 44 on 15 cores during these runs, so the run times below
are two to three times those of an idle machine, and only runs side by side compare.

## Placement

The figures without the floorplan are those of the fourth full route's placement (same netlist,
seed and settings), read from its log.

| Figure | Seed 1, none | Seed 1, floorplan | Seed 2, none | Seed 2, floorplan |
|---|---|---|---|---|
| HPWL after the hard-block legalization | 475,751 | 356,007 | 505,128 | 379,528 |
| HPWL after the logic legalization | 511,403 | 419,749 | 507,503 | 432,344 |
| Wire length after annealing | 464,819 | 366,799 | 462,440 | 376,201 |
| Estimated `clk_sys` (MHz) | 61.41 | 70.72 | 61.77 | 65.81 |
| Estimated `clk_dac` (MHz) | 97.81 | 91.13 | 93.06 | 88.19 |
| Estimated `clk_eth_rx` (MHz) | 95.61 | 121.36 | 127.10 | 126.10 |
| Estimated `clk_adc0` (MHz) | 148.10 | 194.55 | 153.61 | 185.84 |
| Estimated `clk_adc1` (MHz) | 166.14 | 190.01 | 164.74 | 192.23 |
| Estimated `clk_host` (MHz) | 155.11 | 146.50 | 199.16 | 140.27 |

On both seeds the floorplan cuts the wire length by a fifth and raises the estimate of `clk_sys`,
by 15% on seed 1 and 7% on seed 2. The estimate of `clk_dac` is 5% to 7% lower on both, on the
transmit chain's paths, which the routed figure below does not bear out.

## Route

Seed 1 with the floorplan was routed in full with the command of `flow/pnr.sh` (router1,
`--detailed-timing-report`, SDF and textual configuration), and the seed summary was made with
`flow/timing_report.py --floorplan`. nextpnr took 2,840 s wall, of which 1,667 s routing.
`ecppack` packs the bitstream.

| Clock | Target (MHz) | Run 3, seed 1 (a7f7421) | Floorplan 1, seed 1 (61307d1) |
|---|---|---|---|
| `clk_sys` | 125 | 87.37 FAIL | 99.48 FAIL |
| `clk_adc0` | 100 | 186.39 | 205.97 |
| `clk_adc1` | 100 | 200.40 | 174.25 |
| `clk_dac` | 100 | 93.41 FAIL | 112.35 |
| `clk_eth_rx` | 125 | 169.06 | 148.79 |
| `clk_host` | 50 | 227.43 | 174.83 |

The two columns come from different netlists, because the route of 61307d1 without regions had
not finished when this was written (at 407,000 passes and 5,979 s it still had 45,605 arcs to
route). Between the two netlists, b82d31b gave the transmit chain its own reset copy and
pipelined the byte packing and the pilot stamps, which is why `clk_dac` passes, so only the
`clk_sys` figure is the floorplan's to claim.

```
Timing: FAIL, 5 of 6 clocks at target
Hold: 0 same-clock endpoints below zero with the assumed skew
Crossings: 78 groups, 0 over their bound
Floorplan: 12 regions, 126 cells constrained, 0 outside their region
```

The worst `clk_sys` path is now the back end controller's manual-mode bit into its frame
counters, as in run 3, but compact: ten LUT levels inside 9 by 9 tiles, every hop 0.5 to 1.1 ns,
where run 3's path ran from column 61 to column 117.

```
  clk-to-q  0.40  0.40 Source backend.control.manual_TRELLIS_FF_Q.Q
   routing  1.09  1.48 Net staged_manual (45,21) -> (45,17)
  ...
   routing  0.48  10.05 Net backend.control.events_TRELLIS_FF_Q_1_DI_LUT4_C_Z_LUT4_D_1_Z_LUT4_C_Z_LUT4_C_Z (49,13) -> (50,13)
     setup  0.00  10.05 Source backend.control.state_frames_TRELLIS_FF_Q_7.CE
2.19 ns logic, 7.86 ns routing
```

Endpoints over 8 ns, from the seed summary:

| Unit | Launched in | Endpoints | Worst (ns) | Worst launch |
|---|---|---|---|---|
| backend | sys_resets | 544 | 9.78 | `sys_resets.unit[1].held` |
| backend | backend | 320 | 10.05 | `backend.control.manual` |
| unmix | sys_resets | 176 | 9.50 | `sys_resets.unit[2].held` |
| receive | receive | 157 | 9.47 | `receive.resampler.branch[0].gain_control.pick` |
| decode0 | decode0 | 99 | 8.28 | `decode0.decoder.chien_forney.roots` |
| egress | egress | 59 | 9.56 | `egress.core.frames_out.current_data` |
| host | decode0 | 30 | 8.55 | `decode0.incomplete` |
| unmix | unmix | 15 | 8.97 | `unmix.rls.q_diag` |

The reset copies of the back end and the unmixer now launch most of the failing endpoints. Each
is one flop, which the placer puts at the middle of its loads, and the back end's shared logic is
spread from row 18 to row 90 (10th to 90th percentile). The unmixer's own paths are down to 15
endpoints, against 254 in run 3.

The QSPI pads reach their registers in 2.34 to 4.79 ns, against 2.07 to 3.90 ns in run 3 and the
2.3 ns of the host port's budget, because the host block now sits at the upper left around the
snapshot buffer's block RAMs and not under bank 1.

## Variants that were tried

Four other variants ran on the same netlist and seed 1.

* Every logic cell of each unit in its region as well. The static placer's analytic phase does
  not see regions, and its legalizer searches outward from each cell's unconstrained position.
  Legalization of the 56,292 logic cells had not finished after 39 minutes and the run was
  stopped.
* Hard blocks in regions, and the logic of the captures, RGMII, QSPI port and DAC output (about
  1,000 cells) in regions at their banks. Legalization had not finished after 20 minutes and the
  run was stopped. With only the hard blocks constrained it took under three minutes.
* Every logic cell in its region with `--placer heap`, whose spreading does honour regions. Its
  first analytic iteration had not finished after 19 minutes and the run was stopped.
* The committed floorplan plus the 40 block RAMs of the snapshot buffer in rows 70 and 82 at the
  lower left and the 8 of the ingress FIFO at the lower centre, to clear the receive rows of
  them. Estimated `clk_sys` fell to 58.85 MHz and the wire length rose to 407,516, because the
  timing loop and front end 1 were pushed out of their regions (0% and 15% of their logic
  inside), so the variant was dropped.

With only the hard blocks held, the logic follows as far as the wire length pulls it. Share of
each unit's LUTs and flops inside its region in the committed floorplan:

| Region | Logic cells | Inside |
|---|---|---|
| fir0 | 5,770 | 45% |
| front_end0 | 3,822 | 91% |
| timing | 2,743 | 70% |
| front_end1 | 3,757 | 73% |
| fir1 | 5,768 | 42% |
| unmixer | 16,007 | 67% |
| back_end (shared part with both streams) | 17,292 | 32% |
| back_end0 | 4,366 | 42% |
| back_end1 | 4,095 | 92% |
| capture0 | 692 | 65% |
| capture1 | 672 | 53% |
| transmit | 3,035 | 94% |

The back end's frame sync, estimator and controller have no multiplier or block RAM to hold them,
and 10% of their cells lie below row 90. The snapshot buffer's 40 block RAMs sit in rows 22 and
46 at the left, with the host block's logic around them inside the region of FIR 0, and the
ingress FIFO's 8 block RAMs in row 46 inside the unmixer's.

## Why routes stall

router1 prints, for every 1,000 arcs, how many it routed with and without ripping up others, how
many remain and the time taken, but no congestion map. In run 3, seeds 2 and 3 did not stop
converging: their last 50,000 passes cut the remaining arcs by 20,000 and 25,600, as seed 1's
did (16,300 to 25,400), with 27% to 32% of the passes ripping up others against 21% to 34% on
seed 1. What differed is the time per pass, 22 to 27 ms against 4 to 12 ms on seed 1, so every
arc searched two to six times as many wires around the congested areas. Had they needed as many
passes as seed 1, they would have taken about another 6,000 s each. router2, which prints the overused wires after each pass,
shows the same congestion on the netlist of 61307d1 without regions (fourth full route, seed 1):

```
iter=1 wires=1026948 overused=70764 overuse=87949
iter=4 wires=1083871 overused=18330 overuse=19100
iter=7 wires=1100234 overused=12018 overuse=12379
iter=13 wires=1117834 overused=10983 overuse=11254
iter=14 wires=1120355 overused=11285 overuse=11557
```

After the seventh pass the overuse stays near 11,000 wires.

The floorplan takes a fifth of the wire off, so fewer arcs cross the centre of the die. Routed
on the same netlist and seed with router1, both under a machine load of 25 to 44:

| Pass | No floorplan: time, arcs left | Floorplan: time, arcs left |
|---|---|---|
| 100,000 | 912 s, 177,373 | 301 s, 164,196 |
| 200,000 | 2,230 s, 122,694 | 579 s, 91,034 |
| 300,000 | 3,829 s, 81,994 | 1,015 s, 23,999 |
| end | not finished at 407,000 and 5,979 s | 349,057 passes in 1,667 s |

With the floorplan 17.7% of the passes ripped up other arcs, against 25.6% without.

## Not run or not checked

* One seed was routed with the floorplan. Seed 2 was placed only, and no route with router2 was
  made with the floorplan.
* The route without regions on the same netlist had not finished, so the routed `clk_sys` of the
  floorplan is compared with run 3 on another netlist.
* Logic cells are not constrained, so the captures, the DAC output, RGMII and the QSPI port are
  placed where the wire length takes them, and the QSPI pad-to-register delay exceeds the
  budget. The legalizer stalls on logic regions for a reason that these runs do not show.
* The run times were taken on a machine loaded two to three times over and compare only side
  by side.
