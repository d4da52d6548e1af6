# ==============================================================================
# read_design.tcl
# Kit views, barred cells and wire values
# ==============================================================================

source flow/cell_rules.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef

# Placement times the functional mode at the slow corner alone. Later stages set
# flow_corners and flow_modes before this file, so that hold is repaired in both
# modes at both corners.
if {![info exists flow_corners]} { set flow_corners slow }
if {![info exists flow_modes]}   { set flow_modes func }
foreach lib $slow_libs { read_liberty $lib }
if {"fast" in $flow_corners} {
    foreach lib $fast_libs { if {$lib ne $macro_lib} { read_liberty $lib } }
}

set_dont_use [barred_cells]

# The constraints of each mode, in a scene for each corner (func_slow and so on).
# Read again after the clock tree, so that port budgets count from it.
proc read_constraints {} {
    if {[llength $::flow_modes] == 1 && [llength $::flow_corners] == 1} {
        read_sdc [set ::[lindex $::flow_modes 0]_sdc]
        return
    }
    set scenes [lmap scene [sta::scenes] { $scene name }]
    foreach mode $::flow_modes {
        if {"${mode}_[lindex $::flow_corners 0]" ni $scenes} { set_mode $mode }
    }
    foreach mode $::flow_modes {
        foreach corner $::flow_corners {
            if {"${mode}_$corner" in $scenes} continue
            define_scene ${mode}_$corner -mode $mode -liberty [set ::${corner}_libs]
        }
    }
    foreach mode $::flow_modes { read_sdc -mode $mode [set ::${mode}_sdc] }
    set_mode [lindex $::flow_modes 0]
}

# The scan twin of a plain rising-edge flop, or nothing.
proc scan_twin {name} {
    if {[regexp {^DFFHQNx([1-3])_(ASAP7_75t_[A-Z]+)$} $name -> drive corner]} {
        return SDFHx${drive}_$corner
    }
    return ""
}
