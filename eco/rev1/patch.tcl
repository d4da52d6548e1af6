# ==============================================================================
# patch.tcl
# Identification registers wired from spare cells
# ==============================================================================

set start_db  $::env(REV1_START)
set patch_dir $::env(REV1_BUILD)
file mkdir $patch_dir

read_db $start_db
set block [ord::get_db_block]

proc fail {message} {
    puts "patch: FAIL $message"
    exit 1
}

proc inst_named {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { fail "no cell $name" }
    return $inst
}

proc net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { fail "[$inst getName] has no pin $pin" }
    return [$iterm getNet]
}

# The net behind any buffers that repair put on it
proc source_net {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return $net }
        set net [net_of [$driver getInst] A]
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ------------------------------------------------------------------------------
# Read multiplexers
# ------------------------------------------------------------------------------

# Each bit of read_data loads through one of two forms that synthesis builds
# in front of its D pin. In the first, an OAI22 takes the inverted load enable
# (a performed read) on A1, the inverted read value on A2, and the register's
# own QN and the enable on B1 and B2. In the second, an OAI21 takes QN and the
# enable on A1 and A2, and a NAND2 of the enable and the read value on B. The
# patch changes only what reaches the read value's pin, so that the load
# enable stays as synthesis built it.
proc other_input {inst pins net} {
    set found {}
    foreach pin $pins {
        if {[source_net [net_of $inst $pin]] ne $net} { lappend found $pin }
    }
    if {[llength $found] != 1} { return "" }
    return [lindex $found 0]
}

proc read_mux {bit} {
    set flop     [inst_named "u_cfg_registers.read_data\\\[$bit\\\]\$_DFFE_PP_"]
    set mux      [[[net_of $flop D] getFirstOutput] getInst]
    set type     [[$mux getMaster] getName]
    set feedback [net_of $flop QN]
    if {[string match OAI22* $type]} {
        set pin [other_input $mux {B1 B2} $feedback]
        if {$pin eq ""} { fail "read_data\[$bit\]'s multiplexer [$mux getName] does not hold the register's QN" }
        return [list [$mux findITerm A2] [source_net [net_of $mux $pin]] inverted]
    }
    if {![string match OAI21* $type]} { fail "read_data\[$bit\] loads through $type, not an OAI22 or OAI21" }
    set pin [other_input $mux {A1 A2} $feedback]
    if {$pin eq ""} { fail "read_data\[$bit\]'s multiplexer [$mux getName] does not hold the register's QN" }
    set enable [source_net [net_of $mux $pin]]
    set gate   [[[net_of $mux B] getFirstOutput] getInst]
    if {![string match NAND2* [[$gate getMaster] getName]]} {
        fail "read_data\[$bit\]'s multiplexer [$mux getName] takes B from a [[$gate getMaster] getName], not a NAND2"
    }
    set pin [other_input $gate {A B} $enable]
    if {$pin eq ""} { fail "read_data\[$bit\]'s NAND2 [$gate getName] does not take the load enable" }
    return [list [$gate findITerm $pin] $enable true]
}

foreach bit {0 2} {
    lassign [read_mux $bit] value($bit) enable($bit) polarity($bit)
    puts "patch: bit $bit reads its $polarity($bit) value at [[$value($bit) getInst] getName]/[[$value($bit) getMTerm] getName], enable [$enable($bit) getName]"
}
if {$enable(0) ne $enable(2)} { fail "bits 0 and 2 load on different enables" }

# Inverted address bits, from the port's registers
foreach bit {0 1 2} {
    set address_n($bit) [net_of [inst_named "u_cfg_port.address\\\[$bit\\\]\$_DFFE_PP_"] QN]
}

# Repair carried each read value from its gates, beside the registers it
# reads, to the multiplexer beside the port, through buffers and inverter
# pairs with long wires on the upper layers. The patch goes in at the gate's
# end of that chain: only the gate's own short net is cut, and the repair
# wires stay as routed.
proc is_cell {iterm pattern} {
    expr {$iterm ne "NULL" && [string match $pattern [[[$iterm getInst] getMaster] getName]]}
}

proc data_leg {load} {
    while {1} {
        set driver [[$load getNet] getFirstOutput]
        if {[is_cell $driver BUF*]} {
            set load [[$driver getInst] findITerm A]
            continue
        }
        if {![is_cell $driver INV*]} { return $load }
        set previous [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
        if {![is_cell $previous INV*]} { return $load }
        set load [[$previous getInst] findITerm A]
    }
}

# ------------------------------------------------------------------------------
# Patch function
# ------------------------------------------------------------------------------

# read_data[0] loads read_value[0] | (address == 6 or 7), read_data[2] loads
# read_value[2] | (address == 6), each on a performed read only. A net is an
# existing net or a function's output. Each bit's last function drives the
# pin where its data leg starts (leg0, leg2), whose old net, the read value in
# the polarity of its form, becomes the function's input named data0 or data2.
foreach bit {0 2} {
    set leg($bit)  [data_leg $value($bit)]
    set data($bit) [$leg($bit) getNet]
    puts "patch: bit $bit enters its data leg at [[$leg($bit) getInst] getName]/[[$leg($bit) getMTerm] getName]"
}

set functions {decode NOR2x1 {A address_n2 B address_n1}}
if {$polarity(0) eq "inverted"} {
    lappend functions bit0_in INVx2 {A data0} bit0_out NOR2x1 {A bit0_in B decode}
} else {
    lappend functions bit0_in NOR2x1 {A data0 B decode} bit0_out INVx2 {A bit0_in}
}
if {$polarity(2) eq "inverted"} {
    lappend functions bit2_in INVx2 {A data2} bit2_out AOI22x1 {A1 decode A2 address_n0 B1 bit2_in B2 bit2_in}
} else {
    lappend functions bit2_in AOI22x1 {A1 decode A2 address_n0 B1 data2 B2 data2} bit2_out INVx2 {A bit2_in}
}
set outputs {bit0_out leg0 bit2_out leg2}

set nets [dict create \
    address_n0 $address_n(0) address_n1 $address_n(1) address_n2 $address_n(2) data0 $data(0) data2 $data(2)]

# ------------------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------------------

# An island's spares share the prefix of its tie cell, and a spare is free
# while each input is on that tie cell's net and no output drives a net.
proc island_of {inst} {
    if {![regexp {^(spare_c\d+_r\d+[a-z]?)_} [$inst getName] -> prefix]} { fail "[$inst getName] is no spare" }
    return $prefix
}

proc tie_net {prefix} {
    set tie [inst_named ${prefix}_tielox1_0]
    set net [net_of $tie L]
    if {$net eq "NULL"} { fail "$prefix's tie cell drives no net" }
    return $net
}

proc is_free {inst} {
    set tie [tie_net [island_of $inst]]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return 0 }
        if {[$iterm isInputSignal] && [$iterm getNet] ne $tie} { return 0 }
    }
    return 1
}

proc spare_type {inst} {
    regsub {_ASAP7_75t_[LRS]+$} [[$inst getMaster] getName] {} type
    return $type
}

set spares {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { lappend spares $inst }
}
puts "patch: [llength $spares] spare cells"

# What a function joins, each as a list of cells: every net that it reads,
# with the spares chosen so far on that net, and the cell whose pin it drives.
# A spare's wire to what it joins is estimated as the sum of Manhattan
# distances to the nearest cell of each.
set members [dict create]
dict for {name net} $nets {
    dict set members $name [lmap iterm [$net getITerms] { $iterm getInst }]
}

proc joined {function inputs} {
    set groups [lmap name [lsort -unique [dict values $inputs]] { dict get $::members $name }]
    foreach {source target} $::outputs {
        if {$source eq $function} { lappend groups [list [$::leg([string index $target end]) getInst]] }
    }
    return $groups
}

proc distance {inst groups} {
    lassign [centre $inst] x y
    set sum 0
    foreach cells $groups {
        set nearest {}
        foreach cell $cells {
            lassign [centre $cell] cx cy
            lappend nearest [expr {abs($x - $cx) + abs($y - $cy)}]
        }
        incr sum [tcl::mathfunc::min {*}$nearest]
    }
    return $sum
}

# REV1_SPARES may name the spare of a function (function=cell ...), which is
# then checked instead of chosen.
set named [dict create]
if {[info exists ::env(REV1_SPARES)]} {
    foreach entry $::env(REV1_SPARES) {
        lassign [split $entry =] function name
        dict set named $function $name
    }
}

set chosen [dict create]
set rows {}
foreach {function type inputs} $functions {
    set cells [joined $function $inputs]
    if {[dict exists $named $function]} {
        set spare [$block findInst [dict get $named $function]]
        if {$spare eq "NULL"} { fail "$function: spare [dict get $named $function] is missing" }
        if {[spare_type $spare] ne $type} { fail "$function: [$spare getName] is a [spare_type $spare], not a $type" }
        if {$spare in [dict values $chosen] || ![is_free $spare]} { fail "$function: [$spare getName] is used" }
    } else {
        set spare NULL
        set best 0
        foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $spares] {
            if {[spare_type $inst] ne $type || $inst in [dict values $chosen] || ![is_free $inst]} continue
            set length [distance $inst $cells]
            if {$spare eq "NULL" || $length < $best} { set spare $inst; set best $length }
        }
        if {$spare eq "NULL"} { fail "$function: no free $type left" }
    }
    dict set chosen $function $spare
    dict set members $function [list $spare]
    foreach name [lsort -unique [dict values $inputs]] { dict lappend members $name $spare }
    lappend rows [list $function $type [$spare getName] [distance $spare $cells]]
}

# ------------------------------------------------------------------------------
# Rewiring
# ------------------------------------------------------------------------------

# Every net whose pins change loses its wiring and is routed again.
set changed [dict create]
proc touch {net} { dict set ::changed [$net getName] $net }

set cut 0
foreach {function type inputs} $functions {
    set spare [dict get $chosen $function]
    set tie   [tie_net [island_of $spare]]
    $spare setDoNotTouch 0
    $tie setDoNotTouch 0
    touch $tie

    set output [odb::dbNet_create $block rev1_$function]
    dict set nets $function $output
    touch $output
    foreach iterm [$spare getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $output }
    }

    foreach {pin name} $inputs {
        set iterm [$spare findITerm $pin]
        if {[$iterm getNet] eq $tie} { $iterm disconnect; incr cut }
        set net [dict get $nets $name]
        $iterm connect $net
        touch $net
    }
}

foreach {function target} $outputs {
    set iterm $leg([string index $target end])
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $nets $function]
}

foreach net [dict values $changed] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

set file [open $patch_dir/spares_used.txt w]
puts $file [format "%-9s %-8s %-26s %s" function type spare "wire to joined cells (um)"]
foreach row $rows {
    lassign $row function type name length
    puts $file [format "%-9s %-8s %-26s %.2f" $function $type $name [expr {$length / 1000.0}]]
}
close $file

set file [open $patch_dir/changed_nets.txt w]
puts $file [join [lsort [dict keys $changed]] \n]
close $file

puts "patch: [llength $rows] spares used, $cut tie pins cut, [dict size $changed] nets to route"
write_def $patch_dir/patched.def
write_db  $patch_dir/patched.odb
