# ==============================================================================
# place.tcl
# Timing-driven placement of the scan netlist
# ==============================================================================

source flow/settings.tcl
source flow/read_design.tcl
set_thread_count $flow_threads

read_db $build_dir/scan/$design_top.odb
read_constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $grt_adjustment
foreach {layer adjustment} $grt_layer_adjust { set_global_routing_layer_adjustment $layer $adjustment }

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

source flow/scan_stitch.tcl
global_placement -incremental -timing_driven -density $place_density -random_seed $place_seed

# ------------------------------------------------------------------------------
# Ports and electrical repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $port_buffer
repair_design

# ------------------------------------------------------------------------------
# Setup repair and legalization
# ------------------------------------------------------------------------------

detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports and save
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max
report_tns

set out_dir $build_dir/place
file mkdir $out_dir
write_db  $out_dir/$design_top.odb
write_def $out_dir/$design_top.def
write_verilog -remove_cells [list $tap_master] $out_dir/$design_top.v
