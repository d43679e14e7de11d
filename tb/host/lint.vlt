`verilator_config
// Only the low four bits of each unmixer count are needed to follow its steps
lint_off -rule UNUSEDSIGNAL -file "*rtl/host/sys_registers.v" -match "*rls_counts*"
// The entry into loss of signal is taken from the status bit, which also covers an ADC clock loss, so the controller's own event is not read
lint_off -rule UNUSEDSIGNAL -file "*rtl/host/sys_registers.v" -match "*'acq_events'[0]*"
// The power-on reset clears the reset controller asynchronously, because clk_sys may not run yet, and the control registers synchronously
lint_off -rule SYNCASYNCNET -file "*rtl/host/host_block.v" -match "*rst_power_on*"
// The snapshot buffer and the MDIO station moved into the block, and the inputs that used to bring their state stay as ports so that the top level keeps building
lint_off -rule UNUSEDSIGNAL -file "*rtl/host/host_block.v" -match "*snap_armed*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/host/host_block.v" -match "*snap_triggered*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/host/host_block.v" -match "*snap_done*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/host/host_block.v" -match "*snap_start*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/host/host_block.v" -match "*snap_rdata*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/host/host_block.v" -match "*snap_ready*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/host/host_block.v" -match "*mdio_busy*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/host/host_block.v" -match "*mdio_read_done*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/host/host_block.v" -match "*mdio_read_data*"
// The RAM model carries every pin and parameter of the primitive, most of them unused, and both ports may write its memory
lint_off -file "*tb/host/DP16KD.v"
lint_off -rule MULTIDRIVEN -file "*tb/host/DP16KD.v"
// The block RAMs' unused data outputs are left open
lint_off -rule PINMISSING -file "*/snapshot_buffer.v" -match "*DO*"
// The I/O register model keeps the primitive's GSR parameter, which only the device uses
lint_off -rule UNUSEDPARAM -file "*tb/host/IFS1P3DX.v"
