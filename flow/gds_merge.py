# ==============================================================================
# gds_merge.py
# Final GDS from the routed DEF and the kit's cell layouts
# ==============================================================================

# klayout -zz -r flow/gds_merge.py -rd def_file=DEF -rd gds_file=GDS

import subprocess

import pya

# Kit paths come from the flow settings.
query = "source flow/settings.tcl\n" + "\n".join(
    f"puts [join ${name} |]" for name in ("tech_lef", "cell_lefs", "macro_lef", "cell_gds", "layer_tech", "design_top"))
answer = subprocess.run(["tclsh"], input=query, text=True, capture_output=True, check=True).stdout.splitlines()
tech_lef, cell_lefs, macro_lef, cell_gds, layer_tech, design_top = answer
lef_files = [tech_lef] + cell_lefs.split("|") + [macro_lef]

# The technology's LEF/DEF layer map is kept, and its own LEF list, which counts
# from the DEF's folder, is replaced by absolute paths.
technology = pya.Technology()
technology.load(layer_tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

# Standard cells take their drawn layouts. The register file macro has none in
# the kit, so it keeps the pins and obstructions of its LEF.
cell_layouts = []
for path in cell_gds.split("|"):
    cells = pya.Layout()
    cells.read(path)
    cell_layouts.append(cells)
options.lefdef_config.macro_layouts = cell_layouts

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
if top.name != design_top:
    raise SystemExit(f"gds_merge: top cell {top.name}, expected {design_top}")
layout.write(gds_file)
print(f"gds_merge: {gds_file}, {layout.cells()} cells")
