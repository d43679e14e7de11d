# Egress at an ADC domain reset

The top-level cases `top-link-resets-adc0` and `top-link-resets-adc1` failed four checks each. After an
ADC host-bit reset the 1,518-byte frame on `eth_tx` ended whole without TX_ER, `ETH_OUT_ABORTED` did not
move, and the decoded 100-byte frame behind it left the port instead of being dropped. The
specification's reset table (rows `clk_adc0` and `clk_adc1`) wants the frame on the port ended with
TX_ER and counted as aborted, and every frame not yet started dropped.

## Cause

An ADC reset makes `decode_control` hold both FEC chains in reset at once and send `lock_lost`. The
egress settled a loss of lock only in `PS_SYNC`, between pairs, and the decoders stop in the middle of
a pair, so the parser waited for bytes that never came. Even when settled, the loss of lock follows
the payload document's rule, which touches only the frame being parsed. The frame on the port and the
one behind it had been decoded about 100 us earlier and were whole in the ring, so they would have
left unchanged. The old RTL also parsed the first pair after the stop as the rest of the cut pair,
which the new testbench case shows as a format error.

## Fix

The egress takes a new input `receive_stop`, high while an ADC domain is in reset. Its first cycle
puts the parser in `PS_FLUSH` from any state. The input queues and the pair position are cleared for
the whole flush, the ring's read address jumps to its write address, a frame already started on the
port gets an aborted end word in place of its next byte (so `mac_tx` closes it with four complement FCS
bytes under TX_ER), and the frames begun in the ring and not yet started (a new count `held`) are added
to `dropped` one per cycle. The flush ends when the stop is low, the drops are counted and the
transmitter is idle, and the parser then drops up to the next last chunk as after reset. The model's
`Egress::stop` applies the same rule. The top level must connect the input:

```
        .lock_lost(decoder_lock_lost),
+       .receive_stop(staged_clock_lost),
```

That line was applied in the export of the after column below and is not in commit 7e9eafe, because
`rtl/top/bedrock_top.v` belongs to the top level. Until it lands, `make lint-top` fails with
PINMISSING on `receive_stop`, and the top-level testbench builds with the input low, which behaves as
before.

## Results

The top-level rows ran with `make test-top TOP_TB_CI=top-link-resets TOP_TB_JOBS=1` (quick, ADC1 not
run) and `make test-top-long TOP_TB_LONG=top-link-resets TOP_TB_JOBS=1`, each in an export made with
`git archive`. Before is a2651b5. After is 1dd6123 with the egress, model and testbench files of
7e9eafe and the line above.

```
before: FAIL top-link-resets-adc0: ETH_OUT_ABORTED 0 after the reset, 0 before
before: FAIL top-link-resets-adc0: ETH_OUT_DROPPED 1 after the reset, 1 before
before: FAIL top-link-resets-adc0: the frame on eth_tx at the reset ends with TX_ER (no TX_ER)
before: FAIL top-link-resets-adc0: the decoded frame not yet started is dropped
old RTL, eth_tb stop: egress counters pairs 187/188, lost 0/0, frames 34/31, FCS 0/0, aborted 0/1,
                      dropped 1/3, cut 0/0, chunks dropped 44/48, format 1/0, late 0/0
```

| Run | Before (a2651b5) | After |
|---|---|---|
| `top-link-resets-adc0`, quick | 107 passed, 4 failed | 111 passed, 0 failed |
| `top-link-resets-adc0`, long | 165 passed, 4 failed | 169 passed, 0 failed |
| `top-link-resets-adc1`, long | 165 passed, 4 failed | 169 passed, 0 failed |
| other rows of `top-link-resets`, quick | dac 104/4, sys 118/1 (listed), rest pass | the same |
| other rows of `top-link-resets`, long | dac 161/6 (listed), rest pass | the same |
| `eth_tb stop` | 6 passed, 5 failed (old egress with the port added, unused) | 11 passed, 0 failed |
| `make lint-eth test-eth test-eth-selfcheck` | | 3 lint, 8 benches and 8 plants pass |
| `make test-model` | | passes |

The stop case was also run with the stop moved from 12 cycles before the port frame's delimiter to 330
cycles after its end, in a scratch copy of the bench. Its own scenario checks fail there as they
should, and the port frames, TX_ER bytes and counters equal the model's at every offset. The frame is
dropped when the stop comes 8 or more cycles before its delimiter cycle and sends no byte from 7 before
to 1 after it. At 1,519 cycles it sends all 1,518 bytes and then the four TX_ER bytes, and from 1,520,
the cycle in which its end word is taken, it ends normally. Seeds 2 to 25 of the case pass.

`make ooc-eth` (seed 1, the egress of 7e9eafe with the ingress of 1dd6123, `sys.json` SHA-256
58f85867d429...b590) gives `clk_sys` 170.33 MHz
(PASS at 166.00 MHz), against 174.73 MHz in the review-fixes run. The worst path is in the release time
arithmetic (`wait_value` to the begin registers), not in the flush. The ingress route of the same run,
whose sources are those of 1dd6123, gives `clk_eth_rx` 192.23 and `clk_dac` 144.76 MHz, both passing.

```
Info: Max frequency for clock 'clk_sys': 170.33 MHz (PASS at 166.00 MHz)
Info: Max frequency for clock 'clk_eth_rx': 192.23 MHz (PASS at 166.00 MHz)
Info: Max frequency for clock    'clk_dac': 144.76 MHz (PASS at 133.01 MHz)
```

Not run: `make test` as a whole, `test-inplace` (its egress check reads `lock_lost` and knows nothing
of `receive_stop`, but its run resets no ADC domain), and the other top-level cases.
