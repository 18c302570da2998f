// ------------------------------------------------------------------------------
// staging_monitor.sv -- trace of staging index takes and frees
// ------------------------------------------------------------------------------
// Bound into the resolver and the materializer for the staging hold trace
// only; no sign-off or landing run compiles it.

module skj_staging_take_monitor;
    integer cycle = 0;
    always @(posedge skj_resolver.clk_fab) begin
        cycle <= cycle + 1;
        if (skj_resolver.fetch_start)
            $display("TRACE %0d take line %0d", cycle, skj_resolver.pool_index);
        if (skj_resolver.grid_take)
            $display("TRACE %0d take grid %0d", cycle, skj_resolver.pool_index);
    end
endmodule

module skj_staging_free_monitor;
    integer cycle = 0;
    always @(posedge skj_materializer.clk_fab) begin
        cycle <= cycle + 1;
        if (skj_materializer.free_line_valid)
            $display("TRACE %0d free line %0d", cycle, skj_materializer.free_line_index);
        if (skj_materializer.free_grid_valid)
            $display("TRACE %0d free grid %0d", cycle, skj_materializer.free_grid_index);
        if (skj_materializer.head_read)
            $display("TRACE %0d start", cycle);
    end
endmodule

bind skj_resolver skj_staging_take_monitor u_staging_take_monitor ();
bind skj_materializer skj_staging_free_monitor u_staging_free_monitor ();
