# ==============================================================================
# finish.tcl
# Fill and detailed routing
# ==============================================================================

source flow/settings.tcl
set flow_corners {slow fast}
set flow_modes   {func shift}
source flow/read_design.tcl
set_thread_count $flow_threads

read_db $build_dir/route/$design_top.odb
set ::clock_tree_built 1
read_constraints
source $rc_setup
set_routing_layers -signal $signal_layers -clock $clock_layers

set out_dir $build_dir/droute
file mkdir $out_dir

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Fill goes in ahead of detailed routing, because decap cells added later can
# break spacing to wires already drawn.
filler_placement $fill_cells
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
    -output_drc           $out_dir/drc.rpt \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -droute_time_limit    $route_time_limit \
    -verbose 1

# ------------------------------------------------------------------------------
# Save
# ------------------------------------------------------------------------------

write_db  $out_dir/$design_top.odb
write_def $out_dir/$design_top.def
