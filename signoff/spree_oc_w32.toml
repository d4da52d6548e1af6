# ==============================================================================
# spree_oc_w32.toml
# Sign-off configuration of the 32-warp derivative
# ==============================================================================

include  = "signoff/spree_oc_w32.limits.toml"
design   = "designs/spree_oc_w32.json"
patience = 3

# The derivative's synthesis and layout, and the kit update that they are
# built on. Its pin order is held to the released database's by the project's
# own check (make check-pin-order-w32), because the frozen check reads the
# start database under the derivative's top name.
[vars]
synth  = "build/flow_w32/synth"
layout = "build/flow_w32/final"
kit    = "build/kit"

[files]
synth = "$synth/spree_oc_w32.v"
def   = "$layout/spree_oc_w32.def"
gds   = "$layout/spree_oc_w32.gds"

# ------------------------------------------------------------------------------
# Corners of the kit update
# ------------------------------------------------------------------------------

# The derivative is built on the kit update from synthesis on. The update's
# Liberty lacks the banned cells, and its rules carry the raised capacitance of
# M2 to M5. The macro keeps the kit's own view.
[[corner]]
name = "SS"
lib  = ["$kit/lib/asap7sc7p5t_*_SS_nldm_*.lib*"]
rcx  = "$kit/rcx_patterns.rules"

[[corner]]
name = "TT"
lib  = ["$kit/lib/asap7sc7p5t_*_TT_nldm_*.lib*"]
rcx  = "$kit/rcx_patterns.rules"

[[corner]]
name = "FF"
lib  = ["$kit/lib/asap7sc7p5t_*_FF_nldm_*.lib*"]
rcx  = "$kit/rcx_patterns.rules"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/spree_oc_w32_938_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/spree_oc_w32_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The kit ships only an empty stub of this memory
[[macro]]
name  = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# The spare islands' registers are scan flops that the RTL lacks, with their
# data inputs tied low, and are compared like the others with the scan enable
# held low. The other spares drive nothing, and no check needs them listed.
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

# A hold on the twin register of warp w XOR 16 passed the bench's twin-warp
# case until it checked each read's latency exactly.
[[fault]]
patch = "tests/faults/w32_twin_hold.patch"
build = "make w32-rtl"
fails = "bench"
