// Four-state reset simulation

`timescale 1ns/1ps

module reset_sim_tb;

    // Clock periods in ns
    localparam real CORE_NS = 1.07167;
    localparam real HCLK_NS = 2.5;
    localparam real LANE_NS = 1000.0 / 384.8;

    // Edges from a reset pin falling until its domain's outputs must be known
    localparam int SETTLE_EDGES = 5;

    // Register map entries used here
    localparam logic [15:0] REG_ID = 16'h000;
    localparam logic [15:0] REG_EXPRESS_RESERVE = 16'h00C;
    localparam logic [15:0] REG_FRAMES_IN = 16'h040;
    localparam logic [15:0] REG_UNMAPPED = 16'h200;
    localparam logic [31:0] ID_VALUE = 32'h5444_5301;

    // Pins
    reg          core_clk;
    reg  [3:0]   lane_clk;
    reg          hclk;
    reg          core_rst_n;
    reg  [3:0]   lane_rst_n;
    reg          hresetn;
    reg  [66:0]  lane_data [0:3];
    wire [127:0] eg0_data;
    wire [3:0]   eg0_keep;
    wire         eg0_first;
    wire         eg0_last;
    wire         eg0_valid;
    reg          eg0_ready;
    wire [127:0] eg1_data;
    wire [3:0]   eg1_keep;
    wire         eg1_first;
    wire         eg1_last;
    wire         eg1_valid;
    reg          eg1_ready;
    reg  [287:0] upbus_in;
    wire [287:0] upbus_out;
    reg          hsel;
    reg  [15:0]  haddr;
    reg  [1:0]   htrans;
    reg          hwrite;
    reg  [2:0]   hsize;
    reg  [31:0]  hwdata;
    wire         hreadyout;
    wire         hresp;
    wire [31:0]  hrdata;
    wire [8:0]   scan_out;

    // Run state
    real    lane_period [0:3];
    real    core_reset_min;
    real    lane_reset_min;
    real    ahb_reset_min;
    integer errors;
    integer core_checks;
    integer ahb_checks;
    integer core_settle;
    integer ahb_settle;
    reg     core_held;
    reg     ahb_held;
    reg     ready_random;

    tern_dss dut (
        .lane_clk   (lane_clk),
        .lane_rst_n (lane_rst_n),
        .lane0_data (lane_data[0]),
        .lane1_data (lane_data[1]),
        .lane2_data (lane_data[2]),
        .lane3_data (lane_data[3]),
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
        .hburst     (3'b000),
        .hprot      (4'b0011),
        .hwdata     (hwdata),
        .hready     (hreadyout),
        .hreadyout  (hreadyout),
        .hresp      (hresp),
        .hrdata     (hrdata),
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .scan_en    (1'b0),
        .test_mode  (1'b0),
        .scan_in    (9'd0),
        .scan_out   (scan_out)
    );

    // Control outputs of each domain
    wire [13:0] core_controls = {eg0_valid, eg0_first, eg0_last, eg0_keep,
                                 eg1_valid, eg1_first, eg1_last, eg1_keep};
    wire [1:0]  ahb_controls = {hreadyout, hresp};

    // Report an error
    task fail(input string message);
        begin
            errors = errors + 1;
            if (errors <= 20) begin
                $display("ERROR %t: %0s", $realtime, message);
            end
        end
    endtask

    // Clocks
    initial begin
        core_clk = 0;
        #(0.31);
        forever #(CORE_NS / 2.0) core_clk = ~core_clk;
    end

    initial begin
        hclk = 0;
        #(0.77);
        forever #(HCLK_NS / 2.0) hclk = ~hclk;
    end

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            initial begin
                lane_clk[lane] = 0;
                #(0.2 + 0.45 * lane);
                forever #(lane_period[lane] / 2.0) lane_clk[lane] = ~lane_clk[lane];
            end

            // Send random lane pieces, which never lock
            always @(negedge lane_clk[lane]) begin
                lane_data[lane] <= {$random, $random, $random};
            end
        end
    endgenerate

    // Drive the framers and the upstream bus
    always @(negedge core_clk) begin
        upbus_in <= {9{$random}};
        if (ready_random) begin
            eg0_ready <= $random;
            eg1_ready <= $random;
        end
    end

    // Count edges of each domain since its reset pin fell
    always @(posedge core_clk) begin
        if (!core_rst_n && core_settle < SETTLE_EDGES) begin
            core_settle = core_settle + 1;
        end
    end

    always @(posedge hclk) begin
        if (!hresetn && ahb_settle < SETTLE_EDGES) begin
            ahb_settle = ahb_settle + 1;
        end
    end

    // Check the core outputs between edges
    always @(negedge core_clk) begin
        if (core_settle >= SETTLE_EDGES) begin
            core_checks = core_checks + 1;
            if ((^core_controls) === 1'bx) begin
                fail($sformatf("unknown egress control outputs %b", core_controls));
            end
            if (core_held && (eg0_valid !== 1'b0 || eg1_valid !== 1'b0)) begin
                fail($sformatf("egress valid %b%b while the core is in reset", eg1_valid, eg0_valid));
            end
        end
    end

    // Check the AHB outputs between edges
    always @(negedge hclk) begin
        if (ahb_settle >= SETTLE_EDGES) begin
            ahb_checks = ahb_checks + 1;
            if ((^ahb_controls) === 1'bx) begin
                fail($sformatf("unknown AHB outputs hreadyout %b hresp %b", hreadyout, hresp));
            end
            if (ahb_held && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
                fail($sformatf("hreadyout %b hresp %b during hresetn", hreadyout, hresp));
            end
        end
    end

    // Run one AHB transfer from its address phase to the end of its data phase
    task ahb_transfer(input write, input [15:0] address, input [31:0] data,
                      output [31:0] read_data, output error);
        integer waited;
        begin
            @(negedge hclk);
            hsel = 1;
            haddr = address;
            htrans = 2'b10;
            hwrite = write;
            hsize = 3'd2;
            waited = 0;
            @(posedge hclk);
            while (hreadyout !== 1'b1 && waited < 200) begin
                @(posedge hclk);
                waited = waited + 1;
            end
            @(negedge hclk);
            hsel = 0;
            htrans = 2'b00;
            hwrite = 0;
            hwdata = data;
            @(posedge hclk);
            while (hreadyout !== 1'b1 && waited < 200) begin
                @(posedge hclk);
                waited = waited + 1;
            end
            if (waited >= 200) begin
                fail($sformatf("AHB transfer to %h never completed", address));
            end
            read_data = hrdata;
            error = hresp;
        end
    endtask

    // Read a register and compare it
    task expect_read(input [15:0] address, input [31:0] wanted);
        reg [31:0] value;
        reg        error;
        begin
            ahb_transfer(0, address, 32'd0, value, error);
            if (error !== 1'b0 || value !== wanted) begin
                fail($sformatf("read of %h gave %h, response %b, expected %h", address, value, error, wanted));
            end
        end
    endtask

    // Exercise the register interface once the core runs
    task exercise_registers;
        reg [31:0] value;
        reg        error;
        begin
            $display("INFO %t: register accesses", $realtime);
            expect_read(REG_ID, ID_VALUE);
            ahb_transfer(1, REG_EXPRESS_RESERVE, 32'd40, value, error);
            expect_read(REG_EXPRESS_RESERVE, 32'd40);
            ahb_transfer(0, REG_FRAMES_IN, 32'd0, value, error);
            if (error !== 1'b0 || value !== 32'd0) begin
                fail($sformatf("FRAMES_IN after reset reads %h, response %b", value, error));
            end
            ahb_transfer(0, REG_UNMAPPED, 32'd0, value, error);
            if (error !== 1'b1) begin
                fail($sformatf("read of an unmapped address got response %b", error));
            end
        end
    endtask

    // Hold the core reset for its minimum length
    task core_reset_alone;
        begin
            $display("INFO %t: core reset alone", $realtime);
            @(negedge core_clk);
            core_settle = 0;
            core_held = 1;
            core_rst_n = 0;
            #(core_reset_min);
            core_rst_n = 1;
            @(posedge core_clk);
            core_held = 0;
        end
    endtask

    // Hold one lane reset for its minimum length
    task lane_reset_alone(input integer index);
        begin
            $display("INFO %t: lane %0d reset alone", $realtime, index);
            lane_rst_n[index] = 0;
            #(lane_reset_min);
            lane_rst_n[index] = 1;
        end
    endtask

    // Hold the AHB reset for its minimum length
    task ahb_reset_alone;
        begin
            $display("INFO %t: AHB reset alone", $realtime);
            @(negedge hclk);
            ahb_settle = 0;
            ahb_held = 1;
            hresetn = 0;
            #(ahb_reset_min);
            hresetn = 1;
            @(posedge hclk);
            ahb_held = 0;
        end
    endtask

    // Wait for a number of core cycles
    task wait_cycles(input integer cycles);
        begin
            repeat (cycles) @(posedge core_clk);
        end
    endtask

    // Reset sequence
    initial begin
        $timeformat(-9, 2, " ns", 10);
        errors = 0;
        core_checks = 0;
        ahb_checks = 0;
        core_settle = 0;
        ahb_settle = 0;
        lane_period[0] = LANE_NS / 1.0001;
        lane_period[1] = LANE_NS / 0.9999;
        lane_period[2] = LANE_NS / 1.00005;
        lane_period[3] = LANE_NS / 0.99995;

        // Minimum reset lengths from the specification
        lane_reset_min = 8.0 * lane_period[1] + 0.01;
        core_reset_min = (lane_reset_min > 20.0 * CORE_NS) ? lane_reset_min : 20.0 * CORE_NS + 0.01;
        ahb_reset_min = 8.0 * HCLK_NS + 0.01;

        // Every input known from the start, every reset asserted
        core_rst_n = 0;
        lane_rst_n = 4'h0;
        hresetn = 0;
        core_held = 1;
        ahb_held = 1;
        ready_random = 0;
        eg0_ready = 0;
        eg1_ready = 0;
        upbus_in = 288'd0;
        hsel = 0;
        haddr = 16'd0;
        htrans = 2'b00;
        hwrite = 0;
        hsize = 3'd2;
        hwdata = 32'd0;
        lane_data[0] = 67'd0;
        lane_data[1] = 67'd0;
        lane_data[2] = 67'd0;
        lane_data[3] = 67'd0;
        $display("INFO reset lengths: core %.2f ns, lane %.2f ns, AHB %.2f ns",
                 core_reset_min, lane_reset_min, ahb_reset_min);

        // Release every reset at its own minimum length
        fork
            begin
                #(ahb_reset_min);
                hresetn = 1;
                @(posedge hclk);
                ahb_held = 0;
            end
            begin
                #(lane_reset_min);
                lane_rst_n = 4'hF;
            end
            begin
                #(core_reset_min);
                core_rst_n = 1;
                @(posedge core_clk);
                core_held = 0;
            end
        join
        $display("INFO %t: every reset released", $realtime);

        // Run with the framers ready at random, then touch the registers
        ready_random = 1;
        wait_cycles(100);
        exercise_registers();
        wait_cycles(100);

        // Each reset alone, with checks running throughout
        core_reset_alone();
        wait_cycles(60);
        lane_reset_alone(2);
        wait_cycles(60);
        ahb_reset_alone();
        exercise_registers();
        wait_cycles(100);

        // Verdict
        $display("INFO %0d core checks, %0d AHB checks", core_checks, ahb_checks);
        if (core_checks == 0 || ahb_checks == 0) begin
            fail("no output was checked");
        end
        if (errors == 0) begin
            $display("RESET SIM PASS");
        end else begin
            $display("RESET SIM FAIL %0d errors", errors);
        end
        $finish;
    end

    // Show the unknown start before the resets act
    initial begin
        #(0.25);
        $display("INFO %t: before any clock edge, egress controls %b, hreadyout %b, hresp %b",
                 $realtime, core_controls, hreadyout, hresp);
    end

    // Watchdog
    initial begin
        #(20000.0);
        $display("RESET SIM FAIL watchdog");
        $finish;
    end

endmodule
