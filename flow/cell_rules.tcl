# ==============================================================================
# cell_rules.tcl
# Library cells barred from synthesis and repair
# ==============================================================================

# The lowest drive of each AOI and OAI family, found in the libraries that are
# loaded. Drives read from the name: xp33 is 0.33, x1p5 is 1.5.
proc weakest_complex_gates {} {
    array set weakest {}
    foreach cell [concat [get_lib_cells */AOI*] [get_lib_cells */OAI*]] {
        set name [get_name $cell]
        if {![regexp {^((?:AOI|OAI)[0-9]+)x([0-9]*)(p[0-9]+)?_(\S+)$} $name -> family whole part corner]} continue
        set drive [expr {($whole eq "" ? 0 : $whole) + ($part eq "" ? 0 : "0.[string range $part 1 end]")}]
        set key $family/$corner
        if {![info exists weakest($key)] || $drive < [lindex $weakest($key) 0]} {
            set weakest($key) [list $drive $name]
        }
    }
    set names {}
    foreach key [lsort [array names weakest]] { lappend names [lindex $weakest($key) 1] }
    return $names
}

proc barred_cells {} {
    concat $::dont_use_cells [weakest_complex_gates]
}
