import argparse
import fnmatch
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lyt", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--empty", nargs="*", default=[])
parser.add_argument("--out", required=True)
args = parser.parse_args()

# The LEF files are given with their full paths, because the technology
# file's own paths count from the DEF's folder and vias go missing silently.
technology = db.Technology()
technology.load(args.lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()
# the reader makes a cell for each via too, which keeps its shapes
masters = [cell for cell in layout.each_cell()
           if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_")]
for cell in masters:
    cell.clear()

# cells of the same name take the layouts of the GDS files
stream_options = db.LoadLayoutOptions()
stream_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for gds in args.gds:
    layout.read(gds, stream_options)

missing = []
for cell in masters:
    cell = layout.cell(cell.cell_index())
    if cell.is_empty() and cell.child_cells() == 0:
        if not any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.empty):
            missing.append(cell.name)
if missing:
    print(f"gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:10])}")
    sys.exit(1)

save = db.SaveLayoutOptions()
save.select_cell(top.cell_index())
layout.write(args.out, save)
print(f"gds: {args.out} with top cell {top.name}, {len(masters)} masters")
