// Interlaken lane source

`timescale 1ns/1ps

module interlaken_lane_source #(
    parameter int LANE = 0
) (
    input  logic        clk,
    output logic [66:0] data
);

    import tern_dss_bench_pkg::*;

    logic [57:0] scrambler;
    logic [66:0] previous;
    int position;
    int filler;
    int offset;
    bit running;
    bit repeated;

    initial begin
        data = '0;
        previous = '0;
        running = 0;
        scrambler = 58'h1;
        position = 0;
        filler = 0;
        offset = 0;
        repeated = 0;
    end

    // Words this lane has sent ahead of the slowest lane, its injected skew aside
    function automatic longint lead();
        longint lowest;
        lowest = lane_sent[0] + longint'(lane_skew[0]);
        for (int lane = 1; lane < LANES; lane++) begin
            if (lane_sent[lane] + longint'(lane_skew[lane]) < lowest) begin
                lowest = lane_sent[lane] + longint'(lane_skew[lane]);
            end
        end
        return lane_sent[LANE] + longint'(lane_skew[LANE]) - lowest;
    endfunction

    // Scramble a payload with the running state, MSB first
    function automatic logic [63:0] scramble(logic [63:0] payload);
        logic [63:0] result;
        logic key;
        for (int bit_index = 63; bit_index >= 0; bit_index--) begin
            key = scrambler[57] ^ scrambler[38];
            result[bit_index] = payload[bit_index] ^ key;
            scrambler = {scrambler[56:0], key};
        end
        return result;
    endfunction

    // Build the next word of the metaframe
    function automatic logic [66:0] next_word();
        logic [63:0] payload;
        logic [63:0] noise;
        logic [1:0] framing;
        logic [64:0] stream_word;
        bit scrambled;
        bit invert;

        // Send filler words ahead of the first metaframe to skew the lane
        if (filler > 0) begin
            filler--;
            return {1'b0, 2'b01, random.next64()};
        end

        // Pick the word for this metaframe position
        framing = 2'b10;
        scrambled = 1;
        if (position == 0) begin
            payload = 64'h78F6_78F6_78F6_78F6;
            scrambled = 0;
        end else if (position == 1) begin
            payload = {6'b001010, scrambler};
            scrambled = 0;
        end else if (position == 2) begin
            payload = 64'h1E00_0000_0000_0000;
            repeated = 0;
        end else if (position == 3 && !repeated && lead() >= 2) begin

            // Repeat the skip word once on a lane two or more words ahead, taking no position
            payload = 64'h1E00_0000_0000_0000;
            repeated = 1;
            position--;
        end else if (position == metaframe_length - 1) begin
            noise = random.next64();
            payload = {6'b011001, noise[57:0]};
        end else begin
            stream_word = stream.pop(LANE);
            framing = stream_word[64] ? 2'b10 : 2'b01;
            payload = stream_word[63:0];
        end
        position = (position + 1) % metaframe_length;

        // Scramble, then invert at random
        if (scrambled) begin
            payload = scramble(payload);
        end
        invert = random.chance(500);
        if (invert) begin
            payload = ~payload;
        end

        // Break the framing bits when a test asks for bad headers
        if (lane_bad_headers[LANE] > 0) begin
            lane_bad_headers[LANE]--;
            framing = {framing[0], framing[0]};
        end
        return {invert, framing, payload};
    endfunction

    // Chop the bit stream into pieces at the lane's bit offset
    always @(posedge clk) begin
        logic [66:0] word;
        logic [133:0] window;
        if (!running && stream != null) begin
            running = 1;
            scrambler = lane_seed[LANE][57:0];
            if (scrambler == '0) begin
                scrambler = 58'h1;
            end
            filler = lane_skew[LANE];
            offset = lane_offset[LANE];
            position = 0;
        end
        if (running) begin

            // Skip the words that went by while the recovered clock was stopped
            while (lane_catch_up[LANE] > 0) begin
                void'(next_word());
                lane_catch_up[LANE]--;
            end
            word = next_word();
            window = {previous, word};
            data <= window[133 - offset -: 67];
            previous = word;
            if (lane_counting) begin
                lane_offered[LANE]++;
            end
        end
    end

endmodule
