# ------------------------------------------------------------------------------
# clock_report.tcl -- clock insertion, spread and slew at one corner
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]

set mode          $::env(CLOCK_MODE)
set corner        $::env(CLOCK_CORNER)
set layout_def    [expr {[info exists ::env(LAYOUT_DEF)] ? $::env(LAYOUT_DEF) : [file join $flow_dir final.def]}]
set spef_dir      $::env(SPEF_DIR)
set extra_sdc     [expr {[info exists ::env(CLOCK_SDC_EXTRA)] ? $::env(CLOCK_SDC_EXTRA) : ""}]
set extra_targets [expr {[info exists ::env(CLOCK_TARGETS_EXTRA)] ? $::env(CLOCK_TARGETS_EXTRA) : ""}]

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

# Clock tree targets of the Specification, section 7.1.3, in ps
set corner_label [dict create slow SS typical TT fast FF]

set spread_target [dict create \
    clk_fab [dict create slow 50.0  typical 38.0  fast 32.0] \
    clk_se  [dict create slow 50.0  typical 38.0  fast 32.0]]

set insertion_target [dict create \
    clk_fab [dict create slow 450.0 typical 345.0 fast 290.0] \
    clk_se  [dict create slow 360.0 typical 275.0 fast 230.0]]

# A file of further spread targets (rows of clock, corner and ps) can only
# lower these, so a bad case can tighten the check but never relax it.
if {$extra_targets ne ""} {
    set handle [open $extra_targets]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*(#|$)} $line]} {
            continue
        }
        if {![regexp {^\s*(clk_fab|clk_se)\s+(slow|typical|fast)\s+([\d.]+)\s*$} $line -> clock_name row_corner value]} {
            error "unreadable target row in $extra_targets: $line"
        }
        set present [dict get $spread_target $clock_name $row_corner]
        dict set spread_target $clock_name $row_corner [expr {min($present, $value)}]
    }
    close $handle
}

# ------------------------------------------------------------------------------
# Design, constraints and parasitics
# ------------------------------------------------------------------------------

set libraries [dict create slow $slow_libs typical $typical_libs fast $fast_libs]
set spef_name [dict create slow SS.spef typical TT.spef fast FF.spef]

foreach lib [dict get $libraries $corner] {
    read_liberty $lib
}
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $layout_def

set sdc_files [list [file join constraints ${design_name}_$mode.sdc]]
if {$extra_sdc ne ""} {
    lappend sdc_files $extra_sdc
}
set ::clock_tree_built 1
foreach sdc $sdc_files {
    read_sdc $sdc
}
set spef [file join $spef_dir [dict get $spef_name $corner]]
if {![file exists $spef]} {
    error "no parasitics $spef"
}
read_spef $spef
set_propagated_clock [all_clocks]

# A bound on clock-path slew in the constraints holds at every pin of the
# tree and at every corner. Without one, the clock pins of registers, macros
# and clock gates are held at the typical corner to the 60 ps that sign-off
# sets for ASAP7, and the rest is reported.
set slew_limit    none
set tree_limited  0
foreach sdc $sdc_files {
    set handle [open $sdc]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*set_max_transition\s+([\d.]+)\s+-clock_path} $line -> value]} {
            set slew_limit [expr {$slew_limit eq "none" ? $value : min($slew_limit, $value)}]
            set tree_limited 1
        }
    }
    close $handle
}
if {!$tree_limited && $corner eq "typical"} {
    set slew_limit 60.0
}

# ------------------------------------------------------------------------------
# Tree pins
# ------------------------------------------------------------------------------

# Every pin on a net of the tree, found from the clock port through buffers,
# inverters and clock gates (CLK to GCLK).
proc tree_pins {port_name} {
    set block [ord::get_db_block]
    set pins {}
    set seen {}
    set front [list [$block findNet $port_name]]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            if {[dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            foreach term [$net getITerms] {
                set inst   [$term getInst]
                set master [[$inst getMaster] getName]
                lappend pins "[$inst getName]/[[$term getMTerm] getName]"
                if {![$term isInputSignal]} {
                    continue
                }
                set output ""
                if {[regexp {^(BUF|INV|HB)} $master]} {
                    set output [$inst findITerm Y]
                } elseif {[string match ICG* $master] && [[$term getMTerm] getName] eq "CLK"} {
                    set output [$inst findITerm GCLK]
                }
                if {$output ne "" && [$output getNet] ne "NULL"} {
                    lappend pins "[$inst getName]/[[$output getMTerm] getName]"
                    lappend next [$output getNet]
                }
            }
        }
        set front $next
    }
    return [lsort -unique $pins]
}

# ------------------------------------------------------------------------------
# Arrivals and slews
# ------------------------------------------------------------------------------

# Arrivals are the late arrivals of the rising edge, which carry the late
# derates of the constraints. Clock gates count as tree pins, not as sinks.
puts "mode $mode, corner $corner, parasitics $spef, clock slew limit $slew_limit ps"
set failed {}
foreach clock_name {clk_fab clk_se} {
    set worst_pin  ""
    set worst_slew 0.0
    set worst_sink ""
    set sink_slew  0.0
    set low        inf
    set high       -inf
    set macro_low  inf
    set macro_high -inf
    set registers  0
    set untimed    0
    set clock_over 0
    set pins [tree_pins $clock_name]
    foreach name $pins {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            continue
        }
        set slew [get_property $pin slew_max]
        set sink [expr {[regexp {/(CLK|clk)$} $name] && ![string match *GCLK $name]}]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin  $name
        }
        if {$sink && $slew > $sink_slew} {
            set sink_slew  $slew
            set worst_sink $name
        }
        if {$slew_limit ne "none" && $slew > $slew_limit && ($sink || $tree_limited)} {
            incr clock_over
            puts [format "OVER %-8s %-60s %6.1f ps" $clock_name $name $slew]
        }

        # A clock gate whose test enable is held at 1 by case analysis passes
        # no edge to this timer, so its registers have no arrival and are
        # counted apart.
        if {$sink && ![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
            set arrival [get_property $pin arrival_max_rise]
            if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
                incr untimed
                continue
            }
            # Macros are clocked ahead of their registers on purpose, so
            # they are reported apart from the register spread.
            if {[string match */clk $name]} {
                set macro_low  [expr {min($macro_low, $arrival)}]
                set macro_high [expr {max($macro_high, $arrival)}]
            } else {
                set low  [expr {min($low, $arrival)}]
                set high [expr {max($high, $arrival)}]
                incr registers
            }
        }
    }

    # Verdict
    set spread_limit [dict get $spread_target $clock_name $corner]
    set problems {}
    if {$registers == 0} {
        lappend problems "no timed register"
        set registers_text "no timed register"
        set spread_text    "spread -"
        set insertion_text "insertion -"
    } else {
        set spread [expr {$high - $low}]
        if {$spread > $spread_limit} {
            lappend problems [format "spread %.1f ps over its target of %.0f ps" $spread $spread_limit]
        }
        set registers_text [format "registers %5.1f to %5.1f ps" $low $high]
        set spread_text    [format "spread %5.1f ps (target %2.0f)" $spread $spread_limit]
        set insertion_limit [dict get $insertion_target $clock_name $corner]
        set insertion_text  [format "insertion %5.1f ps (%s %3.0f)" $high \
            [expr {$high > $insertion_limit ? "over target" : "target"}] $insertion_limit]
    }
    if {$clock_over} {
        lappend problems [format "slew over %.1f ps at %d %s" $slew_limit $clock_over \
            [expr {$clock_over == 1 ? "pin" : "pins"}]]
    }
    if {$macro_low <= $macro_high} {
        set macro_text [format "macros %5.1f to %5.1f ps" $macro_low $macro_high]
    } else {
        set macro_text "macros -"
    }
    set verdict [expr {[llength $problems] ? "FAIL, [join $problems {, }]" : "pass"}]
    if {[llength $problems]} {
        lappend failed "$clock_name [join $problems {, }]"
    }

    puts [format "%-8s %-5s %s  %s, %s, %s, %s, clock pin slew %4.1f ps, %s" \
        $clock_name $mode [dict get $corner_label $corner] $registers_text $spread_text $insertion_text \
        $macro_text $sink_slew $verdict]
    puts [format "    %-8s %d registers timed, %d untimed" $clock_name $registers $untimed]
    puts [format "    %-8s worst clock pin slew %5.1f ps at %s" $clock_name $sink_slew $worst_sink]
    puts [format "    %-8s %d tree pins, worst slew %5.1f ps at %s" \
        $clock_name [llength $pins] $worst_slew $worst_pin]
}

if {[llength $failed]} {
    puts "clock report: FAIL, [join $failed {; }]"
    exit 1
}
puts "clock report: pass"
