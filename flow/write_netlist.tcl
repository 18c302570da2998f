# ------------------------------------------------------------------------------
# write_netlist.tcl -- netlist of one saved stage
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

load_stage $::env(NETLIST_STAGE)
write_verilog $::env(NETLIST_OUT)
puts "wrote $::env(NETLIST_OUT)"
