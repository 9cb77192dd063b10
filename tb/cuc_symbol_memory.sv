`timescale 1ns / 1ps

// Symbol memory behind the east port: credits for free entries, sm_init handling
module cuc_symbol_memory (
    input  logic clk,
    input  logic sm_valid,
    input  logic sm_init,
    output logic sm_credit,
    input  logic manual,
    input  logic manual_credit,
    input  logic grant_enable,
    input  int   capacity,
    input  int   drain_cycles,
    output int   outstanding,
    output int   violations
);

  localparam int CREDIT_LIMIT = 64;

  longint cycle;
  longint release_cycle [$];

  initial begin
    cycle = 0;
    sm_credit = 1'b0;
    outstanding = 0;
    violations = 0;
  end

  // The count mirrors the block's own: a write spends a credit it held at the
  // previous edge, and the pulse seen at this edge is added afterwards.
  always @(posedge clk) begin
    int next_outstanding;
    int occupied;
    bit grant;

    cycle = cycle + 1;
    while (release_cycle.size() != 0 && release_cycle[0] <= cycle) void'(release_cycle.pop_front());

    next_outstanding = outstanding;
    if (sm_valid) begin
      if (sm_init) begin
        violations <= violations + 1;
        $display("BENCH FAIL at %0t ns: east write while sm_init is high", $realtime);
      end else if (outstanding == 0) begin
        violations <= violations + 1;
        $display("BENCH FAIL at %0t ns: east write without a credit", $realtime);
      end else begin
        next_outstanding = next_outstanding - 1;
      end
      release_cycle.push_back(cycle + longint'(drain_cycles));
    end
    next_outstanding = next_outstanding + int'(sm_credit);
    if (next_outstanding > CREDIT_LIMIT) next_outstanding = CREDIT_LIMIT;

    occupied = release_cycle.size();
    if (sm_init) begin
      next_outstanding = 0;
      grant = 1'b0;
    end else if (manual) begin
      grant = manual_credit;
    end else begin
      grant = grant_enable && next_outstanding + occupied + 1 <= capacity;
    end

    outstanding <= next_outstanding;
    sm_credit <= grant;
  end

endmodule
