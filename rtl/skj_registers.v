// ------------------------------------------------------------------------------
// skj_registers.v -- AHB-Lite register slave
// ------------------------------------------------------------------------------

module skj_registers #(
    parameter READ_TAGS = 45
) (
    input  wire         clk_fab,
    input  wire         fab_reset,
    input  wire         fab_rst_n_async,
    input  wire         scan_en,

    input  wire         ahb_hsel,
    input  wire [11:2]  ahb_haddr,
    input  wire [1:1]   ahb_htrans,
    input  wire         ahb_hwrite,
    input  wire         ahb_hready,
    input  wire [10:0]  ahb_hwdata,
    output wire [31:0]  ahb_hrdata,
    output wire         ahb_hreadyout,
    output wire         ahb_hresp,

    input  wire         evt_launch,
    input  wire         evt_bad_packet,
    input  wire [5:0]   evt_bad_packet_index,
    input  wire         evt_failed,
    input  wire [2:0]   evt_failed_kind,
    input  wire [5:0]   evt_failed_index,
    input  wire [31:0]  evt_failed_address,
    input  wire         evt_bad_rid,
    input  wire [5:0]   evt_bad_rid_id,
    input  wire         evt_completion,
    input  wire         evt_kernel_error,
    input  wire         evt_stale,
    input  wire [7:0]   evt_stale_slot,
    input  wire [3:0]   evt_stale_generation,
    input  wire         evt_reg_drop,
    input  wire [7:0]   evt_reg_drop_slot,
    input  wire [3:0]   evt_reg_drop_generation,
    input  wire         evt_se_reset,
    input  wire         launch_idle,
    input  wire         clear_active,
    input  wire [8:0]   live_slots,
    input  wire [7:0]   clear_count,
    input  wire         slots_held,
    input  wire [8:0]   held_slots,
    output wire         release_read,
    output wire         release_write,
    output wire [7:0]   release_count,

    output wire         cfg_enable,
    output wire         cfg_serial_build,
    output wire [3:0]   cfg_arcache,
    output wire [2:0]   cfg_arprot
);

    localparam WORD_ID            = 0;
    localparam WORD_CONTROL       = 1;
    localparam WORD_STATUS        = 2;
    localparam WORD_LAUNCHES      = 3;
    localparam WORD_FAILED        = 4;
    localparam WORD_BAD_PACKETS   = 5;
    localparam WORD_COMPLETIONS   = 6;
    localparam WORD_STALE         = 7;
    localparam WORD_REG_DROPS     = 8;
    localparam WORD_KERNEL_ERRORS = 9;
    localparam WORD_ERROR_LOG     = 10;
    localparam WORD_LIVE_SLOTS    = 11;
    localparam WORD_READ_TAGS     = 12;
    localparam WORD_ERROR_ADDR    = 13;
    localparam WORD_RELEASE       = 14;
    localparam WORD_HELD_SLOTS    = 15;

    localparam [31:0] BLOCK_ID = 32'h534B_0001;

    // ==========================================================================
    // AHB address and data phase
    // ==========================================================================

    reg        data_select;
    reg        data_transfer;
    reg        data_write;
    reg [9:0]  data_word;

    // The address phase has no reset, so a transfer that starts while the
    // internal reset is still asserted is captured and then waits in its data
    // phase until the reset ends. This relies on ahb_hready being high while
    // rst_fab_n is low, as the AHB interconnect provides.
    always @(posedge clk_fab) begin
        if (ahb_hready) begin
            data_select   <= ahb_hsel;
            data_transfer <= ahb_htrans[1];
            data_write    <= ahb_hwrite;
            data_word     <= ahb_haddr;
        end
    end

    wire data_phase = data_select && data_transfer;

    wire        write_strobe = data_phase && data_write && !fab_reset;
    wire [14:0] write_select;

    genvar word;
    generate
        for (word = 0; word < 15; word = word + 1) begin : decode
            assign write_select[word] = write_strobe && (data_word == word);
        end
    endgenerate

    assign ahb_hreadyout = !(data_phase && !fab_rst_n_async);
    assign ahb_hresp     = 1'b0;

    // ==========================================================================
    // CONTROL and STATUS
    // ==========================================================================

    reg       control_enable;
    reg       control_serial_build;
    reg [3:0] control_arcache;
    reg [2:0] control_arprot;
    reg       status_se_reset;

    always @(posedge clk_fab) begin
        if (fab_reset) begin
            control_enable       <= 1'b1;
            control_serial_build <= 1'b0;
            control_arcache      <= 4'd0;
            control_arprot       <= 3'd0;
        end else if (write_select[WORD_CONTROL]) begin
            control_enable       <= ahb_hwdata[0];
            control_serial_build <= ahb_hwdata[1];
            control_arcache      <= ahb_hwdata[7:4];
            control_arprot       <= ahb_hwdata[10:8];
        end
    end

    always @(posedge clk_fab) begin
        if (fab_reset) begin
            status_se_reset <= 1'b0;
        end else if (evt_se_reset) begin
            status_se_reset <= 1'b1;
        end else if (write_select[WORD_STATUS] && ahb_hwdata[0]) begin
            status_se_reset <= 1'b0;
        end
    end

    // Live state is sampled here, away from the units that drive it, to keep
    // the read path short. It reads one cycle late.
    reg       launch_idle_q;
    reg       clear_active_q;
    reg [8:0] live_slots_q;
    reg [7:0] clear_count_q;
    reg       slots_held_q;

    always @(posedge clk_fab) begin
        launch_idle_q  <= launch_idle;
        clear_active_q <= clear_active;
        live_slots_q   <= live_slots;
        clear_count_q  <= clear_count;
        slots_held_q   <= slots_held;
    end

    assign release_write = write_select[WORD_RELEASE];
    assign release_count = ahb_hwdata[7:0];

    // RELEASE read data comes from clear_count_q, which takes the clear count
    // at every edge. The value returned is the one taken at the last edge
    // before the data phase ends, so the strobe is high into every edge that
    // starts a data phase cycle of a RELEASE read, including a held one.
    wire release_read_address = ahb_hsel && ahb_htrans[1] && !ahb_hwrite && (ahb_haddr == WORD_RELEASE);
    wire release_read_held    = data_phase && !data_write && (data_word == WORD_RELEASE);

    assign release_read = ahb_hready ? release_read_address : release_read_held;

    assign cfg_enable       = control_enable;
    assign cfg_serial_build = control_serial_build;
    assign cfg_arcache      = control_arcache;
    assign cfg_arprot       = control_arprot;

    // ==========================================================================
    // Counters
    // ==========================================================================

    // LAUNCHES to KERNEL_ERRORS, in register order. FAILED takes two events
    // in one cycle, a failed launch and an unexpected read ID.
    localparam COUNTERS = 7;

    wire [2*COUNTERS-1:0]  counter_events = {1'b0, evt_kernel_error,
                                             1'b0, evt_reg_drop,
                                             1'b0, evt_stale,
                                             1'b0, evt_completion,
                                             1'b0, evt_bad_packet,
                                             {1'b0, evt_failed} + {1'b0, evt_bad_rid},
                                             1'b0, evt_launch};
    wire [32*COUNTERS-1:0] counters;

    // A write clears a counter whatever the data, and an event in the same
    // cycle is counted after the clear.
    genvar index;
    generate
        for (index = 0; index < COUNTERS; index = index + 1) begin : counter
            wire        count_clk;
            wire        clear  = write_select[WORD_LAUNCHES + index];
            wire [1:0]  events = counter_events[2*index +: 2];
            reg  [31:0] value;

            skj_clock_gate u_gate (
                .clk         (clk_fab),
                .enable      (fab_reset || clear || events != 2'd0),
                .test_enable (scan_en),
                .gated_clk   (count_clk)
            );

            always @(posedge count_clk) begin
                if (fab_reset) begin
                    value <= 32'd0;
                end else if (clear) begin
                    value <= {30'd0, events};
                end else begin
                    value <= value + {30'd0, events};
                end
            end

            assign counters[32*index +: 32] = value;
        end
    endgenerate

    // ==========================================================================
    // Error log
    // ==========================================================================

    reg        log_valid;
    reg [2:0]  log_kind;
    reg [3:0]  log_generation;
    reg [7:0]  log_index;
    reg [31:0] error_address;
    wire       address_clk;

    // lowest kind this cycle
    reg        error_seen;
    reg [2:0]  error_kind;
    reg [3:0]  error_generation;
    reg [7:0]  error_index;

    always @(*) begin
        error_seen       = 1'b1;
        error_kind       = 3'd0;
        error_generation = 4'd0;
        error_index      = 8'd0;
        if (evt_bad_packet) begin
            error_kind  = 3'd1;
            error_index = {2'd0, evt_bad_packet_index};
        end else if (evt_failed) begin
            error_kind  = evt_failed_kind;
            error_index = {2'd0, evt_failed_index};
        end else if (evt_stale) begin
            error_kind       = 3'd4;
            error_generation = evt_stale_generation;
            error_index      = evt_stale_slot;
        end else if (evt_reg_drop) begin
            error_kind       = 3'd5;
            error_generation = evt_reg_drop_generation;
            error_index      = evt_reg_drop_slot;
        end else if (evt_bad_rid) begin
            error_kind  = 3'd6;
            error_index = {2'd0, evt_bad_rid_id};
        end else begin
            error_seen = 1'b0;
        end
    end

    wire address_load  = evt_failed && !evt_bad_packet;
    wire address_clear = write_select[WORD_ERROR_ADDR];

    always @(posedge clk_fab) begin
        if (fab_reset) begin
            log_valid      <= 1'b0;
            log_kind       <= 3'd0;
            log_generation <= 4'd0;
            log_index      <= 8'd0;
        end else if (error_seen) begin
            log_valid      <= 1'b1;
            log_kind       <= error_kind;
            log_generation <= error_generation;
            log_index      <= error_index;
        end else if (write_select[WORD_ERROR_LOG]) begin
            log_valid      <= 1'b0;
            log_kind       <= 3'd0;
            log_generation <= 4'd0;
            log_index      <= 8'd0;
        end
    end

    skj_clock_gate u_address_gate (
        .clk         (clk_fab),
        .enable      (fab_reset || address_load || address_clear),
        .test_enable (scan_en),
        .gated_clk   (address_clk)
    );

    always @(posedge address_clk) begin
        if (fab_reset) begin
            error_address <= 32'd0;
        end else if (address_load) begin
            error_address <= evt_failed_address;
        end else begin
            error_address <= 32'd0;
        end
    end

    // ==========================================================================
    // Read data
    // ==========================================================================

    reg  [31:0] read_data;
    wire        read_mapped = (data_word[9:4] == 6'd0);

    // The word index and the range check are decoded apart, to keep the
    // data phase path to ahb_hrdata short.
    always @(*) begin
        case (data_word[3:0])
            WORD_ID:            read_data = BLOCK_ID;
            WORD_CONTROL:       read_data = {21'd0, control_arprot, control_arcache, 2'd0, control_serial_build, control_enable};
            WORD_STATUS:        read_data = {28'd0, slots_held_q, launch_idle_q, clear_active_q, status_se_reset};
            WORD_LAUNCHES:      read_data = counters[32*0 +: 32];
            WORD_FAILED:        read_data = counters[32*1 +: 32];
            WORD_BAD_PACKETS:   read_data = counters[32*2 +: 32];
            WORD_COMPLETIONS:   read_data = counters[32*3 +: 32];
            WORD_STALE:         read_data = counters[32*4 +: 32];
            WORD_REG_DROPS:     read_data = counters[32*5 +: 32];
            WORD_KERNEL_ERRORS: read_data = counters[32*6 +: 32];
            WORD_ERROR_LOG:     read_data = {log_valid, 12'd0, log_kind, 4'd0, log_generation, log_index};
            WORD_LIVE_SLOTS:    read_data = {23'd0, live_slots_q};
            WORD_READ_TAGS:     read_data = READ_TAGS;
            WORD_ERROR_ADDR:    read_data = error_address;
            WORD_RELEASE:       read_data = {24'd0, clear_count_q};
            WORD_HELD_SLOTS:    read_data = {23'd0, held_slots};
            default:            read_data = 32'd0;
        endcase
    end

    assign ahb_hrdata = read_mapped ? read_data : 32'd0;

endmodule
