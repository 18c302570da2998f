// ------------------------------------------------------------------------------
// skj_tracker.v -- slot allocation, child counts and retire cascade
// ------------------------------------------------------------------------------

module skj_tracker (
    input  wire        clk_fab,
    input  wire        fab_clear,
    input  wire        gen_clear,
    input  wire        scan_en,

    input  wire        reg_valid,
    input  wire [7:0]  reg_parent_slot,
    input  wire [3:0]  reg_parent_gen,
    input  wire [5:0]  reg_ring_index,
    output wire        reg_done_valid,
    output wire [5:0]  reg_done_ring_index,
    output wire        reg_done_accepted,

    input  wire        cmpl_evt_valid,
    output wire        cmpl_evt_take,
    input  wire [15:0] cmpl_evt_data,

    output wire        alloc_avail,
    output wire [7:0]  alloc_slot,
    output wire [3:0]  alloc_gen,
    input  wire        alloc_take,
    input  wire        alloc_parent_valid,
    input  wire [7:0]  alloc_parent_slot,
    input  wire [3:0]  alloc_parent_gen,

    input  wire        fail_valid,
    output wire        fail_ready,
    input  wire [7:0]  fail_parent_slot,
    input  wire [3:0]  fail_parent_gen,

    output wire        evt_completion,
    output wire        evt_kernel_error,
    output wire        evt_stale,
    output wire [7:0]  evt_stale_slot,
    output wire [3:0]  evt_stale_generation,
    output wire        evt_reg_drop,
    output wire [7:0]  evt_reg_drop_slot,
    output wire [3:0]  evt_reg_drop_generation,
    output wire [8:0]  live_slots,

    input  wire        release_read,
    input  wire        release_write,
    input  wire [7:0]  release_count,
    output wire [7:0]  clear_count,
    output wire        slots_held,
    output wire [8:0]  held_slots
);

    localparam SLOTS         = 256;
    localparam GROUPS        = 16;
    localparam RETIRE_DEPTH  = 4;

    // ==========================================================================
    // Event input registers
    // ==========================================================================

    // Registrations, completions and decrements are applied one cycle after
    // they are registered here, each by its own decoder on every slot.
    reg        reg_valid_q;
    reg [7:0]  reg_slot_q;
    reg [3:0]  reg_gen_q;
    reg [5:0]  reg_index_q;

    reg        cmpl_valid_q;
    reg [7:0]  cmpl_slot_q;
    reg [3:0]  cmpl_gen_q;
    reg        cmpl_error_q;

    reg        dec_valid_q;
    reg [7:0]  dec_slot_q;
    reg [3:0]  dec_gen_q;

    // ==========================================================================
    // Retire queue and macro port
    // ==========================================================================

    reg  [7:0]  retire_queue [0:RETIRE_DEPTH-1];
    reg  [1:0]  retire_head;
    reg  [1:0]  retire_tail;
    reg  [2:0]  retire_count;

    reg         write_full;
    reg         write_fresh;
    reg  [7:0]  write_slot;
    reg  [12:0] write_link;

    reg         macro_enable;
    reg         macro_write;
    reg  [7:0]  macro_address;
    reg         read_first;
    reg         read_second;
    wire [31:0] macro_read_data;

    wire [7:0]  retire_slot = retire_queue[retire_head];

    // A retire read of the slot whose link still waits in the write register
    // lets that write go first, so the read never returns a stale link.
    wire retire = !fab_clear && (retire_count != 3'd0) && !(write_full && write_slot == retire_slot);
    wire write  = !fab_clear && write_full && !retire;

    // ==========================================================================
    // Slot state
    // ==========================================================================

    wire [4*SLOTS-1:0] generation;
    wire [SLOTS-1:0]   reg_hit;
    wire [SLOTS-1:0]   cmpl_hit;
    wire [SLOTS-1:0]   cmpl_trigger;
    wire [SLOTS-1:0]   dec_trigger;
    wire [SLOTS-1:0]   free_now;
    wire [SLOTS-1:0]   held;
    wire [SLOTS-1:0]   held_leave;

    wire        alloc_apply = write_fresh && !fab_clear;

    // The generation that a held slot took at the clear, one past its
    // abandoned launch's
    wire [3:0]  cmpl_gen_next = cmpl_gen_q + 4'd1;

    // ==========================================================================
    // Clear count and release of held slots
    // ==========================================================================

    reg        clear_seen;
    reg [7:0]  clear_number;
    reg        release_window;
    reg [8:0]  clears_since_read;
    reg        release_all;
    reg        held_any;

    wire clear_start = fab_clear && !clear_seen;

    always @(posedge clk_fab) begin
        clear_seen <= fab_clear;
        if (gen_clear) begin
            clear_number <= 8'd0;
        end else if (clear_start) begin
            clear_number <= clear_number + 8'd1;
        end
    end

    // Release window
    // A RELEASE read opens the window when none is open, and every RELEASE
    // write closes it, acted on or not, so a read between the first read and
    // the write never restarts the count of clears behind it. A read and a
    // write at the same edge close the old window and open a new one. Both
    // resets together leave the window open with its count at 256, since the
    // clear count restarts from 0 there: a count read before them never acts
    // after them, and the first write after them only closes the window. The
    // count restarts at every edge at which the window is closed or closing,
    // so it starts from the edge that opens the window, where a clear started
    // at that edge already counts, and it saturates at 256. The read returns
    // the clear count sampled at the last edge of its strobe.
    always @(posedge clk_fab) begin
        if (gen_clear || release_read) begin
            release_window <= 1'b1;
        end else if (release_write) begin
            release_window <= 1'b0;
        end

        if (gen_clear) begin
            clears_since_read <= 9'h100;
        end else if (!release_window || release_write) begin
            clears_since_read <= {8'd0, clear_start};
        end else if (clear_start && !clears_since_read[8]) begin
            clears_since_read <= clears_since_read + 9'd1;
        end
    end

    // A release decided before a later clear carries an old count and is
    // dropped, so it never frees the slots of that clear. The 8-bit count
    // repeats after 256 clears, and the window's count covers that.
    always @(posedge clk_fab) begin
        release_all <= release_write && release_count == clear_number && !fab_clear
                       && release_window && !clears_since_read[8];
        held_any    <= |held;
    end

    assign clear_count = clear_number;
    assign slots_held  = held_any;

    genvar group;
    genvar member;
    generate
        for (group = 0; group < GROUPS; group = group + 1) begin : slot_group
            wire group_clk;
            wire group_enable = fab_clear || gen_clear || release_all
                             || (reg_valid_q  && reg_slot_q[7:4]    == group)
                             || (cmpl_valid_q && cmpl_slot_q[7:4]   == group)
                             || (dec_valid_q  && dec_slot_q[7:4]    == group)
                             || (alloc_apply  && write_slot[7:4]    == group)
                             || (retire       && retire_slot[7:4]   == group);

            skj_clock_gate u_gate (
                .clk         (clk_fab),
                .enable      (group_enable),
                .test_enable (scan_en),
                .gated_clk   (group_clk)
            );

            for (member = 0; member < 16; member = member + 1) begin : slot
                localparam [7:0] INDEX = group * 16 + member;

                reg       slot_allocated;
                reg       slot_completed;
                reg [7:0] slot_count;
                reg [3:0] slot_generation;
                reg       slot_held;

                // Registration, then completion, then decrement, combined
                // into one next state.
                wire live        = slot_allocated && !slot_completed;
                wire reg_here    = reg_valid_q  && reg_slot_q  == INDEX && live && slot_generation == reg_gen_q;
                wire cmpl_here   = cmpl_valid_q && cmpl_slot_q == INDEX && live && slot_generation == cmpl_gen_q;
                wire dec_here    = dec_valid_q  && dec_slot_q  == INDEX && slot_allocated && slot_generation == dec_gen_q;
                wire alloc_here  = alloc_apply && write_slot == INDEX;
                wire retire_here = retire && retire_slot == INDEX;
                wire old_here    = cmpl_valid_q && cmpl_slot_q == INDEX && slot_held
                                && cmpl_gen_next == slot_generation;

                wire       completed_next = slot_completed || cmpl_here;
                wire [7:0] count_next     = slot_count + {7'd0, reg_here} - {7'd0, dec_here};
                wire       idle_next      = completed_next && (count_next == 8'd0);

                always @(posedge group_clk) begin
                    if (fab_clear) begin
                        slot_allocated <= 1'b0;
                        slot_completed <= 1'b0;
                        slot_count     <= 8'd0;
                    end else if (retire_here) begin
                        slot_allocated <= 1'b0;
                        slot_completed <= 1'b0;
                        slot_count     <= 8'd0;
                    end else if (alloc_here) begin
                        slot_allocated <= 1'b1;
                        slot_completed <= 1'b0;
                        slot_count     <= 8'd0;
                    end else begin
                        slot_completed <= completed_next;
                        slot_count     <= count_next;
                    end
                end

                // Generations are kept through a clear of one domain, and
                // every slot still allocated then moves on by one.
                always @(posedge group_clk) begin
                    if (gen_clear) begin
                        slot_generation <= 4'd0;
                    end else if (fab_clear) begin
                        if (slot_allocated) begin
                            slot_generation <= slot_generation + 4'd1;
                        end
                    end else if (retire_here) begin
                        slot_generation <= slot_generation + 4'd1;
                    end
                end

                // A launch that had not completed keeps its slot held over a
                // clear of one domain, until its own completion or a release.
                always @(posedge group_clk) begin
                    if (gen_clear) begin
                        slot_held <= 1'b0;
                    end else if (fab_clear) begin
                        if (slot_allocated && !slot_completed) begin
                            slot_held <= 1'b1;
                        end
                    end else if (old_here || release_all) begin
                        slot_held <= 1'b0;
                    end
                end

                assign generation[4*INDEX +: 4]  = slot_generation;
                assign held[INDEX]               = slot_held;
                assign held_leave[INDEX]         = slot_held && (gen_clear || (!fab_clear && (old_here || release_all)));
                assign reg_hit[INDEX]            = reg_here;
                assign cmpl_hit[INDEX]           = cmpl_here;
                assign cmpl_trigger[INDEX]       = cmpl_here && idle_next;
                assign dec_trigger[INDEX]        = dec_here && idle_next && !cmpl_here;
                assign free_now[INDEX]           = !slot_allocated && !slot_held && !alloc_here;
            end
        end
    endgenerate

    // ==========================================================================
    // Event intake
    // ==========================================================================

    // A completion is taken only while the retire queue can still absorb
    // it and one decrement in every later cycle.
    wire [3:0] retire_pending = {1'b0, retire_count} + {3'd0, cmpl_valid_q};
    wire       cmpl_take      = !fab_clear && cmpl_evt_valid && (retire_pending <= 4'd2);

    // A returning link takes the decrement register, so a failed launch
    // waits in that cycle.
    wire       fail_open      = !fab_clear && !read_second;
    wire       fail_take      = fail_valid && fail_open;

    always @(posedge clk_fab) begin
        if (fab_clear) begin
            reg_valid_q  <= 1'b0;
            cmpl_valid_q <= 1'b0;
            dec_valid_q  <= 1'b0;
        end else begin
            reg_valid_q  <= reg_valid;
            cmpl_valid_q <= cmpl_take;
            dec_valid_q  <= read_second ? macro_read_data[12] : fail_take;
        end
    end

    always @(posedge clk_fab) begin
        reg_slot_q   <= reg_parent_slot;
        reg_gen_q    <= reg_parent_gen;
        reg_index_q  <= reg_ring_index;
        cmpl_slot_q  <= cmpl_evt_data[7:0];
        cmpl_gen_q   <= cmpl_evt_data[11:8];
        cmpl_error_q <= (cmpl_evt_data[15:12] != 4'd0);
        dec_slot_q   <= read_second ? macro_read_data[7:0] : fail_parent_slot;
        dec_gen_q    <= read_second ? macro_read_data[11:8] : fail_parent_gen;
    end

    assign cmpl_evt_take = cmpl_take;
    assign fail_ready    = fail_open;

    // ==========================================================================
    // Retire queue update
    // ==========================================================================

    wire push_cmpl = |cmpl_trigger;
    wire push_dec  = |dec_trigger;

    wire [1:0] second_tail = push_cmpl ? retire_tail + 2'd1 : retire_tail;

    always @(posedge clk_fab) begin
        if (push_cmpl) begin
            retire_queue[retire_tail] <= cmpl_slot_q;
        end
        if (push_dec) begin
            retire_queue[second_tail] <= dec_slot_q;
        end
    end

    always @(posedge clk_fab) begin
        if (fab_clear) begin
            retire_head  <= 2'd0;
            retire_tail  <= 2'd0;
            retire_count <= 3'd0;
        end else begin
            retire_tail  <= retire_tail + {1'b0, push_cmpl} + {1'b0, push_dec};
            retire_count <= retire_count + {2'd0, push_cmpl} + {2'd0, push_dec} - {2'd0, retire};
            if (retire) begin
                retire_head <= retire_head + 2'd1;
            end
        end
    end

    // ==========================================================================
    // Allocation
    // ==========================================================================

    reg        pick_valid;
    reg [7:0]  pick_slot;
    reg [3:0]  pick_gen;
    // Lowest free slot by a tree of pairwise merges, eight levels deep, in
    // place of a 256-step priority chain.
    genvar level;
    genvar node;
    generate
        for (level = 0; level <= 8; level = level + 1) begin : pick_tree
            localparam NODES = SLOTS >> level;
            wire [NODES-1:0]   found;
            wire [8*NODES-1:0] slot;
            wire [4*NODES-1:0] gen;
            if (level == 0) begin : leaves
                assign found = free_now;
                assign gen   = generation;
                for (node = 0; node < NODES; node = node + 1) begin : number
                    assign slot[8*node +: 8] = node;
                end
            end else begin : merges
                for (node = 0; node < NODES; node = node + 1) begin : merge
                    wire low = pick_tree[level-1].found[2*node];
                    assign found[node]     = low || pick_tree[level-1].found[2*node+1];
                    assign slot[8*node +: 8] = low ? pick_tree[level-1].slot[16*node +: 8]
                                                   : pick_tree[level-1].slot[16*node+8 +: 8];
                    assign gen[4*node +: 4]  = low ? pick_tree[level-1].gen[8*node +: 4]
                                                   : pick_tree[level-1].gen[8*node+4 +: 4];
                end
            end
        end
    endgenerate

    wire       lowest_found = pick_tree[8].found[0];
    wire [7:0] lowest_slot  = pick_tree[8].slot[7:0];
    wire [3:0] lowest_gen   = pick_tree[8].gen[3:0];

    // The pick is taken from this cycle's state with the slot being allocated
    // masked out, and offered from the next cycle.
    always @(posedge clk_fab) begin
        if (fab_clear) begin
            pick_valid <= 1'b0;
        end else begin
            pick_valid <= lowest_found;
        end
        pick_slot <= lowest_slot;
        pick_gen  <= lowest_gen;
    end

    wire take = alloc_take && alloc_avail;

    always @(posedge clk_fab) begin
        if (fab_clear) begin
            write_full  <= 1'b0;
            write_fresh <= 1'b0;
        end else begin
            write_fresh <= take;
            if (take) begin
                write_full <= 1'b1;
            end else if (write) begin
                write_full <= 1'b0;
            end
        end
        if (take) begin
            write_slot <= pick_slot;
            write_link <= {alloc_parent_valid, alloc_parent_gen, alloc_parent_slot};
        end
    end

    assign alloc_avail = pick_valid && !write_full && !fab_clear;
    assign alloc_slot  = pick_slot;
    assign alloc_gen   = pick_gen;

    // ==========================================================================
    // Parent link macro
    // ==========================================================================

    always @(posedge clk_fab) begin
        if (fab_clear) begin
            macro_enable <= 1'b0;
            macro_write  <= 1'b0;
            read_first   <= 1'b0;
            read_second  <= 1'b0;
        end else begin
            macro_enable <= retire || write;
            macro_write  <= write;
            read_first   <= retire;
            read_second  <= read_first;
        end
        if (retire) begin
            macro_address <= retire_slot;
        end else if (write) begin
            macro_address <= write_slot;
        end
    end

    // The link bits are driven by the write register, which holds them until
    // the write has gone out.
    skj_sram_256x32 u_tracker_mem (
        .clk   (clk_fab),
        .ce    (macro_enable),
        .we    (macro_write),
        .addr  (macro_address),
        .wdata ({19'd0, write_link}),
        .rdata (macro_read_data)
    );

    // ==========================================================================
    // Live slot count and events
    // ==========================================================================

    reg  [8:0] live_count;
    reg        reg_done_valid_q;
    reg        reg_done_accepted_q;
    reg [5:0]  reg_done_index_q;
    reg        completion_q;
    reg        kernel_error_q;
    reg        stale_q;
    reg        reg_drop_q;
    reg [7:0]  stale_slot_q;
    reg [3:0]  stale_gen_q;
    reg [7:0]  drop_slot_q;
    reg [3:0]  drop_gen_q;

    wire reg_accepted  = |reg_hit;
    wire cmpl_accepted = |cmpl_hit;

    always @(posedge clk_fab) begin
        if (fab_clear) begin
            live_count          <= 9'd0;
            reg_done_valid_q    <= 1'b0;
            reg_done_accepted_q <= 1'b0;
            completion_q        <= 1'b0;
            kernel_error_q      <= 1'b0;
            stale_q             <= 1'b0;
            reg_drop_q          <= 1'b0;
        end else begin
            live_count          <= live_count + {8'd0, alloc_apply} - {8'd0, retire};
            reg_done_valid_q    <= reg_valid_q;
            reg_done_accepted_q <= reg_accepted;
            completion_q        <= cmpl_valid_q && cmpl_accepted;
            kernel_error_q      <= cmpl_valid_q && cmpl_accepted && cmpl_error_q;
            stale_q             <= cmpl_valid_q && !cmpl_accepted;
            reg_drop_q          <= reg_valid_q && !reg_accepted;
        end
        reg_done_index_q <= reg_index_q;
        stale_slot_q     <= cmpl_slot_q;
        stale_gen_q      <= cmpl_gen_q;
        drop_slot_q      <= reg_slot_q;
        drop_gen_q       <= reg_gen_q;
    end

    assign reg_done_valid          = reg_done_valid_q;
    assign reg_done_ring_index     = reg_done_index_q;
    assign reg_done_accepted       = reg_done_accepted_q;
    assign evt_completion          = completion_q;
    assign evt_kernel_error        = kernel_error_q;
    assign evt_stale               = stale_q;
    assign evt_stale_slot          = stale_slot_q;
    assign evt_stale_generation    = stale_gen_q;
    assign evt_reg_drop            = reg_drop_q;
    assign evt_reg_drop_slot       = drop_slot_q;
    assign evt_reg_drop_generation = drop_gen_q;
    assign live_slots              = live_count;

    // ==========================================================================
    // Held slot count
    // ==========================================================================

    // The count is built from registered events and so runs one cycle behind
    // the held bits, whose next state settles late in the cycle. It therefore
    // reads as LIVE_SLOTS does, without a sample register. The slots that a
    // clear of one domain holds are those allocated and not completed, which
    // are counted ahead of the clear, also one cycle behind.
    reg [GROUPS-1:0] group_return;
    reg              alloc_seen;
    reg              gen_clear_seen;
    reg              release_seen;
    reg [8:0]        incomplete_count;
    reg [8:0]        held_count;

    // A group's flag is set whenever one of its held slots leaves the held
    // state. Only a return by an old completion moves the count through it,
    // since a clear and a release set the count themselves and come first.
    integer returning;
    always @(posedge clk_fab) begin
        for (returning = 0; returning < GROUPS; returning = returning + 1) begin
            group_return[returning] <= |held_leave[16*returning +: 16];
        end
        alloc_seen     <= alloc_apply;
        gen_clear_seen <= gen_clear;
        release_seen   <= release_all;
    end

    always @(posedge clk_fab) begin
        if (clear_seen) begin
            incomplete_count <= 9'd0;
        end else begin
            incomplete_count <= incomplete_count + {8'd0, alloc_seen} - {8'd0, completion_q};
        end
    end

    always @(posedge clk_fab) begin
        if (gen_clear_seen) begin
            held_count <= 9'd0;
        end else if (clear_seen) begin
            held_count <= held_count + incomplete_count;
        end else if (release_seen) begin
            held_count <= 9'd0;
        end else if (|group_return) begin
            held_count <= held_count - 9'd1;
        end
    end

    assign held_slots = held_count;

endmodule
