// Tern-DSS testbench

`timescale 1ns/1ps

module tern_dss_tb;

    import tern_dss_bench_pkg::*;

    // Register map
    localparam logic [15:0] REG_ID = 16'h000;
    localparam logic [15:0] REG_CONTROL = 16'h004;
    localparam logic [15:0] REG_METAFRAME_LENGTH = 16'h008;
    localparam logic [15:0] REG_EXPRESS_RESERVE = 16'h00C;
    localparam logic [15:0] REG_DRR_QUANTUM0 = 16'h010;
    localparam logic [15:0] REG_DRR_QUANTUM1 = 16'h014;
    localparam logic [15:0] REG_LANE_STATUS = 16'h018;
    localparam logic [15:0] REG_FREE_CELLS = 16'h01C;
    localparam logic [15:0] REG_EXPRESS_LATENCY0 = 16'h020;
    localparam logic [15:0] REG_EXPRESS_LATENCY1 = 16'h024;
    localparam logic [15:0] REG_FRAMES_IN = 16'h040;
    localparam logic [15:0] REG_DROP_CRC = 16'h044;
    localparam logic [15:0] REG_DROP_INTERLEAVE = 16'h048;
    localparam logic [15:0] REG_DROP_FULL = 16'h04C;
    localparam logic [15:0] REG_DROP_EXPRESS_FULL = 16'h050;
    localparam logic [15:0] REG_DROP_LENGTH = 16'h054;
    localparam logic [15:0] REG_DROP_DESCRIPTOR = 16'h058;
    localparam logic [15:0] REG_EXPRESS_BAD = 16'h05C;
    localparam logic [15:0] REG_EGRESS_FRAMES0 = 16'h060;
    localparam logic [15:0] REG_EGRESS_FRAGMENTS0 = 16'h068;
    localparam logic [15:0] REG_LANE_OVERFLOW0 = 16'h070;
    localparam logic [15:0] REG_DROP_DISABLED = 16'h080;

    // Register values
    localparam logic [31:0] ID_VALUE = 32'h5444_5301;
    localparam logic [31:0] STATUS_MASK = 32'h0001_7777;
    localparam logic [31:0] STATUS_ALIGNED = 32'h0001_3333;
    localparam int CELLS = 256;
    localparam int EXPRESS_QUEUES = 8;
    localparam int RESERVE_CELLS = 32;
    localparam int METAFRAME_WORDS = 64;
    localparam int ONU_HEADS_BACKLOGS = 300;

    // Fewest wait states of a lane counter read. Its request needs two lane cycles to cross and be
    // acknowledged, and the acknowledge two hclk cycles to return, so a faster read cannot hold a
    // snapshot taken during its wait.
    localparam int LANE_READ_MIN_WAIT = 4;

    // Pattern words within which a lane must find word lock, 67 offsets at up to four words each and 64 good headers
    localparam int LOCK_SEARCH_WORDS = 400;

    // Clock periods in ns
    localparam real LANE_NOMINAL_NS = 1000.0 / 384.8;
    localparam real HCLK_NS = 2.5;
    real core_period;
    real lane_period[LANES];
    real lane0_rise;
    bit lane_stopped[LANES];
    int lane_ppm[LANES] = '{100, -100, 50, -50};

    // Reset minimum lengths in ns
    real core_reset_min;
    real lane_reset_min;
    real ahb_reset_min;

    // Pins
    logic core_clk;
    logic [3:0] lane_clk;
    logic hclk;
    logic core_rst_n;
    logic [3:0] lane_rst_n;
    logic hresetn;
    logic [66:0] lane0_data;
    logic [66:0] lane1_data;
    logic [66:0] lane2_data;
    logic [66:0] lane3_data;
    logic [127:0] eg0_data;
    logic [3:0] eg0_keep;
    logic eg0_first;
    logic eg0_last;
    logic eg0_valid;
    logic eg0_ready;
    logic [127:0] eg1_data;
    logic [3:0] eg1_keep;
    logic eg1_first;
    logic eg1_last;
    logic eg1_valid;
    logic eg1_ready;
    logic [287:0] upbus_in;
    logic [287:0] upbus_out;
    logic hsel;
    logic [15:0] haddr;
    logic [1:0] htrans;
    logic hwrite;
    logic [2:0] hsize;
    logic [2:0] hburst;
    logic [3:0] hprot;
    logic [31:0] hwdata;
    logic hreadyout;
    logic hresp;
    logic [31:0] hrdata;
    logic scan_en;
    logic test_mode;
    logic [8:0] scan_in;
    logic [8:0] scan_out;

    // Run state
    string test_name;
    longint seed;
    bit feeding;
    int expect_drop_crc;
    int expect_drop_interleave;
    int expect_drop_length;
    int expect_drop_descriptor;
    int expect_drop_disabled;
    int expect_drop_full;
    int expect_drop_express_full;
    bit expect_no_overflow;
    bit check_drop_counters;
    int lane_read_fastest;
    bit upbus_checking;
    logic [287:0] upbus_history[3];
    longint core_reset_edges;

    // Traffic mix
    int mix_ports;
    int mix_express_per_mille;
    int mix_short_per_mille;
    int mix_long_per_mille;
    int mix_onus;
    int mix_express_max;
    int mix_low_length;
    int mix_high_length;
    int mix_depth;

    // Design under test
    tern_dss dut (
        .lane_clk   (lane_clk),
        .lane_rst_n (lane_rst_n),
        .lane0_data (lane0_data),
        .lane1_data (lane1_data),
        .lane2_data (lane2_data),
        .lane3_data (lane3_data),
        .eg0_data   (eg0_data),
        .eg0_keep   (eg0_keep),
        .eg0_first  (eg0_first),
        .eg0_last   (eg0_last),
        .eg0_valid  (eg0_valid),
        .eg0_ready  (eg0_ready),
        .eg1_data   (eg1_data),
        .eg1_keep   (eg1_keep),
        .eg1_first  (eg1_first),
        .eg1_last   (eg1_last),
        .eg1_valid  (eg1_valid),
        .eg1_ready  (eg1_ready),
        .upbus_in   (upbus_in),
        .upbus_out  (upbus_out),
        .hclk       (hclk),
        .hresetn    (hresetn),
        .hsel       (hsel),
        .haddr      (haddr),
        .htrans     (htrans),
        .hwrite     (hwrite),
        .hsize      (hsize),
        .hburst     (hburst),
        .hprot      (hprot),
        .hwdata     (hwdata),
        .hready     (hreadyout),
        .hreadyout  (hreadyout),
        .hresp      (hresp),
        .hrdata     (hrdata),
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // Lane transmitters
    interlaken_lane_source #(.LANE(0)) u_lane0 (.clk(lane_clk[0]), .data(lane0_data));
    interlaken_lane_source #(.LANE(1)) u_lane1 (.clk(lane_clk[1]), .data(lane1_data));
    interlaken_lane_source #(.LANE(2)) u_lane2 (.clk(lane_clk[2]), .data(lane2_data));
    interlaken_lane_source #(.LANE(3)) u_lane3 (.clk(lane_clk[3]), .data(lane3_data));

    // Framers
    xgem_egress_monitor #(.PORT(0)) u_port0 (
        .clk   (core_clk),
        .data  (eg0_data),
        .keep  (eg0_keep),
        .first (eg0_first),
        .last  (eg0_last),
        .valid (eg0_valid),
        .ready (eg0_ready)
    );

    xgem_egress_monitor #(.PORT(1)) u_port1 (
        .clk   (core_clk),
        .data  (eg1_data),
        .keep  (eg1_keep),
        .first (eg1_first),
        .last  (eg1_last),
        .valid (eg1_valid),
        .ready (eg1_ready)
    );

    // Configuration master
    ahb_master u_ahb (
        .hclk      (hclk),
        .hsel      (hsel),
        .haddr     (haddr),
        .htrans    (htrans),
        .hwrite    (hwrite),
        .hsize     (hsize),
        .hburst    (hburst),
        .hprot     (hprot),
        .hwdata    (hwdata),
        .hreadyout (hreadyout),
        .hresp     (hresp),
        .hrdata    (hrdata)
    );

    // Pin defaults
    initial begin
        core_clk = 0;
        lane_clk = '0;
        hclk = 0;
        core_rst_n = 0;
        lane_rst_n = '0;
        hresetn = 0;
        upbus_in = '0;
        scan_en = 0;
        test_mode = 0;
        scan_in = '0;
        feeding = 0;
        upbus_checking = 0;
        core_reset_edges = 0;
        lane_stopped = '{0, 0, 0, 0};
        upbus_history = '{'0, '0, '0};
    end

    // Run a clock from accumulated edge times so that its average period is exact
    task automatic run_core_clock(real phase);
        real edge_time;
        edge_time = phase;
        forever begin
            #(edge_time - $realtime);
            core_clk = ~core_clk;
            edge_time += core_period / 2.0;
        end
    endtask

    task automatic run_hclk(real phase);
        real edge_time;
        edge_time = phase;
        forever begin
            #(edge_time - $realtime);
            hclk = ~hclk;
            edge_time += HCLK_NS / 2.0;
        end
    endtask

    // Hold a stopped lane clock low, and leave out rising edges while a pause lasts
    task automatic run_lane_clock(int lane, real phase);
        real edge_time;
        bit rise_slot;
        edge_time = phase;
        rise_slot = 1;
        forever begin
            #(edge_time - $realtime);
            if (!rise_slot) begin
                lane_clk[lane] = 0;
            end else if (lane_pause_periods[lane] > 0) begin
                lane_pause_periods[lane]--;
            end else if (!lane_stopped[lane]) begin
                lane_clk[lane] = 1;
            end
            rise_slot = !rise_slot;
            edge_time += lane_period[lane] / 2.0;
        end
    endtask

    // Count core cycles and advance the scoreboard
    always @(posedge core_clk) begin
        cycle++;
        if (board != null) begin
            board.tick();
        end
        if (!core_rst_n) begin
            core_reset_edges++;
        end else begin
            core_reset_edges = 0;
        end
    end

    // Note the last rising edge of lane 0's clock
    always @(posedge lane_clk[0]) begin
        lane0_rise = $realtime;
    end

    // Let the framers know that a core reset is on its way
    always @(core_rst_n) begin
        core_reset_pin = !core_rst_n;
    end

    // Mark the core reset as effective once the synchroniser has passed it
    always @(negedge core_clk) begin
        if (core_reset_edges >= 3 && !core_in_reset) begin
            core_in_reset = 1;
            core_reset_seen = 1;
            board.core_reset();
            u_port0.core_reset();
            u_port1.core_reset();
        end else if (core_rst_n && core_in_reset) begin
            core_in_reset = 0;
        end
    end

    // Check the pass-through bus, two stages with no reset
    always @(posedge core_clk) begin
        if (upbus_checking && upbus_out !== upbus_history[2]) begin
            fail($sformatf("upstream bus out %h, expected %h", upbus_out[31:0], upbus_history[2][31:0]));
        end
        upbus_history[2] = upbus_history[1];
        upbus_history[1] = upbus_history[0];
        if (random != null) begin
            upbus_history[0] = {random.next64(), random.next64(), random.next64(), random.next64(), random.next32()};
            upbus_in <= upbus_history[0];
        end
        if (scan_out !== '0) begin
            fail($sformatf("scan_out %h outside test", scan_out));
        end
    end

    // Frames

    // Build a frame with random content
    function automatic bench_frame make_frame(int port, bit express, int index, int length);
        bench_frame frame;
        frame = new();
        frame.port = port;
        frame.express = express;
        frame.length = length;
        frame.sent_bytes = length;
        if (express) begin
            frame.queue = index;
            frame.channel = random.range(0, 255);
            frame.port_id = int'({EXPRESS_PORT_ID_PREFIX, 3'b000, 1'(port), 3'b000, 5'(index)});
        end else begin
            frame.channel = index;
            frame.port_id = int'({4'h1, 3'b000, 1'(port), 8'(index)});
        end
        frame.data = new[length];
        foreach (frame.data[position]) begin
            frame.data[position] = 8'(random.next32());
        end
        return frame;
    endfunction

    // Pick a frame from the current mix
    function automatic bench_frame random_frame();
        int port;
        int choice;
        int length;
        bit express;
        do begin
            port = random.range(0, 1);
        end while (((mix_ports >> port) & 1) == 0);
        express = random.chance(mix_express_per_mille);
        choice = random.range(0, 999);
        if (choice < mix_short_per_mille) begin
            length = (port == 0) ? 72 : 88;
        end else if (choice < mix_short_per_mille + mix_long_per_mille) begin
            length = random.range(1000, 1518);
        end else begin
            length = random.range(mix_low_length, mix_high_length);
        end
        if (express) begin
            if (length > mix_express_max) begin
                length = random.range(64, mix_express_max);
            end
            return make_frame(port, 1, random.range(0, EXPRESS_QUEUES - 1), length);
        end
        return make_frame(port, 0, random.range(0, mix_onus - 1), length);
    endfunction

    // Keep the stream supplied from the mix
    task automatic feed();
        while (feeding) begin
            if (stream.pending.size() < mix_depth) begin
                board.add(random_frame());
            end
            @(posedge core_clk);
        end
    endtask

    // Set the default mix
    function automatic void default_mix();
        mix_ports = 3;
        mix_express_per_mille = 80;
        mix_short_per_mille = 600;
        mix_long_per_mille = 20;
        mix_onus = 256;
        mix_express_max = 400;
        mix_low_length = 1;
        mix_high_length = 600;
        mix_depth = 4;
    endfunction

    // Run mixed traffic for a number of core cycles
    task automatic traffic(int cycles);
        feeding = 1;
        fork
            feed();
        join_none
        repeat (cycles) @(posedge core_clk);
        feeding = 0;
        @(posedge core_clk);
    endtask

    // Wait for a number of core cycles
    task automatic wait_cycles(int cycles);
        repeat (cycles) @(posedge core_clk);
    endtask

    // Set both framers
    function automatic void set_ready(int mode0, int mode1);
        ready_mode[0] = mode0;
        ready_mode[1] = mode1;
    endfunction

    // Wait until every frame that must arrive has arrived
    task automatic drain(int timeout_cycles);
        int waited;
        set_ready(READY_ALWAYS, READY_ALWAYS);
        waited = 0;
        while (!(stream.idle() && board.drained()) && waited < timeout_cycles) begin
            wait_cycles(50);
            waited += 50;
        end
        if (waited >= timeout_cycles) begin
            fail($sformatf("frames still missing %0d cycles after traffic stopped", timeout_cycles));
        end

        // Wait until the ports fall quiet, then count the frames that may be lost
        wait_cycles(300);
        waited = 0;
        while (cycle - board.last_arrival < 300 && waited < timeout_cycles) begin
            wait_cycles(50);
            waited += 50;
        end
        board.settle();
    endtask

    // Send one frame and wait until it has arrived
    task automatic send_and_wait(bench_frame frame, int timeout_cycles);
        int waited;
        board.add(frame);
        waited = 0;
        while (!frame.delivered && !frame.lost && waited < timeout_cycles) begin
            wait_cycles(10);
            waited += 10;
        end
        if (!frame.delivered) begin
            fail($sformatf("%s did not arrive within %0d cycles", frame.describe(), timeout_cycles));
        end
    endtask

    // Wait until a frame has left the lane pins
    task automatic wait_sent(bench_frame frame);
        while (frame.end_sent_cycle < 0) begin
            @(posedge core_clk);
        end
    endtask

    // Configuration and status

    // Write the run's configuration
    task automatic configure();
        u_ahb.write(REG_METAFRAME_LENGTH, METAFRAME_WORDS);
        u_ahb.write(REG_EXPRESS_RESERVE, RESERVE_CELLS);
        u_ahb.write(REG_DRR_QUANTUM0, 256);
        u_ahb.write(REG_DRR_QUANTUM1, 256);
        u_ahb.write(REG_CONTROL, 1);
    endtask

    // Poll the lane status until every lane is locked and aligned
    task automatic wait_aligned(int timeout_cycles);
        logic [31:0] status;
        longint start;
        start = cycle;
        forever begin
            u_ahb.read(REG_LANE_STATUS, status);
            if ((status & STATUS_MASK) == STATUS_ALIGNED) begin
                note($sformatf("lanes aligned, status %h", status));
                return;
            end
            if (cycle - start > longint'(timeout_cycles)) begin
                fail($sformatf("lanes not aligned after %0d cycles, status %h", timeout_cycles, status));
                return;
            end
            wait_cycles(40);
        end
    endtask

    // Start clocks, reset everything and lock the lanes
    task automatic power_up();
        note("power up");
        repeat (10) @(posedge hclk);
        #(random.range(100, 2300) / 1000.0);
        hresetn = 1;
        repeat (2) @(posedge hclk);
        configure();
        wait_cycles(40);
        #(random.range(100, 1000) / 1000.0);
        core_rst_n = 1;
        lane_rst_n = 4'hF;
        upbus_checking = 1;
        wait_cycles(100);
        wait_aligned(6000);
        lane_offered = '{0, 0, 0, 0};
        lane_counting = 1;
    endtask

    // Read a lane's overflow counter, whose snapshot must be taken after the address phase
    task automatic read_lane_overflow(int lane, output logic [31:0] value);
        u_ahb.read(REG_LANE_OVERFLOW0 + 16'(4 * lane), value);
        if (u_ahb.wait_states < lane_read_fastest) begin
            lane_read_fastest = u_ahb.wait_states;
        end
        if (u_ahb.wait_states < LANE_READ_MIN_WAIT) begin
            fail($sformatf("LANE_OVERFLOW%0d read took %0d wait states, too few for a snapshot in the lane clock",
                           lane, u_ahb.wait_states));
        end
    endtask

    // Read a counter and compare it when an expectation is given
    task automatic expect_counter(logic [15:0] address, int wanted, string name);
        logic [31:0] value;
        u_ahb.read(address, value);
        if (wanted >= 0 && value != wanted) begin
            fail($sformatf("%s is %0d, expected %0d", name, value, wanted));
        end else begin
            note($sformatf("%s = %0d", name, value));
        end
    endtask

    // Compare the block's counters with the bench's counts
    task automatic check_counters();
        logic [31:0] value;
        logic [31:0] frames_in;
        note("checking counters");
        if (check_drop_counters) begin
            expect_counter(REG_DROP_CRC, expect_drop_crc + start_crc_drops, "DROP_CRC");
            expect_counter(REG_DROP_INTERLEAVE, expect_drop_interleave, "DROP_INTERLEAVE");
            expect_counter(REG_DROP_LENGTH, expect_drop_length, "DROP_LENGTH");
            expect_counter(REG_DROP_DESCRIPTOR, expect_drop_descriptor, "DROP_DESCRIPTOR");
            expect_counter(REG_DROP_DISABLED, expect_drop_disabled, "DROP_DISABLED");
        end
        expect_counter(REG_DROP_FULL, expect_drop_full, "DROP_FULL");
        expect_counter(REG_DROP_EXPRESS_FULL, expect_drop_express_full, "DROP_EXPRESS_FULL");
        expect_counter(REG_EXPRESS_BAD, board.express_bad, "EXPRESS_BAD");
        for (int port = 0; port < PORTS; port++) begin
            expect_counter(REG_EGRESS_FRAMES0 + 16'(4 * port), board.delivered_frames[port],
                           $sformatf("EGRESS_FRAMES%0d", port));
            u_ahb.read(REG_EGRESS_FRAGMENTS0 + 16'(4 * port), value);
            if (value != board.xgem_frames[port] && value != board.preemptible_fragments[port]) begin
                fail($sformatf("EGRESS_FRAGMENTS%0d is %0d, the bench saw %0d XGEM frames, %0d of them fragments",
                               port, value, board.xgem_frames[port], board.preemptible_fragments[port]));
            end
        end
        u_ahb.read(REG_FRAMES_IN, frames_in);
        if (frames_in < board.delivered_frames[0] + board.delivered_frames[1]) begin
            fail($sformatf("FRAMES_IN %0d is below the %0d frames sent out", frames_in,
                           board.delivered_frames[0] + board.delivered_frames[1]));
        end
        if (expect_no_overflow) begin
            for (int lane = 0; lane < LANES; lane++) begin
                expect_counter(REG_LANE_OVERFLOW0 + 16'(4 * lane), 0, $sformatf("LANE_OVERFLOW%0d", lane));
            end
        end
    endtask

    // Read both express latency monitors
    task automatic read_express_latency(output int worst, output int port0, output int port1);
        logic [31:0] value;
        u_ahb.read(REG_EXPRESS_LATENCY0, value);
        port0 = int'(value[7:0]);
        u_ahb.read(REG_EXPRESS_LATENCY1, value);
        port1 = int'(value[7:0]);
        worst = (port0 > port1) ? port0 : port1;
    endtask

    // Resets

    // Wait a random part of a clock period
    task automatic random_delay(real period);
        #(random.range(1, 999) * period / 1000.0);
    endtask

    // Pause the stream and take a core reset of the given length
    task automatic core_reset(real length_ns);
        note($sformatf("core reset for %.2f ns", length_ns));
        #(0.03);
        stream.paused = 1;
        core_rst_n = 0;
        #(length_ns);
        core_rst_n = 1;
    endtask

    // Clear the bench's counts that a core reset clears
    function automatic void clear_expected_counters();
        expect_drop_crc = 0;
        start_crc_drops = 0;
        expect_drop_interleave = 0;
        expect_drop_length = 0;
        expect_drop_descriptor = 0;
        expect_drop_disabled = 0;
        expect_drop_full = 0;
        expect_drop_express_full = 0;
        board.express_bad = 0;
    endfunction

    // Pause the stream and take a lane reset of the given length
    task automatic lane_reset(int lane, real length_ns);
        note($sformatf("lane %0d reset for %.2f ns", lane, length_ns));
        #(0.03);
        stream.paused = 1;
        board.lane_disturbed(cycle);
        lane_rst_n[lane] = 0;
        #(length_ns);
        lane_rst_n[lane] = 1;
    endtask

    // Check hreadyout at every hclk edge while the AHB reset is held
    // The slave enters reset at the second edge after hresetn falls, so the value sampled
    // at an edge shows that only from the third edge on.
    task automatic watch_hreadyout();
        int edges;
        edges = 0;
        while (!hresetn) begin
            @(posedge hclk);
            edges++;
            if (edges >= 3 && !hresetn && !hreadyout) begin
                fail("hreadyout low during hresetn");
            end
        end
    endtask

    // Take an AHB reset, then write the configuration from the first cycle after it
    task automatic ahb_reset(int hclk_cycles, real release_offset);
        note($sformatf("AHB reset for %0d hclk cycles", hclk_cycles));
        #(0.2);
        u_ahb.drive_idle();
        hresetn = 0;
        fork
            watch_hreadyout();
        join_none
        repeat (hclk_cycles) @(posedge hclk);
        #(release_offset);
        hresetn = 1;
        u_ahb.write(REG_METAFRAME_LENGTH, METAFRAME_WORDS);
        u_ahb.expect_read(REG_METAFRAME_LENGTH, METAFRAME_WORDS, "METAFRAME_LENGTH after hresetn");
        configure();
    endtask

    // Resume traffic once the lanes are aligned again
    task automatic resume(int timeout_cycles = 6000);
        wait_cycles(60);
        wait_aligned(timeout_cycles);
        stream.paused = 0;
    endtask

    // Finish the run with its verdict
    task automatic finish_run();
        board.finish();
        note($sformatf("run %s ends at cycle %0d, %0d frames, %0d allowed losses, %0d AHB transfers",
                       test_name, cycle, board.all_frames.size(), board.lost_count, u_ahb.transfers));
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors in %s", errors, test_name);
        end
        $finish;
    endtask

    // Tests

    // Sustained workload with throughput and latency figures
    task automatic test_workload();
        int worst;
        int port0;
        int port1;
        real ratio[PORTS];
        real egress;
        real ingress;
        real lane_ratio;
        longint lost_words[LANES];
        logic [31:0] overflow;

        // Keep each framer busy whenever whole frames wait for it
        default_mix();
        mix_high_length = 260;
        ready_high_level = '{12, 12};
        ready_low_level = '{1, 1};
        ready_drop_per_mille = '{20, 20};
        set_ready(READY_BACKLOG, READY_BACKLOG);
        u_port0.clear_counts();
        u_port1.clear_counts();
        note("workload traffic starts");
        traffic(31000);
        lane_counting = 0;
        note("workload traffic stops");
        drain(2500);
        check_counters();

        // Egress words per counted cycle
        ratio[0] = (u_port0.counted_cycles > 0) ? real'(u_port0.counted_words) / real'(u_port0.counted_cycles) : 0.0;
        ratio[1] = (u_port1.counted_cycles > 0) ? real'(u_port1.counted_words) / real'(u_port1.counted_cycles) : 0.0;
        for (int port = 0; port < PORTS; port++) begin
            note($sformatf("port %0d sent %0d words in %0d counted cycles", port,
                           (port == 0) ? u_port0.counted_words : u_port1.counted_words,
                           (port == 0) ? u_port0.counted_cycles : u_port1.counted_cycles));
        end
        egress = (ratio[0] < ratio[1]) ? ratio[0] : ratio[1];

        // Ingress words taken without loss
        lost_words = '{0, 0, 0, 0};
        foreach (board.all_frames[index]) begin
            if (board.all_frames[index].lost || (!board.all_frames[index].delivered
                && board.all_frames[index].outcome != OUTCOME_DROP)) begin
                for (int lane = 0; lane < LANES; lane++) begin
                    lost_words[lane] += longint'(board.all_frames[index].lane_words[lane]);
                end
            end
        end
        ingress = 256.0;
        for (int lane = 0; lane < LANES; lane++) begin
            read_lane_overflow(lane, overflow);
            lost_words[lane] += longint'(overflow);
            lane_ratio = 256.0 * real'(lane_offered[lane] - lost_words[lane]) / real'(lane_offered[lane]);
            note($sformatf("lane %0d offered %0d words, lost %0d", lane, lane_offered[lane], lost_words[lane]));
            if (lane_ratio < ingress) begin
                ingress = lane_ratio;
            end
        end

        // Express latency at the buffer write port and from the lane pins
        read_express_latency(worst, port0, port1);
        note($sformatf("express latency registers: port 0 %0d, port 1 %0d cycles", port0, port1));
        note($sformatf("express lane-to-pin latency: %0d samples, %0d to %0d cycles",
                       board.express_latency_samples, board.express_latency_min, board.express_latency_max));
        $display("FIGURE express_latency_cycles %0d", worst);
        $display("FIGURE egress_words_per_cycle %.4f", egress);
        $display("FIGURE ingress_bits_per_lane_cycle %.2f", ingress);
        $display("FIGURE cycles %0d", cycle);

        // Hold the figures to the specification's targets
        if (worst == 0 || worst > 16) begin
            fail($sformatf("express latency %0d cycles, the limit is 16 and at least one frame must be measured", worst));
        end
        if (egress < 1.0) begin
            fail($sformatf("egress %.4f words a cycle, below 1.0", egress));
        end
        if (ingress < 256.0) begin
            fail($sformatf("ingress %.2f bits a lane word, below 256", ingress));
        end
        if (cycle >= 40000) begin
            fail($sformatf("workload took %0d cycles, the limit is 40,000", cycle));
        end
    endtask

    // Short frames drained under full ingress, one ONU refilled, the shortest back-to-back frames and short-frame backlogs
    task automatic test_drain();
        bench_frame frame;
        real ratio;

        // Build a backlog, then drain it while ingress stays full
        default_mix();
        mix_express_per_mille = 0;
        mix_short_per_mille = 1000;
        ready_drop_per_mille = '{0, 0};
        u_port0.clear_counts();
        u_port1.clear_counts();
        for (int round = 0; round < 3; round++) begin
            note($sformatf("drain round %0d: framers held", round));
            set_ready(READY_NEVER, READY_NEVER);
            traffic(700);
            note($sformatf("drain round %0d: framers ready", round));
            set_ready(READY_ALWAYS, READY_ALWAYS);
            traffic(700);
        end
        drain(2000);
        for (int port = 0; port < PORTS; port++) begin
            longint words;
            longint cycles;
            words = (port == 0) ? u_port0.counted_words : u_port1.counted_words;
            cycles = (port == 0) ? u_port0.counted_cycles : u_port1.counted_cycles;
            ratio = (cycles > 0) ? real'(words) / real'(cycles) : 0.0;
            note($sformatf("port %0d drained %0d words in %0d counted cycles, %.4f a cycle", port, words, cycles, ratio));
            if (ratio < 1.0) begin
                fail($sformatf("port %0d drained %.4f words a cycle, below 1.0", port, ratio));
            end
        end

        // Empty and refill one ONU's queue with every spacing
        note("refilling one ONU back to back");
        set_ready(READY_ALWAYS, READY_ALWAYS);
        for (int gap = 0; gap < 48; gap++) begin
            stream.gap_max = 0;
            for (int port = 0; port < PORTS; port++) begin
                board.add(make_frame(port, 0, 5, (gap % 2 == 0) ? 64 : 200));
            end
            frame = make_frame(gap % 2, 0, 5, 17 + gap);
            board.add(frame);
            wait_sent(frame);
            wait_cycles(gap);
        end

        // Two ONUs sharing the DRR with one of them refilled in bursts
        for (int round = 0; round < 24; round++) begin
            board.add(make_frame(0, 0, 9, 300));
            board.add(make_frame(0, 0, 5, 100 + round));
            board.add(make_frame(0, 0, 5, 121));
            frame = make_frame(0, 0, 9, 64);
            board.add(frame);
            wait_sent(frame);
            wait_cycles(round * 3);
        end
        drain(2000);

        // Shortest frames that ingress takes back to back, on one port and alternating between both
        full_rate_frames(64, 0, 1500);
        full_rate_frames(41, 0, 1500);
        full_rate_frames(9, 1, 1500);

        // Frames of one cell and one word put two words for bank 0 close together. The second often
        // finds the first still queued behind a read, so the writer must store it instead of writing it.
        full_rate_frames(129, 1, 2500);

        // Drain a backlog of one ONU's shortest full-rate frames on each port. Every frame needs its
        // own information read, so the next frame must be prepared while the current one is read.
        for (int port = 0; port < PORTS; port++) begin
            longint words;
            longint cycles;
            note($sformatf("one ONU's backlog of short frames on port %0d", port));
            set_ready(READY_NEVER, READY_NEVER);
            for (int count = 0; count < 40; count++) begin
                frame = make_frame(port, 0, 7, random.range(41, 48));
                board.add(frame);
            end
            wait_sent(frame);
            wait_cycles(INGRESS_LATENCY_CYCLES);
            u_port0.clear_counts();
            u_port1.clear_counts();
            drain(2000);
            words = (port == 0) ? u_port0.counted_words : u_port1.counted_words;
            cycles = (port == 0) ? u_port0.counted_cycles : u_port1.counted_cycles;
            ratio = (cycles > 0) ? real'(words) / real'(cycles) : 0.0;
            note($sformatf("port %0d sent one ONU's short frames at %0d words in %0d counted cycles, %.4f a cycle",
                           port, words, cycles, ratio));
            if (ratio < 1.0) begin
                fail($sformatf("port %0d sent one ONU's short frames at %.4f words a cycle, below 1.0", port, ratio));
            end
        end

        // Refill one ONU on port 1 while it drains, with frames for port 0 in between. Each frame is a
        // single cell of four words, so the next head must come from the link read ahead in time.
        for (int round = 0; round < 4; round++) begin
            refill_one_onu(1, 41, 56, 300, round);
        end

        // Drain single-cell frames on port 0 beside long frames on port 1. Each frame's last cell
        // returns to its scheduler, which must free it exactly once.
        for (int round = 0; round < 3; round++) begin
            note($sformatf("single-cell frames ending every few cycles, round %0d", round));
            set_ready(READY_NEVER, READY_NEVER);
            for (int count = 0; count < 8; count++) begin
                board.add(make_frame(1, 0, 60 + count, random.range(1400, 1518)));
            end
            for (int count = 0; count < 90; count++) begin
                frame = make_frame(0, 0, 40 + count % 3, (count % 2 == 0) ? random.range(33, 120) : random.range(1, 16));
                board.add(frame);
            end
            wait_sent(frame);
            wait_cycles(INGRESS_LATENCY_CYCLES);
            drain(3000);
        end
        u_ahb.expect_read(REG_FREE_CELLS, CELLS, "FREE_CELLS after the single-cell frames");
        check_counters();
    endtask

    // Drain one ONU's backlog on a port while it is refilled at the full lane rate
    task automatic refill_one_onu(int port, int low, int high, int other_per_mille, int round);
        bench_frame frame;
        longint start;
        longint words;
        longint cycles;
        real ratio;

        // Build the backlog behind a held framer
        note($sformatf("one ONU refilled on port %0d with %0d to %0d-byte frames, round %0d", port, low, high, round));
        set_ready(READY_ALWAYS, READY_ALWAYS);
        ready_mode[port] = READY_NEVER;
        for (int count = 0; count < 30; count++) begin
            frame = make_frame(port, 0, 7, random.range(low, high));
            board.add(frame);
        end
        wait_sent(frame);
        wait_cycles(INGRESS_LATENCY_CYCLES);
        u_port0.clear_counts();
        u_port1.clear_counts();

        // Release the framer and keep the lanes full, mostly with the same ONU
        set_ready(READY_ALWAYS, READY_ALWAYS);
        stream.gap_max = 0;
        start = cycle;
        while (cycle - start < 400) begin
            while (stream.pending.size() < 2) begin
                if (random.chance(other_per_mille)) begin
                    board.add(make_frame(1 - port, 0, random.range(0, 255), random.range(100, 600)));
                end else begin
                    board.add(make_frame(port, 0, 7, random.range(low, high)));
                end
            end
            @(posedge core_clk);
        end
        words = (port == 0) ? u_port0.counted_words : u_port1.counted_words;
        cycles = (port == 0) ? u_port0.counted_cycles : u_port1.counted_cycles;
        ratio = (cycles > 0) ? real'(words) / real'(cycles) : 0.0;
        note($sformatf("port %0d sent %0d words in %0d counted cycles, %.4f a cycle", port, words, cycles, ratio));
        if (ratio < 1.0) begin
            fail($sformatf("port %0d sent one refilled ONU's frames at %.4f words a cycle, below 1.0", port, ratio));
        end
        drain(3000);
    endtask

    // Drain one ONU's backlog of frames from a held framer, with long frames for the other port
    // arriving meanwhile when asked, and return the words per counted cycle
    task automatic drain_one_onu(int port, int count, int low, int high, bit beside_long, output real ratio);
        bench_frame frame;
        longint words;
        longint cycles;

        // Build the backlog
        set_ready(READY_ALWAYS, READY_ALWAYS);
        ready_mode[port] = READY_NEVER;
        for (int index = 0; index < count; index++) begin
            frame = make_frame(port, 0, 7, random.range(low, high));
            board.add(frame);
        end
        wait_sent(frame);
        wait_cycles(INGRESS_LATENCY_CYCLES);
        u_port0.clear_counts();
        u_port1.clear_counts();

        // Drain it, alone or beside long frames
        set_ready(READY_ALWAYS, READY_ALWAYS);
        if (beside_long) begin
            default_mix();
            mix_ports = 1 << (1 - port);
            mix_express_per_mille = 0;
            mix_long_per_mille = 1000;
            traffic(600);
        end else begin
            drain(3000);
        end
        words = (port == 0) ? u_port0.counted_words : u_port1.counted_words;
        cycles = (port == 0) ? u_port0.counted_cycles : u_port1.counted_cycles;
        ratio = (cycles > 0) ? real'(words) / real'(cycles) : 0.0;
        note($sformatf("port %0d sent %0d words in %0d counted cycles, %.4f a cycle", port, words, cycles, ratio));
        if (beside_long) begin
            drain(3000);
        end
    endtask

    // One ONU's backlogs that must leave at one word a cycle
    task automatic test_onu_backlog();
        real ratio;
        real worst;

        // Frames of two cells and ten words
        note("one ONU's backlog of 40 frames of 130 bytes on port 1");
        drain_one_onu(1, 40, 130, 130, 0, ratio);
        $display("FIGURE two_cell_backlog_words_per_cycle %.4f", ratio);
        if (ratio < 1.0) begin
            fail($sformatf("one ONU's 130-byte frames left port 1 at %.4f words a cycle, below 1.0", ratio));
        end

        // Single cells of four words while the other port's long frames take the link memory
        worst = 1.0;
        for (int round = 0; round < 3; round++) begin
            note($sformatf("one ONU's backlog of 41 to 56-byte frames on port 1 beside long frames on port 0, round %0d", round));
            drain_one_onu(1, 40, 41, 56, 1, ratio);
            if (ratio < worst) begin
                worst = ratio;
            end
        end
        $display("FIGURE short_backlog_words_per_cycle %.4f", worst);
        if (worst < 1.0) begin
            fail($sformatf("one ONU's 41 to 56-byte frames left port 1 at %.4f words a cycle beside long frames, below 1.0", worst));
        end
        check_counters();
    endtask

    // Drain two ONUs' backlogs of one-cell frames in two fragments from a held framer, and return
    // the words per counted cycle
    task automatic drain_two_onus(int port, output real ratio);
        bench_frame frame;
        longint words;
        longint cycles;

        // Build the backlog
        set_ready(READY_ALWAYS, READY_ALWAYS);
        ready_mode[port] = READY_NEVER;
        for (int index = 0; index < 60; index++) begin
            frame = make_frame(port, 0, 20 + index % 2, random.range(121, 128));
            board.add(frame);
        end
        wait_sent(frame);
        wait_cycles(INGRESS_LATENCY_CYCLES);
        u_port0.clear_counts();
        u_port1.clear_counts();

        // Drain it
        drain(3000);
        words = (port == 0) ? u_port0.counted_words : u_port1.counted_words;
        cycles = (port == 0) ? u_port0.counted_cycles : u_port1.counted_cycles;
        ratio = (cycles > 0) ? real'(words) / real'(cycles) : 0.0;
        note($sformatf("port %0d sent %0d words in %0d counted cycles, %.4f a cycle", port, words, cycles, ratio));
    endtask

    // Visits that open with the last fragment of a one-cell frame
    task automatic test_visit_tails();
        real ratio;
        real worst;

        // Give 200 bytes a visit
        // A 121 to 128-byte frame leaves as 120 bytes and a one-word last fragment, and this quantum
        // ends most visits between the two. The next visit opens by committing that last fragment
        // before the scheduler's read of the head's link has returned, and the next head must come
        // from that read.
        u_ahb.write(REG_DRR_QUANTUM0, 200);
        u_ahb.write(REG_DRR_QUANTUM1, 200);

        // Drain each port alone
        worst = 1.0;
        for (int port = 0; port < PORTS; port++) begin
            note($sformatf("two ONUs' backlogs of 121 to 128-byte frames on port %0d", port));
            drain_two_onus(port, ratio);
            if (ratio < 1.0) begin
                fail($sformatf("two ONUs' 121 to 128-byte frames left port %0d at %.4f words a cycle, below 1.0",
                               port, ratio));
            end
            if (ratio < worst) begin
                worst = ratio;
            end
        end
        $display("FIGURE visit_tail_words_per_cycle %.4f", worst);
        u_ahb.expect_read(REG_FREE_CELLS, CELLS, "FREE_CELLS after the two-ONU backlogs");
        check_counters();
    endtask

    // Frames of 2,041 to 2,048 bytes at quanta from 128 to 2,048 bytes
    // Such a frame leaves as 17 fragments of 120 bytes and a last fragment of 1 to 8 bytes, made of
    // the held bytes of word 127, and the word index wraps to 0 after the 17th fragment. In every
    // second backlog two ONUs share the DRR, so that the stage builder resumes each of them from its
    // pending entry and reads word 127 again.
    task automatic test_long_frames();
        int quanta[5] = '{128, 240, 1000, 1980, 0};
        bench_frame frame;
        int port;

        quanta[4] = random.range(128, 2048);
        for (int round = 0; round < 5; round++) begin
            for (int onus = 1; onus <= 2; onus++) begin
                port = (round + onus) % 2;
                note($sformatf("frames of 2,041 to 2,048 bytes from %0d ONU(s) on port %0d at a quantum of %0d",
                               onus, port, quanta[round]));
                u_ahb.write(REG_DRR_QUANTUM0, quanta[round]);
                u_ahb.write(REG_DRR_QUANTUM1, quanta[round]);

                // Build the backlog behind a held framer, then drain it
                set_ready(READY_ALWAYS, READY_ALWAYS);
                ready_mode[port] = READY_NEVER;
                for (int count = 0; count < 8; count++) begin
                    frame = make_frame(port, 0, 30 + count % onus, random.range(2041, 2048));
                    board.add(frame);
                end
                wait_sent(frame);
                wait_cycles(INGRESS_LATENCY_CYCLES);
                drain(4000);
            end
        end

        // Restore the quanta and check that every cell came back
        u_ahb.write(REG_DRR_QUANTUM0, 256);
        u_ahb.write(REG_DRR_QUANTUM1, 256);
        u_ahb.expect_read(REG_FREE_CELLS, CELLS, "FREE_CELLS after the long frames");
        check_counters();
    endtask

    // Send back-to-back frames of one length at the full lane rate, then check that none was lost
    task automatic full_rate_frames(int length, bit both_ports, int cycles);
        logic [31:0] overflow_before[LANES];
        logic [31:0] overflow_after[LANES];
        logic [31:0] full_before;
        logic [31:0] full_after;
        longint start;
        int count;
        int port;

        // Read the counters that must not move
        note($sformatf("back-to-back frames of %0d bytes on %s at the full lane rate", length,
                       both_ports ? string'("both ports") : string'("port 0")));
        for (int lane = 0; lane < LANES; lane++) begin
            read_lane_overflow(lane, overflow_before[lane]);
        end
        u_ahb.read(REG_DROP_FULL, full_before);

        // Keep frames waiting so that the lanes never send an idle word. The lanes have no
        // backpressure, so the block must take every word or count an overflow.
        set_ready(READY_ALWAYS, READY_ALWAYS);
        stream.gap_max = 0;
        start = cycle;
        count = 0;
        while (cycle - start < longint'(cycles)) begin
            while (stream.pending.size() < 4) begin
                port = both_ports ? count % 2 : 0;
                board.add(make_frame(port, 0, random.range(0, 255), length));
                count++;
            end
            @(posedge core_clk);
        end
        drain(2000);

        // Check the counters, while drain and the scoreboard check that every frame arrived
        for (int lane = 0; lane < LANES; lane++) begin
            read_lane_overflow(lane, overflow_after[lane]);
            if (overflow_after[lane] != overflow_before[lane]) begin
                fail($sformatf("LANE_OVERFLOW%0d rose by %0d with back-to-back frames of %0d bytes", lane,
                               overflow_after[lane] - overflow_before[lane], length));
            end
        end
        u_ahb.read(REG_DROP_FULL, full_after);
        if (full_after != full_before) begin
            fail($sformatf("DROP_FULL rose by %0d with back-to-back frames of %0d bytes", full_after - full_before,
                           length));
        end
        note($sformatf("%0d frames of %0d bytes in %0d cycles", count, length, cycles));
    endtask

    // One framer toggling ready while the other stays ready
    task automatic ready_toggle(int toggling);
        bench_frame frame;
        int ready;
        int worst;
        int latency[2];
        longint words;
        longint cycles;
        real ratio;

        // Build a backlog of long and short frames on both ports
        ready = 1 - toggling;
        default_mix();
        mix_express_per_mille = 0;
        mix_long_per_mille = 200;
        mix_short_per_mille = 500;
        ready_drop_per_mille = '{0, 0};
        set_ready(READY_NEVER, READY_NEVER);
        traffic(1400);

        // Drain the ready port at full rate while the other toggles, with express frames arriving
        note($sformatf("port %0d ready, port %0d toggling", ready, toggling));
        if (ready == 0) begin
            u_port0.clear_counts();
            set_ready(READY_ALWAYS, READY_RANDOM);
        end else begin
            u_port1.clear_counts();
            set_ready(READY_RANDOM, READY_ALWAYS);
        end
        feeding = 1;
        fork
            feed();
        join_none
        for (int count = 0; count < 24; count++) begin
            wait_cycles(random.range(40, 90));
            frame = make_frame(count % 2, 1, random.range(0, EXPRESS_QUEUES - 1), random.range(64, 300));
            board.add(frame);
        end
        feeding = 0;
        words = (ready == 0) ? u_port0.counted_words : u_port1.counted_words;
        cycles = (ready == 0) ? u_port0.counted_cycles : u_port1.counted_cycles;
        ratio = (cycles > 0) ? real'(words) / real'(cycles) : 0.0;
        note($sformatf("port %0d sent %0d words in %0d counted cycles, %.4f a cycle", ready, words, cycles, ratio));
        if (ratio < 1.0) begin
            fail($sformatf("ready port %0d sent %.4f words a cycle next to a toggling port", ready, ratio));
        end
        drain(4000);

        // Check the express latency after back-to-back fragments
        read_express_latency(worst, latency[0], latency[1]);
        note($sformatf("express latency registers: port 0 %0d, port 1 %0d cycles; lane-to-pin %0d to %0d",
                       latency[0], latency[1], board.express_latency_min, board.express_latency_max));
        if (latency[ready] == 0 || latency[ready] > 16) begin
            fail($sformatf("express latency on the ready port is %0d cycles", latency[ready]));
        end
        if (latency[toggling] > 16) begin
            fail($sformatf("express latency on the toggling port is %0d cycles", latency[toggling]));
        end
        check_counters();
    endtask

    task automatic test_ready_toggle();
        ready_toggle(1);
    endtask

    task automatic test_ready_toggle_swapped();
        ready_toggle(0);
    endtask

    // Framer ready patterns
    // A process sets each patterned port's ready mode at the falling edge, so that the framer
    // model drives the pattern from the next rising edge. A port with no high run keeps its mode.
    bit pattern_running;
    int pattern_high[PORTS];
    int pattern_low[PORTS];

    task automatic run_ready_patterns();
        int place[PORTS];
        place = '{0, 0};
        while (pattern_running) begin
            @(negedge core_clk);
            for (int port = 0; port < PORTS; port++) begin
                if (pattern_high[port] > 0 && pattern_running) begin
                    ready_mode[port] = (place[port] < pattern_high[port]) ? READY_ALWAYS : READY_NEVER;
                    place[port] = (place[port] + 1) % (pattern_high[port] + pattern_low[port]);
                end
            end
        end
    endtask

    // Stop the patterns, drain both ports and check the round
    task automatic ready_half_check(string label, int sent, ref logic [31:0] frames_in);
        pattern_running = 0;
        wait_cycles(2);
        drain(6000);
        expect_growth(REG_FRAMES_IN, frames_in, sent, $sformatf("FRAMES_IN in %s", label));
        for (int lane = 0; lane < LANES; lane++) begin
            expect_counter(REG_LANE_OVERFLOW0 + 16'(4 * lane), 0, $sformatf("LANE_OVERFLOW%0d after %s", lane, label));
        end
        u_ahb.expect_read(REG_FREE_CELLS, CELLS, $sformatf("FREE_CELLS after %s", label));
        if (board.lost_count != 0 || board.express_bad != 0) begin
            fail($sformatf("%s: %0d frames lost, %0d express frames bad", label, board.lost_count, board.express_bad));
        end
    endtask

    // Frames at the full lane rate to framers that drop ready in fixed patterns
    // In the first eight rounds one port's framer is ready one cycle in two and the other always,
    // and each group opens with a long frame for the toggling port, mostly express, while most of
    // the frames behind it go to the other port. The other sixteen rounds send random frames while
    // each framer is ready one cycle in two, in runs of 1 to 9 cycles with low runs no longer than
    // high ones, or at random. Ports are chosen in proportion to their ready share, so that no
    // framer is offered more than it takes.
    task automatic test_ready_half();
        bench_frame frame;
        logic [31:0] frames_in;
        int toggling;
        int port;
        int sent;
        int kind;
        int weight[PORTS];
        longint start;

        relock_lanes(2048, 5 * 2048 * 5 / 2);
        set_ready(READY_ALWAYS, READY_ALWAYS);
        stream.gap_max = 0;
        u_ahb.read(REG_FRAMES_IN, frames_in);

        // Send twelve groups a round behind one toggling framer
        for (int round = 0; round < 8; round++) begin
            toggling = round % 2;
            note($sformatf("round %0d: port %0d ready one cycle in two, port %0d always, twelve groups led by %s frames",
                           round, toggling, 1 - toggling, (round < 4) ? string'("express") : string'("express or preemptible")));
            pattern_high = '{0, 0};
            pattern_low = '{0, 0};
            pattern_high[toggling] = 1;
            pattern_low[toggling] = 1;
            pattern_running = 1;
            fork
                run_ready_patterns();
            join_none
            sent = 0;
            for (int group = 0; group < 12; group++) begin
                if (round < 4 || random.chance(500)) begin
                    frame = make_frame(toggling, 1, random.range(0, EXPRESS_QUEUES - 1), random.range(1000, 2048));
                end else begin
                    frame = make_frame(toggling, 0, random.range(0, 255), random.range(1000, 2048));
                end
                frame.gap_before = 0;
                board.add(frame);
                sent++;
                repeat (random.range(1, 3)) begin
                    port = random.chance(800) ? 1 - toggling : toggling;
                    frame = make_frame(port, 0, random.range(0, 255), random.range(41, 2048));
                    frame.gap_before = 0;
                    board.add(frame);
                    sent++;
                end
            end
            wait_sent(frame);
            ready_half_check($sformatf("round %0d", round), sent, frames_in);
            if (errors > 0) begin
                break;
            end
        end

        // Send random frames while both framers follow fixed or random patterns
        for (int round = 8; round < 24 && errors == 0; round++) begin
            pattern_high = '{0, 0};
            pattern_low = '{0, 0};
            for (port = 0; port < PORTS; port++) begin
                kind = random.range(0, 2);
                if (kind == 0) begin
                    pattern_high[port] = 1;
                    pattern_low[port] = 1;
                end else if (kind == 1) begin
                    pattern_high[port] = random.range(1, 9);
                    pattern_low[port] = random.range(1, pattern_high[port]);
                end
                ready_mode[port] = (kind == 2) ? READY_RANDOM : READY_ALWAYS;
                weight[port] = (kind == 2) ? 500 : 1000 * pattern_high[port] / (pattern_high[port] + pattern_low[port]);
            end
            note($sformatf("round %0d: random frames, port 0 ready %s, port 1 ready %s", round,
                           (pattern_high[0] > 0) ? $sformatf("%0d on, %0d off", pattern_high[0], pattern_low[0])
                                                 : string'("at random"),
                           (pattern_high[1] > 0) ? $sformatf("%0d on, %0d off", pattern_high[1], pattern_low[1])
                                                 : string'("at random")));
            pattern_running = 1;
            fork
                run_ready_patterns();
            join_none
            sent = 0;
            start = cycle;
            while (cycle - start < 3000) begin
                while (stream.pending.size() < 4) begin
                    port = (random.range(0, weight[0] + weight[1] - 1) < weight[0]) ? 0 : 1;
                    if (random.chance(100)) begin
                        frame = make_frame(port, 1, random.range(0, EXPRESS_QUEUES - 1), random.range(41, 2048));
                    end else begin
                        frame = make_frame(port, 0, random.range(0, 255), random.range(41, 2048));
                    end
                    frame.gap_before = 0;
                    board.add(frame);
                    sent++;
                end
                @(posedge core_clk);
            end
            wait_sent(frame);
            ready_half_check($sformatf("round %0d", round), sent, frames_in);
        end
        check_counters();
    endtask

    // Long express frames on idle and on busy ports
    task automatic test_long_express();
        int lengths[8] = '{1500, 1501, 1518, 1600, 1999, 2000, 2047, 2048};
        bench_frame frame;

        // Cut-through on idle ports
        set_ready(READY_ALWAYS, READY_ALWAYS);
        foreach (lengths[index]) begin
            note($sformatf("express frame of %0d bytes on an idle port", lengths[index]));
            frame = make_frame(index % 2, 1, index, lengths[index]);
            send_and_wait(frame, 3000);
        end

        // Cut-through while both ports read and the writer must reorder
        note("long express frames under load");
        default_mix();
        mix_express_per_mille = 0;
        mix_short_per_mille = 700;
        mix_high_length = 200;
        set_ready(READY_NEVER, READY_NEVER);
        traffic(600);
        set_ready(READY_ALWAYS, READY_ALWAYS);
        feeding = 1;
        fork
            feed();
        join_none
        for (int count = 0; count < 10; count++) begin
            board.add(make_frame(count % 2, 1, random.range(0, EXPRESS_QUEUES - 1), random.range(1500, 2048)));
            board.add(make_frame((count + 1) % 2, 1, 3, random.range(64, 200)));
            board.add(make_frame((count + 1) % 2, 1, 3, random.range(64, 200)));
            wait_cycles(300);
        end
        feeding = 0;
        drain(3000);
        express_ends_beside_stream(6);
        check_counters();
    endtask

    // Express frames that end while the other port streams long frames
    // The last word of a cut-through express frame waits for its end report and is then read as a
    // run start, paired with the next fragment's first word. When the streaming port holds that bank,
    // the paired read is asked for again one cycle later, and the payload shows whether the right
    // bank was read.
    task automatic express_ends_beside_stream(int rounds);
        bench_frame frame;
        for (int round = 0; round < rounds; round++) begin
            note($sformatf("express frame ends beside a streaming port, round %0d", round));

            // Build a backlog of long frames on both ports
            set_ready(READY_NEVER, READY_NEVER);
            for (int count = 0; count < 8; count++) begin
                board.add(make_frame(1, 0, 80 + count, random.range(1400, 1518)));
                frame = make_frame(0, 0, 120 + count, random.range(1400, 1518));
                board.add(frame);
            end
            wait_sent(frame);
            wait_cycles(INGRESS_LATENCY_CYCLES);

            // Release both framers and cut express frames into the backlogs, apart enough that each
            // ends with no other express frame waiting
            set_ready(READY_ALWAYS, READY_ALWAYS);
            for (int count = 0; count < 16; count++) begin
                frame = make_frame(count % 2, 1, count % EXPRESS_QUEUES, random.range(250, 600));
                frame.gap_before = 40;
                board.add(frame);
            end
            drain(3000);
        end
    endtask

    // Error cases with their counters
    task automatic test_errors();
        bench_frame frame;
        bench_frame first_frame;
        logic [31:0] value;
        bit error;

        set_ready(READY_ALWAYS, READY_ALWAYS);
        stream.gap_max = 0;

        // CRC24 failures on preemptible frames
        note("CRC24 failures");
        frame = make_frame(0, 0, 20, 100);
        frame.crc_error_burst = 999;
        frame.outcome = OUTCOME_DROP;
        board.add(frame);
        expect_drop_crc++;
        frame = make_frame(1, 0, 21, 600);
        frame.crc_error_burst = 0;
        frame.outcome = OUTCOME_DROP;
        board.add(frame);
        expect_drop_crc++;
        frame = make_frame(0, 0, 22, 90);
        frame.eop_error = 1;
        frame.outcome = OUTCOME_DROP;
        board.add(frame);
        expect_drop_crc++;
        board.add(make_frame(0, 0, 20, 77));

        // CRC24 failures on express frames
        frame = make_frame(0, 1, 2, 300);
        frame.crc_error_burst = 999;
        frame.outcome = OUTCOME_BAD;
        board.add(frame);
        frame = make_frame(1, 1, 3, 700);
        frame.crc_error_burst = 0;
        frame.outcome = OUTCOME_BAD;
        board.add(frame);
        frame = make_frame(1, 1, 3, 2);
        frame.eop_error = 1;
        frame.outcome = OUTCOME_BAD;
        board.add(frame);
        board.add(make_frame(1, 1, 3, 80));

        // Interleaved bursts
        note("interleaved bursts");
        frame = make_frame(0, 0, 30, 200);
        frame.abort_after_words = 10;
        frame.outcome = OUTCOME_DROP;
        board.add(frame);
        expect_drop_interleave++;
        board.add(make_frame(0, 0, 31, 150));
        frame = make_frame(1, 0, 32, 300);
        frame.abort_after_words = 5;
        frame.outcome = OUTCOME_DROP;
        board.add(frame);
        expect_drop_interleave++;
        frame = make_frame(1, 0, 33, 100);
        frame.no_sop = 1;
        frame.outcome = OUTCOME_DROP;
        board.add(frame);
        board.add(make_frame(1, 0, 32, 64));

        // Lengths that disagree with the descriptor
        note("descriptor lengths");
        frame = make_frame(0, 1, 4, 200);
        frame.sent_bytes = 150;
        frame.outcome = OUTCOME_BAD;
        board.add(frame);
        frame = make_frame(0, 1, 4, 140);
        frame.length = 100;
        frame.outcome = OUTCOME_BAD;
        board.add(frame);
        frame = make_frame(1, 0, 40, 100);
        frame.sent_bytes = 96;
        frame.outcome = OUTCOME_DROP;
        board.add(frame);
        expect_drop_length++;
        frame = make_frame(1, 0, 40, 104);
        frame.length = 100;
        frame.outcome = OUTCOME_DROP;
        board.add(frame);
        expect_drop_length++;
        board.add(make_frame(1, 0, 40, 100));

        // Descriptors that the block must refuse
        frame = make_frame(0, 1, EXPRESS_QUEUES, 64);
        frame.outcome = OUTCOME_DROP;
        board.add(frame);
        expect_drop_descriptor++;
        frame = make_frame(0, 0, 41, 8);
        frame.length = 0;
        frame.outcome = OUTCOME_DROP;
        board.add(frame);
        expect_drop_descriptor++;
        frame = make_frame(0, 0, 41, 64);
        frame.length = 3000;
        frame.outcome = OUTCOME_DROP;
        board.add(frame);
        expect_drop_descriptor++;

        // Smallest frames
        for (int length = 1; length <= 9; length++) begin
            board.add(make_frame(length % 2, 0, 50, length));
            board.add(make_frame(length % 2, 1, 6, length));
        end
        frame = make_frame(0, 1, 6, 3);
        frame.crc_error_burst = 999;
        frame.outcome = OUTCOME_BAD;
        board.add(frame);
        drain(3000);

        // Ingress disabled
        note("ingress disabled");
        u_ahb.write(REG_CONTROL, 0);
        wait_cycles(100);
        frame = make_frame(0, 0, 60, 120);
        frame.outcome = OUTCOME_DROP;
        board.add(frame);
        expect_drop_disabled++;
        wait_sent(frame);
        wait_cycles(100);
        u_ahb.write(REG_CONTROL, 1);
        wait_cycles(100);
        board.add(make_frame(0, 0, 60, 120));
        drain(2000);

        // Express queue overflow with the framer held
        note("express queue overflow");
        set_ready(READY_ALWAYS, READY_NEVER);
        for (int count = 0; count < 7; count++) begin
            frame = make_frame(1, 1, 7, (count == 1) ? 300 : 64);

            // The queue holds four, so the first four must leave, the second one bad
            if (count == 1) begin
                frame.crc_error_burst = 999;
                frame.outcome = OUTCOME_BAD;
            end
            frame.may_lose = count >= 4;
            frame.reason = "express queue full";
            board.add(frame);
        end
        wait_sent(frame);
        wait_cycles(200);
        set_ready(READY_ALWAYS, READY_ALWAYS);
        drain(2000);
        expect_drop_express_full = board.lost_count;
        if (board.lost_count == 0) begin
            fail("seven express frames on one held queue were all taken");
        end

        // Bad express frames that end while they wait in every slot of every queue behind a held framer.
        // A second round in the reverse queue order leaves a different frame last, so that every slot
        // also holds a frame that is not the newest one. That round ends with good frames in queue 0,
        // so that an end status stored in the wrong queue would turn a waiting bad frame good.
        for (int round = 0; round < 2 * PORTS; round++) begin
            int port;
            port = round / 2;
            note($sformatf("bad express frames queued on port %0d, round %0d", port, round % 2));
            if (port == 0) begin
                set_ready(READY_NEVER, READY_ALWAYS);
            end else begin
                set_ready(READY_ALWAYS, READY_NEVER);
            end
            first_frame = make_frame(port, 1, 0, 1500);
            board.add(first_frame);
            wait_sent(first_frame);
            for (int step = 0; step < EXPRESS_QUEUES; step++) begin
                int queue;
                queue = (round % 2 == 0) ? step : EXPRESS_QUEUES - 1 - step;
                for (int slot = 0; slot < 4; slot++) begin
                    frame = make_frame(port, 1, queue, 40 + 8 * slot);
                    if (round % 2 == 1 && queue == 0) begin
                        frame.outcome = OUTCOME_GOOD;
                    end else begin
                        if (slot % 2 == 0) begin
                            frame.crc_error_burst = 999;
                        end else begin
                            frame.sent_bytes = 20;
                        end
                        frame.outcome = OUTCOME_BAD;
                    end
                    board.add(frame);
                end
            end
            wait_sent(frame);
            wait_cycles(INGRESS_LATENCY_CYCLES);
            set_ready(READY_ALWAYS, READY_ALWAYS);
            drain(3000);
        end

        // Register access errors
        note("AHB error responses");
        u_ahb.transfer(0, 16'h0200, '0, 3'd2, value, error);
        if (!error) begin
            fail("read of an unmapped address got OKAY");
        end
        u_ahb.transfer(1, REG_DRR_QUANTUM0, 32'h123, 3'd0, value, error);
        if (!error) begin
            fail("byte write got OKAY");
        end
        u_ahb.expect_read(REG_DRR_QUANTUM0, 256, "DRR_QUANTUM0 after a refused write");
        u_ahb.write(REG_ID, 0);
        u_ahb.expect_read(REG_ID, ID_VALUE, "ID after a write");
        check_counters();
    endtask

    // Buffer full with the reserve kept for express frames
    task automatic test_buffer_full();
        bench_frame frame;
        logic [31:0] free_cells;
        int extra;

        // Fill the buffer with one-cell frames while both framers are held
        note("filling the buffer");
        set_ready(READY_NEVER, READY_NEVER);
        extra = 40;
        for (int count = 0; count < CELLS - RESERVE_CELLS + extra; count++) begin
            frame = make_frame(count % 2, 0, count % 64, (count % 2 == 0) ? 72 : 88);
            frame.may_lose = 1;
            frame.reason = "buffer full";
            board.add(frame);
        end
        wait_sent(frame);
        wait_cycles(200);
        u_ahb.read(REG_FREE_CELLS, free_cells);
        note($sformatf("free cells after filling: %0d", free_cells));
        if (free_cells != RESERVE_CELLS) begin
            fail($sformatf("%0d free cells after filling, expected the reserve of %0d", free_cells, RESERVE_CELLS));
        end

        // Each engine may already hold the head of its queue and have freed its cell
        u_ahb.read(REG_DROP_FULL, free_cells);
        note($sformatf("DROP_FULL after filling: %0d", free_cells));
        if (free_cells > extra || free_cells + 4 < extra) begin
            fail($sformatf("DROP_FULL is %0d after filling, expected %0d less the few frames the engines hold", free_cells, extra));
        end

        // Express frames take the reserve until it runs out
        note("express frames into the reserve");
        board.add(make_frame(0, 1, 1, 1500));
        board.add(make_frame(0, 1, 2, 1500));
        frame = make_frame(1, 1, 3, 1500);
        frame.outcome = OUTCOME_DROP;
        board.add(frame);
        board.add(make_frame(1, 1, 4, 1000));
        frame = make_frame(0, 0, 70, 64);
        frame.may_lose = 1;
        frame.reason = "buffer full";
        board.add(frame);
        wait_sent(frame);
        wait_cycles(200);
        u_ahb.read(REG_FREE_CELLS, free_cells);
        if (free_cells != 0) begin
            fail($sformatf("%0d free cells after the express frames, expected 0", free_cells));
        end
        expect_counter(REG_DROP_EXPRESS_FULL, 1, "DROP_EXPRESS_FULL");

        // Drain and compare the losses with the counter
        drain(4000);
        expect_drop_full = board.lost_count;
        expect_drop_express_full = 1;
        note($sformatf("%0d frames lost to the full buffer", board.lost_count));
        if (board.lost_count > extra + 1 || board.lost_count + 4 < extra + 1) begin
            fail($sformatf("%0d frames lost, expected about %0d", board.lost_count, extra + 1));
        end
        u_ahb.expect_read(REG_FREE_CELLS, CELLS, "FREE_CELLS after draining");

        // Normal traffic afterwards
        default_mix();
        traffic(1500);
        drain(2000);

        // Pair frame ends in one read cycle. Port 1 reads a long express frame as one run, so a
        // fragment of port 0 that loses its first read to it runs one bank behind and opens its
        // window one read before it ends. When the next prepared frame has one read, that word is
        // read beside the last word of the frame before. Both frames end in one cycle and both
        // must free their cells.
        for (int round = 0; round < 12; round++) begin
            note($sformatf("frame ends paired in one read cycle, round %0d", round));
            set_ready(READY_NEVER, READY_NEVER);
            board.add(make_frame(1, 1, round % EXPRESS_QUEUES, 2048));
            for (int count = 0; count < 24; count++) begin
                frame = make_frame(0, 0, 40 + count % 5, (count % 3 == 2) ? random.range(1, 16) : random.range(72, 120));
                board.add(frame);
            end
            wait_sent(frame);
            wait_cycles(INGRESS_LATENCY_CYCLES);
            drain(3000);
        end

        // Send frames of 481 to 488 bytes, whose last fragment is one run-start read in bank 6, each
        // followed by another ONU's one-read frame. When port 1's run denies that read, the window is
        // open a read early, and the two frame ends must still not pair, because the scheduler takes
        // one last cell a cycle. The quantum keeps each long frame within one visit.
        u_ahb.write(REG_DRR_QUANTUM0, 600);
        for (int round = 0; round < 4; round++) begin
            note($sformatf("one-read frame behind a one-read last fragment, round %0d", round));
            set_ready(READY_NEVER, READY_NEVER);
            board.add(make_frame(1, 1, round % EXPRESS_QUEUES, 2048));
            for (int count = 0; count < 12; count++) begin
                board.add(make_frame(0, 0, 2 * count, random.range(481, 488)));
                frame = make_frame(0, 0, 2 * count + 1, random.range(1, 8));
                board.add(frame);
            end
            wait_sent(frame);
            wait_cycles(INGRESS_LATENCY_CYCLES);
            drain(3000);
        end
        u_ahb.write(REG_DRR_QUANTUM0, 256);
        u_ahb.expect_read(REG_FREE_CELLS, CELLS, "FREE_CELLS after paired frame ends");
        check_counters();
    endtask

    // Short frames with CRC errors while both engines drain a backlog
    // A frame dropped for its CRC frees its cell at once, while its word can still wait in the
    // write queue for bank 0, which the engines' reads of one-word frames keep busy. Free cells
    // are handed out lowest first, so a later frame often takes the same cell, and its word must
    // not be written ahead of the old one. Ports alternate and frames are 9 bytes or longer, so
    // the lanes keep the full rate without an overflow.
    task automatic test_write_guard();
        bench_frame frame;
        for (int round = 0; round < 8; round++) begin
            note($sformatf("short frames with CRC errors beside a draining backlog, round %0d", round));

            // Build a backlog behind held framers and release them halfway through the frames
            set_ready(READY_NEVER, READY_NEVER);
            stream.gap_max = 0;
            for (int count = 0; count < 240; count++) begin
                while (stream.pending.size() >= 4) begin
                    @(posedge core_clk);
                end
                if (count == 120) begin
                    set_ready(READY_ALWAYS, READY_ALWAYS);
                end
                frame = make_frame(count % 2, 0, random.range(0, 255), random.range(9, 16));
                if (random.chance(500)) begin
                    frame.crc_error_burst = 999;
                    frame.outcome = OUTCOME_DROP;
                    expect_drop_crc++;
                end
                board.add(frame);
            end
            drain(3000);
        end
        u_ahb.expect_read(REG_FREE_CELLS, CELLS, "FREE_CELLS after the dropped frames");
        check_counters();
    endtask

    // Wait until every lane pause has ended
    task automatic wait_pauses();
        bit pausing;
        do begin
            @(posedge core_clk);
            pausing = 0;
            foreach (lane_pause_periods[lane]) begin
                pausing |= lane_pause_periods[lane] > 0;
            end
        end while (pausing);
    endtask

    // Pause lanes until every lane's stream position plus its skew agrees, a few words a step
    task automatic shift_lanes();
        longint latest;
        longint excess;
        bit moved;
        do begin
            moved = 0;
            latest = lane_sent[0] + longint'(lane_skew[0]);
            for (int lane = 1; lane < LANES; lane++) begin
                if (lane_sent[lane] + longint'(lane_skew[lane]) < latest) begin
                    latest = lane_sent[lane] + longint'(lane_skew[lane]);
                end
            end
            for (int lane = 0; lane < LANES; lane++) begin
                excess = lane_sent[lane] + longint'(lane_skew[lane]) - latest;
                if (excess > 0) begin
                    lane_pause_periods[lane] = (excess > 8) ? 8 : int'(excess);
                    moved = 1;
                end
            end

            // Let every lane deliver again before the next step
            wait_pauses();
            wait_cycles(40);
        end while (moved);
    endtask

    // Word lock on framing test patterns on all four lanes at once
    task automatic lock_patterns();
        logic [31:0] status;
        longint start[LANES];
        longint words;
        bit locked[LANES];
        bit searching;

        // Lose word lock with bad framing headers, then send the short-run pattern
        note("word lock on framing test patterns");
        stream.paused = 1;
        board.lane_disturbed(cycle);
        lane_bad_headers = '{24, 24, 24, 24};
        while (lane_bad_headers[0] + lane_bad_headers[1] + lane_bad_headers[2] + lane_bad_headers[3] > 0) begin
            @(posedge core_clk);
        end
        lane_lock_pattern = '{PATTERN_SHORT_RUN, PATTERN_SHORT_RUN, PATTERN_SHORT_RUN, PATTERN_SHORT_RUN};
        start = lane_pattern_sent;

        // No offset ever has 64 good headers in a row, so no lane may lock
        locked = '{0, 0, 0, 0};
        do begin
            u_ahb.read(REG_LANE_STATUS, status);
            for (int lane = 0; lane < LANES; lane++) begin
                if (status[4 * lane] && !locked[lane]) begin
                    fail($sformatf("lane %0d reported word lock on a pattern with at most 63 good headers in a row, status %h",
                                   lane, status));
                    locked[lane] = 1;
                end
            end
            words = lane_pattern_sent[0] - start[0];
        end while (words < 10 * 64);

        // Each bad header slips one bit, so every offset is tried within a few words
        for (int lane = 0; lane < LANES; lane++) begin
            lane_lock_pattern[lane] = locked[lane] ? PATTERN_NONE : PATTERN_SEARCH;
        end
        start = lane_pattern_sent;
        do begin
            u_ahb.read(REG_LANE_STATUS, status);
            searching = 0;
            for (int lane = 0; lane < LANES; lane++) begin
                words = lane_pattern_sent[lane] - start[lane];
                if (status[4 * lane] && lane_lock_pattern[lane] != PATTERN_NONE) begin
                    if (words < 64) begin
                        fail($sformatf("lane %0d reported word lock after %0d words, fewer than 64 good headers", lane, words));
                    end
                    note($sformatf("lane %0d word lock seen after %0d words of the search pattern", lane, words));
                    lane_lock_pattern[lane] = PATTERN_NONE;
                end else if (!status[4 * lane] && words >= LOCK_SEARCH_WORDS) begin
                    fail($sformatf("lane %0d found no word lock within %0d words of the search pattern", lane, words));
                    lane_lock_pattern[lane] = PATTERN_NONE;
                end
                searching |= lane_lock_pattern[lane] != PATTERN_NONE;
            end
        end while (searching);
        resume();
    endtask

    // Overflow of one lane's elastic buffer while the other lanes pause, swept across the full point
    task automatic overflow_sweep(int lane, int low_pause, int high_pause, int rounds);
        int saved_skew[LANES];
        logic [31:0] count_before;
        logic [31:0] count_after;
        longint pause_group;
        int overflowed;
        int kept;

        // Put the lane fourteen words ahead of the others
        note($sformatf("elastic buffer overflow sweep on lane %0d", lane));
        saved_skew = lane_skew;
        lane_skew = '{14, 14, 14, 14};
        lane_skew[lane] = 0;
        shift_lanes();
        overflowed = 0;
        kept = 0;
        default_mix();
        mix_short_per_mille = 1000;
        stream.gap_max = 0;
        for (int round = 0; round < rounds; round++) begin
            for (int pause = low_pause; pause <= high_pause; pause++) begin

                // Keep the stream busy
                set_ready(READY_ALWAYS, READY_ALWAYS);
                stream.paused = 0;
                feeding = 1;
                fork
                    feed();
                join_none
                wait_cycles(60);
                read_lane_overflow(lane, count_before);

                // Pause every other lane, which holds the deskew while this lane fills
                set_ready(READY_NEVER, READY_NEVER);
                feeding = 0;
                stream.paused = 1;
                pause_group = lane_sent[lane];
                for (int other = 0; other < LANES; other++) begin
                    if (other != lane) begin
                        lane_pause_periods[other] = pause;
                    end
                end
                wait_pauses();
                wait_cycles(30);

                // Bring the lane back before reading the counter. Its buffer stays nearly full until then, and after
                // the lane's own clock pause its first words are checked against a read pointer from before the pause.
                shift_lanes();
                read_lane_overflow(lane, count_after);

                // Only a counted overflow may lose words, and only words that the lane sends after the pause starts,
                // because the buffer held far fewer than 32 words before it
                if (count_after != count_before) begin
                    overflowed++;
                    board.lane_overflowed(pause_group);
                end else begin
                    kept++;
                end
                note($sformatf("lane %0d with the others paused for %0d words: LANE_OVERFLOW%0d %0d to %0d",
                               lane, pause, lane, count_before, count_after));

                // Realign with the run's own skew, which lies inside the deskew window
                if (count_after != count_before) begin
                    lane_skew = saved_skew;
                    shift_lanes();
                    wait_cycles(60);
                    wait_aligned(6000);
                    lane_skew = '{14, 14, 14, 14};
                    lane_skew[lane] = 0;
                    shift_lanes();
                end
            end
        end
        set_ready(READY_ALWAYS, READY_ALWAYS);
        stream.paused = 0;
        drain(3000);
        lane_skew = saved_skew;
        shift_lanes();
        if (overflowed == 0 || kept == 0) begin
            fail($sformatf("lane %0d overflow sweep saw %0d overflows and %0d pauses without one", lane, overflowed, kept));
        end
    endtask

    // A lane whose clock stops during an express frame
    task automatic test_lane_lost();
        bench_frame frame;
        logic [31:0] status;
        longint stop_cycle;
        real stop_time;
        int missed;

        default_mix();
        set_ready(READY_ALWAYS, READY_ALWAYS);
        traffic(800);
        for (int round = 0; round < LANES; round++) begin
            int lanes[LANES] = '{2, 0, 3, 1};
            int lane;
            lane = lanes[round];

            // Stop the lane clock in the middle of a long express frame
            frame = make_frame(round % 2, 1, 5, 1600);
            board.add(frame);
            while (frame.data_sent_cycle < 0) begin
                @(posedge core_clk);
            end
            wait_cycles(RESET_MARGIN_CYCLES + 10);
            note($sformatf("lane %0d clock stops", lane));
            stream.paused = 1;
            board.lane_disturbed(cycle);
            stop_time = $realtime;
            lane_stopped[lane] = 1;
            stop_cycle = cycle;

            // The block must declare the lane lost and end the frame
            wait_cycles(150);
            u_ahb.read(REG_LANE_STATUS, status);
            if (!status[4 * lane + 2]) begin
                fail($sformatf("lane %0d not reported lost 150 cycles after its clock stopped, status %h", lane, status));
            end
            wait_cycles(250);
            if (!frame.delivered) begin
                fail($sformatf("express frame cut by the lost lane has not ended 400 cycles later"));
            end

            // Restart the clock as the transmitter has moved on meanwhile
            missed = int'(($realtime - stop_time) / lane_period[lane]);
            lane_catch_up[lane] = missed;
            lane_stopped[lane] = 0;
            note($sformatf("lane %0d clock restarts, %0d words missed", lane, missed));
            resume();
            u_ahb.read(REG_LANE_STATUS, status);
            if (status[4 * lane + 2]) begin
                fail($sformatf("lane %0d still reported lost after realignment", lane));
            end
            traffic(800);
        end

        // Break 20 framing headers in a row on lane 1, which must lose word lock
        note("framing errors on lane 1");
        feeding = 1;
        fork
            feed();
        join_none
        wait_cycles(200);
        @(posedge lane_clk[1]);
        stream.paused = 1;
        board.lane_disturbed(cycle);
        lane_bad_headers[1] = 20;
        while (lane_bad_headers[1] > 0) begin
            @(posedge core_clk);
        end
        stop_cycle = cycle;
        do begin
            u_ahb.read(REG_LANE_STATUS, status);
        end while (status[4] && cycle - stop_cycle < 300);
        if (status[4]) begin
            fail($sformatf("lane 1 kept word lock through 20 bad framing headers, status %h", status));
        end else begin
            note($sformatf("lane 1 lost word lock, status %h", status));
        end
        feeding = 0;
        resume();

        // Two damaged state words in a row leave each lane in sync on its own descrambler state
        note("damaged scrambler state words in traffic");
        feeding = 1;
        fork
            feed();
        join_none
        for (int lane = 0; lane < LANES; lane++) begin
            wait_cycles(200);
            lane_damaged_state_words[lane] = 2;
        end
        wait_cycles(400);
        feeding = 0;
        drain(3000);

        // Word lock on framing test patterns, then each lane's elastic buffer filled across its full point
        lock_patterns();
        for (int lane = 0; lane < LANES; lane++) begin
            overflow_sweep(lane, 11, 19, 2);
        end
        note($sformatf("fastest lane counter read took %0d wait states", lane_read_fastest));
        default_mix();
        traffic(800);
        drain(3000);
        check_counters();
    endtask

    // Choose the next word that a lane source sends with broken framing
    function automatic void break_next(int kind, logic [1:0] framing, logic [63:0] payload = '0);
        break_kind = kind;
        break_framing = framing;
        break_payload = payload;
    endfunction

    // Fail when no lane has sent the chosen word
    function automatic void check_broken(string what);
        if (break_kind != BREAK_NONE || break_lane >= 0) begin
            fail($sformatf("no lane sent %s with broken framing", what));
            break_kind = BREAK_NONE;
            break_lane = -1;
        end
    endfunction

    // Return data word k of a frame as the stream packs it
    function automatic logic [63:0] data_word(bench_frame frame, int k);
        logic [63:0] word;
        for (int b = 0; b < 8; b++) begin
            word[63 - 8 * b -: 8] = frame.data[8 * k + b];
        end
        return word;
    endfunction

    // Compare the growth of FRAMES_IN with the frames whose descriptor arrived
    task automatic expect_frames_in(ref logic [31:0] last, input int added, input string label);
        logic [31:0] value;
        u_ahb.read(REG_FRAMES_IN, value);
        if (value != last + 32'(added)) begin
            fail($sformatf("%s: FRAMES_IN grew by %0d, expected %0d", label, value - last, added));
        end else begin
            note($sformatf("%s: FRAMES_IN grew by %0d", label, added));
        end
        last = value;
    endtask

    // Words with a broken framing header
    // One flipped bit turns control framing 10 into 00 or 11, so the block cannot tell a broken
    // control word from a broken data word. It must end the open frame at either, as on a link
    // loss, and drop the words up to the next SOP.
    task automatic test_bad_header();
        bench_frame frame;
        bench_frame second;
        bench_frame third;
        logic [31:0] frames_in;
        longint end_cycle;

        default_mix();
        set_ready(READY_ALWAYS, READY_ALWAYS);
        traffic(400);
        drain(3000);
        u_ahb.read(REG_FRAMES_IN, frames_in);

        // Case 1 keeps the link idle, so that only the broken word can end the frame. The bound
        // is the ingress and egress latency of an idle port.
        note("case 1: EOP of an express frame broken, link idle after it");
        frame = make_frame(1, 1, 2, 303);
        frame.outcome = OUTCOME_BAD;
        break_next(BREAK_EOP, 2'b00);
        board.add(frame);
        wait_sent(frame);
        check_broken("the EOP of case 1");
        end_cycle = frame.end_sent_cycle;
        while (!frame.delivered && !frame.lost && cycle <= end_cycle + longint'(INGRESS_LATENCY_CYCLES)) begin
            @(posedge core_clk);
        end
        if (frame.delivered) begin
            note($sformatf("case 1 frame out %0d cycles after its end was sent", cycle - end_cycle));
        end else begin
            fail($sformatf("case 1: %s not out %0d cycles after its end was sent", frame.describe(),
                           INGRESS_LATENCY_CYCLES));
        end
        drain(3000);
        expect_frames_in(frames_in, 1, "case 1");

        // Case 2
        note("case 2: one word with the EOP of an express frame and the SOP of a preemptible frame broken");
        frame = make_frame(0, 1, 3, 200);
        frame.outcome = OUTCOME_BAD;
        second = make_frame(0, 0, 9, 100);
        second.gap_before = 0;
        second.outcome = OUTCOME_DROP;
        third = make_frame(0, 0, 9, 90);
        third.gap_before = 6;
        break_next(BREAK_EOP, 2'b11);
        board.add(frame);
        board.add(second);
        board.add(third);
        wait_sent(third);
        check_broken("the EOP and SOP of case 2");
        drain(3000);
        expect_frames_in(frames_in, 2, "case 2");

        // Case 3
        note("case 3: SOP of an express frame broken after idle");
        frame = make_frame(1, 1, 4, 150);
        frame.outcome = OUTCOME_DROP;
        second = make_frame(1, 1, 4, 150);
        second.gap_before = 6;
        break_next(BREAK_SOP, 2'b00);
        board.add(frame);
        board.add(second);
        wait_sent(second);
        check_broken("the SOP of case 3");
        drain(3000);
        expect_frames_in(frames_in, 1, "case 3");

        // Case 4, whose second burst control word follows 31 data words
        note("case 4: burst control word inside an express frame broken");
        frame = make_frame(1, 1, 5, 303);
        frame.outcome = OUTCOME_BAD;
        frame.cut_bytes = 8 * (BURST_MAX_WORDS - 1);
        break_next(BREAK_BURST, 2'b11);
        board.add(frame);
        wait_sent(frame);
        check_broken("the burst control word of case 4");
        drain(3000);
        expect_frames_in(frames_in, 1, "case 4");

        // Preemptible frames cut the same way are dropped
        note("preemptible frames with a broken burst control word and a broken EOP");
        frame = make_frame(1, 0, 12, 400);
        frame.outcome = OUTCOME_DROP;
        break_next(BREAK_BURST, 2'b00);
        board.add(frame);
        wait_sent(frame);
        check_broken("the burst control word of a preemptible frame");
        expect_drop_length++;
        frame = make_frame(0, 0, 13, 77);
        frame.outcome = OUTCOME_DROP;
        break_next(BREAK_EOP, 2'b11);
        board.add(frame);
        wait_sent(frame);
        check_broken("the EOP of a preemptible frame");
        expect_drop_length++;
        board.add(make_frame(1, 0, 12, 400));
        board.add(make_frame(0, 0, 13, 77));
        drain(3000);
        expect_frames_in(frames_in, 4, "preemptible frames");

        // Broken data words end the frame as well
        note("data word 9 of an express frame and the descriptor of a preemptible frame broken");
        frame = make_frame(0, 1, 6, 180);
        frame.outcome = OUTCOME_BAD;
        frame.cut_bytes = 8 * 9;
        break_next(BREAK_DATA, 2'b00, data_word(frame, 9));
        board.add(frame);
        wait_sent(frame);
        check_broken("data word 9 of an express frame");
        frame = make_frame(0, 0, 14, 64);
        frame.outcome = OUTCOME_DROP;
        frame.make_descriptor();
        break_next(BREAK_DATA, 2'b11, frame.descriptor);
        board.add(frame);
        wait_sent(frame);
        check_broken("the descriptor of a preemptible frame");
        expect_drop_descriptor++;
        board.add(make_frame(0, 0, 14, 64));
        drain(3000);
        expect_frames_in(frames_in, 2, "data words");

        // Mixed traffic afterwards, then every cell free and the counters
        traffic(400);
        drain(3000);
        u_ahb.expect_read(REG_FREE_CELLS, CELLS, "FREE_CELLS after the broken headers");
        if (board.express_bad != 4) begin
            fail($sformatf("the bench saw %0d bad express frames, expected 4", board.express_bad));
        end
        check_counters();
    endtask

    // Core resets in traffic, with queued express frames, and at minimum length across a pointer transfer
    task automatic test_reset_core();
        logic [31:0] value;
        longint words_before;

        default_mix();
        ready_high_level = '{6, 6};
        ready_low_level = '{0, 0};
        set_ready(READY_BACKLOG, READY_ALWAYS);
        traffic(1200);

        // Core reset in traffic and a register read in the first cycle after it
        feeding = 1;
        fork
            feed();
        join_none
        wait_cycles(random.range(10, 100));
        core_reset(60 * core_period);
        u_ahb.read(REG_FREE_CELLS, value);
        if (value != 0 && value != CELLS) begin
            fail($sformatf("FREE_CELLS read right after the core reset is %0d", value));
        end
        clear_expected_counters();
        resume();
        wait_cycles(1000);
        feeding = 0;
        drain(3000);
        check_counters();

        // Cut a frame on each port's pins with a core reset
        cut_frames_on_pins();

        // Queue frames on every express queue of both ports, then reset the core
        note("express queues full at a core reset");
        set_ready(READY_NEVER, READY_NEVER);
        for (int queue = 0; queue < EXPRESS_QUEUES; queue++) begin
            for (int port = 0; port < PORTS; port++) begin
                board.add(make_frame(port, 1, queue, 64 + queue));
                if (queue % 4 == 0) begin
                    board.add(make_frame(port, 1, queue, 100));
                end
            end
            board.add(make_frame(queue % 2, 0, queue, 150));
        end
        while (!stream.idle()) begin
            wait_cycles(10);
        end
        wait_cycles(200);
        u_ahb.read(REG_FREE_CELLS, value);
        if (value == CELLS) begin
            fail("no cell in use with frames queued");
        end
        words_before = u_port0.words_sent + u_port1.words_sent;
        core_reset(core_reset_min);
        set_ready(READY_ALWAYS, READY_ALWAYS);
        clear_expected_counters();
        wait_cycles(1500);
        if (u_port0.words_sent + u_port1.words_sent != words_before) begin
            fail($sformatf("%0d words left the block after the core reset with nothing sent",
                           u_port0.words_sent + u_port1.words_sent - words_before));
        end
        u_ahb.expect_read(REG_FREE_CELLS, CELLS, "FREE_CELLS after the core reset");
        resume();
        traffic(600);
        drain(2000);

        // Minimum-length core resets swept across a read pointer transfer
        for (int step = 0; step < 8; step++) begin
            note($sformatf("minimum core reset, step %0d", step));
            feeding = 1;
            fork
                feed();
            join_none
            wait_cycles(random.range(300, 500));
            @(posedge core_clk);
            #((step + 0.5) * lane_period[0] / 4.0);
            core_reset(core_reset_min);
            clear_expected_counters();
            resume();
            wait_cycles(400);
            feeding = 0;
            drain(2000);
        end
        check_counters();
    endtask

    // Core resets that cut a frame on the pins, after which each framer must drop it at the next header
    task automatic cut_frames_on_pins();
        bench_frame frame;
        int cut_before[PORTS];
        cut_before[0] = u_port0.cut_frames;
        cut_before[1] = u_port1.cut_frames;

        // Reset inside an express frame that is still received
        note("core reset inside an express frame on the pins of port 1");
        set_ready(READY_ALWAYS, READY_ALWAYS);
        frame = make_frame(1, 1, 2, 1500);
        board.add(frame);
        while (frame.header_cycle < 0) begin
            @(posedge core_clk);
        end
        wait_cycles(20);
        core_reset(core_reset_min);
        clear_expected_counters();
        resume();

        // Reset inside a fragment that port 0's framer holds
        note("core reset inside a held fragment on the pins of port 0");
        frame = make_frame(0, 0, 9, 600);
        board.add(frame);
        while (frame.header_cycle < 0) begin
            @(posedge core_clk);
        end
        ready_mode[0] = READY_NEVER;
        wait_cycles(10);
        core_reset(core_reset_min);
        set_ready(READY_ALWAYS, READY_ALWAYS);
        clear_expected_counters();
        resume();

        // Send a frame on each port, whose header makes the framer drop the cut frame
        for (int port = 0; port < PORTS; port++) begin
            send_and_wait(make_frame(port, 0, 10 + port, 200), 1000);
        end
        if (u_port0.cut_frames == cut_before[0]) begin
            fail("port 0 saw no frame cut by the core reset");
        end
        if (u_port1.cut_frames == cut_before[1]) begin
            fail("port 1 saw no express frame cut by the core reset");
        end
        drain(2000);
    endtask

    // Minimum-length lane resets swept across bursts of the smallest frames. The frame that a
    // reset cuts must be closed at the link loss: a preemptible one is never counted as
    // interleaved, and an express one ends before the next frame is sent, or it arrives after
    // the drain has written it off.
    task automatic resets_in_small_frames();
        bench_frame frame;
        bench_frame first_frame;
        logic [31:0] interleave_before;
        logic [31:0] value;

        note("minimum lane resets across bursts of the smallest frames");
        u_ahb.read(REG_DROP_INTERLEAVE, interleave_before);
        set_ready(READY_ALWAYS, READY_ALWAYS);
        stream.gap_max = 0;
        for (int step = 0; step < 24; step++) begin

            // Two express frames to every preemptible one, 1 to 8 bytes each
            for (int count = 0; count < 24; count++) begin
                if (count % 3 != 2) begin
                    frame = make_frame(count % 2, 1, count % EXPRESS_QUEUES, 1 + count % 8);
                end else begin
                    frame = make_frame(count % 2, 0, 100 + count, 1 + count % 8);
                end
                board.add(frame);
                if (count == 0) begin
                    first_frame = frame;
                end
            end

            // Cut the burst a little later each time
            while (first_frame.data_sent_cycle < 0) begin
                @(posedge core_clk);
            end
            wait_cycles(36 + 2 * step);
            lane_reset(3, lane_reset_min);
            resume();
            drain(2000);
        end
        u_ahb.read(REG_DROP_INTERLEAVE, value);
        if (value != interleave_before) begin
            fail($sformatf("DROP_INTERLEAVE went from %0d to %0d with lane resets and no interleaved burst",
                           interleave_before, value));
        end
    endtask

    // Lane resets in traffic, during an express frame, and at minimum length across a pointer transfer
    task automatic test_reset_lane();
        bench_frame frame;
        logic [31:0] status;

        default_mix();
        set_ready(READY_ALWAYS, READY_ALWAYS);
        traffic(800);
        for (int lane = 0; lane < LANES; lane++) begin
            feeding = 1;
            fork
                feed();
            join_none

            // Reset lane 2 inside a long express frame
            if (lane == 2) begin
                frame = make_frame(1, 1, 6, 1800);
                board.add(frame);
                while (frame.data_sent_cycle < 0) begin
                    @(posedge core_clk);
                end
                wait_cycles(RESET_MARGIN_CYCLES + 20);
            end else begin
                wait_cycles(random.range(200, 400));
            end
            random_delay(lane_period[lane]);
            lane_reset(lane, 30 * lane_period[lane]);
            u_ahb.read(REG_LANE_STATUS, status);
            if (status[4 * lane]) begin
                fail($sformatf("lane %0d word lock reported right after its reset, status %h", lane, status));
            end
            resume();
            wait_cycles(600);
            feeding = 0;
            drain(3000);
            if (lane == 2 && !frame.delivered) begin
                fail("express frame cut by the lane reset never ended");
            end
        end

        // Minimum-length lane resets swept across a write pointer transfer
        for (int step = 0; step < 8; step++) begin
            note($sformatf("minimum lane reset, step %0d", step));
            feeding = 1;
            fork
                feed();
            join_none
            wait_cycles(random.range(200, 400));
            @(posedge lane_clk[1]);
            #((step + 0.2) * core_period / 2.0);
            lane_reset(1, lane_reset_min);
            resume();
            wait_cycles(400);
            feeding = 0;
            drain(2000);
        end

        // Reset a lane inside a lone preemptible frame, then inside a lone express frame
        for (int express = 0; express < 2; express++) begin
            logic [31:0] length_before;
            logic [31:0] crc_before;
            logic [31:0] interleave_before;
            logic [31:0] value;
            int bad_before;
            string kind;
            kind = (express != 0) ? string'("express") : string'("preemptible");
            note($sformatf("lane reset inside a lone %s frame", kind));
            u_ahb.read(REG_DROP_LENGTH, length_before);
            u_ahb.read(REG_DROP_CRC, crc_before);
            u_ahb.read(REG_DROP_INTERLEAVE, interleave_before);
            bad_before = board.express_bad;
            frame = make_frame(express, express, express ? 2 : 77, 2048);
            frame.outcome = express ? OUTCOME_BAD : OUTCOME_DROP;
            board.add(frame);
            while (frame.data_sent_cycle < 0) begin
                @(posedge core_clk);
            end
            wait_cycles(RESET_MARGIN_CYCLES + 10);
            if (frame.end_sent_cycle >= 0) begin
                fail("the lone frame ended before the lane reset");
            end
            lane_reset(3, 30 * lane_period[3]);
            resume();
            drain(2000);

            // Compare the drop counters with the frame's outcome
            u_ahb.read(REG_DROP_LENGTH, value);
            note($sformatf("DROP_LENGTH went from %0d to %0d", length_before, value));
            if (value != length_before + 32'(1 - express)) begin
                fail($sformatf("DROP_LENGTH went from %0d to %0d for a lone %s frame cut by a lane reset",
                               length_before, value, kind));
            end
            u_ahb.read(REG_DROP_CRC, value);
            if (value != crc_before) begin
                fail($sformatf("DROP_CRC went from %0d to %0d for a frame cut by a lane reset", crc_before, value));
            end
            u_ahb.read(REG_DROP_INTERLEAVE, value);
            if (value != interleave_before) begin
                fail($sformatf("DROP_INTERLEAVE went from %0d to %0d for a frame cut by a lane reset",
                               interleave_before, value));
            end
            if (express && board.express_bad != bad_before + 1) begin
                fail("the express frame cut by a lane reset did not leave bad");
            end
        end
        resets_in_small_frames();
        check_counters();
    endtask

    // Wait for an hclk edge whose third and fourth edges after it have no rising edge of lane 0 between them
    task automatic wait_lane0_gap();
        real third;
        real next_rise;
        do begin
            @(posedge hclk);
            third = $realtime + 3.0 * HCLK_NS;
            next_rise = lane0_rise;
            while (next_rise < third + 0.01) begin
                next_rise += lane_period[0];
            end
        end while (next_rise - lane_period[0] > third - 0.01 || next_rise < third + HCLK_NS + 0.01);
    endtask

    // Two writes to METAFRAME_LENGTH back to back, then every lane locked again with the length it holds
    // Each pair starts where no lane 0 edge falls between the third and fourth hclk edges, at which a
    // crossing that let the second write go at once would toggle its request twice unseen. A lane
    // takes a new length only out of lock, so the lanes lose word lock and must lock at 64 words.
    task automatic metaframe_length_pairs(int trials);
        logic [31:0] status;
        longint start;
        stream.paused = 1;
        for (int trial = 0; trial < trials; trial++) begin
            note($sformatf("two writes to METAFRAME_LENGTH, trial %0d", trial));
            u_ahb.write(REG_METAFRAME_LENGTH, 100);
            repeat (30) @(posedge hclk);
            wait_lane0_gap();
            u_ahb.write_pair(REG_METAFRAME_LENGTH, 200, METAFRAME_WORDS);
            repeat (30) @(posedge hclk);
            u_ahb.expect_read(REG_METAFRAME_LENGTH, METAFRAME_WORDS, "METAFRAME_LENGTH after two writes");

            // Break word lock on every lane, then wait for lock with the length that each lane holds
            board.lane_disturbed(cycle);
            lane_bad_headers = '{24, 24, 24, 24};
            start = cycle;
            do begin
                u_ahb.read(REG_LANE_STATUS, status);
            end while ((status & 32'h0000_1111) != 0 && cycle - start < 400);
            if ((status & 32'h0000_1111) != 0) begin
                fail($sformatf("lanes kept word lock through 24 bad framing headers, status %h", status));
            end
            wait_cycles(60);
            wait_aligned(6000);
        end
        stream.paused = 0;
    endtask

    // AHB resets in traffic, transfers across them, and register behaviour
    task automatic test_reset_ahb();
        logic [31:0] value;
        bit error;

        // Reset values and access rules
        note("register reset values");
        u_ahb.expect_read(REG_ID, ID_VALUE, "ID");
        u_ahb.expect_read(REG_EXPRESS_LATENCY0, 0, "EXPRESS_LATENCY0 before traffic");
        u_ahb.write(REG_DRR_QUANTUM1, 32'h0000_0ABC);
        u_ahb.expect_read(REG_DRR_QUANTUM1, 32'h0000_0ABC, "DRR_QUANTUM1");
        u_ahb.write(REG_DRR_QUANTUM1, 256);
        u_ahb.transfer(1, 16'h0100, 32'h1, 3'd2, value, error);
        if (!error) begin
            fail("write to an unmapped address got OKAY");
        end
        u_ahb.transfer(0, REG_ID, '0, 3'd1, value, error);
        if (!error) begin
            fail("halfword read got OKAY");
        end
        u_ahb.transfer(0, 16'h0006, '0, 3'd2, value, error);
        if (!error) begin
            fail("unaligned read got OKAY");
        end

        // AHB reset in traffic, swept across the release instant
        default_mix();
        set_ready(READY_ALWAYS, READY_ALWAYS);
        traffic(800);
        for (int step = 0; step < 4; step++) begin
            feeding = 1;
            fork
                feed();
            join_none
            wait_cycles(random.range(100, 300));
            @(posedge hclk);
            ahb_reset((step == 0) ? 20 : 8, 0.1 + step * 0.6);
            wait_cycles(300);
            feeding = 0;
            drain(2000);
        end

        // A read in the first cycle after the reset
        note("read in the first cycle after hresetn");
        u_ahb.drive_idle();
        hresetn = 0;
        repeat (8) @(posedge hclk);
        #(0.7);
        hresetn = 1;
        u_ahb.expect_read(REG_ID, ID_VALUE, "ID read in the first cycle after hresetn");
        u_ahb.expect_read(REG_EXPRESS_RESERVE, RESERVE_CELLS, "EXPRESS_RESERVE reset value");
        u_ahb.expect_read(REG_CONTROL, 1, "CONTROL reset value");
        u_ahb.expect_read(REG_METAFRAME_LENGTH, 2048, "METAFRAME_LENGTH reset value");
        u_ahb.write(REG_METAFRAME_LENGTH, METAFRAME_WORDS);
        configure();

        // A write whose data phase meets the reset must not land after it
        note("write cut by hresetn");
        u_ahb.drive_address(1, REG_EXPRESS_RESERVE, 3'd2);
        @(posedge hclk);
        u_ahb.drive_data(32'd7);
        u_ahb.drive_idle();
        #(0.3);
        hresetn = 0;
        fork
            watch_hreadyout();
        join_none
        repeat (9) @(posedge hclk);
        #(0.5);
        hresetn = 1;
        repeat (3) @(posedge hclk);
        u_ahb.expect_read(REG_EXPRESS_RESERVE, RESERVE_CELLS, "EXPRESS_RESERVE after a write cut by hresetn");

        // A transfer held on the bus through the reset must not land either
        note("transfer held through hresetn");
        hresetn = 0;
        fork
            watch_hreadyout();
        join_none
        u_ahb.drive_address(1, REG_EXPRESS_RESERVE, 3'd2);
        u_ahb.drive_data(32'd9);
        repeat (8) @(posedge hclk);
        #(1.1);
        hresetn = 1;
        u_ahb.drive_idle();
        repeat (3) @(posedge hclk);
        u_ahb.expect_read(REG_EXPRESS_RESERVE, RESERVE_CELLS, "EXPRESS_RESERVE after a transfer held through hresetn");

        // A wait-stated read that meets the reset
        note("counter read cut by hresetn");
        u_ahb.drive_address(0, REG_FRAMES_IN, 3'd2);
        @(posedge hclk);
        u_ahb.drive_idle();
        #(0.2);
        hresetn = 0;
        fork
            watch_hreadyout();
        join_none
        repeat (8) @(posedge hclk);
        #(0.4);
        hresetn = 1;
        u_ahb.write(REG_METAFRAME_LENGTH, METAFRAME_WORDS);
        u_ahb.expect_read(REG_METAFRAME_LENGTH, METAFRAME_WORDS, "METAFRAME_LENGTH written in the first cycle");
        configure();

        // AHB resets swept across a configuration handshake
        for (int step = 0; step < 6; step++) begin
            u_ahb.write(REG_DRR_QUANTUM0, 128 + step);
            #(step * HCLK_NS / 2.0);
            ahb_reset(8, 0.3);
        end
        metaframe_length_pairs(6);
        traffic(600);
        drain(2000);
        check_counters();
    endtask

    // Every reset together at its minimum length from random states
    task automatic test_reset_all();
        real start;
        for (int step = 0; step < 4; step++) begin
            note($sformatf("all resets together, step %0d", step));
            default_mix();
            ready_high_level = '{4, 4};
            ready_low_level = '{0, 0};
            set_ready(step % 2 == 0 ? READY_BACKLOG : READY_RANDOM, READY_ALWAYS);
            feeding = 1;
            fork
                feed();
            join_none
            wait_cycles(random.range(200, 700));
            @(posedge core_clk);
            #((step + 0.5) * core_period / 4.0);

            // Assert together and release each at its own minimum
            stream.paused = 1;
            u_ahb.drive_idle();
            start = $realtime;
            core_rst_n = 0;
            lane_rst_n = '0;
            hresetn = 0;
            fork
                begin
                    #(ahb_reset_min);
                    hresetn = 1;
                    u_ahb.write(REG_METAFRAME_LENGTH, METAFRAME_WORDS);
                    configure();
                end
                begin
                    #(lane_reset_min);
                    lane_rst_n = 4'hF;
                end
                begin
                    #(core_reset_min);
                    core_rst_n = 1;
                end
                watch_hreadyout();
            join
            clear_expected_counters();
            feeding = 0;
            resume();
            traffic(500);
            drain(2000);
            check_counters();
        end
    endtask

    // One frame of a model counterexample
    typedef struct {
        bit express;
        int index;
        int length;
        int ready_cycle;
        bit swept;
    } case_frame_t;

    // Stream words that a frame takes before its anchor: its last word, or the first data word of an express frame
    function automatic int anchor_words(case_frame_t item);
        int words;
        words = 1 + (item.length + 7) / 8;
        if (item.express) begin
            return 2;
        end
        return words + (words + BURST_MAX_WORDS - 1) / BURST_MAX_WORDS + 1;
    endfunction

    // Send a counterexample with its frames placed at their ready cycles, shifted by a number of cycles
    task automatic run_case(string name, case_frame_t items[], int shift, bit hold_ready, int port = 0);
        case_frame_t order[$];
        case_frame_t item;
        bench_frame frame;
        bench_frame last_frame;
        real words_per_cycle;
        real target;
        real position;
        int start;

        // Order the frames by the stream word at which each must start
        words_per_cycle = 4.0 * core_period / lane_period[0] * real'(METAFRAME_WORDS - 4) / real'(METAFRAME_WORDS);
        foreach (items[index]) begin
            item = items[index];
            if (item.swept) begin
                item.ready_cycle += shift;
            end
            order.push_back(item);
        end
        order.sort(entry) with (real'(entry.ready_cycle) * words_per_cycle - real'(anchor_words(entry)));

        // Place each frame after the previous one, idling where the targets allow
        position = 0.0;
        set_ready(READY_ALWAYS, READY_ALWAYS);
        ready_mode[port] = hold_ready ? READY_NEVER : READY_ALWAYS;
        foreach (order[index]) begin
            item = order[index];
            target = real'(item.ready_cycle) * words_per_cycle - real'(anchor_words(item));
            start = (index == 0 || target <= position) ? 0 : int'(target - position);
            frame = make_frame(port, item.express, item.index, item.length);
            frame.gap_before = start;
            frame.reason = $sformatf("case %s, shift %0d", name, shift);
            board.add(frame);
            position = ((index == 0) ? target : position + real'(start)) + real'(anchor_words(item))
                       + (item.express ? real'((item.length + 7) / 8) : 1.0);
            last_frame = frame;
        end
        wait_sent(last_frame);
        if (hold_ready) begin
            wait_cycles(INGRESS_LATENCY_CYCLES);
            u_port0.clear_counts();
            u_port1.clear_counts();
        end
        drain(2000);
    endtask

    // Model counterexamples as bench cases
    task automatic test_cases();
        case_frame_t items[];
        real ratio;

        u_ahb.write(REG_DRR_QUANTUM0, 240);

        // DRR pick of the ONU whose frame the engine holds
        items = '{'{0, 0, 241, 0, 0}, '{1, 0, 72, 1, 0}, '{0, 0, 241, 2, 0}, '{0, 1, 241, 8, 1}, '{0, 1, 241, 10, 1},
                  '{1, 0, 72, 27, 0}};
        for (int shift = -12; shift <= 12; shift += 3) begin
            run_case("engine held pick", items, shift, 0);
        end

        // Two enqueues to one ONU in consecutive read slots
        items = '{'{0, 0, 241, 0, 0}, '{1, 0, 72, 1, 0}, '{0, 0, 241, 2, 1}, '{0, 1, 241, 8, 0}, '{0, 1, 241, 10, 0},
                  '{1, 0, 72, 27, 0}};
        for (int shift = -2; shift <= 6; shift++) begin
            run_case("enqueue back to back", items, shift, 0);
        end

        // Enqueue while the dequeue of the last frame is in flight
        items = '{'{0, 0, 241, 0, 0}, '{1, 0, 72, 1, 0}, '{0, 0, 241, 27, 1}, '{1, 0, 72, 28, 0}, '{0, 1, 241, 31, 0},
                  '{0, 1, 241, 33, 0}};
        for (int shift = -12; shift <= 12; shift += 2) begin
            run_case("enqueue during dequeue", items, shift, 0);
        end

        // DRR pick read of an ONU just before its dequeue
        items = '{'{0, 0, 241, 0, 0}, '{1, 0, 72, 1, 0}, '{0, 0, 241, 2, 0}, '{0, 1, 241, 25, 1}, '{0, 1, 241, 27, 1},
                  '{1, 0, 72, 33, 0}};
        for (int shift = -12; shift <= 12; shift += 3) begin
            run_case("pick during dequeue", items, shift, 0);
        end

        // One ONU with back-to-back frames, drained at one word a cycle on each port
        items = '{'{0, 0, 241, 0, 0}, '{0, 0, 241, 1, 0}, '{0, 0, 241, 2, 0}, '{0, 0, 241, 3, 0}};
        u_ahb.write(REG_DRR_QUANTUM1, 240);
        for (int port = 0; port < PORTS; port++) begin
            longint words;
            longint cycles;
            run_case("single ONU frame gap", items, 0, 1, port);
            words = (port == 0) ? u_port0.counted_words : u_port1.counted_words;
            cycles = (port == 0) ? u_port0.counted_cycles : u_port1.counted_cycles;
            ratio = (cycles > 0) ? real'(words) / real'(cycles) : 0.0;
            note($sformatf("one ONU drained %0d words in %0d counted cycles on port %0d, %.4f a cycle",
                           words, cycles, port, ratio));
            if (ratio < 1.0) begin
                fail($sformatf("one ONU's back-to-back frames left port %0d at %.4f words a cycle", port, ratio));
            end
        end
        check_counters();
    endtask

    // Lock every lane again at a new metaframe length, with the stream paused
    task automatic relock_lanes(int length, int timeout_cycles = 6000);
        logic [31:0] status;
        longint start;
        note($sformatf("lanes lock again at a metaframe length of %0d words", length));
        stream.paused = 1;
        u_ahb.write(REG_METAFRAME_LENGTH, length);
        metaframe_length = length;
        lane_bad_headers = '{24, 24, 24, 24};
        start = cycle;
        do begin
            u_ahb.read(REG_LANE_STATUS, status);
        end while ((status & 32'h0000_1111) != 0 && cycle - start < 400);
        if ((status & 32'h0000_1111) != 0) begin
            fail($sformatf("lanes kept word lock through 24 bad framing headers, status %h", status));
        end
        resume(timeout_cycles);
    endtask

    // Fail when the lanes fall out of alignment within a number of cycles
    task automatic watch_aligned(int cycles, string label);
        logic [31:0] status;
        longint start;
        start = cycle;
        while (cycle - start < longint'(cycles)) begin
            u_ahb.read(REG_LANE_STATUS, status);
            if ((status & STATUS_MASK) != STATUS_ALIGNED) begin
                fail($sformatf("%s: lanes out of alignment, status %h", label, status));
                return;
            end
        end
    endtask

    // Expect every cell free and no express frame bad
    task automatic expect_clean(string label);
        if (board.express_bad != 0) begin
            fail($sformatf("%s: %0d express frames arrived bad", label, board.express_bad));
        end
        u_ahb.expect_read(REG_FREE_CELLS, CELLS, $sformatf("FREE_CELLS after %s", label));
        check_counters();
    endtask

    // Repeated skip words with broken framing on the fast lane
    task automatic test_broken_skip();
        longint start;
        int length;

        // Run lane 0 at +100 ppm and the others at -100 ppm, with a metaframe of 64 to 128 words
        lane_ppm = '{100, -100, -100, -100};
        for (int lane = 0; lane < LANES; lane++) begin
            lane_period[lane] = LANE_NOMINAL_NS / (1.0 + lane_ppm[lane] * 1.0e-6);
        end
        length = random.range(64, 128);
        relock_lanes(length);

        // Send frames of 41 to 400 bytes until lane 0 has repeated two skip words with framing 00 and 11
        default_mix();
        mix_short_per_mille = 0;
        mix_long_per_mille = 0;
        mix_low_length = 41;
        mix_high_length = 400;
        set_ready(READY_ALWAYS, READY_ALWAYS);
        lane_skip_breaks[0] = '{2'b00, 2'b11};
        feeding = 1;
        fork
            feed();
        join_none
        start = cycle;
        while (lane_skip_breaks[0].size() > 0 && cycle - start < 60000) begin
            wait_cycles(50);
        end
        if (lane_skip_breaks[0].size() > 0) begin
            fail($sformatf("lane 0 repeated %0d of two broken skip words in %0d cycles",
                           2 - lane_skip_breaks[0].size(), cycle - start));
            lane_skip_breaks[0].delete();
        end

        // Keep the traffic up for three more metaframes, then expect every frame good
        watch_aligned(8 * length, "broken skip words");
        feeding = 0;
        drain(3000);
        expect_clean("the broken skip words");
    endtask

    // Scrambler state words with one flipped bit, in one, two and three metaframes running
    task automatic test_scrambler_state();
        logic [31:0] status;
        longint start;
        int length;
        int lane;
        int flips;
        bit lost;

        length = random.range(64, 300);
        relock_lanes(length);
        default_mix();
        set_ready(READY_ALWAYS, READY_ALWAYS);
        feeding = 1;
        fork
            feed();
        join_none
        wait_cycles(400);

        // One flipped state word, then two in a row, with traffic running
        for (int count = 1; count <= 2; count++) begin
            lane = random.range(0, LANES - 1);
            note($sformatf("%0d flipped scrambler state words in a row on lane %0d", count, lane));
            lane_state_flips[lane] = count;
            while (lane_state_flips[lane] > 0) begin
                watch_aligned(50, $sformatf("%0d flipped state words", count));
            end
            watch_aligned(8 * length, $sformatf("%0d flipped state words", count));
        end
        feeding = 0;
        drain(3000);
        expect_clean("one and two flipped state words");

        // Three in a row lose sync at the third, then the lane locks and aligns again.
        // The other lanes can overflow before the deskew declares the lane lost.
        lane = random.range(0, LANES - 1);
        expect_no_overflow = 0;
        note($sformatf("3 flipped scrambler state words in a row on lane %0d", lane));
        stream.paused = 1;
        wait_cycles(300);
        board.lane_disturbed(cycle);
        lane_state_flips[lane] = 3;
        start = cycle;
        lost = 0;
        do begin
            flips = lane_state_flips[lane];
            u_ahb.read(REG_LANE_STATUS, status);
            if (!status[4 * lane + 1]) begin
                lost = 1;
                if (flips > 0) begin
                    fail($sformatf("lane %0d lost metaframe sync with %0d flipped state words still to come, status %h",
                                   lane, flips, status));
                end else begin
                    note($sformatf("lane %0d lost metaframe sync %0d cycles after the flips were asked for",
                                   lane, cycle - start));
                end
            end
        end while (!lost && cycle - start < 16 * length);
        if (!lost) begin
            fail($sformatf("lane %0d kept metaframe sync through three flipped state words, status %h", lane, status));
        end
        resume();
        u_ahb.read(REG_LANE_STATUS, status);
        if ((status & STATUS_MASK) != STATUS_ALIGNED) begin
            fail($sformatf("lane %0d not back in sync and aligned, status %h", lane, status));
        end
        traffic(800);
        drain(3000);
        expect_clean("three flipped state words");
    endtask

    // Express frames admitted while the push of the one before is still ahead
    // The fourth frame fills queue 3 of a held port. The fifth starts in the control word that ends
    // the fourth, so its descriptor arrives before the fourth is pushed, and must be dropped there.
    task automatic test_express_admission();
        int fourth_lengths[10] = '{1, 4, 8, 9, 16, 17, 24, 25, 33, 40};
        bench_frame frame;
        foreach (fourth_lengths[round]) begin
            int port;
            port = round % 2;
            note($sformatf("express queue filled by a frame of %0d bytes on held port %0d, round %0d",
                           fourth_lengths[round], port, round));
            if (port == 0) begin
                set_ready(READY_NEVER, READY_ALWAYS);
            end else begin
                set_ready(READY_ALWAYS, READY_NEVER);
            end
            stream.gap_max = 0;

            // Occupy the engine, then fill queue 3
            frame = make_frame(port, 1, 2, 744);
            board.add(frame);
            wait_sent(frame);
            wait_cycles(INGRESS_LATENCY_CYCLES);
            board.add(make_frame(port, 1, 3, 20));
            board.add(make_frame(port, 1, 3, 86));
            board.add(make_frame(port, 1, 3, 25));
            board.add(make_frame(port, 1, 3, fourth_lengths[round]));

            // Send the fifth back to back with the fourth
            frame = make_frame(port, 1, 3, random.range(129, 300));
            frame.gap_before = 0;
            frame.outcome = OUTCOME_DROP;
            board.add(frame);
            expect_drop_express_full++;
            wait_sent(frame);
            wait_cycles(INGRESS_LATENCY_CYCLES);
            drain(3000);
            u_ahb.expect_read(REG_FREE_CELLS, CELLS, $sformatf("FREE_CELLS after round %0d", round));
            expect_counter(REG_DROP_EXPRESS_FULL, expect_drop_express_full, "DROP_EXPRESS_FULL");
        end
        check_counters();
    endtask

    // Express frames that fill a queue while the frame before each is still on its way to it
    // A long express frame holds the engine of a held port. Four frames for queue Q follow with
    // zero to two idle words between them, and a fifth for Q follows the fourth at once, so the
    // fourth frame's word 0 and the fifth frame's descriptor can meet the third frame's push.
    // The fifth must be dropped at its descriptor and counted, and its cells freed. Half the
    // trials take the third frame from 1 to 16 bytes and the fourth from 1 to 8, because the
    // meeting needs both short.
    task automatic test_express_fill_race();
        bench_frame frame;
        logic [31:0] dropped;
        int port;
        int queue;
        int other;
        int lengths[5];
        int gaps[4];
        u_ahb.read(REG_DROP_EXPRESS_FULL, dropped);
        for (int trial = 0; trial < 72; trial++) begin
            port = trial % 2;
            queue = random.range(0, EXPRESS_QUEUES - 1);
            other = (queue + random.range(1, EXPRESS_QUEUES - 1)) % EXPRESS_QUEUES;
            for (int count = 0; count < 4; count++) begin
                lengths[count] = random.range(1, (count < 3) ? 200 : 40);
                gaps[count] = random.range(0, 2);
            end
            if (trial % 4 >= 2) begin
                lengths[2] = random.range(1, 16);
                lengths[3] = random.range(1, 8);
            end
            lengths[4] = random.range(129, 300);
            note($sformatf({"queue %0d of held port %0d filled by %0d, %0d, %0d and %0d bytes after %0d, %0d, %0d ",
                            "and %0d idle words, then %0d bytes, trial %0d"},
                           queue, port, lengths[0], lengths[1], lengths[2], lengths[3], gaps[0], gaps[1], gaps[2],
                           gaps[3], lengths[4], trial));
            if (port == 0) begin
                set_ready(READY_NEVER, READY_ALWAYS);
            end else begin
                set_ready(READY_ALWAYS, READY_NEVER);
            end
            stream.gap_max = 0;

            // Occupy the engine, then fill queue Q
            board.add(make_frame(port, 1, other, random.range(600, 1200)));
            for (int count = 0; count < 4; count++) begin
                frame = make_frame(port, 1, queue, lengths[count]);
                frame.gap_before = gaps[count];
                board.add(frame);
            end

            // Send the fifth back to back with the fourth
            frame = make_frame(port, 1, queue, lengths[4]);
            frame.gap_before = 0;
            frame.outcome = OUTCOME_DROP;
            board.add(frame);
            expect_drop_express_full++;
            wait_sent(frame);
            wait_cycles(INGRESS_LATENCY_CYCLES);
            drain(3000);
            expect_growth(REG_DROP_EXPRESS_FULL, dropped, 1, $sformatf("DROP_EXPRESS_FULL in trial %0d", trial));
            u_ahb.expect_read(REG_FREE_CELLS, CELLS, $sformatf("FREE_CELLS after trial %0d", trial));
        end
        check_counters();
    endtask

    // One express frame for every queue number, each alone on an idle port
    // Queues below EXPRESS_QUEUES must deliver and the others drop at the descriptor. CI also runs
    // this on a bench built with 32 queues.
    task automatic test_express_queues();
        bench_frame frame;
        set_ready(READY_ALWAYS, READY_ALWAYS);
        note($sformatf("express frames for queues 0 to 31 with %0d queues", EXPRESS_QUEUES));
        for (int queue = 0; queue < 32; queue++) begin
            frame = make_frame(queue % 2, 1, queue, random.range(40, 300));
            if (queue < EXPRESS_QUEUES) begin
                send_and_wait(frame, 600);
            end else begin
                frame.outcome = OUTCOME_DROP;
                board.add(frame);
                expect_drop_descriptor++;
                wait_sent(frame);
            end
        end
        drain(2000);
        check_counters();
    endtask

    // Express frames of 11 bytes or fewer whose data run on far past L
    // Each must leave bad within the latency limit, and long before its overrun ends at the lane pins.
    task automatic test_express_overrun();
        bench_frame frame;
        int worst;
        int port0;
        int port1;
        set_ready(READY_ALWAYS, READY_ALWAYS);
        stream.gap_max = 0;
        for (int round = 0; round < 12; round++) begin
            int length;
            int sent;
            length = (round < 11) ? round + 1 : random.range(1, 11);
            sent = (round % 3 == 0) ? random.range(200, 600) : random.range(1000, 9000);
            note($sformatf("express frame of %0d bytes running on to %0d bytes, round %0d", length, sent, round));
            frame = make_frame(round % 2, 1, round % EXPRESS_QUEUES, sent);
            frame.length = length;
            frame.outcome = OUTCOME_BAD;
            frame.gap_before = 20;
            board.add(frame);

            // Wait for the frame or for the end of its overrun at the lane pins
            while (!frame.delivered && frame.end_sent_cycle < 0) begin
                @(posedge core_clk);
            end
            if (sent >= 1000 && !frame.delivered) begin
                fail($sformatf("%s running on to %0d bytes still waits when its overrun ends", frame.describe(), sent));
            end
            if (frame.header_cycle >= 0 && frame.data_sent_cycle >= 0) begin
                note($sformatf("header %0d cycles after the first data word left the lane pins",
                               frame.header_cycle - frame.data_sent_cycle));
            end

            // Follow on the same port with a good express and a preemptible frame
            board.add(make_frame(round % 2, 1, round % EXPRESS_QUEUES, random.range(1, 200)));
            board.add(make_frame(round % 2, 0, round, random.range(1, 600)));
            drain(3000);
        end
        read_express_latency(worst, port0, port1);
        note($sformatf("express latency registers: port 0 %0d, port 1 %0d cycles", port0, port1));
        if (port0 == 0 || port1 == 0 || worst > 16) begin
            fail($sformatf("express latency registers read %0d and %0d after the overruns", port0, port1));
        end
        u_ahb.expect_read(REG_FREE_CELLS, CELLS, "FREE_CELLS after the overruns");
        check_counters();
    endtask

    // Compare the growth of a counter with the frames that a case adds to it
    task automatic expect_growth(logic [15:0] address, ref logic [31:0] last, input int added, input string label);
        logic [31:0] value;
        u_ahb.read(address, value);
        if (value != last + 32'(added)) begin
            fail($sformatf("%s grew by %0d, expected %0d", label, value - last, added));
        end else begin
            note($sformatf("%s grew by %0d", label, added));
        end
        last = value;
    endtask

    // Return the gap that starts the next frame at a given stream word, which must lie ahead of
    // the stream while the stream idles
    function automatic int gap_to_word(longint word);
        return stream.idle_words + int'(word - 4 * stream.group_count);
    endfunction

    // Control words with payload[63] low outside the framing positions. In each frame one bit of
    // the first data word of the second burst is flipped on the line, and so is bit 63 of the
    // control word that closes that burst, so that the check of that burst is the only one to fail.
    task automatic test_stray_control();
        bench_frame frame;
        logic [31:0] drop_length;
        logic [31:0] express_bad;
        int byte_index;
        int bit_index;

        set_ready(READY_ALWAYS, READY_ALWAYS);
        stream.corrupt_mask = 64'h8000_0000_0000_0000;
        u_ahb.read(REG_DROP_LENGTH, drop_length);
        u_ahb.read(REG_EXPRESS_BAD, express_bad);
        for (int burst = 2; burst <= 8; burst++) begin
            for (int express = 0; express < 2; express++) begin
                note($sformatf("%s frame in bursts of %0d words, a data bit and bit 63 of the second burst's end flipped",
                               (express == 1) ? "express" : "preemptible", burst));
                frame = make_frame(burst % 2, 1'(express), (express == 1) ? burst % EXPRESS_QUEUES : 80 + burst,
                                   24 * burst + 5);
                frame.burst_words = burst;
                frame.crc_error_burst = 1;
                frame.gap_before = 2;
                if (express == 1) begin
                    frame.outcome = OUTCOME_BAD;
                    frame.cut_bytes = 8 * (2 * burst - 1);
                end else begin
                    frame.outcome = OUTCOME_DROP;
                    expect_drop_length++;
                end

                // Flip one bit of the first data word of the second burst
                byte_index = random.range(0, 7);
                bit_index = random.range(0, 7);
                break_flip = 64'h1 << (63 - 8 * byte_index - bit_index);
                break_next(BREAK_DATA, 2'b01, data_word(frame, burst - 1));
                board.add(frame);
                while (!frame.started) begin
                    @(posedge core_clk);
                end
                frame.data[8 * (burst - 1) + byte_index] ^= 8'(8'h80 >> bit_index);
                wait_sent(frame);
                check_broken("the flipped data word");

                // Send a good frame of the same flow behind it
                board.add(make_frame(burst % 2, 1'(express), (express == 1) ? burst % EXPRESS_QUEUES : 80 + burst, 64));
                drain(3000);
                expect_growth(REG_DROP_LENGTH, drop_length, 1 - express, "DROP_LENGTH");
                expect_growth(REG_EXPRESS_BAD, express_bad, express, "EXPRESS_BAD");
            end
        end
        stream.corrupt_mask = 64'h1;
        u_ahb.expect_read(REG_FREE_CELLS, CELLS, "FREE_CELLS after the stray control words");
        check_counters();
    endtask

    // SOP control words that fail their own CRC24 after an idle word, with one bit flipped on the
    // line in the channel or in the ignored multi-use field
    task automatic test_start_crc();
        bench_frame frame;
        logic [31:0] drop_crc;
        logic [31:0] express_bad;
        bit express[5] = '{1, 0, 0, 1, 1};
        int length[5] = '{150, 100, 600, 40, 5};
        int flipped[5] = '{32, 33, 24, 24, 39};

        set_ready(READY_ALWAYS, READY_ALWAYS);
        u_ahb.read(REG_DROP_CRC, drop_crc);
        u_ahb.read(REG_EXPRESS_BAD, express_bad);
        foreach (express[index]) begin
            note($sformatf("%s frame of %0d bytes after idle, bit %0d of its SOP control word flipped",
                           express[index] ? "express" : "preemptible", length[index], flipped[index]));
            frame = make_frame(index % 2, express[index], express[index] ? index : 70 + index, length[index]);
            frame.gap_before = 3;
            if (express[index]) begin
                frame.outcome = OUTCOME_BAD;
            end else begin
                frame.outcome = OUTCOME_DROP;
                expect_drop_crc++;
            end
            break_flip = 64'h1 << flipped[index];
            break_next(BREAK_SOP, 2'b10);
            board.add(frame);
            wait_sent(frame);
            check_broken("the SOP control word");

            // Send a good frame of the same flow behind it, also after idle
            frame = make_frame(index % 2, express[index], express[index] ? index : 70 + index, 64);
            frame.gap_before = 3;
            board.add(frame);
            drain(3000);
            expect_growth(REG_DROP_CRC, drop_crc, express[index] ? 0 : 1, "DROP_CRC");
            expect_growth(REG_EXPRESS_BAD, express_bad, express[index] ? 1 : 0, "EXPRESS_BAD");
        end
        u_ahb.expect_read(REG_FREE_CELLS, CELLS, "FREE_CELLS after the failed SOP words");
        check_counters();
    endtask

    // Express frames of 11 bytes or fewer on an idle port whose EOP rides in the control word that
    // carries the next frame's SOP, with that frame's descriptor beside it in one half. Each frame is
    // placed so that this half is the last before a metaframe boundary, where the lanes pause.
    task automatic test_short_express();
        bench_frame frame;
        bench_frame next;
        longint group;
        longint start_word;
        int worst;
        int port0;
        int port1;

        set_ready(READY_ALWAYS, READY_ALWAYS);
        for (int length = 1; length <= 11; length++) begin
            while (!stream.idle()) begin
                @(posedge core_clk);
            end
            wait_cycles(20);

            // Put the EOP word first in the second half of the metaframe's last group
            group = stream.group_count + 4;
            while (group % (METAFRAME_WORDS - 4) != METAFRAME_WORDS - 5) begin
                group++;
            end
            start_word = 4 * group - (length + 7) / 8;
            frame = make_frame(1, 1, length % EXPRESS_QUEUES, length);
            frame.gap_before = gap_to_word(start_word);
            next = make_frame(0, 0, 90 + length, 730);
            next.gap_before = 0;
            board.add(frame);
            board.add(next);
            wait_sent(next);
            drain(3000);
            read_express_latency(worst, port0, port1);
            note($sformatf("express frame of %0d bytes with its EOP at group %0d: EXPRESS_LATENCY1 reads %0d",
                           length, group, port1));
            if (port1 > 16) begin
                fail($sformatf("EXPRESS_LATENCY1 reads %0d after an express frame of %0d bytes, above 16", port1, length));
            end
        end
        check_counters();
    endtask

    // Express frames that end a cell or more short while they preempt a long frame
    // The express frame's last cell holds one to four words, and its reception stops in an earlier
    // cell at an early EOP or at the next frame's burst, so only padding is left when the next express
    // frame starts. Short frames then take the freed cells. The express frame must leave bad and
    // padded, and the long frame must resume at its next byte.
    task automatic test_express_ends_short();
        bench_frame frame;
        int port;
        int cells;
        int received;
        for (int trial = 0; trial < 28; trial++) begin
            port = trial % 2;
            note($sformatf("short express frame into a long frame on port %0d, trial %0d", port, trial));
            board.add(make_frame(port, 0, 60 + trial % 8, random.range(1500, 2048)));

            // Stop the express frame before the cell that holds its last word
            cells = random.range(2, 10);
            frame = make_frame(port, 1, random.range(0, EXPRESS_QUEUES - 1), 128 * cells + random.range(1, 64));
            frame.gap_before = random.range(40, 200);
            received = 128 * cells - 8 * random.range(0, 7);
            if (trial % 2 == 0) begin
                frame.sent_bytes = received - random.range(0, 7);
            end else begin
                frame.abort_after_words = 1 + received / 8;
                frame.cut_bytes = received;
            end
            frame.outcome = OUTCOME_BAD;
            board.add(frame);

            board.add(make_frame(random.range(0, 1), 1, random.range(0, EXPRESS_QUEUES - 1), random.range(64, 400)));
            for (int count = 0; count < 3; count++) begin
                board.add(make_frame(port, 0, 70 + count, random.range(100, 600)));
            end
            drain(3000);
        end
        check_counters();
    endtask

    // Frames closed before their descriptor by the SOP of the next frame, back to back, so that two
    // drops fall in one parse cycle
    task automatic test_descriptor_drops();
        bench_frame frame;
        logic [31:0] drops;

        set_ready(READY_ALWAYS, READY_ALWAYS);
        u_ahb.read(REG_DROP_DESCRIPTOR, drops);
        for (int shift = 0; shift < 4; shift++) begin
            note($sformatf("six frames closed before their descriptor, from word %0d of a group", shift));
            while (!stream.idle()) begin
                @(posedge core_clk);
            end
            for (int count = 0; count < 6; count++) begin
                frame = make_frame(0, 0, 100 + count, 64);
                frame.abort_after_words = 0;
                frame.gap_before = (count == 0) ? gap_to_word(4 * (stream.group_count + 2) + shift) : 0;
                frame.outcome = OUTCOME_DROP;
                board.add(frame);
            end
            frame = make_frame(0, 0, 110, 64);
            frame.gap_before = 0;
            board.add(frame);
            drain(2000);
            expect_drop_descriptor += 6;
            expect_growth(REG_DROP_DESCRIPTOR, drops, 6, "DROP_DESCRIPTOR");

            note($sformatf("a frame closed before its descriptor, then one with L = 0, from word %0d of a group", shift));
            while (!stream.idle()) begin
                @(posedge core_clk);
            end
            frame = make_frame(1, 0, 120, 64);
            frame.abort_after_words = 0;
            frame.gap_before = gap_to_word(4 * (stream.group_count + 2) + shift);
            frame.outcome = OUTCOME_DROP;
            board.add(frame);
            frame = make_frame(1, 0, 121, 8);
            frame.length = 0;
            frame.gap_before = 0;
            frame.outcome = OUTCOME_DROP;
            board.add(frame);
            frame = make_frame(1, 0, 121, 40);
            frame.gap_before = 2;
            board.add(frame);
            drain(2000);
            expect_drop_descriptor += 2;
            expect_growth(REG_DROP_DESCRIPTOR, drops, 2, "DROP_DESCRIPTOR");
        end
        u_ahb.expect_read(REG_FREE_CELLS, CELLS, "FREE_CELLS after the descriptor drops");
        check_counters();
    endtask

    // Express latency of a frame whose wait sees an express frame for the other port
    // A core reset clears both monitors before each trial, so that the register of the long frame's
    // port shows whether its express frame was measured.
    task automatic test_latency_ports();
        bench_frame frame;
        int port;
        int worst;
        int latency[PORTS];
        for (int trial = 0; trial < 10; trial++) begin
            port = trial % 2;
            core_reset(core_reset_min);
            clear_expected_counters();
            resume();
            note($sformatf("express frames for both ports during a long frame on port %0d, trial %0d", port, trial));
            board.add(make_frame(port, 0, 90 + trial % 4, random.range(1500, 2048)));
            frame = make_frame(port, 1, random.range(0, EXPRESS_QUEUES - 1), random.range(12, 48));
            frame.gap_before = random.range(60, 160);
            board.add(frame);
            frame = make_frame(1 - port, 1, random.range(0, EXPRESS_QUEUES - 1), random.range(40, 200));
            frame.gap_before = random.range(0, 2);
            board.add(frame);
            drain(3000);

            // Expect the express frame of the long frame's port to be measured
            read_express_latency(worst, latency[0], latency[1]);
            note($sformatf("EXPRESS_LATENCY0 %0d, EXPRESS_LATENCY1 %0d", latency[0], latency[1]));
            if (latency[port] == 0 || latency[port] > 16) begin
                fail($sformatf("EXPRESS_LATENCY%0d reads %0d after one express frame on a ready port", port,
                               latency[port]));
            end
        end
        check_counters();
    endtask

    // Express frames of 41 to 64 bytes back to back at the full lane rate
    // Each frame is one burst whose EOP rides in the control word that carries the next frame's
    // SOP, with no idle word between frames. Every frame must arrive and no lane may overflow.
    task automatic test_express_back_to_back();
        int lows[4] = '{41, 41, 41, 49};
        int highs[4] = '{64, 64, 48, 56};
        bit one_port[4] = '{0, 1, 0, 1};
        bench_frame frame;
        logic [31:0] frames_in;
        int port;

        // Lock at 2,048 words, allowing five metaframes at about 2.5 core cycles a lane word
        relock_lanes(2048, 5 * 2048 * 5 / 2);
        set_ready(READY_ALWAYS, READY_ALWAYS);
        stream.gap_max = 0;
        u_ahb.read(REG_FRAMES_IN, frames_in);

        // Send each round whole, then drain it
        for (int round = 0; round < 4; round++) begin
            port = one_port[round] ? random.range(0, 1) : -1;
            note($sformatf("400 express frames of %0d to %0d bytes back to back on %s, round %0d", lows[round],
                           highs[round], (port < 0) ? "both ports" : $sformatf("port %0d", port), round));
            for (int count = 0; count < 400; count++) begin
                frame = make_frame((port < 0) ? random.range(0, 1) : port, 1, random.range(0, EXPRESS_QUEUES - 1),
                                   random.range(lows[round], highs[round]));
                frame.gap_before = 0;
                board.add(frame);
            end
            wait_sent(frame);
            drain(3000);
            expect_growth(REG_FRAMES_IN, frames_in, 400, "FRAMES_IN");
            for (int lane = 0; lane < LANES; lane++) begin
                expect_counter(REG_LANE_OVERFLOW0 + 16'(4 * lane), 0, $sformatf("LANE_OVERFLOW%0d", lane));
            end
        end
        expect_clean("the back-to-back express frames");
    endtask

    // Express latency while both engines stream preemptible backlogs
    // The express frames arrive at random phases of both read streams, so that word 0 often meets a
    // read of bank 0 or a busy write port at its take. Ports alternate and each frame follows the
    // one before by enough that every frame is measured on its own port.
    task automatic test_express_busy();
        bench_frame frame;
        int worst;
        int latency[PORTS];
        for (int round = 0; round < 6; round++) begin
            note($sformatf("express frames beside two read streams, round %0d", round));

            // Build a backlog of long frames on both ports
            set_ready(READY_NEVER, READY_NEVER);
            for (int count = 0; count < 8; count++) begin
                board.add(make_frame(1, 0, 80 + count, random.range(1200, 1518)));
                frame = make_frame(0, 0, 120 + count, random.range(1200, 1518));
                board.add(frame);
            end
            wait_sent(frame);
            wait_cycles(INGRESS_LATENCY_CYCLES);

            // Release both framers and send express frames of any length while the backlogs drain
            set_ready(READY_ALWAYS, READY_ALWAYS);
            for (int count = 0; count < 8; count++) begin
                frame = make_frame((round + count) % 2, 1, random.range(0, EXPRESS_QUEUES - 1), random.range(1, 160));
                frame.gap_before = random.range(12, 30);
                board.add(frame);
            end
            drain(3000);
        end

        // Expect both ports measured within the limit
        read_express_latency(worst, latency[0], latency[1]);
        note($sformatf("EXPRESS_LATENCY0 %0d, EXPRESS_LATENCY1 %0d", latency[0], latency[1]));
        for (int port = 0; port < PORTS; port++) begin
            if (latency[port] == 0 || latency[port] > 16) begin
                fail($sformatf("EXPRESS_LATENCY%0d reads %0d after express frames beside two read streams", port,
                               latency[port]));
            end
        end
        check_counters();
    endtask

    // Express word 0 of port 0 against one-word frames that start on an idle port 1
    // Port 0 drains a backlog of long frames while each trial sends a burst of one-word frames for
    // several ONUs of port 1 and an express frame for port 0, so that both engines often start reads
    // of bank 0 in the same cycles. The offset between the burst and the express frame sweeps both
    // orders. In every other round port 1's framer is held through the burst and released near the
    // express frame, so that its engine has fragments ready. Every other trial mixes in frames of nine
    // words, whose last read in bank 0 the next frame's first read can follow in the next cycle.
    task automatic test_express_need();
        bench_frame frame;
        bench_frame express;
        bench_frame burst[$];
        int worst;
        int latency[PORTS];
        int previous;
        int offset;
        int trial;
        int frames;
        int length;
        longint words;
        longint cycles;
        int waited;
        bit hold;
        real ratio;
        previous = 0;
        trial = 0;
        for (int round = 0; round < 24; round++) begin
            hold = round % 2;
            note($sformatf("round %0d, port 1 framer %s", round,
                           hold ? string'("held through each burst") : string'("ready")));

            // Build a backlog of long frames on port 0 behind a held framer
            set_ready(READY_NEVER, READY_ALWAYS);
            for (int count = 0; count < 16; count++) begin
                frame = make_frame(0, 0, 120 + count, random.range(1200, 1518));
                board.add(frame);
            end
            wait_sent(frame);
            wait_cycles(INGRESS_LATENCY_CYCLES);

            // Release port 0 and count its words during the trials
            set_ready(READY_ALWAYS, READY_ALWAYS);
            wait_cycles(random.range(20, 40));
            u_port0.clear_counts();
            for (int step = 0; step < 9; step++) begin
                // Sweep the burst from 24 idle words after the express frame to 40 before it
                offset = -24 + 2 * (trial % 33);
                trial++;
                if (hold) begin
                    set_ready(READY_ALWAYS, READY_NEVER);
                end
                burst.delete();
                frames = random.range(3, 6);
                for (int count = 0; count < frames; count++) begin
                    if (trial % 2 == 0 || random.chance(500)) begin
                        length = random.range(1, 8);
                    end else if (count % 2 == 0) begin
                        length = random.range(129, 144);
                    end else begin
                        length = random.range(17, 120);
                    end
                    burst.push_back(make_frame(1, 0, 16 * count + random.range(0, 15), length));
                    burst[count].gap_before = 0;
                end
                express = make_frame(0, 1, random.range(0, EXPRESS_QUEUES - 1), random.range(12, 160));
                if (offset >= 0) begin
                    foreach (burst[index]) begin
                        board.add(burst[index]);
                    end
                    express.gap_before = offset;
                    board.add(express);
                end else begin
                    express.gap_before = 0;
                    board.add(express);
                    burst[0].gap_before = -offset;
                    foreach (burst[index]) begin
                        board.add(burst[index]);
                    end
                end

                // Release a held port 1 at a swept distance from the express frame's end at the lane pins
                if (hold) begin
                    wait_sent(express);
                    wait_cycles(trial % 12);
                    set_ready(READY_ALWAYS, READY_ALWAYS);
                end

                // Wait for the trial's frames and read the port 0 latency register
                waited = 0;
                while (!(express.delivered && burst[$].delivered) && waited < 2000) begin
                    wait_cycles(10);
                    waited += 10;
                end
                if (!express.delivered || !burst[$].delivered) begin
                    fail($sformatf("trial %0d at offset %0d: frames missing after 2000 cycles", trial, offset));
                end
                read_express_latency(worst, latency[0], latency[1]);
                if (latency[0] != previous) begin
                    note($sformatf("trial %0d at offset %0d, %0d frames on port 1: EXPRESS_LATENCY0 rose to %0d", trial,
                                   offset, burst.size(), latency[0]));
                    previous = latency[0];
                end
                wait_cycles(random.range(10, 30));
            end
            drain(4000);

            // Expect one word a cycle on port 0 through the whole round
            words = u_port0.counted_words;
            cycles = u_port0.counted_cycles;
            ratio = (cycles > 0) ? real'(words) / real'(cycles) : 0.0;
            note($sformatf("round %0d: port 0 sent %0d words in %0d counted cycles of the round, %.4f a cycle", round,
                           words, cycles, ratio));
            if (ratio < 1.0) begin
                fail($sformatf("port 0 sent %.4f words a cycle beside one-word frames on port 1", ratio));
            end
        end

        // Expect the express frames of port 0 measured within the limit
        read_express_latency(worst, latency[0], latency[1]);
        note($sformatf("EXPRESS_LATENCY0 %0d, EXPRESS_LATENCY1 %0d, worst %0d, lane-to-pin %0d to %0d", latency[0],
                       latency[1], worst, board.express_latency_min, board.express_latency_max));
        if (latency[0] == 0 || latency[0] > 16) begin
            fail($sformatf("EXPRESS_LATENCY0 reads %0d after express frames beside one-word frames on port 1",
                           latency[0]));
        end
        if (worst > 16) begin
            fail($sformatf("express latency figure is %0d cycles", worst));
        end
        check_counters();
    endtask

    // Drain backlogs of several ONUs taking turns, on one port or both, and return the lower of
    // the ports' words per counted cycle
    task automatic drain_onus(bit [1:0] ports, int onus, int count, int low, int high, output real ratio);
        bench_frame frame;
        longint words;
        longint cycles;
        real port_ratio;

        // Build the backlogs behind held framers
        set_ready(READY_ALWAYS, READY_ALWAYS);
        for (int port = 0; port < PORTS; port++) begin
            if (ports[port]) begin
                ready_mode[port] = READY_NEVER;
            end
        end
        for (int index = 0; index < count; index++) begin
            for (int port = 0; port < PORTS; port++) begin
                if (ports[port]) begin
                    frame = make_frame(port, 0, 50 + index % onus, random.range(low, high));
                    board.add(frame);
                end
            end
        end
        wait_sent(frame);
        wait_cycles(INGRESS_LATENCY_CYCLES);
        u_port0.clear_counts();
        u_port1.clear_counts();

        // Drain them
        drain(3000);
        ratio = 2.0;
        for (int port = 0; port < PORTS; port++) begin
            if (ports[port]) begin
                words = (port == 0) ? u_port0.counted_words : u_port1.counted_words;
                cycles = (port == 0) ? u_port0.counted_cycles : u_port1.counted_cycles;
                port_ratio = (cycles > 0) ? real'(words) / real'(cycles) : 0.0;
                note($sformatf("port %0d sent %0d words in %0d counted cycles, %.4f a cycle", port, words, cycles,
                               port_ratio));
                if (port_ratio < ratio) begin
                    ratio = port_ratio;
                end
            end
        end
    endtask

    // DRR visits of short frames at small quanta, which must leave at one word a cycle
    // A case on one port drains port 0 and then port 1, and a case on both ports drains them once.
    task automatic test_drr_rates();
        string names[8] = '{"pairs_65_72", "pairs_65_72_both", "fours_41_56", "fours_41_56_both", "tails_128",
                            "tails_140", "tails_160", "tails_200_both"};
        int quanta[8] = '{128, 128, 256, 256, 128, 140, 160, 200};
        int onus[8] = '{2, 2, 4, 4, 2, 2, 2, 2};
        int lows[8] = '{65, 65, 41, 41, 121, 121, 121, 121};
        int highs[8] = '{72, 72, 56, 56, 128, 128, 128, 128};
        bit both[8] = '{0, 1, 0, 1, 0, 0, 0, 1};
        real ratio;
        real worst;

        for (int item = 0; item < 8; item++) begin
            u_ahb.write(REG_DRR_QUANTUM0, quanta[item]);
            u_ahb.write(REG_DRR_QUANTUM1, quanta[item]);
            worst = 2.0;
            for (int round = 0; round < (both[item] ? 1 : 2); round++) begin
                note($sformatf("%0d ONUs of %0d to %0d-byte frames at a quantum of %0d, %s, round %0d", onus[item],
                               lows[item], highs[item], quanta[item], both[item] ? "both ports" : "one port", round));
                drain_onus(both[item] ? 2'b11 : 2'(1 << round), onus[item], 60, lows[item], highs[item], ratio);
                if (ratio < worst) begin
                    worst = ratio;
                end
            end
            $display("FIGURE %s_words_per_cycle %.4f", names[item], worst);
            if (worst < 1.0) begin
                fail($sformatf("%0d ONUs of %0d to %0d-byte frames at a quantum of %0d on %s left at %.4f words a cycle, below 1.0",
                               onus[item], lows[item], highs[item], quanta[item], both[item] ? "both ports" : "one port",
                               worst));
            end
        end

        // Restore the quanta and check that every cell came back
        u_ahb.write(REG_DRR_QUANTUM0, 256);
        u_ahb.write(REG_DRR_QUANTUM1, 256);
        u_ahb.expect_read(REG_FREE_CELLS, CELLS, "FREE_CELLS after the DRR backlogs");
        check_counters();
    endtask

    // Four ONUs of 41 to 56-byte frames at a quantum of 256 bytes, drained on port 0 and then on port 1
    // A visit sends several four-word frames, so the head of each comes from a link read that must
    // return while the frame ahead of it leaves, and the next ONU's head link must be read before
    // its visit opens.
    task automatic test_drr_fours();
        real ratio;

        for (int port = 0; port < PORTS; port++) begin
            note($sformatf("four ONUs of 41 to 56-byte frames at a quantum of 256 on port %0d", port));
            drain_onus(2'(1 << port), 4, 60, 41, 56, ratio);
            $display("FIGURE fours_port%0d_words_per_cycle %.4f", port, ratio);
            if (ratio < 1.0) begin
                fail($sformatf("four ONUs of 41 to 56-byte frames left port %0d at %.4f words a cycle, below 1.0",
                               port, ratio));
            end
        end
        u_ahb.expect_read(REG_FREE_CELLS, CELLS, "FREE_CELLS after the four-ONU backlogs");
        check_counters();
    endtask

    // One frame of 1,200 to 1,518 bytes for each of 16 ONUs, stored behind a held framer and then
    // drained at a quantum of 256 bytes, on port 0 and port 1 in turn
    // Each visit sends two or three fragments and parks the frame, so the next visit resumes a parked
    // frame, and a frame's last fragment may be a single word. A loss of one word in a backlog of
    // 1,500 shows, so the run drains many backlogs.
    task automatic test_parked_visits();
        localparam int BACKLOGS = 250;
        localparam int ONUS = 16;
        bench_frame frame;
        int onus[$];
        int onu;
        int port;
        int below;
        longint words;
        longint cycles;
        real ratio;
        real worst;

        u_ahb.write(REG_DRR_QUANTUM0, 256);
        u_ahb.write(REG_DRR_QUANTUM1, 256);
        worst = 2.0;
        below = 0;
        for (int backlog = 0; backlog < BACKLOGS; backlog++) begin
            port = backlog % 2;

            // Store the backlog behind the held framer
            set_ready((port == 0) ? READY_NEVER : READY_ALWAYS, (port == 1) ? READY_NEVER : READY_ALWAYS);
            onus.delete();
            while (onus.size() < ONUS) begin
                onu = random.range(0, 255);
                if (!(onu inside {onus})) begin
                    onus.push_back(onu);
                end
            end
            foreach (onus[index]) begin
                frame = make_frame(port, 0, onus[index], random.range(1200, 1518));
                frame.gap_before = 0;
                board.add(frame);
            end
            wait_sent(frame);
            wait_cycles(INGRESS_LATENCY_CYCLES);
            u_port0.clear_counts();
            u_port1.clear_counts();

            // Drain it and count the port's words
            drain(4000);
            words = (port == 0) ? u_port0.counted_words : u_port1.counted_words;
            cycles = (port == 0) ? u_port0.counted_cycles : u_port1.counted_cycles;
            ratio = (cycles > 0) ? real'(words) / real'(cycles) : 0.0;
            if (ratio < worst) begin
                worst = ratio;
            end
            if (ratio < 1.0) begin
                below++;
                fail($sformatf("backlog %0d on port %0d left at %0d words in %0d counted cycles, %.4f a cycle", backlog,
                               port, words, cycles, ratio));
            end else if (backlog % 25 == 24) begin
                note($sformatf("%0d backlogs drained, %0d below one word a cycle", backlog + 1, below));
            end
        end
        $display("FIGURE parked_visits_words_per_cycle %.4f", worst);
        note($sformatf("%0d of %0d backlogs below one word a cycle", below, BACKLOGS));

        // Restore the quanta and check that every cell came back
        u_ahb.write(REG_DRR_QUANTUM0, 256);
        u_ahb.write(REG_DRR_QUANTUM1, 256);
        u_ahb.expect_read(REG_FREE_CELLS, CELLS, "FREE_CELLS after the parked-frame backlogs");
        check_counters();
    endtask

    // One single-cell frame for each ONU of a port, stored behind a held framer and then drained
    // Every visit then finds the prefetched next ONU with a one-frame queue, whose head is also its
    // tail, so the scheduler's read of that head's link returns a cell of no frame of the queue.
    // EXPRESS_RESERVE is 0 so that all 256 frames are stored and none is dropped.
    task automatic test_onu_heads();
        int order[CELLS];
        int port;
        int quantum;
        int length;
        int swap;
        int pick;
        bench_frame frame;

        u_ahb.write(REG_EXPRESS_RESERVE, 0);
        for (int backlog = 0; backlog < ONU_HEADS_BACKLOGS; backlog++) begin
            port = backlog % PORTS;
            quantum = random.range(0, 300);
            u_ahb.write(REG_DRR_QUANTUM0 + 16'(4 * port), quantum);
            note($sformatf("backlog %0d: one frame for each ONU of port %0d, quantum %0d", backlog, port, quantum));

            // Shuffle the ONUs
            foreach (order[index]) begin
                order[index] = index;
            end
            for (int index = CELLS - 1; index > 0; index--) begin
                pick = random.range(0, index);
                swap = order[index];
                order[index] = order[pick];
                order[pick] = swap;
            end

            // Store the frames behind the held framer
            // A frame below 41 bytes is preceded by idle words up to the lane time of a 41-byte
            // frame, the shortest that one port takes back to back at the full lane rate.
            set_ready(READY_ALWAYS, READY_ALWAYS);
            ready_mode[port] = READY_NEVER;
            foreach (order[index]) begin
                length = random.range(1, 128);
                frame = make_frame(port, 0, order[index], length);
                if (length < 41) begin
                    frame.gap_before = 6 - (length + 7) / 8;
                end
                board.add(frame);
            end
            wait_sent(frame);
            wait_cycles(INGRESS_LATENCY_CYCLES);

            // Drain the port and count the cells
            drain(4000);
            u_ahb.expect_read(REG_FREE_CELLS, CELLS, $sformatf("FREE_CELLS after backlog %0d", backlog));
            if (errors > 0) begin
                break;
            end
        end
        u_ahb.write(REG_EXPRESS_RESERVE, RESERVE_CELLS);
        u_ahb.write(REG_DRR_QUANTUM0, 256);
        u_ahb.write(REG_DRR_QUANTUM1, 256);
        check_counters();
    endtask

    // Backlogs of three-word frames on both ports, released a few cycles apart, with preemptible
    // frames arriving at the full lane rate while they drain
    // The engines then keep a fixed phase against each other, and the arriving words must still find
    // every bank. Arrivals for the backlog's own ONU wait behind it, and arrivals for other ONUs are read
    // soon after they are enqueued, while their last words may still be queued for a bank. Rounds 2 and 6
    // release both framers in the same cycle, with arrivals for the backlog ONUs.
    task automatic test_write_starve();
        int offsets[8] = '{2, 2, 0, 1, 3, 2, 0, 3};
        int lows[8] = '{64, 49, 64, 64, 49, 64, 57, 49};
        bit own_onu[8] = '{1, 1, 1, 1, 0, 0, 1, 0};
        bench_frame frame;
        logic [31:0] frames_in;
        longint start;
        int arrivals;
        int port;

        set_ready(READY_ALWAYS, READY_ALWAYS);
        u_ahb.read(REG_FRAMES_IN, frames_in);
        for (int round = 0; round < 8; round++) begin
            note($sformatf("round %0d: backlogs of 41 to 48-byte frames, port 1 released %0d cycles after port 0, %0d to 64-byte arrivals for %s",
                           round, offsets[round], lows[round], own_onu[round] ? "the backlog ONUs" : "other ONUs"));

            // Store 60 frames for one ONU of each port behind held framers
            set_ready(READY_NEVER, READY_NEVER);
            stream.gap_max = 0;
            for (int index = 0; index < 60; index++) begin
                for (port = 0; port < PORTS; port++) begin
                    frame = make_frame(port, 0, 70 + port, random.range(41, 48));
                    board.add(frame);
                end
            end
            wait_sent(frame);

            // Keep preemptible frames waiting at the lanes from here on
            arrivals = 0;
            start = cycle;
            while (cycle - start < longint'(INGRESS_LATENCY_CYCLES)) begin
                while (stream.pending.size() < 4) begin
                    port = random.range(0, 1);
                    board.add(make_frame(port, 0, own_onu[round] ? 70 + port : random.range(100, 131),
                                         random.range(lows[round], 64)));
                    arrivals++;
                end
                @(posedge core_clk);
            end

            // Release port 0, then port 1 after the offset
            ready_mode[0] = READY_ALWAYS;
            wait_cycles(offsets[round]);
            ready_mode[1] = READY_ALWAYS;

            // Go on arriving until well after both backlogs have left
            start = cycle;
            while (cycle - start < 400) begin
                while (stream.pending.size() < 4) begin
                    port = random.range(0, 1);
                    board.add(make_frame(port, 0, own_onu[round] ? 70 + port : random.range(100, 131),
                                         random.range(lows[round], 64)));
                    arrivals++;
                end
                @(posedge core_clk);
            end

            // Drain, then check the lanes and the frame count
            drain(3000);
            note($sformatf("round %0d: %0d arrivals", round, arrivals));
            expect_growth(REG_FRAMES_IN, frames_in, 120 + arrivals, "FRAMES_IN");
            for (int lane = 0; lane < LANES; lane++) begin
                expect_counter(REG_LANE_OVERFLOW0 + 16'(4 * lane), 0, $sformatf("LANE_OVERFLOW%0d", lane));
            end
            u_ahb.expect_read(REG_FREE_CELLS, CELLS, $sformatf("FREE_CELLS after round %0d", round));
            if (errors > 0) begin
                break;
            end
        end
        check_counters();
    endtask

    // Backlogs of short frames on both ports, drained while more arrive, with express frames among the
    // arrivals
    // Both engines start every short frame in bank 0, and the first words of the arriving frames queue
    // for it, so an express frame's word 0 meets reads of bank 0 and older words waiting for it. The
    // held phase overfills the buffer, and the frames that find it full are dropped and counted.
    // test=express_short sends to six ONUs a port and test=express_short_two to two. For latency sweeps
    // of like traffic, +framers=ready or +framers=toggle keeps both framers ready or toggling from the
    // start in place of the held phase, and +length_max=N sets the longest frame (40 bytes unless set).
    task automatic test_express_short(int onus);
        bench_frame frame;
        bench_frame held_last;
        int worst;
        int latency[PORTS];
        int count;
        int port;
        int queue;
        int held[PORTS][EXPRESS_QUEUES];
        bit released;
        bit settling;
        longint released_cycle;
        string framers;
        int length_max;

        // Hold both framers for 350 frames, then release them while 350 more arrive. The frames made up to
        // 100 cycles after the release may still find the buffer full. An express frame made until then
        // goes only to a queue with fewer than four such frames, because the frames queued behind the last
        // held one reach the parser before the queues drain.
        if (!$value$plusargs("framers=%s", framers)) begin
            framers = "held";
        end
        if (!$value$plusargs("length_max=%d", length_max)) begin
            length_max = 40;
        end
        note($sformatf("frames of 9 to %0d bytes for %0d ONUs a port with one in ten express, framers %s",
                       length_max, onus, framers));
        case (framers)
            "held": set_ready(READY_NEVER, READY_NEVER);
            "ready": set_ready(READY_ALWAYS, READY_ALWAYS);
            "toggle": set_ready(READY_RANDOM, READY_RANDOM);
            default: fail($sformatf("unknown framers %s", framers));
        endcase
        released = framers != "held";
        released_cycle = cycle;
        stream.gap_max = 0;
        for (port = 0; port < PORTS; port++) begin
            for (queue = 0; queue < EXPRESS_QUEUES; queue++) begin
                held[port][queue] = 0;
            end
        end
        count = 0;
        held_last = null;
        while (count < 700) begin
            while (stream.pending.size() < 4 && count < 700) begin
                port = count % 2;
                queue = random.range(0, EXPRESS_QUEUES - 1);
                settling = !released || cycle < released_cycle + 100;
                if (random.chance(100) && (!settling || held[port][queue] < 4)) begin
                    if (settling) begin
                        held[port][queue]++;
                    end
                    frame = make_frame(port, 1, queue, random.range(9, length_max));
                end else begin
                    frame = make_frame(port, 0, 20 + onus * port + random.range(0, onus - 1), random.range(9, length_max));
                end
                if (count < 350) begin
                    held_last = frame;
                end
                if (settling) begin
                    frame.may_lose = 1;
                    frame.reason = "buffer full";
                end
                board.add(frame);
                count++;
            end
            if (!released && held_last != null && held_last.end_sent_cycle >= 0) begin
                note("releasing both framers");
                set_ready(READY_ALWAYS, READY_ALWAYS);
                released = 1;
                released_cycle = cycle;
            end
            @(posedge core_clk);
        end
        drain(4000);
        expect_drop_full = board.lost_count;
        note($sformatf("%0d frames lost to the full buffer", board.lost_count));
        u_ahb.expect_read(REG_FREE_CELLS, CELLS, "FREE_CELLS after draining");

        // Expect both ports measured within the limit
        read_express_latency(worst, latency[0], latency[1]);
        note($sformatf("EXPRESS_LATENCY0 %0d, EXPRESS_LATENCY1 %0d", latency[0], latency[1]));
        $display("FIGURE express_latency_port0_cycles %0d", latency[0]);
        $display("FIGURE express_latency_port1_cycles %0d", latency[1]);
        for (port = 0; port < PORTS; port++) begin
            if (latency[port] == 0 || latency[port] > 16) begin
                fail($sformatf("EXPRESS_LATENCY%0d reads %0d after express frames among short frames", port,
                               latency[port]));
            end
        end
        check_counters();
    endtask

    // Run selection
    initial begin
        real watchdog_ns;
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("period_ns=%f", core_period)) begin
            core_period = 1.07167;
        end
        random = new(seed);
        stream = new();
        board = new();

        // Lane clocks and the minimum reset lengths
        for (int lane = 0; lane < LANES; lane++) begin
            lane_period[lane] = LANE_NOMINAL_NS / (1.0 + lane_ppm[lane] * 1.0e-6);
            lane_seed[lane] = random.next64();
            lane_offset[lane] = random.range(0, 66);
        end
        lane_skew = '{12, 0, 8, 3};
        lane_reset_min = 8.0 * lane_period[1] + 0.01;
        core_reset_min = (lane_reset_min > 20.0 * core_period) ? lane_reset_min : 20.0 * core_period + 0.01;
        ahb_reset_min = 8.0 * HCLK_NS + 0.01;
        metaframe_length = METAFRAME_WORDS;
        default_mix();
        ready_high_level = '{8, 8};
        ready_low_level = '{1, 1};
        ready_drop_per_mille = '{0, 0};
        set_ready(READY_ALWAYS, READY_ALWAYS);
        clear_expected_counters();
        check_drop_counters = 1;
        expect_no_overflow = 1;
        lane_read_fastest = 1 << 30;
        $display("INFO run %s, seed %0d, core period %.5f ns", test_name, seed, core_period);

        // Start every clock at a random phase
        fork
            run_core_clock(random.range(100, 1000) / 1000.0);
            run_hclk(random.range(100, 2400) / 1000.0);
            run_lane_clock(0, random.range(100, 2500) / 1000.0);
            run_lane_clock(1, random.range(100, 2500) / 1000.0);
            run_lane_clock(2, random.range(100, 2500) / 1000.0);
            run_lane_clock(3, random.range(100, 2500) / 1000.0);
        join_none

        // Watchdog
        case (test_name)
            "workload", "drain": watchdog_ns = 45000.0;
            "reset_core", "reset_all": watchdog_ns = 45000.0;
            "reset_lane": watchdog_ns = 90000.0;
            "lane_lost": watchdog_ns = 150000.0;
            "broken_skip": watchdog_ns = 120000.0;
            "express_back_to_back": watchdog_ns = 90000.0;
            "express_fill_race": watchdog_ns = 120000.0;
            "write_starve": watchdog_ns = 90000.0;
            "ready_half": watchdog_ns = 300000.0;
            "express_short", "express_short_two": watchdog_ns = 60000.0;
            "express_need": watchdog_ns = 150000.0;
            "scrambler_state": watchdog_ns = 60000.0;
            "onu_heads": watchdog_ns = 1600000.0;
            "parked_visits": watchdog_ns = 1600000.0;
            "long_express", "buffer_full", "write_guard", "long_frames", "bad_header": watchdog_ns = 45000.0;
            default: watchdog_ns = 30000.0;
        endcase
        fork
            begin
                #(watchdog_ns);
                fail($sformatf("watchdog after %.0f ns", watchdog_ns));
                $display("BENCH FAIL watchdog in %s", test_name);
                $finish;
            end
        join_none

        power_up();
        case (test_name)
            "workload": test_workload();
            "drain": test_drain();
            "ready_toggle": test_ready_toggle();
            "ready_toggle_swapped": test_ready_toggle_swapped();
            "ready_half": test_ready_half();
            "long_express": test_long_express();
            "errors": test_errors();
            "buffer_full": test_buffer_full();
            "write_guard": test_write_guard();
            "lane_lost": begin
                check_drop_counters = 0;
                expect_no_overflow = 0;
                test_lane_lost();
            end
            "reset_core": begin
                check_drop_counters = 0;
                test_reset_core();
            end
            "reset_lane": begin
                check_drop_counters = 0;
                expect_no_overflow = 0;
                test_reset_lane();
            end
            "reset_ahb": test_reset_ahb();
            "cases": test_cases();
            "onu_backlog": test_onu_backlog();
            "visit_tails": test_visit_tails();
            "drr_rates": test_drr_rates();
            "drr_fours": test_drr_fours();
            "onu_heads": test_onu_heads();
            "parked_visits": test_parked_visits();
            "long_frames": test_long_frames();
            "bad_header": test_bad_header();
            "broken_skip": test_broken_skip();
            "scrambler_state": test_scrambler_state();
            "express_admission": test_express_admission();
            "express_fill_race": test_express_fill_race();
            "express_queues": test_express_queues();
            "express_overrun": test_express_overrun();
            "stray_control": test_stray_control();
            "start_crc": test_start_crc();
            "short_express": test_short_express();
            "descriptor_drops": test_descriptor_drops();
            "express_ends_short": test_express_ends_short();
            "latency_ports": test_latency_ports();
            "express_back_to_back": test_express_back_to_back();
            "express_busy": test_express_busy();
            "write_starve": test_write_starve();
            "express_short": test_express_short(6);
            "express_short_two": test_express_short(2);
            "express_need": test_express_need();
            "reset_all": begin
                check_drop_counters = 0;
                expect_no_overflow = 0;
                test_reset_all();
            end
            default: fail($sformatf("unknown test %s", test_name));
        endcase
        finish_run();
    end

endmodule
