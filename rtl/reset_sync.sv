// Reset synchroniser

module reset_sync (
    input  logic clk,
    input  logic reset_n_in,
    input  logic test_mode,
    output logic reset_out
);

    logic first_q;
    logic second_q;

    // Sample the asynchronous pin twice
    always_ff @(posedge clk) begin
        first_q <= ~reset_n_in;
        second_q <= first_q;
    end

    // Hold every domain reset inactive in test mode
    assign reset_out = second_q & ~test_mode;

endmodule
