Release flow and checks
=======================

A release is cut from a clean checkout with ``make release``. It runs the
full-size flow, then three checks on the committed tree, and ends with one
table of verdicts. The flow is ``flow/pnr.sh 1 2 3 4``: synthesis with
``flow/synth.ys``, four nextpnr seeds side by side, and for each seed its
summary, placement picture and bitstream. The release needs every clock met,
hold too, on the committed seed and on at least one of the other three, with
all four reported. The flow takes well over an hour, so none of this runs in
CI.

Each check also has its own target and can run alone. The checks export the
commit at ``HEAD`` into ``build/release-<commit>/tree`` and measure that
copy, so edits that are not committed are never measured, and the commit
names every figure.

==========================  ==========================================================
Target                      What it does
==========================  ==========================================================
``release``                 ``release-flow``, the three checks, ``release-summary``
``release-flow``            ``flow/pnr.sh 1 2 3 4``
``release-coverage``        line coverage of ``rtl/**/*.v`` over the testbenches
``release-smoke``           the top-level bench on the synthesized netlist
``release-xcheck``          four-state Icarus run of ``bedrock_top`` after reset
``release-summary``         ``build/release-<commit>/summary.md`` from every verdict
``test-release-selfcheck``  the judges of the three checks and of the flow on bad inputs, in CI
==========================  ==========================================================

The release summary passes a check only on its exit status and its closing
line, and the flow only when the committed seed and one other print
``PASS`` on their ``Timing``, ``Hold``, ``Crossings`` and ``Floorplan`` lines
and wrote a bitstream. A missing report counts as a failure.

Each seed's summary (``build/top/seed-N/summary.md``, written by
``flow/timing_report.py``) ends with these four lines, each giving its
verdict first and then its figures. The small route of the self-test below
that meets everything gives::

   Timing: PASS, 6 of 6 clocks at target
   Hold: PASS, 0 same-clock endpoints below zero with the assumed skew
   Crossings: PASS, 2 groups, 0 over their bound, DAC marker margin 1.40 ns
   Floorplan: PASS, 1 regions, 1 cells constrained, 0 outside their region

A line reads ``FAIL`` when a clock misses its target, when any same-clock
endpoint has a negative hold margin with the assumed skew, when a crossing
exceeds its bound, when the DAC marker's margin on either side of a
``clk_dac`` edge is below zero or its path is not found, when a cell lies
outside its region, or when the routed design could not be analysed. The
script then exits non-zero, and ``flow/pnr.sh`` packs no bitstream for that
seed and removes any earlier one. A seed placed without regions
(``PNR_FLOORPLAN=none``) prints ``Floorplan: PASS, placed without regions``.
The marker's margins and the assumed insertion of ``clk_dac`` are described
in the *Top level RTL* document, Clock crossings.

Line coverage
-------------

The release needs 90% of the RTL's lines covered by the testbenches.
``scripts/release/coverage.sh`` runs the CI test targets of every unit
(``test-common``, ``test-io``, ``test-fec``, ``test-tx``, ``test-eth``,
``test-host``, ``test-rxfe``, ``test-rxbe``, ``test-unmixer``) and the short
top-level cases (``test-top``) in the exported tree, with a ``verilator``
wrapper first on the path that adds ``--coverage-line`` to every model
build. The unit benches have their own ``main()`` and delete their models
without writing coverage, so the wrapper also links
``tb/release/coverage_dump.cpp``. It wraps the counter registration and
``operator delete`` at the link, and writes a model's counters just before
the block that holds them is freed. A run with ``--fault``, ``--plant`` or
``+plant`` on its command line writes nothing, because a planted fault is not
part of the testbench's stimulus. Copies of the RTL that the self-checks
build lie outside ``rtl/`` and are not counted.

``verilator_coverage`` merges the runs, and ``scripts/release/coverage.py``
counts a line covered when any run reached it. Verilator puts line points
only on procedural code, so a file of instances and continuous assignments
has none. The check fails when:

* the covered share of all line points in ``rtl/**/*.v`` is below 90%,
* an RTL file is read by none of the coverage builds (their
  ``__verFiles.dat``),
* a file with an ``always`` or ``initial`` block has no line points in the
  data,
* the data file is missing or holds a line that the script does not parse,
* a test target exits non-zero or prints no result line, since its runs are
  then missing from the figure.

The check prints each file's share, lists the files that keep uncovered
lines, and writes every uncovered line number to
``coverage/uncovered.txt``.

Netlist smoke test
------------------

``scripts/release/smoke.sh`` synthesizes ``bedrock_top`` with the flow's own
script, its outputs moved to the check's folder and ``write_verilog
-noattr`` added (``scripts/release/synth_script.py``). Under ``make release``
it takes the flow's JSON netlist instead, so the smoke test runs on the
netlist that was placed and routed. The top-level bench of ``tb/top`` is then
compiled in Verilator against the netlist, unchanged. The cells come from
three places:

* the logic cells (``LUT4``, ``CCU2C``, ``TRELLIS_FF``, ``TRELLIS_DPR16X4``)
  from the yosys ECP5 simulation library where yosys installs it, through
  ``tb/release/ecp5_cells.v``, and the tri-state buffers from yosys's
  ``simcells.v``,
* the block RAMs from ``tb/release/DP16KD.v``,
* the PLL, edge clocks, DDR registers, delays, clock buffers and multipliers,
  which the netlist keeps as black boxes, from ``sim/ecp5`` and
  ``tb/top/cells``.

The yosys library declares ``DP16KD`` with its parameters only, so in it every
block RAM reads zero. Our model keeps the 18,432 bits as 1,024 words of 18
bits, the layout of ``INITVAL``, and serves ports of 1, 2, 4, 9, 18 and 36
bits, the three write modes, the output register and the chip-select decode.
Narrow ports of 1 to 4 bits see only the 16 data bits of a word, which is our
reading of the device's order for mixed widths and is not checked against
hardware. The netlist of 2061fd7 uses 1/1, 9/9, 18/18 and 36/36 ports, and
4/18 and 9/18 on five read-only tables of the unmixer and the receiver.

The case is ``top-tx --quick`` (``SMOKE_CASE`` chooses another). It carries
Ethernet frames from the RGMII receive pins through the ingress, framer, FEC,
mappers and shapers to the DAC pins, and checks every DAC word against the
model, in 2.34 ms of simulated time. The receive chain needs an acquisition
of about 1.5 ms before the first frame, and the netlist runs about eight times
slower than the RTL, so ``top-link`` is left to a longer run. The bench is
also built on the RTL of the same tree, and ``scripts/release/smoke_judge.py``
passes the netlist only when its run gives exactly the RTL run's closing
lines and failure lines. Failures that the RTL has (known misses) therefore
do not fail the netlist, but every difference does.

The netlist copy that is simulated has one planted fault behind a plusarg.
``scripts/release/netlist_plant.py`` inverts the ``D0`` input of the
``ODDRX2F`` that drives ``dac0_d[0]`` while ``+release_plant`` is given. The
run with it goes side by side with the run without, and the check fails
unless it reports more failures.

Four-state run
--------------

``tb/release/xcheck_tb.v`` runs ``bedrock_top`` in Icarus Verilog from
power-up for 40 us with the PLL, edge-clock, DDR and multiplier models of
``sim/ecp5``, the clock buffer and delay models of ``tb/top/cells`` and the
block RAM and I/O register models of ``tb/host``. Both ADCs are the lane
model of ``tb/io``, the RGMII receive side is idle, the host port is idle
with its pull-ups, and ``ref_clk``, ``dac_clk`` and ``eth_rxc`` run at 125,
80 and 125 MHz (``eth_rxc`` 100 ppm slow). Registers start as X, except
those with an initial value that the device loads at configuration.

The reset counts as released once ``rst_sys``, ``rst_adc0``, ``rst_adc1``,
``rst_dac``, ``rst_eth_rx`` and ``domain_in_reset`` have all stayed low for
2 us. From that edge on, every edge of ``ref_clk`` and ``dac_clk`` samples
the signals below, and the check fails on the first X or Z in any of them,
or when the reset is not released within the run.

========================  ===========================================================
Group                     Signals
========================  ===========================================================
Output ports              ``dac0_d``, ``dac1_d``, ``dac0_bclk``, ``dac1_bclk``,
                          ``eth_txc``, ``eth_tx_ctl``, ``eth_txd``, ``eth_mdc``,
                          ``eth_rst_n``, ``host_irq_n``, ``adc_pdn``,
                          ``dac_reset_n``, ``dac_txen``, ``led``
Bidirectional pins        ``qspi_io`` and ``eth_mdio`` as the board sees them, pulled
                          up, so a released pin reads 1 and only a driven X fails
Resets and clocks         ``rst_sys``, ``rst_adc0``, ``rst_adc1``, ``rst_dac``,
                          ``rst_eth_rx``, ``domain_in_reset``, ``rst_unit``,
                          ``clock_present``, ``sys_pll_locked``, ``dac_pll_locked``
Receive chain             ``adc0_valid``, ``adc1_valid``, ``slip_request``,
                          ``symbol_strobe``, ``z_valid``, ``z_strobe``, ``x_valid``,
                          ``um_valid``, ``um_enable``, ``reference_valid``,
                          ``y_valid``, ``symbol_valid``, ``position_valid``,
                          ``demap_valid``, ``demap_start``, ``decoded_valid``,
                          ``decoded_start``, ``carrier_locked``, ``acq_state``,
                          ``loss_of_signal``
Egress and transmit       ``pair_valid``, ``pair_ready``, ``tx_pair_valid``,
                          ``dac_take``, ``dac_present``, ``tracker_locked``
========================  ===========================================================

Icarus refuses a net that is used before its declaration, which Verilator and
yosys accept, and ``bedrock_top.v``, ``timing_loop.v``, ``stream_rot.v`` and
``ingress_fifo.v`` have such nets. ``scripts/release/declare_first.py``
therefore compiles a copy of the RTL in which each net that Icarus reports is
declared at the end of its module's port list, or below the last
``localparam`` above it when its width names one, with an initializer of a
wire left behind as a continuous assignment. The check prints every
declaration it moved. The logic is the same, and the RTL itself is not
changed.

The planted fault is a copy of the RTL in which ``clock_loss`` in
``sys_registers.v`` has lost its reset. It feeds ``led[3]``, and the check
fails unless the run on that copy reports ``led`` unknown.

Self-test in CI
---------------

``test-release-selfcheck`` gives the coverage judge a full file, one below
90%, one missing a procedural file, one without source lists, one with an
unparsed line and a missing data file, gives the smoke judge a matching
netlist, a netlist with a failure of its own, an uncaught plant and logs
without closing lines, and gives ``declare_first.py`` a late wire and a
declaration it cannot move. It also writes a small routed design and SDF in
nextpnr's form, with two same-clock paths, one crossing and the DAC marker,
runs ``flow/timing_report.py`` on it and the release summary on the result.
The route that meets everything must be judged a pass, and the same route
with one same-clock endpoint below zero hold, with a marker margin below
zero, or without the marker path must make the report exit non-zero and be
judged a failure. Each must get its expected verdict. The planted
faults of the smoke test and the four-state run need the full design and run
in their own targets.

Results
-------

The run record *release checks 1* holds the figures of commit 2061fd7:
5,519 of 5,612 lines covered (98.3%) with no RTL file missing, 52 signals
free of X and Z from the reset release at 19.0 us to 40 us, and ``top-tx``
on the netlist with the RTL's 41 checks passed and the planted fault caught.
The same record gives the coverage check failing on a later tree, where
``test-tx`` does not build.

What the checks leave out
-------------------------

The smoke test is a zero-delay simulation of the netlist, so it finds
synthesis and mapping faults, not timing faults, which the routed timing
reports cover. The bench's probes into the design (``clk_sys``, the host
block's reset state and the unmixer's ports) name RTL hierarchy, and the
flattened netlist keeps those names only as escaped identifiers, so a case
that relies on them is not a smoke case. The four-state run covers power-up
with idle host and Ethernet ports, not register writes or traffic. Line
coverage says which lines ran, not that their results were checked.
