# ------------------------------------------------------------------------------
# sim_cell_models.tcl -- run-time cell models for a gate netlist
# ------------------------------------------------------------------------------

lassign $argv netlist output kit_dir
set own_models [lrange $argv 3 end]
if {$kit_dir eq ""} {
    puts stderr "usage: sim_cell_models.tcl NETLIST OUTPUT KIT_MODEL_DIR \[OWN_MODELS...\]"
    exit 2
}

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# ------------------------------------------------------------------------------
# Cells used by the netlist
# ------------------------------------------------------------------------------

set used {}
foreach line [split [read_text $netlist] \n] {
    if {[regexp {^\s*([A-Za-z0-9_]+_ASAP7_75t_(?:R|L|SL))\s} $line -> master]} {
        dict set used $master 1
    }
}
if {[dict size $used] == 0} {
    puts stderr "no kit cells found in $netlist"
    exit 1
}

# Cells with a model of the team's own are left out.
set own {}
foreach path $own_models {
    foreach {-> name} [regexp -all -inline {(?m)^\s*module\s+([A-Za-z0-9_]+)} [read_text $path]] {
        dict set own $name 1
    }
}

# ------------------------------------------------------------------------------
# Kit models, typical RVT only
# ------------------------------------------------------------------------------

set modules    {}
set primitives {}
set kit_files  [lsort [glob -nocomplain -directory $kit_dir asap7sc7p5t_*_RVT_TT_*.v]]
if {[llength $kit_files] == 0} {
    puts stderr "no kit models in $kit_dir"
    exit 1
}
# Blocks are cut out line by line, because a Tcl pattern takes the greed of
# every quantifier from its first one.
foreach path $kit_files {
    set block {}
    set kind  {}
    foreach line [split [read_text $path] \n] {
        if {$kind eq "" && [regexp {^(module|primitive)\s+(\w+)} $line -> kind name]} {
            set block {}
        }
        if {$kind eq ""} {
            continue
        }
        lappend block $line
        if {[regexp "^end$kind" $line]} {
            set body [join $block \n]
            if {$kind eq "primitive" && ![dict exists $primitives $name]} {
                dict set primitives $name $body
            } elseif {$kind eq "module" && [regexp {^(.*)_ASAP7_75t_R$} $name -> base]} {
                dict set modules $base $body
            }
            set kind {}
        }
    }
}

# ------------------------------------------------------------------------------
# Renamed copies
# ------------------------------------------------------------------------------

# Without specify blocks every cell is zero delay, and a flip-flop behind a
# deeper clock tree branch could take the new value of its neighbour. Storage
# cells therefore switch 10 ps after their clock.
set clock_to_output 0.01

# The kit models the RVT cells only. The function does not depend on the
# threshold, so each LVT or SLVT cell gets the RVT body under its own name.
set missing {}
set written 0
set out [open $output w]
puts $out "`timescale 1ns/10ps\n"
dict for {name body} $primitives {
    puts $out "$body\n"
}
foreach master [lsort [dict keys $used]] {
    if {[dict exists $own $master]} {
        continue
    }
    regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base
    if {[dict exists $modules $base]} {
        regsub {^module\s+\w+} [dict get $modules $base] "module $master" body
        if {[regexp {^(DFF|SDF|DHL|DLL)} $base]
                && [regsub {\n(\s*)buf \((QN?), } $body "\n\\1buf #($clock_to_output) (\\2, " body] != 1} {
            lappend missing "$master (no output buffer to delay)"
            continue
        }
        puts $out "`celldefine\n$body\n`endcelldefine\n"
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $base]} {
        puts $out "module $master;\nendmodule\n"
    } else {
        lappend missing $master
        continue
    }
    incr written
}
close $out

if {[llength $missing]} {
    puts stderr "no model for [join $missing {, }]"
    file delete $output
    exit 1
}
puts "cell models: $written written to $output, [dict size $own] modelled in the given files"
