// Gray to binary conversion

module gray_to_binary #(
    parameter int WIDTH = 6
) (
    input  logic [WIDTH-1:0] gray,
    output logic [WIDTH-1:0] binary
);

    // Fold every higher Gray bit into each binary bit
    always_comb begin
        for (int index = 0; index < WIDTH; index++) begin
            binary[index] = ^(gray >> index);
        end
    end

endmodule
