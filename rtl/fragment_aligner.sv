// Fragment header merge and alignment

module fragment_aligner (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    // Fragment record at the head of the record queue
    input  logic         record_valid,
    input  logic         record_express,
    input  logic [63:0]  record_header,
    input  logic [7:0]   record_words,
    input  logic [7:0]   record_reads,
    input  logic         record_direct,
    input  logic         record_reread,
    input  logic         record_parked,
    input  logic [63:0]  record_residual,
    input  logic [4:0]   record_last_bytes,
    input  logic [15:0]  record_invert_last,
    input  logic [15:0]  record_invert_previous,
    input  logic         record_final,
    output logic         record_done,

    // Buffer words in stream order
    input  logic         data_valid,
    input  logic [127:0] data_word,
    input  logic         data_bad,
    output logic         data_take,

    // Words to the skid buffer
    output logic         out_valid,
    output logic [127:0] out_data,
    output logic [3:0]   out_keep,
    output logic         out_first,
    output logic         out_last,
    output logic [1:0]   out_side,
    input  logic         out_ready,

    // Held bytes of a finished preemptible fragment
    output logic         park_valid,
    output logic [63:0]  park_residual
);

    logic [7:0]  word_index;
    logic [63:0] carry;
    logic        bad_seen;

    // Decide whether this word takes a buffer word
    logic need_data;
    logic last_word;
    logic emit;

    // A fragment that reads its held bytes again takes a buffer word for every egress word
    assign need_data = (record_direct & ~record_reread) ? (word_index != 8'd0) : (word_index < record_reads);
    assign last_word = (word_index == record_words - 8'd1);
    assign emit = record_valid & out_ready & (~need_data | data_valid);
    assign data_take = emit & need_data;
    assign record_done = emit & last_word;

    // Merge the header and shift the payload
    logic [127:0] merged;
    logic [63:0]  carry_next;

    always_comb begin
        carry_next = carry;
        if (record_direct) begin
            if ((word_index == 8'd0) && record_reread) begin
                merged = {record_header, data_word[63:0]};
            end else if ((word_index == 8'd0) && record_parked) begin
                merged = {record_header, park_residual};
            end else if (word_index == 8'd0) begin
                merged = {record_header, record_residual};
            end else begin
                merged = data_word;
            end
        end else begin
            if (word_index == 8'd0) begin
                merged = {record_header, data_word[127:64]};
            end else if (need_data) begin
                merged = {carry, data_word[127:64]};
            end else begin
                merged = {carry, 64'd0};
            end
            if (need_data) begin
                carry_next = data_word[63:0];
            end
        end
    end

    // Clear bytes past the end and invert the tail of a bad frame
    logic [15:0]  byte_keep;
    logic [15:0]  byte_invert;
    logic         invert_enable;
    logic [127:0] shaped;
    logic [3:0]   keep;

    assign invert_enable = record_express & ((need_data & data_bad) | bad_seen);

    always_comb begin
        byte_keep = 16'hFFFF;
        keep = 4'hF;
        if (last_word) begin
            for (int b = 0; b < 16; b++) begin
                byte_keep[15-b] = (5'(b) < record_last_bytes);
            end
            for (int g = 0; g < 4; g++) begin
                keep[3-g] = (5'(4 * g) < record_last_bytes);
            end
        end
        byte_invert = '0;
        if (invert_enable) begin
            if (last_word) begin
                byte_invert = record_invert_last;
            end else if (word_index == record_words - 8'd2) begin
                byte_invert = record_invert_previous;
            end
        end
        for (int b = 0; b < 16; b++) begin
            shaped[8*b +: 8] = (merged[8*b +: 8] & {8{byte_keep[b]}}) ^ {8{byte_invert[b]}};
        end
    end

    assign out_valid = emit;
    assign out_data = shaped;
    assign out_keep = keep;
    assign out_first = (word_index == 8'd0);
    assign out_last = last_word;
    assign out_side = {record_express, record_final};

    // Step through the fragment
    always_ff @(posedge clk) begin
        if (reset) begin
            word_index <= '0;
            bad_seen <= 1'b0;
        end else if (emit) begin
            if (last_word) begin
                word_index <= '0;
                bad_seen <= 1'b0;
            end else begin
                word_index <= word_index + 8'd1;
                bad_seen <= bad_seen | (need_data & data_bad);
            end
        end
    end

    // Carry register
    logic carry_clk;

    clock_gate u_carry_gate (
        .clk       (clk),
        .enable    (data_take),
        .force_on  (reset),
        .scan_en   (scan_en),
        .gated_clk (carry_clk)
    );

    always_ff @(posedge carry_clk) begin
        if (reset) begin
            carry <= '0;
        end else begin
            carry <= carry_next;
        end
    end

    // Park the held bytes of each preemptible fragment
    logic park;
    logic park_clk;

    assign park = record_done & ~record_express;

    clock_gate u_park_gate (
        .clk       (clk),
        .enable    (park),
        .force_on  (reset),
        .scan_en   (scan_en),
        .gated_clk (park_clk)
    );

    always_ff @(posedge park_clk) begin
        if (reset) begin
            park_residual <= '0;
        end else begin
            park_residual <= carry_next;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            park_valid <= 1'b0;
        end else begin
            park_valid <= park;
        end
    end

endmodule
