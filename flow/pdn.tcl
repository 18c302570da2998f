# ------------------------------------------------------------------------------
# pdn.tcl -- supply grid, strap shares and feed points
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

load_stage 3_pins
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# ------------------------------------------------------------------------------
# Nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# M7 feed straps
# ------------------------------------------------------------------------------

# VDD on x = a + 30i and VSS on x = a + 15 + 30i with a = (W mod 30) / 2, so
# a copy mirrored about its vertical axis keeps VDD on VDD. The first strap
# that fits inside the core sets the net that the pattern starts with.
set die          [$block getDieArea]
set core         [$block getCoreArea]
set die_width    [um [$die dx]]
set feed_offset  [expr {fmod($die_width, $feed_pitch) / 2.0}]
set half_pitch   [expr {$feed_pitch / 2.0}]
set core_lx      [um [$core xMin]]
set core_ux      [um [$core xMax]]

set first 0
while {$feed_offset + $first * $half_pitch - $m7_strap_width / 2.0 < $core_lx} {
    incr first
}
set first_x     [expr {$feed_offset + $first * $half_pitch}]
set starts_with [expr {$first % 2 ? "GROUND" : "POWER"}]
puts [format "die width %.3f um, a = %.3f um, first M7 strap %s at x = %.3f um" \
    $die_width $feed_offset $starts_with $first_x]

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core_grid -voltage_domains CORE -pins M7
add_pdn_stripe -grid core_grid -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer M5 -width $m5_strap_width -spacing 0.072 \
    -pitch $m5_strap_pitch -offset 0.3
add_pdn_stripe -grid core_grid -layer M6 -width $m6_strap_width -spacing 0.096 \
    -pitch $m6_strap_pitch -offset 0.513
add_pdn_stripe -grid core_grid -layer M7 -width $m7_strap_width \
    -spacing [expr {$half_pitch - $m7_strap_width}] -pitch $feed_pitch \
    -offset [expr {$first_x - $core_lx}] -starts_with $starts_with

add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}

# pdngen spaces V6 cuts 34 nm apart, and the rules want 45 nm.
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch {0.078 0.078}

# ------------------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------------------

# The macros' supply bars are on M4. The core straps at 5.4 um cross the
# 8.36 um tracker only once or twice per net, and the drop at that corner,
# 20 um from the nearest VSS feed line, was 3.1% in an estimate. M5 straps
# at 2.16 um over every macro brought it to 2.4%, with the wider M6 straps.
define_pdn_grid -name macro_grid -voltage_domains CORE -macro -default \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macro_grid -layer M5 -width $m5_strap_width -spacing 0.072 \
    -pitch $macro_m5_pitch -offset 0.3
add_pdn_connect -grid macro_grid -layers {M4 M5}
add_pdn_connect -grid macro_grid -layers {M5 M6}

pdngen

# ------------------------------------------------------------------------------
# Strap positions and track shares
# ------------------------------------------------------------------------------

proc strap_boxes {layer_name} {
    set boxes {}
    foreach net_name {VDD VSS} {
        set net [[ord::get_db_block] findNet $net_name]
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
                    continue
                }
                if {[$box getWireShapeType] eq "FOLLOWPIN"} {
                    continue
                }
                lappend boxes $net_name $box
            }
        }
    }
    return $boxes
}

# A track is taken when a minimum-width wire on it would come within the wide
# metal spacing of a strap.
proc track_share {layer_name} {
    set block [ord::get_db_block]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid  [$block findTrackGrid $layer]
    set core  [$block getCoreArea]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    if {$vertical} {
        lassign [$grid getGridPatternX 0] origin count step
        set low [$core xMin]; set high [$core xMax]
    } else {
        lassign [$grid getGridPatternY 0] origin count step
        set low [$core yMin]; set high [$core yMax]
    }
    set reach [expr {[$layer getWidth] / 2 + [dbu 0.072]}]
    set spans {}
    foreach {net_name box} [strap_boxes $layer_name] {
        if {$vertical} {
            lappend spans [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]
        } else {
            lappend spans [expr {[$box yMin] - $reach}] [expr {[$box yMax] + $reach}]
        }
    }
    set taken {}
    set total 0
    for {set i 0} {$i < $count} {incr i} {
        set track [expr {$origin + $i * $step}]
        if {$track < $low || $track > $high} {
            continue
        }
        incr total
        foreach {lower upper} $spans {
            if {$track > $lower && $track < $upper} {
                dict set taken $track 1
                break
            }
        }
    }
    return [list [dict size $taken] $total]
}

set share_fault 0
foreach layer_name {M6 M7} {
    lassign [track_share $layer_name] taken total
    set share [expr {double($taken) / $total}]
    puts [format "%s straps take %d of %d tracks (%.1f %%, limit %.0f %%)" \
        $layer_name $taken $total [expr {100 * $share}] [expr {100 * $strap_share_limit}]]
    if {$share > $strap_share_limit} {
        set share_fault 1
    }
}
if {$share_fault} {
    error "strap track share over the limit"
}

# Every M7 strap must sit on its feed line.
set m7_straps {}
foreach {net_name box} [strap_boxes M7] {
    set center [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
    set line   [expr {($center - $feed_offset) / $half_pitch}]
    set phase  [expr {round($line) % 2 ? "VSS" : "VDD"}]
    if {abs($line - round($line)) > 1e-6 || $phase ne $net_name} {
        error [format "%s strap at x = %.3f is off its feed line" $net_name $center]
    }
    lappend m7_straps [list $center $net_name [um [$box yMin]] [um [$box yMax]]]
}
set m7_straps [concat {*}[lsort -real -index 0 $m7_straps]]
puts "M7 straps: [expr {[llength $m7_straps] / 4}]"

# ------------------------------------------------------------------------------
# Feed points for sign-off
# ------------------------------------------------------------------------------

set sources {VDD {} VSS {}}
foreach {x net_name low high} $m7_straps {
    for {set j 0} {$feed_pitch * $j + $half_pitch <= $high} {incr j} {
        set y [expr {$feed_pitch * $j + $half_pitch}]
        if {$y >= $low} {
            dict lappend sources $net_name [format {["M7", %.3f, %.3f]} $x $y]
        }
    }
}
set handle [open $power_sources w]
puts $handle "# Generated by flow/pdn.tcl from the M7 straps (make power-sources): do not edit."
puts $handle "# Chip feed points on the block's M7 straps, x and y in um.\n"
puts $handle "\[power\]"
foreach net_name {VDD VSS} {
    puts $handle "sources.$net_name = \[\n    [join [dict get $sources $net_name] ",\n    "],\n\]"
}
close $handle
puts "feed points: [llength [dict get $sources VDD]] VDD, [llength [dict get $sources VSS]] VSS, written to $power_sources"

foreach net_name {VDD VSS} {
    check_power_grid -net $net_name -floorplanning
}

save_stage 4_pdn
