// Port scheduler

module port_scheduler #(
    parameter int          EXPRESS_QUEUES = 16,
    parameter logic        PORT = 1'b0
) (
    input  logic                      clk,
    input  logic                      reset,
    input  logic                      scan_en,

    // Configuration
    input  logic [11:0]               drr_quantum,

    // Enqueue from the burst unit
    input  logic                      enqueue_valid,
    input  logic                      enqueue_port,
    input  logic [7:0]                enqueue_onu,
    input  logic [7:0]                enqueue_first,
    input  logic [7:0]                enqueue_last,
    output logic                      enqueue_ready,

    // Express push and end from the burst unit
    input  logic                      express_push_valid,
    input  logic                      express_push_port,
    input  logic [4:0]                express_push_queue,
    input  logic [7:0]                express_push_first,
    input  logic [11:0]               express_push_length,
    input  logic [15:0]               express_push_port_id,
    input  logic                      express_port,
    input  logic                      express_end_valid,
    input  logic                      express_end_bad,
    output logic [EXPRESS_QUEUES-1:0] express_queue_full,
    output logic [EXPRESS_QUEUES-1:0] express_queue_nearly_full,
    output logic [EXPRESS_QUEUES-1:0] express_queue_half_full,

    // Link RAM
    output logic                      sched_link_write_valid,
    output logic [7:0]                sched_link_write_cell,
    output logic [7:0]                sched_link_write_next,
    input  logic                      sched_link_write_ack,
    output logic                      sched_link_read_valid,
    output logic [7:0]                sched_link_read_cell,
    input  logic                      sched_link_read_ack,
    input  logic                      sched_link_data_valid,
    input  logic [7:0]                sched_link_next,

    // Last cell frees
    output logic                      free_valid,
    output logic [7:0]                free_cell,

    // Offers to the fragment engine
    output logic                      express_pending,
    output logic                      express_offer_valid,
    output logic [4:0]                express_offer_queue,
    output logic [7:0]                express_offer_first,
    output logic [11:0]               express_offer_length,
    output logic [15:0]               express_offer_port_id,
    output logic                      express_offer_ended,
    output logic                      express_offer_bad,
    output logic [7:0]                express_offer_words,
    output logic                      drr_offer_valid,
    output logic [7:0]                drr_offer_onu,
    output logic [7:0]                drr_offer_head,
    output logic                      drr_next_valid,
    output logic [7:0]                drr_next_onu,
    output logic [7:0]                drr_next_head,
    output logic                      head_link_valid,
    output logic [7:0]                head_link_cell,

    // Takes and commits from the fragment engine
    input  logic                      express_take,
    input  logic [4:0]                express_take_queue,
    input  logic [7:0]                express_received_words,
    input  logic                      commit_valid,
    input  logic [6:0]                commit_bytes,
    input  logic                      commit_final,
    input  logic [7:0]                commit_last_cell,
    input  logic                      release_valid,
    input  logic [7:0]                release_cell
);

    localparam int ENTRY_BITS = 46;
    localparam int QUEUE_BITS = $clog2(EXPRESS_QUEUES);

    // Signals used ahead of their logic
    logic dequeue_by_link;
    logic dequeue_by_spec;

    // Express queues

    // The pointers and fills are packed, because synthesis maps unpacked register arrays to
    // memories and names their flops after reshaping them
    logic [ENTRY_BITS-1:0]          express_entry [EXPRESS_QUEUES][4];
    logic [EXPRESS_QUEUES-1:0][1:0] read_pointer;
    logic [EXPRESS_QUEUES-1:0][1:0] write_pointer;
    logic [EXPRESS_QUEUES-1:0][2:0] fill;
    logic                           live_valid;
    logic [4:0]                     live_queue;
    logic [1:0]                     live_slot;

    // Decode the push, the end and the pop
    logic                  push_here;
    logic                  end_here;
    logic                  push_ends;
    logic [ENTRY_BITS-1:0] push_entry;
    logic [EXPRESS_QUEUES-1:0] push_queue_hit;
    logic [EXPRESS_QUEUES-1:0] pop_queue_hit;

    assign push_here = express_push_valid & (express_push_port == PORT);
    assign end_here = express_end_valid & (express_port == PORT);
    assign push_ends = push_here & end_here;
    assign push_entry = {express_received_words, express_end_bad & push_ends, push_ends,
                         express_push_port_id, express_push_length, express_push_first};

    logic [ENTRY_BITS-1:0] entry_next     [EXPRESS_QUEUES][4];
    logic                  entry_enable   [EXPRESS_QUEUES][4];
    logic [1:0]            read_next      [EXPRESS_QUEUES];
    logic [1:0]            write_next     [EXPRESS_QUEUES];
    logic [2:0]            fill_next      [EXPRESS_QUEUES];
    logic [EXPRESS_QUEUES-1:0] nonempty_next;

    always_comb begin
        for (int q = 0; q < EXPRESS_QUEUES; q++) begin
            push_queue_hit[q] = push_here & (express_push_queue == 5'(q)) & (fill[q] != 3'd4);
            pop_queue_hit[q] = express_take & (express_take_queue == 5'(q)) & (fill[q] != 3'd0);
            read_next[q] = read_pointer[q] + 2'(pop_queue_hit[q]);
            write_next[q] = write_pointer[q] + 2'(push_queue_hit[q]);
            fill_next[q] = fill[q] + 3'(push_queue_hit[q]) - 3'(pop_queue_hit[q]);
            nonempty_next[q] = (fill_next[q] != 3'd0);
            for (int s = 0; s < 4; s++) begin
                entry_next[q][s] = express_entry[q][s];
                entry_enable[q][s] = 1'b0;

                // Mark the live frame's end status
                if (end_here && live_valid && (live_queue == 5'(q)) && (live_slot == 2'(s))) begin
                    entry_next[q][s][45:36] = {express_received_words, express_end_bad, 1'b1};
                    entry_enable[q][s] = 1'b1;
                end

                // Store a pushed frame
                if (push_queue_hit[q] && (write_pointer[q] == 2'(s))) begin
                    entry_next[q][s] = push_entry;
                    entry_enable[q][s] = 1'b1;
                end
            end
        end
    end

    // Gate each entry on its own write
    genvar gq;
    genvar gs;
    generate
        for (gq = 0; gq < EXPRESS_QUEUES; gq++) begin : g_queue
            for (gs = 0; gs < 4; gs++) begin : g_slot
                logic                  entry_clk;
                logic [ENTRY_BITS-1:0] entry_q;

                clock_gate u_entry_gate (
                    .clk       (clk),
                    .enable    (entry_enable[gq][gs]),
                    .force_on  (reset),
                    .scan_en   (scan_en),
                    .gated_clk (entry_clk)
                );

                always_ff @(posedge entry_clk) begin
                    if (reset) begin
                        entry_q <= '0;
                    end else begin
                        entry_q <= entry_next[gq][gs];
                    end
                end

                assign express_entry[gq][gs] = entry_q;
            end
        end
    endgenerate

    // Advance the queue pointers
    always_ff @(posedge clk) begin
        if (reset) begin
            for (int q = 0; q < EXPRESS_QUEUES; q++) begin
                read_pointer[q] <= '0;
                write_pointer[q] <= '0;
                fill[q] <= '0;
            end
        end else begin
            for (int q = 0; q < EXPRESS_QUEUES; q++) begin
                read_pointer[q] <= read_next[q];
                write_pointer[q] <= write_next[q];
                fill[q] <= fill_next[q];
            end
        end
    end

    // Track the frame still being received
    always_ff @(posedge clk) begin
        if (reset) begin
            live_valid <= 1'b0;
            live_queue <= '0;
            live_slot <= '0;
        end else begin
            if (push_here && !push_ends) begin
                live_valid <= (fill[express_push_queue[QUEUE_BITS-1:0]] != 3'd4);
                live_queue <= express_push_queue;
                live_slot <= write_pointer[express_push_queue[QUEUE_BITS-1:0]];
            end else if (end_here) begin
                live_valid <= 1'b0;
            end
        end
    end

    // Report full queues and queues with one or two entries left
    always_ff @(posedge clk) begin
        if (reset) begin
            express_queue_full <= '0;
            express_queue_nearly_full <= '0;
            express_queue_half_full <= '0;
        end else begin
            for (int q = 0; q < EXPRESS_QUEUES; q++) begin
                express_queue_full[q] <= (fill_next[q] == 3'd4);
                express_queue_nearly_full[q] <= (fill_next[q] == 3'd3);
                express_queue_half_full[q] <= (fill_next[q] == 3'd2);
            end
        end
    end

    // Pick the lowest pending queue from the next state as a one-hot vector
    logic [EXPRESS_QUEUES-1:0] lower_pending;
    logic [EXPRESS_QUEUES-1:0] offer_pick;
    logic [QUEUE_BITS-1:0]     offer_queue_next;
    logic [ENTRY_BITS-1:0]     offer_entry_next;

    always_comb begin
        for (int q = 0; q < EXPRESS_QUEUES; q++) begin
            lower_pending[q] = |(nonempty_next & ((EXPRESS_QUEUES'(1) << q) - EXPRESS_QUEUES'(1)));
        end
        offer_pick = nonempty_next & ~lower_pending;
        offer_queue_next = '0;
        offer_entry_next = '0;
        for (int q = 0; q < EXPRESS_QUEUES; q++) begin
            offer_queue_next = offer_queue_next | (QUEUE_BITS'(q) & {QUEUE_BITS{offer_pick[q]}});
            offer_entry_next = offer_entry_next | (entry_next[q][read_next[q]] & {ENTRY_BITS{offer_pick[q]}});
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            express_pending <= 1'b0;
            express_offer_valid <= 1'b0;
            express_offer_queue <= '0;
            express_offer_first <= '0;
            express_offer_length <= '0;
            express_offer_port_id <= '0;
            express_offer_ended <= 1'b0;
            express_offer_bad <= 1'b0;
            express_offer_words <= '0;
        end else begin
            express_pending <= |nonempty_next;
            express_offer_valid <= |nonempty_next;
            express_offer_queue <= 5'(offer_queue_next);
            express_offer_first <= offer_entry_next[7:0];
            express_offer_length <= offer_entry_next[19:8];
            express_offer_port_id <= offer_entry_next[35:20];
            express_offer_ended <= offer_entry_next[36];
            express_offer_bad <= offer_entry_next[37];
            express_offer_words <= offer_entry_next[45:38];
        end
    end

    // Queue table and DRR

    logic [255:0] active;

    logic        current_valid;
    logic [7:0]  current_onu;
    logic [7:0]  current_head;
    logic [7:0]  current_tail;
    logic signed [12:0] current_deficit;
    logic        current_waiting;
    logic        spec_valid;
    logic        spec_forwarded;
    logic [7:0]  spec_cell;
    logic        spec_wanted;

    logic        next_valid;
    logic [7:0]  next_onu;
    logic [7:0]  next_head;
    logic [7:0]  next_tail;
    logic signed [12:0] next_deficit;
    logic        next_spec_valid;
    logic        next_spec_forwarded;
    logic [7:0]  next_spec_cell;
    logic        next_spec_wanted;

    logic        enqueue_held;
    logic [7:0]  enqueue_held_onu;
    logic [7:0]  enqueue_held_first;
    logic [7:0]  enqueue_held_last;

    typedef enum logic [1:0] {
        UPDATE_IDLE,
        UPDATE_READ,
        UPDATE_DATA,
        UPDATE_WRITE
    } update_state_t;

    update_state_t update_state;
    logic [7:0]  update_onu;
    logic [7:0]  update_first;
    logic [7:0]  update_last;
    logic [31:0] update_entry;

    logic        prefetch_busy;
    logic [7:0]  prefetch_onu;
    logic [7:0]  prefetch_target;
    logic        prefetch_wanted;

    logic        writeback_valid;
    logic [7:0]  writeback_onu;
    logic [31:0] writeback_entry;

    logic        link_write_pending;
    logic [7:0]  link_write_cell;
    logic [7:0]  link_write_next;

    logic        link_request_valid;
    logic [7:0]  link_request_cell;
    logic        link_request_dequeue;
    logic        link_request_next;
    logic        link_wait_valid;
    logic [7:0]  link_wait_cell;
    logic        link_wait_dequeue;

    logic [3:0][7:0] free_queue;
    logic [2:0]      free_fill;

    logic [31:0] table_read_data;

    // Queue table memory
    logic        table_enable;
    logic        table_write;
    logic [7:0]  table_address;
    logic [31:0] table_write_data;

    sram_256x32 u_queue_table (
        .clk          (clk),
        .chip_enable  (table_enable),
        .write_enable (table_write),
        .address      (table_address),
        .write_data   (table_write_data),
        .read_data    (table_read_data)
    );

    // Search for the ONU after the current one
    logic [7:0] search_start;
    logic       finder_valid;
    logic       finder_found;
    logic [7:0] finder_onu;
    logic [7:0] finder_start;

    // Search from the prefetched ONU as soon as its read starts, so that the ONU after it is known when it becomes current
    assign search_start = prefetch_busy ? prefetch_onu : (next_valid ? next_onu : current_onu);

    active_onu_finder u_finder (
        .clk          (clk),
        .reset        (reset),
        .active       (active),
        .start_onu    (search_start),
        .result_valid (finder_valid),
        .result_found (finder_found),
        .result_onu   (finder_onu),
        .result_start (finder_start)
    );

    logic finder_current;
    logic finder_none;

    // Distrust an empty search for three cycles after an ONU left the active set, because the finder
    // may still have searched the old set from the prefetched ONU
    logic [2:0] emptied_recent;
    logic       turn_emptied;

    assign finder_current = finder_valid & (finder_start == search_start);
    assign finder_none = finder_current & ~finder_found & ~|emptied_recent;

    // Effective quantum
    logic [11:0] quantum;

    assign quantum = (drr_quantum < 12'd128) ? 12'd128 : drr_quantum;

    // Prepare the deficit of a new visit beside the plain one
    logic signed [12:0] quantum_left;
    logic signed [12:0] refill_after_commit;
    logic signed [12:0] refill_after_wait;

    assign quantum_left = 13'($signed({1'b0, quantum})) - 13'(commit_bytes);
    assign refill_after_commit = current_deficit + quantum_left;
    assign refill_after_wait = current_deficit + 13'($signed({1'b0, quantum}));

    // Next-state signals of the DRR
    logic [255:0] active_next;
    logic         active_change;
    logic        current_valid_next;
    logic [7:0]  current_onu_next;
    logic [7:0]  current_head_next;
    logic [7:0]  current_tail_next;
    logic signed [12:0] current_deficit_next;
    logic        current_waiting_next;
    logic        spec_valid_next;
    logic        spec_forwarded_next;
    logic [7:0]  spec_cell_next;
    logic        spec_wanted_next;
    logic        next_valid_next;
    logic [7:0]  next_onu_next;
    logic [7:0]  next_head_next;
    logic [7:0]  next_tail_next;
    logic signed [12:0] next_deficit_next;
    logic        next_spec_valid_next;
    logic        next_spec_forwarded_next;
    logic [7:0]  next_spec_cell_next;
    logic        next_spec_wanted_next;
    logic        enqueue_done;
    update_state_t update_state_next;
    logic [31:0] update_entry_next;
    logic        update_start;
    logic        prefetch_start;
    logic        prefetch_land;
    logic        writeback_start;
    logic [7:0]  writeback_onu_next;
    logic [31:0] writeback_entry_next;
    logic        link_write_start;
    logic [7:0]  link_write_cell_next;
    logic [7:0]  link_write_next_next;
    logic        dequeue_wanted;
    logic        dequeue_wanted_next;
    logic [7:0]  dequeue_cell;
    logic        head_known;
    logic        head_empty;
    logic [7:0]  head_cell;
    logic signed [12:0] remaining_deficit;
    logic        turn_check;
    logic        table_read_update;
    logic        table_write_update;
    logic        free_issue;

    // Enqueue targets
    logic enqueue_to_current;
    logic enqueue_to_next;
    logic enqueue_blocked;
    logic turn_busy;

    assign enqueue_to_current = enqueue_held & current_valid & (enqueue_held_onu == current_onu);
    assign enqueue_to_next = enqueue_held & next_valid & (enqueue_held_onu == next_onu);
    assign enqueue_blocked = (prefetch_busy & (enqueue_held_onu == prefetch_onu))
                           | (writeback_valid & (enqueue_held_onu == writeback_onu))
                           | ((update_state != UPDATE_IDLE) & ~enqueue_to_current & ~enqueue_to_next)
                           | (update_state == UPDATE_WRITE)
                           | (prefetch_wanted & (enqueue_held_onu == prefetch_target))
                           | turn_busy
                           | link_write_pending;

    // Keep enqueues out of cycles that may change the current ONU
    assign turn_busy = commit_valid
                     | dequeue_by_spec
                     | dequeue_by_link
                     | (~current_valid & (next_valid | prefetch_busy));

    // Queue table port, write-back first
    logic [31:0] update_write_data;

    assign update_write_data = active[update_onu]
                             ? {update_entry[31:24], update_last, update_entry[15:0]}
                             : {update_first, update_last, 13'd0, 3'b001};

    always_comb begin
        table_write_update = (update_state == UPDATE_WRITE) & ~writeback_valid & ~link_write_pending;
        table_read_update = (update_state == UPDATE_READ) & ~writeback_valid & ~prefetch_start;
        table_enable = 1'b0;
        table_write = 1'b0;
        table_address = '0;
        table_write_data = '0;
        if (writeback_valid) begin
            table_enable = 1'b1;
            table_write = 1'b1;
            table_address = writeback_onu;
            table_write_data = writeback_entry;
        end else if (table_write_update) begin
            table_enable = 1'b1;
            table_write = 1'b1;
            table_address = update_onu;
            table_write_data = update_write_data;
        end else if (table_read_update) begin
            table_enable = 1'b1;
            table_address = update_onu;
        end else if (prefetch_start) begin
            table_enable = 1'b1;
            table_address = prefetch_target;
        end
    end

    // Choose the ONU to prefetch

    always_comb begin
        prefetch_wanted = 1'b0;
        prefetch_target = finder_onu;
        if (!next_valid && !prefetch_busy && finder_current) begin
            if (finder_found && active[finder_onu]) begin
                prefetch_wanted = 1'b1;
            end else if (!finder_found && !current_valid && active[current_onu]) begin
                prefetch_wanted = 1'b1;
                prefetch_target = current_onu;
            end
        end
        if ((update_state != UPDATE_IDLE) && (prefetch_target == update_onu)) begin
            prefetch_wanted = 1'b0;
        end
        if (writeback_valid && (prefetch_target == writeback_onu)) begin
            prefetch_wanted = 1'b0;
        end
    end

    // Prefetch ahead of an update read, because the DRR waits on it
    assign prefetch_start = prefetch_wanted & ~writeback_valid & ~table_write_update;
    assign prefetch_land = prefetch_busy;

    // Speculative link of the head, as held or as it arrives
    logic       spec_arrives;
    logic       spec_now_valid;
    logic [7:0] spec_now_cell;

    // Drop a link that returns after the visit has closed. Left set, it would hold the oldest
    // free cell back until the next visit, and an idle block would read one cell short.
    // Drop the link of a head that is also the tail too. It names no cell of the queue, and often a
    // cell that is already free. An enqueue behind that head forwards the real link.
    assign spec_arrives = link_wait_valid & ~link_wait_dequeue & sched_link_data_valid
                        & (link_wait_cell == current_head) & (current_head != current_tail)
                        & ~spec_forwarded & ~spec_wanted & current_valid;
    assign spec_now_valid = spec_valid | spec_arrives;
    assign spec_now_cell = spec_arrives ? sched_link_next : spec_cell;

    // Prefetched ONU's head link, read while it waits so that its visit opens with it
    logic       next_spec_arrives;
    logic       next_spec_now_valid;
    logic [7:0] next_spec_now_cell;

    assign next_spec_arrives = link_wait_valid & ~link_wait_dequeue & sched_link_data_valid & next_valid
                             & (link_wait_cell == next_head) & (next_head != next_tail)
                             & ~next_spec_forwarded & ~next_spec_wanted;
    assign next_spec_now_valid = next_spec_valid | next_spec_arrives;
    assign next_spec_now_cell = next_spec_arrives ? sched_link_next : next_spec_cell;

    // Start the dequeue read in the commit cycle when no held or arriving link gives the next head
    logic dequeue_now;

    assign dequeue_now = commit_valid & commit_final & (commit_last_cell != current_tail)
                       & ~((commit_last_cell == current_head) & spec_now_valid);

    // Resolve a waiting dequeue by the speculative link or by its own read

    assign dequeue_by_spec = current_waiting & (dequeue_cell == current_head) & spec_now_valid;
    assign dequeue_by_link = current_waiting & link_wait_valid & link_wait_dequeue & sched_link_data_valid
                           & (link_wait_cell == dequeue_cell);

    // Main DRR step
    always_comb begin
        active_next = active;
        active_change = 1'b0;
        current_valid_next = current_valid;
        current_onu_next = current_onu;
        current_head_next = current_head;
        current_tail_next = current_tail;
        current_deficit_next = current_deficit;
        current_waiting_next = current_waiting;
        spec_valid_next = spec_valid;
        spec_forwarded_next = spec_forwarded;
        spec_cell_next = spec_cell;
        spec_wanted_next = spec_wanted;
        next_valid_next = next_valid;
        next_onu_next = next_onu;
        next_head_next = next_head;
        next_tail_next = next_tail;
        next_deficit_next = next_deficit;
        next_spec_valid_next = next_spec_now_valid;
        next_spec_forwarded_next = next_spec_forwarded;
        next_spec_cell_next = next_spec_now_cell;
        next_spec_wanted_next = next_spec_wanted;
        enqueue_done = 1'b0;
        update_state_next = update_state;
        update_entry_next = update_entry;
        update_start = 1'b0;
        writeback_start = 1'b0;
        writeback_onu_next = current_onu;
        writeback_entry_next = '0;
        link_write_start = 1'b0;
        link_write_cell_next = link_write_cell;
        link_write_next_next = link_write_next;
        dequeue_wanted_next = dequeue_wanted;
        head_known = 1'b0;
        head_empty = 1'b0;
        head_cell = current_head;
        remaining_deficit = current_deficit;
        turn_check = 1'b0;

        // Take a speculative link that still matches the head
        spec_valid_next = spec_now_valid;
        spec_cell_next = spec_now_cell;

        // Land a prefetched entry
        if (prefetch_land) begin
            next_valid_next = 1'b1;
            next_onu_next = prefetch_onu;
            next_head_next = table_read_data[31:24];
            next_tail_next = table_read_data[23:16];
            next_deficit_next = table_read_data[15:3] + 13'($signed({1'b0, quantum}));
            next_spec_valid_next = 1'b0;
            next_spec_forwarded_next = 1'b0;
            next_spec_wanted_next = 1'b1;
        end

        // Apply an enqueue to a held entry or start a table update
        if (enqueue_held && !enqueue_blocked) begin
            if (enqueue_to_current) begin
                link_write_start = 1'b1;
                link_write_cell_next = current_tail;
                link_write_next_next = enqueue_held_first;
                current_tail_next = enqueue_held_last;
                if (current_tail == current_head) begin
                    spec_valid_next = 1'b1;
                    spec_forwarded_next = 1'b1;
                    spec_cell_next = enqueue_held_first;
                end
                enqueue_done = 1'b1;
            end else if (enqueue_to_next) begin
                link_write_start = 1'b1;
                link_write_cell_next = next_tail;
                link_write_next_next = enqueue_held_first;
                next_tail_next = enqueue_held_last;
                if (next_tail == next_head) begin
                    next_spec_valid_next = 1'b1;
                    next_spec_forwarded_next = 1'b1;
                    next_spec_cell_next = enqueue_held_first;
                    next_spec_wanted_next = 1'b0;
                end
                enqueue_done = 1'b1;
            end else begin
                update_start = 1'b1;
                update_state_next = UPDATE_READ;
                enqueue_done = 1'b1;
            end
        end

        // Step a table update
        case (update_state)
            UPDATE_READ: begin
                if (table_read_update) begin
                    update_state_next = UPDATE_DATA;
                end
            end
            UPDATE_DATA: begin
                update_entry_next = table_read_data;
                update_state_next = UPDATE_WRITE;
            end
            UPDATE_WRITE: begin
                if (table_write_update) begin
                    if (active[update_onu]) begin
                        link_write_start = 1'b1;
                        link_write_cell_next = update_entry[23:16];
                        link_write_next_next = update_first;
                    end
                    active_next[update_onu] = 1'b1;
                    active_change = 1'b1;
                    update_state_next = UPDATE_IDLE;
                end
            end
            default: begin
            end
        endcase

        // Resolve the head after a commit
        remaining_deficit = current_deficit - 13'(commit_bytes);
        if (commit_valid) begin
            current_deficit_next = remaining_deficit;
            if (!commit_final) begin
                head_known = 1'b1;
                head_cell = current_head;
            end else if (commit_last_cell == current_tail) begin
                head_known = 1'b1;
                head_empty = 1'b1;
            end else if ((commit_last_cell == current_head) && spec_now_valid) begin
                head_known = 1'b1;
                head_cell = spec_now_cell;
            end else begin
                dequeue_wanted_next = 1'b1;
                current_waiting_next = 1'b1;
            end
            turn_check = head_known;
        end else if (dequeue_by_spec) begin
            head_known = 1'b1;
            head_cell = spec_now_cell;
            remaining_deficit = current_deficit;
            current_waiting_next = 1'b0;
            dequeue_wanted_next = 1'b0;
            turn_check = 1'b1;
        end else if (dequeue_by_link) begin
            head_known = 1'b1;
            head_cell = sched_link_next;
            remaining_deficit = current_deficit;
            current_waiting_next = 1'b0;
            turn_check = 1'b1;
        end

        // Continue the turn or close it
        if (turn_check) begin
            if (!head_empty && (remaining_deficit > 0)) begin
                current_deficit_next = remaining_deficit;
                if (head_cell != current_head) begin
                    current_head_next = head_cell;
                    spec_valid_next = 1'b0;
                    spec_forwarded_next = 1'b0;
                    spec_wanted_next = 1'b1;
                end
            end else begin
                writeback_start = 1'b1;
                writeback_onu_next = current_onu;
                if (head_empty) begin
                    writeback_entry_next = '0;
                    active_next[current_onu] = 1'b0;
                    active_change = 1'b1;
                end else begin
                    writeback_entry_next = {head_cell, current_tail_next, remaining_deficit, 3'b001};
                end
                current_valid_next = 1'b0;
                current_head_next = head_cell;
                current_deficit_next = remaining_deficit;
                spec_valid_next = 1'b0;
                spec_forwarded_next = 1'b0;
                spec_wanted_next = 1'b0;

                // Start a new visit at once when no other ONU is active
                if (!head_empty && !next_valid && finder_none) begin
                    writeback_start = 1'b0;
                    current_valid_next = 1'b1;
                    current_deficit_next = commit_valid ? refill_after_commit : refill_after_wait;
                    if (head_cell != current_head) begin
                        spec_wanted_next = 1'b1;
                    end else begin
                        spec_valid_next = spec_valid;
                        spec_forwarded_next = spec_forwarded;
                        spec_wanted_next = spec_wanted;
                    end
                end
            end
        end

        // Load the next ONU into the current slot
        if (!current_valid_next && next_valid_next && !current_waiting_next) begin
            current_valid_next = 1'b1;
            current_onu_next = next_onu_next;
            current_head_next = next_head_next;
            current_tail_next = next_tail_next;
            current_deficit_next = next_deficit_next;
            spec_valid_next = next_spec_valid_next;
            spec_forwarded_next = next_spec_forwarded_next;
            spec_cell_next = next_spec_cell_next;
            spec_wanted_next = next_spec_wanted_next;
            next_valid_next = 1'b0;
        end

    end

    // Speculative and dequeue link reads
    logic link_read_start;
    logic link_read_dequeue;
    logic next_spec_start;
    logic [7:0] link_read_target;

    logic link_port_free;
    logic link_read_accept;
    logic spec_early;
    logic spec_by_link;

    // Let a read start in the cycle the previous one returns, since its data frees the wait register
    assign link_read_accept = sched_link_read_valid & sched_link_read_ack;
    assign link_port_free = (~link_wait_valid | sched_link_data_valid) & ~link_read_accept;

    // Let the current head's reads take over a waiting request for the next head's link
    logic link_request_kept;

    assign link_request_kept = link_request_valid & ~link_request_next;

    // Start link reads from registered requests
    // A waiting dequeue that the early read resolves in this cycle starts no read of its own:
    // dequeue_wanted is still set then, and its read of the committed cell would take the port
    // from the new head's read, which then returns after that head's commit on every frame.
    // The early read goes ahead of a wanted read of the current head, which would fetch the old
    // head's link in a cycle that names a new one and leave every later head without its link.
    always_comb begin
        link_read_start = 1'b0;
        link_read_dequeue = 1'b0;
        next_spec_start = 1'b0;
        link_read_target = current_head;
        if (dequeue_now && link_port_free) begin
            link_read_start = 1'b1;
            link_read_dequeue = 1'b1;
            link_read_target = commit_last_cell;
        end else if (dequeue_wanted && !dequeue_by_spec && link_port_free
                     && !(link_request_valid && link_request_dequeue)) begin
            link_read_start = 1'b1;
            link_read_dequeue = 1'b1;
            link_read_target = dequeue_cell;
        end else if (spec_early && link_port_free && !link_request_kept) begin
            link_read_start = 1'b1;
            link_read_target = spec_by_link ? sched_link_next : spec_now_cell;
        end else if (spec_wanted && current_valid && link_port_free && !link_request_kept) begin
            link_read_start = 1'b1;
            link_read_target = current_head;
        end else if (next_spec_wanted && next_valid && link_port_free && !link_request_valid) begin
            link_read_start = 1'b1;
            link_read_target = next_head;
            next_spec_start = 1'b1;
        end
    end

    // Read the link of the next head in the cycle that names it
    // A read started a cycle later, from spec_wanted, meets the engine's own read of the same link
    // and can lose the port to it, and the next single-cell frame then waits for its head.
    assign spec_by_link = ~commit_valid & ~dequeue_by_spec & dequeue_by_link;
    assign spec_early = (commit_valid & commit_final & (commit_last_cell == current_head)
                         & (commit_last_cell != current_tail) & spec_now_valid)
                      | (~commit_valid & dequeue_by_spec)
                      | spec_by_link;

    // Remember the cell to dequeue
    always_ff @(posedge clk) begin
        if (reset) begin
            dequeue_wanted <= 1'b0;
            dequeue_cell <= '0;
        end else begin
            dequeue_wanted <= dequeue_wanted_next & ~(link_read_start & link_read_dequeue);
            if (commit_valid) begin
                dequeue_cell <= commit_last_cell;
            end
        end
    end

    // Free the oldest last cell once no link read of that cell is wanted or under way
    // A released cell was committed before, so its dequeue read is wanted, requested or waiting,
    // or already done. Reads of other cells do not hold it, since a free queue held back by every
    // read overflows when single-cell frames end faster than the link port idles. Speculative
    // reads name heads of uncommitted frames, and the current head is compared as well.
    logic free_needed;

    assign free_needed = (link_request_valid & (link_request_cell == free_queue[0]))
                       | (link_wait_valid & (link_wait_cell == free_queue[0]))
                       | (dequeue_wanted & (dequeue_cell == free_queue[0]))
                       | (commit_valid & (commit_last_cell == free_queue[0]))
                       | (spec_wanted & (current_head == free_queue[0]))
                       | (spec_valid & (spec_cell == free_queue[0]));
    assign free_issue = (free_fill != 3'd0) & ~free_needed;

    always_ff @(posedge clk) begin
        if (reset) begin
            free_valid <= 1'b0;
            free_cell <= '0;
        end else begin
            free_valid <= free_issue;
            free_cell <= free_queue[0];
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            free_fill <= '0;
            for (int i = 0; i < 4; i++) begin
                free_queue[i] <= '0;
            end
        end else begin
            if (free_issue) begin
                for (int i = 0; i < 3; i++) begin
                    free_queue[i] <= free_queue[i+1];
                end
            end
            if (release_valid) begin
                free_queue[2'(free_fill - 3'(free_issue))] <= release_cell;
            end
            free_fill <= free_fill + 3'(release_valid) - 3'(free_issue);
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

    // Check that a release never finds the free queue full
    always_ff @(posedge clk) begin
        if (!reset && reset_seen_q) begin
            assert (!(release_valid && (free_fill == 3'd4) && !free_issue));
        end
    end

    // Check that a push never finds its queue full
    always_ff @(posedge clk) begin
        if (!reset && reset_seen_q) begin
            assert (!(push_here && (fill[express_push_queue[QUEUE_BITS-1:0]] == 3'd4)));
        end
    end

    // Check that a dequeue resolved by the early read starts no read
    always_ff @(posedge clk) begin
        if (!reset && reset_seen_q) begin
            assert (!(dequeue_by_spec && link_read_start && link_read_dequeue));
        end
    end

    // Current and next entries
    always_ff @(posedge clk) begin
        if (reset) begin
            current_valid <= 1'b0;
            current_onu <= '0;
            current_head <= '0;
            current_tail <= '0;
            current_deficit <= '0;
        end else begin
            current_valid <= current_valid_next;
            current_onu <= current_onu_next;
            current_head <= current_head_next;
            current_tail <= current_tail_next;
            current_deficit <= current_deficit_next;
        end
    end

    logic next_clk;
    logic next_enable;

    assign next_enable = prefetch_land | enqueue_to_next | (next_valid != next_valid_next);

    clock_gate u_next_gate (
        .clk       (clk),
        .enable    (next_enable),
        .force_on  (reset),
        .scan_en   (scan_en),
        .gated_clk (next_clk)
    );

    always_ff @(posedge next_clk) begin
        if (reset) begin
            next_valid <= 1'b0;
            next_onu <= '0;
            next_head <= '0;
            next_tail <= '0;
            next_deficit <= '0;
        end else begin
            next_valid <= next_valid_next;
            next_onu <= next_onu_next;
            next_head <= next_head_next;
            next_tail <= next_tail_next;
            next_deficit <= next_deficit_next;
        end
    end

    // Active bitmap
    logic active_clk;

    clock_gate u_active_gate (
        .clk       (clk),
        .enable    (active_change),
        .force_on  (reset),
        .scan_en   (scan_en),
        .gated_clk (active_clk)
    );

    always_ff @(posedge active_clk) begin
        if (reset) begin
            active <= '0;
        end else begin
            active <= active_next;
        end
    end

    // Control state
    always_ff @(posedge clk) begin
        if (reset) begin
            current_waiting <= 1'b0;
            spec_valid <= 1'b0;
            spec_forwarded <= 1'b0;
            spec_cell <= '0;
            spec_wanted <= 1'b0;
            next_spec_valid <= 1'b0;
            next_spec_forwarded <= 1'b0;
            next_spec_cell <= '0;
            next_spec_wanted <= 1'b0;
            update_state <= UPDATE_IDLE;
            update_entry <= '0;
            prefetch_busy <= 1'b0;
            prefetch_onu <= '0;
            writeback_valid <= 1'b0;
            writeback_onu <= '0;
            writeback_entry <= '0;
        end else begin
            current_waiting <= current_waiting_next;
            spec_forwarded <= spec_forwarded_next;
            spec_wanted <= spec_wanted_next & ~(link_read_start & ~link_read_dequeue & (link_read_target == current_head_next));
            spec_valid <= spec_valid_next;
            spec_cell <= spec_cell_next;
            next_spec_valid <= next_spec_valid_next;
            next_spec_forwarded <= next_spec_forwarded_next;
            next_spec_cell <= next_spec_cell_next;

            // Keep the next head's read wanted until the cell list takes it, because a dequeue
            // read can replace its request before then
            next_spec_wanted <= next_spec_wanted_next & ~(link_read_accept & link_request_next);

            update_state <= update_state_next;
            update_entry <= update_entry_next;
            prefetch_busy <= prefetch_start;
            if (prefetch_start) begin
                prefetch_onu <= prefetch_target;
            end
            writeback_valid <= writeback_start;
            if (writeback_start) begin
                writeback_onu <= writeback_onu_next;
                writeback_entry <= writeback_entry_next;
            end
        end
    end

    // Note turns that empty their ONU
    assign turn_emptied = writeback_start & ~writeback_entry_next[0];

    always_ff @(posedge clk) begin
        if (reset) begin
            emptied_recent <= '0;
        end else begin
            emptied_recent <= {emptied_recent[1:0], turn_emptied};
        end
    end

    // Enqueue holding register
    logic enqueue_accept;
    logic enqueue_clk;

    assign enqueue_ready = ~enqueue_held;
    assign enqueue_accept = enqueue_valid & (enqueue_port == PORT) & ~enqueue_held;

    always_ff @(posedge clk) begin
        if (reset) begin
            enqueue_held <= 1'b0;
        end else begin
            enqueue_held <= (enqueue_held & ~enqueue_done) | enqueue_accept;
        end
    end

    clock_gate u_enqueue_gate (
        .clk       (clk),
        .enable    (enqueue_accept | update_start),
        .force_on  (reset),
        .scan_en   (scan_en),
        .gated_clk (enqueue_clk)
    );

    always_ff @(posedge enqueue_clk) begin
        if (reset) begin
            enqueue_held_onu <= '0;
            enqueue_held_first <= '0;
            enqueue_held_last <= '0;
            update_onu <= '0;
            update_first <= '0;
            update_last <= '0;
        end else begin
            if (enqueue_accept) begin
                enqueue_held_onu <= enqueue_onu;
                enqueue_held_first <= enqueue_first;
                enqueue_held_last <= enqueue_last;
            end
            if (update_start) begin
                update_onu <= enqueue_held_onu;
                update_first <= enqueue_held_first;
                update_last <= enqueue_held_last;
            end
        end
    end

    // Link write port
    always_ff @(posedge clk) begin
        if (reset) begin
            link_write_pending <= 1'b0;
            link_write_cell <= '0;
            link_write_next <= '0;
        end else begin
            if (link_write_start) begin
                link_write_pending <= 1'b1;
                link_write_cell <= link_write_cell_next;
                link_write_next <= link_write_next_next;
            end else if (sched_link_write_ack) begin
                link_write_pending <= 1'b0;
            end
        end
    end

    assign sched_link_write_valid = link_write_pending;
    assign sched_link_write_cell = link_write_cell;
    assign sched_link_write_next = link_write_next;

    // Link read port, one read at a time, never past a pending write
    always_ff @(posedge clk) begin
        if (reset) begin
            link_request_valid <= 1'b0;
            link_request_cell <= '0;
            link_request_dequeue <= 1'b0;
            link_request_next <= 1'b0;
            link_wait_valid <= 1'b0;
            link_wait_cell <= '0;
            link_wait_dequeue <= 1'b0;
        end else begin
            if (link_read_start) begin
                link_request_valid <= 1'b1;
                link_request_cell <= link_read_target;
                link_request_dequeue <= link_read_dequeue;
            end else if (link_read_accept || (dequeue_by_spec && link_request_dequeue)) begin
                link_request_valid <= 1'b0;
            end
            if (link_read_start) begin
                link_request_next <= next_spec_start & next_valid_next;
            end else begin
                link_request_next <= link_request_next & ~link_read_accept & next_valid_next;
            end
            if (link_read_accept) begin
                link_wait_valid <= 1'b1;
                link_wait_cell <= link_request_cell;
                link_wait_dequeue <= link_request_dequeue;
            end else if (sched_link_data_valid) begin
                link_wait_valid <= 1'b0;
            end
        end
    end

    assign sched_link_read_valid = link_request_valid & ~link_write_pending;
    assign sched_link_read_cell = link_request_cell;

    // Show each returning link of a head, which the engine's builder of that head also needs
    assign head_link_valid = link_wait_valid & ~link_wait_dequeue & sched_link_data_valid;
    assign head_link_cell = link_wait_cell;

    // Show the prefetched ONU, so that the engine can gather its next fragment early
    assign drr_next_valid = next_valid;
    assign drr_next_onu = next_onu;
    assign drr_next_head = next_head;

    // Offer the current ONU
    always_ff @(posedge clk) begin
        if (reset) begin
            drr_offer_valid <= 1'b0;
            drr_offer_onu <= '0;
            drr_offer_head <= '0;
        end else begin
            drr_offer_valid <= current_valid_next & ~current_waiting_next;
            drr_offer_onu <= current_onu_next;
            drr_offer_head <= current_head_next;
        end
    end

endmodule
