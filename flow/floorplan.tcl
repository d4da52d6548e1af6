# ==============================================================================
# floorplan.tcl
# Outline, macros, pins, taps and power grid
# ==============================================================================

source flow/settings.tcl
source flow/read_design.tcl
set_thread_count $flow_threads

read_verilog $build_dir/synth/$design_top.v
link_design $design_top
read_sdc $func_sdc
source $rc_setup

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Core size
# ------------------------------------------------------------------------------

# Each flop is counted at the area of its scan twin, because the scan flops
# are swapped in after this stage and the core must hold the scan netlist.
proc master_area {master} {
    expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}
}

set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        lappend macros $inst
        continue
    }
    set scan_name [scan_twin [$master getName]]
    if {$scan_name ne ""} { set master [[ord::get_db] findMaster $scan_name] }
    set cell_area [expr {$cell_area + [master_area $master]}]
}

foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} break
}
set site_w     [expr {double([$site getWidth]) / $dbu}]
set row_h      [expr {double([$site getHeight]) / $dbu}]

set core_area  [expr {($cell_area + $macro_area) / $target_util}]
set core_w     [expr {ceil(sqrt($core_area / $aspect_ratio) / $site_w) * $site_w}]
set core_h     [expr {ceil($core_area / $core_w / $row_h) * $row_h}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (aspect %.3f)" \
          $cell_area $macro_area $core_w $core_h [expr {$core_h / $core_w}]]

if {[llength $frozen_core] == 2} {
    lassign $frozen_core core_w core_h
    puts [format "floorplan: frozen core %.3f x %.3f um, utilization %.2f%%" \
              $core_w $core_h [expr {100.0 * ($cell_area + $macro_area) / ($core_w * $core_h)}]]
}

set core_llx   $die_margin
set core_lly   $die_margin
set core_urx   [expr {$core_llx + $core_w}]
set core_ury   [expr {$core_lly + $core_h}]
set die_urx    [expr {$core_urx + $die_margin}]
set die_ury    [expr {$core_ury + $die_margin}]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_urx $die_ury] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Banks 0 and 1 stand in the west column and banks 2 and 3 in the east one,
# every pin edge facing the channel. Each bank is a pair mirrored about its
# seam so that both macros' read data pins meet there, u_sram_hi above.
#
# The pins sit on M4 at 0.060 um plus whole pitches from the macro's unflipped
# lower edge, and the M4 tracks at 0.012 um plus whole pitches of 0.048 um from
# the die's origin. An upright macro is on track when its lower edge is on a
# whole pitch, and a flipped one when its lower edge is half a pitch off, so the
# seam is half a pitch plus whole pitches. The two macros' 0.096 um wide M4
# supply straps face each other across the seam, and wide M4 needs 0.072 um of
# space, so the seam takes one whole pitch (seam_pitches).
set m4_pitch   0.048
set seam       [expr {$m4_pitch / 2 + $seam_pitches * $m4_pitch}]

set orient(west,hi) MY
set orient(west,lo) R180
set orient(east,hi) R0
set orient(east,lo) MX

proc on_pitch_below {y} { expr {floor($y / $::m4_pitch + 1e-6) * $::m4_pitch} }
proc on_pitch_above {y} { expr {ceil($y / $::m4_pitch - 1e-6) * $::m4_pitch} }

foreach inst $macros {
    set name   [$inst getName]
    set master [$inst getMaster]
    if {[$master getName] ne $macro_master} { error "floorplan: $name is a [$master getName], no register file macro" }
    if {![regexp {u_bank([0-3])[./]u_sram(_lo|_hi)?[./]} $name -> bank half]} {
        error "floorplan: no bank in the name of $name"
    }
    set half [string trimleft $half _]
    set macro_w [expr {double([$master getWidth]) / $dbu}]
    set macro_h [expr {double([$master getHeight]) / $dbu}]

    set side [expr {$bank < 2 ? "west" : "east"}]
    set x    [expr {$side eq "west" ? $core_llx : $core_urx - $macro_w}]

    # banks 0 and 2 against the north edge, 1 and 3 against the south edge
    if {$half eq ""} {
        # One macro a bank: the two of a column are mirrored about the gap
        # between them, read fields facing it. The south one stands on the core
        # edge, which is half a pitch off, and the north one on the whole pitch
        # below the north edge, so the gap is half a pitch plus whole pitches.
        if {$bank % 2 == 0} {
            set half hi
            set y    [on_pitch_below [expr {$core_ury - $macro_h}]]
        } else {
            set half lo
            set y    [expr {[on_pitch_above [expr {$core_lly - $m4_pitch / 2}]] + $m4_pitch / 2}]
        }
    } elseif {$bank % 2 == 0} {
        set hi_y [on_pitch_below [expr {$core_ury - $macro_h}]]
    } else {
        set hi_y [on_pitch_above [expr {$core_lly + $macro_h + $seam}]]
    }
    if {![info exists y]} { set y [expr {$half eq "hi" ? $hi_y : $hi_y - $seam - $macro_h}] }

    place_macro -macro_name $name -location [list $x $y] -orientation $orient($side,$half) -exact
    puts [format "floorplan: %-32s bank %d %-4s %-4s at %.3f %.3f" $name $bank $half $orient($side,$half) $x $y]
    unset y
}

# ------------------------------------------------------------------------------
# Seam blockages
# ------------------------------------------------------------------------------

# All 512 read data pins of a bank leave its seam on M4 within 25 um, and the
# wires turn there to reach the bank's output register. A soft blockage in front
# of each seam keeps global placement from crowding cells there, so that the
# turns find room. A hard one would cover the row end taps.
lassign $seam_blockage depth height
foreach inst $macros {
    if {$seam_blockage eq {} || ![regexp {u_sram_hi} [$inst getName]]} continue
    set box  [$inst getBBox]
    set west [expr {[$box xMin] == round($core_llx * $dbu)}]
    set x1   [expr {$west ? [$box xMax] : [$box xMin] - round($depth * $dbu)}]
    set x2   [expr {$x1 + round($depth * $dbu)}]
    set y1   [expr {[$box yMin] - round($height / 2 * $dbu)}]
    set y2   [expr {[$box yMin] + round($height / 2 * $dbu)}]
    set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
    $blockage setSoft
}

# ------------------------------------------------------------------------------
# Rows and taps
# ------------------------------------------------------------------------------

tapcell \
    -tapcell_master $tap_master \
    -endcap_master  $tap_master \
    -distance       $tap_distance \
    -halo_width_x   [lindex $macro_halo 0] \
    -halo_width_y   [lindex $macro_halo 1]

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

source flow/pins.tcl

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

source flow/pdn.tcl

# ------------------------------------------------------------------------------
# Save
# ------------------------------------------------------------------------------

set out_dir $build_dir/floorplan
file mkdir $out_dir
write_db  $out_dir/$design_top.odb
write_def $out_dir/$design_top.def
