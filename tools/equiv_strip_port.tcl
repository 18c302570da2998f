# ------------------------------------------------------------------------------
# equiv_strip_port.tcl -- turn a top-level output into a wire
# ------------------------------------------------------------------------------
# usage: tclsh tools/equiv_strip_port.tcl NETLIST_IN NETLIST_OUT TOP PORT

lassign $argv netlist_in netlist_out top port
if {$port eq ""} {
    puts stderr "usage: tclsh equiv_strip_port.tcl NETLIST_IN NETLIST_OUT TOP PORT"
    exit 2
}

set channel [open $netlist_in r]
set text [read $channel]
close $channel

# module header
if {![regexp -indices "module\\s+\\\\?${top}\\s*\\(" $text header_start]} {
    puts stderr "equiv_strip_port: module $top not found in $netlist_in"
    exit 1
}
set open_paren [lindex $header_start 1]
set close_paren [string first ")" $text $open_paren]
set port_list [string range $text [expr {$open_paren + 1}] [expr {$close_paren - 1}]]

set kept {}
set removed 0
foreach name [split $port_list ,] {
    if {[string trim $name] eq $port} {
        incr removed
    } else {
        lappend kept [string trim $name]
    }
}
if {$removed != 1} {
    puts stderr "equiv_strip_port: port $port not in the header of $top"
    exit 1
}
set text [string replace $text [expr {$open_paren + 1}] [expr {$close_paren - 1}] [join $kept ",\n    "]]

# declaration, now a wire driven as before
set pattern "(\\n\\s*)output(\\s+(?:wire\\s+)?(?:\\\[\[^\\\]\]*\\\]\\s*)?)${port}\\s*;"
set count [regsub $pattern $text "\\1wire\\2${port};" text]
if {$count != 1} {
    puts stderr "equiv_strip_port: no single output declaration of $port in $top"
    exit 1
}

set channel [open $netlist_out w]
puts -nonewline $channel $text
close $channel
