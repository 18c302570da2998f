#!/usr/bin/env tclsh
# ------------------------------------------------------------------------------
# derive_stack.tcl -- seven-layer stack from the installed kit
# ------------------------------------------------------------------------------

set removed_layers {M8 M9 V7 V8 V9}
set token_pattern  {(?i)\m(M8|M9|V7|V8|V9)\M}

# kit file                        derived file            handler
set derived_files {
    lef/asap7_tech_1x_201209.lef  asap7_tech_7layer.lef   lef
    KLayout/asap7.lyt             asap7.lyt               lyt
    KLayout/asap7.lyp             asap7.lyp               lyp
    drc/asap7.lydrc               asap7.lydrc             lydrc
    setRC.tcl                     setRC.tcl               lines
    openRoad/make_tracks.tcl      make_tracks.tcl         lines
}

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

# Bytes pass unchanged, so CRLF line ends are kept.
proc read_lines {path} {
    set handle [open $path r]
    fconfigure $handle -translation binary
    set text [read $handle]
    close $handle
    if {[string index $text end] eq "\n"} {
        set text [string range $text 0 end-1]
    }
    return [split $text "\n"]
}

proc write_lines {path lines} {
    set handle [open $path w]
    fconfigure $handle -translation binary
    puts $handle [join $lines "\n"]
    close $handle
}

proc names_removed_layer {line} {
    return [regexp $::token_pattern $line]
}

# Marks each line that lies in a block naming a removed layer. A block opens on
# a line matching start_pattern, whose first group is its name, and closes on
# "END name" (LEF), or on a line matching end_pattern.
proc blocks_with_token {lines start_pattern end_pattern} {
    set marks [lrepeat [llength $lines] 0]
    set count [llength $lines]
    for {set i 0} {$i < $count} {incr i} {
        set name ""
        if {![regexp $start_pattern [lindex $lines $i] -> name]} {
            continue
        }
        set close $i
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            set line [lindex $lines $j]
            if {($end_pattern eq "" && [regexp "^END $name\\s*\$" $line])
                || ($end_pattern ne "" && [regexp $end_pattern $line])} {
                set close $j
                break
            }
        }
        if {$close == $i} {
            error "block opened at line [expr {$i + 1}] never closes"
        }
        set block [lrange $lines $i $close]
        set uses 0
        foreach line $block {
            if {[names_removed_layer $line]} { set uses 1 }
        }
        if {$uses} {
            for {set k $i} {$k <= $close} {incr k} { lset marks $k 1 }
        }
        set i $close
    }
    return $marks
}

proc block_patterns {handler} {
    switch -- $handler {
        lef     { return [list {^(?:LAYER|VIA|VIARULE) (\S+)} ""] }
        lyp     { return [list {^ <(properties)>} {^ </properties>}] }
        default { return {} }
    }
}

# ------------------------------------------------------------------------------
# Derivation
# ------------------------------------------------------------------------------

proc derive {handler lines} {
    set patterns [block_patterns $handler]
    if {$patterns ne ""} {
        set marks [blocks_with_token $lines {*}$patterns]
    } else {
        set marks [lrepeat [llength $lines] 0]
    }
    set result {}
    foreach line $lines mark $marks {
        if {$mark} {
            continue
        }
        if {![names_removed_layer $line]} {
            lappend result $line
            continue
        }
        switch -- $handler {
            lyt {
                if {[regexp {<(connection|symbols)>} $line]} {
                    continue
                }
                if {[regexp {<layer-map>} $line]} {
                    regsub -all {'(M8|M9|V7|V8|V9)(\.[A-Z]+)? : [0-9]+/[0-9]+';} $line {} line
                    lappend result $line
                    continue
                }
                error "unexpected lyt line: $line"
            }
            lydrc {
                if {[regexp {^all_drawing = } $line]} {
                    regsub -all {:(v7|m8|v8|m9|v9), } $line {} line
                    lappend result $line
                }
                continue
            }
            lines {
                continue
            }
            default {
                error "$handler line outside any block: $line"
            }
        }
    }
    return $result
}

# ------------------------------------------------------------------------------
# Check of one derived file against its kit file
# ------------------------------------------------------------------------------

# The derived file must hold no removed layer, and must be the kit file with
# lines dropped or entries cut out, each naming a removed layer (alone, or in a
# dropped block that does). The alignment is diff's.
proc check_derived {handler kit_path out_path} {
    set kit_lines [read_lines $kit_path]
    set out_lines [read_lines $out_path]
    set faults {}
    set number 0
    foreach line $out_lines {
        incr number
        if {[names_removed_layer $line]} {
            lappend faults "line $number still names a removed layer"
        }
    }

    set patterns [block_patterns $handler]
    if {$patterns ne ""} {
        set marks [blocks_with_token $kit_lines {*}$patterns]
    } else {
        set marks [lrepeat [llength $kit_lines] 0]
    }

    # diff exits 1 when the files differ. Blank lines left between dropped
    # blocks are not counted.
    if {[catch {exec diff -B --strip-trailing-cr $kit_path $out_path} hunks options]} {
        if {[lindex [dict get $options -errorcode] 0] ne "CHILDSTATUS"
            || [lindex [dict get $options -errorcode] 2] != 1} {
            return [list [list "diff failed: $hunks"] 0 0 0]
        }
    }

    set dropped 0
    set changed 0
    foreach line [split $hunks "\n"] {
        if {![regexp {^(\d+)(?:,(\d+))?([acd])(\d+)(?:,(\d+))?$} $line -> from to kind out_from out_to]} {
            continue
        }
        if {$to eq ""} { set to $from }
        if {$out_to eq ""} { set out_to $out_from }
        switch -- $kind {
            a {
                lappend faults "derived lines $out_from to $out_to are not in the kit file"
            }
            d {
                # diff may cut a block a few lines early or late where the lines
                # repeat: the hunk passes if it or a shifted copy of the same
                # text is droppable.
                incr dropped [expr {$to - $from + 1}]
                set passes 0
                foreach shift {0 -1 1 -2 2 -3 3} {
                    set first [expr {$from - 1 + $shift}]
                    set last  [expr {$to - 1 + $shift}]
                    set low   [expr {min($first, $from - 1)}]
                    set high  [expr {max($last, $to - 1)}]
                    if {$low < 0} {
                        continue
                    }
                    set window [lrange $kit_lines $low $high]
                    set as_diff [lreplace $window [expr {$from - 1 - $low}] [expr {$to - 1 - $low}]]
                    set shifted [lreplace $window [expr {$first - $low}] [expr {$last - $low}]]
                    if {$as_diff ne $shifted} {
                        continue
                    }
                    set droppable 1
                    for {set i $first} {$i <= $last} {incr i} {
                        if {![lindex $marks $i] && ![names_removed_layer [lindex $kit_lines $i]]
                            && [string trim [lindex $kit_lines $i]] ne ""} {
                            set droppable 0
                        }
                    }
                    if {$droppable} {
                        set passes 1
                        break
                    }
                }
                if {!$passes} {
                    lappend faults "kit lines $from to $to dropped without naming a removed layer"
                }
            }
            c {
                # Each derived line of the hunk must be a kit line with entries cut
                # out, and every other kit line of the hunk must be droppable.
                set j $out_from
                for {set i $from} {$i <= $to} {incr i} {
                    set kit_line [lindex $kit_lines [expr {$i - 1}]]
                    set out_line [expr {$j <= $out_to ? [lindex $out_lines [expr {$j - 1}]] : ""}]
                    if {$j <= $out_to && [cut_only_layers $kit_line $out_line]} {
                        incr changed
                        incr j
                    } elseif {[lindex $marks [expr {$i - 1}]] || [names_removed_layer $kit_line]
                              || [string trim $kit_line] eq ""} {
                        incr dropped
                    } else {
                        lappend faults "kit line $i changed without naming a removed layer"
                    }
                }
                for {} {$j <= $out_to} {incr j} {
                    if {[string trim [lindex $out_lines [expr {$j - 1}]]] ne ""} {
                        lappend faults "derived line $j is not in the kit file"
                    }
                }
            }
        }
    }
    set kept [expr {[llength $out_lines] - $changed}]
    return [list $faults $kept $dropped $changed]
}

# True when short is long with list entries cut out (split at commas and
# semicolons), each run of cut entries naming a removed layer. Both must open
# alike, so a blank line never passes.
proc cut_only_layers {long short} {
    if {[string trim $short] eq ""
        || [string range $long 0 7] ne [string range $short 0 7]} {
        return 0
    }
    set long_items  [split $long ",;"]
    set short_items [split $short ",;"]
    set runs {}
    set cut {}
    set i 0
    set n [llength $short_items]
    foreach item $long_items {
        if {$i < $n && $item eq [lindex $short_items $i]} {
            if {[llength $cut]} { lappend runs $cut; set cut {} }
            incr i
        } else {
            lappend cut $item
        }
    }
    if {[llength $cut]} { lappend runs $cut }
    if {$i != $n || [llength $runs] == 0} {
        return 0
    }
    foreach run $runs {
        if {![names_removed_layer [join $run ","]]} {
            return 0
        }
    }
    return 1
}

proc handler_of {path} {
    foreach {source target handler} $::derived_files {
        if {[file tail $target] eq [file tail $path] || [file tail $source] eq [file tail $path]} {
            return $handler
        }
    }
    switch -glob -- $path {
        *.lef   { return lef }
        *.lyt   { return lyt }
        *.lyp   { return lyp }
        *.lydrc { return lydrc }
        default { return lines }
    }
}

proc report_check {label handler kit_path out_path} {
    lassign [check_derived $handler $kit_path $out_path] faults kept dropped changed
    puts [format "%-24s %6d kept %5d removed %3d cut   %s" \
        $label $kept $dropped $changed [expr {[llength $faults] ? "FAIL" : "ok"}]]
    foreach fault $faults {
        puts "    $fault"
    }
    return [llength $faults]
}

# ------------------------------------------------------------------------------
# Check mode
# ------------------------------------------------------------------------------

if {[lindex $argv 0] eq "-check"} {
    lassign [lrange $argv 1 end] kit_path out_path
    foreach path [list $kit_path $out_path] {
        if {![file readable $path]} {
            puts "derive_stack: cannot read $path"
            exit 1
        }
    }
    set handler [handler_of $out_path]
    exit [expr {[report_check [file tail $out_path] $handler $kit_path $out_path] ? 1 : 0}]
}

# ------------------------------------------------------------------------------
# Derive mode
# ------------------------------------------------------------------------------

if {[llength $argv] != 1 || ![info exists env(FLOW_HOME)]} {
    puts "usage: tclsh derive_stack.tcl OUT_DIR (with FLOW_HOME set)"
    puts "       tclsh derive_stack.tcl -check KIT_FILE DERIVED_FILE"
    exit 2
}
set kit [file join $env(FLOW_HOME) platforms asap7]
set out_dir [lindex $argv 0]
file mkdir $out_dir

set failures 0
foreach {source target handler} $derived_files {
    set kit_path [file join $kit $source]
    set out_path [file join $out_dir $target]
    if {![file readable $kit_path]} {
        puts "derive_stack: missing kit file $kit_path"
        incr failures
        continue
    }
    file delete -force $out_path
    write_lines $out_path [derive $handler [read_lines $kit_path]]
    incr failures [report_check $target $handler $kit_path $out_path]
}

# Layer, via and rule counts of the technology LEF
set kit_lef [read_lines [file join $kit lef/asap7_tech_1x_201209.lef]]
set out_lef [read_lines [file join $out_dir asap7_tech_7layer.lef]]
foreach {kind expected_loss} {LAYER 5 VIA 3 VIARULE 3} {
    set before [llength [lsearch -all -regexp $kit_lef "^$kind \\S+"]]
    set after  [llength [lsearch -all -regexp $out_lef "^$kind \\S+"]]
    puts [format "%-24s %6d in kit %4d derived" "LEF $kind" $before $after]
    if {$before - $after != $expected_loss} {
        puts "    expected $expected_loss fewer"
        incr failures
    }
}
set routing {}
foreach line $out_lef {
    if {[regexp {^LAYER (\S+)} $line -> name]} { set current $name }
    if {[regexp {^\s*TYPE ROUTING} $line] && [lsearch $routing $current] < 0} {
        lappend routing $current
    }
}
puts "routing layers: $routing"
if {[lrange $routing 0 6] ne {M1 M2 M3 M4 M5 M6 M7}} {
    puts "    M1 to M7 must remain the lowest routing layers"
    incr failures
}

if {$failures} {
    puts "derive_stack: $failures faults"
    exit 1
}
puts "derive_stack: stack written to $out_dir"
