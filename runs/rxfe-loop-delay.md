# Receive front end loop delays: timing 10 outputs, AGC 6

The front end's datapath pass now starts one grid after its slot's commit, so that both `mu` reach
the Horner multipliers from registers. The timing update of a strobe therefore reaches the NCO one
slot later, and the timing loop delay grew from 8 to 10 T/2 outputs (`kTimingLoopDelay`, four to
five symbols). A later step gave the AGC one slot more as well, 6 outputs instead of 4
(`kAgcLoopDelay`), so that its update no longer has to pass straight into the gain operand. Both
delays changed in the model and the RTL together. This record compares the loops' behaviour with
the old and the new delays on the model.

Each model was built in a clean export of its commit (`git archive`, then `make model BUILD=out`):
61c7a6e with 8 and 4 outputs, 55cc00d with 10 and 4, and f52493f with 10 and 6. The front-end
commits between them change only the RTL and the benches. Commands, with `BIN=out/model/bin`:

```
$BIN/rx_acquire
$BIN/rx_acquire --seed 2 --rx0 -430e3 --rx1 430e3 --tx0 430e3 --tx1 -430e3 --ppm -100 --skew 3
$BIN/rx_acquire --seed 3 --rx0 430e3 --rx1 430e3 --tx0 430e3 --tx1 430e3 --ppm 100 --skew -5
$BIN/rx_acquire --seed 4 --snr 22 --skew 1 --ppm 0
$BIN/link_run acquire --seed S --rx0 R0 --rx1 R1 --tx0 T0 --tx1 T1 --ppm P --run-ms 12 --quiet 1   S = 21..28
$BIN/link_run acquire --seed S --random 1 --run-ms 12 --quiet 1                                   S = 1..3, 5..9
```

The eight corner runs put every path at 0 or ±860 kHz with the clock at ±100 ppm, as the program
reports them below the table. The timing loop test of `test_frontend` (added at 59bba52) was
compiled against each library. It runs the front end alone on the two-stream test signal at 30 dB
and ±100 ppm through 512 strobes of AGC settling with the loop held, 4,096 strobes with the
acquire gains on branch 0 and 16,384 with the track gains on both branches, and takes the far end's
time at each strobe's interpolation instant. Jitter is the RMS deviation from the circular mean
over the last half of each stage, and the loop counts as acquired from the first 64-strobe block
after which every block's mean deviation stays within 0.05 symbol.

## Results

| Figure | 8 and 4 (61c7a6e) | 10 and 4 (55cc00d) | 10 and 6 (f52493f) |
|---|---|---|---|
| loop test +100 ppm: acquired after the hold | 1,152 strobes | 1,152 | 1,152 |
| loop test +100 ppm: jitter, acquire gains | 0.00798 symbol | 0.00805 | 0.00806 |
| loop test +100 ppm: jitter, track gains | 0.00076 symbol | 0.00076 | 0.00076 |
| loop test -100 ppm: acquired after the hold | 1,408 strobes | 1,408 | 1,408 |
| loop test -100 ppm: jitter, acquire gains | 0.00759 symbol | 0.00763 | 0.00763 |
| loop test -100 ppm: jitter, track gains | 0.00077 symbol | 0.00076 | 0.00076 |
| loop test: TI at ±100 ppm (expected 429,454 and -429,540) | 431,653, -428,164 | 431,631, -428,216 | 431,653, -428,221 |
| AGC test, shift 18: output RMS for input RMS 2,000 and 40,000 | -0.06%, -0.09% | the same | -0.05%, -0.09% |
| AGC test, shift 24: output RMS for input RMS 2,000 and 40,000 | +0.07%, -0.01% | the same | the same |
| `rx_acquire` seeds 1 to 4: stage times | as *Receive front end on its own test signal* | the same to 0.1 us | the same to 0.1 us |
| `rx_acquire` seeds 1 to 4: `x` fit (dB) | 32.9, 32.8 / 32.8, 32.8 / 32.9, 32.9 / 27.3, 27.3 | the same | the same |
| `rx_acquire` seeds 1 to 4: derotator errors (Hz) | -1, 0 / -1, 1 / 1, -2 / -5, -3 | -1, 0 / -1, 1 / 1, -2 / -4, -3 | -1, 0 / -1, 1 / 1, -2 / -5, -3 |
| `rx_acquire` seeds 1 to 4: stream 0 error (Hz) | 1 / -1 / -6 / -7 | 1 / -1 / -6 / -9 | 0 / -1 / -5 / -9 |
| `rx_acquire` seeds 1 to 3: timing step at the end | 429,012 / -429,019 / 430,741 | 428,924 / -429,029 / 430,695 | 428,857 / -429,017 / 430,725 |
| `link_run` corners 21 to 28: decoder lock | 8 of 8, 1.4843 to 1.4846 ms | the same, each to 0.1 us | the same, each to 0.1 us |
| `link_run` random seeds 1 to 3, 5 to 9: decoder lock | 8 of 8, 1.4843 to 1.4845 ms | the same, each to 0.1 us | the same, each to 0.1 us |
| `link_run`, all 16: derotator errors at training | within 347 Hz | each within 3 Hz of before | each within 4 Hz of before |
| `link_run`, all 16: stream error at training | within 186 Hz | each within 1 Hz of before | each within 1 Hz of before |

The corner runs report these paths (b0s0, b0s1, b1s0, b1s1 in kHz) and clocks: 21 and 22 at 0, -860,
860, 0 with +100 and -100 ppm, 23 and 24 at 0 everywhere, 25 at 860, -860, 860, -860 (+100), 26 at
-860, 860, -860, 860 (-100), 27 at 0, 860, -860, 0 (+100) and 28 at 860, 0, 0, -860 (-100).

Every figure that the specification states for the front end and the link stays as it was: `x` at
32.8 to 32.9 dB against the two-stream fit with the derotators within 2 Hz and the streams within
6 Hz at 30 dB, decoder lock at 1.48 ms with ±860 kHz paths and ±100 ppm, and the loop acquired well
inside the 4,096 strobes (102 us) of the timing lock stage. The jitter with the acquire gains rose
by 0.5 to 1.0%, and with the track gains it did not change at the printed resolution. That matches
the phase margin estimate in *Receive front end and acquisition*, about 0.3 degrees for the added
symbol at the acquire gains. The AGC's settled output level moved by at most 0.01% of the target.

## Not checked

The loops were not run below 22 dB, with dispersion in the front-end test, or at clock offsets other
than 0 and ±100 ppm and the random draws. The dropout and loss-of-signal runs were not repeated with
the new delays, so the AGC's and the timing loop's behaviour across a fade rests on the bench's
held-loop cases and on the unchanged hold rules. The RTL was not run on these signals; its bench
compares it with the model bit for bit on its own signals (`make test-rxfe`). The phase margin
figures are an estimate from the crossover frequency, not a measurement. The two-stream test signal
delays branch 1 by one sample more than its `skew_samples` asks (a skew of 0 gives one sample,
because its delay line holds `|skew| + 1` entries), so the loop test slips branch 1 by one sample
before it starts, as branch alignment would. The chains in `rx_acquire` and `link_run` align the
branches by the measured peaks and are not affected.
