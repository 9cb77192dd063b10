// Receiving end of a request and acknowledge crossing with held data
module cuc_cdc_receive #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             request,
    input  wire [WIDTH-1:0] data,
    output reg              acknowledge,
    output wire             accept,
    output reg  [WIDTH-1:0] captured
);

    wire request_synced;
    reg  checking;
    wire capture;

    cuc_sync u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request),
        .q     (request_synced)
    );

    assign capture = request_synced & ~checking & ~acknowledge;

    // The capture is kept only if the request is still seen high one cycle
    // later, which proves that it had not fallen when the data was sampled.
    // The sender changes its held data no sooner than one of our cycles after
    // its request falls, so the sampled word is whole.
    assign accept = checking & request_synced;

    always @(posedge clk) begin
        if (capture) begin
            captured <= data;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            checking    <= 1'b0;
            acknowledge <= 1'b0;
        end else begin
            checking <= capture;
            if (accept) begin
                acknowledge <= 1'b1;
            end else if (!request_synced) begin
                acknowledge <= 1'b0;
            end
        end
    end

endmodule
