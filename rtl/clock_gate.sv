// Clock gate wrapper

module clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic force_on,
    input  logic scan_en,
    output logic gated_clk
);

    // Open the gate during reset so gated registers take their synchronous reset
    logic gate_enable;
    assign gate_enable = enable | force_on;

    ICGx1_ASAP7_75t_L u_icg (
        .CLK  (clk),
        .ENA  (gate_enable),
        .SE   (scan_en),
        .GCLK (gated_clk)
    );

endmodule
