# QSPI port on its balls: the data lanes in the input registers of their I/O cells

Command `make ooc-host-pins` at commit 8644656 (seed 1, static placer), which synthesizes
`qspi_port` inside `tb/host/qspi_pins.v` with the I/O buffers and the DELAYG of the top level and
places it on the planned balls (A18, A19, B19 to E19). Netlist sha256
`2c618b87cc059e62d5326f7b9225f6bc5a8ff3dded2e3931282d32447d726bae`. The routed design was written
with `--write` and its cells read back.

In the three full routes the decoder's capture registers were fabric flops, placed wherever the
placer put the port, and the routing from the pins to them took 0.74 to 1.99 ns (run 1), 2.81 to
5.90 ns (run 2) and 2.07 to 3.90 ns (run 3), against the 2.3 ns that the host port's budget then
allowed. The port now instantiates one `IFS1P3DX` per lane, fed by the lane's DELAYG, and the
decoder runs one edge behind these registers. The nibble that completes a command stays in them
(their clock enable is cleared on that edge and set again by CS_n), because SCK may stop there.

```
qspi_io[0]$tr_io$IOL SIOLOGIC X76/Y0/SIOLOGICB IREG_OREG FF 127
qspi_io[1]$tr_io$IOL SIOLOGIC X78/Y0/SIOLOGICA IREG_OREG FF 127
qspi_io[2]$tr_io$IOL SIOLOGIC X78/Y0/SIOLOGICB IREG_OREG FF 127
qspi_io[3]$tr_io$IOL SIOLOGIC X80/Y0/SIOLOGICA IREG_OREG FF 127
Info: Max frequency for clock '$glbnet$qspi_sck$TRELLIS_IO_IN': 253.10 MHz (PASS at 50.00 MHz)
```

Each lane's delay (127 taps) and input register share the SIOLOGIC of its ball (columns are bel,
type, mode, `FF.INREGMODE`, `DELAY.DEL_VALUE`). The worst output path runs from the output enable
register through the tristate inverter to the pad in 2.09 ns (1.93 ns in the run at 9b4f267):

```
Info:   clk-to-q  0.40  0.40 Source port.qspi_io_oe_TRELLIS_FF_Q.Q
Info:    routing  0.72  1.12 Net io_oe (78,3) -> (78,2)
Info:      logic  0.18  1.29 Source qspi_io[2]$tr_io$invert_T.F
Info:    routing  0.79  2.09 Net qspi_io[2]$tr_io$invert_T$conn$Z (78,2) -> (78,0)
```
 The clock enable comes from one fabric flop
(`port.capture`, X78/Y2), a single-cycle `clk_host` path inside the 50 MHz clock.

| | Runs 1 to 3, fabric capture | This run, I/O cell capture |
|---|---|---|
| pin to capture register | 0.74 to 5.90 ns of routing, by placement | inside the SIOLOGIC |
| DELAYG | 64 taps | 127 taps |
| hold and setup margin by calculation | -1.0 ns hold without the delay | 0.4 and 0.5 ns (*Interface*, section Timing budgets) |

Not checked here: nextpnr times neither the pins nor the input buffers and the SCK tree, so the
margins rest on the assumed figures of the budget. No full route of the top level has been made
with the I/O cell capture. The read data and the output enable still leave from fabric registers.
`make test-host` and `make test-host-selfcheck` pass at this commit (host-cs 138 passed, its
variant with CS_n-reset hand-over registers 13 passed and 125 failed).
