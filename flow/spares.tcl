# ==============================================================================
# spares.tcl
# Spare cell islands placed and tied before placement
# ==============================================================================

# Sourced by place.tcl ahead of global placement, with the scan netlist, its
# constraints and the output register fences loaded.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc to_dbu {um} { expr {round($um * $::dbu)} }
proc to_um {value} { expr {$value / double($::dbu)} }

# ------------------------------------------------------------------------------
# Island
# ------------------------------------------------------------------------------

# The mix is packed into spare_rows rows of nearly equal width, widest cells
# first, and the tie low cell goes in the middle row next to the inputs.
set island_cells {}
set total_sites  0
set site_w       0
foreach {name count} $spare_mix {
    set master [$db findMaster $name]
    if {$master eq "NULL"} { error "spares: no master $name" }
    foreach lib [$db getLibs] {
        set site [$lib findSite $site_name]
        if {$site ne "NULL"} break
    }
    set site_w [$site getWidth]
    set sites  [expr {[$master getWidth] / $site_w}]
    for {set index 0} {$index < $count} {incr index} {
        lappend island_cells [list $name $sites [string tolower [lindex [split $name _] 0]]_$index]
        incr total_sites $sites
    }
}
set row_h [[lindex [$block getRows] 0] getSite]
set row_h [$row_h getHeight]

set capacity [expr {($total_sites + $spare_rows - 1) / $spare_rows}]
while 1 {
    set island_rows [lrepeat $spare_rows {}]
    set widths      [lrepeat $spare_rows 0]
    set packed      1
    foreach cell [lsort -integer -decreasing -index 1 $island_cells] {
        set order [lsort -integer -indices $widths]
        if {[string match TIELO* [lindex $cell 0]]} { set order [linsert $order 0 [expr {$spare_rows / 2}]] }
        set fitted 0
        foreach row $order {
            if {[lindex $widths $row] + [lindex $cell 1] > $capacity} continue
            lset island_rows $row [concat [lindex $island_rows $row] [list $cell]]
            lset widths $row [expr {[lindex $widths $row] + [lindex $cell 1]}]
            set fitted 1
            break
        }
        if {!$fitted} { set packed 0; break }
    }
    if {$packed} break
    incr capacity
}
set island_sites [tcl::mathfunc::max {*}$widths]
set island_w     [expr {$island_sites * $site_w}]
set island_h     [expr {$spare_rows * $row_h}]
puts [format "spares: island of %d cells, %d rows of %d sites, %.3f x %.3f um" [llength $island_cells] \
          $spare_rows $island_sites [to_um $island_w] [to_um $island_h]]

# ------------------------------------------------------------------------------
# Rows and occupied sites
# ------------------------------------------------------------------------------

# Row segments by their lower edge, and what taps and other fixed cells hold
set row_segments [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $row_segments]]

set occupied [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} continue
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach y $row_ys {
        if {$y >= [$box yMin] && $y < [$box yMax]} { dict lappend occupied $y [list [$box xMin] [$box xMax]] }
    }
}

proc segment_at {y x1 x2} {
    if {![dict exists $::row_segments $y]} { return {} }
    foreach segment [dict get $::row_segments $y] {
        if {$x1 >= [lindex $segment 0] && $x2 <= [lindex $segment 1]} { return $segment }
    }
    return {}
}

proc free_at {y x1 x2} {
    if {![dict exists $::occupied $y]} { return 1 }
    foreach span [dict get $::occupied $y] {
        if {$x1 < [lindex $span 1] && $x2 > [lindex $span 0]} { return 0 }
    }
    return 1
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

# Fences of the output registers
set fences {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] { lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
}

# Each port's buffer is placed at the point of the rows nearest its pin, which
# the rows' bounding boxes give closely enough.
set row_boxes {}
dict for {y segments} $row_segments {
    foreach segment $segments { lappend row_boxes [list [lindex $segment 0] $y [lindex $segment 1] [expr {$y + $row_h}]] }
}
proc nearest_row_point {x y} {
    set best {}
    foreach box $::row_boxes {
        lassign $box x1 y1 x2 y2
        set px [expr {min(max($x, $x1), $x2)}]
        set py [expr {min(max($y, $y1), $y2)}]
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} { set best [list $distance $px $py] }
    }
    return [lrange $best 1 2]
}

set clearance [to_dbu $spare_port_clearance]
set buckets   [dict create]
set port_points {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    set point [nearest_row_point [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    lappend port_points [list [$bterm getName] {*}$point]
    dict lappend buckets [expr {[lindex $point 0] / $clearance}],[expr {[lindex $point 1] / $clearance}] $point
}

proc near_port {x1 y1 x2 y2} {
    set c $::clearance
    for {set bx [expr {($x1 - $c) / $c}]} {$bx <= ($x2 + $c) / $c} {incr bx} {
        for {set by [expr {($y1 - $c) / $c}]} {$by <= ($y2 + $c) / $c} {incr by} {
            if {![dict exists $::buckets $bx,$by]} continue
            foreach point [dict get $::buckets $bx,$by] {
                lassign $point px py
                set dx [expr {max(0, $x1 - $px, $px - $x2)}]
                set dy [expr {max(0, $y1 - $py, $py - $y2)}]
                if {$dx + $dy < $c} { return 1 }
            }
        }
    }
    return 0
}

proc in_fence {x1 y1 x2 y2} {
    foreach fence $::fences {
        lassign $fence fx1 fy1 fx2 fy2
        if {$x1 < $fx2 && $x2 > $fx1 && $y1 < $fy2 && $y2 > $fy1} { return 1 }
    }
    return 0
}

# An island fits where spare_rows rows stand on top of each other under it,
# every site is free, and no fence or port buffer is near.
proc island_fits {x y} {
    set x2 [expr {$x + $::island_w}]
    set y2 [expr {$y + $::island_h}]
    if {[in_fence $x $y $x2 $y2] || [near_port $x $y $x2 $y2]} { return 0 }
    for {set row 0} {$row < $::spare_rows} {incr row} {
        set row_y [expr {$y + $row * $::row_h}]
        if {[segment_at $row_y $x $x2] eq {}} { return 0 }
        if {![free_at $row_y $x $x2]} { return 0 }
    }
    return 1
}

# ------------------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------------------

# Tiles of equal size, none wider or taller than the pitch, cover the core.
# Islands stand in every other tile, as on a checkerboard, because wire runs
# in x and y: a point is then at most a pitch of wire from an island, with
# half the islands of a full grid. A tile whose rows the checkerboard leaves
# beyond spare_reach, next to a macro or a keep-out, gets an island too.
set core_w  [expr {[$core xMax] - [$core xMin]}]
set core_h  [expr {[$core yMax] - [$core yMin]}]
set columns [expr {int(ceil($core_w / double([to_dbu $spare_pitch])))}]
set tiers   [expr {int(ceil($core_h / double([to_dbu $spare_pitch])))}]
set tile_w  [expr {$core_w / double($columns)}]
set tile_h  [expr {$core_h / double($tiers)}]
puts [format "spares: %d x %d tiles of %.3f x %.3f um" $columns $tiers [to_um $tile_w] [to_um $tile_h]]

proc tile_box {column tier} {
    list [expr {[$::core xMin] + round($column * $::tile_w)}] [expr {[$::core yMin] + round($tier * $::tile_h)}] \
         [expr {[$::core xMin] + round(($column + 1) * $::tile_w)}] [expr {[$::core yMin] + round(($tier + 1) * $::tile_h)}]
}

# Pieces of the rows in a tile: x1 x2 and the row's lower edge
proc tile_rows {column tier} {
    lassign [tile_box $column $tier] tx1 ty1 tx2 ty2
    set pieces {}
    foreach y $::row_ys {
        if {$y < $ty1 || $y + $::row_h > $ty2} continue
        foreach segment [dict get $::row_segments $y] {
            set x1 [expr {max([lindex $segment 0], $tx1)}]
            set x2 [expr {min([lindex $segment 1], $tx2)}]
            if {$x2 > $x1} { lappend pieces [list $x1 $x2 $y] }
        }
    }
    return $pieces
}

# Wire from the farthest point of the pieces to its nearest island, sampled
# every um, and that point
proc farthest {pieces} {
    set step  [to_dbu 1.0]
    set worst {0 0 0}
    foreach piece $pieces {
        lassign $piece x1 x2 y
        set py [expr {$y + $::row_h / 2}]
        for {set px $x1} {$px <= $x2} {incr px $step} {
            set nearest inf
            foreach island $::islands {
                lassign $island name ix iy
                set dx [expr {max(0, $ix - $px, $px - $ix - $::island_w)}]
                set dy [expr {max(0, $iy - $py, $py - $iy - $::island_h)}]
                set nearest [expr {min($nearest, $dx + $dy)}]
            }
            if {$nearest > [lindex $worst 0]} { set worst [list $nearest $px $py] }
        }
    }
    return $worst
}

# An island in the tile as near the target as fits, by default the centre of
# the tile's rows
proc place_island {column tier name {target {}}} {
    set pieces [tile_rows $column $tier]
    if {[llength $pieces] == 0} { return 0 }
    lassign [tile_box $column $tier] tx1 ty1 tx2 ty2

    set area 0.0
    set sx   0.0
    set sy   0.0
    foreach piece $pieces {
        lassign $piece x1 x2 y
        set width [expr {double($x2 - $x1)}]
        set area  [expr {$area + $width}]
        set sx    [expr {$sx + $width * ($x1 + $x2) / 2.0}]
        set sy    [expr {$sy + $width * ($y + $::row_h / 2.0)}]
    }
    lassign [list [expr {$sx / $area}] [expr {$sy / $area}]] cx cy
    if {$target ne {}} { lassign $target cx cy }

    # sites of the tile by distance from that centre
    set candidates {}
    foreach piece $pieces {
        lassign $piece x1 x2 y
        if {$y + $::island_h > $ty2} continue
        set segment [segment_at $y $x1 $x2]
        set origin  [lindex $segment 0]
        set first   [expr {$origin + (($x1 - $origin + $::site_w - 1) / $::site_w) * $::site_w}]
        for {set x $first} {$x + $::island_w <= $x2} {incr x $::site_w} {
            lappend candidates [list [expr {abs($x + $::island_w / 2.0 - $cx) + abs($y + $::island_h / 2.0 - $cy)}] $x $y]
        }
    }
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate distance x y
        if {![island_fits $x $y]} continue
        lappend ::islands [list $name $x $y]
        for {set row 0} {$row < $::spare_rows} {incr row} {
            dict lappend ::occupied [expr {$y + $row * $::row_h}] [list $x [expr {$x + $::island_w}]]
        }
        return 1
    }
    puts [format "spares: no room in tile %d,%d (%.1f %.1f)" $column $tier [to_um $tx1] [to_um $ty1]]
    return 0
}

set islands {}
for {set tier 0} {$tier < $tiers} {incr tier} {
    for {set column [expr {$tier % 2}]} {$column < $columns} {incr column 2} {
        place_island $column $tier [format "spare_c%d_r%02d" $column $tier]
    }
}

# Up to three more islands a tile, each as near its farthest point as fits.
# The samples are a um apart, so the target keeps half a um in hand.
set checkerboard [llength $islands]
set reach [to_dbu [expr {$spare_reach - 0.5}]]
for {set tier 0} {$tier < $tiers} {incr tier} {
    for {set column 0} {$column < $columns} {incr column} {
        set pieces [tile_rows $column $tier]
        if {[llength $pieces] == 0} continue
        foreach letter {a b c} {
            lassign [farthest $pieces] distance px py
            if {$distance <= $reach} break
            set name [format "spare_c%d_r%02d%s" $column $tier $letter]
            if {![place_island $column $tier $name [list $px $py]]} break
        }
    }
}
puts "spares: $checkerboard islands on the checkerboard, [expr {[llength $islands] - $checkerboard}] added within reach"

# ------------------------------------------------------------------------------
# Cells and ties
# ------------------------------------------------------------------------------

# The register port's islands are clocked by clk_cfg, the rest by clk_core,
# each from the clock's root net, so that the tree builder gives the spare
# register a leaf of the tree around it.
set cfg_points {}
foreach point $port_points {
    if {[string match $spare_cfg_ports [lindex $point 0]]} { lappend cfg_points [lrange $point 1 2] }
}
if {[llength $cfg_points] == 0} { error "spares: no register port pins match $spare_cfg_ports" }

proc root_net {port} {
    set net [[$::block findBTerm $port] getNet]
    if {$net eq "NULL"} { error "spares: clock port $port is on no net" }
    return $net
}
set clock_nets [dict create clk_core [root_net clk_core] clk_cfg [root_net clk_cfg]]
set scan_net   [root_net scan_en]
set scan_tie   [$block findNet scan_tie_low]
if {$scan_tie eq "NULL"} { error "spares: the scan inputs' tie net is missing" }
$scan_tie setDoNotTouch 0

set report {}
set cell_count 0
foreach island $islands {
    lassign $island prefix x y

    set clock clk_core
    foreach point $cfg_points {
        lassign $point px py
        set dx [expr {max(0, $x - $px, $px - ($x + $island_w))}]
        set dy [expr {max(0, $y - $py, $py - ($y + $island_h))}]
        if {$dx + $dy <= [to_dbu $spare_cfg_reach]} { set clock clk_cfg }
    }

    set tie_net [odb::dbNet_create $block ${prefix}_tie_low]
    set inputs  0
    set insts   {}
    for {set row 0} {$row < $spare_rows} {incr row} {
        set row_y  [expr {$y + $row * $row_h}]
        set orient [lindex [segment_at $row_y $x [expr {$x + $island_w}]] 2]
        set cell_x $x
        foreach cell [lindex $island_rows $row] {
            lassign $cell name sites suffix
            set inst [odb::dbInst_create $block [$db findMaster $name] ${prefix}_$suffix]
            $inst setOrient $orient
            $inst setLocation $cell_x $row_y
            $inst setPlacementStatus FIRM
            lappend insts $inst
            incr cell_x [expr {$sites * $site_w}]
            incr cell_count
        }
    }

    foreach inst $insts {
        set master [[$inst getMaster] getName]
        if {[string match TIELO* $master]} {
            [$inst findITerm [lindex $tie_low 1]] connect $tie_net
        } elseif {[string match SDFH* $master]} {
            [$inst findITerm CLK] connect [dict get $clock_nets $clock]
            [$inst findITerm SE] connect $scan_net
            [$inst findITerm SI] connect $scan_tie
            [$inst findITerm D] connect $tie_net
            incr inputs
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            $iterm connect $tie_net
            incr inputs
        }

        # The register is left free for the tree builder and the scan chains.
        $inst setDoNotTouch 1
    }
    $tie_net setDoNotTouch 1
    lappend report [format "%-15s %9.3f %9.3f %-8s %2d inputs tied" $prefix [to_um $x] [to_um $y] $clock $inputs]
}
$scan_tie setDoNotTouch 1

file mkdir $build_dir/place
set file [open $build_dir/place/spares.txt w]
puts $file [join $report \n]
close $file
puts "spares: [llength $islands] islands, $cell_count cells"
