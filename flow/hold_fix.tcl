# ==============================================================================
# hold_fix.tcl
# Hold repair on the extracted routed layout
# ==============================================================================

source flow/settings.tcl
set flow_corners {slow fast}
set flow_modes   {func shift}
source flow/read_design.tcl
set_thread_count $flow_threads

read_db $build_dir/droute/$design_top.odb
source $rc_setup
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $grt_adjustment
foreach {layer adjustment} $grt_layer_adjust { set_global_routing_layer_adjustment $layer $adjustment }

set out_dir $build_dir/final
file mkdir $out_dir
set block [ord::get_db_block]

# The port budgets count from the mean clock arrival, so the constraints are
# read again once the wires are extracted.
set ::clock_tree_built 1
read_constraints
extract_parasitics -for_timing -ext_model_file $rcx_rules
read_constraints

# ------------------------------------------------------------------------------
# Endpoints below the hold target
# ------------------------------------------------------------------------------

proc setup_slack {pin} {
    set worst 1e6
    foreach scene {func_slow shift_slow} {
        foreach path [find_timing_paths -path_delay max -scenes $scene -to $pin] {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
    }
    return $worst
}

# Pins to fix, with their worst hold slack over both modes at FF. Input port
# paths get the higher target, because sign-off reads them up to 3.5 ps
# tighter than this session does: it takes the port budgets from a mean clock
# arrival on its own extraction.
set candidates [dict create]
foreach scene {func_fast shift_fast} {
    set paths [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 \
                   -endpoint_path_count 1 -slack_max $hold_fix_port_target]
    foreach path $paths {
        set pin   [get_property $path endpoint]
        set name  [get_full_name $pin]
        set slack [get_property $path slack]
        set port  [get_property [get_property $path startpoint] is_port]
        set target [expr {$port ? $hold_fix_port_target : $hold_fix_target}]
        if {$slack >= $target} continue
        if {[dict exists $candidates $name] && [lindex [dict get $candidates $name] 0] <= $slack} continue
        dict set candidates $name [list $slack $port]
    }
}
puts "hold_fix: [dict size $candidates] endpoints below target"

set file [open $out_dir/hold_fix.txt w]
foreach name [lsort [dict keys $candidates]] {
    lassign [dict get $candidates $name] slack port
    puts $file [format "%-70s %7.2f %s" $name $slack [expr {$port ? "port" : "register"}]]
}
close $file

# ------------------------------------------------------------------------------
# Delay cells ahead of the endpoints
# ------------------------------------------------------------------------------

remove_fillers
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

global_route -start_incremental
unset_dont_use $delay_cells
set inserted 0
set skipped  {}
foreach name [lsort [dict keys $candidates]] {
    lassign [dict get $candidates $name] slack port
    set pin [get_pins $name]
    set setup [setup_slack $pin]
    if {$setup < $hold_fix_setup_guard} {
        lappend skipped [format "%s hold %.1f setup %.1f" $name $slack $setup]
        continue
    }
    set iterm [$block findITerm $name]
    set inst  [$iterm getInst]
    lassign [$inst getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $hold_fix_cell -load_pins $pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name hold_fix -net_name hold_fix
    incr inserted
}
set_dont_use $delay_cells
puts "hold_fix: $inserted delay cells inserted, [llength $skipped] endpoints left for setup"
foreach line $skipped { puts "hold_fix: skipped $line" }

detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [[$inst getMaster] getType] eq "CORE"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose
global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt

# Fill goes back ahead of detailed routing, as in the finish stage.
filler_placement $fill_cells
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Route the changed nets
# ------------------------------------------------------------------------------

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
    -output_drc           $out_dir/drc.rpt \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -droute_time_limit    $route_time_limit \
    -verbose 1

extract_parasitics -for_timing -ext_model_file $rcx_rules
read_constraints
report_worst_slack -max
report_worst_slack -min

write_db  $out_dir/$design_top.odb
write_def $out_dir/$design_top.def
