# ==============================================================================
# scan_stitch.tcl
# Scan chains stitched by placement
# ==============================================================================

# Sourced after global placement, with the design and its constraints loaded.

set block [ord::get_db_block]

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [$::block makeNewNetName]_$name]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    set net   [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

# Cells left driving nothing once a scan output is taken off its constant.
proc remove_dead_driver {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads   {}
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend drivers $iterm } else { lappend loads $iterm }
        }
        if {[llength $loads] > 0 || [llength $drivers] != 1} break
        set driver [[lindex $drivers 0] getInst]
        set next   "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set next [$iterm getNet] }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

# Flops in horizontal bands, left to right and back, so that each link is short.
proc snake {flops band} {
    set rows {}
    foreach flop $flops {
        dict lappend rows [expr {[lindex $flop 2] / $band}] $flop
    }
    set order {}
    set forward 1
    foreach row [lsort -integer [dict keys $rows]] {
        set sorted [lsort -integer -index 1 [dict get $rows $row]]
        if {!$forward} { set sorted [lreverse $sorted] }
        lappend order {*}$sorted
        set forward [expr {!$forward}]
    }
    return $order
}

# A chain never ends on a synchronizer's first stage, which would then drive a port.
proc safe_end {chain} {
    set last [expr {[llength $chain] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![string match $::sync_first_stage [[lindex $chain $index 0] getName]]} break
    }
    if {$index < 0} { error "scan: chain holds only synchronizer first stages" }
    set moved [lindex $chain $index]
    return [concat [lreplace $chain $index $index] [list $moved]]
}

# ------------------------------------------------------------------------------
# Flops by clock
# ------------------------------------------------------------------------------

# Keyed by the database's own names, which escape the bus brackets that the
# timer's names leave plain.
set cfg_flops {}
foreach cell [all_registers -clock clk_cfg -cells] { dict set cfg_flops [[sta::sta_to_db_inst $cell] getName] 1 }

set core {}
set cfg  {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    if {[dict exists $cfg_flops [$inst getName]]} {
        lappend cfg  [list $inst $x $y]
    } else {
        lappend core [list $inst $x $y]
    }
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

# Flops that share a clock net (one clock gate, or the ungated clock) stay
# together, so that a chain steps between branches of the tree only where one
# group ends. Neighbours on different gates would differ by the gate's insertion
# delay, and each such step needs hold buffers. Groups follow each other by
# their centres, and the flops of a group go in bands of ten rows.
proc clock_groups {flops band} {
    set groups {}
    foreach flop $flops {
        set net [[[lindex $flop 0] findITerm CLK] getNet]
        dict lappend groups [$net getName] $flop
    }
    set centres {}
    dict for {name members} $groups {
        set x 0
        set y 0
        foreach flop $members { incr x [lindex $flop 1]; incr y [lindex $flop 2] }
        lappend centres [list $name [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
    }
    set order {}
    foreach centre [snake $centres [expr {8 * $band}]] {
        lappend order {*}[snake [dict get $groups [lindex $centre 0]] $band]
    }
    return $order
}

# The clk_core flops, in that order, are cut into chains of equal length.
set band   [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set core   [clock_groups $core $band]
set chains {}
set count  [llength $core]
for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
    set first [expr {$chain * $count / $scan_core_chains}]
    set last  [expr {($chain + 1) * $count / $scan_core_chains - 1}]
    lappend chains [safe_end [lrange $core $first $last]]
}
lappend chains [safe_end [clock_groups $cfg $band]]

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

set tie_net [$block findNet scan_tie_low]
if {$tie_net ne "NULL"} { $tie_net setDoNotTouch 0 }

set report {}
set index 0
foreach chain $chains {
    set previous [port_net scan_in\[$index\]]
    foreach flop $chain {
        set inst [lindex $flop 0]
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [net_of [$inst findITerm QN] scan]
    }

    set out_port [$block findBTerm scan_out\[$index\]]
    set old_net  [$out_port getNet]
    $out_port disconnect
    if {$old_net ne "NULL"} { remove_dead_driver $old_net }
    $out_port connect $previous

    set clock [expr {$index < $scan_core_chains ? "clk_core" : "clk_cfg"}]
    lappend report [format "%d %-8s %6d %s %s" $index $clock [llength $chain] \
                        [[lindex $chain 0 0] getName] [[lindex $chain end 0] getName]]
    incr index
}

set tie_cell [$block findInst scan_tie_low]
if {$tie_cell ne "NULL"} { odb::dbInst_destroy $tie_cell }
if {$tie_net ne "NULL"} { odb::dbNet_destroy $tie_net }

file mkdir $build_dir/place
set file [open $build_dir/place/scan_chains.txt w]
puts $file [join $report \n]
close $file
puts "scan: [llength $chains] chains stitched"
puts [join $report \n]
