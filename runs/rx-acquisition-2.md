# Link acquisition with the alias candidates on the saved frequencies

The alias candidates of the carrier-lock stage now start from the derotator and stream
frequencies that the fine stage left. Before, each candidate undid only the step of the one
before it, so the frame-to-frame tracking of every failed attempt stayed in, and in the first
sweep (run record *Full-link acquisition*) seed 4 reached the right candidate with both
derotators 22.7 kHz off and never locked. The fix is in the model and the RTL at commit 1309aa3,
and the back-end bench is bit-exact with it, through the five alias candidates of its scenario
without carrier lock.

Both sides were built in clean exports (`git archive`, then `make BUILD=out out/model/bin/link_run`),
commit 61c7a6e for the controller before the fix and 1309aa3 with it. Each case ran as

```
link_run acquire --seed S --random 1 --run-ms 12 --quiet 1                          S = 1..200
link_run acquire --seed S --tx0 T0 --tx1 T1 --rx0 R0 --rx1 R1 --ppm P --run-ms 12 --quiet 1   S = 1001..1016
```

six processes at a time (3 min 10 s for the 208 first cases). With `--random 1` each oscillator is
drawn within ±430 kHz and the clock within ±100 ppm from the seed, so every path lies within
±860 kHz. The channel is the program's default: 30 dB, radio-filter dispersion with -25 dB path
echoes, sway, 20 Hz linewidth on each oscillator, unmixer `k = 6`, FIR taps designed for 30 dB and
loaded before the signal returns, the signal off for the first 100 us. A run passes when decoder
lock comes within 10 ms of the signal's return.

The 16 corner cases (paths b0s0, b0s1, b1s0, b1s1 in kHz) are 0, -860, 860, 0 and 0, 0, 0, 0 and
-860, -860, -860, -860 and 860, 860, 860, 860 and -860, 0, 0, 860 at +100 and at -100 ppm each,
860, 0, 0, -860 at +100 ppm and twice at -100 ppm (seeds 1008 and 1010), 860, -860, 860, -860 at
+100 ppm, -860, 860, -860, 860 at -100 ppm and 0, 860, -860, 0 at +100 ppm. In `link_run` a path
offset is the transmitter's minus the receiver's, `T_s - R_b`.

## Results

| Controller | Runs | Locked within 10 ms | Worst lock time | Misses |
|---|---|---|---|---|
| 61c7a6e, candidate after undoing the last | 216 | 215 | 1.778 ms (seed 172) | seed 4, no lock in 12 ms, one restart |
| 1309aa3, candidate on the saved frequencies | 216 | 216 | 2.552 ms (seed 4) | none |

Lock times with the fix:

| Decoder lock (ms) | Runs | Training entries |
|---|---|---|
| 1.191 | 1 (seed 17, one fine round) | 1 |
| 1.484 to 1.485 | 208 | 1 |
| 1.502 | 3 (seeds 58, 129, 1006) | 1 |
| 1.698 | 2 (seeds 68, 1013) | 2 |
| 1.778 | 1 (seed 172) | 1 |
| 2.552 | 1 (seed 4) | 6 |

Only seed 4 changed between the two controllers. Every other run has the same lock time on both.
Seeds 68 and 1013 have one wrapped path after the fine stage (derotator errors -56,097 Hz and
-55,836 Hz) and lock on the first candidate, one attempt after the first training, where the
drift of one attempt was small enough with the old controller as well. Seed 4 also has one
wrapped path (-56,168 Hz on branch 1) and needs candidate 5, `k10 = +1`, after five failed
attempts:

```
  stages (us after signal return): timing_lock 7 frame_search 109 branch_align 141 coarse_frequency 159 fine_frequency 737 training 1324 carrier_lock 1396 decision_directed 2473 locked 2552
  after the fine stage: derotator errors -332 -56168 Hz, stream error -27977 Hz; training entries 6
link_run acquire: seed 4 paths -155 202 -548 -191 ppm -78.1 lock_us 2552.2 coarse 159 fine 737 training 1324 dd 2473 restarts 0: pass
```

The same case on 61c7a6e ends with `training entries 44`, one restart and `MISS`, which is the
check failing on the controller that has the fault.

A candidate costs one training and carrier-lock round of 24 frames (about 214 us), so the 24
candidates after the first take at most 5.1 ms. The worst case that a single wrapped path can
reach, the last candidate, therefore starts training near 1.32 + 5.13 = 6.45 ms and would reach
decoder lock near 6.6 ms, inside the 10 ms budget. This is a calculation from the stage times, not
a run. No
run of this sweep needed more than candidate 5.

## Not checked

Each offset set ran with one realization of noise, phase noise and sway. Two wrapped paths on
one branch, which no candidate covers, did not occur in these runs. SNR below 30 dB, the
independent-echo channel of the record *Link acquisition with offsets on every path*, and
re-acquisition after a fade at the top level were not run here. The RTL was checked against the
model in the back-end bench only, not at the top level.
