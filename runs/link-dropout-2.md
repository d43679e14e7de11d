# Full-link dropouts with the recovery rule wired

The same runs as *Full-link dropouts of 50 to 100 us*, now with the unmixer's recovery rule
armed by the receiver: each strobe carries its fade flag and the frame-position-0 flag to the
unmixer, which holds its updates from the fade to the first pilot block after it and raises the
exponent of `P` by 4 there (*RLS unmixer*, recovery after a fade). Until commit b59a457 the rule
was built in the unit and its model but the top level and `link_run` left both inputs at zero, so
no run saw it.

Commit b59a457's tree (exported before commit, the wiring as committed), 6 ms per run, four
processes at a time:

```
link_run dropout --seed S --random 1 --drop-us D --run-ms 6 --quiet 1 --dump drop<D>_s<S>.dump     D = 50, 75: S = 1..8; D = 100: S = 1..16
link_run recovery drop<D>_s*.dump
```

Seed 4 now acquires (the alias candidates restart from the saved frequencies), so every length
has its full set of seeds, which the first record lacked.

## Recovery

Updates from the one at which the fade flag clears to the first 16-update window within 0.5 dB of
the twin without the dropout, per seed and on the ensemble of error powers:

| Dropout | Per seed, first window within 0.5 dB | Ensemble before | Ensemble now |
|---|---|---|---|
| 50 us | 107, 93, 8, 3, 88, 123, 93, 118 | 217 | 112 |
| 75 us | 24, 15, 14, 3, 24, 36, 43, 47 | 188 | 27 |
| 100 us | 36, 45, 45, 38, 42, 48, 40, 45, 46, 64, 39, 43, 90, 37, 39, 36 | 167 | 45 |

```
  ensemble of 8, fixed: first window within 0.5 dB at update 112, all within from 112; excess 7.28 1.93 -0.00 dB over updates 0-63, 64-255, 256-1023
  ensemble of 8, fixed: first window within 0.5 dB at update 27, all within from 27; excess 6.60 -0.04 -0.01 dB over updates 0-63, 64-255, 256-1023
  ensemble of 16, fixed: first window within 0.5 dB at update 45, all within from 45; excess 11.66 -0.09 -0.00 dB over updates 0-63, 64-255, 256-1023
link_run recovery: 16 runs, fixed first 45 settled 45, double first 45 settled 45, limit 8: MISS
```

Every ensemble is within the study's bound of 115 updates, and the worst single run fell from 271
to 123 updates. The target of a few updates (8 in `link_run`) is still missed: the first updates
after the return wait for the next pilot block, up to 89 updates away, and the 50 us ensemble needs about one frame more than the others,
which these eight seeds do not explain. The
double-precision chain recovers in the same number of updates on every ensemble, so the limit is
the rule and the 64-QAM decision-directed capture range, not the fixed-point arithmetic.

## Checks that held

In all 32 runs there was no restart, no update completed on a faded input (3 to 5 update symbols
held by the floor, the rest not started), the smallest eigenvalue of `P` stayed between 0.101 and
0.110, and the loss against double precision over the 2 ms after the return was -0.030 to
0.009 dB. No run needed the definiteness fix or hit the `P` limit.

## Not run

The top-level testbench's short cases on the same tree passed their fade rows (top-link-fade,
-fade-antenna, -fade-adc-clock and -fade-slips), which check latency and re-acquisition, not the
recovery in updates. No run ends a dropout during a frame slip, which the RLS unmixer document
names as a weakness of the rule.
