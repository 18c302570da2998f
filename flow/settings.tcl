# ------------------------------------------------------------------------------
# settings.tcl -- layout settings shared by every stage
# ------------------------------------------------------------------------------

set design_name   skipjack_kle
set flow_dir      $::env(FLOW_DIR)
set stack_dir     $::env(STACK_DIR)
set netlist       $::env(NETLIST)
set sdc_func      $::env(SDC_FUNC)
set threads       $::env(THREADS)
set script_dir    [file dirname [file normalize [info script]]]
set platform_dir  [file join $::env(FLOW_HOME) platforms asap7]

# Options that the router in use takes beyond OpenROAD's own
source [file join $script_dir .. tools layout_options.tcl]

# ------------------------------------------------------------------------------
# Technology and libraries
# ------------------------------------------------------------------------------

set tech_lef      [file join $stack_dir asap7_tech_7layer.lef]
set macro_masters {fakeram7_64x256 fakeram_256x128 fakeram7_256x32}
# LVT and SLVT, as in synthesis and in the sign-off platform
set threshold_tags {L SL}

set cell_lefs {}
foreach tag $threshold_tags {
    lappend cell_lefs [file join $platform_dir lef asap7sc7p5t_28_${tag}_1x_220121a.lef]
}
foreach master $macro_masters {
    lappend cell_lefs [file join $platform_dir lef $master.lef]
}

# Slow corner only: placement repairs setup at SS, 0.63 V, 100 C.
set slow_libs {}
foreach tag {LVT SLVT} {
    foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        lappend slow_libs [file join $platform_dir lib NLDM \
            asap7sc7p5t_${group}_${tag}_SS_nldm_${stamp}.lib.gz]
    }
    lappend slow_libs [file join $platform_dir lib NLDM asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib]
}
foreach master $macro_masters {
    lappend slow_libs [file join $platform_dir lib NLDM $master.lib]
}

# Fast corner for hold from the clock tree on. The macros have one typical
# view, which serves both corners.
set fast_libs {}
foreach tag {LVT SLVT} {
    foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        lappend fast_libs [file join $platform_dir lib NLDM \
            asap7sc7p5t_${group}_${tag}_FF_nldm_${stamp}.lib.gz]
    }
    lappend fast_libs [file join $platform_dir lib NLDM asap7sc7p5t_SEQ_${tag}_FF_nldm_220123.lib]
}
foreach master $macro_masters {
    lappend fast_libs [file join $platform_dir lib NLDM $master.lib]
}

# Typical corner, for the reports of the final layout only
set typical_libs {}
foreach tag {LVT SLVT} {
    foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        lappend typical_libs [file join $platform_dir lib NLDM \
            asap7sc7p5t_${group}_${tag}_TT_nldm_${stamp}.lib.gz]
    }
    lappend typical_libs [file join $platform_dir lib NLDM asap7sc7p5t_SEQ_${tag}_TT_nldm_220123.lib]
}
foreach master $macro_masters {
    lappend typical_libs [file join $platform_dir lib NLDM $master.lib]
}

set site_name     asap7sc7p5t
set tap_master    TAPCELL_ASAP7_75t_L
set dont_use      {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

set core_utilization  0.50
# Synthesized cell area at the RTL freeze (commit 6f0035e). The outline is
# derived from it and stays fixed through later RTL changes.
set freeze_cell_area  9809.8
set aspect_ratio      1.2
set die_margin        2.16
set core_grid         0.432
set row_height        0.27
set macro_grid_y      2.16

# Heights and gaps in um, measured between macro edges or from the core edge
set port_band         21.6
set pair_channel      24.0
set slot_channel      12.0
set back_channel      14.0
set corner_blockage   6.0
set tracker_gap       24.0
# The tracker's macro draws the densest current of the block. Held 14 um off
# the east core edge, it sits between the VSS feed line at a + 195 um and the
# VDD line at a + 210 um of the present outline.
set tracker_east_gap  14.0
set macro_halo        1.08
set tap_distance      25.0

# Instance pattern, master and tier of each macro
set macro_plan {
    ring_a      *u_ring_a*       fakeram7_64x256
    ring_b      *u_ring_b*       fakeram7_64x256
    stage_lo    *u_stage_lo*     fakeram7_64x256
    stage_hi    *u_stage_hi*     fakeram7_64x256
    slot_0      *u_slot_0*       fakeram_256x128
    slot_1      *u_slot_1*       fakeram_256x128
    slot_2      *u_slot_2*       fakeram_256x128
    slot_3      *u_slot_3*       fakeram_256x128
    tracker     *u_tracker_mem*  fakeram7_256x32
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set pin_order_file    [file join $script_dir pin_order.txt]
set pin_layers        {M3 M5}
set pin_min_pitch     {M3 0.072 M5 0.096}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set min_routing_layer M2
set max_routing_layer M7

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

set feed_pitch        30.0
set rail_width        0.018
set m5_strap_width    0.12
set m5_strap_pitch    5.4
set m6_strap_width    0.416
set m6_strap_pitch    5.4
set m7_strap_width    0.544
set macro_m5_pitch    1.08
set strap_share_limit 0.25
set power_sources     [file join $flow_dir power_sources.toml]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set scan_chains           {clk_fab 14 clk_se 2}
set reset_sync_pattern    *reset_sync*
set sync_first_pattern    *.meta*
set scan_enable_buffer    BUFx4_ASAP7_75t_L
set scan_trunk_buffer     BUFx12f_ASAP7_75t_L
set scan_enable_fanout    24
set scan_trunk_fanout     8
set scan_twin {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
    DFFHQx4  SDFHx4
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set place_density     0.60
set setup_margin      0.0

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Spares for a metal-only fix, one share of the logic cells counted after
# global placement, in clusters of the recipe below. Each master is the LVT
# one of its kind that the placed netlist of commit 3d82694 uses most: INVx1
# 10,290, BUFx4 1,177, AND2x2 2,100, NOR2x1 1,160, OR2x2 879, NAND2x1 413,
# AND3x1 1,021, OR3x1 679, AO32x1 4,560, AO21x1 2,624, OAI21x1 703, AOI21x1
# 483 and SDFHx1 19,771; 5% of the logic is SLVT. The kit has no multiplexer
# cell: AO22x1 with a spare inverter makes one.
set spare_share          0.01
set spare_cluster {
    INVx1_ASAP7_75t_L    3
    BUFx4_ASAP7_75t_L    2
    AND2x2_ASAP7_75t_L   2
    NOR2x1_ASAP7_75t_L   2
    OR2x2_ASAP7_75t_L    1
    NAND2x1_ASAP7_75t_L  1
    AND3x1_ASAP7_75t_L   1
    OR3x1_ASAP7_75t_L    1
    AO21x1_ASAP7_75t_L   1
    AO32x1_ASAP7_75t_L   1
    AOI21x1_ASAP7_75t_L  1
    OAI21x1_ASAP7_75t_L  1
    AO22x1_ASAP7_75t_L   1
    SDFHx1_ASAP7_75t_L   2
}
set spare_tie            TIELOx1_ASAP7_75t_L
# Three quarters of the clusters spread evenly over the cell area: grid
# points of spare_grid_pitch kept spare_clearance from macro halos and soft
# blockages. The rest, shared by the units where fixes are likely, lie
# nearest the centroid of each unit's cells, spare_unit_spacing apart. A
# cluster's cells start in rows of spare_cluster_width.
set spare_units          {u_resolver u_tracker u_registers}
set spare_unit_share     0.25
set spare_unit_spacing   8.0
set spare_grid_pitch     4.0
set spare_clearance      3.0
set spare_cluster_width  3.0

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# BUFx4 stages took 35 to 45 ps each: three of them carried the port's run
# to the root and two served a gate's registers, on the latest path of the
# 3.0 layout (459.1 ps at SS against the target of 450).
set clock_buffers         {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer     BUFx12f_ASAP7_75t_SL
set macro_clock_buffer    BUFx12f_ASAP7_75t_SL
set clock_wire_layers     {M4 M5}
set clock_routing_layers  M4-M5
set clock_max_skew        25
# The routed register spread of clk_fab was 51.5, 38.8 and 32.5 ps at SS, TT
# and FF with the tree as built, each just over its target, and a builder
# bound of 15 ps left the tree as it was. The trees are evened out after the
# build to this skew.
set clock_even_skew       20
set clock_max_slew        45
set clock_leaf_fanout     24
# Upper tree nets ran up to 120 um, with 88 ps of slew at a tree buffer and
# 58 ps at the tracker's clock gates at TT.
set clock_buffer_distance 50
set setup_margin_cts      10
set hold_margin           8

# Macros are clocked ahead of their neighbours. Tree nets within reach whose
# arrival leaves room for the buffer and the clock wire (estimates at the fast
# corner, per um for the wire) are timed, nearest first.
set macro_clock_lead      40.0
set macro_buffer_delay    12.0
set clock_wire_delay      0.30
set macro_clock_reach     80.0
set macro_clock_window    40.0
set macro_clock_shortfall 10.0
set macro_clock_tries     16
set macro_buffer_position 0.7

# Delay cells, barred elsewhere with the other weak cells, serve hold repair.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set route_adjustment      0.25
set pin_layers_horizontal {M4 M6}
set pin_layer_adjustment  0.15
set overflow_allowed      1
set setup_margin_route    5
set filler_masters        {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ------------------------------------------------------------------------------
# Routed timing and ECO
# ------------------------------------------------------------------------------

set extraction_rules      [file join $platform_dir rcx_patterns.rules]
set eco_rounds            2
set eco_setup_margin      5
set eco_hold_margin       8
set port_buffer           BUFx2_ASAP7_75t_L
set port_buffer_offset    2.0

# ------------------------------------------------------------------------------
# Stage helpers
# ------------------------------------------------------------------------------

proc load_libraries {} {
    foreach lib $::slow_libs {
        read_liberty $lib
    }
}

# From the clock tree on, every stage times the slow and the fast corner.
proc load_corner_libraries {} {
    define_corners slow fast
    foreach lib $::slow_libs {
        read_liberty -corner slow $lib
    }
    foreach lib $::fast_libs {
        read_liberty -corner fast $lib
    }
}

proc load_stage_corners {previous} {
    load_corner_libraries
    read_db [file join $::flow_dir $previous.odb]
    set_thread_count $::threads
}

proc load_stage {previous} {
    load_libraries
    read_db [file join $::flow_dir $previous.odb]
    set_thread_count $::threads
}

# New cells take their supplies from the rules that the grid stage stored.
proc save_stage {name} {
    if {[llength [[ord::get_db_block] getGlobalConnects]]} {
        global_connect
    }
    write_db  [file join $::flow_dir $name.odb]
    write_def [file join $::flow_dir $name.def]
    puts "saved $name"
}

proc um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
    return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Both modes hold scan_en by case analysis, so repair passes over the scan
# enable tree, whose upper nets span up to half the core and reached 331 ps
# of slew at FF against the 320 ps limit. The tree is repaired with scan_en
# free, after placement and again once the scan output gates stand at their
# pins, and kept from later repair.
proc repair_scan_enable {} {
    set tree {}
    foreach net [[ord::get_db_block] getNets] {
        if {[string match scan_en* [$net getName]]} {
            lappend tree $net
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match scan_en_buffer_* [$inst getName]]} {
            lappend tree $inst
        }
    }
    foreach object $tree {
        $object setDoNotTouch 0
    }
    unset_case_analysis [get_ports scan_en]
    repair_design
    set_case_analysis 0 [get_ports scan_en]
    foreach object $tree {
        $object setDoNotTouch 1
    }
}

# Setup at the slow corner, hold at both, skew and the share of SLVT cells
proc report_corners {name} {
    puts "--- $name"
    foreach corner {slow fast} {
        foreach {check side} {setup max hold min} {
            set worst none
            foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] {
                set slack [get_property $path slack]
                if {$worst eq "none" || $slack < $worst} {
                    set worst [format %.1f $slack]
                }
            }
            set ends [find_timing_paths -path_delay $side -scenes $corner \
                -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
            set total 0.0
            foreach end $ends {
                set total [expr {$total + [get_property $end slack]}]
            }
            puts [format "%-5s %-5s worst %8s ps, total %10.1f ps, %6d failing ends" \
                $corner $check $worst $total [llength $ends]]
        }
    }
    report_clock_skew -digits 1
    report_design_area
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> tag]} {
            incr cells
            if {$tag eq "SL"} { incr slvt }
        }
    }
    puts [format "SLVT cells %d of %d (%.1f %%)" $slvt $cells [expr {100.0 * $slvt / max(1, $cells)}]]
}

# The spare cells stand as created after each stage that repairs: the recipe
# in every cluster, the gates and ties kept from repair, every input on its
# cluster's tie and every output open.
proc check_spare_cells {} {
    set faults {}
    set found {}
    set clusters 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name]} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {$master eq $::spare_tie} {
            incr clusters
        } else {
            dict incr found $master
        }
        if {![regexp {^(SDF|DFF)} $master] && ![$inst isDoNotTouch]} {
            lappend faults "$name is not dont_touch"
        }
        foreach term [$inst getITerms] {
            set net [$term getNet]
            set pin [[$term getMTerm] getName]
            if {[$term getSigType] in {POWER GROUND}} {
                continue
            } elseif {$master eq $::spare_tie} {
                if {$net eq "NULL" || [$net getName] ne "${name}_net"} {
                    lappend faults "$name/$pin does not drive ${name}_net"
                }
            } elseif {[$term getIoType] eq "OUTPUT"} {
                if {$net ne "NULL"} {
                    lappend faults "$name/$pin drives [$net getName]"
                }
            } elseif {$net eq "NULL" || ![string match spare_*_tie_net [$net getName]]} {
                lappend faults "$name/$pin is not on a spare tie"
            }
        }
    }
    foreach {master count} $::spare_cluster {
        set have [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
        if {$have != $count * $clusters} {
            lappend faults "$have spares of $master, not [expr {$count * $clusters}]"
        }
        dict unset found $master
    }
    foreach master [dict keys $found] {
        lappend faults "[dict get $found $master] spares of $master, which the recipe lacks"
    }
    if {$clusters == 0} {
        lappend faults "no spare cluster"
    }
    if {[llength $faults]} {
        error "spare cells: [join [lrange $faults 0 4] {; }]"
    }
    set total 0
    foreach {master count} $::spare_cluster {
        incr total [expr {$count * $clusters}]
    }
    puts "spare cells: $total in $clusters clusters stand as created"
}
