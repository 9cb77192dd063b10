`timescale 1ns / 1ps

// Ports of cuc_top and the symbol-memory controls, shared with the bench classes
interface cuc_bench_if;

  // clocks and resets
  logic core_clk;
  logic fab_clk;
  logic core_rst_n;
  logic fab_rst_n;

  // C-plane
  logic        cp_tvalid;
  logic        cp_tready;
  logic [63:0] cp_tdata;

  // U-plane
  logic         up_tvalid;
  logic         up_tready;
  logic [255:0] up_tdata;
  logic [31:0]  up_tuser;
  logic         up_tlast;

  // east port
  logic         sm_valid;
  logic [255:0] sm_data;
  logic [4:0]   sm_bank;
  logic [14:0]  sm_row;
  logic [59:0]  sm_beam;
  logic [23:0]  sm_re_beam;
  logic         sm_credit;
  logic         sm_init;

  // AHB-Lite
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        ahb_irq;

  // Drive values from the bench classes. The block's inputs are written only
  // by the processes below, because this Verilator schedules logic that reads
  // nothing but virtual-interface writes once, at start-up, and never again.
  logic         core_reset_drive;
  logic         fab_reset_drive;
  logic         cp_tvalid_drive;
  logic [63:0]  cp_tdata_drive;
  logic         up_tvalid_drive;
  logic [255:0] up_tdata_drive;
  logic [31:0]  up_tuser_drive;
  logic         up_tlast_drive;
  logic         ahb_hsel_drive;
  logic [11:0]  ahb_haddr_drive;
  logic [1:0]   ahb_htrans_drive;
  logic         ahb_hwrite_drive;
  logic [2:0]   ahb_hsize_drive;
  logic [31:0]  ahb_hwdata_drive;
  logic         ahb_apply;

  // symbol memory controls
  logic credit_manual;
  logic credit_pulse;
  logic credit_enable;
  int   credit_capacity;
  int   credit_drain;
  int   credit_outstanding;
  int   credit_violations;
  bit   credit_checks;

  // cycle counts
  longint core_cycle;
  longint fab_cycle;
  int     core_reset_edges;
  int     core_release_edges;
  int     fab_reset_edges;

  initial begin
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    credit_checks = 1'b0;
    core_cycle = 0;
    fab_cycle = 0;
    core_reset_edges = 0;
    core_release_edges = 0;
    fab_reset_edges = 0;
  end

  // resets at any time
  always @(posedge core_reset_drive or negedge core_reset_drive) core_rst_n <= core_reset_drive;
  always @(posedge fab_reset_drive or negedge fab_reset_drive) fab_rst_n <= fab_reset_drive;

  // stream inputs change on the rising edge
  always @(posedge core_clk) begin
    cp_tvalid <= cp_tvalid_drive;
    cp_tdata <= cp_tdata_drive;
    up_tvalid <= up_tvalid_drive;
    up_tdata <= up_tdata_drive;
    up_tuser <= up_tuser_drive;
    up_tlast <= up_tlast_drive;
  end

  // AHB inputs on the rising edge, or at once on ahb_apply after a reset
  always @(posedge fab_clk or posedge ahb_apply) begin
    ahb_hsel <= ahb_hsel_drive;
    ahb_haddr <= ahb_haddr_drive;
    ahb_htrans <= ahb_htrans_drive;
    ahb_hwrite <= ahb_hwrite_drive;
    ahb_hsize <= ahb_hsize_drive;
    ahb_hwdata <= ahb_hwdata_drive;
  end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (!core_rst_n) begin
      core_reset_edges <= core_reset_edges + 1;
      core_release_edges <= 0;
    end else begin
      core_reset_edges <= 0;
      core_release_edges <= core_release_edges + 1;
    end
  end

  always @(posedge fab_clk) begin
    fab_cycle <= fab_cycle + 1;
    fab_reset_edges <= fab_rst_n ? 0 : fab_reset_edges + 1;
  end

endinterface

// Drivers, monitors, scoreboard and AHB-Lite master of the cuc_top bench
package cuc_bench_pkg;
  import cuc_model_pkg::*;

  localparam real FAB_PERIOD_NS = 2.5;
  localparam int LATENCY_BOUND = 19;
  localparam int BUILD_CYCLES = 160;
  localparam int MAX_READ_WAITS = 12;
  localparam int CREDIT_MARGIN = 4;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h00c;
  localparam logic [11:0] ADDR_ERR0 = 12'h010;
  localparam logic [11:0] ADDR_ERR1 = 12'h014;
  localparam logic [11:0] ADDR_COUNT = 12'h040;
  localparam logic [11:0] ADDR_STREAM_CFG = 12'h100;
  localparam logic [31:0] BLOCK_ID = 32'h4355_4301;

  typedef struct {
    logic [63:0] data;
    int          gap;
  } cp_item_t;

  typedef struct {
    logic [31:0]  user;
    logic [255:0] data;
    logic         last;
    int           gap;
  } up_item_t;

  typedef struct {
    cuc_result_t result;
    longint      beat_cycle;
    longint      clear_cycle;
  } expected_t;

  typedef struct {
    int stream;
    int slot;
    int symbol;
    int start;
    int count;
  } up_section_t;

  typedef struct {
    longint      cycle;
    logic [63:0] word;
  } accept_t;

  function automatic logic [63:0] section_beat(int stream, int slot, int symbol_first, int symbol_count, int start,
                                               int count, int re_mask, int beam);
    return {1'b0, 1'b0, 15'(beam), 12'(re_mask), 9'(count), 9'(start), 4'(symbol_count), 4'(symbol_first),
            4'(slot), 5'(stream)};
  endfunction

  function automatic logic [63:0] cutoff_beat(int stream, int slot);
    return {1'b1, 54'd0, 4'(slot), 5'(stream)};
  endfunction

  function automatic logic [31:0] uplane_header(int stream, int slot, int symbol, int start, int count, bit close);
    return {close, 9'(count), 9'(start), 4'(symbol), 4'(slot), 5'(stream)};
  endfunction

  function automatic logic [31:0] stream_cfg_value(int mu, int count, int offset);
    return {12'd0, 9'(offset), 9'(count), 2'(mu)};
  endfunction

  function automatic bit is_stream_cfg(logic [11:0] address);
    return address >= ADDR_STREAM_CFG && address < ADDR_STREAM_CFG + 12'd128;
  endfunction

  class cuc_bench;

    virtual cuc_bench_if vif;
    cuc_model model;

    // run control
    string     test_name;
    int        failures;
    int        failure_limit;
    bit [63:0] random_state;
    real       core_period_ns;
    real       reset_min_ns;
    int        n_sections;

    // stream drivers
    cp_item_t cp_queue [$];
    up_item_t up_queue [$];
    int       cp_idle;
    int       up_idle;
    bit       cp_fire;
    bit       up_fire;
    bit       flush_request;
    longint   cp_accepted;
    longint   up_accepted;
    longint   up_pushed;
    longint   up_retired;

    // acceptance cycles of C-plane beats and U-plane headers, while accept_log is set
    bit       accept_log;
    accept_t  cp_log [$];
    accept_t  header_log [$];

    // scoreboard
    expected_t expected [$];
    bit        model_live;
    bit        east_live;
    bit        stall_watch;
    longint    section_accept_cycle;
    longint    section_clear_cycle;
    longint    east_written;
    longint    last_east_cycle;
    longint    last_starved_cycle;
    int        latency_checked;
    int        latency_worst;
    int        outcome_total [16];
    bit        measure_armed;
    longint    measure_start_cycle;
    longint    measure_east_base;
    longint    sections_accepted;
    longint    section_prbs;

    // AHB and resets
    event ahb_address_phase;
    bit   reset_checks;

    // traffic
    logic [63:0] plan_beats [$];
    up_section_t stream_sections [32][$];
    int          traffic_streams [$];
    bit          traffic_stop;
    bit          traffic_running;
    int          traffic_symbols;
    bit [31:0]   snapshot [16];

    function new(virtual cuc_bench_if vif);
      int unsigned seed = 1;
      this.vif = vif;
      failures = 0;
      failure_limit = 20;
      void'($value$plusargs("failure_limit=%d", failure_limit));
      if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
      void'($value$plusargs("seed=%d", seed));
      random_state = {32'h9e37_79b9, seed} ^ 64'h0123_4567_89ab_cdef;
      for (int i = 0; i < 8; i++) void'(random_word());
      core_period_ns = 1.01725;
      void'($value$plusargs("period_ns=%f", core_period_ns));
      reset_min_ns = 20.0 * core_period_ns > 8.0 * FAB_PERIOD_NS ? 20.0 * core_period_ns : 8.0 * FAB_PERIOD_NS;
      reset_min_ns = reset_min_ns + 0.05;
      n_sections = 24;

      cp_idle = 0;
      up_idle = 0;
      cp_fire = 0;
      up_fire = 0;
      flush_request = 0;
      cp_accepted = 0;
      up_accepted = 0;
      up_pushed = 0;
      up_retired = 0;
      accept_log = 0;
      model_live = 0;
      east_live = 0;
      stall_watch = 0;
      section_accept_cycle = 0;
      section_clear_cycle = 0;
      east_written = 0;
      last_east_cycle = 0;
      last_starved_cycle = 0;
      latency_checked = 0;
      latency_worst = 0;
      measure_armed = 0;
      measure_start_cycle = 0;
      measure_east_base = 0;
      sections_accepted = 0;
      section_prbs = 0;
      for (int k = 0; k < 16; k++) outcome_total[k] = 0;
      reset_checks = 0;
      traffic_stop = 0;
      traffic_running = 0;
      traffic_symbols = 14;
    endfunction

    function void fail(string message);
      failures++;
      $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
      if (failures >= failure_limit) begin
        $display("BENCH FAIL: too many failures");
        $finish;
      end
    endfunction

    // xorshift, so a seed gives the same run whatever the simulator
    function int unsigned random_word();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state[47:16];
    endfunction

    function int random_range(int low, int high);
      if (high <= low) return low;
      return low + int'(random_word() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return random_range(0, 99) < percent;
    endfunction

    task core_cycles(int count);
      repeat (count) @(posedge vif.core_clk);
    endtask

    task fab_cycles(int count);
      repeat (count) @(posedge vif.fab_clk);
    endtask

    // idle levels
    function void init_ports();
      vif.core_reset_drive = 1'b0;
      vif.fab_reset_drive = 1'b0;
      vif.cp_tvalid_drive = 1'b0;
      vif.cp_tdata_drive = '0;
      vif.up_tvalid_drive = 1'b0;
      vif.up_tdata_drive = '0;
      vif.up_tuser_drive = '0;
      vif.up_tlast_drive = 1'b0;
      vif.ahb_hsel_drive = 1'b0;
      vif.ahb_haddr_drive = '0;
      vif.ahb_htrans_drive = 2'b00;
      vif.ahb_hwrite_drive = 1'b0;
      vif.ahb_hsize_drive = 3'd2;
      vif.ahb_hwdata_drive = '0;
      vif.ahb_apply = 1'b0;
      default_credits();
    endfunction

    function void default_credits();
      vif.credit_manual = 1'b0;
      vif.credit_pulse = 1'b0;
      vif.credit_enable = 1'b1;
      vif.credit_capacity = 64;
      vif.credit_drain = 8;
    endfunction

    task start();
      fork
        monitor_core();
        monitor_fabric();
      join_none
    endtask

    // Stream ports

    // Decided on the falling edge from what was sampled there, and applied
    // on the next rising edge by the interface
    function void drive_streams();
      if (up_fire) up_retired++;
      if (flush_request) begin
        up_retired += up_queue.size() + longint'(vif.up_tvalid && !up_fire);
        cp_queue.delete();
        up_queue.delete();
        cp_idle = 0;
        up_idle = 0;
        vif.cp_tvalid_drive = 1'b0;
        vif.up_tvalid_drive = 1'b0;
        flush_request = 0;
        return;
      end

      if (cp_fire) vif.cp_tvalid_drive = 1'b0;
      if (!vif.cp_tvalid || cp_fire) begin
        if (cp_idle > 0) begin
          cp_idle--;
        end else if (cp_queue.size() != 0) begin
          if (cp_queue[0].gap > 0) begin
            cp_idle = cp_queue[0].gap - 1;
            cp_queue[0].gap = 0;
          end else begin
            vif.cp_tdata_drive = cp_queue[0].data;
            vif.cp_tvalid_drive = 1'b1;
            void'(cp_queue.pop_front());
          end
        end
      end

      if (up_fire) vif.up_tvalid_drive = 1'b0;
      if (!vif.up_tvalid || up_fire) begin
        if (up_idle > 0) begin
          up_idle--;
        end else if (up_queue.size() != 0) begin
          if (up_queue[0].gap > 0) begin
            up_idle = up_queue[0].gap - 1;
            up_queue[0].gap = 0;
          end else begin
            vif.up_tuser_drive = up_queue[0].user;
            vif.up_tdata_drive = up_queue[0].data;
            vif.up_tlast_drive = up_queue[0].last;
            vif.up_tvalid_drive = 1'b1;
            void'(up_queue.pop_front());
          end
        end
      end
    endfunction

    function logic [255:0] random_payload();
      logic [255:0] value;
      for (int i = 0; i < 8; i++) value[32 * i +: 32] = random_word();
      value[255:220] = '0;
      return value;
    endfunction

    function void push_cplane(logic [63:0] beat, int gap = 0);
      cp_item_t item;
      item.data = beat;
      item.gap = gap;
      cp_queue.push_back(item);
    endfunction

    function void push_section(int stream, int slot, int symbol_first, int symbol_count, int start, int count,
                               int re_mask, int beam);
      push_cplane(section_beat(stream, slot, symbol_first, symbol_count, start, count, re_mask, beam));
    endfunction

    // beats below zero sends the header's count
    function void push_prbs(int stream, int slot, int symbol, int start, int count, int beats = -1,
                            int gap_percent = 0);
      up_item_t item;
      if (beats < 0) beats = count;
      for (int i = 0; i < beats; i++) begin
        item.user = uplane_header(stream, slot, symbol, start, count, 1'b0);
        item.data = random_payload();
        item.last = i == beats - 1;
        item.gap = (gap_percent > 0 && chance(gap_percent)) ? random_range(1, 6) : 0;
        up_queue.push_back(item);
        up_pushed++;
      end
    endfunction

    function void push_close(int stream, int slot, int symbol, bit last = 1'b1);
      up_item_t item;
      item.user = uplane_header(stream, slot, symbol, 0, 0, 1'b1);
      item.data = '0;
      item.last = last;
      item.gap = 0;
      up_queue.push_back(item);
      up_pushed++;
    endfunction

    // Monitors and scoreboard

    task monitor_core();
      forever begin
        @(negedge vif.core_clk);
        cp_fire = vif.cp_tvalid && vif.cp_tready;
        up_fire = vif.up_tvalid && vif.up_tready;
        log_accepts();
        sample_inputs();
        sample_east();
        check_core_reset();
        drive_streams();
      end
    endtask

    // a beat sampled here is taken on the next rising edge, on either port alike
    function void log_accepts();
      accept_t entry;
      if (!accept_log) return;
      entry.cycle = vif.core_cycle;
      if (cp_fire) begin
        entry.word = vif.cp_tdata;
        cp_log.push_back(entry);
      end
      if (model_live && up_fire && !model.in_packet) begin
        entry.word = 64'(vif.up_tuser);
        header_log.push_back(entry);
      end
    endfunction

    function void sample_inputs();
      cuc_result_t result;
      expected_t entry;

      if (model_live && cp_fire) begin
        model.cplane_beat(vif.cp_tdata);
        cp_accepted++;
      end

      if (model_live && up_fire) begin
        result = model.uplane_beat(vif.up_tuser, vif.up_tdata, vif.up_tlast);
        up_accepted++;
        if (measure_armed) begin
          measure_armed = 0;
          measure_start_cycle = vif.core_cycle;
          measure_east_base = east_written;
        end
        // a section is timed only if every PRB still ahead of it arrived with credit in hand
        if (result.first_of_section) begin
          section_accept_cycle = vif.core_cycle;
          section_clear_cycle = expected.size() != 0 ? expected[0].beat_cycle : vif.core_cycle;
          sections_accepted++;
        end
        if (result.kind != RESULT_CLOSE) section_prbs++;
        if (result.kind >= 0) outcome_total[result.kind]++;
        if (result.kind == RESULT_WRITTEN) begin
          entry.result = result;
          entry.beat_cycle = vif.core_cycle;
          entry.clear_cycle = section_clear_cycle;
          expected.push_back(entry);
        end
      end

      if (stall_watch && vif.up_tvalid && !vif.up_tready) fail("up_tready fell during back-to-back sections with credit");
    endfunction

    function void sample_east();
      expected_t entry;
      int latency;

      // The memory counts a credit a few cycles before the block can spend it,
      // so a count of four or less is taken as none for the latency bound.
      if (vif.credit_outstanding <= CREDIT_MARGIN) last_starved_cycle = vif.core_cycle;
      if (!(east_live && vif.sm_valid)) return;

      east_written++;
      last_east_cycle = vif.core_cycle;
      if (expected.size() == 0) begin
        fail($sformatf("unexpected east write: bank %0d row %0d", vif.sm_bank, vif.sm_row));
        return;
      end

      entry = expected.pop_front();
      if (vif.sm_data !== entry.result.data || vif.sm_bank !== entry.result.bank || vif.sm_row !== entry.result.row ||
          vif.sm_beam !== entry.result.beam || vif.sm_re_beam !== entry.result.re_beam)
        fail($sformatf("east write of stream %0d slot %0d symbol %0d PRB %0d: bank %0d row %0d beam %h re %h, expected bank %0d row %0d beam %h re %h%s",
                       entry.result.stream, entry.result.slot, entry.result.symbol, entry.result.prb, vif.sm_bank,
                       vif.sm_row, vif.sm_beam, vif.sm_re_beam, entry.result.bank, entry.result.row,
                       entry.result.beam, entry.result.re_beam,
                       vif.sm_data !== entry.result.data ? ", data differs" : ""));

      // latency bound, only where credit never ran out since the backlog arrived
      if (entry.result.first_of_section && last_starved_cycle < entry.clear_cycle) begin
        latency = int'(vif.core_cycle - entry.beat_cycle) - 1;
        latency_checked++;
        if (latency > latency_worst) latency_worst = latency;
        if (latency > LATENCY_BOUND)
          fail($sformatf("first PRB of stream %0d symbol %0d PRB %0d left %0d cycles after its first beat",
                         entry.result.stream, entry.result.symbol, entry.result.prb, latency));
      end
    endfunction

    // sm_init follows the second edge after the fall, and the registered
    // outputs may lag one more edge behind the reset synchronizer
    function void check_core_reset();
      if (!reset_checks) return;
      if (!vif.core_rst_n) begin
        if (vif.core_reset_edges >= 2 && vif.sm_init !== 1'b1) fail("sm_init low during core reset");
        if (vif.core_reset_edges >= 3 && (vif.cp_tready || vif.up_tready)) fail("a stream port is ready during core reset");
        if (vif.core_reset_edges >= 3 && vif.sm_valid) fail("sm_valid during core reset");
      end else if (vif.core_release_edges > 16 && vif.sm_init !== 1'b0) begin
        fail("sm_init high out of reset");
      end
    endfunction

    task monitor_fabric();
      forever begin
        @(negedge vif.fab_clk);
        if (reset_checks && !vif.fab_rst_n && vif.fab_reset_edges >= 3) begin
          if (vif.ahb_hreadyout !== 1'b1 || vif.ahb_hresp !== 1'b0) fail("AHB slave not idle during fabric reset");
          if (vif.ahb_irq !== 1'b0) fail("ahb_irq high during fabric reset");
        end
      end
    endtask

    // AHB-Lite master

    // immediate puts the address phase on the bus at once, for the first cycle after a reset
    task ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                      input logic [2:0] size, output logic [31:0] read_data, output bit error, output int waits,
                      output bit aborted, input bit immediate = 1'b0);
      bit error_first = 0;
      read_data = '0;
      error = 0;
      waits = 0;
      aborted = 0;

      // address phase
      if (!immediate) @(negedge vif.fab_clk);
      vif.ahb_hsel_drive = 1'b1;
      vif.ahb_haddr_drive = address;
      vif.ahb_htrans_drive = 2'b10;
      vif.ahb_hwrite_drive = write;
      vif.ahb_hsize_drive = size;

      // The immediate case waits 1 ps so that the interface copies the
      // address phase before the data phase overwrites the drive values.
      if (immediate) begin
        vif.ahb_apply = 1'b1;
        #0.001;
      end else begin
        @(negedge vif.fab_clk);
      end

      // data phase
      vif.ahb_hsel_drive = 1'b0;
      vif.ahb_htrans_drive = 2'b00;
      vif.ahb_hwrite_drive = 1'b0;
      vif.ahb_hwdata_drive = write_data;
      @(posedge vif.fab_clk);
      vif.ahb_apply = 1'b0;
      ->ahb_address_phase;
      if (!vif.fab_rst_n) begin
        aborted = 1;
        return;
      end

      forever begin
        @(negedge vif.fab_clk);
        if (!vif.fab_rst_n) begin
          aborted = 1;
          break;
        end
        if (vif.ahb_hreadyout) begin
          read_data = vif.ahb_hrdata;
          error = vif.ahb_hresp;
          @(posedge vif.fab_clk);
          break;
        end
        if (vif.ahb_hresp) error_first = 1;
        waits++;
        if (waits > 64) begin
          fail($sformatf("AHB transfer to %h hangs", address));
          break;
        end
        @(posedge vif.fab_clk);
      end
      if (error && !error_first) fail($sformatf("ERROR response of one cycle at %h", address));
    endtask

    task ahb_read(input logic [11:0] address, output logic [31:0] data);
      bit error;
      bit aborted;
      int waits;
      ahb_transfer(1'b0, address, '0, 3'd2, data, error, waits, aborted);
      if (error || aborted) fail($sformatf("read of %h: %s", address, error ? "ERROR response" : "aborted"));
      if (waits > MAX_READ_WAITS) fail($sformatf("read of %h took %0d wait states", address, waits));
    endtask

    task ahb_write(input logic [11:0] address, input logic [31:0] data);
      logic [31:0] unused;
      bit error;
      bit aborted;
      int waits;
      int expected_waits = is_stream_cfg(address) ? 1 : 0;
      ahb_transfer(1'b1, address, data, 3'd2, unused, error, waits, aborted);
      if (error || aborted) fail($sformatf("write of %h: %s", address, error ? "ERROR response" : "aborted"));
      if (waits != expected_waits) fail($sformatf("write of %h took %0d wait states, expected %0d", address, waits,
                                                  expected_waits));
    endtask

    task ahb_expect_error(input bit write, input logic [11:0] address, input logic [31:0] data,
                          input logic [2:0] size);
      logic [31:0] unused;
      bit error;
      bit aborted;
      int waits;
      ahb_transfer(write, address, data, size, unused, error, waits, aborted);
      if (!error) fail($sformatf("%s of %h size %0d got no ERROR response", write ? "write" : "read", address, size));
    endtask

    task expect_register(input logic [11:0] address, input logic [31:0] value, input string label);
      logic [31:0] data;
      ahb_read(address, data);
      if (data !== value) fail($sformatf("%s: register %h reads %h, expected %h", label, address, data, value));
    endtask

    task write_stream_cfg(int stream, logic [31:0] value);
      ahb_write(ADDR_STREAM_CFG + 12'(4 * stream), value);
      model.set_stream_cfg(stream, value);
    endtask

    task check_counters(string label);
      logic [31:0] value;
      for (int k = 0; k < 16; k++) begin
        ahb_read(ADDR_COUNT + 12'(4 * k), value);
        if (value !== model.counter[k])
          fail($sformatf("%s: %s reads %0d, model %0d", label, counter_name(k), value, model.counter[k]));
      end
    endtask

    task check_error_capture(string label);
      logic [31:0] err0;
      logic [31:0] err1;
      int given;
      int fields [4];
      bit used [64];

      ahb_read(ADDR_ERR0, err0);
      model.latch_err1();
      if (err0 !== model.err0_word()) fail($sformatf("%s: ERR0 %h, model %h", label, err0, model.err0_word()));
      ahb_read(ADDR_ERR1, err1);
      given = int'(err1[22:20]);
      for (int i = 0; i < 4; i++) fields[i] = int'(err1[5 * i +: 5]);
      if (given != model.err1_given) begin
        fail($sformatf("%s: ERR1 %h gives %0d intervals, model %0d", label, err1, given, model.err1_given));
        return;
      end

      // any four of the candidates for UP_TOO_MANY, every interval of A otherwise
      for (int i = 0; i < 64; i++) used[i] = 0;
      for (int i = 0; i < given; i++) begin
        bit known = 0;
        if (model.err1_candidates.size() != 0) begin
          foreach (model.err1_candidates[j]) if (model.err1_candidates[j] == fields[i]) known = 1;
        end else begin
          foreach (model.err1_orders[j]) if (model.err1_orders[j] == fields[i]) known = 1;
        end
        if (!known || used[fields[i]]) fail($sformatf("%s: ERR1 %h names order %0d wrongly", label, err1, fields[i]));
        used[fields[i]] = 1;
      end
    endtask

    task check_irq_status(string label);
      logic [31:0] value;
      ahb_read(ADDR_IRQ_STATUS, value);
      if (value[15:2] !== model.irq_status[15:2] || value[31:16] !== 16'd0)
        fail($sformatf("%s: IRQ_STATUS %h, model %h", label, value, model.irq_status));
    endtask

    task clear_irq_status();
      ahb_write(ADDR_IRQ_STATUS, 32'h0000_fffc);
      model.clear_irq(16'hfffc);
    endtask

    // Resets

    function void enter_core_reset();
      vif.core_reset_drive = 1'b0;
      model_live = 0;
      east_live = 0;
      stall_watch = 0;
      model.reset_core();
      expected.delete();
      flush_request = 1;
    endfunction

    function void leave_core_reset();
      vif.core_reset_drive = 1'b1;
      model_live = 1;
      east_live = 1;
    endfunction

    function void enter_fabric_reset();
      vif.fab_reset_drive = 1'b0;
      vif.ahb_hsel_drive = 1'b0;
      vif.ahb_htrans_drive = 2'b00;
      model.reset_fabric();
    endfunction

    function void leave_fabric_reset();
      vif.fab_reset_drive = 1'b1;
    endfunction

    task pulse_resets(bit core, bit fabric);
      if (core) enter_core_reset();
      if (fabric) enter_fabric_reset();
      #(reset_min_ns);
      if (core) leave_core_reset();
      if (fabric) leave_fabric_reset();
    endtask

    task wait_settings_loaded();
      logic [31:0] status;
      int tries = 0;
      fab_cycles(8);
      do begin
        ahb_read(ADDR_STATUS, status);
        tries++;
      end while (status[1] !== 1'b1 && tries < 400);
      if (status[1] !== 1'b1) fail("core settings never loaded");
      core_cycles(8);
    endtask

    // both resets, then N_SECTIONS from STATUS sizes the model
    task start_up();
      logic [31:0] status;

      init_ports();
      start();
      #(4.0 * reset_min_ns);
      vif.fab_reset_drive = 1'b1;
      #(core_period_ns * 2.3);
      vif.core_reset_drive = 1'b1;
      model = new(24);
      model_live = 1;
      east_live = 1;
      reset_checks = 1;
      vif.credit_checks = 1'b1;
      wait_settings_loaded();

      ahb_read(ADDR_STATUS, status);
      n_sections = int'(status[13:8]);
      if (n_sections < 1 || n_sections > 32) begin
        fail($sformatf("STATUS %h gives N_SECTIONS %0d", status, n_sections));
        n_sections = 24;
      end
      model.n_sections = n_sections;
      expect_register(ADDR_ID, BLOCK_ID, "ID");
      expect_register(ADDR_STATUS, {18'd0, 6'(n_sections), 8'h02}, "STATUS");
      $display("N_SECTIONS %0d", n_sections);
    endtask

    // Waiting

    // the drive values count too, since the port follows them one edge later
    function bit cplane_busy();
      return cp_queue.size() != 0 || cp_idle != 0 || vif.cp_tvalid || vif.cp_tvalid_drive;
    endfunction

    function bit uplane_busy();
      return up_queue.size() != 0 || up_idle != 0 || vif.up_tvalid || vif.up_tvalid_drive;
    endfunction

    task wait_cplane_sent();
      int guard = 0;
      while (cplane_busy() && guard < 200000) begin
        @(posedge vif.core_clk);
        guard++;
      end
      if (guard >= 200000) fail("C-plane port stuck");
    endtask

    task wait_uplane_sent();
      int guard = 0;
      while (uplane_busy() && guard < 400000) begin
        @(posedge vif.core_clk);
        guard++;
      end
      if (guard >= 400000) fail("U-plane port stuck");
    endtask

    // every beat accepted, every written PRB out, counters settled
    task wait_quiet(int settle = 80);
      int guard = 0;
      wait_cplane_sent();
      wait_uplane_sent();
      while (expected.size() != 0 && guard < 100000) begin
        @(posedge vif.core_clk);
        guard++;
      end
      if (expected.size() != 0) fail($sformatf("%0d expected PRBs never left the east port", expected.size()));
      core_cycles(settle);
    endtask

    task settle_settings();
      fab_cycles(120);
    endtask

    task wait_build(int builds = 1);
      wait_cplane_sent();
      core_cycles(builds * BUILD_CYCLES + 40);
    endtask

    // Traffic generation

    function logic [31:0] random_stream_cfg();
      int count;
      int pick = random_range(0, 3);
      if (pick == 0) count = 273;
      else if (pick == 3) count = random_range(30, 100);
      else count = random_range(100, 273);
      return stream_cfg_value(random_range(0, 2), count, random_range(0, 273 - count));
    endfunction

    // the twelve REs split into nonempty disjoint masks
    function void split_masks(int parts, output int masks [4]);
      int order [12];
      for (int i = 0; i < 4; i++) masks[i] = 0;
      for (int r = 0; r < 12; r++) order[r] = r;
      for (int r = 11; r > 0; r--) begin
        int j = random_range(0, r);
        int swap = order[r];
        order[r] = order[j];
        order[j] = swap;
      end
      for (int r = 0; r < 12; r++) begin
        int part = r < parts ? r : random_range(0, parts - 1);
        masks[part] |= 1 << order[r];
      end
    endfunction

    function void shuffle_plan(int first);
      for (int i = plan_beats.size() - 1; i > first; i--) begin
        int j = random_range(first, i);
        logic [63:0] swap = plan_beats[i];
        plan_beats[i] = plan_beats[j];
        plan_beats[j] = swap;
      end
    endfunction

    // legal cover of a stream and slot by symbol groups, PRB bands and reMask parts
    function void plan_cover(int stream, int slot, int error_percent);
      int count = model.prb_count[stream];
      int groups = 1;
      int boundary = 14;
      int first = plan_beats.size();
      int masks [4];

      if (chance(50)) begin
        groups = 2;
        boundary = random_range(1, 13);
      end
      for (int g = 0; g < groups; g++) begin
        int symbol_first = g == 0 ? 0 : boundary;
        int symbol_count = groups == 1 ? 14 : (g == 0 ? boundary : 14 - boundary);
        int bands = random_range(1, count < 4 ? count : 4);
        int edges [$];
        int parts_limit = n_sections / (groups * bands);
        if (parts_limit > 4) parts_limit = 4;
        edges.push_back(0);
        while (edges.size() < bands) begin
          int edge_prb = random_range(1, count - 1);
          bit seen = 0;
          foreach (edges[i]) if (edges[i] == edge_prb) seen = 1;
          if (!seen) edges.push_back(edge_prb);
        end
        edges.sort();
        edges.push_back(count);
        for (int b = 0; b < bands; b++) begin
          int parts = random_range(1, parts_limit);
          int length = edges[b + 1] - edges[b];
          split_masks(parts, masks);
          for (int p = 0; p < parts; p++) begin
            int count_field = (edges[b + 1] == count && chance(30)) ? 0 : length;
            plan_beats.push_back(section_beat(stream, slot, symbol_first, symbol_count, edges[b], count_field,
                                              masks[p], random_range(0, 32767)));
          end
        end
      end

      // a lost section, a repeated one with another beam, or four short ones
      if (error_percent > 0 && chance(error_percent)) begin
        int victim = random_range(first, plan_beats.size() - 1);
        int kind = random_range(0, 2);
        if (kind == 0 && plan_beats.size() - first > 1) begin
          plan_beats.delete(victim);
        end else if (kind == 1 && plan_beats.size() - first < n_sections) begin
          logic [63:0] copy = plan_beats[victim];
          copy[61:47] = 15'(random_word());
          plan_beats.push_back(copy);
        end else if (plan_beats.size() - first <= n_sections - 4) begin
          int start = random_range(0, count - 2);
          for (int i = 0; i < 4; i++)
            plan_beats.push_back(section_beat(stream, slot, 0, 14, start, 2, 1 << random_range(0, 11),
                                              random_range(0, 32767)));
        end
      end
      shuffle_plan(first);
    endfunction

    function void push_plan();
      foreach (plan_beats[i]) push_cplane(plan_beats[i]);
      plan_beats.delete();
    endfunction

    function int pick_length(int min_length);
      int pick = random_range(0, 99);
      if (pick < 25) return random_range(min_length, 15);
      if (pick < 70) return random_range(16, 64);
      return random_range(65, 273);
    endfunction

    function void plan_uplane(int stream, int slot, int symbol, int min_length);
      int count = model.prb_count[stream];
      int start = 0;
      up_section_t section;
      section.stream = stream;
      section.slot = slot;
      section.symbol = symbol;
      if (count == 273 && chance(10)) begin
        section.start = 0;
        section.count = 273;
        stream_sections[stream].push_back(section);
        return;
      end
      while (start < count) begin
        int remaining = count - start;
        int length = pick_length(min_length);
        if (length > remaining || remaining - length < min_length) length = remaining;
        section.start = start;
        section.count = length;
        stream_sections[stream].push_back(section);
        start += length;
      end
    endfunction

    // one U-plane section, with an injected error now and then
    function void push_uplane_section(up_section_t section, int error_percent, int gap_percent);
      if (error_percent == 0 || !chance(error_percent)) begin
        push_prbs(section.stream, section.slot, section.symbol, section.start, section.count, -1, gap_percent);
        return;
      end

      case (random_range(0, 8))
        0: push_prbs(section.stream, section.slot, 14 + random_range(0, 1), section.start, section.count,
                     section.count < 6 ? section.count : 6);
        1: push_prbs(section.stream, section.slot, section.symbol, section.start,
                     model.prb_count[section.stream] - section.start + random_range(1, 20), 4);
        2: push_prbs(section.stream, section.slot, section.symbol, section.start, section.count, section.count + 2);
        3: ;
        4: begin
          push_prbs(section.stream, section.slot, section.symbol, section.start, section.count);
          push_prbs(section.stream, section.slot, section.symbol, section.start, section.count < 5 ? section.count : 5);
        end
        5: begin
          push_prbs(section.stream, (section.slot + 3) & 15, section.symbol, section.start,
                    section.count < 4 ? section.count : 4);
          push_prbs(section.stream, section.slot, section.symbol, section.start, section.count);
        end
        6: begin
          if (section.symbol >= 2) push_prbs(section.stream, section.slot, section.symbol - 2, section.start, 2);
          push_prbs(section.stream, section.slot, section.symbol, section.start, section.count);
        end
        7: begin
          int start = section.start;
          while (start < section.start + section.count) begin
            int length = random_range(1, 3);
            if (length > section.start + section.count - start) length = section.start + section.count - start;
            push_prbs(section.stream, section.slot, section.symbol, start, length);
            start += length;
          end
        end
        default: push_prbs(section.stream, section.slot, section.symbol, section.start, 0, 1);
      endcase
    endfunction

    function void use_all_streams();
      traffic_streams.delete();
      for (int s = 0; s < 32; s++) traffic_streams.push_back(s);
    endfunction

    // U-plane of one slot, streams in turn, closes one symbol behind
    function void push_uplane_slot(int slot, int min_length, int error_percent, int gap_percent);
      for (int symbol = 0; symbol < traffic_symbols; symbol++) begin
        bit more = 1;
        foreach (traffic_streams[i]) plan_uplane(traffic_streams[i], slot, symbol, min_length);
        while (more) begin
          more = 0;
          foreach (traffic_streams[i]) begin
            int s = traffic_streams[i];
            if (stream_sections[s].size() != 0) begin
              push_uplane_section(stream_sections[s].pop_front(), error_percent, gap_percent);
              more = 1;
            end
          end
        end
        if (symbol > 0) begin
          foreach (traffic_streams[i]) begin
            push_close(traffic_streams[i], slot, symbol - 1);
            if (error_percent > 0 && symbol >= 3 && chance(error_percent / 2))
              push_close(traffic_streams[i], slot, symbol - 3);
          end
        end
      end
      foreach (traffic_streams[i]) push_close(traffic_streams[i], slot, traffic_symbols - 1);
    endfunction

    // C-plane of one slot, with some beats that change nothing
    function void push_cplane_slot(int slot, int error_percent);
      foreach (traffic_streams[i]) plan_cover(traffic_streams[i], slot, error_percent);
      if (error_percent > 0) begin
        for (int i = 0; i < plan_beats.size(); i++) begin
          if (chance(error_percent / 3)) begin
            logic [63:0] bad = plan_beats[i];
            case (random_range(0, 4))
              0: bad[62] = 1'b1;
              1: bad[46:35] = '0;
              2: bad[12:9] = 4'd14;
              3: bad[16:13] = 4'd0;
              default: bad[25:17] = 9'd300;
            endcase
            plan_beats.insert(i, bad);
            i++;
          end
        end
      end
      push_plan();
    endfunction

    function void push_cutoffs(int slot, int error_percent);
      foreach (traffic_streams[i]) push_cplane(cutoff_beat(traffic_streams[i], slot));
      if (error_percent == 0) return;
      foreach (traffic_streams[i]) begin
        if (chance(error_percent)) push_cplane(cutoff_beat(traffic_streams[i], slot));
        if (chance(error_percent)) push_cplane(section_beat(traffic_streams[i], slot, 0, 14, 0, 1, 12'hfff, 1));
        if (chance(error_percent))
          push_cplane({1'b1, 1'b0, 53'(random_word()) | 53'd1, 4'(slot), 5'(traffic_streams[i])});
      end
    endfunction

    task wait_or_stop_cycles(int count);
      for (int i = 0; i < count && !traffic_stop; i++) @(posedge vif.core_clk);
    endtask

    task wait_cplane_or_stop();
      while (cplane_busy() && !traffic_stop) @(posedge vif.core_clk);
    endtask

    // The cutoffs of slot T+1 go out while slot T runs, but only once slot
    // T-1 is through, because a cutoff frees the tree two slots back at once.
    task run_traffic(int first_slot, int slots, int min_length, int error_percent, int gap_percent, bit measure);
      longint previous_end;
      longint ready_cycle;
      traffic_running = 1;

      push_cplane_slot(first_slot, error_percent);
      push_cutoffs(first_slot, error_percent);
      wait_cplane_or_stop();
      ready_cycle = vif.core_cycle + longint'(traffic_streams.size() * BUILD_CYCLES + 40);
      previous_end = up_pushed;

      for (int t = 0; t < slots && !traffic_stop; t++) begin
        int slot = (first_slot + t) & 15;
        longint this_end;
        while (vif.core_cycle < ready_cycle && !traffic_stop) @(posedge vif.core_clk);
        if (traffic_stop) break;
        if (measure && t == 0) measure_armed = 1;
        push_uplane_slot(slot, min_length, error_percent, gap_percent);
        this_end = up_pushed;
        if (t + 1 < slots) begin
          push_cplane_slot((slot + 1) & 15, error_percent);
          while (up_retired < previous_end && !traffic_stop) @(posedge vif.core_clk);
          wait_or_stop_cycles(300);
          push_cutoffs((slot + 1) & 15, error_percent);
          wait_cplane_or_stop();
          ready_cycle = vif.core_cycle + longint'(traffic_streams.size() * BUILD_CYCLES + 40);
        end
        previous_end = this_end;
      end
      while (uplane_busy() && !traffic_stop) @(posedge vif.core_clk);
      traffic_running = 0;
    endtask

    // background traffic that a reset may cut short
    task start_background(int first_slot, int error_percent);
      traffic_stop = 0;
      traffic_running = 1;
      fork
        run_traffic(first_slot, 2, 1, error_percent, 5, 0);
      join_none
    endtask

    task stop_background();
      traffic_stop = 1;
      while (traffic_running) @(posedge vif.core_clk);
      traffic_stop = 0;
      flush_request = 1;
      while (flush_request) @(negedge vif.core_clk);
      @(posedge vif.core_clk);
    endtask

    // Directed checks

    function void take_snapshot();
      for (int k = 0; k < 16; k++) snapshot[k] = model.counter[k];
    endfunction

    // the model against a hand count, before the block is checked against the model
    function void expect_delta(int k, int amount, string label);
      int delta = int'(model.counter[k] - snapshot[k]);
      if (delta != amount) fail($sformatf("%s: model %s grew by %0d, expected %0d", label, counter_name(k), delta, amount));
    endfunction

    task finish_case(string label);
      wait_quiet();
      check_counters(label);
      check_error_capture(label);
      check_irq_status(label);
    endtask

    function void report();
      if (vif.credit_violations != 0) fail($sformatf("%0d credit violations", vif.credit_violations));
      $display("checked %0d first PRBs against the %0d-cycle bound, worst %0d", latency_checked, LATENCY_BOUND,
               latency_worst);
      $display("outcomes: written %0d, dropped %0d", outcome_total[PRB_WRITTEN],
               outcome_total[6] + outcome_total[7] + outcome_total[8] + outcome_total[9] + outcome_total[10] +
               outcome_total[11] + outcome_total[12] + outcome_total[13]);
      if (failures == 0) $display("BENCH PASS");
      else $display("BENCH FAIL: %0d failures", failures);
    endfunction

  endclass

endpackage

// Runs of the cuc_top bench, chosen by +test
package cuc_tests_pkg;
  import cuc_model_pkg::*;
  import cuc_bench_pkg::*;

  class cuc_tests extends cuc_bench;

    function new(virtual cuc_bench_if vif);
      super.new(vif);
    endfunction

    task run();
      $display("test %s, core period %0.5f ns", test_name, core_period_ns);
      start_up();
      case (test_name)
        "workload": test_workload();
        "nostall": test_no_stall();
        "review": test_review();
        "drops": test_drops();
        "credits": test_credits();
        "reset_core": test_reset_core();
        "reset_fabric": test_reset_fabric();
        "reset_both": test_reset_both();
        "reset_sweep": test_reset_sweep();
        "faults": test_faults();
        "random": test_random();
        "filter": test_filter();
        // The sign-off's bench takes twelve runs, so the directed fault cases end this one.
        "ranks": begin
          test_ranks();
          if (!$test$plusargs("no_faults")) test_faults();
        end
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      wait_quiet();
      report();
    endtask

    // peak workload
    task test_workload();
      int slots = 2;
      longint prbs;
      longint cycles;
      real rate;
      void'($value$plusargs("slots=%d", slots));
      void'($value$plusargs("symbols=%d", traffic_symbols));

      for (int s = 0; s < 32; s++) write_stream_cfg(s, random_stream_cfg());
      settle_settings();
      use_all_streams();
      run_traffic(0, slots, 4, 1, 0, 1);
      wait_quiet();

      prbs = east_written - measure_east_base;
      cycles = last_east_cycle - measure_start_cycle + 1;
      rate = real'(prbs) * 1000.0 / (real'(cycles) * core_period_ns);
      $display("workload: %0d PRBs written in %0d core cycles, %0d sections of %0.1f PRBs on average", prbs, cycles,
               sections_accepted, real'(section_prbs) / real'(sections_accepted));
      $display("FIGURE cycles %0d", cycles);
      $display("FIGURE prb_rate_mps %0.1f", rate);
      if (rate < 890.0) fail($sformatf("workload rate %0.1f M PRB/s is below 890", rate));
      check_counters("workload");
      check_error_capture("workload");
      check_irq_status("workload");
    endtask

    // full rate without stalls
    task test_no_stall();
      int bands = n_sections / 2;
      int band_width = 273 / bands;

      for (int s = 8; s < 32; s++) write_stream_cfg(s, random_stream_cfg());
      settle_settings();

      // sections in and against start order
      for (int i = 0; i < n_sections; i++) push_section(0, 0, 0, 14, 8 * i, 8, 12'hfff, 100 + i);
      for (int i = n_sections - 1; i >= 0; i--) push_section(1, 0, 0, 14, 8 * i, 8, 12'hfff, 200 + i);
      for (int band = 0; band < bands; band++) begin
        int start = band_width * band;
        int length = band == bands - 1 ? 273 - start : band_width;
        push_section(2, 0, 0, 14, start, length, 12'h03f, 300 + band);
        push_section(2, 0, 0, 14, start, length, 12'hfc0, 400 + band);
      end
      push_section(3, 0, 0, 14, 0, 0, 12'hfff, 5);
      push_section(4, 0, 0, 14, 0, 100, 12'h00f, 6);
      push_section(4, 0, 0, 14, 0, 100, 12'hff0, 7);
      push_section(4, 0, 0, 14, 100, 0, 12'hfff, 8);
      for (int s = 5; s < 32; s++) plan_cover(s, 0, 0);
      push_plan();
      for (int s = 0; s < 32; s++) push_cplane(cutoff_beat(s, 0));
      wait_build(32);

      // one stream, then two alternating
      for (int i = 0; i < n_sections; i++) push_prbs(0, 0, 0, 8 * i, 8);
      for (int i = 0; i < n_sections; i++) begin
        push_prbs(0, 0, 1, 8 * i, 8);
        push_prbs(1, 0, 1, 8 * i, 8);
      end

      // four-PRB sections
      for (int i = 0; i < 68; i++) push_prbs(2, 0, 0, 4 * i, 4);
      for (int i = 0; i < 16; i++) begin
        for (int s = 5; s < 9; s++) if (4 * i + 4 <= model.prb_count[s]) push_prbs(s, 0, 2, 4 * i, 4);
      end

      // bitmap row changes and revisits
      push_prbs(3, 0, 0, 60, 8);
      push_prbs(3, 0, 0, 68, 62);
      push_prbs(3, 0, 0, 0, 60);
      push_prbs(3, 0, 0, 130, 143);
      push_prbs(4, 0, 0, 56, 16);
      push_prbs(4, 0, 1, 56, 16);
      push_prbs(4, 0, 0, 72, 16);
      push_prbs(4, 0, 1, 40, 16);
      push_prbs(4, 0, 0, 40, 16);
      push_prbs(4, 0, 1, 72, 56);
      push_prbs(4, 0, 0, 0, 40);
      push_prbs(4, 0, 0, 120, 8);
      push_prbs(4, 0, 0, 88, 32);

      // other streams interleaved
      traffic_streams.delete();
      for (int s = 9; s < 32; s++) traffic_streams.push_back(s);
      for (int symbol = 3; symbol < 5; symbol++) begin
        bit more = 1;
        foreach (traffic_streams[i]) plan_uplane(traffic_streams[i], 0, symbol, 4);
        while (more) begin
          more = 0;
          foreach (traffic_streams[i]) begin
            int s = traffic_streams[i];
            if (stream_sections[s].size() != 0) begin
              up_section_t section = stream_sections[s].pop_front();
              push_prbs(section.stream, section.slot, section.symbol, section.start, section.count);
              more = 1;
            end
          end
        end
      end

      measure_armed = 1;
      while (up_accepted == 0) @(posedge vif.core_clk);
      stall_watch = 1;
      while (up_queue.size() != 0) @(posedge vif.core_clk);
      @(posedge vif.core_clk);
      stall_watch = 0;
      wait_quiet();
      $display("no-stall: %0d PRBs in %0d cycles", east_written - measure_east_base,
               last_east_cycle - measure_start_cycle + 1);

      // closes outside the stall check
      for (int s = 0; s < 32; s++) for (int symbol = 0; symbol < 5; symbol++) push_close(s, 0, symbol);
      finish_case("no-stall");
    endtask

    // review findings
    task test_review();
      int reused = n_sections - 4;
      int reused_width = 273 / reused;
      int bands = n_sections - 8;
      int band_width = 269 / bands;

      for (int s = 0; s < 32; s++) write_stream_cfg(s, stream_cfg_value(1, 273, 0));
      settle_settings();

      // R2 fifth interval
      take_snapshot();
      push_section(0, 0, 0, 14, 0, 100, 12'h007, 11);
      push_section(0, 0, 0, 14, 0, 100, 12'h038, 12);
      push_section(0, 0, 0, 14, 0, 100, 12'h1c0, 13);
      push_section(0, 0, 0, 14, 0, 100, 12'he00, 14);
      push_section(0, 0, 0, 14, 10, 2, 12'h001, 15);
      push_cplane(cutoff_beat(0, 0));
      wait_build();
      push_prbs(0, 0, 0, 0, 100);
      wait_quiet();
      expect_delta(UP_TOO_MANY, 2, "R2 fifth interval");
      expect_delta(PRB_WRITTEN, 98, "R2 fifth interval");
      finish_case("R2 fifth interval");

      // R2 late admission
      take_snapshot();
      push_section(1, 0, 0, 14, 0, 11, 12'h007, 21);
      push_section(1, 0, 0, 14, 0, 100, 12'h038, 22);
      push_section(1, 0, 0, 14, 0, 100, 12'h1c0, 23);
      push_section(1, 0, 0, 14, 0, 100, 12'he00, 24);
      push_section(1, 0, 0, 14, 10, 4, 12'h007, 25);
      push_section(1, 0, 0, 14, 14, 86, 12'h007, 26);
      push_cplane(cutoff_beat(1, 0));
      wait_build();
      push_prbs(1, 0, 0, 0, 100);
      wait_quiet();
      expect_delta(UP_TOO_MANY, 1, "R2 late admit");
      expect_delta(PRB_WRITTEN, 99, "R2 late admit");
      finish_case("R2 late admit");

      // R3 reused slot buffer
      take_snapshot();
      for (int j = 0; j < n_sections; j++) begin
        if (j == n_sections - 3) push_section(3, 4, 0, 14, 8 * j, 0, 12'hfff, 77);
        else push_section(3, 4, 0, 14, 8 * j, 8, 12'hfff, 300 + j);
      end
      push_cplane(cutoff_beat(3, 4));
      wait_build();
      push_prbs(3, 4, 0, 0, 40);
      wait_quiet();
      for (int j = 0; j < reused; j++)
        push_section(3, 6, 0, 14, reused_width * j, j == reused - 1 ? 273 - reused_width * j : reused_width, 12'hfff,
                     400 + j);
      push_cplane(cutoff_beat(3, 6));
      wait_build();
      push_prbs(3, 6, 0, 0, 273);
      push_prbs(3, 6, 5, 150, 60);
      wait_quiet();
      expect_delta(PRB_WRITTEN, 40 + 273 + 60, "R3 reused buffer");
      finish_case("R3 reused buffer");

      // R4 lost close
      take_snapshot();
      push_section(4, 0, 0, 14, 0, 0, 12'hfff, 44);
      push_cplane(cutoff_beat(4, 0));
      wait_build();
      push_prbs(4, 0, 2, 0, 273);
      push_prbs(4, 0, 4, 0, 273);
      push_close(4, 0, 4);
      push_close(4, 0, 2);
      wait_quiet();
      expect_delta(PRB_WRITTEN, 546, "R4 lost close");
      expect_delta(UP_DUPLICATE, 0, "R4 lost close");
      expect_delta(UP_MISSING, 0, "R4 lost close");
      expect_delta(CLOSE_IGNORED, 1, "R4 lost close");
      finish_case("R4 lost close");

      take_snapshot();
      push_prbs(4, 0, 6, 0, 273);
      push_close(4, 0, 6);
      push_prbs(4, 0, 6, 7, 1);
      push_prbs(4, 0, 8, 0, 273);
      push_close(4, 0, 8);
      wait_quiet();
      expect_delta(UP_LATE, 1, "R4 late PRB");
      expect_delta(PRB_WRITTEN, 546, "R4 late PRB");
      expect_delta(UP_MISSING, 0, "R4 late PRB");
      finish_case("R4 late PRB");

      take_snapshot();
      push_prbs(4, 0, 10, 0, 100);
      push_close(4, 0, 10);
      push_prbs(4, 0, 12, 0, 100);
      push_close(4, 0, 10);
      push_prbs(4, 0, 12, 0, 100);
      push_close(4, 0, 12);
      wait_quiet();
      expect_delta(CLOSE_IGNORED, 1, "R4 repeated close");
      expect_delta(UP_DUPLICATE, 100, "R4 repeated close");
      expect_delta(UP_MISSING, 173 + 173, "R4 repeated close");
      finish_case("R4 repeated close");

      // second review 2, full queues
      take_snapshot();
      for (int s = 0; s < 2; s++)
        for (int i = 0; i < n_sections; i++) push_section(s, 2, 0, 14, 0, 4, 1 << (i % 12), 500 + i);
      for (int p = 0; p < 4; p++) begin
        push_section(2, 2, 0, 14, p, 1, 12'h0ff, 600 + 2 * p);
        push_section(2, 2, 0, 14, p, 1, 12'hf00, 601 + 2 * p);
      end
      for (int band = 0; band < bands; band++)
        push_section(2, 2, 0, 14, 4 + band_width * band, band == bands - 1 ? 269 - band_width * band : band_width,
                     12'hfff, 700 + band);
      for (int s = 0; s < 3; s++) push_cplane(cutoff_beat(s, 2));
      wait_build(3);
      push_prbs(0, 2, 0, 0, 4);
      push_prbs(1, 2, 0, 0, 4);
      push_prbs(2, 2, 0, 0, 4);
      push_prbs(2, 2, 0, 4, 40);
      wait_quiet();
      expect_delta(UP_TOO_MANY, 8, "queue of 2N");
      expect_delta(PRB_WRITTEN, 44, "queue of 2N");
      push_prbs(1, 2, 1, 3, 1);
      finish_case("queue of 2N");

      // second review 3, lost symbol
      take_snapshot();
      push_section(8, 0, 0, 7, 10, 40, 12'hfff, 81);
      push_section(8, 0, 3, 11, 100, 20, 12'hfff, 82);
      push_section(8, 0, 5, 9, 40, 20, 12'hfff, 83);
      push_cplane(cutoff_beat(8, 0));
      wait_build();
      push_prbs(8, 0, 3, 10, 40);
      push_close(8, 0, 3);
      push_close(8, 0, 5);
      wait_quiet();
      expect_delta(UP_MISSING, 20 + 70, "lost symbol");
      finish_case("lost symbol");

      // second review 4, sixteen marks
      take_snapshot();
      for (int s = 9; s < 25; s++) begin
        push_section(s, 0, 0, 14, 0, 0, 12'hfff, s);
        push_cplane(cutoff_beat(s, 0));
      end
      wait_build(16);
      for (int s = 9; s < 25; s++) push_prbs(s, 0, 0, 5, 1);
      for (int s = 9; s < 25; s++) push_prbs(s, 0, 0, 5, 1);
      for (int s = 9; s < 25; s++) push_prbs(s, 0, 0, 6, 1);
      for (int s = 9; s < 25; s++) push_close(s, 0, 0);
      wait_quiet();
      expect_delta(PRB_WRITTEN, 32, "sixteen marks");
      expect_delta(UP_DUPLICATE, 16, "sixteen marks");
      expect_delta(UP_MISSING, 16 * 271, "sixteen marks");
      finish_case("sixteen marks");

      // second review 6, nine and one
      take_snapshot();
      for (int i = 0; i < 9; i++) push_section(25, 0, 0, 14, 0, 1, 12'h001 << i, 900 + i);
      push_section(25, 0, 0, 14, 1, 9, 12'hfff, 909);
      push_cplane(cutoff_beat(25, 0));
      wait_build();
      push_prbs(25, 0, 0, 0, 10);
      wait_quiet();
      expect_delta(UP_TOO_MANY, 1, "nine and one");
      expect_delta(PRB_WRITTEN, 9, "nine and one");
      finish_case("nine and one");

      // new symbol across a bitmap row
      take_snapshot();
      push_section(26, 0, 0, 14, 0, 0, 12'hfff, 26);
      push_cplane(cutoff_beat(26, 0));
      wait_build();
      push_prbs(26, 0, 0, 0, 200);
      push_prbs(26, 0, 2, 63, 3);
      push_prbs(26, 0, 2, 127, 2);
      push_prbs(26, 0, 2, 190, 4);
      wait_quiet();
      expect_delta(PRB_WRITTEN, 209, "new symbol across rows");
      expect_delta(UP_DUPLICATE, 0, "new symbol across rows");
      finish_case("new symbol across rows");

      // second row of a section that starts one PRB before it
      take_snapshot();
      push_prbs(26, 0, 4, 64, 8);
      push_prbs(26, 0, 4, 200, 8);
      push_prbs(26, 0, 4, 63, 3);
      push_prbs(26, 0, 4, 140, 4);
      push_prbs(26, 0, 4, 191, 12);
      push_prbs(26, 0, 4, 127, 2);
      wait_quiet();
      expect_delta(UP_DUPLICATE, 2 + 3, "second row prefetch");
      expect_delta(PRB_WRITTEN, 8 + 8 + 1 + 4 + 9 + 2, "second row prefetch");
      finish_case("second row prefetch");

      // format beats in another bitmap row, then a duplicate there
      take_snapshot();
      push_prbs(26, 0, 6, 64, 6);
      push_prbs(26, 0, 6, 130, 2);
      push_prbs(26, 0, 6, 62, 1, 6);
      push_prbs(26, 0, 6, 64, 2);
      wait_quiet();
      expect_delta(PRB_WRITTEN, 9, "format beats across rows");
      expect_delta(UP_FORMAT, 5, "format beats across rows");
      expect_delta(UP_DUPLICATE, 2, "format beats across rows");
      for (int symbol = 0; symbol < 7; symbol++) push_close(26, 0, symbol);
      finish_case("format beats across rows");

      // tree invalidated by a newer cutoff, then freed by its last close
      take_snapshot();
      push_section(29, 1, 0, 14, 0, 0, 12'hfff, 29);
      push_cplane(cutoff_beat(29, 1));
      wait_build();
      for (int i = 0; i < n_sections; i++) push_section(29, 3, 0, 14, 10 * i, 10, 12'hfff, 300 + i);
      push_cplane(cutoff_beat(29, 3));
      wait_cplane_sent();
      core_cycles(6);
      push_prbs(29, 1, 0, 0, 2);
      wait_build();
      push_prbs(29, 3, 0, 0, 20);
      push_prbs(29, 3, 13, 30, 10);
      push_close(29, 3, 13);
      wait_quiet();
      push_section(29, 3, 0, 14, 0, 0, 12'hfff, 31);
      push_cplane(cutoff_beat(29, 3));
      wait_build();
      push_prbs(29, 1, 0, 0, 2);
      push_prbs(29, 5, 0, 0, 2);
      wait_quiet();
      expect_delta(UP_SLOT, 2 + 2, "released tree");
      expect_delta(UP_LATE, 2, "released tree");
      expect_delta(PRB_WRITTEN, 30, "released tree");
      expect_delta(CP_LATE, 0, "released tree");
      expect_delta(SECTIONS, 1 + n_sections + 1, "released tree");
      finish_case("released tree");
    endtask

    // drop reasons and registers
    task test_drops();
      logic [31:0] value;

      // registers
      expect_register(ADDR_ERR0, 32'd0, "ERR0 after reset");
      expect_register(ADDR_ERR1, 32'd0, "ERR1 after reset");
      expect_register(ADDR_IRQ_STATUS, 32'd0, "IRQ_STATUS after reset");
      expect_register(ADDR_IRQ_ENABLE, 32'd0, "IRQ_ENABLE after reset");
      for (int s = 0; s < 32; s++) expect_register(ADDR_STREAM_CFG + 12'(4 * s), 32'h0000_0445, "STREAM_CFG after reset");
      ahb_expect_error(1'b0, ADDR_ID, 0, 3'd0);
      ahb_expect_error(1'b0, ADDR_COUNT, 0, 3'd1);
      ahb_expect_error(1'b1, ADDR_IRQ_ENABLE, 32'hffff, 3'd1);
      ahb_expect_error(1'b0, 12'h018, 0, 3'd2);
      ahb_expect_error(1'b0, 12'h03c, 0, 3'd2);
      ahb_expect_error(1'b0, 12'h080, 0, 3'd2);
      ahb_expect_error(1'b0, 12'h0fc, 0, 3'd2);
      ahb_expect_error(1'b0, 12'h180, 0, 3'd2);
      ahb_expect_error(1'b1, 12'hffc, 1, 3'd2);
      ahb_expect_error(1'b1, ADDR_ID, 1, 3'd2);
      ahb_expect_error(1'b1, ADDR_STATUS, 1, 3'd2);
      ahb_expect_error(1'b1, ADDR_ERR0, 1, 3'd2);
      ahb_expect_error(1'b1, ADDR_ERR1, 1, 3'd2);
      ahb_expect_error(1'b1, ADDR_COUNT + 12'd12, 1, 3'd2);
      ahb_expect_error(1'b1, ADDR_STREAM_CFG + 12'd8, stream_cfg_value(3, 100, 0), 3'd2);
      ahb_expect_error(1'b1, ADDR_STREAM_CFG + 12'd8, stream_cfg_value(0, 0, 0), 3'd2);
      ahb_expect_error(1'b1, ADDR_STREAM_CFG + 12'd8, stream_cfg_value(0, 274, 0), 3'd2);
      ahb_expect_error(1'b1, ADDR_STREAM_CFG + 12'd8, stream_cfg_value(0, 200, 74), 3'd2);
      expect_register(ADDR_STREAM_CFG + 12'd8, 32'h0000_0445, "STREAM_CFG after refused writes");
      expect_register(ADDR_IRQ_ENABLE, 32'd0, "IRQ_ENABLE after refused write");

      write_stream_cfg(20, stream_cfg_value(0, 100, 50));
      write_stream_cfg(21, stream_cfg_value(2, 200, 73));
      write_stream_cfg(22, stream_cfg_value(1, 273, 0));
      settle_settings();
      expect_register(ADDR_STREAM_CFG + 12'd80, stream_cfg_value(0, 100, 50), "STREAM_CFG written");

      // C-plane format rules
      take_snapshot();
      push_cplane(section_beat(20, 0, 14, 1, 0, 1, 12'hfff, 1));
      push_cplane(section_beat(20, 0, 0, 0, 0, 1, 12'hfff, 1));
      push_cplane(section_beat(20, 0, 0, 15, 0, 1, 12'hfff, 1));
      push_cplane(section_beat(20, 0, 5, 10, 0, 1, 12'hfff, 1));
      push_cplane(section_beat(20, 0, 0, 14, 100, 1, 12'hfff, 1));
      push_cplane(section_beat(20, 0, 0, 14, 95, 6, 12'hfff, 1));
      push_cplane(section_beat(20, 0, 0, 14, 0, 1, 12'h000, 1));
      push_cplane(section_beat(20, 0, 0, 14, 0, 1, 12'hfff, 1) | 64'h4000_0000_0000_0000);
      push_cplane(cutoff_beat(21, 3) | 64'h0000_0000_0000_0200);
      push_cplane(cutoff_beat(21, 3) | 64'h4000_0000_0000_0000);
      wait_cplane_sent();
      push_prbs(21, 3, 0, 0, 2);
      wait_quiet();
      expect_delta(CP_FORMAT, 10, "C-plane format");
      expect_delta(UP_SLOT, 2, "ignored cutoff");
      expect_delta(SECTIONS, 0, "C-plane format");
      finish_case("C-plane format");

      // C-plane outcomes
      take_snapshot();
      for (int i = 0; i <= n_sections; i++) push_section(22, 0, 0, 14, i, 1, 12'hfff, i);
      push_cplane(cutoff_beat(22, 0));
      push_section(22, 2, 0, 14, 0, 0, 12'hfff, 3);
      push_section(22, 0, 0, 14, 0, 0, 12'hfff, 3);
      push_cplane(cutoff_beat(22, 0));
      for (int i = 0; i < 5; i++) push_section(23, 1, 0, 14, i, 1, 12'hfff, i);
      push_section(23, 3, 0, 14, 0, 0, 12'hfff, 9);
      push_cplane(cutoff_beat(23, 5));
      wait_build(2);
      push_prbs(23, 5, 0, 0, 3);
      push_prbs(22, 0, 0, n_sections - 2, 4);
      wait_quiet();
      expect_delta(SECTIONS, n_sections + 1 + 5 + 1, "C-plane outcomes");
      expect_delta(CP_OVERFLOW, 1, "C-plane outcomes");
      expect_delta(CP_LATE, 2, "C-plane outcomes");
      expect_delta(CP_ABANDONED, 6, "C-plane outcomes");
      expect_delta(UP_NO_INTERVAL, 3 + 2, "C-plane outcomes");
      expect_delta(PRB_WRITTEN, 2, "C-plane outcomes");
      finish_case("C-plane outcomes");

      // U-plane outcomes on stream 20
      push_section(20, 0, 0, 14, 0, 10, 12'hfff, 101);
      push_section(20, 0, 0, 14, 10, 10, 12'h0ff, 102);
      push_section(20, 0, 0, 14, 20, 10, 12'hfff, 103);
      push_section(20, 0, 0, 14, 25, 5, 12'h001, 104);
      push_section(20, 0, 0, 14, 40, 2, 12'h007, 105);
      push_section(20, 0, 0, 14, 40, 2, 12'h038, 106);
      push_section(20, 0, 0, 14, 40, 2, 12'h1c0, 107);
      push_section(20, 0, 0, 14, 40, 2, 12'he00, 108);
      push_section(20, 0, 0, 14, 40, 2, 12'h001, 109);
      push_section(20, 0, 0, 14, 50, 0, 12'hfff, 110);
      push_cplane(cutoff_beat(20, 0));
      wait_build();

      take_snapshot();
      push_prbs(20, 0, 0, 0, 10);
      push_prbs(20, 0, 0, 10, 2);
      wait_quiet();
      expect_delta(UP_UNCOVERED, 2, "uncovered");
      finish_case("uncovered");
      push_prbs(20, 0, 0, 25, 2);
      wait_quiet();
      expect_delta(UP_OVERLAP, 2, "overlap");
      finish_case("overlap");
      push_prbs(20, 0, 0, 31, 1);
      wait_quiet();
      expect_delta(UP_NO_INTERVAL, 1, "no interval");
      finish_case("no interval");
      push_prbs(20, 0, 0, 40, 2);
      wait_quiet();
      expect_delta(UP_TOO_MANY, 2, "too many");
      finish_case("too many");
      push_prbs(20, 0, 0, 3, 2);
      wait_quiet();
      expect_delta(UP_DUPLICATE, 2, "duplicate");
      finish_case("duplicate");
      push_prbs(20, 0, 14, 0, 3);
      wait_quiet();
      push_prbs(20, 0, 1, 0, 0, 1);
      wait_quiet();
      push_prbs(20, 0, 1, 95, 10, 2);
      wait_quiet();
      push_prbs(20, 0, 1, 60, 2, 4);
      wait_quiet();
      expect_delta(UP_FORMAT, 3 + 1 + 2 + 2, "U-plane format");
      finish_case("U-plane format");
      push_close(20, 0, 2, 1'b0);
      push_prbs(20, 0, 2, 0, 3);
      wait_quiet();
      expect_delta(UP_FORMAT, 3 + 1 + 2 + 2 + 3, "close without last");
      finish_case("close without last");
      push_prbs(20, 0, 2, 50, 2);
      push_prbs(20, 0, 1, 50, 2);
      wait_quiet();
      expect_delta(UP_LATE, 4, "late");
      finish_case("late");
      push_prbs(20, 0, 4, 50, 10);
      push_prbs(20, 7, 4, 0, 2);
      wait_quiet();
      expect_delta(UP_SLOT, 2, "slot");
      finish_case("slot");
      push_close(20, 0, 4);
      push_close(20, 0, 3);
      wait_quiet();
      expect_delta(CLOSE_IGNORED, 1, "missing");
      finish_case("missing");

      // tree invalidated by cutoff
      push_cplane(cutoff_beat(20, 2));
      wait_build();
      push_prbs(20, 0, 6, 50, 2);
      finish_case("invalidated tree");

      // interrupt
      clear_irq_status();
      check_irq_status("IRQ cleared");
      fab_cycles(4);
      @(negedge vif.fab_clk);
      if (vif.ahb_irq !== 1'b0) fail("ahb_irq high with nothing enabled");
      ahb_write(ADDR_IRQ_ENABLE, 32'h0000_0200);
      expect_register(ADDR_IRQ_ENABLE, 32'h0000_0200, "IRQ_ENABLE");
      push_prbs(20, 2, 7, 0, 1);
      wait_quiet();
      fab_cycles(4);
      @(negedge vif.fab_clk);
      if (vif.ahb_irq !== 1'b0) fail("ahb_irq high for a disabled event");
      check_irq_status("IRQ no interval");
      push_section(20, 2, 0, 14, 0, 0, 12'hfff, 5);
      wait_quiet();
      fab_cycles(4);
      check_irq_status("IRQ late");
      @(negedge vif.fab_clk);
      if (vif.ahb_irq !== 1'b0) fail("ahb_irq high for a disabled event");
      ahb_write(ADDR_IRQ_ENABLE, 32'h0000_0010);
      fab_cycles(2);
      @(negedge vif.fab_clk);
      if (vif.ahb_irq !== 1'b1) fail("ahb_irq low with CP_LATE pending and enabled");
      ahb_write(ADDR_IRQ_STATUS, 32'h0000_0010);
      model.clear_irq(16'h0010);
      fab_cycles(2);
      @(negedge vif.fab_clk);
      if (vif.ahb_irq !== 1'b0) fail("ahb_irq high after its status bit was cleared");
      check_irq_status("IRQ after clear");
      clear_irq_status();
      ahb_write(ADDR_IRQ_ENABLE, 32'h0000_fffc);
      push_close(20, 0, 2);
      wait_quiet();
      fab_cycles(4);
      @(negedge vif.fab_clk);
      if (vif.ahb_irq !== 1'b1) fail("ahb_irq low after CLOSE_IGNORED");
      check_irq_status("IRQ close");
      clear_irq_status();
      fab_cycles(2);
      @(negedge vif.fab_clk);
      if (vif.ahb_irq !== 1'b0) fail("ahb_irq high after clearing every bit");
      expect_register(ADDR_STATUS, {18'd0, 6'(n_sections), 8'h02}, "STATUS");
      expect_register(ADDR_ID, BLOCK_ID, "ID");
      finish_case("interrupt");

      // second event of every kind after the clear
      clear_irq_status();
      push_section(24, 0, 0, 14, 0, 10, 12'hfff, 1);
      push_section(24, 0, 0, 14, 10, 10, 12'h0ff, 2);
      push_section(24, 0, 0, 14, 20, 10, 12'hfff, 3);
      push_section(24, 0, 0, 14, 25, 5, 12'h001, 4);
      for (int i = 0; i < 5; i++) push_section(24, 0, 0, 14, 40, 2, 12'h001 << i, 5 + i);
      push_cplane(section_beat(24, 0, 14, 1, 0, 1, 12'hfff, 1));
      push_cplane(cutoff_beat(24, 0));
      push_section(24, 0, 0, 14, 0, 1, 12'hfff, 10);
      for (int i = 0; i <= n_sections; i++) push_section(25, 0, 0, 14, i, 1, 12'hfff, i);
      push_section(25, 2, 0, 14, 0, 1, 12'hfff, 1);
      wait_build();
      push_prbs(24, 0, 0, 10, 2);
      push_prbs(24, 0, 0, 25, 2);
      push_prbs(24, 0, 0, 31, 1);
      push_prbs(24, 0, 0, 40, 2);
      push_prbs(24, 0, 0, 3, 2);
      push_prbs(24, 0, 0, 3, 2);
      push_prbs(24, 0, 14, 0, 3);
      push_prbs(24, 7, 0, 0, 1);
      push_close(24, 0, 0);
      push_close(24, 0, 0);
      push_prbs(24, 0, 0, 5, 1);
      wait_quiet();
      if (model.irq_status[15:2] !== 14'h3fff)
        fail($sformatf("second events: model IRQ_STATUS %h lacks an event", model.irq_status));
      finish_case("second events");
      clear_irq_status();
      check_irq_status("second events cleared");
    endtask

    // credits and delay line
    task test_credits();
      int accepted_before;
      int written_before;
      int stalled_cycles;

      push_section(6, 0, 0, 14, 0, 0, 12'hfff, 66);
      push_section(7, 0, 0, 14, 0, 136, 12'h0f0, 70);
      push_section(7, 0, 0, 14, 0, 136, 12'hf0f, 71);
      push_section(7, 0, 0, 14, 136, 0, 12'hfff, 72);
      push_cplane(cutoff_beat(6, 0));
      push_cplane(cutoff_beat(7, 0));
      wait_build(2);

      // no credit
      wait_quiet();
      vif.credit_manual = 1'b1;
      vif.credit_pulse = 1'b0;
      core_cycles(4);
      if (vif.credit_outstanding != 0) begin
        push_prbs(6, 0, 0, 200, vif.credit_outstanding);
        while (vif.credit_outstanding != 0) @(posedge vif.core_clk);
        wait_quiet();
      end
      written_before = int'(east_written);

      // seventy credits, sixty-four count
      vif.credit_pulse = 1'b1;
      core_cycles(70);
      vif.credit_pulse = 1'b0;
      core_cycles(4);
      push_prbs(6, 0, 0, 0, 140);
      core_cycles(400);
      if (int'(east_written) - written_before != 64)
        fail($sformatf("%0d PRBs left with 70 credits granted, expected 64", int'(east_written) - written_before));

      // credits at zero
      core_cycles(300);
      if (int'(east_written) - written_before != 64) fail("east write without credit");

      // delay line full
      accepted_before = int'(up_accepted);
      push_prbs(7, 0, 0, 0, 273);
      stalled_cycles = 0;
      for (int i = 0; i < 600; i++) begin
        @(negedge vif.core_clk);
        if (vif.up_tvalid && !vif.up_tready) stalled_cycles++;
      end
      if (stalled_cycles < 400)
        fail($sformatf("up_tready low for only %0d of 600 cycles with a full delay line", stalled_cycles));
      $display("credits: %0d beats accepted without credit, %0d cycles held off",
               int'(up_accepted) - accepted_before, stalled_cycles);
      if (int'(east_written) - written_before != 64) fail("east write without credit while the delay line is full");

      // credits trickle back
      while (expected.size() != 0 || uplane_busy()) begin
        vif.credit_pulse = 1'b1;
        @(posedge vif.core_clk);
        vif.credit_pulse = 1'b0;
        core_cycles(2);
      end
      vif.credit_manual = 1'b0;
      push_prbs(6, 0, 1, 0, 273);
      push_prbs(7, 0, 1, 0, 273);
      push_close(6, 0, 0);
      push_close(7, 0, 0);
      push_close(6, 0, 1);
      push_close(7, 0, 1);
      finish_case("credits");

      // close results queued behind a PRB without credit
      push_section(8, 0, 0, 14, 0, 0, 12'hfff, 8);
      for (int s = 9; s < 16; s++) push_section(s, 0, 0, 14, s, 10 * (s - 8), 12'hfff, s);
      for (int s = 8; s < 16; s++) push_cplane(cutoff_beat(s, 0));
      wait_build(8);
      for (int symbol = 0; symbol < 3; symbol++) begin
        wait_quiet();
        vif.credit_manual = 1'b1;
        vif.credit_pulse = 1'b0;
        core_cycles(4);
        push_prbs(8, 0, symbol, 0, vif.credit_outstanding + 1);
        for (int s = 8; s < (symbol == 1 ? 11 : 16); s++) push_close(s, 0, symbol);
        core_cycles(300);
        vif.credit_manual = 1'b0;
      end
      finish_case("queued closes");

      // slow memory
      vif.credit_capacity = 12;
      vif.credit_drain = 30;
      traffic_streams.delete();
      for (int s = 10; s < 18; s++) traffic_streams.push_back(s);
      traffic_symbols = 4;
      run_traffic(2, 1, 4, 0, 0, 0);
      finish_case("slow memory");
      default_credits();
    endtask

    task random_phase();
      #(core_period_ns * real'(random_range(1, 9)) / 10.0);
    endtask

    task hold_reset_from(real start_ns);
      if ($realtime - start_ns < reset_min_ns) #(reset_min_ns - ($realtime - start_ns));
    endtask

    // stream 9 settings in use
    task check_stream_settings(int slot, string label);
      int count = model.prb_count[9];
      take_snapshot();
      push_section(9, slot, 0, 14, count - 5, 10, 12'hfff, 1);
      push_section(9, slot, 0, 14, 0, 0, 12'h0ff, 2);
      push_section(9, slot, 0, 14, 0, count, 12'hf00, 3);
      push_cplane(cutoff_beat(9, slot));
      wait_build();
      push_prbs(9, slot, 2, count - 10, 10);
      push_prbs(9, slot, 2, count - 2, 3);
      push_close(9, slot, 2);
      wait_quiet();
      expect_delta(CP_FORMAT, 1, label);
      expect_delta(PRB_WRITTEN, 10, label);
      expect_delta(UP_FORMAT, 3, label);
      expect_delta(UP_MISSING, count - 10, label);
      finish_case(label);
    endtask

    // core reset in traffic
    task core_reset_case(int index, bit long_reset);
      logic [31:0] value;
      logic [31:0] read_data;
      bit error;
      bit aborted;
      int waits;
      real start_ns;

      start_background(index * 2, 5);
      core_cycles(random_range(2000, 9000));
      random_phase();
      enter_core_reset();
      start_ns = $realtime;
      stop_background();
      push_section(9, 1, 0, 14, 0, 0, 12'hfff, 99);
      push_prbs(9, 1, 0, 0, 2);

      if (long_reset) begin
        fab_cycles(4);
        ahb_transfer(1'b0, ADDR_COUNT, '0, 3'd2, read_data, error, waits, aborted);
        if (!error || waits != 1) fail($sformatf("counter read in core reset: error %0d after %0d waits", error, waits));
        ahb_read(ADDR_STATUS, value);
        if (value[0] !== 1'b1) fail($sformatf("STATUS %h in core reset", value));
        write_stream_cfg(9, stream_cfg_value(2, 200, 10));
      end
      hold_reset_from(start_ns);
      leave_core_reset();

      ahb_transfer(1'b0, ADDR_COUNT, '0, 3'd2, read_data, error, waits, aborted, 1'b1);
      if (!error && read_data !== 32'd0) fail($sformatf("counter read just after core reset gives %h", read_data));
      wait_settings_loaded();
      wait_quiet();
      check_counters("after core reset");
      check_error_capture("after core reset");
      check_stream_settings(3, "settings after core reset");
    endtask

    task test_reset_core();
      for (int s = 0; s < 32; s++) write_stream_cfg(s, random_stream_cfg());
      write_stream_cfg(9, stream_cfg_value(0, 120, 30));
      settle_settings();
      use_all_streams();
      traffic_symbols = 3;

      // second review 1, credits held
      core_cycles(200);
      if (vif.credit_outstanding == 0) fail("memory holds no credits before the reset");
      core_reset_case(0, 1'b0);
      core_reset_case(1, 1'b1);
      core_reset_case(2, 1'b0);

      traffic_symbols = 2;
      run_traffic(8, 2, 4, 0, 0, 0);
      finish_case("traffic after core resets");
    endtask

    // fabric reset in traffic
    task fabric_reset_case(int index);
      logic [31:0] value;
      logic [31:0] read_data;
      bit error;
      bit aborted;
      int waits;
      real start_ns;

      ahb_write(ADDR_IRQ_ENABLE, 32'h0000_fffc);
      start_background(index * 2, 5);
      core_cycles(random_range(2000, 9000));
      random_phase();
      enter_fabric_reset();
      start_ns = $realtime;
      fab_cycles(3);
      ahb_transfer(1'b1, ADDR_STREAM_CFG, stream_cfg_value(0, 50, 0), 3'd2, read_data, error, waits, aborted);
      hold_reset_from(start_ns);
      leave_fabric_reset();

      // write in the first cycle
      ahb_transfer(1'b1, ADDR_IRQ_ENABLE, 32'h0000_0004, 3'd2, read_data, error, waits, aborted, 1'b1);
      if (error) fail("ERROR response to a write just after fabric reset");
      ahb_read(ADDR_IRQ_ENABLE, value);
      if (value !== 32'd0 && value !== 32'd4) fail($sformatf("IRQ_ENABLE %h after a write in the first cycle", value));
      $display("fabric reset %0d: the write in the first cycle after it was %s", index, value == 32'd4 ? "taken" : "ignored");
      ahb_write(ADDR_IRQ_ENABLE, 32'd0);
      expect_register(ADDR_STREAM_CFG, 32'h0000_0445, "STREAM_CFG after fabric reset");
      expect_register(ADDR_ERR1, 32'd0, "ERR1 after fabric reset");
      wait_settings_loaded();
      while (traffic_running) @(posedge vif.core_clk);
      wait_quiet();
      clear_irq_status();
      check_counters("after fabric reset");
      check_error_capture("after fabric reset");
      check_irq_status("after fabric reset");
    endtask

    task test_reset_fabric();
      use_all_streams();
      traffic_symbols = 3;
      for (int i = 0; i < 3; i++) fabric_reset_case(i);
    endtask

    // both resets in traffic
    task test_reset_both();
      logic [31:0] read_data;
      bit error;
      bit aborted;
      int waits;
      real start_ns;

      use_all_streams();
      traffic_symbols = 3;
      for (int i = 0; i < 3; i++) begin
        start_background(i * 2, 5);
        core_cycles(random_range(2000, 9000));
        random_phase();
        enter_core_reset();
        enter_fabric_reset();
        start_ns = $realtime;
        stop_background();
        push_section(0, 1, 0, 14, 0, 0, 12'hfff, 99);
        push_cplane(cutoff_beat(0, 1));
        push_prbs(5, 1, 0, 0, 1);
        hold_reset_from(start_ns);
        leave_core_reset();
        leave_fabric_reset();
        ahb_transfer(1'b0, ADDR_ID, '0, 3'd2, read_data, error, waits, aborted, 1'b1);
        if (error) fail("ERROR response to a read just after both resets");
        wait_settings_loaded();
        wait_quiet();
        check_counters("after both resets");
        check_error_capture("after both resets");
      end
      traffic_symbols = 2;
      run_traffic(8, 2, 4, 0, 0, 0);
      finish_case("traffic after both resets");
    endtask

    // resets across the handshakes
    task test_reset_sweep();
      logic [31:0] read_data;
      logic [31:0] value;
      bit error;
      bit aborted;
      int waits;
      int steps = 40;
      int outcome_error;
      int outcome_old;
      int outcome_zero;

      // counter read, core reset
      outcome_error = 0;
      outcome_old = 0;
      outcome_zero = 0;
      for (int d = 0; d < steps; d++) begin
        for (int i = 0; i < n_sections - 1; i++) push_section(d & 31, 0, 0, 14, i, 1, 12'hfff, i);
        wait_quiet(20);
        expect_register(ADDR_COUNT + 12'd4, 32'(n_sections - 1), "SECTIONS before the read");
        fork
          ahb_transfer(1'b0, ADDR_COUNT + 12'd4, '0, 3'd2, read_data, error, waits, aborted);
          begin
            @ahb_address_phase;
            core_cycles(d);
            #(core_period_ns * 0.4);
            pulse_resets(1'b1, 1'b0);
          end
        join
        if (error) outcome_error++;
        else if (read_data === 32'(n_sections - 1)) outcome_old++;
        else if (read_data === 32'd0) outcome_zero++;
        else fail($sformatf("counter read with core reset at step %0d returns %h", d, read_data));
        wait_settings_loaded();
        check_counters("counter read, core reset");
      end
      $display("counter read, core reset: %0d ERROR, %0d old value, %0d zero", outcome_error, outcome_old, outcome_zero);

      // counter read, fabric reset
      for (int i = 0; i < n_sections - 1; i++) push_section(0, 0, 0, 14, i, 1, 12'hfff, i);
      wait_quiet(20);
      for (int d = 0; d < steps; d++) begin
        fork
          ahb_transfer(1'b0, ADDR_COUNT + 12'd4, '0, 3'd2, read_data, error, waits, aborted);
          begin
            @ahb_address_phase;
            core_cycles(d);
            #(core_period_ns * 0.4);
            pulse_resets(1'b0, 1'b1);
          end
        join
        if (!aborted && !error && read_data !== 32'(n_sections - 1))
          fail($sformatf("counter read with fabric reset at step %0d returns %h", d, read_data));
        wait_settings_loaded();
        expect_register(ADDR_COUNT + 12'd4, 32'(n_sections - 1), "SECTIONS after fabric reset");
        expect_register(ADDR_COUNT, 32'd0, "PRB_WRITTEN after fabric reset");
        check_error_capture("counter read, fabric reset");
      end

      // settings transfer, core reset
      for (int d = 0; d < steps; d++) begin
        int stream = d & 31;
        logic [31:0] setting = (d & 1) ? stream_cfg_value(0, 200, 0) : stream_cfg_value(1, 100, 20);
        model.set_stream_cfg(stream, setting);
        fork
          ahb_transfer(1'b1, ADDR_STREAM_CFG + 12'(4 * stream), setting, 3'd2, read_data, error, waits, aborted);
          begin
            @ahb_address_phase;
            core_cycles(d);
            #(core_period_ns * 0.4);
            pulse_resets(1'b1, 1'b0);
          end
        join
        if (error || aborted) fail("setting write refused around a core reset");
        wait_settings_loaded();
        take_snapshot();
        push_section(stream, 0, 0, 14, 150, 10, 12'hfff, 1);
        wait_quiet(20);
        expect_delta(CP_FORMAT, (d & 1) ? 0 : 1, "setting across core reset");
        check_counters("settings, core reset");
      end

      // settings transfer, fabric reset
      for (int d = 0; d < steps; d++) begin
        int stream = d & 31;
        fork
          ahb_transfer(1'b1, ADDR_STREAM_CFG + 12'(4 * stream), stream_cfg_value(1, 100, 20), 3'd2, read_data, error,
                       waits, aborted);
          begin
            @ahb_address_phase;
            core_cycles(d);
            #(core_period_ns * 0.4);
            pulse_resets(1'b0, 1'b1);
          end
        join
        wait_settings_loaded();
        expect_register(ADDR_STREAM_CFG + 12'(4 * stream), 32'h0000_0445, "STREAM_CFG after fabric reset");
        take_snapshot();
        push_section(stream, 4, 0, 14, 150, 10, 12'hfff, 1);
        wait_quiet(20);
        expect_delta(SECTIONS, 1, "setting across fabric reset");
        check_counters("settings, fabric reset");
      end
    endtask

    // dense trees: start groups, tied and varied ends, symbol ranges
    function void plan_dense(int stream, int slot, output int span);
      int quarters [4] = '{12'h007, 12'h038, 12'h1c0, 12'he00};
      int count = model.prb_count[stream];
      int starts [$];
      int ends [$];
      int sections = random_range(n_sections / 2, n_sections);
      int first = plan_beats.size();

      span = random_range(count < 16 ? count : 16, count < 90 ? count : 90);
      starts.push_back(0);
      repeat (random_range(0, 7)) starts.push_back(random_range(1, span - 2));
      repeat (random_range(1, 4)) ends.push_back(random_range(2, span));

      // half the trees tile every quarter of the REs, so most PRBs pass
      if (chance(50)) begin
        for (int q = 0; q < 4; q++) begin
          int pieces = random_range(1, 4);
          int cuts [$];
          cuts.push_back(0);
          for (int c = 1; c < pieces; c++) begin
            int cut = chance(50) ? starts[random_range(0, starts.size() - 1)] : random_range(1, span - 1);
            if (cut > cuts[cuts.size() - 1]) cuts.push_back(cut);
          end
          cuts.push_back(span);
          for (int c = 0; c + 1 < cuts.size(); c++)
            plan_beats.push_back(section_beat(stream, slot, 0, 14, cuts[c], cuts[c + 1] - cuts[c], quarters[q],
                                              random_range(0, 32767)));
        end
        sections = random_range(0, 3);
        if (sections > n_sections - (plan_beats.size() - first)) sections = n_sections - (plan_beats.size() - first);
      end

      for (int i = 0; i < sections; i++) begin
        int start = starts[random_range(0, starts.size() - 1)];
        int stop = chance(40) ? ends[random_range(0, ends.size() - 1)] : random_range(start + 1, span);
        int symbol_first = 0;
        int symbol_count = 14;
        int mask;
        if (stop <= start) stop = start + 1;
        if (chance(25)) begin
          symbol_first = random_range(0, 7);
          symbol_count = random_range(1, 14 - symbol_first);
        end
        case (random_range(0, 9))
          0, 1, 2, 3, 4, 5: mask = quarters[random_range(0, 3)];
          6: mask = 12'h03f;
          7: mask = 12'hfc0;
          default: mask = random_range(1, 12'hfff);
        endcase
        plan_beats.push_back(section_beat(stream, slot, symbol_first, symbol_count, start,
                                          (stop == count && chance(50)) ? 0 : stop - start, mask,
                                          random_range(0, 32767)));
      end
      shuffle_plan(first);
      push_plan();
    endfunction

    task test_filter();
      int rounds = 24;
      int symbols = 6;
      int spans [32];
      void'($value$plusargs("rounds=%d", rounds));

      for (int s = 0; s < 32; s++) begin
        int count = random_range(40, 273);
        write_stream_cfg(s, stream_cfg_value(random_range(0, 2), count, random_range(0, 273 - count)));
      end
      settle_settings();

      for (int round = 0; round < rounds; round++) begin
        int slot = (round / 4) & 15;
        int first_stream = 8 * (round % 4);

        for (int s = first_stream; s < first_stream + 8; s++) begin
          plan_dense(s, slot, spans[s]);
          push_cplane(cutoff_beat(s, slot));
        end
        wait_build(8);

        // sections of every start and length inside the tree
        for (int symbol = 0; symbol < symbols; symbol++) begin
          for (int s = first_stream; s < first_stream + 8; s++) begin
            repeat (random_range(2, 4)) begin
              int start = random_range(0, spans[s] - 1);
              push_prbs(s, slot, symbol, start, random_range(1, spans[s] - start));
            end
          end
        end
        for (int symbol = 0; symbol < symbols; symbol++)
          for (int s = first_stream; s < first_stream + 8; s++) push_close(s, slot, symbol);
        finish_case($sformatf("filter round %0d", round));
      end
    endtask

    // wide start groups across tree rows, ranked against the known ends
    task test_ranks();
      int quarters [4] = '{12'h007, 12'h038, 12'h1c0, 12'he00};

      // fifth end from row 0, group closed in row 1 below it
      take_snapshot();
      for (int i = 0; i < 4; i++) push_section(0, 0, 0, 14, 0, 200 - 10 * i, quarters[i], 100 + i);
      push_section(0, 0, 0, 14, 0, 30, 12'h001, 104);
      push_section(0, 0, 0, 14, 0, 20, 12'h002, 105);
      push_section(0, 0, 0, 14, 0, 50, 12'h004, 106);
      push_section(0, 0, 0, 14, 10, 10, 12'h008, 107);
      push_section(0, 0, 0, 14, 60, 10, 12'h010, 108);
      push_cplane(cutoff_beat(0, 0));
      wait_build();
      push_prbs(0, 0, 0, 0, 100);
      push_prbs(0, 0, 1, 15, 40);
      push_prbs(0, 0, 2, 5, 95);
      wait_quiet();
      expect_delta(UP_TOO_MANY, 60 + 35 + 55, "fifth end into row 1");
      expect_delta(PRB_WRITTEN, 40 + 5 + 40, "fifth end into row 1");
      finish_case("fifth end into row 1");

      // the same from row 1 into row 2, with the group open across rows 0 and 1
      take_snapshot();
      for (int i = 0; i < 4; i++) push_section(1, 0, 0, 14, 0, 200 - 10 * i, quarters[i], 110 + i);
      for (int i = 4; i < 14; i++) push_section(1, 0, 0, 14, 0, 30, 12'h001, 110 + i);
      push_section(1, 0, 0, 14, 0, 50, 12'h002, 124);
      push_section(1, 0, 0, 14, 5, 15, 12'h004, 125);
      push_section(1, 0, 0, 14, 80, 10, 12'h008, 126);
      push_cplane(cutoff_beat(1, 0));
      wait_build();
      push_prbs(1, 0, 0, 0, 100);
      wait_quiet();
      expect_delta(UP_TOO_MANY, 50 + 10, "fifth end into row 2");
      expect_delta(PRB_WRITTEN, 30 + 10, "fifth end into row 2");
      finish_case("fifth end into row 2");

      // last row closes a group ranked behind two known ends and one of its own
      take_snapshot();
      push_section(2, 0, 0, 14, 0, 100, 12'h03f, 130);
      push_section(2, 0, 0, 14, 0, 90, 12'hfc0, 131);
      for (int i = 2; i < 7; i++) push_section(2, 0, 0, 14, 0, 10, 12'h001, 130 + i);
      push_section(2, 0, 0, 14, 1, 4, 12'h002, 137);
      push_section(2, 0, 0, 14, 2, 58, 12'h004, 138);
      for (int i = 9; i < 15; i++) push_section(2, 0, 0, 14, 2, 1, 12'h008, 130 + i);
      push_section(2, 0, 0, 14, 2, 48, 12'h010, 145);
      push_cplane(cutoff_beat(2, 0));
      wait_build();
      push_prbs(2, 0, 0, 0, 100);
      wait_quiet();
      expect_delta(UP_TOO_MANY, 10, "last row");
      expect_delta(UP_OVERLAP, 50, "last row");
      expect_delta(PRB_WRITTEN, 30, "last row");
      expect_delta(UP_UNCOVERED, 10, "last row");
      finish_case("last row");
    endtask

    // random traffic
    task test_random();
      for (int s = 0; s < 32; s++) write_stream_cfg(s, random_stream_cfg());
      settle_settings();
      traffic_streams.delete();
      for (int s = 0; s < 32; s++) if (chance(40)) traffic_streams.push_back(s);
      if (traffic_streams.size() == 0) traffic_streams.push_back(random_range(0, 31));
      traffic_symbols = 6;
      vif.credit_capacity = random_range(8, 64);
      vif.credit_drain = random_range(4, 60);
      run_traffic(random_range(0, 15), 3, 1, 20, 10, 0);
      finish_case("random");
    endtask

    // cutoff races, slots eight apart, settings in flight
    task test_faults();
      accept_log = 1;
      cutoff_race(1'b0, 1, -1, "cutoff, header next cycle");
      cutoff_race(1'b1, 1, -1, "cutoff, close next cycle");
      cutoff_race(1'b0, 2, -1, "cutoff, header two cycles on");
      cutoff_race(1'b1, 2, -1, "cutoff, close two cycles on");
      cutoff_race(1'b0, 1, CP_FORMAT, "format cutoff, header next cycle");
      cutoff_race(1'b1, 1, CP_LATE, "late cutoff, close next cycle");
      cutoff_behind_wait("cutoff behind a waiting section");
      eight_apart("eight slots apart");
      setting_change(1'b0, "setting written in traffic");
      setting_change(1'b1, "setting resent in traffic");
    endtask

    // each case starts from empty buffers, zero counters and a clear IRQ_STATUS
    task restart_core(string label);
      $display("faults: %s", label);
      pulse_resets(1'b1, 1'b0);
      wait_settings_loaded();
      clear_irq_status();
      cp_log.delete();
      header_log.delete();
    endtask

    // last acceptance of a beat, or -1
    function longint cplane_cycle(logic [63:0] beat);
      for (int i = cp_log.size() - 1; i >= 0; i--) if (cp_log[i].word == beat) return cp_log[i].cycle;
      return -1;
    endfunction

    function longint header_cycle(logic [31:0] user);
      for (int i = header_log.size() - 1; i >= 0; i--) if (header_log[i].word == 64'(user)) return header_log[i].cycle;
      return -1;
    endfunction

    // the case only means something if the two beats were taken the intended cycles apart
    function void expect_spacing(longint cutoff, longint beat, int cycles, string what, string label);
      if (cutoff < 0 || beat < 0)
        fail($sformatf("%s: the cutoff or the %s was never accepted", label, what));
      else if (beat - cutoff != cycles)
        fail($sformatf("%s: %s accepted %0d cycles after the cutoff, intended %0d", label, what, beat - cutoff, cycles));
    endfunction

    // beats from to to - 1 of a section, with up_tlast on the section's last beat
    function void push_beats(int stream, int slot, int symbol, int start, int count, int from, int to);
      up_item_t item;
      for (int i = from; i < to; i++) begin
        item.user = uplane_header(stream, slot, symbol, start, count, 1'b0);
        item.data = random_payload();
        item.last = i == count - 1;
        item.gap = 0;
        up_queue.push_back(item);
        up_pushed++;
      end
    endfunction

    // Cutoff of slot 6, then a header or close of slot 4 on stream 1 a set number of cycles later.
    // A cutoff ignored as CP_FORMAT or CP_LATE must leave the tree of slot 4 in use.
    task cutoff_race(bit close, int delay, int ignored_as, string label);
      logic [63:0] cutoff = cutoff_beat(1, ignored_as == CP_LATE ? 4 : 6);
      logic [31:0] header = uplane_header(1, 4, 2, 0, close ? 0 : 60, close);

      if (ignored_as == CP_FORMAT) cutoff[9] = 1'b1;
      restart_core(label);
      if (close) begin
        push_section(1, 4, 0, 14, 100, 30, 12'hfff, 41);
      end else begin
        push_section(1, 4, 0, 14, 0, 40, 12'hfff, 42);
        push_section(1, 4, 0, 14, 40, 20, 12'h0ff, 43);
        push_section(1, 4, 0, 14, 40, 20, 12'hf00, 44);
      end
      push_cplane(cutoff_beat(1, 4));
      wait_build();
      push_prbs(1, 4, 0, close ? 100 : 0, close ? 30 : 60);
      wait_quiet();
      take_snapshot();

      // both ports idle and ready
      push_cplane(cutoff);
      if (close) push_close(1, 4, 2);
      else push_prbs(1, 4, 2, 0, 60);
      up_queue[0].gap = delay;
      wait_quiet();

      expect_spacing(cplane_cycle(cutoff), header_cycle(header), delay, close ? "close" : "header", label);
      if (ignored_as >= 0) expect_delta(ignored_as, 1, label);
      if (close) begin
        expect_delta(UP_MISSING, ignored_as >= 0 ? 30 : 0, label);
        expect_delta(CLOSE_IGNORED, 0, label);
      end else begin
        expect_delta(UP_SLOT, ignored_as >= 0 ? 0 : 60, label);
        expect_delta(PRB_WRITTEN, ignored_as >= 0 ? 60 : 0, label);
      end
      finish_case(label);
    endtask

    // cutoff of stream 8 taken behind a section that waits for its buffer's build, then one-PRB headers of the old slot
    task cutoff_behind_wait(string label);
      int delays [5] = '{2, 10, 20, 40, 80};
      logic [63:0] waiting = section_beat(0, 10, 0, 14, 0, 0, 12'hfff, 10);
      logic [63:0] cutoff = cutoff_beat(8, 7);
      longint cutoff_cycle;
      longint waiting_cycle;
      int guard = 0;

      restart_core(label);
      push_section(8, 5, 0, 14, 0, 0, 12'hfff, 85);
      push_cplane(cutoff_beat(8, 5));
      wait_build();
      push_prbs(8, 5, 0, 0, 1);
      wait_quiet();
      take_snapshot();

      // six builds of six sections ahead of stream 0's
      for (int s = 1; s < 7; s++)
        for (int i = 0; i < 6; i++) push_section(s, 3, 0, 14, 10 * i, 10, 12'hfff, 100 * s + i);
      push_section(0, 8, 0, 14, 0, 0, 12'hfff, 8);
      for (int s = 1; s < 7; s++) push_cplane(cutoff_beat(s, 3));
      push_cplane(cutoff_beat(0, 8));
      push_cplane(waiting);
      push_cplane(cutoff);

      // The headers are queued at the edge after the cutoff was sampled, which puts the first
      // one two cycles behind it; each gap is one less than the spacing it makes.
      while (cplane_cycle(cutoff) < 0 && guard < 20000) begin
        @(posedge vif.core_clk);
        guard++;
      end
      cutoff_cycle = cplane_cycle(cutoff);
      foreach (delays[i]) begin
        push_prbs(8, 5, 0, 10 + 10 * i, 1);
        up_queue[up_queue.size() - 1].gap = i == 0 ? 0 : delays[i] - delays[i - 1] - 1;
      end
      wait_quiet();

      waiting_cycle = cplane_cycle(waiting);
      if (cutoff_cycle < 0 || waiting_cycle < 0 || cutoff_cycle - waiting_cycle < 1 || cutoff_cycle - waiting_cycle > 6)
        fail($sformatf("%s: cutoff accepted %0d cycles after the waiting section, intended 1 to 6", label,
                       cutoff_cycle - waiting_cycle));
      foreach (delays[i])
        expect_spacing(cutoff_cycle, header_cycle(uplane_header(8, 5, 0, 10 + 10 * i, 1, 1'b0)), delays[i],
                       $sformatf("header %0d", i), label);
      expect_delta(UP_SLOT, 5, label);
      expect_delta(PRB_WRITTEN, 0, label);
      expect_delta(SECTIONS, 6 * 6 + 2, label);
      finish_case(label);
    endtask

    // close of slot 3, then PRBs and a close of slot 11 on stream 9
    task eight_apart(string label);
      int symbols [4] = '{0, 1, 2, 13};

      restart_core(label);
      take_snapshot();
      push_close(9, 3, 1);
      push_section(9, 11, 0, 14, 0, 0, 12'hfff, 91);
      push_cplane(cutoff_beat(9, 11));
      wait_build();
      foreach (symbols[i]) push_prbs(9, 11, symbols[i], 20 * i, 10);
      push_close(9, 11, 13);
      wait_quiet();
      expect_delta(PRB_WRITTEN, 40, label);
      expect_delta(UP_LATE, 0, label);
      expect_delta(CLOSE_IGNORED, 1, label);
      expect_delta(UP_MISSING, 0, label);
      finish_case(label);
    endtask

    // sections of ten PRBs on stream 12, slot 5, while its setting changes
    task setting_change(bit resend, string label);
      int guard = 0;

      restart_core(label);
      write_stream_cfg(12, resend ? stream_cfg_value(2, 200, 40) : stream_cfg_value(1, 200, 20));
      settle_settings();
      push_section(12, 5, 0, 14, 0, 0, 12'hfff, 120);
      push_cplane(cutoff_beat(12, 5));
      wait_build();
      take_snapshot();

      if (!resend) begin
        // The write starts once the fifteenth header is in, and the next one waits until the
        // block must have taken the setting, since the cycle in which it does is not seen.
        for (int k = 0; k < 15; k++) push_prbs(12, 5, k / 10, 10 * (k % 10), 10);
        while (header_log.size() < 15 && guard < 2000) begin
          @(posedge vif.core_clk);
          guard++;
        end
        if (header_log.size() < 15) fail($sformatf("%s: only %0d headers accepted", label, header_log.size()));
        write_stream_cfg(12, stream_cfg_value(2, 200, 40));
        core_cycles(40);
        for (int k = 15; k < 30; k++) push_prbs(12, 5, k / 10, 10 * (k % 10), 10);
        wait_quiet();
        expect_delta(PRB_WRITTEN, 300, label);
      end else begin
        // the eleventh section stops after four beats and goes on once the resend holds the ports
        for (int k = 0; k < 10; k++) push_prbs(12, 5, 0, 10 * k, 10);
        push_beats(12, 5, 1, 0, 10, 0, 4);
        wait_uplane_sent();
        pulse_resets(1'b0, 1'b1);
        while (vif.cp_tready && guard < 2000) begin
          @(negedge vif.core_clk);
          guard++;
        end
        if (vif.cp_tready) fail($sformatf("%s: cp_tready never fell for the resend", label));
        push_beats(12, 5, 1, 0, 10, 4, 10);
        for (int k = 0; k < 9; k++) push_prbs(12, 5, 2, 40 + 10 * k, 10);
        wait_settings_loaded();
        wait_quiet();
        clear_irq_status();
        expect_delta(PRB_WRITTEN, 200, label);
      end
      finish_case(label);
    endtask

  endclass

endpackage

// Top-level testbench of cuc_top
module cuc_tb;
  import cuc_tests_pkg::*;

  cuc_bench_if bus ();

  // clocks
  real core_period_ns;

  initial begin
    core_period_ns = 1.01725;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    bus.core_clk = 1'b0;
    forever #(core_period_ns / 2.0) bus.core_clk = ~bus.core_clk;
  end

  // fabric clock offset so that no edge lines up with the core clock at start
  initial begin
    bus.fab_clk = 1'b0;
    #0.37;
    forever #(1.25) bus.fab_clk = ~bus.fab_clk;
  end

  // port trace, printed only with +trace
  wire [7:0] scan_out;

  // Block outputs reach the interface only through copies that write a member when its value
  // changes. Some simulators fire a member's trigger on every write, changed or not, and an
  // output whose logic reads another member (synthesis can fold core_rst_n into sm_valid)
  // then never lets time 0 settle.
  wire         dut_cp_tready;
  wire         dut_up_tready;
  wire         dut_sm_valid;
  wire [255:0] dut_sm_data;
  wire [4:0]   dut_sm_bank;
  wire [14:0]  dut_sm_row;
  wire [59:0]  dut_sm_beam;
  wire [23:0]  dut_sm_re_beam;
  wire         dut_sm_init;
  wire         dut_ahb_hreadyout;
  wire         dut_ahb_hresp;
  wire [31:0]  dut_ahb_hrdata;
  wire         dut_ahb_irq;

  always @(dut_cp_tready) if (bus.cp_tready !== dut_cp_tready) bus.cp_tready = dut_cp_tready;
  always @(dut_up_tready) if (bus.up_tready !== dut_up_tready) bus.up_tready = dut_up_tready;
  always @(dut_sm_valid) if (bus.sm_valid !== dut_sm_valid) bus.sm_valid = dut_sm_valid;
  always @(dut_sm_data) if (bus.sm_data !== dut_sm_data) bus.sm_data = dut_sm_data;
  always @(dut_sm_bank) if (bus.sm_bank !== dut_sm_bank) bus.sm_bank = dut_sm_bank;
  always @(dut_sm_row) if (bus.sm_row !== dut_sm_row) bus.sm_row = dut_sm_row;
  always @(dut_sm_beam) if (bus.sm_beam !== dut_sm_beam) bus.sm_beam = dut_sm_beam;
  always @(dut_sm_re_beam) if (bus.sm_re_beam !== dut_sm_re_beam) bus.sm_re_beam = dut_sm_re_beam;
  always @(dut_sm_init) if (bus.sm_init !== dut_sm_init) bus.sm_init = dut_sm_init;
  always @(dut_ahb_hreadyout) if (bus.ahb_hreadyout !== dut_ahb_hreadyout) bus.ahb_hreadyout = dut_ahb_hreadyout;
  always @(dut_ahb_hresp) if (bus.ahb_hresp !== dut_ahb_hresp) bus.ahb_hresp = dut_ahb_hresp;
  always @(dut_ahb_hrdata) if (bus.ahb_hrdata !== dut_ahb_hrdata) bus.ahb_hrdata = dut_ahb_hrdata;
  always @(dut_ahb_irq) if (bus.ahb_irq !== dut_ahb_irq) bus.ahb_irq = dut_ahb_irq;

  // first copy, for wires that settle at time 0 without a change
  initial begin
    #0;
    bus.cp_tready = dut_cp_tready;
    bus.up_tready = dut_up_tready;
    bus.sm_valid = dut_sm_valid;
    bus.sm_data = dut_sm_data;
    bus.sm_bank = dut_sm_bank;
    bus.sm_row = dut_sm_row;
    bus.sm_beam = dut_sm_beam;
    bus.sm_re_beam = dut_sm_re_beam;
    bus.sm_init = dut_sm_init;
    bus.ahb_hreadyout = dut_ahb_hreadyout;
    bus.ahb_hresp = dut_ahb_hresp;
    bus.ahb_hrdata = dut_ahb_hrdata;
    bus.ahb_irq = dut_ahb_irq;
  end

  cuc_trace trace (
      .core_clk     (bus.core_clk),
      .fab_clk      (bus.fab_clk),
      .core_rst_n   (bus.core_rst_n),
      .fab_rst_n    (bus.fab_rst_n),
      .cp_tvalid    (bus.cp_tvalid),
      .cp_tdata     (bus.cp_tdata),
      .up_tvalid    (bus.up_tvalid),
      .up_tdata     (bus.up_tdata),
      .up_tuser     (bus.up_tuser),
      .up_tlast     (bus.up_tlast),
      .sm_credit    (bus.sm_credit),
      .ahb_hsel     (bus.ahb_hsel),
      .ahb_haddr    (bus.ahb_haddr),
      .ahb_htrans   (bus.ahb_htrans),
      .ahb_hwrite   (bus.ahb_hwrite),
      .ahb_hsize    (bus.ahb_hsize),
      .ahb_hwdata   (bus.ahb_hwdata),
      .cp_tready    (dut_cp_tready),
      .up_tready    (dut_up_tready),
      .sm_valid     (dut_sm_valid),
      .sm_data      (dut_sm_data),
      .sm_bank      (dut_sm_bank),
      .sm_row       (dut_sm_row),
      .sm_beam      (dut_sm_beam),
      .sm_re_beam   (dut_sm_re_beam),
      .sm_init      (dut_sm_init),
      .ahb_hreadyout(dut_ahb_hreadyout),
      .ahb_hresp    (dut_ahb_hresp),
      .ahb_hrdata   (dut_ahb_hrdata),
      .ahb_irq      (dut_ahb_irq),
      .scan_out     (scan_out)
  );

  cuc_top dut (
      .core_clk     (bus.core_clk),
      .core_rst_n   (bus.core_rst_n),
      .fab_clk      (bus.fab_clk),
      .fab_rst_n    (bus.fab_rst_n),
      .cp_tvalid    (bus.cp_tvalid),
      .cp_tready    (dut_cp_tready),
      .cp_tdata     (bus.cp_tdata),
      .up_tvalid    (bus.up_tvalid),
      .up_tready    (dut_up_tready),
      .up_tdata     (bus.up_tdata),
      .up_tuser     (bus.up_tuser),
      .up_tlast     (bus.up_tlast),
      .sm_valid     (dut_sm_valid),
      .sm_data      (dut_sm_data),
      .sm_bank      (dut_sm_bank),
      .sm_row       (dut_sm_row),
      .sm_beam      (dut_sm_beam),
      .sm_re_beam   (dut_sm_re_beam),
      .sm_credit    (bus.sm_credit),
      .sm_init      (dut_sm_init),
      .ahb_hsel     (bus.ahb_hsel),
      .ahb_haddr    (bus.ahb_haddr),
      .ahb_htrans   (bus.ahb_htrans),
      .ahb_hwrite   (bus.ahb_hwrite),
      .ahb_hsize    (bus.ahb_hsize),
      .ahb_hwdata   (bus.ahb_hwdata),
      .ahb_hready   (dut_ahb_hreadyout),
      .ahb_hreadyout(dut_ahb_hreadyout),
      .ahb_hresp    (dut_ahb_hresp),
      .ahb_hrdata   (dut_ahb_hrdata),
      .ahb_irq      (dut_ahb_irq),
      .test_mode    (1'b0),
      .scan_en      (1'b0),
      .scan_in      (8'd0),
      .scan_out     (scan_out)
  );

  cuc_symbol_memory memory (.bus(bus));

  cuc_tests bench;

  initial begin
    bench = new(bus);
    bench.run();
    $finish;
  end

  // Watchdog at about twice the longest run in core cycles, so that a hung
  // mutant costs seconds rather than minutes
  initial begin
    real period_ns = 1.01725;
    real watchdog_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    watchdog_ns = 480000.0 * period_ns;
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    $display("BENCH FAIL: watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule
