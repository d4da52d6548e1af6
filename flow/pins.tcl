# ==============================================================================
# pins.tcl
# Port placement by interface
# ==============================================================================

set core [$block getCoreArea]
set die  [$block getDieArea]
proc um {value} { expr {double($value) / $::dbu} }

# The channel runs between the inner edges of the two macro columns, and the
# west pins go between the two banks of the west column.
set channel_llx [um [$core xMin]]
set channel_urx [um [$core xMax]]
set west_boxes  {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[um [$box xMin]] < ([um [$core xMin]] + [um [$core xMax]]) / 2} {
        set channel_llx [expr {max($channel_llx, [um [$box xMax]])}]
        lappend west_boxes [list [um [$box yMin]] [um [$box yMax]]]
    } else {
        set channel_urx [expr {min($channel_urx, [um [$box xMin]])}]
    }
}
set west_boxes [lsort -real -index 0 $west_boxes]
set west_lly   [um [$core yMin]]
set west_ury   [um [$core yMax]]
set widest     0
foreach lower [lrange $west_boxes 0 end-1] upper [lrange $west_boxes 1 end] {
    set gap [expr {[lindex $upper 0] - [lindex $lower 1]}]
    if {$gap > $widest} {
        set widest   $gap
        set west_lly [lindex $lower 1]
        set west_ury [lindex $upper 0]
    }
}

# ------------------------------------------------------------------------------
# Pins of a reference floorplan
# ------------------------------------------------------------------------------

# A grade with a pin reference takes every signal pin's layer and box from the
# pin order of the 800 MHz grade's floorplan, so that both grades have the same
# pins in the same places. Supply pins come from the grid.
proc place_reference_pins {path} {
    set tech  [[ord::get_db] getTech]
    set file  [open $path]
    set count 0
    while {[gets $file line] >= 0} {
        if {[string match "#*" [string trim $line]] || [string trim $line] eq ""} { continue }
        if {[llength $line] != 9} { error "pins: unparsed line in $path: $line" }
        lassign $line side order name direction layer x0 y0 x1 y1
        if {$side eq "supply"} { continue }
        if {$side eq "none"} { error "pins: $name lies on no die edge in $path" }
        set bterm [$::block findBTerm $name]
        if {$bterm eq "NULL"} { error "pins: $path names $name, which the netlist lacks" }
        if {[llength [$bterm getBPins]] > 0} { error "pins: $path gives $name twice" }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] \
            [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
            [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]
        $bpin setPlacementStatus FIRM
        incr count
    }
    close $file
    foreach bterm [$::block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} { continue }
        if {[llength [$bterm getBPins]] == 0} { error "pins: $path gives no place for [$bterm getName]" }
    }
    puts "pins: $count pins placed as in $path"
}

if {$pin_reference ne ""} {
    place_reference_pins $pin_reference
    return
}

proc ports {pattern} {
    set names {}
    foreach bterm [$::block getBTerms] {
        if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
    return [lsort -dictionary $names]
}

# ------------------------------------------------------------------------------
# East: dispatch and ALU writeback by lane
# ------------------------------------------------------------------------------

# Lane 0 goes north. Each lane holds its mask bits, then bit by bit the three
# dispatched sources and the written word, so that one bit slice of the
# dispatch register and the ALU bus register shares its stretch of the edge.
# The control fields go ahead of lane 0.
proc east_rank {name} {
    if {[regexp {^dispatch_src([0-2])_data\[([0-9]+)\]$} $name -> source bit]} {
        return [expr {(($bit / 32) + 1) * 1000 + 10 + ($bit % 32) * 4 + $source}]
    }
    if {[regexp {^alu_wb_data\[([0-9]+)\]$} $name -> bit]} {
        return [expr {(($bit / 32) + 1) * 1000 + 10 + ($bit % 32) * 4 + 3}]
    }
    if {[regexp {^(dispatch|alu_wb)_mask\[([0-7])\]$} $name -> port lane]} {
        return [expr {($lane + 1) * 1000 + ($port eq "dispatch" ? 0 : 1)}]
    }
    return -1
}

set east_names [concat [ports dispatch_*] [ports alu_wb_*]]
set control    {}
set lanes      {}
foreach name $east_names {
    set rank [east_rank $name]
    if {$rank < 0} { lappend control $name } else { lappend lanes [list $rank $name] }
}
set east_order [concat $control [lmap pair [lsort -integer -index 0 $lanes] { lindex $pair 1 }]]

set m6_pitch   0.064
set m6_offset  0.016
set edge_keep  2.0
set first      [expr {int(ceil(([um [$core yMax]] - $edge_keep - $m6_offset) / $m6_pitch)) - 1}]
set last       [expr {int(ceil(([um [$core yMin]] + $edge_keep - $m6_offset) / $m6_pitch))}]
set step       [expr {($first - $last) / max(1, [llength $east_order] - 1)}]
if {$step < 2} { error "pins: [llength $east_order] east pins do not fit on the M6 tracks" }

set track $first
foreach name $east_order {
    place_pin -pin_name $name -layer $pin_layer_ew \
        -location [list [um [$die xMax]] [expr {$m6_offset + $track * $m6_pitch}]] -force_to_die_boundary
    incr track -$step
}
puts "pins: [llength $east_order] east pins, one every $step M6 tracks"

# ------------------------------------------------------------------------------
# North, south and west
# ------------------------------------------------------------------------------

set centre [expr {([um [$core xMin]] + [um [$core xMax]]) / 2}]
set north_clock [list clk_core rst_core_n]
set north  [ports issue_*]
set south  [ports load_*]
set west   [concat [ports cfg_*] [ports scan_*] clk_cfg rst_cfg_n]

set_io_pin_constraint -pin_names $north_clock \
    -region top:[expr {$centre - $centre_span / 2}]-[expr {$centre + $centre_span / 2}]
set_io_pin_constraint -pin_names $north -region top:${channel_llx}-${channel_urx}
set_io_pin_constraint -pin_names $south -region bottom:${channel_llx}-${channel_urx}
set_io_pin_constraint -pin_names $west  -region left:${west_lly}-${west_ury}

place_pins -hor_layers $pin_layer_ew -ver_layers $pin_layer_ns -min_distance 2 -min_distance_in_tracks
