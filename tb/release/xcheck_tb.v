// Four-state run of bedrock_top from power-up: no unknown on a control output after reset
`timescale 1ns / 1fs
module xcheck_tb;
    parameter real RUN_US = 40.0;
    parameter real HOLD_US = 2.0;

    // Board clocks, the Ethernet receive clock 100 ppm off the reference
    reg ref_clk = 1'b0;
    reg dac_clk = 1'b0;
    reg eth_rxc = 1'b0;
    always #4.0 ref_clk = !ref_clk;
    always #6.25 dac_clk = !dac_clk;
    always #4.0004 eth_rxc = !eth_rxc;

    wire adc0_dco, adc0_fco, adc1_dco, adc1_fco;
    wire [3:0] adc0_d, adc1_d;

    adc_model #(.BRANCH(0)) adc0 (.enable(1'b1), .dco(adc0_dco), .fco(adc0_fco), .data(adc0_d));
    adc_model #(.BRANCH(1)) adc1 (.enable(1'b1), .dco(adc1_dco), .fco(adc1_fco), .data(adc1_d));

    // Idle host and PHY with the board's pull-ups
    wire [3:0] qspi_io;
    wire eth_mdio;
    pullup (qspi_io[0]);
    pullup (qspi_io[1]);
    pullup (qspi_io[2]);
    pullup (qspi_io[3]);
    pullup (eth_mdio);

    wire [3:0] dac0_d, dac1_d, eth_txd, led;
    wire [1:0] adc_pdn;
    wire dac0_bclk, dac1_bclk, eth_txc, eth_tx_ctl, eth_mdc, eth_rst_n, host_irq_n, dac_reset_n, dac_txen;

    bedrock_top dut (
        .adc0_dco(adc0_dco), .adc0_fco(adc0_fco), .adc0_d(adc0_d),
        .adc1_dco(adc1_dco), .adc1_fco(adc1_fco), .adc1_d(adc1_d),
        .dac_clk(dac_clk), .dac0_d(dac0_d), .dac0_bclk(dac0_bclk), .dac1_d(dac1_d), .dac1_bclk(dac1_bclk),
        .ref_clk(ref_clk),
        .eth_rxc(eth_rxc), .eth_rx_ctl(1'b0), .eth_rxd(4'd0),
        .eth_txc(eth_txc), .eth_tx_ctl(eth_tx_ctl), .eth_txd(eth_txd),
        .eth_mdc(eth_mdc), .eth_mdio(eth_mdio), .eth_rst_n(eth_rst_n),
        .qspi_sck(1'b0), .qspi_cs_n(1'b1), .qspi_io(qspi_io), .host_irq_n(host_irq_n),
        .adc_pdn(adc_pdn), .dac_reset_n(dac_reset_n), .dac_txen(dac_txen), .led(led)
    );

    // Watched signals: every port, then the resets, strobes and handshakes between the units
    localparam COUNT = 52;
    wire [COUNT-1:0] unknown = {
        ^dac0_d === 1'bx, ^dac1_d === 1'bx, dac0_bclk === 1'bx || dac0_bclk === 1'bz,
        dac1_bclk === 1'bx || dac1_bclk === 1'bz, eth_txc === 1'bx || eth_txc === 1'bz,
        eth_tx_ctl === 1'bx || eth_tx_ctl === 1'bz, ^eth_txd === 1'bx, eth_mdc === 1'bx || eth_mdc === 1'bz,
        eth_mdio === 1'bx, eth_rst_n === 1'bx || eth_rst_n === 1'bz, ^qspi_io === 1'bx,
        host_irq_n === 1'bx || host_irq_n === 1'bz, ^adc_pdn === 1'bx, dac_reset_n === 1'bx || dac_reset_n === 1'bz,
        dac_txen === 1'bx || dac_txen === 1'bz, ^led === 1'bx,
        ^dut.rst_sys === 1'bx, ^dut.rst_adc0 === 1'bx, ^dut.rst_adc1 === 1'bx, ^dut.rst_dac === 1'bx,
        ^dut.rst_eth_rx === 1'bx, ^dut.domain_in_reset === 1'bx, ^dut.rst_unit === 1'bx,
        ^dut.clock_present === 1'bx, ^dut.sys_pll_locked === 1'bx, ^dut.dac_pll_locked === 1'bx,
        ^dut.symbol_strobe === 1'bx, ^dut.pair_valid === 1'bx, ^dut.pair_ready === 1'bx,
        ^dut.adc0_valid === 1'bx, ^dut.adc1_valid === 1'bx, ^dut.slip_request === 1'bx,
        ^dut.dac_take === 1'bx, ^dut.dac_present === 1'bx, ^dut.tx_pair_valid === 1'bx,
        ^dut.tracker_locked === 1'bx, ^dut.decoded_valid === 1'bx, ^dut.decoded_start === 1'bx,
        ^dut.z_valid === 1'bx, ^dut.z_strobe === 1'bx, ^dut.x_valid === 1'bx, ^dut.demap_valid === 1'bx,
        ^dut.demap_start === 1'bx, ^dut.um_valid === 1'bx, ^dut.um_enable === 1'bx,
        ^dut.reference_valid === 1'bx, ^dut.y_valid === 1'bx, ^dut.symbol_valid === 1'bx,
        ^dut.position_valid === 1'bx, ^dut.carrier_locked === 1'bx, ^dut.acq_state === 1'bx,
        ^dut.loss_of_signal === 1'bx
    };
    reg [24*8-1:0] names [0:COUNT-1];
    initial begin
        names[0] = "dac0_d";
        names[1] = "dac1_d";
        names[2] = "dac0_bclk";
        names[3] = "dac1_bclk";
        names[4] = "eth_txc";
        names[5] = "eth_tx_ctl";
        names[6] = "eth_txd";
        names[7] = "eth_mdc";
        names[8] = "eth_mdio";
        names[9] = "eth_rst_n";
        names[10] = "qspi_io";
        names[11] = "host_irq_n";
        names[12] = "adc_pdn";
        names[13] = "dac_reset_n";
        names[14] = "dac_txen";
        names[15] = "led";
        names[16] = "rst_sys";
        names[17] = "rst_adc0";
        names[18] = "rst_adc1";
        names[19] = "rst_dac";
        names[20] = "rst_eth_rx";
        names[21] = "domain_in_reset";
        names[22] = "rst_unit";
        names[23] = "clock_present";
        names[24] = "sys_pll_locked";
        names[25] = "dac_pll_locked";
        names[26] = "symbol_strobe";
        names[27] = "pair_valid";
        names[28] = "pair_ready";
        names[29] = "adc0_valid";
        names[30] = "adc1_valid";
        names[31] = "slip_request";
        names[32] = "dac_take";
        names[33] = "dac_present";
        names[34] = "tx_pair_valid";
        names[35] = "tracker_locked";
        names[36] = "decoded_valid";
        names[37] = "decoded_start";
        names[38] = "z_valid";
        names[39] = "z_strobe";
        names[40] = "x_valid";
        names[41] = "demap_valid";
        names[42] = "demap_start";
        names[43] = "um_valid";
        names[44] = "um_enable";
        names[45] = "reference_valid";
        names[46] = "y_valid";
        names[47] = "symbol_valid";
        names[48] = "position_valid";
        names[49] = "carrier_locked";
        names[50] = "acq_state";
        names[51] = "loss_of_signal";
    end

    // Reset release: every domain reset low, and still low HOLD_US later. Samples taken before the
    // resets rose again are dropped.
    wire released = dut.rst_sys === 1'b0 && dut.rst_adc0 === 1'b0 && dut.rst_adc1 === 1'b0 &&
        dut.rst_dac === 1'b0 && dut.rst_eth_rx === 1'b0 && dut.domain_in_reset === 4'd0;
    realtime last_change = 0.0;
    reg [COUNT-1:0] seen = {COUNT{1'b0}};
    realtime first_seen [0:COUNT-1];
    integer samples = 0;
    integer i;

    always @(released) begin
        last_change = $realtime;
        seen = {COUNT{1'b0}};
        samples = 0;
    end

    // Sampled on every edge of either reference clock while the resets are low
    always @(posedge ref_clk or posedge dac_clk)
        if (released) begin
            samples = samples + 1;
            for (i = 0; i < COUNT; i = i + 1)
                if (unknown[COUNT - 1 - i] && !seen[i]) begin
                    seen[i] = 1'b1;
                    first_seen[i] = $realtime;
                end
        end

    // Progress every 5 us
    initial
        forever begin
            #5000.0;
            $display("release-xcheck: %0.0f us simulated", $realtime / 1000.0);
        end

    integer failed;
    initial begin
        #(RUN_US * 1000.0);
        failed = 0;
        if (!released || $realtime - last_change < HOLD_US * 1000.0) begin
            $display("  FAIL release-xcheck: the domain resets were not all low for the last %0.1f us of %0.1f us (rst_sys %b rst_adc0 %b rst_adc1 %b rst_dac %b rst_eth_rx %b domain_in_reset %b)",
                     HOLD_US, RUN_US, dut.rst_sys, dut.rst_adc0, dut.rst_adc1, dut.rst_dac, dut.rst_eth_rx,
                     dut.domain_in_reset);
            $display("release-xcheck: 0 passed, %0d failed", COUNT);
            $finish;
        end
        $display("release-xcheck: every domain out of reset from %0.3f us", last_change / 1000.0);
        for (i = 0; i < COUNT; i = i + 1)
            if (seen[i]) begin
                failed = failed + 1;
                $display("  FAIL release-xcheck: %0s unknown at %0.3f us, %0.3f us after the release", names[i],
                         first_seen[i] / 1000.0, (first_seen[i] - last_change) / 1000.0);
            end
        $display("release-xcheck: %0d signals sampled %0d times from %0.3f to %0.1f us", COUNT, samples,
                 last_change / 1000.0, RUN_US);
        $display("release-xcheck: %0d passed, %0d failed", COUNT - failed, failed);
        $finish;
    end
endmodule
