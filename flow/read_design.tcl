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
set_dont_use $delay_cells

proc repair_hold {} {
    unset_dont_use $::delay_cells
    repair_timing -hold -hold_margin $::hold_margin
    set_dont_use $::delay_cells
}

# The constraints of each mode, in a scene for each corner (func_slow and so on).
# Read again after the clock tree, so that port budgets count from it.
proc read_constraints {} {
    strict_queries 1
    try {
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
    } finally {
        strict_queries 0
    }
}

# While the constraints are read, a query that finds nothing is an error, so
# that a renamed port or pin cannot drop its constraint unseen.
proc strict_queries {on} {
    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        if {!$on} {
            rename ::$command {}
            rename ::loose_$command ::$command
            continue
        }
        rename ::$command ::loose_$command
        proc ::$command {args} [string map [list COMMAND $command] {
            set found [loose_COMMAND {*}$args]
            if {[llength $found] == 0 && "-quiet" ni $args} {
                error "constraints: COMMAND $args finds nothing"
            }
            return $found
        }]
    }
}

# Endpoints that no check and no path exception constrains. The timer's own
# list also holds the ends that only set_max_delay bounds from a port without
# a clock (the resets and scan inputs), so each is looked up for a timed path.
proc unconstrained_endpoints {} {
    with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
    set names {}
    foreach line [split $text \n] {
        if {![regexp {^\s+(\S+)$} $line -> name]} continue
        set object [get_pins -quiet $name]
        if {$object eq ""} { set object [get_ports -quiet $name] }
        if {[llength [sta::find_timing_paths -to $object -path_delay max]] == 0} { lappend names $name }
    }
    return $names
}

# Supply pins of cells left off every net.
proc open_supply_pins {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend names [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    return $names
}

# The scan twin of a plain rising-edge flop, or nothing.
proc scan_twin {name} {
    if {[regexp {^DFFHQNx([1-3])_(ASAP7_75t_[A-Z]+)$} $name -> drive corner]} {
        return SDFHx${drive}_$corner
    }
    return ""
}

# ------------------------------------------------------------------------------
# Ports and the scan enable
# ------------------------------------------------------------------------------

# Buffers and inverters, by their Liberty function.
proc is_repeater {master} {
    set name [$master getName]
    if {![info exists ::repeater_masters($name)]} {
        set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
        set ::repeater_masters($name) [expr {$lib_cell ne "" &&
            ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])}]
    }
    return $::repeater_masters($name)
}

# The cells on a port's net that stand between the port and the logic: the
# loads of an input, the driver of an output.
proc port_cells {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} { return {} }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set cells {}
    foreach iterm [$net getITerms] {
        if {$input ? [$iterm isInputSignal] : [$iterm isOutputSignal]} { lappend cells [$iterm getInst] }
    }
    return $cells
}

# Ports, other than clocks and tied outputs, where logic meets the port net.
proc unbuffered_ports {} {
    set block [ord::get_db_block]
    set names {}
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
        set bterm [$block findBTerm [get_name $port]]
        foreach inst [port_cells $bterm] {
            set master [$inst getMaster]
            if {[is_repeater $master] || [string match TIE* [$master getName]]} continue
            lappend names [$bterm getName]
            break
        }
    }
    return $names
}

# Each port net and its buffer are held once the ports are buffered. Setup
# repair otherwise takes out port buffers that cost time, or moves a load onto
# the port net ahead of its buffer.
proc hold_port_buffers {} {
    set block [ord::get_db_block]
    set held 0
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
        set bterm [$block findBTerm [get_name $port]]
        set cells [port_cells $bterm]
        set logic [expr {[llength $cells] == 0}]
        foreach inst $cells { if {![is_repeater [$inst getMaster]]} { set logic 1 } }
        if {$logic} continue
        [$bterm getNet] setDoNotTouch 1
        foreach inst $cells { $inst setDoNotTouch 1 }
        incr held
    }
    puts "ports: $held port buffers held"
}

# The scan enable's tree, from its port through every repeater below it, is held
# between electrical repairs. Setup repair sees no timing on it (the enable is a
# constant in both modes), and it had sized the tree's buffers down to delay
# cells for area. Only repair_limits frees it, since routing adds load.
proc hold_scan_enable_tree {held} {
    set nets    [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
    set cells   0
    set enables 0
    for {set index 0} {$index < [llength $nets]} {incr index} {
        set net [lindex $nets $index]
        $net setDoNotTouch $held
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![is_repeater [$inst getMaster]]} { incr enables; continue }
            $inst setDoNotTouch $held
            incr cells
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend nets [$pin getNet] }
            }
        }
    }
    if {$held} { puts "scan enable: $cells repeaters on [llength $nets] nets to $enables enable pins held" }
}

# The scan enable is held by case analysis in both modes, so the timer gives its
# tree no transitions, and neither repair nor a report sees its slew or load.
# It is set free for those steps, and read_constraints holds it again.
proc free_scan_enable {} {
    if {[llength $::flow_modes] == 1 && [llength $::flow_corners] == 1} {
        unset_case_analysis [get_ports scan_en]
        return
    }
    foreach mode $::flow_modes {
        set_mode $mode
        unset_case_analysis [get_ports scan_en]
    }
    set_mode [lindex $::flow_modes 0]
}

proc repair_limits {} {
    free_scan_enable
    hold_scan_enable_tree 0
    repair_design -slew_margin $::slew_margin -cap_margin $::cap_margin
    hold_scan_enable_tree 1
    read_constraints
}
