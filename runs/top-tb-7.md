# Top-level testbench, frames across a DAC release and the top-resets timing

The specification's `clk_dac` release row (commit 59fd5ed) now lets the ingress refuse a frame whose
SFD comes within 16 ns of the release, because the FIFO's write side leaves that reset 8 to 16 ns
after the read side, and a refused frame counts in ETH_IN_DROPPED. We changed `top-resets` and
`top-link-resets-dac` to judge that rule, and found why the rest of `top-resets` failed. Both runs
are on the same RTL (that of 59fd5ed), built in the tree, which held no uncommitted changes.
"Before" is the bench of 59fd5ed and "after" the bench of ca01f6a.

```
make BUILD=build/top-tb-fix build/top-tb-fix/top-tb/obj/top_tb
build/top-tb-fix/top-tb/obj/top_tb top-resets --quick
build/top-tb-fix/top-tb/obj/top_tb top-link-resets --quick
make BUILD=build/top-tb-fix test-top
```

## Causes

Every DAC reset restarts the transmit interleaver with its cells at zero, so a frame still in it
(35.6 us for the slowest branch) is lost, as the specification's `clk_dac` row says. The sweeps
repeated the reset every 12 to 14 us, so only the last trial's frame could reach the air. The
last ETH_RX trial's frame was also caught, by the first DAC reset 34.6 us later. With the 48 us wait
taken out again after the fix, both failures come back:

```
FAIL top-resets: ETH_RX host bit: frame with its SFD 5.6 ns after the release was not carried
FAIL top-resets: DAC host bit: frame with its SFD 26.8 ns after the release not carried, ETH_IN_DROPPED up by 0
```

The background traffic of `top-resets` offered about 571 Mb/s against the link's 426 Mb/s, and the
ADC and SYS parts add frames of 1,200 and 1,500 bytes. Frames queued up to 41 us at the ingress, so
the SYS pulse did not meet its long frame on the air, and the case decoded the air before the last
frames had left the FIFO (INGRESS_LEVEL 0x374 at the end). The listed cause "a clk_sys reset stops
the framer" is not borne out. In a run with 200 us more at the end, the frames after the pulse were
taken one after another at 430 Mb/s and every one of them reached the air.

We spaced every trial so that the next reset comes at least 48 us after its SFD. The background
traffic is now about 310 Mb/s (6 to 9 us between frames instead of 1 to 4), and the case waits for
INGRESS_LEVEL zero before the SYS pulse and before it settles. A DAC sweep now places eight SFDs
6 ns apart (twelve in the full variant), so it has frames before the release and more than 16 ns
after it. ETH_IN_DROPPED is latched in the reset, after the frame in flight has ended, and again
2 us after each SFD, so the count is exact for each frame.

## Results

| Suite (`--quick`), passed / failed | bench of 59fd5ed | bench of ca01f6a |
|---|---|---|
| top-resets | 100 / 17 | 155 / 4 (full variant 209 / 3) |
| top-link-resets-dac | 109 / 4 | 160 / 0 (full variant 219 / 3) |
| other top-link-resets parts | 0 failed | 0 failed |
| `make test-top` | not run | passes, 5 min 57 s, load average 6 to 8 |

The four failures left in `top-resets` are frames that the design accepts before the release:

```
top-resets: DAC host bit: SFDs from the release -11.3 ns carried, -7.5 ns carried, 4.2 ns carried, -8.4 ns carried, 18.9 ns carried, 22.1 ns carried, 17.3 ns carried, 20.6 ns carried
FAIL top-resets: DAC host bit: 3 frames against the release rule (refused and counted up to the release, carried from 16 ns after it)
```

The full variant (`top-resets` without `--quick`, 12 trials) gives the same picture, 209 passed and
3 failed. Its frames at -8.0 and -0.6 ns were carried and those at -22.7 and -27.5 ns refused and
counted. In the quick variant on the link, the two frames before the release came at -12.2 and
-16.6 ns and were refused and counted, and every later one was carried:

```
top-link-resets-dac: DAC host bit on the link: SFDs from the release -12.2 ns refused, -16.6 ns refused, 3.2 ns carried, 7.2 ns carried, 27.2 ns carried, 14.9 ns carried, 18.5 ns carried, 37.8 ns carried
```

The full variant of `top-link-resets` (370.7 s) fails in the same way, while its other parts pass:

```
top-link-resets-dac: DAC host bit on the link: SFDs from the release -11.8 ns carried, -24.3 ns refused, -13.1 ns refused, -1.9 ns carried, 1.5 ns carried, 5.0 ns carried, 16.9 ns carried, 12.8 ns carried, 24.8 ns carried, 28.6 ns carried, 40.2 ns carried, 27.5 ns carried
top-link-resets-dac: 219 passed, 3 failed
```

The specification counts the release from the `clk_sys` cycle in which RESET_STATUS shows it, and
drops and counts every frame that arrives while the domain is in reset. So a frame carried up to
11.8 ns before the release is a miss of the design against that text, and both suites stay listed
with that reason. `top-link-resets-dac` passes in the quick variant on seed 1 only because its
trials came no closer than 12.2 ns before the release, so the CI run prints that the listed miss
now passes. The line stays, because the full variant fails. Frames accepted between about 12 ns
before the release and the release itself agree with both sides of the FIFO being out a few
cycles before RESET_STATUS shows it, with the RGMII receive pipeline delaying each SFD on its way
to the FIFO, so the rule may need to allow for those few nanoseconds. No frame was refused in the 16 ns window in
these runs, so that side of the rule was not exercised.

Not run after the change: other seeds and the rest of `test-top-long`. The far end's
reacquisition after the 18 us DAC reset is still checked as before, although the release row now
says that a DAC reset shorter than 150 us is ridden through.
