# Top-level testbench, every domain's reset, fades, counters and lengths on the link

Command `make TOP_TB_BUILD=build/top-tb-v7 TOP_TB_RTL=<copy> test-top`, eleven cases four at a time,
with the bench as committed in 792e254 on the RTL of 61c7a6e (first run), with the bench of 78b3ca2 on
the RTL of 8644656 (second run) and with the bench of 7ab1f8e on the RTL of 96ab058 (third run). Each RTL was
a clean `git archive` of its commit, so the tree's uncommitted changes did not enter. The machine
was shared, with a load average of 27 to 47 on 15 cores, so the wall times are two to three times
what a quiet machine gives (`top-link` took 342 and 364 s here, 112 s in the run record *Top-level
testbench, frames through the whole link*).

| Suite (`--quick`), passed / failed | 61c7a6e | 8644656 | 96ab058 |
|---|---|---|---|
| top-host | 91 / 0 | 91 / 0 | 91 / 0 |
| top-host-first | 30 / 0 | 30 / 0 | 30 / 0 |
| top-r9 | 65 / 0 | 65 / 0 | 65 / 0 |
| top-adc | 17 / 1 | 18 / 0 | 18 / 0 |
| top-tx | 40 / 2 | 41 / 0 | 41 / 0 |
| top-resets | 100 / 18 | 100 / 17 | 100 / 17 |
| top-link | 13 / 0 | 13 / 0 | 13 / 0 |
| top-link-traffic | 129 / 2 | 131 / 0 | 131 / 0 |
| top-link-adc-stop | 49 / 3 | 51 / 1 | 52 / 0 |
| top-link-dropout | 6 / 0 | 6 / 0 | 6 / 0 |
| top-lengths | 125 / 0 without the mixed set, 183 / 3 with it (separate run) | 185 / 0 | 185 / 0 |
| top-link-resets | 58 / 0 | 58 / 0 | 58 / 0 |
| top-link-resets-host | 59 / 0 | 59 / 0 | 59 / 0 |
| top-link-resets-eth-rx | 45 / 2 | 45 / 2 | 47 / 0 |
| top-link-resets-dac | 102 / 7 | 104 / 4 | 104 / 4 |
| top-link-resets-adc0 | 104 / 7 | 107 / 4 | 107 / 4 |
| top-link-resets-adc1 | 105 / 6 | 107 / 4 | full variant only |
| top-link-resets-sys | 118 / 1 | 118 / 1 | 118 / 1 |
| top-link-fade | 58 / 0 | 58 / 0 | 58 / 0 |
| top-link-fade-antenna | 55 / 0 | 55 / 0 | 55 / 0 |
| top-link-fade-adc-clock | 54 / 3 | 57 / 0 | 57 / 0 |
| top-link-fade-slips | 312 / 11 (10 restarts, slips 0, 1, 2, 4) | 127 / 1 (4 restarts) | 96 / 0 (3 restarts) |
| top-counters | 45 / 15 | 107 / 9 | 105 / 8 |

| Whole `test-top` | 22 min 0 s | 19 min 39 s | 8 min 44 s |
|---|---|---|---|

## What the new cases found

The queued frame's wait (`top-tx`, frame 16 of the mixed set) was wrong on 61c7a6e, and
`top-lengths` caught it once it started with the same mixed set: frame 39 (403 bytes) carried a wait
27.9 us off its head-of-FIFO figure and left 1 us early, which moved the mean and put 53 of 151
frames outside 8 ns of it. On 8644656 and later every frame of `top-lengths` is within 8 ns of the
mean.

```
FAIL top-lengths: frame 39 (403 bytes): wait 44664 (27915.000 ns) against 75.000 ns from the head of the FIFO
FAIL top-lengths: every length: 53 of 151 frames more than 8 ns from the mean latency 157.583 us (156.573 to 157.594 us)
```

A stopped ADC0 clock and an ADC host-bit reset declared no loss of signal on 61c7a6e, and both
count on 8644656. After an ADC1 restart with bit slip 3 all 9 frames were 8 to 16 ns early on
8644656. The third run's three restarts, after the pilot stamp change of ea4b569, passed.

An ADC reset under a frame on `eth_tx` lets the frame end without TX_ER, and a frame already decoded
behind it still leaves the port, so ETH_OUT_ABORTED and ETH_OUT_DROPPED never move. A 60 us
dropout under a 9,000-byte frame on the port loses pairs (RS_UNCORRECTABLE_0 and _1 count) with the
same result. Frames with their SFD 3.6 to 7.6 ns after a DAC reset ends are lost. A frame cut by an
ETH_RX reset while its first chunk was on the air never left the far port on 61c7a6e and 8644656,
where the reset table has it leave with a wrong FCS. It passes on 96ab058, after the egress change
of 83c7305.

```
FAIL top-link-resets-adc0: the frame on eth_tx at the reset ends with TX_ER (no TX_ER)
FAIL top-link-resets-adc0: the decoded frame not yet started is dropped
FAIL top-link-resets-dac: DAC host bit on the link: frame with its SFD 3.6 ns after the release was not carried
FAIL top-link-resets-sys: after the SYS reset, latency: 15 of 15 frames more than 8 ns from the earlier latency 157.188 us (157.265 to 157.272 us)
```

On a49d332 (the three longest cases alone) the link's latency less the air delay came down from
157.591 to 157.188 us, and after a SYS reset every frame came out 77 to 84 ns later, one step of the
kind the run record *Top-level testbench, frames through the whole link* saw after one ADC restart.

## Fourth run, after the reset tables were rewritten

The specification's reset section now has two tables, one of what each reset stops and what the ports
and the far end see, and one of the release, the recovery and the first access. The bench followed
it: a HOST pulse part (`top-link-resets-host-port`), the cut FIR_DATA read that must still move
FIR_ADDR, TX_ER as well as a wrong FCS on the ETH_RX cut frame, ACQ_RESTARTS and "nothing sent after
the aborted frame" in the ADC row in place of ETH_OUT_DROPPED, the control lines kept through a SYS
reset, and the kept registers in every row. The ingress waits are judged per part, from its first
frame, so a wait off in one part no longer fails every later one. `make test-top` with that bench on
the RTL of 1dd6123 took 4 min 46 s at a load average of about 10.

| Suite (`--quick`) | Passed | Failed | Failures |
|---|---|---|---|
| top-link-resets-host | 66 | 0 | |
| top-link-resets-eth-rx | 53 | 0 | |
| top-link-resets-dac | 109 | 4 | frames 3.4 and 9.7 ns after the release lost |
| top-link-resets-adc0 | 114 | 3 | no TX_ER, ETH_OUT_ABORTED stays, the decoded frame behind still sent |
| top-link-resets-sys | 119 | 0 | the 80 ns step after the SYS pulses is gone |
| top-link-resets-host-port | 115 | 0 | |
| top-counters | 105 | 8 | RLS_PSD_FIX no longer counts under the host-run RLS (it did on 8644656) |
| every other suite | as on 96ab058 | | `top-resets` 17 failed as listed |

Before the per-part judgment, one frame with its SFD 5 ns after an ETH_RX release carried a wait
1.62 to 1.68 ns off its take time, against the bench's 1.6 ns, and failed the ingress check in every
part after the ETH_RX part. Judged in its own part, where the ingress delay constant came out a few
hundredths of a nanosecond different, it passed. The full `top-link-resets` on 7ab1f8e (RTL of 96ab058)
showed the ADC1 row failing exactly as the ADC0 row.

## Fifth run, after the egress flush at an ADC reset

With the bench of ecc4257 on the RTL of a2ec602 (the egress flush of ac64310) `make test-top` took
7 min 52 s, with five long runs of the bench on the machine. Both ADC reset rows pass, in the quick
variant and in the full `top-link-resets` (ADC0 175 and ADC1 175 passed). The counter case now sends
a frame ahead of each stimulus that follows a re-acquisition, because the egress drops the first
frame after a lock. Without it the 9,000-byte frame of the dropout stimulus was that first frame, and
its abort never showed. With it the dropout aborts the frame on the port, and ETH_OUT_ABORTED,
ETH_OUT_DROPPED, CHUNKS_DROPPED, RLS_PSD_FIX and SAMPLE_OVERFLOWS all count.

| Suite (`--quick`) | Passed | Failed | Failures |
|---|---|---|---|
| top-link-resets-dac | 109 | 4 | frames 3.4 and 9.7 ns after the release lost (2.9 to 12.1 ns in the full variant) |
| top-link-resets-adc0 | 117 | 0 | |
| top-counters | 112 | 5 | SEARCH_FAILURES, TX_RESTARTS, TX_PHASE_ERRORS, TX_BYTE_ERRORS never count, FORMAT_ERRORS not run |
| top-resets | 100 | 17 | as listed |
| every other suite | all passed | 0 | |

## Planted defects, each run once

The first three on a copy of 61c7a6e, the last two on a copy of 96ab058.


| Defect | RTL file | Case | Result |
|---|---|---|---|
| every frame's wait from its own SFD (`wait_origin <= head_start`) | `rtl/eth/framer.v` | `top-lengths` | 116 passed, 17 failed: waits up to 41 us off, 86 of 86 frames beyond 8 ns |
| `led` not cleared by the `clk_sys` reset | `rtl/host/sys_registers.v` | `top-link-resets-sys` | 375 of 375 samples in reset with `led` 5 |
| RS_CORRECTED_1 held at zero | `rtl/top/bedrock_top.v` | `top-counters` | RS_CORRECTED_1 did not count under any stimulus |
| `qspi_io` enable not cleared by CS_n (on 96ab058) | `rtl/host/qspi_port.v` | `top-link-resets-host` | `qspi_io` driven in 80 samples within 20 ns after CS_n rose |
| DAC chunks not cleared by the `clk_dac` reset (on 96ab058) | `rtl/io/dac_output.v` | `top-link-resets-dac` | 2,880 nonzero DAC words in reset, and the words after each release no shaper output |

## Not run or unchecked

`top-link-resets-adc1` and four of the slip restarts run only in `test-top-long`, which was not run.
The samples dropped at the sample FIFOs during a SYS reset are not checked. FORMAT_ERRORS, SEARCH_FAILURES,
TX_RESTARTS, TX_PHASE_ERRORS and TX_BYTE_ERRORS did not count under any stimulus of the board. The
single missing `dac_clk` edges moved no counter at all, and the 100 ns holds tried before them reset
the DAC domain through its clock-loss detection, which the transmit counters do not count.
