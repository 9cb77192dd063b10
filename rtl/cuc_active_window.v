// Admit queue, active window and cover check of the U-plane checker.
// The queue holds the filtered nodes of up to four sections in start order, and
// four head registers hold the next nodes of the section in the window. In every
// PRB cycle the window retires intervals that ended, admits the due heads, evicts
// any interval that four others outlast and refills the heads from the queue.
// Slots keep no start order: a matrix beside them records which of two slots was
// admitted first, which is start order, and the cover check a cycle later numbers
// them by it and assigns the beams.
module cuc_active_window #(
    parameter N_SECTIONS = 32
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,

    input  wire             reserve,
    output reg              queue_room,

    input  wire [11:0]      push_mask,
    input  wire [12*62-1:0] push_data,
    input  wire             push_done,
    input  wire             close_done,
    output wire             section_ready,

    input  wire             section_start,
    input  wire [8:0]       section_prb,

    input  wire             in_valid,
    input  wire             in_advance,
    input  wire             in_release,
    input  wire             in_close,
    input  wire             in_first,
    input  wire             in_walked,
    input  wire [3:0]       in_reason,
    input  wire [4:0]       in_stream,
    input  wire [3:0]       in_slot,
    input  wire [1:0]       in_mu,
    input  wire [3:0]       in_symbol,
    input  wire [8:0]       in_prb,
    input  wire [8:0]       in_allocated,
    input  wire [255:0]     cover_data,

    output reg              w_valid,
    output reg              w_close,
    output reg              w_first,
    output reg  [4:0]       w_stream,
    output reg  [3:0]       w_slot,
    output reg  [1:0]       w_mu,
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

    localparam ENTRY_W = 62;
    localparam SLOT_W = 41;
    localparam DEPTH = ((4 * N_SECTIONS + 15) / 16) * 16;
    localparam ROWS = DEPTH / 16;
    localparam BANK_ROWS = DEPTH / 4;

    localparam [3:0] REASON_NO_INTERVAL = 4'd10;
    localparam [3:0] REASON_UNCOVERED = 4'd11;
    localparam [3:0] REASON_OVERLAP = 4'd12;
    localparam [3:0] REASON_TOO_MANY = 4'd13;

    integer i;
    integer j;
    integer k;
    integer n;
    genvar g;

    // Automatic because the function is called from several processes, and a
    // static input would be one signal driven by all of them.
    function automatic [6:0] wrap;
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

    // Release and advance come from registers of their own, so the wide
    // cover-stage fan-out of in_valid stays off the loop.
    wire       section_release = in_release;
    wire [6:0] tail_next = wrap({1'b0, tail} + {4'd0, push_before});
    wire [7:0] used_next = used + {4'd0, push_before} - (section_release ? {2'd0, section_count} : 8'd0);
    wire [2:0] reserved_next = reserved + (reserve ? 3'd1 : 3'd0) - (push_done ? 3'd1 : 3'd0) - (close_done ? 3'd1 : 3'd0);
    wire [9:0] demand = {2'd0, used_next} + N_SECTIONS * ({7'd0, reserved_next} + 10'd1);
    wire [5:0] walk_total = walk_count + {2'd0, push_before};

    // section entry counts, oldest first
    wire [5:0] result_count [0:7];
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

    generate
        for (g = 0; g < 8; g = g + 1) begin : g_result
            reg [5:0] count;

            always @(posedge clk) begin
                if (push_done && result_write == g) begin
                    count <= walk_total;
                end
            end

            assign result_count[g] = count;
        end
    endgenerate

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

    wire [ENTRY_W-1:0] entry [0:DEPTH-1];
    wire [DEPTH-1:0]   entry_clk;

    generate
        for (g = 0; g < DEPTH; g = g + 1) begin : g_entry
            wire              write_enable = bus_write[g % 16] && (bus_row[g % 16] == (g / 16));
            reg [ENTRY_W-1:0] word;

            cuc_clock_gate u_gate (
                .clk     (clk),
                .en      (write_enable),
                .test_en (scan_en),
                .gclk    (entry_clk[g])
            );

            always @(posedge entry_clk[g]) begin
                word <= bus[g % 16];
            end

            assign entry[g] = word;
        end
    endgenerate

    // fetch: the four nodes behind the heads, or the start of the next section
    reg  [6:0]         head_pointer;
    reg  [6:0]         fetch_pointer;
    reg  [ENTRY_W-1:0] bank_word [0:3];
    reg  [ENTRY_W-1:0] fetched [0:3];
    reg  [6:0]         base_pointer;

    // bank rows come registered, to keep the pointer sum off the read
    reg  [19:0]        fetch_row;
    reg  [6:0]         fetch_pointer_next;
    reg  [4:0]         fetch_row_next [0:3];

    function [19:0] bank_rows;
        input [6:0] pointer;
        reg   [4:0] row_after;
        integer     b;
        begin
            row_after = (pointer[6:2] == BANK_ROWS - 1) ? 5'd0 : pointer[6:2] + 5'd1;
            for (b = 0; b < 4; b = b + 1) begin
                bank_rows[5*b +: 5] = (b < pointer[1:0]) ? row_after : pointer[6:2];
            end
        end
    endfunction

    always @* begin
        for (j = 0; j < 4; j = j + 1) begin
            bank_word[j] = entry[{fetch_row[5*j +: 5], j[1:0]}];
        end
        for (k = 0; k < 4; k = k + 1) begin
            fetched[k] = bank_word[fetch_pointer[1:0] + k[1:0]];
        end
    end

    // window state: slot k holds the interval of end rank k among those admitted
    reg [4*ENTRY_W-1:0] head_bits;
    wire [ENTRY_W-1:0]  head [0:3];
    reg [3:0]           head_due;
    reg [15:0]          enter_to;
    reg [3:0]           taken;
    reg [3:0]           fallen;
    reg [7:0]           remaining_over;
    reg [4*SLOT_W-1:0]  slot_bits;
    wire [SLOT_W-1:0]   slot [0:3];
    reg [3:0]           slot_valid;
    reg [3:0]           slot_live;
    reg [15:0]          earlier;
    reg [8:0]           drop_until;
    reg                 drop_live;

    wire advance = in_advance;
    wire [8:0] prb_next = in_prb + 9'd1;

    // due heads form a prefix because the queue is in start order
    reg [2:0]  due_count;
    reg [2:0]  enter_count;

    always @* begin
        due_count = 3'd0;
        enter_count = 3'd0;
        for (i = 0; i < 4; i = i + 1) begin
            due_count = due_count + {2'd0, head_due[i]};
            enter_count = enter_count + {2'd0, taken[i]};
        end
    end

    // admit: entering heads take their rank, the others move down past them
    reg               slot_alive [0:3];
    reg               head_alive [0:3];
    reg               below [0:3][0:3];
    reg               moves [0:3][0:3];
    reg  [SLOT_W-1:0] new_slot [0:3];
    reg               new_valid [0:3];
    reg               new_live [0:3];
    reg               new_earlier [0:3][0:3];

    always @* begin
        for (k = 0; k < 4; k = k + 1) begin
            slot_alive[k] = slot_live[k] && (slot[k][8:0] > prb_next);
            head_alive[k] = (head[k][17:9] > prb_next);
        end
        // below[k][c]: exactly c of the slots under k are taken
        for (k = 0; k < 4; k = k + 1) begin
            for (n = 0; n < 4; n = n + 1) begin
                if (k == 0) begin
                    below[k][n] = (n == 0);
                end else if (n == 0) begin
                    below[k][n] = below[k-1][n] & !taken[k-1];
                end else begin
                    below[k][n] = (below[k-1][n] & !taken[k-1]) | (below[k-1][n-1] & taken[k-1]);
                end
            end
        end
        for (k = 0; k < 4; k = k + 1) begin
            new_slot[k] = {SLOT_W{1'b0}};
            new_live[k] = 1'b0;
            new_valid[k] = taken[k];
            for (i = 0; i < 4; i = i + 1) begin
                moves[k][i] = !taken[k] && (i <= k) && below[k][k-i];
                if (enter_to[4*i+k]) begin
                    new_slot[k] = new_slot[k] | {head[i][58:27], head[i][17:9]};
                    new_live[k] = new_live[k] | head_alive[i];
                end
                if (moves[k][i]) begin
                    new_slot[k] = new_slot[k] | slot[i];
                    new_live[k] = new_live[k] | slot_alive[i];
                    new_valid[k] = new_valid[k] | slot_live[i];
                end
            end
        end

        // entering heads come after every slot kept, and in head order among themselves
        for (k = 0; k < 4; k = k + 1) begin
            for (j = 0; j < 4; j = j + 1) begin
                new_earlier[j][k] = taken[k] && !taken[j];
                for (i = 0; i < 4; i = i + 1) begin
                    for (n = 0; n < 4; n = n + 1) begin
                        if (i < n && enter_to[4*i+j] && enter_to[4*n+k]) begin
                            new_earlier[j][k] = 1'b1;
                        end
                        if (moves[j][i] && moves[k][n] && earlier[4*i+n]) begin
                            new_earlier[j][k] = 1'b1;
                        end
                    end
                end
            end
        end
    end

    // too many: the group's fifth end, else the first slot pushed out, else the range still open
    reg  [8:0] fallen_end;
    reg        fallen_live;
    reg        fallen_alive;
    reg  [8:0] group_drop;
    reg  [8:0] drop_next;
    reg        drop_live_next;
    reg        too_many;

    always @* begin
        fallen_end = 9'd0;
        fallen_live = 1'b0;
        fallen_alive = 1'b0;
        for (k = 0; k < 4; k = k + 1) begin
            if (fallen[k]) begin
                fallen_end = fallen_end | slot[k][8:0];
                fallen_live = fallen_live | slot_live[k];
                fallen_alive = fallen_alive | slot_alive[k];
            end
        end
        group_drop = head[0][26:18];
        if (head_due[0] && group_drop != 9'd0) begin
            drop_next = group_drop;
            drop_live_next = (group_drop > prb_next);
        end else if (enter_count != 3'd0) begin
            drop_next = fallen_live ? fallen_end : 9'd0;
            drop_live_next = fallen_alive;
        end else begin
            drop_next = drop_until;
            drop_live_next = drop_live && (drop_until > prb_next);
        end
        too_many = drop_live || (head_due[0] && group_drop != 9'd0) || fallen_live;
    end

    // heads shift by the due count and refill from the fetch
    reg [ENTRY_W-1:0] source [0:7];
    reg               source_due [0:7];
    reg               source_enter [0:7][0:3];
    reg [ENTRY_W-1:0] head_shifted [0:3];
    reg               shift_by [0:4];

    always @* begin
        for (i = 0; i < 4; i = i + 1) begin
            source[i] = head[i];
            source[4+i] = fetched[i];
        end
        for (i = 0; i < 8; i = i + 1) begin
            source_due[i] = (source[i][8:0] <= prb_next);
            for (k = 0; k < 4; k = k + 1) begin
                source_enter[i][k] = source[i][61] && (source[i][60:59] == k);
            end
        end
        shift_by[0] = !head_due[0];
        for (k = 1; k < 4; k = k + 1) begin
            shift_by[k] = head_due[k-1] & !head_due[k];
        end
        shift_by[4] = head_due[3];
        for (i = 0; i < 4; i = i + 1) begin
            head_shifted[i] = {ENTRY_W{1'b0}};
            for (k = 0; k < 5; k = k + 1) begin
                if (shift_by[k]) begin
                    head_shifted[i] = head_shifted[i] | source[i+k];
                end
            end
        end
    end

    // The admit selects are registered with the heads, already ANDed with the
    // remaining count, to keep the rank decode out of the slot mux.
    reg [7:0] start_over;
    reg       due_next [0:3];
    reg       enter_next [0:3][0:3];
    reg       taken_next [0:3];
    reg [2:0] taken_count;
    reg       fallen_next [0:3];

    always @* begin
        for (i = 0; i < 8; i = i + 1) begin
            start_over[i] = (result_count[result_read] > i);
        end
        for (i = 0; i < 4; i = i + 1) begin
            if (section_start) begin
                due_next[i] = (fetched[i][8:0] <= section_prb) && start_over[i];
                for (k = 0; k < 4; k = k + 1) begin
                    enter_next[i][k] = due_next[i] && source_enter[4+i][k];
                end
            end else if (section_release) begin
                due_next[i] = 1'b0;
                for (k = 0; k < 4; k = k + 1) begin
                    enter_next[i][k] = 1'b0;
                end
            end else if (advance) begin
                due_next[i] = 1'b0;
                for (k = 0; k < 4; k = k + 1) begin
                    enter_next[i][k] = 1'b0;
                end
                for (n = 0; n < 5; n = n + 1) begin
                    if (shift_by[n] && source_due[i+n] && remaining_over[i+n]) begin
                        due_next[i] = 1'b1;
                        for (k = 0; k < 4; k = k + 1) begin
                            enter_next[i][k] = enter_next[i][k] | source_enter[i+n][k];
                        end
                    end
                end
            end else begin
                due_next[i] = head_due[i];
                for (k = 0; k < 4; k = k + 1) begin
                    enter_next[i][k] = enter_to[4*i+k];
                end
            end
        end
        for (k = 0; k < 4; k = k + 1) begin
            taken_next[k] = 1'b0;
            for (i = 0; i < 4; i = i + 1) begin
                taken_next[k] = taken_next[k] | enter_next[i][k];
            end
        end

        // with c heads entering, slot 4 - c is pushed out
        taken_count = 3'd0;
        for (k = 0; k < 4; k = k + 1) begin
            taken_count = taken_count + {2'd0, taken_next[k]};
        end
        for (k = 0; k < 4; k = k + 1) begin
            fallen_next[k] = (taken_count == 4 - k);
        end
    end

    // pointers: head + remaining is always the base of the next section
    reg  [6:0] head_pointer_next;
    reg  [5:0] remaining_next;
    reg  [6:0] base_pointer_next;

    always @* begin
        if (section_start) begin
            head_pointer_next = fetch_pointer;
            remaining_next = result_count[result_read];
        end else if (section_release) begin
            head_pointer_next = base_pointer;
            remaining_next = 6'd0;
        end else if (advance) begin
            head_pointer_next = wrap({1'b0, head_pointer} + {5'd0, due_count});
            remaining_next = remaining - {3'd0, due_count};
        end else begin
            head_pointer_next = head_pointer;
            remaining_next = remaining;
        end
        base_pointer_next = section_start ? wrap({1'b0, fetch_pointer} + {2'd0, result_count[result_read]}) : base_pointer;
    end

    // The fetch pointer stays min(remaining, 4) ahead of the head, so its next value
    // is one of a few sums of registers, picked by the due count.
    reg [6:0]  fetch_choice [0:5];
    reg [19:0] choice_rows [0:5];
    reg        pick [0:5];

    always @* begin
        for (n = 0; n < 5; n = n + 1) begin
            fetch_choice[n] = wrap({1'b0, fetch_pointer} + n);
        end
        fetch_choice[5] = base_pointer;
        for (n = 0; n < 6; n = n + 1) begin
            choice_rows[n] = bank_rows(fetch_choice[n]);
            pick[n] = 1'b0;
        end
        if (section_start) begin
            pick[0] = !start_over[0];
            for (n = 1; n < 4; n = n + 1) begin
                pick[n] = start_over[n-1] && !start_over[n];
            end
            pick[4] = start_over[3];
        end else if (section_release) begin
            pick[5] = 1'b1;
        end else if (advance) begin
            for (n = 0; n < 5; n = n + 1) begin
                pick[n] = shift_by[n] && remaining_over[n+3];
                pick[5] = pick[5] | (shift_by[n] && !remaining_over[n+3]);
            end
        end else begin
            pick[0] = 1'b1;
        end
        fetch_pointer_next = 7'd0;
        for (j = 0; j < 4; j = j + 1) begin
            fetch_row_next[j] = 5'd0;
        end
        for (n = 0; n < 6; n = n + 1) begin
            if (pick[n]) begin
                fetch_pointer_next = fetch_pointer_next | fetch_choice[n];
                for (j = 0; j < 4; j = j + 1) begin
                    fetch_row_next[j] = fetch_row_next[j] | choice_rows[n][5*j +: 5];
                end
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            head_pointer <= 7'd0;
            base_pointer <= 7'd0;
            fetch_pointer <= 7'd0;
            for (k = 0; k < 4; k = k + 1) begin
                fetch_row[5*k +: 5] <= 5'd0;
            end
            remaining <= 6'd0;
            remaining_over <= 8'd0;
            section_count <= 6'd0;
            drop_until <= 9'd0;
            drop_live <= 1'b0;
            for (k = 0; k < 4; k = k + 1) begin
                head_due[k] <= 1'b0;
                taken[k] <= 1'b0;
                fallen[k] <= 1'b0;
                for (i = 0; i < 4; i = i + 1) begin
                    enter_to[4*k+i] <= 1'b0;
                end
                slot_live[k] <= 1'b0;
                slot_valid[k] <= 1'b0;
            end
        end else begin
            head_pointer <= head_pointer_next;
            base_pointer <= base_pointer_next;
            fetch_pointer <= fetch_pointer_next;
            for (k = 0; k < 4; k = k + 1) begin
                fetch_row[5*k +: 5] <= fetch_row_next[k];
            end
            remaining <= remaining_next;
            for (k = 0; k < 8; k = k + 1) begin
                remaining_over[k] <= (remaining_next > k);
            end
            for (i = 0; i < 4; i = i + 1) begin
                head_due[i] <= due_next[i];
                taken[i] <= taken_next[i];
                fallen[i] <= fallen_next[i];
                for (k = 0; k < 4; k = k + 1) begin
                    enter_to[4*i+k] <= enter_next[i][k];
                end
            end
            if (advance) begin
                for (k = 0; k < 4; k = k + 1) begin
                    slot_valid[k] <= new_valid[k];
                end
            end
            if (section_start) begin
                section_count <= result_count[result_read];
                drop_until <= 9'd0;
                drop_live <= 1'b0;
                for (k = 0; k < 4; k = k + 1) begin
                    slot_live[k] <= 1'b0;
                end
            end else if (advance) begin
                drop_until <= drop_next;
                drop_live <= drop_live_next;
                for (k = 0; k < 4; k = k + 1) begin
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
            head_bits[ENTRY_W*k +: ENTRY_W] <= section_start ? fetched[k] : head_shifted[k];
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
            slot_bits[SLOT_W*k +: SLOT_W] <= new_slot[k];
            for (j = 0; j < 4; j = j + 1) begin
                earlier[4*j+k] <= new_earlier[j][k];
            end
        end
    end

    generate
        for (g = 0; g < 4; g = g + 1) begin : g_view
            assign head[g] = head_bits[ENTRY_W*g +: ENTRY_W];
            assign slot[g] = slot_bits[SLOT_W*g +: SLOT_W];
        end
    endgenerate

    // cover stage
    reg       cover_valid;
    reg       cover_close;
    reg       cover_first;
    reg       cover_walked;
    reg       cover_too_many;
    reg [3:0] cover_reason;
    reg [4:0] cover_stream;
    reg [3:0] cover_slot;
    reg [1:0] cover_mu;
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
        cover_mu <= in_mu;
        cover_symbol <= in_symbol;
        cover_prb <= in_prb;
        cover_allocated <= in_allocated;
    end

    // cover check, and the slots numbered in start order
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
                if (j != k && slot_valid[j] && earlier[4*j+k]) begin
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
        w_mu <= cover_mu;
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
