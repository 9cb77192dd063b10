`timescale 1ns / 1ps

// Output trace of cuc_top on the bench log, for cycle-by-cycle comparisons of two revisions
module cuc_trace (
    cuc_bench_if bus,
    input logic [7:0] scan_out
);

  // The trace goes to the log and not to a file of its own, because the
  // bench may write no files. A line is printed only when its values
  // differ from the line before, and it holds until the next one.
  bit     enabled;
  longint core_edge;
  longint fab_edge;
  string  core_last;
  string  fab_last;

  initial begin
    enabled = $test$plusargs("trace");
    core_edge = 0;
    fab_edge = 0;
    core_last = "";
    fab_last = "";
    if (enabled) $display("TRACE V 1");
  end

  // core outputs before each rising edge
  always @(posedge bus.core_clk) begin
    string values;
    if (enabled) begin
      values = $sformatf("%b%b%b%b %h %h %h %h %h %h", bus.cp_tready, bus.up_tready, bus.sm_valid, bus.sm_init,
                         bus.sm_bank, bus.sm_row, bus.sm_beam, bus.sm_re_beam, scan_out, bus.sm_data);
      if (values != core_last) $display("TRACE C %0d %s", core_edge, values);
      core_last = values;
    end
    core_edge = core_edge + 1;
  end

  // fabric outputs before each rising edge, and the address phase taken there with the core edges so far
  always @(posedge bus.fab_clk) begin
    string values;
    if (enabled) begin
      values = $sformatf("%b%b%b %h", bus.ahb_hreadyout, bus.ahb_hresp, bus.ahb_irq, bus.ahb_hrdata);
      if (values != fab_last) $display("TRACE F %0d %s", fab_edge, values);
      fab_last = values;
      if (bus.fab_rst_n && bus.ahb_hsel && bus.ahb_htrans[1] && bus.ahb_hreadyout)
        $display("TRACE A %0d %0d %s %h", fab_edge, core_edge, bus.ahb_hwrite ? "w" : "r", bus.ahb_haddr);
    end
    fab_edge = fab_edge + 1;
  end

  final if (enabled) $display("TRACE E %0d %0d", core_edge, fab_edge);

endmodule
