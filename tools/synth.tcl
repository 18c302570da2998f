# ------------------------------------------------------------------------------
# synth.tcl -- gatesyn synthesis of skipjack_kle at the SS corner
# ------------------------------------------------------------------------------

set top       $env(SYNTH_TOP)
set read_tags $env(READ_TAGS)
set sdc_file  $env(SYNTH_SDC)
set out_dir   $env(SYNTH_OUT)
set rtl_files $env(RTL_FILES)
set threads   $env(SYNTH_THREADS)

file mkdir $out_dir
set_thread_count $threads

# ==============================================================================
# Libraries
# ==============================================================================

# LVT comes first, so flip-flops, clock gates and ties are LVT. SLVT adds only
# combinational cells. The macros are read last because the first library sets
# the time unit (ps) and theirs is ns.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty [list \
    $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz]
read_liberty [list \
    $lib_dir/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz]
read_liberty [list \
    $lib_dir/fakeram7_64x256.lib \
    $lib_dir/fakeram_256x128.lib \
    $lib_dir/fakeram7_256x32.lib]

# Scan flip-flops are swapped in by the flow, never inferred. DFFHQx4 has no
# scan twin, and the design has no falling-edge flip-flop or latch. The xp and
# x1p sizes are barred as in the kit's own flow, for pin access.
set_dont_use [list \
    *x1p*_ASAP7* *xp*_ASAP7* \
    SDF* \
    DFFHQx4* DFFL* \
    DHL* DLL*]

# ==============================================================================
# Design
# ==============================================================================

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros -no_loops -needed_arms

if {$top eq "skipjack_kle"} {
    set_reset_inputs {rst_fab_n rst_se_n}
    read_rtl -top $top -parameter READ_TAGS=$read_tags $rtl_files
} else {
    read_rtl -top $top $rtl_files
}
link_design $top

# Every instantiated clock gate and macro stays as written, including gates
# whose enable synthesis could prove constant.
set kept_cells [get_cells -hierarchical -quiet {*u_icg *u_macro}]
if {[llength $kept_cells]} {
    set_dont_touch $kept_cells
}

if {$sdc_file ne ""} {
    read_sdc -read_dir /opt/signoff $sdc_file
}

# ==============================================================================
# Synthesis
# ==============================================================================

synthesize -effort high -stages $out_dir/stages

write_netlist $out_dir/$top.v
write_register_record $out_dir/$top.registers.tsv
report_results > $out_dir/$top.results.rpt
report_cell_usage -flat > $out_dir/$top.usage.rpt
report_checks -path_count 20 > $out_dir/$top.paths.rpt

# ==============================================================================
# Cell counts
# ==============================================================================

# Counts follow the size check of sign-off: macros are counted apart, and
# logic cells also leave out buffers and ties. The SLVT share counts every
# standard cell.
set total_cells 0
set total_area  0.0
set logic_cells 0
set logic_area  0.0
set slvt_cells  0
set flops       0
set macros      0
set macro_area  0.0
set buffers     0
set ties        0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set area   [get_property $cell area]
    if {[string match fakeram* $master]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    incr total_cells
    set total_area [expr {$total_area + $area}]
    if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt_cells
    }
    if {[regexp {^(DFF|SDF)} $master]} {
        incr flops
    }
    if {[get_property $cell is_buffer]} {
        incr buffers
        continue
    }
    if {[string match TIE* $master]} {
        incr ties
        continue
    }
    incr logic_cells
    set logic_area [expr {$logic_area + $area}]
}

set report [open $out_dir/$top.cells.rpt w]
puts $report "top             $top"
puts $report "read_tags       $read_tags"
puts $report "cells           $total_cells"
puts $report "area_um2        [format %.1f $total_area]"
puts $report "macro_area_um2  [format %.1f $macro_area]"
puts $report "logic_cells     $logic_cells"
puts $report "logic_area_um2  [format %.1f $logic_area]"
puts $report "buffers         $buffers"
puts $report "ties            $ties"
puts $report "flip_flops      $flops"
puts $report "macros          $macros"
puts $report "slvt_cells      $slvt_cells"
puts $report "slvt_pct        [format %.1f [expr {$total_cells ? 100.0 * $slvt_cells / $total_cells : 0.0}]]"
set worst [worst_slack -max]
if {$worst < 1e29} {
    puts $report "worst_slack_ps  [format %.1f $worst]"
    puts $report "tns_ps          [format %.1f [total_negative_slack -max]]"
} else {
    puts $report "worst_slack_ps  none"
    puts $report "tns_ps          none"
}
close $report
