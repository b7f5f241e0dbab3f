// Tern-DSS top level

module tern_dss #(
    parameter int EXPRESS_QUEUES = 8
) (
    // Interlaken lanes
    input  logic [3:0]   lane_clk,
    input  logic [3:0]   lane_rst_n,
    input  logic [66:0]  lane0_data,
    input  logic [66:0]  lane1_data,
    input  logic [66:0]  lane2_data,
    input  logic [66:0]  lane3_data,

    // Framer egress, port 0
    output logic [127:0] eg0_data,
    output logic [3:0]   eg0_keep,
    output logic         eg0_first,
    output logic         eg0_last,
    output logic         eg0_valid,
    input  logic         eg0_ready,

    // Framer egress, port 1
    output logic [127:0] eg1_data,
    output logic [3:0]   eg1_keep,
    output logic         eg1_first,
    output logic         eg1_last,
    output logic         eg1_valid,
    input  logic         eg1_ready,

    // Upstream burst bus
    input  logic [287:0] upbus_in,
    output logic [287:0] upbus_out,

    // AHB-Lite
    input  logic         hclk,
    input  logic         hresetn,
    input  logic         hsel,
    input  logic [15:0]  haddr,
    input  logic [1:0]   htrans,
    input  logic         hwrite,
    input  logic [2:0]   hsize,
    input  logic [2:0]   hburst,
    input  logic [3:0]   hprot,
    input  logic [31:0]  hwdata,
    input  logic         hready,
    output logic         hreadyout,
    output logic         hresp,
    output logic [31:0]  hrdata,

    // Core clock and reset
    input  logic         core_clk,
    input  logic         core_rst_n,

    // Test
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [8:0]   scan_in,
    output logic [8:0]   scan_out
);

    // Scan chains are stitched after placement
    assign scan_out = '0;

    // Core reset
    logic core_reset;

    reset_sync u_core_reset_sync (
        .clk         (core_clk),
        .reset_n_in  (core_rst_n),
        .test_mode   (test_mode),
        .reset_out   (core_reset)
    );

    // AHB reset
    logic ahb_reset;

    reset_sync u_ahb_reset_sync (
        .clk         (hclk),
        .reset_n_in  (hresetn),
        .test_mode   (test_mode),
        .reset_out   (ahb_reset)
    );

    // Lane resets in both domains
    logic [3:0] lane_own_reset;
    logic [3:0] lane_core_reset;
    logic [3:0] lane_reset_in_core;
    logic [3:0] lane_reset_lane;
    logic [3:0] lane_reset_core;

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane_reset

        reset_sync u_lane_reset_sync (
            .clk         (lane_clk[lane]),
            .reset_n_in  (lane_rst_n[lane]),
            .test_mode   (test_mode),
            .reset_out   (lane_own_reset[lane])
        );

        // Hold the write side while the core is in reset
        reset_sync u_core_reset_lane_sync (
            .clk         (lane_clk[lane]),
            .reset_n_in  (core_rst_n),
            .test_mode   (test_mode),
            .reset_out   (lane_core_reset[lane])
        );

        // Hold the read side while the lane is in reset
        reset_sync u_lane_reset_core_sync (
            .clk         (core_clk),
            .reset_n_in  (lane_rst_n[lane]),
            .test_mode   (test_mode),
            .reset_out   (lane_reset_in_core[lane])
        );

        assign lane_reset_lane[lane] = lane_own_reset[lane] | lane_core_reset[lane];
        assign lane_reset_core[lane] = lane_reset_in_core[lane] | core_reset;

    end

    // Configuration from the AHB registers
    logic        ingress_enable;
    logic [8:0]  express_reserve;
    logic [11:0] drr_quantum [2];
    logic [12:0] metaframe_length [4];

    // Lane status
    logic [3:0] word_locked;
    logic [3:0] metaframe_locked;
    logic [3:0] overflow_pulse;

    // Elastic buffer read side and pointers
    logic [4:0]  lane_read_address [4];
    logic [3:0]  lane_read_enable;
    logic [91:0] lane_read_data [4];
    logic [5:0]  write_pointer_gray [4];
    logic [5:0]  read_pointer_gray [4];
    logic [66:0] lane_data [4];

    assign lane_data[0] = lane0_data;
    assign lane_data[1] = lane1_data;
    assign lane_data[2] = lane2_data;
    assign lane_data[3] = lane3_data;

    // Lane receivers
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane

        lane_rx u_lane_rx (
            .clk                (lane_clk[lane]),
            .reset              (lane_reset_lane[lane]),
            .scan_en            (scan_en),
            .lane_data          (lane_data[lane]),
            .metaframe_length   (metaframe_length[lane]),
            .word_locked        (word_locked[lane]),
            .metaframe_locked   (metaframe_locked[lane]),
            .overflow_pulse     (overflow_pulse[lane]),
            .read_clk           (core_clk),
            .read_address       (lane_read_address[lane]),
            .read_enable        (lane_read_enable[lane]),
            .read_data          (lane_read_data[lane]),
            .write_pointer_gray (write_pointer_gray[lane]),
            .read_pointer_gray  (read_pointer_gray[lane])
        );

    end

    // Deskew
    logic         group_valid;
    logic [255:0] group_data;
    logic [3:0]   group_control;
    logic [3:0]   group_error;
    logic         group_ready;
    logic         aligned;
    logic [3:0]   lane_lost;
    logic         realign_pulse;

    lane_deskew u_lane_deskew (
        .clk                 (core_clk),
        .scan_en             (scan_en),
        .lane_reset          (lane_reset_core),
        .write_pointer_gray0 (write_pointer_gray[0]),
        .write_pointer_gray1 (write_pointer_gray[1]),
        .write_pointer_gray2 (write_pointer_gray[2]),
        .write_pointer_gray3 (write_pointer_gray[3]),
        .read_pointer_gray0  (read_pointer_gray[0]),
        .read_pointer_gray1  (read_pointer_gray[1]),
        .read_pointer_gray2  (read_pointer_gray[2]),
        .read_pointer_gray3  (read_pointer_gray[3]),
        .read_address0       (lane_read_address[0]),
        .read_address1       (lane_read_address[1]),
        .read_address2       (lane_read_address[2]),
        .read_address3       (lane_read_address[3]),
        .read_enable0        (lane_read_enable[0]),
        .read_enable1        (lane_read_enable[1]),
        .read_enable2        (lane_read_enable[2]),
        .read_enable3        (lane_read_enable[3]),
        .read_data0          (lane_read_data[0]),
        .read_data1          (lane_read_data[1]),
        .read_data2          (lane_read_data[2]),
        .read_data3          (lane_read_data[3]),
        .group_valid         (group_valid),
        .group_data          (group_data),
        .group_control       (group_control),
        .group_error         (group_error),
        .group_ready         (group_ready),
        .aligned             (aligned),
        .lane_lost           (lane_lost),
        .realign_pulse       (realign_pulse)
    );

    // Burst unit to buffer, cell list and schedulers
    logic         write_valid;
    logic [7:0]   write_cell;
    logic [2:0]   write_word;
    logic [127:0] write_data;
    logic         write_express;
    logic [6:0]   write_index;
    logic         write_ready;
    logic [7:0]   express_written;

    logic         free_valid;
    logic [7:0]   free_cell;
    logic         alloc_take;
    logic [8:0]   free_count;

    logic         link_write_valid;
    logic [7:0]   link_write_cell;
    logic [7:0]   link_write_next;
    logic         info_write_valid;
    logic [7:0]   info_write_cell;
    logic [31:0]  info_write_data;
    logic         drop_free_valid;
    logic [7:0]   drop_free_cell;

    logic         enqueue_valid;
    logic         enqueue_port;
    logic [7:0]   enqueue_onu;
    logic [7:0]   enqueue_first;
    logic [7:0]   enqueue_last;
    logic [1:0]   enqueue_ready;

    logic         express_push_valid;
    logic         express_push_port;
    logic [4:0]   express_push_queue;
    logic [7:0]   express_push_first;
    logic [11:0]  express_push_length;
    logic [15:0]  express_push_port_id;
    logic         express_active;
    logic         express_port;
    logic [7:0]   express_first;
    logic         express_cell_valid;
    logic [7:0]   express_cell;
    logic         express_end_valid;
    logic         express_end_bad;

    logic [1:0][EXPRESS_QUEUES-1:0] express_queue_full;
    logic [1:0][EXPRESS_QUEUES-1:0] express_queue_nearly_full;
    logic [1:0][EXPRESS_QUEUES-1:0] express_queue_half_full;

    // Event counts
    logic       count_frame_in;
    logic       count_drop_crc;
    logic       count_drop_interleave;
    logic       count_drop_full;
    logic       count_drop_express_full;
    logic       count_drop_length;
    logic       count_drop_descriptor;
    logic       count_express_bad;
    logic       count_drop_disabled;
    logic [1:0] count_egress_frames;
    logic [1:0] count_egress_fragments;

    burst_unit #(
        .EXPRESS_QUEUES (EXPRESS_QUEUES)
    ) u_burst_unit (
        .clk                     (core_clk),
        .reset                   (core_reset),
        .scan_en                 (scan_en),
        .group_valid             (group_valid),
        .group_data              (group_data),
        .group_control           (group_control),
        .group_error             (group_error),
        .group_ready             (group_ready),
        .aligned                 (aligned),
        .lane_lost               (lane_lost),
        .ingress_enable          (ingress_enable),
        .express_reserve         (express_reserve),
        .free_valid              (free_valid),
        .free_cell               (free_cell),
        .free_count              (free_count),
        .alloc_take              (alloc_take),
        .write_valid             (write_valid),
        .write_cell              (write_cell),
        .write_word              (write_word),
        .write_data              (write_data),
        .write_express           (write_express),
        .write_index             (write_index),
        .write_ready             (write_ready),
        .express_written         (express_written),
        .link_write_valid        (link_write_valid),
        .link_write_cell         (link_write_cell),
        .link_write_next         (link_write_next),
        .info_write_valid        (info_write_valid),
        .info_write_cell         (info_write_cell),
        .info_write_data         (info_write_data),
        .drop_free_valid         (drop_free_valid),
        .drop_free_cell          (drop_free_cell),
        .enqueue_valid           (enqueue_valid),
        .enqueue_port            (enqueue_port),
        .enqueue_onu             (enqueue_onu),
        .enqueue_first           (enqueue_first),
        .enqueue_last            (enqueue_last),
        .enqueue_ready           (enqueue_ready),
        .express_queue_full      (express_queue_full),
        .express_queue_nearly_full (express_queue_nearly_full),
        .express_queue_half_full  (express_queue_half_full),
        .express_push_valid      (express_push_valid),
        .express_push_port       (express_push_port),
        .express_push_queue      (express_push_queue),
        .express_push_first      (express_push_first),
        .express_push_length     (express_push_length),
        .express_push_port_id    (express_push_port_id),
        .express_active          (express_active),
        .express_port            (express_port),
        .express_first           (express_first),
        .express_cell_valid      (express_cell_valid),
        .express_cell            (express_cell),
        .express_end_valid       (express_end_valid),
        .express_end_bad         (express_end_bad),
        .count_frame_in          (count_frame_in),
        .count_drop_crc          (count_drop_crc),
        .count_drop_interleave   (count_drop_interleave),
        .count_drop_full         (count_drop_full),
        .count_drop_express_full (count_drop_express_full),
        .count_drop_length       (count_drop_length),
        .count_drop_descriptor   (count_drop_descriptor),
        .count_express_bad       (count_express_bad),
        .count_drop_disabled     (count_drop_disabled)
    );

    // Engine read ports
    logic [1:0]          read_valid;
    logic [1:0][7:0]     read_cell;
    logic [1:0][2:0]     read_bank;
    logic [1:0][7:0]     read_bank_hot;
    logic [1:0]          read_continues;
    logic [1:0]          read_urgent;
    logic [1:0]          read_pad;
    logic [1:0]          read_second_valid;
    logic [1:0][7:0]     read_second_cell;
    logic [1:0][2:0]     read_second_bank;
    logic [1:0][7:0]     read_second_bank_hot;
    logic [1:0]          read_grant;
    logic [1:0]          read_second_grant;
    logic [1:0]          read_data_valid;
    logic [1:0][127:0]   read_data;
    logic [1:0]          read_second_data_valid;
    logic [1:0][127:0]   read_second_data;

    packet_buffer u_packet_buffer (
        .clk                    (core_clk),
        .reset                  (core_reset),
        .scan_en                (scan_en),
        .write_valid            (write_valid),
        .write_cell             (write_cell),
        .write_word             (write_word),
        .write_data             (write_data),
        .write_express          (write_express),
        .write_index            (write_index),
        .write_ready            (write_ready),
        .express_written        (express_written),
        .read_valid             (read_valid),
        .read_cell              (read_cell),
        .read_bank              (read_bank),
        .read_bank_hot          (read_bank_hot),
        .read_continues         (read_continues),
        .read_urgent            (read_urgent),
        .read_pad               (read_pad),
        .read_second_valid      (read_second_valid),
        .read_second_cell       (read_second_cell),
        .read_second_bank       (read_second_bank),
        .read_second_bank_hot   (read_second_bank_hot),
        .read_grant             (read_grant),
        .read_second_grant      (read_second_grant),
        .read_data_valid        (read_data_valid),
        .read_data              (read_data),
        .read_second_data_valid (read_second_data_valid),
        .read_second_data       (read_second_data)
    );

    // Cell list ports of the schedulers and engines
    logic [1:0]          engine_free_valid;
    logic [1:0][7:0]     engine_free_cell;
    logic [1:0]          sched_free_valid;
    logic [1:0][7:0]     sched_free_cell;
    logic [1:0]          sched_link_write_valid;
    logic [1:0][7:0]     sched_link_write_cell;
    logic [1:0][7:0]     sched_link_write_next;
    logic [1:0]          sched_link_write_ack;
    logic [1:0]          engine_link_read_valid;
    logic [1:0][7:0]     engine_link_read_cell;
    logic [1:0]          engine_link_read_ack;
    logic [1:0]          engine_link_data_valid;
    logic [1:0][7:0]     engine_link_next;
    logic [1:0]          sched_link_read_valid;
    logic [1:0][7:0]     sched_link_read_cell;
    logic [1:0]          sched_link_read_ack;
    logic [1:0]          sched_link_data_valid;
    logic [1:0][7:0]     sched_link_next;
    logic [1:0]          engine_info_read_valid;
    logic [1:0][7:0]     engine_info_read_cell;
    logic [1:0]          engine_info_read_ack;
    logic [1:0]          engine_info_data_valid;
    logic [1:0][31:0]    engine_info_data;

    cell_list u_cell_list (
        .clk                    (core_clk),
        .reset                  (core_reset),
        .scan_en                (scan_en),
        .free_valid             (free_valid),
        .free_cell              (free_cell),
        .alloc_take             (alloc_take),
        .free_count             (free_count),
        .free_valid_e           (engine_free_valid),
        .free_cell_e            (engine_free_cell),
        .free_valid_s           (sched_free_valid),
        .free_cell_s            (sched_free_cell),
        .drop_free_valid        (drop_free_valid),
        .drop_free_cell         (drop_free_cell),
        .link_write_valid       (link_write_valid),
        .link_write_cell        (link_write_cell),
        .link_write_next        (link_write_next),
        .sched_link_write_valid (sched_link_write_valid),
        .sched_link_write_cell  (sched_link_write_cell),
        .sched_link_write_next  (sched_link_write_next),
        .sched_link_write_ack   (sched_link_write_ack),
        .engine_link_read_valid (engine_link_read_valid),
        .engine_link_read_cell  (engine_link_read_cell),
        .engine_link_read_ack   (engine_link_read_ack),
        .engine_link_data_valid (engine_link_data_valid),
        .engine_link_next       (engine_link_next),
        .sched_link_read_valid  (sched_link_read_valid),
        .sched_link_read_cell   (sched_link_read_cell),
        .sched_link_read_ack    (sched_link_read_ack),
        .sched_link_data_valid  (sched_link_data_valid),
        .sched_link_next        (sched_link_next),
        .info_write_valid       (info_write_valid),
        .info_write_cell        (info_write_cell),
        .info_write_data        (info_write_data),
        .engine_info_read_valid (engine_info_read_valid),
        .engine_info_read_cell  (engine_info_read_cell),
        .engine_info_read_ack   (engine_info_read_ack),
        .engine_info_data_valid (engine_info_data_valid),
        .engine_info_data       (engine_info_data)
    );

    // Egress pins by port
    logic [127:0] egress_data [2];
    logic [3:0]   egress_keep [2];
    logic [1:0]   egress_first;
    logic [1:0]   egress_last;
    logic [1:0]   egress_valid;
    logic [1:0]   egress_ready;
    logic [7:0]   express_latency_max [2];

    assign eg0_data = egress_data[0];
    assign eg0_keep = egress_keep[0];
    assign eg0_first = egress_first[0];
    assign eg0_last = egress_last[0];
    assign eg0_valid = egress_valid[0];
    assign eg1_data = egress_data[1];
    assign eg1_keep = egress_keep[1];
    assign eg1_first = egress_first[1];
    assign eg1_last = egress_last[1];
    assign eg1_valid = egress_valid[1];
    assign egress_ready[0] = eg0_ready;
    assign egress_ready[1] = eg1_ready;

    // Scheduler and fragment engine of each port
    for (genvar port = 0; port < 2; port++) begin : g_port

        logic        express_pending;
        logic        express_offer_valid;
        logic [4:0]  express_offer_queue;
        logic [7:0]  express_offer_first;
        logic [11:0] express_offer_length;
        logic [15:0] express_offer_port_id;
        logic        express_offer_ended;
        logic        express_offer_bad;
        logic [7:0]  express_offer_words;
        logic        drr_offer_valid;
        logic [7:0]  drr_offer_onu;
        logic [7:0]  drr_offer_head;
        logic        drr_next_valid;
        logic [7:0]  drr_next_onu;
        logic [7:0]  drr_next_head;
        logic        head_link_valid;
        logic [7:0]  head_link_cell;
        logic        express_take;
        logic [4:0]  express_take_queue;
        logic [7:0]  express_received_words;
        logic        commit_valid;
        logic [6:0]  commit_bytes;
        logic        commit_final;
        logic [7:0]  commit_last_cell;
        logic        release_valid;
        logic [7:0]  release_cell;

        port_scheduler #(
            .EXPRESS_QUEUES (EXPRESS_QUEUES),
            .PORT           (port[0])
        ) u_port_scheduler (
            .clk                    (core_clk),
            .reset                  (core_reset),
            .scan_en                (scan_en),
            .drr_quantum            (drr_quantum[port]),
            .enqueue_valid          (enqueue_valid),
            .enqueue_port           (enqueue_port),
            .enqueue_onu            (enqueue_onu),
            .enqueue_first          (enqueue_first),
            .enqueue_last           (enqueue_last),
            .enqueue_ready          (enqueue_ready[port]),
            .express_push_valid     (express_push_valid),
            .express_push_port      (express_push_port),
            .express_push_queue     (express_push_queue),
            .express_push_first     (express_push_first),
            .express_push_length    (express_push_length),
            .express_push_port_id   (express_push_port_id),
            .express_port           (express_port),
            .express_end_valid      (express_end_valid),
            .express_end_bad        (express_end_bad),
            .express_queue_full     (express_queue_full[port]),
            .express_queue_nearly_full (express_queue_nearly_full[port]),
            .express_queue_half_full (express_queue_half_full[port]),
            .sched_link_write_valid (sched_link_write_valid[port]),
            .sched_link_write_cell  (sched_link_write_cell[port]),
            .sched_link_write_next  (sched_link_write_next[port]),
            .sched_link_write_ack   (sched_link_write_ack[port]),
            .sched_link_read_valid  (sched_link_read_valid[port]),
            .sched_link_read_cell   (sched_link_read_cell[port]),
            .sched_link_read_ack    (sched_link_read_ack[port]),
            .sched_link_data_valid  (sched_link_data_valid[port]),
            .sched_link_next        (sched_link_next[port]),
            .free_valid             (sched_free_valid[port]),
            .free_cell              (sched_free_cell[port]),
            .express_pending        (express_pending),
            .express_offer_valid    (express_offer_valid),
            .express_offer_queue    (express_offer_queue),
            .express_offer_first    (express_offer_first),
            .express_offer_length   (express_offer_length),
            .express_offer_port_id  (express_offer_port_id),
            .express_offer_ended    (express_offer_ended),
            .express_offer_bad      (express_offer_bad),
            .express_offer_words    (express_offer_words),
            .drr_offer_valid        (drr_offer_valid),
            .drr_offer_onu          (drr_offer_onu),
            .drr_offer_head         (drr_offer_head),
            .drr_next_valid         (drr_next_valid),
            .drr_next_onu           (drr_next_onu),
            .drr_next_head          (drr_next_head),
            .head_link_valid        (head_link_valid),
            .head_link_cell         (head_link_cell),
            .express_take           (express_take),
            .express_take_queue     (express_take_queue),
            .express_received_words (express_received_words),
            .commit_valid           (commit_valid),
            .commit_bytes           (commit_bytes),
            .commit_final           (commit_final),
            .commit_last_cell       (commit_last_cell),
            .release_valid          (release_valid),
            .release_cell           (release_cell)
        );

        fragment_engine #(
            .PORT (port[0])
        ) u_fragment_engine (
            .clk                    (core_clk),
            .reset                  (core_reset),
            .scan_en                (scan_en),
            .express_pending        (express_pending),
            .express_offer_valid    (express_offer_valid),
            .express_offer_queue    (express_offer_queue),
            .express_offer_first    (express_offer_first),
            .express_offer_length   (express_offer_length),
            .express_offer_port_id  (express_offer_port_id),
            .express_offer_ended    (express_offer_ended),
            .express_offer_bad      (express_offer_bad),
            .express_offer_words    (express_offer_words),
            .drr_offer_valid        (drr_offer_valid),
            .drr_offer_onu          (drr_offer_onu),
            .drr_offer_head         (drr_offer_head),
            .drr_next_valid         (drr_next_valid),
            .drr_next_onu           (drr_next_onu),
            .drr_next_head          (drr_next_head),
            .head_link_valid        (head_link_valid),
            .head_link_cell         (head_link_cell),
            .express_take           (express_take),
            .express_take_queue     (express_take_queue),
            .express_received_words (express_received_words),
            .commit_valid           (commit_valid),
            .commit_bytes           (commit_bytes),
            .commit_final           (commit_final),
            .commit_last_cell       (commit_last_cell),
            .release_valid          (release_valid),
            .release_cell           (release_cell),
            .write_valid            (write_valid),
            .write_ready            (write_ready),
            .write_express          (write_express),
            .write_index            (write_index),
            .write_cell             (write_cell),
            .express_written        (express_written),
            .express_push_valid     (express_push_valid),
            .express_push_port      (express_push_port),
            .express_cell_valid     (express_cell_valid),
            .express_cell           (express_cell),
            .express_end_valid      (express_end_valid),
            .express_end_bad        (express_end_bad),
            .read_valid             (read_valid[port]),
            .read_cell              (read_cell[port]),
            .read_bank              (read_bank[port]),
            .read_bank_hot          (read_bank_hot[port]),
            .read_continues         (read_continues[port]),
            .read_urgent            (read_urgent[port]),
            .read_pad               (read_pad[port]),
            .read_second_valid      (read_second_valid[port]),
            .read_second_cell       (read_second_cell[port]),
            .read_second_bank       (read_second_bank[port]),
            .read_second_bank_hot   (read_second_bank_hot[port]),
            .read_grant             (read_grant[port]),
            .read_second_grant      (read_second_grant[port]),
            .read_data_valid        (read_data_valid[port]),
            .read_data              (read_data[port]),
            .read_second_data_valid (read_second_data_valid[port]),
            .read_second_data       (read_second_data[port]),
            .engine_link_read_valid (engine_link_read_valid[port]),
            .engine_link_read_cell  (engine_link_read_cell[port]),
            .engine_link_read_ack   (engine_link_read_ack[port]),
            .engine_link_data_valid (engine_link_data_valid[port]),
            .engine_link_next       (engine_link_next[port]),
            .engine_info_read_valid (engine_info_read_valid[port]),
            .engine_info_read_cell  (engine_info_read_cell[port]),
            .engine_info_read_ack   (engine_info_read_ack[port]),
            .engine_info_data_valid (engine_info_data_valid[port]),
            .engine_info_data       (engine_info_data[port]),
            .free_valid             (engine_free_valid[port]),
            .free_cell              (engine_free_cell[port]),
            .eg_data                (egress_data[port]),
            .eg_keep                (egress_keep[port]),
            .eg_first               (egress_first[port]),
            .eg_last                (egress_last[port]),
            .eg_valid               (egress_valid[port]),
            .eg_ready               (egress_ready[port]),
            .express_latency_max    (express_latency_max[port]),
            .count_egress_frames    (count_egress_frames[port]),
            .count_egress_fragments (count_egress_fragments[port])
        );

    end

    // Upstream burst bus
    upbus_pipe u_upbus_pipe (
        .clk      (core_clk),
        .data_in  (upbus_in),
        .data_out (upbus_out)
    );

    // Registers and crossings
    ahb_regs u_ahb_regs (
        .hclk                    (hclk),
        .ahb_reset               (ahb_reset),
        .core_clk                (core_clk),
        .core_reset              (core_reset),
        .lane_clk                (lane_clk),
        .lane_reset_lane         (lane_reset_lane),
        .scan_en                 (scan_en),
        .hsel                    (hsel),
        .haddr                   (haddr),
        .htrans                  (htrans),
        .hwrite                  (hwrite),
        .hsize                   (hsize),
        .hwdata                  (hwdata),
        .hready                  (hready),
        .hreadyout               (hreadyout),
        .hresp                   (hresp),
        .hrdata                  (hrdata),
        .ingress_enable          (ingress_enable),
        .express_reserve         (express_reserve),
        .drr_quantum0            (drr_quantum[0]),
        .drr_quantum1            (drr_quantum[1]),
        .metaframe_length0       (metaframe_length[0]),
        .metaframe_length1       (metaframe_length[1]),
        .metaframe_length2       (metaframe_length[2]),
        .metaframe_length3       (metaframe_length[3]),
        .count_frame_in          (count_frame_in),
        .count_drop_crc          (count_drop_crc),
        .count_drop_interleave   (count_drop_interleave),
        .count_drop_full         (count_drop_full),
        .count_drop_express_full (count_drop_express_full),
        .count_drop_length       (count_drop_length),
        .count_drop_descriptor   (count_drop_descriptor),
        .count_express_bad       (count_express_bad),
        .count_drop_disabled     (count_drop_disabled),
        .count_egress_frames     (count_egress_frames),
        .count_egress_fragments  (count_egress_fragments),
        .free_count              (free_count),
        .express_latency_max0    (express_latency_max[0]),
        .express_latency_max1    (express_latency_max[1]),
        .aligned                 (aligned),
        .lane_lost               (lane_lost),
        .word_locked             (word_locked),
        .metaframe_locked        (metaframe_locked),
        .overflow_pulse          (overflow_pulse)
    );

endmodule
