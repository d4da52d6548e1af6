# ==============================================================================
# finish.tcl
# Revision 1 database, netlist and timing near the patch
# ==============================================================================

source flow/settings.tcl
set flow_corners {slow fast}
set flow_modes   {func shift}
source flow/read_design.tcl
set_thread_count $flow_threads

set patch_dir $::env(REV1_BUILD)
read_def $patch_dir/spliced.def
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

set file [open $patch_dir/changed_nets.txt]
set changed [split [string trim [read $file]] \n]
close $file

set violations 0
foreach name $changed {
    incr violations [check_antennas -net $name]
}
puts "finish: $violations antenna violations on [llength $changed] changed nets"
if {$violations > 0} { error "finish: antenna violations on the changed nets" }

# ------------------------------------------------------------------------------
# Timing near the patch
# ------------------------------------------------------------------------------

# The flow's own extraction, for the record. Sign-off times the layout on its
# own extraction.
set ::clock_tree_built 1
read_constraints
source $rc_setup
extract_parasitics -for_timing -ext_model_file $rcx_rules
read_constraints

# Worst hold at FF and setup at SS of the paths through each changed net,
# then the paths through the two nets that enter the data legs
proc worst {delay scene args} {
    set path [lindex [find_timing_paths -path_delay $delay -scenes $scene {*}$args] 0]
    if {$path eq ""} { return "     --" }
    format "%7.1f" [get_property $path slack]
}

set report $patch_dir/near_patch.txt
set file [open $report w]
puts $file [format "%-24s %13s %13s %14s %14s" net "hold FF func" "hold FF shift" "setup SS func" "setup SS shift"]
foreach name $changed {
    if {[string match *_tie_low $name]} continue
    set through [list -through [get_nets $name]]
    puts $file [format "%-24s %13s %13s %14s %14s" $name \
        [worst min func_fast {*}$through] [worst min shift_fast {*}$through] \
        [worst max func_slow {*}$through] [worst max shift_slow {*}$through]]
}
close $file

foreach name {rev1_bit0_out rev1_bit2_out} {
    report_checks -path_delay min -scenes func_fast -through [get_nets $name] -fields {capacitance slew} >> $report
    report_checks -path_delay max -scenes func_slow -through [get_nets $name] -fields {capacitance slew} >> $report
}

# ------------------------------------------------------------------------------
# Save
# ------------------------------------------------------------------------------

write_db      $patch_dir/spree_oc_w32.odb
write_def     $patch_dir/spree_oc_w32.def
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $patch_dir/spree_oc_w32.v
