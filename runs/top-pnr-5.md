# Top-level place and route 5: first floorplan, restructured units

`flow/pnr.sh 1 2 3 4` in a clean clone of commit ac64310, with the first floorplan of
`flow/floorplan.py` (multipliers and block RAMs in regions, commit 2061fd7). This netlist holds
the two-cycle acquisition controller, the front end's rescheduled loops, the unmixer's and every
unit's own reset and setting copies, the QSPI inputs in their I/O registers, the new counters, the
recovery rule's wiring and the egress's receive stop. Netlist sha256
`b09839eabca23073a7369309da82c304f97211dfae596acd444b114e3c3c1c65`, nextpnr-0.11.1,
`--placer static --threads 1`, router1, no allow-fail or allow-unconstrained option.

| Clock | Target (MHz) | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| `clk_sys` | 125 | 92.80 FAIL | 98.50 FAIL | 99.63 FAIL |
| `clk_adc0` | 100 | 171.41 | 148.06 | 173.49 |
| `clk_adc1` | 100 | 182.82 | 177.53 | 199.48 |
| `clk_dac` | 100 | 85.81 FAIL | 90.16 FAIL | 98.01 FAIL |
| `clk_eth_rx` | 125 | 165.18 | 156.91 | 163.16 |
| `clk_host` | 50 | 180.02 | 206.70 | 211.64 |

Seeds 1, 3 and 4 routed in 1,405, 1,654 and 2,032 s (nextpnr wall 2,303 to 2,962 s), all four
seeds side by side. Seed 2 still had 187 arcs to route after 1,632 s and is not in this record.
Every seed that finished had no same-clock hold endpoint below zero with the assumed skew, all 91
crossing groups within their bounds, and the QSPI data lanes no longer among the pad-to-register
paths, because they are captured in their I/O cells. Utilization: 57,624 LUT cells (68%), 42,704
FF, 109 MULT18X18D, 80 DP16KD.

## Where the time goes

Endpoints over 8 ns (`clk_sys`) or 10 ns (`clk_dac`), from the seed summaries:

| Group | Seed 1 | Seed 3 | Seed 4 | Worst (ns) |
|---|---|---|---|---|
| back end (controller, estimator) | 202 | 103 | 207 | 10.02 to 10.78 |
| front end (AGC window pick into the derotator) | 136 | 160 | 146 | 8.92 to 10.04 |
| decoder output flags into the register block | 83 | 93 | 32 | 8.44 to 9.40 |
| egress, and the receive stop from the back end | 27 | 27 | 17 | 9.20 to 9.80 |
| DAC clock monitor into its restart controller | 10 | 0 | 13 | 8.67 to 8.90 |
| unmixer | 4 | 8 | 3 | 8.21 to 9.42 |
| transmit counter events (`clk_dac`) | 14 | 14 | 7 | 10.20 to 11.65 |

`clk_dac` failed on the transmit chain's new counter events. The compares of the chain's error
counts are placed beside the chain and their result travels 6.15 ns to the Gray counts, which the
placer put beside the register block at the other corner:

```
      logic  0.18  3.79 Source transmit_counts.events_LUT4_Z_D_LUT4_Z.F
    routing  6.15  9.94 Net transmit_counts.events_LUT4_Z_D[1] (111,87) -> (22,35)
    routing  1.54  11.65 Net transmit_counts.events[2] (22,35) -> (20,18)
      setup  0.00  11.65 Source transmit_counts.kind[2].gray_TRELLIS_FF_Q_1.CE
1.48 ns logic, 10.18 ns routing
```

The worst `clk_sys` path on seed 1 is the controller's decision, nine LUT levels inside a few tiles
that then fan out 2.37 ns to the state registers:

```
   clk-to-q  0.40  0.40 Source backend.control.item_failed_TRELLIS_FF_Q.Q
    routing  1.98  2.38 Net backend.item[20] (46,38) -> (27,23)
  ...
    routing  2.37  10.78 Net backend.control.fade_TRELLIS_FF_Q_CE_LUT4_C_Z (27,23) -> (71,28)
      setup  0.00  10.78 Source backend.control.restart_state_TRELLIS_FF_Q_2.CE
2.02 ns logic, 8.76 ns routing
```

On seeds 3 and 4 the frequency estimator's CORDIC magnitude leads the back end's group, and the
front end's AGC window pick comes next on every seed.

## Compared with the earlier routes

| Route | Netlist | `clk_sys` (MHz) | `clk_dac` (MHz) | Routing time |
|---|---|---|---|---|
| 3, seed 1 | a7f7421, no floorplan | 87.37 | 93.41 | 3,429 s |
| *Floorplan 1*, seed 1 | 61307d1, first floorplan | 99.48 | 112.35 | 1,667 s |
| 5, best of seeds 1, 3, 4 | ac64310, first floorplan | 99.63 | 98.01 | 1,405 to 2,032 s |

The unit changes did not raise `clk_sys` on the device. The worst paths are still inside the back
end and the front end, and most of each is routing (8.76 of 10.78 ns on seed 1). The units' logic,
unlike their multipliers and RAMs, is not held in regions, because holding it stalled the static
placer (*Floorplan 1*), so the placer is free to stretch a unit's logic between its regions. Routing time fell from over an hour without a floorplan to under 35
minutes.

## Fixes for the next route

Commit 4b42d0b registers the transmit counter events beside their sources, registers the decoder
counts before the register block and gives the egress a kept copy of the receive stop. The second
floorplan (a56d22e) holds the reset copies and the settings registers in their units' regions and
the QSPI port under its bank. The controller's decision and the front end's window pick need the
units' logic held near their multipliers, which the placer has not yet managed.
