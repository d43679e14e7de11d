# Receive front end at the phase wrap, third round: the operands of the multipliers

At 594254f the front end kept the repair at the phase wrap and reached 146.39 and 147.54 MHz out
of context on seeds 1 and 2, against 147.95 and 144.05 MHz listed for the front end of four-sample
windows, so `make ooc-rxfe-floor` failed on seed 1 by 0.07 ns. Its worst register groups were all
operands into or out of multipliers, within 0.3 ns of each other (run record *Receive front end
at the phase wrap, second round*). This round shortens the logic in front of every multiplier
input of the AGC, the derotator and the Gardner products, and the two timing-loop groups beside
them, without changing a cycle of the schedule.

## Changes, in the order they were tried

1. AGC output, timing loop (v1): the window pick takes bits 24 to 0 of the product in two LUT4
   levels (pairs of one-hot terms, then an or), with one term under the select "code at most
   c" for the sign bits of codes 0 to c, so the product's sign drives one LUT per bit. The
   overflow tests read the picked bits, so the registered product and the second select are
   gone, and six LUT levels before the derotator's DSP inputs become four. In the timing loop,
   N's validity is two registers, the clamp part beside the clamp chains, and a kept copy of N
   feeds the NCO's clamp tests.
2. Derotator (v2): the rounding half is added to one product of each sum as it is registered,
   so each sum is one two-operand chain. The products' range keeps each sum within
   ±(2^31 - 2^15), so the sum is 32 bits and its overflow is bits 31 and 30 unlike. The product
   registers are cleared at the end of phase 2 and the AGC's hold copy of g is zero outside
   phase 0, so the Gardner operand is an or of the two.
3. Gardner operand (v3): each bit below the sign is one instantiated LUT4 after the chain
   (synthesis had kept the saturation and the or as two LUT levels).
4. Farrow chains (v4, df8566a): each chain hands the AGC its sum before saturation, 20 bits. The
   saturation is one LUT4 per bit on the bit and bits 17 to 19, and the slice's PFUMX picks the
   phase's output for the AGC operand, and C3 or the sum for the chain's own operand.

Every step passed `make test-rxfe` with the same 1,320,979 front-end checks and 112,508 FIR checks,
and `make lint-rxfe`. The bench reads the overflow flags of the AGC and the derotator by their
flat names, so its Verilator configuration now inlines `agc`, `agc_post` and `derotator`.

## Figures

`make ooc-rxfe` (yosys 0.69+post, nextpnr 0.11.1, `--freq 166`), seeds 1 and 2 side by side.
Seeds 3 to 6 are the same nextpnr command on the seed-1 netlist. The FIR netlist did not change
(73fc02f6..., 194.36 and 190.37 MHz).

| Netlist | RTL | Seed 1 | Seed 2 | Seeds 3 to 6 | LUT (COMB) | FF |
|---|---|---|---|---|---|---|
| `fcc74efc...` | 03ecc21, four-sample windows (listed) | 147.95 | 144.05 | | 8,216 | 4,788 |
| `84d0b24a...` | 594254f, before this round | 146.39 | 147.54 | | 8,728 | 4,271 |
| `86761e09...` | change 1 | 143.78 | 154.73 | | 7,579 | 4,202 |
| `a9cb5df2...` | changes 1 and 2 | 146.01 | 148.85 | 144.68, 150.65, 143.58, 152.44 | 7,593 | 4,202 |
| `6f4607b5...` | changes 1 to 3 | 141.40 | 148.59 | 155.67, 151.81, 150.78, 152.93 | 7,593 | 4,202 |
| `59e1633d...` | df8566a, changes 1 to 4 | 152.88 | 149.37 | 152.07, 156.54, 155.64, 156.57 | 7,654 | 4,202 |

All figures in MHz. The 594254f row was run again this round (seeds 1 and 2, same figures).
`make ooc-rxfe-floor` on df8566a:

```
timing_frontend netlist sha256 59e1633d650c330e82039fb40dfa91279274df08778e322e6faf22c3d1bc8b52
ooc-rxfe-floor: seed 1: PASS 152.88 MHz against 147.95 (TRELLIS_COMB 7654, TRELLIS_FF 4202)
ooc-rxfe-floor: seed 2: PASS 149.37 MHz against 144.05 (TRELLIS_COMB 7654, TRELLIS_FF 4202)
ooc-rxfe-floor: 2 passed, 0 failed
```

The same target, run again in a clean clone of 9682c07 (the RTL of df8566a) on another machine of
the same kind, gave the same netlist hash and the same four lines (exit 0, 135 s).

Worst paths, from nextpnr's critical path report and, for the routes of changes 1 to 3,
`flow/paths.py` on a second nextpnr run of the same netlist and seed (routes over 0.5 ns):

```
594254f, seed 1 (6.83 ns): gain_control.mult_im (3.05 ns) -> 2.14 ns -> three LUTs -> post_i.t
change 1, seed 1 (6.96 ns): rotation.p_rr -> sum chain -> rot LUT -> gz LUT -> mult_gardner_re,
                            the multiplier at row 34 and its logic at rows 3 to 5, 2.16 ns
changes 1-2, seed 1 (6.85 ns): rotation.p_ii -> sum chain -> two LUTs -> mult_gardner_re, 2.25 ns
changes 1-3, seed 1 (7.07 ns): chain_b_im.c_r -> sum chain -> two LUTs -> gain_control.mult_im,
                            the multiplier at x 18, y 34 and its logic at x 55 to 62, 2.69 ns
df8566a, seed 1 (6.54 ns): pair_ready -> write_enable 1.62 ns -> write count chain -> pair_ready
df8566a, seed 2 (6.69 ns): gain_control.mult_im (3.05 ns) -> 2.52 ns -> pick pair -> post_i.t
```

Which multiplier the placer puts a row or two away from its logic moves with the netlist, and a
2.2 to 2.7 ns route into a multiplier then decides the seed. Changes 1 to 3 raised the mean of
seeds 1 to 6 (147.7 MHz with changes 1 and 2, 150.2 MHz with 1 to 3) but left seed 1 below its
figure. With the saturations in the slices' multiplexers, every path into a multiplier has one LUT
level after its carry chain, the six seeds lie between 149.37 and 156.57 MHz, and the worst path
of seed 1 is no longer a multiplier's.

## Result

The front end is 1,074 LUTs and 69 flip-flops smaller than at 594254f and meets both listed
figures: 152.88 MHz on seed 1 (147.95 listed) and 149.37 MHz on seed 2 (144.05 listed). It still
misses its 166 MHz target by 0.52 and 0.67 ns. The top-level routes of this RTL are in the run
record *Top-level place and route 16*.

## Not run

Seeds 3 to 6 were not run on the netlists of 594254f and change 1.
