# Planted case for make check-sdc-cases: release 1.0's functional SDC with the
# load return input budget raised from 680 to 690 ps. The check must fail it.
# ==============================================================================
# spree_oc_func.sdc
# Functional mode constraints of Spree-OC
# ==============================================================================

# Times in ps, capacitances in fF.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk_core -period 1250  [get_ports clk_core]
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
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeram7_64x256]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Scan shift is off in this mode.
set_case_analysis 0 [get_ports scan_en]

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

# issue
port_budget issue_*    input  $core 500
port_budget issue_*    output $core 500

# ALU writeback
port_budget alu_wb_*   input  $core 625

# load return
port_budget load_*     input  $core 690
port_budget load_*     output $core 680

# dispatch
port_budget dispatch_* input  $core 560
port_budget dispatch_* output $core 560

# register port
port_budget cfg_*      input  $cfg  4000
port_budget cfg_*      output $cfg  4000

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

# The scan ports carry nothing in this mode and have no budget of their own, so
# their wires are only bounded to one core period.
set_max_delay 1250 -ignore_clock_latency -from [get_ports scan_in*]
# The scan outputs are bounded alike, from the last flop of each chain.
set_max_delay 1250 -ignore_clock_latency -to [get_ports scan_out*]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# Both reset pins are asynchronous and enter through two-flop synchronizers.
# The wire to the first stage is bounded to one core period.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]
# Hold is not checked on the asynchronous reset pins, which the synchronizers resample.
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]

# ------------------------------------------------------------------------------
# Register port crossing
# ------------------------------------------------------------------------------

# The request and acknowledge cross through two-flop synchronizers, and the address,
# write data and read data are held stable until the handshake has crossed. Each
# direction is bounded to one core period, so the skew between bits stays well under
# a synchronizer's settling time.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_cfg]  -to [get_clocks clk_core]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
# Hold is not checked across the asynchronous clocks, because every crossing is resampled.
set_false_path -hold -from [get_clocks clk_cfg]  -to [get_clocks clk_core]
# Hold is not checked across the asynchronous clocks, because every crossing is resampled.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
