// Egress: decoded codeword pairs to frames released at a fixed delay, on clk_sys
//
// The parser walks each pair by the chunk rules of the payload document and writes every
// frame into a 16 KB ring as three words of delimiter cycle, its bytes and an end word.
// A loss at time L aborts the frame in progress if its delimiter is due by L and drops it
// otherwise, which needs the decoded bytes here before L. A receive stop (an ADC domain in
// reset) ends the frame on the port at once and drops every frame not yet started, whatever
// the parser was doing. Times are 32-bit counts of 125 ps, 64 per cycle, in the base of
// time_now, which the stamps must share.
module egress #(
    parameter RELEASE_U = 964800,
    parameter LOSS_U = 142400
) (
    input  wire        clk,
    input  wire        rst,

    // decoders: stream 0 carries pair byte 2k, stream 1 pair byte 2k + 1
    input  wire [1:0]  in_valid,
    input  wire [15:0] in_data,
    input  wire [1:0]  in_start,
    input  wire [1:0]  in_uncorrectable,
    input  wire [31:0] in_stamp,
    input  wire        lock_lost,
    input  wire        receive_stop,
    output wire [31:0] time_now,

    // MAC transmit
    output reg         tx_start,
    input  wire        tx_ready,
    output wire        tx_valid,
    output wire [7:0]  tx_data,
    output wire        tx_end,
    output wire [1:0]  tx_kind,
    input  wire        tx_underrun,

    // counters
    output reg  [31:0] pairs,
    output reg  [31:0] pairs_lost,
    output reg  [31:0] dropped,
    output reg  [31:0] chunks_dropped,
    output reg  [31:0] format_errors,
    output reg  [31:0] late
);
    localparam PAIR_BYTES = 478;
    localparam SYMBOL_U = 200;
    localparam BYTE0_U = 16 * SYMBOL_U;
    localparam FRAME_MAX = 9216;
    localparam PREAMBLE_LEAD = 8;
    localparam PORT_GAP = 20;
    localparam [1:0] END_GOOD = 2'd0;
    localparam [1:0] END_ABORTED = 2'd1;
    localparam [1:0] END_CUT = 2'd2;

    // Time base
    reg [31:0] now;
    assign time_now = now;
    wire [25:0] now_cycle = now[31:6];

    always @(posedge clk or posedge rst)
        if (rst) now <= 32'd0;
        else now <= now + 32'd64;

    function after;
        input [31:0] time_a;
        input [31:0] time_b;
        after = $signed(time_a - time_b) >= 0;
    endfunction

    function cycle_after;
        input [25:0] cycle_a;
        input [25:0] cycle_b;
        cycle_after = $signed(cycle_a - cycle_b) >= 0;
    endfunction

    // Input queues, one per stream. Both decoders run on the same strobes, so the bytes of
    // a pair position normally arrive together.
    reg [9:0]  queue0 [0:7];
    reg [9:0]  queue1 [0:7];
    reg [3:0]  queue0_write;
    reg [3:0]  queue0_read;
    reg [3:0]  queue1_write;
    reg [3:0]  queue1_read;
    reg [31:0] stamp_pending;
    reg [31:0] stamp_loss_pending;

    always @(posedge clk) begin
        if (in_valid[0]) queue0[queue0_write[2:0]] <= {in_start[0], in_uncorrectable[0], in_data[7:0]};
        if (in_valid[1]) queue1[queue1_write[2:0]] <= {in_start[1], in_uncorrectable[1], in_data[15:8]};
        if (in_valid[0] && in_start[0]) begin
            stamp_pending <= in_stamp + BYTE0_U;
            stamp_loss_pending <= in_stamp + BYTE0_U + LOSS_U;
        end
    end

    always @(posedge clk or posedge rst)
        if (rst) begin
            queue0_write <= 4'd0;
            queue1_write <= 4'd0;
        end else begin
            if (in_valid[0]) queue0_write <= queue0_write + 4'd1;
            if (in_valid[1]) queue1_write <= queue1_write + 4'd1;
        end

    wire       queue0_ready = queue0_write != queue0_read;
    wire       queue1_ready = queue1_write != queue1_read;
    wire [9:0] queue0_head = queue0[queue0_read[2:0]];
    wire [9:0] queue1_head = queue1[queue1_read[2:0]];

    // Receive stop: held from its first cycle until the drops are counted and the port is idle
    wire       flush_now;

    // Current byte: pair byte current_index, loaded from its stream's queue. A pair starts
    // only on start bytes of both streams, and its lost flag is taken from both.
    reg        current_valid;
    reg [7:0]  current_data;
    reg        current_lost;
    reg [8:0]  next_index;
    wire       take;
    wire       next_is_start = next_index == 9'd0;
    wire       load_start = queue0_ready && queue1_ready && queue0_head[9] && queue1_head[9];
    wire       skip0 = next_is_start && queue0_ready && !queue0_head[9];
    wire       skip1 = next_is_start && queue1_ready && !queue1_head[9];
    wire       next_ready = next_is_start ? load_start : next_index[0] ? queue1_ready : queue0_ready;
    wire       load = next_ready && (!current_valid || take);

    always @(posedge clk or posedge rst)
        if (rst) begin
            current_valid <= 1'b0;
            current_data <= 8'h00;
            current_lost <= 1'b0;
            next_index <= 9'd0;
            queue0_read <= 4'd0;
            queue1_read <= 4'd0;
        end else if (flush_now) begin
            // a pair cut by the stop is thrown away with whatever is queued behind it
            current_valid <= 1'b0;
            next_index <= 9'd0;
            queue0_read <= queue0_write;
            queue1_read <= queue1_write;
        end else begin
            if (take && !load) current_valid <= 1'b0;
            if (load) begin
                current_valid <= 1'b1;
                current_data <= next_index[0] ? queue1_head[7:0] : queue0_head[7:0];
                current_lost <= queue0_head[8] || queue1_head[8];
                next_index <= next_index == PAIR_BYTES - 1 ? 9'd0 : next_index + 9'd1;
                if (next_index[0]) queue1_read <= queue1_read + 4'd1;
                else queue0_read <= queue0_read + 4'd1;
            end else begin
                if (skip0) queue0_read <= queue0_read + 4'd1;
                if (skip1) queue1_read <= queue1_read + 4'd1;
            end
        end

    // Ring of frames
    reg [14:0] write_address;
    reg [14:0] read_address;
    reg        ring_write;
    reg [13:0] ring_write_address;
    reg [8:0]  ring_write_data;
    reg [13:0] read_index;
    wire [8:0] read_data;

    eth_ram #(.WIDTH(9)) ring (
        .write_clk(clk),
        .write_enable(ring_write),
        .write_address(ring_write_address),
        .write_data(ring_write_data),
        .read_clk(clk),
        .read_enable(1'b1),
        .read_address(read_index),
        .read_data(read_data)
    );

    // The transmitter sees a word one cycle after its write has reached the RAM
    reg  [14:0] write_visible;
    wire [14:0] ring_fill = write_address - read_address;
    reg         ring_full;

    always @(posedge clk or posedge rst)
        if (rst) begin
            write_visible <= 15'd0;
            ring_full <= 1'b0;
        end else begin
            write_visible <= write_address;
            ring_full <= ring_fill >= 15'd16376;
        end

    // Parser
    localparam PS_SYNC = 4'd0;
    localparam PS_HEADER = 4'd1;
    localparam PS_WAIT_HIGH = 4'd2;
    localparam PS_WAIT_LOW = 4'd3;
    localparam PS_BEGIN = 4'd4;
    localparam PS_DATA = 4'd5;
    localparam PS_SKIP_CHUNK = 4'd6;
    localparam PS_SKIP_PAIR = 4'd7;
    localparam PS_FINISH = 4'd8;
    localparam PS_LOSS = 4'd9;
    localparam PS_LOSS_ACT = 4'd10;
    localparam PS_HEADER_ACT = 4'd11;
    localparam PS_FLUSH = 4'd12;

    reg [3:0]  parse_state;
    reg [8:0]  parse_byte;      // index of the current byte
    reg [8:0]  room_after;      // bytes of the pair after the current one
    reg [8:0]  room_first;      // room_after less the two wait bytes, zero when short
    reg        pair_end;        // the current byte is the last of its pair
    reg [1:0]  parse_third;
    reg [31:0] byte_time;       // reference time of the current byte
    reg        dropping;
    reg        after_end;
    reg        in_frame;
    reg        cut_marker_due;
    reg [25:0] frame_sfd;
    reg [25:0] frame_port;      // delimiter cycle plus the gap and preamble
    reg [13:0] frame_length;
    reg [13:0] frame_room;      // 9,216 less the frame length
    reg        frame_room_big;  // frame_room of 127 or more
    reg [14:0] frame_base;
    reg [25:0] port_free;
    reg [17:0] port_free_age;
    reg [7:0]  chunk_left;
    reg        chunk_last;
    reg [15:0] wait_value;
    reg [17:0] wait_five;
    reg [2:0]  begin_step;
    reg [31:0] begin_time;
    reg [25:0] begin_cycle;
    reg [1:0]  finish_kind;
    reg        finish_pair_end;
    reg        lock_pending;
    reg [31:0] lock_time;
    reg [31:0] loss_time;
    reg        decoded_first;
    reg        decoded_past;
    reg        decoded_fits;
    reg        decoded_skip;
    reg        decoded_marker;
    reg        loss_abort;
    reg        tx_holds;
    reg        rewind;
    reg        loss_forced;
    reg        loss_dropping;
    reg [3:0]  loss_return;
    reg        parse_late;
    reg        count_pairs;
    reg        count_pairs_lost;
    reg        count_dropped;
    reg        count_chunks_dropped;
    reg        count_format_errors;
    reg        frame_begun;
    reg [8:0]  held;            // frames begun in the ring and not yet started on the port
    reg [8:0]  drop_left;
    reg [2:0]  flush_wait;

    // Transmitter state seen by the parser
    reg        tx_sending;
    reg        tx_late;
    reg [14:0] tx_frame_base;
    reg        cancel;
    wire       tx_idle;

    wire       stop_begin = receive_stop && parse_state != PS_FLUSH;
    assign     flush_now = receive_stop || parse_state == PS_FLUSH;
    wire [8:0] held_next = held + {8'd0, frame_begun} - {8'd0, tx_start} - {8'd0, count_dropped};

    always @(posedge clk or posedge rst)
        if (rst) held <= 9'd0;
        else if (flush_now) held <= 9'd0;
        else held <= held_next;

    wire       header_last = current_data[7];
    wire [6:0] header_length = current_data[6:0];
    wire       header_first = parse_byte != 9'd0 && after_end;
    wire       header_past = header_first ? room_after < 9'd2 || {2'd0, header_length} > room_first
                                          : {2'd0, header_length} > room_after;
    wire       header_fits = cut_marker_due ? current_data == 8'h80 :
                             header_first ? !in_frame && header_length != 7'd0 :
                             in_frame && current_data != 8'h80 && (frame_room_big || header_length <= frame_room[6:0]);
    // while dropping, a first chunk starts a frame, and continuation chunks and the cut marker are dropped
    wire       drop_chunk = dropping && !(decoded_first && !decoded_marker);
    wire       consume = current_valid && ((parse_state == PS_HEADER && current_data == 8'h00) ||
                         parse_state == PS_HEADER_ACT || parse_state == PS_WAIT_HIGH ||
                         parse_state == PS_WAIT_LOW || parse_state == PS_DATA || parse_state == PS_SKIP_CHUNK ||
                         parse_state == PS_SKIP_PAIR);
    assign take = consume;

    task ring_put;
        input [8:0] word;
        begin
            ring_write <= 1'b1;
            ring_write_address <= write_address[13:0];
            ring_write_data <= word;
            write_address <= write_address + 15'd1;
        end
    endtask

    // A loss at loss_time is settled in PS_LOSS and PS_LOSS_ACT, then parsing goes on
    task request_loss;
        input [31:0] at;
        input        dropping_after;
        input [3:0]  resume;
        begin
            loss_time <= at;
            loss_dropping <= dropping_after;
            loss_return <= resume;
            parse_state <= PS_LOSS;
        end
    endtask

    always @(posedge clk or posedge rst)
        if (rst) begin
            parse_state <= PS_SYNC;
            parse_byte <= 9'd0;
            room_after <= PAIR_BYTES - 1;
            room_first <= PAIR_BYTES - 3;
            pair_end <= 1'b0;
            parse_third <= 2'd0;
            byte_time <= 32'd0;
            dropping <= 1'b1;
            after_end <= 1'b0;
            in_frame <= 1'b0;
            cut_marker_due <= 1'b0;
            frame_sfd <= 26'd0;
            frame_port <= 26'd0;
            frame_length <= 14'd0;
            frame_room <= FRAME_MAX;
            frame_room_big <= 1'b1;
            frame_base <= 15'd0;
            port_free <= 26'd0;
            port_free_age <= 18'h20000;
            chunk_left <= 8'd0;
            chunk_last <= 1'b0;
            wait_value <= 16'd0;
            wait_five <= 18'd0;
            begin_step <= 3'd0;
            begin_time <= 32'd0;
            begin_cycle <= 26'd0;
            finish_kind <= END_GOOD;
            finish_pair_end <= 1'b0;
            lock_pending <= 1'b0;
            lock_time <= 32'd0;
            loss_time <= 32'd0;
            decoded_first <= 1'b0;
            decoded_past <= 1'b0;
            decoded_fits <= 1'b0;
            decoded_skip <= 1'b0;
            decoded_marker <= 1'b0;
            loss_abort <= 1'b0;
            tx_holds <= 1'b0;
            rewind <= 1'b0;
            loss_forced <= 1'b0;
            loss_dropping <= 1'b1;
            loss_return <= PS_SYNC;
            write_address <= 15'd0;
            ring_write <= 1'b0;
            ring_write_address <= 14'd0;
            ring_write_data <= 9'd0;
            cancel <= 1'b0;
            parse_late <= 1'b0;
            count_pairs <= 1'b0;
            count_pairs_lost <= 1'b0;
            count_dropped <= 1'b0;
            count_chunks_dropped <= 1'b0;
            count_format_errors <= 1'b0;
            frame_begun <= 1'b0;
            drop_left <= 9'd0;
            flush_wait <= 3'd0;
        end else begin
            ring_write <= 1'b0;
            cancel <= 1'b0;
            rewind <= 1'b0;
            parse_late <= 1'b0;
            count_pairs <= 1'b0;
            count_pairs_lost <= 1'b0;
            count_dropped <= 1'b0;
            count_chunks_dropped <= 1'b0;
            count_format_errors <= 1'b0;
            frame_begun <= 1'b0;
            if (!port_free_age[17]) port_free_age <= port_free_age + 18'd1;
            if (lock_lost) begin
                lock_pending <= 1'b1;
                lock_time <= now;
            end

            // Position of the next byte
            if (consume) begin
                parse_byte <= pair_end ? 9'd0 : parse_byte + 9'd1;
                room_after <= pair_end ? PAIR_BYTES - 1 : room_after - 9'd1;
                room_first <= pair_end ? PAIR_BYTES - 3 : room_first == 9'd0 ? 9'd0 : room_first - 9'd1;
                pair_end <= parse_byte == PAIR_BYTES - 2;
                if (parse_byte[0] && !pair_end) begin
                    parse_third <= parse_third == 2'd2 ? 2'd0 : parse_third + 2'd1;
                    byte_time <= byte_time + (parse_third == 2'd2 ? 2 * SYMBOL_U : SYMBOL_U);
                end
            end

            if (stop_begin) begin
                // the ring's frames not yet started are counted one a cycle in PS_FLUSH
                in_frame <= 1'b0;
                cut_marker_due <= 1'b0;
                dropping <= 1'b1;
                lock_pending <= 1'b0;
                drop_left <= held_next;
                flush_wait <= 3'd7;
                parse_state <= PS_FLUSH;
            end else case (parse_state)
                PS_SYNC:
                    if (lock_pending) begin
                        lock_pending <= 1'b0;
                        request_loss(lock_time, 1'b1, PS_SYNC);
                    end else if (current_valid) begin
                        count_pairs <= 1'b1;
                        after_end <= 1'b0;
                        parse_byte <= 9'd0;
                        room_after <= PAIR_BYTES - 1;
                        room_first <= PAIR_BYTES - 3;
                        pair_end <= 1'b0;
                        parse_third <= 2'd0;
                        byte_time <= stamp_pending;
                        if (current_lost) begin
                            count_pairs_lost <= 1'b1;
                            request_loss(stamp_loss_pending, 1'b1, PS_SKIP_PAIR);
                        end else begin
                            parse_state <= PS_HEADER;
                        end
                    end
                PS_HEADER:
                    // an idle byte is taken at once, a header is decoded here and acted on next
                    if (current_valid) begin
                        if (current_data == 8'h00) begin
                            after_end <= 1'b1;
                            if (pair_end) parse_state <= PS_SYNC;
                        end else begin
                            chunk_left <= {1'b0, header_length} + (header_first ? 8'd2 : 8'd0);
                            chunk_last <= header_last;
                            decoded_first <= header_first;
                            decoded_past <= header_past;
                            decoded_fits <= header_fits;
                            decoded_skip <= header_first || header_length != 7'd0;
                            decoded_marker <= current_data == 8'h80;
                            loss_time <= byte_time + LOSS_U;
                            parse_state <= PS_HEADER_ACT;
                        end
                    end
                PS_HEADER_ACT:
                    if (decoded_past) begin
                        // a chunk past the end of the pair ends the pair
                        if (!dropping) count_format_errors <= 1'b1;
                        request_loss(loss_time, 1'b1, pair_end ? PS_SYNC : PS_SKIP_PAIR);
                    end else if (!dropping && !cut_marker_due && !decoded_first && decoded_marker && in_frame) begin
                        // the ingress was reset under this frame: it leaves cut, closed with TX_ER
                        after_end <= 1'b1;
                        finish_pair_end <= pair_end;
                        finish_kind <= END_CUT;
                        parse_state <= PS_FINISH;
                    end else if (drop_chunk || !decoded_fits) begin
                        count_chunks_dropped <= 1'b1;
                        after_end <= chunk_last;
                        if (!dropping) begin
                            count_format_errors <= 1'b1;
                            request_loss(loss_time, !chunk_last, decoded_skip ? PS_SKIP_CHUNK : pair_end ? PS_SYNC : PS_HEADER);
                        end else begin
                            if (chunk_last) dropping <= 1'b0;
                            if (decoded_skip) parse_state <= PS_SKIP_CHUNK;
                            else if (pair_end) parse_state <= PS_SYNC;
                            else parse_state <= PS_HEADER;
                        end
                    end else if (cut_marker_due) begin
                        cut_marker_due <= 1'b0;
                        after_end <= 1'b1;
                        parse_state <= pair_end ? PS_SYNC : PS_HEADER;
                    end else if (decoded_first) begin
                        dropping <= 1'b0;
                        chunk_left <= chunk_left - 8'd2;
                        parse_state <= PS_WAIT_HIGH;
                    end else begin
                        parse_state <= PS_DATA;
                    end
                PS_WAIT_HIGH:
                    if (current_valid) begin
                        wait_value[15:8] <= current_data;
                        parse_state <= PS_WAIT_LOW;
                    end
                PS_WAIT_LOW:
                    if (current_valid) begin
                        wait_value[7:0] <= current_data;
                        begin_step <= 3'd0;
                        parse_state <= PS_BEGIN;
                    end
                PS_BEGIN: begin
                    // release = reference time of the first byte - 5 wait + RELEASE_U, one step a cycle
                    begin_step <= begin_step + 3'd1;
                    case (begin_step)
                        3'd0: begin
                            begin_time <= byte_time + RELEASE_U;
                            wait_five <= {wait_value, 2'd0} + {2'd0, wait_value};
                        end
                        3'd1: begin_time <= begin_time - {14'd0, wait_five};
                        3'd2: begin_cycle <= begin_time[31:6] + (|begin_time[5:0] ? 26'd1 : 26'd0);
                        3'd3: begin
                            in_frame <= 1'b1;
                            frame_begun <= 1'b1;
                            frame_length <= 14'd0;
                            frame_room <= FRAME_MAX;
                            frame_room_big <= 1'b1;
                            frame_base <= write_address;
                            if (!port_free_age[17] && !cycle_after(begin_cycle, port_free)) begin
                                parse_late <= 1'b1;
                                frame_sfd <= port_free;
                                frame_port <= port_free + PORT_GAP;
                                ring_put(port_free[8:0]);
                            end else begin
                                frame_sfd <= begin_cycle;
                                frame_port <= begin_cycle + PORT_GAP;
                                ring_put(begin_cycle[8:0]);
                            end
                        end
                        3'd4: ring_put(frame_sfd[17:9]);
                        default: begin
                            ring_put({1'b0, frame_sfd[25:18]});
                            parse_state <= PS_DATA;
                        end
                    endcase
                end
                PS_DATA:
                    if (ring_full) begin
                        parse_late <= 1'b1;
                        request_loss(now, 1'b1, PS_SKIP_CHUNK);
                    end else if (current_valid) begin
                        ring_put({1'b0, current_data});
                        frame_length <= frame_length + 14'd1;
                        frame_room <= frame_room - 14'd1;
                        frame_room_big <= frame_room >= 14'd128;
                        chunk_left <= chunk_left - 8'd1;
                        if (chunk_left == 8'd1) begin
                            after_end <= chunk_last;
                            finish_pair_end <= pair_end;
                            if (chunk_last) begin
                                finish_kind <= END_GOOD;
                                parse_state <= PS_FINISH;
                            end else if (frame_room == 14'd1) begin
                                // only a cut frame reaches 9,216 bytes without a last chunk
                                finish_kind <= END_CUT;
                                cut_marker_due <= 1'b1;
                                parse_state <= PS_FINISH;
                            end else begin
                                parse_state <= pair_end ? PS_SYNC : PS_HEADER;
                            end
                        end
                    end
                PS_FINISH: begin
                    ring_put({1'b1, 6'd0, finish_kind});
                    in_frame <= 1'b0;
                    port_free <= frame_port + {12'd0, frame_length} + (finish_kind == END_GOOD ? 26'd0 : 26'd4);
                    port_free_age <= 18'd0;
                    parse_state <= finish_pair_end ? PS_SYNC : PS_HEADER;
                end
                PS_LOSS: begin
                    // abort the frame in progress if its delimiter is due by the loss, or is out already.
                    // The transmitter takes no new frame meanwhile, so its frame base holds still.
                    loss_abort <= after(loss_time, {frame_sfd, 6'd0});
                    loss_forced <= !after(loss_time, {frame_sfd, 6'd0});
                    tx_holds <= tx_frame_base == frame_base;
                    parse_state <= PS_LOSS_ACT;
                end
                PS_LOSS_ACT: begin
                    if (in_frame && (loss_abort || (tx_sending && tx_holds))) begin
                        ring_put({1'b1, 6'd0, END_ABORTED});
                        port_free <= frame_port + {12'd0, frame_length} + 26'd4;
                        port_free_age <= 18'd0;
                        parse_late <= loss_forced;
                    end else if (in_frame) begin
                        write_address <= frame_base;
                        rewind <= 1'b1;
                        cancel <= tx_holds;
                        count_dropped <= 1'b1;
                    end
                    in_frame <= 1'b0;
                    cut_marker_due <= 1'b0;
                    dropping <= loss_dropping;
                    parse_state <= loss_return;
                end
                PS_FLUSH: begin
                    lock_pending <= 1'b0;
                    if (drop_left != 9'd0) begin
                        count_dropped <= 1'b1;
                        drop_left <= drop_left - 9'd1;
                    end
                    if (flush_wait != 3'd0) flush_wait <= flush_wait - 3'd1;
                    else if (!receive_stop && drop_left == 9'd0 && tx_idle) parse_state <= PS_SYNC;
                end
                PS_SKIP_CHUNK:
                    if (current_valid) begin
                        chunk_left <= chunk_left - 8'd1;
                        if (pair_end) parse_state <= PS_SYNC;
                        else if (chunk_left == 8'd1) parse_state <= PS_HEADER;
                    end
                default:
                    if (current_valid && pair_end) parse_state <= PS_SYNC;
            endcase
        end

    // Counters, one cycle after their events
    always @(posedge clk or posedge rst)
        if (rst) begin
            pairs <= 32'd0;
            pairs_lost <= 32'd0;
            dropped <= 32'd0;
            chunks_dropped <= 32'd0;
            format_errors <= 32'd0;
            late <= 32'd0;
        end else begin
            pairs <= pairs + {31'd0, count_pairs};
            pairs_lost <= pairs_lost + {31'd0, count_pairs_lost};
            dropped <= dropped + {31'd0, count_dropped};
            chunks_dropped <= chunks_dropped + {31'd0, count_chunks_dropped};
            format_errors <= format_errors + {31'd0, count_format_errors};
            late <= late + {31'd0, parse_late} + {31'd0, tx_late} + {31'd0, tx_underrun};
        end

    // Transmitter: header words, wait for the release, then bytes to the MAC on demand.
    // A ring read takes three cycles.
    localparam TS_IDLE = 3'd0;
    localparam TS_HEADER = 3'd1;
    localparam TS_WAIT = 3'd2;
    localparam TS_SEND = 3'd3;
    localparam TS_SKIP = 3'd4;

    reg [2:0]  tx_state;
    reg [2:0]  header_step;
    reg [17:0] release_low;
    reg [25:0] release_lead;
    reg        trailer_fetched;
    reg        issued1;
    reg        issued2;
    reg        issued3;
    reg [14:0] issued_address1;
    reg [14:0] issued_address2;
    reg [14:0] issued_address3;  // the address after the read's
    reg [8:0]  buffer [0:7];
    reg [3:0]  buffer_write;
    reg [3:0]  buffer_read;
    reg        tx_abort;

    // On a stop the MAC's next word is an aborted end, whatever the buffer holds
    wire [3:0] buffer_count = buffer_write - buffer_read;
    wire [8:0] buffer_head = buffer[buffer_read[2:0]];
    assign tx_valid = tx_state == TS_SEND && (buffer_count != 4'd0 || tx_abort);
    assign tx_data = buffer_head[7:0];
    assign tx_end = buffer_head[8] || tx_abort;
    assign tx_kind = tx_abort ? END_ABORTED : buffer_head[1:0];
    assign tx_idle = tx_state == TS_IDLE;
    wire take_word = tx_valid && tx_ready;

    // A drop reaches the transmitter only before its preamble
    wire cancel_hit = cancel && (tx_state == TS_HEADER || tx_state == TS_WAIT);
    wire loss_busy = parse_state == PS_LOSS || parse_state == PS_LOSS_ACT;
    wire returned = issued3 && !cancel_hit;
    wire returned_trailer = returned && read_data[8];
    wire fetching = tx_state == TS_WAIT || tx_state == TS_SEND || tx_state == TS_SKIP;
    // Two buffer places not claimed by a read in flight, one cycle old, so at most one
    // more read can have been issued since
    // Words written beyond the read address, one cycle old: at most one has been read since.
    // After a drop the write address goes back, so the count is not used for two cycles.
    reg        behind_two;
    reg        behind_four;
    reg        rewind_seen;
    reg        slots_two;
    wire fetch = fetching && !flush_now && !cancel_hit && !trailer_fetched && !returned_trailer && behind_two && slots_two;

    always @(*) read_index = read_address[13:0];

    always @(posedge clk)
        if (returned) buffer[buffer_write[2:0]] <= read_data;

    always @(posedge clk or posedge rst)
        if (rst) begin
            tx_state <= TS_IDLE;
            tx_start <= 1'b0;
            tx_sending <= 1'b0;
            tx_frame_base <= 15'd0;
            read_address <= 15'd0;
            behind_two <= 1'b0;
            behind_four <= 1'b0;
            rewind_seen <= 1'b0;
            slots_two <= 1'b1;
            header_step <= 3'd0;
            release_low <= 18'd0;
            release_lead <= 26'd0;
            trailer_fetched <= 1'b0;
            issued1 <= 1'b0;
            issued2 <= 1'b0;
            issued3 <= 1'b0;
            issued_address1 <= 15'd0;
            issued_address2 <= 15'd0;
            issued_address3 <= 15'd0;
            buffer_write <= 4'd0;
            buffer_read <= 4'd0;
            tx_late <= 1'b0;
            tx_abort <= 1'b0;
        end else begin
            slots_two <= buffer_count + {3'd0, issued1} + {3'd0, issued2} + {3'd0, issued3} <= 4'd6;
            tx_start <= 1'b0;
            tx_late <= 1'b0;
            issued1 <= fetch;
            issued_address1 <= read_address;
            issued2 <= issued1 && !returned_trailer && !cancel_hit;
            issued_address2 <= issued_address1;
            issued3 <= issued2 && !returned_trailer && !cancel_hit;
            issued_address3 <= issued_address2 + 15'd1;
            behind_two <= write_visible - read_address >= 15'd2;
            behind_four <= write_visible - read_address >= 15'd4;
            rewind_seen <= rewind;
            if (fetch) read_address <= read_address + 15'd1;
            if (returned) buffer_write <= buffer_write + 4'd1;
            if (returned_trailer) begin
                // a read issued after the end word is dropped and the address wound back
                trailer_fetched <= 1'b1;
                read_address <= issued_address3;
            end
            if (take_word) buffer_read <= buffer_read + 4'd1;

            case (tx_state)
                TS_IDLE:
                    if (behind_four && !flush_now && !rewind && !rewind_seen && !loss_busy) begin
                        tx_frame_base <= read_address;
                        header_step <= 3'd0;
                        trailer_fetched <= 1'b0;
                        tx_state <= TS_HEADER;
                    end
                TS_HEADER:
                    if (cancel_hit) begin
                        read_address <= tx_frame_base;
                        tx_state <= TS_IDLE;
                    end else begin
                        header_step <= header_step + 3'd1;
                        if (header_step < 3'd3) read_address <= read_address + 15'd1;
                        case (header_step)
                            3'd3: release_low[8:0] <= read_data;
                            3'd4: release_low[17:9] <= read_data;
                            3'd5: begin
                                release_lead <= {read_data[7:0], release_low} - PREAMBLE_LEAD;
                                tx_state <= TS_WAIT;
                            end
                            default: ;
                        endcase
                    end
                TS_WAIT:
                    if (cancel_hit) begin
                        read_address <= tx_frame_base;
                        buffer_write <= 4'd0;
                        buffer_read <= 4'd0;
                        trailer_fetched <= 1'b0;
                        tx_state <= TS_IDLE;
                    end else if (cycle_after(now_cycle, release_lead)) begin
                        tx_late <= now_cycle != release_lead;
                        tx_start <= 1'b1;
                        tx_sending <= 1'b1;
                        tx_state <= TS_SEND;
                    end
                TS_SEND:
                    if (tx_underrun) begin
                        tx_state <= TS_SKIP;
                    end else if (take_word && buffer_head[8]) begin
                        tx_sending <= 1'b0;
                        tx_state <= TS_IDLE;
                    end
                default:
                    if (buffer_count != 4'd0) begin
                        buffer_read <= buffer_read + 4'd1;
                        if (buffer_head[8]) begin
                            tx_sending <= 1'b0;
                            tx_state <= TS_IDLE;
                        end
                    end
            endcase

            // Receive stop: a frame on the port takes the aborted end next, anything else is dropped
            if (flush_now) begin
                read_address <= write_address;
                issued1 <= 1'b0;
                issued2 <= 1'b0;
                issued3 <= 1'b0;
                trailer_fetched <= 1'b0;
                if (tx_state == TS_SEND && !(take_word && tx_end)) begin
                    tx_abort <= 1'b1;
                end else begin
                    tx_abort <= 1'b0;
                    tx_start <= 1'b0;
                    tx_late <= 1'b0;
                    tx_sending <= 1'b0;
                    buffer_write <= 4'd0;
                    buffer_read <= 4'd0;
                    tx_state <= TS_IDLE;
                end
            end
        end
endmodule
