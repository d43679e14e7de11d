# Receive front end at the phase wrap, second round: the cost of the five-sample windows

The five-sample windows (run record *Receive front end at the phase wrap*) kept every slot from
being issued twice, but the swap, candidate and pick multiplexers of 4835aaf grew `farrow` from
159 to 564 LUT4 and from 548 to 728 flip-flops per branch, and the front end out of context fell
from 147.95 and 144.05 MHz (seeds 1 and 2, four-sample windows) to 138.83 and 138.43 MHz. This
round keeps the five-sample windows and the repair at the wrap and removes the multiplexer
stages.

## Changes, in the order they were tried

1. 766eba6: the window waits as it was read (three registers of 100 bits) and each of the 80
   pick bits is an instantiated LUT4 on `shift`, `window_count` and its two samples, so that
   synthesis cannot share the xor of the two selects (the structure that ended 3e2db5a's route).
   `shift` holds the on-time window's swap in phase 1 and the mid window's swap xor both count
   bits in phase 2, so one LUT serves both picks.
2. Not committed alone: the timing loop gives eight kept copies of `rec_cab[0]` and each
   interpolator keeps four copies of `shift`, no copy driving more than 20 LUTs.
3. 4407f48: 2 and the sub-filter's first stage of single additions (9, 3, 5, 17, 3, 3 and 36
   times a sample), its second stage summing up to four of them.
4. 594254f: each window is read in the commit cycle (on-time) or the cycle after (mid), straight
   into the register the pick reads, so the two wait registers are gone. The buffer frees samples
   only at the end of phase 1 after a commit, below the position before it, and every window of
   the next slot starts at or above that position.
5. Tried and dropped: the AGC's window pick written as two LUT levels (one per pair of codes, then
   the four pairs), and the Gardner multipliers' phase-0 operand (the on-time AGC output) loaded
   into the product registers at the end of phase 2, so that no multiplexer lies between the
   derotator's rounding sum and the Gardner multipliers. Both pass `make test-rxfe`, neither
   raised either seed.
6. Tried and dropped: the second stage's multiples as kept wires, so that synthesis adds them in
   carry chains instead of carry-save trees. Alone, each sub-filter took 168 CCU2C and no LUT4
   against 118 CCU2C, 312 LUT4 and 97 PFUMX, but the flattened front end had 8,794 LUTs against
   8,728, so it was not routed.

Every change passed `make test-rxfe` with the same 1,320,979 checks and the same centres figures
(on-time mu within 1/16 of the wrap at 64,007 of 64,007 strobes, no pair lost).

## Figures

`make ooc-rxfe` (yosys 0.69+post, nextpnr 0.11.1, `--freq 166`), seeds 1 and 2 side by side in
folders of their own. The FIR netlist did not change (73fc02f6..., 194.36 and 190.37 MHz).

| Netlist | RTL | Seed 1 (MHz) | Seed 2 (MHz) | LUT (COMB) | FF | TRELLIS_RAMW |
|---|---|---|---|---|---|---|
| `fcc74efc...` | 03ecc21, four-sample windows | 147.95 | 144.05 | 8,216 | 4,788 | 63 |
| `f5fe4b40...` | 4835aaf (and aa65d3c) | 138.83 | 138.43 | 9,076 | 5,126 | 75 |
| `f834e88f...` | 766eba6 (change 1) | 139.45 | 144.13 | 8,415 | 4,890 | 75 |
| `9b7c2e7c...` | change 2 | 141.40 | 141.04 | 8,372 | 4,903 | 75 |
| `2a7c1d5d...` | 4407f48 (change 3) | 143.60 | 142.76 | 8,777 | 4,671 | 75 |
| `84d0b24a...` | 594254f (change 4), also 4892c7e | 146.39 | 147.54 | 8,728 | 4,271 | 75 |
| `13c9be19...` | 594254f and the AGC pick of 5 | 142.57 | 145.69 | 8,694 | 4,271 | 75 |
| `820de67b...` | the same and the Gardner operand of 5 | 142.49 | 142.09 | 8,748 | 4,271 | 75 |

The first two rows were run again this round and gave the figures listed before.

Worst paths (clock to output, routes over 0.5 ns):

```
766eba6, seed 1 (7.17 ns): shift (65,15) -> pick LUT 1.29 ns -> d3 chain -> LUT -> d39 chain
change 2, seed 1 (7.07 ns): timing.rows_i0 -> f1 clamp chain -> n_valid, 2.72 ns route
change 2, seed 2 (7.09 ns): pick[3].shift_copy -> pick LUT 1.26 ns -> d3 -> d39
4407f48, seed 1 (6.96 ns): gain_control.mult_re (3.05 ns) -> post_r.t, 1.87 ns route
4407f48, seed 2 (7.01 ns): rotation.p_ri -> rounding sum -> gz mux -> mult_gardner_im, 1.63 ns
594254f, seed 1 (6.83 ns): gain_control.mult_im (3.05 ns) -> 2.14 ns -> three LUTs -> post_i.t
594254f, seed 2 (6.78 ns): timing.rows_i0 -> f1 clamp chain -> n_valid, 2.27 ns route
```

All register groups over 6.3 ns on 4407f48, seed 1 (`flow/paths.py` on the routed design and its
SDF, written by a second nextpnr run with the same netlist and seed): the AGC window pick from its
multipliers (6.96, 6.65 and 6.58 ns), the derotator's sums into the Gardner multipliers (6.78,
6.58, 6.52, 6.50 ns), the NCO's sums into the count copies (6.47 ns), the AGC output into the
derotation multipliers (6.44 and 6.31 ns). No interpolator path is among them.

## Result

At 594254f the interpolator costs 252 LUT4, 80 PFUMX, 30 LUT RAM and 413 flip-flops per branch
(`synth_ecp5 -noflatten` of `timing_frontend`), against 159, 76, 24 and 548 with four-sample
windows and 564, 76, 30 and 728 at 4835aaf. The whole front end has 512 LUTs more and 517
flip-flops fewer than with four-sample windows, and 348 LUTs and 855 flip-flops fewer than at
4835aaf. Seed 2 reaches 147.54 MHz, above its listed 144.05; seed 1 reaches 146.39 MHz, 0.07 ns
short of its listed 147.95, on the AGC's window pick from its multiplier, a path the front end of
four-sample windows has too. `make ooc-rxfe-floor` therefore fails on 594254f.

The worst paths now lie in the AGC, the derotator and the loop update, which this round did not
change, and several groups sit within 0.3 ns of each other: the four netlists of changes 1 to 4, which differ only in
the interpolator and its selects gave 139.5 to 147.5 MHz on the same two seeds, and the two
changes of item 5, each of which shortens one of those groups, moved the worst path to another.
Meeting both listed figures on these seeds needs those groups shortened together, for instance
the AGC's and derotator's logic held beside their multiplier columns, not tried here.

## Not run

Seeds other than 1 and 2 were not run. The full-device route of this RTL is in its own run record.
