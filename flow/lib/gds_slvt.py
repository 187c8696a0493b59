# GDS of a routed ASAP7 layout that holds SLVT cells beside LVT ones (the 58 GBd grade): as gds.py, with the kit's
# SLVT cells merged too. Run by KLayout with -rd def_file=DEF -rd gds_file=GDS, and for a top with a block also
# -rd block_lef=LEF -rd block_gds=GDS -rd block_name=NAME.

import os

import klayout.db as db

kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
tech_lef = os.path.join(kit, "lef", "asap7_tech_1x_201209.lef")
cell_lefs = [os.path.join(kit, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "SL")]
cell_gdss = [os.path.join(kit, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("L", "SL")]
lyt = os.path.join(kit, "KLayout", "asap7.lyt")

# The technology's LEF paths count from the DEF's folder, so the LEF files are named here in full.
technology = db.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [tech_lef] + cell_lefs
config.read_lef_with_def = False

# Every macro is taken from a GDS, none is drawn from its LEF: the kit's cells from theirs, a block from its own.
libraries = []
for path in cell_gdss:
    library = db.Layout()
    library.read(path)
    libraries.append(library)
config.macro_layouts = libraries
if "block_gds" in globals():
    config.lef_files = [tech_lef] + cell_lefs + [os.path.abspath(block_lef)]
    block = db.Layout()
    block.read(block_gds)
    if block_name not in [cell.name for cell in block.top_cells()]:
        raise SystemExit(f"{block_gds} has no top cell {block_name}")
    config.macro_layouts = libraries + [block]
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# DEF pins land on the pin datatype alone. Each is copied to the drawn metal of its layer, so that a wire of the top
# that ends on the pin meets metal.
metals = [19, 20] + [10 * n for n in range(3, 10)]
for number in metals:
    pin = layout.find_layer(number, 251)
    if pin is None:
        continue
    top.shapes(layout.layer(number, 0)).insert(top.shapes(pin))

missing = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
if missing:
    raise SystemExit(f"cells without a layout: {', '.join(sorted(missing))}")

# Without timestamps the same layout always streams to the same bytes, so that a rebuild leaves sign-off's record
# of the GDS standing.
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(gds_file, save)
print(f"{gds_file}: {top.name}, {sum(1 for _ in top.each_inst())} instances from {def_file}")
