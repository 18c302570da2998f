// ------------------------------------------------------------------------------
// skj_materializer.v -- in-order dispatch state build and slot write
// ------------------------------------------------------------------------------

module skj_materializer (
    // Clock, reset and test
    input  wire           clk_fab,
    input  wire           fab_clear,
    input  wire           scan_en,
    input  wire           serial_build,

    // Packet ring head
    input  wire [5:0]     head_index,
    input  wire           head_registration_pending,
    input  wire           head_parent_valid,
    input  wire [7:0]     head_parent_slot,
    input  wire [3:0]     head_parent_gen,
    output wire           head_read,
    output wire           head_retire,
    input  wire [255:0]   ring_a_rdata,
    input  wire [255:0]   ring_b_rdata,

    // Resolver context of the head
    input  wire           context_ready,
    input  wire           context_failed,
    input  wire           context_read_error,
    input  wire [31:0]    context_fault_address,
    input  wire [5:0]     context_line_index,
    input  wire [5:0]     context_grid_index,
    input  wire           context_has_grid,

    // Line staging
    output wire           read_low,
    output wire [5:0]     read_low_index,
    input  wire           read_low_grant,
    output wire           read_high,
    output wire [5:0]     read_high_index,
    input  wire           read_high_grant,
    input  wire [255:0]   low_rdata,
    input  wire [255:0]   high_rdata,
    output reg            free_line_valid,
    output reg  [5:0]     free_line_index,
    output reg            free_grid_valid,
    output reg  [5:0]     free_grid_index,

    // Tracker
    input  wire           alloc_avail,
    input  wire [7:0]     alloc_slot,
    input  wire [3:0]     alloc_gen,
    output reg            alloc_take,
    output reg            alloc_parent_valid,
    output reg  [7:0]     alloc_parent_slot,
    output reg  [3:0]     alloc_parent_gen,
    output reg            fail_valid,
    output reg  [7:0]     fail_parent_slot,
    output reg  [3:0]     fail_parent_gen,
    input  wire           fail_ready,

    // Slot store
    output wire           slot_wr_valid,
    input  wire           slot_wr_ready,
    output wire [7:0]     slot_wr_slot,
    output wire [511:0]   slot_wr_data,

    // Status and events
    output wire           materializer_idle,
    output reg            evt_launch,
    output reg            evt_failed,
    output reg  [2:0]     evt_failed_kind,
    output reg  [5:0]     evt_failed_index,
    output reg  [31:0]    evt_failed_address
);

    localparam [2:0] KIND_BAD_POINTER = 3'd2;
    localparam [2:0] KIND_READ_ERROR  = 3'd3;

    // ==========================================================================
    // Head status
    // ==========================================================================

    // The status of the head is registered to keep the context and flag
    // lookups out of the decision path. Every bit of it only moves towards
    // ready, so a value one cycle old is safe. It is stale in the cycle after
    // a retire, when it still describes the old head.
    reg         status_fresh;
    reg         status_ready;
    reg         status_failed;
    reg         status_read_error;
    reg         status_pending;
    reg         status_parent_valid;
    reg  [7:0]  status_parent_slot;
    reg  [3:0]  status_parent_gen;
    reg  [5:0]  status_line;
    reg  [5:0]  status_grid;
    reg         status_has_grid;
    reg  [31:0] status_address;

    always @(posedge clk_fab) begin
        if (fab_clear) begin
            status_fresh <= 1'b0;
        end else begin
            status_fresh <= ~head_retire;
        end
    end

    always @(posedge clk_fab) begin
        status_ready        <= context_ready;
        status_failed       <= context_failed;
        status_read_error   <= context_read_error;
        status_pending      <= head_registration_pending;
        status_parent_valid <= head_parent_valid;
        status_parent_slot  <= head_parent_slot;
        status_parent_gen   <= head_parent_gen;
        status_line         <= context_line_index;
        status_grid         <= context_grid_index;
        status_has_grid     <= context_has_grid;
        status_address      <= context_fault_address;
    end

    // ==========================================================================
    // Launch decision
    // ==========================================================================

    // Build progress, for two launches. A launch is in the read phase from its
    // start until its staging reads are granted, and then lands while its
    // macro data arrives. The next launch may start once the previous one has
    // every read granted and its slot taken, and the slot queue has room:
    // the previous launch's last data then lands no later than the edge
    // before the new launch's first, and it is handed off in the cycle after,
    // which is at or before the edge that captures the new launch's data.
    // An entry is reused in the cycle of its handoff only when no other
    // launch waits for a place in the slot queue.
    reg  [1:0] build_busy;
    reg  [1:0] need_ring;
    reg  [1:0] need_low_line;
    reg  [1:0] need_high_line;
    reg  [1:0] need_grid;
    reg  [1:0] need_slot;
    reg        read_id;
    reg        out_id;
    reg        low_line_open;
    reg        high_line_open;
    reg        low_grid_open;

    // The slot is taken in the first cycle in which the tracker offers one
    // while alloc_take is held, and it belongs to the launch last started.
    wire slot_taken = alloc_take & alloc_avail;

    // With serial_build set, the launch at the head waits while either entry
    // holds a launch, so that one launch at a time is built. The wait acts as
    // a head status that has not settled yet.
    wire serial_wait = serial_build & (build_busy[0] | build_busy[1]);
    wire head_fresh  = status_fresh & ~serial_wait;

    // Start conditions
    wire       head_settled = head_fresh & status_ready & ~status_pending;
    wire [1:0] build_done   = build_busy & ~need_ring & ~need_low_line & ~need_high_line & ~need_grid & ~need_slot;
    wire       slot_handoff = build_done[out_id] & slot_wr_ready;
    wire       staging_idle = ~low_line_open & ~high_line_open & ~low_grid_open;
    wire       start_id     = ~read_id;
    wire       entry_free   = ~build_busy[start_id] | (slot_handoff & (out_id == start_id) & ~build_busy[read_id]);
    wire       read_landing = ~build_busy[read_id] | ~need_slot[read_id];

    // Everything a start touches is reset by a launch clear in the same
    // cycle, so the clear is not part of the decision.
    wire start_good = head_settled & ~status_failed & staging_idle & entry_free & read_landing
                    & slot_wr_ready & alloc_avail & ~alloc_take;
    wire start_fail = head_settled & status_failed & staging_idle & ~(status_parent_valid & fail_valid);

    assign head_read   = start_good;
    assign head_retire = start_good | start_fail;

    // ==========================================================================
    // Staging reads and index frees
    // ==========================================================================

    // Requests, line reads first on the low macro
    reg  [5:0] line_index;
    reg  [5:0] grid_index;

    wire [5:0] line_index_now    = start_good ? status_line : line_index;
    wire       low_line_request  = start_good | low_line_open;
    wire       high_line_request = start_good | high_line_open;
    wire       low_line_served   = low_line_request & read_low_grant;
    wire       high_line_served  = high_line_request & read_high_grant;
    wire       low_grid_served   = low_grid_open & ~low_line_request & read_low_grant;

    assign read_low        = low_line_request | low_grid_open;
    assign read_low_index  = low_line_request ? line_index_now : grid_index;
    assign read_high       = high_line_request;
    assign read_high_index = line_index_now;

    // The line index is freed when the later of its two reads is granted.
    wire line_free = (low_line_request | high_line_request)
                   & (~low_line_request | low_line_served)
                   & (~high_line_request | high_line_served);

    always @(posedge clk_fab) begin
        if (fab_clear) begin
            low_line_open  <= 1'b0;
            high_line_open <= 1'b0;
            low_grid_open  <= 1'b0;
        end else begin
            low_line_open  <= low_line_request & ~low_line_served;
            high_line_open <= high_line_request & ~high_line_served;
            low_grid_open  <= (start_good & status_has_grid) | (low_grid_open & ~low_grid_served);
        end
    end

    always @(posedge clk_fab) begin
        if (start_good) begin
            line_index <= status_line;
            grid_index <= status_grid;
        end
    end

    // Index frees
    always @(posedge clk_fab) begin
        if (fab_clear) begin
            free_line_valid <= 1'b0;
            free_grid_valid <= 1'b0;
        end else begin
            free_line_valid <= line_free | start_fail;
            free_grid_valid <= low_grid_served | (start_fail & status_has_grid);
        end
    end

    always @(posedge clk_fab) begin
        free_line_index <= start_fail ? status_line : line_index_now;
        free_grid_index <= start_fail ? status_grid : grid_index;
    end

    // ==========================================================================
    // Read return pipes
    // ==========================================================================

    // A granted read reaches the macro inputs at the next edge and its data
    // is captured at the third edge, the only cycle in which it is valid.
    reg ring_issued;
    reg ring_reading;
    reg low_issued;
    reg low_issued_grid;
    reg low_reading;
    reg low_reading_grid;
    reg high_issued;
    reg high_reading;
    reg ring_issued_id;
    reg ring_reading_id;
    reg low_issued_id;
    reg low_reading_id;
    reg high_issued_id;
    reg high_reading_id;

    always @(posedge clk_fab) begin
        if (fab_clear) begin
            ring_issued  <= 1'b0;
            ring_reading <= 1'b0;
            low_issued   <= 1'b0;
            low_reading  <= 1'b0;
            high_issued  <= 1'b0;
            high_reading <= 1'b0;
        end else begin
            ring_issued  <= start_good;
            ring_reading <= ring_issued;
            low_issued   <= read_low & read_low_grant;
            low_reading  <= low_issued;
            high_issued  <= high_line_served;
            high_reading <= high_issued;
        end
    end

    // Reads belong to the launch last started, since a start waits for the
    // previous launch's reads to be granted.
    wire grant_id = start_good ? start_id : read_id;

    always @(posedge clk_fab) begin
        low_issued_grid  <= ~low_line_request;
        low_reading_grid <= low_issued_grid;
        ring_issued_id   <= grant_id;
        ring_reading_id  <= ring_issued_id;
        low_issued_id    <= grant_id;
        low_reading_id   <= low_issued_id;
        high_issued_id   <= grant_id;
        high_reading_id  <= high_issued_id;
    end

    wire ring_capture      = ring_reading;
    wire low_line_capture  = low_reading & ~low_reading_grid;
    wire low_grid_capture  = low_reading & low_reading_grid;
    wire high_line_capture = high_reading;

    // ==========================================================================
    // Dispatch state register
    // ==========================================================================

    // Fields by source
    reg  [1:0]   build_has_grid;
    reg  [11:0]  build_slot [0:1];
    reg  [1:0]   build_linked;
    reg  [176:0] ring_fields;
    reg  [95:0]  grid_fields;
    reg  [159:0] line_fields;
    reg  [63:0]  descriptor_fields;
    wire         ring_clk;
    wire         grid_clk;
    wire         line_clk;
    wire         descriptor_clk;

    always @(posedge clk_fab) begin
        if (fab_clear) begin
            build_busy     <= 2'b00;
            need_ring      <= 2'b00;
            need_low_line  <= 2'b00;
            need_high_line <= 2'b00;
            need_grid      <= 2'b00;
            need_slot      <= 2'b00;
            read_id        <= 1'b0;
            out_id         <= 1'b1;
        end else begin
            if (slot_handoff) begin
                build_busy[out_id] <= 1'b0;
                out_id             <= ~out_id;
            end
            if (ring_capture) begin
                need_ring[ring_reading_id] <= 1'b0;
            end
            if (low_line_capture) begin
                need_low_line[low_reading_id] <= 1'b0;
            end
            if (high_line_capture) begin
                need_high_line[high_reading_id] <= 1'b0;
            end
            if (low_grid_capture) begin
                need_grid[low_reading_id] <= 1'b0;
            end
            if (slot_taken) begin
                need_slot[read_id] <= 1'b0;
            end
            if (start_good) begin
                read_id                  <= start_id;
                build_busy[start_id]     <= 1'b1;
                need_ring[start_id]      <= 1'b1;
                need_low_line[start_id]  <= 1'b1;
                need_high_line[start_id] <= 1'b1;
                need_grid[start_id]      <= status_has_grid;
                need_slot[start_id]      <= 1'b1;
            end
        end
    end

    // Header: slot, generation and parent link
    always @(posedge clk_fab) begin
        if (start_good) begin
            build_has_grid[start_id] <= status_has_grid;
            build_linked[start_id]   <= status_parent_valid;
        end
        if (slot_taken) begin
            build_slot[read_id] <= {alloc_gen, alloc_slot};
        end
    end

    // Packet fields of both beats: indirect flag, workgroup sizes, segment
    // sizes and kernel argument address.
    skj_clock_gate u_ring_gate (
        .clk         (clk_fab),
        .enable      (ring_capture),
        .test_enable (scan_en),
        .gated_clk   (ring_clk)
    );

    always @(posedge ring_clk) begin
        ring_fields <= {ring_b_rdata[143:80], ring_b_rdata[79:16], ring_b_rdata[15:0],
                        ring_a_rdata[255:224], ring_a_rdata[8]};
    end

    // Grid size from the packet, or from the grid-size line when flagged.
    skj_clock_gate u_grid_gate (
        .clk         (clk_fab),
        .enable      ((ring_capture & ~build_has_grid[ring_reading_id]) | low_grid_capture),
        .test_enable (scan_en),
        .gated_clk   (grid_clk)
    );

    always @(posedge grid_clk) begin
        grid_fields <= low_grid_capture ? low_rdata[95:0] : ring_a_rdata[223:128];
    end

    // Kernel code entry, resource word and properties.
    skj_clock_gate u_line_gate (
        .clk         (clk_fab),
        .enable      (low_line_capture),
        .test_enable (scan_en),
        .gated_clk   (line_clk)
    );

    always @(posedge line_clk) begin
        line_fields <= {low_rdata[127:0], low_rdata[159:128]};
    end

    // Descriptor word, bytes 32 to 39 of the descriptor line.
    skj_clock_gate u_descriptor_gate (
        .clk         (clk_fab),
        .enable      (high_line_capture),
        .test_enable (scan_en),
        .gated_clk   (descriptor_clk)
    );

    always @(posedge descriptor_clk) begin
        descriptor_fields <= high_rdata[63:0];
    end

    // Slot write
    wire [11:0] out_slot = build_slot[out_id];

    assign slot_wr_valid = build_done[out_id];
    assign slot_wr_slot  = out_slot[7:0];
    assign slot_wr_data  = {descriptor_fields,
                            line_fields[159:32],
                            ring_fields[176:113],
                            line_fields[31:0],
                            ring_fields[112:49],
                            grid_fields,
                            ring_fields[48:1],
                            2'b00,
                            build_linked[out_id],
                            ring_fields[0],
                            out_slot};

    // ==========================================================================
    // Tracker requests
    // ==========================================================================

    always @(posedge clk_fab) begin
        if (fab_clear) begin
            alloc_take <= 1'b0;
            fail_valid <= 1'b0;
        end else begin
            alloc_take <= start_good | (alloc_take & ~alloc_avail);
            fail_valid <= (start_fail & status_parent_valid) | (fail_valid & ~fail_ready);
        end
    end

    always @(posedge clk_fab) begin
        if (start_good) begin
            alloc_parent_valid <= status_parent_valid;
            alloc_parent_slot  <= status_parent_slot;
            alloc_parent_gen   <= status_parent_gen;
        end
        // A failed launch without a link can start while a linked one still
        // waits for fail_ready, so only a linked failure loads the link.
        if (start_fail & status_parent_valid) begin
            fail_parent_slot <= status_parent_slot;
            fail_parent_gen  <= status_parent_gen;
        end
    end

    // ==========================================================================
    // Status and events
    // ==========================================================================

    assign materializer_idle = ~(|build_busy) & ~fail_valid & ~alloc_take & ~free_line_valid & ~free_grid_valid;

    wire failed_clk;

    // Event strobes
    always @(posedge clk_fab) begin
        if (fab_clear) begin
            evt_launch <= 1'b0;
            evt_failed <= 1'b0;
        end else begin
            evt_launch <= slot_handoff;
            evt_failed <= start_fail;
        end
    end

    // Failure record
    skj_clock_gate u_failed_gate (
        .clk         (clk_fab),
        .enable      (start_fail),
        .test_enable (scan_en),
        .gated_clk   (failed_clk)
    );

    always @(posedge failed_clk) begin
        evt_failed_kind    <= status_read_error ? KIND_READ_ERROR : KIND_BAD_POINTER;
        evt_failed_index   <= head_index;
        evt_failed_address <= status_address;
    end

endmodule
