# ==============================================================================
# equiv_job.tcl
# Job file and library list of the eqcheck run
# ==============================================================================

# tclsh tools/equiv_job.tcl ref_args     prints the library and parameter words for gatesyn ref
# tclsh tools/equiv_job.tcl job FOLDER   writes FOLDER/job.yaml

source flow/settings.tcl

lassign $argv action folder

if {$action eq "ref_args"} {
    set words {}
    foreach lib $slow_libs { lappend words --lib $lib }
    foreach {name value} $design_params { lappend words -G $name=$value }
    puts [join $words]
    exit 0
}

# The job runs in its own folder, so the libraries are named by whole paths.
# The scan enable is held low, so the swapped flops act as the plain ones, and
# the scan outputs are off both designs. The two clocks are unrelated, so the
# guard against new pulses between them is off.
set lines [list \
    "input_paths:" \
    "  - \['in/ref.v', 'in/ref.v.boxes'\]" \
    "  - \['in/net.v', 'in/ref.v.boxes'\]" \
    "verilog_design1_top: '$design_top'" \
    "verilog_design2_top: '$design_top'" \
    "liberty_files: \[[join [lmap lib $slow_libs { string cat ' [file normalize $lib] ' }] {, }]\]" \
    "mode: replace" \
    "golden_x: free" \
    "coarse_cells: true" \
    "clock: \[clk_core, clk_cfg\]" \
    "constants: {scan_en: 0}" \
    "control_rule: off" \
    "hints: \['in/stages'\]" \
    "report_json: report.json" \
    "log_file: eqcheck.log" \
    "threads: $flow_threads" \
    "budget_wall_s: 1800"]

set file [open $folder/job.yaml w]
puts $file [join $lines \n]
close $file
