// CRC24 word step

module crc24_word #(
    parameter int WIDTH = 64
) (
    input  logic [23:0]      crc_in,
    input  logic [WIDTH-1:0] data,
    output logic [23:0]      crc_out
);

    localparam logic [23:0] Polynomial = 24'h328B63;

    // Shift bits in serially, most significant data bit first
    function automatic logic [23:0] serial(input logic [23:0] start, input logic [WIDTH-1:0] bits);
        logic [23:0] state;
        logic        feedback;
        state = start;
        for (int i = WIDTH - 1; i >= 0; i--) begin
            feedback = state[23] ^ bits[i];
            state = {state[22:0], 1'b0} ^ (Polynomial & {24{feedback}});
        end
        return state;
    endfunction

    // Find the state bits that reach each output bit
    function automatic logic [23:0][23:0] state_masks();
        logic [23:0][23:0] masks;
        logic [23:0]       column;
        masks = '0;
        for (int k = 0; k < 24; k++) begin
            column = serial(24'(1) << k, '0);
            for (int j = 0; j < 24; j++) begin
                masks[j][k] = column[j];
            end
        end
        return masks;
    endfunction

    // Find the data bits that reach each output bit
    function automatic logic [23:0][WIDTH-1:0] data_masks();
        logic [23:0][WIDTH-1:0] masks;
        logic [23:0]            column;
        masks = '0;
        for (int i = 0; i < WIDTH; i++) begin
            column = serial('0, WIDTH'(1) << i);
            for (int j = 0; j < 24; j++) begin
                masks[j][i] = column[j];
            end
        end
        return masks;
    endfunction

    localparam logic [23:0][23:0]      StateMask = state_masks();
    localparam logic [23:0][WIDTH-1:0] DataMask = data_masks();

    // Build each output bit as a balanced XOR tree
    always_comb begin
        for (int j = 0; j < 24; j++) begin
            crc_out[j] = (^(crc_in & StateMask[j])) ^ (^(data & DataMask[j]));
        end
    end

endmodule
