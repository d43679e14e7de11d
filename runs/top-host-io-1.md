# Top-level counters, loss of signal and resets on the host and converter side

Commands `top_tb CASE --quick` for each case, in private checkouts of the tree so that other
engineers' uncommitted work stayed out: first on the working tree of 14:47 UTC (the design as it
stood, before commit 8644656), then at 8644656 with `make test-top` (cases four at a time), and
the link cases again on 8644656 plus the change of 07db8e4 (ADC clock loss ends decoding at once,
FEC reset copies), and last `make test-top` at 2061fd7, which also holds the other engineers' pilot
stamp and ingress fixes. Seed 1 throughout. `make lint-top synth-top pack-top pins-top` passed on both
commits.

The register block had no counter for three addresses of the *Interface* document, so their reads
ended with code 3, and the controller set the loss-of-signal status on an ADC clock loss without
its own loss-of-signal event, which is what `LOS_EVENTS` and IRQ_STATUS bit 0 counted. The counters
now exist (with the transmit chain's three at 0x00A1 to 0x00A3), and the register block takes the
entry into loss of signal from the rising edge of the status bit.

```
before:  FAIL top-adc: read of SAMPLE_OVERFLOWS (0x009E) ends with status 0xD8
before:  FAIL top-link-traffic: read of FORMAT_ERRORS (0x00A0) ends with status 0xD8
before:  FAIL top-link-adc-stop: IRQ_STATUS loss of signal (0x0009) reads 0x00000006 with status 0x80, expected 0x00000001 under mask 0x00000001
before:  FAIL top-link-adc-stop: LOS_EVENTS 0 after the stop, 0 before
```

| Case | Before | 8644656 | 07db8e4 tree | 2061fd7 | What still fails at 2061fd7 |
|---|---|---|---|---|---|
| top-adc | 17 / 1 | 18 / 0 | not run | 18 / 0 | |
| top-link-traffic | 129 / 2 | 131 / 0 | 131 / 0 | 131 / 0 | |
| top-link-adc-stop | 49 / 3 | 51 / 1 | 51 / 1 | 52 / 0 | |
| top-link-fade-adc-clock | not in the bench | 56 / 1 | 57 / 0 | 57 / 0 | |
| top-link-resets-host | not in the bench | 59 / 0 | 59 / 0 | 59 / 0 | |
| top-link-resets-adc0, adc1 | not in the bench | 107 / 4 each | 107 / 4 each | 107 / 4 each | the egress neither aborts the frame on the port nor drops the decoded ones |
| top-link-resets-sys | not in the bench | 118 / 1 | 118 / 1 | 119 / 0 | |
| top-link-resets-dac | not in the bench | 103 / 6 | 104 / 4 | 104 / 4 | frames 3.6 to 7.6 ns after the release lost (ingress and framer) |
| top-link-resets-eth-rx | not in the bench | 45 / 2 | 45 / 2 | 45 / 2 | the cut frame never leaves the far port (framer and egress) |
| top-resets | 100 / 18 | 100 / 17 | not run | 100 / 17 | release frames lost and the framer stalled after the SYS pulse (ingress and framer) |
| top-host, top-host-first, top-r9 | pass | pass | not run | pass | |
| top-counters | not in the bench | 122 / 6 | not run | 109 / 7 | ETH_OUT_ABORTED, ETH_OUT_DROPPED, RLS_P_LIMIT, TX_RESTARTS, TX_PHASE_ERRORS and TX_BYTE_ERRORS never counted under the bench's stimuli, FORMAT_ERRORS not run |

Counts are passed / failed checks. The first run of 8644656's QSPI change failed the first command
after power-on in every case (status 0xFF, the bus never driven), because the I/O cells' clock
enable starts from the flop's configuration value and the bench never raised CS_n before that
command; the decoder registers now start from their reset values, which is what 8644656 holds.

In the ADC reset rows the loss of signal now counts and interrupts at once. Decoding did not stop
with it: the back end's decode flag rides with the symbol strobes, which stop with the samples, so
the loss of lock reached the egress only once strobes came again. 07db8e4 ends decoding at once in
`decode_control`, but the two egress checks still fail, because the egress takes a loss of lock
only between pairs and its parser waits in mid-pair for bytes that the held decoders no longer
deliver. A private build with a display on the transmit chain showed no restart and no reset of
`clk_dac` around the SYS pulse of `top-resets`, so the stall there is inside the ingress and framer.

At 8644656 `top-counters` reached `SAMPLE_OVERFLOWS` without a count, and at 2061fd7, with other
stimuli, it counted. The transmit chain's three counters count only faults, which none of the
bench's stimuli makes. A hold of the DAC clock shorter than the 256 ns of a clock loss is a likely
stimulus, not tried here. The host testbench counts all three from their Gray counts. Not run here: the long variants, other
seeds, and a full place and route with these changes.
