// XGEM header error control

module xgem_hec (
    input  logic [50:0] header_bits,
    output logic [12:0] hec
);

    // Generator x^12+x^10+x^8+x^5+x^4+x^3+1 without its x^12 term
    localparam logic [11:0] GENERATOR = 12'h539;

    logic [11:0] remainder;
    logic        parity;

    // Divide the 51 header bits, most significant first
    always_comb begin
        remainder = '0;
        for (int i = 50; i >= 0; i--) begin
            if (remainder[11] ^ header_bits[i]) begin
                remainder = {remainder[10:0], 1'b0} ^ GENERATOR;
            end else begin
                remainder = {remainder[10:0], 1'b0};
            end
        end
    end

    // Make the 63 bits above the parity bit even
    assign parity = ^{header_bits, remainder};

    assign hec = {remainder, parity};

endmodule
