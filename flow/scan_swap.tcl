# ==============================================================================
# scan_swap.tcl
# Plain flops replaced by their scan twins
# ==============================================================================

source flow/settings.tcl
source flow/read_design.tcl
set_thread_count $flow_threads

read_db $build_dir/floorplan/$design_top.odb

set db    [ord::get_db]
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Shared nets
# ------------------------------------------------------------------------------

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# Scan inputs are tied low until the chains are stitched after global placement.
set tie_master [$db findMaster [lindex $tie_low 0]]
set tie_cell   [odb::dbInst_create $block $tie_master scan_tie_low]
set tie_net    [odb::dbNet_create $block scan_tie_low]
[$tie_cell findITerm [lindex $tie_low 1]] connect $tie_net

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

# The masters differ in their pins, so each flop is made again under its own
# name with the twin's master and the same connections. The twin has only QN,
# as the plain flop has.
set swapped 0
foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} continue

    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} { dict set nets [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst

    set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets { [$inst findITerm $pin] connect $net }
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm SI] connect $tie_net
    incr swapped
}
puts "scan: $swapped flops swapped for their scan twins"

# The tie net is held as it is, because repair would give every pin a tie cell.
$tie_net setDoNotTouch 1

global_connect

# ------------------------------------------------------------------------------
# Save
# ------------------------------------------------------------------------------

set out_dir $build_dir/scan
file mkdir $out_dir
write_db  $out_dir/$design_top.odb
write_def $out_dir/$design_top.def
