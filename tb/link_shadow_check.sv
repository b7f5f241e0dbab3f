// Link shadow check

`timescale 1ns/1ps

package link_shadow_pkg;

    import tern_dss_bench_pkg::*;

    // Link RAM contents, as its write port left them
    logic [7:0] shadow_next [256];
    bit         shadow_written [256];

    // Counts by port
    int engines_bound = 0;
    int builder_links [2] = '{0, 0};
    int head_links [2] = '{0, 0};
    int express_links [2] = '{0, 0};
    int head_unfollowed [2] = '{0, 0};
    int head_stale [2] = '{0, 0};
    int long_frames [2] = '{0, 0};
    int mismatches = 0;

    // Compare one followed link with the shadow
    function automatic bit link_matches(int port, string source, logic [7:0] from_cell, logic [7:0] to_cell);
        if (!shadow_written[from_cell]) begin
            mismatches++;
            fail($sformatf("link check: port %0d %s follows cell %0d to %0d, but the link RAM entry of cell %0d was never written",
                           port, source, from_cell, to_cell, from_cell));
            return 0;
        end
        if (shadow_next[from_cell] !== to_cell) begin
            mismatches++;
            fail($sformatf("link check: port %0d %s follows cell %0d to %0d, but the link RAM holds %0d",
                           port, source, from_cell, to_cell, shadow_next[from_cell]));
            return 0;
        end
        return 1;
    endfunction

    // Print the counts at the end of a run
    function automatic void report();
        if (engines_bound != 2) begin
            fail($sformatf("link check: bound to %0d fragment engines instead of 2", engines_bound));
            return;
        end
        note($sformatf("link check: %0d frames of two cells or more started",
                       long_frames[0] + long_frames[1]));
        note($sformatf("link check: %0d links followed, %0d mismatches (port 0: %0d builder, %0d head, %0d express; port 1: %0d builder, %0d head, %0d express)",
                       builder_links[0] + head_links[0] + express_links[0]
                       + builder_links[1] + head_links[1] + express_links[1],
                       mismatches, builder_links[0], head_links[0], express_links[0],
                       builder_links[1], head_links[1], express_links[1]));
        note($sformatf("link check: %0d head links taken and never followed, %0d of them stale at the take",
                       head_unfollowed[0] + head_unfollowed[1], head_stale[0] + head_stale[1]));
    endfunction

endpackage

// Shadow of the link RAM, bound into the cell list
module link_shadow_writer (
    input  logic       clk,
    input  logic       link_enable,
    input  logic       link_write,
    input  logic [7:0] link_address,
    input  logic [7:0] link_data_in
);

    import link_shadow_pkg::*;

    // Mirror every write that reaches the RAM
    always @(posedge clk) begin
        if (link_enable && link_write) begin
            shadow_next[link_address] <= link_data_in;
            shadow_written[link_address] <= 1'b1;
        end
    end

    // Report after the bench's verdict, which a mismatch has already turned to a failure
    final begin
        report();
    end

endmodule

// Followed links of one fragment engine, bound into it
module link_follow_check (
    input  logic        clk,
    input  logic        reset,
    input  logic        port,

    // Builders at a push
    input  logic        push,
    input  logic        push_builder,
    input  logic [7:0]  builder_cell [2],
    input  logic [7:0]  builder_next [2],
    input  logic [6:0]  builder_index [2],
    input  logic        builder_held [2],
    input  logic [1:0]  builder_after_valid,
    input  logic [6:0]  fragment_start [2],
    input  logic [3:0]  fragment_reads [2],
    input  logic [11:0] fragment_length [2],
    input  logic [7:0]  push_link,

    // Head links from the scheduler
    input  logic [1:0]  head_link_builder,
    input  logic [1:0]  link_return_builder,
    input  logic [7:0]  head_link_cell,
    input  logic [7:0]  engine_link_next,

    // Express read stream
    input  logic        choice_go,
    input  logic        choose_express,
    input  logic [11:0] express_offer_length,
    input  logic        choice_early,
    input  logic        choice_normal,
    input  logic        tail_holds,
    input  logic        select_active,
    input  logic        select_express,
    input  logic [7:0]  select_cell,
    input  logic [3:0]  select_order,
    input  logic [7:0]  select_index,
    input  logic [1:0]  issued_stream,
    input  logic        continue_first,
    input  logic        continue_first_pad,
    input  logic [7:0]  continue_first_cell,
    input  logic        continue_second,
    input  logic        continue_second_pad,
    input  logic [7:0]  continue_second_cell
);

    import link_shadow_pkg::*;

    initial begin
        engines_bound++;
    end

    // Wait for the first reset, as the RTL's own checks do
    bit reset_seen = 0;

    always @(posedge clk) begin
        if (reset) begin
            reset_seen <= 1;
        end
    end

    // Head link that each builder took, until its after register is replaced
    bit       taken [2] = '{0, 0};
    bit       taken_stale [2] = '{0, 0};
    bit [7:0] taken_cell [2];

    // Last express link checked
    bit       express_checked = 0;
    bit [7:0] express_from;
    bit [7:0] express_to;

    always @(posedge clk) begin
        if (reset || !reset_seen) begin
            taken <= '{0, 0};
            express_checked <= 0;
        end else begin
            check_push();
            track_heads();
            check_express();
        end
    end

    // Check the next register of a pushed fragment that reads into the next cell
    // A frame of more than 2,040 bytes wraps the index, so the cell orders wrap with it, as
    // in the builder.
    task automatic check_push();
        int         builder;
        logic [3:0] cell_order;
        logic [6:0] last_word;
        bit         head_taken;
        logic [7:0] head_cell;
        bit         stale;

        if (!push) begin
            return;
        end
        builder = int'(push_builder);
        if (builder_index[builder] == 7'd0 && !builder_held[builder]) begin
            cell_order = 4'd0;
            long_frames[port] += int'(fragment_length[builder] > 12'd128);
        end else begin
            cell_order = 4'((builder_index[builder] - 7'd1) >> 3);
        end
        last_word = fragment_start[builder] + 7'(fragment_reads[builder]) - 7'd1;
        if (fragment_reads[builder] != 4'd0 && last_word[6:3] != cell_order) begin
            if (link_matches(int'(port), $sformatf("builder %0d", builder), builder_cell[builder],
                             builder_next[builder])) begin
                builder_links[port]++;
            end
        end

        // Check the head link that the builder hands on with its push
        // Only a frame of two cells or more goes past its head cell. The link of a one-cell
        // frame at the tail of its queue is rewritten by the next enqueue, so it may be stale.
        head_taken = head_link_builder[builder] | (taken[builder] & builder_after_valid[builder]);
        if (!head_taken) begin
            return;
        end
        head_cell = head_link_builder[builder] ? head_link_cell : taken_cell[builder];
        stale = head_link_builder[builder] ? (shadow_next[head_link_cell] !== engine_link_next)
                                           : taken_stale[builder];
        if (fragment_length[builder] > 12'd128) begin
            if (link_matches(int'(port), $sformatf("head link of builder %0d", builder), head_cell, push_link)) begin
                head_links[port]++;
            end
        end else begin
            head_unfollowed[port]++;
            head_stale[port] += int'(stale);
        end
    endtask

    // Note each head link taken, and forget it when a read or a new target replaces it
    task automatic track_heads();
        for (int builder = 0; builder < 2; builder++) begin
            if (head_link_builder[builder]) begin
                taken[builder] <= 1;
                taken_cell[builder] <= head_link_cell;
                taken_stale[builder] <= (shadow_next[head_link_cell] !== engine_link_next);
            end else if (link_return_builder[builder] || !builder_after_valid[builder]
                         || (push && int'(push_builder) == builder)) begin
                taken[builder] <= 0;
            end
        end
    endtask

    // Check each express read that the stream selects in the frame's next cell
    // A read select that waits for its grant is chosen again, so each link is counted once.
    task automatic check_express();
        logic [7:0] word;
        bit         from_stream;
        bit         checked;
        logic [7:0] from;
        logic [7:0] to;

        checked = express_checked;
        from = express_from;
        to = express_to;
        from_stream = ~choice_normal & ~tail_holds & select_active & select_express;
        if (from_stream) begin
            word = select_index + 8'(issued_stream);
            if (continue_first && !continue_first_pad && word[6:3] != select_order) begin
                check_express_link(continue_first_cell, checked, from, to);
            end
            word = word + 8'd1;
            if (!choice_early && continue_second && !continue_second_pad && word[6:3] != select_order) begin
                check_express_link(continue_second_cell, checked, from, to);
            end
        end
        express_checked <= checked & ~choice_go;
        long_frames[port] += int'(choice_go && choose_express && express_offer_length > 12'd128);
        express_from <= from;
        express_to <= to;
    endtask

    task automatic check_express_link(logic [7:0] next_cell, inout bit checked, inout logic [7:0] from_cell,
                                      inout logic [7:0] to_cell);
        if (checked && from_cell == select_cell && to_cell == next_cell) begin
            return;
        end
        checked = 1;
        from_cell = select_cell;
        to_cell = next_cell;
        if (link_matches(int'(port), "express stream", select_cell, next_cell)) begin
            express_links[port]++;
        end
    endtask

endmodule

bind cell_list link_shadow_writer u_link_shadow_writer (
    .clk          (clk),
    .link_enable  (link_enable),
    .link_write   (link_write),
    .link_address (link_address),
    .link_data_in (link_data_in)
);

bind fragment_engine link_follow_check u_link_follow_check (
    .clk                  (clk),
    .reset                (reset),
    .port                 (PORT),
    .push                 (push),
    .push_builder         (push_builder),
    .builder_cell         (builder_cell),
    .builder_next         (builder_next),
    .builder_index        (builder_index),
    .builder_held         (builder_held),
    .builder_after_valid  (builder_after_valid),
    .fragment_start       (fragment_start),
    .fragment_reads       (fragment_reads),
    .fragment_length      (fragment_length),
    .push_link            (push_link),
    .head_link_builder    (head_link_builder),
    .link_return_builder  (link_return_builder),
    .head_link_cell       (head_link_cell),
    .engine_link_next     (engine_link_next),
    .choice_go            (choice_go),
    .choose_express       (choose_express),
    .express_offer_length (express_offer_length),
    .choice_early         (choice_early),
    .choice_normal        (choice_normal),
    .tail_holds           (tail_holds),
    .select_active        (select_active),
    .select_express       (select_express),
    .select_cell          (select_cell),
    .select_order         (select_order),
    .select_index         (select_index),
    .issued_stream        (issued_stream),
    .continue_first       (continue_first),
    .continue_first_pad   (continue_first_pad),
    .continue_first_cell  (continue_first_cell),
    .continue_second      (continue_second),
    .continue_second_pad  (continue_second_pad),
    .continue_second_cell (continue_second_cell)
);
