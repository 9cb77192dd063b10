// Coverage tracker. Every PRB that leaves the active window is checked here
// for UP_LATE and UP_DUPLICATE, marked in the received-PRB bitmap of its
// symbol parity and passed to the grid mapper when written; every close beat
// is checked against the stream's last close and turned into a missing count.
// We keep the bitmap row of the PRB being checked in a row register. Rows are
// read ahead into two prefetch registers (the first row of the next section,
// from its header, and the next row of the current section), and rows that
// were marked go back through a four-entry write-back buffer, so a row change
// never stalls.
module cuc_coverage_tracker (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        hdr_valid,
    input  wire        hdr_close,
    input  wire [4:0]  hdr_stream,
    input  wire [3:0]  hdr_slot,
    input  wire [3:0]  hdr_symbol,
    input  wire [8:0]  hdr_first_prb,
    input  wire [8:0]  hdr_count,

    input  wire        w_valid,
    input  wire        w_close,
    input  wire        w_first,
    input  wire [4:0]  w_stream,
    input  wire [3:0]  w_slot,
    input  wire [3:0]  w_symbol,
    input  wire [8:0]  w_prb,
    input  wire [3:0]  w_reason,
    input  wire [19:0] w_orders,
    input  wire [2:0]  w_norders,
    input  wire [8:0]  w_allocated,

    output wire        prb_write,
    output reg         prb_drop,

    output reg         up_event_valid,
    output reg  [3:0]  up_event_reason,
    output reg  [4:0]  up_event_stream,
    output reg  [3:0]  up_event_slot,
    output reg  [3:0]  up_event_symbol,
    output reg  [8:0]  up_event_prb,
    output reg  [19:0] up_event_orders,
    output reg  [2:0]  up_event_norders,

    output reg         close_miss_valid,
    output reg  [8:0]  close_miss_count,
    output reg         close_ignored,

    output reg         tree_release_valid,
    output reg  [5:0]  tree_release_index,
    output reg  [3:0]  tree_release_tag
);

    localparam [1:0] EMPTY = 2'd0;
    localparam [1:0] WAIT  = 2'd1;
    localparam [1:0] READ  = 2'd2;
    localparam [1:0] FULL  = 2'd3;

    localparam [3:0] REASON_FORMAT    = 4'd6;
    localparam [3:0] REASON_LATE      = 4'd8;
    localparam [3:0] REASON_DUPLICATE = 4'd9;
    localparam [3:0] REASON_UNCOVERED = 4'd11;
    localparam [3:0] REASON_TOO_MANY  = 4'd13;

    integer i;
    integer j;
    integer b;
    genvar  k;

    // Header queue
    //
    // One entry per section or close header, popped when that section's
    // first entry reaches the window output. A row address is
    // {symbol bit, stream, PRB div 64}.
    reg  [2:0] head_pointer;
    reg  [2:0] tail_pointer;
    reg  [3:0] queue_fill;
    wire       queue_close    [0:7];
    wire [8:0] queue_address  [0:7];
    wire [2:0] queue_last_row [0:7];

    wire       head_valid = queue_fill != 4'd0;
    wire       head_close = queue_close[head_pointer];
    wire [8:0] head_address = queue_address[head_pointer];
    wire [2:0] head_last_row = queue_last_row[head_pointer];

    wire       section_start = w_valid && (w_first || w_close);
    wire       queue_pop = section_start && head_valid;
    wire       queue_push = hdr_valid && (queue_fill != 4'd8 || queue_pop);

    wire [9:0] header_end = {1'b0, hdr_first_prb} + {1'b0, hdr_count} - 10'd1;
    wire [2:0] header_last_row = (hdr_count == 9'd0) ? hdr_first_prb[8:6] :
                                 header_end[9] ? 3'd7 : header_end[8:6];

    always @(posedge clk) begin
        if (!rst_n) begin
            head_pointer <= 3'd0;
            tail_pointer <= 3'd0;
            queue_fill <= 4'd0;
        end else begin
            if (queue_push) begin
                tail_pointer <= tail_pointer + 3'd1;
            end
            if (queue_pop) begin
                head_pointer <= head_pointer + 3'd1;
            end
            if (queue_push && !queue_pop) begin
                queue_fill <= queue_fill + 4'd1;
            end else if (queue_pop && !queue_push) begin
                queue_fill <= queue_fill - 4'd1;
            end
        end
    end

    generate
        for (k = 0; k < 8; k = k + 1) begin : queue_entry
            reg       close;
            reg [8:0] address;
            reg [2:0] last_row;

            always @(posedge clk) begin
                if (queue_push && tail_pointer == k) begin
                    close <= hdr_close;
                    address <= {hdr_symbol[0], hdr_stream, hdr_first_prb[8:6]};
                    last_row <= header_last_row;
                end
            end

            assign queue_close[k] = close;
            assign queue_address[k] = address;
            assign queue_last_row[k] = last_row;
        end
    endgenerate

    reg  [2:0] section_last_row;

    always @(posedge clk) begin
        if (queue_pop) begin
            section_last_row <= head_last_row;
        end
    end

    // Per-stream state
    //
    // Held state is indexed by {stream, symbol bit}: the slot and symbol the
    // bitmap macro holds for the stream, a flag per 64-PRB row and the count
    // of PRBs written for that symbol.
    reg [31:0] closed_valid;
    wire [3:0] closed_slot   [0:31];
    wire [3:0] closed_symbol [0:31];
    reg [63:0] held_valid;
    wire [3:0] held_slot     [0:63];
    wire [3:0] held_symbol   [0:63];
    wire [4:0] held_rows     [0:63];
    wire [8:0] held_count    [0:63];

    // Check stage
    reg        stage_valid;
    reg        stage_close;
    reg        stage_first;
    reg  [4:0] stage_stream;
    reg  [3:0] stage_slot;
    reg  [3:0] stage_symbol;
    reg  [8:0] stage_prb;
    reg  [3:0] stage_reason;
    reg [19:0] stage_orders;
    reg  [2:0] stage_norders;
    reg  [8:0] stage_allocated;

    always @(posedge clk) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
        end else begin
            stage_valid <= w_valid;
        end
    end

    // Stream state is read a cycle ahead for the entry on w_*, and the
    // check corrects it for the entry checked in that same cycle.
    wire [5:0] w_index = {w_stream, w_symbol[0]};
    wire [3:0] w_slot_distance = w_slot - closed_slot[w_stream];
    wire [7:0] w_rows = {3'd0, held_rows[w_index]};

    reg        early_later;
    reg        early_apart;
    reg        early_tag;
    reg        early_marked;
    reg  [8:0] early_count;
    reg [63:0] stage_mask;

    always @(posedge clk) begin
        early_later <= !closed_valid[w_stream] ||
                       (w_slot_distance != 4'd0 && !w_slot_distance[3]) ||
                       (w_slot_distance == 4'd0 && w_symbol > closed_symbol[w_stream]);
        early_apart <= w_slot_distance == 4'd8;
        early_tag <= held_valid[w_index] &&
                     held_slot[w_index] == w_slot &&
                     held_symbol[w_index] == w_symbol;
        early_marked <= held_valid[w_index] && w_rows[w_prb[8:6]];
        early_count <= held_count[w_index];
        stage_mask <= 64'd1 << w_prb[5:0];
    end

    always @(posedge clk) begin
        stage_close <= w_close;
        stage_first <= w_first;
        stage_stream <= w_stream;
        stage_slot <= w_slot;
        stage_symbol <= w_symbol;
        stage_prb <= w_prb;
        stage_reason <= w_reason;
        stage_orders <= w_orders;
        stage_norders <= w_norders;
        stage_allocated <= w_allocated;
    end

    // Bitmap registers
    reg        row_valid;
    reg  [8:0] row_address;
    reg        row_dirty;
    reg [63:0] row_data;

    reg  [1:0] next_state;
    reg  [8:0] next_address;
    reg        next_current;
    reg        next_inflight;
    reg [63:0] next_data;

    reg  [1:0] cross_state;
    reg  [8:0] cross_address;
    reg        cross_inflight;
    reg [63:0] cross_data;

    reg  [3:0] back_valid;
    wire  [8:0] back_address [0:3];
    wire [63:0] back_data    [0:3];

    wire [127:0] macro_rdata;

    // Outcome of the staged entry
    wire [5:0] stage_index = {stage_stream, stage_symbol[0]};
    wire [8:0] stage_address = {stage_symbol[0], stage_stream, stage_prb[8:6]};
    wire [2:0] stage_row = stage_prb[8:6];
    wire       stage_prb_entry = stage_valid && !stage_close;
    wire       stage_follow = stage_prb_entry && stage_reason != REASON_FORMAT;
    wire       stage_close_entry = stage_valid && stage_close && stage_reason == 4'd0;

    // Correction for the previous entry
    reg        previous_write;
    reg        previous_new_symbol;
    reg        previous_clear;

    wire       same_stream = up_event_stream == stage_stream;
    wire       same_index = same_stream && up_event_symbol[0] == stage_symbol[0];
    wire       same_row = up_event_prb[8:6] == stage_row;
    wire       same_symbol = up_event_slot == stage_slot && up_event_symbol == stage_symbol;
    wire [3:0] slot_distance = stage_slot - up_event_slot;
    wire       later_than_previous = (slot_distance != 4'd0 && !slot_distance[3]) ||
                                     (slot_distance == 4'd0 && stage_symbol > up_event_symbol);
    wire       later_than_closed = (same_stream && close_miss_valid) ? later_than_previous : early_later;

    // Slots eight apart are neither earlier nor later: such a close is ignored, and such a PRB is not late.
    wire       apart_from_closed = (same_stream && close_miss_valid) ? slot_distance == 4'd8 : early_apart;

    reg        tag_match;
    reg        row_marked;
    reg  [8:0] stage_count;

    always @* begin
        if (same_index && previous_write) begin
            tag_match = same_symbol;
            row_marked = same_row || (early_marked && !previous_new_symbol);
            stage_count = previous_new_symbol ? 9'd1 : early_count + 9'd1;
        end else if (same_index && previous_clear) begin
            tag_match = 1'b0;
            row_marked = 1'b0;
            stage_count = early_count;
        end else begin
            tag_match = early_tag;
            row_marked = early_marked;
            stage_count = early_count;
        end
    end

    wire       hit_row = row_valid && row_address == stage_address;
    wire       hit_next = next_state == FULL && next_address == stage_address;
    wire       hit_cross = cross_state == FULL && cross_address == stage_address;

    reg [63:0] stage_back_data;
    reg        stage_back_bit;

    always @* begin
        stage_back_data = 64'd0;
        stage_back_bit = 1'b0;
        for (j = 0; j < 4; j = j + 1) begin
            if (back_valid[j] && back_address[j] == stage_address) begin
                stage_back_data = stage_back_data | back_data[j];
                stage_back_bit = stage_back_bit | (|(back_data[j] & stage_mask));
            end
        end
    end

    wire [63:0] source_data = hit_row ? row_data :
                              hit_next ? next_data :
                              hit_cross ? cross_data :
                              stage_back_data;
    wire        source_bit = hit_row ? |(row_data & stage_mask) :
                             hit_next ? |(next_data & stage_mask) :
                             hit_cross ? |(cross_data & stage_mask) :
                             stage_back_bit;
    wire [63:0] row_content = row_marked ? source_data : 64'd0;
    wire [63:0] prb_mask = stage_mask;
    wire        duplicate = tag_match && row_marked && source_bit;

    reg  [3:0] outcome;

    always @* begin
        if (stage_reason == REASON_FORMAT) begin
            outcome = REASON_FORMAT;
        end else if (!later_than_closed && !apart_from_closed) begin
            outcome = REASON_LATE;
        end else if (stage_reason != 4'd0) begin
            outcome = stage_reason;
        end else if (duplicate) begin
            outcome = REASON_DUPLICATE;
        end else begin
            outcome = 4'd0;
        end
    end

    assign prb_write = stage_prb_entry && outcome == 4'd0;

    wire       new_symbol = prb_write && !tag_match;
    wire       close_accept = stage_close_entry && later_than_closed;
    wire [8:0] close_written = tag_match ? stage_count : 9'd0;
    wire [8:0] close_missing = (stage_allocated > close_written) ? stage_allocated - close_written : 9'd0;

    // Event outputs
    always @(posedge clk) begin
        if (!rst_n) begin
            up_event_valid <= 1'b0;
            prb_drop <= 1'b0;
            close_miss_valid <= 1'b0;
            close_ignored <= 1'b0;
            tree_release_valid <= 1'b0;
            previous_write <= 1'b0;
            previous_new_symbol <= 1'b0;
            previous_clear <= 1'b0;
        end else begin
            previous_write <= prb_write;
            previous_new_symbol <= new_symbol;
            previous_clear <= close_accept && tag_match;
            up_event_valid <= stage_prb_entry;
            prb_drop <= stage_prb_entry && outcome != 4'd0;
            close_miss_valid <= close_accept;
            close_ignored <= stage_close_entry && !later_than_closed;
            tree_release_valid <= close_accept && stage_symbol == 4'd13;
        end
    end

    always @(posedge clk) begin
        up_event_reason <= outcome;
        up_event_stream <= stage_stream;
        up_event_slot <= stage_slot;
        up_event_symbol <= stage_symbol;
        up_event_prb <= stage_prb;
        up_event_orders <= stage_orders;
        if (outcome >= REASON_UNCOVERED && outcome <= REASON_TOO_MANY) begin
            up_event_norders <= stage_norders;
        end else begin
            up_event_norders <= 3'd0;
        end
        close_miss_count <= close_missing;
        tree_release_index <= {stage_stream, stage_slot[0]};
        tree_release_tag <= stage_slot;
    end

    // Stream state update
    always @(posedge clk) begin
        if (!rst_n) begin
            closed_valid <= 32'd0;
            held_valid <= 64'd0;
        end else begin
            for (i = 0; i < 64; i = i + 1) begin
                if (stage_index == i) begin
                    if (prb_write) begin
                        held_valid[i] <= 1'b1;
                    end
                    if (close_accept && tag_match) begin
                        held_valid[i] <= 1'b0;
                    end
                end
            end
            for (i = 0; i < 32; i = i + 1) begin
                if (close_accept && stage_stream == i) begin
                    closed_valid[i] <= 1'b1;
                end
            end
        end
    end

    generate
        for (k = 0; k < 64; k = k + 1) begin : held_entry
            reg [3:0] slot;
            reg [3:0] symbol;
            reg [4:0] rows;
            reg [8:0] count;

            always @(posedge clk) begin
                if (stage_index == k) begin
                    if (new_symbol) begin
                        slot <= stage_slot;
                        symbol <= stage_symbol;
                        rows <= 5'd1 << stage_row;
                        count <= 9'd1;
                    end else if (prb_write) begin
                        rows <= rows | (5'd1 << stage_row);
                        count <= stage_count + 9'd1;
                    end
                end
            end

            assign held_slot[k] = slot;
            assign held_symbol[k] = symbol;
            assign held_rows[k] = rows;
            assign held_count[k] = count;
        end

        for (k = 0; k < 32; k = k + 1) begin : closed_entry
            reg [3:0] slot;
            reg [3:0] symbol;

            always @(posedge clk) begin
                if (close_accept && stage_stream == k) begin
                    slot <= stage_slot;
                    symbol <= stage_symbol;
                end
            end

            assign closed_slot[k] = slot;
            assign closed_symbol[k] = symbol;
        end
    endgenerate

    // Row register
    //
    // The row register follows every PRB whose position is valid, so that
    // a section whose first PRBs are dropped still finds its row here.
    wire        row_move = stage_follow && !hit_row;
    wire        row_retire = row_move && row_valid;
    wire        row_push = row_retire && row_dirty;
    wire        row_load = row_move || prb_write;
    wire [63:0] row_mark = prb_write ? prb_mask : 64'd0;
    wire [63:0] row_data_next = new_symbol ? prb_mask :
                                (row_move ? row_content : row_data) | row_mark;

    always @(posedge clk) begin
        if (!rst_n) begin
            row_valid <= 1'b0;
        end else if (row_move) begin
            row_valid <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (row_move) begin
            row_address <= stage_address;
            row_dirty <= prb_write;
        end else if (prb_write) begin
            row_dirty <= 1'b1;
        end
    end

    wire row_clock;

    cuc_clock_gate u_row_gate (
        .clk     (clk),
        .en      (row_load),
        .test_en (scan_en),
        .gclk    (row_clock)
    );

    always @(posedge row_clock) begin
        row_data <= row_data_next;
    end

    // Row lookups for the prefetch requests
    //
    // A request copies the row from the row register or the write-back
    // buffer when either holds it, takes zero for a row not marked in the
    // held symbol, and reads the macro otherwise.
    wire        cross_start = w_valid && w_first && !w_close && w_reason != REASON_FORMAT &&
                              head_valid && !head_close && head_last_row > head_address[2:0];
    wire  [8:0] start_address = {head_address[8:3], head_address[2:0] + 3'd1};

    wire        next_request = next_state == EMPTY && head_valid && !head_close && !section_start;

    wire        cross_request = cross_state == WAIT && !section_start;

    wire  [8:0] lookup_address [0:2];
    wire  [2:0] lookup_read;
    wire [191:0] lookup_data;

    assign lookup_address[0] = start_address;
    assign lookup_address[1] = head_address;
    assign lookup_address[2] = cross_address;

    generate
        for (k = 0; k < 3; k = k + 1) begin : lookup
            wire [5:0] index = {lookup_address[k][7:3], lookup_address[k][8]};
            wire [2:0] row = lookup_address[k][2:0];
            wire       in_row = row_valid && row_address == lookup_address[k];
            wire [7:0] rows = {3'd0, held_rows[index]};
            wire       marked = held_valid[index] && rows[row];
            reg        in_back;
            reg [63:0] back_word;
            integer    n;

            always @* begin
                in_back = 1'b0;
                back_word = 64'd0;
                for (n = 0; n < 4; n = n + 1) begin
                    if (back_valid[n] && back_address[n] == lookup_address[k]) begin
                        in_back = 1'b1;
                        back_word = back_word | back_data[n];
                    end
                end
            end

            assign lookup_read[k] = marked && !in_row && !in_back;
            assign lookup_data[64*k +: 64] = in_row ? row_data : back_word;
        end
    endgenerate

    // Macro port arbitration
    //
    // Per macro: the second row of a starting section first (it can be
    // needed two cycles later), then the next section's first row, then a
    // write-back, then a later row of the current section.
    wire [1:0] grant_start;
    wire [1:0] grant_next;
    wire [1:0] grant_back;
    wire [1:0] grant_cross;
    wire [1:0] back_pick [0:1];
    wire [1:0] back_ready;

    genvar m;

    generate
        for (m = 0; m < 2; m = m + 1) begin : port
            wire [3:0] candidates;

            for (k = 0; k < 4; k = k + 1) begin : candidate
                assign candidates[k] = back_valid[k] && back_address[k][8] == m;
            end

            assign back_ready[m] = candidates != 4'd0;
            assign back_pick[m] = candidates[0] ? 2'd0 :
                                  candidates[1] ? 2'd1 :
                                  candidates[2] ? 2'd2 : 2'd3;

            assign grant_start[m] = cross_start && lookup_read[0] && start_address[8] == m;
            assign grant_next[m] = next_request && lookup_read[1] && head_address[8] == m &&
                                   !grant_start[m];
            assign grant_back[m] = back_ready[m] && !grant_start[m] && !grant_next[m];
            assign grant_cross[m] = cross_request && lookup_read[2] && cross_address[8] == m &&
                                    !grant_start[m] && !grant_next[m] && !grant_back[m];

            wire       enable = grant_start[m] || grant_next[m] || grant_back[m] || grant_cross[m];
            wire [8:0] address = grant_back[m] ? back_address[back_pick[m]] :
                                 grant_start[m] ? start_address :
                                 grant_next[m] ? head_address : cross_address;

            cuc_sram_256x64 u_bitmap (
                .clk     (clk),
                .test_en (scan_en),
                .ce      (enable),
                .we      (grant_back[m]),
                .addr    (address[7:0]),
                .wdata   (back_data[back_pick[m]]),
                .rdata   (macro_rdata[64*m +: 64])
            );
        end
    endgenerate

    wire        next_granted = grant_next != 2'd0;
    wire        cross_granted = grant_cross != 2'd0;
    wire        start_granted = grant_start != 2'd0;
    wire [63:0] next_rdata = next_address[8] ? macro_rdata[127:64] : macro_rdata[63:0];
    wire [63:0] cross_rdata = cross_address[8] ? macro_rdata[127:64] : macro_rdata[63:0];

    // Next-section prefetch register
    wire next_release = stage_valid && (stage_first || stage_close) && next_current;
    wire next_snoop = row_retire && next_state != EMPTY && next_address == row_address;
    wire next_land = next_inflight && next_state == READ;
    wire next_copy = next_request && !lookup_read[1];

    always @(posedge clk) begin
        if (!rst_n) begin
            next_state <= EMPTY;
            next_current <= 1'b0;
            next_inflight <= 1'b0;
        end else begin
            next_inflight <= next_granted;
            if (next_release) begin
                next_state <= EMPTY;
                next_current <= 1'b0;
            end else begin
                if (next_copy) begin
                    next_state <= FULL;
                end else if (next_granted) begin
                    next_state <= READ;
                end else if (next_snoop || next_land) begin
                    next_state <= FULL;
                end
                if (queue_pop && next_state != EMPTY) begin
                    next_current <= 1'b1;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (next_request) begin
            next_address <= head_address;
        end
    end

    wire next_clock;

    cuc_clock_gate u_next_gate (
        .clk     (clk),
        .en      (next_copy || next_snoop || next_land),
        .test_en (scan_en),
        .gclk    (next_clock)
    );

    always @(posedge next_clock) begin
        if (next_copy) begin
            next_data <= lookup_data[127:64];
        end else if (next_snoop) begin
            next_data <= row_data;
        end else begin
            next_data <= next_rdata;
        end
    end

    // Next-row prefetch register
    wire       cross_advance = row_move && cross_state != EMPTY && cross_address == stage_address;
    wire       cross_more = stage_row < section_last_row;
    wire       cross_snoop = row_retire && cross_state != EMPTY && cross_address == row_address;
    wire       cross_land = cross_inflight && cross_state == READ;
    wire       start_copy = cross_start && !lookup_read[0];
    wire       cross_copy = cross_request && !lookup_read[2];
    wire       cross_hold = !cross_start && !section_start && !cross_advance;
    wire       cross_load = start_copy || (cross_hold && (cross_copy || cross_snoop || cross_land));

    always @(posedge clk) begin
        if (!rst_n) begin
            cross_state <= EMPTY;
            cross_inflight <= 1'b0;
        end else begin
            cross_inflight <= start_granted || cross_granted;
            if (cross_start) begin
                cross_state <= start_copy ? FULL : READ;
            end else if (section_start) begin
                cross_state <= EMPTY;
            end else if (cross_advance) begin
                cross_state <= cross_more ? WAIT : EMPTY;
            end else if (cross_copy) begin
                cross_state <= FULL;
            end else if (cross_granted) begin
                cross_state <= READ;
            end else if (cross_snoop || cross_land) begin
                cross_state <= FULL;
            end
        end
    end

    always @(posedge clk) begin
        if (cross_start) begin
            cross_address <= start_address;
        end else if (cross_advance) begin
            cross_address <= {stage_address[8:3], stage_row + 3'd1};
        end
    end

    wire cross_clock;

    cuc_clock_gate u_cross_gate (
        .clk     (clk),
        .en      (cross_load),
        .test_en (scan_en),
        .gclk    (cross_clock)
    );

    always @(posedge cross_clock) begin
        if (start_copy) begin
            cross_data <= lookup_data[63:0];
        end else if (cross_copy) begin
            cross_data <= lookup_data[191:128];
        end else if (cross_snoop) begin
            cross_data <= row_data;
        end else begin
            cross_data <= cross_rdata;
        end
    end

    // Write-back buffer
    //
    // A retired dirty row replaces a waiting entry of the same address, so
    // every address appears at most once and the entries may be written in
    // any order. The entry being written this cycle is not merged into.
    reg  [3:0] back_pop;
    reg  [3:0] back_merge;
    reg  [3:0] back_fill;

    always @* begin
        back_pop = 4'd0;
        for (b = 0; b < 2; b = b + 1) begin
            if (grant_back[b]) begin
                back_pop[back_pick[b]] = 1'b1;
            end
        end
        back_merge = 4'd0;
        for (b = 0; b < 4; b = b + 1) begin
            if (row_push && back_valid[b] && !back_pop[b] && back_address[b] == row_address) begin
                back_merge[b] = 1'b1;
            end
        end
        back_fill = 4'd0;
        if (row_push && back_merge == 4'd0) begin
            if (!back_valid[0] || back_pop[0]) begin
                back_fill[0] = 1'b1;
            end else if (!back_valid[1] || back_pop[1]) begin
                back_fill[1] = 1'b1;
            end else if (!back_valid[2] || back_pop[2]) begin
                back_fill[2] = 1'b1;
            end else begin
                back_fill[3] = 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            back_valid <= 4'd0;
        end else begin
            back_valid <= (back_valid & ~back_pop) | back_merge | back_fill;
        end
    end

    generate
        for (k = 0; k < 4; k = k + 1) begin : back_entry
            wire entry_clock;

            cuc_clock_gate u_back_gate (
                .clk     (clk),
                .en      (back_merge[k] || back_fill[k]),
                .test_en (scan_en),
                .gclk    (entry_clock)
            );

            reg  [8:0] address;
            reg [63:0] data;

            always @(posedge entry_clock) begin
                address <= row_address;
                data <= row_data;
            end

            assign back_address[k] = address;
            assign back_data[k] = data;
        end
    endgenerate

endmodule
