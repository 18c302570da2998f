# ------------------------------------------------------------------------------
# ci_checks.tcl -- constraints, macro legality and supplies
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set stage $::env(CHECK_STAGE)
load_stage $stage
set block [ord::get_db_block]
set faults {}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The tool only warns on a constraint whose object list is empty: read the
# SDC into a string and count those warnings.
sta::redirect_string_begin
set read_error [catch {read_sdc $sdc_func} message]
set sdc_report [sta::redirect_string_end]
if {$read_error} {
    lappend faults "SDC does not read: $message"
}
foreach line [split $sdc_report "\n"] {
    if {[regexp {not found|does nothing} $line]} {
        lappend faults "SDC: [string trim $line]"
    }
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_report [sta::redirect_string_end]
puts $setup_report
set warnings {}
foreach line [split $setup_report "\n"] {
    if {[regexp {^Warning: (.*)} $line -> text]} {
        lappend warnings [list $text {}]
    } elseif {[llength $warnings] && [regexp {^\s+(\S+)$} $line -> item]} {
        lset warnings end 1 [concat [lindex $warnings end 1] [list $item]]
    }
}
# Spare flip-flops (flow/spare_cells.tcl) hold their clock pins on a tie, so
# those pins, spare_*/CLK by name and nothing else, leave this warning.
foreach warning $warnings {
    lassign $warning text items
    if {[regexp {unclocked register/latch pins} $text] && [llength $items]} {
        set kept [lsearch -all -inline -not -regexp $items {^spare_[^/]*/CLK$}]
        set spares [expr {[llength $items] - [llength $kept]}]
        if {[llength $kept]} {
            lappend faults "check_setup: [llength $kept] unclocked register/latch pins besides $spares of spare cells, first [lindex $kept 0]"
        }
        continue
    }
    lappend faults "check_setup: $text"
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set core  [$block getCoreArea]
set grid  [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != [llength $macro_plan] / 3} {
    lappend faults "[llength $macros] macros, expected [expr {[llength $macro_plan] / 3}]"
}
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
        lappend faults "$name is off the manufacturing grid"
    }
    foreach other $macros {
        if {[string compare [$other getName] $name] <= 0} {
            continue
        }
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "$name overlaps [$other getName]"
        }
    }
}

# ------------------------------------------------------------------------------
# Standard cells and supplies
# ------------------------------------------------------------------------------

# Cells are legal, and sit on the rails, only from detailed placement on.
set legalized [expr {[regexp {^6_[34]_} $stage]}]
if {$legalized && [catch {check_placement} message]} {
    lappend faults "check_placement: $message"
}

set unplaced 0
set unsupplied 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
    foreach term [$inst getITerms] {
        if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
            incr unsupplied
        }
    }
}
if {$unplaced} {
    lappend faults "$unplaced instances are not placed"
}
if {$unsupplied} {
    lappend faults "$unsupplied supply pins are unconnected"
}
set grid_options [expr {$legalized ? {} : {-floorplanning}}]
foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name {*}$grid_options} message]} {
        lappend faults "check_power_grid $net_name: $message"
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

foreach fault $faults {
    puts "FAULT $fault"
}
if {[llength $faults]} {
    puts "ci checks on $stage: [llength $faults] faults"
    exit 1
}
puts "ci checks on $stage: clean"
