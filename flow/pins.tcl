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

# ------------------------------------------------------------------------------
# Pins in the order of a reference floorplan
# ------------------------------------------------------------------------------

# An outline of its own (the compact one) keeps each signal pin's side, layer
# and order along its side from the 800 MHz grade's pin order, and places the
# pins anew on its own edges. The east pins spread over the whole east edge at
# a fractional step, each on the nearest M6 track. The north and south pins
# keep their places relative to the channel's centre, scaled to the new
# channel, and the west pins theirs relative to the gap between the west banks,
# scaled to the new gap; clk_core and rst_core_n therefore stay at the north
# centre. Neighbours on one side stay at least pin_min_tracks apart, and every
# pin on a track of its layer.
set pin_min_tracks 2

proc side_tracks {layer side} {
    # offset and pitch of the layer's tracks across the side
    set grid [$::block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set lines [expr {$side in {north south} ? [$grid getGridX] : [$grid getGridY]}]
    if {[llength $lines] < 2} { error "pins: $layer has no tracks across the $side side" }
    list [um [lindex $lines 0]] [um [expr {[lindex $lines 1] - [lindex $lines 0]}]]
}

proc spread_side {side names wanted low high layer} {
    # wanted: the position of each pin in order; low and high: the span of the
    # side that the pins may take, in um. Positions run west to east on north
    # and south, north to south on east and west.
    lassign [side_tracks $layer $side] offset pitch
    set first [expr {int(ceil(($low - $offset) / $pitch - 1e-6))}]
    set last  [expr {int(floor(($high - $offset) / $pitch + 1e-6))}]
    set descending [expr {$side in {east west}}]
    set tracks {}
    foreach position $wanted {
        lappend tracks [expr {max($first, min($last, int(round(($position - $offset) / $pitch))))}]
    }
    if {$descending} { set tracks [lreverse $tracks] }
    # keep the minimum distance from the first pin on, then from the last back
    set gap $::pin_min_tracks
    for {set i 1} {$i < [llength $tracks]} {incr i} {
        set floor [expr {[lindex $tracks [expr {$i - 1}]] + $gap}]
        if {[lindex $tracks $i] < $floor} { lset tracks $i $floor }
    }
    for {set i [expr {[llength $tracks] - 1}]} {$i >= 0} {incr i -1} {
        set ceiling [expr {$i == [llength $tracks] - 1 ? $last : [lindex $tracks [expr {$i + 1}]] - $gap}]
        if {[lindex $tracks $i] > $ceiling} { lset tracks $i $ceiling }
    }
    if {[lindex $tracks 0] < $first} {
        error "pins: [llength $names] $side pins do not fit between $low and $high um on $layer"
    }
    if {$descending} { set tracks [lreverse $tracks] }
    set die $::die
    foreach name $names track $tracks {
        set position [expr {$offset + $track * $pitch}]
        switch -- $side {
            north { set location [list $position [um [$die yMax]]] }
            south { set location [list $position [um [$die yMin]]] }
            east  { set location [list [um [$die xMax]] $position] }
            west  { set location [list [um [$die xMin]] $position] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    }
    puts [format "pins: %d %s pins on %s from %.3f to %.3f um" [llength $names] $side $layer \
              [expr {$offset + [lindex $tracks 0] * $pitch}] [expr {$offset + [lindex $tracks end] * $pitch}]]
}

proc place_ordered_pins {path} {
    set file  [open $path]
    set rows  {}
    set die0  {}
    while {[gets $file line] >= 0} {
        set line [string trim $line]
        if {[regexp {^#\s*die\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> x0 y0 x1 y1]} {
            set die0 [list $x0 $y0 $x1 $y1]
            continue
        }
        if {[string match "#*" $line] || $line eq ""} { continue }
        if {[llength $line] != 9} { error "pins: unparsed line in $path: $line" }
        lassign $line side order name direction layer x0 y0 x1 y1
        if {$side eq "supply"} { continue }
        if {$side ni {north east south west}} { error "pins: $name lies on no die edge in $path" }
        if {[$::block findBTerm $name] eq "NULL"} { error "pins: $path names $name, which the netlist lacks" }
        set along [expr {$side in {north south} ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
        lappend rows [list $side $order $name $layer $along]
    }
    close $file
    if {[llength $die0] != 4} { error "pins: $path has no die line" }

    # the reference's channel and west gap: its die less the die margin, less a
    # macro's width at each side, and its west pins' own span
    set margin   $::die_margin
    set macro_w  [expr {[lindex $::macro_size 0]}]
    set ref_llx  [expr {[lindex $die0 0] + $margin + $macro_w}]
    set ref_urx  [expr {[lindex $die0 2] - $margin - $macro_w}]
    set ref_cx   [expr {($ref_llx + $ref_urx) / 2}]
    set new_cx   [expr {($::channel_llx + $::channel_urx) / 2}]
    set x_scale  [expr {min(1.0, ($::channel_urx - $::channel_llx) / ($ref_urx - $ref_llx))}]

    foreach side {north east south west} {
        set items [lsort -integer -index 1 [lmap row $rows { if {[lindex $row 0] ne $side} continue; set row }]]
        if {$items eq {}} { error "pins: $path has no $side pins" }
        set names  [lmap item $items { lindex $item 2 }]
        set layers [lsort -unique [lmap item $items { lindex $item 3 }]]
        if {[llength $layers] != 1} { error "pins: $side pins on several layers ($layers) in $path" }
        set along  [lmap item $items { lindex $item 4 }]
        switch -- $side {
            north - south {
                set wanted [lmap a $along { expr {$new_cx + ($a - $ref_cx) * $x_scale} }]
                spread_side $side $names $wanted $::channel_llx $::channel_urx $layers
            }
            east {
                # an even spread over the whole edge, in order
                set low  [expr {[um [$::core yMin]] + $::edge_keep}]
                set high [expr {[um [$::core yMax]] - $::edge_keep}]
                set count [llength $names]
                set wanted {}
                for {set i 0} {$i < $count} {incr i} {
                    lappend wanted [expr {$high - ($high - $low) * $i / max(1, $count - 1)}]
                }
                spread_side $side $names $wanted $low $high $layers
            }
            west {
                set ref_c  [expr {([tcl::mathfunc::min {*}$along] + [tcl::mathfunc::max {*}$along]) / 2}]
                set ref_h  [expr {[tcl::mathfunc::max {*}$along] - [tcl::mathfunc::min {*}$along]}]
                set low    [expr {$::west_lly + $::edge_keep}]
                set high   [expr {$::west_ury - $::edge_keep}]
                set new_c  [expr {($low + $high) / 2}]
                set scale  [expr {$ref_h > 0 ? min(1.0, ($high - $low) / $ref_h) : 1.0}]
                set wanted [lmap a $along { expr {$new_c + ($a - $ref_c) * $scale} }]
                spread_side $side $names $wanted $low $high $layers
            }
        }
    }
    foreach bterm [$::block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} { continue }
        if {[llength [$bterm getBPins]] == 0} { error "pins: $path gives no place for [$bterm getName]" }
    }
}

set edge_keep 2.0
if {$pin_order_reference ne ""} {
    set master [[ord::get_db] findMaster $macro_master]
    set macro_size [list [um [$master getWidth]] [um [$master getHeight]]]
    place_ordered_pins $pin_order_reference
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
