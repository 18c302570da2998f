# ------------------------------------------------------------------------------
# hold_classes.tcl -- hold cells of a layout by endpoint class
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]

set layout_db [expr {[info exists ::env(HOLD_DB)] ? $::env(HOLD_DB) : [file join $flow_dir final.odb]}]
if {![file readable $layout_db]} {
    puts "MISS cannot read $layout_db"
    exit 1
}
read_db $layout_db
set block [ord::get_db_block]

# Hold cells carry the repair's own prefix.
proc is_hold_cell {inst} {
    return [string match hold* [$inst getName]]
}

proc cell_output {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return NULL
}

proc cell_input {inst} {
    foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
            return $term
        }
    }
    return NULL
}

# Class of one sink pin behind a string of hold cells
proc sink_class {term} {
    set inst   [$term getInst]
    set master [$inst getMaster]
    set pin    [[$term getMTerm] getName]
    if {[$master isBlock]} {
        return macro
    }
    if {[regexp {^SDF} [$master getName]] && $pin eq "SI"} {
        return scan
    }
    return logic
}

# Walk back from the first hold cell of a string to the net's driver.
proc source_kind {inst} {
    set seen 0
    while {[is_hold_cell $inst] && $seen < 1000} {
        set net [[cell_input $inst] getNet]
        if {[llength [$net getBTerms]]} {
            return port
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return port
        }
        set inst [$driver getInst]
        incr seen
    }
    if {[string match port_buffer* [$inst getName]] || [string match input* [$inst getName]]} {
        return port
    }
    return cell
}

set counts [dict create scan 0 port 0 macro 0 logic 0]
set total 0
foreach inst [$block getInsts] {
    if {![is_hold_cell $inst]} {
        continue
    }
    incr total
    set output [cell_output $inst]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        puts "MISS hold cell [$inst getName] has no output net"
        exit 1
    }

    # A hold cell counts once, for the first class found downstream in the
    # order macro, scan, port, logic.
    set classes {}
    set frontier [list [$output getNet]]
    set visited {}
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        if {[dict exists $visited [$net getId]]} {
            continue
        }
        dict set visited [$net getId] 1
        if {[llength [$net getBTerms]]} {
            lappend classes port
        }
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set load [$term getInst]
            if {[is_hold_cell $load]} {
                set next [cell_output $load]
                if {$next ne "NULL" && [$next getNet] ne "NULL"} {
                    lappend frontier [$next getNet]
                }
            } else {
                lappend classes [sink_class $term]
            }
        }
    }
    if {"macro" in $classes} {
        set class macro
    } elseif {"scan" in $classes} {
        set class scan
    } elseif {[source_kind $inst] eq "port"} {
        set class port
    } else {
        set class logic
    }
    dict incr counts $class
}

puts [format "hold cells in %s: %d" [file tail $layout_db] $total]
foreach {class label} {scan "scan links (SI pins)" port "from input ports" macro "to macro pins" logic "register to register"} {
    puts [format "  %-24s %6d" $label [dict get $counts $class]]
}
