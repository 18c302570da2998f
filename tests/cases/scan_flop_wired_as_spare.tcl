# ------------------------------------------------------------------------------
# scan_flop_wired_as_spare.tcl -- one functional scan flip-flop off its chain
# ------------------------------------------------------------------------------

# The netlist's form of flop_wired_as_spare.tcl. The first scan flip-flop of
# u_registers by name whose QN feeds the next one's SI directly leaves its
# chain: the next flip-flop takes the scan input it had, and its SI and clock
# pins go to the tie of spare cluster 0, as a spare flip-flop's do. The chain
# stays whole, and the trace, which leaves out spare_* by name only, must
# still find this one on no chain.
# expect: FAULT 1 scan flip-flops are on no chain, first u_registers

lassign $argv netlist output

set channel [open $netlist r]
set statements [split [read $channel] \;]
close $channel

if {[lsearch -glob $statements "*(spare_00_tie_net)*"] < 0} {
    puts stderr "no spare tie net spare_00_tie_net in $netlist"
    exit 1
}

# Scan flip-flops by name, with their statement, SI and QN nets
set flops {}
set si_users {}
set index 0
foreach statement $statements {
    if {[regexp {^\s*SDF[HL]x\w+\s+(\S+)\s*\(} $statement -> name]
            && [regexp {\.SI\(\s*([^\s)]+)\s*\)} $statement -> scan_in]
            && [regexp {\.QN\(\s*([^\s)]+)\s*\)} $statement -> scan_out]} {
        set name [string map {\\ {}} $name]
        dict set flops $name [list $index $scan_in $scan_out]
        dict lappend si_users $scan_in $index
    }
    incr index
}

set chosen ""
foreach name [lsort [dict keys $flops]] {
    if {![string match u_registers.* $name]} {
        continue
    }
    lassign [dict get $flops $name] index scan_in scan_out
    if {[dict exists $si_users $scan_out] && [llength [dict get $si_users $scan_out]] == 1} {
        set chosen $name
        break
    }
}
if {$chosen eq ""} {
    puts stderr "no scan flip-flop of u_registers feeds the next one's SI directly"
    exit 1
}

set next [dict get $si_users $scan_out]
set statement [lindex $statements $next]
regsub {\.SI\(\s*[^\s)]+\s*\)} $statement ".SI($scan_in)" statement
lset statements $next $statement
set statement [lindex $statements $index]
regsub {\.SI\(\s*[^\s)]+\s*\)} $statement {.SI(spare_00_tie_net)} statement
regsub {\.CLK\(\s*[^\s)]+\s*\)} $statement {.CLK(spare_00_tie_net)} statement
lset statements $index $statement

set channel [open $output w]
puts -nonewline $channel [join $statements \;]
close $channel
puts "wrote $output with $chosen wired as a spare"
