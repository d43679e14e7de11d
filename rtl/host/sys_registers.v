// Register block in clk_sys: system, resets and clocks, interrupt, converter
// lines, PHY management, acquisition and RLS settings, deskew taps, DAC trim,
// counters, snapshot control and the snapshot window. Control registers are
// reset by power-on alone. Status bits, pulses and counters are reset with
// clk_sys.
// Every local register answers one cycle after its request. FIR_DATA reads
// and snapshot window reads wait for their RAMs.
module sys_registers #(
    parameter STARTUP_CYCLES = 1250000,
    parameter FIR_READ_LATENCY = 2
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        rst_power_on,

    // register bus
    input  wire        bus_request,
    input  wire        bus_write,
    input  wire [15:0] bus_address,
    input  wire [31:0] bus_wdata,
    input  wire        bus_cancel,
    output wire        bus_ack,
    output wire [2:0]  bus_code,
    output wire [31:0] bus_rdata,
    input  wire        host_write_failed,

    // resets and clocks
    output reg  [3:0]  reset_hold,
    output reg         reset_sys_write,
    output reg         reset_host_write,
    output reg  [11:0] reset_cause_clear,
    input  wire [11:0] reset_cause,
    input  wire [3:0]  domain_in_reset,
    input  wire [3:0]  clock_present,
    input  wire        dac_pll_locked,
    input  wire [3:0]  clock_lost,

    // unit status
    input  wire [3:0]  acq_state,
    input  wire [3:0]  acq_restart_state,
    input  wire        fade,
    input  wire        loss_of_signal,
    input  wire [1:0]  carrier_locked,
    input  wire        rgmii_link,
    input  wire        dac_started,

    // acquisition, RLS and carrier settings
    output reg         acq_manual,
    output reg         acq_restart,
    output reg  [1:0]  acq_carrier_mode,
    output reg         acq_rls_enable,
    output reg         acq_rls_init,
    output reg  [3:0]  rls_k,
    output reg  [5:0]  rls_e_delta,
    output reg  [5:0]  rls_e_limit,
    output reg  [15:0] rls_floor,
    output reg  [15:0] carrier_gain,
    output reg  [15:0] carrier_lock_on,
    output reg  [15:0] carrier_lock_off,

    // FIR coefficient banks
    input  wire        symbol_strobe,
    output wire        fir_swap_latch,
    output wire        fir_active_bank,
    output wire        coef_write,
    output wire        coef_read,
    output wire [5:0]  coef_address,
    output wire [31:0] coef_wdata,
    input  wire [31:0] coef_rdata,

    // deskew taps, five lanes of 7 bits per ADC, FCO lane on top
    output reg  [34:0] deskew_adc0,
    output reg  [34:0] deskew_adc1,
    output reg  [1:0]  deskew_write,

    // DAC gearbox trim in bits
    output reg  [2:0]  dac_trim,

    // converter and PHY lines, lights, interrupt
    output reg  [1:0]  adc_pdn,
    output reg         dac_reset_n,
    output reg         dac_txen,
    output reg         eth_rst_n,
    output reg  [3:0]  led,
    output reg         host_irq_n,

    // MDIO
    output reg  [4:0]  mdio_register,
    output reg  [4:0]  mdio_phy,
    output reg         mdio_read,
    output reg         mdio_start,
    output wire [15:0] mdio_write_data,
    input  wire        mdio_busy,
    input  wire        mdio_read_done,
    input  wire [15:0] mdio_read_data,

    // snapshot
    output reg         snap_arm,
    output reg         snap_trigger,
    output reg  [1:0]  snap_source,
    output reg  [14:0] snap_post,
    input  wire        snap_armed,
    input  wire        snap_triggered,
    input  wire        snap_done,
    input  wire [13:0] snap_start,
    output reg         snap_read,
    output reg  [14:0] snap_address,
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
    output wire        los_entry
);
    localparam [2:0] CODE_NONE = 3'd0;
    localparam [2:0] CODE_UNMAPPED = 3'd3;
    localparam [2:0] CODE_BUSY = 3'd4;
    localparam [2:0] CODE_RANGE = 3'd5;

    localparam [7:0] RESET_CTRL = 8'h04;
    localparam [7:0] RESET_CAUSE = 8'h06;
    localparam [7:0] CLOCK_LOSS = 8'h08;
    localparam [7:0] IRQ_STATUS = 8'h09;
    localparam [7:0] IRQ_ENABLE = 8'h0A;
    localparam [7:0] CONTROL_LINES = 8'h0B;
    localparam [7:0] MDIO_CTRL = 8'h0C;
    localparam [7:0] MDIO_DATA = 8'h0D;
    localparam [7:0] COUNTER_CTRL = 8'h10;
    localparam [7:0] ACQ_CTRL = 8'h20;
    localparam [7:0] RLS_K = 8'h21;
    localparam [7:0] RLS_EXP = 8'h22;
    localparam [7:0] RLS_FLOOR = 8'h23;
    localparam [7:0] CARRIER_GAIN = 8'h24;
    localparam [7:0] CARRIER_LOCK = 8'h25;
    localparam [7:0] SNAP_CTRL = 8'hC0;
    localparam [7:0] SNAP_POST = 8'hC1;
    localparam [7:0] SNAP_STATUS = 8'hC2;
    localparam [15:0] DAC_TRIM = 16'h0124;

    localparam [31:0] ID_VALUE = 32'h42524D01;
    localparam [31:0] FEATURES_VALUE = 32'h00100010;
    localparam [14:0] SNAP_DEPTH = 15'd16384;
    localparam [3:0] TRACKING = 4'd9;
    localparam STARTUP_BITS = $clog2(STARTUP_CYCLES + 1);

    // The bus presents address, direction and data two cycles ahead of the
    // request. A local copy of them feeds the decode, so the fanout of the
    // bus registers stays small.
    reg [15:0] held_address;
    reg held_write;
    reg [31:0] held_data;

    always @(posedge clk) begin
        held_address <= bus_address;
        held_write <= bus_write;
        held_data <= bus_wdata;
    end

    wire window = held_address[15];
    wire [7:0] register = held_address[7:0];
    reg decoded_fir;
    wire fir_space = decoded_fir;

    // status from other domains
    wire rgmii_link_sys;
    wire dac_started_sys;

    host_sync #(.WIDTH(2)) status_sync (
        .clk(clk),
        .in({dac_started, rgmii_link}),
        .out({dac_started_sys, rgmii_link_sys})
    );

    // status registers
    reg [7:0] irq_status;
    reg [7:0] irq_enable;
    reg [3:0] clock_loss;
    reg [4:0] control_lines;
    reg [15:0] mdio_data;

    // counters
    reg counter_latch;
    reg counter_latch_clear;
    wire [159:0] counter_data;
    wire [143:0] increment;

    // Mapped addresses of 0x0000 to 0x00FF outside the FIR registers, as a
    // table so that the decode is a single lookup on the address
    function [255:0] mapped_table;
        input unused;
        integer a;
        begin
            mapped_table = 256'h0;
            for (a = 0; a < 256; a = a + 1)
                mapped_table[a] = (a <= 'h0D && a != 'h03) || a == 'h10 || (a >= 'h20 && a <= 'h26) ||
                                  (a >= 'h40 && a <= 'h44) || (a >= 'h48 && a <= 'h4C) ||
                                  (a >= 'h80 && a <= 'hA3) || (a >= 'hC0 && a <= 'hC2);
        end
    endfunction

    localparam [255:0] MAPPED = mapped_table(1'b0);

    // First decode stage, from the bus itself: the lookup, the registers
    // with checks and the fields outside their ranges, registered beside the
    // local copy of the request. DAC_TRIM (0x0124) shares its low byte with
    // CARRIER_GAIN, so the lookup, the gain check and the register writes
    // keep the two apart by bit 8.
    wire [7:0] bus_register = bus_address[7:0];
    wire bus_low = !bus_address[15] && !bus_address[8];
    wire bus_trim = bus_address == DAC_TRIM;
    reg decoded_mapped;
    reg decoded_trim;
    reg [6:0] decoded_checked;
    reg [6:0] data_outside;
    reg [9:0] decoded_deskew;
    integer lane;

    always @(posedge clk) begin
        decoded_fir <= !bus_address[15] && bus_register[7:2] == 6'b0011_00;
        decoded_mapped <= (bus_low && bus_register[7:2] != 6'b0011_00 && MAPPED[bus_register]) || bus_trim;
        decoded_trim <= bus_trim;
        decoded_checked <= {bus_trim, bus_register == SNAP_POST, bus_low && bus_register == CARRIER_GAIN,
                            bus_register == RLS_EXP, bus_register == RLS_K, bus_register == ACQ_CTRL,
                            bus_register == MDIO_CTRL};
        for (lane = 0; lane < 5; lane = lane + 1) begin
            decoded_deskew[lane] <= !bus_address[15] && bus_register == {5'b01000, lane[2:0]};
            decoded_deskew[5 + lane] <= !bus_address[15] && bus_register == {5'b01001, lane[2:0]};
        end
        data_outside <= {bus_wdata[2:0] > 3'd4,
                         bus_wdata[14:0] == 15'd0 || bus_wdata[14:0] > SNAP_DEPTH,
                         bus_wdata[3:0] > 4'd12 || bus_wdata[7:4] > 4'd12 ||
                         bus_wdata[11:8] > 4'd12 || bus_wdata[15:12] > 4'd12,
                         bus_wdata[13:12] == 2'b01,
                         bus_wdata[3:0] < 4'd4,
                         bus_wdata[3:2] == 2'd3,
                         bus_wdata[16]};
    end

    // second stage: START while BUSY, and a field out of its range
    wire mapped = decoded_mapped;
    wire busy = decoded_checked[0] && data_outside[0] && mdio_busy;
    wire out_of_range = |(decoded_checked[6:1] & data_outside[6:1]);
    wire [2:0] check = !held_write ? CODE_NONE : busy ? CODE_BUSY : out_of_range ? CODE_RANGE : CODE_NONE;

    // Read values, one group of sixteen addresses each. The system and
    // acquisition groups are picked in two steps, a word of each quarter by
    // the bus address and then the quarter by the local copy, so that each
    // step stays within a few LUT levels.
    wire [511:0] system_words = {
        64'h0, {16'h0, mdio_data}, {mdio_busy, 20'h0, mdio_read, mdio_phy, mdio_register},
        {27'h0, control_lines}, {24'h0, irq_enable}, {24'h0, irq_status}, {28'h0, clock_loss},
        {27'h0, dac_pll_locked, clock_present}, {20'h0, reset_cause}, {26'h0, domain_in_reset, 2'b00},
        {26'h0, reset_hold, 2'b00},
        32'h0, {22'h0, dac_started_sys, rgmii_link_sys, carrier_locked, fade, acq_manual, acq_state},
        FEATURES_VALUE, ID_VALUE};
    wire [511:0] acq_words = {
        288'h0, {20'h0, acq_restart_state, 4'h0, acq_state}, {carrier_lock_off, carrier_lock_on},
        {16'h0, carrier_gain}, {16'h0, rls_floor}, {18'h0, rls_e_limit, 2'b00, rls_e_delta}, {28'h0, rls_k},
        {26'h0, 1'b0, acq_rls_enable, acq_carrier_mode, 1'b0, acq_manual}};
    reg [127:0] system_quarters;
    reg [127:0] acq_quarters;

    genvar q;
    generate
        for (q = 0; q < 4; q = q + 1) begin : quarter
            wire [127:0] system_four = system_words[128*q +: 128];
            wire [127:0] acq_four = acq_words[128*q +: 128];

            always @(posedge clk) begin
                system_quarters[32*q +: 32] <= system_four[{bus_address[1:0], 5'd0} +: 32];
                acq_quarters[32*q +: 32] <= acq_four[{bus_address[1:0], 5'd0} +: 32];
            end
        end
    endgenerate

    wire [31:0] system_value = system_quarters[{register[3:2], 5'd0} +: 32];
    wire [31:0] acq_value = acq_quarters[{register[3:2], 5'd0} +: 32];
    // The deskew tap is picked like the words above, each tap padded to eight
    // bits, one of four by the bus address and then the quarter by the copy.
    wire [127:0] deskew_words = {
        24'h0, 1'b0, deskew_adc1[34:28], 1'b0, deskew_adc1[27:21], 1'b0, deskew_adc1[20:14],
        1'b0, deskew_adc1[13:7], 1'b0, deskew_adc1[6:0],
        24'h0, 1'b0, deskew_adc0[34:28], 1'b0, deskew_adc0[27:21], 1'b0, deskew_adc0[20:14],
        1'b0, deskew_adc0[13:7], 1'b0, deskew_adc0[6:0]};
    reg [27:0] deskew_quarters;

    generate
        for (q = 0; q < 4; q = q + 1) begin : deskew_quarter
            wire [31:0] deskew_four = deskew_words[32*q +: 32];

            always @(posedge clk)
                deskew_quarters[7*q +: 7] <= deskew_four[{bus_address[1:0], 3'd0} +: 7];
        end
    endgenerate

    wire [31:0] deskew_value = {25'h0, deskew_quarters[7*register[3:2] +: 7]};
    reg [31:0] snap_value;

    always @*
        case (register[3:0])
            SNAP_CTRL[3:0]: snap_value = {28'h0, snap_source, 2'b00};
            SNAP_POST[3:0]: snap_value = {17'h0, snap_post};
            SNAP_STATUS[3:0]: snap_value = {2'b00, snap_start, 13'h0, snap_done, snap_triggered, snap_armed};
            default: snap_value = 32'h0;
        endcase

    // The decode, the checks and each group's read value are registered in
    // the cycle before the request. Only the group select and the request
    // itself are left on the paths of the request cycle.
    reg mapped_early;
    reg [2:0] check_early;
    reg write_armed;
    reg [3:0] group;
    reg [31:0] system_early;
    reg [31:0] acq_early;
    reg [31:0] deskew_early;
    reg [31:0] snap_early;
    reg trim_early;
    reg [2:0] counter_group;

    always @(posedge clk) begin
        mapped_early <= mapped;
        check_early <= check;
        write_armed <= held_write && mapped && !busy && !out_of_range;
        group <= register[7:4];
        system_early <= system_value;
        acq_early <= acq_value;
        deskew_early <= deskew_value;
        snap_early <= snap_value;
        trim_early <= decoded_trim;
        counter_group <= register[5:3];
    end

    reg [31:0] read_value;

    always @*
        if (trim_early)
            read_value = {29'h0, dac_trim};
        else
            case (group)
                4'h0: read_value = system_early;
                4'h2: read_value = acq_early;
                4'h4: read_value = deskew_early;
                4'h8, 4'h9, 4'hA: read_value = counter_data[32*counter_group +: 32];
                4'hC: read_value = snap_early;
                default: read_value = 32'h0;
            endcase

    wire write_ok = bus_request && write_armed;

    // control registers
    integer written;

    always @(posedge clk)
        if (rst_power_on) begin
            reset_hold <= 4'h0;
            irq_enable <= 8'h00;
            control_lines <= 5'h08;
            mdio_register <= 5'd0;
            mdio_phy <= 5'd0;
            mdio_read <= 1'b0;
            mdio_data <= 16'h0;
            acq_manual <= 1'b0;
            acq_carrier_mode <= 2'd0;
            acq_rls_enable <= 1'b0;
            rls_k <= 4'd6;
            rls_e_delta <= 6'd6;
            rls_e_limit <= 6'd10;
            rls_floor <= 16'h0400;
            carrier_gain <= 16'h6887;
            carrier_lock_on <= 16'h0500;
            carrier_lock_off <= 16'h0640;
            snap_source <= 2'd0;
            snap_post <= 15'h2000;
            deskew_adc0 <= 35'h0;
            deskew_adc1 <= 35'h0;
            dac_trim <= 3'd0;
        end else begin
            if (write_ok && decoded_trim)
                dac_trim <= held_data[2:0];
            else if (write_ok)
                case (register)
                    RESET_CTRL: reset_hold <= held_data[5:2];
                    IRQ_ENABLE: irq_enable <= held_data[7:0];
                    CONTROL_LINES: control_lines <= held_data[4:0];
                    MDIO_CTRL: begin
                        mdio_register <= held_data[4:0];
                        mdio_phy <= held_data[9:5];
                        mdio_read <= held_data[10];
                    end
                    MDIO_DATA: mdio_data <= held_data[15:0];
                    ACQ_CTRL: begin
                        acq_manual <= held_data[0];
                        acq_carrier_mode <= held_data[3:2];
                        acq_rls_enable <= held_data[4];
                    end
                    RLS_K: rls_k <= held_data[3] ? 4'd8 : held_data[3:0];
                    RLS_EXP: begin
                        rls_e_delta <= held_data[5:0];
                        rls_e_limit <= held_data[13:8];
                    end
                    RLS_FLOOR: rls_floor <= held_data[15:0];
                    CARRIER_GAIN: carrier_gain <= held_data[15:0];
                    CARRIER_LOCK: begin
                        carrier_lock_on <= held_data[15:0];
                        carrier_lock_off <= held_data[31:16];
                    end
                    SNAP_CTRL: snap_source <= held_data[3:2];
                    SNAP_POST: snap_post <= held_data[14:0];
                    default: ;
                endcase

            // deskew taps, decoded a cycle ahead
            for (written = 0; written < 5; written = written + 1) begin
                if (write_ok && decoded_deskew[written])
                    deskew_adc0[7*written +: 7] <= held_data[6:0];
                if (write_ok && decoded_deskew[5 + written])
                    deskew_adc1[7*written +: 7] <= held_data[6:0];
            end
            if (mdio_read_done)
                mdio_data <= mdio_read_data;
        end

    assign mdio_write_data = mdio_data;

    // write pulses
    always @(posedge clk)
        if (rst) begin
            acq_restart <= 1'b0;
            acq_rls_init <= 1'b0;
            reset_sys_write <= 1'b0;
            reset_host_write <= 1'b0;
            reset_cause_clear <= 12'h000;
            mdio_start <= 1'b0;
            snap_arm <= 1'b0;
            snap_trigger <= 1'b0;
            counter_latch <= 1'b0;
            counter_latch_clear <= 1'b0;
            deskew_write <= 2'b00;
        end else begin
            acq_restart <= write_ok && register == ACQ_CTRL && held_data[1];
            acq_rls_init <= write_ok && register == ACQ_CTRL && held_data[5] && held_data[0];
            reset_sys_write <= write_ok && register == RESET_CTRL && held_data[0];
            reset_host_write <= write_ok && register == RESET_CTRL && held_data[1];
            reset_cause_clear <= write_ok && register == RESET_CAUSE ? held_data[11:0] : 12'h000;
            mdio_start <= write_ok && register == MDIO_CTRL && held_data[16];
            snap_arm <= write_ok && register == SNAP_CTRL && held_data[0];
            snap_trigger <= write_ok && register == SNAP_CTRL && held_data[1];
            counter_latch <= write_ok && register == COUNTER_CTRL && held_data[0];
            counter_latch_clear <= write_ok && register == COUNTER_CTRL && held_data[1];
            deskew_write <= {write_ok && |decoded_deskew[9:5], write_ok && |decoded_deskew[4:0]};
        end

    // interrupt and clock-loss status
    wire fir_swap_done;
    reg snap_done_last;
    wire [7:0] irq_events = {host_write_failed, fir_swap_done, snap_done && !snap_done_last,
                             egress_events[2], |rs_uncorrectable, |clock_lost,
                             acq_events[1], los_entry};
    wire [7:0] irq_clear = write_ok && register == IRQ_STATUS ? held_data[7:0] : 8'h00;
    wire [3:0] loss_clear = write_ok && register == CLOCK_LOSS ? held_data[3:0] : 4'h0;

    // Loss of signal is entered on the controller's own decision or at once on an ADC clock loss,
    // which sets the status without an event, so the entry is taken from the status itself.
    reg los_last;

    always @(posedge clk)
        if (rst) los_last <= 1'b0;
        else los_last <= loss_of_signal;

    assign los_entry = loss_of_signal && !los_last;

    always @(posedge clk)
        if (rst) begin
            irq_status <= 8'h00;
            clock_loss <= 4'h0;
            snap_done_last <= 1'b0;
            led <= 4'h0;
            host_irq_n <= 1'b1;
        end else begin
            irq_status <= (irq_status & ~irq_clear) | irq_events;
            clock_loss <= (clock_loss & ~loss_clear) | clock_lost;
            snap_done_last <= snap_done;
            led <= {|clock_loss, rgmii_link_sys, loss_of_signal, acq_state == TRACKING};
            host_irq_n <= ~|(irq_status & irq_enable);
        end

    // converter and PHY lines, resets held for 10 ms after power-on
    reg [STARTUP_BITS-1:0] startup_count;
    reg started;

    always @(posedge clk)
        if (rst_power_on) begin
            startup_count <= {STARTUP_BITS{1'b0}};
            started <= 1'b0;
            adc_pdn <= 2'b00;
            dac_reset_n <= 1'b0;
            dac_txen <= 1'b0;
            eth_rst_n <= 1'b0;
        end else begin
            if (!rst && !started) begin
                if (startup_count == STARTUP_CYCLES - 1)
                    started <= 1'b1;
                startup_count <= startup_count + 1'b1;
            end
            adc_pdn <= control_lines[1:0];
            dac_reset_n <= started && !control_lines[2];
            dac_txen <= control_lines[3];
            eth_rst_n <= started && !control_lines[4];
        end

    // ingress events cross as 4-bit Gray counts
    wire [19:0] ingress_gray_sys;
    reg [19:0] ingress_last;
    wire [19:0] ingress_count;

    host_sync #(.WIDTH(20)) ingress_sync (
        .clk(clk),
        .in(ingress_gray),
        .out(ingress_gray_sys)
    );

    genvar k;
    generate
        for (k = 0; k < 5; k = k + 1) begin : ingress
            wire [3:0] gray = ingress_gray_sys[4*k +: 4];
            assign ingress_count[4*k +: 4] = {gray[3], ^gray[3:2], ^gray[3:1], ^gray[3:0]};
            assign increment[4*k +: 4] = domain_in_reset[3] ? 4'd0 : ingress_count[4*k +: 4] - ingress_last[4*k +: 4];
        end
    endgenerate

    // Follow the counts while the RGMII receive domain is in reset, so that
    // its counters going back to zero are not counted as events.
    always @(posedge clk)
        ingress_last <= ingress_count;

    // The unmixer's 16-bit counts are extended by their differences. They
    // step by one at most per strobe, so the low four bits carry every step.
    reg [15:0] rls_last;

    always @(posedge clk)
        rls_last <= {rls_counts[48 +: 4], rls_counts[32 +: 4], rls_counts[16 +: 4], rls_counts[0 +: 4]};

    generate
        for (k = 0; k < 4; k = k + 1) begin : rls
            assign increment[60 + 4*k +: 4] = rls_counts[16*k +: 4] - rls_last[4*k +: 4];
        end
    endgenerate

    assign increment[20 +: 20] = {3'd0, egress_events[4], 3'd0, egress_events[3], 3'd0, egress_events[2],
                                  3'd0, egress_events[1], 3'd0, egress_events[0]};
    assign increment[40 +: 20] = {3'd0, rs_uncorrectable[1], 3'd0, rs_uncorrectable[0],
                                  rs_corrected_1, rs_corrected_0, 3'd0, rs_codeword};
    assign increment[76 +: 28] = {3'd0, acq_events[6], 3'd0, acq_events[5], 3'd0, acq_events[4],
                                  3'd0, acq_events[3], 3'd0, acq_events[2], 3'd0, acq_events[1],
                                  3'd0, los_entry};
    assign increment[104 +: 16] = {3'd0, clock_lost[3], 3'd0, clock_lost[2], 3'd0, clock_lost[1],
                                   3'd0, clock_lost[0]};

    // The sample FIFOs' drop count is extended by its differences like the RLS counts, and the
    // egress's cut frames and format errors step like its other counts.
    reg [3:0] overflows_last;

    always @(posedge clk)
        overflows_last <= sample_overflows;

    assign increment[120 +: 4] = sample_overflows - overflows_last;
    assign increment[124 +: 8] = {3'd0, egress_events[6], 3'd0, egress_events[5]};

    // transmit chain restarts and errors, 4-bit Gray counts from clk_dac that are never reset
    wire [11:0] transmit_gray_sys;
    reg [11:0] transmit_last;
    wire [11:0] transmit_count;

    host_sync #(.WIDTH(12)) transmit_sync (
        .clk(clk),
        .in(transmit_gray),
        .out(transmit_gray_sys)
    );

    generate
        for (k = 0; k < 3; k = k + 1) begin : transmit
            wire [3:0] gray = transmit_gray_sys[4*k +: 4];
            assign transmit_count[4*k +: 4] = {gray[3], ^gray[3:2], ^gray[3:1], ^gray[3:0]};
            assign increment[132 + 4*k +: 4] = transmit_count[4*k +: 4] - transmit_last[4*k +: 4];
        end
    endgenerate

    always @(posedge clk)
        transmit_last <= transmit_count;

    counter_bank #(.COUNT(36)) counters (
        .clk(clk),
        .rst(rst),
        .increment(increment),
        .latch(counter_latch),
        .latch_clear(counter_latch_clear),
        .read_index(register[2:0]),
        .read_data(counter_data)
    );

    // FIR coefficient port
    wire fir_ack;
    wire [2:0] fir_code;
    wire [31:0] fir_rdata;

    fir_coef_port #(.READ_LATENCY(FIR_READ_LATENCY)) fir (
        .clk(clk),
        .rst(rst),
        .rst_power_on(rst_power_on),
        .request(bus_request && fir_space),
        .write(held_write),
        .register(register[1:0]),
        .wdata(held_data),
        .cancel(bus_cancel),
        .ack(fir_ack),
        .code(fir_code),
        .rdata(fir_rdata),
        .symbol_strobe(symbol_strobe),
        .swap_latch(fir_swap_latch),
        .swap_done(fir_swap_done),
        .active_bank(fir_active_bank),
        .coef_write(coef_write),
        .coef_read(coef_read),
        .coef_address(coef_address),
        .coef_wdata(coef_wdata),
        .coef_rdata(coef_rdata)
    );

    // bus answer of the local registers and the snapshot window
    reg local_ack;
    reg [2:0] local_code;
    reg [31:0] local_rdata;
    reg snap_waiting;

    always @(posedge clk)
        if (rst || bus_cancel) begin
            local_ack <= 1'b0;
            local_code <= CODE_NONE;
            local_rdata <= 32'h0;
            snap_waiting <= 1'b0;
            snap_read <= 1'b0;
        end else begin
            local_ack <= 1'b0;
            local_code <= CODE_NONE;
            local_rdata <= 32'h0;
            snap_read <= 1'b0;
            if (snap_waiting) begin
                if (snap_ready) begin
                    local_ack <= 1'b1;
                    local_rdata <= snap_rdata;
                    snap_waiting <= 1'b0;
                end
            end else if (bus_request && window) begin
                if (held_write)
                    local_ack <= 1'b1;
                else if (snap_armed && !snap_done) begin
                    local_ack <= 1'b1;
                    local_code <= CODE_BUSY;
                end else begin
                    snap_read <= 1'b1;
                    snap_address <= held_address[14:0];
                    snap_waiting <= 1'b1;
                end
            end else if (bus_request && !fir_space) begin
                local_ack <= 1'b1;
                if (!mapped_early)
                    local_code <= CODE_UNMAPPED;
                else begin
                    local_code <= check_early;
                    if (!held_write)
                        local_rdata <= read_value;
                end
            end
        end

    assign bus_ack = local_ack | fir_ack;
    assign bus_code = local_code | fir_code;
    assign bus_rdata = local_rdata | fir_rdata;
endmodule
