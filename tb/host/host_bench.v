// Host block with behavioural models of the units and domains around it
module host_bench #(
    parameter STARTUP_CYCLES = 2000
) (
    input  wire        clk_sys,
    input  wire        clk_adc0,
    input  wire        clk_adc1,
    input  wire        clk_dac,
    input  wire        clk_eth_rx,
    input  wire        power_on,
    input  wire        sys_pll_locked,
    input  wire        dac_pll_locked,
    // holds a detector's output at present, as if its clock were still seen
    input  wire [3:0]  present_force,

    input  wire        qspi_sck,
    input  wire        qspi_cs_n,
    input  wire [3:0]  qspi_io_in,
    output wire [3:0]  qspi_io_out,
    output wire        qspi_io_oe,

    output wire        rst_sys,
    output wire [3:0]  domain_in_reset,
    output wire [1:0]  eclk_stop,
    output wire [1:0]  divider_reset,

    input  wire [3:0]  acq_state,
    input  wire [3:0]  acq_restart_state,
    input  wire        fade,
    input  wire        loss_of_signal,
    input  wire [1:0]  carrier_locked,
    input  wire        rgmii_link,
    input  wire        dac_started,

    output wire        acq_manual,
    output wire        acq_restart,
    output wire [1:0]  acq_carrier_mode,
    output wire        acq_rls_enable,
    output wire        acq_rls_init,
    output wire [3:0]  rls_k,
    output wire [2:0]  dac_trim,
    output wire [5:0]  rls_e_delta,
    output wire [5:0]  rls_e_limit,
    output wire [15:0] rls_floor,
    output wire [15:0] carrier_gain,
    output wire [15:0] carrier_lock_on,
    output wire [15:0] carrier_lock_off,

    input  wire        symbol_strobe,
    output wire        fir_swap_latch,
    output wire        fir_active_bank,

    output wire [1:0]  adc_pdn,
    output wire        dac_reset_n,
    output wire        dac_txen,
    output wire        eth_rst_n,
    output wire [3:0]  led,
    output wire        host_irq_n,

    output wire [4:0]  mdio_register,
    output wire [4:0]  mdio_phy,
    output wire        mdio_read,
    output wire        mdio_start,
    output wire [15:0] mdio_write_data,

    // PHY management pins, and the PHY model's drive of MDIO
    output wire        eth_mdc,
    output wire        eth_mdio_out,
    output wire        eth_mdio_oe,
    input  wire        phy_mdio_out,
    input  wire        phy_mdio_oe,
    output wire        eth_mdio,

    output wire        snap_arm,
    output wire        snap_trigger,
    output wire [1:0]  snap_source,
    output wire [14:0] snap_post,

    // sample pairs and the frame search trigger
    input  wire        pair_valid,
    input  wire [9:0]  pair_i0,
    input  wire [9:0]  pair_q0,
    input  wire [9:0]  pair_i1,
    input  wire [9:0]  pair_q1,
    input  wire        frame_found,

    // a change of bit k is one ingress event of kind k
    input  wire [4:0]  ingress_toggle,
    input  wire [6:0]  egress_events,
    input  wire        rs_codeword,
    input  wire [3:0]  rs_corrected_0,
    input  wire [3:0]  rs_corrected_1,
    input  wire [1:0]  rs_uncorrectable,
    input  wire [63:0] rls_counts,
    input  wire [6:0]  acq_events,
    input  wire [3:0]  sample_overflows,

    // a change of bit k is one transmit chain event of kind k in clk_dac
    input  wire [2:0]  transmit_toggle,

    // accesses seen by the domain models out of reset
    output reg  [15:0] adc0_requests,
    output reg  [15:0] adc0_writes,
    output reg  [15:0] dac_requests,
    output reg  [15:0] eth_requests,
    output reg  [15:0] eth_writes
);
    // clock detectors: the top bit of a free-running 3-bit counter, lost
    // after 32 clk_sys cycles without a change
    wire [3:0] watched = {clk_eth_rx, clk_dac, clk_adc1, clk_adc0};
    wire [3:0] clock_present;

    genvar d;
    generate
        for (d = 0; d < 4; d = d + 1) begin : monitor
            reg [2:0] divider = 3'd0;
            reg [1:0] sync = 2'b00;
            reg last = 1'b0;
            reg [5:0] quiet = 6'd32;

            always @(posedge watched[d])
                divider <= divider + 3'd1;

            always @(posedge clk_sys) begin
                sync <= {sync[0], divider[2]};
                last <= sync[1];
                if (sync[1] != last)
                    quiet <= 6'd0;
                else if (quiet != 6'd32)
                    quiet <= quiet + 6'd1;
            end

            assign clock_present[d] = quiet != 6'd32 || present_force[d];
        end
    endgenerate

    // FIR coefficient RAM, both banks with tap 8 at 1.0 after power-on
    wire coef_write;
    wire coef_read;
    wire [5:0] coef_address;
    wire [31:0] coef_wdata;
    reg [31:0] coef_rdata;
    reg [31:0] coef_stage;
    reg [31:0] coef [0:63];
    integer i;

    initial
        for (i = 0; i < 64; i = i + 1)
            coef[i] = i[3:0] == 4'd8 ? 32'h00004000 : 32'h0;

    always @(posedge clk_sys) begin
        if (coef_write)
            coef[coef_address] <= coef_wdata;
        coef_stage <= coef[coef_address];
        coef_rdata <= coef_stage;
    end

    // MDIO with the board's pull-up, the station winning a collision (the PHY
    // model reports collisions itself)
    assign eth_mdio = eth_mdio_oe ? eth_mdio_out : phy_mdio_oe ? phy_mdio_out : 1'b1;

    // ingress event counts in clk_eth_rx
    wire rst_eth_rx;
    reg [4:0] toggle_last = 5'h00;
    reg [19:0] ingress_binary;
    wire [19:0] ingress_gray = ingress_binary ^ {1'b0, ingress_binary[19:17], 1'b0, ingress_binary[15:13],
                                                  1'b0, ingress_binary[11:9], 1'b0, ingress_binary[7:5],
                                                  1'b0, ingress_binary[3:1]};
    reg [19:0] ingress_gray_out;

    always @(posedge clk_eth_rx)
        toggle_last <= ingress_toggle;

    generate
        for (d = 0; d < 5; d = d + 1) begin : ingress
            always @(posedge clk_eth_rx or posedge rst_eth_rx)
                if (rst_eth_rx)
                    ingress_binary[4*d +: 4] <= 4'd0;
                else if (ingress_toggle[d] != toggle_last[d])
                    ingress_binary[4*d +: 4] <= ingress_binary[4*d +: 4] + 4'd1;
        end
    endgenerate

    always @(posedge clk_eth_rx)
        ingress_gray_out <= ingress_gray;

    // transmit chain event counts in clk_dac, never reset, as the top level makes them
    reg [2:0] transmit_last = 3'b000;
    reg [11:0] transmit_binary = 12'h000;
    reg [11:0] transmit_gray = 12'h000;
    wire [11:0] transmit_next;

    generate
        for (d = 0; d < 3; d = d + 1) begin : transmit
            assign transmit_next[4*d +: 4] = transmit_binary[4*d +: 4] +
                                             {3'd0, transmit_toggle[d] != transmit_last[d]};
        end
    endgenerate

    always @(posedge clk_dac) begin
        transmit_last <= transmit_toggle;
        transmit_binary <= transmit_next;
        transmit_gray <= transmit_next ^ {1'b0, transmit_next[11:9], 1'b0, transmit_next[7:5],
                                          1'b0, transmit_next[3:1]};
    end

    // domain register files
    wire rst_adc0, rst_adc1, rst_dac;
    wire [34:0] adc0_deskew, adc1_deskew;
    wire adc0_deskew_load, adc1_deskew_load;
    wire adc0_reg_request, adc1_reg_request, dac_reg_request, eth_reg_request;
    wire adc0_reg_write, adc1_reg_write, dac_reg_write, eth_reg_write;
    wire [3:0] adc0_reg_address, adc1_reg_address, dac_reg_address, eth_reg_address;
    wire [31:0] adc0_reg_wdata, adc1_reg_wdata, dac_reg_wdata, eth_reg_wdata;
    reg [31:0] adc0_reg_rdata, adc1_reg_rdata, dac_reg_rdata, eth_reg_rdata;
    reg adc0_applied, adc1_applied;

    always @(posedge clk_adc0 or posedge rst_adc0)
        if (rst_adc0)
            adc0_applied <= 1'b0;
        else if (adc0_deskew_load)
            adc0_applied <= 1'b1;

    always @(posedge clk_adc1 or posedge rst_adc1)
        if (rst_adc1)
            adc1_applied <= 1'b0;
        else if (adc1_deskew_load)
            adc1_applied <= 1'b1;

    always @* begin
        adc0_reg_rdata = 32'h0;
        adc1_reg_rdata = 32'h0;
        dac_reg_rdata = 32'h0;
        eth_reg_rdata = 32'h0;
        if (!rst_adc0)
            case (adc0_reg_address)
                4'd0: adc0_reg_rdata = {26'h0, adc0_applied, 5'b00101};
                4'd1, 4'd2, 4'd3, 4'd4, 4'd5: adc0_reg_rdata = {25'h0, adc0_deskew[7*(adc0_reg_address-4'd1) +: 7]};
                4'd6: adc0_reg_rdata = 32'h000000E0;
                default: ;
            endcase
        if (!rst_adc1)
            case (adc1_reg_address)
                4'd0: adc1_reg_rdata = {26'h0, adc1_applied, 5'b00011};
                4'd1, 4'd2, 4'd3, 4'd4, 4'd5: adc1_reg_rdata = {25'h0, adc1_deskew[7*(adc1_reg_address-4'd1) +: 7]};
                4'd6: adc1_reg_rdata = 32'h000000E1;
                default: ;
            endcase
        if (!rst_dac)
            case (dac_reg_address)
                4'd0: dac_reg_rdata = 32'h00000001;
                4'd1: dac_reg_rdata = 32'h00001234;
                4'd2: dac_reg_rdata = 32'h00000ABC;
                4'd3: dac_reg_rdata = 32'h00000001;
                default: ;
            endcase
        if (!rst_eth_rx)
            case (eth_reg_address)
                4'd0: eth_reg_rdata = 32'h0000000D;
                default: ;
            endcase
    end

    initial begin
        adc0_requests = 16'd0;
        adc0_writes = 16'd0;
        dac_requests = 16'd0;
        eth_requests = 16'd0;
        eth_writes = 16'd0;
    end

    always @(posedge clk_adc0)
        if (adc0_reg_request && !rst_adc0) begin
            adc0_requests <= adc0_requests + 16'd1;
            if (adc0_reg_write)
                adc0_writes <= adc0_writes + 16'd1;
        end

    always @(posedge clk_dac)
        if (dac_reg_request && !rst_dac)
            dac_requests <= dac_requests + 16'd1;

    always @(posedge clk_eth_rx)
        if (eth_reg_request && !rst_eth_rx) begin
            eth_requests <= eth_requests + 16'd1;
            if (eth_reg_write)
                eth_writes <= eth_writes + 16'd1;
        end

    host_block #(
        .STARTUP_CYCLES(STARTUP_CYCLES)
    ) dut (
        .qspi_sck(qspi_sck),
        .qspi_cs_n(qspi_cs_n),
        .qspi_io_in(qspi_io_in),
        .qspi_io_out(qspi_io_out),
        .qspi_io_oe(qspi_io_oe),
        .clk_sys(clk_sys),
        .clk_adc0(clk_adc0),
        .clk_adc1(clk_adc1),
        .clk_dac(clk_dac),
        .clk_eth_rx(clk_eth_rx),
        .power_on(power_on),
        .sys_pll_locked(sys_pll_locked),
        .dac_pll_locked(dac_pll_locked),
        .clock_present(clock_present),
        .rst_power_on(),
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
        // The inputs that no longer have a use are tied to values that would
        // refuse every START and every window read if they were still read.
        .mdio_busy(1'b1),
        .mdio_read_done(1'b1),
        .mdio_read_data(16'hDEAD),
        .snap_arm(snap_arm),
        .snap_trigger(snap_trigger),
        .snap_source(snap_source),
        .snap_post(snap_post),
        .snap_armed(1'b1),
        .snap_triggered(1'b0),
        .snap_done(1'b0),
        .snap_start(14'h3FFF),
        .snap_read(),
        .snap_address(),
        .snap_rdata(32'hDEADBEEF),
        .snap_ready(1'b1),
        .ingress_gray(ingress_gray_out),
        .egress_events(egress_events),
        .rs_codeword(rs_codeword),
        .rs_corrected_0(rs_corrected_0),
        .rs_corrected_1(rs_corrected_1),
        .rs_uncorrectable(rs_uncorrectable),
        .rls_counts(rls_counts),
        .acq_events(acq_events),
        .sample_overflows(sample_overflows),
        .transmit_gray(transmit_gray),
        .adc0_deskew(adc0_deskew),
        .adc0_deskew_load(adc0_deskew_load),
        .adc1_deskew(adc1_deskew),
        .adc1_deskew_load(adc1_deskew_load),
        .dac_trim(dac_trim),
        .adc0_reg_request(adc0_reg_request),
        .adc0_reg_write(adc0_reg_write),
        .adc0_reg_address(adc0_reg_address),
        .adc0_reg_wdata(adc0_reg_wdata),
        .adc0_reg_rdata(adc0_reg_rdata),
        .adc1_reg_request(adc1_reg_request),
        .adc1_reg_write(adc1_reg_write),
        .adc1_reg_address(adc1_reg_address),
        .adc1_reg_wdata(adc1_reg_wdata),
        .adc1_reg_rdata(adc1_reg_rdata),
        .dac_reg_request(dac_reg_request),
        .dac_reg_write(dac_reg_write),
        .dac_reg_address(dac_reg_address),
        .dac_reg_wdata(dac_reg_wdata),
        .dac_reg_rdata(dac_reg_rdata),
        .eth_reg_request(eth_reg_request),
        .eth_reg_write(eth_reg_write),
        .eth_reg_address(eth_reg_address),
        .eth_reg_wdata(eth_reg_wdata),
        .eth_reg_rdata(eth_reg_rdata),
        .pair_valid(pair_valid),
        .pair_i0(pair_i0),
        .pair_q0(pair_q0),
        .pair_i1(pair_i1),
        .pair_q1(pair_q1),
        .frame_found(frame_found),
        .eth_mdc(eth_mdc),
        .eth_mdio_out(eth_mdio_out),
        .eth_mdio_oe(eth_mdio_oe),
        .eth_mdio_in(eth_mdio)
    );
endmodule
