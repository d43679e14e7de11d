# Receive front end at the phase wrap: five-sample windows, no slot issued twice

The timing loop read a slot's sample windows before its step was known, on the guess of one
sample per output. When a count proved the guess wrong it dropped the pass and issued the slot
again two grids later. That is rare while the phase drifts through its wrap at a clock offset,
but with the ADC instants on the far end's symbol centres the on-time phase sits at the wrap and
the loop's jitter crosses it on many slots. The slot rate has 4.2% to spare, so the repeats
starved the read side and the sample FIFOs overflowed.

3e2db5a reads every window five samples wide. A step moves the phase by 2^24 at most, so from
the half the phase is in, the four steps up to a slot's on-time output can wrap only one way, and
the window starts at the guess or one sample below it. The interpolators pick four of the five
once the counts are in registers, and the replay logic is gone. The sample buffer holds sixteen
pairs, and a slot waits for the samples of a count of three, one sample (12.5 ns) later than
before at every phase. The outputs are bit-exact with the model as before.

The on-time window's count is registered only in the cycle its sub-filters start, so its pick
sits in front of the sub-filter multiples. Three forms of the pick were routed:

- 3e2db5a: a multiplexer on `window_count ^ window_flip`. Synthesis made the xor one LUT with a
  1.27 ns net to all 160 multiplexers, and that path ended the route (7.19 ns).
- c864982 and 917c0be: the on-time window leaves its wait as two candidates, for an even and an
  odd count of its slot. In c864982 the candidates' shift was `ph0 ? flip : mid`, which the mapper
  folded into every bit as a five-input function (two LUT4 and a PFUMX each). 917c0be shifted
  them on a register, but its pick was `rec_cab[0] ^ swap_a` for the mid window's sake, and the
  flattened synthesis again shared that xor: `rec_cab[0]` drove 48 LUTs, and 120 of the 160
  multiplexers sat behind one xor LUT per branch.
- 4835aaf: each window enters its wait as its first and last four samples in an order that
  `window_swap` sets (the flip for the on-time window, the half of the phase for the mid window),
  the mid window's candidates both take the half its count bit names, and the pick is on
  `rec_cab[0]` alone, which drives 163 LUT4 and no xor in the flattened synthesis.

```
3e2db5a:
  clk-to-q  0.40  0.40 Source timing.window_flip_TRELLIS_FF_Q.Q
   routing  1.29  1.68 Net window_flip (64,15) -> (53,8)
     logic  0.18  1.86 Source timing.window_flip_LUT4_D.F
   routing  1.27  3.14 Net timing.window_flip_LUT4_D_Z[2] (53,8) -> (60,17)
   ...     (c3x and c131 of branch[1].interpolator.subfilter_im)
2.42 ns logic, 4.77 ns routing
ERROR: Max frequency for clock 'clk': 139.12 MHz (FAIL at 166.00 MHz)

4835aaf:
  clk-to-q  0.40  0.40 Source branch[0].rotation.p_ri_TRELLIS_FF_Q_26.Q
     logic  0.18  5.30 Source branch[0].rotation.gz_im_L6MUX21_Z_1_D1_L6MUX21_Z_D0_PFUMX_Z_ALUT_LUT4_Z.OFX
   routing  1.86  7.16 Net branch[0].rotation.gz_im[1] (19,26) -> (9,10)
     setup  0.04  7.20 Source branch[0].rotation.mult_gardner_im.mult.B1
2.41 ns logic, 4.79 ns routing
ERROR: Max frequency for clock 'clk': 138.83 MHz (FAIL at 166.00 MHz)
```

c864982 ended in the same derotator path (136.84 MHz, a 2.21 ns last route) and 917c0be in the
AGC's window pick from its multiplier (138.58 MHz, a 2.38 ns route), both paths that the fifth
runs listed.

## Figures

`make ooc-rxfe` (seed 1, yosys 0.69+post, nextpnr 0.11.1), run once on each commit below, about
two minutes of nextpnr each. The FIR netlist is the one of b7c25d5 (73fc02f6...) and gave
194.36 MHz every time. 304d5b9, which rewraps a comment, synthesizes to the netlist of 4835aaf.

| Design | Commit | Netlist sha256 | Seed 1 | LUT (COMB) | FF | TRELLIS_RAMW | MULT18X18D | DP16KD |
|---|---|---|---|---|---|---|---|---|
| timing_frontend | 03ecc21, b7c25d5 (fifth runs) | fcc74efc09827a2e... | 147.95 | 8,216 | 4,788 | 63 | 24 | 2 |
| timing_frontend | 3e2db5a | 66526cd35a3e44e6... | 139.12 | 8,362 | 4,887 | 75 | 24 | 2 |
| timing_frontend | c864982 | e54e1d439437bfc1... | 136.84 | 8,795 | 5,006 | 75 | 24 | 2 |
| timing_frontend | 917c0be | bb244e6afed8b5ec... | 138.58 | 8,688 | 5,010 | 75 | 24 | 2 |
| timing_frontend | 4835aaf | f5fe4b4024954c21d3d754cf026b06a7801dc1901cf54edae1d711a106dcd967 | 138.83 | 9,076 | 5,126 | 75 | 24 | 2 |

A synthesis of the parts alone (`synth_ecp5 -noflatten`) puts the growth in the interpolators:
per branch `farrow` has 159 LUT4, 76 PFUMX and 548 flip-flops at 0e4fb94 and 564, 76 and 728 at
4835aaf (the swap, candidate and pick multiplexers, one LUT4 per bit each). The timing loop
shrinks from 1,617 LUT4, 210 CCU2C and 852 flip-flops to 1,594, 190 and 826. No logic was added in
front of the NCO, the loop filter or `n_valid`, and the sample test lost its replay term. The
worst paths after 3e2db5a are the derotator's and the AGC's multiplier operands of the fifth runs,
with longer routes in a front end that grew by 860 LUTs and 340 flip-flops.

## Before and after

| Test | 0e4fb94 | 4835aaf |
|---|---|---|
| `top_tb top-link-centres --quick`, slow (1 ppm, 0.36) | tracking at 1.519 ms, left at 1.841 ms, SAMPLE_OVERFLOWS 1,846, FRAME_LOSSES 0 to 1, ACQ_RESTARTS 1 to 2; 17 passed, 5 failed | tracking at 1.519 ms, kept to 2.25 ms, SAMPLE_OVERFLOWS 0; 22 passed, 0 failed |
| same, on (0 ppm, 0.5) | frame search to coarse frequency and back to AGC settling for 10 ms, no tracking; 9 passed, 2 failed | tracking at 1.519 ms, kept to 2.02 ms; 22 passed, 0 failed |
| wall time of the quick variant | 117.7 s | 37.8 s |
| full variant (keep 2 ms) | not run | both parts 22 passed, 0 failed |
| `frontend_tb`, segment centres-track | 1,628 pairs lost, FIFO at 512, 876 wrapped slots; 3 failed | 0 lost, FIFO at most 8, 18,536 wrapped slots of 64,006; 1,320,979 passed |
| `frontend_tb`, segment channel-acquire (not checked) | 138 pairs lost | 0 lost |
| `frontend_tb`, channel-full-rate | 0.9952 slots per grid | 1.0000 |
| `top-link --quick` | | all parts pass, 87 frames at 157.1883 us, spread 7.8 ns |
| `top-link-fade --quick` | | all four parts pass |

The old figures come from the benches of this change built on the RTL of 0e4fb94:
`make TOP_TB_RTL=/work/main/rtl TOP_TB_BUILD=build/top-tb-main build/top-tb-main/obj/top_tb`, and
the front-end bench compiled by hand from `/work/main/rtl` into `build/rxfe-main`. `make test-rxfe`
and `make lint-rxfe` pass on every commit of this change, with the same outputs.

## What went unchecked

Only seed 1 was placed; seed 2 and the SDF listing of register groups over 6.024 ns were not run,
so the new pick path is known only to be shorter than the worst, and how much of the 9.1 MHz
below 03ecc21 is placement spread rather than the larger front end is not known. The front-end
bench with `--seed 2` misses the integrator clamp on the new RTL (it took 248 on the old one):
the clock-offset segment starts on a full FIFO of zeros and drops pairs differently now that the
slots keep up, and CI runs seed 1. Offsets other than 0, -1 ppm (new case) and the 40 ppm of the
other link cases were not run at the top level. A copy of the front-end bench with the centres
channel at +100 and -100 ppm (not committed, on 917c0be) lost no pair, kept the FIFO at 7 and 8
pairs at most and matched the model on every output; only its check that the phase sits at the
wrap failed, as it must when the phase drifts through it. Not run either: the whole of
`make test-top`, the Icarus four-state run and the coverage build.
