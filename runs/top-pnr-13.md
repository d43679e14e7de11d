# Top-level place and route 13 to 15: the round's RTL, the trackers' Gray sources from LUTs, and logic regions for the estimator and the controller

`flow/pnr.sh 1 2 3 4` (yosys 0.69+post, nextpnr 0.11.1, static placer, router1, one thread per
seed, four seeds side by side in clean clones, with the release checks and the long top-level
runs on other cores of the same machine).

| Route | Commit | Netlist sha256 | Change |
|---|---|---|---|
| 13 | 181a0bf | `d7b91991...` | RTL: the first form of the interpolator's pick (766eba6) and the trackers' Gray sources from LUTs; the floorplan of route 11 |
| 14 | 6493e8e | `3b8a38c3...` | RTL of this round (594254f, interpolator without wait registers); egress block RAMs in a region under the RGMII pins, estimator logic held in a region |
| 15 | 5f06de4 | `3b8a38c3...` | route 14 and the acquisition controller's logic held in a region |

Route 14 first ran with smaller regions (egress x 24-50, y 12-24, estimator x 51-70, y 12-33);
the floorplan script stopped every seed before placement, since the units' LUTs filled 96% and
105% of them against the 80% limit. The regions were enlarged (6493e8e) and the route started
again on the same netlist. The netlist of routes 14 and 15 is also that of 4892c7e, 0006582 and
every later commit of this round: those commits changed comments, documents and the flow only.

## Route 13

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `clk_sys` | 125 | 93.44 FAIL | 88.61 FAIL | 100.49 FAIL | 92.82 FAIL |
| `clk_adc0` | 100 | 186.71 | 177.21 | 182.52 | 168.98 |
| `clk_adc1` | 100 | 211.33 | 189.50 | 200.04 | 187.58 |
| `clk_dac` | 100 | 124.98 | 118.93 | 124.66 | 122.79 |
| `clk_eth_rx` | 125 | 159.31 | 145.07 | 122.56 FAIL | 124.60 FAIL |
| `clk_host` | 50 | 204.33 | 239.35 | 223.21 | 224.22 |

| Gate | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| Hold, worst with the assumed skew (ns) | PASS (0.149) | PASS (0.149) | PASS (0.149) | PASS (0.149) |
| ingress parity skew (ns) | 0.252 | 0.250 | 0.078 | 0.321 OVER |
| pilot stamp parity skew (ns) | 0.147 | 0.181 | 0.147 | 0.181 |
| other crossing groups over their bound | 0 | 0 | 0 | 0 |
| DAC marker margin (ns) | 1.51 | 1.57 | 1.54 | 1.66 |
| held cells outside their region | 0 | 1 | 0 | 0 |
| nextpnr wall (s) | 3,231 | 2,731 | 3,765 | 3,947 |

With every Gray source fed by a LUT of its own, the floorplan fixed all 21 sources and first
flops of both trackers and the repair moved no first flop. The committed seed (1) passes both
parity crossings (it failed the ingress one at 0.745 ns in route 11), and so do seeds 2 and 3;
seed 4 misses the ingress one by 0.021 ns. Worst `clk_sys` paths: the estimator's CORDIC from
`magnitude` near rows 86 to 91 to `qz` near rows 7 to 16 (seeds 1 and 2, 10.70 and 11.29 ns),
the pilot stamps (seed 3, 9.95 ns, 4.4 ns of it logic) and the controller's decision into
`restart_state` (seed 4, 10.77 ns). `clk_eth_rx` missed on seeds 3 and 4 on the route from its
reset synchronizer, placed beside the host block at x 28 to 31, y 6 to 7, to the ingress FIFO's
write side 40 columns and 30 rows away (3.37 to 3.55 ns of that route alone).

## Route 14

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 4 |
|---|---|---|---|---|
| `clk_sys` | 125 | 91.58 FAIL | 101.19 FAIL | 99.27 FAIL |
| `clk_adc0` | 100 | 203.71 | 191.57 | 186.88 |
| `clk_adc1` | 100 | 194.55 | 185.70 | 175.10 |
| `clk_dac` | 100 | 115.59 | 114.14 | 121.77 |
| `clk_eth_rx` | 125 | 126.15 | 147.02 | 131.29 |
| `clk_host` | 50 | 236.13 | 231.91 | 218.10 |

| Gate | Seed 1 | Seed 2 | Seed 4 |
|---|---|---|---|
| Hold, worst with the assumed skew (ns) | PASS (0.149) | PASS (0.149) | PASS (0.149) |
| ingress parity skew (ns) | 0.078 | 0.250 | 0.078 |
| pilot stamp parity skew (ns) | 0.147 | 0.181 | 0.147 |
| other crossing groups over their bound | 0 | 0 | 0 |
| DAC marker margin (ns) | 1.39 | 0.52 | 1.55 |
| held cells outside their region (5,924 held) | 0 | 0 | 0 |
| nextpnr wall (s) | 2,551 | 2,106 | 3,203 |

Seed 3 did not leave the static placer's strict legalization within about 50 minutes and was
stopped, and so was seed 5, started when seed 3 stalled, after about 25 minutes there. The estimator's logic legalized in
its region on the other seeds, and the repair before routing moved 15 to 17 held cells per seed
from just outside their regions back in.

No estimator or egress path is among the `clk_sys` paths over 9.2 ns on seed 2 (`flow/paths.py`
on the routed design). The worst path of all three seeds is now the controller's decision into
`restart_state`: nine LUT levels inside the controller (x 40 to 45, y 26 to 30 on seed 2) and
then 1.71 ns of wire to `restart_state` at x 74, which the host's status read pulls towards the
register block (9.88, 10.92 and 10.07 ns). The next groups on seed 2 are the decoders (9.72 ns),
the front end's AGC output into the derotation multipliers (9.53 ns; 9.76 and 9.86 ns on seeds 1
and 4, eight LUT levels of the AGC's overflow and saturation without wide multiplexers) and the
fade flags into the items store (9.49 ns).

## Route 15

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `clk_sys` | 125 | 101.49 FAIL | 103.43 FAIL | 105.80 FAIL | 98.35 FAIL |
| `clk_adc0` | 100 | 166.69 | 163.67 | 183.99 | 182.82 |
| `clk_adc1` | 100 | 177.27 | 166.86 | 177.21 | 180.77 |
| `clk_dac` | 100 | 114.73 | 113.80 | 119.02 | 117.91 |
| `clk_eth_rx` | 125 | 146.80 | 155.30 | 153.78 | 146.22 |
| `clk_host` | 50 | 227.63 | 213.22 | 224.27 | 197.78 |

| Gate | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| Hold, worst with the assumed skew (ns) | PASS (0.149) | PASS (0.149) | PASS (0.149) | PASS (0.149) |
| ingress parity skew (ns) | 0.078 | 0.078 | 0.250 | 0.250 |
| pilot stamp parity skew (ns) | 0.147 | 0.181 | 0.330 OVER | 0.147 |
| other crossing groups over their bound | 0 | 0 | 0 | 0 |
| DAC marker margin (ns) | 1.12 | 1.31 | 1.57 | 1.25 |
| held cells outside their region (9,618 held) | 0 | 0 | 0 | 0 |
| cells moved back into their region before routing | 31 | 5 | 26 | 8 |
| nextpnr wall (s) | 2,641 | 2,404 | 2,572 | 2,458 |

Every seed legalized, the controller's and the estimator's logic in their regions. The
committed seed (1) and seeds 2 and 4 pass hold, every crossing including both parity crossings,
the DAC marker and the floorplan, and meet every clock but `clk_sys`. Seed 3 reaches the best
`clk_sys` (105.80 MHz) but misses the pilot stamp's parity crossing (a Gray bit's route of 1.105
ns against the parity's 0.775 ns). Seed 2 reaches 103.43 MHz and passes everything else.

```
seed 2: Timing: FAIL, 5 of 6 clocks at target
seed 2: Hold: PASS, 0 same-clock endpoints below zero with the assumed skew
seed 2: Crossings: PASS, 96 groups, 0 over their bound, parity skew 0.18 ns, DAC marker margin 1.31 ns
seed 2: Floorplan: PASS, 16 regions, 9,618 cells constrained, 0 outside their region
```

The worst `clk_sys` path of every seed is now inside the frame sync, from its `phase` register
into the `rel1` comparisons (9.45 to 10.17 ns, about 7.3 to 8.0 ns of it routing). The frame
sync has no region: on seed 2, 80% of its cells lie in rows 72 to 88, in the lower band, and its
`phase` and `rel1` registers at rows 52 to 64, towards the controller. The controller's decision into
`restart_state`, the worst path of route 14, is at 9.40 to 9.49 ns on seed 2. On seed 2 all
register groups over 9.3 ns are these two. No bitstream was packed, since no seed meets
`clk_sys`. Placement picture of seed 2 with the regions outlined: `top-pnr-15.png`.

## Not run or not checked

Seeds 3 and 5 of route 14 have no routed design. `clk_sys` still misses 125 MHz on every seed of
the three routes. The release checks and the long top-level runs
of this RTL are in their own run records.
