# ------------------------------------------------------------------------------
# ir_estimate.tcl -- static drop estimate of a layout at its feed points
# ------------------------------------------------------------------------------

# A quick estimate for judging grid changes before a sign-off run. Instance
# powers come from a sign-off power report of an earlier layout. Cells that it
# does not name take the mean cell power, and macros the mean macro power.

source [file join [file dirname [info script]] .. flow settings.tcl]

set layout_db    [expr {[info exists ::env(IR_DB)] ? $::env(IR_DB) : [file join $flow_dir final.odb]}]
set power_report $::env(IR_POWER)
set source_file  [expr {[info exists ::env(IR_SOURCES)] ? $::env(IR_SOURCES) : $power_sources}]
set supply_volts 0.63
set macro_extra   [expr {[info exists ::env(IR_MACRO_MW)] ? $::env(IR_MACRO_MW) : 3.0} / 1000.0]
set source_size  0.5

foreach path [list $layout_db $power_report $source_file] {
    if {![file readable $path]} {
        puts "MISS cannot read $path"
        exit 1
    }
}

load_libraries
if {[file extension $layout_db] eq ".def"} {
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_def $layout_db
} else {
    read_db $layout_db
}
set block [ord::get_db_block]

# The stack's LEF carries no resistance. These sheet and via values are the
# ones that the sign-off drop check printed in its log of the first full run.
set sheet_ohms {
    M1 1.268  V1 17.2  M2 0.832  V2 17.2  M3 0.654  V3 17.2  M4 0.487
    V4 11.8   M5 0.463 V5 11.8   M6 0.38  V6 8.2    M7 0.401
}
set tech [[ord::get_db] getTech]
dict for {layer ohms} $sheet_ohms {
    [$tech findLayer $layer] setResistance $ohms
}

# ------------------------------------------------------------------------------
# Instance powers
# ------------------------------------------------------------------------------

set watts {}
set handle [open $power_report r]
gets $handle header
if {[lindex [split $header \t] end] ne "total_w"} {
    puts "MISS $power_report has no total_w column"
    exit 1
}
while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    dict set watts [lindex $fields 0] [lindex $fields end]
}
close $handle

set cell_sum 0.0
set cell_count 0
set macro_sum 0.0
set macro_count 0
dict for {name value} $watts {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    if {[[$inst getMaster] isBlock]} {
        set macro_sum [expr {$macro_sum + $value}]
        incr macro_count
    } elseif {$value > 0} {
        set cell_sum [expr {$cell_sum + $value}]
        incr cell_count
    }
}
if {$cell_count == 0 || $macro_count == 0} {
    puts "MISS the power report names no cell or no macro of this layout"
    exit 1
}
set cell_mean  [expr {$cell_sum / $cell_count}]
set macro_mean [expr {$macro_sum / $macro_count}]

set named 0
set filled 0
set total 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $watts $name]} {
        set value [dict get $watts $name]
        incr named
    } elseif {[$master isBlock]} {
        set value $macro_mean
        incr filled
    } else {
        set value $cell_mean
        incr filled
    }
    # The limits add a fixed power to every macro on top of its model's.
    if {[$master isBlock]} {
        set value [expr {$value + $macro_extra}]
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $value
    set total [expr {$total + $value}]
}
puts [format "powers: %d instances from the report, %d at the mean, %.2f mW in all" \
    $named $filled [expr {1000 * $total}]]

# ------------------------------------------------------------------------------
# Feed points and solve
# ------------------------------------------------------------------------------

set handle [open $source_file r]
set text [read $handle]
close $handle

set summary {}
foreach net_name {VDD VSS} {
    if {![regexp "sources\\.$net_name = \\\[(.*?)\\n\\\]" $text -> body]} {
        puts "MISS no sources for $net_name in $source_file"
        exit 1
    }
    set volts [expr {$net_name eq "VDD" ? $supply_volts : 0.0}]
    set vsrc [file join $flow_dir ir_estimate_$net_name.vsrc]
    set out [open $vsrc w]
    set points 0
    foreach {match x y} [regexp -all -inline {\["M7", ([0-9.]+), ([0-9.]+)\]} $body] {
        puts $out "$x, $y, $source_size, $volts"
        incr points
    }
    close $out
    set_pdnsim_net_voltage -net $net_name -voltage $volts
    analyze_power_grid -net $net_name -vsrc $vsrc \
        -voltage_file [file join $flow_dir ir_estimate_$net_name.csv]

    # Worst instance pin from the voltage file
    set worst 0.0
    set where ""
    set handle [open [file join $flow_dir ir_estimate_$net_name.csv] r]
    gets $handle
    while {[gets $handle line] >= 0} {
        set fields [split $line ,]
        set voltage [lindex $fields end]
        set drop [expr {$net_name eq "VDD" ? $supply_volts - $voltage : $voltage}]
        if {$drop > $worst} {
            set worst $drop
            set where [lrange $fields 0 end-1]
        }
    }
    close $handle
    lappend summary [format "%s worst drop %.2f mV (%.2f %%) at %s, %d feed points" $net_name \
        [expr {1000 * $worst}] [expr {100 * $worst / $supply_volts}] [join $where " "] $points]
}
foreach line $summary {
    puts "IR estimate: $line"
}
