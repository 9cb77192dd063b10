// Drop counters, error capture and the core copy of the stream settings.
// Events from the units are registered once and then added into sixteen
// wrapping 32-bit counters. The fabric reads a counter or ERR0 through a
// snapshot taken in a single cycle, sends each stream setting through a
// handshake, and sees every event of counters 2 to 15 as a raised flag.
module cuc_counters (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,

    input  wire          cp_stored,
    input  wire          cp_event_valid,
    input  wire [3:0]    cp_event_reason,
    input  wire [5:0]    cp_event_count,
    input  wire          up_event_valid,
    input  wire [3:0]    up_event_reason,
    input  wire [4:0]    up_event_stream,
    input  wire [3:0]    up_event_slot,
    input  wire [3:0]    up_event_symbol,
    input  wire [8:0]    up_event_prb,
    input  wire [19:0]   up_event_orders,
    input  wire [2:0]    up_event_norders,
    input  wire          close_miss_valid,
    input  wire [8:0]    close_miss_count,
    input  wire          close_ignored,

    output wire [63:0]   cfg_mu,
    output wire [287:0]  cfg_prb_count,
    output wire [287:0]  cfg_offset,
    output reg           cfg_loaded,

    output reg           core_in_reset,
    input  wire          setting_request,
    input  wire [24:0]   setting_data,
    output wire          setting_acknowledge,
    input  wire          setting_resend,
    input  wire          read_request,
    input  wire [4:0]    read_index,
    output wire          read_acknowledge,
    output reg  [31:0]   read_value,
    output reg  [22:0]   read_detail,
    output reg  [15:2]   event_request,
    input  wire [15:2]   event_acknowledge
);

    // Reset seen by the fabric
    always @(posedge clk) begin
        core_in_reset <= ~rst_n;
    end

    // Event inputs
    reg        stored_q;
    reg        cp_valid_q;
    reg [3:0]  cp_reason_q;
    reg [5:0]  cp_count_q;
    reg        up_valid_q;
    reg [3:0]  up_reason_q;
    reg [4:0]  up_stream_q;
    reg [3:0]  up_slot_q;
    reg [3:0]  up_symbol_q;
    reg [8:0]  up_prb_q;
    reg [19:0] up_orders_q;
    reg [2:0]  up_norders_q;
    reg        miss_valid_q;
    reg [8:0]  miss_count_q;
    reg        ignored_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            stored_q     <= 1'b0;
            cp_valid_q   <= 1'b0;
            up_valid_q   <= 1'b0;
            miss_valid_q <= 1'b0;
            ignored_q    <= 1'b0;
        end else begin
            stored_q     <= cp_stored;
            cp_valid_q   <= cp_event_valid;
            up_valid_q   <= up_event_valid;
            miss_valid_q <= close_miss_valid;
            ignored_q    <= close_ignored;
        end
    end

    always @(posedge clk) begin
        cp_reason_q  <= cp_event_reason;
        cp_count_q   <= cp_event_count;
        up_reason_q  <= up_event_reason;
        up_stream_q  <= up_event_stream;
        up_slot_q    <= up_event_slot;
        up_symbol_q  <= up_event_symbol;
        up_prb_q     <= up_event_prb;
        up_orders_q  <= up_event_orders;
        up_norders_q <= up_event_norders;
        miss_count_q <= close_miss_count;
    end

    // Counter enables
    reg [15:0] increment;
    integer    k;

    always @(*) begin
        increment[0]  = up_valid_q & (up_reason_q == 4'd0);
        increment[1]  = stored_q;
        for (k = 2; k <= 5; k = k + 1) begin
            increment[k] = cp_valid_q & (cp_reason_q == k[3:0]);
        end
        for (k = 6; k <= 13; k = k + 1) begin
            increment[k] = up_valid_q & (up_reason_q == k[3:0]);
        end
        increment[14] = miss_valid_q;
        increment[15] = ignored_q;
    end

    // Counters
    wire [511:0] counts;
    wire [15:2]  event_now;

    genvar c;
    generate
        for (c = 0; c < 16; c = c + 1) begin : counter
            wire [8:0]  step;
            wire        gated_clock;
            reg  [31:0] value;

            if (c >= 2 && c <= 5) begin : cplane_step
                assign step = {3'b000, cp_count_q};
            end else if (c == 14) begin : missing_step
                assign step = miss_count_q;
            end else begin : unit_step
                assign step = 9'd1;
            end

            cuc_clock_gate u_gate (
                .clk     (clk),
                .en      (increment[c] | ~rst_n),
                .test_en (scan_en),
                .gclk    (gated_clock)
            );

            always @(posedge gated_clock) begin
                if (!rst_n) begin
                    value <= 32'd0;
                end else begin
                    value <= value + {23'd0, step};
                end
            end

            assign counts[32*c +: 32] = value;

            if (c >= 2) begin : flag
                assign event_now[c] = increment[c] & (step != 9'd0);
            end
        end
    endgenerate

    // Error capture
    wire        error_drop;
    wire        orders_given;
    wire        error_clock;
    reg         error_valid;
    reg  [3:0]  error_reason;
    reg  [8:0]  error_prb;
    reg  [3:0]  error_symbol;
    reg  [3:0]  error_slot;
    reg  [4:0]  error_stream;
    reg  [19:0] error_orders;
    reg  [2:0]  error_norders;
    wire [31:0] error_word;
    wire [22:0] error_detail;

    assign error_drop   = up_valid_q & (up_reason_q >= 4'd6) & (up_reason_q <= 4'd13);
    assign orders_given = (up_reason_q == 4'd11) | (up_reason_q == 4'd12) | (up_reason_q == 4'd13);

    cuc_clock_gate u_error_gate (
        .clk     (clk),
        .en      (error_drop | ~rst_n),
        .test_en (scan_en),
        .gclk    (error_clock)
    );

    always @(posedge error_clock) begin
        if (!rst_n) begin
            error_valid   <= 1'b0;
            error_reason  <= 4'd0;
            error_prb     <= 9'd0;
            error_symbol  <= 4'd0;
            error_slot    <= 4'd0;
            error_stream  <= 5'd0;
            error_orders  <= 20'd0;
            error_norders <= 3'd0;
        end else begin
            error_valid   <= 1'b1;
            error_reason  <= up_reason_q;
            error_prb     <= up_prb_q;
            error_symbol  <= up_symbol_q;
            error_slot    <= up_slot_q;
            error_stream  <= up_stream_q;
            error_orders  <= orders_given ? up_orders_q : 20'd0;
            error_norders <= orders_given ? up_norders_q : 3'd0;
        end
    end

    assign error_word   = {error_valid, 5'd0, error_reason, error_prb, error_symbol, error_slot, error_stream};
    assign error_detail = {error_norders, error_orders};

    // Snapshot for fabric reads
    wire       read_accept;
    wire [4:0] read_target;
    wire       snapshot_clock;

    cuc_cdc_receive #(
        .WIDTH (5)
    ) u_read_receive (
        .clk         (clk),
        .rst_n       (rst_n),
        .request     (read_request),
        .data        (read_index),
        .acknowledge (read_acknowledge),
        .accept      (read_accept),
        .captured    (read_target)
    );

    cuc_clock_gate u_snapshot_gate (
        .clk     (clk),
        .en      (read_accept),
        .test_en (scan_en),
        .gclk    (snapshot_clock)
    );

    // The acknowledge rises on the same edge, so the snapshot is settled
    // long before the fabric sees it through two flops.
    always @(posedge snapshot_clock) begin
        read_value  <= read_target[4] ? error_word : counts[32*read_target[3:0] +: 32];
        read_detail <= error_detail;
    end

    // Interrupt event flags
    wire [15:2] event_acknowledged;
    reg  [15:2] event_pending;
    wire [15:2] event_launch;
    wire [15:2] event_done;

    cuc_sync #(
        .WIDTH (14)
    ) u_event_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (event_acknowledge),
        .q     (event_acknowledged)
    );

    assign event_launch = ~event_request & ~event_acknowledged & (event_pending | event_now);
    assign event_done   = event_request & event_acknowledged;

    // An event that arrives while a flag is out is kept pending and sent
    // again, because the fabric may already have taken the flag.
    always @(posedge clk) begin
        if (!rst_n) begin
            event_request <= 14'd0;
            event_pending <= 14'd0;
        end else begin
            event_request <= (event_request & ~event_done) | event_launch;
            event_pending <= (event_pending | event_now) & ~event_launch;
        end
    end

    // Stream settings
    wire        setting_accept;
    wire [24:0] setting_captured;
    wire        resend_synced;
    reg  [31:0] received;

    cuc_cdc_receive #(
        .WIDTH (25)
    ) u_setting_receive (
        .clk         (clk),
        .rst_n       (rst_n),
        .request     (setting_request),
        .data        (setting_data),
        .acknowledge (setting_acknowledge),
        .accept      (setting_accept),
        .captured    (setting_captured)
    );

    cuc_sync u_resend_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (setting_resend),
        .q     (resend_synced)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            received   <= 32'd0;
            cfg_loaded <= 1'b0;
        end else begin
            if (setting_accept) begin
                received[setting_captured[24:20]] <= 1'b1;
            end
            cfg_loaded <= (&received) & ~resend_synced;
        end
    end

    genvar s;
    generate
        for (s = 0; s < 32; s = s + 1) begin : stream
            reg [19:0] setting;

            always @(posedge clk) begin
                if (setting_accept && setting_captured[24:20] == s) begin
                    setting <= setting_captured[19:0];
                end
            end

            assign cfg_mu[2*s +: 2]        = setting[1:0];
            assign cfg_prb_count[9*s +: 9] = setting[10:2];
            assign cfg_offset[9*s +: 9]    = setting[19:11];
        end
    endgenerate

endmodule
