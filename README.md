# bedrock-modem

Baseband of a 2x2 line-of-sight MIMO E-band backhaul modem: Verilog RTL for the
LFE5U-85F (speed grade 8, CABGA756) and a bit-exact C++17 model with a channel
that disperses, sways and adds phase noise. Two streams of 40 MBd at 64-QAM
carry about 430 Mb/s of payload between two gigabit RGMII ports. The RLS
unmixer that separates the streams is the design's critical loop.

The documents start at `doc/index.rst`. The specification comes first, then the
interface (ports, QSPI protocol, register map), the pin plan, the unit
documents of the model (normative for the RTL), the RTL documents, the design
review table and the verification plan.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, pin plan, unit and RTL documents, design review, verification plan |
| `model/` | bit-exact C++ model (`include/bedrock`, `src`), its unit tests (`tests`) and run programs (`tools`) |
| `rtl/` | Verilog by area: `io` (converters, clocks, resets), `rx`, `unmixer`, `fec`, `eth`, `tx`, `host`, `common`, `top` |
| `sim/ecp5/` | behavioral models of the ECP5 primitives used, for simulation only |
| `tb/` | testbenches by area, Verilator with C++ harnesses linking the model |
| `constraints/` | pin plan (`ports.csv`) and the LPF generated from it |
| `flow/` | synthesis, floorplan, place-and-route and timing scripts |
| `scripts/` | generators (reciprocal and shaping tables, LPF) and checkers (pins, documents, planted faults) |
| `tests/` | inputs the project writes (`cases/`) and the planted-fault table (`faults/`) |
| `runs/` | run records with the tools' figures, and placement pictures |

## Build and test

The test command, which CI runs through `.ci/run`, is

    make test

It needs yosys, nextpnr-ecp5, Verilator, Icarus Verilog, g++, python3 with
numpy and docutils. `.ci/run` installs what is missing, runs `make test`
through `scripts/run_tests.py` and closes with `total: N passed, N failed`.
The stages are listed in the *Verification plan*: documents, pin plan, model
unit tests, lint and testbenches of every RTL area against the model, the
short top-level testbench, the in-place unit checks, the release checks'
self-test, synthesis of the whole design with `synth_ecp5`, the pin check
on the top level, `nextpnr-ecp5 --pack-only`, and the planted-fault check.
A clean run takes about 10 minutes on 15 cores.

Targets outside CI:

| Target | What it does |
|---|---|
| `make model` | model library and run programs in `build/model/bin/` |
| `make pnr` | full place and route of `bedrock_top` with the floorplan and the committed seed (`PNR_SEEDS="1 2 3 4"` for more, `PNR_FLOORPLAN=none`, `PNR_ROUTER=router2`), seed summaries with clocks, worst paths, hold, crossings and floorplan, placement picture, bitstream when every clock meets |
| `make release` | the full-size flow from a clean checkout: synthesis, four seeds, reports and bitstreams, then the release checks |
| `make release-coverage`, `release-smoke`, `release-xcheck` | line coverage over every testbench against 90%, the netlist smoke test, the four-state Icarus run |
| `make ooc-unmixer`, `ooc-fec`, `ooc-eth`, `ooc-host`, `ooc-tx`, `ooc-rxfe`, `ooc-rxbe` | out-of-context timing of one unit |
| `make ooc-rxfe-floor` | the front end out of context on seeds 1 and 2, failing below its listed figures (147.95 and 144.05 MHz) |
| `make test-top-long`, `test-top-soak`, `test-top-rates`, `test-top-lengths`, `coverage-top` | the long top-level cases (`TOP_TB_RTL=path` runs them on another copy of the RTL) |
| `make test-inplace-long`, `test-inplace-plants` | the longer in-place run and the check's planted defects |

`build/` may be a link to a cache folder; every stage is redone when the
content of its inputs changes.

## Status

Every figure below names the run record in `runs/` that made it, and holds
for the commit that record names. The figures of the layout
come from commit 00ae077 (the flow of route 18), and the RTL has not
changed since df8566a (the netlist of routes 16 to 18). Release 1.0 is not cut, because `clk_sys` misses 125 MHz on the
device (known issue 1).

### Documents

The specification, interface, pin plan, the unit documents of the model,
the RTL documents of every area, the floorplan, the top-level testbench, the
in-place checks and the release checks are written and pass the document
check. *Design review* has the plan review (R1 to R12), the second review
(S1 to S5), the cases found during design (D1 to D8) and the review of later
changes (L1 to L7), each with its test or run and status.

### Model

| Item | Result | Record |
|---|---|---|
| Unit tests from the documents | all suites pass, written by an engineer who did not write the model | `make test-model` |
| Fixed point against double-precision RLS, full chain with sway, phase noise, dispersion and offsets | worst loss 0.006 dB on the same `x`, 0.014 dB with a double front end (target 0.5 dB): met | *Full-link output SNR against double precision* |
| Same, symbol level, `k` = 4 to 8 | within 0.04 dB: met; `k` = 10 misses (0.65 dB), so `k` is limited to 8 | *RLS output SNR, bit-exact against double precision* |
| Pre- and post-RS error rates at 64-QAM | AWGN: post-RS 1e-7 at 22.85 dB Es/N0; full link: about 28 dB (bursts from sway, phase noise, echoes) | *Pre- and post-RS error rates of 64-QAM over AWGN*, *Full-link error rates at 64-QAM* |
| Acquisition with every path up to +-860 kHz and +-100 ppm, sway and phase noise (R3, D6) | 216 of 216 runs lock within 10 ms, worst 2.552 ms: met | *Link acquisition with the alias candidates on the saved frequencies* |
| Front-end loop delays (timing 10 outputs, AGC 6) | acquisition, jitter and the 16-run link corners unchanged against the old delays | *Receive front end loop delays: timing 10 outputs, AGC 6* |
| 50 to 100 us dropout (R10) | P positive definite, no restart, within 0.03 dB of double; with the recovery rule the ensembles recover in 112, 27 and 45 updates (217, 188 and 167 without) against "a few": missed | *Full-link dropouts with the recovery rule wired* |
| Payload path | 429.66 Mb/s data field, 425.31 Mb/s for 1,518-byte frames, latency constant over interleaver branches and air-frame offsets | *Payload path rates, latency and losses* |

### RTL units

Every area has lint, a bit-exact testbench against the model and a planted
bad input that its testbench is seen to catch. The unmixer's testbench was
written from its document by an engineer who did not write the RTL. The
other unit testbenches were written by their RTL's authors, and the in-place
checks compare every unit inside the top level with its model, written by
an engineer who wrote none of them (48 checks over 12.1 million samples, all
pass, *In-place unit checks, first runs*).

| Unit | Out of context (target 166 MHz on `clk_sys`) | Record |
|---|---|---|
| RLS unmixer | 144.74 MHz recorded (static, seed 1), 155.23 MHz best: missed after three closure attempts | *Unmixer out of context, twelfth placement* |
| Interpolator, AGC, derotator, timing loop | 152.88 and 149.37 MHz, seeds 1 and 2, with the five-sample windows that keep up at the phase wrap, above the 147.95 and 144.05 MHz of four-sample windows (`make ooc-rxfe-floor` passes): 166 MHz missed | *Receive front end at the phase wrap, third round* |
| Dispersion FIR, one branch | 194.36 and 190.37 MHz: met | *Receive front end out of context, fifth runs* |
| Receive back end | acquisition controller 172.41 and 168.18 MHz: met; whole back end 146.48, 122.43, 131.22 and 128.68 MHz, seeds 1 to 4: missed | *Receive back end out of context, third run* |
| RS decoder / receive FEC chain | 174.1 to 180.5 / 178.5 to 187.6 MHz: met | *FEC out of context, final netlists* |
| Transmit chain with FEC | 153.8 to 165.0 MHz (133 on `clk_dac`): met | *Transmit chain out of context* |
| Ethernet ingress and egress | `clk_sys` 170.33 MHz (egress with its receive stop), ingress `clk_sys` 174.73, `clk_eth_rx` 192.23, `clk_dac` 144.76 MHz, seed 1: met | *Egress at an ADC domain reset*, *Review fixes* |
| Host block with snapshot and MDIO | 176.4 to 181.5 MHz, four seeds: met; QSPI data lanes in their I/O registers | *Host block out of context, third runs*, *QSPI port on its balls* |

### Top level

`bedrock_top` holds every port of the pin plan, the clk_sys PLL, both ADC
captures, the DAC output, RGMII, QSPI, resets, clock detectors and the whole
receive and transmit chains at full width. CI lints it, runs the short
top-level testbench and the in-place checks, synthesizes it with
`synth_ecp5 -nowidelut`, checks that no synchronizer's first flop is fed
through logic (`crossings-top`), checks its pins and packs it for the
device.

Short top-level cases added in this round, each seen to fail on the RTL
before its mend and to pass after:

| Case | Before | After | Record |
|---|---|---|---|
| `top-link-centres`: ADC instants 1 ppm slow crossing the far end's symbol centres, and 0 ppm on them | tracking lost at 1.84 ms with 1,846 samples overflowed; never tracking | tracking kept, no overflow | *Receive front end at the phase wrap* |
| `top-link-egress`: first frame after lock, after an 80 us dropout and after a 300 us fade | each first frame dropped | every frame whole, within 5.3 ns of the latency | *Egress drop rule: the first frame after a lock or a loss* |
| `top-dac-trim`: edge clocks 3 ns late, `DAC_TRIM` written over QSPI | words stay rotated | words bit-exact at trim 4 | *DAC word trim from the register bus* |
| `top-tx-wait`: SFD to take less wait, RXC 0 to +-200 ppm | 2.909 ns spread | 1.761 ns (2.625 allowed) | *Ingress phase tracker* |

The bring-up must find the DAC word trim with the DAC and write it to
`DAC_TRIM` (0x0124), because the behavioral models lack the pad, board and
DAC delays.

Top-level testbench, long runs on the RTL of df8566a (*Top-level
testbench, long runs on the RTL of the front end's third round*, commit
809736b): `top-link-centres` tracks from 1.519 ms with the ADC instants
crossing and sitting on the far end's symbol centres, no sample overflow or
frame loss; twelve re-acquisitions of six causes (fades, ADC clock stops,
ADC host-bit and SYS resets) in 1.214 to 1.523 ms, every frame within 8 ns
of its window's median and every window's mean within 0.39 ns of the
reference (1,802 checks pass); 40.00002 MBd per stream at the DAC pins,
80.0032 MS/s read from the sample FIFOs, 429.72 Mb/s data field and 425.29
Mb/s of 1,518-byte frames at line-rate ingress, latency 157.1888 us less
the air delay, ingress waits of frames that did not queue within 0.742 ns of
their mean; every length from 64 to 1,600 bytes in one run, spread 8.2 ns;
`test-top-long` passes every case but `top-counters` and `top-link-traffic`
(known issues 9 and 10). Lengths 1,601 to 9,216 ran in four slices on an
earlier RTL (*Top-level testbench, soak, rates and lengths*), each within
4.2 ns of the mean. The short CI cases reset each domain alone in
mid-traffic and check the specification's reset tables row by row
(*Top-level testbench, every domain's reset, fades, counters and lengths on
the link*).

Full place and route, `make pnr` with the floorplan, static placer, no
allow-fail or allow-unconstrained option:

| Route | Commit | `clk_sys` (125) | `clk_dac` (100) | other clocks | Record |
|---|---|---|---|---|---|
| 3, seed 1 | a7f7421 | 87.37 | 93.41 | met | *Top-level place and route 3* |
| 4, seeds 1 and 2, both routers, no floorplan | 61307d1 | not finished | not finished | | *Top-level place and route 4* |
| floorplan 1, seed 1 | 61307d1 | 99.48 | 112.35 | met | *Floorplan 1* |
| 5, seeds 1, 3, 4 | ac64310 | 92.80 to 99.63 | 85.81 to 98.01 | met | *Top-level place and route 5* |
| 6, seeds 1, 2, 4 | 4b42d0b | 89.02 to 102.80 | 110.90 to 116.47 | met | *Top-level place and route 6* |
| 8, seeds 1, 2, 4 | 3176304 | 84.83 to 92.70 | 99.01 to 117.14 | met | *Top-level place and route 8* |
| 9, seeds 1, 3, 4 | 1f95784 | 92.24 to 98.58 | 115.79 to 124.86 | met | *Top-level place and route 9 and 10* |
| 10, seeds 1, 3, 4 | de3af4d | 91.98 to 99.20 | 111.32 to 124.78 | met | *Top-level place and route 9 and 10* |
| 11, seeds 1 to 4 | 2cf47ec | 89.09 to 98.00 | 109.25 to 118.19 | met | *Top-level place and route 11 and 12* |
| 12, seeds 2, 3, 4 | 2220f6d | 86.03 to 99.77 | 106.54 to 119.92 | met | *Top-level place and route 11 and 12* |
| 13, seeds 1 to 4 | 181a0bf | 88.61 to 100.49 | 118.93 to 124.98 | `clk_eth_rx` missed on seeds 3 and 4 | *Top-level place and route 13 to 15* |
| 14, seeds 1, 2, 4 | 6493e8e | 91.58 to 101.19 | 114.14 to 121.77 | met | *Top-level place and route 13 to 15* |
| 15, seeds 1 to 4 | 5f06de4 | 98.35 to 105.80 | 113.80 to 119.02 | met | *Top-level place and route 13 to 15* |
| 16, seeds 1 to 8 | 809736b | 96.60 to 108.35 | 108.35 to 123.05 | met | *Top-level place and route 16 to 18* |
| 17, seeds 1, 3, 4, frame-sync region (not committed) | 809736b | 89.37 to 96.09 | 115.75 to 124.10 | met | *Top-level place and route 16 to 18* |
| 18, seeds 1 to 4 | 00ae077 | 106.39 to 109.70 | 112.04 to 120.19 | met | *Top-level place and route 16 to 18* |

Routes 8 to 12 took the netlist of the RTL of fbbf782 (sha256
`a5e36f5f...`), routes 14 and 15 that of 594254f (`3b8a38c3...`), and
routes 16 to 18 that of df8566a (`8697ed8c...`, the front end of *Receive
front end at the phase wrap, third round*, the same netlist for every later
commit). Route 16 is the floorplan of route 15; route 17 tried the frame
sync's logic in a region, which lowered `clk_sys` and was not committed;
route 18 is the flow as committed, where a LUT that synthesis named after
another unit's net goes with the cells it connects to, which took two LUTs
of the frame sync's loop out of the controller's region. On route 18 every
seed, the committed seed (1) included, passes hold (worst 0.010 ns with the
assumed skew, on seed 4), every crossing including both trackers' parity
crossings (0.147 to 0.250 ns against 0.3), the DAC marker (0.79 ns or more)
and the floorplan, and meets every clock but `clk_sys`, which reaches
106.39 MHz on the committed seed and 108.41, 109.70 and 108.81 MHz on seeds
2 to 4. So the layout is not signed off: `clk_sys` misses 125 MHz on every
seed. The release summary judges the release FAIL on the flow alone
(*Release checks 4*).
Utilization in route 18 is 58,506 LUT cells (69%), 42,282 FF, 110
MULT18X18D and 80 DP16KD. No bitstream is packed, because no route met
every clock; `pack-top` packs the design in CI. A seed takes 16 to 30
minutes of nextpnr with up to ten seeds side by side; one seed of four
failed strict legalization in route 17 and one seed of four stalled in
the static placer's legalization in most routes before route 15 (seed 3 in
route 8, seed 2 in routes 9 and 10, seed 1 in route 12, seeds 3 and 5 in
route 14, none in routes 13, 15, 16 and 18); without the floorplan no seed
of either router finished in 1 h 50 min (route 4).

## Known issues

Missed targets, failing tests and unbuilt parts, each with its reason.

Targets missed:

1. **`clk_sys` misses 125 MHz on the device.** Best 109.70 MHz (route 18,
   seed 3), 106.39 MHz on the committed seed, and every seed of that route
   passes hold, every crossing and the floorplan with every other clock
   met (commit 00ae077, *Top-level place and route 16 to 18*). The worst
   paths are the controller's decision into `restart_state` (9.12 to 9.26
   ns, eleven LUT levels, about 75% routing), the pilot stamps'
   unregistered multiplier into `part_rest` (9.40 ns on seed 1) and the
   egress queue selects (9.19 ns on seed 4). Six full-route attempts (the
   reset and settings fan-out, the floorplan of multipliers and RAMs, the
   restructured units, the second floorplan with the top-level path fixes,
   the logic regions for the estimator and the controller with the
   egress's RAMs under its pins, and this round's front end with the
   assignment of LUTs named after another unit's net) took it from 34 to
   109.7 MHz. What limits it is placement and logic depth: only the
   estimator, the controller and the QSPI port have their logic held,
   because holding other units' logic stalls the static placer's
   legalizer (*Floorplan 1*), and a region for the frame sync made it
   worse (route 17), so the decoders, the pilot stamps and the egress
   spread over the lower band. Closing it needs each unit at about 166
   MHz alone, which the unmixer (155 best) and the back end (146 best) miss
   by 0.4 to 0.9 ns, and one more pipeline cycle in the controller's
   decision and the pilot stamps' multiplier, with the model taking the
   loop delays.
2. **Unmixer out of context: 166 MHz missed.** Best 155.23 MHz, recorded
   144.74 MHz, 0.42 to 0.89 ns short, after three closure attempts
   (regions, multiplier rows, a second shifter). An extra loop cycle is not
   available in the 12-cycle update.
3. **Receive front end and back end out of context: 166 MHz missed.**
   Front end 152.88 and 149.37 MHz on seeds 1 and 2 at df8566a, 0.52 and
   0.67 ns short, above the 147.95 and 144.05 MHz of four-sample windows,
   so `make ooc-rxfe-floor` passes; seeds 3 to 6 of the same netlist reach
   152.07 to 156.57 MHz. Every operand path from a carry chain into a
   multiplier has one LUT level after the chain, and the worst paths are
   the sample handshake's write count (6.54 ns on seed 1, 4.4 ns of it
   routing) and the AGC's window pick after its multiplier (6.69 ns on
   seed 2, 2.52 ns of it one route), so the rest is the placement of
   multipliers against their logic (*Receive front end at the phase wrap,
   third round*). Back end 146.48 MHz best and 122.43 worst (the frame
   sync's take into its best-metric registers, spread over 40 to 60
   columns).
4. **R10 recovery after a 50 to 100 us dropout.** 27 to 112 updates on the
   ensembles with the recovery rule built and wired, worst single run 123,
   against "a few". The first updates wait for the next pilot block, and
   the rest is the 64-QAM decision-directed capture range; the double chain
   recovers alike.
5. **Post-RS error rate on the full link.** 1e-7 needs about 28 dB Es/N0
   against 22.85 dB over AWGN, because sway, phase noise and path echoes
   make the errors come in bursts. No target is set in the specification
   for this figure.
6. **Receive phase noise.** The receiver is designed for oscillators of
   20 Hz Wiener linewidth (-95 dBc/Hz at 100 kHz). At 100 Hz the unmixer
   output falls to 14.3 dB with `k` = 8 (design review D3).
7. **Path-specific dispersion.** Echoes that differ between the paths into
   one branch cannot be removed by one FIR per branch; above about -20 dB
   the link does not lock (design review D7).
8. **The parity crossings of the trackers hold on the committed seed but
   are not bounded by the flow.** The specification asks that each
   tracker's parity reach its first flop within 0.3 ns of every Gray bit of
   the same count. Every Gray source now comes from a LUT of its own (the
   ingress count's bit 0 and the pilot stamp count's bits came from the
   counters' carry chains before), so the floorplan fixes all 21 sources
   and first flops beside each other, and the committed seed passes both
   crossings in routes 13 to 18 (0.078 to 0.252 ns), as does every seed of
   route 18. The router still has no skew target, so a one-tile hop takes
   0.775 to 1.105 ns with the wires it picks: seed 4 of route 13 (0.321
   ns), seed 3 of route 15 (0.330 ns), seeds 4, 5 and 6 of route 16 and
   seed 4 of route 17 (0.328 ns, the pilot stamp's) miss, 6 of the 26
   finished seeds of routes 13 to 18 (*Top-level place and route 13 to 15*,
   *Top-level place and route 16 to 18*). Every other crossing is within
   its bound on every seed.

Tests that fail and stay in (listed misses, `tests/known_misses.txt`, each
line waiving the failure messages it names, one each):

9. `top-counters`: no stimulus of this case's board made SEARCH_FAILURES,
   TX_RESTARTS, TX_PHASE_ERRORS or TX_BYTE_ERRORS count, and FORMAT_ERRORS
   is reported not run, since only a decoder miscorrection makes a format
   error and the pins cannot cause one. A `DAC_TRIM` write makes
   TX_RESTARTS and TX_PHASE_ERRORS count, which `top-dac-trim` checks, but
   this case makes none because a trim change rotates the DAC words of its
   looped link. RLS_PSD_FIX counts in this case only on the present timing
   of the earlier stimuli: on one intermediate tree it did not count and CI
   failed, so the stimulus is fragile.

10. `top-link-traffic`, long run only (89 air-frame offsets): first bytes
    on 9 of the 10 stream and branch combinations. All but the first two
    single frames on the idle link started on odd pair bytes (stream 1),
    and the 35 frames that started on stream 0 fell on branches 1 to 4
    only, so no frame of that run started on stream 0, branch 0. The quick
    run in CI reaches all ten. Seen before in an earlier long run and not
    listed then (*Top-level testbench, long runs on the tree of the round's
    mends*).

Not built, not run or not checked:

11. 256-QAM (the next release).
12. Frames of every length from 64 to 9,216 bytes in one run: 64 to 1,600
    ran in one run and the rest in four slices, because one run needs
    several hours of simulation. On the RTL of this round only 64 to 1,600
    ran; the slices above 1,600 bytes ran on an earlier RTL.
13. Release checks: on commit 809736b (the RTL of df8566a) line coverage
    97.7% against 90%, the four-state run and the netlist smoke test pass,
    and the release summary on route 18 judges the release FAIL on the flow
    alone, since no seed meets `clk_sys` (*Release checks 4*). The checks
    ran as separate targets in clones of their own, each with its exit code
    kept, not as `make release`, and the route and the checks ran on two
    commits with the same RTL, testbenches and models; the checks were not
    rerun at 00ae077. The smoke test runs the transmit case (`top-tx`) only,
    because a case through the receiver needs 1.5 ms of acquisition at
    about eight times the RTL's simulation time. It uses a DP16KD model of
    our own, because the yosys cell library's DP16KD has no behaviour, and
    that model's bit order between ports of different widths is our reading
    of the device, which the transmit case does not exercise. The four-state
    run compiles a copy of the RTL with 15 declarations moved ahead of their
    first use, which Icarus requires. The release targets share one
    exported tree, so two of them started side by side in one checkout
    break each other; `make release` runs them in turn.
14. Floorplan: only multipliers, block RAMs, reset copies, settings
    registers, the trackers' crossing registers and the logic of the QSPI
    port, the estimator and the controller are held. Holding the logic of
    every unit stalled the static placer's legalizer (over 39 minutes), and
    one seed of four stalls in legalization in most routes (35 to 55
    minutes, then stopped; two of five in route 14, none in routes 15, 16
    and 18). The legalizer leaves some held cells just outside their
    regions (7 to 25 per seed in route 18), which a step before routing
    moves back in; the moves are not timing-driven. The captures, the DAC
    output, RGMII and the frame sync have no logic region: RGMII at its
    bank lowered the estimates, and the frame sync in a region lowered
    `clk_sys` by 0.5 to 12.1 MHz and failed legalization on one seed (route 17).
    A LUT is assigned to a region by its name, or by its neighbours where
    none of them lies in its name's region; a LUT that synthesis named
    after another unit's net but that also connects to one cell of that
    unit stays where its name puts it.
15. The MULT18X18D simulation model is written from the ECP3 and ECP2
    sysDSP documents (no ECP5 guide was found) and is not compared with a
    vendor library.
16. Estimates exceeded, neither padded nor cut (LUT4 per unit in route 18,
    from the synthesis with the hierarchy kept): pilot sync, carrier
    tracking and demapper 13,850 (6,000), interpolator and AGC 7,163
    (5,000), Ethernet with FIFOs 4,039 (3,000), host block 4,937 (3,000);
    unmixer 5 RAM (4); interpolator and AGC 24 MULT18X18D (12), pilot sync,
    carrier tracking and demapper 12 (8). The total of 55,617 LUT4 is 2.2%
    above the 54,400 estimate. Out of context the front end has 7,654 LUTs
    and 4,202 flip-flops at df8566a, 562 LUTs and 586 flip-flops fewer than
    with four-sample windows (*Receive front end at the phase wrap, third
    round*).
17. Weaknesses found and not fixed: frames queued in the ingress FIFO at a
    `clk_eth_rx` reset are lost without a count; a frame slip during a fade
    would let the recovery rule train on wrong pilots, which no run covers;
    a read cut by CS_n exactly on edge 6 behind a write to a slow domain can
    run on the wrong address (documented in *Interface*); the QSPI outputs
    launch from fabric registers with 1.9 ns of margin; TX_PHASE_ERRORS and
    TX_BYTE_ERRORS stop at 255 between two DAC resets; the model's
    two-stream test signal delays branch 1 by one sample more than asked;
    the review case for a `clk_eth_rx` reset under a last chunk still
    expects the cut that the specification no longer asks for.
18. Weaknesses of this round's checks: the first-flop check
    (`crossings-top`) takes a flop whose data or enable also depend on its
    own clock as a held-data capture and does not judge it, so a
    synchronizer gated by an own-clock enable would pass; the DAC marker's
    margin rests on an assumed 0.6 to 1.5 ns `clk_dac` insertion, and the
    parity crossings' half-cycle term on an assumed 0.1 ns duty-cycle error;
    a known-miss waiver is keyed to message text, so a new cause with the
    same message would be waived; `0x0124` is kept apart from
    `CARRIER_GAIN` (0x0024) by address bit 8 alone; the front-end bench on
    seed 2 misses its integrator-clamp coverage check (CI runs seed 1); a
    cut marker after an idle byte while the egress drops is still dropped
    with its two bytes, which the ingress never sends and no bench covers;
    `make ooc-host` fails at packing, because the QSPI input registers carry
    `syn_useioff` out of context; `make ooc-rxfe-floor`, which judges the
    front end against its listed figures, runs outside CI (about 12
    minutes), and only its judge's self-test runs in CI. The flow's fixed sites for the trackers'
    crossings are the same tiles on every seed, chosen from the placements
    of route 8, and the repair before routing moves cells without timing
    them; neither step was checked on its own beyond small designs and the
    routes above.
19. In-place checks leave out the acquisition controller's state sequence
    (only its joins are checked), control latencies inside windows, resets,
    clock stops and fades in mid-traffic, and the converters.
