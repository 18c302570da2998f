// ------------------------------------------------------------------------------
// skj_ingress.v -- packet stream intake, framing and child registration
// ------------------------------------------------------------------------------

module skj_ingress (
    // Clock, reset and test
    input  wire           clk_fab,
    input  wire           fab_clear,
    input  wire           se_cut,
    input  wire           fab_rst_n_async,
    input  wire           scan_en,

    // Configuration
    input  wire           cfg_enable,

    // Packet stream
    input  wire           pkt_valid,
    output wire           pkt_ready,
    input  wire [255:0]   pkt_data,
    input  wire           pkt_last,

    // Packet ring writes
    output wire           ring_write_valid,
    output wire [255:0]   ring_write_first,
    output wire [255:0]   ring_write_second,
    output wire           ring_write_has_parent,
    output wire [7:0]     ring_write_parent_slot,
    output wire [3:0]     ring_write_parent_gen,
    input  wire           ring_write_ready,
    input  wire [5:0]     ring_tail_index,
    input  wire           ring_room,

    // Child registration
    output reg            reg_valid,
    output reg  [7:0]     reg_parent_slot,
    output reg  [3:0]     reg_parent_gen,
    output reg  [5:0]     reg_ring_index,

    // Events
    output reg            evt_bad_packet,
    output reg  [5:0]     evt_bad_packet_index
);

    localparam [7:0] TYPE_KERNEL_DISPATCH = 8'h02;

    genvar e;

    // ==========================================================================
    // Input register
    // ==========================================================================

    reg          in_ready;
    reg          in_ready_seen;
    reg          in_valid;
    reg  [255:0] in_data;
    reg          in_last;

    // A low rst_se_n drops the beats held here at the first clk_fab edge
    // after se_cut rises. The launch clear comes only after the handshake, and
    // by then a beat 0 from before the pin and a beat 1 from after it could
    // have been written as one packet. The beat taken at the first edge after
    // the pin is still framed in that cycle, so the ring write, the child
    // registration and the bad-packet event are held back by the clear too.
    wire frame_clear = fab_clear | se_cut;

    always @(posedge clk_fab) begin
        if (frame_clear) begin
            in_ready_seen <= 1'b0;
            in_valid      <= 1'b0;
        end else begin
            in_ready_seen <= in_ready;
            in_valid      <= pkt_valid;
        end
    end

    // Data without reset
    always @(posedge clk_fab) begin
        in_data <= pkt_data;
        in_last <= pkt_last;
    end

    // se_cut drops pkt_ready at the first edge after rst_se_n, an edge
    // before the clear reaches in_ready.
    assign pkt_ready = in_ready & fab_rst_n_async & ~se_cut;

    wire in_beat = in_valid & in_ready_seen;

    // ==========================================================================
    // Skid buffer
    // ==========================================================================

    // A good beat 0 waits here until its beat 1 is framed, and the two are
    // written into both ring macros in one cycle. The beat in the input
    // register is used in place when it is the head or the beat after it,
    // and enters the buffer only when it cannot be written at once.
    reg  [1:0] buffer_count;
    reg        buffer_write;
    reg        buffer_read;
    reg        control_read;
    reg        head_from_input;
    reg        next_from_input;
    reg  [1:0] entry_last;
    reg  [1:0] entry_type_good;
    wire       buffer_push;

    wire [2*256-1:0] buffer_entries;

    generate
        for (e = 0; e < 2; e = e + 1) begin : buffer_entry
            localparam [0:0] POSITION = e;

            wire         entry_clk;
            reg  [255:0] data;

            skj_clock_gate u_gate (
                .clk         (clk_fab),
                .enable      (buffer_push & (buffer_write == POSITION)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                data <= in_data;
            end

            assign buffer_entries[e*256 +: 256] = data;
        end
    endgenerate

    // Framing bits of each entry
    wire in_type_good = (in_data[7:0] == TYPE_KERNEL_DISPATCH);

    always @(posedge clk_fab) begin
        if (buffer_push & ~buffer_write) begin
            entry_last[0]      <= in_last;
            entry_type_good[0] <= in_type_good;
        end
        if (buffer_push & buffer_write) begin
            entry_last[1]      <= in_last;
            entry_type_good[1] <= in_type_good;
        end
    end

    // The buffer never holds two beats while one waits in the input register
    // (see the ready rule below), so the beat after the head is either the
    // second entry or the input register.
    wire buffer_empty = (buffer_count == 2'd0);
    wire buffer_full  = (buffer_count == 2'd2);
    wire head_valid   = ~buffer_empty | in_beat;
    wire next_valid   = buffer_full | ((buffer_count == 2'd1) & in_beat);
    wire head_last    = buffer_empty ? in_last : (control_read ? entry_last[1] : entry_last[0]);
    wire type_good    = buffer_empty ? in_type_good : (control_read ? entry_type_good[1] : entry_type_good[0]);
    wire next_last    = buffer_full ? (control_read ? entry_last[0] : entry_last[1]) : in_last;

    // head_from_input and next_from_input are copies of the count tests that
    // drive only the wide data selects, so framing keeps its own short path.
    wire [255:0] oldest    = buffer_read ? buffer_entries[256 +: 256] : buffer_entries[0 +: 256];
    wire [255:0] youngest  = buffer_read ? buffer_entries[0 +: 256] : buffer_entries[256 +: 256];
    wire [255:0] head_data = head_from_input ? in_data : oldest;
    wire [255:0] next_data = next_from_input ? in_data : youngest;

    // ==========================================================================
    // Framing
    // ==========================================================================

    // Frame states of the head
    reg dropping;

    wire head_stray = head_valid & ~dropping & head_last;
    wire head_bad   = head_valid & ~dropping & ~head_last & ~type_good;
    wire head_good  = head_valid & ~dropping & ~head_last & type_good;
    wire pair       = head_good & next_valid & next_last;
    wire head_cut   = head_good & next_valid & ~next_last;
    wire drop_last  = head_valid & dropping & head_last;
    wire drop_ends  = head_valid & dropping;

    // Ring write of a whole packet
    assign ring_write_valid       = pair & ~frame_clear;
    assign ring_write_first       = head_data;
    assign ring_write_second      = next_data;
    assign ring_write_has_parent  = head_data[9];
    assign ring_write_parent_slot = head_data[23:16];
    assign ring_write_parent_gen  = head_data[27:24];

    // A beat 0 followed by another beat 0 is dropped alone, and the second
    // one becomes the head, to be framed in the next cycle.
    wire written  = pair & ring_write_ready;
    wire pop_head = head_stray | head_bad | head_cut | drop_last | written;
    wire pop_next = written;
    wire bad      = head_stray | head_bad | head_cut;

    always @(posedge clk_fab) begin
        if (frame_clear) begin
            dropping <= 1'b0;
        end else if (head_bad) begin
            dropping <= 1'b1;
        end else if (drop_ends) begin
            dropping <= 1'b0;
        end
    end

    // ==========================================================================
    // Buffer pointers and ready
    // ==========================================================================

    // pkt_ready is registered, so a beat can still arrive in the cycle after
    // it falls, and another is then in the input register. Ready stays high
    // only while the buffer has room for both, and while the ring has room
    // for every packet that can still be completed here. A packet that could
    // wait for ring space would hold back its child registration behind the
    // parent's completion.
    wire input_used = (buffer_empty & pop_head) | ((buffer_count == 2'd1) & pop_next);

    assign buffer_push = in_beat & ~input_used;

    wire [1:0] buffer_pops = {1'b0, ~buffer_empty & pop_head} + {1'b0, buffer_full & pop_next};
    wire [1:0] count_next  = buffer_count + {1'b0, buffer_push} - buffer_pops;

    always @(posedge clk_fab) begin
        if (frame_clear) begin
            buffer_count    <= 2'd0;
            buffer_write    <= 1'b0;
            buffer_read     <= 1'b0;
            control_read    <= 1'b0;
            head_from_input <= 1'b1;
            next_from_input <= 1'b1;
            in_ready        <= 1'b0;
        end else begin
            buffer_count    <= count_next;
            head_from_input <= (count_next == 2'd0);
            next_from_input <= (count_next != 2'd2);
            if (buffer_push) begin
                buffer_write <= ~buffer_write;
            end
            if (buffer_pops[0]) begin
                buffer_read  <= ~buffer_read;
                control_read <= ~control_read;
            end
            in_ready <= cfg_enable & ring_room & ({1'b0, count_next} + {2'b0, in_ready} <= 3'd1);
        end
    end

    // ==========================================================================
    // Child registration and events
    // ==========================================================================

    always @(posedge clk_fab) begin
        if (frame_clear) begin
            reg_valid      <= 1'b0;
            evt_bad_packet <= 1'b0;
        end else begin
            reg_valid      <= written & head_data[9];
            evt_bad_packet <= bad;
        end
    end

    always @(posedge clk_fab) begin
        reg_parent_slot      <= head_data[23:16];
        reg_parent_gen       <= head_data[27:24];
        reg_ring_index       <= ring_tail_index;
        evt_bad_packet_index <= ring_tail_index;
    end

endmodule
