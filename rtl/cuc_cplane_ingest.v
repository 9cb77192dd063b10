// C-plane ingest.
// Every beat is checked against its stream's settings in a decode stage and
// then applied to the descriptor state of its slot buffer: a section becomes
// the next descriptor of the fill, a cutoff hands the buffer to the tree
// builder through a queue kept in cutoff order. cp_tready comes from registers,
// so beats pass a two-entry input queue first, and a beat whose buffer is still
// being built for another slot waits in the decode register. Cutoffs on their
// way through the queue and the decode register are shown to the U-plane, which
// treats their buffers' trees as gone from the cycle after acceptance on.
module cuc_cplane_ingest #(
    parameter N_SECTIONS = 32
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         cp_tvalid,
    output wire         cp_tready,
    input  wire [63:0]  cp_tdata,

    input  wire [287:0] cfg_prb_count,
    input  wire [287:0] cfg_offset,
    input  wire         cfg_loaded,

    output reg          cp_stored,
    output reg          cp_event_valid,
    output reg  [3:0]   cp_event_reason,
    output reg  [5:0]   cp_event_count,

    output wire         desc_wr_valid,
    output wire [2:0]   desc_wr_bank,
    output wire [7:0]   desc_wr_row,
    output wire [63:0]  desc_wr_data,
    input  wire         desc_wr_ready,

    output wire         cutoff_valid,
    output wire [5:0]   cutoff_index,

    output wire [2:0]   pending_valid,
    output wire [17:0]  pending_index,
    output wire [11:0]  pending_slot,

    output wire         build_valid,
    output wire [5:0]   build_index,
    output wire [3:0]   build_slot,
    output wire [5:0]   build_count,
    input  wire         build_ready,
    input  wire         build_done_valid,
    input  wire [5:0]   build_done_index,

    input  wire [63:0]  tree_ready,
    input  wire [255:0] tree_tag
);

    localparam MODE_FREE = 2'd0;
    localparam MODE_FILL = 2'd1;
    localparam MODE_BUILD = 2'd2;

    localparam REASON_FORMAT = 4'd2;
    localparam REASON_OVERFLOW = 4'd3;
    localparam REASON_LATE = 4'd4;
    localparam REASON_ABANDONED = 4'd5;

    genvar i;

    // input queue
    reg  [1:0]   input_count;
    reg          input_write_pointer;
    reg          input_read_pointer;
    wire [127:0] input_entries;
    wire         input_push;
    wire         input_pop;

    assign cp_tready = cfg_loaded & ~input_count[1];
    assign input_push = cp_tvalid & cp_tready;

    generate
        for (i = 0; i < 2; i = i + 1) begin : g_input
            wire       entry_clock;
            reg [63:0] entry;

            cuc_clock_gate u_gate (
                .clk     (clk),
                .en      (input_push & (input_write_pointer == i)),
                .test_en (scan_en),
                .gclk    (entry_clock)
            );

            always @(posedge entry_clock) begin
                entry <= cp_tdata;
            end

            assign input_entries[64*i +: 64] = entry;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            input_count <= 2'd0;
            input_write_pointer <= 1'b0;
            input_read_pointer <= 1'b0;
        end else begin
            input_count <= input_count + {1'b0, input_push} - {1'b0, input_pop};
            if (input_push) begin
                input_write_pointer <= ~input_write_pointer;
            end
            if (input_pop) begin
                input_read_pointer <= ~input_read_pointer;
            end
        end
    end

    // Cutoffs waiting in the queue. A beat taken in the last cycle is left out, so
    // that a header taken in the same cycle as a cutoff still sees the old tree.
    reg [1:0] input_fresh;

    always @(posedge clk) begin
        if (!rst_n) begin
            input_fresh <= 2'b00;
        end else begin
            input_fresh <= {input_push & input_write_pointer, input_push & ~input_write_pointer};
        end
    end

    generate
        for (i = 0; i < 2; i = i + 1) begin : g_pending
            wire [63:0] entry = input_entries[64*i +: 64];
            wire        held = input_count[1] | (input_count[0] & (input_read_pointer == i));

            assign pending_valid[i] = held & ~input_fresh[i] & entry[63] & ~|entry[62:9];
            assign pending_index[6*i +: 6] = {entry[4:0], entry[5]};
            assign pending_slot[4*i +: 4] = entry[8:5];
        end
    endgenerate

    // head fields
    wire [63:0] head = input_read_pointer ? input_entries[127:64] : input_entries[63:0];
    wire [4:0]  head_stream = head[4:0];
    wire [3:0]  head_symbol_start = head[12:9];
    wire [3:0]  head_symbol_count = head[16:13];
    wire [8:0]  head_prb_start = head[25:17];
    wire [8:0]  head_prb_count = head[34:26];
    wire [11:0] head_remask = head[46:35];

    wire [8:0]  stream_prb_count = cfg_prb_count[9*head_stream +: 9];
    wire [8:0]  stream_offset = cfg_offset[9*head_stream +: 9];

    // format checks
    wire [4:0]  symbol_end = {1'b0, head_symbol_start} + {1'b0, head_symbol_count};
    wire [9:0]  prb_end = {1'b0, head_prb_start} + {1'b0, head_prb_count};
    wire        symbol_error = (head_symbol_start > 4'd13) | (head_symbol_count == 4'd0) | (symbol_end > 5'd14);
    wire        whole_carrier = head_prb_count == 9'd0;
    wire        prb_error = (head_prb_start >= stream_prb_count) | (~whole_carrier & (prb_end > {1'b0, stream_prb_count}));
    wire        section_error = symbol_error | prb_error | (head_remask == 12'd0) | head[62];
    wire        cutoff_error = |head[62:9];
    wire        head_error = head[63] ? cutoff_error : section_error;

    // grid interval
    wire [8:0]  local_end = whole_carrier ? stream_prb_count : prb_end[8:0];
    wire [8:0]  grid_start = stream_offset + head_prb_start;
    wire [8:0]  grid_end = stream_offset + local_end;
    wire [3:0]  last_symbol = head_symbol_start + head_symbol_count - 4'd1;
    wire [52:0] head_node = {head[61:47], head_remask, last_symbol, head_symbol_start, grid_end, grid_start};

    // decode register
    reg         beat_valid;
    wire        beat_take;
    wire        beat_load = (input_count != 2'd0) & (~beat_valid | beat_take);
    wire        beat_clock;
    reg         beat_cutoff;
    reg         beat_error;
    reg  [4:0]  beat_stream;
    reg  [3:0]  beat_slot;
    reg  [52:0] beat_node;

    assign input_pop = beat_load;

    cuc_clock_gate u_beat_gate (
        .clk     (clk),
        .en      (beat_load),
        .test_en (scan_en),
        .gclk    (beat_clock)
    );

    always @(posedge beat_clock) begin
        beat_cutoff <= head[63];
        beat_error <= head_error;
        beat_stream <= head_stream;
        beat_slot <= head[8:5];
        beat_node <= head_node;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
        end else if (beat_load) begin
            beat_valid <= 1'b1;
        end else if (beat_take) begin
            beat_valid <= 1'b0;
        end
    end

    // slot buffer state
    wire [127:0] buffer_mode;
    wire [255:0] buffer_slot;
    wire [383:0] buffer_count;
    wire [5:0]   index = {beat_stream, beat_slot[0]};
    wire [1:0]   held_mode = buffer_mode[2*index +: 2];
    wire [3:0]   held_slot = buffer_slot[4*index +: 4];
    wire [5:0]   held_count = buffer_count[6*index +: 6];

    // descriptor write queue
    reg  [2:0]   desc_count;
    reg  [1:0]   desc_write_pointer;
    reg  [1:0]   desc_read_pointer;
    wire [275:0] desc_entries;
    wire         desc_push;
    wire         desc_pop = desc_wr_valid & desc_wr_ready;

    // cutoff queue
    reg  [6:0]   queue_count;
    reg  [5:0]   queue_write_pointer;
    reg  [5:0]   queue_read_pointer;
    wire [5:0]   queue_entries [0:63];
    wire         queue_nonempty = queue_count != 7'd0;

    // decision
    wire same_slot = held_slot == beat_slot;
    wire building = held_mode == MODE_BUILD;
    wire filling = held_mode == MODE_FILL;
    wire tree_hit = tree_ready[index] & (tree_tag[4*index +: 4] == beat_slot);
    wire late = building ? same_slot : tree_hit;
    wire full = ~beat_cutoff & filling & same_slot & (held_count == N_SECTIONS);
    wire append = filling & same_slot;
    wire abandon = filling & ~same_slot;

    // A build waits for the descriptor queue to empty, so new stores hold off
    // while one is waiting; otherwise a steady C-plane stream could starve it.
    wire store_blocked = (desc_count == 3'd4) | (queue_nonempty & build_ready & (desc_count != 3'd0));
    wire wait_build = building & ~same_slot;
    wire stall = ~beat_error & (wait_build | (~beat_cutoff & store_blocked));

    assign beat_take = beat_valid & ~stall;

    wire accept = beat_take & ~beat_error & ~late;
    wire store = accept & ~beat_cutoff & ~full;
    wire cut = accept & beat_cutoff;
    wire [5:0] arrival = append ? held_count : 6'd0;

    generate
        for (i = 0; i < 64; i = i + 1) begin : g_buffer
            reg [1:0] mode;
            reg [3:0] slot;
            reg [5:0] count;

            always @(posedge clk) begin
                if (!rst_n) begin
                    mode <= MODE_FREE;
                    slot <= 4'd0;
                    count <= 6'd0;
                end else if (store & (index == i)) begin
                    mode <= MODE_FILL;
                    slot <= beat_slot;
                    count <= arrival + 6'd1;
                end else if (cut & (index == i)) begin
                    mode <= MODE_BUILD;
                    slot <= beat_slot;
                    count <= arrival;
                end else if (build_done_valid & (build_done_index == i)) begin
                    mode <= MODE_FREE;
                end
            end

            assign buffer_mode[2*i +: 2] = mode;
            assign buffer_slot[4*i +: 4] = slot;
            assign buffer_count[6*i +: 6] = count;
        end
    endgenerate

    // events
    always @(posedge clk) begin
        if (!rst_n) begin
            cp_stored <= 1'b0;
            cp_event_valid <= 1'b0;
            cp_event_reason <= 4'd0;
            cp_event_count <= 6'd0;
        end else begin
            cp_stored <= store;
            cp_event_valid <= beat_take & (beat_error | late | full | abandon);
            if (beat_error) begin
                cp_event_reason <= REASON_FORMAT;
            end else if (late) begin
                cp_event_reason <= REASON_LATE;
            end else if (full) begin
                cp_event_reason <= REASON_OVERFLOW;
            end else begin
                cp_event_reason <= REASON_ABANDONED;
            end
            if (~beat_error & ~late & abandon) begin
                cp_event_count <= held_count;
            end else begin
                cp_event_count <= 6'd1;
            end
        end
    end

    assign cutoff_valid = cut;
    assign cutoff_index = index;

    assign pending_valid[2] = beat_valid & beat_cutoff & ~beat_error;
    assign pending_index[17:12] = index;
    assign pending_slot[11:8] = beat_slot;

    // descriptor write queue
    wire [68:0] desc_new = {arrival[4:0], beat_node, beat_slot[0], beat_stream, arrival[4:3], arrival[2:0]};

    assign desc_push = store;

    generate
        for (i = 0; i < 4; i = i + 1) begin : g_desc
            wire       entry_clock;
            reg [68:0] entry;

            cuc_clock_gate u_gate (
                .clk     (clk),
                .en      (desc_push & (desc_write_pointer == i)),
                .test_en (scan_en),
                .gclk    (entry_clock)
            );

            always @(posedge entry_clock) begin
                entry <= desc_new;
            end

            assign desc_entries[69*i +: 69] = entry;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            desc_count <= 3'd0;
            desc_write_pointer <= 2'd0;
            desc_read_pointer <= 2'd0;
        end else begin
            desc_count <= desc_count + {2'd0, desc_push} - {2'd0, desc_pop};
            if (desc_push) begin
                desc_write_pointer <= desc_write_pointer + 2'd1;
            end
            if (desc_pop) begin
                desc_read_pointer <= desc_read_pointer + 2'd1;
            end
        end
    end

    wire [68:0] desc_head = desc_entries[69*desc_read_pointer +: 69];

    assign desc_wr_valid = desc_count != 3'd0;
    assign desc_wr_bank = desc_head[2:0];
    assign desc_wr_row = desc_head[10:3];
    assign desc_wr_data = {6'd0, desc_head[68:11]};

    // cutoff queue, one entry per buffer at most
    wire queue_pop = build_valid & build_ready;

    generate
        for (i = 0; i < 64; i = i + 1) begin : g_queue
            reg [5:0] entry;

            always @(posedge clk) begin
                if (cut & (queue_write_pointer == i)) begin
                    entry <= index;
                end
            end

            assign queue_entries[i] = entry;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            queue_count <= 7'd0;
            queue_write_pointer <= 6'd0;
            queue_read_pointer <= 6'd0;
        end else begin
            queue_count <= queue_count + {6'd0, cut} - {6'd0, queue_pop};
            if (cut) begin
                queue_write_pointer <= queue_write_pointer + 6'd1;
            end
            if (queue_pop) begin
                queue_read_pointer <= queue_read_pointer + 6'd1;
            end
        end
    end

    // The builder takes a buffer only after every earlier descriptor write
    // has reached the banks.
    assign build_valid = queue_nonempty & (desc_count == 3'd0);
    assign build_index = queue_entries[queue_read_pointer];
    assign build_slot = buffer_slot[4*build_index +: 4];
    assign build_count = buffer_count[6*build_index +: 6];

endmodule
