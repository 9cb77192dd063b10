`timescale 1ns / 1ps

// Delay-line register files: each read takes a word written since its last read
module cuc_line_read_check (
    input logic       clk,
    input logic       bench_rst_n,
    input logic       wen,
    input logic [5:0] waddr,
    input logic       ren,
    input logic [5:0] raddr
);

  // The cover stage takes every word read, once, so a read of a word that was
  // already read or never written is one that no later stage uses.
  logic [63:0] unread;
  int          reset_edges;
  bit          armed;

  initial begin
    unread = '0;
    reset_edges = 0;
    armed = 0;
  end

  // Reads count only once the synchronized reset has cleared the read stage,
  // three edges into a reset, because that stage starts unknown.
  // Flags left over from a reset are harmless, since a read after it always
  // takes a word written after it.
  always @(posedge clk) begin
    reset_edges <= bench_rst_n ? 0 : reset_edges + 1;
    if (reset_edges >= 3) armed <= 1;

    if (armed && ren) begin
      if (!unread[raddr]) begin
        $display("BENCH FAIL at %0.1f ns: %m reads word %0d, which no stage takes", $realtime, raddr);
        $fatal(1, "delay-line read of a word already read or never written");
      end
      unread[raddr] <= 1'b0;
    end

    if (wen) unread[waddr] <= 1'b1;
  end

endmodule

// every register file of the block is a delay-line bank
bind fakeregfile_64x64 cuc_line_read_check u_read_check (
    .clk        (rclk),
    .bench_rst_n(cuc_tb.bus.core_rst_n),
    .wen        (wen_in),
    .waddr      (waddr_in),
    .ren        (ren_in),
    .raddr      (raddr_in)
);
