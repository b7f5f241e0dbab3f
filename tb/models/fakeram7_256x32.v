// Simulation model of fakeram7_256x32

module fakeram7_256x32 (
    output reg  [31:0] rd_out,
    input       [7:0]  addr_in,
    input              we_in,
    input       [31:0] wd_in,
    input              clk,
    input              ce_in
);

    reg [31:0] mem [0:255];

    // Write the addressed word, read its old contents
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                mem[addr_in] <= wd_in;
            end
            rd_out <= mem[addr_in];
        end
    end

endmodule
