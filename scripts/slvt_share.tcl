# ------------------------------------------------------------------------------
# slvt_share.tcl -- share of SLVT cells in the final layout
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]

set layout_def [expr {[info exists ::env(LAYOUT_DEF)] ? $::env(LAYOUT_DEF) : [file join $flow_dir final.def]}]
set limit 28.0
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $layout_def

# Fill and taps are no logic and are left out.
set cells 0
set slvt  0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {$name in $filler_masters || [string match TAPCELL* $name]} {
        continue
    }
    if {[regexp {_ASAP7_75t_(L|SL)$} $name -> tag]} {
        incr cells
        if {$tag eq "SL"} {
            incr slvt
        }
    }
}

set share [expr {100.0 * $slvt / max(1, $cells)}]
puts [format "layout      %s" $layout_def]
puts [format "SLVT cells  %d of %d (%.2f %%, limit %.0f %%)" $slvt $cells $share $limit]
if {$share > $limit} {
    puts "slvt share: FAIL"
    exit 1
}
puts "slvt share: pass"
