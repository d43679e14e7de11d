`verilator_config
// the yosys ECP5 black boxes stand in for the I/O cells, PLLs and clock buffers
lint_off -file "/usr/local/share/yosys/ecp5/cells_bb.v"
// unit outputs that the top level does not use are left open
lint_off -rule PINCONNECTEMPTY -file "*rtl/*"
// helper modules share the file of the module that uses them
lint_off -rule DECLFILENAME -file "*rtl/rx/*"
// the power-on count starts from the configuration value of its flops
lint_off -rule PROCASSINIT -file "*rtl/top/power_on.v" -match "*count*"
// the transmit event counts start from the configuration value of their flops and are never reset
lint_off -rule PROCASSINIT -file "*rtl/top/transmit_events.v"
// power-on clears the reset controller at once, because clk_sys may not run yet, and the control registers on the clock
lint_off -rule SYNCASYNCNET -file "*rtl/top/bedrock_top.v" -match "*rst_power_on*"
// the transmit chain's reset holds the ingress FIFO's read side at once and the framer on its clock
lint_off -rule SYNCASYNCNET -file "*rtl/top/bedrock_top.v" -match "*framer_reset*"
// the edge clock nets are named for the LPF, only the I/O cells inside the units use them
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/bedrock_top.v" -match "*'eclk_*"
// rst_adc* holds each capture at once through the capture's own synchronizer and clears the DELAYF control on clk_adc
lint_off -rule SYNCASYNCNET -file "*rtl/top/bedrock_top.v" -match "*rst_adc*"
// only the low bit of each egress counter is followed, and only the ADC domains' reset states
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/bedrock_top.v" -match "*'out_*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/bedrock_top.v" -match "*'domain_in_reset'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/bedrock_top.v" -match "*'sample_overflows'*"
// unused bits inside the units are for their own lint, the top level lints its connections
lint_off -rule UNUSEDSIGNAL -file "*rtl/eth/*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/fec/*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/host/*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/io/*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rx/*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/tx/*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/unmixer/*"
// the reset copies assert at once from rst_sys and the DAC domain reset, which other flops take on the clock
lint_off -rule SYNCASYNCNET -file "*rtl/top/bedrock_top.v" -match "*rst_sys*"
lint_off -rule SYNCASYNCNET -file "*rtl/top/bedrock_top.v" -match "*rst_dac_logic*"
// the front end's own reset copies assert at once from its unit copy, and the rest of the unit takes that copy on the clock
lint_off -rule SYNCASYNCNET -file "*rtl/top/reset_copies.v" -match "*sys_resets.unit?0?.held*"
