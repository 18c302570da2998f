# ------------------------------------------------------------------------------
# scan_shift_check.tcl -- scan chain structure of a netlist
# ------------------------------------------------------------------------------

set report_file ""
if {[lindex $argv 0] eq "-report"} {
    set report_file [lindex $argv 1]
    set argv [lrange $argv 2 end]
}
set models  [lassign $argv netlist out_dir]
if {$out_dir eq "" || [llength $models] == 0} {
    puts stderr "usage: scan_shift_check.tcl \[-report CHAIN_REPORT\] NETLIST OUT_DIR MODELS..."
    exit 2
}

set faults 0
proc fault {message} {
    puts "FAULT $message"
    incr ::faults
}

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# Escaped names lose their backslash, and the chain report escapes brackets.
proc plain {name} {
    return [string map {\\ {}} $name]
}

# ------------------------------------------------------------------------------
# Output pins of every cell model
# ------------------------------------------------------------------------------

set outputs {}
foreach path $models {
    set module ""
    foreach line [split [read_text $path] \n] {
        if {[regexp {^\s*module\s+(\w+)} $line -> module]} {
            dict set outputs $module {}
            continue
        }
        if {$module ne "" && [regexp {^\s*output\M(.*)$} $line -> names]} {
            regsub -all {\m(wire|reg)\M|\[[^\]]*\]|[;)]} $names {} names
            foreach name [split $names ,] {
                set name [string trim $name]
                if {$name ne ""} {
                    dict lappend outputs $module $name
                }
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

set text [read_text $netlist]
regsub -all {/\*.*?\*/} $text {} text
regsub -all {//[^\n]*} $text {} text

set ports     {}
set assigned  {}
set drivers   {}
set pins_of   {}
set master_of {}
set unparsed  0

# Bits of a connection, most significant first
proc connection_nets {expression} {
    set expression [string trim $expression]
    if {[string index $expression 0] eq "\{"} {
        set expression [string range $expression 1 end-1]
    }
    set nets {}
    foreach part [split $expression ,] {
        set part [string trim $part]
        if {$part ne ""} {
            lappend nets [plain $part]
        }
    }
    return $nets
}

foreach statement [split $text \;] {
    set statement [string trim $statement]
    if {$statement eq "" || $statement eq "endmodule"} {
        continue
    }
    regsub {^endmodule\s+} $statement {} statement
    if {[regexp {^module\s} $statement]} {
        continue
    }
    if {[regexp {^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$} $statement -> kind high low names]} {
        if {$kind eq "wire"} {
            continue
        }
        foreach name [split $names ,] {
            set name [plain [string trim $name]]
            if {$high eq ""} {
                dict set ports $name $kind
            } else {
                for {set bit $low} {$bit <= $high} {incr bit} {
                    dict set ports "$name\[$bit\]" $kind
                }
            }
        }
        continue
    }
    if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> target source]} {
        dict set assigned [plain $target] [plain $source]
        continue
    }
    # Regular expressions are slow over 70,000 instances, so the connections
    # are cut at commas, joining the parts of each {...} again.
    set open [string first ( $statement]
    if {$open > 0 && [string index $statement end] eq ")"
            && [regexp {^(\w+)\s+(\S+)$} [string trim [string range $statement 0 $open-1]] -> master name]} {
        set name [plain $name]
        if {![dict exists $outputs $master]} {
            fault "no model for $master of $name"
            continue
        }
        set cell_outputs [dict get $outputs $master]
        set pins {}
        set pending ""
        foreach part [split [string range $statement $open+1 end-1] ,] {
            if {$pending ne ""} {
                append pending , $part
                if {[string first "\}" $part] < 0} {
                    continue
                }
                set part $pending
                set pending ""
            } elseif {[string first "\{" $part] >= 0 && [string first "\}" $part] < 0} {
                set pending $part
                continue
            }
            set part [string trim $part]
            if {$part eq ""} {
                continue
            }
            set bracket [string first ( $part]
            if {[string index $part 0] ne "." || $bracket < 0 || [string index $part end] ne ")"} {
                fault "unparsed connection of $name: [string range $part 0 80]"
                continue
            }
            set pin  [string trim [string range $part 1 $bracket-1]]
            set nets [connection_nets [string range $part $bracket+1 end-1]]
            dict set pins $pin $nets
            if {$pin in $cell_outputs} {
                foreach net $nets {
                    dict lappend drivers $net [list $name $pin]
                }
            }
        }
        if {$pending ne ""} {
            fault "unclosed concatenation in $name"
        }
        dict set pins_of $name $pins
        dict set master_of $name $master
        continue
    }
    incr unparsed
    if {$unparsed <= 5} {
        puts "FAULT unparsed statement: [string range $statement 0 100]"
    }
}
if {$unparsed} {
    fault "$unparsed statements of the netlist were not understood"
}

# ------------------------------------------------------------------------------
# Chains, from each scan output back to its scan input
# ------------------------------------------------------------------------------

proc pin_net {inst pin} {
    set pins [dict get $::pins_of $inst]
    if {![dict exists $pins $pin] || [llength [dict get $pins $pin]] != 1} {
        return ""
    }
    return [lindex [dict get $pins $pin] 0]
}

# Source of a net through assignments and buffers
proc buffered_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[dict exists $::assigned $net]} {
            set net [dict get $::assigned $net]
            continue
        }
        if {![dict exists $::drivers $net] || [llength [dict get $::drivers $net]] != 1} {
            return $net
        }
        set inst [lindex [dict get $::drivers $net] 0 0]
        if {![regexp {^(BUF|HB)} [dict get $::master_of $inst]]} {
            return $net
        }
        set net [pin_net $inst A]
    }
    return $net
}

set chain_count 0
while {[dict exists $ports "scan_out\[$chain_count\]"]} {
    incr chain_count
}
if {$chain_count == 0} {
    fault "the netlist has no scan_out port"
}

set on_chain {}
set chains   {}
for {set index 0} {$index < $chain_count} {incr index} {
    set net "scan_out\[$index\]"
    set flops {}
    set inverters 0
    set broken ""
    set seen {}
    while {$broken eq ""} {
        if {[dict exists $seen $net]} {
            set broken "loops at net $net"
            break
        }
        dict set seen $net 1
        if {[dict exists $assigned $net]} {
            set net [dict get $assigned $net]
            continue
        }
        if {$net eq "scan_in\[$index\]"} {
            break
        }
        if {[regexp {^[0-9]*'[bB][01xXzZ]$} $net]} {
            set broken "[lindex $flops end] takes its scan input from $net"
            break
        }
        if {[dict exists $ports $net] && [dict get $ports $net] eq "input"} {
            set broken "reaches the input $net"
            break
        }
        if {![dict exists $drivers $net]} {
            set broken "net $net has no driver"
            break
        }
        if {[llength [dict get $drivers $net]] != 1} {
            set broken "net $net has several drivers"
            break
        }
        lassign [lindex [dict get $drivers $net] 0] inst pin
        set master [dict get $master_of $inst]
        if {[regexp {^SDF[HL]x} $master] && $pin eq "QN"} {
            if {[dict exists $on_chain $inst]} {
                set broken "passes $inst, already on chain [dict get $on_chain $inst]"
                break
            }
            dict set on_chain $inst $index
            lappend flops $inst
            set net [pin_net $inst SI]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set net [pin_net $inst A]
        } elseif {[regexp {^(INV|CKINV)} $master]} {
            incr inverters
            set net [pin_net $inst A]
        } elseif {[regexp {^AND2x} $master] && [buffered_source [pin_net $inst B]] eq "scan_en"} {
            # A scan output gated by scan_en, low in functional mode
            set net [pin_net $inst A]
        } elseif {[regexp {^AND2x} $master] && [buffered_source [pin_net $inst A]] eq "scan_en"} {
            set net [pin_net $inst B]
        } else {
            set broken "net $net is driven by $master $inst"
            break
        }
        if {$net eq ""} {
            set broken "[lindex $flops end] has no single net on its scan path"
        }
    }
    if {$broken ne ""} {
        fault "chain $index breaks [llength $flops] flip-flops before its scan output: $broken"
    }

    # Each SDFH flop shifts SI to QN inverted.
    set flops [lreverse $flops]
    set inverting [expr {([llength $flops] + $inverters) % 2}]
    lappend chains [list $index [llength $flops] $inverters $inverting \
        [lindex $flops 0] [lindex $flops end]]
}

# Spare flip-flops (flow/spare_cells.tcl) lie on no chain by design, so
# spare_* is left out by name.
set unchained {}
dict for {inst master} $master_of {
    if {[regexp {^SDF[HL]x} $master] && ![dict exists $on_chain $inst] && ![string match spare_* $inst]} {
        lappend unchained $inst
    }
}
if {[llength $unchained]} {
    fault "[llength $unchained] scan flip-flops are on no chain, first [lindex $unchained 0]"
}

# ------------------------------------------------------------------------------
# Chain report of the layout
# ------------------------------------------------------------------------------

if {$report_file ne ""} {
    set expected {}
    foreach line [lrange [split [read_text $report_file] \n] 1 end] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {![regexp {^(\d+)\s+(\S+)\s+(\d+)\s+(\S+)\s+(\S+)\s*$} $line -> index clock length first last]} {
            fault "unparsed line of $report_file: $line"
            continue
        }
        dict set expected $index [list $length [plain $first] [plain $last]]
    }
    if {[dict size $expected] != $chain_count} {
        fault "$report_file lists [dict size $expected] chains, the netlist has $chain_count"
    }
    foreach chain $chains {
        lassign $chain index length inverters inverting first last
        if {![dict exists $expected $index]} {
            continue
        }
        if {[dict get $expected $index] ne [list $length $first $last]} {
            fault "chain $index differs from $report_file: $length flip-flops from $first to $last"
        }
    }
}

# ------------------------------------------------------------------------------
# Plusargs for the testbench
# ------------------------------------------------------------------------------

file mkdir $out_dir
set arguments [open [file join $out_dir chains.f] w]
puts [format "%-6s %7s %10s %10s  %s" chain length inverters inverting "first / last flip-flop"]
foreach chain $chains {
    lassign $chain index length inverters inverting first last
    puts [format "%-6d %7d %10d %10s  %s" $index $length $inverters \
        [expr {$inverting ? "yes" : "no"}] "$first / $last"]
    puts $arguments "+chain_length_$index=$length"
    puts $arguments "+chain_inverting_$index=$inverting"
}
close $arguments

if {$faults} {
    file delete [file join $out_dir chains.f]
    puts "scan structure: $faults fault(s)"
    exit 1
}
puts "scan structure: $chain_count chains, [dict size $on_chain] flip-flops"
