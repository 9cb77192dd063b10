// Admit queue, active window and cover check of the U-plane checker.
// The queue holds the filtered nodes of up to four sections in start order, and
// four head registers hold the next nodes of the section in the window. In every
// PRB cycle the window retires intervals that ended, admits the due heads, evicts
// any interval that four others outlast and refills the heads from the queue.
// Slots keep no order: the cover check a cycle later numbers them by their place
// in the section's queue, which is start order, and assigns the beams.
module cuc_active_window #(
    parameter N_SECTIONS = 32
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,

    input  wire             reserve,
    output reg              queue_room,

    input  wire [11:0]      push_mask,
    input  wire [3:0]       push_count,
    input  wire [12*59-1:0] push_data,
    input  wire             push_done,
    input  wire             close_done,
    output wire             section_ready,

    input  wire             section_start,
    input  wire [8:0]       section_prb,

    input  wire             in_valid,
    input  wire             in_close,
    input  wire             in_first,
    input  wire             in_last,
    input  wire             in_section,
    input  wire             in_walked,
    input  wire [3:0]       in_reason,
    input  wire [4:0]       in_stream,
    input  wire [3:0]       in_slot,
    input  wire [3:0]       in_symbol,
    input  wire [8:0]       in_prb,
    input  wire [8:0]       in_allocated,
    input  wire [255:0]     cover_data,

    output reg              w_valid,
    output reg              w_close,
    output reg              w_first,
    output reg  [4:0]       w_stream,
    output reg  [3:0]       w_slot,
    output reg  [3:0]       w_symbol,
    output reg  [8:0]       w_prb,
    output reg  [3:0]       w_reason,
    output reg  [59:0]      w_beam,
    output reg  [23:0]      w_re_beam,
    output reg  [19:0]      w_orders,
    output reg  [2:0]       w_norders,
    output reg  [255:0]     w_data,
    output reg  [8:0]       w_allocated
);

    localparam ENTRY_W = 59;
    localparam SLOT_W = 47;
    localparam DEPTH = ((4 * N_SECTIONS + 15) / 16) * 16;
    localparam ROWS = DEPTH / 16;

    localparam [3:0] REASON_NO_INTERVAL = 4'd10;
    localparam [3:0] REASON_UNCOVERED = 4'd11;
    localparam [3:0] REASON_OVERLAP = 4'd12;
    localparam [3:0] REASON_TOO_MANY = 4'd13;

    integer i;
    integer j;
    integer k;
    genvar g;

    function [6:0] wrap;
        input [7:0] value;
        begin
            wrap = (value >= DEPTH) ? (value - DEPTH) : value[6:0];
        end
    endfunction

    // push positions
    reg [3:0] push_position [0:11];
    reg [3:0] push_before;

    always @* begin
        push_before = 4'd0;
        for (i = 0; i < 12; i = i + 1) begin
            push_position[i] = push_before;
            push_before = push_before + {3'd0, push_mask[i]};
        end
    end

    // queue pointers and reservations
    reg  [6:0] tail;
    reg  [7:0] used;
    reg  [2:0] reserved;
    reg  [5:0] section_count;
    reg  [5:0] walk_count;

    wire       section_release = in_valid & in_last & in_section;
    wire [6:0] tail_next = wrap({1'b0, tail} + {4'd0, push_count});
    wire [7:0] used_next = used + {4'd0, push_count} - (section_release ? {2'd0, section_count} : 8'd0);
    wire [2:0] reserved_next = reserved + (reserve ? 3'd1 : 3'd0) - (push_done ? 3'd1 : 3'd0) - (close_done ? 3'd1 : 3'd0);
    wire [9:0] demand = {2'd0, used_next} + N_SECTIONS * ({7'd0, reserved_next} + 10'd1);
    wire [5:0] walk_total = walk_count + {2'd0, push_count};

    // section entry counts, oldest first
    reg  [5:0] result_count [0:7];
    reg  [2:0] result_read;
    reg  [2:0] result_write;
    reg  [3:0] result_level;
    reg  [5:0] remaining;

    // The heads must hold the start of the next section before it may begin,
    // so a section with nodes left over holds the next one for a cycle.
    assign section_ready = (result_level != 4'd0) && (remaining <= 6'd4);

    always @(posedge clk) begin
        if (!rst_n) begin
            tail <= 7'd0;
            used <= 8'd0;
            reserved <= 3'd0;
            walk_count <= 6'd0;
            queue_room <= 1'b0;
            result_read <= 3'd0;
            result_write <= 3'd0;
            result_level <= 4'd0;
        end else begin
            tail <= tail_next;
            used <= used_next;
            reserved <= reserved_next;
            queue_room <= (demand <= DEPTH);
            walk_count <= push_done ? 6'd0 : walk_total;
            if (push_done) begin
                result_write <= result_write + 3'd1;
            end
            if (section_start) begin
                result_read <= result_read + 3'd1;
            end
            result_level <= result_level + (push_done ? 4'd1 : 4'd0) - (section_start ? 4'd1 : 4'd0);
        end
    end

    always @(posedge clk) begin
        if (push_done) begin
            result_count[result_write] <= walk_total;
        end
    end

    // queue write: each of sixteen columns takes the pushed node that lands on it
    reg [ENTRY_W-1:0] bus [0:15];
    reg               bus_write [0:15];
    reg [2:0]         bus_row [0:15];
    reg               lands;

    wire [2:0] tail_row = tail[6:4];
    wire [2:0] tail_row_next = (tail_row == ROWS - 1) ? 3'd0 : tail_row + 3'd1;

    always @* begin
        for (k = 0; k < 16; k = k + 1) begin
            bus[k] = {ENTRY_W{1'b0}};
            bus_write[k] = 1'b0;
            bus_row[k] = (k[3:0] >= tail[3:0]) ? tail_row : tail_row_next;
            for (i = 0; i < 12; i = i + 1) begin
                lands = push_mask[i] && (tail[3:0] + push_position[i] == k[3:0]);
                bus[k] = bus[k] | ({ENTRY_W{lands}} & push_data[ENTRY_W*i +: ENTRY_W]);
                bus_write[k] = bus_write[k] | lands;
            end
        end
    end

    reg [ENTRY_W-1:0] entry [0:DEPTH-1];
    wire [DEPTH-1:0]  entry_clk;

    generate
        for (g = 0; g < DEPTH; g = g + 1) begin : g_entry
            wire write_enable = bus_write[g % 16] && (bus_row[g % 16] == (g / 16));

            cuc_clock_gate u_gate (
                .clk     (clk),
                .en      (write_enable),
                .test_en (scan_en),
                .gclk    (entry_clk[g])
            );

            always @(posedge entry_clk[g]) begin
                entry[g] <= bus[g % 16];
            end
        end
    endgenerate

    // fetch: the four nodes behind the heads, or the start of the next section
    reg  [6:0]         head_pointer;
    reg  [6:0]         fetch_pointer;
    reg  [ENTRY_W-1:0] bank_word [0:3];
    reg  [ENTRY_W-1:0] fetched [0:3];
    reg  [1:0]         bank_offset;
    reg  [6:0]         bank_index;

    always @* begin
        for (j = 0; j < 4; j = j + 1) begin
            bank_offset = j[1:0] - fetch_pointer[1:0];
            bank_index = wrap({1'b0, fetch_pointer} + {6'd0, bank_offset});
            bank_word[j] = entry[{bank_index[6:2], j[1:0]}];
        end
        for (k = 0; k < 4; k = k + 1) begin
            fetched[k] = bank_word[fetch_pointer[1:0] + k[1:0]];
        end
    end

    // window state
    reg [ENTRY_W-1:0] head [0:3];
    reg               head_due_flag [0:3];
    reg [SLOT_W-1:0]  slot [0:3];
    reg               slot_valid [0:3];
    reg               slot_live [0:3];
    reg [8:0]         drop_until;
    reg [8:0]         drop_evicted;
    reg [8:0]         drop_group;

    wire advance = in_valid & in_walked;
    wire [8:0] prb_next = in_prb + 9'd1;

    // due heads, a prefix because the queue is in start order
    reg        head_due [0:3];
    reg [2:0]  due_count;

    always @* begin
        due_count = 3'd0;
        for (i = 0; i < 4; i = i + 1) begin
            head_due[i] = head_due_flag[i] && (remaining > i);
            due_count = due_count + {2'd0, head_due[i]};
        end
    end

    // candidates: slots, then heads with their place in the section
    reg  [5:0]        admitted;
    reg  [SLOT_W-1:0] candidate [0:7];
    reg  [8:0]        candidate_end [0:7];
    reg               candidate_present [0:7];
    reg               candidate_alive [0:7];
    reg               end_at_least [0:7][0:7];
    reg               beats;
    reg  [2:0]        rank [0:7];
    reg               fifth [0:7];
    reg  [3:0]        present_count;
    reg               any_evict;
    reg  [8:0]        evicted_end;

    always @* begin
        present_count = 4'd0;
        for (i = 0; i < 4; i = i + 1) begin
            candidate[i] = slot[i];
            candidate_present[i] = slot_live[i];
            candidate[4+i] = {admitted + i[5:0], head[i][58:27], head[i][17:9]};
            candidate_present[4+i] = head_due[i];
            present_count = present_count + {3'd0, slot_live[i]} + {3'd0, head_due[i]};
        end
        any_evict = (present_count > 4'd4);
        for (i = 0; i < 8; i = i + 1) begin
            candidate_end[i] = candidate[i][8:0];
            candidate_alive[i] = (candidate_end[i] > prb_next);
        end

        // rank by end, one compare per pair, the lower index wins a tie
        for (i = 0; i < 8; i = i + 1) begin
            for (j = i + 1; j < 8; j = j + 1) begin
                end_at_least[i][j] = (candidate_end[i] >= candidate_end[j]);
            end
        end
        evicted_end = 9'd0;
        for (j = 0; j < 8; j = j + 1) begin
            rank[j] = 3'd0;
            for (i = 0; i < 8; i = i + 1) begin
                if (i != j) begin
                    beats = (i < j) ? end_at_least[i][j] : !end_at_least[j][i];
                    rank[j] = rank[j] + {2'd0, candidate_present[i] && beats};
                end
            end
            fifth[j] = candidate_present[j] && (rank[j] == 3'd4);
            evicted_end = evicted_end | ({9{fifth[j]}} & candidate_end[j]);
        end
    end

    // Without an eviction live slots stay in place and due heads fill the free
    // ones, all from registered flags. An eviction puts the four kept candidates
    // in the slot of their end rank, keeping the rank compare off the usual path.
    reg  [2:0]        free_before [0:3];
    reg  [2:0]        free_count;
    reg               filled [0:3];
    reg               selected [0:3][0:7];
    reg  [SLOT_W-1:0] new_slot [0:3];
    reg               new_valid [0:3];
    reg               new_live [0:3];

    always @* begin
        free_count = 3'd0;
        for (k = 0; k < 4; k = k + 1) begin
            free_before[k] = free_count;
            free_count = free_count + {2'd0, !slot_live[k]};
        end
        for (k = 0; k < 4; k = k + 1) begin
            filled[k] = slot_live[k] || (free_before[k] < due_count);
            for (j = 0; j < 8; j = j + 1) begin
                if (j < 4) begin
                    selected[k][j] = (j == k) && slot_live[k];
                end else begin
                    selected[k][j] = !slot_live[k] && (free_before[k] == j - 4) && (free_before[k] < due_count);
                end
                if (any_evict) begin
                    selected[k][j] = candidate_present[j] && (rank[j] == k);
                end
            end
            new_slot[k] = {SLOT_W{1'b0}};
            new_live[k] = 1'b0;
            new_valid[k] = any_evict || filled[k];
            for (j = 0; j < 8; j = j + 1) begin
                new_slot[k] = new_slot[k] | ({SLOT_W{selected[k][j]}} & candidate[j]);
                new_live[k] = new_live[k] | (selected[k][j] && candidate_alive[j]);
            end
        end
    end

    // heads shift by the due count and refill from the fetch
    reg [ENTRY_W-1:0] source [0:7];
    reg               source_due [0:7];
    reg [ENTRY_W-1:0] head_shifted [0:3];
    reg               due_shifted [0:3];
    reg               start_due [0:3];

    always @* begin
        for (i = 0; i < 4; i = i + 1) begin
            source[i] = head[i];
            source[4+i] = fetched[i];
            start_due[i] = (fetched[i][8:0] <= section_prb);
        end
        for (i = 0; i < 8; i = i + 1) begin
            source_due[i] = (source[i][8:0] <= prb_next);
        end
        for (i = 0; i < 4; i = i + 1) begin
            head_shifted[i] = source[i];
            due_shifted[i] = source_due[i];
            for (k = 1; k < 5; k = k + 1) begin
                if (due_count == k) begin
                    head_shifted[i] = source[i+k];
                    due_shifted[i] = source_due[i+k];
                end
            end
        end
    end

    // too many: eviction now, or a drop range still open
    reg [8:0] drop_folded;
    reg       too_many;

    always @* begin
        drop_folded = drop_until;
        if (drop_evicted > drop_folded) begin
            drop_folded = drop_evicted;
        end
        if (drop_group > drop_folded) begin
            drop_folded = drop_group;
        end
        too_many = any_evict || (drop_until > in_prb) || (drop_evicted > in_prb) || (drop_group > in_prb)
                   || (head_due[0] && head[0][26:18] > in_prb);
    end

    // pointers: head + remaining is always the base of the next section
    reg  [6:0] head_pointer_next;
    reg  [5:0] remaining_next;
    wire [2:0] fetch_step = (remaining_next > 6'd4) ? 3'd4 : remaining_next[2:0];

    always @* begin
        if (section_start) begin
            head_pointer_next = fetch_pointer;
            remaining_next = result_count[result_read];
        end else if (section_release) begin
            head_pointer_next = wrap({1'b0, head_pointer} + {2'd0, remaining});
            remaining_next = 6'd0;
        end else if (advance) begin
            head_pointer_next = wrap({1'b0, head_pointer} + {5'd0, due_count});
            remaining_next = remaining - {3'd0, due_count};
        end else begin
            head_pointer_next = head_pointer;
            remaining_next = remaining;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            head_pointer <= 7'd0;
            fetch_pointer <= 7'd0;
            remaining <= 6'd0;
            admitted <= 6'd0;
            section_count <= 6'd0;
            drop_until <= 9'd0;
            drop_evicted <= 9'd0;
            drop_group <= 9'd0;
            for (k = 0; k < 4; k = k + 1) begin
                head_due_flag[k] <= 1'b0;
                slot_live[k] <= 1'b0;
                slot_valid[k] <= 1'b0;
            end
        end else begin
            head_pointer <= head_pointer_next;
            fetch_pointer <= wrap({1'b0, head_pointer_next} + {5'd0, fetch_step});
            remaining <= remaining_next;
            if (advance) begin
                for (k = 0; k < 4; k = k + 1) begin
                    slot_valid[k] <= new_valid[k];
                end
            end
            if (section_start) begin
                admitted <= 6'd0;
                section_count <= result_count[result_read];
                drop_until <= 9'd0;
                drop_evicted <= 9'd0;
                drop_group <= 9'd0;
                for (k = 0; k < 4; k = k + 1) begin
                    head_due_flag[k] <= start_due[k];
                    slot_live[k] <= 1'b0;
                end
            end else if (advance) begin
                admitted <= admitted + {3'd0, due_count};
                drop_until <= drop_folded;
                drop_evicted <= evicted_end;
                drop_group <= head_due[0] ? head[0][26:18] : 9'd0;
                for (k = 0; k < 4; k = k + 1) begin
                    head_due_flag[k] <= due_shifted[k];
                    slot_live[k] <= new_live[k];
                end
            end
        end
    end

    wire head_clk;
    wire slot_clk;

    cuc_clock_gate u_head_gate (
        .clk     (clk),
        .en      (section_start | advance),
        .test_en (scan_en),
        .gclk    (head_clk)
    );

    always @(posedge head_clk) begin
        for (k = 0; k < 4; k = k + 1) begin
            head[k] <= section_start ? fetched[k] : head_shifted[k];
        end
    end

    cuc_clock_gate u_slot_gate (
        .clk     (clk),
        .en      (advance),
        .test_en (scan_en),
        .gclk    (slot_clk)
    );

    always @(posedge slot_clk) begin
        for (k = 0; k < 4; k = k + 1) begin
            slot[k] <= new_slot[k];
        end
    end

    // cover stage
    reg       cover_valid;
    reg       cover_close;
    reg       cover_first;
    reg       cover_walked;
    reg       cover_too_many;
    reg [3:0] cover_reason;
    reg [4:0] cover_stream;
    reg [3:0] cover_slot;
    reg [3:0] cover_symbol;
    reg [8:0] cover_prb;
    reg [8:0] cover_allocated;

    always @(posedge clk) begin
        if (!rst_n) begin
            cover_valid <= 1'b0;
        end else begin
            cover_valid <= in_valid;
        end
    end

    wire cover_clk;

    cuc_clock_gate u_cover_gate (
        .clk     (clk),
        .en      (in_valid),
        .test_en (scan_en),
        .gclk    (cover_clk)
    );

    always @(posedge cover_clk) begin
        cover_close <= in_close;
        cover_first <= in_first;
        cover_walked <= in_walked;
        cover_too_many <= too_many;
        cover_reason <= in_reason;
        cover_stream <= in_stream;
        cover_slot <= in_slot;
        cover_symbol <= in_symbol;
        cover_prb <= in_prb;
        cover_allocated <= in_allocated;
    end

    // cover check, and the slots numbered by their place in the section
    reg [11:0] mask [0:3];
    reg [11:0] covered;
    reg        overlap;
    reg [1:0]  number [0:3];
    reg        numbered;
    reg [3:0]  reason;
    reg        written;
    reg [59:0] beams;
    reg [23:0] re_beam;
    reg [19:0] orders;
    reg [2:0]  slot_count;
    reg        report_orders;

    always @* begin
        covered = 12'd0;
        overlap = 1'b0;
        slot_count = 3'd0;
        for (k = 0; k < 4; k = k + 1) begin
            mask[k] = slot_valid[k] ? slot[k][20:9] : 12'd0;
        end
        for (k = 0; k < 4; k = k + 1) begin
            for (j = k + 1; j < 4; j = j + 1) begin
                overlap = overlap | (|(mask[j] & mask[k]));
            end
            covered = covered | mask[k];
            slot_count = slot_count + {2'd0, slot_valid[k]};
            number[k] = 2'd0;
            for (j = 0; j < 4; j = j + 1) begin
                if (j != k && slot_valid[j] && slot[j][46:41] < slot[k][46:41]) begin
                    number[k] = number[k] + 2'd1;
                end
            end
        end
        beams = 60'd0;
        orders = 20'd0;
        re_beam = 24'd0;
        for (i = 0; i < 4; i = i + 1) begin
            for (k = 0; k < 4; k = k + 1) begin
                numbered = slot_valid[k] && (number[k] == i);
                beams[15*i +: 15] = beams[15*i +: 15] | ({15{numbered}} & slot[k][35:21]);
                orders[5*i +: 5] = orders[5*i +: 5] | ({5{numbered}} & slot[k][40:36]);
            end
        end
        for (i = 0; i < 12; i = i + 1) begin
            for (k = 0; k < 4; k = k + 1) begin
                if (mask[k][i]) begin
                    re_beam[2*i +: 2] = re_beam[2*i +: 2] | number[k];
                end
            end
        end
        if (!cover_walked) begin
            reason = cover_reason;
        end else if (cover_too_many) begin
            reason = REASON_TOO_MANY;
        end else if (slot_count == 3'd0) begin
            reason = REASON_NO_INTERVAL;
        end else if (overlap) begin
            reason = REASON_OVERLAP;
        end else if (covered != 12'hfff) begin
            reason = REASON_UNCOVERED;
        end else begin
            reason = 4'd0;
        end
        written = !cover_close && (reason == 4'd0);
        report_orders = cover_walked && (cover_too_many || (slot_count != 3'd0 && (overlap || covered != 12'hfff)));
    end

    // window output
    always @(posedge clk) begin
        if (!rst_n) begin
            w_valid <= 1'b0;
        end else begin
            w_valid <= cover_valid;
        end
    end

    wire output_clk;

    cuc_clock_gate u_output_gate (
        .clk     (clk),
        .en      (cover_valid),
        .test_en (scan_en),
        .gclk    (output_clk)
    );

    // beams only go with a written PRB
    always @(posedge output_clk) begin
        w_close <= cover_close;
        w_first <= cover_first;
        w_stream <= cover_stream;
        w_slot <= cover_slot;
        w_symbol <= cover_symbol;
        w_prb <= cover_prb;
        w_reason <= cover_close ? 4'd0 : reason;
        w_beam <= written ? beams : 60'd0;
        w_re_beam <= written ? re_beam : 24'd0;
        w_orders <= report_orders ? orders : 20'd0;
        w_norders <= report_orders ? slot_count : 3'd0;
        w_data <= cover_data;
        w_allocated <= cover_allocated;
    end

endmodule
