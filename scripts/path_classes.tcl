# ==============================================================================
# path_classes.tcl
# Worst setup path of each path class of a stage
# ==============================================================================

source flow/settings.tcl
source flow/read_design.tcl
set_thread_count 4

# The database of FLOW_BUILD at CLASS_STAGE (place, cts or route), timed as
# the flow's report of that stage times it, in the functional mode at SS with
# the grade's constraints, scan flops and clock gates. Placement has ideal
# clocks and wires estimated from placement; after the tree the clocks are
# propagated, and at route the wires follow the global routes.
set stage [expr {[info exists ::env(CLASS_STAGE)] ? $::env(CLASS_STAGE) : "place"}]
if {$stage ni {place cts route}} { error "path_classes: unknown stage '$stage'" }
read_db $build_dir/$stage/$design_top.odb
source $rc_setup
if {$stage ne "place"} { set ::clock_tree_built 1 }
read_constraints
if {$stage eq "route"} { estimate_parasitics -global_routing } else { estimate_parasitics -placement }

set macros [get_cells -hierarchical -filter "ref_name == $macro_master"]
set gates  [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $macros] == 0 || [llength $gates] == 0} {
    error "path_classes: no macro or no clock gate found"
}

# The classes of the core clock; the register port and the scan ports have
# budgets of several nanoseconds and are left out.
set core_inputs  [get_ports {issue_* alu_wb_* load_* dispatch_*} -filter "direction == input"]
set core_outputs [get_ports {issue_* load_* dispatch_*} -filter "direction == output"]
set classes [list \
    internal    "register to register"      [list -from [all_registers -clock clk_core -clock_pins] \
                                                  -to [all_registers -clock clk_core -data_pins]] \
    input       "input port to register"    [list -from $core_inputs] \
    output      "register to output port"   [list -to $core_outputs] \
    macro_read  "macro read"                [list -from $macros] \
    macro_write "macro write"               [list -to [get_pins -of_objects $macros -filter "direction == input"]] \
    gate_enable "clock-gate enable"         [list -to [get_pins -of_objects $gates -filter "name == ENA"]] \
]

# For each class, the worst path in full and one summary line: slack, cells
# on the path, the largest fanout on it, start and end
set out_dir $build_dir/reports
file mkdir $out_dir
set summary {}
foreach {key title selection} $classes {
    set paths [find_timing_paths -path_delay max {*}$selection -sort_by_slack -group_path_count 1]
    if {[llength $paths] == 0} { error "path_classes: no $title path" }
    set path [lindex $paths 0]
    report_checks -path_delay max {*}$selection -sort_by_slack -format full_clock_expanded -fields {fanout cap slew} \
        -digits 1 > $out_dir/${stage}_class_$key.txt
    set cells 0
    set fanout 0
    foreach point [$path points] {
        set pin [$point pin]
        if {[$pin is_driver]} {
            incr cells
            set net [get_nets -of_objects $pin]
            if {[llength $net] == 1} {
                set fanout [expr {max($fanout, [llength [get_pins -of_objects $net -filter "direction == input"]])}]
            }
        }
    }
    lappend summary [format "%-12s %8.1f ps  %3d cells  fanout %3d  %s -> %s" $key \
        [expr {[$path slack] * 1e12}] $cells $fanout [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
}

set file [open $out_dir/${stage}_classes.txt w]
puts $file "# Worst setup path of each class at $stage, SS (scripts/path_classes.tcl)"
puts $file [join $summary \n]
close $file
puts [join $summary \n]
