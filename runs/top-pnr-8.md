# Top-level place and route 8: the netlist of the round's mends

`flow/pnr.sh 1 2 3 4` in a clean clone of commit 3176304, whose RTL is that of fbbf782 (five-sample
timing windows, egress drop rule, `DAC_TRIM`, ingress and pilot-stamp trackers with 1 ns bins,
Gray count registered in `clk_adc0`), with the second floorplan. Netlist sha256
`a5e36f5f26418ee123b351688607496ed720c7f5ea89aacd267654af0115b98f`, nextpnr-0.11.1,
`--placer static --threads 1`, router1, no allow-fail or allow-unconstrained option. Route 7, on
another machine, ran the same netlist with the same settings and gave the same clock figures on
seeds 1, 2 and 4; its logs were lost with that machine, and this run replaces it.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 4 |
|---|---|---|---|---|
| `clk_sys` | 125 | 91.52 FAIL | 84.83 FAIL | 92.70 FAIL |
| `clk_adc0` | 100 | 173.07 | 178.64 | 199.28 |
| `clk_adc1` | 100 | 154.87 | 184.64 | 174.40 |
| `clk_dac` | 100 | 117.14 | 99.01 FAIL | 110.33 |
| `clk_eth_rx` | 125 | 135.04 | 128.53 | 142.65 |
| `clk_host` | 50 | 193.09 | 212.90 | 206.36 |

nextpnr wall time 3,326, 3,168 and 4,535 s (four seeds side by side with the release checks and the
long testbench runs). Seed 3 entered the static placer's strict legalization at about 16:14 and had
not left it 55 minutes later, when it was stopped: the stall seen in routes 6 and 7.

The seed summaries (`flow/timing_report.py`):

```
seed 1: Timing: FAIL, 5 of 6 clocks at target
seed 1: Hold: PASS, 0 same-clock endpoints below zero with the assumed skew
seed 1: Crossings: FAIL, 95 groups, 0 over their bound, 2 of 2 parity crossings missing or over 0.3 ns, DAC marker margin 1.78 ns
seed 1: Floorplan: FAIL, 13 regions, 508 cells constrained, 1 outside their region
seed 2: Timing: FAIL, 4 of 6 clocks at target
seed 2: Hold: PASS, 0 same-clock endpoints below zero with the assumed skew
seed 2: Crossings: FAIL, 95 groups, 0 over their bound, 1 of 2 parity crossings missing or over 0.3 ns, DAC marker margin 1.27 ns
seed 2: Floorplan: FAIL, 13 regions, 508 cells constrained, 4 outside their region
seed 4: Timing: FAIL, 5 of 6 clocks at target
seed 4: Hold: PASS, 0 same-clock endpoints below zero with the assumed skew
seed 4: Crossings: FAIL, 96 groups, 0 over their bound, 1 of 2 parity crossings missing or over 0.3 ns, DAC marker margin 1.68 ns
seed 4: Floorplan: FAIL, 13 regions, 508 cells constrained, 2 outside their region
```

No bitstream was packed. Utilization 59,065 LUT cells (70%), 43,205 FF, 110 MULT18X18D, 80 DP16KD.

## Hold

No same-clock endpoint is below zero on any seed. The worst margin with the assumed skew is
0.149 ns (`clk_sys`, `clk_dac`, both ADC clocks), and the DDR I/O paths keep 0.315 ns or more.

## Parity crossings

The first route to measure them. The parity's datapath to its first flop must lie within 0.3 ns of
every Gray bit's (*Baseband specification*, Clock crossings):

| Tracker | Seed 1 | Seed 2 | Seed 4 |
|---|---|---|---|
| ingress, Gray 16 bits against parity | 0.917 to 1.394 against 1.018: 0.376 OVER | 1.130 to 1.640 against 1.163: 0.477 OVER | 0.771 to 1.822 against 1.251: 0.571 OVER |
| pilot stamp, Gray 3 bits against parity | 1.115 to 1.227 against 0.911: 0.316 OVER | 0.917 to 1.196 against 0.918: 0.278 | 0.908 to 1.195 against 0.914: 0.281 |

The placer spreads the ingress tracker's first flops over 13 tiles (seed 1, X70 to X83, Y42 to
Y51), each pulled towards its own loads, so the Gray bits' routes differ by up to 1.05 ns among
themselves (seed 4). No skew bound steers the placer or the router.

## Floorplan

The static placer's legalizer left held cells outside their regions: a DP16KD of the first FIR at
X49 to X53 (its region ends at X46) on every seed, a capture register one to three tiles outside
its region on seeds 2 and 4, and on seed 2 a settings register two rows above the unmixer's
region. The check counts
every such cell as a failure.

## `clk_dac` on seed 2

The worst path is the framer's output-time compare (`after(now, out_time)`, a 32-bit subtraction)
into its output registers, 10.10 ns, of which 7.60 ns is routing: its carry chain was split between
X72/Y59 and X99/Y90, 27 columns and 31 rows apart, because the ingress has no region.

## `clk_sys`

As in route 6, the worst endpoints are in the back end (the estimator's CORDIC and the controller's
retry count, 10.79 to 11.79 ns), the front end's AGC (8.74 to 10.25 ns), the egress frame buffer
(9.75 to 9.86 ns) and the pilot stamp's age (9.44 to 10.17 ns).

## What followed

The parity and floorplan failures have causes in the flow, not in the RTL, so the next route keeps
the netlist: each tracker's Gray and parity first flops are placed at fixed sites, one per slice in
one column with their sources beside them in the next, and a step before routing moves any held
cell that the legalizer left outside its region back in (routes 9 and 10).
