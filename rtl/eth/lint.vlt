`verilator_config
// the yosys ECP5 black boxes stand in for IDDRX1F and ODDRX1F
lint_off -file "/usr/local/share/yosys/ecp5/cells_bb.v"
// only the middle bits of these products and differences are used
lint_off -rule UNUSEDSIGNAL -file "*rtl/eth/framer.v" -match "*'divide_sum'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/eth/phase_tracker.v" -match "*'integral'*"
// flops without a reset start from their configuration value
lint_off -rule PROCASSINIT -file "*rtl/eth/*.v"
// the framer samples the FIFO read reset through two flops
lint_off -rule SYNCASYNCNET -file "*rtl/eth/eth_ingress_core.v" -match "*read_reset*"
// the read side takes the framer's reset as data to tell a framer restart from a domain reset
lint_off -rule SYNCASYNCNET -file "*rtl/eth/eth_ingress*.v" -match "*rst_framer*"
