# Top-level place and route 4: routers without a floorplan

`flow/pnr.sh 1 2` and `PNR_ROUTER=router2 flow/pnr.sh 1 2` in a clean clone of commit 61307d1
plus the script's router option (the netlist of commit b82d31b's fixes for the third route), side
by side on one machine. Netlist sha256
`934a10c075cd6140e7e261a1c9a824a5e9d3c84153975e05f2f410d51878d6eb`, nextpnr-0.11.1,
`--placer static --threads 1`, no floorplan, no allow-fail or allow-unconstrained option. The
machine carried a load of 25 to 60 on 15 cores from other work, so nextpnr ran at 60 to 75% of a
core and the times below are long against an idle machine. They compare only side by side.

No seed finished. Every run was stopped by hand when *Floorplan 1* had routed the same netlist and
seed to the end:

| Run | Routing time when stopped | Left when stopped |
|---|---|---|
| seed 1, router1 | 6,964 s | 26,519 of 240,065 arcs |
| seed 2, router1 | 2,871 s | 161,177 arcs |
| seed 1, router2 | about 100 min, 14 passes | 11,285 overused wires |
| seed 2, router2 | about 65 min, 7 passes | 12,523 overused wires |
| seed 1, router1, *Floorplan 1* | 1,667 s | routed |

Router2 took overused wires from 70,764 after its first pass to 11,443 after the eighth and then
levelled off (11,285 after the fourteenth), with each pass taking 6 to 10 minutes, so it was no
closer to a legal route than router1 and no better on this netlist. Router1's passes on seed 1 slowed
as they went on, the pattern of the stalled seeds of the third route, which points at long searches
around congested areas rather than a failure to converge. Without a floorplan the placer spreads
each unit over the die (465,000 of wire length after placement on seed 1, against 367,000 with
the first floorplan), and the same routing demand then meets in the middle of the die.

Placer estimates of these placements, before routing, in MHz:

| Seed | `clk_sys` | `clk_dac` | `clk_eth_rx` | `clk_adc0` | `clk_adc1` | `clk_host` |
|---|---|---|---|---|---|---|
| 1 | 61.41 | 97.81 | 95.61 | 148.10 | 166.14 | 155.11 |
| 2 | 61.77 | 93.06 | 127.10 | 153.61 | 164.74 | 199.16 |

## What followed

The full routes from here on run with the floorplan of `flow/floorplan.py`, which
`flow/pnr.sh` now uses by default, and router1. Router2 was not tried with a floorplan.
