// Toggle handshake

module toggle_handshake (
    input  logic clk,
    input  logic reset,
    input  logic launch,
    output logic busy,
    input  logic responder_clk,
    input  logic responder_reset,
    output logic responder_strobe,
    input  logic responder_acknowledge
);

    logic request_q;
    logic request_synchronised;
    logic seen_q;
    logic acknowledge_q;
    logic acknowledge_synchronised;

    // Toggle the request on each launch
    always_ff @(posedge clk) begin
        if (reset) begin
            request_q <= 1'b0;
        end else if (launch) begin
            request_q <= ~request_q;
        end
    end

    // Request into the responder clock
    sync_bit u_request_sync (
        .clk      (responder_clk),
        .reset    (responder_reset),
        .data_in  (request_q),
        .data_out (request_synchronised)
    );

    // Remember the last request taken
    always_ff @(posedge responder_clk) begin
        if (responder_reset) begin
            seen_q <= 1'b0;
        end else begin
            seen_q <= request_synchronised;
        end
    end

    assign responder_strobe = request_synchronised ^ seen_q;

    // Toggle the acknowledge once the responder holds its data
    always_ff @(posedge responder_clk) begin
        if (responder_reset) begin
            acknowledge_q <= 1'b0;
        end else if (responder_acknowledge) begin
            acknowledge_q <= ~acknowledge_q;
        end
    end

    // Acknowledge back into the requester clock
    sync_bit u_acknowledge_sync (
        .clk      (clk),
        .reset    (reset),
        .data_in  (acknowledge_q),
        .data_out (acknowledge_synchronised)
    );

    assign busy = request_q ^ acknowledge_synchronised;

endmodule
