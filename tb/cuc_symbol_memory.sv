`timescale 1ns / 1ps

// Symbol memory behind the east port: credits for free entries, sm_init handling
module cuc_symbol_memory (
    cuc_bench_if bus
);

  localparam int CREDIT_LIMIT = 64;

  longint cycle;
  longint release_cycle [$];

  initial begin
    cycle = 0;
    bus.sm_credit = 1'b0;
    bus.credit_outstanding = 0;
    bus.credit_violations = 0;
  end

  // Sampled on the falling edge like the rest of the bench. The count
  // mirrors the block's own: the pulse it samples at the rising edge is
  // added, and a write launched at that edge may already spend it.
  always @(negedge bus.core_clk) begin
    int next_outstanding;
    int occupied;
    bit grant;

    cycle = cycle + 1;
    while (release_cycle.size() != 0 && release_cycle[0] <= cycle) void'(release_cycle.pop_front());

    next_outstanding = bus.credit_outstanding + int'(bus.sm_credit);
    if (next_outstanding > CREDIT_LIMIT) next_outstanding = CREDIT_LIMIT;
    if (bus.sm_valid && bus.credit_checks) begin
      if (bus.sm_init) begin
        bus.credit_violations <= bus.credit_violations + 1;
        $display("BENCH FAIL at %0.1f ns: east write while sm_init is high, core cycle %0d", $realtime, bus.core_cycle);
      end else if (next_outstanding == 0) begin
        bus.credit_violations <= bus.credit_violations + 1;
        $display("BENCH FAIL at %0.1f ns: east write without a credit, core cycle %0d", $realtime, bus.core_cycle);
      end else begin
        next_outstanding = next_outstanding - 1;
      end
      release_cycle.push_back(cycle + longint'(bus.credit_drain));
    end

    occupied = release_cycle.size();
    if (bus.sm_init) begin
      next_outstanding = 0;
      grant = 1'b0;
    end else if (bus.credit_manual) begin
      grant = bus.credit_pulse;
    end else begin
      grant = bus.credit_enable && next_outstanding + occupied + 1 <= bus.credit_capacity;
    end

    bus.credit_outstanding <= next_outstanding;
    bus.sm_credit <= grant;
  end

endmodule
