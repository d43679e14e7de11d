`verilator_config
// Sums whose low bits only carry into the bits kept, and sign or guard bits of wide terms
lint_off -rule UNUSEDSIGNAL -file "*rtl/rx/timing_loop.v" -match "*'f1_total'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rx/timing_loop.v" -match "*'p_total'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rx/timing_loop.v" -match "*'xy*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rx/timing_loop.v" -match "*'sa'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rx/timing_loop.v" -match "*'fill_next'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rx/farrow_chain.v" -match "*'product'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rx/farrow_chain.v" -match "*'dsp_product'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rx/farrow.v" -match "*'c3_*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rx/agc.v" -match "*'step_*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rx/agc.v" -match "*'gain'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rx/agc.v" -match "*'grid'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rx/agc_post.v" -match "*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rx/derotator.v" -match "*'sum_*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rx/derotator.v" -match "*'dsp_*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rx/derotator.v" -match "*'phase_a_use'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rx/derotator.v" -match "*_word'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rx/fir.v" -match "*_round'*"
// Both branches flag their outputs in the same cycles, so branch 0's flags stand for both
lint_off -rule UNUSEDSIGNAL -file "*rtl/rx/rx_frontend.v" -match "*'branch_x_valid'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rx/timing_frontend.v" -match "*'branch_*"
// The reset copies take the resets asynchronously and the FIR's RAM write gate synchronously
lint_off -rule SYNCASYNCNET -file "*rtl/rx/rx_frontend.v" -match "*"
// The benches read the Horner chains' overflow flags by their flattened names
inline -module "farrow"
inline -module "farrow_chain"
// The bench reads the AGC outputs' and the derotator's overflow flags by their flat names
inline -module "agc"
inline -module "derotator"
inline -module "agc_post"
