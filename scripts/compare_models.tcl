# ------------------------------------------------------------------------------
# compare_models.tcl -- block timing model against flat routed timing
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]

set handoff_dir $::env(HANDOFF_DIR)
set corner      $::env(COMPARE_CORNER)
set mode        $::env(COMPARE_MODE)
set side        $::env(COMPARE_SIDE)

set compare_dir [file join $handoff_dir compare]
set flat_table  [file join $compare_dir ${mode}_$corner.flat]
set wrapper     [file join $compare_dir ${design_name}_chip.v]
set views_sdc   [file join $handoff_dir ${design_name}_${mode}_views.sdc]
set spef        [file join $handoff_dir $corner.spef]
set model       [file join $handoff_dir ${design_name}_${mode}_$corner.lib]
file mkdir $compare_dir

set libraries [dict create SS $slow_libs TT $typical_libs FF $fast_libs]
foreach lib [dict get $libraries $corner] {
    read_liberty $lib
}

# Worst setup and hold slack of the paths from an input or to an output, each
# with the clock of its budget, or "untimed" where no path reaches the port
proc port_check {port side} {
    if {[get_property $port direction] eq "input"} {
        set paths [find_timing_paths -from $port -path_delay $side]
        set clock_property startpoint_clock
    } else {
        set paths [find_timing_paths -to $port -path_delay $side]
        set clock_property endpoint_clock
    }
    if {![llength $paths]} {
        return {untimed -}
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        error "port [get_full_name $port]: $side slack '$slack'"
    }
    set clock [get_property $path $clock_property]
    return [list [format %.2f $slack] [expr {$clock eq "" ? "-" : [get_name $clock]}]]
}

proc port_rows {} {
    set rows {}
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
        lappend rows [concat [get_full_name $port] [get_property $port direction] \
            [port_check $port max] [port_check $port min]]
    }
    return [lsort -index 0 $rows]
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
        puts $handle "port $row"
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
    puts "flat timing of $mode at $corner written to $flat_table"
    exit 0
}

# ==============================================================================
# The model at chip level
# ==============================================================================

foreach path [list $flat_table $wrapper $model] {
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
# Each slack is then moved by the flat mean arrival of its clock, which puts
# the budgets at the mean arrival as in the flat timing.
set ::clock_tree_built 1
read_sdc $views_sdc
set_propagated_clock [all_clocks]
set arrivals {}
set flat_rows {}
set handle [open $flat_table]
foreach line [split [read -nonewline $handle] "\n"] {
    switch -- [lindex $line 0] {
        arrival { dict set arrivals [lindex $line 1] [lindex $line 2] }
        port    { dict set flat_rows [lindex $line 1] [lrange $line 2 end] }
    }
}
close $handle

proc at_mean_arrival_slack {slack clock direction side} {
    if {$slack eq "untimed" || $clock eq "-"} {
        return $slack
    }
    set later [expr {($direction eq "input") == ($side eq "max") ? -1 : 1}]
    return [format %.2f [expr {$slack + $later * [dict get $::arrivals $clock]}]]
}

# ==============================================================================
# Comparison
# ==============================================================================

# Ports whose worst path has a clock budget are kept apart from those under a
# bare maximum delay (the resets). The model cannot leave the clock latency out
# of such a path, as the constraints ask.
set faults 0
set largest [dict create]
foreach kind {budget max_delay} {
    foreach check {max min} {
        dict set largest $kind $check {0.0 -}
    }
}
set report [file join $compare_dir ${mode}_$corner.rpt]
set handle [open $report w]
puts $handle [format "%-24s %-6s %9s %9s %7s   %9s %9s %7s" \
    port dir flat_set model_set diff flat_hold model_hold diff]

set model_rows [dict create]
foreach row [port_rows] {
    lassign $row name direction setup setup_clock hold hold_clock
    dict set model_rows $name [list $direction \
        [at_mean_arrival_slack $setup $setup_clock $direction max] $setup_clock \
        [at_mean_arrival_slack $hold $hold_clock $direction min] $hold_clock]
}
dict for {name flat} $flat_rows {
    if {![dict exists $model_rows $name]} {
        puts "FAULT $name has no pin in the model"
        incr faults
        continue
    }
    lassign $flat direction flat_setup flat_setup_clock flat_hold flat_hold_clock
    lassign [dict get $model_rows $name] model_direction model_setup model_setup_clock model_hold model_hold_clock
    set line [format "%-24s %-6s" $name $direction]
    foreach {check flat_value model_value clock} \
        [list max $flat_setup $model_setup $flat_setup_clock min $flat_hold $model_hold $flat_hold_clock] {
        if {$flat_value eq "untimed" && $model_value eq "untimed"} {
            append line [format " %9s %9s %7s  " - - -]
            continue
        }
        if {$flat_value eq "untimed" || $model_value eq "untimed"} {
            puts "FAULT $name: $check check is $flat_value flat and $model_value in the model"
            incr faults
            append line [format " %9s %9s %7s  " $flat_value $model_value ?]
            continue
        }
        set difference [expr {$model_value - $flat_value}]
        append line [format " %9.2f %9.2f %7.2f  " $flat_value $model_value $difference]
        set kind [expr {$clock eq "-" ? "max_delay" : "budget"}]
        if {abs($difference) > abs([lindex [dict get $largest $kind $check] 0])} {
            dict set largest $kind $check [list $difference $name]
        }
    }
    puts $handle $line
}
dict for {name model} $model_rows {
    if {![dict exists $flat_rows $name]} {
        puts "FAULT the model has a pin $name that the block lacks"
        incr faults
    }
}
close $handle

foreach kind {budget max_delay} {
    foreach {check label} {max setup min hold} {
        lassign [dict get $largest $kind $check] difference name
        puts [format "%-5s %-3s %-9s ports, largest %-5s difference %8.2f ps at %s" \
            $mode $corner $kind $label $difference $name]
    }
}
puts "[dict size $flat_rows] ports compared, report in $report"
if {$faults} {
    puts "compare models: FAIL, $faults faults"
    exit 1
}
puts "compare models: pass"
