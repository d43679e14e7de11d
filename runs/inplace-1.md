# In-place unit checks, first runs

The in-place bench (*In-place unit checks*) compares every unit inside `bedrock_top` with its model
during a link run. These runs were made on clean exports (`git archive`) of the commits named below,
each built with `make BUILD=<own folder> ...`, Verilator 5.046, on the shared machine beside other
engineers' jobs.

| Run | Bench | RTL | Command | Result | Wall time |
|---|---|---|---|---|---|
| before | b735ed7 | 23803b4 | `inplace_tb --quick` | 47 passed, 1 failed | 74 s |
| quick | 9a1a8dc | 9a1a8dc | `make test-inplace` | 48 passed, 0 failed, 4,328,639 samples | 101 s, after a 3.5 min build |
| full | b735ed7 | b735ed7 | `inplace_tb` (`make test-inplace-long`) | 48 passed, 0 failed, 12,053,156 samples | 290 s |
| later | 443976e | 07db8e4 | `inplace_tb --quick` | 48 passed, 0 failed, 4,328,639 samples | 111 s |
| plants | 9a1a8dc | 9a1a8dc | `make test-inplace-plants` | 17 passed, 0 failed | 77 s and 100 s, after a 4 min build of the unmixer copy |

The later run took the RTL of 07db8e4, which has the unmixer's and the pilot stamps' changes made
since, with the bench unchanged. Commit 9a1a8dc changed only the planted-defect target and the name of a constant, so the full run
of b735ed7 stands for it. The quick run at b735ed7 gave the same figures, sample for sample, as the
one at 9a1a8dc. Both link runs reach tracking 1.480 ms after the bank swap, and the quick run covers
3.87 ms of board time (483,594 `clk_sys` cycles), the full run 10.25 ms.

## Loss-of-signal counter

On the RTL of 23803b4 the counter check failed:

```
  FAIL counters, latched counters against the port events: LOS_EVENTS reads 0, the ports gave 1 around the latch
  counters: loss_of_signal rises at clk_sys cycle 1037
  counters: loss_of_signal falls at clk_sys cycle 3324
```

The back end raised `loss_of_signal` 8.3 us after power-on, before the far end sends anything, and
dropped it at 26.6 us, but gave no pulse on `acq_events[0]`, which was what the register block
counted. `STATUS` therefore showed an entry into loss of signal that `LOS_EVENTS`, defined in the
*Interface* document as the entries into loss of signal, did not count. Commit 8644656, made at the
same time by the owner of the register block, counts the rising edges of the level instead, and from
b735ed7 on the check passes. Whether the loss of signal before the first signal after power-on should
count at all is not said in the *Interface* document, and today's RTL counts it.

| Check | RTL 23803b4 | RTL b735ed7 |
|---|---|---|
| latched counters against the port events (52 reads) | 2 differ (`LOS_EVENTS` at both latches) | 0 differ |
| every other check (47) | pass | pass |

The first runs of the bench also failed on three things that were the bench's, and were corrected in
it before b735ed7: the estimator's 7-bit `coarse_count` stops at 127 where the model counts on (now
compared with the model's count limited to 127, which no document states), the port table's eight
cycles for the derotator frequency count rising edges (the value read at the falling edge nine
before), and the egress's delimiter cycle is that of the edge which launched the delimiter's TXC
edge, not the one before it.

## Checks and samples per unit

A check is one compared aspect. The samples are the outputs, steps, bytes or reads it compared.

| Unit | Checks | Quick run | Full run |
|---|---|---|---|
| link (bring-up, accesses, swaps, tracking) | 4 | all pass | all pass |
| front end | 2 | 308,596 T/2 outputs, 154,298 strobe powers | 818,776, 409,388 |
| FIR | 3 | 154,294 outputs of both branches, 64 coefficient writes, 2 swaps | 409,383, 64, 2 |
| frame sync | 2 | 308,590 steps (metrics, events, positions) | 818,768 |
| estimator | 3 | 414 blocks, 412 with fine steps | 1,130, 1,128 |
| stream rotators | 4 | 154,289 symbols and 154,285 references per stream | 409,378, 409,374 |
| carriers and demappers | 6 | 154,287 symbols per stream (53,570 hold, 2,848 pilot, 97,871 decision) | 409,376 |
| back-end joins | 3 | 154,293 strobes, 97,995 references, 147,515 update flags | 409,382, 353,084, 402,604 |
| unmixer | 2 | 154,291 outputs, 24,457 weight sets | 409,380, 88,153 |
| byte cutting | 2 | 139,420 bytes, 273 whole frames | 504,870, 989 |
| deinterleavers | 2 | 69,709 bytes per stream | 252,434 |
| RS decoders | 4 | 64,862 bytes per stream, 16 codewords with forced errors, the counter | 236,131, 31 |
| transmit chain | 2 | 307,584 takes of both streams, 32 zero takes before pilot 0 | 818,088 |
| framer | 2 | 432 air frames (206,496 pair bytes), 93 records | 1,149 (549,222), 173 |
| egress | 3 | 267 pairs (6 lost), 86 frames (47,532 bytes, 1 aborted), their delimiter cycles | 983 (16 lost), 161 (161,310) |
| counters | 1 | 52 reads at 2 latches | 52 |
| coefficient port | 1 | 64 words | 64 |
| snapshot | 2 | 512 window words (256 pairs), trigger on the first uncorrectable codeword | 5,176 (2,588 pairs) |

Codewords with forced errors in the full run. Every one with 8 errors or fewer was corrected with
its count, and every one with 9 or more was flagged uncorrectable, as `rs_decode` decides them.

| Errors per codeword | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 | 9 | 10 | 11 | 12 | 13 | 14 | 15 | 16 |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| Stream 0 | 1 | 1 | 1 | 1 | 1 | 1 | 2 | 3 | 3 | 1 | 1 | 1 | 1 | 1 | 1 | 2 |
| Stream 1 | 1 | | 1 | | | | | 2 | 2 | 1 | | 1 | | | | 1 |

`RS_UNCORRECTABLE_0` read 11 at the last latch, the 11 flagged codewords of stream 0. The front end
kept at most 96 forks alive over its control changes and never reached its cap of 512.

## Planted defects

`make test-inplace-plants` at 9a1a8dc. One quick run with `--plant all` perturbed every unit's model
at once (23 checks passed, 25 failed, each failure in the unit planted), and one quick run on the
copy of the RTL whose unmixer flips the LSB of `y1r` failed only the unmixer (47 passed, 1 failed).
The first line each check printed:

```
  FAIL frontend, z, strobe and mu of every T/2 output: output 20000 (cycle 32674): ...
  FAIL fir, x of every strobe, both branches: output 3004 (cycle 10821, bank 1): RTL (3507, -12531) (1775, -11362), model (3507, -12529) (1775, -11362)
  FAIL framesync, correlator metrics of every T/2 output: step 30000: RTL 140295 113040, model 140295 113041
  FAIL estimator, fine steps of both branches and the stream: block 2: RTL 22707 2407 79952, model 22708 2407 79952
  FAIL rotator, stream 0 symbols turned by -SPH: symbol 4002 (cycle 13957): RTL (-1534, -6175), model (-1534, -6176)
  FAIL carrier, stream 0 demapped bits: symbol 5000 (cycle 17080): RTL 0x06, model 0x07
  FAIL controller, FIR outputs to the unmixer in strobe order: strobe 6000: unmixer gets (-715, 10866) (-4008, 577), FIR gave (-715, 10866) (-4007, 577)
  FAIL bytes, decoder bytes of both streams: stream 1 byte 30002: RTL 0x35 start 0, symbols give 0x25 start 0
  FAIL deinterleaver, stream 0 deinterleaved bytes: codeword 30 byte 7: RTL 0xE9, model 0xA9
  FAIL decoder, stream 1 decoded bytes, flag and count: codeword 40 byte 100: RTL 0x23, model 0x22
  FAIL transmit, samples of both streams at every take: take 13729 after pilot 0 (frame 19): RTL 127 -56 -184 -162, model 127 -56 -184 -161
  FAIL ingress, pair bytes of every air frame: air frame 60: 1 bytes differ from pair byte 3 (RTL 0x00, model 0x01)
  FAIL egress, frame bytes and TX_ER at the port: frame 5: 128 bytes with TX_ER from -1, model 128 bytes with TX_ER from -1
  FAIL counters, latched counters against the port events: RS_CODEWORDS reads 65, the ports gave 64 around the latch
  FAIL coefficients, coefficient writes at the FIR port: write 40: port 0x08 0x001A2216, host 0x08 0x001B2216
  FAIL snapshot, window pairs in time order: time order 16084 branch 1: window (-31, 96) status 0x80, pair at the port (-31, 97)
  FAIL unmixer, outputs y in strobe order: output 1: y (1, 0) (0, 0), model (0, 0) (0, 0)
```

The front end's line prints the model's output before the planted change, which is why its two
sides read alike. A check stops at its first disagreement where its model cannot be put back in step
(front end, frame sync, rotators, carriers), and its later aspects then fail as too few.

## Not run

No reset, clock stop or fade in mid-traffic is in these runs, so the FIR model's rebuild after a
`clk_sys` reset, the framer check across a transmit reset and the front end across a slip were not
exercised. The controller's state sequence is not compared with the model (see the document's list
of what is not checked).
