# ==============================================================================
# power_estimate.tcl
# Workload power of a layout DEF at TT
# ==============================================================================

# Run from the repository root with POWER_DEF, POWER_SDC, POWER_PERIOD (ns),
# POWER_ACTIVITY and POWER_SCOPE (the workload's SAIF and the design's scope in
# it), POWER_MACRO_LIB and POWER_OUT set. FLOW_GRADE names the kit that the
# layout is built on. Reports and parasitics go beside POWER_OUT.

source flow/settings.tcl

set out_dir              [file dirname $::env(POWER_OUT)]
set period_ps            [expr {round($::env(POWER_PERIOD) * 1000.0)}]
set annotation_limit_pct 5.0
set parasitic_limit_pct  1.0

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef

# The macro's own view is replaced by POWER_MACRO_LIB, a copy without the
# timing arcs of its outputs. The timer seeds activity only at ports and
# register outputs, so behind those arcs the read data kept none of the dump's
# activity, and the cells that it drives showed no internal power: 0.13 mW,
# 1.2% of the combinational power of the compact layout.
foreach lib [corner_libs TT] {
    if {$lib eq $macro_lib} { set lib $::env(POWER_MACRO_LIB) }
    read_liberty $lib
}
read_def $::env(POWER_DEF)

set block [ord::get_db_block]
set physical_only [concat [list $tap_master] $fill_cells]
set masters {}
foreach inst [$block getInsts] { dict set masters [[$inst getMaster] getName] 1 }
foreach master [dict keys $masters] {
    if {$master in $physical_only} continue
    if {[llength [get_lib_cells -quiet */$master]] == 0} {
        error "power: $master has no TT Liberty view"
    }
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

read_sdc $::env(POWER_SDC)
set sdc_period [get_property [get_clocks clk_core] period]
if {abs($sdc_period - $period_ps) > 0.5} {
    error "power: $::env(POWER_SDC) sets clk_core to $sdc_period ps, the workload ran at $period_ps ps"
}

# The layout holds its clock trees. With ideal clocks, and so no clock slew,
# the registers read 0.8% above sign-off on the compact layout.
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

proc layer_list {range} {
    lassign [split $range -] first last
    set layers {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "ROUTING"} continue
        set name [$layer getName]
        if {$name eq $first || [llength $layers] > 0} { lappend layers $name }
        if {$name eq $last} break
    }
    return $layers
}

# Extraction where the nets are routed, else wires estimated from placement
set routed   0
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted } else { incr routed }
}

if {$routed > 0 && $unrouted > 0} {
    error "power: the layout is partly routed, $unrouted of [expr {$routed + $unrouted}] nets have no wires"
}
if {$routed > 0} {
    set parasitics extracted
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $out_dir/parasitics.spef
    read_spef $out_dir/parasitics.spef
} else {
    set parasitics placement
    source $rc_setup
    set_wire_rc -signal -layers [layer_list $signal_layers]
    set_wire_rc -clock  -layers [layer_list $clock_layers]
    estimate_parasitics -placement
}

with_output_to_variable text { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $text -> bare_drivers]} {
    error "power: no parasitic annotation count in the timer's report"
}
set nets [expr {$routed + $unrouted}]
if {100.0 * $bare_drivers / $nets > $parasitic_limit_pct} {
    error "power: $bare_drivers drivers of $nets nets have no parasitics"
}

# ------------------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------------------

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)

with_output_to_variable text { report_activity_annotation }
set counts {}
foreach line [split [string trim $text] \n] {
    if {![regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> origin count]} {
        error "power: unparsed activity annotation line '$line'"
    }
    dict set counts $origin $count
}
if {![dict exists $counts unannotated]} { error "power: no unannotated count in the activity annotation" }
set pins [tcl::mathop::+ {*}[dict values $counts]]
set annotated_pct [expr {$pins > 0 ? 100.0 * ($pins - [dict get $counts unannotated]) / $pins : 0.0}]
if {100.0 - $annotated_pct > $annotation_limit_pct} {
    error [format "power: %.2f%% of %d pins have no activity from the workload" [expr {100.0 - $annotated_pct}] $pins]
}

set macros [get_cells -filter "ref_name == $macro_master" *]
if {[llength $macros] == 0} { error "power: no $macro_master in the layout" }
foreach pin [get_pins -of_objects $macros -filter "direction == output"] {
    if {[lindex [get_property $pin activity] 2] ne "saif"} {
        error "power: [get_full_name $pin] has no activity from the workload"
    }
}

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

report_power -digits 5 > $out_dir/power.rpt
report_power -instances [get_cells *] -digits 5 > $out_dir/instances.rpt

package require json
with_output_to_variable text { report_power -format json -digits 6 }
set groups [json::json2dict $text]
set mw {}
foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![dict exists $groups $group total] || ![dict exists $groups $group leakage]} {
        error "power: no $group row in the power report"
    }
    dict set mw $group [expr {1e3 * [dict get $groups $group total]}]
}
set leakage_mw [expr {1e3 * ([dict get $groups Total leakage] - [dict get $groups Macro leakage])}]
set standard_mw [expr {[dict get $mw Total] - [dict get $mw Macro] - [dict get $mw Pad]}]

set result [open $::env(POWER_OUT).new w]
foreach {key value} [list \
    def               $::env(POWER_DEF) \
    sdc               $::env(POWER_SDC) \
    period_ns         $::env(POWER_PERIOD) \
    parasitics        $parasitics \
    annotated_pct     [format %.2f $annotated_pct] \
    standard_cell_mw  [format %.3f $standard_mw] \
    clock_mw          [format %.3f [dict get $mw Clock]] \
    sequential_mw     [format %.3f [dict get $mw Sequential]] \
    combinational_mw  [format %.3f [dict get $mw Combinational]] \
    leakage_mw        [format %.3f $leakage_mw] \
    macro_mw          [format %.3f [dict get $mw Macro]] \
    total_mw          [format %.3f [dict get $mw Total]] \
] {
    puts $result [format "%-18s %s" $key $value]
}
close $result
file rename -force $::env(POWER_OUT).new $::env(POWER_OUT)
