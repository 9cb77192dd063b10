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
    output wire [12*62-1:0] push_data,
    output reg              push_done,

    output reg              close_done,
    output reg  [8:0]       close_allocated
);

    localparam NODE_W = 50;
    localparam ENTRY_W = 62;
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
                .clk     (clk),
                .test_en (scan_en),
                .ce      (reading | tree_wr_grant),
                .we      (tree_wr_grant),
                .addr    (bank_addr),
                .wdata   (tree_wr_data[64*g +: 64]),
                .rdata   (bank_rdata[64*g +: 64])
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
    wire       flight_last_row = flight_tag_q[2];
    wire [1:0] flight_row = flight_tag_q[1:0];

    reg [7:0]          match;
    reg [8*NODE_W-1:0] compared;
    reg [8:0]          node_start;
    reg [8:0]          node_end;
    reg [3:0]          node_first_symbol;
    reg [3:0]          node_last_symbol;
    reg [4:0]          position;
    reg                symbol_ok;
    reg                overlap;
    reg [8:0]          lane_start [0:7];
    reg [8:0]          lane_end [0:7];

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
            lane_start[i] = (!flight_close && node_start < flight_first) ? flight_first : node_start;
            lane_end[i] = node_end;
            compared[NODE_W*i +: 9] = lane_start[i];
            compared[NODE_W*i + 9 +: 41] = {flight_row_q[64*i + 53 +: 5], flight_row_q[64*i + 38 +: 15], flight_row_q[64*i + 26 +: 12], node_end};
        end
    end

    // Start groups and the end order inside the row are settled here, a cycle
    // ahead of the filter, so the filter only compares ends against its state.
    reg       row_any;
    reg [8:0] row_last_start;
    reg [7:0] row_open;
    reg [7:0] row_grouped;
    reg       row_pending_open;
    reg       row_same [0:7][0:7];
    reg       row_beats [0:7][0:7];
    reg [8:0] group_start_q;

    always @* begin
        row_any = 1'b0;
        row_last_start = 9'd0;
        for (i = 0; i < 8; i = i + 1) begin
            if (match[i]) begin
                row_any = 1'b1;
                row_last_start = lane_start[i];
            end
        end
        for (i = 0; i < 8; i = i + 1) begin
            row_open[i] = match[i] && !flight_last_row && (lane_start[i] == row_last_start);
            row_grouped[i] = (lane_start[i] == group_start_q);
            for (j = 0; j < 8; j = j + 1) begin
                row_same[i][j] = (lane_start[i] == lane_start[j]);
                if (i < j) begin
                    row_beats[i][j] = (lane_end[i] >= lane_end[j]);
                end else begin
                    row_beats[i][j] = (lane_end[i] > lane_end[j]);
                end
            end
        end
        row_pending_open = !flight_last_row && (!row_any || row_last_start == group_start_q);
    end

    reg              compare_valid_q;
    reg [TAG_W-1:0]  compare_tag_q;
    reg [7:0]        compare_match_q;
    reg [8*NODE_W-1:0] compare_node_q;
    reg [7:0]        compare_open_q;
    reg [7:0]        compare_grouped_q;
    reg              compare_pending_open_q;
    reg [63:0]       compare_same_q;
    reg [63:0]       compare_beats_q;
    wire             compare_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            compare_valid_q <= 1'b0;
            group_start_q <= 9'd0;
        end else begin
            compare_valid_q <= flight_valid_q;
            if (flight_valid_q && row_any) begin
                group_start_q <= row_last_start;
            end
        end
    end

    always @(posedge clk) begin
        compare_tag_q <= flight_tag_q;
        compare_match_q <= match;
        compare_open_q <= row_open;
        compare_grouped_q <= row_grouped;
        compare_pending_open_q <= row_pending_open;
        for (i = 0; i < 8; i = i + 1) begin
            for (j = 0; j < 8; j = j + 1) begin
                compare_same_q[8*i+j] <= row_same[i][j];
                compare_beats_q[8*i+j] <= row_beats[i][j];
            end
        end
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
    wire section_row = compare_valid_q & ~compare_close;
    wire close_row = compare_valid_q & compare_close;

    // The filter keeps the five largest ends of the closed start groups (known_end),
    // ranks each node of a closed group against them and against the nodes of its own
    // and earlier groups, and so knows the window's order at every start PRB. The
    // window visits every PRB of the section and admits each group at its start PRB,
    // and its four slots always hold the four largest ends admitted so far in end
    // order, the same set and order as known_end[0..3] after that group: so a pushed
    // node's rank is its window slot, and the nodes that fall below slot 3 are the
    // ones whose end bounds the too-many range. Ranks saturate at 5.

    // Ranks are thermometer codes saturated at 5 (bit m set when the rank exceeds m),
    // merged as AND-OR trees, because adder trees were too slow for this cycle.
    function [4:0] rank_merge;
        input [4:0] left;
        input [4:0] right;
        integer     m;
        integer     p;
        begin
            for (m = 0; m < 5; m = m + 1) begin
                rank_merge[m] = left[m] | right[m];
                for (p = 0; p < m; p = p + 1) begin
                    rank_merge[m] = rank_merge[m] | (left[p] & right[m-1-p]);
                end
            end
        end
    endfunction

    function [4:0] rank_sum;
        input [17:0] bits;
        reg   [4:0]  part [0:5];
        integer      n;
        begin
            for (n = 0; n < 6; n = n + 1) begin
                part[n][0] = bits[3*n] | bits[3*n+1] | bits[3*n+2];
                part[n][1] = (bits[3*n] & bits[3*n+1]) | (bits[3*n] & bits[3*n+2]) | (bits[3*n+1] & bits[3*n+2]);
                part[n][2] = bits[3*n] & bits[3*n+1] & bits[3*n+2];
                part[n][4:3] = 2'd0;
            end
            rank_sum = rank_merge(rank_merge(rank_merge(part[0], part[1]), rank_merge(part[2], part[3])), rank_merge(part[4], part[5]));
        end
    endfunction

    // The row's own beats are registered and the rest are compared this cycle, so
    // the late bits join last. Known ends are sorted, so their beats are a code already.
    function [4:0] rank_split;
        input [7:0] early;
        input [4:0] late;
        input [4:0] known;
        reg   [4:0] part [0:4];
        integer     n;
        begin
            for (n = 0; n < 3; n = n + 1) begin
                part[n][0] = early[3*n] | early[3*n+1] | (n < 2 && early[3*n+2]);
                part[n][1] = (early[3*n] & early[3*n+1]) | (n < 2 && ((early[3*n] | early[3*n+1]) & early[3*n+2]));
                part[n][2] = n < 2 && (early[3*n] & early[3*n+1] & early[3*n+2]);
                part[n][4:3] = 2'd0;
            end
            part[3] = {2'd0, late[0] & late[1] & late[2], (late[0] & late[1]) | ((late[0] | late[1]) & late[2]), late[0] | late[1] | late[2]};
            part[4] = {3'd0, late[3] & late[4], late[3] | late[4]};
            rank_split = rank_merge(rank_merge(rank_merge(part[0], part[1]), part[2]), rank_merge(known, rank_merge(part[3], part[4])));
        end
    endfunction

    function rank_is;
        input [4:0] code;
        input integer value;
        begin
            if (value == 0) begin
                rank_is = !code[0];
            end else begin
                rank_is = code[value-1] & !code[value];
            end
        end
    endfunction

    // filter items: the pending nodes of the open start group, then the row
    reg [3:0]          pending_valid_q;
    reg [4*NODE_W-1:0] pending_node_q;
    reg [8:0]          pending_drop_q;
    reg [44:0]         known_end_q;

    reg              item_valid [0:11];
    reg [8:0]        item_end [0:11];
    reg [NODE_W-1:0] item_node [0:11];
    reg              item_open [0:11];
    reg              item_closed [0:11];
    reg              item_grouped [0:11];
    reg              same [0:11][0:11];
    reg              beats [0:11][0:11];
    reg [8:0]        known_end [0:4];
    reg              known_beats [0:4][0:11];
    reg              spare_beats [0:11];
    reg              spare_valid;
    reg              spare_closed;
    reg              spare_open;
    reg              known_beats_spare [0:4];
    reg              any_pending;
    reg              pending_open;

    always @* begin
        any_pending = 1'b0;
        for (i = 0; i < 4; i = i + 1) begin
            item_valid[i] = pending_valid_q[i];
            item_node[i] = pending_node_q[NODE_W*i +: NODE_W];
            any_pending = any_pending | item_valid[i];
        end
        for (i = 0; i < 8; i = i + 1) begin
            item_valid[4+i] = compare_match_q[i];
            item_node[4+i] = compare_node_q[NODE_W*i +: NODE_W];
        end
        for (i = 0; i < 12; i = i + 1) begin
            item_end[i] = item_node[i][17:9];
        end
        for (k = 0; k < 5; k = k + 1) begin
            known_end[k] = known_end_q[9*k +: 9];
        end

        // open group waits for the next row, the rest is closed
        pending_open = any_pending && compare_pending_open_q;
        for (i = 0; i < 4; i = i + 1) begin
            item_open[i] = item_valid[i] && pending_open;
            item_grouped[i] = any_pending;
        end
        for (i = 0; i < 8; i = i + 1) begin
            item_open[4+i] = compare_open_q[i];
            item_grouped[4+i] = any_pending && compare_grouped_q[i];
        end
        for (i = 0; i < 12; i = i + 1) begin
            item_closed[i] = item_valid[i] && !item_open[i];
        end
        spare_valid = any_pending && (pending_drop_q != 9'd0);
        spare_open = spare_valid && pending_open;
        spare_closed = spare_valid && !pending_open;

        // end order: larger end first, then older
        for (i = 0; i < 12; i = i + 1) begin
            for (j = 0; j < 12; j = j + 1) begin
                if (i < 4 && j < 4) begin
                    same[i][j] = 1'b1;
                    beats[i][j] = (i < j) ? (item_end[i] >= item_end[j]) : (item_end[i] > item_end[j]);
                end else if (i < 4) begin
                    same[i][j] = compare_grouped_q[j-4];
                    beats[i][j] = (item_end[i] >= item_end[j]);
                end else if (j < 4) begin
                    same[i][j] = compare_grouped_q[i-4];
                    beats[i][j] = (item_end[i] > item_end[j]);
                end else begin
                    same[i][j] = compare_same_q[8*(i-4)+j-4];
                    beats[i][j] = compare_beats_q[8*(i-4)+j-4];
                end
            end
            spare_beats[i] = (i >= 4) && (pending_drop_q >= item_end[i]);
        end
        for (k = 0; k < 5; k = k + 1) begin
            for (j = 0; j < 12; j = j + 1) begin
                known_beats[k][j] = (known_end[k] >= item_end[j]);
            end
            known_beats_spare[k] = (known_end[k] >= pending_drop_q);
        end
    end

    // ranks: among the group's own and earlier nodes, among all closed nodes, and within the open group
    reg [17:0] rank_bits;
    reg [17:0] final_bits;
    reg [17:0] spare_bits;
    reg [17:0] spare_final_bits;
    reg [17:0] spare_group_bits;
    reg [17:0] known_bits;
    reg [4:0]  rank [0:11];
    reg [4:0]  final_rank [0:11];
    reg [4:0]  spare_rank;
    reg [4:0]  spare_final_rank;
    reg [4:0]  spare_group_rank;
    reg [4:0]  known_rank [0:4];
    reg [1:0]  slot_rank [0:11];
    reg        enter [0:11];
    reg        fourth [0:11];
    reg        spare_fourth;
    reg        group_enter [0:11];
    reg [8:0]  group_drop [0:11];
    reg        item_push [0:11];
    reg        item_keep [0:11];
    reg [8:0]  next_known [0:4];
    reg [8:0]  next_drop;

    always @* begin
        // a closed node counts the known ends, its group and earlier groups, an open one its group
        for (j = 0; j < 12; j = j + 1) begin
            rank_bits = 18'd0;
            final_bits = 18'd0;
            for (i = 0; i < 12; i = i + 1) begin
                if (i != j) begin
                    rank_bits[i] = beats[i][j] && (item_closed[j] ? (item_valid[i] && (i < j || same[i][j])) : item_open[i]);
                    final_bits[i] = item_valid[i] && beats[i][j] && (i < j || same[i][j] || item_closed[i]);
                end
            end
            for (k = 0; k < 5; k = k + 1) begin
                rank_bits[12+k] = item_closed[j] && known_beats[k][j];
                final_bits[12+k] = known_beats[k][j];
            end
            rank_bits[17] = spare_beats[j] && (item_closed[j] ? spare_valid : spare_open);
            final_bits[17] = spare_valid && spare_beats[j];
            rank[j] = rank_split(rank_bits[11:4], {rank_bits[17], rank_bits[3:0]}, rank_bits[16:12]);
            final_rank[j] = rank_split(final_bits[11:4], {final_bits[17], final_bits[3:0]}, final_bits[16:12]);
        end

        // the spare stands for the fifth end of the pending group, below its four nodes
        spare_bits = 18'd0;
        spare_final_bits = 18'd0;
        spare_group_bits = 18'd0;
        for (k = 0; k < 5; k = k + 1) begin
            spare_bits[k] = known_beats_spare[k];
            spare_final_bits[k] = known_beats_spare[k];
        end
        for (i = 4; i < 12; i = i + 1) begin
            spare_bits[1+i] = item_closed[i] && !spare_beats[i] && item_grouped[i];
            spare_final_bits[1+i] = item_closed[i] && !spare_beats[i];
            spare_group_bits[1+i] = item_open[i] && !spare_beats[i];
        end
        spare_rank = rank_sum(spare_bits);
        spare_final_rank = rank_sum(spare_final_bits);
        spare_group_rank = rank_sum(spare_group_bits);
        for (k = 0; k < 5; k = k + 1) begin
            known_bits = 18'd0;
            for (i = 0; i < 12; i = i + 1) begin
                known_bits[i] = item_closed[i] && !known_beats[k][i];
            end
            known_bits[12] = spare_closed && !known_beats_spare[k];
            known_rank[k] = rank_sum(known_bits);
        end

        // push the nodes that enter the window, or one that only opens a drop range
        spare_fourth = spare_closed && rank_is(spare_rank, 0);
        for (j = 0; j < 12; j = j + 1) begin
            enter[j] = item_closed[j] && !rank[j][3];
            fourth[j] = item_closed[j] && rank_is(rank[j], 4);
            slot_rank[j] = {rank[j][1], (rank[j][0] & !rank[j][1]) | rank[j][2]};
        end
        for (j = 0; j < 12; j = j + 1) begin
            group_enter[j] = 1'b0;
            group_drop[j] = (item_grouped[j] && spare_fourth) ? pending_drop_q : 9'd0;
            for (i = 0; i < 12; i = i + 1) begin
                if (same[i][j]) begin
                    group_enter[j] = group_enter[j] | enter[i];
                    group_drop[j] = group_drop[j] | ({9{fourth[i]}} & item_end[i]);
                end
            end
            item_push[j] = enter[j] || (fourth[j] && !group_enter[j]);
            item_keep[j] = item_open[j] && !rank[j][3];
        end

        // five largest closed ends (the spare sits four places down), and the fifth end of the open group
        for (k = 0; k < 5; k = k + 1) begin
            next_known[k] = (k == 4 && spare_closed && rank_is(spare_final_rank, 0)) ? pending_drop_q : 9'd0;
            for (i = 0; i < 5; i = i + 1) begin
                if (i <= k && rank_is(known_rank[i], k - i)) begin
                    next_known[k] = next_known[k] | known_end[i];
                end
            end
            for (i = 0; i < 12; i = i + 1) begin
                if (item_closed[i] && rank_is(final_rank[i], k)) begin
                    next_known[k] = next_known[k] | item_end[i];
                end
            end
        end
        next_drop = (spare_open && rank_is(spare_group_rank, 0)) ? pending_drop_q : 9'd0;
        for (i = 0; i < 12; i = i + 1) begin
            if (item_open[i] && rank_is(rank[i], 4)) begin
                next_drop = next_drop | item_end[i];
            end
        end
    end

    // kept nodes of the open group into the pending slots, in tree order
    reg [NODE_W-1:0]  keep_node [0:3];
    reg               keep_valid [0:3];
    reg [2:0]         keep_before [0:11];
    reg [11:0]        push_lanes;

    always @* begin
        for (i = 0; i < 12; i = i + 1) begin
            keep_before[i] = 3'd0;
            for (j = 0; j < i; j = j + 1) begin
                keep_before[i] = keep_before[i] + {2'd0, item_keep[j]};
            end
        end
        for (k = 0; k < 4; k = k + 1) begin
            keep_node[k] = {NODE_W{1'b0}};
            keep_valid[k] = 1'b0;
            for (i = 0; i < 12; i = i + 1) begin
                if (item_keep[i] && keep_before[i] == k) begin
                    keep_node[k] = keep_node[k] | item_node[i];
                    keep_valid[k] = 1'b1;
                end
            end
        end
        for (i = 0; i < 12; i = i + 1) begin
            push_lanes[i] = item_push[i];
        end
    end

    // The state is cleared as the first row of a walk enters the compare stage,
    // so the filter needs no first-row term. Rows of one walk arrive back to back.
    wire flight_first_row = flight_valid_q & (flight_row == 2'd0);
    wire known_enable = section_row | flight_first_row;

    always @(posedge clk) begin
        if (!rst_n) begin
            for (k = 0; k < 4; k = k + 1) begin
                pending_valid_q[k] <= 1'b0;
            end
            pending_drop_q <= 9'd0;
        end else if (flight_first_row) begin
            for (k = 0; k < 4; k = k + 1) begin
                pending_valid_q[k] <= 1'b0;
            end
            if (section_row) begin
                pending_drop_q <= next_drop;
            end
        end else if (section_row) begin
            for (k = 0; k < 4; k = k + 1) begin
                pending_valid_q[k] <= keep_valid[k];
            end
            pending_drop_q <= next_drop;
        end
    end

    wire pending_clk;
    wire known_clk;

    cuc_clock_gate u_pending_gate (
        .clk     (clk),
        .en      (section_row),
        .test_en (scan_en),
        .gclk    (pending_clk)
    );

    always @(posedge pending_clk) begin
        for (k = 0; k < 4; k = k + 1) begin
            pending_node_q[NODE_W*k +: NODE_W] <= keep_node[k];
        end
    end

    cuc_clock_gate u_known_gate (
        .clk     (clk),
        .en      (known_enable),
        .test_en (scan_en),
        .gclk    (known_clk)
    );

    always @(posedge known_clk) begin
        for (k = 0; k < 5; k = k + 1) begin
            known_end_q[9*k +: 9] <= flight_first_row ? 9'd0 : next_known[k];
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
            push_data_q[ENTRY_W*k +: ENTRY_W] <= {enter[k], slot_rank[k], item_node[k][49:18], group_drop[k], item_node[k][17:0]};
        end
    end

    assign push_data = push_data_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            push_mask <= 12'd0;
            push_done <= 1'b0;
        end else begin
            push_mask <= section_row ? push_lanes : 12'd0;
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
    reg [71:0] union_start_q;
    reg [71:0] union_end_q;
    reg [71:0] union_prefix_q;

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
            union_start_q[9*k +: 9] <= compare_node_q[NODE_W*k +: 9];
            union_end_q[9*k +: 9] <= compare_node_q[NODE_W*k + 9 +: 9];
            union_prefix_q[9*k +: 9] <= close_prefix[k];
        end
    end

    // each lane's share of the union, then the sum a cycle later for timing;
    // both differences are formed beside the compares, not after them
    reg [8:0] union_part [0:7];
    reg [8:0] past_prefix;
    reg [8:0] past_start;
    reg       part_valid_q;
    reg       part_last_q;
    reg [71:0] part_q;

    always @* begin
        for (i = 0; i < 8; i = i + 1) begin
            past_prefix = (union_end_q[9*i +: 9] > union_prefix_q[9*i +: 9]) ? (union_end_q[9*i +: 9] - union_prefix_q[9*i +: 9]) : 9'd0;
            past_start = (union_end_q[9*i +: 9] > union_start_q[9*i +: 9]) ? (union_end_q[9*i +: 9] - union_start_q[9*i +: 9]) : 9'd0;
            if (!union_match_q[i]) begin
                union_part[i] = 9'd0;
            end else if (union_prefix_q[9*i +: 9] > union_start_q[9*i +: 9]) begin
                union_part[i] = past_prefix;
            end else begin
                union_part[i] = past_start;
            end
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
            part_q[9*k +: 9] <= union_part[k];
        end
    end

    reg [9:0] union_sum;

    always @* begin
        union_sum = {1'b0, close_sum_q};
        for (i = 0; i < 8; i = i + 1) begin
            union_sum = union_sum + {1'b0, part_q[9*i +: 9]};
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
