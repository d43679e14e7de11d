# Review cases of the receive and Ethernet changes

Each case is run from the repository root and prints PASS or FAIL. The table of *Design review*
names the finding that each one shows.

| Case | Finding | Command |
|---|---|---|
| `unmixer_fade_wiring.py` | L1, the top level's unmixer leaves `sym_first` and `fade` unconnected, so the recovery rule is never armed | `python3 tests/cases/review/unmixer_fade_wiring.py` |
| `acq_manual_event_tb.v` | L2, a frame-sync step decided in the first cycle of manual mode still counts a search failure and restarts the controller | `iverilog -g2012 -o acq_manual tests/cases/review/acq_manual_event_tb.v rtl/rx/acquisition.v && vvp -n acq_manual` |
| `acq_manual_clear_tb.v` | L2, a confirmation decided in the first cycle after MANUAL clears sends the slip but leaves the controller in frame search, where the locked frame sync's checks never move it | `iverilog -g2012 -o acq_clear tests/cases/review/acq_manual_clear_tb.v rtl/rx/acquisition.v && vvp -n acq_clear` |
| `unmixer_init_fade_tb.v` | L3, an init that comes with the last strobe of a fade drops that strobe's fade, so the updates are not held for the pilot block | `iverilog -g2012 -o unmixer_init_fade tests/cases/review/unmixer_init_fade_tb.v rtl/unmixer/unmixer.v rtl/unmixer/unmixer_rls.v rtl/common/dsp_mult18.v sim/ecp5/MULT18X18D.v && vvp -n unmixer_init_fade` |
| `unmixer_init_fade_model.cpp` | L3, the model with init applied first, as `link_run` applies it, holds the updates | `g++ -O2 -std=c++17 -Imodel/include tests/cases/review/unmixer_init_fade_model.cpp build/model/libbedrock.a -o unmixer_init_fade_model && ./unmixer_init_fade_model` |
| `eth_review_cases.patch`, case `review-tail` | L5, a `clk_eth_rx` reset while the framer sends a frame's last chunk lets the frame end whole with up to the rest of the chunk wrong, no TX_ER and no cut count | in a scratch export: `git apply tests/cases/review/eth_review_cases.patch`, `make BUILD=out out/eth/obj/eth_tb`, then `out/eth/obj/eth_tb review-tail --rx-phase 2` (bytes left in the chunk at the reset; `REVIEW_LEN` sets the frame length, 200 by default) |
| `eth_review_cases.patch`, case `review-dac-queue` | L6, frames queued in the ingress FIFO at a `clk_dac` reset are lost without a count | as above, then `out/eth/obj/eth_tb review-dac-queue` |

The wiring check and the three RTL cases print FAIL on the RTL of 2deb9f5 and of 5962ba8. Both
controller cases pass with `events_on` registered from `manual` instead of `manual_decide`. The
model case prints hold 1, the value that the RTL case should reach. The patch adds the cases
`review-tail` and `review-dac-queue` to the Ethernet bench, built with `--public-flat-rw` to watch
the framer. On 5962ba8 `review-tail` fails for 1 to 10 bytes left in the last chunk of a 200-byte
frame and for 20 left in a 100-byte frame, and `review-dac-queue` finds 3 of 6 taken frames (3,395
bytes queued) lost with no count. None of the cases is part of `make test`.
