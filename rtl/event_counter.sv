// Event counter

module event_counter (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,
    input  logic        event_pulse,
    output logic [31:0] count
);

    logic        event_q;
    logic        count_clk;
    logic [31:0] count_q;

    // Register the event
    always_ff @(posedge clk) begin
        if (reset) begin
            event_q <= 1'b0;
        end else begin
            event_q <= event_pulse;
        end
    end

    // Gate the counter clock
    clock_gate u_count_gate (
        .clk       (clk),
        .enable    (event_q),
        .force_on  (reset),
        .scan_en   (scan_en),
        .gated_clk (count_clk)
    );

    // Count with wrap
    always_ff @(posedge count_clk) begin
        if (reset) begin
            count_q <= '0;
        end else begin
            count_q <= count_q + 32'd1;
        end
    end

    assign count = count_q;

endmodule
