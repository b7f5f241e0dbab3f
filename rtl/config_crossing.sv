// Configuration crossing

module config_crossing #(
    parameter int               WIDTH       = 8,
    parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
    input  logic             clk,
    input  logic             scan_en,
    input  logic             destination_in_reset,
    input  logic             update,
    input  logic [WIDTH-1:0] data_in,
    input  logic             destination_clk,
    input  logic             destination_reset,
    output logic [WIDTH-1:0] data_out
);

    logic             pending_q;
    logic             launch;
    logic             busy;
    logic             strobe;
    logic [WIDTH-1:0] hold_q;
    logic [WIDTH-1:0] data_out_q;

    // Send again after each update and after each destination reset
    always_ff @(posedge clk) begin
        pending_q <= update | destination_in_reset | (pending_q & ~launch);
    end

    assign launch = pending_q & ~busy & ~destination_in_reset;

    // The request side is cleared only by the destination's own reset, seen
    // in clk. An AHB reset then never cuts a toggle short while hold_q changes.
    toggle_handshake u_handshake (
        .clk                   (clk),
        .reset                 (destination_in_reset),
        .launch                (launch),
        .busy                  (busy),
        .responder_clk         (destination_clk),
        .responder_reset       (destination_reset),
        .responder_strobe      (strobe),
        .responder_acknowledge (strobe)
    );

    logic hold_clk;
    logic data_out_clk;

    // Gate the held bus
    clock_gate u_hold_gate (
        .clk       (clk),
        .enable    (launch),
        .force_on  (1'b0),
        .scan_en   (scan_en),
        .gated_clk (hold_clk)
    );

    // Hold the value while the toggle crosses
    always_ff @(posedge hold_clk) begin
        hold_q <= data_in;
    end

    // Gate the destination register
    clock_gate u_data_out_gate (
        .clk       (destination_clk),
        .enable    (strobe),
        .force_on  (destination_reset),
        .scan_en   (scan_en),
        .gated_clk (data_out_clk)
    );

    // Take the held bus
    always_ff @(posedge data_out_clk) begin
        if (destination_reset) begin
            data_out_q <= RESET_VALUE;
        end else begin
            data_out_q <= hold_q;
        end
    end

    assign data_out = data_out_q;

endmodule
