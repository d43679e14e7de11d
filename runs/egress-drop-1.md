# Egress drop rule: the first frame after a lock or a loss

On an idle link the egress lost the whole next frame after every decoder lock and after every
uncorrectable pair. The frame's chunks all came in good pairs, and its chunks were counted in
CHUNKS_DROPPED. The top-level cases below show it after power-up, after an 80 us dropout that the
receiver rides through, and after the re-acquisition that follows a 300 us fade.

## Cause and fix

`rtl/eth/egress.v` set `dropping` at reset, at a lost pair, at a loss of lock, at a receive stop and
after a format error, and in `PS_HEADER_ACT` it dropped every chunk while `dropping` was set, first
chunks included, until a chunk with the last flag. On an idle link the next last chunk is the end of
the next whole frame. The model did the same, as the payload document's Dropping rule and the last
sentences of the specification's Aborted frames said.

The placement rules already tell a first chunk apart in any good pair (a header after an idle byte
or after a last chunk, never at pair byte 0). Now only continuation chunks are dropped, up to and
including the next last chunk, and the cut marker with them. A first chunk ends the dropping and
starts a frame. In the RTL a new term `drop_chunk` (`dropping` and not a first chunk of nonzero
length) replaces `dropping` in the drop branch, and the first-chunk branch clears `dropping`. The
model's `Egress::pair` makes the same test. The RTL stays bit-exact with the model on every Ethernet
bench.

## Runs

Top level, `build/top-tb/obj/top_tb top-link-egress --quick`, bench of efc176c. "Before" is that
bench built with `TOP_TB_RTL=/work/main/rtl` (main at 8a88f5f, whose `rtl/eth/egress.v` is that of
0e4fb94), "after" the RTL of 39ef6b8.

```
before: FAIL top-link-egress-lock: frame 0 (297 bytes, SFD in 1559.716 us) not delivered
before: FAIL top-link-egress-lock: CHUNKS_DROPPED 3, 0 before
before: FAIL top-link-egress-dropout: frame 5 (70 bytes, SFD in 2102.305 us) not delivered
before: FAIL top-link-egress-fade: frame 10 (191 bytes, SFD in 4307.746 us) not delivered
after:  top-link-egress-lock: after power-up: first frame latency 157.1896 us, +4.8 ns from the reference
after:  top-link-egress-dropout: the dropout: 28 uncorrectable codewords, 0 decoder losses
after:  top-link-egress-dropout: after the dropout: first frame latency 157.1901 us, +5.3 ns from the reference
after:  top-link-egress-fade: after the re-acquisition: first frame latency 157.1850 us, +0.2 ns from the reference
```

| Run | Before | After |
|---|---|---|
| `top-link-egress-lock` (quick) | 27 passed, 5 failed | 33 passed, 0 failed |
| `top-link-egress-dropout` (quick) | 40 passed, 5 failed | 46 passed, 0 failed |
| `top-link-egress-fade` (quick) | 31 passed, 5 failed | 37 passed, 0 failed |
| `top-link-egress`, full variant (8 frames behind each first) | not run | 37, 50 and 41 passed, 0 failed, 56.7 s |
| `test_payload` (model) | 49 passed, 14 failed (old `payload.cpp`) | 63 passed, 0 failed |
| `eth_tb egress` | 11 passed, 5 failed (RTL of main) | 16 passed, 0 failed |
| `eth_tb link` | 9 passed, 5 failed (RTL of main) | 14 passed, 0 failed |
| `eth_tb reset` | 19 passed, 4 failed (RTL of main) | 23 passed, 0 failed |

The quick case takes 47 to 60 s of wall time and is in `TOP_TB_CI`. Seeds 2 and 3 pass as seed 1.
After the change: `test-eth` and `test-eth-selfcheck` (8 of 8 plants) pass, `lint-eth` and `lint-top` pass, `test-inplace` 48 passed, 0 failed (egress: 267 pairs, 6 lost,
88 frames, 47,660 bytes against the model), `top-link` (67.5 s), `top-link-fade` (178.4 s),
`top-link-resets` (150.7 s) and `top-lengths` (46.9 s) pass with the first frame after each lock
now required, and `top-counters` fails only its five listed misses. The first four ran on the
tree before the last `top-counters` edit of efc176c, which touches no other case. All top-level runs
are quick variants on a machine at a load of 5 to 8.

## Bench changes

The old rule was built into several checks. `top-link`, the link windows of `top-link-resets`,
`top-link-fade` and `top-soak`, and `top-lengths` allowed the first frame of a window to be lost,
and now require it. `top-counters` sent a frame after each stimulus so that the drop would not hide
the next one. That frame is now checked to leave the port with CHUNKS_DROPPED unchanged, and
CHUNKS_DROPPED, which only that drop had moved, gets a stimulus of its own: a 30 us dropout 60 us
into a 9,000-byte frame on the air. It sits after the manual RLS stimulus, because RLS_PSD_FIX stopped
counting when the earlier stimuli moved by a few microseconds (a first try read the counters ahead of
each frame). The model test, `eth_tb link` and `eth_tb reset` also expected the first frame after
reset to be lost, and so did `fec_payload`, whose latency and long-frame parts then failed
(frames out 3,000 of 3,000 judged against 2,999, and the long frames' latency taken against the
next frame's start, -65.3 us). With the tool mended it passes all four parts with the new model, and
its figures in the payload document stay as they are (8.5 ns spread at the port, 0.6 ns before the
rounding, 7.0 ns for the queued and the long frames, least slack 1.864 us).

## Not checked

A cut marker after an idle byte while dropping is dropped like a continuation chunk and its two
following bytes are skipped, as before. The ingress never sends one there, and no bench makes it.
`top-soak` and the full variants of `top-link`, `top-link-fade`, `top-link-resets` and
`top-counters` were not run, and neither were synthesis, `ooc-eth` or a route with the new egress.
