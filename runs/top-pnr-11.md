# Top-level place and route 11 and 12: the carry-fed crossing bits, and one tile per bit

Both routes take the netlist of routes 8 to 10 (sha256 `a5e36f5f...`, RTL of fbbf782) with the
same placer and router settings and the repair of held cells before routing. Route 11 (commit
2cf47ec) keeps route 10's fixed sites (each source one column to the left of its first flop) but
no longer fixes the first flop of a source that a carry chain feeds; `flow/region_repair.py` moves
it next to its placed source before routing, where a site is free. Route 12 (commit 2220f6d) puts
each source and its first flop in one tile (sources in slices A and B, first flops in C and D) and
the parity in a tile of its own. `flow/pnr.sh 1 2 3 4` in two clean clones side by side.

| Clock | Target (MHz) | 11, seed 1 | 11, seed 2 | 11, seed 3 | 12, seed 2 | 12, seed 3 |
|---|---|---|---|---|---|---|
| `clk_sys` | 125 | 96.60 FAIL | 89.09 FAIL | 92.18 FAIL | 86.03 FAIL | 99.77 FAIL |
| `clk_adc0` | 100 | 173.16 | 171.09 | 182.62 | 173.97 | 177.30 |
| `clk_adc1` | 100 | 170.59 | 162.73 | 164.47 | 182.32 | 165.67 |
| `clk_dac` | 100 | 109.25 | 117.61 | 115.90 | 119.92 | 119.40 |
| `clk_eth_rx` | 125 | 141.96 | 139.72 | 158.00 | 165.18 | 166.28 |
| `clk_host` | 50 | 226.04 | 183.99 | 221.43 | 203.00 | 218.15 |

| Gate | 11, seed 1 | 11, seed 2 | 11, seed 3 | 12, seed 2 | 12, seed 3 |
|---|---|---|---|---|---|
| Hold (worst with the assumed skew) | PASS (0.091 ns) | PASS (0.149) | PASS (0.091) | PASS (0.091) | PASS (0.133) |
| ingress parity skew | 0.745 OVER | 0.250 | 0.254 | 0.285 | 0.463 OVER |
| pilot stamp parity skew | 0.328 OVER | 0.181 | 0.199 | 0.484 OVER | 0.292 |
| other crossing groups over their bound | 0 | 0 | 0 | 0 | 0 |
| DAC marker margin (ns) | 1.05 | 1.52 | 1.49 | 1.27 | 0.98 |
| held cells outside their region | 1 | 0 | 0 | 0 | 0 |

Seed 4 of both routes finished later (nextpnr wall 5,884 and 5,095 s):

| Seed 4 | `clk_sys` | `clk_dac` | other clocks | hold, worst | ingress skew | pilot stamp skew | outside |
|---|---|---|---|---|---|---|---|
| route 11 | 98.00 FAIL | 118.19 | met | 0.149 ns | 0.250 | 0.332 OVER | 0 |
| route 12 | 94.57 FAIL | 106.54 | met | 0.025 ns | 0.527 OVER | 0.481 OVER | 0 |

nextpnr wall time 3,297 to 5,884 s. Seed 1 of route 12 stalled in the static placer's strict
legalization (about 40 minutes, then stopped).

Seeds 2 and 3 of route 11 pass hold, every crossing and the floorplan, and every clock but
`clk_sys`:

```
seed 2: Timing: FAIL, 5 of 6 clocks at target
seed 2: Hold: PASS, 0 same-clock endpoints below zero with the assumed skew
seed 2: Crossings: PASS, 95 groups, 0 over their bound, parity skew 0.25 ns, DAC marker margin 1.52 ns
seed 2: Floorplan: PASS, 13 regions, 508 cells constrained, 0 outside their region
```

## Why the skew still fails on some seeds

- The router has no skew target. On seed 1 of route 11 a pinned one-tile hop (into
  `count_sync.meta_TRELLIS_FF_Q_2`, slice A to slice A) took 1.435 ns against 0.853 ns for the same
  hop in the other rows, and
  within one tile (route 12) the hops took 0.705 to 1.098 ns.
- The first flop of a carry-fed source could be moved next to its source on only 6 of the 14
  placements of both routes; the tiles beside the counter's chain were full. On seed 1 of route 11
  the ingress Gray bit 0 stayed 11 rows from its source (1.598 ns).
- The held DP16KD of the first FIR had no free site in its region on seed 1 of route 11 and stayed
  three columns outside.

Route 11's arrangement did better than route 12's (two of four seeds pass against none of three) and is the one the flow keeps. Neither makes the committed seed (1) pass.
Placement picture of route 11, seed 2, with the regions outlined: `top-pnr-11.png`.
