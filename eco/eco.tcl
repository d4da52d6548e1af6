# ==============================================================================
# eco.tcl
# Kit-update ECO on the frozen routed layout
# ==============================================================================

source flow/settings.tcl
set flow_corners {slow fast}
set flow_modes   {func shift}

set start_def $::env(ECO_START_DEF)
set kit_dir   $::env(ECO_KIT)
set eco_dir   $::env(ECO_BUILD)
set report_dir $eco_dir/reports
file mkdir $report_dir

# The update's Liberty takes the place of the kit's. Its banned cells are
# marked dont_use, so no repair step can pick one.
set lib_dir   $kit_dir/lib
set macro_lib $lib_dir/[file tail $macro_lib]
set slow_libs [corner_libs SS]
set fast_libs [corner_libs FF]
source flow/read_design.tcl
set_thread_count $flow_threads

read_def $start_def
set block [ord::get_db_block]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

set ::clock_tree_built 1
read_constraints
hold_port_buffers
hold_scan_enable_tree 1

# ------------------------------------------------------------------------------
# Start state
# ------------------------------------------------------------------------------

proc is_logic {inst} {
    expr {[[$inst getMaster] getType] in {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}}
}

proc placement_of {inst} {
    concat [$inst getLocation] [$inst getOrient]
}

set start [dict create]
foreach inst [$block getInsts] {
    if {![is_logic $inst]} continue
    dict set start [$inst getName] [list [[$inst getMaster] getName] [placement_of $inst]]
}
puts "eco: [dict size $start] cells at the start, fill and taps aside"

# ------------------------------------------------------------------------------
# Timing and limits
# ------------------------------------------------------------------------------

set timing_rows {}
set limit_rows  {}
set scene_names {func_slow func_fast shift_slow shift_fast}

proc extract {rules} {
    extract_parasitics -for_timing -ext_model_file $rules
    # Port budgets count from the mean clock arrival on the extracted wires.
    read_constraints
}

proc worst_slack {scene delay} {
    set worst 1e30
    foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

proc record_timing {label} {
    set row [list $label]
    foreach scene $::scene_names {
        lappend row [worst_slack $scene max] [worst_slack $scene min]
    }
    lappend ::timing_rows $row
    puts "eco: timing, $label: $row"
}

# The scan enable is held by case analysis, which hides its tree's slew and
# load, so it is freed for the count as the flow's report does.
proc record_limits {label} {
    free_scan_enable
    set slew [sta::max_slew_violation_count]
    set load [sta::max_capacitance_violation_count]
    report_check_types -max_slew -max_capacitance -violators -digits 1 \
        > $::report_dir/limits_[string map {" " _} $label].txt
    read_constraints
    lappend ::limit_rows [list $label $slew $load]
    puts "eco: limits, $label: $slew slew, $load load"
}

# ------------------------------------------------------------------------------
# Banned cells
# ------------------------------------------------------------------------------

proc read_table {path} {
    set rows {}
    set file [open $path]
    foreach line [split [read $file] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lappend rows [split $line \t]
    }
    close $file
    return $rows
}

set banned [dict create]
foreach row [read_table $kit_dir/banned.txt] { dict set banned [lindex $row 1] [lindex $row 0] }
foreach name [dict keys $banned] {
    set_dont_use [get_lib_cells -quiet */$name]
}
set replacements [dict create]
foreach row [read_table $kit_dir/replacements.tsv] {
    dict set replacements [lindex $row 0] [lrange $row 1 2]
}

proc banned_cells {} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[dict exists $::banned [[$inst getMaster] getName]]} { lappend found $inst }
    }
    return $found
}

# A banned gate whose family has no other drive is rebuilt from allowed gates,
# all where it stood. Each part is MASTER:PIN=NET,... with the old cell's pins
# and new nets n1, n2 as nets.
proc rebuild_cell {inst parts index} {
    set base  eco_rebuild_$index
    set nets  [dict create]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        $iterm disconnect
    }
    lassign [$inst getLocation] x y
    set names {}
    set number 0
    foreach part $parts {
        lassign [split $part :] master_name connections
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} { error "eco: no master $master_name" }
        set name ${base}_[incr number]
        set new [odb::dbInst_create $::block $master $name]
        $new setOrient [$inst getOrient]
        $new setLocation $x $y
        $new setPlacementStatus PLACED
        foreach connection [split $connections ,] {
            lassign [split $connection =] pin net_name
            if {![dict exists $nets $net_name]} {
                dict set nets $net_name [odb::dbNet_create $::block ${base}_$net_name]
            }
            [$new findITerm $pin] connect [dict get $nets $net_name]
        }
        lappend names $name
    }
    odb::dbInst_destroy $inst
    return $names
}

set found [banned_cells]
set banned_lines {}
set replaced {}
set rebuilt_cells {}
set rebuilt_sources {}
set index 0
foreach inst $found {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $replacements $master]} { error "eco: no replacement listed for $master" }
    lassign [dict get $replacements $master] kind cells
    set parts [split $cells " "]
    lappend banned_lines [format "%-16s %-26s %-8s %s" [dict get $banned $master] $master $kind $name]
    switch $kind {
        swap    { replace_cell $name $cells; lappend replaced $name }
        rebuild {
            lappend rebuilt_cells {*}[rebuild_cell $inst $parts [incr index]]
            lappend rebuilt_sources $name
        }
        default { error "eco: $name is a banned $master, for which the kit has no cell of the same function" }
    }
}
set banned_before [llength $found]
set banned_after  [llength [banned_cells]]
puts "eco: $banned_before banned cells found, [llength $replaced] swapped, $index rebuilt, $banned_after left"
if {$banned_after > 0} { error "eco: $banned_after banned cells left after replacement" }

# ------------------------------------------------------------------------------
# Old capacitance
# ------------------------------------------------------------------------------

# Both capacitances are timed with the banned cells already replaced, so that
# the two rows differ by the wires alone.

source $platform_dir/setRC.tcl
extract $platform_dir/rcx_patterns.rules
record_timing "old capacitance"
record_limits "old capacitance"

# ------------------------------------------------------------------------------
# New capacitance
# ------------------------------------------------------------------------------

source $kit_dir/setRC.tcl
extract $kit_dir/rcx_patterns.rules
record_timing "new capacitance"
record_limits "new capacitance"

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $grt_adjustment
foreach {layer adjustment} $grt_layer_adjust { set_global_routing_layer_adjustment $layer $adjustment }

# Setup keeps the margin that the specification holds for the kit update.
set eco_setup_margin 25

remove_fillers
global_route -start_incremental

# Each repair runs only where its targets are missed. Slew and load are held to
# the Liberty and constraint limits alone, because the wires are extracted.
# Sizing goes first, and buffers are allowed in a second setup pass only for
# what sizing left.
lassign [lindex $limit_rows end] - slew_misses load_misses
if {$slew_misses + $load_misses > 0} {
    free_scan_enable
    hold_scan_enable_tree 0
    repair_design
    hold_scan_enable_tree 1
    read_constraints
}
proc setup_missed {} {
    expr {min([worst_slack func_slow max], [worst_slack shift_slow max]) < $::eco_setup_margin}
}
if {[setup_missed]} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering -skip_gate_cloning -skip_buffer_removal
}
if {[setup_missed]} {
    repair_timing -setup -setup_margin $eco_setup_margin
}

# The router's own hold options, if any, come from the make include of the
# tools.
set hold_options [expr {[info exists ::env(ECO_HOLD_OPTIONS)] ? $::env(ECO_HOLD_OPTIONS) : ""}]
if {min([worst_slack func_fast min], [worst_slack shift_fast min]) < $hold_margin} {
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $hold_margin {*}$hold_options
    set_dont_use $delay_cells
}

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

# Cells that kept their master and place are locked, so that only new and
# resized cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![is_logic $inst] || ![dict exists $start $name]} continue
    lassign [dict get $start $name] master place
    if {[[$inst getMaster] getName] ne $master || [placement_of $inst] ne $place} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# ------------------------------------------------------------------------------
# Changed cells
# ------------------------------------------------------------------------------

set changes [dict create added {} removed {} resized {} moved {}]
set present [dict create]
foreach inst [$block getInsts] {
    if {![is_logic $inst]} continue
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $start $name]} { dict lappend changes added $name; continue }
    lassign [dict get $start $name] master place
    if {[[$inst getMaster] getName] ne $master} {
        dict lappend changes resized $name
    } elseif {[placement_of $inst] ne $place} {
        dict lappend changes moved $name
    }
}
dict for {name value} $start {
    if {![dict exists $present $name]} { dict lappend changes removed $name }
}

# Every net on a new, resized or moved cell is routed again.
set touched [dict create]
foreach kind {added resized moved} {
    foreach name [dict get $changes $kind] {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets to route again"

# ------------------------------------------------------------------------------
# Routing and fill
# ------------------------------------------------------------------------------

global_route -end_incremental -congestion_report_file $eco_dir/congestion.rpt

filler_placement $fill_cells
global_connect
check_placement -verbose

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
    -output_drc           $eco_dir/drc.rpt \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -droute_time_limit    $route_time_limit \
    -verbose 1

# The DEF is written ahead of extraction, which drops the router's patches.
write_db  $eco_dir/$design_top.odb
write_def $eco_dir/$design_top.def

# ------------------------------------------------------------------------------
# Timing after repair
# ------------------------------------------------------------------------------

extract $kit_dir/rcx_patterns.rules
record_timing "after repair"
record_limits "after repair"

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

proc write_report {name lines} {
    set file [open $::report_dir/$name w]
    puts $file [join $lines \n]
    close $file
}

set lines [list "Worst slack in ps, by mode and corner (SS is the slow scene, FF the fast)" ""]
lappend lines [format "%-18s %10s %10s %10s %10s %10s %10s %10s %10s" stage \
    func_SS_set func_SS_hld func_FF_set func_FF_hld shift_SS_set shift_SS_hld shift_FF_set shift_FF_hld]
foreach row $timing_rows {
    lappend lines [format "%-18s %10.1f %10.1f %10.1f %10.1f %10.1f %10.1f %10.1f %10.1f" {*}$row]
}
lappend lines "" "Targets: setup at least $eco_setup_margin ps at SS, hold at least $hold_margin ps at FF"
write_report timing.txt $lines

set lines [list [format "%-18s %10s %10s" stage slew load]]
foreach row $limit_rows { lappend lines [format "%-18s %10d %10d" {*}$row] }
write_report limits.txt $lines

set lines [list "Banned cells found by query: $banned_before" "Banned cells after the ECO: [llength [banned_cells]]" ""]
lappend lines [format "%-16s %-26s %-8s %s" class cell action instance] {*}$banned_lines
write_report banned.txt $lines

# Changed cells by class
set start_count [dict size $start]
set total 0
set lines [list [format "%-34s %8s" class cells]]
proc class_line {label count} { format "%-34s %8d" $label $count }
set banned_resized 0
foreach name [dict get $changes resized] { if {$name in $replaced} { incr banned_resized } }
set banned_added 0
foreach name [dict get $changes added] { if {$name in $rebuilt_cells} { incr banned_added } }
set added_repeaters 0
foreach name [dict get $changes added] {
    if {$name in $rebuilt_cells} continue
    if {[is_repeater [[$block findInst $name] getMaster]]} { incr added_repeaters }
}
lappend lines [class_line "banned, swapped" $banned_resized]
lappend lines [class_line "banned, rebuilt (cells added)" $banned_added]
lappend lines [class_line "resized by repair" [expr {[llength [dict get $changes resized]] - $banned_resized}]]
lappend lines [class_line "buffers and delay cells added" $added_repeaters]
lappend lines [class_line "other cells added" [expr {[llength [dict get $changes added]] - $banned_added - $added_repeaters}]]
lappend lines [class_line "banned, rebuilt (cells removed)" [llength $rebuilt_sources]]
lappend lines [class_line "other cells removed" [expr {[llength [dict get $changes removed]] - [llength $rebuilt_sources]}]]
lappend lines [class_line "moved" [llength [dict get $changes moved]]]
foreach kind {added removed resized moved} { incr total [llength [dict get $changes $kind]] }
lappend lines "" [class_line "changed in all" $total] [class_line "cells at the start" $start_count]
lappend lines [format "%-34s %8.2f" "changed, percent of the start" [expr {100.0 * $total / $start_count}]]
lappend lines [class_line "nets routed again" [dict size $touched]]
write_report changes.txt $lines

foreach name {timing.txt limits.txt changes.txt} {
    puts "\n$name"
    set file [open $report_dir/$name]
    puts [read $file]
    close $file
}
