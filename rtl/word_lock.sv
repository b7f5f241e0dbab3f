// Lane word lock

module word_lock (
    input  logic        clk,
    input  logic        reset,
    input  logic [66:0] previous_piece,
    input  logic [66:0] current_piece,
    output logic [66:0] word,
    output logic        word_locked
);

    logic [6:0]   offset_q;
    logic         slip_blank_q;
    logic [5:0]   good_count_q;
    logic [63:0]  bad_history_q;
    logic [4:0]   bad_count_q;
    logic [137:0] pieces;
    logic [73:0]  coarse;
    logic         header_bad;
    logic [4:0]   bad_count_next;
    logic         lock_lost;

    // Shift by eight bits, then by single bits
    assign pieces = {previous_piece, current_piece, 4'd0};
    assign coarse = pieces[8'd64 - {1'b0, offset_q[6:3], 3'd0} +: 74];

    always_ff @(posedge clk) begin
        word <= coarse[{4'd0, 3'd7 - offset_q[2:0]} +: 67];
    end

    // Check the framing bits
    assign header_bad = ~(word[65] ^ word[64]);

    // Count bad headers in the last 64 words
    assign bad_count_next = bad_count_q + 5'(header_bad) - 5'(bad_history_q[63]);
    assign lock_lost = word_locked & (bad_count_next >= 5'd16);

    always_ff @(posedge clk) begin
        if (reset || !word_locked) begin
            bad_history_q <= '0;
            bad_count_q <= '0;
        end else begin
            bad_history_q <= {bad_history_q[62:0], header_bad};
            bad_count_q <= bad_count_next;
        end
    end

    // Slip one bit per bad header until 64 good in a row
    always_ff @(posedge clk) begin
        if (reset) begin
            offset_q <= '0;
            slip_blank_q <= 1'b0;
            good_count_q <= '0;
            word_locked <= 1'b0;
        end else if (word_locked) begin
            word_locked <= !lock_lost;
        end else if (slip_blank_q) begin
            // Skip the word that was shifted with the old offset
            slip_blank_q <= 1'b0;
        end else if (header_bad) begin
            offset_q <= (offset_q == 7'd66) ? 7'd0 : offset_q + 7'd1;
            slip_blank_q <= 1'b1;
            good_count_q <= '0;
        end else begin
            good_count_q <= good_count_q + 6'd1;
            word_locked <= (good_count_q == 6'd63);
        end
    end

endmodule
