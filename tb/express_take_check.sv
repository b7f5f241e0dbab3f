// Express latency take check

`timescale 1ns/1ps

package express_take_pkg;

    import tern_dss_bench_pkg::*;

    // Cycles of each cell's last word 0 take and bank 0 write
    longint take_cycle [256];
    longint write_cycle [256];

    // Counts by port
    int engines_bound = 0;
    int measured [2] = '{0, 0};
    int waited [2] = '{0, 0};
    int longest_wait [2] = '{0, 0};
    int largest [2] = '{0, 0};
    int mismatches = 0;

    // Print the counts at the end of a run
    function automatic void report();
        if (engines_bound != 2) begin
            fail($sformatf("take check: bound to %0d fragment engines instead of 2", engines_bound));
            return;
        end
        for (int port = 0; port < 2; port++) begin
            note($sformatf("take check: port %0d measured %0d frames, %0d with word 0 written after its take (up to %0d cycles), largest %0d cycles from the take",
                           port, measured[port], waited[port], longest_wait[port], largest[port]));
        end
        note($sformatf("take check: %0d frames measured, %0d with word 0 written after its take, %0d mismatches",
                       measured[0] + measured[1], waited[0] + waited[1], mismatches));
    endfunction

endpackage

// Takes and bank 0 writes of word 0, bound into the packet buffer
module express_take_writer (
    input  logic       clk,
    input  logic       write_valid,
    input  logic       write_ready,
    input  logic       write_express,
    input  logic [6:0] write_index,
    input  logic [7:0] write_cell,
    input  logic       bank_written,
    input  logic [7:0] write_bus_cell
);

    import express_take_pkg::*;

    longint count = 0;

    // Stamp each express word 0 at the write port and every write to bank 0
    always @(posedge clk) begin
        if (write_valid && write_ready && write_express && write_index == 7'd0) begin
            take_cycle[write_cell] = count;
        end
        if (bank_written) begin
            write_cycle[write_bus_cell] = count;
        end
        count++;
    end

    final begin
        report();
    end

endmodule

// Latency of each measured frame, bound into a fragment engine
module express_take_follow (
    input  logic       clk,
    input  logic       reset,
    input  logic       port,
    input  logic [1:0] latency_state,
    input  logic [7:0] latency_count,
    input  logic [7:0] latency_first,
    input  logic       egress_accept,
    input  logic       eg_first,
    input  logic [1:0] egress_side,
    input  logic [7:0] express_latency_max
);

    import tern_dss_bench_pkg::*;
    import express_take_pkg::*;

    initial begin
        engines_bound++;
    end

    // Wait for the first reset, as the RTL's own checks do
    bit reset_seen = 0;
    bit recorded = 0;
    int expected_max = 0;
    longint count = 0;

    always @(posedge clk) begin
        if (reset) begin
            reset_seen = 1;
            recorded = 0;
            expected_max = 0;
        end else if (reset_seen) begin
            // Compare the register with the largest count from the take, one cycle after a record
            if (recorded && int'(express_latency_max) != expected_max) begin
                mismatches++;
                fail($sformatf("take check: EXPRESS_LATENCY%0d holds %0d, but the largest count from the take is %0d",
                               port, express_latency_max, expected_max));
            end
            recorded = 0;

            // Count a frame at its header from the take of its word 0
            if (latency_state == 2'd3 && egress_accept && eg_first && egress_side[1]) begin
                longint span;
                longint wait_cycles;
                span = count - take_cycle[latency_first];
                wait_cycles = write_cycle[latency_first] - take_cycle[latency_first];
                if (span > 255) begin
                    span = 255;
                end
                measured[port]++;
                if (wait_cycles > 0) begin
                    waited[port]++;
                end
                if (int'(wait_cycles) > longest_wait[port]) begin
                    longest_wait[port] = int'(wait_cycles);
                end
                if (int'(span) > largest[port]) begin
                    largest[port] = int'(span);
                end
                if (int'(latency_count) != int'(span)) begin
                    mismatches++;
                    fail($sformatf("take check: port %0d frame at cell %0d counts %0d cycles, %0d from its take (word 0 written %0d cycles after the take)",
                                   port, latency_first, latency_count, span, wait_cycles));
                end
                if (int'(span) > expected_max) begin
                    expected_max = int'(span);
                end
                recorded = 1;
            end
        end
        count++;
    end

endmodule

bind packet_buffer express_take_writer u_express_take_writer (
    .clk            (clk),
    .write_valid    (write_valid),
    .write_ready    (write_ready),
    .write_express  (write_express),
    .write_index    (write_index),
    .write_cell     (write_cell),
    .bank_written   (bank_written[0]),
    .write_bus_cell (write_bus_cell)
);

bind fragment_engine express_take_follow u_express_take_follow (
    .clk                 (clk),
    .reset               (reset),
    .port                (PORT),
    .latency_state       (latency_state),
    .latency_count       (latency_count),
    .latency_first       (latency_first),
    .egress_accept       (egress_accept),
    .eg_first            (eg_first),
    .egress_side         (egress_side),
    .express_latency_max (express_latency_max)
);
