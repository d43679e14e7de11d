// Framer: ingress FIFO to codeword pairs of chunks, on clk_dac
//
// Every pair byte is decided for its take time T by the chunk rules of the payload
// document, with arrival computed as the model counts it, from the frame's delimiter time
// s (its stamp converted by the phase tracker, plus DELAY_U to cover the crossing). An
// engine works the bytes out up to AHEAD_U early into a small ring, and the output stage
// hands each pair position on OUT_DELAY_U after its take time. Times are 32-bit counts of
// 125 ps: 80 per clk_dac cycle, 64 per byte at 8 ns, 200 per symbol. The wait of a first
// chunk is kept ready as a base plus 40 wait units per symbol of the engine, so a frame
// queued behind another costs the engine no cycles for its wait.
module framer #(
    parameter DELAY_U = 1600,
    parameter AHEAD_U = 480,
    parameter OUT_DELAY_U = 960
) (
    input  wire        clk,
    input  wire        rst,

    // ingress FIFO read side
    input  wire        fifo_reset,
    input  wire        record_valid,
    input  wire [24:0] record_data,
    output reg         record_pop,
    output reg         data_read,
    output reg         data_advance,
    output wire        fetch_follow,
    input  wire [7:0]  data_in,

    // phase of clk_eth_rx, 16.6 RX cycles
    input  wire [21:0] rx_phase,

    // encoders: pair byte 2k to stream 0, 2k + 1 to stream 1
    output reg         out_valid,
    output reg  [7:0]  out_data0,
    output reg  [7:0]  out_data1,
    output reg         out_first,
    output reg         out_last,
    output reg         frame_start,
    output reg  [31:0] frame_time,

    // status and records
    output wire [31:0] time_now,
    output reg         start_valid,
    output reg  [31:0] start_time,
    output reg  [15:0] last_wait,
    output reg  [31:0] chunks,
    output reg  [31:0] idle_bytes,
    output reg  [31:0] stalls,
    output reg  [31:0] forwarded,
    output reg  [31:0] underruns
);
    localparam CYCLE_U = 80;
    localparam SYMBOL_U = 200;
    localparam FRAME_U = 356 * SYMBOL_U;
    localparam PILOT_U = 16 * SYMBOL_U;
    localparam PAIR_BYTES = 478;
    localparam FRAME_MAX = 9216;
    localparam CHUNK_MAX = 127;

    localparam [1:0] RECORD_END = 2'd1;
    localparam [1:0] RECORD_WHOLE = 2'd2;

    // The FIFO read reset asserts asynchronously
    wire fifo_in_reset;
    eth_bit_sync fifo_reset_sync (
        .clk(clk),
        .in(fifo_reset),
        .out(fifo_in_reset)
    );

    // Time base
    reg [31:0] now;
    assign time_now = now;

    always @(posedge clk or posedge rst)
        if (rst) now <= 32'd0;
        else now <= now + CYCLE_U;

    // time_a at or after time_b, both within 2^31 of each other
    function after;
        input [31:0] time_a;
        input [31:0] time_b;
        after = $signed(time_a - time_b) >= 0;
    endfunction

    // Head frame
    reg        head_valid;
    reg [31:0] head_start;
    reg        head_started;
    reg [13:0] head_sent;
    reg        head_end_seen;
    reg [13:0] head_length;
    reg        head_cut;
    reg        abandon;
    reg [31:0] head_ready;
    reg [17:0] head_ready_age;

    // Frame start for the wait: the delimiter, or the time the previous frame left
    reg use_start;
    always @(posedge clk)
        use_start <= head_ready_age[17] || after(head_start, head_ready);

    // Engine position
    localparam ST_HEAD = 3'd0;
    localparam ST_CONVERT = 3'd1;
    localparam ST_SETTLE = 3'd2;
    localparam ST_DECIDE = 3'd3;
    localparam ST_WAIT_BYTES = 3'd4;
    localparam ST_DATA = 3'd5;

    reg [2:0]  state;
    reg [31:0] engine_frame;
    reg [8:0]  engine_byte;
    reg [1:0]  engine_third;
    reg [31:0] engine_time;
    reg [8:0]  room;            // 478 - engine_byte
    reg [6:0]  room_plain;      // least of 127 and room - 1, the payload room of a chunk here
    reg [6:0]  room_first;      // least of 127 and room - 3
    reg [31:0] now_ahead;
    reg [31:0] now_delayed;
    wire       gate_open = after(now_ahead, engine_time);

    // A FIFO reset seen here stops new chunks at once, one cycle ahead of abandon
    wire dropping = abandon || (fifo_in_reset && head_valid);

    // The chunk in progress keeps reading its bytes at the FIFO's fetch address after a
    // reset of clk_eth_rx, because they are all in the RAM and its header has gone out.
    // Those reads do not move the read address, and the fetch address follows it again
    // once the chunk is over.
    wire chunk_open = state == ST_WAIT_BYTES || state == ST_DATA;
    assign fetch_follow = !chunk_open && (abandon || fifo_in_reset);

    always @(posedge clk or posedge rst)
        if (rst) begin
            now_ahead <= AHEAD_U;
            now_delayed <= DELAY_U;
        end else begin
            now_ahead <= now_ahead + CYCLE_U;
            now_delayed <= now_delayed + CYCLE_U;
        end

    // Record conversion
    reg [21:0] convert_age;
    reg [31:0] convert_now;

    // Arrival thresholds of the head frame, registered a cycle after the head changes: its
    // end is known from t_end and its next 127 bytes are in from t_full
    wire [13:0] end_count = head_cut ? FRAME_MAX + 1 : head_length;
    wire [13:0] full_count = head_sent + CHUNK_MAX;
    reg  [31:0] t_end;
    reg  [31:0] t_full;
    reg         full_possible;
    reg  [13:0] remaining;
    always @(posedge clk) begin
        t_end <= head_start + {12'd0, end_count, 6'd0};
        t_full <= head_start + {12'd0, full_count, 6'd0};
        full_possible <= full_count <= FRAME_MAX;
        remaining <= (head_cut ? FRAME_MAX : head_length) - head_sent;
    end

    // Decision inputs, registered in ST_HEAD for the take time of the position
    reg        end_known;
    reg        present_full;
    reg [6:0]  chunk_left;
    reg        chunk_last;
    reg [1:0]  wait_bytes;

    wire        first = !head_started;
    wire        room_short = first ? room < 9'd4 : room < 9'd2;
    wire [6:0]  length_room = first ? room_first : room_plain;
    wire        takes_rest = end_known && remaining <= {7'd0, length_room};
    wire [6:0]  length_end = takes_rest ? remaining[6:0] : length_room;
    wire        length_last = takes_rest && !head_cut;
    wire        cut_pending = head_sent == FRAME_MAX;

    // Symbols from this byte's position to that of byte p + 3
    wire [1:0]  third_step = engine_byte[0] ? (engine_third == 2'd0 ? 2'd2 : 2'd3)
                                            : (engine_third == 2'd2 ? 2'd2 : 2'd1);

    // Waits in units of 5, all modulo 2^24. Take times lie on symbols of 200 units, so the
    // wait from an origin to any take is the wait to the engine's symbol plus 40 per symbol:
    // engine_wait counts 40 per symbol, ready_base is minus its value at the last take of the
    // frame that left before, and start_base is the delimiter's floor((t - s) / 5) less the
    // engine_wait of its reference take t. The division runs once per record, as x * 0x66667
    // >> 21, exact for x below 699,050, on t - s biased by 64 symbols to keep it positive.
    localparam BIAS_U = 64 * SYMBOL_U;
    localparam BIAS_W = BIAS_U / 5;
    localparam LAST_SYMBOL = 16 + 4 * 238 / 3;
    localparam WRAP_WAIT = 40 * ((FRAME_U + PILOT_U) / SYMBOL_U - LAST_SYMBOL);

    reg [23:0] engine_wait;
    reg [23:0] ready_base;
    reg [23:0] start_base;
    reg        start_saturated;
    reg        start_pending;
    reg [23:0] origin_wait;
    reg        origin_saturated;

    reg [4:0]  divide_stage;
    reg [23:0] divide_reference;
    reg [31:0] divide_difference;
    reg        divide_saturate1;
    reg [18:0] divide_x1;
    reg        divide_saturate2;
    reg [18:0] divide_x2;
    reg [21:0] divide_six2;
    reg        divide_saturate3;
    reg [38:0] divide_low3;
    reg [38:0] divide_high3;
    reg        divide_saturate4;
    reg [15:0] divide_quotient;
    wire [38:0] divide_sum = divide_low3 + divide_high3;

    always @(posedge clk) begin
        divide_saturate1 <= !divide_difference[31] && divide_difference >= 32'd327680 + BIAS_U;
        divide_x1 <= divide_difference[31] ? 19'd0 : divide_difference[18:0];
        divide_saturate2 <= divide_saturate1;
        divide_x2 <= divide_x1;
        divide_six2 <= {1'b0, divide_x1, 2'b00} + {2'b00, divide_x1, 1'b0};
        divide_saturate3 <= divide_saturate2;
        divide_low3 <= {17'd0, divide_six2} + {13'd0, divide_six2, 4'd0} + {20'd0, divide_x2};
        divide_high3 <= {9'd0, divide_six2, 8'd0} + {5'd0, divide_six2, 12'd0} + {1'b0, divide_six2, 16'd0};
        divide_saturate4 <= divide_saturate3;
        divide_quotient <= divide_sum[36:21];
        origin_wait <= (use_start ? start_base : ready_base) + engine_wait;
        origin_saturated <= use_start && start_saturated;
    end

    // Wait of the first chunk's first byte, three pair bytes on
    wire [23:0] wait_sum = origin_wait + {17'd0, third_step, 5'd0} + {19'd0, third_step, 3'd0};
    reg  [15:0] wait_value;

    // Byte writes into the ring four cycles after the engine acts, when a FIFO byte has arrived
    reg        write_valid;
    reg        write_from_ram;
    reg [7:0]  write_value;
    reg [1:0]  delay_valid;
    reg [1:0]  delay_from_ram;
    reg [15:0] delay_value;
    reg        ring_valid;
    reg        ring_from_ram;
    reg [7:0]  ring_value;
    reg [7:0]  ring [0:31];
    reg [15:0] written;
    reg [15:0] emitted;

    always @(posedge clk) begin
        delay_from_ram <= {delay_from_ram[0], write_from_ram};
        delay_value <= {delay_value[7:0], write_value};
        ring_from_ram <= delay_from_ram[1];
        ring_value <= delay_value[15:8];
        if (ring_valid) ring[written[4:0]] <= ring_from_ram ? data_in : ring_value;
    end

    always @(posedge clk or posedge rst)
        if (rst) begin
            delay_valid <= 2'd0;
            ring_valid <= 1'b0;
            written <= 16'd0;
        end else begin
            delay_valid <= {delay_valid[0], write_valid};
            ring_valid <= delay_valid[1];
            if (ring_valid) written <= written + 16'd1;
        end

    // Engine
    function [6:0] payload_room;
        input [8:0] bytes_left;
        input [1:0] header;
        reg [8:0] payload;
        begin
            payload = bytes_left - {7'd0, header};
            payload_room = payload < 9'd127 ? payload[6:0] : 7'd127;
        end
    endfunction

    task advance;
        begin
            if (engine_byte == PAIR_BYTES - 1) begin
                engine_byte <= 9'd0;
                engine_third <= 2'd0;
                engine_frame <= engine_frame + FRAME_U;
                engine_time <= engine_frame + FRAME_U + PILOT_U;
                engine_wait <= engine_wait + WRAP_WAIT;
                room <= PAIR_BYTES;
                room_plain <= 7'd127;
                room_first <= 7'd127;
            end else begin
                engine_byte <= engine_byte + 9'd1;
                room <= room - 9'd1;
                room_plain <= payload_room(room - 9'd1, 2'd1);
                room_first <= payload_room(room - 9'd1, 2'd3);
                if (engine_byte[0]) begin
                    engine_third <= engine_third == 2'd2 ? 2'd0 : engine_third + 2'd1;
                    engine_time <= engine_time + (engine_third == 2'd2 ? 2 * SYMBOL_U : SYMBOL_U);
                    engine_wait <= engine_wait + (engine_third == 2'd2 ? 24'd80 : 24'd40);
                end
            end
        end
    endtask

    task emit;
        input [7:0] value;
        begin
            write_valid <= 1'b1;
            write_from_ram <= 1'b0;
            write_value <= value;
            advance;
        end
    endtask

    always @(posedge clk or posedge rst)
        if (rst) begin
            state <= ST_HEAD;
            engine_frame <= 32'd0;
            engine_byte <= 9'd0;
            engine_third <= 2'd0;
            engine_time <= PILOT_U;
            room <= PAIR_BYTES;
            room_plain <= 7'd127;
            room_first <= 7'd127;
            head_valid <= 1'b0;
            head_start <= 32'd0;
            head_started <= 1'b0;
            head_sent <= 14'd0;
            head_end_seen <= 1'b0;
            head_length <= 14'd0;
            head_cut <= 1'b0;
            abandon <= 1'b0;
            head_ready <= 32'd0;
            head_ready_age <= 18'h20000;
            convert_age <= 22'd0;
            convert_now <= 32'd0;
            end_known <= 1'b0;
            present_full <= 1'b0;
            chunk_left <= 7'd0;
            chunk_last <= 1'b0;
            wait_bytes <= 2'd0;
            wait_value <= 16'd0;
            engine_wait <= 24'd0;
            ready_base <= 24'd0;
            start_base <= 24'd0;
            start_saturated <= 1'b0;
            start_pending <= 1'b0;
            divide_stage <= 5'd0;
            divide_reference <= 24'd0;
            divide_difference <= 32'd0;
            record_pop <= 1'b0;
            data_read <= 1'b0;
            data_advance <= 1'b0;
            write_valid <= 1'b0;
            write_from_ram <= 1'b0;
            write_value <= 8'h00;
            start_valid <= 1'b0;
            start_time <= 32'd0;
            last_wait <= 16'd0;
            chunks <= 32'd0;
            idle_bytes <= 32'd0;
            stalls <= 32'd0;
            forwarded <= 32'd0;
        end else begin
            record_pop <= 1'b0;
            data_read <= 1'b0;
            data_advance <= 1'b0;
            write_valid <= 1'b0;
            start_valid <= 1'b0;
            divide_stage <= {divide_stage[3:0], 1'b0};
            if (divide_stage[4]) begin
                start_base <= {8'd0, divide_quotient} - BIAS_W - divide_reference;
                start_saturated <= divide_saturate4;
                start_pending <= 1'b0;
            end
            if (!head_ready_age[17]) head_ready_age <= head_ready_age + 18'd1;
            if (fifo_in_reset && head_valid) abandon <= 1'b1;

            case (state)
                ST_HEAD:
                    if (abandon && !(head_valid && head_started)) begin
                        // the FIFO was reset before this frame reached the air
                        abandon <= 1'b0;
                        head_valid <= 1'b0;
                    end else if (!abandon && !fifo_in_reset && !record_pop && record_valid &&
                                 !head_valid && record_data[24:23] != RECORD_END) begin
                        record_pop <= 1'b1;
                        convert_age <= rx_phase - {record_data[15:0], 6'd0};
                        convert_now <= now_delayed;
                        head_started <= 1'b0;
                        head_sent <= 14'd0;
                        head_cut <= 1'b0;
                        head_end_seen <= record_data[24:23] == RECORD_WHOLE;
                        head_length <= {7'd0, record_data[22:16]};
                        state <= ST_CONVERT;
                    end else if (!abandon && !fifo_in_reset && !record_pop && record_valid &&
                                 !head_valid) begin
                        // an end record without its start is left over from a reset
                        record_pop <= 1'b1;
                    end else if (!abandon && !fifo_in_reset && !record_pop && record_valid &&
                                 !head_end_seen && record_data[24:23] == RECORD_END) begin
                        record_pop <= 1'b1;
                        head_end_seen <= 1'b1;
                        head_length <= record_data[13:0];
                        head_cut <= record_data[14];
                        state <= ST_SETTLE;
                    end else if (gate_open && !(head_valid && !head_started && use_start && start_pending)) begin
                        end_known <= head_end_seen && after(engine_time, t_end);
                        present_full <= full_possible && after(engine_time, t_full);
                        state <= ST_DECIDE;
                    end
                ST_CONVERT: begin
                    head_valid <= 1'b1;
                    head_start <= convert_now - {10'd0, convert_age};
                    divide_difference <= engine_time - convert_now + {10'd0, convert_age} + BIAS_U;
                    divide_reference <= engine_wait;
                    divide_stage <= 5'd1;
                    start_pending <= 1'b1;
                    start_valid <= 1'b1;
                    start_time <= convert_now - {10'd0, convert_age};
                    state <= ST_SETTLE;
                end
                ST_SETTLE:
                    // the arrival thresholds follow the new head one cycle later
                    state <= ST_HEAD;
                ST_DECIDE:
                    if (dropping && head_valid && head_started) begin
                        emit(8'h80);
                        chunks <= chunks + 32'd1;
                        head_valid <= 1'b0;
                        abandon <= 1'b0;
                        head_ready <= engine_time;
                        ready_base <= -engine_wait;
                        head_ready_age <= 18'd0;
                        state <= ST_HEAD;
                    end else if (!head_valid || dropping) begin
                        emit(8'h00);
                        idle_bytes <= idle_bytes + 32'd1;
                        state <= engine_byte[0] ? ST_HEAD : ST_DECIDE;
                    end else if (cut_pending) begin
                        if (end_known) begin
                            emit(8'h80);
                            chunks <= chunks + 32'd1;
                            forwarded <= forwarded + 32'd1;
                            head_valid <= 1'b0;
                            head_ready <= engine_time;
                            ready_base <= -engine_wait;
                            head_ready_age <= 18'd0;
                            state <= ST_HEAD;
                        end else begin
                            emit(8'h00);
                            idle_bytes <= idle_bytes + 32'd1;
                            stalls <= stalls + 32'd1;
                            state <= engine_byte[0] ? ST_HEAD : ST_DECIDE;
                        end
                    end else if ((first && engine_byte == 9'd0) || room_short || !(end_known || present_full)) begin
                        emit(8'h00);
                        idle_bytes <= idle_bytes + 32'd1;
                        if (!first && !room_short && !(end_known || present_full))
                            stalls <= stalls + 32'd1;
                        state <= engine_byte[0] ? ST_HEAD : ST_DECIDE;
                    end else begin
                        emit({length_last, length_end});
                        chunks <= chunks + 32'd1;
                        chunk_left <= length_end;
                        chunk_last <= length_last;
                        head_sent <= head_sent + {7'd0, length_end};
                        if (first) begin
                            head_started <= 1'b1;
                            wait_value <= origin_saturated || wait_sum >= 24'd65535 ? 16'hFFFF : wait_sum[15:0];
                            wait_bytes <= 2'd2;
                            state <= ST_WAIT_BYTES;
                        end else begin
                            state <= ST_DATA;
                        end
                    end
                ST_WAIT_BYTES:
                    if (gate_open) begin
                        emit(wait_bytes == 2'd2 ? wait_value[15:8] : wait_value[7:0]);
                        wait_bytes <= wait_bytes - 2'd1;
                        if (wait_bytes == 2'd2) last_wait <= wait_value;
                        if (wait_bytes == 2'd1) state <= ST_DATA;
                    end
                ST_DATA:
                    if (gate_open) begin
                        data_read <= 1'b1;
                        data_advance <= !(abandon || fifo_in_reset);
                        write_valid <= 1'b1;
                        write_from_ram <= 1'b1;
                        advance;
                        chunk_left <= chunk_left - 7'd1;
                        if (chunk_left == 7'd1) begin
                            state <= ST_HEAD;
                            if (chunk_last) begin
                                forwarded <= forwarded + 32'd1;
                                head_valid <= 1'b0;
                                head_ready <= engine_time;
                                ready_base <= -engine_wait;
                                head_ready_age <= 18'd0;
                            end
                        end
                    end
                default:
                    state <= ST_HEAD;
            endcase
        end

    // Output stage: pair position k leaves OUT_DELAY_U after its take time
    reg [31:0] out_frame;
    reg [7:0]  out_position;
    reg [1:0]  out_third;
    reg [31:0] out_time;
    reg [9:0]  frame_cycle;
    wire       out_due = after(now, out_time);

    always @(posedge clk or posedge rst)
        if (rst) begin
            out_frame <= 32'd0;
            out_position <= 8'd0;
            out_third <= 2'd0;
            out_time <= PILOT_U + OUT_DELAY_U;
            out_valid <= 1'b0;
            out_data0 <= 8'h00;
            out_data1 <= 8'h00;
            out_first <= 1'b0;
            out_last <= 1'b0;
            emitted <= 16'd0;
            underruns <= 32'd0;
            frame_cycle <= 10'd0;
            frame_start <= 1'b0;
            frame_time <= 32'd0;
        end else begin
            out_valid <= 1'b0;
            frame_start <= 1'b0;
            frame_cycle <= frame_cycle == 10'd889 ? 10'd0 : frame_cycle + 10'd1;
            if (frame_cycle == OUT_DELAY_U / CYCLE_U) begin
                frame_start <= 1'b1;
                frame_time <= out_frame;
            end

            if (out_due) begin
                out_valid <= 1'b1;
                out_data0 <= ring[emitted[4:0]];
                out_data1 <= ring[emitted[4:0] + 5'd1];
                out_first <= out_position == 8'd0;
                out_last <= out_position == 8'd238;
                emitted <= emitted + 16'd2;
                if (written - emitted < 16'd2) underruns <= underruns + 32'd1;
                if (out_position == 8'd238) begin
                    out_position <= 8'd0;
                    out_third <= 2'd0;
                    out_frame <= out_frame + FRAME_U;
                    out_time <= out_frame + FRAME_U + PILOT_U + OUT_DELAY_U;
                end else begin
                    out_position <= out_position + 8'd1;
                    out_third <= out_third == 2'd2 ? 2'd0 : out_third + 2'd1;
                    out_time <= out_time + (out_third == 2'd2 ? 2 * SYMBOL_U : SYMBOL_U);
                end
            end
        end
endmodule
