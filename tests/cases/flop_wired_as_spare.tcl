# ------------------------------------------------------------------------------
# flop_wired_as_spare.tcl -- one functional scan flip-flop wired as a spare
# ------------------------------------------------------------------------------

# Run by the flow's place-and-route binary on a saved stage (CASE_DB). The
# first scan flip-flop of u_registers by name whose QN feeds the next one's SI
# directly leaves its chain: the next flip-flop takes the scan input it had,
# and its SI and clock pins go to the tie of spare cluster 0, as a spare
# flip-flop's do. The checks leave out spare_* by name only, so each must
# still find this one: the landing checks as an unclocked register, the
# floorplan check as a scan flip-flop on no chain. The database is written to
# CASE_DB_OUT, its DEF to CASE_DEF_OUT, or both.

read_db $::env(CASE_DB)
set block [ord::get_db_block]

set tie_net [$block findNet spare_00_tie_net]
if {$tie_net eq "NULL"} {
    puts stderr "no spare tie net spare_00_tie_net in $::env(CASE_DB)"
    exit 1
}

set chosen ""
foreach name [lsort [lmap inst [$block getInsts] {$inst getName}]] {
    if {![string match u_registers.* $name]} {
        continue
    }
    set inst [$block findInst $name]
    if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
        continue
    }
    set next {}
    foreach term [[[$inst findITerm QN] getNet] getITerms] {
        if {[regexp {^SDF[HL]x} [[[$term getInst] getMaster] getName]] && [[$term getMTerm] getName] eq "SI"} {
            lappend next $term
        }
    }
    if {[llength $next] == 1} {
        set chosen $inst
        break
    }
}
if {$chosen eq ""} {
    puts stderr "no scan flip-flop of u_registers feeds the next one's SI directly"
    exit 1
}

set scan_in [[$chosen findITerm SI] getNet]
set next [lindex $next 0]
$next disconnect
$next connect $scan_in
# The tie net is kept from repair, and is freed for the two pins.
$tie_net setDoNotTouch 0
foreach pin {SI CLK} {
    [$chosen findITerm $pin] disconnect
    [$chosen findITerm $pin] connect $tie_net
}
$tie_net setDoNotTouch 1
puts "[$chosen getName] wired as a spare: [[$next getInst] getName] takes its scan input [$scan_in getName]"

if {[info exists ::env(CASE_DB_OUT)]} {
    write_db $::env(CASE_DB_OUT)
}
if {[info exists ::env(CASE_DEF_OUT)]} {
    write_def $::env(CASE_DEF_OUT)
}
