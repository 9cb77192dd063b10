// Two-port 64x64 register file (fakeregfile_64x64), both ports on one clock
module cuc_rf_64x64 (
    input  wire        clk,
    input  wire        wen,
    input  wire [5:0]  waddr,
    input  wire [63:0] wdata,
    input  wire        ren,
    input  wire [5:0]  raddr,
    output wire [63:0] rdata
);

    fakeregfile_64x64 u_macro (
        .wclk      (clk),
        .wen_in    (wen),
        .waddr_in  (waddr),
        .wdata_in  (wdata),
        .wmask_in  ({64{1'b1}}),
        .rclk      (clk),
        .ren_in    (ren),
        .raddr_in  (raddr),
        .rdata_out (rdata)
    );

endmodule
