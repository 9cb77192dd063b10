// Single-port 256x64 SRAM (fakeram_256x64) on a gated clock: one access a cycle, read data a cycle later
module cuc_sram_256x64 (
    input  wire        clk,
    input  wire        test_en,
    input  wire        ce,
    input  wire        we,
    input  wire [7:0]  addr,
    input  wire [63:0] wdata,
    output wire [63:0] rdata
);

    // The macro draws its clock pin's energy on every edge, enabled or not, so its clock runs only
    // in cycles with ce. An edge with ce low changes neither the words nor rd_out.
    wire macro_clk;

    cuc_clock_gate u_gate (
        .clk     (clk),
        .en      (ce),
        .test_en (test_en),
        .gclk    (macro_clk)
    );

    fakeram_256x64 u_macro (
        .clk     (macro_clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
