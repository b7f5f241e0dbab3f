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
    input  logic         drr_next_valid,
    input  logic [7:0]   drr_next_onu,
    input  logic [7:0]   drr_next_head,
    input  logic         head_link_valid,
    input  logic [7:0]   head_link_cell,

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
    output logic [7:0]   read_bank_hot,
    output logic         read_continues,
    output logic         read_urgent,
    output logic         read_pad,
    output logic         read_second_valid,
    output logic [7:0]   read_second_cell,
    output logic [2:0]   read_second_bank,
    output logic [7:0]   read_second_bank_hot,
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

    // Prepared fragments waiting for the choice
    localparam int CANDIDATES = 3;

    // Prefetch queue of words read ahead of the aligner
    // A stream that pauses on a full queue starts a new run when it resumes and can lose that
    // cycle to the other engine, so the queue is deep enough to ride over the aligner's own pauses.
    localparam int PREFETCH = 6;

    // Committed fragments whose parked state has not been written yet
    localparam int PENDING = 8;

    // Builders of the next fragment: the successor of the last commit, and a stage that gathers ahead
    localparam int FOLLOW = 0;
    localparam int STAGE = 1;

    // Owners of the link port
    localparam logic [1:0] OWNER_NONE = 2'd0;
    localparam logic [1:0] OWNER_STREAM = 2'd1;
    localparam logic [1:0] OWNER_FOLLOW = 2'd2;
    localparam logic [1:0] OWNER_STAGE = 2'd3;

    // Signals used ahead of their logic
    logic       push;
    logic       push_builder;
    logic       choice_go;
    logic       choose_express;
    logic       writeback_valid;
    logic [1:0] link_return_owner;
    logic       link_return_epoch;
    logic       info_return_valid;
    logic       info_return_builder;
    logic       info_return_epoch;
    logic       context_return_valid;
    logic       context_return_epoch;
    logic [1:0] link_return_builder;
    logic [1:0] head_link_builder;
    logic [1:0] info_return_here;
    logic [1:0] link_ask;
    logic [1:0] context_arrives;
    logic       stage_drop;

    // Express frame in reception

    logic       tracker_valid;
    logic [7:0] tracker_first;
    logic       tracker_start;
    logic [7:0] tracker_accepted;
    logic [7:0] tracker_written;
    logic       tracker_ended;
    logic       tracker_bad;
    logic [4:0] tracker_cell_count;
    logic [7:0] tracker_cells [16];
    logic       tracker_previous_valid;
    logic [7:0] tracker_previous_first;
    logic [7:0] tracker_previous_written;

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
        .frame_ended         (tracker_ended),
        .frame_bad           (tracker_bad),
        .frame_cell_count    (tracker_cell_count),
        .frame_cells         (tracker_cells),
        .previous_valid      (tracker_previous_valid),
        .previous_first      (tracker_previous_first),
        .previous_written    (tracker_previous_written)
    );

    // Pending list of committed fragments

    // Each entry holds the position after its fragment: suspended, last cell read, next word index,
    // bytes sent and held bytes, with the link of the last cell read. Entries leave in commit order
    // when the aligner parks their fragment.
    // Register arrays are packed, because synthesis maps unpacked ones to memories, reshapes them
    // and names their flops afterwards. Bit 0 of a position is always zero and is left out.
    logic [PENDING-1:0]       pending_valid;
    logic [PENDING-1:0]       pending_latest;
    logic [PENDING-1:0][7:0]  pending_onu;
    logic [PENDING-1:0][31:1] pending_position;
    logic [PENDING-1:0][7:0]  pending_link;
    logic [2:0]               pending_write;
    logic [2:0]               pending_read;
    logic [3:0]               pending_count;
    logic [7:0]               push_onu;
    logic [31:0]              push_position;
    logic [7:0]               push_link;

    always_ff @(posedge clk) begin
        if (reset) begin
            pending_valid <= '0;
            pending_latest <= '0;
            pending_write <= '0;
            pending_read <= '0;
            pending_count <= '0;
        end else begin
            if (writeback_valid) begin
                pending_valid[pending_read] <= 1'b0;
                pending_latest[pending_read] <= 1'b0;
                pending_read <= pending_read + 3'd1;
            end
            if (push) begin
                for (int i = 0; i < PENDING; i++) begin
                    if (pending_valid[i] && (pending_onu[i] == push_onu)) begin
                        pending_latest[i] <= 1'b0;
                    end
                end
                pending_valid[pending_write] <= 1'b1;
                pending_latest[pending_write] <= 1'b1;
                pending_write <= pending_write + 3'd1;
            end
            pending_count <= pending_count + 4'(push) - 4'(writeback_valid);
        end
    end

    // Pending entry contents
    logic pending_clk;

    clock_gate u_pending_gate (
        .clk       (clk),
        .enable    (push),
        .force_on  (reset),
        .scan_en   (scan_en),
        .gated_clk (pending_clk)
    );

    // Leave the entries without a reset, because their valid bits qualify them
    always_ff @(posedge pending_clk) begin
        pending_onu[pending_write] <= push_onu;
        pending_position[pending_write] <= push_position[31:1];
        pending_link[pending_write] <= push_link;
    end

    // Check that the position bit left out of the entries is zero
    always_ff @(posedge clk) begin
        if (!reset && push) begin
            assert (push_position[0] == 1'b0);
        end
    end

    // Context memory

    logic         context_read;
    logic [7:0]   context_read_onu;
    logic         context_enable;
    logic [7:0]   context_address;
    logic [127:0] context_write_data;
    // The top 24 bits and bit 0 of an entry are reserved
    /* verilator lint_off UNUSEDSIGNAL */
    logic [127:0] context_read_data;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [7:0]   writeback_onu;
    logic [31:0]  writeback_position;
    logic [63:0]  park_residual;

    // Write the oldest pending entry when the aligner parks its fragment
    assign writeback_onu = pending_onu[pending_read];
    assign writeback_position = {pending_position[pending_read], 1'b0};
    assign context_write_data = {24'd0, pending_link[pending_read], park_residual, writeback_position};

    // Give the parked state write priority over a stage read
    assign context_enable = writeback_valid | context_read;
    assign context_address = writeback_valid ? writeback_onu : context_read_onu;

    sram_256x128 u_context (
        .clk          (clk),
        .chip_enable  (context_enable),
        .write_enable (writeback_valid),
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
            context_live[writeback_onu] <= writeback_position[31];
        end
    end

    // Fragment builders

    // A builder holds the position of one ONU's next fragment, gathers what the fragment needs,
    // works the fragment out and fetches the link after its last cell. The follow builder takes the
    // successor of each commit. The stage builder gathers the ONU that the scheduler offers, when no
    // builder holds it, or else the ONU that the scheduler has prefetched as its next one. While the
    // stage holds the offered ONU's last fragment of a frame, the follow builder gathers the next ONU.
    // The flags that the builder loop writes are packed, as the pending entries are
    logic [1:0]  builder_valid;
    logic [1:0]  builder_epoch;
    logic [7:0]  builder_onu            [2];
    logic [7:0]  builder_head           [2];
    logic [1:0]  builder_position_valid;
    logic [7:0]  builder_cell           [2];
    logic [7:0]  builder_next           [2];
    logic [6:0]  builder_index          [2];
    logic [10:0] builder_sent           [2];
    logic        builder_held           [2];
    logic        builder_stored         [2];
    logic [63:0] builder_residual       [2];
    logic [1:0]  builder_info_valid;
    logic [1:0]  builder_fresh;
    logic [1:0]  builder_parked;
    logic [11:0] builder_length         [2];
    logic [15:0] builder_port_id        [2];
    logic [1:0]  builder_info_busy;
    logic [1:0]  builder_link_busy;
    logic [1:0]  builder_after_valid;
    logic [7:0]  builder_after_target   [2];
    logic [7:0]  builder_after          [2];
    logic        builder_ready          [2];
    logic        builder_info_wanted    [2];
    logic        builder_link_wanted    [2];
    logic [7:0]  builder_link_target    [2];

    // Fragment worked out by each builder
    logic [1:0]  fragment_valid;
    logic [7:0]  fragment_first_cell  [2];
    logic [6:0]  fragment_start       [2];
    logic [3:0]  fragment_reads       [2];
    logic [3:0]  fragment_words       [2];
    logic [6:0]  fragment_payload     [2];
    logic        fragment_reread      [2];
    logic        fragment_final       [2];
    logic [6:0]  fragment_last_index  [2];
    logic [7:0]  fragment_last_cell   [2];
    logic        fragment_link_needed [2];
    logic [6:0]  fragment_index_after [2];
    logic [10:0] fragment_sent_after  [2];
    logic [3:0]  fragment_held_after  [2];
    logic [11:0] fragment_length      [2];
    logic [15:0] fragment_port_id     [2];
    logic [7:0]  fragment_after       [2];

    // Offer and next ONU held by a builder
    logic [1:0] builder_has_offer;
    logic [1:0] builder_has_next;
    logic       offer_held;
    logic       next_held;

    always_comb begin
        for (int b = 0; b < 2; b++) begin
            builder_has_offer[b] = builder_valid[b] & (builder_onu[b] == drr_offer_onu) & (builder_head[b] == drr_offer_head);
            builder_has_next[b] = builder_valid[b] & (builder_onu[b] == drr_next_onu) & (builder_head[b] == drr_next_head);
        end
    end

    assign offer_held = |builder_has_offer;
    assign next_held = |builder_has_next;

    // Choose a target to gather while no commit is in flight, so that the offer is current
    logic       gather_load;
    logic       gather_offer;
    logic       gather_ahead;
    logic       stage_load;
    logic       follow_gather;
    logic [7:0] stage_onu;
    logic [7:0] stage_head;

    always_comb begin
        gather_load = 1'b0;
        gather_offer = 1'b0;
        gather_ahead = 1'b0;
        stage_onu = drr_offer_onu;
        stage_head = drr_offer_head;
        if (!commit_valid) begin
            if (drr_offer_valid && !offer_held) begin
                gather_load = 1'b1;
                gather_offer = 1'b1;
            end else if (drr_next_valid && !next_held && (drr_next_onu != drr_offer_onu)) begin
                stage_onu = drr_next_onu;
                stage_head = drr_next_head;
                if (!(drr_offer_valid && builder_has_offer[STAGE])) begin
                    gather_load = 1'b1;
                end else if (fragment_valid[STAGE] && fragment_final[STAGE]) begin
                    gather_load = 1'b1;
                    gather_ahead = 1'b1;
                end
            end
        end
    end

    // Find the latest pending entry of the stage's target
    logic        stage_pending_hit;
    logic [31:0] stage_pending_position;
    logic [7:0]  stage_pending_link;

    always_comb begin
        stage_pending_hit = 1'b0;
        stage_pending_position = '0;
        stage_pending_link = '0;
        for (int i = 0; i < PENDING; i++) begin
            if (pending_valid[i] && pending_latest[i] && (pending_onu[i] == stage_onu)) begin
                stage_pending_hit = 1'b1;
                stage_pending_position = stage_pending_position | {pending_position[i], 1'b0};
                stage_pending_link = stage_pending_link | pending_link[i];
            end
        end
    end

    // Resume from the pending entry, from the context memory, or start the head frame
    logic stage_from_pending;
    logic stage_from_context;
    logic context_wanted;
    logic context_busy;

    assign stage_from_pending = stage_pending_hit & stage_pending_position[31];
    assign stage_from_context = ~stage_pending_hit & context_live[stage_onu];

    // Let an idle follow builder gather a head frame of the offered ONU, so that the stage stays on the
    // next ONU, and let the follow builder gather the next ONU ahead of its offer
    assign follow_gather = gather_ahead | (gather_offer & ~builder_valid[FOLLOW] & ~stage_from_pending & ~stage_from_context);
    assign stage_load = gather_load & ~follow_gather;

    // Ask for the context entry for the builder that takes the target
    // A builder that takes another target forgets its read. A stage read replaces a follow read that
    // a write-back holds off, and the follow builder then drops its target.
    logic [1:0] builder_load;
    logic       context_load;
    logic       context_owner;
    logic       follow_context_lost;

    assign context_load = (stage_load | follow_gather) & stage_from_context;
    assign context_read = context_wanted & ~writeback_valid;
    assign follow_context_lost = stage_load & stage_from_context & context_wanted & ~context_read
                               & (context_owner == 1'(FOLLOW));

    always_ff @(posedge clk) begin
        if (reset) begin
            context_wanted <= 1'b0;
            context_busy <= 1'b0;
            context_owner <= 1'(STAGE);
            context_read_onu <= '0;
        end else begin
            if (context_load) begin
                context_wanted <= 1'b1;
                context_owner <= stage_load ? 1'(STAGE) : 1'(FOLLOW);
                context_read_onu <= stage_onu;
            end else if (context_read || builder_load[context_owner]) begin
                context_wanted <= 1'b0;
            end
            context_busy <= context_read;
        end
    end

    assign context_return_valid = context_busy;

    // Keep the owner and its epoch of the context read
    logic context_epoch;
    logic context_return_owner;

    always_ff @(posedge clk) begin
        if (reset) begin
            context_epoch <= 1'b0;
            context_return_owner <= 1'(STAGE);
        end else if (context_read) begin
            context_epoch <= builder_epoch[context_owner];
            context_return_owner <= context_owner;
        end
    end

    assign context_return_epoch = context_epoch;

    // Successor of the pushed fragment
    logic [7:0]  push_head;
    logic [7:0]  push_cell;
    logic [11:0] push_length;
    logic [15:0] push_port_id;
    logic        push_final;
    logic [6:0]  push_index_after;
    logic [10:0] push_sent_after;
    logic [3:0]  push_held_after;

    always_comb begin
        push_onu = builder_onu[push_builder];
        push_head = builder_head[push_builder];
        push_cell = fragment_last_cell[push_builder];
        push_length = fragment_length[push_builder];
        push_port_id = fragment_port_id[push_builder];
        push_final = fragment_final[push_builder];
        push_index_after = fragment_index_after[push_builder];
        push_sent_after = fragment_sent_after[push_builder];
        push_held_after = fragment_held_after[push_builder];
        if (fragment_link_needed[push_builder]) begin
            push_link = fragment_after[push_builder];
        end else begin
            push_link = builder_next[push_builder];
        end
        push_position = {~push_final, push_cell, push_index_after, push_sent_after, push_held_after, 1'b0};
    end

    // Load the follow builder with the successor of each push that leaves its frame unfinished
    logic [7:0]  load_onu     [2];
    logic [7:0]  load_head    [2];
    logic [7:0]  load_cell    [2];
    logic [7:0]  load_next    [2];
    logic [6:0]  load_index   [2];
    logic [10:0] load_sent    [2];
    logic        load_held    [2];
    logic [11:0] load_length  [2];
    logic [15:0] load_port_id [2];
    logic [7:0]  gather_cell;
    logic [7:0]  gather_next;
    logic [6:0]  gather_index;
    logic [10:0] gather_sent;
    logic        gather_held;

    always_comb begin
        // Take a gathered target from the latest pending entry, or at the head frame until its context arrives
        if (stage_from_pending) begin
            gather_cell = stage_pending_position[30:23];
            gather_next = stage_pending_link;
            gather_index = stage_pending_position[22:16];
            gather_sent = stage_pending_position[15:5];
            gather_held = (stage_pending_position[4:1] != 4'd0);
        end else begin
            gather_cell = stage_head;
            gather_next = stage_head;
            gather_index = '0;
            gather_sent = '0;
            gather_held = 1'b0;
        end

        builder_load[FOLLOW] = (push & ~push_final) | follow_gather;
        load_length[FOLLOW] = push_length;
        load_port_id[FOLLOW] = push_port_id;
        if (follow_gather) begin
            load_onu[FOLLOW] = stage_onu;
            load_head[FOLLOW] = stage_head;
            load_cell[FOLLOW] = gather_cell;
            load_next[FOLLOW] = gather_next;
            load_index[FOLLOW] = gather_index;
            load_sent[FOLLOW] = gather_sent;
            load_held[FOLLOW] = gather_held;
        end else begin
            load_onu[FOLLOW] = push_onu;
            load_head[FOLLOW] = push_head;
            load_cell[FOLLOW] = push_cell;
            load_next[FOLLOW] = push_link;
            load_index[FOLLOW] = push_index_after;
            load_sent[FOLLOW] = push_sent_after;
            load_held[FOLLOW] = (push_held_after != 4'd0);
        end

        builder_load[STAGE] = stage_load;
        load_onu[STAGE] = stage_onu;
        load_head[STAGE] = stage_head;
        load_length[STAGE] = '0;
        load_port_id[STAGE] = '0;
        load_cell[STAGE] = gather_cell;
        load_next[STAGE] = gather_next;
        load_index[STAGE] = gather_index;
        load_sent[STAGE] = gather_sent;
        load_held[STAGE] = gather_held;
    end

    genvar gb;
    generate
        for (gb = 0; gb < 2; gb++) begin : g_builder

            // Work out the fragment from the position and the frame information
            logic [11:0] remaining;
            logic        final_fragment;
            logic [6:0]  payload;
            logic [6:0]  from_reads;
            logic [3:0]  data_reads;
            logic        reread;
            logic [3:0]  reads;
            logic [3:0]  words;
            logic [6:0]  last_index;
            logic [6:0]  start;
            logic [3:0]  cell_order;
            logic [7:0]  first_cell;
            logic [6:0]  last_word;
            logic        crossing;
            logic [7:0]  last_cell;
            logic        link_needed;
            logic [6:0]  index_after;
            logic [10:0] sent_after;
            logic [3:0]  held_after;

            always_comb begin
                remaining = builder_length[gb] - {1'b0, builder_sent[gb]};
                final_fragment = (remaining <= 12'd120);
                payload = final_fragment ? remaining[6:0] : 7'd120;
                if (builder_held[gb]) begin
                    from_reads = (payload > 7'd8) ? (payload - 7'd8) : 7'd0;
                end else begin
                    from_reads = payload;
                end
                data_reads = 4'((8'(from_reads) + 8'd15) >> 4);
                reread = builder_held[gb] & ~builder_stored[gb] & ~builder_parked[gb];
                reads = data_reads + 4'(reread);
                words = 4'((8'(payload) + 8'd23) >> 4);
                last_index = 7'(((13'(builder_length[gb]) + 13'd15) >> 4) - 13'd1);
                start = builder_index[gb] - 7'(reread);

                // Find the cells of the first and last reads
                // A frame of more than 2,040 bytes wraps the index to 0 before its last fragment, whose held
                // bytes lie in word 127 of the last cell, so only an index of 0 with nothing held starts a frame.
                cell_order = ((builder_index[gb] == 7'd0) & ~builder_held[gb]) ? 4'd0 : 4'((builder_index[gb] - 7'd1) >> 3);
                first_cell = (start[6:3] == cell_order) ? builder_cell[gb] : builder_next[gb];
                last_word = start + 7'(reads) - 7'd1;
                crossing = (reads != 4'd0) & (last_word[6:3] != cell_order);
                last_cell = crossing ? builder_next[gb] : builder_cell[gb];

                // Fetch the link after the last cell for the next fragment, unless the position holds it
                link_needed = ~final_fragment & ((builder_index[gb] == 7'd0) | crossing);
                index_after = builder_index[gb] + 7'(data_reads);
                sent_after = builder_sent[gb] + 11'(payload);
                held_after = 4'((builder_held[gb] ? 8'd8 : 8'd0) + {data_reads, 4'd0} - 8'(payload));
            end

            // Register the fragment once the position and the frame information are in
            logic fragment_load;
            logic fragment_clk;

            assign fragment_load = builder_position_valid[gb] & builder_info_valid[gb] & ~fragment_valid[gb];

            clock_gate u_fragment_gate (
                .clk       (clk),
                .enable    (fragment_load),
                .force_on  (reset),
                .scan_en   (scan_en),
                .gated_clk (fragment_clk)
            );

            logic [7:0]  first_cell_q;
            logic [6:0]  start_q;
            logic [3:0]  reads_q;
            logic [3:0]  words_q;
            logic [6:0]  payload_q;
            logic        reread_q;
            logic        final_q;
            logic [6:0]  last_index_q;
            logic [7:0]  last_cell_q;
            logic        link_needed_q;
            logic [6:0]  index_after_q;
            logic [10:0] sent_after_q;
            logic [3:0]  held_after_q;

            always_ff @(posedge fragment_clk) begin
                if (reset) begin
                    first_cell_q <= '0;
                    start_q <= '0;
                    reads_q <= '0;
                    words_q <= '0;
                    payload_q <= '0;
                    reread_q <= 1'b0;
                    final_q <= 1'b0;
                    last_index_q <= '0;
                    last_cell_q <= '0;
                    link_needed_q <= 1'b0;
                    index_after_q <= '0;
                    sent_after_q <= '0;
                    held_after_q <= '0;
                end else begin
                    first_cell_q <= first_cell;
                    start_q <= start;
                    reads_q <= reads;
                    words_q <= words;
                    payload_q <= payload;
                    reread_q <= reread;
                    final_q <= final_fragment;
                    last_index_q <= last_index;
                    last_cell_q <= last_cell;
                    link_needed_q <= link_needed;
                    index_after_q <= index_after;
                    sent_after_q <= sent_after;
                    held_after_q <= held_after;
                end
            end

            // Work out a head frame's first fragment from its length in the cycle the length arrives
            // The frame starts at word 0 of its first cell with nothing sent or held, so the
            // fragment depends on the length alone and stays short of the full calculation.
            logic [11:0] fresh_length;
            logic        fresh_final;
            logic [6:0]  fresh_payload;
            logic [3:0]  fresh_reads;
            logic [3:0]  fresh_words;
            logic        fresh_arrives;
            logic        fresh_after;

            assign fresh_length = engine_info_data[15:4];
            assign fresh_final = (fresh_length <= 12'd120);
            assign fresh_payload = fresh_final ? fresh_length[6:0] : 7'd120;
            assign fresh_reads = fresh_final ? 4'((8'(fresh_length[6:0]) + 8'd15) >> 4) : 4'd8;
            assign fresh_words = fresh_final ? 4'((8'(fresh_length[6:0]) + 8'd23) >> 4) : 4'd8;
            assign fresh_arrives = info_return_here[gb] & builder_fresh[gb] & ~fragment_valid[gb];
            assign fresh_after = ((builder_after_valid[gb] | link_return_builder[gb])
                                  & (builder_after_target[gb] == builder_cell[gb]))
                               | head_link_builder[gb];

            always_comb begin
                if (fragment_valid[gb]) begin
                    fragment_first_cell[gb] = first_cell_q;
                    fragment_start[gb] = start_q;
                    fragment_reads[gb] = reads_q;
                    fragment_words[gb] = words_q;
                    fragment_payload[gb] = payload_q;
                    fragment_reread[gb] = reread_q;
                    fragment_final[gb] = final_q;
                    fragment_last_index[gb] = last_index_q;
                    fragment_last_cell[gb] = last_cell_q;
                    fragment_link_needed[gb] = link_needed_q;
                    fragment_index_after[gb] = index_after_q;
                    fragment_sent_after[gb] = sent_after_q;
                    fragment_held_after[gb] = held_after_q;
                    fragment_length[gb] = builder_length[gb];
                    fragment_port_id[gb] = builder_port_id[gb];
                end else begin
                    fragment_first_cell[gb] = builder_cell[gb];
                    fragment_start[gb] = '0;
                    fragment_reads[gb] = fresh_reads;
                    fragment_words[gb] = fresh_words;
                    fragment_payload[gb] = fresh_payload;
                    fragment_reread[gb] = 1'b0;
                    fragment_final[gb] = fresh_final;
                    fragment_last_index[gb] = 7'(((13'(fresh_length) + 13'd15) >> 4) - 13'd1);
                    fragment_last_cell[gb] = builder_cell[gb];
                    fragment_link_needed[gb] = ~fresh_final;
                    fragment_index_after[gb] = 7'(fresh_reads);
                    fragment_sent_after[gb] = 11'(fresh_payload);
                    fragment_held_after[gb] = 4'({fresh_reads, 4'd0} - 8'(fresh_payload));
                    fragment_length[gb] = fresh_length;
                    fragment_port_id[gb] = engine_info_data[31:16];
                end
                fragment_after[gb] = (link_return_builder[gb] | head_link_builder[gb]) ? engine_link_next
                                                                                       : builder_after[gb];
            end

            // Ask for the link after the position's cell before the fragment is known, and again
            // only when the fragment turns out to end in the other cell
            always_comb begin
                if (fragment_valid[gb]) begin
                    builder_link_target[gb] = last_cell_q;
                    builder_link_wanted[gb] = builder_valid[gb] & link_needed_q & ~builder_link_busy[gb]
                                            & ~(builder_after_valid[gb] & (builder_after_target[gb] == last_cell_q));
                end else begin
                    builder_link_target[gb] = (builder_index[gb] == 7'd0) ? builder_cell[gb] : builder_next[gb];
                    builder_link_wanted[gb] = builder_valid[gb] & builder_position_valid[gb] & ~builder_link_busy[gb]
                                            & ~builder_after_valid[gb];
                end
                builder_info_wanted[gb] = builder_valid[gb] & ~builder_info_valid[gb] & ~builder_info_busy[gb];

                // Be ready from the registered fragment, or from a head frame's length as it arrives
                builder_ready[gb] = builder_valid[gb]
                                  & ((fragment_valid[gb]
                                      & (~link_needed_q
                                         | ((builder_after_valid[gb] | link_return_builder[gb])
                                            & (builder_after_target[gb] == last_cell_q))
                                         | head_link_builder[gb]))
                                     | (fresh_arrives & (fresh_final | fresh_after)));
            end

            // Builder contents
            logic        contents_clk;
            logic        contents_enable;
            logic        context_here;
            logic        context_taken;
            logic [7:0]  onu_q;
            logic [7:0]  head_q;
            logic [7:0]  cell_q;
            logic [7:0]  next_q;
            logic [6:0]  index_q;
            logic [10:0] sent_q;
            logic        held_q;
            logic        stored_q;
            logic [63:0] residual_q;
            logic [11:0] length_q;
            logic [15:0] port_id_q;
            logic [7:0]  after_target_q;
            logic [7:0]  after_q;

            // Only the residual words, which the context entry alone writes, sit behind a clock gate.
            // A gate's clock runs about 100 ps ahead of its registers' (the gate and the leaf under
            // it), and the loads of the other registers follow the push and the scheduler's head link
            // match, which come late in the cycle through the ONU compares (route-13 missed setup by
            // 17.9 ps at the gate enables). Those registers are clocked ungated and hold by their
            // enables, which then have the whole cycle.
            assign context_here = context_arrives[gb];
            assign contents_enable = context_here;

            // Let a load in the cycle of a context return win on the follow builder, whose loads
            // include the successor of a push and so cannot wait for the return
            if (gb == STAGE) begin : g_context_stage
                assign context_taken = context_here;
            end else begin : g_context_follow
                assign context_taken = context_here & ~builder_load[gb];
            end

            clock_gate u_contents_gate (
                .clk       (clk),
                .enable    (contents_enable),
                .force_on  (reset),
                .scan_en   (scan_en),
                .gated_clk (contents_clk)
            );

            always_ff @(posedge contents_clk) begin
                if (reset) begin
                    residual_q <= '0;
                end else if (context_here) begin
                    residual_q <= context_read_data[95:32];
                end
            end

            always_ff @(posedge clk) begin
                if (reset) begin
                    onu_q <= '0;
                    head_q <= '0;
                    cell_q <= '0;
                    next_q <= '0;
                    index_q <= '0;
                    sent_q <= '0;
                    held_q <= 1'b0;
                    stored_q <= 1'b0;
                    length_q <= '0;
                    port_id_q <= '0;
                    after_target_q <= '0;
                    after_q <= '0;
                end else begin
                    if (builder_load[gb]) begin
                        onu_q <= load_onu[gb];
                        head_q <= load_head[gb];
                        cell_q <= load_cell[gb];
                        next_q <= load_next[gb];
                        index_q <= load_index[gb];
                        sent_q <= load_sent[gb];
                        held_q <= load_held[gb];
                        stored_q <= 1'b0;
                        length_q <= load_length[gb];
                        port_id_q <= load_port_id[gb];
                    end
                    if (context_taken) begin
                        cell_q <= context_read_data[30:23];
                        next_q <= context_read_data[103:96];
                        index_q <= context_read_data[22:16];
                        sent_q <= context_read_data[15:5];
                        held_q <= (context_read_data[4:1] != 4'd0);
                        stored_q <= 1'b1;
                    end
                    if (info_return_here[gb]) begin
                        length_q <= engine_info_data[15:4];
                        port_id_q <= engine_info_data[31:16];
                    end
                    if (link_ask[gb]) begin
                        after_target_q <= engine_link_read_cell;
                    end
                    if (head_link_builder[gb]) begin
                        after_target_q <= head_link_cell;
                    end
                    if (link_return_builder[gb] || head_link_builder[gb]) begin
                        after_q <= engine_link_next;
                    end
                end
            end

            assign builder_onu[gb] = onu_q;
            assign builder_head[gb] = head_q;
            assign builder_cell[gb] = cell_q;
            assign builder_next[gb] = next_q;
            assign builder_index[gb] = index_q;
            assign builder_sent[gb] = sent_q;
            assign builder_held[gb] = held_q;
            assign builder_stored[gb] = stored_q;
            assign builder_residual[gb] = residual_q;
            assign builder_length[gb] = length_q;
            assign builder_port_id[gb] = port_id_q;
            assign builder_after_target[gb] = after_target_q;
            assign builder_after[gb] = after_q;

        end
    endgenerate

    // Link and information ports, express stream first
    logic       fetch_link_wanted;
    logic [7:0] fetch_link_cell;
    logic [1:0] link_owner;

    // Ask for links from the builders' registers only, to keep the stage's target choice off the link port
    logic       stage_link_wanted;
    logic [7:0] stage_link_target;

    assign stage_link_wanted = builder_link_wanted[STAGE];
    assign stage_link_target = builder_link_target[STAGE];

    always_comb begin
        link_owner = OWNER_NONE;
        engine_link_read_cell = stage_link_target;
        if (fetch_link_wanted) begin
            link_owner = OWNER_STREAM;
            engine_link_read_cell = fetch_link_cell;
        end else if (builder_link_wanted[FOLLOW]) begin
            link_owner = OWNER_FOLLOW;
            engine_link_read_cell = builder_link_target[FOLLOW];
        end else if (stage_link_wanted) begin
            link_owner = OWNER_STAGE;
        end
    end

    assign engine_link_read_valid = (link_owner != OWNER_NONE);

    // Ask for frame information in the cycle a builder takes a new target, or later from its registers
    logic info_owner;
    logic info_loading;

    assign info_loading = follow_gather | stage_load;
    assign info_owner = info_loading ? stage_load : ~builder_info_wanted[FOLLOW];
    assign engine_info_read_valid = info_loading | builder_info_wanted[FOLLOW] | builder_info_wanted[STAGE];
    assign engine_info_read_cell = info_loading ? stage_head : builder_head[info_owner];

    // Follow each read to its data, two cycles after the ack
    logic [1:0] link_owner_first;
    logic       link_epoch_first;
    logic [1:0] link_owner_second;
    logic       link_epoch_second;
    logic [1:0] info_first;
    logic       info_epoch_first;
    logic [1:0] info_second;
    logic       info_epoch_second;
    logic       link_accept;
    logic       info_accept;

    assign link_accept = engine_link_read_valid & engine_link_read_ack;
    assign info_accept = engine_info_read_valid & engine_info_read_ack;

    always_ff @(posedge clk) begin
        if (reset) begin
            link_owner_first <= OWNER_NONE;
            link_epoch_first <= 1'b0;
            link_owner_second <= OWNER_NONE;
            link_epoch_second <= 1'b0;
            info_first <= '0;
            info_epoch_first <= 1'b0;
            info_second <= '0;
            info_epoch_second <= 1'b0;
        end else begin
            link_owner_first <= link_accept ? link_owner : OWNER_NONE;
            link_epoch_first <= (link_owner == OWNER_FOLLOW) ? builder_epoch[FOLLOW] : builder_epoch[STAGE];
            link_owner_second <= link_owner_first;
            link_epoch_second <= link_epoch_first;
            info_first <= {info_accept, info_owner};
            info_epoch_first <= info_loading ? ~builder_epoch[info_owner] : builder_epoch[info_owner];
            info_second <= info_first;
            info_epoch_second <= info_epoch_first;
        end
    end

    assign link_return_owner = engine_link_data_valid ? link_owner_second : OWNER_NONE;
    assign link_return_epoch = link_epoch_second;
    assign info_return_valid = info_second[1] & engine_info_data_valid;
    assign info_return_builder = info_second[0];
    assign info_return_epoch = info_epoch_second;

    // Step the builders
    always_comb begin
        link_return_builder[FOLLOW] = (link_return_owner == OWNER_FOLLOW) & (link_return_epoch == builder_epoch[FOLLOW]);
        link_return_builder[STAGE] = (link_return_owner == OWNER_STAGE) & (link_return_epoch == builder_epoch[STAGE]);
        info_return_here[FOLLOW] = info_return_valid & ~info_return_builder & (info_return_epoch == builder_epoch[FOLLOW]);
        info_return_here[STAGE] = info_return_valid & info_return_builder & (info_return_epoch == builder_epoch[STAGE]);
        link_ask[FOLLOW] = link_accept & (link_owner == OWNER_FOLLOW);
        link_ask[STAGE] = link_accept & (link_owner == OWNER_STAGE);

        // Take the scheduler's read of a head's link as the builder's own
        // A head frame's first fragment never leaves its first cell, so the link matters only for a
        // frame of two cells or more, whose links the burst unit wrote before the enqueue.
        for (int b = 0; b < 2; b++) begin
            head_link_builder[b] = head_link_valid & builder_valid[b] & builder_fresh[b] & ~builder_after_valid[b]
                                 & (builder_cell[b] == head_link_cell);
        end
    end

    // Drop the stage when its ONU moves on, and take the context entry into the builder that asked
    assign stage_drop = push & ((push_builder == 1'(STAGE)) | (builder_onu[STAGE] == push_onu));

    always_comb begin
        for (int b = 0; b < 2; b++) begin
            context_arrives[b] = context_return_valid & (context_return_owner == 1'(b))
                               & (context_return_epoch == builder_epoch[b]);
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            for (int b = 0; b < 2; b++) begin
                builder_valid[b] <= 1'b0;
                builder_epoch[b] <= 1'b0;
                builder_position_valid[b] <= 1'b0;
                builder_fresh[b] <= 1'b0;
                builder_parked[b] <= 1'b0;
                builder_info_valid[b] <= 1'b0;
                builder_info_busy[b] <= 1'b0;
                builder_link_busy[b] <= 1'b0;
                builder_after_valid[b] <= 1'b0;
                fragment_valid[b] <= 1'b0;
            end
        end else begin
            for (int b = 0; b < 2; b++) begin

                // Track the reads in flight, whichever epoch they belong to
                if (info_accept && (info_owner == 1'(b))) begin
                    builder_info_busy[b] <= 1'b1;
                end else if (info_return_valid && (info_return_builder == 1'(b))) begin
                    builder_info_busy[b] <= 1'b0;
                end
                if (link_ask[b]) begin
                    builder_link_busy[b] <= 1'b1;
                end else if (link_return_owner == ((b == FOLLOW) ? OWNER_FOLLOW : OWNER_STAGE)) begin
                    builder_link_busy[b] <= 1'b0;
                end

                // Take the data of this epoch
                if (info_return_here[b]) begin
                    builder_info_valid[b] <= 1'b1;
                end
                if (link_return_builder[b] || head_link_builder[b]) begin
                    builder_after_valid[b] <= 1'b1;
                end
                if (builder_position_valid[b] && builder_info_valid[b] && !fragment_valid[b]) begin
                    fragment_valid[b] <= 1'b1;
                end
            end

            // Load a builder from the context entry
            for (int b = 0; b < 2; b++) begin
                if (context_arrives[b]) begin
                    builder_position_valid[b] <= 1'b1;
                end
            end

            // Start the stage on its target
            if (stage_load) begin
                builder_valid[STAGE] <= 1'b1;
                builder_epoch[STAGE] <= ~builder_epoch[STAGE];
                builder_position_valid[STAGE] <= ~stage_from_context;
                builder_fresh[STAGE] <= ~stage_from_pending & ~stage_from_context;
                builder_parked[STAGE] <= 1'b0;
                builder_info_valid[STAGE] <= 1'b0;
                builder_after_valid[STAGE] <= 1'b0;
                fragment_valid[STAGE] <= 1'b0;
            end else if (stage_drop) begin
                builder_valid[STAGE] <= 1'b0;
                builder_epoch[STAGE] <= ~builder_epoch[STAGE];
            end

            // Follow the pushed fragment with its successor
            // The frame after a finished one is left to the stage, because its information entry
            // may be read only once the scheduler names its first cell. A target that the follow
            // builder gathered stays through the stage's push of a frame's last fragment, while a
            // successor is dropped, since the aligner no longer holds its bytes.
            if (push) begin
                if (!push_final) begin
                    builder_valid[FOLLOW] <= 1'b1;
                    builder_epoch[FOLLOW] <= ~builder_epoch[FOLLOW];
                    builder_position_valid[FOLLOW] <= 1'b1;
                    builder_fresh[FOLLOW] <= 1'b0;
                    builder_parked[FOLLOW] <= 1'b1;
                    builder_info_valid[FOLLOW] <= 1'b1;
                    builder_after_valid[FOLLOW] <= 1'b0;
                    fragment_valid[FOLLOW] <= 1'b0;
                end else if ((push_builder == 1'(FOLLOW)) || builder_parked[FOLLOW]) begin
                    builder_valid[FOLLOW] <= 1'b0;
                    builder_epoch[FOLLOW] <= ~builder_epoch[FOLLOW];
                end
            end else if (follow_context_lost) begin
                builder_valid[FOLLOW] <= 1'b0;
                builder_epoch[FOLLOW] <= ~builder_epoch[FOLLOW];
            end

            // Gather a target into the follow builder
            if (follow_gather) begin
                builder_valid[FOLLOW] <= 1'b1;
                builder_epoch[FOLLOW] <= ~builder_epoch[FOLLOW];
                builder_position_valid[FOLLOW] <= ~stage_from_context;
                builder_fresh[FOLLOW] <= ~stage_from_pending & ~stage_from_context;
                builder_parked[FOLLOW] <= 1'b0;
                builder_info_valid[FOLLOW] <= 1'b0;
                builder_after_valid[FOLLOW] <= 1'b0;
                fragment_valid[FOLLOW] <= 1'b0;
            end
        end
    end

    // Push a ready fragment of the offered ONU and commit it to the scheduler
    logic [1:0] candidate_count;
    logic       push_space;

    assign push_space = (candidate_count != 2'(CANDIDATES)) & (pending_count != 4'(PENDING)) & ~commit_valid;
    assign push_builder = (builder_ready[FOLLOW] & builder_has_offer[FOLLOW]) ? 1'(FOLLOW) : 1'(STAGE);
    assign push = drr_offer_valid & push_space & builder_ready[push_builder] & builder_has_offer[push_builder];

    always_ff @(posedge clk) begin
        if (reset) begin
            commit_valid <= 1'b0;
            commit_bytes <= '0;
            commit_final <= 1'b0;
            commit_last_cell <= '0;
        end else begin
            commit_valid <= push;
            if (push) begin
                commit_bytes <= fragment_payload[push_builder];
                commit_final <= fragment_final[push_builder];
                commit_last_cell <= fragment_last_cell[push_builder];
            end
        end
    end

    // Candidate ring
    localparam int CANDIDATE_BITS = 145;

    logic [CANDIDATE_BITS-1:0] candidate [CANDIDATES];
    logic [CANDIDATE_BITS-1:0] candidate_new;
    logic [CANDIDATE_BITS-1:0] candidate_head;
    logic [CANDIDATES-1:0]     candidate_read;
    logic [CANDIDATES-1:0]     candidate_write;
    logic                      candidate_full;
    logic                      candidate_pop;

    assign candidate_new = {builder_head[push_builder], builder_cell[push_builder], fragment_first_cell[push_builder],
                            builder_next[push_builder], fragment_start[push_builder], fragment_reads[push_builder],
                            fragment_words[push_builder], fragment_payload[push_builder], builder_held[push_builder],
                            fragment_reread[push_builder], builder_parked[push_builder], builder_residual[push_builder],
                            fragment_final[push_builder],
                            fragment_last_index[push_builder], fragment_port_id[push_builder]};

    assign candidate_full = (candidate_count == 2'(CANDIDATES));

    // Clock only the free slot that the next push fills
    // The slot enables come from registers alone, because a pop follows the buffer's read grant,
    // which arrives late in the cycle. A free slot takes every offered fragment and keeps the one
    // pushed, since the push moves the write pointer on.
    genvar gc;
    generate
        for (gc = 0; gc < CANDIDATES; gc++) begin : g_candidate
            logic                      slot_clk;
            logic [CANDIDATE_BITS-1:0] slot_q;

            clock_gate u_slot_gate (
                .clk       (clk),
                .enable    (candidate_write[gc] & ~candidate_full),
                .force_on  (reset),
                .scan_en   (scan_en),
                .gated_clk (slot_clk)
            );

            // Leave the slot without a reset, because the count qualifies it
            always_ff @(posedge slot_clk) begin
                slot_q <= candidate_new;
            end

            assign candidate[gc] = slot_q;
        end
    endgenerate

    // Select the head slot
    always_comb begin
        candidate_head = '0;
        for (int c = 0; c < CANDIDATES; c++) begin
            candidate_head = candidate_head | (candidate[c] & {CANDIDATE_BITS{candidate_read[c]}});
        end
    end

    // Step the ring pointers
    always_ff @(posedge clk) begin
        if (reset) begin
            candidate_count <= '0;
            candidate_read <= CANDIDATES'(1);
            candidate_write <= CANDIDATES'(1);
        end else begin
            candidate_count <= candidate_count + 2'(push) - 2'(candidate_pop);
            if (push) begin
                candidate_write <= {candidate_write[CANDIDATES-2:0], candidate_write[CANDIDATES-1]};
            end
            if (candidate_pop) begin
                candidate_read <= {candidate_read[CANDIDATES-2:0], candidate_read[CANDIDATES-1]};
            end
        end
    end

    // Fields of the head candidate
    logic [7:0]  head_frame_first;
    logic [7:0]  head_cell_previous;
    logic [7:0]  head_cell_first;
    logic [7:0]  head_cell_second;
    logic [6:0]  head_index;
    logic [3:0]  head_reads;
    logic [3:0]  head_words;
    logic [6:0]  head_payload;
    logic        head_held;
    logic        head_reread;
    logic        head_parked;
    logic [63:0] head_residual;
    logic        head_final;
    logic [6:0]  head_last_index;
    logic [15:0] head_port_id;

    assign {head_frame_first, head_cell_previous, head_cell_first, head_cell_second, head_index, head_reads, head_words,
            head_payload, head_held, head_reread, head_parked, head_residual, head_final, head_last_index,
            head_port_id} = candidate_head;

    // Read stream and the continue-or-preempt choice

    logic       select_active;
    logic       select_express;
    logic [7:0] select_cell;
    logic [7:0] select_previous;
    logic [7:0] select_head;
    logic       select_final;
    logic       select_reread;
    logic [3:0] select_order;
    logic [7:0] select_next;
    logic       select_next_valid;
    logic [7:0] select_index;
    logic [7:0] select_left;
    logic [6:0] select_last_index;
    logic [7:0] select_early;
    logic       select_bound;
    logic       select_ended;
    logic       select_bad;
    logic [7:0] select_received;
    logic [7:0] select_frozen;
    logic [7:0] select_fetch_words;
    logic       select_complete;
    logic       select_owned;
    logic [7:0] select_owned_cell;
    logic       release_later;
    logic [7:0] release_later_cell;

    // Registered buffer read select
    logic       first_read;
    logic       first_pad;
    logic [7:0] first_cell;
    logic [2:0] first_bank;
    logic [7:0] first_bank_hot;
    logic       second_read;
    logic       second_pad;
    logic [7:0] second_cell;
    logic [2:0] second_bank;
    logic [7:0] second_bank_hot;

    // Last word of the previous fragment, read beside the first word of the next one
    logic       tail_pending;
    logic       tail_leave;
    logic [7:0] tail_leave_cell;
    logic       tail_release;
    logic [7:0] tail_release_cell;
    logic [7:0] tail_head;
    logic       tail_express;
    logic       tail_express_bad;
    logic       tail_express_free;
    logic [7:0] tail_express_free_cell;

    assign read_valid = first_read;
    assign read_pad = first_pad;
    assign read_cell = first_cell;
    assign read_bank = first_bank;
    assign read_bank_hot = first_bank_hot;
    assign read_second_valid = second_read;
    assign read_second_cell = second_cell;
    assign read_second_bank = second_bank;
    assign read_second_bank_hot = second_bank_hot;

    // Express limits from the tracker while the frame is still the one received
    logic       limit_ended;
    logic       limit_bad;
    logic [7:0] limit_received;
    logic [7:0] limit_written;

    always_comb begin
        limit_ended = select_bound ? tracker_ended : select_ended;
        limit_bad = select_bound ? tracker_bad : select_bad;
        limit_received = select_bound ? tracker_accepted : select_received;
        if (select_bound) begin
            limit_written = tracker_written;
        end else if (select_complete || newer_written) begin
            limit_written = 8'hFF;
        end else begin
            limit_written = select_frozen;
        end
    end

    // Pick the value that belongs to the count of words issued
    function automatic logic pick_issued(input logic [2:0] value, input logic first, input logic second);
        return second ? value[2] : (first ? value[1] : value[0]);
    endfunction

    // Issue the words of this cycle's read select
    logic       first_issue;
    logic       second_issue;
    logic [1:0] issued;
    logic [1:0] issued_stream;
    logic       select_ends;
    logic       tail_holds;

    assign first_issue = first_pad | (first_read & read_grant);
    assign second_issue = first_issue & (second_pad | (second_read & read_second_grant));
    assign issued = 2'(first_issue) + 2'(second_issue);

    // Count only the words of the selected fragment, which starts in the second slot behind a tail
    assign issued_stream = tail_pending ? 2'(second_issue) : issued;
    assign tail_holds = tail_pending & ~first_issue;

    always_comb begin
        if (tail_pending) begin
            select_ends = select_active & (select_left == 8'd1) & second_issue;
        end else begin
            select_ends = select_active & (((select_left == 8'd1) & first_issue) | ((select_left == 8'd2) & second_issue));
        end
    end

    // Count the words read or padded that the aligner has not taken yet
    logic [3:0] reserved;
    logic [3:0] reserved_next;
    logic       aligner_take;

    assign reserved_next = reserved + 4'(issued) - 4'(aligner_take);

    always_ff @(posedge clk) begin
        if (reset) begin
            reserved <= '0;
        end else begin
            reserved <= reserved_next;
        end
    end

    // Ask for the bank first while two words or fewer stand ahead of the aligner
    // The flag is registered from sums made ahead for each issue count, so the grants only pick it.
    logic [2:0] urgent_kept;
    logic [2:0] urgent_taken;
    logic       read_urgent_count;
    logic       express_first_wait;

    assign read_urgent = read_urgent_count | express_first_wait;

    always_comb begin
        for (int k = 0; k < 3; k++) begin
            urgent_kept[k] = (reserved + 4'(k)) <= 4'd2;
            urgent_taken[k] = (reserved + 4'(k)) <= 4'd3;
        end
    end

    // Rank an express frame's first read as needy until it is granted
    always_ff @(posedge clk) begin
        if (reset) begin
            express_first_wait <= 1'b0;
        end else if (choice_normal && choose_express) begin
            express_first_wait <= 1'b1;
        end else if (first_issue) begin
            express_first_wait <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            read_urgent_count <= 1'b1;
        end else if (aligner_take) begin
            read_urgent_count <= pick_issued(urgent_taken, first_issue, second_issue);
        end else begin
            read_urgent_count <= pick_issued(urgent_kept, first_issue, second_issue);
        end
    end

    // Check the four words that the next select can name
    logic       next_available;
    logic [7:0] next_value;
    logic       fetch_from_table;
    logic       fetch_arrives;
    logic [3:0] word_ok;
    logic [3:0] word_pad;
    logic [7:0] word_cell [4];

    assign fetch_arrives = (link_return_owner == OWNER_STREAM);
    assign next_available = select_next_valid | fetch_from_table | fetch_arrives;

    always_comb begin
        if (select_next_valid) begin
            next_value = select_next;
        end else if (fetch_from_table) begin
            next_value = tracker_cells[select_order + 4'd1];
        end else begin
            next_value = engine_link_next;
        end
    end

    always_comb begin
        for (int j = 0; j < 4; j++) begin
            logic [7:0] word;
            logic       known;
            logic       allowed;
            word = select_index + 8'(j);
            if (word[6:3] == select_order) begin
                word_cell[j] = select_cell;
                known = 1'b1;
            end else begin
                word_cell[j] = next_value;
                known = next_available & (word[6:3] == select_order + 4'd1);
            end
            word_pad[j] = select_express & ((word > 8'(select_last_index)) | (limit_ended & (word >= limit_received)));
            allowed = ~select_express | (word_pad[j] & limit_ended)
                    | ((limit_written > word) & ((word < select_early) | limit_ended));
            word_ok[j] = select_active & (select_left > 8'(j)) & allowed & (word_pad[j] | known);
        end
    end

    // Continue the stream from the issued words
    logic       continue_first;
    logic       continue_first_pad;
    logic [7:0] continue_first_cell;
    logic       continue_second;
    logic       continue_second_pad;
    logic [7:0] continue_second_cell;
    logic       room_one;
    logic       room_two;

    // Work out the room for each count issued, with and without a word taken by the aligner
    // The grants and the aligner's take both arrive late in the cycle, so they only pick the result.
    logic [2:0] room_one_kept;
    logic [2:0] room_one_taken;
    logic [2:0] room_two_kept;
    logic [2:0] room_two_taken;

    always_comb begin
        for (int k = 0; k < 3; k++) begin
            room_one_kept[k] = (reserved + 4'(k)) <= 4'(PREFETCH - 1);
            room_one_taken[k] = (reserved + 4'(k) - 4'd1) <= 4'(PREFETCH - 1);
            room_two_kept[k] = (reserved + 4'(k)) <= 4'(PREFETCH - 2);
            room_two_taken[k] = (reserved + 4'(k) - 4'd1) <= 4'(PREFETCH - 2);
        end
    end

    assign room_one = aligner_take ? pick_issued(room_one_taken, first_issue, second_issue)
                                   : pick_issued(room_one_kept, first_issue, second_issue);
    assign room_two = aligner_take ? pick_issued(room_two_taken, first_issue, second_issue)
                                   : pick_issued(room_two_kept, first_issue, second_issue);

    always_comb begin
        case (issued_stream)
            2'd0: begin
                continue_first = word_ok[0] & room_one;
                continue_first_pad = word_pad[0];
                continue_first_cell = word_cell[0];
                continue_second = word_ok[0] & word_ok[1] & room_two;
                continue_second_pad = word_pad[1];
                continue_second_cell = word_cell[1];
            end
            2'd1: begin
                continue_first = word_ok[1] & room_one;
                continue_first_pad = word_pad[1];
                continue_first_cell = word_cell[1];
                continue_second = word_ok[1] & word_ok[2] & room_two;
                continue_second_pad = word_pad[2];
                continue_second_cell = word_cell[2];
            end
            default: begin
                continue_first = word_ok[2] & room_one;
                continue_first_pad = word_pad[2];
                continue_first_cell = word_cell[2];
                continue_second = word_ok[2] & word_ok[3] & room_two;
                continue_second_pad = word_pad[3];
                continue_second_cell = word_cell[3];
            end
        endcase
    end

    // Choose at the last read of a fragment
    logic       window_open;
    logic       choice_block;
    logic       choice_ready;
    logic [8:0] owed;
    logic [2:0] record_count;
    logic       chosen_valid;

    logic       choice_normal;
    logic       choice_early;
    logic       choice_open;
    logic [2:0] normal_by_count;
    logic [2:0] early_kept;
    logic [2:0] early_taken;

    assign window_open = (owed <= WINDOW_WORDS) & ((3'(chosen_valid) + record_count) <= 3'd3);
    assign choose_express = express_pending;
    assign choice_ready = express_pending ? express_offer_valid : (candidate_count != 2'd0);
    assign choice_open = window_open & ~choice_block & choice_ready;

    // Work out the choice for no, one and two words issued, and let the issued count pick
    // The grants and the aligner's take arrive late in the cycle, the grants because they depend on
    // the other engine's request. The rest of the choice comes from registers, so it is worked out
    // ahead for each case and the late signals only select the result.
    always_comb begin
        for (int k = 0; k < 3; k++) begin
            logic       first_issued;
            logic       second_issued;
            logic [1:0] stream_issued;
            logic       stream_ends;
            logic       early_open;

            first_issued = (k >= 1);
            second_issued = (k == 2);
            stream_issued = tail_pending ? 2'(second_issued) : 2'(k);
            if (tail_pending) begin
                stream_ends = select_active & (select_left == 8'd1) & second_issued;
            end else begin
                stream_ends = select_active
                            & (((select_left == 8'd1) & first_issued) | ((select_left == 8'd2) & second_issued));
            end
            normal_by_count[k] = (~select_active | stream_ends) & choice_open;

            // Choose one read early when the window is already open, so that the next fragment's
            // first word rides as a second read beside the last word of this one
            // A stream that lost a read to a bank collision runs one bank behind the other engine,
            // whose primary reads then block every second read. The bank sequence jumps between
            // fragments, so a second read across the jump makes up the lost cycle. Only a preemptible
            // fragment follows early, and never two frame ends, because the scheduler takes one last
            // cell a cycle.
            // An express frame that waited for ingress leaves the egress path nearly empty, so its
            // last word pairs too, but only with a fragment of two reads or more, which frees at
            // most one cell beside the express frame's two.
            early_open = select_active & ~tail_pending & (select_left - 8'(k) == 8'd1)
                       & word_ok[stream_issued]
                       & choice_open & ~express_pending & (head_reads != 4'd0)
                       & (select_express ? (head_reads >= 4'd2) : ~(select_final & head_final & (head_reads == 4'd1)));
            early_kept[k] = early_open & room_one_kept[k] & room_two_kept[k];
            early_taken[k] = early_open & room_one_taken[k] & room_two_taken[k];
        end
    end

    assign choice_normal = pick_issued(normal_by_count, first_issue, second_issue);
    assign choice_early = aligner_take ? pick_issued(early_taken, first_issue, second_issue)
                                       : pick_issued(early_kept, first_issue, second_issue);
    assign choice_go = choice_normal | choice_early;
    assign candidate_pop = choice_go & ~choose_express;

    // Express frame length in words and reads
    logic [7:0] express_words;
    logic [7:0] express_reads;
    logic       express_tail_wide;
    logic [7:0] express_early;
    logic       express_match;
    logic       express_bound;

    assign express_words = 8'((13'(express_offer_length) + 13'd23) >> 4);
    assign express_reads = 8'((13'(express_offer_length) + 13'd15) >> 4);

    // Count the egress words that no end report can change
    // A bad frame inverts its last four bytes, which lie in the last egress word, or also in the one
    // before when the last word holds fewer than four bytes (lengths 9 to 11 modulo 16). Every earlier
    // word leaves as written, so the header word goes once buffer word 0 is written.
    assign express_tail_wide = (express_offer_length[3:0] < 4'd9) | (express_offer_length[3:0] > 4'd11);
    assign express_early = (express_words < 8'd2) ? 8'd0 : (express_words - 8'd2 + 8'(express_tail_wide));
    assign express_match = tracker_valid & (tracker_first == express_offer_first);
    assign express_bound = express_match & ~tracker_start;

    // Learn that an express frame older than the tracked one is written, from the tracked frame's count
    // A count above zero means that every earlier express frame is written. The count of the frame
    // before the tracked one, kept when the tracked one began, says the same of every frame older than
    // that one, so such a frame need not wait for the tracked frame's first write.
    logic newer_written;
    logic offer_previous;
    logic offer_older_written;
    logic select_older_written;

    assign newer_written = tracker_written != 8'd0;
    assign offer_previous = tracker_previous_valid & (tracker_previous_first == express_offer_first);
    assign offer_older_written = tracker_previous_valid & ~offer_previous & (tracker_previous_written != 8'd0);
    assign select_older_written = tracker_previous_valid & (tracker_previous_first != select_head)
                                & (tracker_previous_written != 8'd0);

    // Limits that a chosen express frame starts with
    logic       start_ended;
    logic       start_bad;
    logic [7:0] start_received;
    logic [7:0] start_frozen;
    logic       start_complete;
    logic       start_limit_ended;
    logic [7:0] start_limit_received;
    logic [7:0] start_limit_written;

    always_comb begin
        start_complete = ~express_match & (newer_written | offer_older_written);
        if (express_match && tracker_start) begin
            start_ended = 1'b1;
            start_bad = tracker_bad | ~tracker_ended;
            start_received = tracker_accepted;
            start_frozen = tracker_written;
        end else begin
            start_ended = express_offer_ended;
            start_bad = express_offer_bad;
            start_received = express_offer_words;
            start_frozen = '0;

            // Keep the written count of a frame that the tracker has just left
            if (!express_match && offer_previous) begin
                start_frozen = tracker_previous_written;
            end
        end
        start_limit_ended = express_bound ? tracker_ended : start_ended;
        start_limit_received = express_bound ? tracker_accepted : start_received;
        if (express_bound) begin
            start_limit_written = tracker_written;
        end else if (start_complete) begin
            start_limit_written = 8'hFF;
        end else begin
            start_limit_written = start_frozen;
        end
    end

    // Limit the cells fetched to the words received
    // A frame that ended short is padded past its last received word, and the link after its last
    // cell was never written for it. That stale link could return after the choice and load the next
    // fragment's next cell.
    logic [7:0] start_fetch_words;
    logic [7:0] unbound_fetch_words;

    assign start_fetch_words = (start_ended && (start_received < express_reads)) ? start_received : express_reads;
    assign unbound_fetch_words = (tracker_accepted < select_fetch_words) ? tracker_accepted : select_fetch_words;

    // First select of a chosen fragment
    logic       start_first;
    logic       start_first_pad;
    logic [7:0] start_first_cell;
    logic       start_second;
    logic       start_second_pad;
    logic [7:0] start_second_cell;

    always_comb begin
        logic [6:0] second_word;
        logic       express_first_pad;
        logic       express_second_pad;
        logic       express_first_ok;
        logic       express_second_ok;
        express_first_pad = start_limit_ended & (start_limit_received == 8'd0);
        express_second_pad = (express_reads == 8'd1) | (start_limit_ended & (start_limit_received <= 8'd1));
        express_first_ok = (express_words != 8'd0) & ((express_first_pad & start_limit_ended)
                         | ((start_limit_written != 8'd0) & ((express_early != 8'd0) | start_limit_ended)));
        express_second_ok = (express_words >= 8'd2) & ((express_second_pad & start_limit_ended)
                          | ((start_limit_written > 8'd1) & ((express_early > 8'd1) | start_limit_ended)));
        second_word = head_index + 7'd1;
        if (choose_express) begin
            start_first = express_first_ok & room_one;
            start_first_pad = express_first_pad;
            start_first_cell = express_offer_first;
            start_second = express_first_ok & express_second_ok & room_two;
            start_second_pad = express_second_pad;
            start_second_cell = express_offer_first;
        end else begin
            start_first = (head_reads != 4'd0) & room_one;
            start_first_pad = 1'b0;
            start_first_cell = head_cell_first;
            start_second = (head_reads >= 4'd2) & room_two;
            start_second_pad = 1'b0;
            start_second_cell = (second_word[6:3] == head_index[6:3]) ? head_cell_first : head_cell_second;
        end
    end

    // Decode a bank to one hot
    function automatic logic [7:0] bank_hot(input logic [2:0] bank);
        return 8'b1 << bank;
    endfunction

    // Load the read select from the choice or from the stream
    // The bank after the words issued is chosen from three sums made ahead, because the issue count
    // comes from this cycle's grants. The banks also go out one hot, so that the packet buffer
    // settles its grants without a decoder.
    logic [7:0] last_word_index;
    logic [2:0] last_bank;
    logic [2:0] last_bank_next;
    logic [7:0] last_bank_hot;
    logic [7:0] last_bank_next_hot;
    logic [2:0] select_bank_one;
    logic [2:0] select_bank_two;

    assign last_word_index = select_index + 8'(issued_stream);
    assign select_bank_one = select_index[2:0] + 3'd1;
    assign select_bank_two = select_index[2:0] + 3'd2;

    always_comb begin
        case (issued_stream)
            2'd0: begin
                last_bank = select_index[2:0];
                last_bank_next = select_bank_one;
                last_bank_hot = bank_hot(select_index[2:0]);
            end
            2'd1: begin
                last_bank = select_bank_one;
                last_bank_next = select_bank_two;
                last_bank_hot = bank_hot(select_bank_one);
            end
            default: begin
                last_bank = select_bank_two;
                last_bank_next = select_index[2:0] + 3'd3;
                last_bank_hot = bank_hot(select_bank_two);
            end
        endcase
        last_bank_next_hot = {last_bank_hot[6:0], last_bank_hot[7]};
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            first_read <= 1'b0;
            first_pad <= 1'b0;
            first_cell <= '0;
            first_bank <= '0;
            first_bank_hot <= 8'd1;
            second_read <= 1'b0;
            second_pad <= 1'b0;
            second_cell <= '0;
            second_bank <= '0;
            second_bank_hot <= 8'd1;
            tail_pending <= 1'b0;
        end else if (choice_early) begin
            first_read <= ~continue_first_pad;
            first_pad <= continue_first_pad;
            first_cell <= continue_first_cell;
            first_bank <= last_bank;
            first_bank_hot <= last_bank_hot;
            second_read <= 1'b1;
            second_pad <= 1'b0;
            second_cell <= head_cell_first;
            second_bank <= head_index[2:0];
            second_bank_hot <= bank_hot(head_index[2:0]);
            tail_pending <= 1'b1;
        end else if (choice_normal) begin
            first_read <= start_first & ~start_first_pad;
            first_pad <= start_first & start_first_pad;
            first_cell <= start_first_cell;
            first_bank <= choose_express ? 3'd0 : head_index[2:0];
            first_bank_hot <= choose_express ? 8'd1 : bank_hot(head_index[2:0]);
            second_read <= start_second & ~start_second_pad;
            second_pad <= start_second & start_second_pad;
            second_cell <= start_second_cell;
            second_bank <= choose_express ? 3'd1 : (head_index[2:0] + 3'd1);
            second_bank_hot <= choose_express ? 8'd2 : bank_hot(head_index[2:0] + 3'd1);
            tail_pending <= 1'b0;
        end else if (tail_holds) begin
            second_read <= word_ok[0] & room_two & ~word_pad[0];
            second_pad <= 1'b0;
            second_cell <= word_cell[0];
            second_bank <= select_index[2:0];
            second_bank_hot <= bank_hot(select_index[2:0]);
        end else begin
            first_read <= continue_first & ~continue_first_pad;
            first_pad <= continue_first & continue_first_pad;
            first_cell <= continue_first_cell;
            first_bank <= last_bank;
            first_bank_hot <= last_bank_hot;
            second_read <= continue_second & ~continue_second_pad;
            second_pad <= continue_second & continue_second_pad;
            second_cell <= continue_second_cell;
            second_bank <= last_bank_next;
            second_bank_hot <= last_bank_next_hot;
            tail_pending <= 1'b0;
        end
    end

    // Mark a primary read that continues the granted stream
    // A new fragment's first read starts a run even right after a granted read, because it jumps to
    // another bank and may land on the bank that the other engine is still waiting for. That holds
    // too for a first read that was paired as a second read and not granted.
    always_ff @(posedge clk) begin
        if (reset) begin
            read_continues <= 1'b0;
        end else begin
            read_continues <= first_read & read_grant & ~choice_normal & ~(tail_pending & ~second_issue);
        end
    end

    // Note what the paired last word frees when it is read
    logic [7:0] tail_previous;

    assign tail_previous = (last_word_index[6:3] == select_order) ? select_previous : select_cell;

    always_ff @(posedge clk) begin
        if (reset) begin
            tail_leave <= 1'b0;
            tail_leave_cell <= '0;
            tail_release <= 1'b0;
            tail_release_cell <= '0;
            tail_head <= '0;
        end else if (choice_early) begin
            tail_leave <= ~select_express & (last_word_index[2:0] == 3'd0) & (last_word_index != 8'd0)
                        & ~(select_reread & (issued == 2'd0)) & (tail_previous != select_head);
            tail_leave_cell <= tail_previous;
            tail_release <= ~select_express & select_final & (last_word_index == 8'(select_last_index));
            tail_release_cell <= continue_first_cell;
            tail_head <= select_head;
        end
    end

    // Fetch the next cell of an express frame
    logic order_more;

    assign order_more = ({select_order, 3'd0} + 8'd8) < select_fetch_words;
    assign fetch_from_table = select_active & select_express & ~select_next_valid & order_more & select_bound
                            & (tracker_cell_count > 5'(select_order) + 5'd1);

    // Ask for one link at a time, so that a fetch never waits behind its own earlier read
    logic fetch_waiting;

    assign fetch_link_wanted = select_active & select_express & ~select_next_valid & order_more & ~select_bound
                             & ~fetch_waiting;
    assign fetch_link_cell = select_cell;

    always_ff @(posedge clk) begin
        if (reset) begin
            fetch_waiting <= 1'b0;
        end else if (link_accept && (link_owner == OWNER_STREAM)) begin
            fetch_waiting <= 1'b1;
        end else if (fetch_arrives) begin
            fetch_waiting <= 1'b0;
        end
    end

    // Free cells as the stream leaves them
    logic       free_first;
    logic [7:0] free_first_cell;
    logic       free_second;
    logic [7:0] free_second_cell;
    logic       free_third;
    logic [7:0] free_third_cell;
    logic       release_now;
    logic [7:0] release_now_cell;
    logic [7:0] previous_first;
    logic [7:0] previous_second;
    logic       leave_first;
    logic       leave_second;
    logic       leave_head;
    logic [7:0] second_index;

    assign second_index = select_index + 8'd1;

    always_comb begin
        free_first = 1'b0;
        free_first_cell = first_cell;
        free_second = 1'b0;
        free_second_cell = second_cell;
        free_third = 1'b0;
        free_third_cell = select_head;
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
            end else if (second_issue && !first_pad && (select_index[2:0] != 3'd7)
                         && (select_index != 8'(select_last_index))) begin
                free_second = (first_cell != select_head);
                free_second_cell = first_cell;
            end
            free_third = select_ends;
        end else if (tail_pending) begin
            // Free what the paired last word leaves, then what the next fragment's first word leaves
            // The last word of an express frame frees its cell, or the cell that a padding word leaves,
            // and the first cell.
            if (first_issue && tail_express) begin
                free_first = 1'b1;
                free_first_cell = tail_express_free ? tail_express_free_cell : tail_head;
                free_third = tail_express_free;
                free_third_cell = tail_head;
            end
            if (first_issue && tail_release) begin
                release_now = 1'b1;
                release_now_cell = tail_release_cell;
            end
            leave_head = first_issue & tail_release & (tail_release_cell != tail_head);
            if (first_issue && tail_leave) begin
                free_first = 1'b1;
                free_first_cell = tail_leave_cell;
                free_third = leave_head;
                free_third_cell = tail_head;
            end else if (leave_head) begin
                free_first = 1'b1;
                free_first_cell = tail_head;
            end
            previous_second = (select_index[6:3] == select_order) ? select_previous : select_cell;
            leave_second = second_issue & ~select_reread & (select_index[2:0] == 3'd0) & (select_index != 8'd0)
                         & (previous_second != select_head);
            if (second_issue && select_final && (select_index == 8'(select_last_index))) begin
                release_now = 1'b1;
                release_now_cell = second_cell;
                if (second_cell != select_head) begin
                    if (leave_second) begin
                        free_third = 1'b1;
                    end else begin
                        free_second = 1'b1;
                        free_second_cell = select_head;
                    end
                end
            end
            if (leave_second) begin
                free_second = 1'b1;
                free_second_cell = previous_second;
            end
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

            // A word read again for its held bytes frees nothing, because it was read before
            leave_first = first_issue & ~select_reread & (select_index[2:0] == 3'd0) & (select_index != 8'd0)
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
        index_after = select_index + 8'(issued_stream);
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
            select_reread <= 1'b0;
            select_order <= '0;
            select_next <= '0;
            select_next_valid <= 1'b0;
            select_index <= '0;
            select_left <= '0;
            select_last_index <= '0;
            select_early <= '0;
            select_bound <= 1'b0;
            select_ended <= 1'b0;
            select_bad <= 1'b0;
            select_received <= '0;
            select_frozen <= '0;
            select_fetch_words <= '0;
            select_complete <= 1'b0;
            select_owned <= 1'b0;
            select_owned_cell <= '0;
        end else if (choice_go) begin
            if (choose_express) begin
                select_active <= (express_words != 8'd0);
                select_express <= 1'b1;
                select_cell <= express_offer_first;
                select_head <= express_offer_first;
                select_reread <= 1'b0;
                select_order <= '0;
                select_next_valid <= 1'b0;
                select_index <= '0;
                select_left <= express_words;
                select_last_index <= 7'(express_reads - 8'd1);
                select_early <= express_early;
                select_bound <= express_bound;
                select_complete <= start_complete;
                select_ended <= start_ended;
                select_bad <= start_bad;
                select_received <= start_received;
                select_frozen <= start_frozen;
                select_fetch_words <= start_fetch_words;
            end else begin
                select_active <= (head_reads != 4'd0);
                select_express <= 1'b0;
                select_cell <= head_cell_first;
                select_previous <= head_cell_previous;
                select_head <= head_frame_first;
                select_final <= head_final;
                select_reread <= head_reread;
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
            select_left <= select_left - 8'(issued_stream);
            select_owned <= owned_after;
            select_owned_cell <= owned_cell_after;
            if (tail_pending ? second_issue : first_issue) begin
                select_reread <= 1'b0;
            end

            // Move to the next cell once the stream has reached it
            if ((index_after[6:3] != select_order) && select_next_valid) begin
                select_cell <= select_next;
                select_previous <= select_cell;
                select_order <= select_order + 4'd1;
                select_next_valid <= 1'b0;
            end else if (fetch_from_table) begin
                select_next <= tracker_cells[select_order + 4'd1];
                select_next_valid <= 1'b1;
            end else if (fetch_arrives) begin
                select_next <= engine_link_next;
                select_next_valid <= 1'b1;
            end

            // Keep what the tracker knew when a new express frame replaces it
            if (!select_bound && (newer_written || select_older_written)) begin
                select_complete <= 1'b1;
            end
            if (select_bound && tracker_start) begin
                select_bound <= 1'b0;
                select_ended <= 1'b1;
                select_bad <= tracker_bad | ~tracker_ended;
                select_received <= tracker_accepted;
                select_frozen <= tracker_written;
                select_fetch_words <= unbound_fetch_words;
            end
        end
    end

    // Note what the paired last word of an express frame frees and whether it is bad
    always_ff @(posedge clk) begin
        if (reset) begin
            tail_express <= 1'b0;
            tail_express_bad <= 1'b0;
            tail_express_free <= 1'b0;
            tail_express_free_cell <= '0;
        end else if (choice_early) begin
            tail_express <= select_express;
            tail_express_bad <= select_express & limit_ended & limit_bad;
            if (continue_first_pad) begin
                tail_express_free <= select_express & owned_after & (owned_cell_after != select_head);
                tail_express_free_cell <= owned_cell_after;
            end else begin
                tail_express_free <= select_express & (continue_first_cell != select_head);
                tail_express_free_cell <= continue_first_cell;
            end
        end
    end

    // Note the first reset
    // Starts at zero so that the check waits for the domain reset when a simulation starts from
    // random state. Only the check reads it; synthesis removes both.
    /* verilator lint_off PROCASSINIT */
    logic reset_seen_q = 1'b0;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge clk) begin
        if (reset) begin
            reset_seen_q <= 1'b1;
        end
    end

    // Check that no express word that the end report can change is issued before it
    always_ff @(posedge clk) begin
        if (!reset && reset_seen_q && select_express && !limit_ended) begin
            assert (!first_issue || (select_index < select_early));
            assert (!second_issue || (second_index < select_early));
        end
    end

    // Check that the last word of an express frame pairs only after the end report
    always_ff @(posedge clk) begin
        if (!reset && reset_seen_q) begin
            assert (!(choice_early && select_express && !limit_ended));
        end
    end

    // Check the urgency flag against the count of words ahead of the aligner
    always_ff @(posedge clk) begin
        if (!reset && reset_seen_q) begin
            assert (read_urgent_count == (reserved <= 4'd2));
        end
    end

    // Check that a stream link returns to the express frame that waits for it
    always_ff @(posedge clk) begin
        if (!reset && reset_seen_q && fetch_arrives) begin
            assert (select_active && select_express && !select_next_valid);
        end
    end

    // Hold off one cycle after an express choice, until the scheduler has taken the frame off its queue
    always_ff @(posedge clk) begin
        if (reset) begin
            choice_block <= 1'b0;
        end else begin
            choice_block <= choice_go & choose_express;
        end
    end

    // Defer the release of a final fragment without reads by one cycle
    always_ff @(posedge clk) begin
        if (reset) begin
            release_later <= 1'b0;
            release_later_cell <= '0;
        end else begin
            release_later <= choice_go & ~choose_express & head_final & (head_reads == 4'd0);
            release_later_cell <= head_cell_previous;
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
    logic [3:0][7:0] free_queue;
    logic [2:0]      free_fill;
    logic            free_issue;
    logic [1:0]      free_slot_first;
    logic [1:0]      free_slot_second;
    logic [1:0]      free_slot_third;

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
                free_queue[free_slot_third] <= free_third_cell;
            end
            free_fill <= free_fill - 3'(free_issue) + 3'(free_first) + 3'(free_second) + 3'(free_third);
        end
    end

    // Check that the free queue never takes more cells than it holds
    always_ff @(posedge clk) begin
        if (!reset && reset_seen_q) begin
            assert ((4'(free_fill) - 4'(free_issue) + 4'(free_first) + 4'(free_second) + 4'(free_third)) <= 4'd4);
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
    logic        chosen_reread;
    logic        chosen_parked;
    logic [63:0] chosen_residual;
    logic        chosen_clk;

    // Load the record fields in every cycle that a choice can be made, because they are read only in
    // the cycle after a choice and the choice itself follows the late grants
    clock_gate u_chosen_gate (
        .clk       (clk),
        .enable    (choice_open),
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
            chosen_reread <= 1'b0;
            chosen_parked <= 1'b0;
            chosen_residual <= '0;
        end else if (choose_express) begin
            chosen_express <= 1'b1;
            chosen_payload <= express_offer_length;
            chosen_port_id <= express_offer_port_id;
            chosen_final <= 1'b1;
            chosen_words <= express_words;
            // Give an express frame one buffer word or padding word for every egress word
            chosen_reads <= express_words;
            chosen_direct <= 1'b0;
            chosen_reread <= 1'b0;
            chosen_parked <= 1'b0;
            chosen_residual <= '0;
        end else begin
            chosen_express <= 1'b0;
            chosen_payload <= 12'(head_payload);
            chosen_port_id <= head_port_id;
            chosen_final <= head_final;
            chosen_words <= 8'(head_words);
            chosen_reads <= 8'(head_reads);
            chosen_direct <= head_held;
            chosen_reread <= head_reread;
            chosen_parked <= head_parked;
            chosen_residual <= head_residual;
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
    localparam int RECORD_BITS = 186;

    logic [RECORD_BITS-1:0] record_new;
    logic [RECORD_BITS-1:0] record_slot [4];
    logic [1:0]             record_read;
    logic [1:0]             record_write;
    logic                   record_done;

    assign record_new = {chosen_express, header, chosen_words, chosen_reads, chosen_direct, chosen_reread,
                         chosen_parked, chosen_residual, last_bytes, invert_last, invert_previous, chosen_final};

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

            // Leave the slot without a reset, because the record count qualifies it
            always_ff @(posedge slot_clk) begin
                slot_q <= record_new;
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
    logic         head_record_reread;
    logic         head_record_parked;
    logic [63:0]  head_record_residual;
    logic [4:0]   head_record_last_bytes;
    logic [15:0]  head_record_invert_last;
    logic [15:0]  head_record_invert_previous;
    logic         head_record_final;

    // Read the data fields through the slot multiplexer
    // The control fields come from their own registers below, so their copies here go unread.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [25:0]  slot_control;
    /* verilator lint_on UNUSEDSIGNAL */

    assign {slot_control[25], head_record_header, slot_control[24:6], head_record_residual, slot_control[5:1],
            head_record_invert_last, head_record_invert_previous, slot_control[0]} = record_slot[record_read];

    // Keep the head record's control fields in registers of their own, equal to the head slot's
    // The aligner's take and done come from these fields and feed the choice late in the cycle, so
    // they skip the slot multiplexer.
    logic [1:0]   record_read_next;
    logic [25:0]  control_next;
    logic [25:0]  control_q;

    assign record_read_next = record_read + 2'(record_done);

    always_comb begin
        logic [RECORD_BITS-1:0] next_slot;
        /* verilator lint_off UNUSEDSIGNAL */
        logic [63:0]            next_header;
        logic [63:0]            next_residual;
        logic [31:0]            next_invert;
        /* verilator lint_on UNUSEDSIGNAL */

        if (chosen_valid && (record_write == record_read_next)) begin
            next_slot = record_new;
        end else begin
            next_slot = record_slot[record_read_next];
        end
        {control_next[25], next_header, control_next[24:6], next_residual, control_next[5:1], next_invert,
         control_next[0]} = next_slot;
    end

    always_ff @(posedge clk) begin
        control_q <= control_next;
    end

    assign {head_record_express, head_record_words, head_record_reads, head_record_direct, head_record_reread,
            head_record_parked, head_record_last_bytes, head_record_final} = control_q;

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
            token_first <= {first_issue, first_pad, tail_pending ? tail_express_bad : token_bad};
            token_second <= {second_issue, second_pad, token_bad};
            token_first_late <= token_first;
            token_second_late <= token_second;
        end
    end

    logic [127:0] arriving_first;
    logic [127:0] arriving_second;
    logic         arrive_first;
    logic         arrive_second;

    // Take a word when the buffer returns it or when it stands for padding
    assign arrive_first = token_first_late[2] & (token_first_late[1] | read_data_valid);
    assign arrive_second = token_second_late[2] & (token_second_late[1] | read_second_data_valid);

    assign arriving_first = token_first_late[1] ? 128'd0 : read_data;
    assign arriving_second = token_second_late[1] ? 128'd0 : read_second_data;

    logic [128:0] queue_slot [PREFETCH];
    logic [2:0]   queue_read;
    logic [2:0]   queue_write;
    logic [2:0]   read_plus_one;
    logic [2:0]   write_plus_one;
    logic [2:0]   write_plus_two;
    logic [3:0]   queue_fill;
    logic         aligner_data_valid;
    logic [127:0] aligner_data;
    logic         aligner_data_bad;
    logic         bypass;
    logic         queue_pop;
    logic         push_first;
    logic         push_second;

    // Step the queue pointers around the slots
    assign read_plus_one = (queue_read == 3'(PREFETCH - 1)) ? 3'd0 : (queue_read + 3'd1);
    assign write_plus_one = (queue_write == 3'(PREFETCH - 1)) ? 3'd0 : (queue_write + 3'd1);
    assign write_plus_two = (write_plus_one == 3'(PREFETCH - 1)) ? 3'd0 : (write_plus_one + 3'd1);

    assign aligner_data_valid = (queue_fill != 4'd0) | arrive_first;
    assign aligner_data = (queue_fill != 4'd0) ? queue_slot[queue_read][127:0] : arriving_first;
    assign aligner_data_bad = (queue_fill != 4'd0) ? queue_slot[queue_read][128] : token_first_late[0];
    assign bypass = (queue_fill == 4'd0) & aligner_take;
    assign queue_pop = aligner_take & ~bypass;
    assign push_first = arrive_first & ~bypass;
    assign push_second = arrive_second;

    genvar gw;
    generate
        for (gw = 0; gw < PREFETCH; gw++) begin : g_queue
            logic         slot_clk;
            logic         slot_first;
            logic         slot_second;
            logic [128:0] slot_q;

            assign slot_first = push_first & (queue_write == 3'(gw));
            assign slot_second = push_second & ((push_first ? write_plus_one : queue_write) == 3'(gw));

            clock_gate u_slot_gate (
                .clk       (clk),
                .enable    (slot_first | slot_second),
                .force_on  (reset),
                .scan_en   (scan_en),
                .gated_clk (slot_clk)
            );

            // Leave the slot without a reset, because the queue fill qualifies it
            always_ff @(posedge slot_clk) begin
                if (slot_first) begin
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
            if (push_first && push_second) begin
                queue_write <= write_plus_two;
            end else if (push_first || push_second) begin
                queue_write <= write_plus_one;
            end
            if (queue_pop) begin
                queue_read <= read_plus_one;
            end
            queue_fill <= queue_fill + 4'(push_first) + 4'(push_second) - 4'(queue_pop);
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
        .record_reread          (head_record_reread),
        .record_parked          (head_record_parked),
        .record_residual        (head_record_residual),
        .record_last_bytes      (head_record_last_bytes),
        .record_invert_last     (head_record_invert_last),
        .record_invert_previous (head_record_invert_previous),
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
        .park_valid             (writeback_valid),
        .park_residual          (park_residual)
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

    assign egress_accept = eg_valid & eg_ready;

    always_ff @(posedge clk) begin
        if (reset) begin
            express_in_flight <= '0;
        end else begin
            express_in_flight <= express_in_flight + 8'(choice_go & choose_express)
                               - 8'(record_done & head_record_express);
        end
    end

    // Measure one express frame of this port at a time
    // A frame becomes a candidate at its word 0, because its port is known only at its push two
    // cycles later. Frames that start or push during a measurement are for the other port or wait
    // behind the measured frame, so they leave it alone.
    localparam logic [1:0] LATENCY_IDLE = 2'd0;
    localparam logic [1:0] LATENCY_STARTED = 2'd1;
    localparam logic [1:0] LATENCY_PUSHED = 2'd2;
    localparam logic [1:0] LATENCY_CHOSEN = 2'd3;

    logic [1:0] latency_state;
    logic [7:0] latency_count;
    logic [7:0] latency_first;
    logic       latency_offered;
    logic       latency_measuring;

    assign latency_measuring = latency_state[1];

    // Note whether the offered frame is the measured one, for the take in the next cycle
    always_ff @(posedge clk) begin
        if (reset) begin
            latency_offered <= 1'b0;
        end else begin
            latency_offered <= (express_offer_first == latency_first);
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            latency_state <= LATENCY_IDLE;
            latency_count <= '0;
            latency_first <= '0;
            express_latency_max <= '0;
        end else begin
            if (latency_count != 8'hFF) begin
                latency_count <= latency_count + 8'd1;
            end

            // Start at the write port's take of every frame's word 0, unless a frame of this
            // port is measured
            if (tracker_start && !latency_measuring) begin
                latency_state <= LATENCY_STARTED;
                latency_count <= 8'd1;
            end

            // Keep a frame of this port that finds no other express frame waiting on the port
            if (express_push_valid && (latency_state == LATENCY_STARTED)) begin
                if ((express_push_port != PORT) || express_pending || (express_in_flight != 8'd0)) begin
                    latency_state <= LATENCY_IDLE;
                end else begin
                    latency_state <= LATENCY_PUSHED;
                    latency_first <= tracker_first;
                end
            end

            // Drop the frame when another express frame of the port is chosen ahead of it
            if (express_take && (latency_state == LATENCY_PUSHED)) begin
                latency_state <= latency_offered ? LATENCY_CHOSEN : LATENCY_IDLE;
            end

            if ((latency_state == LATENCY_CHOSEN) && egress_accept && eg_first && egress_side[1]) begin
                latency_state <= LATENCY_IDLE;
                if (latency_count > express_latency_max) begin
                    express_latency_max <= latency_count;
                end
            end

            if (!eg_ready) begin
                latency_state <= LATENCY_IDLE;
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
