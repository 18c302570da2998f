# ------------------------------------------------------------------------------
# hold_valid_without_reset.tcl -- dispatch valid register left without reset
# ------------------------------------------------------------------------------

# The register behind disp_valid takes the complement of its own QN at D, so
# it keeps its power-up value as if its reset had been left out.
# expect: FOUR-STATE FAIL: disp_valid unknown

lassign $argv netlist output

set channel [open $netlist r]
set text [read $channel]
close $channel

set pattern {(\n\s*SDF\w+\s+\\u_formatter\.hold_valid\$\S*\s*\()([^;]*)\);}
if {![regexp -indices $pattern $text match head pins]} {
    puts stderr "no hold_valid flip-flop in $netlist"
    exit 1
}
set connections [string range $text {*}$pins]
if {![regexp {\.QN\(\s*([^\s)]+)\s*\)} $connections -> output_net]} {
    puts stderr "hold_valid has no QN net"
    exit 1
}
if {[regsub {\.D\([^)]*\)} $connections {.D(hold_valid_kept)} connections] != 1} {
    puts stderr "hold_valid has no D pin"
    exit 1
}

set keeper "\n INVx1_ASAP7_75t_L hold_valid_keeper (.A($output_net ), .Y(hold_valid_kept));"
set text [string replace $text [lindex $pins 0] [lindex $pins 1] $connections]
set end [string last endmodule $text]
set text "[string range $text 0 $end-1]$keeper\n[string range $text $end end]"
set first_wire [string first "\n wire " $text]
set text [string replace $text $first_wire $first_wire "\n wire hold_valid_kept;\n"]

set channel [open $output w]
puts -nonewline $channel $text
close $channel
puts "wrote $output with hold_valid kept by hold_valid_keeper"
