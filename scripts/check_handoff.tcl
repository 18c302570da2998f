# ------------------------------------------------------------------------------
# check_handoff.tcl -- hand-off views read back at chip level
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]

set handoff_dir $::env(HANDOFF_DIR)
set block_lef   [file join $handoff_dir $design_name.lef]
set chip_dir    [file join $handoff_dir chip]
file mkdir $chip_dir

# Eight copies in two rows on the chip's 30 um supply grid, unmirrored. The
# columns are 270 um apart, a multiple of both the M3 and the M5 track pitch.
# A mirrored copy cannot have both its supply straps and its M5 pins on the
# chip's grids (tests/cases/handoff_mirrored.txt). HANDOFF_PLACEMENT names a
# file of other placements.
set placement {
    u_0  0    0    R0
    u_1  270  0    R0
    u_2  540  0    R0
    u_3  810  0    R0
    u_4  0    210  R0
    u_5  270  210  R0
    u_6  540  210  R0
    u_7  810  210  R0
}
if {[info exists ::env(HANDOFF_PLACEMENT)]} {
    set handle [open $::env(HANDOFF_PLACEMENT)]
    set placement {}
    foreach line [split [read $handle] "\n"] {
        if {[string trim $line] ne "" && ![string match #* [string trim $line]]} {
            lappend placement {*}$line
        }
    }
    close $handle
}
set chip_die      {0 0 1080 420}
set supply_pitch  30.0

set misses 0
set shapes_off 0
proc miss {text} {
    incr ::misses
    puts "MISS $text"
}

# ==============================================================================
# Libraries and views
# ==============================================================================

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $block_lef
set tech   [ord::get_db_tech]
set master [[ord::get_db] findMaster $design_name]
if {$master eq "NULL"} {
    puts "MISS no macro $design_name in $block_lef"
    exit 1
}

# One corner for each model, so that each is read and linked alone
set models [dict create \
    SS       ${design_name}_func_SS \
    TT       ${design_name}_func_TT \
    FF       ${design_name}_func_FF \
    SS_shift ${design_name}_shift_SS \
    TT_shift ${design_name}_shift_TT \
    FF_shift ${design_name}_shift_FF]
define_corners {*}[dict keys $models]
dict for {corner name} $models {
    read_liberty -corner $corner [file join $handoff_dir $name.lib]
}

# ==============================================================================
# Layers of the abstract
# ==============================================================================

# Every layer that the abstract names must be in the seven-layer stack, and no
# metal or cut may lie above M7.
set top_level [[$tech findLayer M7] getRoutingLevel]
set handle [open $block_lef]
set lef_layers {}
foreach {match name} [regexp -all -inline -line {^\s*LAYER\s+(\S+)} [read $handle]] {
    lappend lef_layers $name
}
close $handle
foreach name [lsort -unique $lef_layers] {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
        miss "abstract names layer $name, which the stack lacks"
    } elseif {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        miss "abstract has shapes on $name, above M7"
    } elseif {[$layer getType] eq "CUT" && [[$layer getUpperLayer] getRoutingLevel] > $top_level} {
        miss "abstract has shapes on $name, above M7"
    }
}

# ==============================================================================
# Pins of the abstract, the pin order and the models
# ==============================================================================

set signal_pins {}
set pin_x [dict create]
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$mterm getName]
    lappend signal_pins $name
    set box [$mterm getBBox]
    if {[$box yMin] != 0} {
        miss "pin $name is not on the south edge"
    }
    dict set pin_x $name [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Bits of each bus in ascending order, west to east, in the order of the file
set ordered {}
set handle [open $pin_order_file]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*#} $line] || [llength $line] != 3} {
        continue
    }
    lassign $line group port width
    if {$width == 1} {
        lappend ordered $port
    } else {
        for {set bit 0} {$bit < $width} {incr bit} {
            lappend ordered "$port\[$bit\]"
        }
    }
}
close $handle
set previous -1
set order_misses 0
foreach name $ordered {
    if {![dict exists $pin_x $name]} {
        miss "pin order names $name, which the abstract lacks"
        continue
    }
    set x [dict get $pin_x $name]
    if {$x <= $previous} {
        incr order_misses
        if {$order_misses <= 5} {
            miss "pin $name at [um $x] um is not east of the one before it"
        }
    }
    set previous $x
}
foreach name $signal_pins {
    if {$name ni $ordered} {
        miss "abstract pin $name is not in the pin order"
    }
}
puts "[llength $signal_pins] signal pins in the abstract, [llength $ordered] in the pin order, $order_misses out of order"

dict for {corner name} $models {
    set model_pins {}
    foreach pin [get_lib_pins $name/$design_name/*] {
        lappend model_pins [get_name $pin]
    }
    set missing 0
    foreach pin $signal_pins {
        if {$pin ni $model_pins} { incr missing }
    }
    set extra 0
    foreach pin $model_pins {
        if {$pin ni $signal_pins} { incr extra }
    }
    puts "model $name: [llength $model_pins] pins, $missing abstract pins missing, $extra not in the abstract"
    if {$missing || $extra} {
        miss "model $name and the abstract have different pins"
    }
}

# ==============================================================================
# Chip of eight copies
# ==============================================================================

set chip_netlist [file join $chip_dir chip.v]
set handle [open $chip_netlist w]
puts $handle "module ${design_name}_chip ();"
foreach {inst x y orientation} $placement {
    puts $handle "  $design_name $inst ();"
}
puts $handle "endmodule"
close $handle
read_verilog $chip_netlist
link_design ${design_name}_chip
initialize_floorplan -die_area $chip_die -core_area $chip_die -site $site_name
source [file join $stack_dir make_tracks.tcl]
foreach {inst x y orientation} $placement {
    place_inst -name $inst -location [list $x $y] -orientation $orientation -status FIXED
}
set block [ord::get_db_block]

# The chip's VDD lines lie at X0 + 30i and its VSS lines at X0 + 15 + 30i,
# with X0 = a, the block's own feed offset. Feed points lie at y = 15 + 30j.
set width      [$master getWidth]
set pitch      [dbu $supply_pitch]
set half_pitch [expr {$pitch / 2}]
set x0         [expr {($width % $pitch) / 2}]
puts [format "block %.3f um wide, feed offset a = %.3f um" [um $width] [um $x0]]

# Track positions of each layer that holds a signal pin, across the die
set tracks [dict create]
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} {
        continue
    }
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        continue
    }
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set positions [dict create]
    foreach position [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}] {
        dict set positions $position 1
    }
    dict set tracks [$layer getName] [list $vertical $positions]
}

foreach {inst_name x y orientation} $placement {
    set inst [$block findInst $inst_name]
    set off_grid 0
    set off_track 0
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        set signal_type [[$iterm getMTerm] getSigType]
        foreach shape [$iterm getGeometries] {
            lassign $shape layer box
            set layer_name [$layer getName]
            set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
            set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$signal_type in {POWER GROUND}} {
                set line_offset [expr {$signal_type eq "POWER" ? $x0 : $x0 + $half_pitch}]
                if {($center_x - $line_offset) % $pitch != 0} {
                    incr off_grid
                    if {$off_grid <= 3} {
                        miss [format "%s %s strap at x = %.3f um is off the chip's %s lines" \
                            $inst_name $name [um $center_x] $name]
                    }
                }
                continue
            }
            if {![dict exists $tracks $layer_name]} {
                miss "$inst_name $name is on $layer_name, which has no tracks"
                continue
            }
            lassign [dict get $tracks $layer_name] vertical positions
            set position [expr {$vertical ? $center_x : $center_y}]
            if {![dict exists $positions $position]} {
                incr off_track
                if {$off_track <= 3} {
                    miss [format "%s %s on %s at %.3f um is off its track" \
                        $inst_name $name $layer_name [um $position]]
                }
            }
        }
    }

    # Feed points at y = 15 + 30j in the block must meet the chip's.
    set feed [odb::Point 0 [dbu 15.0]]
    [$inst getTransform] apply $feed
    if {([$feed getY] - $half_pitch) % $pitch != 0} {
        incr off_grid
        miss [format "%s feed points at y = %.3f + 30j um are off the chip's feed points" \
            $inst_name [um [$feed getY]]]
    }
    puts [format "%-4s %-3s at (%8.3f, %8.3f): %4d supply shapes off the grid, %4d signal pins off track" \
        $inst_name $orientation $x $y $off_grid $off_track]
    incr shapes_off [expr {$off_grid + $off_track}]
}

if {$misses || $shapes_off} {
    puts "check handoff: FAIL, $misses misses, $shapes_off shapes off the grid or off track"
    exit 1
}
puts "check handoff: pass"
