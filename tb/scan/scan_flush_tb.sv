// Scan flush bench

`timescale 1ns/1ps

module scan_flush_tb;

    // Shift clock of mode shift, 100 MHz on every clock pin
    localparam real SHIFT_NS = 10.0;
    localparam int CHAINS = 9;

    // Bits compared at the end of a stream when a chain's true length is searched
    localparam int SEARCH_BITS = 64;

    logic        clock;
    logic [8:0]  scan_in;
    logic [8:0]  scan_out;
    logic [31:0] hrdata;
    logic        hreadyout;
    logic        hresp;

    tern_dss dut (
        .lane_clk   ({4{clock}}),
        .lane_rst_n (4'h0),
        .lane0_data (67'd0),
        .lane1_data (67'd0),
        .lane2_data (67'd0),
        .lane3_data (67'd0),
        .eg0_data   (),
        .eg0_keep   (),
        .eg0_first  (),
        .eg0_last   (),
        .eg0_valid  (),
        .eg0_ready  (1'b0),
        .eg1_data   (),
        .eg1_keep   (),
        .eg1_first  (),
        .eg1_last   (),
        .eg1_valid  (),
        .eg1_ready  (1'b0),
        .upbus_in   (288'd0),
        .upbus_out  (),
        .hclk       (clock),
        .hresetn    (1'b0),
        .hsel       (1'b0),
        .haddr      (16'd0),
        .htrans     (2'b00),
        .hwrite     (1'b0),
        .hsize      (3'd2),
        .hburst     (3'd0),
        .hprot      (4'd0),
        .hwdata     (32'd0),
        .hready     (1'b1),
        .hreadyout  (hreadyout),
        .hresp      (hresp),
        .hrdata     (hrdata),
        .core_clk   (clock),
        .core_rst_n (1'b0),
        .scan_en    (1'b1),
        .test_mode  (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // Expected chains from the netlist trace
    int length [CHAINS];
    bit inverted [CHAINS];
    int longest;
    int cycles;

    // Words into and out of the chains, one a shift
    logic [CHAINS-1:0] sent [$];
    logic [CHAINS-1:0] seen [$];
    logic [31:0] generator [CHAINS];
    int errors;

    // Step a chain's pattern generator, a 32-bit Galois LFSR
    function automatic bit next_bit(int chain);
        bit out_bit;
        out_bit = generator[chain][0];
        generator[chain] = generator[chain] >> 1;
        if (out_bit) begin
            generator[chain] ^= 32'h8020_0003;
        end
        return out_bit;
    endfunction

    // Compare a stream with the pattern delayed by a number of shifts
    function automatic int mismatches(int chain, int delay, bit polarity, int from);
        int count;
        count = 0;
        for (int n = from; n < cycles; n++) begin
            if (seen[n][chain] != (sent[n - delay][chain] ^ polarity)) begin
                count++;
            end
        end
        return count;
    endfunction

    // Find the delay at which the end of a stream matches the pattern
    function automatic string search(int chain);
        for (int delay = 1; delay <= cycles - SEARCH_BITS; delay++) begin
            for (int polarity = 0; polarity < 2; polarity++) begin
                if (mismatches(chain, delay, bit'(polarity), cycles - SEARCH_BITS) == 0) begin
                    return $sformatf("the stream matches a chain of %0d flops%s", delay,
                                     (polarity != 0) ? ", inverted" : "");
                end
            end
        end
        return "the stream matches no chain length";
    endfunction

    // Run the shift clock
    initial begin
        clock = 0;
        forever #(SHIFT_NS / 2.0) clock = ~clock;
    end

    initial begin
        string name;
        int wrong;

        // Read the expected chains
        errors = 0;
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
                $display("ERROR no length given for chain %0d", chain);
                errors++;
            end
            if (!$value$plusargs($sformatf("inverted%0d=%%d", chain), inverted[chain])) begin
                $display("ERROR no polarity given for chain %0d", chain);
                errors++;
            end
            if (length[chain] > longest) begin
                longest = length[chain];
            end
            generator[chain] = 32'h1234_5678 + 32'(chain) * 32'h0101_0101;
        end

        // Fill every chain, then unload it while the next pattern goes in
        cycles = 2 * longest + SEARCH_BITS;
        $display("INFO shifting %0d cycles, longest chain %0d flops", cycles, longest);
        scan_in = '0;
        for (int n = 0; n < cycles; n++) begin
            logic [CHAINS-1:0] word;
            @(negedge clock);
            seen.push_back(scan_out);
            for (int chain = 0; chain < CHAINS; chain++) begin
                word[chain] = next_bit(chain);
            end
            sent.push_back(word);
            scan_in = word;
            if (n % 2000 == 0) begin
                $display("INFO cycle %0d", n);
            end
        end

        // Check that each chain returns its pattern after exactly its length
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (length[chain] <= 0 || length[chain] >= cycles) begin
                $display("ERROR chain %0d has no usable length %0d", chain, length[chain]);
                errors++;
                continue;
            end
            wrong = mismatches(chain, length[chain], inverted[chain], length[chain]);
            if (wrong == 0) begin
                $display("CHAIN %0d length %0d inverted %0d: %0d bits out as sent",
                         chain, length[chain], inverted[chain], cycles - length[chain]);
            end else begin
                $display("ERROR chain %0d length %0d inverted %0d: %0d of %0d bits wrong, %s",
                         chain, length[chain], inverted[chain], wrong, cycles - length[chain], search(chain));
                errors++;
            end
        end

        if (errors == 0) begin
            $display("SCAN FLUSH PASS");
        end else begin
            $display("SCAN FLUSH FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
