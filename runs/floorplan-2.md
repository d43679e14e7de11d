# Floorplan 2

The route of *Floorplan 1* left most failing `clk_sys` endpoints on the reset copies of the back end
and the unmixer (544 and 176 endpoints, up to 9.78 ns), which the placer put at the middle of loads
spread over the die, and the QSPI pads 2.34 to 4.79 ns from their registers. The second floorplan
(commit a56d22e) keeps the regions and hard blocks of the first and holds two more kinds of cells:

* every top-level register with at least 90% of its loads in one region, 131 flops in this
  netlist (the reset copies, the settings registers of the host block and the settings stage);
* the logic of the QSPI port (`host.port`, about 250 cells) in a region under bank 1, x 66 to 86,
  y 2 to 7.

Same netlist (sha256 `934a10c075cd6140e7e261a1c9a824a5e9d3c84153975e05f2f410d51878d6eb`, commit
61307d1), nextpnr-0.11.1, `--placer static --threads 1`, placement only (`--no-route`), with the
command of *Floorplan 1*. 507 cells are held in regions, against 126 in the first floorplan. Logic
legalization finished in under six minutes, as with the hard blocks alone.

| Figure | Seed 1, none | Seed 1, floorplan 1 | Seed 1, floorplan 2 | Seed 2, none | Seed 2, floorplan 1 | Seed 2, floorplan 2 |
|---|---|---|---|---|---|---|
| Wire length after annealing | 464,819 | 366,799 | 402,535 | 462,440 | 376,201 | 391,855 |
| Estimated `clk_sys` (MHz) | 61.41 | 70.72 | 77.24 | 61.77 | 65.81 | 71.11 |
| Estimated `clk_dac` (MHz) | 97.81 | 91.13 | 106.59 | 93.06 | 88.19 | 93.78 |
| Estimated `clk_eth_rx` (MHz) | 95.61 | 121.36 | 137.87 | 127.10 | 126.10 | 185.08 |
| Estimated `clk_adc0` (MHz) | 148.10 | 194.55 | 175.16 | 153.61 | 185.84 | 135.67 |
| Estimated `clk_adc1` (MHz) | 166.14 | 190.01 | 161.16 | 164.74 | 192.23 | 156.47 |
| Estimated `clk_host` (MHz) | 155.11 | 146.50 | 240.73 | 199.16 | 140.27 | 244.02 |

On both seeds the estimate of `clk_sys` rises by 8% to 9% over the first floorplan, and `clk_host`
by 64% to 74% with the port under its bank. The wire length is 4% to 10% above the first
floorplan's and 13% (seed 1) and 15% (seed 2) below the placement without regions. In the seed 1
placement the QSPI port's logic lies inside its region (x 66 to 71, y 2 to 5).

A single change to the constrained cells moves the whole analytic placement, so the two seeds
differ by up to 6 MHz in the estimate, and a difference of a few percent on one seed says little.
Three more variants ran on seed 1 and were dropped:

| Variant | Logic legalization | Wire length | Estimated `clk_sys` (MHz) |
|---|---|---|---|
| Unmixer on rows 10 and 34, back end on row 58 and the lower band | normal | 392,106 | 69.53 |
| Floorplan 2 and the RGMII pins' logic (`egress.pins`, `ingress.pins`) at bank 0 | normal | 387,894 | 68.61 (`clk_eth_rx` 91.70) |
| Floorplan 2 and the logic of both captures at banks 7 and 6 | not finished after 12 minutes | - | - |

The last one points at the stall of *Floorplan 1*: the RGMII and QSPI logic legalizes normally in
its regions, the captures' logic does not. Our reading, not checked in the placer, is that the
front ends' `clk_sys` logic has already filled the capture regions at the left edge when the
capture cells come to be legalized, and the legalizer rips up one cell at a time, which never
frees a whole slice for a flop on an ADC clock.

## Not run or not checked

Floorplan 2 was placed only, on seeds 1 and 2. It has not been routed, so its routed `clk_sys`, the
QSPI pad-to-register delays and the routing time are not known. The captures, RGMII and the DAC
output still have no logic region.
