`timescale 1ns / 1ps

// Control outputs of the RTL must be known from early in reset onwards
module reset_xcheck_tb;

  // 983.04 MHz, rounded to the picosecond grid
  localparam realtime CORE_PERIOD = 1.018;
  localparam realtime FAB_PERIOD = 2.5;
  localparam int CORE_RESET_CYCLES = 20;
  localparam int FAB_RESET_CYCLES = 8;
  localparam int CHECKED_EDGE = 3;

  // clocks
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(FAB_PERIOD / 2) fab_clk = ~fab_clk;

  logic core_rst_n = 1'b1;
  logic fab_rst_n = 1'b1;

  wire cp_tready;
  wire up_tready;
  wire sm_valid;
  wire sm_init;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire ahb_irq;

  // every input idle
  cuc_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .cp_tvalid     (1'b0),
    .cp_tready     (cp_tready),
    .cp_tdata      (64'd0),
    .up_tvalid     (1'b0),
    .up_tready     (up_tready),
    .up_tdata      (256'd0),
    .up_tuser      (32'd0),
    .up_tlast      (1'b0),
    .sm_valid      (sm_valid),
    .sm_data       (),
    .sm_bank       (),
    .sm_row        (),
    .sm_beam       (),
    .sm_re_beam    (),
    .sm_credit     (1'b0),
    .sm_init       (sm_init),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (),
    .ahb_irq       (ahb_irq),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      ()
  );

  // Both resets fall together between clock edges and stay low for the longer of the
  // two minimums, 20 core cycles here.
  realtime reset_length;
  int run_cycles = 2000;
  bit released = 1'b0;
  initial begin
    void'($value$plusargs("cycles=%d", run_cycles));
    reset_length = CORE_RESET_CYCLES * CORE_PERIOD;
    if (FAB_RESET_CYCLES * FAB_PERIOD > reset_length) begin
      reset_length = FAB_RESET_CYCLES * FAB_PERIOD;
    end
    #10.3;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    #(reset_length);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    released = 1'b1;
    $display("resets low from 10.300 ns to %0.3f ns", $realtime);
  end

  // Edges counted from each reset's fall; outputs are sampled on the falling edge.
  int core_edges = 0;
  int fab_edges = 0;
  always @(posedge core_clk) if (!core_rst_n || core_edges > 0) core_edges++;
  always @(posedge fab_clk) if (!fab_rst_n || fab_edges > 0) fab_edges++;

  localparam int OUTPUTS = 7;
  localparam int PHASES = 2;
  string names [OUTPUTS] = '{"cp_tready", "up_tready", "sm_valid", "sm_init", "ahb_hreadyout", "ahb_hresp", "ahb_irq"};
  string phases [PHASES] = '{"in reset", "after reset"};
  int samples [OUTPUTS][PHASES];
  int unknown [OUTPUTS][PHASES];
  realtime first_unknown [OUTPUTS][PHASES];
  logic last_value [OUTPUTS];

  function automatic void sample(int index, logic value);
    int phase;
    phase = released ? 1 : 0;
    samples[index][phase]++;
    if ($isunknown(value)) begin
      if (unknown[index][phase] == 0) begin
        first_unknown[index][phase] = $realtime;
      end
      unknown[index][phase]++;
    end
    last_value[index] = value;
  endfunction

  always @(negedge core_clk) begin
    if (core_edges >= CHECKED_EDGE) begin
      sample(0, cp_tready);
      sample(1, up_tready);
      sample(2, sm_valid);
      sample(3, sm_init);
    end
  end

  always @(negedge fab_clk) begin
    if (fab_edges >= CHECKED_EDGE) begin
      sample(4, ahb_hreadyout);
      sample(5, ahb_hresp);
      sample(6, ahb_irq);
    end
  end

  // results
  initial begin
    wait (released);
    repeat (run_cycles) @(posedge core_clk);
    for (int index = 0; index < OUTPUTS; index++) begin
      for (int phase = 0; phase < PHASES; phase++) begin
        if (samples[index][phase] == 0) begin
          $display("FAIL  %s %s: not sampled", names[index], phases[phase]);
        end else if (unknown[index][phase] != 0) begin
          $display("FAIL  %s %s: unknown in %0d of %0d samples, first at %0.3f ns", names[index],
                   phases[phase], unknown[index][phase], samples[index][phase], first_unknown[index][phase]);
        end else begin
          $display("pass  %s %s: known in %0d samples", names[index], phases[phase],
                   samples[index][phase]);
        end
      end
    end
    $display("at the end: cp_tready %b, up_tready %b, sm_valid %b, sm_init %b, ahb_hreadyout %b, ahb_hresp %b, ahb_irq %b",
             cp_tready, up_tready, sm_valid, sm_init, ahb_hreadyout, ahb_hresp, ahb_irq);
    $finish;
  end

endmodule
