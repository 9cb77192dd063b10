`timescale 1ns / 1ps

// Drives cuc_top with the port stimulus that a bench run recorded, and traces its outputs.
// With +beats=FILE the two stream ports are driven by valid/ready instead of by time: each
// beat of the file is offered from the core edge at which the recorded run first offered it,
// or from the edge after this revision accepted the beat before it, whichever is later, and is
// held until this revision accepts it. Everything else is driven by time as recorded.
module cuc_replay_tb;

  logic         core_clk;
  logic         fab_clk;
  logic         core_rst_n;
  logic         fab_rst_n;
  logic         cp_tvalid;
  logic [63:0]  cp_tdata;
  logic         up_tvalid;
  logic [255:0] up_tdata;
  logic [31:0]  up_tuser;
  logic         up_tlast;
  logic         sm_credit;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;

  wire          cp_tready;
  wire          up_tready;
  wire          sm_valid;
  wire  [255:0] sm_data;
  wire  [4:0]   sm_bank;
  wire  [14:0]  sm_row;
  wire  [59:0]  sm_beam;
  wire  [23:0]  sm_re_beam;
  wire          sm_init;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_irq;
  wire  [7:0]   scan_out;

  // clocks exactly as the top-level testbench makes them
  real core_period_ns;

  initial begin
    core_period_ns = 1.01725;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_clk = 1'b0;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    fab_clk = 1'b0;
    #0.37;
    forever #(1.25) fab_clk = ~fab_clk;
  end

  cuc_top dut (
      .core_clk     (core_clk),
      .core_rst_n   (core_rst_n),
      .fab_clk      (fab_clk),
      .fab_rst_n    (fab_rst_n),
      .cp_tvalid    (cp_tvalid),
      .cp_tready    (cp_tready),
      .cp_tdata     (cp_tdata),
      .up_tvalid    (up_tvalid),
      .up_tready    (up_tready),
      .up_tdata     (up_tdata),
      .up_tuser     (up_tuser),
      .up_tlast     (up_tlast),
      .sm_valid     (sm_valid),
      .sm_data      (sm_data),
      .sm_bank      (sm_bank),
      .sm_row       (sm_row),
      .sm_beam      (sm_beam),
      .sm_re_beam   (sm_re_beam),
      .sm_credit    (sm_credit),
      .sm_init      (sm_init),
      .ahb_hsel     (ahb_hsel),
      .ahb_haddr    (ahb_haddr),
      .ahb_htrans   (ahb_htrans),
      .ahb_hwrite   (ahb_hwrite),
      .ahb_hsize    (ahb_hsize),
      .ahb_hwdata   (ahb_hwdata),
      .ahb_hready   (ahb_hreadyout),
      .ahb_hreadyout(ahb_hreadyout),
      .ahb_hresp    (ahb_hresp),
      .ahb_hrdata   (ahb_hrdata),
      .ahb_irq      (ahb_irq),
      .test_mode    (1'b0),
      .scan_en      (1'b0),
      .scan_in      (8'd0),
      .scan_out     (scan_out)
  );

  cuc_trace trace (.*);

  // Stream beats for the valid/ready mode. A beat has the core edge at which the recorded
  // run first offered it and the edge from which it no longer offered it without an
  // acceptance (a beat withdrawn by a flush at a reset), or -1 if that run accepted it.
  typedef struct {
    longint       offer;
    longint       withdraw;
    logic [255:0] data;
    logic [31:0]  user;
    logic         last;
  } beat_t;

  bit     handshake;
  beat_t  beats[2][$];
  int     next_beat[2];
  longint accepted[2];
  longint withdrawn_taken;
  longint withdrawn_skipped;
  longint edge_count;
  bit     fire[2];

  initial begin
    string  path;
    string  channel;
    int     file;
    beat_t  beat;
    handshake = $value$plusargs("beats=%s", path);
    edge_count = 0;
    withdrawn_taken = 0;
    withdrawn_skipped = 0;
    for (int c = 0; c < 2; c++) begin
      next_beat[c] = 0;
      accepted[c] = 0;
      fire[c] = 1'b0;
    end
    if (handshake) begin
      file = $fopen(path, "r");
      if (file == 0) begin
        $display("REPLAY FAIL: cannot read %s", path);
        $finish;
      end else begin
        while ($fscanf(file, "%s %d %d %h %h %b", channel, beat.offer, beat.withdraw, beat.data, beat.user,
                       beat.last) == 6)
          beats[channel == "U"].push_back(beat);
        $fclose(file);
      end
      $display("REPLAY BEATS %0d %0d", beats[0].size(), beats[1].size());
      cp_tvalid = 1'b0;
      cp_tdata = '0;
      up_tvalid = 1'b0;
      up_tdata = '0;
      up_tuser = '0;
      up_tlast = 1'b0;
    end
  end

  // What the coming rising edge will take, sampled on the falling edge before it
  always @(negedge core_clk) begin
    fire[0] = cp_tvalid && cp_tready;
    fire[1] = up_tvalid && up_tready;
  end

  // After each rising edge: count what it took, then offer what the next edge may take
  always @(posedge core_clk) begin
    longint this_edge;
    this_edge = edge_count;
    edge_count = edge_count + 1;
    if (handshake) begin
      #0.001;
      for (int c = 0; c < 2; c++) begin
        if (fire[c]) begin
          if (beats[c][next_beat[c]].withdraw >= 0) begin
            withdrawn_taken++;
            $display("REPLAY TAKEN-WITHDRAWN %0d %0d %0d", c, next_beat[c], this_edge);
          end
          $display("TRACE B %0d %0d %0d", this_edge, c, next_beat[c]);
          accepted[c]++;
          next_beat[c]++;
          fire[c] = 1'b0;
        end
        while (next_beat[c] < beats[c].size() && beats[c][next_beat[c]].withdraw >= 0
               && beats[c][next_beat[c]].withdraw <= this_edge + 1) begin
          withdrawn_skipped++;
          next_beat[c]++;
        end
        if (next_beat[c] < beats[c].size() && beats[c][next_beat[c]].offer <= this_edge + 1) begin
          if (c == 0) begin
            cp_tvalid <= 1'b1;
            cp_tdata <= beats[c][next_beat[c]].data[63:0];
          end else begin
            up_tvalid <= 1'b1;
            up_tdata <= beats[c][next_beat[c]].data;
            up_tuser <= beats[c][next_beat[c]].user;
            up_tlast <= beats[c][next_beat[c]].last;
          end
        end else if (c == 0) begin
          cp_tvalid <= 1'b0;
        end else begin
          up_tvalid <= 1'b0;
        end
      end
    end
  end

  final
    if (handshake)
      $display("REPLAY ACCEPTED %0d of %0d %0d of %0d, withdrawn beats taken %0d, skipped %0d", accepted[0],
               beats[0].size(), accepted[1], beats[1].size(), withdrawn_taken, withdrawn_skipped);

  // Stimulus lines give a time in picoseconds, a port group and its values,
  // and the last line the end of the run. Each change goes in 1 ps after its
  // recorded time. The testbench changed
  // it on a clock edge after that edge had sampled the old value, and the
  // simulators order a change at the edge itself differently. With +beats,
  // the stream lines (S) are read but not driven.
  initial begin
    string  path;
    string  group;
    int     file;
    int     fields;
    int     ended;
    longint time_ps;
    logic         core_reset;
    logic         fab_reset;
    logic         cp_valid;
    logic [63:0]  cp_data;
    logic         up_valid;
    logic [255:0] up_data;
    logic [31:0]  up_user;
    logic         up_last;
    logic         credit;
    logic         select;
    logic [11:0]  address;
    logic [1:0]   transfer;
    logic         write;
    logic [2:0]   size;
    logic [31:0]  write_data;

    if (!$value$plusargs("stimulus=%s", path)) begin
      $display("REPLAY FAIL: no +stimulus file");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("REPLAY FAIL: cannot read %s", path);
      $finish;
    end

    // The loop stops by itself at the end line: one simulator runs on past $finish to the end of the time step.
    ended = 0;
    while (ended == 0 && $fscanf(file, "%d %s", time_ps, group) == 2) begin
      if (group != "E") time_ps = time_ps + 1;
      if (real'(time_ps) / 1000.0 > $realtime) #(real'(time_ps) / 1000.0 - $realtime);
      case (group)
        "R": begin
          fields = $fscanf(file, "%b %b", core_reset, fab_reset);
          core_rst_n <= core_reset;
          fab_rst_n <= fab_reset;
        end
        "S": begin
          fields = $fscanf(file, "%b %h %b %h %h %b", cp_valid, cp_data, up_valid, up_data, up_user, up_last);
          if (!handshake) begin
            cp_tvalid <= cp_valid;
            cp_tdata <= cp_data;
            up_tvalid <= up_valid;
            up_tdata <= up_data;
            up_tuser <= up_user;
            up_tlast <= up_last;
          end
        end
        "K": begin
          fields = $fscanf(file, "%b", credit);
          sm_credit <= credit;
        end
        "H": begin
          fields = $fscanf(file, "%b %h %h %b %h %h", select, address, transfer, write, size, write_data);
          ahb_hsel <= select;
          ahb_haddr <= address;
          ahb_htrans <= transfer;
          ahb_hwrite <= write;
          ahb_hsize <= size;
          ahb_hwdata <= write_data;
        end
        "E": begin
          $display("REPLAY END");
          ended = 1;
        end
        default: begin
          $display("REPLAY FAIL: unknown group %s at %0d ps", group, time_ps);
          ended = 2;
        end
      endcase
    end
    if (ended == 0) $display("REPLAY FAIL: stimulus ended without an end line");
    $finish;
  end

endmodule
