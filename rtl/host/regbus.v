// Host port's clk_sys side and master of the register bus. A command from the
// SCK side is seen through its request toggle, copied from the hand-over
// registers and issued to one target: the clk_sys register block or the
// bridge of a converter or RGMII domain. Every access ends within TIMEOUT
// cycles, and with code 1 at once if its target domain is or goes into reset.
// The result is held for the SCK side and announced by the answer toggle.
module regbus #(
    parameter TIMEOUT = 16
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        request_toggle,
    input  wire        request_write,
    input  wire [15:0] request_address,
    input  wire [31:0] request_data,
    output reg         answer_toggle,
    output reg         answer_error,
    output reg  [2:0]  answer_code,
    output reg  [31:0] answer_data,

    // [0] clk_adc0, [1] clk_adc1, [2] clk_dac, [3] clk_eth_rx
    input  wire [3:0]  domain_in_reset,

    // [0] clk_sys registers, [1] to [4] domain bridges in the order above
    output reg  [4:0]  bus_select,
    output reg         bus_write,
    output reg  [15:0] bus_address,
    output reg  [31:0] bus_wdata,
    output reg         bus_cancel,
    input  wire        bus_ack,
    input  wire [2:0]  bus_code,
    input  wire [31:0] bus_rdata,

    output reg         write_failed
);
    localparam [2:0] CODE_NONE = 3'd0;
    localparam [2:0] CODE_RESET = 3'd1;
    localparam [2:0] CODE_TIMEOUT = 3'd2;
    localparam [2:0] CODE_UNMAPPED = 3'd3;

    localparam [15:0] HOST_STATUS = 16'h0003;
    localparam [15:0] DAC_TRIM = 16'h0124;

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] DECODE = 2'd1;
    localparam [1:0] ISSUE = 2'd2;
    localparam [1:0] WAIT = 2'd3;

    localparam TIMER_BITS = $clog2(TIMEOUT + 1);

    wire request_seen;

    host_sync request_sync (
        .clk(clk),
        .in(request_toggle),
        .out(request_seen)
    );

    // Address map. DAC_TRIM sits in the DAC window but is held by the clk_sys
    // register block, so it answers in every state of the DAC domain.
    wire trim_hit = bus_address == DAC_TRIM;
    wire sys_space = bus_address[15] || bus_address[15:8] == 8'h00 || trim_hit;
    wire domain_space = bus_address[15:6] == 10'b0000_0001_00 && !trim_hit;
    wire [1:0] domain = bus_address[5:4];
    wire [3:0] domain_select = domain_space ? 4'b0001 << domain : 4'b0000;
    wire host_status_hit = bus_address == HOST_STATUS;

    reg [1:0] state;
    reg seen;
    reg [TIMER_BITS-1:0] timer;

    // The decode is registered and the request goes out a cycle later, so
    // the targets see the address two cycles ahead of their request. The
    // answer of every access, refused or not, is decided in the wait state
    // from registered flags. A domain that was in reset at the decode stays
    // refused even if it leaves reset in the next cycle.
    reg status_access;
    reg unmapped;
    reg refused;
    reg [3:0] target_domain;
    reg [4:0] target_select;
    reg target_in_reset;

    // HOST_STATUS
    reg reset_seen;
    reg write_error;
    reg [2:0] failed_code;
    reg [15:0] failed_address;
    wire [31:0] host_status = {failed_address, 11'h000, failed_code, write_error, reset_seen};
    reg written;
    reg [2:0] written_code;
    reg [15:0] written_address;

    initial begin
        seen = 1'b0;
        answer_toggle = 1'b0;
    end

    // Result of the access in progress. The targets drive zero data except
    // in the cycle of their answer, and with every error code.
    wire finish = state == WAIT && (status_access || unmapped || target_in_reset || bus_ack || timer == TIMEOUT);
    wire [2:0] finish_code = status_access ? CODE_NONE : unmapped ? CODE_UNMAPPED : target_in_reset ? CODE_RESET :
                             bus_ack ? bus_code : CODE_TIMEOUT;
    wire [31:0] finish_data = status_access ? host_status : target_in_reset ? 32'h0 : bus_rdata;

    always @(posedge clk)
        if (rst) begin
            state <= IDLE;
            bus_select <= 5'b00000;
            bus_cancel <= 1'b1;
            write_failed <= 1'b0;
            timer <= {TIMER_BITS{1'b0}};
            reset_seen <= 1'b1;
            write_error <= 1'b0;
            failed_code <= CODE_NONE;
            failed_address <= 16'h0000;
            written <= 1'b0;

            // A command handed over during the reset is refused with code 1.
            // The answer follows the request so that no command is left
            // waiting to be replayed when the reset ends.
            if (request_seen != seen) begin
                seen <= request_seen;
                answer_toggle <= request_seen;
                answer_error <= 1'b1;
                answer_code <= CODE_RESET;
                answer_data <= 32'h0;
            end
        end else begin
            bus_select <= 5'b00000;
            bus_cancel <= 1'b0;
            write_failed <= 1'b0;

            case (state)
                IDLE:
                    if (request_seen != seen) begin
                        seen <= request_seen;
                        bus_write <= request_write;
                        bus_address <= request_address;
                        bus_wdata <= request_data;
                        state <= DECODE;
                    end
                DECODE: begin
                    status_access <= host_status_hit;
                    unmapped <= !sys_space && !domain_space;
                    refused <= |(domain_select & domain_in_reset);
                    target_in_reset <= |(domain_select & domain_in_reset);
                    target_domain <= domain_select;
                    target_select <= {domain_select & ~domain_in_reset, sys_space && !host_status_hit};
                    state <= ISSUE;
                end
                ISSUE: begin
                    target_in_reset <= target_in_reset || |(target_domain & domain_in_reset);
                    bus_select <= target_in_reset ? 5'b00000 : target_select;
                    timer <= {TIMER_BITS{1'b0}};
                    state <= WAIT;
                end
                WAIT: begin
                    // a reset that asserts now ends the access in the next cycle
                    target_in_reset <= target_in_reset || |(target_domain & domain_in_reset);
                    if (!finish)
                        timer <= timer + 1'b1;
                    else if (!bus_ack && !status_access && !unmapped && !refused)
                        bus_cancel <= 1'b1;
                end
            endcase

            // The SCK side reads the answer registers only after the answer
            // toggle matches its request, so they may follow the result
            // during the wait and are final when the toggle flips.
            if (state == WAIT) begin
                answer_error <= finish_code != CODE_NONE;
                answer_code <= finish_code;
                answer_data <= finish_data;
            end
            if (finish) begin
                state <= IDLE;
                answer_toggle <= seen;
            end

            // Write results. A failed write is recorded from registered
            // copies a cycle after its end, off the path from the targets'
            // answer, and the next command cannot reach HOST_STATUS sooner.
            written <= finish && bus_write && !status_access;
            written_code <= finish_code;
            written_address <= bus_address;
            if (state == WAIT && status_access && bus_write) begin
                if (bus_wdata[0])
                    reset_seen <= 1'b0;
                if (bus_wdata[1]) begin
                    write_error <= 1'b0;
                    failed_code <= CODE_NONE;
                    failed_address <= 16'h0000;
                end
            end
            if (written && written_code != CODE_NONE) begin
                write_failed <= 1'b1;
                if (!write_error) begin
                    write_error <= 1'b1;
                    failed_code <= written_code;
                    failed_address <= written_address;
                end
            end
        end
endmodule
