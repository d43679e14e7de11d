# Top-level place and route 9 and 10: the trackers' crossings at fixed sites, held cells repaired

Both routes take the netlist of route 8 (sha256 `a5e36f5f...`, RTL of fbbf782) with the same
placer and router settings, and change only the flow. Route 9 (commit 1f95784) places each
tracker's Gray and parity first flops at fixed sites in one column with their sources beside them
in the next, one per slice. Route 10 (commit de3af4d) adds `flow/region_repair.py` before routing,
which moves each held cell that the legalizer left outside its region back in. The placements of
the two routes are the same for each seed, since the repair runs after placement; they differ from
the repair on. `flow/pnr.sh 1 2 3 4` in two clean clones, side by side, with synthesis and the unit
figures taken from route 8's build.

| Clock | Target (MHz) | 9, seed 1 | 9, seed 3 | 9, seed 4 | 10, seed 1 | 10, seed 3 | 10, seed 4 |
|---|---|---|---|---|---|---|---|
| `clk_sys` | 125 | 94.76 FAIL | 98.58 FAIL | 92.24 FAIL | 95.79 FAIL | 99.20 FAIL | 91.98 FAIL |
| `clk_adc0` | 100 | 173.67 | 196.00 | 175.07 | 182.25 | 193.87 | 169.61 |
| `clk_adc1` | 100 | 187.65 | 172.44 | 173.76 | 157.73 | 168.52 | 162.55 |
| `clk_dac` | 100 | 115.79 | 124.86 | 118.96 | 111.32 | 124.78 | 115.86 |
| `clk_eth_rx` | 125 | 137.57 | 169.52 | 157.33 | 137.23 | 169.52 | 155.64 |
| `clk_host` | 50 | 222.77 | 209.91 | 193.39 | 224.11 | 216.83 | 194.21 |

Seed 2 stalled in the static placer's strict legalization in both routes (about 35 minutes, then
stopped); seed 3, which stalled in route 8, finished. nextpnr wall time 2,778 to 4,252 s with eight
seeds side by side.

Route 10's seed summaries:

```
seed 1: Timing: FAIL, 5 of 6 clocks at target
seed 1: Hold: PASS, 0 same-clock endpoints below zero with the assumed skew
seed 1: Crossings: FAIL, 96 groups, 0 over their bound, 2 of 2 parity crossings missing or over 0.3 ns, DAC marker margin 1.44 ns
seed 1: Floorplan: PASS, 13 regions, 508 cells constrained, 0 outside their region
seed 3: Timing: FAIL, 5 of 6 clocks at target
seed 3: Hold: PASS, 0 same-clock endpoints below zero with the assumed skew
seed 3: Crossings: FAIL, 95 groups, 0 over their bound, 2 of 2 parity crossings missing or over 0.3 ns, DAC marker margin 1.01 ns
seed 3: Floorplan: PASS, 13 regions, 508 cells constrained, 0 outside their region
seed 4: Timing: FAIL, 5 of 6 clocks at target
seed 4: Hold: PASS, 0 same-clock endpoints below zero with the assumed skew
seed 4: Crossings: FAIL, 95 groups, 0 over their bound, 2 of 2 parity crossings missing or over 0.3 ns, DAC marker margin 1.32 ns
seed 4: Floorplan: PASS, 13 regions, 508 cells constrained, 0 outside their region
```

Every clock but `clk_sys` meets on every finished seed of both routes, `clk_dac` at 111.32 MHz or
more, and hold is positive with the assumed skew (worst 0.149 ns). `clk_sys` reaches 91.98 to
99.20 MHz, limited as before by the back end (9.72 to 10.87 ns), the egress frame buffer (9.81 to
10.44 ns), the pilot stamp's age and the front end's AGC.

## Held cells

The repair moved 7, 7 and 4 cells on seeds 1, 3 and 4 of route 10 (the FIR's DP16KD, settings
registers of the unmixer, capture registers and one QSPI register), and no held cell is left
outside. Route 9, without it, had 6, 6 and 3 outside. No fixed-site cell was reported away from its
site.

## Parity crossings

| Tracker | 10, seed 1 | 10, seed 3 | 10, seed 4 |
|---|---|---|---|
| ingress (parity 0.853 ns) | Gray 0.775 to 1.352: 0.499 OVER | 0.775 to 1.348: 0.495 OVER | 0.775 to 1.233: 0.380 OVER |
| pilot stamp (parity 0.775 ns) | Gray 0.918 to 1.373: 0.598 OVER | 1.103 to 1.131: 0.356 OVER | 0.918 to 1.131: 0.356 OVER |

The fixed sites made the pinned bits alike but not enough. Per bit (route 10, seeds 1 and 3):

- Two sources could not be fixed, because the packer joined each to a carry chain: the ingress
  count's Gray bit 0, whose next value synthesis takes from the counter's adder (sum bit 1 equals
  `rx_count[0] ^ rx_count[1]`), and the pilot stamp count's Gray bit 2, which is the binary count's
  bit 2. They were placed with their chains, four to seven tiles (x plus y) from their fixed first flops, and
  took 1.131 to 1.373 ns.
- A hop from a source to its first flop one tile to the right took 0.775, 0.853, 0.918, 0.922 or
  1.103 to 1.105 ns, depending on the slice and on the wires the router chose, a spread of 0.33 ns
  by itself.

## What followed

Route 11 (commit 2cf47ec) moves the first flop of a carry-fed source beside the placed source
before routing. Route 12 (commit 2220f6d) puts each source and its first flop in one tile,
sources in slices A and B and first flops in C and D, and the parity in a tile of its own.

The placement picture of the flow as kept is in *Top-level place and route 11 and 12*.
