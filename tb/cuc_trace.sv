`timescale 1ns / 1ps

// Port trace of cuc_top on the log, for cycle-by-cycle comparisons of two revisions
module cuc_trace (
    input logic         core_clk,
    input logic         fab_clk,
    input logic         core_rst_n,
    input logic         fab_rst_n,
    input logic         cp_tvalid,
    input logic [63:0]  cp_tdata,
    input logic         up_tvalid,
    input logic [255:0] up_tdata,
    input logic [31:0]  up_tuser,
    input logic         up_tlast,
    input logic         sm_credit,
    input logic         ahb_hsel,
    input logic [11:0]  ahb_haddr,
    input logic [1:0]   ahb_htrans,
    input logic         ahb_hwrite,
    input logic [2:0]   ahb_hsize,
    input logic [31:0]  ahb_hwdata,
    input logic         cp_tready,
    input logic         up_tready,
    input logic         sm_valid,
    input logic [255:0] sm_data,
    input logic [4:0]   sm_bank,
    input logic [14:0]  sm_row,
    input logic [59:0]  sm_beam,
    input logic [23:0]  sm_re_beam,
    input logic         sm_init,
    input logic         ahb_hreadyout,
    input logic         ahb_hresp,
    input logic [31:0]  ahb_hrdata,
    input logic         ahb_irq,
    input logic [7:0]   scan_out
);

  // The trace goes to the log and not to a file of its own, because the
  // bench may write no files. An output line is printed only when its values
  // differ from the line before, and it holds until the next one.
  bit     outputs_on;
  bit     inputs_on;
  longint core_edge;
  longint fab_edge;
  string  core_last;
  string  fab_last;

  initial begin
    outputs_on = $test$plusargs("trace");
    inputs_on = $test$plusargs("trace_inputs");
    core_edge = 0;
    fab_edge = 0;
    core_last = "";
    fab_last = "";
    if (outputs_on) $display("TRACE V 1");
    if (outputs_on || inputs_on) $timeformat(-12, 0, "", 0);
  end

  // core outputs before each rising edge
  always @(posedge core_clk) begin
    string values;
    if (outputs_on) begin
      values = $sformatf("%b%b%b%b %h %h %h %h %h %h", cp_tready, up_tready, sm_valid, sm_init, sm_bank, sm_row,
                         sm_beam, sm_re_beam, scan_out, sm_data);
      if (values != core_last) $display("TRACE C %0d %s", core_edge, values);
      core_last = values;
    end
    core_edge = core_edge + 1;
  end

  // fabric outputs before each rising edge, and the address phase taken there with the core edges so far
  always @(posedge fab_clk) begin
    string values;
    if (outputs_on) begin
      values = $sformatf("%b%b%b %h", ahb_hreadyout, ahb_hresp, ahb_irq, ahb_hrdata);
      if (values != fab_last) $display("TRACE F %0d %s", fab_edge, values);
      fab_last = values;
      if (fab_rst_n && ahb_hsel && ahb_htrans[1] && ahb_hreadyout)
        $display("TRACE A %0d %0d %s %h", fab_edge, core_edge, ahb_hwrite ? "w" : "r", ahb_haddr);
    end
    fab_edge = fab_edge + 1;
  end

  // Inputs as they change, with the time in picoseconds, so that another revision can be
  // driven with exactly this run's stimulus
  task automatic print_inputs(string group);
    case (group)
      "R": $display("TRACE I %0t R %b %b", $realtime, core_rst_n, fab_rst_n);
      "S": $display("TRACE I %0t S %b %h %b %h %h %b", $realtime, cp_tvalid, cp_tdata, up_tvalid, up_tdata, up_tuser,
                    up_tlast);
      "K": $display("TRACE I %0t K %b", $realtime, sm_credit);
      default: $display("TRACE I %0t H %b %h %h %b %h %h", $realtime, ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite,
                        ahb_hsize, ahb_hwdata);
    endcase
  endtask

  initial begin
    #0;
    if (inputs_on) begin
      print_inputs("R");
      print_inputs("S");
      print_inputs("K");
      print_inputs("H");
    end
  end

  always @(core_rst_n, fab_rst_n) if (inputs_on) print_inputs("R");
  always @(cp_tvalid, cp_tdata, up_tvalid, up_tdata, up_tuser, up_tlast) if (inputs_on) print_inputs("S");
  always @(sm_credit) if (inputs_on) print_inputs("K");
  always @(ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hwdata) if (inputs_on) print_inputs("H");

  final if (outputs_on) $display("TRACE E %0d %0d %0t", core_edge, fab_edge, $realtime);

endmodule
