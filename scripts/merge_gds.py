# Tomura-QM GDS merge
#
# Run as: klayout -zz -r scripts/merge_gds.py -rd def_file=IN.def -rd gds_file=OUT.gds
import glob
import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_path = os.path.abspath(def_file)  # noqa: F821, set by klayout -rd
out_path = os.path.abspath(gds_file)  # noqa: F821

# Read the DEF with the kit's layer map and every LEF named in full, since the
# technology's own LEF paths count from the DEF's folder
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, "lef", name + ".lef") for name in
         ("fakeram7_2048x39", "fakeram_256x128", "fakeram_256x64", "fakeregfile_64x64")]
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

# Take no geometry from the cells' LEF, so that each cell is an empty box to fill from GDS
options.lefdef_config.macro_resolution_mode = 1
layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()
print(f"merge_gds: read {def_path}, top {top.name}, dbu {layout.dbu}")

# Fill each placed cell from the kit's GDS
libraries = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
filled = set()
for path in libraries:
    library = pya.Layout()
    library.read(path)
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name in filled:
            continue
        if library.has_cell(cell.name):
            cell.clear()
            cell.copy_tree(library.cell(cell.name))
            filled.add(cell.name)
    print(f"merge_gds: {os.path.basename(path)} read, {len(filled)} cells filled so far")

# The memories have no GDS in the kit, and the fakeregfile has none either. Keep them as
# empty cells, which sign-off takes as black boxes with their LEF pins.
masters = set()
for path in lefs:
    masters.update(line.split()[1] for line in open(path) if line.startswith("MACRO "))
missing = []
for cell in layout.each_cell():
    if cell.name not in masters or cell.name in filled:
        continue
    if cell.name.startswith("fake"):
        cell.clear()
        print(f"merge_gds: {cell.name} left empty as a black box")
    else:
        missing.append(cell.name)
if missing:
    raise RuntimeError(f"merge_gds: no GDS for {', '.join(sorted(missing))}")

layout.write(out_path)
print(f"merge_gds: wrote {out_path}, {len(filled)} kit cells")
