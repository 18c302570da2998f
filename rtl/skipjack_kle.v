// ------------------------------------------------------------------------------
// skipjack_kle.v -- kernel launch engine top level
// ------------------------------------------------------------------------------

module skipjack_kle #(
    parameter READ_TAGS = 45
) (
    // packet stream
    input  wire           pkt_valid,
    output wire           pkt_ready,
    input  wire [255:0]   pkt_data,
    input  wire           pkt_last,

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
    input  wire           axi_rlast,

    // dispatch
    output wire           disp_valid,
    input  wire           disp_ready,
    output wire [255:0]   disp_data,
    output wire           disp_last,

    // completion
    input  wire           cmpl_valid,
    output wire           cmpl_ready,
    input  wire [31:0]    cmpl_data,

    // AHB-Lite
    input  wire           ahb_hsel,
    input  wire [31:0]    ahb_haddr,
    input  wire [1:0]     ahb_htrans,
    input  wire           ahb_hwrite,
    input  wire [2:0]     ahb_hsize,
    input  wire [2:0]     ahb_hburst,
    input  wire [3:0]     ahb_hprot,
    input  wire           ahb_hmastlock,
    input  wire           ahb_hready,
    input  wire [31:0]    ahb_hwdata,
    output wire [31:0]    ahb_hrdata,
    output wire           ahb_hreadyout,
    output wire           ahb_hresp,

    // clocks, resets, test
    input  wire           clk_fab,
    input  wire           clk_se,
    input  wire           rst_fab_n,
    input  wire           rst_se_n,
    input  wire           scan_en,
    input  wire           test_mode,
    input  wire [15:0]    scan_in,
    output wire [15:0]    scan_out
);

    // ==========================================================================
    // Resets
    // ==========================================================================

    wire fab_reset;
    wire fab_rst_n_async;
    wire fab_clear;
    wire fab_xclear;
    wire gen_clear;
    wire evt_se_reset;
    wire se_cut;
    wire se_rst_n_async;
    wire se_clear;
    wire se_freeze;
    wire se_xclear;

    // fab_rst_n_async and se_rst_n_async gate the valid and ready outputs
    // only, and no flip-flop uses them.
    skj_reset_control u_reset_control (
        .clk_fab         (clk_fab),
        .clk_se          (clk_se),
        .rst_fab_n       (rst_fab_n),
        .rst_se_n        (rst_se_n),
        .test_mode       (test_mode),
        .fab_reset       (fab_reset),
        .fab_rst_n_async (fab_rst_n_async),
        .fab_clear       (fab_clear),
        .fab_xclear      (fab_xclear),
        .gen_clear       (gen_clear),
        .evt_se_reset    (evt_se_reset),
        .se_cut          (se_cut),
        .se_rst_n_async  (se_rst_n_async),
        .se_clear        (se_clear),
        .se_freeze       (se_freeze),
        .se_xclear       (se_xclear)
    );

    // ==========================================================================
    // Registers
    // ==========================================================================

    wire         cfg_enable;
    wire         cfg_serial_build;
    wire [3:0]   cfg_arcache;
    wire [2:0]   cfg_arprot;

    wire         evt_launch;
    wire         evt_bad_packet;
    wire [5:0]   evt_bad_packet_index;
    wire         evt_failed;
    wire [2:0]   evt_failed_kind;
    wire [5:0]   evt_failed_index;
    wire [31:0]  evt_failed_address;
    wire         evt_bad_rid;
    wire [5:0]   evt_bad_rid_id;
    wire         evt_completion;
    wire         evt_kernel_error;
    wire         evt_stale;
    wire [7:0]   evt_stale_slot;
    wire [3:0]   evt_stale_generation;
    wire         evt_reg_drop;
    wire [7:0]   evt_reg_drop_slot;
    wire [3:0]   evt_reg_drop_generation;
    wire         launch_idle;
    wire [8:0]   live_slots;
    wire         release_read;
    wire         release_write;
    wire [7:0]   release_count;
    wire [7:0]   clear_count;
    wire         slots_held;
    wire [8:0]   held_slots;

    skj_registers #(
        .READ_TAGS (READ_TAGS)
    ) u_registers (
        .clk_fab                 (clk_fab),
        .fab_reset               (fab_reset),
        .fab_rst_n_async         (fab_rst_n_async),
        .scan_en                 (scan_en),
        .ahb_hsel                (ahb_hsel),
        .ahb_haddr               (ahb_haddr[11:2]),
        .ahb_htrans              (ahb_htrans[1]),
        .ahb_hwrite              (ahb_hwrite),
        .ahb_hready              (ahb_hready),
        .ahb_hwdata              (ahb_hwdata[10:0]),
        .ahb_hrdata              (ahb_hrdata),
        .ahb_hreadyout           (ahb_hreadyout),
        .ahb_hresp               (ahb_hresp),
        .evt_launch              (evt_launch),
        .evt_bad_packet          (evt_bad_packet),
        .evt_bad_packet_index    (evt_bad_packet_index),
        .evt_failed              (evt_failed),
        .evt_failed_kind         (evt_failed_kind),
        .evt_failed_index        (evt_failed_index),
        .evt_failed_address      (evt_failed_address),
        .evt_bad_rid             (evt_bad_rid),
        .evt_bad_rid_id          (evt_bad_rid_id),
        .evt_completion          (evt_completion),
        .evt_kernel_error        (evt_kernel_error),
        .evt_stale               (evt_stale),
        .evt_stale_slot          (evt_stale_slot),
        .evt_stale_generation    (evt_stale_generation),
        .evt_reg_drop            (evt_reg_drop),
        .evt_reg_drop_slot       (evt_reg_drop_slot),
        .evt_reg_drop_generation (evt_reg_drop_generation),
        .evt_se_reset            (evt_se_reset),
        .launch_idle             (launch_idle),
        .clear_active            (fab_clear),
        .live_slots              (live_slots),
        .clear_count             (clear_count),
        .slots_held              (slots_held),
        .held_slots              (held_slots),
        .release_read            (release_read),
        .release_write           (release_write),
        .release_count           (release_count),
        .cfg_enable              (cfg_enable),
        .cfg_serial_build        (cfg_serial_build),
        .cfg_arcache             (cfg_arcache),
        .cfg_arprot              (cfg_arprot)
    );

    // ==========================================================================
    // Ingress and packet ring
    // ==========================================================================

    wire           ring_write_valid;
    wire [255:0]   ring_write_first;
    wire [255:0]   ring_write_second;
    wire           ring_write_has_parent;
    wire [7:0]     ring_write_parent_slot;
    wire [3:0]     ring_write_parent_gen;
    wire           ring_write_ready;
    wire [5:0]     ring_tail_index;
    wire           ring_room;

    wire           reg_valid;
    wire [7:0]     reg_parent_slot;
    wire [3:0]     reg_parent_gen;
    wire [5:0]     reg_ring_index;
    wire           reg_done_valid;
    wire [5:0]     reg_done_ring_index;
    wire           reg_done_accepted;

    skj_ingress u_ingress (
        .clk_fab                (clk_fab),
        .fab_clear              (fab_clear),
        .se_cut                 (se_cut),
        .fab_rst_n_async        (fab_rst_n_async),
        .scan_en                (scan_en),
        .cfg_enable             (cfg_enable),
        .pkt_valid              (pkt_valid),
        .pkt_ready              (pkt_ready),
        .pkt_data               (pkt_data),
        .pkt_last               (pkt_last),
        .ring_write_valid       (ring_write_valid),
        .ring_write_first       (ring_write_first),
        .ring_write_second      (ring_write_second),
        .ring_write_has_parent  (ring_write_has_parent),
        .ring_write_parent_slot (ring_write_parent_slot),
        .ring_write_parent_gen  (ring_write_parent_gen),
        .ring_write_ready       (ring_write_ready),
        .ring_tail_index        (ring_tail_index),
        .ring_room              (ring_room),
        .reg_valid              (reg_valid),
        .reg_parent_slot        (reg_parent_slot),
        .reg_parent_gen         (reg_parent_gen),
        .reg_ring_index         (reg_ring_index),
        .evt_bad_packet         (evt_bad_packet),
        .evt_bad_packet_index   (evt_bad_packet_index)
    );

    wire           pick_available;
    wire [5:0]     pick_index;
    wire           pick_read;
    wire           pick_grant;
    wire [255:0]   ring_a_rdata;
    wire [255:0]   ring_b_rdata;
    wire [5:0]     head_index;
    wire           head_registration_pending;
    wire           head_parent_valid;
    wire [7:0]     head_parent_slot;
    wire [3:0]     head_parent_gen;
    wire           head_read;
    wire           head_retire;
    wire           ring_empty;

    skj_packet_ring u_packet_ring (
        .clk_fab                   (clk_fab),
        .fab_clear                 (fab_clear),
        .scan_en                   (scan_en),
        .write_valid               (ring_write_valid),
        .write_first               (ring_write_first),
        .write_second              (ring_write_second),
        .write_has_parent          (ring_write_has_parent),
        .write_parent_slot         (ring_write_parent_slot),
        .write_parent_gen          (ring_write_parent_gen),
        .write_ready               (ring_write_ready),
        .tail_index                (ring_tail_index),
        .reg_done_valid            (reg_done_valid),
        .reg_done_ring_index       (reg_done_ring_index),
        .reg_done_accepted         (reg_done_accepted),
        .pick_available            (pick_available),
        .pick_index                (pick_index),
        .pick_read                 (pick_read),
        .pick_grant                (pick_grant),
        .ring_a_rdata              (ring_a_rdata),
        .head_index                (head_index),
        .head_registration_pending (head_registration_pending),
        .head_parent_valid         (head_parent_valid),
        .head_parent_slot          (head_parent_slot),
        .head_parent_gen           (head_parent_gen),
        .head_read                 (head_read),
        .head_retire               (head_retire),
        .ring_b_rdata              (ring_b_rdata),
        .ring_empty                (ring_empty),
        .ring_room                 (ring_room)
    );

    // ==========================================================================
    // Resolver and line staging
    // ==========================================================================

    wire           pool_available;
    wire [5:0]     pool_index;
    wire           pool_take;
    wire           line_load;
    wire [511:0]   line_data;
    wire           line_write_low;
    wire           line_write_high;
    wire [5:0]     line_write_index;
    wire [383:0]   line_words;

    wire           context_ready;
    wire           context_failed;
    wire           context_read_error;
    wire [31:0]    context_fault_address;
    wire [5:0]     context_line_index;
    wire [5:0]     context_grid_index;
    wire           context_has_grid;
    wire           materializer_idle;

    skj_resolver #(
        .READ_TAGS (READ_TAGS)
    ) u_resolver (
        .clk_fab               (clk_fab),
        .fab_reset             (fab_reset),
        .fab_clear             (fab_clear),
        .fab_rst_n_async       (fab_rst_n_async),
        .scan_en               (scan_en),
        .cfg_arcache           (cfg_arcache),
        .cfg_arprot            (cfg_arprot),
        .axi_arvalid           (axi_arvalid),
        .axi_arready           (axi_arready),
        .axi_araddr            (axi_araddr),
        .axi_arid              (axi_arid),
        .axi_arlen             (axi_arlen),
        .axi_arsize            (axi_arsize),
        .axi_arburst           (axi_arburst),
        .axi_arcache           (axi_arcache),
        .axi_arprot            (axi_arprot),
        .axi_rvalid            (axi_rvalid),
        .axi_rready            (axi_rready),
        .axi_rdata             (axi_rdata),
        .axi_rid               (axi_rid),
        .axi_rresp             (axi_rresp),
        .pick_available        (pick_available),
        .pick_index            (pick_index),
        .pick_read             (pick_read),
        .pick_grant            (pick_grant),
        .ring_a_rdata          (ring_a_rdata),
        .pool_available        (pool_available),
        .pool_index            (pool_index),
        .pool_take             (pool_take),
        .line_load             (line_load),
        .line_data             (line_data),
        .line_write_low        (line_write_low),
        .line_write_high       (line_write_high),
        .line_write_index      (line_write_index),
        .line_words            (line_words),
        .context_index         (head_index),
        .context_retire        (head_retire),
        .context_ready         (context_ready),
        .context_failed        (context_failed),
        .context_read_error    (context_read_error),
        .context_fault_address (context_fault_address),
        .context_line_index    (context_line_index),
        .context_grid_index    (context_grid_index),
        .context_has_grid      (context_has_grid),
        .ring_empty            (ring_empty),
        .materializer_idle     (materializer_idle),
        .launch_idle           (launch_idle),
        .evt_bad_rid           (evt_bad_rid),
        .evt_bad_rid_id        (evt_bad_rid_id)
    );

    wire           read_low;
    wire [5:0]     read_low_index;
    wire           read_low_grant;
    wire           read_high;
    wire [5:0]     read_high_index;
    wire           read_high_grant;
    wire [255:0]   low_rdata;
    wire [255:0]   high_rdata;
    wire           free_line_valid;
    wire [5:0]     free_line_index;
    wire           free_grid_valid;
    wire [5:0]     free_grid_index;

    skj_line_staging u_line_staging (
        .clk_fab          (clk_fab),
        .fab_clear        (fab_clear),
        .scan_en          (scan_en),
        .line_load        (line_load),
        .line_data        (line_data),
        .line_write_low   (line_write_low),
        .line_write_high  (line_write_high),
        .line_write_index (line_write_index),
        .line_words       (line_words),
        .read_low         (read_low),
        .read_low_index   (read_low_index),
        .read_low_grant   (read_low_grant),
        .read_high        (read_high),
        .read_high_index  (read_high_index),
        .read_high_grant  (read_high_grant),
        .low_rdata        (low_rdata),
        .high_rdata       (high_rdata),
        .pool_available   (pool_available),
        .pool_index       (pool_index),
        .pool_take        (pool_take),
        .free_line_valid  (free_line_valid),
        .free_line_index  (free_line_index),
        .free_grid_valid  (free_grid_valid),
        .free_grid_index  (free_grid_index)
    );

    // ==========================================================================
    // Materializer
    // ==========================================================================

    wire           alloc_avail;
    wire [7:0]     alloc_slot;
    wire [3:0]     alloc_gen;
    wire           alloc_take;
    wire           alloc_parent_valid;
    wire [7:0]     alloc_parent_slot;
    wire [3:0]     alloc_parent_gen;
    wire           fail_valid;
    wire [7:0]     fail_parent_slot;
    wire [3:0]     fail_parent_gen;
    wire           fail_ready;
    wire           slot_wr_valid;
    wire           slot_wr_ready;
    wire [7:0]     slot_wr_slot;
    wire [511:0]   slot_wr_data;

    skj_materializer u_materializer (
        .clk_fab                   (clk_fab),
        .fab_clear                 (fab_clear),
        .scan_en                   (scan_en),
        .serial_build              (cfg_serial_build),
        .head_index                (head_index),
        .head_registration_pending (head_registration_pending),
        .head_parent_valid         (head_parent_valid),
        .head_parent_slot          (head_parent_slot),
        .head_parent_gen           (head_parent_gen),
        .head_read                 (head_read),
        .head_retire               (head_retire),
        .ring_a_rdata              (ring_a_rdata),
        .ring_b_rdata              (ring_b_rdata),
        .context_ready             (context_ready),
        .context_failed            (context_failed),
        .context_read_error        (context_read_error),
        .context_fault_address     (context_fault_address),
        .context_line_index        (context_line_index),
        .context_grid_index        (context_grid_index),
        .context_has_grid          (context_has_grid),
        .read_low                  (read_low),
        .read_low_index            (read_low_index),
        .read_low_grant            (read_low_grant),
        .read_high                 (read_high),
        .read_high_index           (read_high_index),
        .read_high_grant           (read_high_grant),
        .low_rdata                 (low_rdata),
        .high_rdata                (high_rdata),
        .free_line_valid           (free_line_valid),
        .free_line_index           (free_line_index),
        .free_grid_valid           (free_grid_valid),
        .free_grid_index           (free_grid_index),
        .alloc_avail               (alloc_avail),
        .alloc_slot                (alloc_slot),
        .alloc_gen                 (alloc_gen),
        .alloc_take                (alloc_take),
        .alloc_parent_valid        (alloc_parent_valid),
        .alloc_parent_slot         (alloc_parent_slot),
        .alloc_parent_gen          (alloc_parent_gen),
        .fail_valid                (fail_valid),
        .fail_parent_slot          (fail_parent_slot),
        .fail_parent_gen           (fail_parent_gen),
        .fail_ready                (fail_ready),
        .slot_wr_valid             (slot_wr_valid),
        .slot_wr_ready             (slot_wr_ready),
        .slot_wr_slot              (slot_wr_slot),
        .slot_wr_data              (slot_wr_data),
        .materializer_idle         (materializer_idle),
        .evt_launch                (evt_launch),
        .evt_failed                (evt_failed),
        .evt_failed_kind           (evt_failed_kind),
        .evt_failed_index          (evt_failed_index),
        .evt_failed_address        (evt_failed_address)
    );

    // ==========================================================================
    // Completion tracker
    // ==========================================================================

    wire           cmpl_evt_valid;
    wire           cmpl_evt_take;
    wire [31:0]    cmpl_evt_data;

    skj_tracker u_tracker (
        .clk_fab                 (clk_fab),
        .fab_clear               (fab_clear),
        .gen_clear               (gen_clear),
        .scan_en                 (scan_en),
        .reg_valid               (reg_valid),
        .reg_parent_slot         (reg_parent_slot),
        .reg_parent_gen          (reg_parent_gen),
        .reg_ring_index          (reg_ring_index),
        .reg_done_valid          (reg_done_valid),
        .reg_done_ring_index     (reg_done_ring_index),
        .reg_done_accepted       (reg_done_accepted),
        .cmpl_evt_valid          (cmpl_evt_valid),
        .cmpl_evt_take           (cmpl_evt_take),
        .cmpl_evt_data           (cmpl_evt_data[15:0]),
        .alloc_avail             (alloc_avail),
        .alloc_slot              (alloc_slot),
        .alloc_gen               (alloc_gen),
        .alloc_take              (alloc_take),
        .alloc_parent_valid      (alloc_parent_valid),
        .alloc_parent_slot       (alloc_parent_slot),
        .alloc_parent_gen        (alloc_parent_gen),
        .fail_valid              (fail_valid),
        .fail_ready              (fail_ready),
        .fail_parent_slot        (fail_parent_slot),
        .fail_parent_gen         (fail_parent_gen),
        .evt_completion          (evt_completion),
        .evt_kernel_error        (evt_kernel_error),
        .evt_stale               (evt_stale),
        .evt_stale_slot          (evt_stale_slot),
        .evt_stale_generation    (evt_stale_generation),
        .evt_reg_drop            (evt_reg_drop),
        .evt_reg_drop_slot       (evt_reg_drop_slot),
        .evt_reg_drop_generation (evt_reg_drop_generation),
        .live_slots              (live_slots),
        .release_read            (release_read),
        .release_write           (release_write),
        .release_count           (release_count),
        .clear_count             (clear_count),
        .slots_held              (slots_held),
        .held_slots              (held_slots)
    );

    // ==========================================================================
    // Slot store and dispatch crossing
    // ==========================================================================

    wire           dfifo_wr_valid;
    wire           dfifo_wr_ready;
    wire [511:0]   dfifo_wr_data;
    wire           dfifo_rd_valid;
    wire           dfifo_rd_take;
    wire [511:0]   dfifo_rd_data;

    skj_slot_store u_slot_store (
        .clk_fab        (clk_fab),
        .fab_clear      (fab_clear),
        .scan_en        (scan_en),
        .slot_wr_valid  (slot_wr_valid),
        .slot_wr_ready  (slot_wr_ready),
        .slot_wr_slot   (slot_wr_slot),
        .slot_wr_data   (slot_wr_data),
        .dfifo_wr_valid (dfifo_wr_valid),
        .dfifo_wr_ready (dfifo_wr_ready),
        .dfifo_wr_data  (dfifo_wr_data)
    );

    skj_dispatch_fifo u_dispatch_fifo (
        .clk_fab        (clk_fab),
        .fab_xclear     (fab_xclear),
        .scan_en        (scan_en),
        .dfifo_wr_valid (dfifo_wr_valid),
        .dfifo_wr_ready (dfifo_wr_ready),
        .dfifo_wr_data  (dfifo_wr_data),
        .clk_se         (clk_se),
        .se_xclear      (se_xclear),
        .dfifo_rd_valid (dfifo_rd_valid),
        .dfifo_rd_take  (dfifo_rd_take),
        .dfifo_rd_data  (dfifo_rd_data)
    );

    // ==========================================================================
    // Formatter and completion crossing
    // ==========================================================================

    wire           cfifo_wr_valid;
    wire [31:0]    cfifo_wr_data;
    wire [3:0]     cfifo_wr_level;

    skj_formatter u_formatter (
        .clk_se         (clk_se),
        .se_rst_n_async (se_rst_n_async),
        .se_clear       (se_clear),
        .se_freeze      (se_freeze),
        .scan_en        (scan_en),
        .dfifo_rd_valid (dfifo_rd_valid),
        .dfifo_rd_take  (dfifo_rd_take),
        .dfifo_rd_data  (dfifo_rd_data),
        .disp_valid     (disp_valid),
        .disp_ready     (disp_ready),
        .disp_data      (disp_data),
        .disp_last      (disp_last),
        .cmpl_valid     (cmpl_valid),
        .cmpl_ready     (cmpl_ready),
        .cmpl_data      (cmpl_data),
        .cfifo_wr_valid (cfifo_wr_valid),
        .cfifo_wr_data  (cfifo_wr_data),
        .cfifo_wr_level (cfifo_wr_level)
    );

    skj_completion_fifo u_completion_fifo (
        .clk_se         (clk_se),
        .se_xclear      (se_xclear),
        .scan_en        (scan_en),
        .cfifo_wr_valid (cfifo_wr_valid),
        .cfifo_wr_data  (cfifo_wr_data),
        .cfifo_wr_level (cfifo_wr_level),
        .clk_fab        (clk_fab),
        .fab_xclear     (fab_xclear),
        .cmpl_evt_valid (cmpl_evt_valid),
        .cmpl_evt_take  (cmpl_evt_take),
        .cmpl_evt_data  (cmpl_evt_data)
    );

    // ==========================================================================
    // Scan
    // ==========================================================================

    // Chains are stitched after placement, which drives these outputs.
    assign scan_out = 16'h0000;

endmodule
