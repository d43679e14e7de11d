# Top-level place and route 6: second floorplan, top-level path fixes

`flow/pnr.sh 1 2 3 4` in a clean clone of commit 4b42d0b, which registers the transmit counter
events beside their sources, registers the decoder counts before the register block and gives the
egress a kept copy of its receive stop, with the second floorplan (a56d22e: the first floorplan's
regions, plus the reset copies and settings registers whose loads sit in one region, and the QSPI
port's logic under bank 1). Netlist sha256
`100f119435c050d400c41aa58043d8da1bbda6baf308672b767ec506db83c0fb`, nextpnr-0.11.1,
`--placer static --threads 1`, router1, no allow-fail or allow-unconstrained option.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 4 |
|---|---|---|---|---|
| `clk_sys` | 125 | 92.86 FAIL | 102.80 FAIL | 89.02 FAIL |
| `clk_adc0` | 100 | 161.60 | 182.38 | 155.40 |
| `clk_adc1` | 100 | 149.45 | 187.79 | 190.62 |
| `clk_dac` | 100 | 114.05 | 110.90 | 116.47 |
| `clk_eth_rx` | 125 | 148.79 | 148.59 | 146.89 |
| `clk_host` | 50 | 210.75 | 208.29 | 227.48 |

Seeds 1, 2 and 4 routed in 1,175, 1,646 and 1,063 s (nextpnr wall 2,393, 2,946 and 2,470 s).
Seed 3 had not left the static placer's strict legalization of 57,873 cells 25 minutes after
entering it, the stall that *Floorplan 1* saw with logic held in regions, here with 501 cells
held, and was stopped.

`clk_dac` now meets on all three seeds (85.81 to 98.01 MHz in route 5), so every clock but
`clk_sys` meets in the same route. Hold: no same-clock endpoint below zero with the assumed skew. All 91 crossing
groups are within their bounds, and no QSPI data pad appears among the pad-to-register paths.
Utilization 57,975 LUT cells (69%), 42,719 FF, 109 MULT18X18D, 80 DP16KD. The picture
`top-pnr-6.png` is seed 1's placement with the regions outlined.

## Where `clk_sys` goes

| Group over 8 ns | Seed 1 | Seed 2 | Seed 4 | Worst (ns) |
|---|---|---|---|---|
| back end (estimator CORDIC, controller) | 187 | 90 | 116 | 9.30 to 11.23 |
| front end (AGC window pick) | 95 | 95 | 124 | 9.12 to 9.60 |
| egress (frame buffer read) | 27 | 2 | 41 | 9.04 to 10.45 |
| decoder flags into the egress | 0 | 0 | 25 | 8.33 |
| pilot stamps, unmixer, sample FIFO, DAC monitor | 13 | 11 | 17 | 8.08 to 10.12 |

On seed 2 the worst path is the sample FIFO's read handshake (9.73 ns), with the estimator's
CORDIC at 9.30 ns and the window pick at 9.12 ns behind it.

The decoder counts and the transmit counter events are gone from the list. The worst path shows
what limits the design now: the frequency estimator's CORDIC, which has no multiplier or RAM to
hold it in the back end's region, was placed at the bottom of the die, and its reset logic reaches
the far corner:

```
  clk-to-q  0.40  0.40 Source backend.estimator.cordic.magnitude_TRELLIS_FF_Q_32.Q
   routing  2.33  6.89 Net backend.estimator.cordic.state_..._LUT4_D_Z[3] (65,79) -> (52,47)
   routing  2.73  9.81 Net backend.estimator.cordic.state_..._LUT4_D_Z_LUT4_D_Z[1] (52,47) -> (13,30)
   routing  0.50  10.48 Net backend.estimator.cordic.qz_TRELLIS_FF_Q_LSR (13,30) -> (14,29)
     setup  0.29  10.77 Source backend.estimator.cordic.qz_TRELLIS_FF_Q_8.LSR
2.12 ns logic, 8.65 ns routing
```

## Against route 5

The second floorplan moved `clk_sys` little (89.02 to 102.80 MHz against 92.80 to 99.63 MHz with
the first), and it cost one of four seeds to a legalization stall. The held registers are now
inside their regions, but the units' own logic still drifts, and the worst paths follow it. This
is the fourth full-route attempt at `clk_sys` (after the reset and settings fan-out, the first
floorplan and the restructured units), and the best figure is now 102.80 MHz (route 6, seed 2), where every other clock meets with hold
and crossings within bounds.
What would close it is in the README's known issues.
