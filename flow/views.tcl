# ==============================================================================
# views.tcl
# Hand-off views of the routed block
# ==============================================================================

source flow/settings.tcl

# VIEWS_DATABASE, VIEWS_RULES and VIEWS_LIB_DIR name the source: the frozen
# routed design with the kit as installed, or the ECO database with the kit
# update's Liberty and extraction rules.
set database $::env(VIEWS_DATABASE)
set rules    $::env(VIEWS_RULES)
set update   $::env(VIEWS_LIB_DIR)
set out_dir  $::env(VIEWS_OUT)
set work_dir $out_dir/work
file mkdir $work_dir

# A session with VIEWS_CORNER (SS, TT or FF) writes the parasitics and timing
# model of that corner alone, because a model written with several corners
# loaded can carry the slow delays. Without it, the session writes the rest.
set corner [expr {[info exists ::env(VIEWS_CORNER)] ? $::env(VIEWS_CORNER) : ""}]

# The kit update keeps the kit's file names, gzipped or not. It holds the
# released macro's view alone, so another macro keeps the kit's.
proc view_libs {corner} {
    set libs [corner_libs $corner]
    if {$::update eq ""} { return $libs }
    lmap lib $libs {
        set stem  [regsub {\.gz$} [file tail $lib] ""]
        set found [glob -nocomplain -directory $::update $stem $stem.gz]
        if {$found eq {} && $lib eq $::macro_lib} {
            set lib
        } elseif {[llength $found] != 1} {
            error "views: [llength $found] files for $stem in $::update, not one"
        } else {
            lindex $found 0
        }
    }
}

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
set libs [view_libs [expr {$corner eq "" ? "SS" : $corner}]]
foreach lib $libs { read_liberty $lib }

read_db $database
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
    extract_parasitics -for_timing -ext_model_file $rules
    foreach mode {func shift} { set_mode $mode }
    foreach mode {func shift} {
        define_scene ${mode}_SS -mode $mode -liberty $libs
        read_sdc -mode $mode [set ${mode}_sdc]
        write_sdc -mode $mode $out_dir/${design_top}_$mode.sdc
    }
    exit
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $rules
write_spef $out_dir/${design_top}_$corner.spef
read_spef $out_dir/${design_top}_$corner.spef

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

# The model is written from the functional constraints without their drivers.
# A driving cell on the clock ports would add its delay to every arc, and the
# one named in the constraints would come from whichever library holds it.
set sdc_file [open $func_sdc]
set lines    [split [read -nonewline $sdc_file] \n]
close $sdc_file
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
if {[lsearch -regexp $kept {^[^#]*\mset_driv(e|ing_cell)\M}] >= 0} {
    error "views: $func_sdc sets a driver that is not on a line of its own"
}
set model_sdc $work_dir/model_$corner.sdc
set sdc_file [open $model_sdc w]
puts $sdc_file [join $kept \n]
close $sdc_file
read_sdc $model_sdc

write_timing_model -library_name ${design_top}_$corner $out_dir/${design_top}_$corner.lib
