// XGEM egress monitor

`timescale 1ns/1ps

module xgem_egress_monitor #(
    parameter int PORT = 0
) (
    input  logic         clk,
    input  logic [127:0] data,
    input  logic [3:0]   keep,
    input  logic         first,
    input  logic         last,
    input  logic         valid,
    output logic         ready
);

    import tern_dss_bench_pkg::*;

    // Frame decoding state
    bit in_frame;
    int words_expected;
    int words_seen;
    int payload_length;
    int padded_length;
    int port_id;
    bit last_fragment;
    bit express_frame;
    byte unsigned payload[$];

    // Handshake history
    logic held_valid;
    logic held_ready;
    logic [127:0] held_data;
    logic [3:0] held_keep;
    logic held_first;
    logic held_last;

    // Frames cut by a core reset
    int cut_frames;
    bit reset_cut;
    bit first_due;

    // Throughput counts
    longint counted_cycles;
    longint counted_words;
    longint words_sent;
    bit ready_state;

    initial begin
        ready = 0;
        in_frame = 0;
        held_valid = 0;
        held_ready = 0;
        counted_cycles = 0;
        counted_words = 0;
        words_sent = 0;
        ready_state = 0;
        express_frame = 0;
        port_id = 0;
        words_expected = 0;
        words_seen = 0;
        payload_length = 0;
        padded_length = 0;
        last_fragment = 0;
        cut_frames = 0;
        reset_cut = 0;
        first_due = 0;
    end

    // Restart counting for a measured window
    function automatic void clear_counts();
        counted_cycles = 0;
        counted_words = 0;
    endfunction

    // Note a core reset, after which the next word must open a frame
    // A cut frame stays open until the next header, as in a framer that sees only the pins.
    function automatic void core_reset();
        reset_cut = reset_cut | in_frame;
        first_due = 1;
        express_frame = 0;
    endfunction

    // Drop a frame whose next header arrives before its last word
    function automatic void drop_cut_frame();
        if (!reset_cut) begin
            fail($sformatf("port %0d first inside a frame", PORT));
        end else begin
            cut_frames++;
            note($sformatf("port %0d dropped a frame cut by the core reset after %0d of %0d words", PORT,
                           words_seen, words_expected));
        end
        in_frame = 0;
        payload.delete();
    endfunction

    // Decode a header word
    function automatic void take_header();
        logic [63:0] header;
        logic [12:0] hec;
        header = data[127:64];
        hec = xgem_hec(header);
        if (header[12:0] != hec) begin
            fail($sformatf("port %0d header %h has HEC %h, expected %h", PORT, header, header[12:0], hec));
        end
        if (header[49:48] != 2'b00 || header[31:14] != '0) begin
            fail($sformatf("port %0d header %h has key index or options set", PORT, header));
        end
        payload_length = int'(header[63:50]);
        port_id = int'(header[47:32]);
        last_fragment = header[13];
        padded_length = (payload_length + 3) / 4 * 4;
        words_expected = (8 + padded_length + 15) / 16;
        words_seen = 0;
        payload.delete();
        in_frame = 1;
        express_frame = header[47:44] == EXPRESS_PORT_ID_PREFIX;
        board.header(PORT, port_id);
    endfunction

    // Collect the bytes of one word
    function automatic void take_bytes(int first_byte);
        int position;
        int wanted_keep;
        int bytes_in_word;
        for (int byte_number = first_byte; byte_number < 16; byte_number++) begin
            position = words_seen * 16 + byte_number - 8;
            if (position < payload_length) begin
                payload.push_back(data[127 - byte_number * 8 -: 8]);
            end else if (position < padded_length && data[127 - byte_number * 8 -: 8] != 8'h00) begin
                fail($sformatf("port %0d padding byte %0d is %h", PORT, position, data[127 - byte_number * 8 -: 8]));
            end
        end
        words_seen++;

        // Check the word's flags
        if (words_seen < words_expected) begin
            if (last) begin
                fail($sformatf("port %0d last on word %0d of %0d", PORT, words_seen, words_expected));
            end
            if (keep != 4'hF) begin
                fail($sformatf("port %0d keep %h on an inner word", PORT, keep));
            end
        end else begin
            bytes_in_word = 8 + padded_length - (words_expected - 1) * 16;
            wanted_keep = (15 << (4 - bytes_in_word / 4)) & 15;
            if (!last) begin
                fail($sformatf("port %0d missing last on word %0d", PORT, words_seen));
            end
            if (keep != 4'(wanted_keep)) begin
                fail($sformatf("port %0d keep %h on the last word, expected %h", PORT, keep, 4'(wanted_keep)));
            end
            in_frame = 0;
            express_frame = 0;
            board.fragment(PORT, port_id, last_fragment, payload);
        end
    endfunction

    // Check and take the word on the pins
    always @(posedge clk) begin
        bit counted;

        // Judge no output before the first core reset has acted
        if (!core_reset_seen) begin
            held_valid = 0;
        end else begin

            // Hold data while valid waits for ready
            if (held_valid && !held_ready && !core_in_reset && !core_reset_pin) begin
                if (!valid) begin
                    fail($sformatf("port %0d dropped valid before ready", PORT));
                end else if (data != held_data || keep != held_keep || first != held_first || last != held_last) begin
                    fail($sformatf("port %0d changed a word before ready", PORT));
                end
            end
            held_valid = valid;
            held_ready = ready;
            held_data = data;
            held_keep = keep;
            held_first = first;
            held_last = last;
            if (!ready) begin
                board.last_ready_low[PORT] = cycle;
            end

            // Count throughput while a whole frame waits for this port
            counted = ready && board.eligible[PORT] > 0
                      && !(express_frame && !board.express_available(PORT, port_id));
            if (counted) begin
                counted_cycles++;
                if (valid) begin
                    counted_words++;
                end
            end

            // Keep the pins quiet in reset
            if (core_in_reset) begin
                if (valid) begin
                    fail($sformatf("port %0d valid during core reset", PORT));
                end
            end else if (valid && ready) begin
                words_sent++;
                if (first_due && !first) begin
                    fail($sformatf("port %0d word without first after a core reset", PORT));
                end
                first_due = 0;
                if (first && in_frame) begin
                    drop_cut_frame();
                end
                reset_cut = 0;
                if (!in_frame) begin
                    if (!first) begin
                        fail($sformatf("port %0d word without first outside a frame", PORT));
                    end else begin
                        take_header();
                        take_bytes(8);
                    end
                end else begin
                    take_bytes(0);
                end
            end

            // Drive the next ready
            case (ready_mode[PORT])
                READY_NEVER: ready_state = 0;
                READY_RANDOM: ready_state = random.chance(500);
                READY_BACKLOG: begin
                    if (board.eligible[PORT] >= ready_high_level[PORT]) begin
                        ready_state = 1;
                    end else if (board.eligible[PORT] <= ready_low_level[PORT]) begin
                        ready_state = 0;
                    end
                end
                default: ready_state = 1;
            endcase
            ready <= ready_state && !random.chance(ready_drop_per_mille[PORT]);
        end
    end

endmodule
