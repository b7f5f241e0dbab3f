// Burst unit

module burst_unit #(
    parameter int EXPRESS_QUEUES = 16
) (
    input  logic                           clk,
    input  logic                           reset,
    input  logic                           scan_en,

    // Aligned groups from the deskew
    input  logic                           group_valid,
    input  logic [255:0]                   group_data,
    input  logic [3:0]                     group_control,
    input  logic [3:0]                     group_error,
    output logic                           group_ready,
    input  logic                           aligned,
    input  logic [3:0]                     lane_lost,

    // Configuration
    input  logic                           ingress_enable,
    input  logic [8:0]                     express_reserve,

    // Cell list
    input  logic                           free_valid,
    input  logic [7:0]                     free_cell,
    input  logic [8:0]                     free_count,
    output logic                           alloc_take,
    output logic                           link_write_valid,
    output logic [7:0]                     link_write_cell,
    output logic [7:0]                     link_write_next,
    output logic                           info_write_valid,
    output logic [7:0]                     info_write_cell,
    output logic [31:0]                    info_write_data,
    output logic                           drop_free_valid,
    output logic [7:0]                     drop_free_cell,

    // Packet buffer writes
    output logic                           write_valid,
    output logic [7:0]                     write_cell,
    output logic [2:0]                     write_word,
    output logic [127:0]                   write_data,
    output logic                           write_express,
    output logic [6:0]                     write_index,
    input  logic                           write_ready,
    input  logic [7:0]                     express_written,

    // Preemptible enqueue
    output logic                           enqueue_valid,
    output logic                           enqueue_port,
    output logic [7:0]                     enqueue_onu,
    output logic [7:0]                     enqueue_first,
    output logic [7:0]                     enqueue_last,
    input  logic [1:0]                     enqueue_ready,

    // Express push and frame in flight
    input  logic [1:0][EXPRESS_QUEUES-1:0] express_queue_full,
    input  logic [1:0][EXPRESS_QUEUES-1:0] express_queue_nearly_full,
    input  logic [1:0][EXPRESS_QUEUES-1:0] express_queue_half_full,
    output logic                           express_push_valid,
    output logic                           express_push_port,
    output logic [4:0]                     express_push_queue,
    output logic [7:0]                     express_push_first,
    output logic [11:0]                    express_push_length,
    output logic [15:0]                    express_push_port_id,
    output logic                           express_active,
    output logic                           express_port,
    output logic [7:0]                     express_first,
    output logic                           express_cell_valid,
    output logic [7:0]                     express_cell,
    output logic                           express_end_valid,
    output logic                           express_end_bad,

    // Counter pulses
    output logic                           count_frame_in,
    output logic                           count_drop_crc,
    output logic                           count_drop_interleave,
    output logic                           count_drop_full,
    output logic                           count_drop_express_full,
    output logic                           count_drop_length,
    output logic                           count_drop_descriptor,
    output logic                           count_express_bad,
    output logic                           count_drop_disabled
);

    localparam logic [1:0] EndNormal = 2'd0;
    localparam logic [1:0] EndInterleave = 2'd1;

    // Express tracker states
    localparam logic [1:0] ExpressIdle = 2'd0;
    localparam logic [1:0] ExpressLoaded = 2'd1;
    localparam logic [1:0] ExpressStarted = 2'd2;
    localparam logic [1:0] ExpressPushed = 2'd3;

    // ------------------------------------------------------------------
    // Parser
    // ------------------------------------------------------------------

    logic         event_valid;
    logic         event_ready;
    logic         event_start;
    logic         event_start_empty;

    // Leave the reserved descriptor fields unchecked, because only the length and queue limits drop a frame
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0]  event_descriptor;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [7:0]   event_channel;
    logic         event_write;
    logic [127:0] event_write_data;
    logic [7:0]   event_write_index;
    logic         event_end;
    logic [1:0]   event_end_kind;
    logic         event_end_bad;
    logic [8:0]   event_end_count;
    logic [3:0]   event_end_bytes;
    logic [1:0]   event_no_descriptor;

    burst_parser u_parser (
        .clk                 (clk),
        .reset               (reset),
        .scan_en             (scan_en),
        .group_valid         (group_valid),
        .group_data          (group_data),
        .group_control       (group_control),
        .group_error         (group_error),
        .group_ready         (group_ready),
        .aligned             (aligned),
        .lane_lost           (lane_lost),
        .event_valid         (event_valid),
        .event_ready         (event_ready),
        .event_start         (event_start),
        .event_start_empty   (event_start_empty),
        .event_descriptor    (event_descriptor),
        .event_channel       (event_channel),
        .event_write         (event_write),
        .event_write_data    (event_write_data),
        .event_write_index   (event_write_index),
        .event_end           (event_end),
        .event_end_kind      (event_end_kind),
        .event_end_bad       (event_end_bad),
        .event_end_count     (event_end_count),
        .event_end_bytes     (event_end_bytes),
        .event_no_descriptor (event_no_descriptor)
    );

    // ------------------------------------------------------------------
    // Open frame
    // ------------------------------------------------------------------

    logic            frame_live;
    logic            frame_express;
    logic            frame_port;
    logic [4:0]      frame_queue;
    logic [7:0]      frame_onu;
    logic [15:0]     frame_port_id;
    logic [11:0]     frame_length;
    logic [6:0]      frame_last_index;
    logic [3:0]      frame_last_byte;
    logic [8:0]      frame_data_words;
    logic [3:0]      frame_tail_bytes;
    logic            frame_written;
    logic [4:0]      frame_cell_count;
    logic [7:0]      frame_cell_last;
    logic [15:0][7:0] frame_cells;

    // Output registers
    logic            write_valid_q;
    logic            enqueue_valid_q;
    logic            enqueue_wait;
    logic            release_busy;
    logic [1:0]      express_state;
    logic            express_unpushed;

    // Decode the descriptor
    logic [11:0] start_length;
    logic        start_express;
    logic [4:0]  start_queue;
    logic        start_port;
    logic [15:0] start_port_id;
    logic [12:0] start_cells;
    logic        start_bad;
    logic        start_queue_full;

    assign start_length = event_descriptor[11:0];
    assign start_express = event_descriptor[35];
    assign start_queue = event_descriptor[40:36];
    assign start_port = event_descriptor[34];
    assign start_port_id = event_descriptor[63:48];
    assign start_cells = (13'(start_length) + 13'd127) >> 7;
    assign start_bad = (start_length == 12'd0) | (start_length > 12'd2048)
                     | (start_express & (6'(start_queue) >= 6'(EXPRESS_QUEUES)));

    logic        start_queue_nearly_full;
    logic        start_queue_half_full;
    logic        start_queue_opening;
    logic        start_queue_unpushed;
    logic        start_queue_taken;

    always_comb begin
        start_queue_full = 1'b0;
        start_queue_nearly_full = 1'b0;
        start_queue_half_full = 1'b0;
        for (int q = 0; q < EXPRESS_QUEUES; q++) begin
            if (start_queue == 5'(q)) begin
                start_queue_full = express_queue_full[start_port][q];
                start_queue_nearly_full = express_queue_nearly_full[start_port][q];
                start_queue_half_full = express_queue_half_full[start_port][q];
            end
        end
    end

    // Count the admitted express frames that their queue's fill does not show yet. One is the open
    // frame writing its word 0 beside this descriptor. The other is the last frame to write its word 0,
    // up to the cycle in which its push reaches the scheduler. Both can meet, because a frame whose
    // end is reported with its push lets the next word 0 go in that cycle.
    assign start_queue_opening = event_write & (event_write_index == 8'd0) & frame_live & frame_express
                               & (frame_port == start_port) & (frame_queue == start_queue);
    assign start_queue_unpushed = express_unpushed & (express_push_port == start_port)
                                & (express_push_queue == start_queue);
    assign start_queue_taken = start_queue_full
                             | (start_queue_nearly_full & (start_queue_opening | start_queue_unpushed))
                             | (start_queue_half_full & start_queue_opening & start_queue_unpushed);

    // Check the write against the frame
    logic       took_last;
    logic       above_reserve;
    logic       above_reserve_next;
    logic       write_in_range;
    logic       write_past_length;
    logic       express_cut;
    logic       length_good;
    logic       end_failed;
    logic       end_drop;
    logic       need_write;
    logic       need_cell;
    logic       cell_allowed;
    logic       full_drop;

    assign write_in_range = ~event_write_index[7] & (event_write_index[6:0] <= frame_last_index);

    // Cut an express frame at its first data word past L. A write of the last word without an end
    // carries a data word in its second half, which is past L when the frame has an odd word count.
    assign write_past_length = event_write
                             & (~write_in_range | (~event_end & frame_data_words[0]
                                                   & (event_write_index[6:0] == frame_last_index)));
    assign express_cut = frame_live & frame_express & write_past_length;
    assign length_good = (event_end_count == frame_data_words) & (event_end_bytes == frame_tail_bytes);
    assign end_failed = event_end_bad | (event_end_kind != EndNormal) | ~length_good;
    assign end_drop = event_end & frame_live & ~frame_express & end_failed;
    assign need_write = event_write & frame_live & write_in_range & ~end_drop;
    assign need_cell = need_write & (event_write_index[2:0] == 3'd0);
    assign cell_allowed = frame_express | (took_last ? above_reserve_next : above_reserve);
    assign full_drop = need_cell & ~cell_allowed;

    // Compare the free count a cycle early, allowing for a take in that cycle
    always_ff @(posedge clk) begin
        if (reset) begin
            took_last <= 1'b0;
            above_reserve <= 1'b0;
            above_reserve_next <= 1'b0;
        end else begin
            took_last <= alloc_take;
            above_reserve <= (free_count > express_reserve);
            above_reserve_next <= (10'(free_count) > 10'(express_reserve) + 10'd1);
        end
    end

    // Stall on a busy output
    logic write_busy;
    logic enqueue_busy;
    logic need_enqueue;
    logic stall_write;
    logic stall_release;
    logic stall_enqueue;
    logic stall_count;
    logic go;

    assign write_busy = write_valid_q & ~write_ready;
    assign enqueue_busy = enqueue_valid_q & ~(enqueue_valid & enqueue_ready[enqueue_port]);
    assign need_enqueue = event_end & frame_live & ~frame_express & ~end_failed & ~full_drop;
    assign stall_write = need_write & ~full_drop
                       & (write_busy | (need_cell & ~free_valid)
                          | (frame_express & (event_write_index == 8'd0) & (express_state != ExpressIdle)));
    assign stall_release = (full_drop | end_drop) & (frame_cell_count != 5'd0) & release_busy;
    assign stall_enqueue = need_enqueue & enqueue_busy;
    assign event_ready = ~(stall_write | stall_release | stall_enqueue | stall_count);
    assign go = event_valid & event_ready;

    // Take a cell for the first word of each cell
    logic       take;
    logic       write_load;
    logic       frame_drop;
    logic       frame_release;
    logic [7:0] frame_first_now;
    logic [7:0] frame_last_now;

    assign take = go & need_cell & ~full_drop;
    assign alloc_take = take;
    assign write_load = go & need_write & ~full_drop;
    assign frame_drop = go & (full_drop | end_drop);
    assign frame_release = frame_drop & (frame_cell_count != 5'd0);
    assign frame_first_now = (frame_cell_count == 5'd0) ? free_cell : frame_cells[0];
    assign frame_last_now = take ? free_cell : frame_cell_last;

    // Admit the new frame
    logic [8:0] free_after;
    logic       express_room;
    logic       start_accept;

    assign free_after = free_count - 9'(take);
    assign express_room = (start_cells <= 13'(free_after)) & ~start_queue_taken;
    assign start_accept = ingress_enable & ~start_bad & (~start_express | express_room) & ~event_start_empty;

    // ------------------------------------------------------------------
    // Frame state
    // ------------------------------------------------------------------

    logic       frame_end;
    logic       express_end_now;

    assign frame_end = go & event_end & frame_live;
    assign express_end_now = go & frame_live & frame_express & (event_end | write_past_length)
                           & (frame_written | write_load);

    always_ff @(posedge clk) begin
        if (reset) begin
            frame_live <= 1'b0;
            frame_written <= 1'b0;
            frame_cell_count <= '0;
        end else if (go) begin
            if (write_load) begin
                frame_written <= 1'b1;
            end
            if (take) begin
                frame_cell_count <= frame_cell_count + 5'd1;
            end
            if (full_drop || event_end || express_cut) begin
                frame_live <= 1'b0;
            end
            if (event_start) begin
                frame_live <= start_accept;
                frame_written <= 1'b0;
                frame_cell_count <= '0;
            end
        end
    end

    // Hold the descriptor fields
    logic frame_clk;

    clock_gate u_frame_gate (
        .clk       (clk),
        .enable    (go & event_start),
        .force_on  (reset),
        .scan_en   (scan_en),
        .gated_clk (frame_clk)
    );

    always_ff @(posedge frame_clk) begin
        if (reset) begin
            frame_express <= 1'b0;
            frame_port <= 1'b0;
            frame_queue <= '0;
            frame_onu <= '0;
            frame_port_id <= '0;
            frame_length <= '0;
            frame_last_index <= '0;
            frame_last_byte <= '0;
            frame_data_words <= '0;
            frame_tail_bytes <= '0;
        end else begin
            frame_express <= start_express;
            frame_port <= start_port;
            frame_queue <= start_queue;
            frame_onu <= event_channel;
            frame_port_id <= start_port_id;
            frame_length <= start_length;
            frame_last_index <= 7'((start_length - 12'd1) >> 4);
            frame_last_byte <= 4'(start_length - 12'd1);
            frame_data_words <= 9'((start_length + 12'd7) >> 3);
            frame_tail_bytes <= (start_length[2:0] == 3'd0) ? 4'd8 : {1'b0, start_length[2:0]};
        end
    end

    // Record the cells of the frame
    logic cells_clk;

    clock_gate u_cells_gate (
        .clk       (clk),
        .enable    (take),
        .force_on  (reset),
        .scan_en   (scan_en),
        .gated_clk (cells_clk)
    );

    always_ff @(posedge cells_clk) begin
        if (reset) begin
            frame_cells <= '0;
            frame_cell_last <= '0;
        end else begin
            frame_cells[frame_cell_count[3:0]] <= free_cell;
            frame_cell_last <= free_cell;
        end
    end

    // ------------------------------------------------------------------
    // Buffer write
    // ------------------------------------------------------------------

    // Clear the bytes past the frame length
    logic [127:0] write_mask;

    always_comb begin
        for (int b = 0; b < 16; b++) begin
            write_mask[127-8*b -: 8] = {8{(event_write_index[6:0] != frame_last_index) | (4'(b) <= frame_last_byte)}};
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            write_valid_q <= 1'b0;
        end else if (write_load) begin
            write_valid_q <= 1'b1;
        end else if (write_ready) begin
            write_valid_q <= 1'b0;
        end
    end

    logic write_clk;

    clock_gate u_write_gate (
        .clk       (clk),
        .enable    (write_load),
        .force_on  (reset),
        .scan_en   (scan_en),
        .gated_clk (write_clk)
    );

    always_ff @(posedge write_clk) begin
        if (reset) begin
            write_cell <= '0;
            write_word <= '0;
            write_data <= '0;
            write_express <= 1'b0;
            write_index <= '0;
        end else begin
            write_cell <= frame_last_now;
            write_word <= event_write_index[2:0];
            write_data <= event_write_data & write_mask;
            write_express <= frame_express;
            write_index <= event_write_index[6:0];
        end
    end

    assign write_valid = write_valid_q;

    // ------------------------------------------------------------------
    // Links and frame information
    // ------------------------------------------------------------------

    logic info_load;

    assign info_load = (frame_end & ~end_drop & ~full_drop & ~frame_express) | express_end_now;

    always_ff @(posedge clk) begin
        if (reset) begin
            link_write_valid <= 1'b0;
            info_write_valid <= 1'b0;
        end else begin
            link_write_valid <= take & (frame_cell_count != 5'd0);
            info_write_valid <= info_load;
        end
    end

    logic link_clk;

    clock_gate u_link_gate (
        .clk       (clk),
        .enable    (take | info_load),
        .force_on  (reset),
        .scan_en   (scan_en),
        .gated_clk (link_clk)
    );

    always_ff @(posedge link_clk) begin
        if (reset) begin
            link_write_cell <= '0;
            link_write_next <= '0;
            info_write_cell <= '0;
            info_write_data <= '0;
        end else begin
            link_write_cell <= frame_cell_last;
            link_write_next <= free_cell;
            info_write_cell <= frame_first_now;
            info_write_data <= {frame_port_id, frame_length, 3'b000, frame_express & (end_failed | express_cut)};
        end
    end

    // ------------------------------------------------------------------
    // Release of a dropped frame
    // ------------------------------------------------------------------

    logic [15:0][7:0] release_cells;
    logic [4:0]       release_left;
    logic             release_wait;
    logic             release_step;

    assign release_busy = (release_left != 5'd0);
    assign release_step = release_busy & ~release_wait;

    // Free no cell while a word of the dropped frame is still held for the buffer
    always_ff @(posedge clk) begin
        if (reset) begin
            release_left <= '0;
            release_wait <= 1'b0;
            drop_free_valid <= 1'b0;
        end else begin
            drop_free_valid <= release_step;
            if (frame_release) begin
                release_left <= frame_cell_count;
                release_wait <= write_busy;
            end else begin
                if (release_step) begin
                    release_left <= release_left - 5'd1;
                end
                if (write_valid_q && write_ready) begin
                    release_wait <= 1'b0;
                end
            end
        end
    end

    logic release_clk;

    clock_gate u_release_gate (
        .clk       (clk),
        .enable    (frame_release | release_step),
        .force_on  (reset),
        .scan_en   (scan_en),
        .gated_clk (release_clk)
    );

    // Shift the cells out one a cycle
    always_ff @(posedge release_clk) begin
        if (reset) begin
            release_cells <= '0;
            drop_free_cell <= '0;
        end else begin
            drop_free_cell <= release_cells[0];
            if (frame_release) begin
                release_cells <= frame_cells;
            end else begin
                release_cells <= {8'h00, release_cells[15:1]};
            end
        end
    end

    // ------------------------------------------------------------------
    // Enqueue
    // ------------------------------------------------------------------

    logic enqueue_load;

    assign enqueue_load = go & need_enqueue;
    assign enqueue_valid = enqueue_valid_q & ~enqueue_wait;

    // Hold the enqueue until the last word has entered the buffer queue
    always_ff @(posedge clk) begin
        if (reset) begin
            enqueue_valid_q <= 1'b0;
            enqueue_wait <= 1'b0;
        end else begin
            if (enqueue_load) begin
                enqueue_valid_q <= 1'b1;
            end else if (enqueue_valid && enqueue_ready[enqueue_port]) begin
                enqueue_valid_q <= 1'b0;
            end
            if (enqueue_load) begin
                enqueue_wait <= write_load | write_busy;
            end else if (write_valid_q && write_ready) begin
                enqueue_wait <= 1'b0;
            end
        end
    end

    logic enqueue_clk;

    clock_gate u_enqueue_gate (
        .clk       (clk),
        .enable    (enqueue_load),
        .force_on  (reset),
        .scan_en   (scan_en),
        .gated_clk (enqueue_clk)
    );

    always_ff @(posedge enqueue_clk) begin
        if (reset) begin
            enqueue_port <= 1'b0;
            enqueue_onu <= '0;
            enqueue_first <= '0;
            enqueue_last <= '0;
        end else begin
            enqueue_port <= frame_port;
            enqueue_onu <= frame_onu;
            enqueue_first <= frame_first_now;
            enqueue_last <= frame_last_now;
        end
    end

    // ------------------------------------------------------------------
    // Express frame in flight
    // ------------------------------------------------------------------

    logic express_load;
    logic express_first_accepted;
    logic express_push_now;
    logic express_end_pending;
    logic express_end_pending_bad;
    logic express_end_now_out;

    assign express_load = write_load & frame_express & (event_write_index == 8'd0);
    assign express_first_accepted = (express_state == ExpressLoaded) & write_valid_q & write_ready;
    assign express_push_now = (express_state == ExpressStarted) & (express_written != 8'd0);

    // Report the end with the push or after it, once the last word is taken by the buffer. The report
    // comes straight from the end event where it can, because the next frame's word 0 waits for it.
    logic express_end_known;
    logic express_end_known_bad;
    logic express_last_held;

    assign express_end_known = express_end_pending | express_end_now;
    assign express_end_known_bad = express_end_pending ? express_end_pending_bad : (end_failed | express_cut);
    assign express_last_held = (write_valid_q & write_express & ~write_ready) | (express_end_now & write_load);
    assign express_end_now_out = ((express_state == ExpressPushed) | express_push_now) & express_end_known
                               & ~express_last_held;

    always_ff @(posedge clk) begin
        if (reset) begin
            express_state <= ExpressIdle;
            express_end_pending <= 1'b0;
            express_end_pending_bad <= 1'b0;
            express_push_valid <= 1'b0;
            express_end_valid <= 1'b0;
            express_end_bad <= 1'b0;
            express_cell_valid <= 1'b0;
        end else begin
            express_push_valid <= express_push_now;
            express_end_valid <= express_end_now_out;
            express_end_bad <= express_end_now_out & express_end_known_bad;
            express_cell_valid <= take & frame_express & (frame_cell_count != 5'd0);
            case (express_state)
                ExpressIdle: begin
                    if (express_load) begin
                        express_state <= ExpressLoaded;
                    end
                end
                ExpressLoaded: begin
                    if (express_first_accepted) begin
                        express_state <= ExpressStarted;
                    end
                end
                ExpressStarted: begin
                    if (express_end_now_out) begin
                        express_state <= ExpressIdle;
                    end else if (express_push_now) begin
                        express_state <= ExpressPushed;
                    end
                end
                default: begin
                    if (express_end_now_out) begin
                        express_state <= ExpressIdle;
                    end
                end
            endcase
            if (express_end_now && !express_end_now_out) begin
                express_end_pending <= 1'b1;
                express_end_pending_bad <= end_failed | express_cut;
            end else if (express_end_now_out) begin
                express_end_pending <= 1'b0;
            end
        end
    end

    logic express_clk;

    clock_gate u_express_gate (
        .clk       (clk),
        .enable    (express_load | take),
        .force_on  (reset),
        .scan_en   (scan_en),
        .gated_clk (express_clk)
    );

    always_ff @(posedge express_clk) begin
        if (reset) begin
            express_push_port <= 1'b0;
            express_push_queue <= '0;
            express_push_first <= '0;
            express_push_length <= '0;
            express_push_port_id <= '0;
            express_cell <= '0;
        end else begin
            if (express_load) begin
                express_push_port <= frame_port;
                express_push_queue <= frame_queue;
                express_push_first <= free_cell;
                express_push_length <= frame_length;
                express_push_port_id <= frame_port_id;
            end
            express_cell <= free_cell;
        end
    end

    assign express_active = (express_state == ExpressPushed);
    assign express_unpushed = (express_state == ExpressLoaded) | (express_state == ExpressStarted)
                            | express_push_valid;
    assign express_port = express_push_port;
    assign express_first = express_push_first;

    // ------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------

    logic       end_live;
    logic [1:0] descriptor_drops;
    logic       descriptor_owed;

    assign end_live = frame_end & ~frame_express;
    assign descriptor_drops = event_no_descriptor + {1'b0, event_start & ingress_enable & start_bad};

    // Count the second descriptor drop of an event in the next cycle, and hold an event that
    // may drop another frame until then
    assign stall_count = descriptor_owed & (event_start | (event_no_descriptor != 2'd0));

    always_ff @(posedge clk) begin
        if (reset) begin
            count_frame_in <= 1'b0;
            count_drop_crc <= 1'b0;
            count_drop_interleave <= 1'b0;
            count_drop_full <= 1'b0;
            count_drop_express_full <= 1'b0;
            count_drop_length <= 1'b0;
            count_drop_descriptor <= 1'b0;
            descriptor_owed <= 1'b0;
            count_express_bad <= 1'b0;
            count_drop_disabled <= 1'b0;
        end else begin
            count_frame_in <= go & event_start;
            count_drop_disabled <= go & event_start & ~ingress_enable;
            count_drop_descriptor <= (go & (descriptor_drops != 2'd0)) | descriptor_owed;
            descriptor_owed <= go & (descriptor_drops == 2'd2);
            count_drop_express_full <= go & event_start & ingress_enable & ~start_bad
                                     & start_express & ~express_room & ~event_start_empty;
            count_drop_full <= go & full_drop;
            count_drop_interleave <= end_live & end_failed & (event_end_kind == EndInterleave);
            count_drop_crc <= end_live & end_failed & (event_end_kind == EndNormal) & event_end_bad;
            count_drop_length <= (end_live & end_failed & (event_end_kind != EndInterleave)
                                  & ~((event_end_kind == EndNormal) & event_end_bad))
                               | (frame_end & frame_express & ~express_end_now)
                               | (go & event_start & ingress_enable & ~start_bad & event_start_empty);
            count_express_bad <= express_end_now & (end_failed | express_cut);
        end
    end

endmodule
