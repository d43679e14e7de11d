# RLS dropout with the recovery rule: 89 to 95 updates on the ensemble, worst realization 191

This run repeats the dropouts of the first RLS dropout record with phase drift on, now with the fade
signalled to the receiver stand-in and with the recovery rule of the *RLS unmixer* document
(section *Recovery after a fade*) in both chains. The fade flag is set from 16 symbols after the
dropout begins to 16 symbols after it ends, as an idealized detector. During the flag the carriers
are in hold. Without the rule the unmixer is disabled for the flag, as the receiver's controller
does. With the rule the unmixer gets the flag and the frame marker, holds its updates to the first
pilot block after the flag and raises P by 2^4 four strobes into that block. Each seed runs the
dropout at 8 end positions a 1/8 frame apart, so 20 seeds give 160 realizations per length. The
clean twin of each realization runs without the dropout and without the flag.

Commit 13a84f7 (the rule itself is in 2e56b83). Commands, outputs in `build/model-rls/`:

```
build/model/bin/rls_dropout --dropout 50,75,100 --seeds 20 --ends 8 --fade-delay 16 --rule 0 --recovery 115
build/model/bin/rls_dropout --dropout 50,75,100 --seeds 20 --ends 8 --fade-delay 16 --rule 1 --recovery 115
build/model/bin/rls_dropout --dropout 100 --seeds 20 --ends 8 --fade-delay 16 --rule 0 --recovery 115 --linewidth 0
build/model/bin/rls_dropout --dropout 100 --seeds 20 --ends 8 --fade-delay 16 --rule 1 --recovery 115 --linewidth 0
```

The channel is the symbol-level one of the RLS SNR record at 26 dB, k = 6, kp = 8, ki = 5,
20 Hz linewidth on every oscillator, sway of 0.2 rad peak per path. Recovery is counted in updates
from the signal's return (the flag clears 4 updates later), as in the first record: on the ensemble
the updates until every later 8-symbol window is within 0.5 dB of the clean twins, per realization
the same with 32-symbol windows. Both count the settled point, not the first good window.

## Results

| Rule | 50 us | 75 us | 100 us | 100 us, no phase noise |
|---|---|---|---|---|
| flag only, ensemble (fixed / double) | 98 / 98 | not within 254 | not within 254 | 7 / 7 |
| recovery rule, ensemble (fixed / double) | 89 / 89 | 90 / 90 | 95 / 95 | 8 / 7 |
| flag only, per realization median / 90% / worst | 79 / 172 / 195 | 103 / 238 / 249 | 109 / 249 / 249 | 7 / 25 / 50 |
| recovery rule, per realization median / 90% / worst | 58 / 104 / 149 | 71 / 125 / 172 | 82 / 123 / 191 | 58 / 98 / 124 |

Updates to recover, bit-exact chain unless stated. 249 is the last window the per-realization
figure can see, and 254 the last one of the ensemble. Without the rule, 2 of the 160 realizations at
100 us had lost carrier lock at the end of the run, and none with it. With the rule the first update
after the return came at most 91, 86 and 92 updates later, which is the wait for the pilot block.

```
dropout 100 us, 4000 symbols, 160 realizations          (recovery rule)
   updates   fix_drop  fix_clean   ref_drop  ref_clean
        32      16.04      25.41      16.01      25.41
        64      18.90      25.38      18.92      25.38
       128      25.45      25.42      25.46      25.42
  recovered to within 0.5 dB after 95 updates (fixed), 95 updates (double)
  per realization, updates to recover: fixed median 82, 90% 123, worst 191; double median 82, 90% 122, worst 191
                                                         (flag only, same updates)
       128      22.63      25.42      22.48      25.42
       250      23.56      25.22      23.32      25.21
```

Against the study's prediction of at most 115 updates (*Recovery after a short dropout*), the
ensembles meet it at every length (89 to 95), and the flag alone misses it from 75 us on. The
worst realizations do not: 149, 172 and 191 updates, with the 90th percentile at 104 to 125. The two
figures are not measured alike. The study took the first 16-update window within 0.5 dB in the full
link and counted from the flag, while this run takes the point from which every later window stays
within 0.5 dB in the stand-in. We did not rerun the study's metric here.

Without phase noise the ensemble is unchanged (8 against 7 updates), but the median realization now
waits 58 updates instead of 7. The sway keeps moving the channel while the updates wait for the
pilot block, so a realization whose channel barely drifted pays for the wait. That is the cost of
the rule the study expected, and it is bounded by one frame (89 updates) plus the settling.

## Fixed point against double

Both chains recover after the same number of updates on every ensemble except the no-drift one
(8 against 7). Per realization the two chains agree within 1 update with the rule and within 7
without it (238 against 245 at the 90th percentile, 75 us). P stays
positive definite at every update in both chains (smallest eigenvalue 0.074 bit-exact and 0.073
double at 100 us), and no update completed inside a dropout. The run's three checks pass for the rule
at every length. For the flag alone the recovery check against 115 fails at 75 and 100 us, as it
should.

## Not checked

The fade flag is ideal, with fixed 16-symbol delays at both edges, and the AGC is not modelled. The
run is the unmixer-and-carrier stand-in of the RLS records, not the full link of the study
(`link_run` does not yet pass the frame marker and the fade flag to the unmixer, so the rule is not
armed there). Frame slips during a fade, 256-QAM, other k and SNR, and the top-level testbench were
not run.
