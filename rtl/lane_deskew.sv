// Lane deskew

module lane_deskew (
    input  logic         clk,
    input  logic         scan_en,
    input  logic [3:0]   lane_reset,
    input  logic [5:0]   write_pointer_gray0,
    input  logic [5:0]   write_pointer_gray1,
    input  logic [5:0]   write_pointer_gray2,
    input  logic [5:0]   write_pointer_gray3,
    output logic [5:0]   read_pointer_gray0,
    output logic [5:0]   read_pointer_gray1,
    output logic [5:0]   read_pointer_gray2,
    output logic [5:0]   read_pointer_gray3,
    output logic [4:0]   read_address0,
    output logic [4:0]   read_address1,
    output logic [4:0]   read_address2,
    output logic [4:0]   read_address3,
    output logic         read_enable0,
    output logic         read_enable1,
    output logic         read_enable2,
    output logic         read_enable3,
    // Bits 91:69 of a buffer entry are written as zero and never read
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [91:0]  read_data0,
    input  logic [91:0]  read_data1,
    input  logic [91:0]  read_data2,
    input  logic [91:0]  read_data3,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic         group_valid,
    output logic [255:0] group_data,
    output logic [3:0]   group_control,
    output logic [3:0]   group_error,
    input  logic         group_ready,
    output logic         aligned,
    output logic [3:0]   lane_lost,
    output logic         realign_pulse
);

    // Lane arrays
    logic [5:0]  write_pointer_gray [4];
    logic [5:0]  read_pointer_gray [4];
    logic [4:0]  read_address [4];
    logic [3:0]  read_enable;
    logic [68:0] read_data [4];

    assign write_pointer_gray[0] = write_pointer_gray0;
    assign write_pointer_gray[1] = write_pointer_gray1;
    assign write_pointer_gray[2] = write_pointer_gray2;
    assign write_pointer_gray[3] = write_pointer_gray3;
    assign read_pointer_gray0 = read_pointer_gray[0];
    assign read_pointer_gray1 = read_pointer_gray[1];
    assign read_pointer_gray2 = read_pointer_gray[2];
    assign read_pointer_gray3 = read_pointer_gray[3];
    assign read_address0 = read_address[0];
    assign read_address1 = read_address[1];
    assign read_address2 = read_address[2];
    assign read_address3 = read_address[3];
    assign read_enable0 = read_enable[0];
    assign read_enable1 = read_enable[1];
    assign read_enable2 = read_enable[2];
    assign read_enable3 = read_enable[3];
    assign read_data[0] = read_data0[68:0];
    assign read_data[1] = read_data1[68:0];
    assign read_data[2] = read_data2[68:0];
    assign read_data[3] = read_data3[68:0];

    logic        any_lane_reset;
    logic [3:0]  pop;
    logic [3:0]  head_valid;
    logic [68:0] head [4];
    logic [3:0]  window_passed;
    logic [3:0]  lost_now;

    assign any_lane_reset = |lane_reset;

    // Read side of each lane
    for (genvar lane = 0; lane < 4; lane++) begin : lane_read

        // Synchronise the write pointer
        logic [5:0] write_pointer_sync;
        logic [5:0] write_pointer_binary;

        for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : write_pointer_sync_bit
            sync_bit u_write_pointer_sync (
                .clk      (clk),
                .reset    (lane_reset[lane]),
                .data_in  (write_pointer_gray[lane][bit_index]),
                .data_out (write_pointer_sync[bit_index])
            );
        end

        gray_to_binary #(
            .WIDTH (6)
        ) u_write_pointer_decode (
            .gray   (write_pointer_sync),
            .binary (write_pointer_binary)
        );

        logic [5:0] write_pointer_q;

        always_ff @(posedge clk) begin
            if (lane_reset[lane]) begin
                write_pointer_q <= '0;
            end else begin
                write_pointer_q <= write_pointer_binary;
            end
        end

        // Issue a read whenever the buffer output register will be free
        logic [5:0] read_pointer_q;
        logic [5:0] read_pointer_step;
        logic [5:0] read_pointer_step_gray;
        logic       fetched_q;
        logic       move;
        logic       issue;

        assign read_pointer_step = read_pointer_q + 6'd1;
        assign read_pointer_step_gray = read_pointer_step ^ (read_pointer_step >> 1);
        assign move = fetched_q & (!head_valid[lane] | pop[lane]);
        assign issue = (write_pointer_q != read_pointer_q) & (!fetched_q | move);
        assign read_address[lane] = read_pointer_q[4:0];
        assign read_enable[lane] = issue;

        always_ff @(posedge clk) begin
            if (lane_reset[lane]) begin
                read_pointer_q <= '0;
                read_pointer_gray[lane] <= '0;
                fetched_q <= 1'b0;
                head_valid[lane] <= 1'b0;
            end else begin
                if (issue) begin
                    read_pointer_q <= read_pointer_step;
                    read_pointer_gray[lane] <= read_pointer_step_gray;
                end
                fetched_q <= issue | (fetched_q & !move);
                head_valid[lane] <= move | (head_valid[lane] & !pop[lane]);
            end
        end

        // Compare the words behind the head with the skew window
        logic [5:0] occupancy;
        logic       window_passed_q;

        assign occupancy = write_pointer_q - read_pointer_q;

        always_ff @(posedge clk) begin
            if (lane_reset[lane]) begin
                window_passed_q <= 1'b0;
            end else begin
                window_passed_q <= (occupancy >= 6'd16) | ((occupancy == 6'd15) & fetched_q);
            end
        end

        assign window_passed[lane] = window_passed_q;

        // Gate the head register
        logic gated_clk;

        clock_gate u_head_gate (
            .clk       (clk),
            .enable    (move),
            .force_on  (lane_reset[lane]),
            .scan_en   (scan_en),
            .gated_clk (gated_clk)
        );

        // Take the word from the buffer output register
        logic [4:0]  head_flags_q;
        logic [63:0] head_payload_q;

        always_ff @(posedge gated_clk) begin
            if (lane_reset[lane]) begin
                head_flags_q <= '0;
            end else begin
                head_flags_q <= read_data[lane][68:64];
            end
        end

        always_ff @(posedge gated_clk) begin
            head_payload_q <= read_data[lane][63:0];
        end

        assign head[lane] = {head_flags_q, head_payload_q};

        // Count cycles without a word while aligned
        logic [5:0] silent_count_q;

        assign lost_now[lane] = aligned & !head_valid[lane] & (silent_count_q == 6'd63);

        always_ff @(posedge clk) begin
            if (lane_reset[lane] || !aligned || head_valid[lane]) begin
                silent_count_q <= '0;
            end else begin
                silent_count_q <= silent_count_q + 6'd1;
            end
        end

    end

    // Classify the four heads
    logic [3:0] head_sync;
    logic [3:0] head_skip;
    logic [3:0] head_gap;
    logic       all_clean;
    logic       all_sync;
    logic       any_sync;
    logic       misaligned;
    logic       align_now;

    for (genvar lane = 0; lane < 4; lane++) begin : head_flags
        assign head_sync[lane] = head_valid[lane] & head[lane][65];
        assign head_skip[lane] = head_valid[lane] & head[lane][66];
        assign head_gap[lane] = head_valid[lane] & head[lane][67];
    end

    assign all_clean = (&head_valid) & !(|head_skip);
    assign all_sync = &head_sync;
    assign any_sync = |head_sync;

    // Realign when a lane resumes after a gap, even if its sync word matches
    assign misaligned = aligned & all_clean & any_sync & (!all_sync | (|head_gap));
    assign align_now = !aligned & all_sync;

    // Offer a group of four data or control words
    assign group_valid = aligned & all_clean & !any_sync;

    for (genvar lane = 0; lane < 4; lane++) begin : group_words
        assign group_data[64*lane+63:64*lane] = head[lane][63:0];
        assign group_control[lane] = head[lane][64];
        assign group_error[lane] = head[lane][68];
    end

    // Pop the heads
    always_comb begin
        if (aligned) begin
            // Drop skip words lane by lane, so that a lane with a faster clock can carry extra ones
            pop = head_skip | {4{all_sync & !(|head_gap)}} | {4{group_valid & group_ready}};
        end else begin
            // Discard up to a sync word and hold it for the skew window
            pop = head_valid & (~head_sync | (window_passed & {4{!all_sync}}));
            pop = pop | {4{all_sync}};
        end
    end

    // Track alignment
    logic aligned_next;

    always_comb begin
        if (any_lane_reset) begin
            aligned_next = 1'b0;
        end else if (aligned) begin
            aligned_next = !misaligned & !(|lost_now);
        end else begin
            aligned_next = align_now;
        end
    end

    always_ff @(posedge clk) begin
        aligned <= aligned_next;
        realign_pulse <= aligned & !aligned_next;
    end

    // Mark silent lanes until the next alignment
    always_ff @(posedge clk) begin
        for (int lane = 0; lane < 4; lane++) begin
            if (lane_reset[lane] || align_now) begin
                lane_lost[lane] <= 1'b0;
            end else if (lost_now[lane]) begin
                lane_lost[lane] <= 1'b1;
            end
        end
    end

endmodule
