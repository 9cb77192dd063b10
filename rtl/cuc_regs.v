// AHB-Lite register slave on the fabric clock. Fabric registers answer with
// no wait state, except a STREAM_CFG write, which waits one cycle while its
// value is checked. COUNT and ERR0 reads wait while a snapshot is fetched
// from the core through a request and acknowledge handshake. The stream
// settings live here, and each written setting, or all 32 after either reset,
// is sent to the core through a second handshake.
module cuc_regs #(
    parameter N_SECTIONS = 32
) (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,

    input  wire          ahb_hsel,
    input  wire [11:0]   ahb_haddr,
    input  wire [1:0]    ahb_htrans,
    input  wire          ahb_hwrite,
    input  wire [2:0]    ahb_hsize,
    input  wire [31:0]   ahb_hwdata,
    input  wire          ahb_hready,
    output wire          ahb_hreadyout,
    output wire          ahb_hresp,
    output reg  [31:0]   ahb_hrdata,
    output reg           ahb_irq,

    input  wire          core_in_reset,
    input  wire          cfg_loaded,
    output reg           setting_request,
    output reg  [24:0]   setting_data,
    input  wire          setting_acknowledge,
    output reg           setting_resend,
    output reg           read_request,
    output reg  [4:0]    read_index,
    input  wire          read_acknowledge,
    input  wire [31:0]   read_value,
    input  wire [22:0]   read_detail,
    input  wire [15:2]   event_request,
    output wire [15:2]   event_acknowledge
);

    localparam [31:0] BLOCK_ID       = 32'h43554301;
    localparam [5:0]  SECTIONS_FIELD = N_SECTIONS;

    localparam [1:0] TARGET_IRQ_STATUS = 2'd0;
    localparam [1:0] TARGET_IRQ_ENABLE = 2'd1;
    localparam [1:0] TARGET_STREAM     = 2'd2;

    localparam [1:0] READ_NONE = 2'd0;
    localparam [1:0] READ_IDLE = 2'd1;
    localparam [1:0] READ_WAIT = 2'd2;
    localparam [1:0] READ_CHECK = 2'd3;

    // Synchronizers
    wire        core_reset_synced;
    wire        loaded_synced;
    wire        setting_acknowledged;
    wire        read_acknowledged;
    wire [15:2] event_synced;

    cuc_sync u_core_reset_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (core_in_reset),
        .q     (core_reset_synced)
    );

    cuc_sync u_loaded_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (cfg_loaded),
        .q     (loaded_synced)
    );

    cuc_sync u_setting_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (setting_acknowledge),
        .q     (setting_acknowledged)
    );

    cuc_sync u_read_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (read_acknowledge),
        .q     (read_acknowledged)
    );

    cuc_sync #(
        .WIDTH (14)
    ) u_event_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (event_request),
        .q     (event_synced)
    );

    assign event_acknowledge = event_synced;

    // Address phase decode
    wire       transfer;
    wire       word_access;
    wire       select_id;
    wire       select_status;
    wire       select_irq_status;
    wire       select_irq_enable;
    wire       select_error0;
    wire       select_error1;
    wire       select_count;
    wire       select_stream;
    wire       read_only;
    wire       writable;
    wire       core_register;
    wire       decode_error;
    wire [4:0] address_stream;

    assign transfer          = ahb_hsel & ahb_hready & ahb_htrans[1];
    assign word_access       = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'd0);
    assign select_id         = ahb_haddr[11:2] == 10'h000;
    assign select_status     = ahb_haddr[11:2] == 10'h001;
    assign select_irq_status = ahb_haddr[11:2] == 10'h002;
    assign select_irq_enable = ahb_haddr[11:2] == 10'h003;
    assign select_error0     = ahb_haddr[11:2] == 10'h004;
    assign select_error1     = ahb_haddr[11:2] == 10'h005;
    assign select_count      = ahb_haddr[11:6] == 6'b000001;
    assign select_stream     = ahb_haddr[11:7] == 5'b00010;
    assign address_stream    = ahb_haddr[6:2];

    assign read_only     = select_id | select_status | select_error0 | select_error1 | select_count;
    assign writable      = select_irq_status | select_irq_enable | select_stream;
    assign core_register = select_error0 | select_count;
    assign decode_error  = ~word_access
                         | ~(read_only | writable)
                         | (ahb_hwrite & read_only)
                         | (~ahb_hwrite & core_register & core_reset_synced);

    // Data phase state
    reg        ready_q;
    reg        error_q;
    reg        write_q;
    reg [1:0]  write_target;
    reg [4:0]  write_stream;
    reg [1:0]  read_state;
    reg [22:0] detail_captured;
    reg [22:0] error_detail;

    // Setting check on the write data. A STREAM_CFG write holds
    // ahb_hreadyout low in the first cycle of its data phase and the check
    // result goes to flops only, so no AHB output depends on an AHB input.
    wire [1:0] write_mu;
    wire [8:0] write_count;
    wire [8:0] write_offset;
    wire [9:0] write_end;
    wire       setting_check;
    wire       setting_legal;

    assign write_mu      = ahb_hwdata[1:0];
    assign write_count   = ahb_hwdata[10:2];
    assign write_offset  = ahb_hwdata[19:11];
    assign write_end     = {1'b0, write_offset} + {1'b0, write_count};
    assign setting_check = write_q & (write_target == TARGET_STREAM);
    assign setting_legal = (write_mu != 2'd3) & (write_count != 9'd0) & (write_end <= 10'd273);

    assign ahb_hreadyout = ready_q;
    assign ahb_hresp     = error_q;

    // Register writes
    wire write_irq_status;
    wire write_irq_enable;
    wire write_setting;

    assign write_irq_status = write_q & (write_target == TARGET_IRQ_STATUS);
    assign write_irq_enable = write_q & (write_target == TARGET_IRQ_ENABLE);
    assign write_setting    = setting_check & setting_legal;

    // Interrupt status and enable
    reg  [15:2] irq_status;
    reg  [15:2] irq_enable;
    reg  [15:2] event_seen;
    wire [15:2] event_set;
    wire [15:2] irq_status_next;
    wire [15:2] irq_enable_next;

    assign event_set       = event_synced & ~event_seen;
    assign irq_status_next = (irq_status & ~({14{write_irq_status}} & ahb_hwdata[15:2])) | event_set;
    assign irq_enable_next = write_irq_enable ? ahb_hwdata[15:2] : irq_enable;

    always @(posedge clk) begin
        if (!rst_n) begin
            irq_status <= 14'd0;
            irq_enable <= 14'd0;
            event_seen <= 14'd0;
            ahb_irq    <= 1'b0;
        end else begin
            irq_status <= irq_status_next;
            irq_enable <= irq_enable_next;
            event_seen <= event_synced;
            ahb_irq    <= |(irq_status & irq_enable);
        end
    end

    // Stream settings
    wire [19:0] stream_setting [0:31];
    genvar      s;

    generate
        for (s = 0; s < 32; s = s + 1) begin : stream
            reg [19:0] setting;

            always @(posedge clk) begin
                if (!rst_n) begin
                    setting <= 20'h00445;
                end else if (write_setting && write_stream == s) begin
                    setting <= ahb_hwdata[19:0];
                end
            end

            assign stream_setting[s] = setting;
        end
    endgenerate

    // Local read data, with an interrupt register write of this cycle
    // already applied. A setting is written in its wait state, before the
    // next address phase can be taken, so it needs no bypass.
    reg [31:0] local_value;

    always @(*) begin
        local_value = 32'd0;
        if (select_id) begin
            local_value = BLOCK_ID;
        end
        if (select_status) begin
            local_value[0]    = core_reset_synced;
            local_value[1]    = loaded_synced;
            local_value[13:8] = SECTIONS_FIELD;
        end
        if (select_irq_status) begin
            local_value[15:2] = irq_status_next;
        end
        if (select_irq_enable) begin
            local_value[15:2] = irq_enable_next;
        end
        if (select_error1) begin
            local_value[22:0] = error_detail;
        end
        if (select_stream) begin
            local_value[19:0] = stream_setting[address_stream];
        end
    end

    // Transfer control
    wire error_first;
    wire accept_local_read;
    wire accept_core_read;
    wire response_capture;

    assign error_first       = ~ready_q & error_q;
    assign accept_local_read = (read_state == READ_NONE) & ~error_first & ~setting_check
                             & transfer & ~decode_error & ~ahb_hwrite & ~core_register;
    assign accept_core_read  = (read_state == READ_NONE) & ~error_first & ~setting_check
                             & transfer & ~decode_error & ~ahb_hwrite & core_register;
    assign response_capture  = (read_state == READ_WAIT) & read_acknowledged & ~core_reset_synced;

    always @(posedge clk) begin
        if (!rst_n) begin
            ready_q      <= 1'b1;
            error_q      <= 1'b0;
            write_q      <= 1'b0;
            read_state   <= READ_NONE;
            read_request <= 1'b0;
        end else begin
            write_q <= 1'b0;
            case (read_state)
                READ_NONE: begin
                    if (error_first) begin
                        ready_q <= 1'b1;
                    end else if (setting_check) begin
                        ready_q <= setting_legal;
                        error_q <= ~setting_legal;
                    end else if (transfer) begin
                        if (decode_error) begin
                            ready_q <= 1'b0;
                            error_q <= 1'b1;
                        end else if (ahb_hwrite) begin
                            ready_q <= ~select_stream;
                            error_q <= 1'b0;
                            write_q <= 1'b1;
                        end else if (core_register) begin
                            ready_q <= 1'b0;
                            error_q <= 1'b0;
                            if (read_acknowledged) begin
                                read_state <= READ_IDLE;
                            end else begin
                                read_request <= 1'b1;
                                read_state   <= READ_WAIT;
                            end
                        end else begin
                            ready_q <= 1'b1;
                            error_q <= 1'b0;
                        end
                    end else begin
                        ready_q <= 1'b1;
                        error_q <= 1'b0;
                    end
                end
                READ_IDLE: begin
                    if (core_reset_synced) begin
                        error_q    <= 1'b1;
                        read_state <= READ_NONE;
                    end else if (!read_acknowledged) begin
                        read_request <= 1'b1;
                        read_state   <= READ_WAIT;
                    end
                end
                READ_WAIT: begin
                    if (core_reset_synced) begin
                        read_request <= 1'b0;
                        error_q      <= 1'b1;
                        read_state   <= READ_NONE;
                    end else if (read_acknowledged) begin
                        read_request <= 1'b0;
                        read_state   <= READ_CHECK;
                    end
                end
                default: begin
                    read_state <= READ_NONE;
                    if (read_acknowledged && !core_reset_synced) begin
                        ready_q <= 1'b1;
                    end else begin
                        error_q <= 1'b1;
                    end
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (transfer && read_state == READ_NONE && !error_first && !setting_check) begin
            write_target <= select_irq_enable ? TARGET_IRQ_ENABLE :
                            select_stream     ? TARGET_STREAM : TARGET_IRQ_STATUS;
            write_stream <= address_stream;
        end
    end

    // Held read index
    always @(posedge clk) begin
        if (accept_core_read) begin
            read_index <= {select_error0, ahb_haddr[5:2]};
        end
    end

    // Read data
    wire read_data_clock;

    cuc_clock_gate u_read_data_gate (
        .clk     (clk),
        .en      (accept_local_read | response_capture | ~rst_n),
        .test_en (scan_en),
        .gclk    (read_data_clock)
    );

    always @(posedge read_data_clock) begin
        if (!rst_n) begin
            ahb_hrdata <= 32'd0;
        end else if (response_capture) begin
            ahb_hrdata <= read_value;
        end else begin
            ahb_hrdata <= local_value;
        end
    end

    // ERR1 of the last ERR0 read
    always @(posedge clk) begin
        if (response_capture) begin
            detail_captured <= read_detail;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            error_detail <= 23'd0;
        end else if (read_state == READ_CHECK && read_acknowledged && !core_reset_synced && read_index[4]) begin
            error_detail <= detail_captured;
        end
    end

    // Setting sender
    reg  [31:0] pending;
    reg         resend_start;
    reg  [4:0]  next_stream;
    wire        sender_idle;
    wire        send;
    integer     j;

    always @(*) begin
        next_stream = 5'd0;
        for (j = 31; j >= 0; j = j - 1) begin
            if (pending[j]) begin
                next_stream = j[4:0];
            end
        end
    end

    assign sender_idle = ~setting_request & ~setting_acknowledged;
    assign send        = sender_idle & ~core_reset_synced & ~resend_start & (|pending);

    always @(posedge clk) begin
        if (send) begin
            setting_data <= {next_stream, stream_setting[next_stream]};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            pending         <= 32'hffffffff;
            resend_start    <= 1'b1;
            setting_resend  <= 1'b0;
            setting_request <= 1'b0;
        end else begin
            resend_start <= 1'b0;

            if (core_reset_synced) begin
                pending <= 32'hffffffff;
            end else begin
                if (send) begin
                    pending[next_stream] <= 1'b0;
                end
                if (write_setting) begin
                    pending[write_stream] <= 1'b1;
                end
            end

            if (resend_start || core_reset_synced) begin
                setting_resend <= 1'b1;
            end else if (sender_idle && pending == 32'd0) begin
                setting_resend <= 1'b0;
            end

            if (send) begin
                setting_request <= 1'b1;
            end else if (setting_acknowledged || core_reset_synced) begin
                setting_request <= 1'b0;
            end
        end
    end

endmodule
