// Integrated clock gate; test_en forces the clock on during scan shift
module cuc_clock_gate (
    input  wire clk,
    input  wire en,
    input  wire test_en,
    output wire gclk
);

    ICGx2_ASAP7_75t_R u_icg (
        .CLK  (clk),
        .ENA  (en),
        .SE   (test_en),
        .GCLK (gclk)
    );

endmodule
