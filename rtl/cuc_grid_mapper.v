// Grid mapper and east port. A PRB from the window output is staged with its
// symbol index, gets its symbol-memory bank and row in the check cycle and
// goes out on the registered east port when the coverage tracker writes it.
// The mapper also keeps the east credits: credits held from the symbol
// memory, and credits free after the reservations of the U-plane core.
module cuc_grid_mapper (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         w_valid,
    input  wire         w_close,
    input  wire [4:0]   w_stream,
    input  wire [3:0]   w_slot,
    input  wire [1:0]   w_mu,
    input  wire [3:0]   w_symbol,
    input  wire [8:0]   w_prb,
    input  wire [255:0] w_data,
    input  wire [59:0]  w_beam,
    input  wire [23:0]  w_re_beam,

    input  wire         prb_write,
    input  wire         prb_drop,

    input  wire         credit_take,
    output reg          credit_ok,

    output reg          sm_valid,
    output reg  [255:0] sm_data,
    output reg  [4:0]   sm_bank,
    output reg  [14:0]  sm_row,
    output reg  [59:0]  sm_beam,
    output reg  [23:0]  sm_re_beam,
    input  wire         sm_credit
);

    // Stage
    wire [3:0] slot_mask = (w_mu == 2'd0) ? 4'b0001 :
                           (w_mu == 2'd1) ? 4'b0011 :
                           (w_mu == 2'd2) ? 4'b0111 : 4'b1111;

    reg [255:0] stage_data;
    reg  [59:0] stage_beam;
    reg  [23:0] stage_re_beam;
    reg   [4:0] stage_stream;
    reg   [8:0] stage_prb;
    reg   [3:0] stage_slot;
    reg   [3:0] stage_symbol;

    wire stage_clock;

    cuc_clock_gate u_stage_gate (
        .clk     (clk),
        .en      (w_valid && !w_close),
        .test_en (scan_en),
        .gclk    (stage_clock)
    );

    always @(posedge stage_clock) begin
        stage_data <= w_data;
        stage_beam <= w_beam;
        stage_re_beam <= w_re_beam;
        stage_stream <= w_stream;
        stage_prb <= w_prb;
        stage_slot <= w_slot & slot_mask;
        stage_symbol <= w_symbol;
    end

    // Bank and row
    //
    // The symbol index is (slot mod 2^(mu+1)) x 14 + symbol, and
    // 273 = 256 + 16 + 1. The sum is cut to 15 bits, which only wraps for
    // the unused numerology code 3.
    wire  [7:0] symbol_index = {stage_slot, 4'd0} - {3'd0, stage_slot, 1'b0} + {4'd0, stage_symbol};
    wire [15:0] row_sum = {symbol_index, 8'd0} +
                          {4'd0, symbol_index, 4'd0} +
                          {8'd0, symbol_index} +
                          {7'd0, stage_prb};

    // East output
    wire east_clock;

    cuc_clock_gate u_east_gate (
        .clk     (clk),
        .en      (prb_write),
        .test_en (scan_en),
        .gclk    (east_clock)
    );

    always @(posedge east_clock) begin
        sm_data <= stage_data;
        sm_bank <= stage_stream;
        sm_row <= row_sum[14:0];
        sm_beam <= stage_beam;
        sm_re_beam <= stage_re_beam;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            sm_valid <= 1'b0;
        end else begin
            sm_valid <= prb_write;
        end
    end

    // Credits
    //
    // sm_credit arrives late in the cycle, so both outcomes of a gained
    // credit are prepared and sm_credit only selects between them. A credit
    // is ignored when 64 are held after this cycle's write.
    reg  [6:0] credit_held;
    reg  [6:0] credit_free;

    wire [6:0] held_after_write = credit_held - {6'd0, sm_valid};
    wire       credit_room = held_after_write != 7'd64;
    wire [6:0] free_base = credit_free + {6'd0, prb_drop} - {6'd0, credit_take};
    wire [6:0] free_gain = free_base + 7'd1;
    wire       gain = sm_credit && credit_room;

    always @(posedge clk) begin
        if (!rst_n) begin
            credit_held <= 7'd0;
            credit_free <= 7'd0;
            credit_ok <= 1'b0;
        end else begin
            if (gain) begin
                credit_held <= held_after_write + 7'd1;
                credit_free <= free_gain;
                credit_ok <= free_gain != 7'd0;
            end else begin
                credit_held <= held_after_write;
                credit_free <= free_base;
                credit_ok <= free_base != 7'd0;
            end
        end
    end

endmodule
