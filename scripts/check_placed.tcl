# ==============================================================================
# check_placed.tcl
# Supplies, macros and constraint names of a placed DEF
# ==============================================================================

# Stops with an error when a supply pin of any instance is not on a supply net
# of its kind, when a macro is unplaced, off the manufacturing grid, outside
# the core or overlapping another, or when a name in either mode's constraints
# matches nothing. Unconstrained endpoints are judged by sign-off's early run.

source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
foreach lib $slow_libs { read_liberty $lib }
read_def $::env(CHECK_DEF)

set block  [ord::get_db_block]
set faults {}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

set supply_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ne "POWER" && $kind ne "GROUND"} {
            continue
        }
        incr supply_pins
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
        }
    }
}
if {$supply_pins == 0} {
    lappend faults "supply: no supply pin found"
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set core  [$block getCoreArea]
set grid  [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro: $name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend faults "macro: $name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro: $name lies outside the core"
    }
    foreach {other corners} $boxes {
        lassign $corners x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            lappend faults "macro: $name overlaps $other"
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $boxes] != 16} {
    lappend faults "macro: [expr {[llength $boxes] / 2}] macros placed, 8 expected"
}

# ------------------------------------------------------------------------------
# Constraint names
# ------------------------------------------------------------------------------

# Each object query of the constraints must find something, unless it asks to
# be quiet. The queries are wrapped while the files are read.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command checked_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [uplevel 1 [list checked_COMMAND {*}$args]]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            lappend ::faults "constraints: COMMAND $args matches nothing in $::sdc_file"
        }
        return $found
    }]
}

# Each mode's file is read over the last one: only the names are judged here.
foreach sdc_file [split $::env(CHECK_SDC)] {
    read_sdc $sdc_file
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

foreach fault $faults {
    puts "FAULT $fault"
}
puts "checked $supply_pins supply pins, [expr {[llength $boxes] / 2}] macros, [llength [split $::env(CHECK_SDC)]] constraint files"
if {[llength $faults] > 0} {
    error "[llength $faults] faults in the placed design"
}
puts "placed design: no fault"
