# ==============================================================================
# spree_oc_compact.toml
# Sign-off configuration of the compact outline
# ==============================================================================

include  = "signoff/spree_oc_compact.limits.toml"
design   = "designs/spree_oc_938.json"
patience = 3

# The compact outline's synthesis and layout, the kit update that they are
# built on, and the 800 MHz grade's ECO database, whose ports and pin order
# the outline keeps.
[vars]
synth  = "build/flow_compact/synth"
layout = "build/flow_compact/final"
kit    = "build/kit"
eco_db = "build/eco/spree_oc.def"

[files]
synth = "$synth/spree_oc.v"
def   = "$layout/spree_oc.def"
gds   = "$layout/spree_oc.gds"

# ------------------------------------------------------------------------------
# Corners of the kit update
# ------------------------------------------------------------------------------

# The outline is built on the kit update from synthesis on. The update's Liberty
# lacks the banned cells, and its rules carry the raised capacitance of M2 to
# M5. The macro keeps the kit's own view.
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
# Ports of the 800 MHz grade
# ------------------------------------------------------------------------------

# The outline is smaller and the pins stand in other places, but the ports and
# each pin's side and order along that side are the 800 MHz grade's, as that
# grade's ECO database holds them in the DEF that make eco writes.
[frozen]
start  = "$eco_db"
keep   = ["ports", "pin_order"]
reason = "the compact outline keeps the ports of the released grades, and each pin's side and order along it, in a smaller die"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/spree_oc_938_func.sdc"]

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
