# ==============================================================================
# report.tcl
# Size, cell mix, timing and limits of a stage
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
source $rc_setup
if {$clocked} { set ::clock_tree_built 1 }
read_constraints
switch $stage {
    final   { extract_parasitics -for_timing -ext_model_file $rcx_rules }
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
set slvt_delay 0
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
        if {[string match HB* $name]} { incr slvt_delay }
    }
    if {$name in $weak} { incr weak_gates }
    if {[string match DFF* $name]} { incr flops }
    if {[string match SDF* $name]} { incr scan_flops }
}

set slvt_pct  [expr {100.0 * $slvt / max(1, $cells)}]
set core      [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

# ------------------------------------------------------------------------------
# Figures and paths
# ------------------------------------------------------------------------------

set lines {}
lappend lines [format "%-24s %s"   stage                 $stage]
lappend lines [format "%-24s %d"   cells                 $cells]
lappend lines [format "%-24s %.1f" cell_area_um2         $cell_area]
lappend lines [format "%-24s %d"   tap_cells             $taps]
lappend lines [format "%-24s %.1f" macro_area_um2        $macro_area]
lappend lines [format "%-24s %.1f" core_area_um2         $core_area]
lappend lines [format "%-24s %.2f" utilization_pct       [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
lappend lines [format "%-24s %.2f" slvt_pct              $slvt_pct]
lappend lines [format "%-24s %d"   banned_slvt_sequential $slvt_sequential]
lappend lines [format "%-24s %d"   banned_slvt_delay     $slvt_delay]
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
report_checks -path_delay max -sort_by_slack -group_path_count 20 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $out_dir/${stage}_paths.txt
if {$clocked} {
    report_checks -path_delay min -sort_by_slack -group_path_count 20 -format full_clock_expanded \
        -fields {fanout cap slew} -digits 1 > $out_dir/${stage}_hold_paths.txt
}

# ------------------------------------------------------------------------------
# Limits and port buffers
# ------------------------------------------------------------------------------

# Slew and load are counted with the scan enable free, as sign-off counts them.
free_scan_enable
set slew_violations [sta::max_slew_violation_count]
set cap_violations  [sta::max_capacitance_violation_count]
set unbuffered      [unbuffered_ports]
lappend lines [format "%-24s %d"   slew_violations       $slew_violations]
lappend lines [format "%-24s %d"   cap_violations        $cap_violations]
lappend lines [format "%-24s %d"   unbuffered_ports      [llength $unbuffered]]
report_check_types -max_slew -max_capacitance -violators -digits 1 > $out_dir/${stage}_limits.txt
set file [open $out_dir/${stage}_limits.txt a]
foreach name $unbuffered { puts $file "unbuffered port $name" }
close $file

# ------------------------------------------------------------------------------
# Write
# ------------------------------------------------------------------------------

set file [open $out_dir/$stage.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

# The final layout is what sign-off reads, so a limit or port buffer missed
# there stops the flow. So do the cell targets, which sign-off does not measure.
if {$stage eq "final"} {
    set missed [expr {$slew_violations + $cap_violations + [llength $unbuffered]}]
    if {$missed > 0} {
        error "report: $missed slew, load or port buffer misses on the final layout, see ${stage}_limits.txt"
    }
    if {$slvt_pct > $slvt_limit_pct} {
        error [format "report: %.2f%% of the cells are SLVT, over the limit of %s%%" $slvt_pct $slvt_limit_pct]
    }
    set banned [expr {$slvt_sequential + $slvt_delay + $weak_gates}]
    if {$banned > 0} {
        error "report: $banned cells of barred classes on the final layout"
    }
}
