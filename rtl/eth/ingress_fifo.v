// Ingress FIFO between clk_eth_rx and clk_dac: 16 KB of frame bytes and a queue of frame records
//
// A frame is admitted at its delimiter only while the FIFO holds at most 16,384 - 9,216
// bytes, and a frame that ends under 64 bytes is taken back by rewinding the write
// address. The reader learns of a frame from its records (a start record at the 127th
// byte and an end record, or one whole record for 64 to 126 bytes) and reads its bytes a
// fixed delay after they arrive, so only the read address comes back in Gray code.
module ingress_fifo #(
    parameter ADDRESS_BITS = 14,
    parameter RECORD_BITS = 7
) (
    // clk_eth_rx side
    input  wire        rx_clk,
    input  wire        rx_rst,
    input  wire        sfd,
    input  wire        byte_valid,
    input  wire [7:0]  byte_data,
    input  wire        frame_end,
    input  wire        frame_good,
    output wire        write_ready,
    output reg  [15:0] rx_count_gray,
    output reg         rx_count_parity,
    output reg  [3:0]  taken_gray = 4'd0,
    output reg  [3:0]  runts_gray = 4'd0,
    output reg  [3:0]  cut_gray = 4'd0,
    output reg  [3:0]  bad_fcs_gray = 4'd0,
    output reg  [3:0]  dropped_gray = 4'd0,

    // clk_dac side
    input  wire        dac_clk,
    input  wire        dac_rst,
    output wire        read_reset,
    output wire        record_valid,
    output wire [24:0] record_data,
    input  wire        record_pop,
    input  wire        data_read,
    input  wire        data_advance,
    input  wire        fetch_follow,
    output reg  [7:0]  data_out,
    output wire [14:0] level
);
    localparam DEPTH = 1 << ADDRESS_BITS;
    localparam RECORDS = 1 << RECORD_BITS;
    localparam FRAME_MIN = 64;
    localparam FRAME_MAX = 9216;
    localparam CHUNK_MAX = 127;
    localparam ADMIT_LIMIT = DEPTH - FRAME_MAX;

    localparam [1:0] RECORD_START = 2'd0;
    localparam [1:0] RECORD_END = 2'd1;
    localparam [1:0] RECORD_WHOLE = 2'd2;

    function [ADDRESS_BITS:0] to_gray;
        input [ADDRESS_BITS:0] value;
        to_gray = value ^ (value >> 1);
    endfunction

    function [ADDRESS_BITS:0] from_gray;
        input [ADDRESS_BITS:0] value;
        integer i;
        for (i = 0; i <= ADDRESS_BITS; i = i + 1)
            from_gray[i] = ^(value >> i);
    endfunction

    function [RECORD_BITS:0] record_gray;
        input [RECORD_BITS:0] value;
        record_gray = value ^ (value >> 1);
    endfunction

    function [RECORD_BITS:0] record_bin;
        input [RECORD_BITS:0] value;
        integer i;
        for (i = 0; i <= RECORD_BITS; i = i + 1)
            record_bin[i] = ^(value >> i);
    endfunction

    // Resets. Either domain's reset puts both sides in reset at once. Each side is released
    // by its own reset, which comes already released on its clock, or two flops after the
    // other domain's reset. After a clk_eth_rx reset the write side does not wait for the read
    // side, which is out two clk_dac cycles later, long before a frame's first record, because
    // waiting would lose the frames in the first cycles after the reset.
    wire rx_rst_read;
    eth_reset_sync rx_to_read (
        .clk(dac_clk),
        .reset_in(rx_rst),
        .reset_out(rx_rst_read)
    );
    assign read_reset = dac_rst | rx_rst_read;

    wire dac_rst_write;
    eth_reset_sync dac_to_write (
        .clk(rx_clk),
        .reset_in(dac_rst),
        .reset_out(dac_rst_write)
    );
    wire write_reset = rx_rst | dac_rst_write;
    assign write_ready = !write_reset;

    // A delimiter reaches the FIFO three cycles after the pins. The admission looks as far
    // back, so a frame is taken exactly when its delimiter came at the pins after the reset.
    reg [2:0] ready_line;
    always @(posedge rx_clk or posedge write_reset)
        if (write_reset) ready_line <= 3'd0;
        else ready_line <= {ready_line[1:0], 1'b1};

    // Storage
    (* ram_style = "distributed" *) reg [24:0] record_ram [0:RECORDS-1];

    // Pointers in each domain
    reg [ADDRESS_BITS:0] write_address;
    reg [ADDRESS_BITS:0] commit_address;
    reg [ADDRESS_BITS:0] commit_gray;
    reg [ADDRESS_BITS:0] read_address;
    reg [ADDRESS_BITS:0] read_gray;
    reg [RECORD_BITS:0]  record_write;
    reg [RECORD_BITS:0]  record_write_gray;
    reg [RECORD_BITS:0]  record_read;
    reg [RECORD_BITS:0]  record_read_gray;

    wire [ADDRESS_BITS:0] read_gray_rx;
    wire [RECORD_BITS:0]  record_read_gray_rx;
    eth_bit_sync #(.WIDTH(ADDRESS_BITS + RECORD_BITS + 2)) pointers_to_write (
        .clk(rx_clk),
        .in({read_gray, record_read_gray}),
        .out({read_gray_rx, record_read_gray_rx})
    );

    wire [ADDRESS_BITS:0] commit_gray_dac;
    wire [RECORD_BITS:0]  record_write_gray_dac;
    eth_bit_sync #(.WIDTH(ADDRESS_BITS + RECORD_BITS + 2)) pointers_to_read (
        .clk(dac_clk),
        .in({commit_gray, record_write_gray}),
        .out({commit_gray_dac, record_write_gray_dac})
    );

    // Write side
    reg [15:0] rx_count;
    reg        admitted;
    reg        cut;
    reg [13:0] count;
    reg [15:0] stamp;
    reg [ADDRESS_BITS:0] frame_start;

    reg        record_write_enable;
    reg [24:0] record_write_data;
    reg        data_write_enable;
    reg [ADDRESS_BITS-1:0] data_write_address;
    reg [7:0]  data_write_data;

    // Room for a whole frame, from registered pointers. The flag is two cycles old at a
    // delimiter, which only refuses a frame a little earlier.
    reg [ADDRESS_BITS:0] read_address_seen;
    reg [RECORD_BITS:0]  record_read_seen;
    reg                  room;
    wire [ADDRESS_BITS:0] fill = write_address - read_address_seen;
    wire [RECORD_BITS:0]  records_used = record_write - record_read_seen;
    wire admit = ready_line[2] && room;

    always @(posedge rx_clk or posedge write_reset)
        if (write_reset) begin
            read_address_seen <= 0;
            record_read_seen <= 0;
            room <= 1'b0;
        end else begin
            read_address_seen <= from_gray(read_gray_rx);
            record_read_seen <= record_bin(record_read_gray_rx);
            room <= fill <= ADMIT_LIMIT && records_used <= RECORDS - 2;
        end

    // Gray bit 0 is the same function as the counter's sum bit 1, and synthesis would feed its
    // flop from the carry chain, whose placement then decides where the tracker's crossing
    // starts. A LUT of its own lets the floorplan fix the flop with the other Gray bits.
    wire rx_count_gray0_next;

    LUT4 #(.INIT(16'h6666)) gray0_lut (  // Z = A ^ B
        .A(rx_count[0]), .B(rx_count[1]), .C(1'b0), .D(1'b0), .Z(rx_count_gray0_next)
    );

    always @(posedge rx_clk or posedge rx_rst)
        if (rx_rst) begin
            rx_count <= 16'd0;
            rx_count_gray <= 16'd0;
            rx_count_parity <= 1'b0;
        end else begin
            rx_count <= rx_count + 16'd1;
            rx_count_gray <= {rx_count[15], rx_count[15:2] ^ rx_count[14:1], rx_count_gray0_next};
            rx_count_parity <= rx_count[0];
        end

    reg event_taken;
    reg event_runt;
    reg event_cut;
    reg event_bad_fcs;
    reg event_dropped;
    reg start_written;
    reg dropped_with_start;

    always @(posedge rx_clk or posedge rx_rst)
        if (rx_rst) begin
            admitted <= 1'b0;
            start_written <= 1'b0;
            dropped_with_start <= 1'b0;
            cut <= 1'b0;
            count <= 14'd0;
            stamp <= 16'd0;
            event_taken <= 1'b0;
            event_runt <= 1'b0;
            event_cut <= 1'b0;
            event_bad_fcs <= 1'b0;
            event_dropped <= 1'b0;
        end else begin
            event_taken <= 1'b0;
            event_runt <= 1'b0;
            event_cut <= 1'b0;
            event_bad_fcs <= 1'b0;
            event_dropped <= 1'b0;
            dropped_with_start <= 1'b0;
            if (sfd) begin
                admitted <= admit;
                start_written <= 1'b0;
                cut <= 1'b0;
                count <= 14'd0;
                stamp <= rx_count;
                event_dropped <= !admit;
            end else if (admitted && !write_ready) begin
                // the read side went into reset under the frame
                admitted <= 1'b0;
                event_dropped <= 1'b1;
                dropped_with_start <= start_written;
            end else if (admitted && byte_valid && !cut) begin
                if (count == FRAME_MAX) begin
                    cut <= 1'b1;
                    event_cut <= 1'b1;
                    event_taken <= 1'b1;
                end else begin
                    count <= count + 14'd1;
                    if (count == CHUNK_MAX - 1) start_written <= write_ready;
                end
            end else if (admitted && frame_end) begin
                admitted <= 1'b0;
                if (!cut) begin
                    event_runt <= count < FRAME_MIN;
                    event_taken <= count >= FRAME_MIN;
                    event_bad_fcs <= count >= FRAME_MIN && !frame_good;
                end
            end
        end

    // Event counts for clk_sys, never reset, so a reset of this domain makes no jump
    always @(posedge rx_clk) begin
        if (event_taken) taken_gray <= taken_gray ^ gray_step(taken_gray);
        if (event_runt) runts_gray <= runts_gray ^ gray_step(runts_gray);
        if (event_cut) cut_gray <= cut_gray ^ gray_step(cut_gray);
        if (event_bad_fcs) bad_fcs_gray <= bad_fcs_gray ^ gray_step(bad_fcs_gray);
        if (event_dropped || drops_owed != 0) dropped_gray <= dropped_gray ^ gray_step(dropped_gray);
    end

    // Frames lost from the queue at a reset. The read side counts the frames that the framer
    // begins (start and whole records popped) in a count that no reset clears, and the write
    // side counts those it queues. A reset of either domain flushes the queue, and 16 cycles
    // after the write side sees it, when every pop before it has crossed, the difference is
    // the frames lost. After a clk_dac reset they count as dropped, one step per cycle, less
    // the frame being written if its start record is among them, which the write side has
    // already counted. The newest queued frame is that one whenever any is left.
    reg [RECORD_BITS:0] frames_begun = 0;
    reg [RECORD_BITS:0] frames_begun_gray = 0;

    always @(posedge dac_clk)
        if (record_pop && record_held && record_head[24:23] != RECORD_END) begin
            frames_begun <= frames_begun + 1'b1;
            frames_begun_gray <= record_gray(frames_begun + 1'b1);
        end

    wire [RECORD_BITS:0] frames_begun_gray_rx;
    wire                 flush_seen;
    wire                 dac_flush_seen;
    eth_bit_sync #(.WIDTH(RECORD_BITS + 3)) flush_to_write (
        .clk(rx_clk),
        .in({frames_begun_gray, write_reset, dac_rst_write}),
        .out({frames_begun_gray_rx, flush_seen, dac_flush_seen})
    );

    reg [RECORD_BITS:0] frames_queued = 0;
    reg [RECORD_BITS:0] frames_flushed = 0;
    reg [RECORD_BITS:0] frames_begun_rx = 0;
    reg [RECORD_BITS:0] frames_left = 0;
    reg [RECORD_BITS:0] frames_lost = 0;
    reg [RECORD_BITS:0] drops_added = 0;
    reg [RECORD_BITS:0] drops_owed = 0;
    reg [4:0]           settle = 0;
    reg                 flush_last = 1'b0;
    reg                 flush_by_dac = 1'b0;
    reg                 flush_with_start = 1'b0;
    wire                settled = settle == 5'd16;
    wire [RECORD_BITS:0] owed_step = {{RECORD_BITS{1'b0}}, !event_dropped && drops_owed != 0};

    // Each step registered, since the operands hold still for the 16 cycles
    always @(posedge rx_clk) begin
        if (record_write_enable && record_write_data[24:23] != RECORD_END) frames_queued <= frames_queued + 1'b1;
        frames_begun_rx <= record_bin(frames_begun_gray_rx);
        frames_left <= frames_queued - frames_begun_rx - frames_flushed;
        frames_lost <= frames_left - {{RECORD_BITS{1'b0}}, frames_left != 0 && flush_with_start};

        flush_last <= flush_seen;
        if (flush_seen && !flush_last) settle <= 5'd1;
        else if (settle != 5'd0 && !settled) settle <= settle + 5'd1;
        else settle <= 5'd0;

        if (settled) flush_by_dac <= 1'b0;
        else if (settle != 5'd0 && dac_flush_seen) flush_by_dac <= 1'b1;
        if (settled) flush_with_start <= 1'b0;
        else if (dropped_with_start) flush_with_start <= 1'b1;

        if (settled) frames_flushed <= frames_flushed + frames_left;
        drops_added <= settled && flush_by_dac ? frames_lost : {(RECORD_BITS + 1){1'b0}};
        drops_owed <= drops_owed - owed_step + drops_added;
    end

    // Gray increment of a 4-bit count: the one bit to flip
    function [3:0] gray_step;
        input [3:0] value;
        begin
            if (!(^value)) gray_step = 4'b0001;
            else if (value[0]) gray_step = 4'b0010;
            else if (value[1]) gray_step = 4'b0100;
            else gray_step = 4'b1000;
        end
    endfunction

    // Write address, records and bytes
    always @(posedge rx_clk or posedge write_reset)
        if (write_reset) begin
            write_address <= 0;
            frame_start <= 0;
            record_write <= 0;
            record_write_gray <= 0;
            record_write_enable <= 1'b0;
            record_write_data <= 25'd0;
            data_write_enable <= 1'b0;
            data_write_address <= 0;
            data_write_data <= 8'h00;
        end else begin
            record_write_enable <= 1'b0;
            data_write_enable <= 1'b0;
            if (record_write_enable) begin
                record_write <= record_write + 1'b1;
                record_write_gray <= record_gray(record_write + 1'b1);
            end

            if (sfd) begin
                frame_start <= write_address;
            end else if (admitted && write_ready && byte_valid && !cut) begin
                if (count == FRAME_MAX) begin
                    record_write_enable <= 1'b1;
                    record_write_data <= {RECORD_END, 8'd0, 1'b1, count};
                end else begin
                    data_write_enable <= 1'b1;
                    data_write_address <= write_address[ADDRESS_BITS-1:0];
                    data_write_data <= byte_data;
                    write_address <= write_address + 1'b1;
                    if (count == CHUNK_MAX - 1) begin
                        record_write_enable <= 1'b1;
                        record_write_data <= {RECORD_START, 7'd0, stamp};
                    end
                end
            end else if (admitted && write_ready && frame_end && !cut) begin
                if (count < FRAME_MIN) begin
                    write_address <= frame_start;
                end else if (count < CHUNK_MAX) begin
                    record_write_enable <= 1'b1;
                    record_write_data <= {RECORD_WHOLE, count[6:0], stamp};
                end else begin
                    record_write_enable <= 1'b1;
                    record_write_data <= {RECORD_END, 8'd0, 1'b0, count};
                end
            end
        end

    wire [7:0] data_ram_out;
    eth_ram #(.WIDTH(8)) data_ram (
        .write_clk(rx_clk),
        .write_enable(data_write_enable),
        .write_address(data_write_address),
        .write_data(data_write_data),
        .read_clk(dac_clk),
        .read_enable(data_read),
        .read_address(fetch_address[ADDRESS_BITS-1:0]),
        .read_data(data_ram_out)
    );

    always @(posedge rx_clk)
        if (record_write_enable) record_ram[record_write[RECORD_BITS-1:0]] <= record_write_data;

    // Level pointer: follows the write address one byte per cycle, but never into the
    // first 64 bytes of a frame, which a runt could still take back
    reg [ADDRESS_BITS:0] safe_address;

    always @(posedge rx_clk or posedge write_reset)
        if (write_reset) begin
            safe_address <= 0;
            commit_address <= 0;
            commit_gray <= 0;
        end else begin
            safe_address <= admitted && count < FRAME_MIN ? frame_start : write_address;
            if (commit_address != safe_address) commit_address <= commit_address + 1'b1;
            commit_gray <= to_gray(commit_address);
        end

    // Read side
    // The oldest record waits in a register for the framer
    reg [RECORD_BITS:0]  record_available;
    reg [ADDRESS_BITS:0] commit_seen;
    reg                  record_held;
    reg [24:0]           record_head;
    assign record_valid = record_held;
    assign record_data = record_head;
    assign level = commit_seen - read_address;

    always @(posedge dac_clk or posedge read_reset)
        if (read_reset) begin
            record_available <= 0;
            commit_seen <= 0;
        end else begin
            record_available <= record_bin(record_write_gray_dac);
            commit_seen <= from_gray(commit_gray_dac);
        end

    always @(posedge dac_clk or posedge read_reset)
        if (read_reset) begin
            record_read <= 0;
            record_read_gray <= 0;
            record_held <= 1'b0;
            record_head <= 25'd0;
            read_address <= 0;
            read_gray <= 0;
        end else begin
            if (!record_held || record_pop) begin
                record_held <= record_read != record_available;
                if (record_read != record_available) begin
                    record_head <= record_ram[record_read[RECORD_BITS-1:0]];
                    record_read <= record_read + 1'b1;
                    record_read_gray <= record_gray(record_read + 1'b1);
                end
            end
            if (data_advance) begin
                read_address <= read_address + 1'b1;
                read_gray <= to_gray(read_address + 1'b1);
            end
        end

    // Fetch address of the RAM. It equals the read address, except that a clk_eth_rx reset
    // under a chunk leaves it on that chunk's bytes until the framer has sent them. Only
    // dac_rst resets it, and it always resets the framer too.
    reg [ADDRESS_BITS:0] fetch_address;

    always @(posedge dac_clk or posedge dac_rst)
        if (dac_rst) fetch_address <= 0;
        else if (fetch_follow) fetch_address <= read_address + {{ADDRESS_BITS{1'b0}}, data_advance};
        else if (data_read) fetch_address <= fetch_address + 1'b1;

    // A byte is out three cycles after its read
    always @(*) data_out = data_ram_out;
endmodule
