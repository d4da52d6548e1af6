# ==============================================================================
# place.tcl
# Timing-driven placement of the scan netlist
# ==============================================================================

source flow/settings.tcl
source flow/read_design.tcl
set_thread_count $flow_threads

read_db $build_dir/scan/$design_top.odb
read_constraints
source $rc_setup
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $grt_adjustment
foreach {layer adjustment} $grt_layer_adjust { set_global_routing_layer_adjustment $layer $adjustment }

# ------------------------------------------------------------------------------
# Bank output registers
# ------------------------------------------------------------------------------

# With one macro a bank, the global placer drew each output register toward
# the gap between the column's macros, away from most of its 37 um read field.
# A fence in front of the field's middle keeps the 256 read wires short and
# straight on M4. The fence holds the register alone; other cells may enter.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
if {$output_fence ne {}} {
    lassign $output_fence depth height
    set core_box [$block getCoreArea]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $macro_master} continue
        if {![regexp {u_bank([0-3])} [$inst getName] -> bank]} { error "place: no bank in [$inst getName]" }
        set low  {}
        set high {}
        foreach iterm [$inst getITerms] {
            if {![string match rd_out* [[$iterm getMTerm] getName]]} continue
            set pin  [$iterm getBBox]
            set low  [expr {$low eq {} ? [$pin yMin] : min($low, [$pin yMin])}]
            set high [expr {$high eq {} ? [$pin yMax] : max($high, [$pin yMax])}]
        }
        if {$low eq {}} { error "place: [$inst getName] has no read data pins" }
        set middle [expr {($low + $high) / 2}]
        set box    [$inst getBBox]
        set halo   [expr {round([lindex $macro_halo 0] * $dbu)}]
        if {[$box xMin] == [$core_box xMin]} {
            set x1 [expr {[$box xMax] + $halo}]
        } else {
            set x1 [expr {[$box xMin] - $halo - round($depth * $dbu)}]
        }
        set x2 [expr {$x1 + round($depth * $dbu)}]
        set y1 [expr {$middle - round($height / 2 * $dbu)}]
        set y2 [expr {$middle + round($height / 2 * $dbu)}]
        set region [odb::dbRegion_create $block output_bank$bank]
        odb::dbBox_create $region $x1 $y1 $x2 $y2
        $region setRegionType INCLUSIVE
        set group [odb::dbGroup_create $region output_bank$bank]
        set count 0
        foreach flop [$block getInsts] {
            if {![string match "u_bank$bank.fill_data*" [$flop getName]]} continue
            $group addInst $flop
            incr count
        }
        if {$count != 256} { error "place: $count output register bits of bank $bank, not 256" }
        puts [format "place: bank %d output register fenced at %.3f %.3f to %.3f %.3f" $bank \
                  [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
                  [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]]
    }
}

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

if {$spare_islands} { source flow/spares.tcl }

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

# The scan enable is set free here, so that it gets a port buffer and its tree
# is repaired. The port buffers stay as built for the rest of the flow.
estimate_parasitics -placement
free_scan_enable
buffer_ports -inputs -outputs -buffer_cell $port_buffer
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
hold_port_buffers
hold_scan_enable_tree 1
read_constraints

# ------------------------------------------------------------------------------
# Setup repair and legalization
# ------------------------------------------------------------------------------

detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_limits
detailed_placement
optimize_mirroring
check_placement -verbose

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Placement stops on an endpoint that nothing constrains, on a supply pin left
# on no net and on a supply net that is not whole. A query in the constraints
# that finds nothing has stopped it already, and check_placement stops it on an
# illegal cell or macro.
global_connect
set unconstrained [unconstrained_endpoints]
if {[llength $unconstrained] > 0} {
    error "place: [llength $unconstrained] unconstrained endpoints, such as [lindex $unconstrained 0]"
}
set open_supplies [open_supply_pins]
if {[llength $open_supplies] > 0} {
    error "place: [llength $open_supplies] supply pins on no net, such as [lindex $open_supplies 0]"
}
foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} { error "place: $net is not connected throughout" }
}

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
