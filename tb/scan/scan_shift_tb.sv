`timescale 1ns / 1ps

// Shift through every scan chain of the placed netlist
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 8192;

  // shift mode: both clocks at 10 ns, fab_clk a quarter period behind
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  always #5 core_clk = ~core_clk;
  initial begin
    #2.5;
    forever #5 fab_clk = ~fab_clk;
  end

  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] fab_chains = '0;
  wire  [CHAINS-1:0] chain_clock;

  cuc_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .fab_clk       (fab_clk),
    .fab_rst_n     (1'b1),
    .cp_tvalid     (1'b0),
    .cp_tready     (),
    .cp_tdata      (64'd0),
    .up_tvalid     (1'b0),
    .up_tready     (),
    .up_tdata      (256'd0),
    .up_tuser      (32'd0),
    .up_tlast      (1'b0),
    .sm_valid      (),
    .sm_data       (),
    .sm_bank       (),
    .sm_row        (),
    .sm_beam       (),
    .sm_re_beam    (),
    .sm_credit     (1'b0),
    .sm_init       (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_hrdata    (),
    .ahb_irq       (),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int cycles = 3000;
  bit   shifted_in  [CHAINS][MAX_CYCLES];
  logic shifted_out [CHAINS][MAX_CYCLES];
  int   chains_done = 0;

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("fab_chains=%h", fab_chains));
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "cycles %0d above %0d", cycles, MAX_CYCLES);
    end
  end

  // Each chain shifts on its own clock. The input changes on the falling edge and
  // the output is sampled there, half a period after the shift.
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    assign chain_clock[chain] = fab_chains[chain] ? fab_clk : core_clk;

    initial begin
      logic [30:0] pattern;
      pattern = 31'h1234567 + 31'(chain) * 31'h9e3779b;
      #1;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        pattern = {pattern[29:0], pattern[30] ^ pattern[27]};
        shifted_in[chain][cycle] = pattern[0];
        scan_in[chain] = pattern[0];
        @(posedge chain_clock[chain]);
        @(negedge chain_clock[chain]);
        shifted_out[chain][cycle] = scan_out[chain];
      end
      chains_done++;
    end
  end

  // The chain output stays unknown until the first bit shifted in reaches it, so the
  // first known cycle gives the length. Every later bit must follow the input.
  initial begin
    wait (chains_done == CHAINS);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      bit inverted;
      int mismatches;
      length = 0;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (!$isunknown(shifted_out[chain][cycle])) begin
          length = cycle + 1;
          break;
        end
      end
      if (length == 0) begin
        $display("chain %0d length none polarity none mismatches %0d", chain, cycles);
        continue;
      end
      inverted = shifted_out[chain][length-1] != shifted_in[chain][0];
      mismatches = 0;
      for (int cycle = length - 1; cycle < cycles; cycle++) begin
        if (shifted_out[chain][cycle] !== (shifted_in[chain][cycle+1-length] ^ inverted)) begin
          mismatches++;
        end
      end
      $display("chain %0d length %0d polarity %s mismatches %0d", chain, length,
               inverted ? "inverted" : "true", mismatches);
    end
    $finish;
  end

endmodule
