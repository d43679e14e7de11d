// Host port, register bus, clk_sys registers, snapshot buffer, PHY management,
// domain bridges and reset controller
module host_block #(
    parameter STARTUP_CYCLES = 1250000,
    parameter QUALIFY = 1250,
    parameter PLL_WAIT = 1024,
    parameter FIR_READ_LATENCY = 2
) (
    // QSPI pins, the tristate buffer is at the top level
    input  wire        qspi_sck,
    input  wire        qspi_cs_n,
    input  wire [3:0]  qspi_io_in,
    output wire [3:0]  qspi_io_out,
    output wire        qspi_io_oe,

    // clocks and reset sources
    input  wire        clk_sys,
    input  wire        clk_adc0,
    input  wire        clk_adc1,
    input  wire        clk_dac,
    input  wire        clk_eth_rx,
    input  wire        power_on,
    input  wire        sys_pll_locked,
    input  wire        dac_pll_locked,
    input  wire [3:0]  clock_present,

    // domain resets and the ADC edge clock restart
    output wire        rst_power_on,
    output wire        rst_sys,
    output wire        rst_adc0,
    output wire        rst_adc1,
    output wire        rst_dac,
    output wire        rst_eth_rx,
    output wire [3:0]  domain_in_reset,
    output wire [1:0]  eclk_stop,
    output wire [1:0]  divider_reset,

    // unit status
    input  wire [3:0]  acq_state,
    input  wire [3:0]  acq_restart_state,
    input  wire        fade,
    input  wire        loss_of_signal,
    input  wire [1:0]  carrier_locked,
    input  wire        rgmii_link,
    input  wire        dac_started,

    // acquisition, RLS and carrier settings
    output wire        acq_manual,
    output wire        acq_restart,
    output wire [1:0]  acq_carrier_mode,
    output wire        acq_rls_enable,
    output wire        acq_rls_init,
    output wire [3:0]  rls_k,
    output wire [5:0]  rls_e_delta,
    output wire [5:0]  rls_e_limit,
    output wire [15:0] rls_floor,
    output wire [15:0] carrier_gain,
    output wire [15:0] carrier_lock_on,
    output wire [15:0] carrier_lock_off,

    // FIR coefficient banks
    input  wire        symbol_strobe,
    output wire        fir_swap_latch,
    output wire        fir_active_bank,
    output wire        coef_write,
    output wire        coef_read,
    output wire [5:0]  coef_address,
    output wire [31:0] coef_wdata,
    input  wire [31:0] coef_rdata,

    // converter and PHY lines, lights, interrupt
    output wire [1:0]  adc_pdn,
    output wire        dac_reset_n,
    output wire        dac_txen,
    output wire        eth_rst_n,
    output wire [3:0]  led,
    output wire        host_irq_n,

    // MDIO
    output wire [4:0]  mdio_register,
    output wire [4:0]  mdio_phy,
    output wire        mdio_read,
    output wire        mdio_start,
    output wire [15:0] mdio_write_data,
    input  wire        mdio_busy,
    input  wire        mdio_read_done,
    input  wire [15:0] mdio_read_data,

    // snapshot
    output wire        snap_arm,
    output wire        snap_trigger,
    output wire [1:0]  snap_source,
    output wire [14:0] snap_post,
    input  wire        snap_armed,
    input  wire        snap_triggered,
    input  wire        snap_done,
    input  wire [13:0] snap_start,
    output wire        snap_read,
    output wire [14:0] snap_address,
    input  wire [31:0] snap_rdata,
    input  wire        snap_ready,

    // counter events
    input  wire [19:0] ingress_gray,
    input  wire [6:0]  egress_events,
    input  wire        rs_codeword,
    input  wire [3:0]  rs_corrected_0,
    input  wire [3:0]  rs_corrected_1,
    input  wire [1:0]  rs_uncorrectable,
    input  wire [63:0] rls_counts,
    input  wire [6:0]  acq_events,
    input  wire [3:0]  sample_overflows,
    input  wire [11:0] transmit_gray,

    // deskew taps in the ADC domains
    output wire [34:0] adc0_deskew,
    output wire        adc0_deskew_load,
    output wire [34:0] adc1_deskew,
    output wire        adc1_deskew_load,

    // DAC gearbox trim, quasi-static, taken by the DAC output through two flops
    output wire [2:0]  dac_trim,

    // register ports in the converter and RGMII domains
    output wire        adc0_reg_request,
    output wire        adc0_reg_write,
    output wire [3:0]  adc0_reg_address,
    output wire [31:0] adc0_reg_wdata,
    input  wire [31:0] adc0_reg_rdata,
    output wire        adc1_reg_request,
    output wire        adc1_reg_write,
    output wire [3:0]  adc1_reg_address,
    output wire [31:0] adc1_reg_wdata,
    input  wire [31:0] adc1_reg_rdata,
    output wire        dac_reg_request,
    output wire        dac_reg_write,
    output wire [3:0]  dac_reg_address,
    output wire [31:0] dac_reg_wdata,
    input  wire [31:0] dac_reg_rdata,
    output wire        eth_reg_request,
    output wire        eth_reg_write,
    output wire [3:0]  eth_reg_address,
    output wire [31:0] eth_reg_wdata,
    input  wire [31:0] eth_reg_rdata,

    // sample pairs where both sample FIFOs are read, and the frame search trigger
    input  wire        pair_valid,
    input  wire [9:0]  pair_i0,
    input  wire [9:0]  pair_q0,
    input  wire [9:0]  pair_i1,
    input  wire [9:0]  pair_q1,
    input  wire        frame_found,

    // PHY management pins, the tristate buffer is at the top level
    output wire        eth_mdc,
    output wire        eth_mdio_out,
    output wire        eth_mdio_oe,
    input  wire        eth_mdio_in
);
    // registers present in each domain window
    localparam [15:0] ADC_MAPPED = 16'h007F;
    localparam [15:0] DAC_MAPPED = 16'h000F;
    localparam [15:0] ETH_MAPPED = 16'h0001;

    // host port
    wire request_toggle;
    wire request_write;
    wire [15:0] request_address;
    wire [31:0] request_data;
    wire answer_toggle;
    wire answer_error;
    wire [2:0] answer_code;
    wire [31:0] answer_data;

    qspi_port port (
        .qspi_sck(qspi_sck),
        .qspi_cs_n(qspi_cs_n),
        .qspi_io_in(qspi_io_in),
        .qspi_io_out(qspi_io_out),
        .qspi_io_oe(qspi_io_oe),
        .request_toggle(request_toggle),
        .request_write(request_write),
        .request_address(request_address),
        .request_data(request_data),
        .answer_toggle(answer_toggle),
        .answer_error(answer_error),
        .answer_code(answer_code),
        .answer_data(answer_data)
    );

    // register bus
    wire rst_host;
    wire [4:0] bus_select;
    wire bus_write;
    wire [15:0] bus_address;
    wire [31:0] bus_wdata;
    wire bus_cancel;
    wire [4:0] target_ack;
    wire [14:0] target_code;
    wire [159:0] target_rdata;
    wire write_failed;

    regbus #(.TIMEOUT(16)) bus (
        .clk(clk_sys),
        .rst(rst_host),
        .request_toggle(request_toggle),
        .request_write(request_write),
        .request_address(request_address),
        .request_data(request_data),
        .answer_toggle(answer_toggle),
        .answer_error(answer_error),
        .answer_code(answer_code),
        .answer_data(answer_data),
        .domain_in_reset(domain_in_reset),
        .bus_select(bus_select),
        .bus_write(bus_write),
        .bus_address(bus_address),
        .bus_wdata(bus_wdata),
        .bus_cancel(bus_cancel),
        .bus_ack(|target_ack),
        .bus_code(target_code[2:0] | target_code[5:3] | target_code[8:6] |
                  target_code[11:9] | target_code[14:12]),
        .bus_rdata(target_rdata[31:0] | target_rdata[63:32] | target_rdata[95:64] |
                   target_rdata[127:96] | target_rdata[159:128]),
        .write_failed(write_failed)
    );

    // reset controller
    wire [3:0] reset_hold;
    wire reset_sys_write;
    wire reset_host_write;
    wire [11:0] reset_cause_clear;
    wire [11:0] reset_cause;
    wire [3:0] clock_lost;
    wire dac_pll_locked_sys;

    reset_ctrl #(
        .PLL_WAIT(PLL_WAIT),
        .QUALIFY(QUALIFY),
        .PULSE(16),
        .STEP(16)
    ) resets (
        .clk_sys(clk_sys),
        .power_on(power_on),
        .sys_pll_locked(sys_pll_locked),
        .dac_pll_locked(dac_pll_locked),
        .clk_adc0(clk_adc0),
        .clk_adc1(clk_adc1),
        .clk_dac(clk_dac),
        .clk_eth_rx(clk_eth_rx),
        .clock_present(clock_present),
        .reset_hold(reset_hold),
        .reset_sys_write(reset_sys_write),
        .reset_host_write(reset_host_write),
        .cause_clear(reset_cause_clear),
        .rst_power_on(rst_power_on),
        .rst_sys(rst_sys),
        .rst_host(rst_host),
        .rst_adc0(rst_adc0),
        .rst_adc1(rst_adc1),
        .rst_dac(rst_dac),
        .rst_eth_rx(rst_eth_rx),
        .domain_in_reset(domain_in_reset),
        .eclk_stop(eclk_stop),
        .divider_reset(divider_reset),
        .clock_lost(clock_lost),
        .dac_pll_locked_sys(dac_pll_locked_sys),
        .reset_cause(reset_cause)
    );

    // clk_sys registers
    // The snapshot buffer and the MDIO station live here now. The inputs of the
    // same names from outside are no longer read.
    wire mdio_busy_inside;
    wire mdio_read_done_inside;
    wire [15:0] mdio_read_data_inside;
    wire snap_armed_inside;
    wire snap_triggered_inside;
    wire snap_done_inside;
    wire [13:0] snap_start_inside;
    wire [31:0] snap_rdata_inside;
    wire snap_ready_inside;
    wire [1:0] deskew_write;
    wire [34:0] deskew_adc0;
    wire [34:0] deskew_adc1;
    wire los_entry;

    sys_registers #(
        .STARTUP_CYCLES(STARTUP_CYCLES),
        .FIR_READ_LATENCY(FIR_READ_LATENCY)
    ) registers (
        .clk(clk_sys),
        .rst(rst_sys),
        .rst_power_on(rst_power_on),
        .bus_request(bus_select[0]),
        .bus_write(bus_write),
        .bus_address(bus_address),
        .bus_wdata(bus_wdata),
        .bus_cancel(bus_cancel),
        .bus_ack(target_ack[0]),
        .bus_code(target_code[2:0]),
        .bus_rdata(target_rdata[31:0]),
        .host_write_failed(write_failed),
        .reset_hold(reset_hold),
        .reset_sys_write(reset_sys_write),
        .reset_host_write(reset_host_write),
        .reset_cause_clear(reset_cause_clear),
        .reset_cause(reset_cause),
        .domain_in_reset(domain_in_reset),
        .clock_present(clock_present),
        .dac_pll_locked(dac_pll_locked_sys),
        .clock_lost(clock_lost),
        .acq_state(acq_state),
        .acq_restart_state(acq_restart_state),
        .fade(fade),
        .loss_of_signal(loss_of_signal),
        .carrier_locked(carrier_locked),
        .rgmii_link(rgmii_link),
        .dac_started(dac_started),
        .acq_manual(acq_manual),
        .acq_restart(acq_restart),
        .acq_carrier_mode(acq_carrier_mode),
        .acq_rls_enable(acq_rls_enable),
        .acq_rls_init(acq_rls_init),
        .rls_k(rls_k),
        .rls_e_delta(rls_e_delta),
        .rls_e_limit(rls_e_limit),
        .rls_floor(rls_floor),
        .carrier_gain(carrier_gain),
        .carrier_lock_on(carrier_lock_on),
        .carrier_lock_off(carrier_lock_off),
        .symbol_strobe(symbol_strobe),
        .fir_swap_latch(fir_swap_latch),
        .fir_active_bank(fir_active_bank),
        .coef_write(coef_write),
        .coef_read(coef_read),
        .coef_address(coef_address),
        .coef_wdata(coef_wdata),
        .coef_rdata(coef_rdata),
        .deskew_adc0(deskew_adc0),
        .deskew_adc1(deskew_adc1),
        .deskew_write(deskew_write),
        .dac_trim(dac_trim),
        .adc_pdn(adc_pdn),
        .dac_reset_n(dac_reset_n),
        .dac_txen(dac_txen),
        .eth_rst_n(eth_rst_n),
        .led(led),
        .host_irq_n(host_irq_n),
        .mdio_register(mdio_register),
        .mdio_phy(mdio_phy),
        .mdio_read(mdio_read),
        .mdio_start(mdio_start),
        .mdio_write_data(mdio_write_data),
        .mdio_busy(mdio_busy_inside),
        .mdio_read_done(mdio_read_done_inside),
        .mdio_read_data(mdio_read_data_inside),
        .snap_arm(snap_arm),
        .snap_trigger(snap_trigger),
        .snap_source(snap_source),
        .snap_post(snap_post),
        .snap_armed(snap_armed_inside),
        .snap_triggered(snap_triggered_inside),
        .snap_done(snap_done_inside),
        .snap_start(snap_start_inside),
        .snap_read(snap_read),
        .snap_address(snap_address),
        .snap_rdata(snap_rdata_inside),
        .snap_ready(snap_ready_inside),
        .ingress_gray(ingress_gray),
        .egress_events(egress_events),
        .rs_codeword(rs_codeword),
        .rs_corrected_0(rs_corrected_0),
        .rs_corrected_1(rs_corrected_1),
        .rs_uncorrectable(rs_uncorrectable),
        .rls_counts(rls_counts),
        .acq_events(acq_events),
        .sample_overflows(sample_overflows),
        .transmit_gray(transmit_gray),
        .los_entry(los_entry)
    );

    // snapshot buffer
    snapshot_buffer capture (
        .clk(clk_sys),
        .rst(rst_sys),
        .pair_valid(pair_valid),
        .pair_i0(pair_i0),
        .pair_q0(pair_q0),
        .pair_i1(pair_i1),
        .pair_q1(pair_q1),
        .adc_in_reset(domain_in_reset[1:0]),
        .arm(snap_arm),
        .host_trigger(snap_trigger),
        .source(snap_source),
        .post(snap_post),
        .los_entry(los_entry),
        .uncorrectable(|rs_uncorrectable),
        .frame_found(frame_found),
        .armed(snap_armed_inside),
        .triggered(snap_triggered_inside),
        .done(snap_done_inside),
        .start(snap_start_inside),
        .read(snap_read),
        .address(snap_address),
        .rdata(snap_rdata_inside),
        .ready(snap_ready_inside)
    );

    // PHY management
    phy_management #(.HALF(25)) management (
        .clk(clk_sys),
        .rst(rst_sys),
        .start(mdio_start),
        .read(mdio_read),
        .phy(mdio_phy),
        .register_address(mdio_register),
        .write_data(mdio_write_data),
        .busy(mdio_busy_inside),
        .read_done(mdio_read_done_inside),
        .read_data(mdio_read_data_inside),
        .mdc(eth_mdc),
        .mdio_out(eth_mdio_out),
        .mdio_oe(eth_mdio_oe),
        .mdio_in(eth_mdio_in)
    );

    // bridges, in the order of bus_select
    domain_bridge #(.MAPPED(ADC_MAPPED)) adc0_bridge (
        .clk_sys(clk_sys),
        .rst_sys(rst_sys),
        .domain_in_reset(domain_in_reset[0]),
        .bus_request(bus_select[1]),
        .bus_write(bus_write),
        .bus_address(bus_address[3:0]),
        .bus_wdata(bus_wdata),
        .bus_cancel(bus_cancel),
        .bus_ack(target_ack[1]),
        .bus_code(target_code[5:3]),
        .bus_rdata(target_rdata[63:32]),
        .clk_domain(clk_adc0),
        .reg_request(adc0_reg_request),
        .reg_write(adc0_reg_write),
        .reg_address(adc0_reg_address),
        .reg_wdata(adc0_reg_wdata),
        .reg_rdata(adc0_reg_rdata)
    );

    domain_bridge #(.MAPPED(ADC_MAPPED)) adc1_bridge (
        .clk_sys(clk_sys),
        .rst_sys(rst_sys),
        .domain_in_reset(domain_in_reset[1]),
        .bus_request(bus_select[2]),
        .bus_write(bus_write),
        .bus_address(bus_address[3:0]),
        .bus_wdata(bus_wdata),
        .bus_cancel(bus_cancel),
        .bus_ack(target_ack[2]),
        .bus_code(target_code[8:6]),
        .bus_rdata(target_rdata[95:64]),
        .clk_domain(clk_adc1),
        .reg_request(adc1_reg_request),
        .reg_write(adc1_reg_write),
        .reg_address(adc1_reg_address),
        .reg_wdata(adc1_reg_wdata),
        .reg_rdata(adc1_reg_rdata)
    );

    domain_bridge #(.MAPPED(DAC_MAPPED)) dac_bridge (
        .clk_sys(clk_sys),
        .rst_sys(rst_sys),
        .domain_in_reset(domain_in_reset[2]),
        .bus_request(bus_select[3]),
        .bus_write(bus_write),
        .bus_address(bus_address[3:0]),
        .bus_wdata(bus_wdata),
        .bus_cancel(bus_cancel),
        .bus_ack(target_ack[3]),
        .bus_code(target_code[11:9]),
        .bus_rdata(target_rdata[127:96]),
        .clk_domain(clk_dac),
        .reg_request(dac_reg_request),
        .reg_write(dac_reg_write),
        .reg_address(dac_reg_address),
        .reg_wdata(dac_reg_wdata),
        .reg_rdata(dac_reg_rdata)
    );

    domain_bridge #(.MAPPED(ETH_MAPPED)) eth_bridge (
        .clk_sys(clk_sys),
        .rst_sys(rst_sys),
        .domain_in_reset(domain_in_reset[3]),
        .bus_request(bus_select[4]),
        .bus_write(bus_write),
        .bus_address(bus_address[3:0]),
        .bus_wdata(bus_wdata),
        .bus_cancel(bus_cancel),
        .bus_ack(target_ack[4]),
        .bus_code(target_code[14:12]),
        .bus_rdata(target_rdata[159:128]),
        .clk_domain(clk_eth_rx),
        .reg_request(eth_reg_request),
        .reg_write(eth_reg_write),
        .reg_address(eth_reg_address),
        .reg_wdata(eth_reg_wdata),
        .reg_rdata(eth_reg_rdata)
    );

    // deskew taps
    held_crossing #(.WIDTH(35)) adc0_taps (
        .clk_sys(clk_sys),
        .value(deskew_adc0),
        .changed(deskew_write[0]),
        .clk_domain(clk_adc0),
        .rst_domain(rst_adc0),
        .domain_value(adc0_deskew),
        .domain_load(adc0_deskew_load)
    );

    held_crossing #(.WIDTH(35)) adc1_taps (
        .clk_sys(clk_sys),
        .value(deskew_adc1),
        .changed(deskew_write[1]),
        .clk_domain(clk_adc1),
        .rst_domain(rst_adc1),
        .domain_value(adc1_deskew),
        .domain_load(adc1_deskew_load)
    );
endmodule
