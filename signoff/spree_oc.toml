# ==============================================================================
# spree_oc.toml
# Sign-off configuration of the Spree-OC partition
# ==============================================================================

include = "signoff/spree_oc.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/flow/synth/spree_oc.v"
def   = "build/flow/final/spree_oc.def"
gds   = "build/flow/final/spree_oc.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/spree_oc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/spree_oc_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The kit ships no behavioural model of this memory
[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"
