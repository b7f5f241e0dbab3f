// AHB-Lite master

`timescale 1ns/1ps

module ahb_master (
    input  logic        hclk,
    output logic        hsel,
    output logic [15:0] haddr,
    output logic [1:0]  htrans,
    output logic        hwrite,
    output logic [2:0]  hsize,
    output logic [2:0]  hburst,
    output logic [3:0]  hprot,
    output logic [31:0] hwdata,
    input  logic        hreadyout,
    input  logic        hresp,
    input  logic [31:0] hrdata
);

    import tern_dss_bench_pkg::*;

    localparam logic [1:0] TRANS_IDLE = 2'b00;
    localparam logic [1:0] TRANS_NONSEQ = 2'b10;
    localparam int TIMEOUT_CYCLES = 400;

    int transfers;
    int wait_states;

    initial begin
        hsel = 0;
        haddr = '0;
        htrans = TRANS_IDLE;
        hwrite = 0;
        hsize = 3'd2;
        hburst = '0;
        hprot = 4'h3;
        hwdata = '0;
        transfers = 0;
        wait_states = 0;
    end

    // Step off the clock edge before driving the bus. Verilator commits the
    // nonblocking assignments of a resumed task before the clocked blocks of the
    // same edge run, so a drive at the edge would be seen one cycle early.
    task automatic leave_edge();
        #(0.1);
    endtask

    // Put an address phase on the bus now
    task automatic drive_address(input bit write, input logic [15:0] address, input logic [2:0] size);
        leave_edge();
        hsel <= 1;
        haddr <= address;
        htrans <= TRANS_NONSEQ;
        hwrite <= write;
        hsize <= size;
        hburst <= '0;
    endtask

    // Leave the bus idle
    task automatic drive_idle();
        leave_edge();
        hsel <= 0;
        htrans <= TRANS_IDLE;
        hwrite <= 0;
    endtask

    // Put write data on the bus now
    task automatic drive_data(input logic [31:0] value);
        leave_edge();
        hwdata <= value;
    endtask

    // Wait for an edge with hready high
    task automatic wait_ready(output bit timed_out, output int waited);
        waited = 0;
        timed_out = 0;
        do begin
            @(posedge hclk);
            waited++;
        end while (!hreadyout && waited < TIMEOUT_CYCLES);
        if (!hreadyout) begin
            timed_out = 1;
        end
    endtask

    // Run one transfer from its address phase to the end of its data phase
    task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] write_data,
                            input logic [2:0] size, output logic [31:0] read_data, output bit error);
        bit timed_out;
        int waited;
        drive_address(write, address, size);
        wait_ready(timed_out, waited);
        drive_idle();
        drive_data(write_data);
        if (!timed_out) begin
            wait_ready(timed_out, waited);
            wait_states = waited - 1;
        end
        if (timed_out) begin
            fail($sformatf("AHB transfer to %h never completed", address));
        end
        read_data = hrdata;
        error = hresp;
        transfers++;
    endtask

    // Write one register twice, with the second address phase in the first write's data phase
    task automatic write_pair(input logic [15:0] address, input logic [31:0] first_value,
                              input logic [31:0] second_value);
        bit timed_out;
        int waited;
        drive_address(1, address, 3'd2);
        wait_ready(timed_out, waited);
        if (!timed_out) begin
            drive_data(first_value);
            drive_address(1, address, 3'd2);
            wait_ready(timed_out, waited);
        end
        if (!timed_out && hresp) begin
            fail($sformatf("first of two AHB writes to %h got ERROR", address));
        end
        if (!timed_out) begin
            drive_idle();
            drive_data(second_value);
            wait_ready(timed_out, waited);
        end
        if (timed_out) begin
            fail($sformatf("two AHB writes to %h never completed", address));
        end else if (hresp) begin
            fail($sformatf("second of two AHB writes to %h got ERROR", address));
        end
        transfers += 2;
    endtask

    // Write a register and expect OKAY
    task automatic write(input logic [15:0] address, input logic [31:0] value);
        logic [31:0] unused;
        bit error;
        transfer(1, address, value, 3'd2, unused, error);
        if (error) begin
            fail($sformatf("AHB write to %h got ERROR", address));
        end
    endtask

    // Read a register and expect OKAY
    task automatic read(input logic [15:0] address, output logic [31:0] value);
        bit error;
        transfer(0, address, '0, 3'd2, value, error);
        if (error) begin
            fail($sformatf("AHB read of %h got ERROR", address));
        end
    endtask

    // Read a register and compare it
    task automatic expect_read(input logic [15:0] address, input logic [31:0] wanted, input string name);
        logic [31:0] value;
        read(address, value);
        if (value !== wanted) begin
            fail($sformatf("%s reads %h, expected %h", name, value, wanted));
        end
    endtask

endmodule
