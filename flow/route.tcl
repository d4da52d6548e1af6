# ==============================================================================
# route.tcl
# Global routing and repair on routed estimates
# ==============================================================================

source flow/settings.tcl
set flow_corners {slow fast}
set flow_modes   {func shift}
source flow/read_design.tcl
set_thread_count $flow_threads

read_db $build_dir/cts/$design_top.odb
set ::clock_tree_built 1
read_constraints
source $rc_setup
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $grt_adjustment
foreach {layer adjustment} $grt_layer_adjust { set_global_routing_layer_adjustment $layer $adjustment }

set out_dir $build_dir/route
file mkdir $out_dir

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

global_route -congestion_report_file $out_dir/congestion.rpt -verbose

# ------------------------------------------------------------------------------
# Repair on routed estimates
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_hold
repair_limits
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_repaired.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

write_db  $out_dir/$design_top.odb
write_def $out_dir/$design_top.def
write_guides $out_dir/$design_top.guide
