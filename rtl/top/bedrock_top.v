// Baseband of the 2x2 MIMO modem on the LFE5U-85F-8BG756
//
// The receive chain runs from the two ADC captures through the sample FIFOs into clk_sys, where
// the front end, the unmixer, the back end and the two FEC receive chains feed the egress and
// RGMII transmit. The transmit chain runs on clk_dac from the RGMII ingress through the framer,
// the FEC, the mappers and the shapers to the DAC output. The host block holds the register
// bus and the reset controller, and every clock net carries the name that the LPF constrains.
module bedrock_top (
    input  wire       adc0_dco,
    input  wire       adc0_fco,
    input  wire [3:0] adc0_d,
    input  wire       adc1_dco,
    input  wire       adc1_fco,
    input  wire [3:0] adc1_d,

    input  wire       dac_clk,
    output wire [3:0] dac0_d,
    output wire       dac0_bclk,
    output wire [3:0] dac1_d,
    output wire       dac1_bclk,

    input  wire       ref_clk,

    input  wire       eth_rxc,
    input  wire       eth_rx_ctl,
    input  wire [3:0] eth_rxd,
    output wire       eth_txc,
    output wire       eth_tx_ctl,
    output wire [3:0] eth_txd,
    output wire       eth_mdc,
    inout  wire       eth_mdio,
    output wire       eth_rst_n,

    input  wire       qspi_sck,
    input  wire       qspi_cs_n,
    inout  wire [3:0] qspi_io,
    output wire       host_irq_n,

    output wire [1:0] adc_pdn,
    output wire       dac_reset_n,
    output wire       dac_txen,
    output wire [3:0] led
);
    // ------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------
    wire clk_sys;
    wire sys_pll_locked;

    sys_pll system_pll (
        .ref_clk(ref_clk),
        .clk_sys(clk_sys),
        .locked(sys_pll_locked)
    );

    // The two port clocks pass a DCCA so that the nets the LPF names exist apart from the pads
    wire clk_eth_rx;
    wire clk_host;

    DCCA eth_rx_buffer (.CLKI(eth_rxc), .CE(1'b1), .CLKO(clk_eth_rx));
    DCCA host_buffer (.CLKI(qspi_sck), .CE(1'b1), .CLKO(clk_host));

    wire eclk_adc0;
    wire clk_adc0;
    wire eclk_adc1;
    wire clk_adc1;
    wire eclk_dac;
    wire clk_dac;

    wire power_pulse;

    power_on power_up (.clk(clk_sys), .pulse(power_pulse));

    // ------------------------------------------------------------------
    // Clock detectors, reset by power-on alone
    // ------------------------------------------------------------------
    wire rst_power_on;
    wire [3:0] clock_present;

    clock_monitor adc0_monitor (.clk_watched(clk_adc0), .clk_sys(clk_sys), .rst_sys(rst_power_on), .present(clock_present[0]));
    clock_monitor adc1_monitor (.clk_watched(clk_adc1), .clk_sys(clk_sys), .rst_sys(rst_power_on), .present(clock_present[1]));
    clock_monitor dac_monitor (.clk_watched(clk_dac), .clk_sys(clk_sys), .rst_sys(rst_power_on), .present(clock_present[2]));
    clock_monitor eth_monitor (.clk_watched(clk_eth_rx), .clk_sys(clk_sys), .rst_sys(rst_power_on), .present(clock_present[3]));

    // ------------------------------------------------------------------
    // Host port, registers and the reset controller
    // ------------------------------------------------------------------
    wire [3:0] qspi_io_in;
    wire [3:0] qspi_io_out;
    wire qspi_io_oe;

    wire rst_sys;
    wire rst_adc0;
    wire rst_adc1;
    wire rst_dac;
    wire rst_eth_rx;
    wire [3:0] domain_in_reset;
    wire [1:0] eclk_stop;
    wire [1:0] divider_reset;
    wire dac_pll_locked;

    wire [3:0] acq_state;
    wire [3:0] acq_restart_state;
    wire fade;
    wire loss_of_signal;
    wire [1:0] carrier_locked;
    wire [3:0] rgmii_status;
    wire dac_aligned;

    wire acq_manual;
    wire acq_restart;
    wire [1:0] acq_carrier_mode;
    wire acq_rls_enable;
    wire acq_rls_init;
    wire [3:0] rls_k;
    wire [5:0] rls_e_delta;
    wire [5:0] rls_e_limit;
    wire [15:0] rls_floor;
    wire [15:0] carrier_gain;
    wire [15:0] carrier_lock_on;
    wire [15:0] carrier_lock_off;

    wire symbol_strobe;
    wire fir_swap_latch;
    wire fir_active_bank;
    wire coef_write;
    wire coef_read;
    wire [5:0] coef_address;
    wire [31:0] coef_wdata;
    wire [31:0] coef_rdata;



    wire [19:0] ingress_gray;
    wire [6:0] egress_events;
    wire rs_codeword;
    wire [3:0] rs_corrected_0;
    wire [3:0] rs_corrected_1;
    wire [1:0] rs_uncorrectable;
    wire [63:0] rls_counts;
    wire [6:0] acq_events;
    wire [15:0] sample_overflows;
    wire [11:0] transmit_gray;

    wire [34:0] adc0_deskew;
    wire [34:0] adc1_deskew;
    wire [2:0] dac_trim;

    wire [3:0] adc0_reg_address;
    wire [31:0] adc0_reg_rdata;
    wire [3:0] adc1_reg_address;
    wire [31:0] adc1_reg_rdata;
    wire [3:0] dac_reg_address;
    wire [31:0] dac_reg_rdata;
    wire [3:0] eth_reg_address;
    wire [31:0] eth_reg_rdata;

    wire [9:0] pair_i0;
    wire [9:0] pair_q0;
    wire [9:0] pair_i1;
    wire [9:0] pair_q1;
    wire [1:0] pair_lag0;
    wire [11:0] pair_cycle0;
    wire [2:0] adc0_cycle_gray;
    wire adc0_cycle_parity;
    wire pair_valid;
    wire pair_ready;
    wire frame_found;
    wire mdio_out;
    wire mdio_oe;

    host_block host (
        .qspi_sck(clk_host),
        .qspi_cs_n(qspi_cs_n),
        .qspi_io_in(qspi_io_in),
        .qspi_io_out(qspi_io_out),
        .qspi_io_oe(qspi_io_oe),
        .clk_sys(clk_sys),
        .clk_adc0(clk_adc0),
        .clk_adc1(clk_adc1),
        .clk_dac(clk_dac),
        .clk_eth_rx(clk_eth_rx),
        .power_on(power_pulse),
        .sys_pll_locked(sys_pll_locked),
        .dac_pll_locked(dac_pll_locked),
        .clock_present(clock_present),
        .rst_power_on(rst_power_on),
        .rst_sys(rst_sys),
        .rst_adc0(rst_adc0),
        .rst_adc1(rst_adc1),
        .rst_dac(rst_dac),
        .rst_eth_rx(rst_eth_rx),
        .domain_in_reset(domain_in_reset),
        .eclk_stop(eclk_stop),
        .divider_reset(divider_reset),
        .acq_state(acq_state),
        .acq_restart_state(acq_restart_state),
        .fade(fade),
        .loss_of_signal(loss_of_signal),
        .carrier_locked(carrier_locked),
        .rgmii_link(rgmii_status[0]),
        .dac_started(dac_aligned),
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
        .adc_pdn(adc_pdn),
        .dac_reset_n(dac_reset_n),
        .dac_txen(dac_txen),
        .eth_rst_n(eth_rst_n),
        .led(led),
        .host_irq_n(host_irq_n),
        .mdio_register(),
        .mdio_phy(),
        .mdio_read(),
        .mdio_start(),
        .mdio_write_data(),
        .mdio_busy(1'b0),
        .mdio_read_done(1'b0),
        .mdio_read_data(16'h0),
        .snap_arm(),
        .snap_trigger(),
        .snap_source(),
        .snap_post(),
        .snap_armed(1'b0),
        .snap_triggered(1'b0),
        .snap_done(1'b0),
        .snap_start(14'h0),
        .snap_read(),
        .snap_address(),
        .snap_rdata(32'h0),
        .snap_ready(1'b0),
        .ingress_gray(ingress_gray),
        .egress_events(egress_events),
        .rs_codeword(rs_codeword),
        .rs_corrected_0(rs_corrected_0),
        .rs_corrected_1(rs_corrected_1),
        .rs_uncorrectable(rs_uncorrectable),
        .rls_counts(rls_counts),
        .acq_events(acq_events),
        .sample_overflows(sample_overflows[3:0]),
        .transmit_gray(transmit_gray),
        .adc0_deskew(adc0_deskew),
        .adc0_deskew_load(),
        .adc1_deskew(adc1_deskew),
        .adc1_deskew_load(),
        .dac_trim(dac_trim),
        .adc0_reg_request(),
        .adc0_reg_write(),
        .adc0_reg_address(adc0_reg_address),
        .adc0_reg_wdata(),
        .adc0_reg_rdata(adc0_reg_rdata),
        .adc1_reg_request(),
        .adc1_reg_write(),
        .adc1_reg_address(adc1_reg_address),
        .adc1_reg_wdata(),
        .adc1_reg_rdata(adc1_reg_rdata),
        .dac_reg_request(),
        .dac_reg_write(),
        .dac_reg_address(dac_reg_address),
        .dac_reg_wdata(),
        .dac_reg_rdata(dac_reg_rdata),
        .eth_reg_request(),
        .eth_reg_write(),
        .eth_reg_address(eth_reg_address),
        .eth_reg_wdata(),
        .eth_reg_rdata(eth_reg_rdata),
        .pair_valid(pair_valid && pair_ready),
        .pair_i0(pair_i0),
        .pair_q0(pair_q0),
        .pair_i1(pair_i1),
        .pair_q1(pair_q1),
        .frame_found(frame_found),
        .eth_mdc(eth_mdc),
        .eth_mdio_out(mdio_out),
        .eth_mdio_oe(mdio_oe),
        .eth_mdio_in(eth_mdio)
    );

    assign eth_mdio = mdio_oe ? mdio_out : 1'bz;

    // Each clk_sys unit outside the host block takes its reset from a registered copy of
    // rst_sys, a cycle after the host block, because the one reset net reached more than
    // 9,000 flops across the device and set the longest clk_sys paths. The settings for the
    // back end and the unmixer, and the ADC clock loss that the back end takes from the reset
    // controller, pass one register stage for the same reason.
    wire [7:0] rst_unit;

    reset_copies #(.COPIES(8)) sys_resets (
        .clk(clk_sys),
        .rst(rst_sys),
        .copy(rst_unit)
    );

    wire [15:0] staged_carrier_gain;
    wire [15:0] staged_lock_on;
    wire [15:0] staged_lock_off;
    wire staged_manual;
    wire [1:0] staged_carrier_mode;
    wire staged_rls_enable;
    wire staged_rls_init;
    wire staged_restart;
    wire [3:0] staged_rls_k;
    wire [5:0] staged_e_delta;
    wire [5:0] staged_e_limit;
    wire [15:0] staged_floor;
    wire staged_clock_lost;

    control_stage #(.WIDTH(87)) settings (
        .clk(clk_sys),
        .in({carrier_gain, carrier_lock_on, carrier_lock_off, acq_manual, acq_carrier_mode, acq_rls_enable,
             acq_rls_init, acq_restart, rls_k, rls_e_delta, rls_e_limit, rls_floor,
             domain_in_reset[0] || domain_in_reset[1]}),
        .out({staged_carrier_gain, staged_lock_on, staged_lock_off, staged_manual, staged_carrier_mode,
              staged_rls_enable, staged_rls_init, staged_restart, staged_rls_k, staged_e_delta, staged_e_limit,
              staged_floor, staged_clock_lost})
    );

    // QSPI pads. The inputs are delayed by 127 taps (about 3.2 ns) in front of the input registers
    // of their I/O cells, so that data launched by the host on an SCK edge is held past the late
    // SCK tree, which reaches those registers 2.5 to 4.5 ns after the pin.
    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : qspi_pad
            assign qspi_io[lane] = qspi_io_oe ? qspi_io_out[lane] : 1'bz;

            DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(127)) hold_delay (
                .A(qspi_io[lane]),
                .Z(qspi_io_in[lane])
            );
        end
    endgenerate

    // ------------------------------------------------------------------
    // ADC captures and the sample FIFO pair
    // ------------------------------------------------------------------
    // The DELAYF control of each capture runs on the capture's own clk_adc. It takes the taps
    // from the register block through the host's held crossing, reloads them after every
    // domain reset, and the capture logic stays in reset until the taps are in place.
    wire [34:0] adc0_taps;
    wire [34:0] adc1_taps;
    wire adc0_taps_busy;
    wire adc1_taps_busy;
    wire adc0_capture_hold;
    wire adc1_capture_hold;

    wire rst_capture0;
    wire rst_capture1;
    wire [9:0] adc0_i;
    wire [9:0] adc0_q;
    wire [1:0] adc0_lag;
    wire adc0_valid;
    wire adc0_aligned;
    wire [2:0] adc0_slips;
    wire [15:0] adc0_frame_errors;
    wire [9:0] adc1_i;
    wire [9:0] adc1_q;
    wire [1:0] adc1_lag;
    wire adc1_valid;
    wire adc1_aligned;
    wire [2:0] adc1_slips;
    wire [15:0] adc1_frame_errors;

    adc_capture #(.BRIDGE(0)) capture0 (
        .dco(adc0_dco),
        .fco(adc0_fco),
        .data(adc0_d),
        .clk_sys(clk_adc0),
        .rst_sys(rst_adc0),
        .eclk_stop(eclk_stop[0]),
        .divider_reset(divider_reset[0]),
        .domain_reset(rst_adc0 || adc0_capture_hold),
        .tap_target(adc0_deskew),
        .tap_current(adc0_taps),
        .tap_busy(adc0_taps_busy),
        .eclk(eclk_adc0),
        .clk(clk_adc0),
        .rst(rst_capture0),
        .sample_i(adc0_i),
        .sample_q(adc0_q),
        .sample_lag(adc0_lag),
        .sample_valid(adc0_valid),
        .aligned(adc0_aligned),
        .slips(adc0_slips),
        .frame_errors(adc0_frame_errors)
    );

    adc_capture #(.BRIDGE(1)) capture1 (
        .dco(adc1_dco),
        .fco(adc1_fco),
        .data(adc1_d),
        .clk_sys(clk_adc1),
        .rst_sys(rst_adc1),
        .eclk_stop(eclk_stop[1]),
        .divider_reset(divider_reset[1]),
        .domain_reset(rst_adc1 || adc1_capture_hold),
        .tap_target(adc1_deskew),
        .tap_current(adc1_taps),
        .tap_busy(adc1_taps_busy),
        .eclk(eclk_adc1),
        .clk(clk_adc1),
        .rst(rst_capture1),
        .sample_i(adc1_i),
        .sample_q(adc1_q),
        .sample_lag(adc1_lag),
        .sample_valid(adc1_valid),
        .aligned(adc1_aligned),
        .slips(adc1_slips),
        .frame_errors(adc1_frame_errors)
    );

    wire slip_request;
    wire signed [4:0] slip;
    wire fifo_running;

    sample_fifo samples (
        .clk_adc0(clk_adc0),
        .rst_adc0(rst_capture0),
        .adc0_i(adc0_i),
        .adc0_q(adc0_q),
        .adc0_lag(adc0_lag),
        .adc0_valid(adc0_valid),
        .adc0_aligned(adc0_aligned),
        .clk_adc1(clk_adc1),
        .rst_adc1(rst_capture1),
        .adc1_i(adc1_i),
        .adc1_q(adc1_q),
        .adc1_lag(adc1_lag),
        .adc1_valid(adc1_valid),
        .adc1_aligned(adc1_aligned),
        .clk_sys(clk_sys),
        .rst_sys(rst_unit[6]),
        .i0(pair_i0),
        .q0(pair_q0),
        .i1(pair_i1),
        .q1(pair_q1),
        .lag0(pair_lag0),
        .lag1(),
        .write_cycle0(pair_cycle0),
        .cycle_gray0(adc0_cycle_gray),
        .cycle_parity0(adc0_cycle_parity),
        .valid(pair_valid),
        .ready(pair_ready),
        .slip_request(slip_request),
        .slip(slip),
        .slip_busy(),
        .running(fifo_running),
        .overflows(sample_overflows),
        .flush_count()
    );

    // ADC register windows: status, taps in use and frame errors
    adc_window adc0_registers (
        .clk(clk_adc0),
        .rst(rst_adc0),
        .taps_busy(adc0_taps_busy),
        .taps(adc0_taps),
        .aligned(adc0_aligned),
        .slips(adc0_slips),
        .frame_errors(adc0_frame_errors),
        .capture_hold(adc0_capture_hold),
        .address(adc0_reg_address),
        .rdata(adc0_reg_rdata)
    );

    adc_window adc1_registers (
        .clk(clk_adc1),
        .rst(rst_adc1),
        .taps_busy(adc1_taps_busy),
        .taps(adc1_taps),
        .aligned(adc1_aligned),
        .slips(adc1_slips),
        .frame_errors(adc1_frame_errors),
        .capture_hold(adc1_capture_hold),
        .address(adc1_reg_address),
        .rdata(adc1_reg_rdata)
    );

    // ------------------------------------------------------------------
    // DAC output and its edge-clock restart
    // ------------------------------------------------------------------
    // The reset controller qualifies the DAC clock and releases the clk_dac domain. The restart
    // steps of the edge clocks and the divider come from a sequencer of their own, which
    // qualifies the clock over 1,024 cycles and so has finished before the 1,250 cycles after
    // which the controller releases the domain. Its stop also stops clk_dac, which restarts
    // the controller's count, so the release always follows the restart.
    wire dac_eclk_stop;
    wire dac_divider_reset;
    wire dac_sequence_reset;

    clock_restart #(.QUALIFY(1024)) dac_restart (
        .clk_sys(clk_sys),
        .rst_sys(rst_power_on),
        .clock_present(clock_present[2]),
        .pll_locked(dac_pll_locked),
        .hold_reset(1'b0),
        .eclk_stop(dac_eclk_stop),
        .divider_reset(dac_divider_reset),
        .domain_reset(dac_sequence_reset),
        .running(),
        .loss_count()
    );

    wire rst_dac_logic;
    wire dac_take;
    wire [2:0] dac_phase;
    wire dac_present;
    wire [9:0] dac_i0;
    wire [9:0] dac_q0;
    wire [9:0] dac_i1;
    wire [9:0] dac_q1;

    dac_output converters (
        .dac_clk(dac_clk),
        .pll_reset(1'b0),
        .pll_locked(dac_pll_locked),
        .eclk_stop(dac_eclk_stop),
        .divider_reset(dac_divider_reset),
        .domain_reset(dac_sequence_reset || rst_dac),
        .phase_trim(dac_trim),
        .eclk(eclk_dac),
        .clk(clk_dac),
        .rst(rst_dac_logic),
        .sample_take(dac_take),
        .sample_phase(dac_phase),
        .sample_present(dac_present),
        .i0(dac_i0),
        .q0(dac_q0),
        .i1(dac_i1),
        .q1(dac_q1),
        .aligned(dac_aligned),
        .marker_errors(),
        .underruns(),
        .dac0_d(dac0_d),
        .dac0_bclk(dac0_bclk),
        .dac1_d(dac1_d),
        .dac1_bclk(dac1_bclk)
    );

    // ------------------------------------------------------------------
    // Transmit: RGMII ingress, framer, FEC, mappers and shapers
    // ------------------------------------------------------------------
    wire framer_reset;
    wire tx_pair_valid;
    wire [7:0] tx_pair_data0;
    wire [7:0] tx_pair_data1;
    wire tx_pair_first;
    wire [14:0] ingress_level;
    wire [15:0] last_wait;
    wire tracker_locked;

    eth_ingress ingress (
        .clk_eth_rx(clk_eth_rx),
        .rst_eth_rx(rst_eth_rx),
        .eth_rxd(eth_rxd),
        .eth_rx_ctl(eth_rx_ctl),
        .rgmii_status(rgmii_status),
        .write_ready(),
        .event_gray(ingress_gray),
        .clk_dac(clk_dac),
        .rst_dac(rst_dac),
        .rst_framer(framer_reset),
        .out_valid(tx_pair_valid),
        .out_data0(tx_pair_data0),
        .out_data1(tx_pair_data1),
        .out_first(tx_pair_first),
        .out_last(),
        .frame_start(),
        .frame_time(),
        .time_now(),
        .start_valid(),
        .start_time(),
        .ingress_level(ingress_level),
        .last_wait(last_wait),
        .tracker_locked(tracker_locked),
        .chunks(),
        .idle_bytes(),
        .stalls(),
        .forwarded(),
        .underruns()
    );

    // The transmit chain's reset, which also holds the framer and the ingress FIFO's read side,
    // takes a copy of the DAC domain reset of its own, since the DAC output's synchronizer sits
    // at the right edge beside bank 3 and its net took 10.7 ns to the chain in the third route
    wire rst_transmit;
    wire transmit_running;
    wire [7:0] transmit_phase_errors;
    wire [7:0] transmit_byte_errors;

    reset_copies #(.COPIES(1)) dac_resets (
        .clk(clk_dac),
        .rst(rst_dac_logic),
        .copy(rst_transmit)
    );

    tx_chain transmit (
        .clk(clk_dac),
        .rst(rst_transmit),
        .framer_reset(framer_reset),
        .pair_valid(tx_pair_valid),
        .pair_data0(tx_pair_data0),
        .pair_data1(tx_pair_data1),
        .pair_first(tx_pair_first),
        .dac_aligned(dac_aligned),
        .sample_take(dac_take),
        .sample_phase(dac_phase),
        .sample_present(dac_present),
        .i0(dac_i0),
        .q0(dac_q0),
        .i1(dac_i1),
        .q1(dac_q1),
        .running(transmit_running),
        .restarts(),
        .phase_errors(transmit_phase_errors),
        .byte_errors(transmit_byte_errors)
    );

    transmit_events transmit_counts (
        .clk(clk_dac),
        .rst(rst_transmit),
        .running(transmit_running),
        .phase_errors(transmit_phase_errors),
        .byte_errors(transmit_byte_errors),
        .event_gray(transmit_gray)
    );

    // DAC and RGMII receive register windows
    assign dac_reg_rdata = dac_reg_address == 4'd0 ? {31'h0, dac_aligned} :
                           dac_reg_address == 4'd1 ? {17'h0, ingress_level} :
                           dac_reg_address == 4'd2 ? {16'h0, last_wait} :
                           dac_reg_address == 4'd3 ? {31'h0, tracker_locked} : 32'h0;
    assign eth_reg_rdata = eth_reg_address == 4'd0 ? {28'h0, rgmii_status} : 32'h0;

    // ------------------------------------------------------------------
    // FEC receive chains and the egress
    // ------------------------------------------------------------------
    wire [1:0] decoded_valid;
    wire [15:0] decoded_data;
    wire [1:0] decoded_start;
    wire [1:0] decoded_uncorrectable;
    wire [7:0] decoded_corrected;

    fec_receive #(.SEED(15'h4A80)) decode0 (
        .clk(clk_sys),
        .rst(fec_reset[0]),
        .in_valid(demap_valid[0]),
        .in_start(demap_start[0]),
        .in_data(demap_data[7:0]),
        .out_valid(decoded_valid[0]),
        .out_data(decoded_data[7:0]),
        .out_start(decoded_start[0]),
        .out_last(),
        .out_uncorrectable(decoded_uncorrectable[0]),
        .out_corrected(decoded_corrected[3:0])
    );

    fec_receive #(.SEED(15'h1C35)) decode1 (
        .clk(clk_sys),
        .rst(fec_reset[1]),
        .in_valid(demap_valid[1]),
        .in_start(demap_start[1]),
        .in_data(demap_data[15:8]),
        .out_valid(decoded_valid[1]),
        .out_data(decoded_data[15:8]),
        .out_start(decoded_start[1]),
        .out_last(),
        .out_uncorrectable(decoded_uncorrectable[1]),
        .out_corrected(decoded_corrected[7:4])
    );

    // decoder counts, once per codeword
    wire [1:0] codeword_out = decoded_valid & decoded_start;

    // The counter increments are registered here, a cycle before the register block takes them,
    // since the decoders' output flags reach the host block across the die
    reg        count_codeword;
    reg  [3:0] count_corrected_0;
    reg  [3:0] count_corrected_1;
    reg  [1:0] count_uncorrectable;

    always @(posedge clk_sys) begin
        count_codeword <= codeword_out[0];
        count_corrected_0 <= codeword_out[0] ? decoded_corrected[3:0] : 4'd0;
        count_corrected_1 <= codeword_out[1] ? decoded_corrected[7:4] : 4'd0;
        count_uncorrectable <= codeword_out & decoded_uncorrectable;
    end

    assign rs_codeword = count_codeword;
    assign rs_corrected_0 = count_corrected_0;
    assign rs_corrected_1 = count_corrected_1;
    assign rs_uncorrectable = count_uncorrectable;
    assign decoder_report = codeword_out[0];
    assign decoder_good = ~decoded_uncorrectable;

    wire [31:0] pair_stamp;
    wire [31:0] egress_time;
    wire [31:0] out_frames;
    wire [31:0] out_fcs_errors;
    wire [31:0] out_aborted;
    wire [31:0] out_dropped;
    wire [31:0] out_chunks_dropped;
    wire [31:0] out_cut;
    wire [31:0] out_format_errors;

    // A copy of its own for the egress, kept apart from the back end's identical register
    reg egress_stop;

    (* keep *) always @(posedge clk_sys)
        egress_stop <= staged_clock_lost;

    eth_egress egress (
        .clk_sys(clk_sys),
        .rst_sys(rst_unit[4]),
        .in_valid(decoded_valid),
        .in_data(decoded_data),
        .in_start(decoded_start),
        .in_uncorrectable(decoded_uncorrectable),
        .in_stamp(pair_stamp),
        .lock_lost(decoder_lock_lost),
        .receive_stop(egress_stop),
        .time_now(egress_time),
        .eth_txc(eth_txc),
        .eth_txd(eth_txd),
        .eth_tx_ctl(eth_tx_ctl),
        .pairs(),
        .pairs_lost(),
        .frames(out_frames),
        .fcs_errors(out_fcs_errors),
        .aborted(out_aborted),
        .dropped(out_dropped),
        .cut(out_cut),
        .chunks_dropped(out_chunks_dropped),
        .format_errors(out_format_errors),
        .late()
    );

    // frame sync found, FEC reset, loss of lock and the egress count events
    decode_control decode_glue (
        .clk(clk_sys),
        .rst(rst_unit[3]),
        .acq_state(acq_state),
        .decoding(decoding),
        .clock_lost(staged_clock_lost),
        .counter_low({out_format_errors[0], out_cut[0], out_chunks_dropped[0], out_dropped[0], out_aborted[0],
                      out_fcs_errors[0], out_frames[0]}),
        .frame_found(frame_found),
        .fec_reset(fec_reset),
        .lock_lost(decoder_lock_lost),
        .counter_events(egress_events)
    );


    // ------------------------------------------------------------------
    // Receive front end and unmixer
    // ------------------------------------------------------------------
    wire timing_hold;
    wire timing_track;
    wire timing_both;
    wire agc_hold;
    wire agc_settle;
    wire signed [31:0] branch_frequency0;
    wire signed [31:0] branch_frequency1;
    wire z_valid;
    wire z_strobe;
    wire signed [15:0] z0_re;
    wire signed [15:0] z0_im;
    wire signed [15:0] z1_re;
    wire signed [15:0] z1_im;
    wire [15:0] interpolator_mu;
    wire [31:0] agc_power0;
    wire [31:0] agc_power1;
    wire [18:0] agc_gain0;
    wire [18:0] agc_gain1;
    wire x_valid;
    wire signed [15:0] x0_re;
    wire signed [15:0] x0_im;
    wire signed [15:0] x1_re;
    wire signed [15:0] x1_im;
    wire [1:0] demap_valid;
    wire [1:0] demap_start;
    wire [15:0] demap_data;
    wire decoder_lock_lost;
    wire [1:0] fec_reset;

    rx_frontend receive (
        .clk(clk_sys),
        .rst(rst_unit[0]),
        .rst_power_on(rst_power_on),
        .i0(pair_i0),
        .q0(pair_q0),
        .i1(pair_i1),
        .q1(pair_q1),
        .pair_valid(pair_valid),
        .pair_ready(pair_ready),
        .timing_hold(timing_hold),
        .timing_track(timing_track),
        .timing_both(timing_both),
        .agc_hold(agc_hold),
        .agc_settle(agc_settle),
        .frequency0(branch_frequency0),
        .frequency1(branch_frequency1),
        .z_valid(z_valid),
        .z_strobe(z_strobe),
        .z0_re(z0_re),
        .z0_im(z0_im),
        .z1_re(z1_re),
        .z1_im(z1_im),
        .mu(interpolator_mu),
        .agc_power0(agc_power0),
        .agc_power1(agc_power1),
        .agc_gain0(agc_gain0),
        .agc_gain1(agc_gain1),
        .timing_integrator(),
        .timing_step(),
        .x_valid(x_valid),
        .x0_re(x0_re),
        .x0_im(x0_im),
        .x1_re(x1_re),
        .x1_im(x1_im),
        .symbol_strobe(symbol_strobe),
        .fir_swap_latch(fir_swap_latch),
        .fir_active_bank(fir_active_bank),
        .coef_write(coef_write),
        .coef_read(coef_read),
        .coef_address(coef_address),
        .coef_wdata(coef_wdata),
        .coef_rdata(coef_rdata),
        .fir_bank_in_use()
    );

    // The back end hands every strobe's FIR outputs to the unmixer with the strobe's update
    // flag, init and enable, and returns the references of eight strobes before
    wire um_valid;
    wire um_update;
    wire um_init;
    wire um_enable;
    wire um_first;
    wire um_fade;
    wire signed [15:0] um_x0_re;
    wire signed [15:0] um_x0_im;
    wire signed [15:0] um_x1_re;
    wire signed [15:0] um_x1_im;
    wire reference_valid;
    wire signed [15:0] reference0_re;
    wire signed [15:0] reference0_im;
    wire signed [15:0] reference1_re;
    wire signed [15:0] reference1_im;
    wire y_valid;
    wire signed [15:0] y0_re;
    wire signed [15:0] y0_im;
    wire signed [15:0] y1_re;
    wire signed [15:0] y1_im;

    wire symbol_valid;
    wire [5:0] symbol_bits0;
    wire [5:0] symbol_bits1;
    wire position_valid;
    wire [8:0] position;
    wire decoding;
    wire decoder_report;
    wire [1:0] decoder_good;

    rx_backend backend (
        .clk(clk_sys),
        .rst(rst_unit[1]),
        .fe_valid(z_valid),
        .fe_strobe(z_strobe),
        .fe_z0r(z0_re),
        .fe_z0i(z0_im),
        .fe_z1r(z1_re),
        .fe_z1i(z1_im),
        .fe_power0(agc_power0),
        .fe_power1(agc_power1),
        .fe_gain0(agc_gain0),
        .fe_gain1(agc_gain1),
        .fir_valid(x_valid),
        .fir_x0r(x0_re),
        .fir_x0i(x0_im),
        .fir_x1r(x1_re),
        .fir_x1i(x1_im),
        .fe_rf0(branch_frequency0),
        .fe_rf1(branch_frequency1),
        .fe_agc_settle(agc_settle),
        .fe_agc_hold(agc_hold),
        .fe_timing_hold(timing_hold),
        .fe_timing_track(timing_track),
        .fe_timing_both(timing_both),
        .fe_slip_valid(slip_request),
        .fe_slip(slip),
        .um_sym_valid(um_valid),
        .um_sym_upd(um_update),
        .um_x1r(um_x0_re),
        .um_x1i(um_x0_im),
        .um_x2r(um_x1_re),
        .um_x2i(um_x1_im),
        .um_init(um_init),
        .um_enable(um_enable),
        .um_sym_first(um_first),
        .um_fade(um_fade),
        .um_ref_valid(reference_valid),
        .um_ref1r(reference0_re),
        .um_ref1i(reference0_im),
        .um_ref2r(reference1_re),
        .um_ref2i(reference1_im),
        .um_y_valid(y_valid),
        .um_y1r(y0_re),
        .um_y1i(y0_im),
        .um_y2r(y1_re),
        .um_y2i(y1_im),
        .cfg_carrier_gain(staged_carrier_gain),
        .cfg_lock_on(staged_lock_on),
        .cfg_lock_off(staged_lock_off),
        .manual(staged_manual),
        .manual_mode(staged_carrier_mode),
        .manual_enable(staged_rls_enable),
        .manual_init(staged_rls_init),
        .host_restart(staged_restart),
        .clock_lost(staged_clock_lost),
        .decoder_report(decoder_report),
        .decoder_good(decoder_good),
        .sym_out_valid(symbol_valid),
        .sym_bits0(symbol_bits0),
        .sym_bits1(symbol_bits1),
        .sym_pos_valid(position_valid),
        .sym_pos(position),
        .sym_decode(decoding),
        .acq_state(acq_state),
        .acq_restart_state(acq_restart_state),
        .acq_fade(fade),
        .loss_of_signal(loss_of_signal),
        .carrier_locked(carrier_locked),
        .acq_events(acq_events),
        .stream_freq(),
        .idle(),
        .error()
    );

    unmixer unmix (
        .clk(clk_sys),
        .rst(rst_unit[2]),
        .init(um_init),
        .cfg_enable(um_enable),
        .cfg_k(staged_rls_k),
        .cfg_e_delta(staged_e_delta),
        .cfg_e_limit(staged_e_limit),
        .cfg_floor(staged_floor),
        .sym_valid(um_valid),
        .sym_upd(um_update),
        .sym_first(um_first),
        .fade(um_fade),
        .x1r(um_x0_re),
        .x1i(um_x0_im),
        .x2r(um_x1_re),
        .x2i(um_x1_im),
        .ref_valid(reference_valid),
        .ref1r(reference0_re),
        .ref1i(reference0_im),
        .ref2r(reference1_re),
        .ref2i(reference1_im),
        .y_valid(y_valid),
        .y1r(y0_re),
        .y1i(y0_im),
        .y2r(y1_re),
        .y2i(y1_im),
        .upd_done(),
        .w_latest(),
        .p_state(),
        .cnt_update(rls_counts[15:0]),
        .cnt_held(rls_counts[31:16]),
        .cnt_psd_fix(rls_counts[47:32]),
        .cnt_limit(rls_counts[63:48])
    );

    // Demapped symbols to bytes. The FEC chains are held in reset while the controller does not
    // decode, so each decoding period starts them on a frame's byte 0, and the egress counts
    // the end of decoding as a loss of lock.
    symbol_bytes bytes (
        .clk(clk_sys),
        .rst(rst_unit[5]),
        .sym_valid(symbol_valid),
        .bits0(symbol_bits0),
        .bits1(symbol_bits1),
        .pos_valid(position_valid),
        .pos(position),
        .decode(decoding),
        .byte_valid(demap_valid),
        .byte_start(demap_start),
        .byte_data(demap_data)
    );


    // ------------------------------------------------------------------
    // Pilot time stamps for the egress
    // ------------------------------------------------------------------
    pilot_stamp stamps (
        .clk(clk_sys),
        .rst(rst_unit[7]),
        .cycle_gray(adc0_cycle_gray),
        .cycle_parity(adc0_cycle_parity),
        .clock_present(clock_present[0]),
        .fifo_running(fifo_running),
        .pop(pair_valid && pair_ready),
        .pop_cycle(pair_cycle0),
        .pop_lag(pair_lag0),
        .z_valid(z_valid),
        .z_strobe(z_strobe),
        .mu(interpolator_mu),
        .symbol_valid(symbol_valid),
        .position_valid(position_valid),
        .position(position),
        .time_now(egress_time),
        .frame_bytes(demap_valid[0] && demap_start[0]),
        .stamp(pair_stamp),
        .locked()
    );
endmodule
