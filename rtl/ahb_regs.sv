// AHB-Lite configuration and status registers

module ahb_regs (
    input  logic        hclk,
    input  logic        ahb_reset,
    input  logic        core_clk,
    input  logic        core_reset,
    input  logic [3:0]  lane_clk,
    input  logic [3:0]  lane_reset_lane,
    input  logic        scan_en,

    // AHB-Lite slave
    input  logic        hsel,
    input  logic [15:0] haddr,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    // Only bits 12:0 reach a register; writes ignore the rest
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0] hwdata,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        hready,
    output logic        hreadyout,
    output logic        hresp,
    output logic [31:0] hrdata,

    // Core configuration
    output logic        ingress_enable,
    output logic [8:0]  express_reserve,
    output logic [11:0] drr_quantum0,
    output logic [11:0] drr_quantum1,

    // Lane configuration
    output logic [12:0] metaframe_length0,
    output logic [12:0] metaframe_length1,
    output logic [12:0] metaframe_length2,
    output logic [12:0] metaframe_length3,

    // Core events
    input  logic        count_frame_in,
    input  logic        count_drop_crc,
    input  logic        count_drop_interleave,
    input  logic        count_drop_full,
    input  logic        count_drop_express_full,
    input  logic        count_drop_length,
    input  logic        count_drop_descriptor,
    input  logic        count_express_bad,
    input  logic        count_drop_disabled,
    input  logic [1:0]  count_egress_frames,
    input  logic [1:0]  count_egress_fragments,

    // Core status
    input  logic [8:0]  free_count,
    input  logic [7:0]  express_latency_max0,
    input  logic [7:0]  express_latency_max1,
    input  logic        aligned,
    input  logic [3:0]  lane_lost,

    // Lane status
    input  logic [3:0]  word_locked,
    input  logic [3:0]  metaframe_locked,
    input  logic [3:0]  overflow_pulse
);

    // Register word indexes
    localparam logic [5:0] INDEX_ID               = 6'd0;
    localparam logic [5:0] INDEX_CONTROL          = 6'd1;
    localparam logic [5:0] INDEX_METAFRAME_LENGTH = 6'd2;
    localparam logic [5:0] INDEX_EXPRESS_RESERVE  = 6'd3;
    localparam logic [5:0] INDEX_DRR_QUANTUM0     = 6'd4;
    localparam logic [5:0] INDEX_DRR_QUANTUM1     = 6'd5;
    localparam logic [5:0] INDEX_LANE_STATUS      = 6'd6;
    localparam logic [5:0] INDEX_FREE_CELLS       = 6'd7;
    localparam logic [5:0] INDEX_LATENCY0         = 6'd8;
    localparam logic [5:0] INDEX_LATENCY1         = 6'd9;
    localparam logic [5:0] INDEX_FIRST_COUNTER    = 6'd16;
    localparam logic [5:0] INDEX_DROP_DISABLED    = 6'd32;

    // Bus encodings
    localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
    localparam logic [1:0] HTRANS_SEQ    = 2'b11;
    localparam logic [2:0] HSIZE_WORD    = 3'b010;

    // Reset values
    localparam logic [31:0] IDENTIFIER               = 32'h5444_5301;
    localparam logic        CONTROL_RESET            = 1'b1;
    localparam logic [12:0] METAFRAME_LENGTH_RESET   = 13'd2048;
    localparam logic [8:0]  EXPRESS_RESERVE_RESET    = 9'd32;
    localparam logic [11:0] DRR_QUANTUM_RESET        = 12'd256;

    // Data phase steps
    typedef enum logic [2:0] {
        PHASE_ACCESS,
        PHASE_ERROR,
        PHASE_LAUNCH,
        PHASE_WAIT,
        PHASE_DONE
    } phase_t;

    // Source domain resets seen in hclk
    logic       core_in_reset;
    logic [3:0] lane_in_reset;

    sync_bit u_core_reset_sync (
        .clk      (hclk),
        .reset    (1'b0),
        .data_in  (core_reset),
        .data_out (core_in_reset)
    );

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane++) begin : g_lane_reset
            sync_bit u_lane_reset_sync (
                .clk      (hclk),
                .reset    (1'b0),
                .data_in  (lane_reset_lane[lane]),
                .data_out (lane_in_reset[lane])
            );
        end
    endgenerate

    // Decode the address phase on the bus
    logic [5:0] bus_index;
    logic       bus_transfer;
    logic       bus_mapped;
    logic       bus_error;
    logic       bus_crossing;

    assign bus_index = haddr[7:2];
    assign bus_transfer = hsel & hready & ((htrans == HTRANS_NONSEQ) | (htrans == HTRANS_SEQ));
    assign bus_mapped = (haddr[15:8] == 8'd0) & ((bus_index <= INDEX_LATENCY1) | ((bus_index >= INDEX_FIRST_COUNTER) & (bus_index <= INDEX_DROP_DISABLED)));
    assign bus_error = ~bus_mapped | (haddr[1:0] != 2'd0) | (hsize != HSIZE_WORD);
    assign bus_crossing = (bus_index >= INDEX_FREE_CELLS);

    // Capture the address phase
    // The capture flops have no reset. While the slave is in reset they reload
    // in every cycle but a held one, so a transfer stalled when hresetn fell
    // never survives.
    logic       capture;
    logic       held_q;
    logic       transfer_q;
    logic       write_q;
    logic       error_q;
    logic       crossing_q;
    logic [5:0] index_q;

    assign capture = hready | (ahb_reset & ~held_q);

    always_ff @(posedge hclk) begin
        if (capture) begin
            transfer_q <= bus_transfer;
            write_q <= hwrite;
            error_q <= bus_transfer & bus_error;
            crossing_q <= bus_transfer & ~bus_error & ~hwrite & bus_crossing;
            index_q <= bus_index;
        end
    end

    // Hold a transfer that follows an idle phase in reset
    // The slave leaves reset one edge after it first samples hresetn high, so a
    // master's first transfer is taken in reset and waits one cycle with
    // hreadyout low. Only a transfer after an idle phase is held, because a
    // master in reset drives IDLE.
    always_ff @(posedge hclk) begin
        held_q <= capture & ahb_reset & bus_transfer & ~transfer_q;
    end

    // Decode the data phase
    logic       lane_read;
    logic [1:0] lane_number;
    logic [3:0] read_select;
    logic       addressed_in_reset;
    logic       addressed_busy;
    logic       addressed_valid;

    assign lane_read = (index_q[5:2] == 4'b0111);
    assign lane_number = index_q[1:0];

    // Number the core values
    always_comb begin
        case (index_q)
            INDEX_FREE_CELLS:    read_select = 4'd12;
            INDEX_LATENCY0:      read_select = 4'd13;
            INDEX_LATENCY1:      read_select = 4'd14;
            INDEX_DROP_DISABLED: read_select = 4'd15;
            default:             read_select = index_q[3:0];
        endcase
    end

    // Drive the response
    phase_t phase_q;
    logic   slave_ready;
    logic   slave_error;

    always_comb begin
        slave_ready = 1'b1;
        slave_error = 1'b0;
        case (phase_q)
            PHASE_ACCESS: begin
                if (error_q) begin
                    slave_ready = 1'b0;
                    slave_error = 1'b1;
                end else if (crossing_q) begin
                    slave_ready = 1'b0;
                end
            end
            PHASE_ERROR: begin
                slave_error = 1'b1;
            end
            PHASE_LAUNCH,
            PHASE_WAIT: begin
                slave_ready = 1'b0;
            end
            default: begin
                slave_ready = 1'b1;
            end
        endcase
    end

    // Answer OKAY in reset, apart from a held transfer
    assign hreadyout = ahb_reset ? ~held_q : slave_ready;
    assign hresp = slave_error & ~ahb_reset;

    // Start a crossing read once the previous request has returned
    logic       start;
    logic       read_complete;
    logic       core_start;
    logic [3:0] lane_start;

    assign start = (phase_q == PHASE_LAUNCH) & ~addressed_in_reset & ~addressed_busy;
    assign core_start = start & ~lane_read;
    assign read_complete = ((phase_q == PHASE_LAUNCH) & addressed_in_reset) | ((phase_q == PHASE_WAIT) & (addressed_valid | addressed_in_reset));

    always_comb begin
        lane_start = 4'd0;
        lane_start[lane_number] = start & lane_read;
    end

    // Step through the data phase
    // A held transfer stays in its access phase until the reset has fallen.
    always_ff @(posedge hclk) begin
        if (capture | ahb_reset) begin
            phase_q <= PHASE_ACCESS;
        end else begin
            case (phase_q)
                PHASE_ACCESS: begin
                    if (error_q) begin
                        phase_q <= PHASE_ERROR;
                    end else if (crossing_q) begin
                        phase_q <= PHASE_LAUNCH;
                    end
                end
                PHASE_LAUNCH: begin
                    if (read_complete) begin
                        phase_q <= PHASE_DONE;
                    end else if (start) begin
                        phase_q <= PHASE_WAIT;
                    end
                end
                PHASE_WAIT: begin
                    if (read_complete) begin
                        phase_q <= PHASE_DONE;
                    end
                end
                default: begin
                    phase_q <= phase_q;
                end
            endcase
        end
    end

    // Write the configuration registers
    logic        write_access;
    logic        control_q;
    logic [12:0] metaframe_length_q;
    logic [8:0]  express_reserve_q;
    logic [11:0] drr_quantum0_q;
    logic [11:0] drr_quantum1_q;
    logic        control_write;
    logic        metaframe_length_write;
    logic        express_reserve_write;
    logic        drr_quantum0_write;
    logic        drr_quantum1_write;
    logic        metaframe_length_clk;
    logic        express_reserve_clk;
    logic        drr_quantum0_clk;
    logic        drr_quantum1_clk;

    assign write_access = (phase_q == PHASE_ACCESS) & transfer_q & write_q & ~error_q & ~ahb_reset;
    assign control_write = write_access & (index_q == INDEX_CONTROL);
    assign metaframe_length_write = write_access & (index_q == INDEX_METAFRAME_LENGTH);
    assign express_reserve_write = write_access & (index_q == INDEX_EXPRESS_RESERVE);
    assign drr_quantum0_write = write_access & (index_q == INDEX_DRR_QUANTUM0);
    assign drr_quantum1_write = write_access & (index_q == INDEX_DRR_QUANTUM1);

    always_ff @(posedge hclk) begin
        if (ahb_reset) begin
            control_q <= CONTROL_RESET;
        end else if (control_write) begin
            control_q <= hwdata[0];
        end
    end

    clock_gate u_metaframe_length_gate (
        .clk       (hclk),
        .enable    (metaframe_length_write),
        .force_on  (ahb_reset),
        .scan_en   (scan_en),
        .gated_clk (metaframe_length_clk)
    );

    always_ff @(posedge metaframe_length_clk) begin
        if (ahb_reset) begin
            metaframe_length_q <= METAFRAME_LENGTH_RESET;
        end else begin
            metaframe_length_q <= hwdata[12:0];
        end
    end

    clock_gate u_express_reserve_gate (
        .clk       (hclk),
        .enable    (express_reserve_write),
        .force_on  (ahb_reset),
        .scan_en   (scan_en),
        .gated_clk (express_reserve_clk)
    );

    always_ff @(posedge express_reserve_clk) begin
        if (ahb_reset) begin
            express_reserve_q <= EXPRESS_RESERVE_RESET;
        end else begin
            express_reserve_q <= hwdata[8:0];
        end
    end

    clock_gate u_drr_quantum0_gate (
        .clk       (hclk),
        .enable    (drr_quantum0_write),
        .force_on  (ahb_reset),
        .scan_en   (scan_en),
        .gated_clk (drr_quantum0_clk)
    );

    always_ff @(posedge drr_quantum0_clk) begin
        if (ahb_reset) begin
            drr_quantum0_q <= DRR_QUANTUM_RESET;
        end else begin
            drr_quantum0_q <= hwdata[11:0];
        end
    end

    clock_gate u_drr_quantum1_gate (
        .clk       (hclk),
        .enable    (drr_quantum1_write),
        .force_on  (ahb_reset),
        .scan_en   (scan_en),
        .gated_clk (drr_quantum1_clk)
    );

    always_ff @(posedge drr_quantum1_clk) begin
        if (ahb_reset) begin
            drr_quantum1_q <= DRR_QUANTUM_RESET;
        end else begin
            drr_quantum1_q <= hwdata[11:0];
        end
    end

    // Send the configuration to the core
    config_crossing #(
        .WIDTH       (1),
        .RESET_VALUE (CONTROL_RESET)
    ) u_control_crossing (
        .clk                  (hclk),
        .scan_en              (scan_en),
        .destination_in_reset (core_in_reset),
        .update               (control_write | ahb_reset),
        .data_in              (control_q),
        .destination_clk      (core_clk),
        .destination_reset    (core_reset),
        .data_out             (ingress_enable)
    );

    config_crossing #(
        .WIDTH       (9),
        .RESET_VALUE (EXPRESS_RESERVE_RESET)
    ) u_express_reserve_crossing (
        .clk                  (hclk),
        .scan_en              (scan_en),
        .destination_in_reset (core_in_reset),
        .update               (express_reserve_write | ahb_reset),
        .data_in              (express_reserve_q),
        .destination_clk      (core_clk),
        .destination_reset    (core_reset),
        .data_out             (express_reserve)
    );

    config_crossing #(
        .WIDTH       (12),
        .RESET_VALUE (DRR_QUANTUM_RESET)
    ) u_drr_quantum0_crossing (
        .clk                  (hclk),
        .scan_en              (scan_en),
        .destination_in_reset (core_in_reset),
        .update               (drr_quantum0_write | ahb_reset),
        .data_in              (drr_quantum0_q),
        .destination_clk      (core_clk),
        .destination_reset    (core_reset),
        .data_out             (drr_quantum0)
    );

    config_crossing #(
        .WIDTH       (12),
        .RESET_VALUE (DRR_QUANTUM_RESET)
    ) u_drr_quantum1_crossing (
        .clk                  (hclk),
        .scan_en              (scan_en),
        .destination_in_reset (core_in_reset),
        .update               (drr_quantum1_write | ahb_reset),
        .data_in              (drr_quantum1_q),
        .destination_clk      (core_clk),
        .destination_reset    (core_reset),
        .data_out             (drr_quantum1)
    );

    // Send the metaframe length to each lane
    logic [12:0] metaframe_length [4];

    generate
        for (lane = 0; lane < 4; lane++) begin : g_lane_config
            config_crossing #(
                .WIDTH       (13),
                .RESET_VALUE (METAFRAME_LENGTH_RESET)
            ) u_metaframe_length_crossing (
                .clk                  (hclk),
                .scan_en              (scan_en),
                .destination_in_reset (lane_in_reset[lane]),
                .update               (metaframe_length_write | ahb_reset),
                .data_in              (metaframe_length_q),
                .destination_clk      (lane_clk[lane]),
                .destination_reset    (lane_reset_lane[lane]),
                .data_out             (metaframe_length[lane])
            );
        end
    endgenerate

    assign metaframe_length0 = metaframe_length[0];
    assign metaframe_length1 = metaframe_length[1];
    assign metaframe_length2 = metaframe_length[2];
    assign metaframe_length3 = metaframe_length[3];

    // Count core events
    logic [12:0] core_events;
    logic [31:0] core_count [13];

    assign core_events = {
        count_drop_disabled,
        count_egress_fragments[1],
        count_egress_fragments[0],
        count_egress_frames[1],
        count_egress_frames[0],
        count_express_bad,
        count_drop_descriptor,
        count_drop_length,
        count_drop_express_full,
        count_drop_full,
        count_drop_interleave,
        count_drop_crc,
        count_frame_in
    };

    genvar counter;
    generate
        for (counter = 0; counter < 13; counter++) begin : g_core_counter
            event_counter u_counter (
                .clk         (core_clk),
                .reset       (core_reset),
                .scan_en     (scan_en),
                .event_pulse (core_events[counter]),
                .count       (core_count[counter])
            );
        end
    endgenerate

    // Gather the core values in select order
    logic [31:0] core_values [16];

    always_comb begin
        for (int value = 0; value < 12; value++) begin
            core_values[value] = core_count[value];
        end
        core_values[12] = {23'd0, free_count};
        core_values[13] = {24'd0, express_latency_max0};
        core_values[14] = {24'd0, express_latency_max1};
        core_values[15] = core_count[12];
    end

    // Cross core reads
    logic [3:0]  read_select_q;
    logic        core_busy;
    logic        core_valid;
    logic        core_strobe;
    logic [3:0]  core_select_q;
    logic        core_acknowledge_q;
    logic        core_snapshot_clk;
    logic [31:0] core_snapshot_q;

    // Hold the select while the request crosses
    always_ff @(posedge hclk) begin
        if (core_start) begin
            read_select_q <= read_select;
        end
    end

    // Clear the request side only with the core reset seen in hclk
    toggle_handshake u_core_handshake (
        .clk                   (hclk),
        .reset                 (core_in_reset),
        .launch                (core_start),
        .busy                  (core_busy),
        .responder_clk         (core_clk),
        .responder_reset       (core_reset),
        .responder_strobe      (core_strobe),
        .responder_acknowledge (core_acknowledge_q)
    );

    // Take the select into the core
    always_ff @(posedge core_clk) begin
        if (core_strobe) begin
            core_select_q <= read_select_q;
        end
    end

    // Acknowledge one cycle later, with the snapshot
    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            core_acknowledge_q <= 1'b0;
        end else begin
            core_acknowledge_q <= core_strobe;
        end
    end

    clock_gate u_core_snapshot_gate (
        .clk       (core_clk),
        .enable    (core_acknowledge_q),
        .force_on  (1'b0),
        .scan_en   (scan_en),
        .gated_clk (core_snapshot_clk)
    );

    always_ff @(posedge core_snapshot_clk) begin
        core_snapshot_q <= core_values[core_select_q];
    end

    // Count and cross lane overflows
    logic [3:0]  lane_busy;
    logic [3:0]  lane_valid;
    logic [31:0] lane_snapshot [4];

    generate
        for (lane = 0; lane < 4; lane++) begin : g_lane_counter
            logic [31:0] overflow_count;
            logic        lane_strobe;
            logic        snapshot_clk;
            logic [31:0] snapshot_q;

            event_counter u_overflow_counter (
                .clk         (lane_clk[lane]),
                .reset       (lane_reset_lane[lane]),
                .scan_en     (scan_en),
                .event_pulse (overflow_pulse[lane]),
                .count       (overflow_count)
            );

            toggle_handshake u_overflow_handshake (
                .clk                   (hclk),
                .reset                 (lane_in_reset[lane]),
                .launch                (lane_start[lane]),
                .busy                  (lane_busy[lane]),
                .responder_clk         (lane_clk[lane]),
                .responder_reset       (lane_reset_lane[lane]),
                .responder_strobe      (lane_strobe),
                .responder_acknowledge (lane_strobe)
            );

            clock_gate u_snapshot_gate (
                .clk       (lane_clk[lane]),
                .enable    (lane_strobe),
                .force_on  (1'b0),
                .scan_en   (scan_en),
                .gated_clk (snapshot_clk)
            );

            // Snapshot the counter with the acknowledge
            always_ff @(posedge snapshot_clk) begin
                snapshot_q <= overflow_count;
            end

            assign lane_snapshot[lane] = snapshot_q;
        end
    endgenerate

    // Mark the returned value of the source being waited for
    // A request toggles busy in the cycle after its start, so busy low in
    // PHASE_WAIT means the acknowledge has come back.
    logic waiting;

    assign waiting = (phase_q == PHASE_WAIT);
    assign core_valid = waiting & ~lane_read & ~core_busy & ~core_in_reset;

    always_comb begin
        lane_valid = 4'd0;
        lane_valid[lane_number] = waiting & lane_read & ~lane_busy[lane_number] & ~lane_in_reset[lane_number];
    end

    // Pick the addressed source
    always_comb begin
        if (lane_read) begin
            addressed_in_reset = lane_in_reset[lane_number];
            addressed_busy = lane_busy[lane_number];
            addressed_valid = lane_valid[lane_number];
        end else begin
            addressed_in_reset = core_in_reset;
            addressed_busy = core_busy;
            addressed_valid = core_valid;
        end
    end

    // Collect the returned value
    // Each source is selected by its own synchronised valid, so a source in
    // reset contributes zero and the read returns 0.
    logic [31:0] returned_value;
    logic        result_clk;
    logic [31:0] result_q;

    always_comb begin
        returned_value = core_valid ? core_snapshot_q : 32'd0;
        for (int source = 0; source < 4; source++) begin
            returned_value = returned_value | (lane_valid[source] ? lane_snapshot[source] : 32'd0);
        end
    end

    clock_gate u_result_gate (
        .clk       (hclk),
        .enable    (read_complete),
        .force_on  (1'b0),
        .scan_en   (scan_en),
        .gated_clk (result_clk)
    );

    always_ff @(posedge result_clk) begin
        result_q <= returned_value;
    end

    // Sample the lane status
    logic [16:0] lane_status;

    generate
        for (lane = 0; lane < 4; lane++) begin : g_status_sync
            sync_bit u_word_locked_sync (
                .clk      (hclk),
                .reset    (1'b0),
                .data_in  (word_locked[lane]),
                .data_out (lane_status[4 * lane])
            );

            sync_bit u_metaframe_locked_sync (
                .clk      (hclk),
                .reset    (1'b0),
                .data_in  (metaframe_locked[lane]),
                .data_out (lane_status[4 * lane + 1])
            );

            sync_bit u_lane_lost_sync (
                .clk      (hclk),
                .reset    (1'b0),
                .data_in  (lane_lost[lane]),
                .data_out (lane_status[4 * lane + 2])
            );

            assign lane_status[4 * lane + 3] = 1'b0;
        end
    endgenerate

    sync_bit u_aligned_sync (
        .clk      (hclk),
        .reset    (1'b0),
        .data_in  (aligned),
        .data_out (lane_status[16])
    );

    // Select the read data
    always_comb begin
        case (index_q)
            INDEX_ID:               hrdata = IDENTIFIER;
            INDEX_CONTROL:          hrdata = {31'd0, control_q};
            INDEX_METAFRAME_LENGTH: hrdata = {19'd0, metaframe_length_q};
            INDEX_EXPRESS_RESERVE:  hrdata = {23'd0, express_reserve_q};
            INDEX_DRR_QUANTUM0:     hrdata = {20'd0, drr_quantum0_q};
            INDEX_DRR_QUANTUM1:     hrdata = {20'd0, drr_quantum1_q};
            INDEX_LANE_STATUS:      hrdata = {15'd0, lane_status};
            default:                hrdata = result_q;
        endcase
    end

endmodule
