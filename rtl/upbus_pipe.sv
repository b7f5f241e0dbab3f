// Upstream bus register stages

module upbus_pipe (
    input  logic         clk,
    input  logic [287:0] data_in,
    output logic [287:0] data_out
);

    logic [287:0] first_stage_q;
    logic [287:0] second_stage_q;

    // Pass the bus through two stages without reset
    always_ff @(posedge clk) begin
        first_stage_q <= data_in;
        second_stage_q <= first_stage_q;
    end

    assign data_out = second_stage_q;

endmodule
