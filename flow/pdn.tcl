# ==============================================================================
# pdn.tcl
# Block power grid up to the M7 supply pins
# ==============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Block grid
# ------------------------------------------------------------------------------

proc strap {layer values} {
    dict with values {
        add_pdn_stripe -grid block -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
    }
}

define_pdn_grid -name block -voltage_domains CORE -pins M7
add_pdn_stripe -grid block -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid block -layer M2 -width $rail_width -followpins
strap M5 $m5_strap
strap M6 $m6_strap
strap M7 $m7_strap

add_pdn_connect -grid block -layers {M1 M2}
add_pdn_connect -grid block -layers {M2 M5}
add_pdn_connect -grid block -layers {M5 M6}
# Stock vias between M6 and M7 put their cuts closer than the V6 spacing rule.
add_pdn_connect -grid block -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# ------------------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------------------

# The block's M5 straps run on over the macros, and every macro's M4 supply
# straps take vias to each of them.
define_pdn_grid -name macros -macro -cells $macro_master -halo $macro_halo -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
