# ==============================================================================
# spree_oc_eco.toml
# Sign-off configuration of the kit-update ECO
# ==============================================================================

include = "signoff/spree_oc.limits.toml"
name    = "spree_oc_eco"
design  = "design.json"
patience = 3

# The frozen layout that the ECO starts from, its result and the kit update,
# so that make can point them elsewhere with -D
[vars]
start     = "build/flow/final"
frozen_db = "build/signoff/full/layout/final.odb"
eco       = "build/eco"
kit       = "build/kit"

[files]
synth = "build/flow/synth/spree_oc.v"
def   = "$eco/spree_oc.def"
gds   = "$eco/spree_oc.gds"

# ------------------------------------------------------------------------------
# Corners of the kit update
# ------------------------------------------------------------------------------

# The update's Liberty lacks the banned cells, and its rules carry the raised
# capacitance of M2 to M5. The macro keeps the kit's own view.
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
# Frozen layout
# ------------------------------------------------------------------------------

# The start is the frozen layout's database as the frozen design's own whole
# sign-off run wrote it. Where the ECO changes nothing, its DEF is the frozen
# DEF byte for byte, and sign-off will not take a start that is the same file
# as the final layout. The database holds the same cells, places, pins and
# wires, and make runs that sign-off first.
[frozen]
start  = "$frozen_db"
keep   = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "the ECO may resize and add cells and reroute their nets, and nothing else"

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
# ECO targets
# ------------------------------------------------------------------------------

# The specification's bound on the ECO: at most 4% of the cells of the start
# added, removed, resized or moved. Sign-off's counts and placed_cells leave
# fill and taps out, and the start's count is the final one less the net gain.
[[goal]]
figure = "eco_changed_pct"
value  = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max    = 4.0
