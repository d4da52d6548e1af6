# ==============================================================================
# cts.tcl
# Clock trees, early macro tap, setup and hold repair
# ==============================================================================

source flow/settings.tcl
set flow_corners {slow fast}
set flow_modes   {func shift}
source flow/read_design.tcl
set_thread_count $flow_threads

read_db $build_dir/place/$design_top.odb
read_constraints
source $rc_setup
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $grt_adjustment
foreach {layer adjustment} $grt_layer_adjust { set_global_routing_layer_adjustment $layer $adjustment }

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Register trees
# ------------------------------------------------------------------------------

# The macros' clock pins leave the net while the tree is built, because the
# tree builder would balance them with the registers. They get their own tap.
set macro_names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    lappend macro_names [$inst getName]
    [$inst findITerm clk] disconnect
}

clock_tree_synthesis \
    -root_buf $clock_root \
    -buf_list $clock_buffers \
    -max_skew $clock_max_skew \
    {*}$clock_tree_args

# Port budgets now count from the mean arrival of the built tree, in both modes.
set ::clock_tree_built 1
read_constraints

# ------------------------------------------------------------------------------
# Early macro tap
# ------------------------------------------------------------------------------

source flow/macro_tap.tcl
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Repair and legalization
# ------------------------------------------------------------------------------

repair_timing -setup -setup_margin $setup_margin
repair_hold
repair_limits
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

set out_dir $build_dir/cts
file mkdir $out_dir
write_db  $out_dir/$design_top.odb
write_def $out_dir/$design_top.def
