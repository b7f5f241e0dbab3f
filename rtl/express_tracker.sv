// Express frame tracker

module express_tracker (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,

    // Buffer writes and express status from the burst unit
    input  logic        write_valid,
    input  logic        write_ready,
    input  logic        write_express,
    input  logic [6:0]  write_index,
    input  logic [7:0]  write_cell,
    input  logic [7:0]  express_written,
    input  logic        express_cell_valid,
    input  logic [7:0]  express_cell,
    input  logic        express_end_valid,
    input  logic        express_end_bad,

    // State of the frame being received
    output logic        frame_valid,
    output logic [7:0]  frame_first,
    output logic        frame_start,
    output logic [7:0]  frame_accepted,
    output logic [7:0]  frame_accepted_now,
    output logic [7:0]  frame_written,
    output logic        frame_ended,
    output logic        frame_bad,
    output logic [4:0]  frame_cell_count,
    output logic [7:0]  frame_cells [16],

    // Frame received before the current one, as far as it was written when the current one began
    output logic        previous_valid,
    output logic [7:0]  previous_first,
    output logic [7:0]  previous_written
);

    logic       word_accepted;
    logic       word_first;

    assign word_accepted = write_valid & write_ready & write_express;
    assign word_first = word_accepted & (write_index == 7'd0);
    assign frame_start = word_first;

    // Count the words taken by the packet buffer
    always_comb begin
        frame_accepted_now = frame_accepted;
        if (word_accepted) begin
            frame_accepted_now = {1'b0, write_index} + 8'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            frame_valid <= 1'b0;
            frame_first <= '0;
            frame_accepted <= '0;
            frame_written <= '0;
            frame_ended <= 1'b0;
            frame_bad <= 1'b0;
        end else begin
            frame_accepted <= frame_accepted_now;

            // Follow the written count of this frame only
            if (word_first) begin
                frame_written <= '0;
            end else begin
                frame_written <= express_written;
            end

            if (word_first) begin
                frame_valid <= 1'b1;
                frame_first <= write_cell;
                frame_ended <= 1'b0;
                frame_bad <= 1'b0;
            end else if (express_end_valid) begin
                frame_ended <= 1'b1;
                frame_bad <= express_end_bad;
            end
        end
    end

    // Keep the written count of the frame that a new frame replaces
    always_ff @(posedge clk) begin
        if (reset) begin
            previous_valid <= 1'b0;
            previous_first <= '0;
            previous_written <= '0;
        end else if (word_first) begin
            previous_valid <= frame_valid;
            previous_first <= frame_first;
            previous_written <= frame_written;
        end
    end

    // Record the cells of the frame in order
    logic       cells_clk;
    logic       cells_enable;
    logic [7:0] cells_q [16];

    assign cells_enable = word_first | (express_cell_valid & (frame_cell_count != 5'd16));

    clock_gate u_cells_gate (
        .clk       (clk),
        .enable    (cells_enable),
        .force_on  (reset),
        .scan_en   (scan_en),
        .gated_clk (cells_clk)
    );

    always_ff @(posedge cells_clk) begin
        if (reset) begin
            frame_cell_count <= '0;
            for (int i = 0; i < 16; i++) begin
                cells_q[i] <= '0;
            end
        end else begin
            if (word_first) begin
                frame_cell_count <= 5'd1;
                cells_q[0] <= write_cell;
            end else begin
                frame_cell_count <= frame_cell_count + 5'd1;
                cells_q[frame_cell_count[3:0]] <= express_cell;
            end
        end
    end

    assign frame_cells = cells_q;

endmodule
