# ==============================================================================
# route.tcl
# Changed nets routed around held wiring
# ==============================================================================

# The router moves neighbouring wires and clock trunks when it reroutes a
# routed database, whatever their type or dont-touch. This session reads the
# patched DEF, turns the wiring of every other net into special wiring, which
# the router never moves, and routes the changed nets alone. Only their new
# wiring leaves the session.

source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
set_thread_count $flow_threads

set patch_dir $::env(REV1_BUILD)
set top_layer $::env(REV1_TOP_LAYER)
read_def $patch_dir/patched.def
set block [ord::get_db_block]

set file [open $patch_dir/changed_nets.txt]
set changed [split [string trim [read $file]] \n]
close $file

# ------------------------------------------------------------------------------
# Held wiring
# ------------------------------------------------------------------------------

set held 0
set shapes 0
set itr   [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getName] in $changed} {
        if {$wire ne "NULL"} { error "route: changed net [$net getName] still has wiring" }
        continue
    }
    if {$wire eq "NULL"} continue

    set swire [odb::dbSWire_create $net ROUTED]
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set box [$via getBBox]
            odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] \
                [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "route: $held nets held as special wiring ($shapes shapes), [llength $changed] to route up to $top_layer"

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

source $rc_setup
set_routing_layers -signal M2-$top_layer
global_route -verbose

detailed_route \
    -output_drc           $patch_dir/drc_$top_layer.rpt \
    -bottom_routing_layer M2 \
    -top_routing_layer    $top_layer \
    -verbose 1

set file [open $patch_dir/drc_$top_layer.rpt]
set violations [regexp -all -line {^violation type} [read $file]]
close $file
set antennas [check_antennas -report_file $patch_dir/antenna_$top_layer.rpt]

# A layer that leaves a violation or an antenna is given up for the next one
# up, so that the changed nets stay on the lowest layers that route them.
puts "route: up to $top_layer, $violations routing violations, $antennas antenna violations"
if {$violations > 0 || $antennas > 0} { exit 3 }
write_def $patch_dir/routed.def
