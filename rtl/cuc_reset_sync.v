// Reset synchronizer. No ASAP7 scan flop has an asynchronous reset, so the
// reset is both asserted and released on the clock; test_mode bypasses it.
module cuc_reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    input  wire test_mode,
    output wire rst_n_out
);

    reg stage1;
    reg stage2;

    always @(posedge clk) begin
        stage1 <= rst_n_in;
        stage2 <= stage1;
    end

    assign rst_n_out = test_mode ? rst_n_in : stage2;

endmodule
