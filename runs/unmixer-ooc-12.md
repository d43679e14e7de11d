# Unmixer out of context, twelfth placement: reset and settings copies, 144.74 MHz recorded and 155.23 MHz best, three closure attempts, 166 MHz not met

Commit 99f5cdf, which gives every part of the unit its own registered copy of the reset and of each
setting, in separate processes so that synthesis keeps them, and adds the recovery rule after a fade.
Netlist sha256 `6fd8c155ead72da3c5fde77b9cdb1cf7f5bee68403452e2b38dd692f9b5a133a` from
`synth_ecp5 -top unmixer` (Yosys 0.69+post), the command of `flow/ooc/run_ooc.sh`. Placement and
routing with nextpnr 0.11.1, `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context
--freq 166 --placer <placer> --seed <seed>`, router1, no timing-allow-fail, plus `--pre-place
flow/ooc/unmixer_floorplan.py` with `UNMIXER_FLOORPLAN=<variant>` for the floorplans. These runs
also had a `--pre-route` script that only lists the placed cells, which changes no placement. The
netlist of commit 65ca91c (sha256 `e08d11f6...`, same logic, copies merged) was run once for the
reset comparison below.

| Commit | Netlist sha256 | Placer | Seed | Floorplan | Fmax | Failing groups | Worst |
|---|---|---|---|---|---|---|---|
| b8eba60 (run 11) | ede7ad1b... | static | 1 | none | 147.10 MHz | | -774 ps |
| b8eba60 (run 11) | ede7ad1b... | heap | 2 | none | 152.11 MHz | | -644 ps |
| 65ca91c | e08d11f6... | static | 1 | none | 150.78 MHz | 36 of 310 | -608 ps |
| 99f5cdf | 6fd8c155... | static | 1 | none | 143.66 MHz | 28 of 310 | -937 ps |
| 99f5cdf | 6fd8c155... | heap | 1 | none | 153.85 MHz | 12 of 310 | -476 ps |
| 99f5cdf | 6fd8c155... | heap | 2 | none | 147.10 MHz | 20 of 310 | -774 ps |
| 99f5cdf | 6fd8c155... | heap | 1 | box | 125.49 MHz | 41 of 310 | -1,945 ps |
| 99f5cdf | 6fd8c155... | heap | 1 | groups | 131.25 MHz | 46 of 310 | -1,595 ps |
| a49d332 | 471333ec... | static | 1 | none | 144.74 MHz | 26 of 310 | -885 ps |
| a49d332 | 471333ec... | heap | 1 | none | 155.23 MHz | 13 of 310 | -418 ps |

Utilization of 99f5cdf: 11,038 TRELLIS_COMB, 5,546 TRELLIS_FF, 39 MULT18X18D, 5 DP16KD, and of
a49d332 (the enable copy removed, full sha256
`471333ec3d6269f2106cb64418c728e98a48fd0de5b8c49799f5e109556c889c`): 11,069, 5,545, 39, 5 (run 11:
11,113, 5,479, 39, 5). The a49d332 rows are `flow/ooc/run_ooc.sh 1 static` and
`flow/ooc/run_ooc.sh 1 heap` as committed. Failing groups and worst slack at 6.024 ns from `flow/ooc/sdf_timing.py`.

## Reset and settings copies

In the third full route the unit's one reset copy reached every part of the unit and set 64 failing
endpoints at 9.99 ns. Each part now takes its own copy, and so does every part that reads a setting
(nine reset copies, two or three of `k`, `e_limit`, one each of `e_delta`, `floor` and `enable`). The
first netlist with the copies (65ca91c) showed that synthesis had merged them back, because identical
flops are merged unless the process carries the keep attribute: one flop `rls.rst_step` drove the
whole unit and set six failing groups, up to -492 ps into the output multipliers. With the copies in
separate processes (99f5cdf) every copy survives, and the worst path from a reset copy has 1,517 ps
to spare and the worst from a setting copy 724 ps (static, seed 1):

```
65ca91c   -492 ps  gen_y_product\[2\].mult.mult from rls.rst_step   into multiplier, 3 LUT outputs
65ca91c   -359 ps  rls.mult_a.mult              from rls.rst_step   into multiplier, 3 LUT outputs
99f5cdf    724 ps  rls.hk22                     from rls.k_h        4 LUT outputs
99f5cdf   1517 ps  gen_y_product\[6\].mult.mult from rst_apply      into multiplier, 2 LUT outputs
```

The input side of the copies, from the top level's reset copy to the nine flops that copy it and the
gate of `upd_done`, is not timed out of context. No multicycle path is taken. The copies rely on the
settings rule of the *RLS unmixer* document (no change during an update, and a new value on its
input two cycles before an init, the end of a reset or an update), which the testbench checks on
every cycle. The check was seen to fail on a harness that gave no such gap (`settings changed 0
cycles before an init`, with E mismatching the model).

## The 12-cycle loop

The best placement (a49d332, heap, seed 1) closes at 155.23 MHz, 0.42 ns short of 166 MHz, with 13
failing groups, the range tests of V worst. The recorded default (static, seed 1) is at 144.74 MHz.
On 99f5cdf the same two runs gave 153.85 and 143.66 MHz. As in run 11 the PRt shift into the
H multipliers is the worst group in most runs, followed by the H sums out of them, the range tests
of V, the coarse rounding shift of the weight loop and the nibble flags of Dsum. The shift has five
LUT levels, and each PRt component feeds three H multipliers, which the placer puts up to 18
columns apart in the best run. The worst path of the best run on 99f5cdf:

```
  clk-to-q  0.40  0.40 Source rls.ps2r_TRELLIS_FF_Q_28.Q
   routing  0.67  1.07 Net rls.a_gain[14] (40,12) -> (40,12)
     logic  0.18  1.25 Source rls.mult_h12a.b_LUT4_Z_8_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z_1_D_LUT4_Z.F
  ...
     logic  0.18  5.00 Source rls.mult_h12a.b_LUT4_Z_1.F
   routing  1.46  6.46 Net rls.prt2r[0] (41,9) -> (58,10)
     setup  0.04  6.50 Source rls.mult_h12a.mult.B0
1.53 ns logic, 4.97 ns routing
```

## Floorplans

Three floorplans were tried with the placement regions of nextpnr's Python API. None helped, and
the run-to-run spread on one netlist (143.66 to 153.85 MHz without a floorplan) is larger than any
gain we could hope to show with one seed each.

* `box` holds every cell in x 61 to 124, y 34 to 69, two multiplier rows with the block RAM row
  between them. On a working-tree netlist with the copies (still merged) and without the recovery
  rule, which was not committed (sha256 `f3603559...`, static, seed 1), it gave 136.72 MHz against
  145.33 MHz without it, worst -1,290 ps on the PRt shift. On the committed
  netlist with the heap placer it gave 125.49 MHz against 153.85 MHz without it, worst -1,945 ps on
  the H sums. The box holds the unit's LUTs at 65% of its sites, and we did not trace why it made
  the placement worse.
* `rows` adds the 21 loop multipliers in one stretch of row 34, the weight and output multipliers in
  row 58 and the tables in row 46 (same netlist, static, seed 1): 143.76 MHz, with V and the pick
  of the new P entries now worst at -932 ps.
* `groups` places only the multipliers and tables, in the order the placer itself had chosen
  without regions (output, H, Z and P multipliers along row 34, weight multipliers below the H group),
  and leaves all logic free: 131.25 MHz, with the weight loop's coarse rounding shift at -1,595 ps
  because its logic stayed near row 34 while its multipliers were moved to row 58. With the H
  multipliers in eight adjacent slots the PRt shift still failed by 803 ps, because the placer put
  the PR registers ten rows away.

On the same uncommitted netlist the heap placer at seed 2 gave 145.43 MHz, and 146.31 MHz with
`--placer-heap-timingweight 40`, so a heavier timing weight did not help either. The static placer
did not converge with the `groups` regions (its penalty still rising after 4,700
iterations, stopped by hand), so that variant ran with the heap placer only.

## Two shifters per PRt component

As a third attempt, each PRt component got a second shifter with its own copy of PR and of the
shift, so that no shifter feeds more than two H multipliers (the copies drive the imaginary part of
H12). This was a working-tree change on top of a49d332, bit-exact in the testbench (1,536,770 checks
passed) but not committed, netlist sha256 `937d830920e6251b1bec10d582fa80e07d50e97732820e94b30b25ca00566a4e`,
11,459 TRELLIS_COMB and 5,709 TRELLIS_FF (421 LUTs and 163 flops more):

| Placer | Seed | Without | With two shifters |
|---|---|---|---|
| static | 1 | 143.66 MHz, -937 ps | 153.80 MHz, -478 ps |
| heap | 1 | 153.85 MHz, -476 ps | 148.92 MHz, -691 ps |

The PRt shift is no longer the worst group in the static run, where the nibble flags of Dsum
(-478 ps) and the pick of the new entries (-405 ps) now lead, but the heap run got worse. With one
seed each and a spread of 10 MHz between placers on one netlist, this does not show a gain worth 421
LUTs, so the change was not kept.

## What limits the loop

The failing paths are 70 to 80% routing, spread over five groups in steps 3 to 10, and each group's
slack moves by 0.5 ns or more between placements of the same netlist. A floorplan that fixes the
multipliers without fixing the logic that feeds them moves the long routes to other steps, and the
logic groups are too large and too interleaved to box by name without the placer failing to fit them.
Removing one group only brings the next one forward: the nibble flags of Dsum, the range tests and
pick of V, the H sums and the weight loop's coarse shift all sit within 0.3 to 0.7 ns of each other.
Closing the last 0.5 ns would take a step more in the loop for the H sums and the coarse shift, or
the ALU54B adders of the DSP blocks for the H sums, which the flow does not use yet and which need a
simulation model. A step more is not available at 12 cycles per update, and we have not tried the
ALU54B.

![placement, heap seed 1, no floorplan](unmixer-ooc-12.png)

## Not checked

Commit a49d332 takes `cfg_enable` straight at the strobe again instead of through a copy, because
the receiver's controller changes it from one strobe to the next and a copy would apply it one strobe
late at the top level. Only its two default runs were made; the floorplans and the other seeds are on
99f5cdf.

The start condition now also takes `fade` and the hold term of the recovery rule. Its select of the P
operand lists is timed here only from the unit's own registers (-1,011 ps from `line_upd` in the
`box` run, -233 ps in the static run and not failing in the heap runs without a floorplan), and in
the receiver it also follows the back end's strobe, reference and enable, which no run times out of
context.

Hold was not re-derived beyond the script's summary (worst 335 ps before skew, as in run 11). Seeds 3
and 4, the static placer at seed 2 and the floorplans on more than one seed were not run. The input
side of the reset and settings copies needs the full route.
