# ==============================================================================
# spree_oc.toml
# Sign-off configuration of the Spree-OC partition
# ==============================================================================

include = "signoff/spree_oc.limits.toml"
design  = "design.json"
patience = 3

# The flow's build folder, so that a trial layout can be judged with -D
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/spree_oc.v"
def   = "$flow/final/spree_oc.def"
gds   = "$flow/final/spree_oc.gds"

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
# Clock-domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_cfg_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each taken through a two-flop reset synchronizer in every domain it resets"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_port.request"]
reason = "register-port request from clk_cfg into clk_core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_registers.ack"]
reason = "register-port acknowledge from clk_core back into clk_cfg"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_port.write", "u_cfg_port.address", "u_cfg_port.write_data"]
reason = "loaded with the request register and held by the port while it is high and one clk_cfg cycle after it falls, longer than the synchronized request; used only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_registers.read_data"]
reason = "loaded before the acknowledge rises and held until the next request; captured in clk_cfg at the edge at which cfg_ack rises for a read"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["cfg_wdata"]
reason = "every register field fits in bits 4:0, so bits 15:5 of the write data are not read"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"

# ------------------------------------------------------------------------------
# Planted faults
# ------------------------------------------------------------------------------

# Only the check of the data that a write returns after a read abandoned by a
# port reset catches cfg_rdata loaded at a write's acknowledge.
[[fault]]
patch = "tests/faults/cfg_rdata_on_writes.patch"
fails = "bench"
