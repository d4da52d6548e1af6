# ==============================================================================
# synth.tcl
# Synthesis of Spree-OC with gatesyn
# ==============================================================================

source flow/settings.tcl
source flow/cell_rules.tcl

set out_dir $build_dir/synth
file mkdir $out_dir
set_thread_count $flow_threads

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

read_liberty {*}$slow_libs
set barred [barred_cells]
set_dont_use $barred
set_tie_cells -low $tie_low -high $tie_high

# ------------------------------------------------------------------------------
# Design rules
# ------------------------------------------------------------------------------

# Registers keep their names and polarity, so the layout and the equivalence
# check see the RTL's registers, and scan can swap every flop one for one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ------------------------------------------------------------------------------
# Read and constrain
# ------------------------------------------------------------------------------

set parameters {}
foreach {name value} $design_params { lappend parameters -parameter $name=$value }
read_rtl -top $design_top {*}$parameters {*}$rtl_files
read_sdc -read_dir /opt/signoff $func_sdc

# ------------------------------------------------------------------------------
# Build and write
# ------------------------------------------------------------------------------

# The inner stages guide the equivalence check and leave the netlist as it is.
synthesize -effort high -stages $out_dir/stages
report_results
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist $out_dir/$design_top.v

set file [open $out_dir/barred_cells.txt w]
puts $file [join $barred \n]
close $file
