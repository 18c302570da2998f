# ------------------------------------------------------------------------------
# spare_output_used.tcl -- a spare gate whose output drives a net
# ------------------------------------------------------------------------------

# Run by the flow's place-and-route binary with the flow's settings on a saved
# stage (CASE_DB): the output of the first spare inverter joins the tie net of
# its cluster, as a careless edit would leave it. The flow's spare check must
# stop on it.

source [file join [file dirname [info script]] .. .. flow settings.tcl]
read_db $::env(CASE_DB)
set block [ord::get_db_block]
set inst [$block findInst spare_00_INVx1_0]
if {$inst eq "NULL"} {
    puts stderr "no spare inverter spare_00_INVx1_0 in $::env(CASE_DB)"
    exit 1
}
set net [$block findNet spare_00_tie_net]
$inst setDoNotTouch 0
$net setDoNotTouch 0
[$inst findITerm Y] connect $net
$inst setDoNotTouch 1
$net setDoNotTouch 1
check_spare_cells
