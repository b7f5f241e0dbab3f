// Cell links and free cells

module cell_list (
    input  logic              clk,
    input  logic              reset,
    input  logic              scan_en,

    // Allocation
    output logic              free_valid,
    output logic [7:0]        free_cell,
    input  logic              alloc_take,
    output logic [8:0]        free_count,

    // Frees
    input  logic [1:0]        free_valid_e,
    input  logic [1:0][7:0]   free_cell_e,
    input  logic [1:0]        free_valid_s,
    input  logic [1:0][7:0]   free_cell_s,
    input  logic              drop_free_valid,
    input  logic [7:0]        drop_free_cell,

    // Link writes
    input  logic              link_write_valid,
    input  logic [7:0]        link_write_cell,
    input  logic [7:0]        link_write_next,
    input  logic [1:0]        sched_link_write_valid,
    input  logic [1:0][7:0]   sched_link_write_cell,
    input  logic [1:0][7:0]   sched_link_write_next,
    output logic [1:0]        sched_link_write_ack,

    // Link reads
    input  logic [1:0]        engine_link_read_valid,
    input  logic [1:0][7:0]   engine_link_read_cell,
    output logic [1:0]        engine_link_read_ack,
    output logic [1:0]        engine_link_data_valid,
    output logic [1:0][7:0]   engine_link_next,
    input  logic [1:0]        sched_link_read_valid,
    input  logic [1:0][7:0]   sched_link_read_cell,
    output logic [1:0]        sched_link_read_ack,
    output logic [1:0]        sched_link_data_valid,
    output logic [1:0][7:0]   sched_link_next,

    // Frame information
    input  logic              info_write_valid,
    input  logic [7:0]        info_write_cell,
    input  logic [31:0]       info_write_data,
    input  logic [1:0]        engine_info_read_valid,
    input  logic [1:0][7:0]   engine_info_read_cell,
    output logic [1:0]        engine_info_read_ack,
    output logic [1:0]        engine_info_data_valid,
    output logic [1:0][31:0]  engine_info_data
);

    localparam int Cells = 256;
    localparam int Groups = 16;
    localparam int Sources = 5;
    localparam int Prefetch = 4;

    // Free cell map
    logic [Cells-1:0] free_map;

    // Prefetched cells
    logic [Prefetch-1:0]      prefetch_valid;
    logic [Prefetch-1:0][7:0] prefetch_cell;

    // Register the frees
    logic [Sources-1:0]      release_valid;
    logic [Sources-1:0][7:0] release_cell;
    logic                    release_clk;
    logic                    any_free;

    assign any_free = |free_valid_e | (|free_valid_s) | drop_free_valid;

    clock_gate u_release_gate (
        .clk       (clk),
        .enable    (any_free),
        .force_on  (reset),
        .scan_en   (scan_en),
        .gated_clk (release_clk)
    );

    always_ff @(posedge clk) begin
        if (reset) begin
            release_valid <= '0;
        end else begin
            release_valid <= {drop_free_valid, free_valid_s, free_valid_e};
        end
    end

    always_ff @(posedge release_clk) begin
        release_cell <= {drop_free_cell, free_cell_s, free_cell_e};
    end

    // Accept each free only once and only for a taken cell
    logic [Sources-1:0]        release_fresh;
    logic [Sources-1:0]        release_repeat;
    logic [Sources-1:0][15:0]  release_group;
    logic [Sources-1:0][15:0]  release_offset;
    logic [Cells-1:0]          release_map;

    always_comb begin
        for (int i = 0; i < Sources; i++) begin
            release_repeat[i] = free_map[release_cell[i]];
            for (int k = 0; k < Prefetch; k++) begin
                release_repeat[i] = release_repeat[i] | (prefetch_valid[k] & (prefetch_cell[k] == release_cell[i]));
            end
            for (int j = 0; j < i; j++) begin
                release_repeat[i] = release_repeat[i] | (release_valid[j] & (release_cell[j] == release_cell[i]));
            end
            release_fresh[i] = release_valid[i] & ~release_repeat[i];
        end
    end

    // Decode the accepted frees by group and offset
    always_comb begin
        for (int i = 0; i < Sources; i++) begin
            for (int g = 0; g < Groups; g++) begin
                release_group[i][g] = release_fresh[i] & (release_cell[i][7:4] == 4'(g));
                release_offset[i][g] = release_cell[i][3:0] == 4'(g);
            end
        end
        for (int c = 0; c < Cells; c++) begin
            release_map[c] = 1'b0;
            for (int i = 0; i < Sources; i++) begin
                release_map[c] = release_map[c] | (release_group[i][c / 16] & release_offset[i][c % 16]);
            end
        end
    end

    // Count accepted frees
    logic [2:0] release_count;
    logic [2:0] release_total;

    always_comb begin
        release_count = '0;
        for (int i = 0; i < Sources; i++) begin
            release_count = release_count + {2'b00, release_fresh[i]};
        end
    end

    // Add the frees one cycle late to keep the map lookup out of the counter path
    always_ff @(posedge clk) begin
        if (reset) begin
            release_total <= '0;
        end else begin
            release_total <= release_count;
        end
    end

    // Note the first reset
    // Starts at zero so that the checks wait for the domain reset when a simulation
    // starts from random state. Only the checks read it; synthesis removes both.
    /* verilator lint_off PROCASSINIT */
    logic reset_seen_q = 1'b0;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge clk) begin
        if (reset) begin
            reset_seen_q <= 1'b1;
        end
    end

    // Check for frees of free cells
    always_ff @(posedge clk) begin
        if (!reset && reset_seen_q) begin
            assert ((release_valid & release_repeat) == '0);
        end
    end

    // Select the first group with a free cell
    logic [Groups-1:0] group_free;
    logic [Groups-1:0] group_first;
    logic [Groups-1:0] group_select;
    logic              group_select_valid;

    always_comb begin
        for (int g = 0; g < Groups; g++) begin
            group_free[g] = |free_map[16*g +: 16];
        end
        for (int g = 0; g < Groups; g++) begin
            group_first[g] = group_free[g];
            for (int h = 0; h < g; h++) begin
                group_first[g] = group_first[g] & ~group_free[h];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            group_select_valid <= 1'b0;
            group_select <= '0;
        end else begin
            group_select_valid <= |group_free;
            group_select <= group_first;
        end
    end

    // Find the first free cell of the selected group
    logic [15:0]      group_cells;
    logic [15:0]      cell_first;
    logic [3:0]       group_number;
    logic [3:0]       cell_number;
    logic             found;
    logic [7:0]       found_cell;
    logic [Cells-1:0] found_map;

    always_comb begin
        group_cells = '0;
        group_number = '0;
        for (int g = 0; g < Groups; g++) begin
            group_cells = group_cells | (free_map[16*g +: 16] & {16{group_select[g]}});
            group_number = group_number | (4'(g) & {4{group_select[g]}});
        end
        cell_number = '0;
        for (int b = 0; b < 16; b++) begin
            cell_first[b] = group_cells[b];
            for (int c = 0; c < b; c++) begin
                cell_first[b] = cell_first[b] & ~group_cells[c];
            end
            cell_number = cell_number | (4'(b) & {4{cell_first[b]}});
        end
    end

    // The selected group can have emptied since it was chosen, so a cycle may find nothing
    assign found = group_select_valid & (|group_cells) & ~prefetch_valid[Prefetch-1];
    assign found_cell = {group_number, cell_number};

    always_comb begin
        for (int g = 0; g < Groups; g++) begin
            found_map[16*g +: 16] = cell_first & {16{found & group_select[g]}};
        end
    end

    // Update the free map
    always_ff @(posedge clk) begin
        if (reset) begin
            free_map <= '1;
        end else begin
            free_map <= (free_map & ~found_map) | release_map;
        end
    end

    // Shift the prefetch queue
    logic                     take;
    logic [Prefetch-1:0]      shifted_valid;
    logic [Prefetch-1:0][7:0] shifted_cell;
    logic [Prefetch-1:0]      push_position;
    logic [Prefetch-1:0][7:0] prefetch_cell_next;
    logic                     prefetch_clk;

    assign take = alloc_take & prefetch_valid[0];

    always_comb begin
        for (int k = 0; k < Prefetch; k++) begin
            if (k < Prefetch - 1) begin
                shifted_valid[k] = take ? prefetch_valid[k+1] : prefetch_valid[k];
                shifted_cell[k] = take ? prefetch_cell[k+1] : prefetch_cell[k];
            end else begin
                shifted_valid[k] = ~take & prefetch_valid[k];
                shifted_cell[k] = prefetch_cell[k];
            end
        end
        for (int k = 0; k < Prefetch; k++) begin
            if (k == 0) begin
                push_position[k] = found & ~shifted_valid[k];
            end else begin
                push_position[k] = found & ~shifted_valid[k] & shifted_valid[k-1];
            end
            prefetch_cell_next[k] = push_position[k] ? found_cell : shifted_cell[k];
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            prefetch_valid <= '0;
        end else begin
            prefetch_valid <= shifted_valid | push_position;
        end
    end

    clock_gate u_prefetch_gate (
        .clk       (clk),
        .enable    (take | found),
        .force_on  (reset),
        .scan_en   (scan_en),
        .gated_clk (prefetch_clk)
    );

    always_ff @(posedge prefetch_clk) begin
        prefetch_cell <= prefetch_cell_next;
    end

    assign free_valid = prefetch_valid[0];
    assign free_cell = prefetch_cell[0];

    // Check takes
    always_ff @(posedge clk) begin
        if (!reset && reset_seen_q) begin
            assert (!alloc_take || prefetch_valid[0]);
        end
    end

    // Count free cells
    always_ff @(posedge clk) begin
        if (reset) begin
            free_count <= 9'(Cells);
        end else begin
            free_count <= free_count + {6'b0, release_total} - {8'b0, take};
        end
    end

    // Arbitrate the link RAM
    logic [1:0] sched_write_grant;
    logic       sched_write_turn;
    logic [3:0] link_read_request;
    logic [3:0] link_read_grant;
    logic [1:0] link_read_turn;
    logic       link_write_any;

    assign sched_write_grant[0] = sched_link_write_valid[0] & ~link_write_valid & ~reset
                                & ~(sched_link_write_valid[1] & sched_write_turn);
    assign sched_write_grant[1] = sched_link_write_valid[1] & ~link_write_valid & ~reset
                                & ~(sched_link_write_valid[0] & ~sched_write_turn);
    assign sched_link_write_ack = sched_write_grant;
    assign link_write_any = link_write_valid | (|sched_link_write_valid);
    assign link_read_request = {sched_link_read_valid, engine_link_read_valid} & {4{~link_write_any & ~reset}};

    // Rotate read priority starting at the turn
    always_comb begin
        logic [7:0] doubled;
        logic [7:0] rotated_grant;
        logic       granted;

        doubled = {link_read_request, link_read_request} >> link_read_turn;
        rotated_grant = '0;
        granted = 1'b0;
        for (int k = 0; k < 4; k++) begin
            rotated_grant[k] = doubled[k] & ~granted;
            granted = granted | doubled[k];
        end
        link_read_grant = '0;
        for (int k = 0; k < 4; k++) begin
            link_read_grant[(k + int'(link_read_turn)) % 4] = rotated_grant[k];
        end
    end

    assign engine_link_read_ack = link_read_grant[1:0];
    assign sched_link_read_ack = link_read_grant[3:2];

    // Advance the turns
    always_ff @(posedge clk) begin
        if (reset) begin
            sched_write_turn <= 1'b0;
            link_read_turn <= '0;
        end else begin
            if (&sched_link_write_valid & ~link_write_valid) begin
                sched_write_turn <= ~sched_write_turn;
            end
            for (int k = 0; k < 4; k++) begin
                if (link_read_grant[k]) begin
                    link_read_turn <= 2'(k + 1);
                end
            end
        end
    end

    // Drive the link RAM
    logic        link_enable;
    logic        link_write;
    logic [7:0]  link_address;
    logic [7:0]  link_data_in;

    // Leave the upper 24 bits of a link entry unread, because they are always written as zero
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] link_read_data;
    /* verilator lint_on UNUSEDSIGNAL */

    assign link_write = (link_write_valid & ~reset) | (|sched_write_grant);
    assign link_enable = link_write | (|link_read_grant);

    always_comb begin
        if (link_write_valid) begin
            link_address = link_write_cell;
            link_data_in = link_write_next;
        end else if (sched_write_grant[1]) begin
            link_address = sched_link_write_cell[1];
            link_data_in = sched_link_write_next[1];
        end else if (sched_write_grant[0]) begin
            link_address = sched_link_write_cell[0];
            link_data_in = sched_link_write_next[0];
        end else begin
            link_address = (engine_link_read_cell[0] & {8{link_read_grant[0]}})
                         | (engine_link_read_cell[1] & {8{link_read_grant[1]}})
                         | (sched_link_read_cell[0] & {8{link_read_grant[2]}})
                         | (sched_link_read_cell[1] & {8{link_read_grant[3]}});
            link_data_in = '0;
        end
    end

    sram_256x32 u_link_ram (
        .clk          (clk),
        .chip_enable  (link_enable),
        .write_enable (link_write),
        .address      (link_address),
        .write_data   ({24'b0, link_data_in}),
        .read_data    (link_read_data)
    );

    // Return link data two cycles after the ack
    logic [3:0] link_read_pending;
    logic [3:0] link_data_valid;
    logic [7:0] link_next;
    logic       link_clk;

    always_ff @(posedge clk) begin
        if (reset) begin
            link_read_pending <= '0;
            link_data_valid <= '0;
        end else begin
            link_read_pending <= link_read_grant;
            link_data_valid <= link_read_pending;
        end
    end

    clock_gate u_link_gate (
        .clk       (clk),
        .enable    (|link_read_pending),
        .force_on  (reset),
        .scan_en   (scan_en),
        .gated_clk (link_clk)
    );

    always_ff @(posedge link_clk) begin
        link_next <= link_read_data[7:0];
    end

    assign engine_link_data_valid = link_data_valid[1:0];
    assign sched_link_data_valid = link_data_valid[3:2];
    assign engine_link_next[0] = link_next;
    assign engine_link_next[1] = link_next;
    assign sched_link_next[0] = link_next;
    assign sched_link_next[1] = link_next;

    // Arbitrate the info RAM
    logic [1:0] info_read_grant;
    logic       info_read_turn;
    logic       info_read_open;

    assign info_read_open = ~info_write_valid & ~reset;
    assign info_read_grant[0] = engine_info_read_valid[0] & info_read_open
                              & ~(engine_info_read_valid[1] & info_read_turn);
    assign info_read_grant[1] = engine_info_read_valid[1] & info_read_open
                              & ~(engine_info_read_valid[0] & ~info_read_turn);
    assign engine_info_read_ack = info_read_grant;

    always_ff @(posedge clk) begin
        if (reset) begin
            info_read_turn <= 1'b0;
        end else if (&engine_info_read_valid & info_read_open) begin
            info_read_turn <= ~info_read_turn;
        end
    end

    // Drive the info RAM
    logic        info_write;
    logic        info_enable;
    logic [7:0]  info_address;
    logic [31:0] info_read_data;

    assign info_write = info_write_valid & ~reset;
    assign info_enable = info_write | (|info_read_grant);
    assign info_address = info_write_valid ? info_write_cell
                        : info_read_grant[1] ? engine_info_read_cell[1]
                        : engine_info_read_cell[0];

    sram_256x32 u_info_ram (
        .clk          (clk),
        .chip_enable  (info_enable),
        .write_enable (info_write),
        .address      (info_address),
        .write_data   (info_write_data),
        .read_data    (info_read_data)
    );

    // Return info data two cycles after the ack
    logic [1:0]  info_read_pending;
    logic [1:0]  info_data_valid;
    logic [31:0] info_data;
    logic        info_clk;

    always_ff @(posedge clk) begin
        if (reset) begin
            info_read_pending <= '0;
            info_data_valid <= '0;
        end else begin
            info_read_pending <= info_read_grant;
            info_data_valid <= info_read_pending;
        end
    end

    clock_gate u_info_gate (
        .clk       (clk),
        .enable    (|info_read_pending),
        .force_on  (reset),
        .scan_en   (scan_en),
        .gated_clk (info_clk)
    );

    always_ff @(posedge info_clk) begin
        info_data <= info_read_data;
    end

    assign engine_info_data_valid = info_data_valid;
    assign engine_info_data[0] = info_data;
    assign engine_info_data[1] = info_data;

endmodule
