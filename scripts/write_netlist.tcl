# ==============================================================================
# write_netlist.tcl
# Verilog netlist of a layout DEF
# ==============================================================================

# Run from the repository root with NETLIST_DEF and NETLIST_OUT set.

source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
read_def $::env(NETLIST_DEF)

# Taps, fill and decaps hold no logic and have no simulation model.
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $::env(NETLIST_OUT)
