// Packet buffer banks

module packet_buffer (
    input  logic                  clk,
    input  logic                  reset,
    input  logic                  scan_en,

    // Write port
    input  logic                  write_valid,
    input  logic [7:0]            write_cell,
    input  logic [2:0]            write_word,
    input  logic [127:0]          write_data,
    input  logic                  write_express,
    input  logic [6:0]            write_index,
    output logic                  write_ready,
    output logic [7:0]            express_written,

    // Engine read ports
    input  logic [1:0]            read_valid,
    input  logic [1:0][7:0]       read_cell,
    input  logic [1:0][2:0]       read_bank,
    input  logic [1:0][7:0]       read_bank_hot,
    input  logic [1:0]            read_continues,
    input  logic [1:0]            read_urgent,
    input  logic [1:0]            read_pad,
    input  logic [1:0]            read_second_valid,
    input  logic [1:0][7:0]       read_second_cell,
    input  logic [1:0][2:0]       read_second_bank,
    input  logic [1:0][7:0]       read_second_bank_hot,
    output logic [1:0]            read_grant,
    output logic [1:0]            read_second_grant,
    output logic [1:0]            read_data_valid,
    output logic [1:0][127:0]     read_data,
    output logic [1:0]            read_second_data_valid,
    output logic [1:0][127:0]     read_second_data
);

    localparam int Slots = 8;
    localparam int Banks = 8;
    localparam int Pairs = Slots * (Slots - 1) / 2;

    // Bit of the slot age triangle for slots first < second
    function automatic int pair_bit(input int first, input int second);
        return first * (2 * Slots - first - 1) / 2 + second - first - 1;
    endfunction

    // Queue slots
    logic [Slots-1:0]        slot_valid;
    logic [Slots-1:0]        slot_express;
    logic [Slots-1:0]        slot_older;
    logic [Slots-1:0][7:0]   slot_cell;
    logic [Slots-1:0][2:0]   slot_word;
    logic [Slots-1:0][6:0]   slot_index;
    logic [Slots-1:0][127:0] slot_data;
    logic [Pairs-1:0]        slot_age;

    // Arbitration state
    logic       start_turn;
    logic       second_turn;

    // Express progress
    logic [7:0] express_entered;

    // Bank ports
    logic [Banks-1:0]            bank_enable;
    logic [Banks-1:0]            bank_write;
    logic [Banks-1:0][7:0]       bank_address;
    logic [Banks-1:0][127:0]     bank_read_data;

    // Take primary requests from the one-hot banks
    logic [1:0][Banks-1:0] primary_request;
    logic [Banks-1:0]      bank_primary;

    always_comb begin
        for (int e = 0; e < 2; e++) begin
            primary_request[e] = read_bank_hot[e] & {Banks{read_valid[e]}};
        end
    end

    // Take bank use from the requests, because every primary request wins its bank for one engine or the other
    assign bank_primary = primary_request[0] | primary_request[1];

    // Rank the two primaries
    // An engine with two words or fewer ahead of its aligner outranks one with more, because a read
    // that waits a cycle behind three words or more still reaches the aligner in time.
    logic primary_conflict;
    logic equal_need;
    logic equal_rank;
    logic primary_winner;

    assign primary_conflict = |(primary_request[0] & primary_request[1]);
    assign equal_need = read_urgent[0] == read_urgent[1];
    assign equal_rank = read_continues[0] == read_continues[1];

    always_comb begin
        if (!equal_need) begin
            primary_winner = read_urgent[1];
        end else if (!equal_rank) begin
            primary_winner = read_continues[1];
        end else begin
            primary_winner = start_turn;
        end
    end

    // Grant primaries
    assign read_grant[0] = read_valid[0] & ~reset & ~(primary_conflict & primary_winner);
    assign read_grant[1] = read_valid[1] & ~reset & ~(primary_conflict & ~primary_winner);

    // Order slots by age
    logic [Slots-1:0][Slots-1:0] slot_ahead;

    always_comb begin
        for (int s = 0; s < Slots; s++) begin
            for (int t = 0; t < Slots; t++) begin
                if (t < s) begin
                    slot_ahead[s][t] = slot_age[pair_bit(t, s)];
                end else if (t > s) begin
                    slot_ahead[s][t] = ~slot_age[pair_bit(s, t)];
                end else begin
                    slot_ahead[s][t] = 1'b0;
                end
            end
        end
    end

    // Decode slot banks
    logic [Slots-1:0][Banks-1:0] slot_bank;
    logic [Slots-1:0][Slots-1:0] same_bank;
    logic [Banks-1:0]            queued_bank;

    always_comb begin
        queued_bank = '0;
        for (int s = 0; s < Slots; s++) begin
            slot_bank[s] = '0;
            slot_bank[s][slot_word[s]] = 1'b1;
            queued_bank = queued_bank | (slot_bank[s] & {Banks{slot_valid[s]}});
            for (int t = 0; t < Slots; t++) begin
                same_bank[s][t] = slot_word[s] == slot_word[t];
            end
        end
    end

    // Decode the arriving word
    logic [Banks-1:0] incoming_bank;
    logic             write_accept;

    always_comb begin
        incoming_bank = '0;
        incoming_bank[write_word] = 1'b1;
    end

    assign write_accept = write_valid & write_ready;

    // Drive this cycle's write from the choice register
    // The write was chosen in the previous cycle. Without a queued word chosen, the write port takes
    // the arriving word at once unless an older word for its bank is still queued. An express frame's
    // word 0 also goes ahead of a chosen word, which stays queued, because the express pending flag
    // waits for its write. The bank 0 flag is registered to keep the slot decode off the bank pins.
    logic               write_pending;
    logic               write_first;
    logic [Slots-1:0]   write_slot;
    logic [Banks-1:0]   write_bank;
    logic               bank_first_queued;
    logic               express_now;
    logic               incoming_now;
    logic [7:0]         write_chosen_cell;
    logic [127:0]       write_chosen_data;
    logic [Banks-1:0]   write_bank_now;
    logic [7:0]         write_bus_cell;
    logic [127:0]       write_bus_data;

    // Leave the bank of a needy engine's second read to it, and queue an arriving preemptible word instead
    // Such a second read makes up a lost cycle, and the words of a frame that arrives one bank ahead of it
    // would otherwise take its bank cycle after cycle. Express words are written at once.
    logic [Banks-1:0] second_needed;

    assign second_needed = (read_second_bank_hot[0] & {Banks{read_second_valid[0] & read_urgent[0]}})
                         | (read_second_bank_hot[1] & {Banks{read_second_valid[1] & read_urgent[1]}});

    assign express_now = write_pending & write_valid & write_ready & write_express & (write_index == 7'd0)
                       & ~bank_first_queued;
    assign incoming_now = ~write_pending | express_now;
    assign write_bank_now = incoming_now
                          ? (incoming_bank & {Banks{write_accept}} & ~queued_bank & ~(second_needed & {Banks{~write_express}}))
                          : write_bank;
    assign write_bus_cell = incoming_now ? write_cell : write_chosen_cell;
    assign write_bus_data = incoming_now ? write_data : write_chosen_data;

    // Cancel the write on a bank that a primary read takes
    // Reads win their bank, so a primary request of this cycle only cancels the write. The word stays
    // queued and is chosen again.
    logic [Banks-1:0] bank_written;
    logic             write_done;
    logic [Slots-1:0] slot_written;
    logic             incoming_write;
    logic             incoming_store;

    assign bank_written = write_bank_now & ~bank_primary;
    assign write_done = |bank_written;
    assign slot_written = write_slot & {Slots{~incoming_now & write_done}};
    assign incoming_write = incoming_now & write_done;
    assign incoming_store = write_accept & ~incoming_write;

    // Predict the banks of next cycle's primary reads
    // A stream walks the banks in order, so an engine that asks now will ask one bank on in the next
    // cycle, and one that paused for a cycle resumes where it stopped. A wrong guess costs a cancelled
    // write.
    logic [1:0]            last_request;
    logic [1:0]            earlier_request;
    logic [1:0][2:0]       stream_bank;
    logic [1:0][Banks-1:0] engine_predicted;
    logic [Banks-1:0]      bank_predicted;

    always_comb begin
        for (int e = 0; e < 2; e++) begin
            engine_predicted[e] = '0;
            if (last_request[e]) begin
                engine_predicted[e][stream_bank[e] + 3'd1] = 1'b1;
            end
            if (~last_request[e] & earlier_request[e]) begin
                engine_predicted[e][stream_bank[e]] = 1'b1;
            end
        end
    end

    assign bank_predicted = engine_predicted[0] | engine_predicted[1];

    // Drop the prediction for a bank whose expected read did not come
    // A pair of engines with a fixed phase can be expected in a bank that neither reads, cycle after
    // cycle, and a queued word for it would never be chosen. Once an engine's expected bank goes unread
    // while a word for it waits, the bank's prediction is ignored until a word is written to it.
    // An engine that asks for the bank just below its expected one is late, not wrong, and lifts
    // nothing. An engine that reads one cycle in two is expected a bank ahead of every read, and a
    // lift there lets the writes fall in step with its reads, each write cancelled.
    logic [1:0][Banks-1:0] engine_expected_now;
    logic [Banks-1:0]      expectation_missed;
    logic [Banks-1:0]      prediction_lifted;
    logic [Banks-1:0]      bank_expected;

    always_comb begin
        expectation_missed = '0;
        for (int e = 0; e < 2; e++) begin
            expectation_missed = expectation_missed | (engine_expected_now[e] & ~bank_primary
                                                       & ~{primary_request[e][Banks-2:0], primary_request[e][Banks-1]});
        end
    end

    assign bank_expected = bank_predicted & ~prediction_lifted;

    always_ff @(posedge clk) begin
        if (reset) begin
            engine_expected_now <= '0;
            prediction_lifted <= '0;
        end else begin
            engine_expected_now <= engine_predicted;
            prediction_lifted <= queued_bank & ((prediction_lifted & ~bank_written) | expectation_missed);
        end
    end

    // Keep next cycle's write off expected banks and off the bank written now
    logic [Banks-1:0] bank_blocked;

    assign bank_blocked = bank_expected | (write_bank & {Banks{write_pending}});

    // Find the oldest slot of each bank
    logic [Slots-1:0] candidate;

    always_comb begin
        for (int s = 0; s < Slots; s++) begin
            candidate[s] = slot_valid[s] & ~|(slot_valid & same_bank[s] & slot_ahead[s]);
        end
    end

    // Pick the oldest slot whose bank is open next cycle
    logic [Slots-1:0] eligible;
    logic [Slots-1:0] write_pick;
    logic             any_eligible;

    always_comb begin
        for (int s = 0; s < Slots; s++) begin
            eligible[s] = candidate[s] & ~|(slot_bank[s] & bank_blocked);
        end
        for (int s = 0; s < Slots; s++) begin
            write_pick[s] = eligible[s] & ~|(eligible & slot_ahead[s]);
        end
    end

    assign any_eligible = |eligible;

    // Retry a cancelled write when its bank looks open next cycle and no older word can go
    logic [Slots-1:0] slot_before_write;
    logic             write_retry;

    always_comb begin
        slot_before_write = '0;
        for (int s = 0; s < Slots; s++) begin
            slot_before_write = slot_before_write | (slot_ahead[s] & {Slots{write_slot[s]}});
        end
    end

    assign write_retry = write_pending & (express_now | ~write_done)
                       & (write_first | (~|(write_bank & bank_expected) & ~|(eligible & slot_before_write)));

    // Pick the arriving word when it is stored and no slot can go
    logic incoming_pick;

    assign incoming_pick = incoming_store & ~any_eligible & ~|(incoming_bank & (bank_blocked | queued_bank));

    // Choose an express frame's word 0 ahead of every other word, and retry it whatever the predicted
    // reads, because the express pending flag waits for its write. Words of earlier express frames go
    // first, oldest first, because the written count stays at zero until they are written. Only the
    // current frame's word 0 is marked express with index 0, and each of these words waits behind an
    // older word for its bank as any word does.
    logic [Slots-1:0] express_lead;
    logic [Slots-1:0] express_pick;
    logic             express_slot_pick;
    logic             express_incoming_pick;
    logic             express_pick_any;

    always_comb begin
        for (int s = 0; s < Slots; s++) begin
            express_lead[s] = candidate[s] & (slot_older[s] | (slot_express[s] & (slot_index[s] == 7'd0)))
                            & ~|(slot_bank[s] & write_bank & {Banks{write_pending}});
        end
        for (int s = 0; s < Slots; s++) begin
            express_pick[s] = express_lead[s] & ~|(express_lead & slot_ahead[s]);
        end
    end

    assign express_slot_pick = |express_pick;
    assign express_incoming_pick = incoming_store & write_express & (write_index == 7'd0) & ~queued_bank[0]
                                 & ~(write_pending & write_bank[0]);
    assign express_pick_any = (express_slot_pick | express_incoming_pick) & ~(write_retry & write_first);

    // Choose the slot for an arriving word
    logic [Slots-1:0] free_slot;

    always_comb begin
        for (int s = 0; s < Slots; s++) begin
            free_slot[s] = ~slot_valid[s];
            for (int t = 0; t < s; t++) begin
                free_slot[s] = free_slot[s] & slot_valid[t];
            end
        end
    end

    // Register next cycle's write
    logic             write_load;
    logic [Slots-1:0] pick_slot;
    logic [Banks-1:0] pick_bank;
    logic [7:0]       pick_cell;
    logic [127:0]     pick_data;

    logic             write_keep;
    logic             pick_from_slot;
    logic [Slots-1:0] pick_chosen;

    assign write_keep = write_retry & ~express_pick_any;
    assign write_load = express_pick_any | (~write_retry & (any_eligible | incoming_pick));
    assign pick_from_slot = express_slot_pick | (~express_incoming_pick & any_eligible);
    assign pick_chosen = express_slot_pick ? express_pick : write_pick;

    always_comb begin
        if (pick_from_slot) begin
            pick_slot = pick_chosen;
            pick_bank = '0;
            pick_cell = '0;
            pick_data = '0;
            for (int s = 0; s < Slots; s++) begin
                pick_bank = pick_bank | (slot_bank[s] & {Banks{pick_chosen[s]}});
                pick_cell = pick_cell | (slot_cell[s] & {8{pick_chosen[s]}});
                pick_data = pick_data | (slot_data[s] & {128{pick_chosen[s]}});
            end
        end else begin
            pick_slot = free_slot;
            pick_bank = incoming_bank;
            pick_cell = write_cell;
            pick_data = write_data;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            write_pending <= 1'b0;
            write_first <= 1'b0;
            write_slot <= '0;
            write_bank <= '0;
        end else begin
            write_pending <= write_keep | write_load;
            if (~write_keep) begin
                write_first <= express_pick_any;
                write_slot <= pick_slot;
                write_bank <= pick_bank;
            end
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
        write_chosen_cell <= pick_cell;
        write_chosen_data <= pick_data;
    end

    // Issue each engine's first slot, a granted primary or a padding word
    logic [1:0] first_issued;

    assign first_issued[0] = (read_valid[0] | read_pad[0]) & ~reset & ~(primary_conflict & primary_winner);
    assign first_issued[1] = (read_valid[1] | read_pad[1]) & ~reset & ~(primary_conflict & ~primary_winner);

    // Grant second reads in the banks left over, and only behind an issued first slot, so that data returns in
    // stream order
    // The primary grants are the latest inputs here and go in last, because the engines' choices wait for both grants.
    logic [1:0][Banks-1:0] second_wanted;
    logic [1:0]            second_free;
    logic                  second_same;
    logic                  second_conflict;

    always_comb begin
        for (int e = 0; e < 2; e++) begin
            second_wanted[e] = read_second_bank_hot[e] & {Banks{read_second_valid[e]}};
            second_free[e] = |(second_wanted[e] & ~bank_primary & ~write_bank_now);
        end
    end

    assign second_same = second_free[0] & second_free[1] & |(read_second_bank_hot[0] & read_second_bank_hot[1]);
    assign second_conflict = second_same & first_issued[0] & first_issued[1];
    assign read_second_grant[0] = first_issued[0] & second_free[0] & ~(second_same & first_issued[1] & second_turn);
    assign read_second_grant[1] = first_issued[1] & second_free[1] & ~(second_same & first_issued[0] & ~second_turn);

    // Drive the bank ports
    logic [1:0][Banks-1:0] primary_at;
    logic [1:0][Banks-1:0] second_at;

    // Settle each bank's conflict from the decoded requests, so that the bank pins wait for no engine's grant
    // A second read still needs its own first slot issued, and that goes in last.
    logic [Banks-1:0] bank_open;

    always_comb begin
        for (int w = 0; w < Banks; w++) begin
            primary_at[0][w] = primary_request[0][w] & ~reset & ~(primary_request[1][w] & primary_winner);
            primary_at[1][w] = primary_request[1][w] & ~reset & ~(primary_request[0][w] & ~primary_winner);
            bank_open[w] = ~bank_primary[w] & ~write_bank_now[w];
            second_at[0][w] = second_wanted[0][w] & bank_open[w] & ~(second_wanted[1][w] & first_issued[1] & second_turn)
                            & first_issued[0];
            second_at[1][w] = second_wanted[1][w] & bank_open[w] & ~(second_wanted[0][w] & first_issued[0] & ~second_turn)
                            & first_issued[1];
        end
        for (int w = 0; w < Banks; w++) begin
            bank_enable[w] = primary_at[0][w] | primary_at[1][w] | second_at[0][w] | second_at[1][w] | bank_written[w];
            bank_write[w] = bank_written[w];
            bank_address[w] = (read_cell[0] & {8{primary_at[0][w]}})
                            | (read_cell[1] & {8{primary_at[1][w]}})
                            | (read_second_cell[0] & {8{second_at[0][w]}})
                            | (read_second_cell[1] & {8{second_at[1][w]}})
                            | (write_bus_cell & {8{bank_written[w]}});
        end
    end

    // Note the first reset
    // Starts at zero so that the check waits for the domain reset when a simulation starts from
    // random state. Only the check reads it; synthesis removes both.
    /* verilator lint_off PROCASSINIT */
    logic reset_seen_q = 1'b0;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge clk) begin
        if (reset) begin
            reset_seen_q <= 1'b1;
        end
    end

    // Check the one-hot banks against the bank numbers, and the bank 0 flag against the queue
    always_ff @(posedge clk) begin
        if (!reset && reset_seen_q) begin
            for (int e = 0; e < 2; e++) begin
                assert (read_bank_hot[e] == (8'b1 << read_bank[e]));
                assert (read_second_bank_hot[e] == (8'b1 << read_second_bank[e]));
            end
            assert (bank_first_queued == queued_bank[0]);
        end
    end

    // Track runs and turns
    always_ff @(posedge clk) begin
        if (reset) begin
            start_turn <= 1'b0;
            second_turn <= 1'b0;
        end else begin
            // Give the next tie to the engine that lost a conflict of any rank, so that no read loses
            // two in a row to one that starts again in the same bank
            if (primary_conflict) begin
                start_turn <= ~primary_winner;
            end
            if (second_conflict) begin
                second_turn <= ~second_turn;
            end
        end
    end

    // Follow each engine's place in its stream
    always_ff @(posedge clk) begin
        if (reset) begin
            last_request <= '0;
            earlier_request <= '0;
            stream_bank <= '0;
        end else begin
            last_request <= read_valid;
            earlier_request <= last_request;
            for (int e = 0; e < 2; e++) begin
                if (read_grant[e]) begin
                    stream_bank[e] <= read_bank[e] + 3'd1 + 3'(read_second_grant[e]);
                end else if (read_valid[e]) begin
                    stream_bank[e] <= read_bank[e];
                end
            end
        end
    end

    // Update slot state
    logic [Slots-1:0] slot_valid_next;
    logic             new_express_frame;

    assign new_express_frame = write_accept & write_express & (write_index == 7'd0);
    assign slot_valid_next = (slot_valid & ~slot_written) | (free_slot & {Slots{incoming_store}});

    // Note a queued word for bank 0 in the next cycle
    logic [Slots-1:0] slot_first_bank_next;

    always_comb begin
        for (int s = 0; s < Slots; s++) begin
            slot_first_bank_next[s] = (incoming_store & free_slot[s]) ? (write_word == 3'd0) : slot_bank[s][0];
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            slot_valid <= '0;
            slot_express <= '0;
            slot_older <= '0;
            slot_age <= '0;
            write_ready <= 1'b0;
            bank_first_queued <= 1'b0;
        end else begin
            slot_valid <= slot_valid_next;
            write_ready <= ~&slot_valid_next;
            bank_first_queued <= |(slot_valid_next & slot_first_bank_next);
            for (int s = 0; s < Slots; s++) begin
                if (incoming_store & free_slot[s]) begin
                    slot_express[s] <= write_express;
                    slot_older[s] <= 1'b0;
                end else if (new_express_frame) begin
                    slot_express[s] <= 1'b0;
                    slot_older[s] <= slot_older[s] | slot_express[s];
                end
            end

            // Queue a stored word behind every other slot
            for (int s = 0; s < Slots; s++) begin
                if (incoming_store & free_slot[s]) begin
                    for (int t = 0; t < Slots; t++) begin
                        if (t < s) begin
                            slot_age[pair_bit(t, s)] <= 1'b1;
                        end else if (t > s) begin
                            slot_age[pair_bit(s, t)] <= 1'b0;
                        end
                    end
                end
            end
        end
    end

    // Load slot contents
    for (genvar s = 0; s < Slots; s++) begin : g_slot
        logic         slot_clk;
        logic [7:0]   cell_q;
        logic [2:0]   word_q;
        logic [6:0]   index_q;
        logic [127:0] data_q;

        clock_gate u_slot_gate (
            .clk       (clk),
            .enable    (write_accept & free_slot[s]),
            .force_on  (reset),
            .scan_en   (scan_en),
            .gated_clk (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
            cell_q <= write_cell;
            word_q <= write_word;
            index_q <= write_index;
            data_q <= write_data;
        end

        assign slot_cell[s] = cell_q;
        assign slot_word[s] = word_q;
        assign slot_index[s] = index_q;
        assign slot_data[s] = data_q;
    end

    // Find the two oldest express slots
    // Words of one express frame enter in index order, so the oldest one still queued holds the count.
    logic [Slots-1:0] express_slot;
    logic [Slots-1:0] express_first;
    logic [Slots-1:0] express_later;
    logic [Slots-1:0] express_second;
    logic [6:0]       express_first_index;
    logic [6:0]       express_second_index;

    assign express_slot = slot_valid & slot_express;
    assign express_later = express_slot & ~express_first;

    always_comb begin
        for (int s = 0; s < Slots; s++) begin
            express_first[s] = express_slot[s] & ~|(express_slot & slot_ahead[s]);
        end
        for (int s = 0; s < Slots; s++) begin
            express_second[s] = express_later[s] & ~|(express_later & slot_ahead[s]);
        end
        express_first_index = '0;
        express_second_index = '0;
        for (int s = 0; s < Slots; s++) begin
            express_first_index = express_first_index | (slot_index[s] & {7{express_first[s]}});
            express_second_index = express_second_index | (slot_index[s] & {7{express_second[s]}});
        end
    end

    // Count leading express words written
    logic       express_first_held;
    logic       express_second_held;
    logic [7:0] express_entered_next;
    logic [7:0] express_written_next;

    assign express_first_held = |express_first & ~new_express_frame;
    assign express_second_held = |express_second & ~new_express_frame;
    assign express_entered_next = (write_accept & write_express) ? {1'b0, write_index} + 8'd1 : express_entered;

    // Find express words of earlier frames that stay queued
    logic [Slots-1:0] slot_staying;
    logic             older_staying;

    assign slot_staying = slot_valid & ~slot_written;
    assign older_staying = |(slot_staying & (slot_older | (slot_express & {Slots{new_express_frame}})));

    // Hold the count at zero while an earlier express frame has a word queued, so that a count above zero
    // also tells the engines that every earlier express frame is written
    always_comb begin
        if (older_staying) begin
            express_written_next = '0;
        end else if (express_first_held & ~|(express_first & slot_written)) begin
            express_written_next = {1'b0, express_first_index};
        end else if (express_first_held & express_second_held) begin
            express_written_next = {1'b0, express_second_index};
        end else if (incoming_store & write_express) begin
            express_written_next = {1'b0, write_index};
        end else begin
            express_written_next = express_entered_next;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            express_entered <= '0;
            express_written <= '0;
        end else begin
            express_entered <= express_entered_next;
            express_written <= express_written_next;
        end
    end

    // Banks
    sram_256x128 u_bank0 (
        .clk          (clk),
        .chip_enable  (bank_enable[0]),
        .write_enable (bank_write[0]),
        .address      (bank_address[0]),
        .write_data   (write_bus_data),
        .read_data    (bank_read_data[0])
    );

    sram_256x128 u_bank1 (
        .clk          (clk),
        .chip_enable  (bank_enable[1]),
        .write_enable (bank_write[1]),
        .address      (bank_address[1]),
        .write_data   (write_bus_data),
        .read_data    (bank_read_data[1])
    );

    sram_256x128 u_bank2 (
        .clk          (clk),
        .chip_enable  (bank_enable[2]),
        .write_enable (bank_write[2]),
        .address      (bank_address[2]),
        .write_data   (write_bus_data),
        .read_data    (bank_read_data[2])
    );

    sram_256x128 u_bank3 (
        .clk          (clk),
        .chip_enable  (bank_enable[3]),
        .write_enable (bank_write[3]),
        .address      (bank_address[3]),
        .write_data   (write_bus_data),
        .read_data    (bank_read_data[3])
    );

    sram_256x128 u_bank4 (
        .clk          (clk),
        .chip_enable  (bank_enable[4]),
        .write_enable (bank_write[4]),
        .address      (bank_address[4]),
        .write_data   (write_bus_data),
        .read_data    (bank_read_data[4])
    );

    sram_256x128 u_bank5 (
        .clk          (clk),
        .chip_enable  (bank_enable[5]),
        .write_enable (bank_write[5]),
        .address      (bank_address[5]),
        .write_data   (write_bus_data),
        .read_data    (bank_read_data[5])
    );

    sram_256x128 u_bank6 (
        .clk          (clk),
        .chip_enable  (bank_enable[6]),
        .write_enable (bank_write[6]),
        .address      (bank_address[6]),
        .write_data   (write_bus_data),
        .read_data    (bank_read_data[6])
    );

    sram_256x128 u_bank7 (
        .clk          (clk),
        .chip_enable  (bank_enable[7]),
        .write_enable (bank_write[7]),
        .address      (bank_address[7]),
        .write_data   (write_bus_data),
        .read_data    (bank_read_data[7])
    );

    // Register the bank of each read in flight
    logic [1:0][Banks-1:0] primary_select;
    logic [1:0][Banks-1:0] second_select;
    logic [1:0]            primary_pending;
    logic [1:0]            second_pending;

    always_ff @(posedge clk) begin
        if (reset) begin
            primary_pending <= '0;
            second_pending <= '0;
            read_data_valid <= '0;
            read_second_data_valid <= '0;
        end else begin
            primary_pending <= read_grant;
            second_pending <= read_second_grant;
            read_data_valid <= primary_pending;
            read_second_data_valid <= second_pending;
        end
    end

    // Register the cell of each read in flight
    logic [1:0][7:0] primary_cell;
    logic [1:0][7:0] second_cell;

    always_ff @(posedge clk) begin
        primary_select <= primary_at;
        second_select <= second_at;
        primary_cell <= read_cell;
        second_cell <= read_second_cell;
    end

    // Find a queued write to the address of a read in flight
    // A preemptible frame is enqueued once its last word enters the queue, so an engine may read a word
    // that still waits for its bank; the read then takes the queued word. A slot that matches now was
    // queued when the bank was read, because the read kept the bank from the writer in that cycle.
    // The youngest match wins, since a reused cell may still have an older word queued for one bank.
    logic [1:0][Slots-1:0] primary_match;
    logic [1:0][Slots-1:0] second_match;
    logic [1:0][Slots-1:0] primary_latest;
    logic [1:0][Slots-1:0] second_latest;

    always_comb begin
        for (int e = 0; e < 2; e++) begin
            for (int s = 0; s < Slots; s++) begin
                primary_match[e][s] = slot_valid[s] & (slot_cell[s] == primary_cell[e]) & |(slot_bank[s] & primary_select[e]);
                second_match[e][s] = slot_valid[s] & (slot_cell[s] == second_cell[e]) & |(slot_bank[s] & second_select[e]);
            end
            for (int s = 0; s < Slots; s++) begin
                primary_latest[e][s] = primary_match[e][s];
                second_latest[e][s] = second_match[e][s];
                for (int t = 0; t < Slots; t++) begin
                    primary_latest[e][s] = primary_latest[e][s] & ~(primary_match[e][t] & slot_ahead[t][s]);
                    second_latest[e][s] = second_latest[e][s] & ~(second_match[e][t] & slot_ahead[t][s]);
                end
            end
        end
    end

    // Multiplex the banks into the read registers
    for (genvar e = 0; e < 2; e++) begin : g_engine
        logic [127:0] primary_word;
        logic [127:0] second_word;
        logic         primary_clk;
        logic         second_clk;
        logic [127:0] primary_q;
        logic [127:0] second_q;

        always_comb begin
            primary_word = '0;
            second_word = '0;
            if (|primary_match[e]) begin
                for (int s = 0; s < Slots; s++) begin
                    primary_word = primary_word | (slot_data[s] & {128{primary_latest[e][s]}});
                end
            end else begin
                for (int w = 0; w < Banks; w++) begin
                    primary_word = primary_word | (bank_read_data[w] & {128{primary_select[e][w]}});
                end
            end
            if (|second_match[e]) begin
                for (int s = 0; s < Slots; s++) begin
                    second_word = second_word | (slot_data[s] & {128{second_latest[e][s]}});
                end
            end else begin
                for (int w = 0; w < Banks; w++) begin
                    second_word = second_word | (bank_read_data[w] & {128{second_select[e][w]}});
                end
            end
        end

        clock_gate u_primary_gate (
            .clk       (clk),
            .enable    (primary_pending[e]),
            .force_on  (reset),
            .scan_en   (scan_en),
            .gated_clk (primary_clk)
        );

        clock_gate u_second_gate (
            .clk       (clk),
            .enable    (second_pending[e]),
            .force_on  (reset),
            .scan_en   (scan_en),
            .gated_clk (second_clk)
        );

        always_ff @(posedge primary_clk) begin
            primary_q <= primary_word;
        end

        always_ff @(posedge second_clk) begin
            second_q <= second_word;
        end

        assign read_data[e] = primary_q;
        assign read_second_data[e] = second_q;
    end

endmodule
