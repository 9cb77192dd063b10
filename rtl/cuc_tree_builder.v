// Tree builder.
// It holds the eight descriptor banks and, for one cut-off slot buffer at a
// time, reads its n descriptors a row of eight per cycle into the sorter,
// sorts them by start PRB and arrival order, and writes the sorted rows to the
// tree banks in cycles the walker grants. It also keeps the ready flag, slot
// tag and section count of all 64 trees.
module cuc_tree_builder #(
    parameter N_SECTIONS = 32
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         desc_wr_valid,
    input  wire [2:0]   desc_wr_bank,
    input  wire [7:0]   desc_wr_row,
    input  wire [63:0]  desc_wr_data,
    output wire         desc_wr_ready,

    input  wire         cutoff_valid,
    input  wire [5:0]   cutoff_index,

    input  wire         build_valid,
    input  wire [5:0]   build_index,
    input  wire [3:0]   build_slot,
    input  wire [5:0]   build_count,
    output wire         build_ready,
    output reg          build_done_valid,
    output reg  [5:0]   build_done_index,

    output wire         tree_wr_req,
    output wire [7:0]   tree_wr_row,
    output wire [511:0] tree_wr_data,
    input  wire         tree_wr_grant,

    output wire [63:0]  tree_ready,
    output wire [255:0] tree_tag,
    output wire [383:0] tree_count,

    input  wire         tree_release_valid,
    input  wire [5:0]   tree_release_index,
    input  wire [3:0]   tree_release_tag
);

    localparam SIZE = 8 * ((N_SECTIONS + 7) / 8);

    localparam PHASE_IDLE = 2'd0;
    localparam PHASE_READ = 2'd1;
    localparam PHASE_SORT = 2'd2;
    localparam PHASE_WRITE = 2'd3;

    genvar i;

    reg  [1:0] phase;
    reg  [5:0] buffer;
    reg  [3:0] tag;
    reg  [5:0] total;
    reg  [2:0] rows;
    reg  [2:0] read_row;
    reg        capture;
    reg  [2:0] capture_row;
    reg  [5:0] round_number;
    reg        round_clean;
    reg  [2:0] write_row;

    wire       start = build_valid & build_ready;
    wire       reading = (phase == PHASE_READ) & (read_row != rows);
    wire       capture_last = capture & (capture_row == rows - 3'd1);
    wire       sorting = phase == PHASE_SORT;
    wire       round_swapped;
    wire       sort_last = (round_number == SIZE - 1) | (~round_swapped & round_clean);
    wire       write_last = write_row == rows - 3'd1;
    wire       finish = (phase == PHASE_WRITE) & ((rows == 3'd0) | (tree_wr_grant & write_last));

    assign build_ready = phase == PHASE_IDLE;

    // build control
    always @(posedge clk) begin
        if (!rst_n) begin
            phase <= PHASE_IDLE;
            capture <= 1'b0;
        end else begin
            capture <= reading;
            case (phase)
                PHASE_IDLE: begin
                    if (start) begin
                        phase <= (build_count == 6'd0) ? PHASE_WRITE : PHASE_READ;
                    end
                end
                PHASE_READ: begin
                    if (capture_last) begin
                        phase <= PHASE_SORT;
                    end
                end
                PHASE_SORT: begin
                    if (sort_last) begin
                        phase <= PHASE_WRITE;
                    end
                end
                default: begin
                    if (finish) begin
                        phase <= PHASE_IDLE;
                    end
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (start) begin
            buffer <= build_index;
            tag <= build_slot;
            total <= build_count;
            rows <= build_count[5:3] + {2'd0, build_count[2:0] != 3'd0};
            read_row <= 3'd0;
            write_row <= 3'd0;
        end
        if (reading) begin
            read_row <= read_row + 3'd1;
            capture_row <= read_row;
        end
        if (tree_wr_grant & tree_wr_req) begin
            write_row <= write_row + 3'd1;
        end
    end

    always @(posedge clk) begin
        if (capture_last) begin
            round_number <= 6'd0;
            round_clean <= 1'b0;
        end else if (sorting) begin
            round_number <= round_number + 6'd1;
            round_clean <= ~round_swapped;
        end
    end

    // descriptor banks
    wire [511:0] desc_rdata;
    wire [7:0]   read_address = {buffer[0], buffer[5:1], read_row[1:0]};

    assign desc_wr_ready = ~reading;

    generate
        for (i = 0; i < 8; i = i + 1) begin : g_desc
            wire write = desc_wr_valid & ~reading & (desc_wr_bank == i);

            cuc_sram_256x64 u_bank (
                .clk     (clk),
                .test_en (scan_en),
                .ce      (reading | write),
                .we      (write),
                .addr    (reading ? read_address : desc_wr_row),
                .wdata   (desc_wr_data),
                .rdata   (desc_rdata[64*i +: 64])
            );
        end
    endgenerate

    // sorter
    wire [7:0] capture_valid;

    generate
        for (i = 0; i < 8; i = i + 1) begin : g_capture
            assign capture_valid[i] = capture & ({capture_row, 3'd0} + i < {1'b0, total});
        end
    endgenerate

    cuc_sorter #(
        .N_SECTIONS (N_SECTIONS)
    ) u_sorter (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .shift         (capture | (tree_wr_req & tree_wr_grant)),
        .shift_data    (desc_rdata),
        .shift_valid   (capture_valid),
        .round         (sorting),
        .round_odd     (round_number[0]),
        .round_swapped (round_swapped),
        .row_data      (tree_wr_data)
    );

    // tree writes
    assign tree_wr_req = (phase == PHASE_WRITE) & (rows != 3'd0);
    assign tree_wr_row = {buffer[0], buffer[5:1], write_row[1:0]};

    always @(posedge clk) begin
        if (!rst_n) begin
            build_done_valid <= 1'b0;
            build_done_index <= 6'd0;
        end else begin
            build_done_valid <= finish;
            build_done_index <= buffer;
        end
    end

    // tree state
    wire running = phase != PHASE_IDLE;

    generate
        for (i = 0; i < 64; i = i + 1) begin : g_tree
            reg       ready;
            reg [3:0] slot;
            reg [5:0] count;

            wire own_build = buffer == i;
            wire release_match = tree_release_valid & (tree_release_index == i) & (tree_release_tag == slot) & ~(running & own_build);

            always @(posedge clk) begin
                if (!rst_n) begin
                    ready <= 1'b0;
                    slot <= 4'd0;
                    count <= 6'd0;
                end else if (finish & own_build) begin
                    ready <= 1'b1;
                    slot <= tag;
                    count <= total;
                end else if ((cutoff_valid & (cutoff_index == i)) | release_match) begin
                    ready <= 1'b0;
                end
            end

            assign tree_ready[i] = ready;
            assign tree_tag[4*i +: 4] = slot;
            assign tree_count[6*i +: 6] = count;
        end
    endgenerate

endmodule
