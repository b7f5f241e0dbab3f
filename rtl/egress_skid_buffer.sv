// Egress skid buffer

module egress_skid_buffer #(
    parameter int SIDE_BITS = 2
) (
    input  logic                 clk,
    input  logic                 reset,
    input  logic                 scan_en,

    // Aligned words
    input  logic                 in_valid,
    input  logic [127:0]         in_data,
    input  logic [3:0]           in_keep,
    input  logic                 in_first,
    input  logic                 in_last,
    input  logic [SIDE_BITS-1:0] in_side,
    output logic                 in_ready,

    // Pins
    output logic                 out_valid,
    output logic [127:0]         out_data,
    output logic [3:0]           out_keep,
    output logic                 out_first,
    output logic                 out_last,
    output logic [SIDE_BITS-1:0] out_side,
    input  logic                 out_ready
);

    localparam int WORD_BITS = 128 + 4 + 2 + SIDE_BITS;

    logic                 skid_valid;
    logic [WORD_BITS-1:0] skid_word;
    logic [WORD_BITS-1:0] in_word;
    logic                 out_load;
    logic                 skid_load;

    assign in_word = {in_side, in_first, in_last, in_keep, in_data};
    assign in_ready = ~skid_valid;

    // Load the pins when they are empty or taken
    assign out_load = ~out_valid | out_ready;
    assign skid_load = in_valid & ~out_load;

    always_ff @(posedge clk) begin
        if (reset) begin
            out_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            if (out_load) begin
                out_valid <= skid_valid | in_valid;
                skid_valid <= 1'b0;
            end else if (skid_load) begin
                skid_valid <= 1'b1;
            end
        end
    end

    // Output word
    logic out_clk;

    clock_gate u_out_gate (
        .clk       (clk),
        .enable    (out_load & (skid_valid | in_valid)),
        .force_on  (reset),
        .scan_en   (scan_en),
        .gated_clk (out_clk)
    );

    always_ff @(posedge out_clk) begin
        if (reset) begin
            {out_side, out_first, out_last, out_keep, out_data} <= '0;
        end else if (skid_valid) begin
            {out_side, out_first, out_last, out_keep, out_data} <= skid_word;
        end else begin
            {out_side, out_first, out_last, out_keep, out_data} <= in_word;
        end
    end

    // Skid word
    logic skid_clk;

    clock_gate u_skid_gate (
        .clk       (clk),
        .enable    (skid_load),
        .force_on  (reset),
        .scan_en   (scan_en),
        .gated_clk (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
        if (reset) begin
            skid_word <= '0;
        end else begin
            skid_word <= in_word;
        end
    end

endmodule
