# ------------------------------------------------------------------------------
# scan_swap.tcl -- every flip-flop but the reset synchronizers to scan
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

load_stage 1_floorplan
set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Flip-flops by master
# ------------------------------------------------------------------------------

# SDFH has only QN. DFFHQx4 has Q and no scan twin, so it becomes SDFHx4 with
# an inverter on D: QN then equals the old Q, and the functional net keeps
# its driver pin name.
set swapped   0
set inverted  0
set kept      {}
set unknown   {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFF[A-Z]*x[0-9]+|SDF[HL]x[0-9]+|DHLx[0-9]+|DLLx[0-9]+)_ASAP7_75t_(R|L|SL)$} \
            $master_name -> base threshold]} {
        continue
    }
    if {[string match SDF* $base]} {
        continue
    }
    if {[string match DFFASRHQN* $base]} {
        lappend kept [$inst getName]
        continue
    }
    if {![dict exists $scan_twin $base]} {
        lappend unknown "[$inst getName] ($master_name)"
        continue
    }
    set twin [$db findMaster [dict get $scan_twin $base]_ASAP7_75t_$threshold]
    if {$twin eq "NULL"} {
        error "no scan twin [dict get $scan_twin $base] in threshold $threshold"
    }

    set name  [$inst getName]
    set nets  {}
    foreach pin {CLK D QN Q} {
        set term [$inst findITerm $pin]
        if {$term ne "NULL" && [$term getNet] ne "NULL"} {
            dict set nets $pin [$term getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    [$scan findITerm CLK] connect [dict get $nets CLK]

    if {$base eq "DFFHQx4"} {
        set inverter_master [$db findMaster INVx2_ASAP7_75t_$threshold]
        set inverter [odb::dbInst_create $block $inverter_master ${name}_d_inv]
        set inverted_d [odb::dbNet_create $block ${name}_d_n]
        [$inverter findITerm A] connect [dict get $nets D]
        [$inverter findITerm Y] connect $inverted_d
        [$scan findITerm D] connect $inverted_d
        if {[dict exists $nets Q]} {
            [$scan findITerm QN] connect [dict get $nets Q]
        }
        incr inverted
    } else {
        [$scan findITerm D] connect [dict get $nets D]
        if {[dict exists $nets QN]} {
            [$scan findITerm QN] connect [dict get $nets QN]
        }
    }
    incr swapped
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

puts [format "scan flip-flops %6d (%d with an inverter on D)" $swapped $inverted]
puts [format "kept            %6d reset synchronizer flip-flops" [llength $kept]]
foreach name $kept {
    puts "    $name"
    if {![string match $reset_sync_pattern $name]} {
        error "$name has an asynchronous reset but is no reset synchronizer"
    }
}
if {[llength $unknown]} {
    error "storage cells without a scan twin: [join $unknown {, }]"
}
if {$swapped == 0} {
    error "no flip-flop was swapped"
}

save_stage 2_scan_swap
