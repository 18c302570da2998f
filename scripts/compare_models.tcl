# ------------------------------------------------------------------------------
# compare_models.tcl -- block timing model against flat routed timing
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]

set handoff_dir  $::env(HANDOFF_DIR)
set corner       $::env(COMPARE_CORNER)
set constraints  $::env(COMPARE_CONSTRAINTS)
set side         $::env(COMPARE_SIDE)
set compare_dir  [expr {[info exists ::env(COMPARE_DIR)] ? $::env(COMPARE_DIR) : [file join $handoff_dir compare]}]
set model        [expr {[info exists ::env(COMPARE_MODEL)] ? $::env(COMPARE_MODEL) : ""}]

set flat_table  [file join $compare_dir ${constraints}_$corner.flat]
set wrapper     [file join $compare_dir ${design_name}_chip.v]
set views_sdc   [file join $handoff_dir ${design_name}_${constraints}_views.sdc]
set spef        [file join $handoff_dir $corner.spef]
file mkdir $compare_dir

# Register spread targets of the Specification, section 7.1.3, in ps. A model
# may be pessimistic by this much at a budget port, and optimistic by no more
# than the tolerance. A reset row may never be optimistic.
set spread_target      [dict create SS 50.0 TT 38.0 FF 32.0]
set budget_tolerance   2.0
set reset_tolerance    0.0

set libraries [dict create SS $slow_libs TT $typical_libs FF $fast_libs]
foreach lib [dict get $libraries $corner] {
    read_liberty $lib
}

# ==============================================================================
# Rows
# ==============================================================================

# Worst slack of the paths, or "untimed" where there are none
proc worst_slack {paths} {
    set worst untimed
    foreach path $paths {
        set slack [get_property $path slack]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            error "[get_full_name [get_property $path startpoint]]: slack '$slack'"
        }
        if {$worst eq "untimed" || $slack < $worst} {
            set worst $slack
        }
    }
    return [expr {$worst eq "untimed" ? $worst : [format %.2f $worst]}]
}

proc clock_name {path property} {
    set clock [get_property $path $property]
    return [expr {$clock eq "" ? "" : [get_name $clock]}]
}

# A budget row holds the paths that a clock launches at an input port or
# captures at an output port, each with that clock. A port whose paths start
# unclocked is a reset pin. It gets one row for each output that it reaches and
# one for the registers and clock gates, from the paths of its maximum delay.
# Its paths that stop at a pin with no check, behind case analysis, are left
# out and listed.
proc port_rows {} {
    set rows {}
    foreach port [all_inputs -no_clocks] {
        set name [get_full_name $port]
        set worst {}
        foreach check {max min} {
            dict set worst $check [find_timing_paths -from $port -path_delay $check -group_path_count 1]
        }
        set unclocked 0
        foreach path [dict get $worst max] {
            if {[clock_name $path startpoint_clock] eq ""} {
                set unclocked 1
            }
        }
        if {$unclocked} {
            set ends {}
            foreach path [find_timing_paths -from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
                if {[clock_name $path startpoint_clock] ne ""} {
                    error "$name: paths both with and without a clock"
                }
                set end [get_property $path endpoint]
                set end_name [get_full_name $end]
                if {[string first / $end_name] < 0} {
                    dict lappend ends $end_name $path
                } elseif {$::side eq "model" || [get_property [get_property $end instance] is_sequential]} {
                    dict lappend ends registers $path
                } else {
                    puts "note: $name ends at $end_name, a pin with no check, which is left out"
                }
            }
            dict for {target paths} $ends {
                lappend rows [list reset $name $target [worst_slack $paths] - untimed -]
            }
            continue
        }
        set row [list budget $name input]
        foreach check {max min} {
            set paths [dict get $worst $check]
            lappend row [worst_slack $paths] [expr {[llength $paths] ? [clock_name [lindex $paths 0] startpoint_clock] : "-"}]
        }
        lappend rows $row
    }
    foreach port [all_outputs] {
        set row [list budget [get_full_name $port] output]
        foreach check {max min} {
            set paths {}
            foreach path [find_timing_paths -to $port -path_delay $check -group_path_count 1] {
                if {[clock_name $path startpoint_clock] ne "" && [clock_name $path endpoint_clock] ne ""} {
                    lappend paths $path
                }
            }
            lappend row [worst_slack $paths] [expr {[llength $paths] ? [clock_name [lindex $paths 0] endpoint_clock] : "-"}]
        }
        lappend rows $row
    }
    return [lsort -index 1 $rows]
}

# ==============================================================================
# Flat timing of the routed block
# ==============================================================================

if {$side eq "flat"} {
    read_db [file join $flow_dir final.odb]
    set_thread_count $threads
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc $views_sdc
    set_propagated_clock [all_clocks]
    read_spef $spef

    set handle [open $flat_table w]
    foreach clock_name {clk_fab clk_se} {
        puts $handle [format "arrival %s %.2f" $clock_name [mean_clock_arrival $clock_name]]
    }
    foreach row [port_rows] {
        puts $handle "row $row"
    }
    close $handle

    # Chip-level wrapper with one copy of the block and the block's own ports
    set directions {}
    set widths {}
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        set bit -1
        regexp {^(.+)\[(\d+)\]$} $name -> name bit
        dict set directions $name [get_property $port direction]
        if {![dict exists $widths $name] || $bit >= [dict get $widths $name]} {
            dict set widths $name [expr {$bit + 1}]
        }
    }
    set declarations {}
    set connections {}
    dict for {name direction} $directions {
        set width [dict get $widths $name]
        set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
        lappend declarations "  $direction $range$name;"
        lappend connections "    .$name\($name\)"
    }
    set handle [open $wrapper w]
    puts $handle "module ${design_name}_chip ([join [dict keys $directions] {, }]);"
    puts $handle [join $declarations "\n"]
    puts $handle "  $design_name u_block (\n[join $connections ",\n"]\n  );"
    puts $handle "endmodule"
    close $handle
    puts "flat timing of $constraints at $corner written to $flat_table"
    exit 0
}

# ==============================================================================
# The model at chip level
# ==============================================================================

foreach path [list $flat_table $wrapper $model $views_sdc] {
    if {![file readable $path]} {
        puts "FAULT cannot read $path"
        exit 1
    }
}
read_liberty $model
read_verilog $wrapper
link_design ${design_name}_chip

# The model's clock pins are the only registers that the clock arrival code
# finds, and they sit at the clock ports, so the budgets count from the ports.
# Each budget slack is then moved by the flat mean arrival of its clock, which
# puts the budgets at the mean arrival as in the flat timing. The reset rows
# leave the clock latency out on both sides and are not moved.
set ::clock_tree_built 1
read_sdc $views_sdc
set_propagated_clock [all_clocks]
set arrivals {}
set flat_rows {}
set handle [open $flat_table]
foreach line [split [read -nonewline $handle] "\n"] {
    switch -- [lindex $line 0] {
        arrival { dict set arrivals [lindex $line 1] [lindex $line 2] }
        row     { dict set flat_rows [lrange $line 2 3] [lrange $line 1 end] }
        default { puts "FAULT unread line in $flat_table: $line"; exit 1 }
    }
}
close $handle

proc at_mean_arrival_slack {slack clock direction check} {
    if {$slack eq "untimed" || $clock eq "-"} {
        return $slack
    }
    set later [expr {($direction eq "input") == ($check eq "max") ? -1 : 1}]
    return [format %.2f [expr {$slack + $later * [dict get $::arrivals $clock]}]]
}

set model_rows [dict create]
foreach row [port_rows] {
    lassign $row kind name target setup setup_clock hold hold_clock
    if {$kind eq "budget"} {
        set setup [at_mean_arrival_slack $setup $setup_clock $target max]
        set hold  [at_mean_arrival_slack $hold $hold_clock $target min]
    }
    dict set model_rows [list $name $target] [list $kind $name $target $setup $setup_clock $hold $hold_clock]
}

# ==============================================================================
# Comparison
# ==============================================================================

set faults 0
set misses 0
set bounds [dict create \
    budget [list $budget_tolerance [expr {-[dict get $spread_target $corner]}]] \
    reset  [list $reset_tolerance -inf]]
set largest [dict create]
foreach kind {budget reset} {
    foreach check {max min} {
        dict set largest $kind $check optimistic {-inf -}
        dict set largest $kind $check pessimistic {inf -}
    }
}

set report [file join $compare_dir ${constraints}_$corner.rpt]
set handle [open $report w]
puts $handle "$constraints constraints, model [file tail $model], $corner"
puts $handle [format "%-6s %-24s %-12s %9s %9s %7s   %9s %9s %7s" \
    kind port to flat_set model_set diff flat_hold model_hold diff]

dict for {key flat} $flat_rows {
    lassign $flat kind name target flat_setup - flat_hold -
    if {![dict exists $model_rows $key]} {
        puts "FAULT $name to $target: a row of the flat timing that the model lacks"
        incr faults
        continue
    }
    lassign [dict get $model_rows $key] model_kind - - model_setup - model_hold -
    if {$model_kind ne $kind} {
        puts "FAULT $name: a $kind row in the flat timing and a $model_kind row in the model"
        incr faults
        continue
    }
    set line [format "%-6s %-24s %-12s" $kind $name $target]
    lassign [dict get $bounds $kind] upper lower
    foreach {check label flat_value model_value} [list max setup $flat_setup $model_setup min hold $flat_hold $model_hold] {
        if {$flat_value eq "untimed" && $model_value eq "untimed"} {
            append line [format " %9s %9s %7s  " - - -]
            continue
        }
        if {$flat_value eq "untimed" || $model_value eq "untimed"} {
            puts "FAULT $name to $target: $label is $flat_value flat and $model_value in the model"
            incr faults
            append line [format " %9s %9s %7s  " $flat_value $model_value ?]
            continue
        }
        set difference [expr {$model_value - $flat_value}]
        append line [format " %9.2f %9.2f %7.2f  " $flat_value $model_value $difference]
        if {$difference > [lindex [dict get $largest $kind $check optimistic] 0]} {
            dict set largest $kind $check optimistic [list $difference "$name to $target"]
        }
        if {$difference < [lindex [dict get $largest $kind $check pessimistic] 0]} {
            dict set largest $kind $check pessimistic [list $difference "$name to $target"]
        }
        if {$difference > $upper} {
            puts [format "MISS %s %s to %s: model %.2f ps optimistic, over the bound of %.1f ps" \
                $label $name $target $difference $upper]
            incr misses
        } elseif {$difference < $lower} {
            puts [format "MISS %s %s to %s: model %.2f ps pessimistic, over the bound of %.1f ps" \
                $label $name $target [expr {-$difference}] [expr {-$lower}]]
            incr misses
        }
    }
    puts $handle $line
}
dict for {key model} $model_rows {
    if {![dict exists $flat_rows $key]} {
        puts "FAULT [join $key { to }]: a row of the model that the flat timing lacks"
        incr faults
    }
}
close $handle

# ==============================================================================
# Summary
# ==============================================================================

set compared 0
dict for {kind checks} $largest {
    foreach {check label} {max setup min hold} {
        lassign [dict get $checks $check optimistic] high high_at
        lassign [dict get $checks $check pessimistic] low low_at
        if {$high_at eq "-"} {
            puts [format "%-9s %-2s %-6s %-5s no rows timed" $constraints $corner $kind $label]
            continue
        }
        incr compared
        puts [format "%-9s %-2s %-6s %-5s largest %+8.2f ps at %-30s least %+8.2f ps at %s" \
            $constraints $corner $kind $label $high $high_at $low $low_at]
    }
}
puts "[dict size $flat_rows] rows compared, report in $report"
if {!$compared} {
    puts "FAULT no row was timed on both sides"
    incr faults
}
if {$faults || $misses} {
    puts "compare models: FAIL, $misses misses, $faults faults"
    exit 1
}
puts "compare models: pass"
