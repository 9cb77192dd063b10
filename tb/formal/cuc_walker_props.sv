// Properties of the tree walker on its own, bound into cuc_tree_walker
module cuc_walker_props (
    input wire        clk,
    input wire        rst_n,
    input wire        section_row,
    input wire        compare_last_row,
    input wire [1:0]  compare_row,
    input wire [7:0]  compare_match_q,
    input wire [7:0]  compare_open_q,
    input wire [44:0] known_end_q
);

    // checked from the first reset edge on
    reg reset_seen = 1'b0;

    always @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    // the cycle before was a section row other than a walk's last
    reg inner_before = 1'b0;

    always @(posedge clk) begin
        inner_before <= section_row && !compare_last_row;
    end

    // lane 7 is item 11 of the filter, whose final rank is read only while it is closed
    wire lane7_closed = compare_match_q[7] && !compare_open_q[7];
    wire lane6_closed = compare_match_q[6] && !compare_open_q[6];

    always @* begin
        if (reset_seen && section_row) begin
`ifdef CONTROL_LANE6
            // must fail: lane 6 closes on an inner row when lane 7 starts later
            if (lane6_closed) assert (compare_last_row);
`elsif CONTROL_CARRIED
            // must fail: later rows of a walk read the known ends of the row before
            if (compare_row != 2'd0) assert (known_end_q == 45'd0);
`else
            // lane 7 closes only on the last row of a walk
            if (lane7_closed) assert (compare_last_row);

            // a walk's first row reads cleared known ends
            if (compare_row == 2'd0) assert (known_end_q == 45'd0);

            // any later row reads the known ends that an inner row wrote just before
            if (compare_row != 2'd0) assert (inner_before);
`endif
        end
    end

endmodule

bind cuc_tree_walker cuc_walker_props props (
    .clk              (clk),
    .rst_n            (rst_n),
    .section_row      (section_row),
    .compare_last_row (compare_last_row),
    .compare_row      (compare_tag_q[1:0]),
    .compare_match_q  (compare_match_q),
    .compare_open_q   (compare_open_q),
    .known_end_q      (known_end_q)
);
