"""GDS of dlp_top."""

import os
import re
import sys

import klayout.db as db

flow_dir = os.environ["FLOW_DIR"]
pdk = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd")
top_name = "dlp_top"
sram = "sky130_sram_2kbyte_1rw1r_32x512_8"
def_path = os.path.join(flow_dir, "6_final.def")
gds_path = os.path.join(flow_dir, "6_final.gds")

# LEFs the database was built with: the platform's technology and cells, and the
# run-time SRAM view
lef_files = [
    os.path.join(platform, "lef", "sky130_fd_sc_hd.tlef"),
    os.path.join(platform, "lef", "sky130_fd_sc_hd_merged.lef"),
    os.path.join(flow_dir, "views", sram + ".lef"),
]
gds_files = [
    os.path.join(pdk, "sky130_fd_sc_hd", "gds", "sky130_fd_sc_hd.gds"),
    os.path.join(pdk, "sky130_sram_macros", "gds", sram + ".gds"),
]
via_layers = {"via1": (68, 44), "via2": (69, 44), "via3": (70, 44), "via4": (71, 44)}

for path in lef_files + gds_files + [def_path]:
    if not os.path.isfile(path):
        sys.exit(f"gds: {path} is missing")

# Read the DEF with the platform's layer map. The LEF paths are made absolute,
# because the technology file's own paths count from the DEF's folder and a LEF
# that is not found costs every signal via with no more than a warning.
technology = db.Technology()
technology.load(os.path.join(platform, "sky130hd.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.paths_relative_to_cwd = True
prefix = config.via_cellname_prefix
options.lefdef_config = config

layout = db.Layout()
print(f"gds: reading {def_path}", flush=True)
layout.read(def_path, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: no cell {top_name} in the DEF")

# Empty the cells that the kit's GDS provides, then merge that GDS into them
kit_cells = set()
for path in gds_files:
    library = db.Layout()
    library.read(path)
    kit_cells.update(cell.name for cell in library.each_cell())
for cell in layout.each_cell():
    if cell.name in kit_cells:
        cell.clear()
for path in gds_files:
    print(f"gds: merging {path}", flush=True)
    layout.read(path)

# Keep only the design's own tree
result = db.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top_name)
result_top.copy_tree(top)

# Every referenced cell must have contents
empty = sorted(result.cell(index).name for index in result_top.called_cells()
               if result.cell(index).is_empty())
if empty:
    sys.exit(f"gds: {len(empty)} cells have no layout: {' '.join(empty[:20])}")
print(f"gds: {len(result_top.called_cells())} cells below {top_name}, none empty")


# Count the via references of the DEF's regular nets by via name
def net_vias(path, names):
    counts = {}
    in_nets = False
    with open(path) as text:
        for line in text:
            if line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif in_nets:
                for token in re.findall(r"\)\s*([A-Za-z_][\w$\[\]./-]*)", line):
                    if token in names:
                        counts[token] = counts.get(token, 0) + 1
    return counts


# Find the cut layer of every via cell
cut_of = {}
for cell in result.each_cell():
    if not cell.name.startswith(prefix):
        continue
    for layer_name, (number, datatype) in via_layers.items():
        index = result.find_layer(number, datatype)
        if index is not None and not cell.shapes(index).is_empty():
            cut_of[cell.name[len(prefix):]] = layer_name
placed = {}
for instance in result_top.each_inst():
    name = instance.cell.name
    if name.startswith(prefix):
        placed[name[len(prefix):]] = placed.get(name[len(prefix):], 0) + instance.size()

# Every via of a signal net must be in the GDS, and each of via1 to via4 must carry some
expected = net_vias(def_path, set(cut_of))
signal_vias = dict.fromkeys(via_layers, 0)
for name, count in expected.items():
    signal_vias[cut_of[name]] += count
for layer_name, count in signal_vias.items():
    print(f"gds: {layer_name} {count} signal vias")
missing = [layer for layer, count in signal_vias.items() if count == 0]
if missing:
    sys.exit(f"gds: no signal vias on {' '.join(missing)}")
short = {name: (count, placed.get(name, 0)) for name, count in expected.items()
         if placed.get(name, 0) < count}
if short:
    sys.exit(f"gds: vias lost in streaming (DEF, GDS): {short}")

result.write(gds_path)
print(f"gds: wrote {gds_path}")
