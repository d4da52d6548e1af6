# ==============================================================================
# views.tcl
# Hand-off views of the routed block
# ==============================================================================

source flow/settings.tcl
set out_dir $build_dir/views
file mkdir $out_dir

# A session with VIEWS_CORNER (SS, TT or FF) writes the parasitics and timing
# model of that corner alone, because a model written with several corners
# loaded can carry the slow delays. Without it, the session writes the rest.
set corner [expr {[info exists ::env(VIEWS_CORNER)] ? $::env(VIEWS_CORNER) : ""}]

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
foreach lib [corner_libs [expr {$corner eq "" ? "SS" : $corner}]] { read_liberty $lib }

read_db $build_dir/final/$design_top.odb
set ::clock_tree_built 1

if {$corner eq ""} {

    # --------------------------------------------------------------------------
    # Abstract
    # --------------------------------------------------------------------------

    # Every routing layer is closed over the whole die, so that the top level
    # reaches the block through its pins alone.
    write_abstract_lef -bloat_occupied_layers $out_dir/$design_top.lef

    # --------------------------------------------------------------------------
    # Netlists
    # --------------------------------------------------------------------------

    write_verilog -remove_cells [concat $fill_cells $tap_master] $out_dir/$design_top.v
    write_verilog -include_pwr_gnd $out_dir/${design_top}_pg.v

    # --------------------------------------------------------------------------
    # Constraints by mode
    # --------------------------------------------------------------------------

    # The port budgets count from the extracted clock tree.
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
    foreach mode {func shift} { set_mode $mode }
    foreach mode {func shift} {
        define_scene ${mode}_SS -mode $mode -liberty [corner_libs SS]
        read_sdc -mode $mode [set ${mode}_sdc]
        write_sdc -mode $mode $out_dir/${design_top}_$mode.sdc
    }
    exit
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/${design_top}_$corner.spef
read_spef $out_dir/${design_top}_$corner.spef

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

# The model is written from the functional constraints without their drivers.
# A driving cell on the clock ports would add its delay to every arc.
set sdc_file [open $func_sdc]
set lines    [split [read -nonewline $sdc_file] \n]
close $sdc_file
set sdc_file [open $out_dir/model_$corner.sdc w]
puts $sdc_file [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] \n]
close $sdc_file
read_sdc $out_dir/model_$corner.sdc

write_timing_model -library_name ${design_top}_$corner $out_dir/${design_top}_$corner.lib
