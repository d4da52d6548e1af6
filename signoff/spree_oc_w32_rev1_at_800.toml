# ==============================================================================
# spree_oc_w32_rev1_at_800.toml
# Revision 1 judged against the 800 MHz limits
# ==============================================================================

include  = "signoff/spree_oc_w32_at_800.limits.toml"
design   = "designs/spree_oc_w32_rev1_at_800.json"
patience = 3

# Revision 1 is the base 32-warp routed database with the identification
# registers built from its spares by a metal-only patch. Its synthesized
# netlist is the resynthesis of the patched RTL, against which equivalence
# proves the hand-patched layout.
[vars]
synth  = "build/flow_w32_rev1/synth"
layout = "build/rev1"
start  = "build/flow_w32/final"
kit    = "build/kit"

[files]
synth = "$synth/spree_oc_w32.v"
def   = "$layout/spree_oc_w32.def"
gds   = "$layout/spree_oc_w32.gds"

# A metal-only change keeps every cell, place and base layer of the start, its
# clock tree, pins, pin order and outline. The masks, the clock wiring and the
# spares used are measured by the project's own comparison, because the run
# gives no figure for them.
[frozen]
start  = "$start/spree_oc_w32.def"
keep   = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
reason = "revision 1 changes metal and via masks only, so that the 32-warp base layers serve both revisions"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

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
sdc  = ["constraints/spree_oc_w32_800_func.sdc"]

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
