# ==============================================================================
# report.tcl
# Size, threshold mix, barred cells and timing of a stage
# ==============================================================================

source flow/settings.tcl
set stage $::env(FLOW_STAGE)
set clocked [expr {$stage ni {place}}]
if {$clocked} {
    set flow_corners {slow fast}
    set flow_modes   {func shift}
}
source flow/read_design.tcl
set_thread_count $flow_threads

read_db $build_dir/$stage/$design_top.odb
source $platform_dir/setRC.tcl
if {$clocked} { set ::clock_tree_built 1 }
read_constraints
switch $stage {
    final   { extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules }
    route   { estimate_parasitics -global_routing }
    default { estimate_parasitics -placement }
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc area_of {master} { expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)} }

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

set weak [weakest_complex_gates]
set cells      0
set cell_area  0.0
set taps       0
set tap_area   0.0
set macro_area 0.0
set slvt       0
set slvt_sequential 0
set weak_gates 0
set flops      0
set scan_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    switch -glob -- [$master getType] {
        BLOCK*        { set macro_area [expr {$macro_area + [area_of $master]}]; continue }
        CORE_WELLTAP* -
        ENDCAP*       { incr taps; set tap_area [expr {$tap_area + [area_of $master]}]; continue }
        CORE_SPACER*  { continue }
    }
    incr cells
    set cell_area [expr {$cell_area + [area_of $master]}]
    set sequential [$master isSequential]
    if {[string match *_SL $name]} {
        incr slvt
        if {$sequential} { incr slvt_sequential }
    }
    if {$name in $weak} { incr weak_gates }
    if {[string match DFF* $name]} { incr flops }
    if {[string match SDF* $name]} { incr scan_flops }
}

set core      [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

# ------------------------------------------------------------------------------
# Write
# ------------------------------------------------------------------------------

set lines {}
lappend lines [format "%-24s %s"   stage                 $stage]
lappend lines [format "%-24s %d"   cells                 $cells]
lappend lines [format "%-24s %.1f" cell_area_um2         $cell_area]
lappend lines [format "%-24s %d"   tap_cells             $taps]
lappend lines [format "%-24s %.1f" macro_area_um2        $macro_area]
lappend lines [format "%-24s %.1f" core_area_um2         $core_area]
lappend lines [format "%-24s %.2f" utilization_pct       [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
lappend lines [format "%-24s %.2f" slvt_pct              [expr {100.0 * $slvt / max(1, $cells)}]]
lappend lines [format "%-24s %d"   banned_slvt_sequential $slvt_sequential]
lappend lines [format "%-24s %d"   banned_weak_complex   $weak_gates]
lappend lines [format "%-24s %d"   plain_flops           $flops]
lappend lines [format "%-24s %d"   scan_flops            $scan_flops]
lappend lines [format "%-24s %.1f" setup_wns_ps          [expr {min(0, [sta::worst_slack_cmd max] * 1e12)}]]
lappend lines [format "%-24s %.1f" setup_tns_ps          [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
lappend lines [format "%-24s %.1f" setup_worst_slack_ps  [expr {[sta::worst_slack_cmd max] * 1e12}]]
if {$clocked} {
    lappend lines [format "%-24s %.1f" hold_worst_slack_ps [expr {[sta::worst_slack_cmd min] * 1e12}]]
    lappend lines [format "%-24s %.1f" hold_tns_ps         [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
}

set out_dir $build_dir/reports
file mkdir $out_dir
set file [open $out_dir/$stage.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

report_checks -path_delay max -sort_by_slack -group_path_count 20 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $out_dir/${stage}_paths.txt
if {$clocked} {
    report_checks -path_delay min -sort_by_slack -group_path_count 20 -format full_clock_expanded \
        -fields {fanout cap slew} -digits 1 > $out_dir/${stage}_hold_paths.txt
}
