// Fragment engine

module fragment_engine #(
    parameter logic PORT = 1'b0
) (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    // Offers from the port scheduler
    input  logic         express_pending,
    input  logic         express_offer_valid,
    input  logic [4:0]   express_offer_queue,
    input  logic [7:0]   express_offer_first,
    input  logic [11:0]  express_offer_length,
    input  logic [15:0]  express_offer_port_id,
    input  logic         express_offer_ended,
    input  logic         express_offer_bad,
    input  logic [7:0]   express_offer_words,
    input  logic         drr_offer_valid,
    input  logic [7:0]   drr_offer_onu,
    input  logic [7:0]   drr_offer_head,

    // Takes and commits to the port scheduler
    output logic         express_take,
    output logic [4:0]   express_take_queue,
    output logic [7:0]   express_received_words,
    output logic         commit_valid,
    output logic [6:0]   commit_bytes,
    output logic         commit_final,
    output logic [7:0]   commit_last_cell,
    output logic         release_valid,
    output logic [7:0]   release_cell,

    // Burst unit writes and express status
    input  logic         write_valid,
    input  logic         write_ready,
    input  logic         write_express,
    input  logic [6:0]   write_index,
    input  logic [7:0]   write_cell,
    input  logic [7:0]   express_written,
    input  logic         express_push_valid,
    input  logic         express_push_port,
    input  logic         express_cell_valid,
    input  logic [7:0]   express_cell,
    input  logic         express_end_valid,
    input  logic         express_end_bad,

    // Packet buffer read port
    output logic         read_valid,
    output logic [7:0]   read_cell,
    output logic [2:0]   read_bank,
    output logic         read_second_valid,
    output logic [7:0]   read_second_cell,
    output logic [2:0]   read_second_bank,
    input  logic         read_grant,
    input  logic         read_second_grant,
    input  logic         read_data_valid,
    input  logic [127:0] read_data,
    input  logic         read_second_data_valid,
    input  logic [127:0] read_second_data,

    // Cell list ports
    output logic         engine_link_read_valid,
    output logic [7:0]   engine_link_read_cell,
    input  logic         engine_link_read_ack,
    input  logic         engine_link_data_valid,
    input  logic [7:0]   engine_link_next,
    output logic         engine_info_read_valid,
    output logic [7:0]   engine_info_read_cell,
    input  logic         engine_info_read_ack,
    input  logic         engine_info_data_valid,
    // Preemptible frames are never bad, so the low information bits go unread
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0]  engine_info_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic         free_valid,
    output logic [7:0]   free_cell,

    // Egress pins
    output logic [127:0] eg_data,
    output logic [3:0]   eg_keep,
    output logic         eg_first,
    output logic         eg_last,
    output logic         eg_valid,
    input  logic         eg_ready,

    // Status
    output logic [7:0]   express_latency_max,
    output logic         count_egress_frames,
    output logic         count_egress_fragments
);

    // Most words a choice may find ahead of its header
    localparam logic [8:0] WINDOW_WORDS = 9'd4;

    // Signals used ahead of their logic
    logic info_arrives;
    logic prepare_link_arrives;
    logic prepare_link_request;
    logic select_fetch_arrives;

    // Express frame in reception

    logic       tracker_valid;
    logic [7:0] tracker_first;
    logic       tracker_start;
    logic [7:0] tracker_accepted;
    logic [7:0] tracker_written;
    logic       tracker_written_start;
    logic       tracker_ended;
    logic       tracker_bad;
    logic [4:0] tracker_cell_count;
    logic [7:0] tracker_cells [16];

    express_tracker u_tracker (
        .clk                 (clk),
        .reset               (reset),
        .scan_en             (scan_en),
        .write_valid         (write_valid),
        .write_ready         (write_ready),
        .write_express       (write_express),
        .write_index         (write_index),
        .write_cell          (write_cell),
        .express_written     (express_written),
        .express_cell_valid  (express_cell_valid),
        .express_cell        (express_cell),
        .express_end_valid   (express_end_valid),
        .express_end_bad     (express_end_bad),
        .frame_valid         (tracker_valid),
        .frame_first         (tracker_first),
        .frame_start         (tracker_start),
        .frame_accepted      (tracker_accepted),
        .frame_accepted_now  (express_received_words),
        .frame_written       (tracker_written),
        .frame_written_start (tracker_written_start),
        .frame_ended         (tracker_ended),
        .frame_bad           (tracker_bad),
        .frame_cell_count    (tracker_cell_count),
        .frame_cells         (tracker_cells)
    );

    // Context memory

    logic         context_enable;
    logic         context_write;
    logic [7:0]   context_address;
    logic [127:0] context_write_data;
    // The top 32 bits and bit 0 of an entry are reserved
    /* verilator lint_off UNUSEDSIGNAL */
    logic [127:0] context_read_data;
    /* verilator lint_on UNUSEDSIGNAL */
    logic         writeback_valid;
    logic [7:0]   writeback_onu;
    logic [127:0] writeback_data;
    logic         context_read_start;

    // Give the parked state write priority over a prefetch read
    always_comb begin
        context_enable = writeback_valid | context_read_start;
        context_write = writeback_valid;
        context_address = writeback_valid ? writeback_onu : drr_offer_onu;
        context_write_data = writeback_data;
    end

    sram_256x128 u_context (
        .clk          (clk),
        .chip_enable  (context_enable),
        .write_enable (context_write),
        .address      (context_address),
        .write_data   (context_write_data),
        .read_data    (context_read_data)
    );

    // Mark which entries hold a suspended frame, since the memory survives a reset
    logic [255:0] context_live;
    logic         context_live_clk;

    clock_gate u_context_live_gate (
        .clk       (clk),
        .enable    (writeback_valid),
        .force_on  (reset),
        .scan_en   (scan_en),
        .gated_clk (context_live_clk)
    );

    always_ff @(posedge context_live_clk) begin
        if (reset) begin
            context_live <= '0;
        end else begin
            context_live[writeback_onu] <= writeback_data[31];
        end
    end

    // List the ONUs whose parked state has not landed yet
    logic [7:0] pending_onu [8];
    logic [7:0] pending_valid;
    logic       pending_push;
    logic [7:0] pending_push_onu;
    logic       pending_hit;

    always_comb begin
        pending_hit = 1'b0;
        for (int i = 0; i < 8; i++) begin
            if (pending_valid[i] && (pending_onu[i] == drr_offer_onu)) begin
                pending_hit = 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            pending_valid <= '0;
            for (int i = 0; i < 8; i++) begin
                pending_onu[i] <= '0;
            end
        end else begin
            if (writeback_valid) begin
                for (int i = 0; i < 7; i++) begin
                    pending_onu[i] <= pending_onu[i+1];
                    pending_valid[i] <= pending_valid[i+1];
                end
                pending_valid[7] <= 1'b0;
            end
            if (pending_push) begin
                for (int i = 0; i < 8; i++) begin
                    if (writeback_valid ? (pending_valid[i] && ((i == 7) || !pending_valid[i+1]))
                                        : (!pending_valid[i] && ((i == 0) || pending_valid[i-1]))) begin
                        pending_onu[i] <= pending_push_onu;
                        pending_valid[i] <= 1'b1;
                    end
                end
                if (writeback_valid && !pending_valid[0]) begin
                    pending_onu[0] <= pending_push_onu;
                    pending_valid[0] <= 1'b1;
                end
            end
        end
    end

    // Preparation of preemptible fragments

    typedef enum logic [1:0] {
        PREPARE_IDLE,
        PREPARE_CONTEXT,
        PREPARE_GATHER
    } prepare_state_t;

    prepare_state_t prepare_state;
    logic [7:0]  prepare_onu;
    logic [7:0]  prepare_head;
    logic        prepare_live;
    logic [7:0]  prepare_cell;
    logic [6:0]  prepare_index;
    logic [10:0] prepare_sent;
    logic        prepare_residual_held;
    logic        prepare_parked;
    logic [63:0] prepare_residual;
    logic        prepare_info_valid;
    logic        prepare_info_wanted;
    logic [11:0] prepare_length;
    logic [15:0] prepare_port_id;
    logic        prepare_link_valid;
    logic        prepare_link_wanted;
    logic [7:0]  prepare_link;

    // Latest committed fragment, forwarded to the next fragment of its ONU
    logic        recent_valid;
    logic [7:0]  recent_onu;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] recent_position;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [11:0] recent_length;
    logic [15:0] recent_port_id;

    // Candidate queue
    localparam int CANDIDATE_BITS = 184;

    logic [CANDIDATE_BITS-1:0] candidate [2];
    logic [1:0]                candidate_count;
    logic                      candidate_push;
    logic                      candidate_pop;
    logic [CANDIDATE_BITS-1:0] candidate_new;

    // Start preparing when the offer is fresh and a slot is free
    logic prepare_start;
    logic prepare_forward;
    logic commit_blind;

    assign commit_blind = commit_valid;
    assign prepare_forward = recent_valid & (recent_onu == drr_offer_onu);
    assign prepare_start = (prepare_state == PREPARE_IDLE) & drr_offer_valid & ~commit_blind
                         & (candidate_count != 2'd2) & (prepare_forward | (~pending_hit & ~writeback_valid));
    assign context_read_start = prepare_start & ~prepare_forward;

    // Work out the fragment from the gathered state
    logic [11:0] fragment_remaining;
    logic        fragment_final;
    logic [6:0]  fragment_payload;
    logic [6:0]  fragment_from_reads;
    logic [3:0]  fragment_reads;
    logic [3:0]  fragment_words;
    logic [6:0]  fragment_last_index;
    logic [7:0]  fragment_cell_first;
    logic [7:0]  fragment_last_cell;
    logic [6:0]  fragment_index_after;
    logic [10:0] fragment_sent_after;
    logic [3:0]  fragment_left_after;
    logic [3:0]  fragment_last_read;
    logic [3:0]  fragment_index_before;
    logic [31:0] fragment_position;
    logic        prepare_ready;

    // Use the information and the link in the cycle they arrive
    logic [11:0] gathered_length;
    logic [15:0] gathered_port_id;
    logic [7:0]  gathered_link;

    assign gathered_length = info_arrives ? engine_info_data[15:4] : prepare_length;
    assign gathered_port_id = info_arrives ? engine_info_data[31:16] : prepare_port_id;
    assign gathered_link = prepare_link_arrives ? engine_link_next : prepare_link;

    always_comb begin
        fragment_remaining = gathered_length - {1'b0, prepare_sent};
        fragment_final = (fragment_remaining <= 12'd120);
        fragment_payload = fragment_final ? fragment_remaining[6:0] : 7'd120;
        if (prepare_residual_held) begin
            fragment_from_reads = (fragment_payload > 7'd8) ? (fragment_payload - 7'd8) : 7'd0;
        end else begin
            fragment_from_reads = fragment_payload;
        end
        fragment_reads = 4'((8'(fragment_from_reads) + 8'd15) >> 4);
        fragment_words = 4'((8'(fragment_payload) + 8'd23) >> 4);
        fragment_last_index = 7'(((13'(gathered_length) + 13'd15) >> 4) - 13'd1);

        // Find the cells of the first and last reads
        fragment_index_before = 4'((prepare_index - 7'd1) >> 3);
        fragment_last_read = 4'((prepare_index + 7'(fragment_reads) - 7'd1) >> 3);
        if ((prepare_index != 7'd0) && (prepare_index[2:0] == 3'd0)) begin
            fragment_cell_first = gathered_link;
        end else begin
            fragment_cell_first = prepare_cell;
        end
        if ((fragment_reads == 4'd0) || (prepare_index == 7'd0)
            || (fragment_last_read == fragment_index_before)) begin
            fragment_last_cell = prepare_cell;
        end else begin
            fragment_last_cell = gathered_link;
        end

        // Position after the fragment
        fragment_index_after = prepare_index + 7'(fragment_reads);
        fragment_sent_after = prepare_sent + 11'(fragment_payload);
        fragment_left_after = 4'((prepare_residual_held ? 8'd8 : 8'd0) + {fragment_reads, 4'd0} - 8'(fragment_payload));
        fragment_position = {~fragment_final, fragment_last_cell, fragment_index_after,
                             fragment_sent_after, fragment_left_after, 1'b0};

        prepare_ready = (prepare_state == PREPARE_GATHER) & (prepare_info_valid | info_arrives)
                      & (prepare_link_valid | prepare_link_arrives | (prepare_index == 7'd0));
    end

    assign candidate_push = prepare_ready;
    assign candidate_new = {prepare_onu, prepare_head, prepare_cell, fragment_cell_first, gathered_link,
                            prepare_index, fragment_reads, fragment_words, fragment_payload,
                            prepare_residual_held, prepare_parked, prepare_residual, fragment_final,
                            fragment_last_index, gathered_port_id, fragment_position};

    // Step the preparation
    always_ff @(posedge clk) begin
        if (reset) begin
            prepare_state <= PREPARE_IDLE;
            prepare_live <= 1'b0;
        end else begin
            case (prepare_state)
                PREPARE_IDLE: begin
                    if (prepare_start) begin
                        if (prepare_forward) begin
                            prepare_state <= PREPARE_GATHER;
                        end else begin
                            prepare_state <= PREPARE_CONTEXT;
                        end
                        prepare_live <= context_live[drr_offer_onu];
                    end
                end
                PREPARE_CONTEXT: begin
                    prepare_state <= PREPARE_GATHER;
                end
                default: begin
                    if (prepare_ready) begin
                        prepare_state <= PREPARE_IDLE;
                    end
                end
            endcase
        end
    end

    // Preparation registers
    logic prepare_clk;
    logic prepare_enable;

    assign prepare_enable = prepare_start | (prepare_state == PREPARE_CONTEXT) | info_arrives | prepare_link_arrives;

    clock_gate u_prepare_gate (
        .clk       (clk),
        .enable    (prepare_enable),
        .force_on  (reset),
        .scan_en   (scan_en),
        .gated_clk (prepare_clk)
    );

    always_ff @(posedge prepare_clk) begin
        if (reset) begin
            prepare_onu <= '0;
            prepare_head <= '0;
            prepare_cell <= '0;
            prepare_index <= '0;
            prepare_sent <= '0;
            prepare_residual_held <= 1'b0;
            prepare_parked <= 1'b0;
            prepare_residual <= '0;
            prepare_length <= '0;
            prepare_port_id <= '0;
            prepare_link <= '0;
        end else begin
            if (prepare_start) begin
                prepare_onu <= drr_offer_onu;
                prepare_head <= drr_offer_head;
                prepare_residual <= '0;
                if (prepare_forward && recent_position[31]) begin
                    prepare_cell <= recent_position[30:23];
                    prepare_index <= recent_position[22:16];
                    prepare_sent <= recent_position[15:5];
                    prepare_residual_held <= (recent_position[4:1] != 4'd0);
                    prepare_parked <= 1'b1;
                    prepare_length <= recent_length;
                    prepare_port_id <= recent_port_id;
                end else begin
                    prepare_cell <= drr_offer_head;
                    prepare_index <= '0;
                    prepare_sent <= '0;
                    prepare_residual_held <= 1'b0;
                    prepare_parked <= 1'b0;
                end
            end

            // Resume from the context memory
            if ((prepare_state == PREPARE_CONTEXT) && prepare_live && context_read_data[31]) begin
                prepare_cell <= context_read_data[30:23];
                prepare_index <= context_read_data[22:16];
                prepare_sent <= context_read_data[15:5];
                prepare_residual_held <= (context_read_data[4:1] != 4'd0);
                prepare_residual <= context_read_data[95:32];
            end

            if (info_arrives) begin
                prepare_length <= engine_info_data[15:4];
                prepare_port_id <= engine_info_data[31:16];
            end
            if (prepare_link_arrives) begin
                prepare_link <= engine_link_next;
            end
        end
    end

    // Information and link requests of the preparation
    logic info_waiting;

    always_ff @(posedge clk) begin
        if (reset) begin
            prepare_info_valid <= 1'b0;
            prepare_info_wanted <= 1'b0;
            info_waiting <= 1'b0;
            prepare_link_valid <= 1'b0;
            prepare_link_wanted <= 1'b0;
        end else begin
            if (prepare_start) begin
                prepare_info_valid <= prepare_forward & recent_position[31];
                prepare_info_wanted <= ~(prepare_forward & recent_position[31]) & ~engine_info_read_ack;
                prepare_link_valid <= 1'b0;
                prepare_link_wanted <= prepare_forward & recent_position[31] & (recent_position[22:16] != 7'd0);
            end else begin
                if (engine_info_read_valid && engine_info_read_ack) begin
                    prepare_info_wanted <= 1'b0;
                end
                if (info_arrives) begin
                    prepare_info_valid <= 1'b1;
                end
                if ((prepare_state == PREPARE_CONTEXT) && prepare_live && context_read_data[31]
                    && (context_read_data[22:16] != 7'd0)) begin
                    prepare_link_wanted <= 1'b1;
                end
                if (prepare_link_request && engine_link_read_ack) begin
                    prepare_link_wanted <= 1'b0;
                end
                if (prepare_link_arrives) begin
                    prepare_link_valid <= 1'b1;
                end
            end
            if (engine_info_read_valid && engine_info_read_ack) begin
                info_waiting <= 1'b1;
            end else if (engine_info_data_valid) begin
                info_waiting <= 1'b0;
            end
        end
    end

    assign info_arrives = info_waiting & engine_info_data_valid;
    // Ask for the frame information as the preparation starts
    assign engine_info_read_valid = prepare_info_wanted | (prepare_start & ~(prepare_forward & recent_position[31]));
    assign engine_info_read_cell = prepare_info_wanted ? prepare_head : drr_offer_head;

    // Commit each candidate to the scheduler
    always_ff @(posedge clk) begin
        if (reset) begin
            commit_valid <= 1'b0;
            commit_bytes <= '0;
            commit_final <= 1'b0;
            commit_last_cell <= '0;
        end else begin
            commit_valid <= candidate_push;
            if (candidate_push) begin
                commit_bytes <= fragment_payload;
                commit_final <= fragment_final;
                commit_last_cell <= fragment_last_cell;
            end
        end
    end

    assign pending_push = candidate_push;
    assign pending_push_onu = prepare_onu;

    // Remember the latest commit
    logic recent_clk;

    clock_gate u_recent_gate (
        .clk       (clk),
        .enable    (candidate_push),
        .force_on  (reset),
        .scan_en   (scan_en),
        .gated_clk (recent_clk)
    );

    always_ff @(posedge recent_clk) begin
        if (reset) begin
            recent_valid <= 1'b0;
            recent_onu <= '0;
            recent_position <= '0;
            recent_length <= '0;
            recent_port_id <= '0;
        end else begin
            recent_valid <= 1'b1;
            recent_onu <= prepare_onu;
            recent_position <= fragment_position;
            recent_length <= gathered_length;
            recent_port_id <= gathered_port_id;
        end
    end

    // Candidate slots
    logic [1:0] candidate_enable;

    always_comb begin
        candidate_enable[0] = (candidate_push & ((candidate_count == 2'd0) | ((candidate_count == 2'd1) & candidate_pop)))
                            | (candidate_pop & (candidate_count == 2'd2));
        candidate_enable[1] = candidate_push & (((candidate_count == 2'd1) & ~candidate_pop)
                            | (candidate_count == 2'd2));
    end

    genvar gc;
    generate
        for (gc = 0; gc < 2; gc++) begin : g_candidate
            logic                      slot_clk;
            logic [CANDIDATE_BITS-1:0] slot_q;

            clock_gate u_slot_gate (
                .clk       (clk),
                .enable    (candidate_enable[gc]),
                .force_on  (reset),
                .scan_en   (scan_en),
                .gated_clk (slot_clk)
            );

            always_ff @(posedge slot_clk) begin
                if (reset) begin
                    slot_q <= '0;
                end else if ((gc == 0) && candidate_pop && (candidate_count == 2'd2)) begin
                    slot_q <= candidate[1];
                end else begin
                    slot_q <= candidate_new;
                end
            end

            assign candidate[gc] = slot_q;
        end
    endgenerate

    always_ff @(posedge clk) begin
        if (reset) begin
            candidate_count <= '0;
        end else begin
            candidate_count <= candidate_count + 2'(candidate_push) - 2'(candidate_pop);
        end
    end

    // Fields of the head candidate
    logic [7:0]  head_onu;
    logic [7:0]  head_frame_first;
    logic [7:0]  head_cell_previous;
    logic [7:0]  head_cell_first;
    logic [7:0]  head_cell_second;
    logic [6:0]  head_index;
    logic [3:0]  head_reads;
    logic [3:0]  head_words;
    logic [6:0]  head_payload;
    logic        head_residual_held;
    logic        head_parked;
    logic [63:0] head_residual;
    logic        head_final;
    logic [6:0]  head_last_index;
    logic [15:0] head_port_id;
    logic [31:0] head_position;

    assign {head_onu, head_frame_first, head_cell_previous, head_cell_first, head_cell_second, head_index, head_reads, head_words, head_payload,
            head_residual_held, head_parked, head_residual, head_final, head_last_index, head_port_id,
            head_position} = candidate[0];

    // Read stream and the continue-or-preempt choice

    logic       select_active;
    logic       select_express;
    logic [7:0] select_cell;
    logic [7:0] select_previous;
    logic [7:0] select_head;
    logic       select_final;
    logic       release_later;
    logic [7:0] release_later_cell;
    logic [3:0] select_order;
    logic [7:0] select_next;
    logic       select_next_valid;
    logic [7:0] select_index;
    logic [7:0] select_left;
    logic [6:0] select_last_index;
    logic       select_bound;
    logic       select_ended;
    logic       select_bad;
    logic [7:0] select_received;
    logic [7:0] select_frozen;
    logic       select_complete;
    logic       select_owned;
    logic [7:0] select_owned_cell;
    logic       select_fetch_waiting;

    // Express limits from the tracker while the frame is still the one received
    logic       limit_ended;
    logic       limit_bad;
    logic [7:0] limit_received;
    logic [7:0] limit_written;
    logic [7:0] select_words;

    always_comb begin
        limit_ended = select_bound ? tracker_ended : select_ended;
        limit_bad = select_bound ? tracker_bad : select_bad;
        limit_received = select_bound ? tracker_accepted : select_received;
        if (select_bound) begin
            limit_written = tracker_written;
        end else if (select_complete) begin
            limit_written = 8'hFF;
        end else begin
            limit_written = select_frozen;
        end
        select_words = 8'(select_last_index) + 8'd1;
    end

    // Check the first and second word of the stream
    logic [7:0] second_index;
    logic       first_pad;
    logic       second_pad;
    logic       first_allowed;
    logic       second_allowed;
    logic       first_cell_known;
    logic       second_cell_known;
    logic [7:0] first_cell;
    logic [7:0] second_cell;
    logic [3:0] in_flight;
    logic [2:0] queue_fill;
    logic       room_one;
    logic       room_two;

    assign second_index = select_index + 8'd1;
    assign room_one = (4'(queue_fill) + in_flight) <= 4'd3;
    assign room_two = (4'(queue_fill) + in_flight) <= 4'd2;

    always_comb begin
        first_pad = select_express & limit_ended & (select_index >= limit_received);
        second_pad = select_express & limit_ended & (second_index >= limit_received);
        first_allowed = ~select_express | first_pad
                      | ((limit_written > select_index) & ((select_left > 8'd2) | limit_ended));
        second_allowed = ~select_express | second_pad
                       | ((limit_written > second_index) & ((select_left > 8'd3) | limit_ended));
        if (select_index[6:3] == select_order) begin
            first_cell = select_cell;
            first_cell_known = 1'b1;
        end else begin
            first_cell = select_next;
            first_cell_known = select_next_valid;
        end
        if (second_index[6:3] == select_order) begin
            second_cell = select_cell;
            second_cell_known = 1'b1;
        end else begin
            second_cell = select_next;
            second_cell_known = select_next_valid & (second_index[6:3] == select_order + 4'd1);
        end
    end

    logic first_ready;
    logic second_ready;
    logic first_issue;
    logic second_issue;
    logic [1:0] issued;
    logic select_ends;

    assign first_ready = select_active & (select_left != 8'd0) & first_allowed & room_one
                       & (first_pad | first_cell_known);
    assign second_ready = (select_left >= 8'd2) & second_allowed & room_two
                        & (second_pad | second_cell_known);

    assign read_valid = first_ready & ~first_pad;
    assign read_cell = first_cell;
    assign read_bank = select_index[2:0];
    assign read_second_valid = read_valid & second_ready & ~second_pad;
    assign read_second_cell = second_cell;
    assign read_second_bank = second_index[2:0];

    assign first_issue = (first_ready & first_pad) | (read_valid & read_grant);
    assign second_issue = first_issue & second_ready & (second_pad | (read_second_valid & read_second_grant));
    assign issued = 2'(first_issue) + 2'(second_issue);
    assign select_ends = select_active & (((select_left == 8'd1) & first_issue) | ((select_left == 8'd2) & second_issue));

    // Choose at the last read of a fragment
    logic       window_open;
    logic       choice_block;
    logic       choose_express;
    logic       choice_ready;
    logic       choice_go;
    logic [8:0] owed;
    logic [2:0] record_count;
    logic       chosen_valid;

    assign window_open = (owed <= WINDOW_WORDS) & ((3'(chosen_valid) + record_count) <= 3'd3);
    assign choose_express = express_pending;
    assign choice_ready = express_pending ? express_offer_valid : (candidate_count != 2'd0);
    assign choice_go = (~select_active | select_ends) & window_open & ~choice_block & choice_ready;
    assign candidate_pop = choice_go & ~choose_express;

    // Express frame length in words and reads
    logic [7:0] express_words;
    logic [7:0] express_reads;
    logic       express_match;
    logic       express_bound;

    assign express_words = 8'((13'(express_offer_length) + 13'd23) >> 4);
    assign express_reads = 8'((13'(express_offer_length) + 13'd15) >> 4);
    assign express_match = tracker_valid & (tracker_first == express_offer_first);
    assign express_bound = express_match & ~tracker_start;

    // Learn that an express frame older than the tracked one is written, from the tracked frame's count
    logic newer_written;

    assign newer_written = tracker_written != 8'd0;

    // Fetch the next cell of an express frame
    logic       fetch_from_table;
    logic       fetch_link_wanted;
    logic       order_more;

    assign order_more = ({select_order, 3'd0} + 8'd8) < select_words;
    assign fetch_from_table = select_active & select_express & ~select_next_valid & order_more & select_bound
                            & (tracker_cell_count > 5'(select_order) + 5'd1);
    assign fetch_link_wanted = select_active & select_express & ~select_next_valid & order_more & ~select_bound
                             & ~select_fetch_waiting;

    // Free cells as the stream leaves them
    logic       free_first;
    logic [7:0] free_first_cell;
    logic       free_second;
    logic [7:0] free_second_cell;
    logic       free_third;
    logic       release_now;
    logic [7:0] release_now_cell;
    logic [7:0] previous_first;
    logic [7:0] previous_second;
    logic       leave_first;
    logic       leave_second;
    logic       leave_head;

    always_comb begin
        free_first = 1'b0;
        free_first_cell = first_cell;
        free_second = 1'b0;
        free_second_cell = second_cell;
        free_third = 1'b0;
        release_now = 1'b0;
        release_now_cell = first_cell;
        previous_first = select_previous;
        previous_second = select_previous;
        leave_first = 1'b0;
        leave_second = 1'b0;
        leave_head = 1'b0;
        if (select_express) begin
            // Keep the first cell to the end, because the burst unit writes its information last
            if (first_issue && !first_pad) begin
                free_first = ((select_index[2:0] == 3'd7) | (select_index == 8'(select_last_index)))
                           & (first_cell != select_head);
            end else if (first_issue && select_owned) begin
                free_first = (select_owned_cell != select_head);
                free_first_cell = select_owned_cell;
            end
            if (second_issue && !second_pad) begin
                free_second = ((second_index[2:0] == 3'd7) | (second_index == 8'(select_last_index)))
                            & (second_cell != select_head);
            end else if (second_issue && !first_pad && (select_index[2:0] != 3'd7)) begin
                free_second = (first_cell != select_head);
                free_second_cell = first_cell;
            end
            free_third = select_ends;
        end else begin
            // Free a cell only when the next one is read, since a suspended frame still needs its link
            if (first_issue && select_final && (select_index == 8'(select_last_index))) begin
                release_now = 1'b1;
                release_now_cell = first_cell;
            end
            if (second_issue && select_final && (second_index == 8'(select_last_index))) begin
                release_now = 1'b1;
                release_now_cell = second_cell;
            end

            // Release the last cell of a frame whose final fragment needs no read
            if (release_later) begin
                release_now = 1'b1;
                release_now_cell = release_later_cell;
            end
            previous_first = (select_index[6:3] == select_order) ? select_previous : select_cell;
            previous_second = (second_index[6:3] == select_order) ? select_previous : select_cell;
            leave_first = first_issue & (select_index[2:0] == 3'd0) & (select_index != 8'd0)
                        & (previous_first != select_head);
            leave_second = second_issue & (second_index[2:0] == 3'd0) & (previous_second != select_head);

            // Keep the first cell until the frame ends, because it holds the frame information
            leave_head = release_now & (release_now_cell != select_head);
            if (leave_first) begin
                free_first = 1'b1;
                free_first_cell = previous_first;
            end else if (leave_head) begin
                free_first = 1'b1;
                free_first_cell = select_head;
            end
            if (leave_second) begin
                free_second = 1'b1;
                free_second_cell = previous_second;
            end else if (leave_head && leave_first) begin
                free_second = 1'b1;
                free_second_cell = select_head;
            end
        end
    end

    // Step the read stream
    logic [7:0] index_after;
    logic       owned_after;
    logic [7:0] owned_cell_after;

    always_comb begin
        index_after = select_index + 8'(issued);
        owned_after = select_owned;
        owned_cell_after = select_owned_cell;
        if (first_issue) begin
            if (first_pad || free_first) begin
                owned_after = 1'b0;
            end else begin
                owned_after = 1'b1;
                owned_cell_after = first_cell;
            end
        end
        if (second_issue) begin
            if (second_pad || free_second) begin
                owned_after = 1'b0;
            end else begin
                owned_after = 1'b1;
                owned_cell_after = second_cell;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            select_active <= 1'b0;
            select_express <= 1'b0;
            select_cell <= '0;
            select_previous <= '0;
            select_head <= '0;
            select_final <= 1'b0;
            select_order <= '0;
            select_next <= '0;
            select_next_valid <= 1'b0;
            select_index <= '0;
            select_left <= '0;
            select_last_index <= '0;
            select_bound <= 1'b0;
            select_ended <= 1'b0;
            select_bad <= 1'b0;
            select_received <= '0;
            select_frozen <= '0;
            select_complete <= 1'b0;
            select_owned <= 1'b0;
            select_owned_cell <= '0;
        end else if (choice_go) begin
            if (choose_express) begin
                select_active <= (express_reads != 8'd0);
                select_express <= 1'b1;
                select_cell <= express_offer_first;
                select_head <= express_offer_first;
                select_order <= '0;
                select_next_valid <= 1'b0;
                select_index <= '0;
                select_left <= express_reads;
                select_last_index <= 7'(express_reads - 8'd1);
                select_bound <= express_bound;
                select_complete <= ~express_match & newer_written;

                // Take what the tracker knew when a new express frame replaces it in this cycle
                if (express_match && tracker_start) begin
                    select_ended <= 1'b1;
                    select_bad <= tracker_bad | ~tracker_ended;
                    select_received <= tracker_accepted;
                    select_frozen <= tracker_written;
                end else begin
                    select_ended <= express_offer_ended;
                    select_bad <= express_offer_bad;
                    select_received <= express_offer_words;
                    select_frozen <= '0;
                end
            end else begin
                select_active <= (head_reads != 4'd0);
                select_express <= 1'b0;
                select_cell <= head_cell_first;
                select_previous <= head_cell_previous;
                select_head <= head_frame_first;
                select_final <= head_final;
                select_order <= head_index[6:3];
                select_next <= head_cell_second;
                select_next_valid <= 1'b1;
                select_index <= 8'(head_index);
                select_left <= 8'(head_reads);
                select_last_index <= head_last_index;
                select_bound <= 1'b0;
            end
            select_owned <= 1'b0;
        end else begin
            if (select_ends) begin
                select_active <= 1'b0;
            end
            select_index <= index_after;
            select_left <= select_left - 8'(issued);
            select_owned <= owned_after;
            select_owned_cell <= owned_cell_after;

            // Move to the next cell once the stream has reached it
            if ((index_after[6:3] != select_order) && select_next_valid) begin
                select_cell <= select_next;
                select_previous <= select_cell;
                select_order <= select_order + 4'd1;
                select_next_valid <= 1'b0;
            end else if (fetch_from_table) begin
                select_next <= tracker_cells[select_order + 4'd1];
                select_next_valid <= 1'b1;
            end else if (select_fetch_arrives) begin
                select_next <= engine_link_next;
                select_next_valid <= 1'b1;
            end

            // Keep what the tracker knew when a new express frame replaces it
            if (!select_bound && newer_written) begin
                select_complete <= 1'b1;
            end
            if (select_bound && tracker_start) begin
                select_bound <= 1'b0;
                select_ended <= 1'b1;
                select_bad <= tracker_bad | ~tracker_ended;
                select_received <= tracker_accepted;
                select_frozen <= tracker_written;
            end
        end
    end

    // Hold off one cycle after a choice so that the offers and the owed count catch up
    always_ff @(posedge clk) begin
        if (reset) begin
            choice_block <= 1'b0;
        end else begin
            choice_block <= choice_go;
        end
    end

    // Defer the release of a final fragment without reads by one cycle
    always_ff @(posedge clk) begin
        if (reset) begin
            release_later <= 1'b0;
            release_later_cell <= '0;
        end else begin
            release_later <= choice_go & ~choose_express & head_final & (head_reads == 4'd0);
            release_later_cell <= head_position[30:23];
        end
    end

    // Express take and releases to the scheduler
    always_ff @(posedge clk) begin
        if (reset) begin
            express_take <= 1'b0;
            express_take_queue <= '0;
            release_valid <= 1'b0;
            release_cell <= '0;
        end else begin
            express_take <= choice_go & choose_express;
            express_take_queue <= express_offer_queue;
            release_valid <= release_now;
            release_cell <= release_now_cell;
        end
    end

    // Free queue towards the cell list
    logic [7:0] free_queue [4];
    logic [2:0] free_fill;
    logic       free_issue;
    logic [1:0] free_slot_first;
    logic [1:0] free_slot_second;
    logic [1:0] free_slot_third;

    assign free_issue = (free_fill != 3'd0);
    assign free_slot_first = 2'(free_fill - 3'(free_issue));
    assign free_slot_second = free_slot_first + 2'(free_first);
    assign free_slot_third = free_slot_second + 2'(free_second);

    always_ff @(posedge clk) begin
        if (reset) begin
            free_fill <= '0;
            free_valid <= 1'b0;
            free_cell <= '0;
            for (int i = 0; i < 4; i++) begin
                free_queue[i] <= '0;
            end
        end else begin
            free_valid <= free_issue;
            free_cell <= free_queue[0];
            if (free_issue) begin
                for (int i = 0; i < 3; i++) begin
                    free_queue[i] <= free_queue[i+1];
                end
            end
            if (free_first) begin
                free_queue[free_slot_first] <= free_first_cell;
            end
            if (free_second) begin
                free_queue[free_slot_second] <= free_second_cell;
            end
            if (free_third) begin
                free_queue[free_slot_third] <= select_head;
            end
            free_fill <= free_fill - 3'(free_issue) + 3'(free_first) + 3'(free_second) + 3'(free_third);
        end
    end

    // Link port, express stream first
    logic link_waiting;
    logic link_waiting_stream;

    assign engine_link_read_valid = ~link_waiting & (fetch_link_wanted | prepare_link_wanted);
    assign engine_link_read_cell = fetch_link_wanted ? select_cell : prepare_cell;
    assign prepare_link_request = engine_link_read_valid & ~fetch_link_wanted;
    assign prepare_link_arrives = link_waiting & ~link_waiting_stream & engine_link_data_valid;
    assign select_fetch_arrives = link_waiting & link_waiting_stream & engine_link_data_valid;
    assign select_fetch_waiting = link_waiting & link_waiting_stream;

    always_ff @(posedge clk) begin
        if (reset) begin
            link_waiting <= 1'b0;
            link_waiting_stream <= 1'b0;
        end else begin
            if (engine_link_read_valid && engine_link_read_ack) begin
                link_waiting <= 1'b1;
                link_waiting_stream <= fetch_link_wanted;
            end else if (engine_link_data_valid) begin
                link_waiting <= 1'b0;
            end
        end
    end

    // Fragment records

    logic        chosen_express;
    logic [11:0] chosen_payload;
    logic [15:0] chosen_port_id;
    logic        chosen_final;
    logic [7:0]  chosen_words;
    logic [7:0]  chosen_reads;
    logic        chosen_direct;
    logic        chosen_parked;
    logic [63:0] chosen_residual;
    logic [7:0]  chosen_onu;
    logic [31:0] chosen_position;
    logic        chosen_clk;

    clock_gate u_chosen_gate (
        .clk       (clk),
        .enable    (choice_go),
        .force_on  (reset),
        .scan_en   (scan_en),
        .gated_clk (chosen_clk)
    );

    always_ff @(posedge chosen_clk) begin
        if (reset) begin
            chosen_express <= 1'b0;
            chosen_payload <= '0;
            chosen_port_id <= '0;
            chosen_final <= 1'b0;
            chosen_words <= '0;
            chosen_reads <= '0;
            chosen_direct <= 1'b0;
            chosen_parked <= 1'b0;
            chosen_residual <= '0;
            chosen_onu <= '0;
            chosen_position <= '0;
        end else if (choose_express) begin
            chosen_express <= 1'b1;
            chosen_payload <= express_offer_length;
            chosen_port_id <= express_offer_port_id;
            chosen_final <= 1'b1;
            chosen_words <= express_words;
            chosen_reads <= express_reads;
            chosen_direct <= 1'b0;
            chosen_parked <= 1'b0;
            chosen_residual <= '0;
            chosen_onu <= '0;
            chosen_position <= '0;
        end else begin
            chosen_express <= 1'b0;
            chosen_payload <= 12'(head_payload);
            chosen_port_id <= head_port_id;
            chosen_final <= head_final;
            chosen_words <= 8'(head_words);
            chosen_reads <= 8'(head_reads);
            chosen_direct <= head_residual_held;
            chosen_parked <= head_parked;
            chosen_residual <= head_residual;
            chosen_onu <= head_onu;
            chosen_position <= head_position;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            chosen_valid <= 1'b0;
        end else begin
            chosen_valid <= choice_go;
        end
    end

    // Build the XGEM header
    logic [50:0] header_fields;
    logic [12:0] header_check;
    logic [63:0] header;

    assign header_fields = {2'b00, chosen_payload, 2'b00, chosen_port_id, 18'd0, chosen_final};

    xgem_hec u_hec (
        .header_bits (header_fields),
        .hec         (header_check)
    );

    assign header = {header_fields, header_check};

    // Bytes of the last word and the bytes to invert in a bad frame
    logic [3:0]  stream_end;
    logic [4:0]  last_bytes;
    logic [15:0] invert_last;
    logic [15:0] invert_previous;
    logic [4:0]  invert_from;

    always_comb begin
        stream_end = chosen_payload[3:0] + 4'd8;
        last_bytes = (stream_end == 4'd0) ? 5'd16 : {1'b0, stream_end};
        if (chosen_words == 8'd1) begin
            invert_from = (last_bytes >= 5'd12) ? (last_bytes - 5'd4) : 5'd8;
        end else begin
            invert_from = (last_bytes >= 5'd4) ? (last_bytes - 5'd4) : 5'd0;
        end
        for (int b = 0; b < 16; b++) begin
            invert_last[15-b] = (5'(b) >= invert_from) & (5'(b) < last_bytes);
            invert_previous[15-b] = (last_bytes < 5'd4) & (5'(b) >= last_bytes + 5'd12);
        end
    end

    // Record queue
    localparam int RECORD_BITS = 225;

    logic [RECORD_BITS-1:0] record_new;
    logic [RECORD_BITS-1:0] record_slot [4];
    logic [1:0]             record_read;
    logic [1:0]             record_write;
    logic                   record_done;

    assign record_new = {chosen_express, header, chosen_words, chosen_reads, chosen_direct, chosen_parked,
                         chosen_residual, last_bytes, invert_last, invert_previous, chosen_onu,
                         chosen_position, chosen_final};

    genvar gr;
    generate
        for (gr = 0; gr < 4; gr++) begin : g_record
            logic                   slot_clk;
            logic [RECORD_BITS-1:0] slot_q;

            clock_gate u_slot_gate (
                .clk       (clk),
                .enable    (chosen_valid & (record_write == 2'(gr))),
                .force_on  (reset),
                .scan_en   (scan_en),
                .gated_clk (slot_clk)
            );

            always_ff @(posedge slot_clk) begin
                if (reset) begin
                    slot_q <= '0;
                end else begin
                    slot_q <= record_new;
                end
            end

            assign record_slot[gr] = slot_q;
        end
    endgenerate

    always_ff @(posedge clk) begin
        if (reset) begin
            record_read <= '0;
            record_write <= '0;
            record_count <= '0;
        end else begin
            record_write <= record_write + 2'(chosen_valid);
            record_read <= record_read + 2'(record_done);
            record_count <= record_count + 3'(chosen_valid) - 3'(record_done);
        end
    end

    logic         head_record_express;
    logic [63:0]  head_record_header;
    logic [7:0]   head_record_words;
    logic [7:0]   head_record_reads;
    logic         head_record_direct;
    logic         head_record_parked;
    logic [63:0]  head_record_residual;
    logic [4:0]   head_record_last_bytes;
    logic [15:0]  head_record_invert_last;
    logic [15:0]  head_record_invert_previous;
    logic [7:0]   head_record_onu;
    logic [31:0]  head_record_position;
    logic         head_record_final;

    assign {head_record_express, head_record_header, head_record_words, head_record_reads, head_record_direct,
            head_record_parked, head_record_residual, head_record_last_bytes, head_record_invert_last,
            head_record_invert_previous, head_record_onu, head_record_position,
            head_record_final} = record_slot[record_read];

    // Returned words and prefetch queue

    logic [2:0] token_first;
    logic [2:0] token_second;
    logic [2:0] token_first_late;
    logic [2:0] token_second_late;
    logic       token_bad;

    assign token_bad = select_express & limit_ended & limit_bad;

    // Carry valid, pad and bad along with each read
    always_ff @(posedge clk) begin
        if (reset) begin
            token_first <= '0;
            token_second <= '0;
            token_first_late <= '0;
            token_second_late <= '0;
        end else begin
            token_first <= {first_issue, first_pad, token_bad};
            token_second <= {second_issue, second_pad, token_bad};
            token_first_late <= token_first;
            token_second_late <= token_second;
        end
    end

    assign in_flight = 4'(token_first[2]) + 4'(token_second[2]) + 4'(token_first_late[2]) + 4'(token_second_late[2]);

    logic [127:0] arriving_first;
    logic [127:0] arriving_second;
    logic         arrive_first;
    logic         arrive_second;

    // Take a word when the buffer returns it or when it stands for padding
    assign arrive_first = token_first_late[2] & (token_first_late[1] | read_data_valid);
    assign arrive_second = token_second_late[2] & (token_second_late[1] | read_second_data_valid);

    assign arriving_first = token_first_late[1] ? 128'd0 : read_data;
    assign arriving_second = token_second_late[1] ? 128'd0 : read_second_data;

    logic [128:0] queue_slot [4];
    logic [1:0]   queue_read;
    logic [1:0]   queue_write;
    logic         aligner_take;
    logic         aligner_data_valid;
    logic [127:0] aligner_data;
    logic         aligner_data_bad;
    logic         bypass;
    logic         queue_pop;
    logic         push_first;
    logic         push_second;

    assign aligner_data_valid = (queue_fill != 3'd0) | arrive_first;
    assign aligner_data = (queue_fill != 3'd0) ? queue_slot[queue_read][127:0] : arriving_first;
    assign aligner_data_bad = (queue_fill != 3'd0) ? queue_slot[queue_read][128] : token_first_late[0];
    assign bypass = (queue_fill == 3'd0) & aligner_take;
    assign queue_pop = aligner_take & ~bypass;
    assign push_first = arrive_first & ~bypass;
    assign push_second = arrive_second;

    genvar gw;
    generate
        for (gw = 0; gw < 4; gw++) begin : g_queue
            logic         slot_clk;
            logic         slot_first;
            logic         slot_second;
            logic [128:0] slot_q;

            assign slot_first = push_first & (queue_write == 2'(gw));
            assign slot_second = push_second & ((push_first ? queue_write + 2'd1 : queue_write) == 2'(gw));

            clock_gate u_slot_gate (
                .clk       (clk),
                .enable    (slot_first | slot_second),
                .force_on  (reset),
                .scan_en   (scan_en),
                .gated_clk (slot_clk)
            );

            always_ff @(posedge slot_clk) begin
                if (reset) begin
                    slot_q <= '0;
                end else if (slot_first) begin
                    slot_q <= {token_first_late[0], arriving_first};
                end else begin
                    slot_q <= {token_second_late[0], arriving_second};
                end
            end

            assign queue_slot[gw] = slot_q;
        end
    endgenerate

    always_ff @(posedge clk) begin
        if (reset) begin
            queue_read <= '0;
            queue_write <= '0;
            queue_fill <= '0;
        end else begin
            queue_write <= queue_write + 2'(push_first) + 2'(push_second);
            queue_read <= queue_read + 2'(queue_pop);
            queue_fill <= queue_fill + 3'(push_first) + 3'(push_second) - 3'(queue_pop);
        end
    end

    // Alignment and egress

    logic         aligned_valid;
    logic [127:0] aligned_data;
    logic [3:0]   aligned_keep;
    logic         aligned_first;
    logic         aligned_last;
    logic [1:0]   aligned_side;
    logic         aligned_ready;

    fragment_aligner u_aligner (
        .clk                    (clk),
        .reset                  (reset),
        .scan_en                (scan_en),
        .record_valid           (record_count != 3'd0),
        .record_express         (head_record_express),
        .record_header          (head_record_header),
        .record_words           (head_record_words),
        .record_reads           (head_record_reads),
        .record_direct          (head_record_direct),
        .record_parked          (head_record_parked),
        .record_residual        (head_record_residual),
        .record_last_bytes      (head_record_last_bytes),
        .record_invert_last     (head_record_invert_last),
        .record_invert_previous (head_record_invert_previous),
        .record_onu             (head_record_onu),
        .record_position        (head_record_position),
        .record_final           (head_record_final),
        .record_done            (record_done),
        .data_valid             (aligner_data_valid),
        .data_word              (aligner_data),
        .data_bad               (aligner_data_bad),
        .data_take              (aligner_take),
        .out_valid              (aligned_valid),
        .out_data               (aligned_data),
        .out_keep               (aligned_keep),
        .out_first              (aligned_first),
        .out_last               (aligned_last),
        .out_side               (aligned_side),
        .out_ready              (aligned_ready),
        .writeback_valid        (writeback_valid),
        .writeback_onu          (writeback_onu),
        .writeback_data         (writeback_data)
    );

    logic [1:0] egress_side;

    egress_skid_buffer #(
        .SIDE_BITS (2)
    ) u_skid (
        .clk        (clk),
        .reset      (reset),
        .scan_en    (scan_en),
        .in_valid   (aligned_valid),
        .in_data    (aligned_data),
        .in_keep    (aligned_keep),
        .in_first   (aligned_first),
        .in_last    (aligned_last),
        .in_side    (aligned_side),
        .in_ready   (aligned_ready),
        .out_valid  (eg_valid),
        .out_data   (eg_data),
        .out_keep   (eg_keep),
        .out_first  (eg_first),
        .out_last   (eg_last),
        .out_side   (egress_side),
        .out_ready  (eg_ready)
    );

    // Count words owed to the egress by chosen fragments, both sums ahead of the choice
    logic [8:0] owed_kept;
    logic [8:0] owed_added;

    assign owed_kept = owed - 9'(aligned_valid);
    assign owed_added = owed_kept + (choose_express ? {1'b0, express_words} : 9'(head_words));

    always_ff @(posedge clk) begin
        if (reset) begin
            owed <= '0;
        end else if (choice_go) begin
            owed <= owed_added;
        end else begin
            owed <= owed_kept;
        end
    end

    // Express latency monitor and counters

    logic       egress_accept;
    logic [7:0] express_in_flight;
    logic       latency_armed;
    logic       latency_pushed;
    logic [7:0] latency_count;

    assign egress_accept = eg_valid & eg_ready;

    always_ff @(posedge clk) begin
        if (reset) begin
            express_in_flight <= '0;
        end else begin
            express_in_flight <= express_in_flight + 8'(choice_go & choose_express)
                               - 8'(record_done & head_record_express);
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            latency_armed <= 1'b0;
            latency_pushed <= 1'b0;
            latency_count <= '0;
            express_latency_max <= '0;
        end else begin
            if (latency_count != 8'hFF) begin
                latency_count <= latency_count + 8'd1;
            end
            if (tracker_written_start) begin
                latency_armed <= 1'b1;
                latency_pushed <= 1'b0;
                latency_count <= 8'd1;
            end

            // Measure only a lone frame of this port with the framer ready
            if (express_push_valid && (latency_armed || tracker_written_start)) begin
                if ((express_push_port != PORT) || express_pending || (express_in_flight != 8'd0)) begin
                    latency_armed <= 1'b0;
                end else begin
                    latency_pushed <= 1'b1;
                end
            end
            if (!eg_ready) begin
                latency_armed <= 1'b0;
            end

            if (latency_armed && latency_pushed && egress_accept && eg_first && egress_side[1]) begin
                latency_armed <= 1'b0;
                if (latency_count > express_latency_max) begin
                    express_latency_max <= latency_count;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            count_egress_fragments <= 1'b0;
            count_egress_frames <= 1'b0;
        end else begin
            count_egress_fragments <= egress_accept & eg_last;
            count_egress_frames <= egress_accept & eg_last & egress_side[0];
        end
    end

endmodule
