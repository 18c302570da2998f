// ------------------------------------------------------------------------------
// skj_resolver.v -- launch pickup, read tags, AXI reads and chase
// ------------------------------------------------------------------------------

module skj_resolver #(
    parameter READ_TAGS = 45
) (
    // Clock, resets and test
    input  wire           clk_fab,
    input  wire           fab_reset,
    input  wire           fab_clear,
    input  wire           fab_rst_n_async,
    input  wire           scan_en,

    // Configuration
    input  wire [3:0]     cfg_arcache,
    input  wire [2:0]     cfg_arprot,

    // AXI read address
    output wire           axi_arvalid,
    input  wire           axi_arready,
    output wire [47:0]    axi_araddr,
    output wire [5:0]     axi_arid,
    output wire [7:0]     axi_arlen,
    output wire [2:0]     axi_arsize,
    output wire [1:0]     axi_arburst,
    output wire [3:0]     axi_arcache,
    output wire [2:0]     axi_arprot,

    // AXI read data
    input  wire           axi_rvalid,
    output wire           axi_rready,
    input  wire [511:0]   axi_rdata,
    input  wire [5:0]     axi_rid,
    input  wire [1:0]     axi_rresp,

    // Packet ring pickup
    input  wire           pick_available,
    input  wire [5:0]     pick_index,
    output wire           pick_read,
    input  wire           pick_grant,
    input  wire [255:0]   ring_a_rdata,

    // Staging index pool
    input  wire           pool_available,
    input  wire [5:0]     pool_index,
    output wire           pool_take,

    // Staging writes and chase words
    output wire           line_load,
    output wire [511:0]   line_data,
    output wire           line_write_low,
    output wire           line_write_high,
    output wire [5:0]     line_write_index,
    input  wire [383:0]   line_words,

    // Launch context at the ring head
    input  wire [5:0]     context_index,
    input  wire           context_retire,
    output wire           context_ready,
    output wire           context_failed,
    output wire           context_read_error,
    output wire [31:0]    context_fault_address,
    output wire [5:0]     context_line_index,
    output wire [5:0]     context_grid_index,
    output wire           context_has_grid,

    // Status and events
    input  wire           ring_empty,
    input  wire           materializer_idle,
    output reg            launch_idle,
    output reg            evt_bad_rid,
    output reg  [5:0]     evt_bad_rid_id
);

    localparam [1:0] KIND_OBJECT     = 2'd1;
    localparam [1:0] KIND_DESCRIPTOR = 2'd2;
    localparam [1:0] KIND_GRID       = 2'd3;
    localparam       CONTEXTS        = 64;
    localparam       TAG_WIDTH       = 59;
    localparam       QUEUE_WIDTH     = 54;
    localparam       PICKUP_WIDTH    = 112;
    localparam       LINES_WIDTH     = 13;
    localparam       FAULT_WIDTH     = 33;
    localparam       LAST_TAG        = READ_TAGS - 1;
    localparam [5:0] QUEUE_LAST      = LAST_TAG[5:0];

    integer i;
    genvar  t;
    genvar  q;
    genvar  c;
    genvar  e;
    genvar  w;
    genvar  b;

    // Signals used ahead of their stage
    wire                 ar_load;
    wire [READ_TAGS-1:0] tag_pick;
    wire [TAG_WIDTH-1:0] issue_fields;

    // ==========================================================================
    // R0: read data input register
    // ==========================================================================

    reg           r_ready;
    reg           r_ready_seen;
    reg           r_valid;
    reg  [5:0]    r_id;
    reg  [1:0]    r_resp;
    reg  [511:0]  r_data;

    // r_ready_seen is the rready of the cycle that R0 sampled, so the first
    // beat after reset is taken only if rready was already high for it. The
    // port drops rready at the pin, a cycle before the registered reset
    // reaches r_ready_seen, so the beat sampled at that first edge is dropped.
    always @(posedge clk_fab) begin
        if (fab_reset) begin
            r_ready      <= 1'b0;
            r_ready_seen <= 1'b0;
            r_valid      <= 1'b0;
        end else begin
            r_ready      <= 1'b1;
            r_ready_seen <= r_ready;
            r_valid      <= axi_rvalid;
        end
    end

    always @(posedge clk_fab) begin
        r_id   <= axi_rid;
        r_resp <= axi_rresp;
        r_data <= axi_rdata;
    end

    assign axi_rready = r_ready & fab_rst_n_async;

    wire r_beat = r_valid & r_ready_seen & ~fab_reset;

    // ==========================================================================
    // Tag table
    // ==========================================================================

    reg  [READ_TAGS-1:0]           tag_busy;
    reg  [READ_TAGS-1:0]           tag_orphan;
    wire [READ_TAGS-1:0]           tag_hit;
    wire [READ_TAGS*TAG_WIDTH-1:0] tag_table;

    // Entries, written at the pick
    generate
        for (t = 0; t < READ_TAGS; t = t + 1) begin : tag_entry
            localparam [5:0] ID = t;

            wire                 entry_clk;
            reg  [TAG_WIDTH-1:0] fields;

            assign tag_hit[t] = (r_id == ID);

            skj_clock_gate u_gate (
                .clk         (clk_fab),
                .enable      (ar_load & tag_pick[t]),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                fields <= issue_fields;
            end

            assign tag_table[t*TAG_WIDTH +: TAG_WIDTH] = fields;
        end
    endgenerate

    // ==========================================================================
    // Stage 1: tag lookup, tag free and staging write
    // ==========================================================================

    // Lookup by rid
    reg [TAG_WIDTH-1:0] hit_fields;

    always @(*) begin
        hit_fields = {TAG_WIDTH{1'b0}};
        for (i = 0; i < READ_TAGS; i = i + 1) begin
            hit_fields = hit_fields | (tag_table[i*TAG_WIDTH +: TAG_WIDTH] & {TAG_WIDTH{tag_hit[i]}});
        end
    end

    wire [5:0]  hit_context = hit_fields[58:53];
    wire [1:0]  hit_kind    = hit_fields[52:51];
    wire [5:0]  hit_index   = hit_fields[50:45];
    wire [41:0] hit_address = hit_fields[44:3];
    wire [2:0]  hit_entry   = hit_fields[2:0];
    wire        hit_busy    = |(tag_busy & tag_hit);
    wire        hit_orphan  = |(tag_orphan & tag_hit);

    // Beat outcome
    wire beat_error      = |r_resp;
    wire beat_frees      = r_beat & hit_busy;
    wire beat_live       = beat_frees & ~hit_orphan;
    wire beat_unexpected = r_beat & ~hit_busy;

    wire [READ_TAGS-1:0] tag_freed = tag_hit & {READ_TAGS{beat_frees}};
    wire [READ_TAGS-1:0] tag_taken = tag_pick & {READ_TAGS{ar_load}};

    // A launch clear leaves the busy tags busy and marks them orphan, because
    // their beats still come back and must not reach a new launch.
    always @(posedge clk_fab) begin
        if (fab_reset) begin
            tag_busy   <= {READ_TAGS{1'b0}};
            tag_orphan <= {READ_TAGS{1'b0}};
        end else begin
            tag_busy   <= (tag_busy & ~tag_freed) | tag_taken;
            tag_orphan <= (tag_orphan | (tag_busy & {READ_TAGS{fab_clear}})) & ~tag_freed;
        end
    end

    // Staging write
    assign line_load        = r_beat;
    assign line_data        = r_data;
    assign line_write_low   = beat_live & ~beat_error & (hit_kind != KIND_DESCRIPTOR);
    assign line_write_high  = beat_live & ~beat_error & (hit_kind == KIND_DESCRIPTOR);
    assign line_write_index = hit_index;

    // Stage 1 registers
    reg         s1_valid;
    reg         s1_error;
    reg  [5:0]  s1_context;
    reg  [1:0]  s1_kind;
    reg  [5:0]  s1_index;
    reg  [41:0] s1_address;
    reg  [2:0]  s1_entry;

    always @(posedge clk_fab) begin
        if (fab_clear) begin
            s1_valid <= 1'b0;
        end else begin
            s1_valid <= beat_live;
        end
    end

    always @(posedge clk_fab) begin
        s1_error   <= beat_error;
        s1_context <= hit_context;
        s1_kind    <= hit_kind;
        s1_index   <= hit_index;
        s1_address <= hit_address;
        s1_entry   <= hit_entry;
    end

    // Unexpected read ID
    always @(posedge clk_fab) begin
        if (fab_reset) begin
            evt_bad_rid <= 1'b0;
        end else begin
            evt_bad_rid <= beat_unexpected;
        end
    end

    always @(posedge clk_fab) begin
        evt_bad_rid_id <= r_id;
    end

    // ==========================================================================
    // Stage 2: word select, descriptor address and alignment check
    // ==========================================================================

    // The line's words come from the staging write-data flops, which hold the
    // beat during this stage. Words of other reads are forced to 0, so the
    // sum is then the read's own address, which a read error reports.
    wire       word_used = (s1_kind == KIND_OBJECT) & ~s1_error;
    wire [7:0] word_select;

    generate
        for (w = 0; w < 8; w = w + 1) begin : word
            localparam [2:0] ENTRY = w;
            assign word_select[w] = word_used & (s1_entry == ENTRY);
        end
    endgenerate

    reg [47:0] chase_word;

    always @(*) begin
        chase_word = 48'd0;
        for (i = 0; i < 8; i = i + 1) begin
            chase_word = chase_word | (line_words[i*48 +: 48] & {48{word_select[i]}});
        end
    end

    wire [41:0] chase_line       = s1_address + chase_word[47:6];
    wire        chase_misaligned = |chase_word[5:0];

    // Stage 2 registers
    reg         s2_valid;
    reg         s2_chase;
    reg         s2_error;
    reg         s2_misaligned;
    reg  [5:0]  s2_context;
    reg  [5:0]  s2_index;
    reg  [47:0] s2_address;

    always @(posedge clk_fab) begin
        if (fab_clear) begin
            s2_valid <= 1'b0;
            s2_chase <= 1'b0;
        end else begin
            s2_valid <= s1_valid;
            s2_chase <= s1_valid & word_used & ~chase_misaligned;
        end
    end

    always @(posedge clk_fab) begin
        s2_error      <= s1_error;
        s2_misaligned <= word_used & chase_misaligned;
        s2_context    <= s1_context;
        s2_index      <= s1_index;
        s2_address    <= {chase_line, chase_word[5:0]};
    end

    wire s2_settle = s2_valid & ~s2_chase;
    wire s2_fault  = s2_valid & (s2_error | s2_misaligned);

    // ==========================================================================
    // Read-2 queue
    // ==========================================================================

    // The stage 2 result is the bypass. It goes straight to the AR register
    // only when the queue is empty, and joins the tail otherwise. A read 1 or
    // 3 is issued only while no read 2 waits, so the queue holds at most one
    // entry per tag. A read-1 beat in stage 2 when its freed tag is picked
    // again can add one more, and that one is held in the bypass.
    reg  [5:0] queue_write;
    reg  [5:0] queue_read;
    reg  [6:0] queue_count;

    wire read2_request  = (queue_count != 7'd0) | s2_chase;
    wire queue_nonempty = (queue_count != 7'd0);
    wire queue_push     = s2_chase & (queue_nonempty | ~ar_load);
    wire queue_pop      = ar_load & queue_nonempty;

    // Both counts are formed ahead, so the late AR load only selects one.
    wire [6:0] queue_count_more = queue_count + {6'd0, s2_chase};
    wire [6:0] queue_count_less = queue_count_more - 7'd1;

    always @(posedge clk_fab) begin
        if (fab_clear) begin
            queue_write <= 6'd0;
            queue_read  <= 6'd0;
            queue_count <= 7'd0;
        end else begin
            if (queue_push) begin
                queue_write <= (queue_write == QUEUE_LAST) ? 6'd0 : queue_write + 6'd1;
            end
            if (queue_pop) begin
                queue_read <= (queue_read == QUEUE_LAST) ? 6'd0 : queue_read + 6'd1;
            end
            queue_count <= (ar_load & read2_request) ? queue_count_less : queue_count_more;
        end
    end

    // Entries
    wire [READ_TAGS-1:0]             queue_head_select;
    wire [READ_TAGS*QUEUE_WIDTH-1:0] queue_entries;
    wire [QUEUE_WIDTH-1:0]           queue_tail_fields = {s2_context, s2_index, s2_address[47:6]};

    generate
        for (q = 0; q < READ_TAGS; q = q + 1) begin : queue_entry
            localparam [5:0] POSITION = q;

            wire                   entry_clk;
            reg  [QUEUE_WIDTH-1:0] fields;

            assign queue_head_select[q] = (queue_read == POSITION);

            skj_clock_gate u_gate (
                .clk         (clk_fab),
                .enable      (queue_push & (queue_write == POSITION)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                fields <= queue_tail_fields;
            end

            assign queue_entries[q*QUEUE_WIDTH +: QUEUE_WIDTH] = fields;
        end
    endgenerate

    // Head, or the bypass when the queue is empty
    reg [QUEUE_WIDTH-1:0] queue_head;

    always @(*) begin
        queue_head = {QUEUE_WIDTH{1'b0}};
        for (i = 0; i < READ_TAGS; i = i + 1) begin
            queue_head = queue_head | (queue_entries[i*QUEUE_WIDTH +: QUEUE_WIDTH] & {QUEUE_WIDTH{queue_head_select[i]}});
        end
    end

    wire [QUEUE_WIDTH-1:0] read2_fields  = queue_nonempty ? queue_head : queue_tail_fields;
    wire [5:0]             read2_context = read2_fields[53:48];
    wire [5:0]             read2_index   = read2_fields[47:42];
    wire [41:0]            read2_address = read2_fields[41:0];

    // ==========================================================================
    // Pickup
    // ==========================================================================

    // Ring A reads take three edges, so up to two are started ahead and their
    // beats wait in a two-entry buffer. Pickup occupancy counts both, which
    // keeps a place free for every beat that comes out of the macro.
    reg        fetch_issued_valid;
    reg  [5:0] fetch_issued_context;
    reg  [5:0] fetch_issued_line;
    reg        fetch_reading_valid;
    reg  [5:0] fetch_reading_context;
    reg  [5:0] fetch_reading_line;
    reg        pickup_write;
    reg        pickup_read;
    reg        pickup_control_read;
    reg  [1:0] pickup_count;
    reg        pickup_grid_taken;
    reg  [5:0] pickup_grid_index;
    reg        pickup_committed;
    reg        pickup_object_issued;

    wire [2*PICKUP_WIDTH-1:0] pickup_entries;
    wire [PICKUP_WIDTH-1:0]   fetched_fields = {ring_a_rdata[79:32], ring_a_rdata[127:80], ring_a_rdata[8],
                                                ring_a_rdata[12:10], fetch_reading_context, fetch_reading_line};

    generate
        for (e = 0; e < 2; e = e + 1) begin : pickup_buffer
            localparam [0:0] POSITION = e;

            wire                    entry_clk;
            reg  [PICKUP_WIDTH-1:0] fields;

            skj_clock_gate u_gate (
                .clk         (clk_fab),
                .enable      (fetch_reading_valid & (pickup_write == POSITION)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                fields <= fetched_fields;
            end

            assign pickup_entries[e*PICKUP_WIDTH +: PICKUP_WIDTH] = fields;
        end
    endgenerate

    // Front launch fields
    wire [PICKUP_WIDTH-1:0] first_entry  = pickup_entries[0 +: PICKUP_WIDTH];
    wire [PICKUP_WIDTH-1:0] second_entry = pickup_entries[PICKUP_WIDTH +: PICKUP_WIDTH];

    wire [47:0] pickup_object_pointer = pickup_read ? second_entry[111:64] : first_entry[111:64];
    wire [47:0] pickup_grid_pointer   = pickup_read ? second_entry[63:16] : first_entry[63:16];
    wire [2:0]  pickup_entry          = pickup_read ? second_entry[14:12] : first_entry[14:12];
    wire [5:0]  pickup_context        = pickup_read ? second_entry[11:6] : first_entry[11:6];
    wire [5:0]  pickup_line           = pickup_read ? second_entry[5:0] : first_entry[5:0];

    // The pointer low bits and the flag are read under a copy of the read
    // pointer, so the pickup decisions do not wait for the wide field select.
    wire [12:0] control_first  = {first_entry[69:64], first_entry[21:15]};
    wire [12:0] control_second = {second_entry[69:64], second_entry[21:15]};
    wire [12:0] control_fields = pickup_control_read ? control_second : control_first;
    wire        pickup_indirect = control_fields[0];

    // Alignment checks and requests
    wire pickup_valid      = (pickup_count != 2'd0);
    wire object_misaligned = |control_fields[12:7];
    wire grid_misaligned   = pickup_indirect & (|control_fields[6:1]);
    wire pickup_bad        = object_misaligned | grid_misaligned;
    wire pickup_needs_grid = pickup_valid & pickup_indirect & ~pickup_bad & ~pickup_grid_taken;
    wire grid_take         = pickup_needs_grid & pool_available;

    // A bad-pointer commit uses the fault write bus of stage 2, so it waits
    // one cycle when stage 2 reports a fault of another launch.
    wire pickup_commit  = pickup_valid & ~pickup_committed & ~pickup_needs_grid & ~(pickup_bad & s2_fault);
    wire object_request = pickup_valid & ~pickup_bad & ~pickup_needs_grid & ~pickup_object_issued;
    wire grid_request   = pickup_valid & pickup_indirect & ~pickup_bad & pickup_object_issued;
    wire pickup_request   = object_request | grid_request;
    wire object_issue   = ar_load & ~read2_request & object_request;
    wire grid_issue     = ar_load & ~read2_request & grid_request;
    wire pickup_pop     = (pickup_commit & pickup_bad) | (object_issue & ~pickup_indirect) | grid_issue;

    wire [2:0] pickup_occupancy = {2'd0, fetch_issued_valid} + {2'd0, fetch_reading_valid} + {1'd0, pickup_count};

    // A pickup started during a launch clear is undone by the clear itself,
    // so the clear is left out of these requests to keep them short.
    assign pick_read = pick_available & pool_available & ~grid_take & (pickup_occupancy < 3'd2);

    wire fetch_start = pick_read & pick_grant;

    assign pool_take = fetch_start | grid_take;

    // Fetch pipe and buffer pointers
    always @(posedge clk_fab) begin
        if (fab_clear) begin
            fetch_issued_valid  <= 1'b0;
            fetch_reading_valid <= 1'b0;
            pickup_write        <= 1'b0;
            pickup_read         <= 1'b0;
            pickup_control_read <= 1'b0;
            pickup_count        <= 2'd0;
        end else begin
            fetch_issued_valid  <= fetch_start;
            fetch_reading_valid <= fetch_issued_valid;
            if (fetch_reading_valid) begin
                pickup_write <= ~pickup_write;
            end
            if (pickup_pop) begin
                pickup_read         <= ~pickup_read;
                pickup_control_read <= ~pickup_control_read;
            end
            pickup_count <= pickup_count + {1'b0, fetch_reading_valid} - {1'b0, pickup_pop};
        end
    end

    always @(posedge clk_fab) begin
        fetch_issued_context  <= pick_index;
        fetch_issued_line     <= pool_index;
        fetch_reading_context <= fetch_issued_context;
        fetch_reading_line    <= fetch_issued_line;
    end

    // Front launch state
    always @(posedge clk_fab) begin
        if (fab_clear | pickup_pop) begin
            pickup_grid_taken    <= 1'b0;
            pickup_committed     <= 1'b0;
            pickup_object_issued <= 1'b0;
        end else begin
            if (grid_take) begin
                pickup_grid_taken <= 1'b1;
            end
            if (pickup_commit) begin
                pickup_committed <= 1'b1;
            end
            if (object_issue) begin
                pickup_object_issued <= 1'b1;
            end
        end
    end

    always @(posedge clk_fab) begin
        if (grid_take) begin
            pickup_grid_index <= pool_index;
        end
    end

    // ==========================================================================
    // Launch contexts, one per ring index
    // ==========================================================================

    // A context counts the reads still owed to it. A read 1 that chases keeps
    // its count, because read 2 then takes its place. Of several faults the
    // bad pointer wins over a read error, as the error log keeps the lowest
    // kind, and the first one is kept otherwise.
    wire [1:0]             commit_owed    = pickup_bad ? 2'd0 : (pickup_indirect ? 2'd2 : 2'd1);
    wire [31:0]            commit_address = object_misaligned ? pickup_object_pointer[31:0] : pickup_grid_pointer[31:0];
    wire [FAULT_WIDTH-1:0] fault_fields   = s2_fault ? {s2_error, s2_address[31:0]} : {1'b0, commit_address};
    wire [LINES_WIDTH-1:0] lines_fields   = {pickup_line, pickup_grid_index, pickup_indirect & ~pickup_bad};

    wire [CONTEXTS-1:0]             context_ready_bits;
    wire [CONTEXTS-1:0]             context_fault_bits;
    wire [CONTEXTS-1:0]             context_select;
    wire [CONTEXTS*LINES_WIDTH-1:0] context_lines;
    wire [CONTEXTS*FAULT_WIDTH-1:0] context_faults;

    generate
        for (c = 0; c < CONTEXTS; c = c + 1) begin : launch_context
            localparam [5:0] INDEX = c;

            reg                    committed;
            reg                    faulted;
            reg  [1:0]             owed;
            reg  [LINES_WIDTH-1:0] lines;
            reg  [FAULT_WIDTH-1:0] fault;
            wire                   lines_clk;
            wire                   fault_clk;

            wire commit_here = pickup_commit & (pickup_context == INDEX);
            wire settle_here = s2_settle & (s2_context == INDEX);
            wire retire_here = context_retire & (context_index == INDEX);
            wire fault_here  = s2_fault & (s2_context == INDEX) & (~faulted | (fault[32] & ~s2_error));

            always @(posedge clk_fab) begin
                if (fab_clear) begin
                    committed <= 1'b0;
                    faulted   <= 1'b0;
                    owed      <= 2'd0;
                end else if (commit_here) begin
                    committed <= 1'b1;
                    faulted   <= pickup_bad;
                    owed      <= commit_owed;
                end else begin
                    if (retire_here) begin
                        committed <= 1'b0;
                        faulted   <= 1'b0;
                    end
                    if (fault_here) begin
                        faulted <= 1'b1;
                    end
                    if (settle_here) begin
                        owed <= owed - 2'd1;
                    end
                end
            end

            skj_clock_gate u_lines_gate (
                .clk         (clk_fab),
                .enable      (commit_here),
                .test_enable (scan_en),
                .gated_clk   (lines_clk)
            );

            always @(posedge lines_clk) begin
                lines <= lines_fields;
            end

            skj_clock_gate u_fault_gate (
                .clk         (clk_fab),
                .enable      (fault_here | (commit_here & pickup_bad)),
                .test_enable (scan_en),
                .gated_clk   (fault_clk)
            );

            always @(posedge fault_clk) begin
                fault <= fault_fields;
            end

            assign context_ready_bits[c]                        = committed & (owed == 2'd0);
            assign context_fault_bits[c]                        = faulted;
            assign context_select[c]                            = (context_index == INDEX);
            assign context_lines[c*LINES_WIDTH +: LINES_WIDTH]  = lines;
            assign context_faults[c*FAULT_WIDTH +: FAULT_WIDTH] = fault;
        end
    endgenerate

    // Read port at the ring head
    reg [LINES_WIDTH-1:0] selected_lines;
    reg [FAULT_WIDTH-1:0] selected_fault;

    always @(*) begin
        selected_lines = {LINES_WIDTH{1'b0}};
        selected_fault = {FAULT_WIDTH{1'b0}};
        for (i = 0; i < CONTEXTS; i = i + 1) begin
            selected_lines = selected_lines | (context_lines[i*LINES_WIDTH +: LINES_WIDTH] & {LINES_WIDTH{context_select[i]}});
            selected_fault = selected_fault | (context_faults[i*FAULT_WIDTH +: FAULT_WIDTH] & {FAULT_WIDTH{context_select[i]}});
        end
    end

    assign context_ready         = |(context_ready_bits & context_select);
    assign context_failed        = |(context_fault_bits & context_select);
    assign context_read_error    = selected_fault[32];
    assign context_fault_address = selected_fault[31:0];
    assign context_line_index    = selected_lines[12:7];
    assign context_grid_index    = selected_lines[6:1];
    assign context_has_grid      = selected_lines[0];

    // ==========================================================================
    // Tag pick and AR register
    // ==========================================================================

    // Lowest free tag
    wire [READ_TAGS-1:0] tag_free = ~tag_busy;
    wire                 tag_available = |tag_free;
    wire [5:0]           tag_pick_id;

    assign tag_pick = tag_free & ~(tag_free - {{(READ_TAGS-1){1'b0}}, 1'b1});

    generate
        for (b = 0; b < 6; b = b + 1) begin : pick_bit
            wire [READ_TAGS-1:0] members;
            for (t = 0; t < READ_TAGS; t = t + 1) begin : member
                localparam [5:0] ID = t;
                assign members[t] = tag_pick[t] & ID[b];
            end
            assign tag_pick_id[b] = |members;
        end
    endgenerate

    // Request fields, read 2 first
    wire [1:0]  pickup_kind    = pickup_object_issued ? KIND_GRID : KIND_OBJECT;
    wire [5:0]  pickup_index   = pickup_object_issued ? pickup_grid_index : pickup_line;
    wire [41:0] pickup_address = pickup_object_issued ? pickup_grid_pointer[47:6] : pickup_object_pointer[47:6];

    assign issue_fields = read2_request ? {read2_context, KIND_DESCRIPTOR, read2_index, read2_address, 3'd0}
                                        : {pickup_context, pickup_kind, pickup_index, pickup_address, pickup_entry};

    reg         ar_valid;
    reg  [41:0] ar_address;
    reg  [5:0]  ar_id;
    reg  [3:0]  ar_cache;
    reg  [2:0]  ar_prot;
    wire        ar_clk;

    // axi_arready joins last, so its path is one gate to the enables.
    assign ar_load = (~ar_valid | axi_arready) & (read2_request | pickup_request) & tag_available & ~fab_clear;

    always @(posedge clk_fab) begin
        if (fab_reset) begin
            ar_valid <= 1'b0;
        end else begin
            ar_valid <= ar_load | (ar_valid & ~axi_arready);
        end
    end

    skj_clock_gate u_ar_gate (
        .clk         (clk_fab),
        .enable      (ar_load),
        .test_enable (scan_en),
        .gated_clk   (ar_clk)
    );

    always @(posedge ar_clk) begin
        ar_address <= issue_fields[44:3];
        ar_id      <= tag_pick_id;
        ar_cache   <= cfg_arcache;
        ar_prot    <= cfg_arprot;
    end

    // Read address port
    assign axi_arvalid = ar_valid & fab_rst_n_async;
    assign axi_araddr  = {ar_address, 6'd0};
    assign axi_arid    = ar_id;
    assign axi_arlen   = 8'd0;
    assign axi_arsize  = 3'd6;
    assign axi_arburst = 2'd1;
    assign axi_arcache = ar_cache;
    assign axi_arprot  = ar_prot;

    // ==========================================================================
    // Launch idle
    // ==========================================================================

    always @(posedge clk_fab) begin
        if (fab_reset) begin
            launch_idle <= 1'b1;
        end else begin
            launch_idle <= ring_empty & materializer_idle & ~(|tag_busy);
        end
    end

endmodule
