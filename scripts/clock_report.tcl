# ==============================================================================
# clock_report.tcl
# Insertion delay and skew of each clock over all sinks
# ==============================================================================

# Reads the routed DEF and the extracted parasitics of one corner and writes,
# for each clock, the late arrival at every register clock pin and macro clock
# pin: least, mean and most, for registers and macros apart. Any clock without
# sinks, a register count other than the level's (CLOCK_REGISTERS, a count for
# each clock), or a sink whose arrival cannot be read, stops the report with an
# error.

source flow/settings.tcl

set corner   $::env(CLOCK_CORNER)
set def_file $::env(CLOCK_DEF)
set spef     $::env(CLOCK_SPEF)
set out_file $::env(CLOCK_OUT)
set expected $::env(CLOCK_REGISTERS)

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
foreach lib [corner_libs $corner] { read_liberty $lib }
read_def $def_file
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_spef $spef

# ------------------------------------------------------------------------------
# Arrivals by clock
# ------------------------------------------------------------------------------

proc summary {pins} {
    set values {}
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            error "no clock arrival at [get_full_name $pin]"
        }
        lappend values $arrival
    }
    set sorted [lsort -real $values]
    set total 0.0
    foreach value $values { set total [expr {$total + $value}] }
    list [llength $values] [lindex $sorted 0] [expr {$total / [llength $values]}] [lindex $sorted end]
}

set file [open $out_file w]
puts $file [format "%-8s %-8s %-9s %7s %9s %9s %9s %9s" corner clock sinks count least_ps mean_ps most_ps skew_ps]

foreach clock {clk_core clk_cfg} {
    set registers {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        if {[get_property [get_cells -of_objects $pin] ref_name] ne $macro_master} {
            lappend registers $pin
        }
    }
    if {[llength $registers] == 0} {
        error "clock $clock reaches no register"
    }
    if {![dict exists $expected $clock] || [llength $registers] != [dict get $expected $clock]} {
        error "clock $clock reaches [llength $registers] registers, not the level's [dict get $expected $clock]"
    }
    set groups [list registers $registers]
    if {$clock eq "clk_core"} {
        set macros [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $macro_master"] -filter "name == clk"]
        set wanted [expr {4 * [llength $bank_macros]}]
        if {[llength $macros] != $wanted} {
            error "expected $wanted macro clock pins, found [llength $macros]"
        }
        lappend groups macros $macros
    }
    foreach {kind pins} $groups {
        lassign [summary $pins] count least mean most
        puts $file [format "%-8s %-8s %-9s %7d %9.1f %9.1f %9.1f %9.1f" \
            $corner $clock $kind $count $least $mean $most [expr {$most - $least}]]
    }
}

close $file
