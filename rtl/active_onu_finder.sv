// Active ONU finder

module active_onu_finder (
    input  logic         clk,
    input  logic         reset,
    input  logic [255:0] active,
    input  logic [7:0]   start_onu,
    output logic         result_valid,
    output logic         result_found,
    output logic [7:0]   result_onu,
    output logic [7:0]   result_start
);

    logic [15:0] group_above_q;
    logic [15:0] group_any_q;
    logic [7:0]  first_start_q;
    logic        first_valid_q;
    logic [3:0]  group_q;
    logic [15:0] group_bits_q;
    logic        group_wrapped_q;
    logic        group_found_q;
    logic [7:0]  second_start_q;
    logic        second_valid_q;

    // Group the active ONUs above the start and in all
    logic [255:0] candidates;
    logic [255:0] above;
    logic [15:0]  group_above;
    logic [15:0]  group_any;

    always_comb begin
        for (int i = 0; i < 256; i++) begin
            above[i] = (i > int'(start_onu));
            candidates[i] = active[i] & (i != int'(start_onu));
        end
        for (int g = 0; g < 16; g++) begin
            group_above[g] = |(candidates[g*16 +: 16] & above[g*16 +: 16]);
            group_any[g] = |candidates[g*16 +: 16];
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            group_above_q <= '0;
            group_any_q <= '0;
            first_start_q <= '0;
            first_valid_q <= 1'b0;
        end else begin
            group_above_q <= group_above;
            group_any_q <= group_any;
            first_start_q <= start_onu;
            first_valid_q <= 1'b1;
        end
    end

    // Pick the first group, wrapping past 255
    logic [3:0] group_pick;
    logic       group_wrapped;

    always_comb begin
        group_pick = '0;
        group_wrapped = ~|group_above_q;
        for (int g = 15; g >= 0; g--) begin
            if (group_wrapped ? group_any_q[g] : group_above_q[g]) begin
                group_pick = 4'(g);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            group_q <= '0;
            group_bits_q <= '0;
            group_wrapped_q <= 1'b0;
            group_found_q <= 1'b0;
            second_start_q <= '0;
            second_valid_q <= 1'b0;
        end else begin
            group_q <= group_pick;
            group_bits_q <= active[group_pick*16 +: 16];
            group_wrapped_q <= group_wrapped;
            group_found_q <= |group_any_q;
            second_start_q <= first_start_q;
            second_valid_q <= first_valid_q;
        end
    end

    // Find the first ONU inside the group
    logic [15:0] group_bits;
    logic [3:0]  bit_pick;
    logic        bit_found;

    always_comb begin
        for (int i = 0; i < 16; i++) begin
            group_bits[i] = group_bits_q[i] & ({group_q, 4'(i)} != second_start_q);
            if (group_q == second_start_q[7:4]) begin
                if (group_wrapped_q) begin
                    group_bits[i] = group_bits[i] & (4'(i) < second_start_q[3:0]);
                end else begin
                    group_bits[i] = group_bits[i] & (4'(i) > second_start_q[3:0]);
                end
            end
        end
        bit_pick = '0;
        for (int i = 15; i >= 0; i--) begin
            if (group_bits[i]) begin
                bit_pick = 4'(i);
            end
        end
        bit_found = |group_bits;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            result_valid <= 1'b0;
            result_found <= 1'b0;
            result_onu <= '0;
            result_start <= '0;
        end else begin
            result_valid <= second_valid_q;
            result_found <= group_found_q & bit_found;
            result_onu <= {group_q, bit_pick};
            result_start <= second_start_q;
        end
    end

endmodule
