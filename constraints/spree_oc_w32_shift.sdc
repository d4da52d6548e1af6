# ==============================================================================
# spree_oc_w32_shift.sdc
# Scan shift mode constraints of the 32-warp derivative
# ==============================================================================

# Times in ps, capacitances in fF.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_cfg  -period 10000 [get_ports clk_cfg]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ------------------------------------------------------------------------------
# Variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register file macro has a typical view only, so its delays take 10% either
# way and its setup and hold requirements grow by 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram7_256x256]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeram7_256x256]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Scan shift is on in this mode.
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

proc port_budget {pattern direction reference delay} {
    set ports [get_ports $pattern -filter "direction == $direction"]
    if {$direction eq "input"} {
        set_input_delay  {*}$reference -max $delay $ports
        set_input_delay  {*}$reference -min 0      $ports
    } else {
        set_output_delay {*}$reference -max $delay $ports
        set_output_delay {*}$reference -min 0      $ports
    }
}

set core [at_mean_arrival clk_core]
set cfg  [at_mean_arrival clk_cfg]

# functional ports
foreach prefix {issue_* load_* dispatch_*} {
    port_budget $prefix input  $core 4000
    port_budget $prefix output $core 4000
}
port_budget alu_wb_* input $core 4000
port_budget cfg_* input  $cfg 4000
port_budget cfg_* output $cfg 4000

# scan chains, 0 to 7 on clk_core and 8 on clk_cfg
port_budget {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]} \
    input  $core 4000
port_budget {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]} \
    output $core 4000
port_budget scan_in[8]  input  $cfg 4000
port_budget scan_out[8] output $cfg 4000

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# Both reset pins are asynchronous and enter through two-flop synchronizers.
# The wire to the first stage is bounded to one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]
# Hold is not checked on the asynchronous reset pins, which the synchronizers resample.
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]

# ------------------------------------------------------------------------------
# Register port crossing
# ------------------------------------------------------------------------------

# The request and acknowledge cross through two-flop synchronizers, and the address,
# write data and read data are held stable until the handshake has crossed. Each
# direction is bounded to one shift period. The two clocks stay unrelated while
# shifting, and no scan chain crosses between them.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_cfg]  -to [get_clocks clk_core]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
# Hold is not checked across the asynchronous clocks, because every crossing is resampled.
set_false_path -hold -from [get_clocks clk_cfg]  -to [get_clocks clk_core]
# Hold is not checked across the asynchronous clocks, because every crossing is resampled.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
