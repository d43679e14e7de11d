# Review fixes: unmixer init with a fade, Ethernet ingress resets

Each case was run from the repository root on the tree before the fix (commit 25fccde for both areas)
and after it. The Ethernet review cases come from `tests/cases/review/eth_review_cases.patch`, applied
to a scratch export of each tree and built with `make BUILD=out out/eth/obj/eth_tb`. The unmixer cases
were run as `tests/cases/review/README.md` gives them, the RTL case also against the old `unmixer.v`
taken from 25fccde.

## Unmixer: init with the last strobe of a fade

In the recovery rule's state block `init` took priority over the strobe, so the fade of a strobe that
came with `init` was dropped, and the start term still read the old `hold`. The model applies `init()`
before `strobe()`, as `link_run` does. The RTL now clears the rule under `init` the way a reset copy
does, setting `wait_first` and `hold` from `strobe && fade`, and the start term takes `hold` as clear
under `init`. The testbench harness now applies the model's init ahead of a strobe in the same cycle,
and the case `recovery` puts an init on the last strobe of a fifth of the fades and on a strobe in a
fifth of the waits.

```
before: after the last fade strobe, which carried init: hold 0 wait 0
before: FAIL: updates are not held after a fade whose last strobe carried init
after:  after the last fade strobe, which carried init: hold 1 wait 1
after:  PASS
model:  model, init then the last fade strobe: hold 1
```

| Case | Before (25fccde) | After (b473343) |
|---|---|---|
| `unmixer_init_fade_tb.v` | FAIL, hold 0 | PASS, hold 1 |
| `unmixer_init_fade_model.cpp` | hold 1 | hold 1 (model unchanged) |
| `unmixer_tb --case recovery` (new stimulus) | 62,244 failed | 338,095 passed, 0 failed |
| same, RTL with only the state fixed, start term as before | 17,637 failed | |
| `make test-unmixer` | | 1,551,162 passed, 0 failed |
| `make test-unmixer-selfcheck` | | 9 passed, 0 failed |

The recovery case reported 60 fades, 16 inits with a strobe in the wait and 9 with a fade's last strobe.
`make lint-unmixer` and `make test-model` (test_unmixer 92 passed) pass. The out-of-context route of
the unmixer was not run again. The change adds one term to the start condition and merges two branches
of the rule's state, and the unit's last route was limited elsewhere.

## Ethernet: clk_eth_rx reset under a chunk

The framer saw the read side's reset two `clk_dac` cycles late, stopped reading, and filled the rest of
the chunk with whatever the RAM gave out. A last chunk's header had already told the far end where the
frame ends, so the frame ended as forwarded with wrong bytes. The RAM keeps the chunk's bytes through
the reset, so the FIFO now addresses the RAM with a fetch address that only `clk_dac` resets. During a
chunk under the reset the reads move only the fetch address, and between chunks it follows the read
address. The framer also stops starting chunks in the cycle it sees the reset, one cycle before its
abandon flag.

A frame whose last chunk is in progress therefore arrives whole, with a good FCS, and counts as
forwarded. The review case `review-tail` asks for that frame to arrive cut with TX_ER and still prints
FAIL for that reason. No fix in the framer can make it cut, because the last chunk's header has gone
out. The specification's row needs the exception for a last chunk (text in the report of this change).
The unit testbench case `reset` now checks the intended result for both kinds of chunk.

| `review-tail`, bytes left | Before (25fccde) | After (9741704) |
|---|---|---|
| 1 of 200 | 2 bytes wrong, FCS wrong, no TX_ER, forwarded | whole, FCS good, forwarded |
| 2 of 200 | 3 bytes wrong from byte 197 | whole, FCS good |
| 5 of 200 | 6 bytes wrong | whole, FCS good |
| 10 of 200 | 11 bytes wrong | whole, FCS good |
| 60 of 200 | 61 bytes wrong | whole, FCS good |
| 20 of 100 | 21 bytes wrong from byte 79 | whole, FCS good |

All rows print FAIL before and after, before for the wrong bytes and after for the missing cut.

## Ethernet: clk_dac reset with frames queued

A `clk_dac` reset clears both sides of the FIFO, and the frames taken and queued were lost with no
count. The read side now keeps a count of the frames that the framer begins, which no reset clears,
and sends it to the write side as an 8-bit Gray count. The write side counts the frames it queues.
Sixteen `clk_eth_rx` cycles after it sees a reset of the FIFO, the difference is the frames lost, less
the frame being written if its start record is among them, since that one is counted already. After a
`clk_dac` reset they are added to the dropped count one step per cycle.

```
before: after it: taken 6, forwarded before the reset 2, dropped 0, lost without a count 3
after:  after it: taken 6, forwarded before the reset 2, dropped 3, lost without a count 0
```

| Case | Before | After |
|---|---|---|
| `review-dac-queue` | FAIL, 3 lost, 0 counted | PASS, 3 dropped (9741704) |

## Unit testbench

`eth_tb reset` gained five checks: a `clk_eth_rx` reset with 2 and 10 bytes left in the last chunk of a
200-byte frame and 20 left in that of a 100-byte frame, 3 left in the first chunk of a 300-byte frame,
and the `clk_dac` reset with three of six 1,000-byte frames queued. `tb/eth/eth_tb.v` brings out the
framer's chunk count, last flag, data state and on-air flag for them.

| `eth_tb reset` | RTL of 25fccde | After (9741704) |
|---|---|---|
| checks | 18 passed, 5 failed | 23 passed, 0 failed |

On the old RTL the three last-chunk checks fail on wrong bytes, the first-chunk check on 3 wrong bytes
before the TX_ER tail, and the queue check on 0 dropped.

`make lint-eth test-eth test-eth-selfcheck` pass after the change (lint 3 passed, selfcheck 7 passed).
`eth_tb link` and `eth_tb queue` print the same figures on the old and new RTL (latency -4.69 to +4.72
ns about the mean, waits within 1.11 and 0.31 ns).

## Out-of-context timing

`make ooc-eth` (seed 1) on the changed ingress meets every clock. The `clk_eth_rx` path first ran from
the Gray conversion of the begun count through the subtractions into the owed count and failed at
116.60 MHz. Each step is now registered, since its operands hold still for the 16 cycles.

```
first:  ERROR: Max frequency for clock 'clk_eth_rx': 116.60 MHz (FAIL at 166.00 MHz)
final:  Info: Max frequency for clock 'clk_sys': 174.73 MHz (PASS at 166.00 MHz)
final:  Info: Max frequency for clock 'clk_eth_rx': 192.23 MHz (PASS at 166.00 MHz)
final:  Info: Max frequency for clock    'clk_dac': 144.76 MHz (PASS at 133.01 MHz)
```

The ingress core then takes 4,108 LUT and carry cells, 2,041 flip-flops and 8 DP16KD (netlist sha256
76c20dd4...870e43). Seeds 2 to 4 were not run.

## Not covered

A `clk_eth_rx` reset shorter than the rest of a chunk lets the write side admit a frame while the fetch
address is still on the chunk. If that frame writes over the chunk's bytes before they are read, the
chunk goes out wrong. The specification holds the domain in reset for at least 10 us, which is longer
than any chunk, so this needs a reset outside the specification. The frames queued at a `clk_eth_rx`
reset are lost without a count, as before, since `ETH_IN_DROPPED` does not name them. No top-level case
was run.
