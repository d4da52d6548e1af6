# ==============================================================================
# macro_tap.tcl
# Early clock tap for the register file macros
# ==============================================================================

# Sourced after the register trees are built, with the macros' clock pins taken
# off clk_core. The macros get a tree of their own from the clock port, and
# delay cells ahead of its root bring their pins the set time ahead of the
# registers that drive the macro inputs.

# Rising clock arrival at a pin in one corner, midway between early and late.
proc mid_arrival {pin {scene func_slow}} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "macro tap: no rising clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

# Mean clock arrival of the registers that drive a bank's macro inputs.
proc driver_arrival {bank {scene func_slow}} {
    set inputs {}
    foreach pin [get_pins [lmap half $::bank_macros { string cat u_bank$bank.$half.u_macro/*_in* }]] {
        if {[get_property $pin direction] eq "input"} { lappend inputs $pin }
    }
    set sum   0.0
    set count 0
    foreach start [get_fanin -to $inputs -startpoints_only -only_cells] {
        set clock_pin [get_pins -quiet [get_full_name $start]/CLK]
        if {$clock_pin eq ""} continue
        set sum [expr {$sum + [mid_arrival $clock_pin $scene]}]
        incr count
    }
    return [expr {$sum / max(1, $count)}]
}

proc macro_arrival {} {
    set sum 0.0
    foreach name $::macro_names { set sum [expr {$sum + [mid_arrival [get_pins $name/clk]]}] }
    return [expr {$sum / [llength $::macro_names]}]
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Macro tree
# ------------------------------------------------------------------------------

# The root stands under the clock pin, at the north edge.
set port     [$block findBTerm clk_core]
set port_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
set core     [$block getCoreArea]
set root_x   [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set root_y   [expr {[$core yMax] - 2 * $dbu}]

set root [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root] macro_clock_root]
set net  [odb::dbNet_create $block macro_clock]
$root setLocation $root_x $root_y
$root setPlacementStatus PLACED
[$root findITerm A] connect [$port getNet]
[$root findITerm Y] connect $net
foreach name $macro_names { [[$block findInst $name] findITerm clk] connect $net }

clock_tree_synthesis -clk_nets macro_clock -root_buf $clock_root -buf_list $clock_buffers
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Delay to the aim
# ------------------------------------------------------------------------------

# The time ahead is set at the slow corner and shown at both. A delay cell goes in
# only while the macros come more than the window early, so that they may end up
# a little earlier than the aim but never later, which would cost hold.
set aims {}
foreach bank {0 1 2 3} { lappend aims [expr {[driver_arrival $bank] - $macro_tap_ahead}] }
set aim [expr {[tcl::mathop::+ {*}$aims] / 4.0}]

set added 0
while {[macro_arrival] < $aim - $macro_tap_window && $added < 16} {
    insert_buffer -buffer_cell $macro_delay_cell -load_pins [get_pins macro_clock_root/A] \
        -location [list [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]] \
        -buffer_name macro_clock_delay -net_name macro_clock_delay
    estimate_parasitics -placement
    incr added
}

puts [format "macro tap: %d delay cells ahead of the macro tree" $added]
foreach bank {0 1 2 3} {
    foreach scene {func_slow func_fast} {
        set drivers [driver_arrival $bank $scene]
        foreach half $bank_macros {
            set arrival [mid_arrival [get_pins u_bank$bank.$half.u_macro/clk] $scene]
            puts [format "macro tap: u_bank%d.%s %-9s %.1f ps, %.1f ps ahead of its drivers" \
                      $bank $half $scene $arrival [expr {$drivers - $arrival}]]
        }
    }
}
