// Tree banks, the builder's write port, section and close walks, and the node filter.
// A walk reads one tree row per cycle and compares its eight nodes with the
// section. The filter keeps at most four nodes per start PRB, the four that end
// last, and hands the largest end of the others on as a drop range, so the
// window never meets more than four due nodes or an expired node at its head.
// A close walk sums the union of the intervals at the symbol instead.
module cuc_tree_walker (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,

    input  wire             tree_wr_req,
    input  wire [7:0]       tree_wr_row,
    input  wire [511:0]     tree_wr_data,
    output wire             tree_wr_grant,
    output reg              write_urgent,

    input  wire             walk_start,
    input  wire             walk_close,
    input  wire             walk_enable,
    input  wire [4:0]       walk_stream,
    input  wire             walk_slot_bit,
    input  wire [5:0]       walk_count,
    input  wire [8:0]       walk_first_prb,
    input  wire [8:0]       walk_last_prb,
    input  wire [3:0]       walk_symbol,

    output reg  [11:0]      push_mask,
    output reg  [3:0]       push_count,
    output wire [12*59-1:0] push_data,
    output reg              push_done,

    output reg              close_done,
    output reg  [8:0]       close_allocated
);

    localparam NODE_W = 50;
    localparam ENTRY_W = 59;
    localparam PARAM_W = 30;
    localparam TAG_W = 33;

    integer i;
    integer j;
    integer k;
    genvar g;

    // walk sequencer
    reg  [1:0]         rows_left;
    reg  [1:0]         row_index;
    reg  [5:0]         row_base_q;
    reg  [PARAM_W-1:0] param_q;

    wire [5:0]         rows_rounded = walk_count + 6'd7;
    wire [2:0]         rows_needed = (walk_count == 6'd0) ? 3'd1 : rows_rounded[5:3];
    wire               reading = walk_start | (rows_left != 2'd0);
    wire [7:0]         read_row = walk_start ? {walk_slot_bit, walk_stream, 2'b00} : {row_base_q, row_index};
    wire [PARAM_W-1:0] start_param = {walk_enable, walk_close, walk_count, walk_first_prb, walk_last_prb, walk_symbol};

    // tag: parameters, last row, row index
    wire [TAG_W-1:0]   read_tag = walk_start
        ? {start_param, (rows_needed == 3'd1), 2'd0}
        : {param_q, (rows_left == 2'd1), row_index};

    always @(posedge clk) begin
        if (!rst_n) begin
            rows_left <= 2'd0;
            row_index <= 2'd0;
            row_base_q <= 6'd0;
            param_q <= {PARAM_W{1'b0}};
        end else if (walk_start) begin
            rows_left <= rows_needed[1:0] - 2'd1;
            row_index <= 2'd1;
            row_base_q <= {walk_slot_bit, walk_stream};
            param_q <= start_param;
        end else if (rows_left != 2'd0) begin
            rows_left <= rows_left - 2'd1;
            row_index <= row_index + 2'd1;
        end
    end

    // builder writes take the cycles without a walk read
    assign tree_wr_grant = tree_wr_req & ~reading;

    reg [6:0] wait_count;

    always @(posedge clk) begin
        if (!rst_n) begin
            wait_count <= 7'd0;
            write_urgent <= 1'b0;
        end else begin
            if (!tree_wr_req || tree_wr_grant) begin
                wait_count <= 7'd0;
            end else if (wait_count != 7'd64) begin
                wait_count <= wait_count + 7'd1;
            end
            write_urgent <= tree_wr_req & ~tree_wr_grant & (wait_count >= 7'd63);
        end
    end

    // tree banks
    wire [511:0] bank_rdata;
    wire [7:0]   bank_addr = reading ? read_row : tree_wr_row;

    generate
        for (g = 0; g < 8; g = g + 1) begin : g_bank
            cuc_sram_256x64 u_bank (
                .clk   (clk),
                .ce    (reading | tree_wr_grant),
                .we    (tree_wr_grant),
                .addr  (bank_addr),
                .wdata (tree_wr_data[64*g +: 64]),
                .rdata (bank_rdata[64*g +: 64])
            );
        end
    endgenerate

    // read pipeline: macro output, bank register, flight register
    reg              read_valid_q;
    reg [TAG_W-1:0]  read_tag_q;
    reg              bank_valid_q;
    reg [TAG_W-1:0]  bank_tag_q;
    reg [511:0]      bank_row_q;
    reg              flight_valid_q;
    reg [TAG_W-1:0]  flight_tag_q;
    reg [511:0]      flight_row_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_valid_q <= 1'b0;
            bank_valid_q <= 1'b0;
            flight_valid_q <= 1'b0;
        end else begin
            read_valid_q <= reading;
            bank_valid_q <= read_valid_q;
            flight_valid_q <= bank_valid_q;
        end
    end

    always @(posedge clk) begin
        read_tag_q <= read_tag;
        bank_tag_q <= read_tag_q;
        flight_tag_q <= bank_tag_q;
    end

    wire bank_clk;
    wire flight_clk;

    cuc_clock_gate u_bank_gate (
        .clk     (clk),
        .en      (read_valid_q),
        .test_en (scan_en),
        .gclk    (bank_clk)
    );

    cuc_clock_gate u_flight_gate (
        .clk     (clk),
        .en      (bank_valid_q),
        .test_en (scan_en),
        .gclk    (flight_clk)
    );

    always @(posedge bank_clk) begin
        bank_row_q <= bank_rdata;
    end

    always @(posedge flight_clk) begin
        flight_row_q <= bank_row_q;
    end

    // node compare
    wire       flight_enable = flight_tag_q[32];
    wire       flight_close = flight_tag_q[31];
    wire [5:0] flight_count = flight_tag_q[30:25];
    wire [8:0] flight_first = flight_tag_q[24:16];
    wire [8:0] flight_last = flight_tag_q[15:7];
    wire [3:0] flight_symbol = flight_tag_q[6:3];
    wire [1:0] flight_row = flight_tag_q[1:0];

    reg [7:0]        match;
    reg [8*NODE_W-1:0] compared;
    reg [8:0] node_start;
    reg [8:0] node_end;
    reg [3:0] node_first_symbol;
    reg [3:0] node_last_symbol;
    reg [4:0] position;
    reg       symbol_ok;
    reg       overlap;

    always @* begin
        for (i = 0; i < 8; i = i + 1) begin
            node_start = flight_row_q[64*i +: 9];
            node_end = flight_row_q[64*i + 9 +: 9];
            node_first_symbol = flight_row_q[64*i + 18 +: 4];
            node_last_symbol = flight_row_q[64*i + 22 +: 4];
            position = {flight_row, i[2:0]};
            symbol_ok = (node_first_symbol <= flight_symbol) && (flight_symbol <= node_last_symbol);
            overlap = (node_end > flight_first) && (node_start <= flight_last);
            match[i] = flight_enable && ({1'b0, position} < flight_count) && symbol_ok && (flight_close || overlap);
            compared[NODE_W*i +: 9] = (!flight_close && node_start < flight_first) ? flight_first : node_start;
            compared[NODE_W*i + 9 +: 41] = {flight_row_q[64*i + 53 +: 5], flight_row_q[64*i + 38 +: 15], flight_row_q[64*i + 26 +: 12], node_end};
        end
    end

    reg              compare_valid_q;
    reg [TAG_W-1:0]  compare_tag_q;
    reg [7:0]        compare_match_q;
    reg [8*NODE_W-1:0] compare_node_q;
    wire             compare_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            compare_valid_q <= 1'b0;
        end else begin
            compare_valid_q <= flight_valid_q;
        end
    end

    always @(posedge clk) begin
        compare_tag_q <= flight_tag_q;
        compare_match_q <= match;
    end

    cuc_clock_gate u_compare_gate (
        .clk     (clk),
        .en      (flight_valid_q),
        .test_en (scan_en),
        .gclk    (compare_clk)
    );

    always @(posedge compare_clk) begin
        compare_node_q <= compared;
    end

    wire compare_close = compare_tag_q[31];
    wire compare_last_row = compare_tag_q[2];
    wire compare_first_row = (compare_tag_q[1:0] == 2'd0);
    wire section_row = compare_valid_q & ~compare_close;
    wire close_row = compare_valid_q & compare_close;

    // filter items: four pending nodes of the open start group, then the row
    reg              pending_valid_q [0:3];
    reg [NODE_W-1:0] pending_node_q [0:3];
    reg [8:0]        pending_drop_q;

    reg              item_valid [0:11];
    reg [8:0]        item_start [0:11];
    reg [8:0]        item_end [0:11];
    reg [NODE_W-1:0] item_node [0:11];
    reg              item_same [0:11][0:11];
    reg              item_beats [0:11][0:11];
    reg [3:0]        item_rank [0:11];
    reg              item_open [0:11];
    reg              item_push [0:11];
    reg              item_keep [0:11];
    reg              item_pending_group [0:11];
    reg [8:0]        item_rank4_end [0:11];
    reg [8:0]        item_drop [0:11];
    reg              any_pending;
    reg [8:0]        final_start;
    reg [8:0]        final_drop;
    reg [8:0]        pending_start;

    always @* begin
        any_pending = 1'b0;
        for (i = 0; i < 4; i = i + 1) begin
            item_valid[i] = pending_valid_q[i] & ~compare_first_row;
            item_node[i] = pending_node_q[i];
            any_pending = any_pending | item_valid[i];
        end
        pending_start = pending_node_q[0][8:0];
        for (i = 0; i < 8; i = i + 1) begin
            item_valid[4+i] = compare_match_q[i];
            item_node[4+i] = compare_node_q[NODE_W*i +: NODE_W];
        end
        final_start = 9'd0;
        for (i = 0; i < 12; i = i + 1) begin
            item_start[i] = item_node[i][8:0];
            item_end[i] = item_node[i][17:9];
            if (item_valid[i]) begin
                final_start = item_start[i];
            end
        end
        for (i = 0; i < 12; i = i + 1) begin
            for (j = 0; j < 12; j = j + 1) begin
                item_same[i][j] = item_valid[i] && item_valid[j] && (i != j) && (item_start[i] == item_start[j]);
                item_beats[i][j] = (item_end[i] > item_end[j]) || ((item_end[i] == item_end[j]) && (i < j));
            end
        end
        for (j = 0; j < 12; j = j + 1) begin
            item_rank[j] = 4'd0;
            for (i = 0; i < 12; i = i + 1) begin
                if (item_same[i][j] && item_beats[i][j]) begin
                    item_rank[j] = item_rank[j] + 4'd1;
                end
            end
        end
        for (i = 0; i < 12; i = i + 1) begin
            item_open[i] = item_valid[i] && !compare_last_row && (item_start[i] == final_start);
            item_push[i] = item_valid[i] && (item_rank[i] < 4'd4) && !item_open[i];
            item_keep[i] = item_valid[i] && (item_rank[i] < 4'd4) && item_open[i];
            item_pending_group[i] = any_pending && (item_start[i] == pending_start);
            item_rank4_end[i] = 9'd0;
            for (j = 0; j < 12; j = j + 1) begin
                if ((item_same[i][j] || (i == j && item_valid[i])) && item_rank[j] == 4'd4) begin
                    item_rank4_end[i] = item_rank4_end[i] | item_end[j];
                end
            end
            if (item_pending_group[i] && pending_drop_q > item_rank4_end[i]) begin
                item_drop[i] = pending_drop_q;
            end else begin
                item_drop[i] = item_rank4_end[i];
            end
        end
        final_drop = 9'd0;
        for (i = 0; i < 12; i = i + 1) begin
            if (item_valid[i]) begin
                final_drop = item_drop[i];
            end
        end
    end

    // kept nodes of the open group into the pending slots
    reg [NODE_W-1:0]  keep_node [0:3];
    reg               keep_valid [0:3];
    reg [2:0]         keep_count;
    reg [11:0]        push_lanes;
    reg [3:0]         lane_count;

    always @* begin
        keep_count = 3'd0;
        lane_count = 4'd0;
        for (k = 0; k < 4; k = k + 1) begin
            keep_node[k] = {NODE_W{1'b0}};
            keep_valid[k] = 1'b0;
        end
        for (i = 0; i < 12; i = i + 1) begin
            push_lanes[i] = item_push[i];
            lane_count = lane_count + {3'd0, item_push[i]};
            if (item_keep[i] && keep_count < 3'd4) begin
                keep_node[keep_count[1:0]] = item_node[i];
                keep_valid[keep_count[1:0]] = 1'b1;
                keep_count = keep_count + 3'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            for (k = 0; k < 4; k = k + 1) begin
                pending_valid_q[k] <= 1'b0;
            end
            pending_drop_q <= 9'd0;
        end else if (section_row) begin
            for (k = 0; k < 4; k = k + 1) begin
                pending_valid_q[k] <= keep_valid[k];
            end
            pending_drop_q <= final_drop;
        end
    end

    wire pending_clk;

    cuc_clock_gate u_pending_gate (
        .clk     (clk),
        .en      (section_row),
        .test_en (scan_en),
        .gclk    (pending_clk)
    );

    always @(posedge pending_clk) begin
        for (k = 0; k < 4; k = k + 1) begin
            pending_node_q[k] <= keep_node[k];
        end
    end

    reg [12*ENTRY_W-1:0] push_data_q;
    wire push_clk;

    cuc_clock_gate u_push_gate (
        .clk     (clk),
        .en      (section_row),
        .test_en (scan_en),
        .gclk    (push_clk)
    );

    // pushes stay in their item lanes, the queue write places them
    always @(posedge push_clk) begin
        for (k = 0; k < 12; k = k + 1) begin
            push_data_q[ENTRY_W*k +: ENTRY_W] <= {item_node[k][49:18], item_drop[k], item_node[k][17:0]};
        end
    end

    assign push_data = push_data_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            push_mask <= 12'd0;
            push_count <= 4'd0;
            push_done <= 1'b0;
        end else begin
            push_mask <= section_row ? push_lanes : 12'd0;
            push_count <= section_row ? lane_count : 4'd0;
            push_done <= section_row & compare_last_row;
        end
    end

    // close walk: prefix maximum of the ends, then the union per row
    reg [8:0] close_max_q;
    reg [8:0] close_sum_q;
    reg       close_end_ge [0:7][0:7];
    reg       close_select [0:8][0:7];
    reg [8:0] close_prefix [0:8];

    // lane j holds the largest end below lane i when it beats every other matched lane below i
    always @* begin
        for (i = 0; i < 8; i = i + 1) begin
            for (j = 0; j < 8; j = j + 1) begin
                close_end_ge[i][j] = (compare_node_q[NODE_W*i + 9 +: 9] >= compare_node_q[NODE_W*j + 9 +: 9]);
            end
        end
        for (i = 0; i < 9; i = i + 1) begin
            for (j = 0; j < 8; j = j + 1) begin
                close_select[i][j] = (j < i) && compare_match_q[j];
                for (k = 0; k < 8; k = k + 1) begin
                    if (k < i && k != j && compare_match_q[k]) begin
                        if (k < j) begin
                            close_select[i][j] = close_select[i][j] && !close_end_ge[k][j];
                        end else begin
                            close_select[i][j] = close_select[i][j] && close_end_ge[j][k];
                        end
                    end
                end
            end
        end
        for (i = 0; i < 9; i = i + 1) begin
            close_prefix[i] = 9'd0;
            for (j = 0; j < 8; j = j + 1) begin
                if (close_select[i][j]) begin
                    close_prefix[i] = close_prefix[i] | compare_node_q[NODE_W*j + 9 +: 9];
                end
            end
            if (close_max_q > close_prefix[i]) begin
                close_prefix[i] = close_max_q;
            end
        end
    end

    reg        union_valid_q;
    reg        union_last_q;
    reg [7:0]  union_match_q;
    reg [8:0]  union_start_q [0:7];
    reg [8:0]  union_end_q [0:7];
    reg [8:0]  union_prefix_q [0:7];

    always @(posedge clk) begin
        if (!rst_n) begin
            union_valid_q <= 1'b0;
            close_max_q <= 9'd0;
        end else begin
            union_valid_q <= close_row;
            if (close_row) begin
                close_max_q <= compare_last_row ? 9'd0 : close_prefix[8];
            end
        end
    end

    always @(posedge clk) begin
        union_last_q <= compare_last_row;
        union_match_q <= compare_match_q;
        for (k = 0; k < 8; k = k + 1) begin
            union_start_q[k] <= compare_node_q[NODE_W*k +: 9];
            union_end_q[k] <= compare_node_q[NODE_W*k + 9 +: 9];
            union_prefix_q[k] <= close_prefix[k];
        end
    end

    // each lane's share of the union, then the sum a cycle later for timing
    reg [8:0] union_base;
    reg [8:0] union_part [0:7];
    reg       part_valid_q;
    reg       part_last_q;
    reg [8:0] part_q [0:7];

    always @* begin
        for (i = 0; i < 8; i = i + 1) begin
            union_base = (union_prefix_q[i] > union_start_q[i]) ? union_prefix_q[i] : union_start_q[i];
            union_part[i] = (union_match_q[i] && union_end_q[i] > union_base) ? (union_end_q[i] - union_base) : 9'd0;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            part_valid_q <= 1'b0;
        end else begin
            part_valid_q <= union_valid_q;
        end
    end

    always @(posedge clk) begin
        part_last_q <= union_last_q;
        for (k = 0; k < 8; k = k + 1) begin
            part_q[k] <= union_part[k];
        end
    end

    reg [9:0] union_sum;

    always @* begin
        union_sum = {1'b0, close_sum_q};
        for (i = 0; i < 8; i = i + 1) begin
            union_sum = union_sum + {1'b0, part_q[i]};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            close_sum_q <= 9'd0;
            close_done <= 1'b0;
            close_allocated <= 9'd0;
        end else begin
            close_done <= part_valid_q & part_last_q;
            if (part_valid_q) begin
                close_sum_q <= part_last_q ? 9'd0 : union_sum[8:0];
                close_allocated <= union_sum[8:0];
            end
        end
    end

endmodule
