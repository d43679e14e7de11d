# Receive front end out of context, fifth runs: loop rescheduled, front end 144.1 and 148.0 MHz

The commands are those of `make ooc-rxfe`, run by hand in a separate build folder so that both
seeds place the same netlist side by side: the target's `yosys ... synth_ecp5 -top timing_frontend`
(and `-top fir`) command, then `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context
--freq 166 --seed N` for seeds 1 and 2 at once, with `--sdf` added for
`flow/ooc/sdf_timing.py --period 6.024`. Yosys 0.69+post (v0.69), nextpnr 0.11.1, heap placer,
router1. Figures are post-route Fmax in MHz against 166 MHz. The netlists of 59bba52 and 33412b8
were synthesized from the working tree just before those commits and give the same hashes from a
clean export of each commit. HEAD b7c25d5 synthesizes to the netlist of 03ecc21.

| Design | Commit | Netlist sha256 | Seed 1 | Seed 2 | LUT (COMB) | FF | MULT18X18D | DP16KD |
|---|---|---|---|---|---|---|---|---|
| timing_frontend | 61c7a6e (netlist of bef7e7e) | 6c341d531cae95af... | 136.17 | 136.41 | 8,693 | 3,566 | 24 | 2 |
| timing_frontend | 55cc00d | 26dc7e237b9e5a74... | 138.50 | 129.87 | 8,672 | 4,090 | 24 | 2 |
| timing_frontend | 59bba52 | ee436cfadba742a4... | 128.67 | 131.89 | 8,674 | 4,200 | 24 | 2 |
| timing_frontend | 33412b8 | a4900325177805a3... | 144.53 | 144.43 | 8,274 | 4,790 | 24 | 2 |
| timing_frontend | f52493f | f904cdbf43f939d1... | 136.99 | 144.11 | 8,209 | 4,788 | 24 | 2 |
| timing_frontend | 03ecc21, b7c25d5 | fcc74efc09827a2ee5dab5dcb5779e7f2a85641391ae3d7b116719d6d7e91d78 | 147.95 | 144.05 | 8,216 | 4,788 | 24 | 2 |
| timing_frontend | 6da1e9f (reverted) | not kept | 136.72 | 139.47 | | | 24 | 2 |
| fir | 64034a0 | b517ae8edb467c7b... | 167.73 | 170.71 | 2,048 | 3,884 | 16 | 1 |
| fir | b7c25d5 | 73fc02f6fb0198f36ed3dd26a3c0fb73114146c037b5fc09046c1f3380019f4c | 194.36 | 190.37 | 2,048 | 3,887 | 16 | 1 |

The front end keeps its 63 LUT RAM cells throughout. The whole front end still misses 166 MHz, by
0.74 ns on seed 1 and 0.92 ns on seed 2 at 03ecc21. The FIR meets it with 0.88 ns to spare.

## What changed and what it did

At bef7e7e both seeds ended in the NCO, whose new `mu` went through the step clamp and a 3-operand
sum straight into the on-time Horner multipliers. 55cc00d starts each slot's datapath pass one
grid after its commit and feeds both chains' `mu` from registers at the multipliers. The loop then
closes one slot later, so `kTimingLoopDelay` went from 8 to 10 outputs in the model and the RTL
(run record *Receive front end loop delays: timing 10 outputs, AGC 6*). The NCO path left the
reports. The next limit on both seeds was the AGC's gain operand: the grid phase, the ring index
and the 4-way ring read in front of the AGC multipliers' B inputs (7.2 to 7.7 ns).

59bba52 gave every part its own copies of the reset, the grid phase and its settings, and made the
AGC read its ring entries a cycle ahead into registers. It got worse, and the netlist showed why:
yosys had merged every part's reset copy into one flop and every phase copy into the timing
loop's phase register, in spite of `keep` on the registers. 33412b8 puts `keep` on the copies'
processes, which holds them apart (checked on a small design: 4 copies stay 4 flops
with `keep` on the process and fall to 1 with `keep` on the register only), and gives the
sub-filters a second register stage out of the windows' wait. Both seeds went to 144.4 to 144.5.

f52493f lengthened the AGC loop from 4 to 6 outputs (`kAgcLoopDelay`), so that the update is
written to the ring before the next gain product reads it and no longer passes straight into the
multiplier operand (0.4 to 1.6 ns over before). Seed 1 then ended in the timing loop's ready flag,
gated by the loop's reset copy, which the placer had put 36 columns away:

```
  clk-to-q  0.40  0.40 Source timing.reset_TRELLIS_FF_Q.Q
   routing  2.16  2.55 Net timing.cand_replay_r_LUT4_C_Z[0] (24,6) -> (60,15)
   routing  1.57  4.30 Net write_enable (60,15) -> (65,5)
     logic  0.18  7.18 Source timing.space_TRELLIS_FF_Q_DI_LUT4_Z.F
```

03ecc21 makes `pair_ready` a flop that `rst` clears at once and that loads again from the cycle
after `rst` falls, so the copy is off that path. That gave 147.95 and 144.05 MHz. 6da1e9f then
registered the derotation products as carry-save rows, to take one LUT level off the Gardner
operand. It gained nothing on that path and lost 8 to 11 MHz on the AGC output's route to the
derotation multipliers, so b7c25d5 reverted it.

## Worst paths at 03ecc21

Both seeds end in the derotator, on the mid output `z` that goes through the rounding sum, the
saturation and the phase select into the Gardner multipliers' B inputs, 9 to 15 rows away:

```
  clk-to-q  0.40  0.40 Source branch[0].rotation.p_ir_TRELLIS_FF_Q_10.Q
     logic  0.18  1.12 Source branch[0].rotation.rot_im_..._B0_LUT4_Z.F
   routing  1.10  2.22 Net branch[0].rotation.rot_im_..._B0 (17,24) -> ...
     logic  0.18  5.09 Source branch[0].rotation.gz_im_L6MUX21_..._ALUT_LUT4_Z.OFX
   routing  1.63  6.72 Net branch[0].rotation.gz_im[10] (22,19) -> (31,10)
     setup  0.04  6.76 Source branch[0].rotation.mult_gardner_im.mult.B10
2.30 ns logic, 4.46 ns routing
ERROR: Max frequency for clock 'clk': 147.95 MHz (FAIL at 166.00 MHz)
```

Seed 2 is the same path on the real part (2.71 ns logic, 4.23 ns routing, 144.05 MHz). The register
groups over 6.024 ns from the SDF are 25 of 383 (seed 1) and 22 (seed 2), all within 0.92 ns. Besides
the Gardner operand they are the AGC output's rounding and saturation into the derotation
multipliers' A inputs (0.4 to 0.8 ns), the AGC's window pick from its multipliers' outputs (0.3 to
0.8 ns), the loop update's clamp tests into `n_valid` (0.4 to 0.5 ns), and the Horner sum into the
AGC multipliers (0.4 ns). Every one of them is a fixed-phase operand into a multiplier with more than
half of the path in routing. The paths are set by the schedule, in which the Gardner product must
take the mid `z` in the cycle it is formed, and by the multipliers' distance from their logic. The
next steps would be placement constraints that keep each branch's derotator and AGC beside their
multiplier columns, or a Gardner stage one grid later with 12 outputs of timing loop delay.

The FIR's worst path at b7c25d5 is the bank RAM's read port into `read_data` (4.26 ns clock to
output, 0.88 to 0.99 ns route), as before, now with 0.88 ns to spare.

## Checks and what went unchecked

`make test-rxfe` and `make lint-rxfe` passed at every commit in the table (926,123 to 929,867
front-end checks, 112,416 to 112,508 FIR checks, 0 failed, self-check 5 of 5), and the model tests
passed. Only seeds 1 and 2 were placed. Hold is not reported by nextpnr. The SDF script gives a
worst same-clock hold margin of 335 ps with no clock skew assumed, on both seeds, for the front end
and the FIR. The timing of these blocks with the rest of the receive path and in the full device was
not run. The copies were checked in the synthesized netlist of b7c25d5 by their nets: the seven
reset copies and the phase copies of the front end are distinct flops. The FIR's copies were not
checked in a netlist that holds both FIRs.
