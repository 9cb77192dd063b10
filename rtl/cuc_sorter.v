// Section sorter of the tree builder.
// The array holds one tree node and a valid flag per entry. Rows of eight
// enter at the top and leave from the bottom, each shift moving the whole
// array down by a row. In between, odd-even transposition rounds swap every
// other adjacent pair that is out of order, by start PRB and then arrival
// order with invalid entries last, so as many rounds as entries always sort it.
module cuc_sorter #(
    parameter N_SECTIONS = 32
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         shift,
    input  wire [511:0] shift_data,
    input  wire [7:0]   shift_valid,

    input  wire         round,
    input  wire         round_odd,
    output wire         round_swapped,

    output wire [511:0] row_data
);

    localparam SIZE = 8 * ((N_SECTIONS + 7) / 8);

    genvar i;

    wire [SIZE-1:0]    valid;
    wire [58*SIZE-1:0] data;
    wire [SIZE-2:0]    swap;

    // pair compare
    generate
        for (i = 0; i < SIZE - 1; i = i + 1) begin : g_pair
            wire [13:0] key_low = {data[58*i +: 9], data[58*i + 53 +: 5]};
            wire [13:0] key_high = {data[58*(i+1) +: 9], data[58*(i+1) + 53 +: 5]};
            wire        high_first = valid[i+1] & (~valid[i] | (key_high < key_low));
            wire        odd_pair = (i % 2) != 0;

            assign swap[i] = round & (odd_pair == round_odd) & high_first;
        end
    endgenerate

    assign round_swapped = |swap;

    // entries
    generate
        for (i = 0; i < SIZE; i = i + 1) begin : g_entry
            wire        from_right;
            wire        from_left;
            wire [57:0] right_value;
            wire        right_valid;
            wire [57:0] left_value;
            wire        left_valid;
            wire [57:0] shift_in;
            wire        shift_in_valid;
            wire        entry_clock;
            reg  [57:0] value;
            reg         flag;

            if (i < SIZE - 1) begin : g_right
                assign from_right = swap[i];
                assign right_value = data[58*(i+1) +: 58];
                assign right_valid = valid[i+1];
            end else begin : g_no_right
                assign from_right = 1'b0;
                assign right_value = 58'd0;
                assign right_valid = 1'b0;
            end

            if (i > 0) begin : g_left
                assign from_left = swap[i-1];
                assign left_value = data[58*(i-1) +: 58];
                assign left_valid = valid[i-1];
            end else begin : g_no_left
                assign from_left = 1'b0;
                assign left_value = 58'd0;
                assign left_valid = 1'b0;
            end

            if (i < SIZE - 8) begin : g_inner
                assign shift_in = data[58*(i+8) +: 58];
                assign shift_in_valid = valid[i+8];
            end else begin : g_top
                assign shift_in_valid = shift_valid[i-SIZE+8];
                assign shift_in = shift_data[64*(i-SIZE+8) +: 58] & {58{shift_in_valid}};
            end

            cuc_clock_gate u_gate (
                .clk     (clk),
                .en      (shift | from_right | from_left),
                .test_en (scan_en),
                .gclk    (entry_clock)
            );

            always @(posedge entry_clock) begin
                if (shift) begin
                    value <= shift_in;
                end else if (from_right) begin
                    value <= right_value;
                end else begin
                    value <= left_value;
                end
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    flag <= 1'b0;
                end else if (shift) begin
                    flag <= shift_in_valid;
                end else if (from_right) begin
                    flag <= right_valid;
                end else if (from_left) begin
                    flag <= left_valid;
                end
            end

            assign data[58*i +: 58] = value;
            assign valid[i] = flag;
        end
    endgenerate

    // bottom row, invalid entries zero
    generate
        for (i = 0; i < 8; i = i + 1) begin : g_row
            assign row_data[64*i +: 64] = {6'd0, data[58*i +: 58] & {58{valid[i]}}};
        end
    endgenerate

endmodule
