// U-plane core: input, header decode, payload delay line, tree walk and active window.
// Each accepted packet starts a walk in the cycle after its first beat, while
// its beats wait in the delay line. A PRB is read out once its section's walk
// has filled the admit queue and a credit is in hand, and the window then
// decides its outcome. First beats are held back whenever the walk, the queue
// or the delay line could not serve them within the latency bound.
module cuc_uplane_checker #(
    parameter N_SECTIONS = 32
) (
    input  wire           clk,
    input  wire           rst_n,
    input  wire           scan_en,

    input  wire           up_tvalid,
    output reg            up_tready,
    input  wire [255:0]   up_tdata,
    input  wire [31:0]    up_tuser,
    input  wire           up_tlast,

    input  wire           cfg_loaded,
    input  wire [287:0]   cfg_prb_count,
    input  wire [287:0]   cfg_offset,
    input  wire [63:0]    cfg_mu,

    input  wire [63:0]    tree_ready,
    input  wire [255:0]   tree_tag,
    input  wire [383:0]   tree_count,
    input  wire [2:0]     pending_valid,
    input  wire [17:0]    pending_index,
    input  wire [11:0]    pending_slot,

    input  wire           tree_wr_req,
    input  wire [7:0]     tree_wr_row,
    input  wire [511:0]   tree_wr_data,
    output wire           tree_wr_grant,

    input  wire           credit_ok,
    output wire           credit_take,

    output wire           hdr_valid,
    output wire           hdr_close,
    output wire [4:0]     hdr_stream,
    output wire [3:0]     hdr_slot,
    output wire [3:0]     hdr_symbol,
    output wire [8:0]     hdr_first_prb,
    output wire [8:0]     hdr_count,

    output wire           w_valid,
    output wire           w_close,
    output wire           w_first,
    output wire [4:0]     w_stream,
    output wire [3:0]     w_slot,
    output wire [1:0]     w_mu,
    output wire [3:0]     w_symbol,
    output wire [8:0]     w_prb,
    output wire [3:0]     w_reason,
    output wire [59:0]    w_beam,
    output wire [23:0]    w_re_beam,
    output wire [19:0]    w_orders,
    output wire [2:0]     w_norders,
    output wire [255:0]   w_data,
    output wire [8:0]     w_allocated
);

    // A first beat accepted in cycle 0 must leave the delay line by cycle 14, since the window,
    // the cover stage and the three east stages follow it and the east port is due by cycle 19.
    // The reader clears one entry or spacing bubble a cycle, so first beats stop once the entries
    // and bubbles ahead of the new one, and its own, could take longer than those 14 cycles.
    localparam FIRST_LIMIT = 14;

    localparam [3:0] REASON_FORMAT = 4'd6;
    localparam [3:0] REASON_SLOT = 4'd7;

    // input handshake
    reg        expect_first;
    reg [2:0]  first_gap;
    reg [6:0]  level;
    reg [7:0]  drain;
    reg [1:0]  beats_after_first;
    reg [3:0]  packet_level;
    wire       write_urgent;
    wire       queue_room;

    wire       accept = up_tvalid & up_tready;
    wire       accept_first = accept & expect_first;
    wire       read_enable;
    wire       read_first_marked;
    wire [1:0] read_bubbles;
    wire       packet_push;
    wire       packet_pop;

    wire       next_first = accept ? up_tlast : expect_first;
    wire [2:0] first_gap_next = accept_first ? 3'd1 : ((first_gap == 3'd4) ? 3'd4 : first_gap + 3'd1);
    wire [1:0] first_bubbles = 2'd3 - beats_after_first;
    wire [1:0] beats_after_first_next = accept_first ? 2'd0 : ((accept && beats_after_first != 2'd3) ? beats_after_first + 2'd1 : beats_after_first);
    wire [1:0] candidate_bubbles = 2'd3 - beats_after_first_next;

    wire [6:0] level_next = level + (accept ? 7'd1 : 7'd0) - (read_enable ? 7'd1 : 7'd0);
    wire [3:0] packet_level_next = packet_level + (packet_push ? 4'd1 : 4'd0) - (packet_pop ? 4'd1 : 4'd0);
    wire [7:0] drain_added = drain + (accept ? 8'd1 : 8'd0) + (accept_first ? {6'd0, first_bubbles} : 8'd0);
    wire [7:0] drain_removed = (read_enable ? 8'd1 : 8'd0) + (read_first_marked ? {6'd0, read_bubbles} : 8'd0);
    wire [7:0] drain_next = drain_added - drain_removed;

    // the read-dependent terms come last, each limit is compared both ways
    wire [7:0] drain_ahead = drain_added + {6'd0, candidate_bubbles};
    wire [7:0] drain_read = 8'd1 + (read_first_marked ? {6'd0, read_bubbles} : 8'd0);
    wire       drain_fits = (drain_ahead <= FIRST_LIMIT) || (read_enable && (drain_ahead <= FIRST_LIMIT + drain_read));
    wire [6:0] level_added = level + (accept ? 7'd1 : 7'd0);
    wire [3:0] packet_added = packet_level + (packet_push ? 4'd1 : 4'd0);
    wire       packet_fits = (packet_added <= 4'd5) || (packet_pop && packet_added <= 4'd6);

    // The delay line is read a cycle after its entry leaves, so one word stays free to keep
    // the write off the word being read.
    wire       beat_fits = (level_added <= 7'd62) || (read_enable && level_added <= 7'd63);

    wire first_ok = (first_gap_next == 3'd4) && !write_urgent && queue_room && credit_ok
                    && drain_fits && packet_fits && !accept_first;

    always @(posedge clk) begin
        if (!rst_n) begin
            expect_first <= 1'b1;
            first_gap <= 3'd4;
            level <= 7'd0;
            drain <= 8'd0;
            beats_after_first <= 2'd3;
            up_tready <= 1'b0;
        end else begin
            expect_first <= next_first;
            first_gap <= first_gap_next;
            level <= level_next;
            drain <= drain_next;
            beats_after_first <= beats_after_first_next;
            up_tready <= cfg_loaded && beat_fits && (next_first ? first_ok : 1'b1);
        end
    end

    // accepted beat
    reg         beat_valid_q;
    reg         beat_first_q;
    reg         beat_last_q;
    reg [255:0] beat_data_q;
    reg [31:0]  header_q;
    reg [1:0]   bubbles_q;
    wire        beat_clk;
    wire        header_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            beat_valid_q <= 1'b0;
            beat_first_q <= 1'b0;
        end else begin
            beat_valid_q <= accept;
            beat_first_q <= accept_first;
        end
    end

    always @(posedge clk) begin
        beat_last_q <= up_tlast;
    end

    cuc_clock_gate u_beat_gate (
        .clk     (clk),
        .en      (accept),
        .test_en (scan_en),
        .gclk    (beat_clk)
    );

    cuc_clock_gate u_header_gate (
        .clk     (clk),
        .en      (accept_first),
        .test_en (scan_en),
        .gclk    (header_clk)
    );

    always @(posedge beat_clk) begin
        beat_data_q <= up_tdata;
    end

    always @(posedge header_clk) begin
        header_q <= up_tuser;
        bubbles_q <= first_bubbles;
    end

    // header decode
    wire [4:0] stream = header_q[4:0];
    wire [3:0] slot = header_q[8:5];
    wire [3:0] symbol = header_q[12:9];
    wire [8:0] start_prb = header_q[21:13];
    wire [8:0] count = header_q[30:22];
    wire       close = header_q[31];
    wire [5:0] buffer = {stream, slot[0]};

    wire [8:0] stream_prb_count = cfg_prb_count[9*stream +: 9];
    wire [8:0] stream_offset = cfg_offset[9*stream +: 9];
    wire [1:0] stream_mu = cfg_mu[2*stream +: 2];
    wire [9:0] stream_end = {1'b0, start_prb} + {1'b0, count};
    wire       format_bad = (symbol > 4'd13) || (count == 9'd0) || (stream_end > {1'b0, stream_prb_count});
    wire [8:0] first_prb = stream_offset + start_prb;
    wire [8:0] last_prb = first_prb + count - 9'd1;

    // A newer cutoff of this buffer still inside the C-plane ingest ends the tree now.
    reg        superseded;
    integer    p;

    always @* begin
        superseded = 1'b0;
        for (p = 0; p < 3; p = p + 1) begin
            superseded = superseded | (pending_valid[p] && pending_index[6*p +: 6] == buffer && pending_slot[4*p +: 4] != slot);
        end
    end

    wire       tree_ok = tree_ready[buffer] && (tree_tag[4*buffer +: 4] == slot) && !superseded;
    wire       walked = !close && !format_bad && tree_ok;

    assign hdr_valid = beat_first_q;
    assign hdr_close = close;
    assign hdr_stream = stream;
    assign hdr_slot = slot;
    assign hdr_symbol = symbol;
    assign hdr_first_prb = first_prb;
    assign hdr_count = count;

    // delay line
    reg  [5:0]   write_pointer;
    reg  [5:0]   read_pointer;
    reg  [6:0]   stored;
    reg  [63:0]  entry_last;
    reg          line_read_q;
    reg  [5:0]   line_address_q;
    wire [255:0] line_rdata;

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_line
            cuc_rf_64x64 u_line (
                .clk   (clk),
                .wen   (beat_valid_q),
                .waddr (write_pointer),
                .wdata (beat_data_q[64*g +: 64]),
                .ren   (line_read_q),
                .raddr (line_address_q),
                .rdata (line_rdata[64*g +: 64])
            );
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 6'd0;
            read_pointer <= 6'd0;
            stored <= 7'd0;
        end else begin
            if (beat_valid_q) begin
                write_pointer <= write_pointer + 6'd1;
            end
            if (read_enable) begin
                read_pointer <= read_pointer + 6'd1;
            end
            stored <= stored + (beat_valid_q ? 7'd1 : 7'd0) - (read_enable ? 7'd1 : 7'd0);
        end
    end

    // payload read a cycle late, for the cover stage
    always @(posedge clk) begin
        if (!rst_n) begin
            line_read_q <= 1'b0;
        end else begin
            line_read_q <= read_enable;
        end
    end

    always @(posedge clk) begin
        line_address_q <= read_pointer;
    end

    always @(posedge clk) begin
        if (beat_valid_q) begin
            entry_last[write_pointer] <= beat_last_q;
        end
    end

    // packets waiting in the delay line
    localparam PACKET_W = 39;

    wire [PACKET_W-1:0] packet [0:7];
    reg  [2:0]          packet_read;
    reg  [2:0]          packet_write;

    assign packet_push = beat_first_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            packet_read <= 3'd0;
            packet_write <= 3'd0;
            packet_level <= 4'd0;
        end else begin
            packet_level <= packet_level_next;
            if (packet_push) begin
                packet_write <= packet_write + 3'd1;
            end
            if (packet_pop) begin
                packet_read <= packet_read + 3'd1;
            end
        end
    end

    generate
        for (g = 0; g < 8; g = g + 1) begin : g_packet
            reg [PACKET_W-1:0] fields;

            always @(posedge clk) begin
                if (packet_push && packet_write == g) begin
                    fields <= {stream_mu, bubbles_q, close, walked, format_bad, ~tree_ok, stream, slot, symbol, first_prb, count};
                end
            end

            assign packet[g] = fields;
        end
    endgenerate

    wire [PACKET_W-1:0] head_packet = packet[packet_read];
    wire [1:0] packet_mu = head_packet[38:37];
    wire [1:0] packet_bubbles = head_packet[36:35];
    wire       packet_close = head_packet[34];
    wire       packet_walked = head_packet[33];
    wire       packet_format = head_packet[32];
    wire       packet_no_tree = head_packet[31];
    wire [4:0] packet_stream = head_packet[30:26];
    wire [3:0] packet_slot = head_packet[25:22];
    wire [3:0] packet_symbol = head_packet[21:18];
    wire [8:0] packet_first_prb = head_packet[17:9];
    wire [8:0] packet_count = head_packet[8:0];

    // close results, in order
    wire       close_done;
    wire [8:0] close_allocated;
    wire [8:0] close_result [0:7];
    reg  [2:0] close_read;
    reg  [2:0] close_write;
    reg  [3:0] close_level;
    wire       close_pop;

    always @(posedge clk) begin
        if (!rst_n) begin
            close_read <= 3'd0;
            close_write <= 3'd0;
            close_level <= 4'd0;
        end else begin
            if (close_done) begin
                close_write <= close_write + 3'd1;
            end
            if (close_pop) begin
                close_read <= close_read + 3'd1;
            end
            close_level <= close_level + (close_done ? 4'd1 : 4'd0) - (close_pop ? 4'd1 : 4'd0);
        end
    end

    generate
        for (g = 0; g < 8; g = g + 1) begin : g_close
            reg [8:0] allocated;

            always @(posedge clk) begin
                if (close_done && close_write == g) begin
                    allocated <= close_allocated;
                end
            end

            assign close_result[g] = allocated;
        end
    endgenerate

    // reader: first and close entries leave at least four cycles apart
    reg        read_first;
    reg  [2:0] mark_gap;
    reg  [9:0] beat_index;
    wire       section_ready;
    wire       read_last = entry_last[read_pointer];
    wire       read_close = read_first & packet_close;
    wire       read_section = read_first & ~packet_close;
    wire       read_spaced = !read_first || (mark_gap == 3'd4);
    wire       read_ready = read_close ? (close_level != 4'd0) : (credit_ok && (!read_section || section_ready));
    wire [9:0] read_index = read_first ? 10'd0 : beat_index;
    wire       read_beyond = (read_index >= {1'b0, packet_count});

    assign read_enable = (stored != 7'd0) && read_ready && read_spaced;
    assign read_first_marked = read_enable & read_first;
    assign read_bubbles = packet_bubbles;
    assign credit_take = read_enable & ~read_close;
    assign packet_pop = read_enable & read_last;
    assign close_pop = read_enable & read_close;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_first <= 1'b1;
            mark_gap <= 3'd4;
        end else begin
            if (read_enable) begin
                read_first <= read_last;
            end
            if (read_first_marked) begin
                mark_gap <= 3'd1;
            end else if (mark_gap != 3'd4) begin
                mark_gap <= mark_gap + 3'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            beat_index <= 10'd0;
        end else if (read_enable) begin
            beat_index <= (read_index == 10'd1023) ? read_index : read_index + 10'd1;
        end
    end

    reg       stage_valid;
    reg       stage_advance;
    reg       stage_release;
    reg       stage_close;
    reg       stage_first;
    reg       stage_walked;
    reg [3:0] stage_reason;
    reg [4:0] stage_stream;
    reg [3:0] stage_slot;
    reg [1:0] stage_mu;
    reg [3:0] stage_symbol;
    reg [8:0] stage_prb;
    reg [8:0] stage_allocated;

    always @(posedge clk) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
            stage_advance <= 1'b0;
            stage_release <= 1'b0;
        end else begin
            stage_valid <= read_enable;
            stage_advance <= read_enable & packet_walked & ~read_beyond;
            stage_release <= read_enable & read_last & ~packet_close;
        end
    end

    // a close tail counts its PRBs from the beat after the close
    always @(posedge clk) begin
        stage_close <= read_close;
        stage_first <= read_section;
        stage_walked <= packet_walked & ~read_beyond;
        if (packet_close || packet_format || read_beyond) begin
            stage_reason <= REASON_FORMAT;
        end else if (packet_no_tree) begin
            stage_reason <= REASON_SLOT;
        end else begin
            stage_reason <= 4'd0;
        end
        stage_stream <= packet_stream;
        stage_slot <= packet_slot;
        stage_mu <= packet_mu;
        stage_symbol <= packet_symbol;
        stage_prb <= packet_first_prb + read_index[8:0] - (packet_close ? 9'd1 : 9'd0);
        stage_allocated <= close_result[close_read];
    end

    // walk and window
    wire [11:0]      push_mask;
    wire [12*62-1:0] push_data;
    wire             push_done;

    cuc_tree_walker u_walker (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .tree_wr_req     (tree_wr_req),
        .tree_wr_row     (tree_wr_row),
        .tree_wr_data    (tree_wr_data),
        .tree_wr_grant   (tree_wr_grant),
        .write_urgent    (write_urgent),
        .walk_start      (beat_first_q),
        .walk_close      (close),
        .walk_enable     (close ? tree_ok : walked),
        .walk_stream     (stream),
        .walk_slot_bit   (slot[0]),
        .walk_count      (tree_count[6*buffer +: 6]),
        .walk_first_prb  (first_prb),
        .walk_last_prb   (last_prb),
        .walk_symbol     (symbol),
        .push_mask       (push_mask),
        .push_data       (push_data),
        .push_done       (push_done),
        .close_done      (close_done),
        .close_allocated (close_allocated)
    );

    cuc_active_window #(
        .N_SECTIONS (N_SECTIONS)
    ) u_window (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .reserve       (beat_first_q),
        .queue_room    (queue_room),
        .push_mask     (push_mask),
        .push_data     (push_data),
        .push_done     (push_done),
        .close_done    (close_done),
        .section_ready (section_ready),
        .section_start (read_enable & read_section),
        .section_prb   (packet_first_prb),
        .in_valid      (stage_valid),
        .in_advance    (stage_advance),
        .in_release    (stage_release),
        .in_close      (stage_close),
        .in_first      (stage_first),
        .in_walked     (stage_walked),
        .in_reason     (stage_reason),
        .in_stream     (stage_stream),
        .in_slot       (stage_slot),
        .in_mu         (stage_mu),
        .in_symbol     (stage_symbol),
        .in_prb        (stage_prb),
        .in_allocated  (stage_allocated),
        .cover_data    (line_rdata),
        .w_valid       (w_valid),
        .w_close       (w_close),
        .w_first       (w_first),
        .w_stream      (w_stream),
        .w_slot        (w_slot),
        .w_mu          (w_mu),
        .w_symbol      (w_symbol),
        .w_prb         (w_prb),
        .w_reason      (w_reason),
        .w_beam        (w_beam),
        .w_re_beam     (w_re_beam),
        .w_orders      (w_orders),
        .w_norders     (w_norders),
        .w_data        (w_data),
        .w_allocated   (w_allocated)
    );

endmodule
