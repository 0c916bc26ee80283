import os
import re
import sys
import time

import pya

design = "indri_feq"
build = os.environ.get("BUILD_DIR", "build/indri_feq")
# Repair or final stage
stage = os.environ.get("GDS_STAGE", "6_final")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
start = time.time()

def stop(message):
    print(message, flush=True)
    sys.exit(1)


# VIEWS
def_file = os.path.join(build, stage + ".def")
with open(def_file) as text:
    header, _, components = text.read().partition("\nCOMPONENTS ")
components = components.partition("\nEND COMPONENTS")[0]
memories = sorted(set(re.findall(r"^ *- \S+ (RM_IHPSG13_\w+)", components, re.M)))
lefs = [os.path.join(platform, "lef", name) for name in
        ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
lefs += [os.path.join(kit, "libs.ref/sg13g2_sram/lef", memory + ".lef") for memory in memories]
gds_files = [os.path.join(platform, "gds", name) for name in
             ("sg13g2_stdcell.gds", "sg13g2_io.gds", "bondpad_70x70.gds")]
gds_files += [os.path.join(kit, "libs.ref/sg13g2_sram/gds", memory + ".gds") for memory in memories]

# DATABASE
# The LEF paths are given in full, since a technology file looks for them beside the DEF.
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# The cells that the DEF reader made from abstracts are emptied and filled again from the kit's
# layouts, which keeps the DEF's vias.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files:
    layout.read(path)

# Clean copy of the top cell
chip = pya.Layout()
chip.dbu = layout.dbu
chip_top = chip.create_cell(design)
chip_top.copy_tree(top)
# The memories' bit-cell kit has a few cells that are empty by design.
empty = [cell.name for cell in chip.each_cell()
         if cell.is_empty() and not re.match(r"RM_IHPSG13_1P_BITKIT_16x2_", cell.name)]
if empty:
    stop("cells without layout: " + ", ".join(sorted(empty)[:10]))
# Die box
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", header)[1])
corners = re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", header).groups()
die = pya.DBox(*(int(value) / units for value in corners)).to_itype(chip.dbu)
print(f"Cells {sum(1 for _ in chip.each_cell())}, die {die.width() * chip.dbu:.2f} x {die.height() * chip.dbu:.2f} um", flush=True)

# SEAL RING
library = pya.Library.library_by_name("SG13_dev")
if library is None:
    stop("the kit's PCell library SG13_dev is not loaded: run KLayout with -n sg13g2 and KLAYOUT_PATH set")
declaration = library.layout().pcell_declaration("sealring")
defaults = declaration.params_as_hash(declaration.get_parameters())
edge = float(re.sub("[a-z]+", "", defaults["edgeBox"].default))
seal = chip.add_pcell_variant(library, declaration.id(), {
    "l": f"{die.width() * chip.dbu - 2 * edge}u", "w": f"{die.height() * chip.dbu - 2 * edge}u"})
instance = chip_top.insert(pya.CellInstArray(seal, pya.Trans(die.left, die.bottom)))
instance.flatten()
chip.cell(seal).delete()
print(f"Seal ring added in {time.time() - start:.0f} s", flush=True)

# FILL
def um(value):
    return int(round(value / chip.dbu))


# A cell is kept off when any of its instances is longer than 50 um on either side, since the west
# and east edges turn the I/O fillers on their side.
hard_cells = set()
for instance in chip_top.each_inst():
    if max(instance.bbox().width(), instance.bbox().height()) > um(50):
        hard_cells.add(instance.cell_index)
hard = pya.Region()
cells = pya.Region()
for instance in chip_top.each_inst():
    cells.insert(instance.bbox())
    if instance.cell_index in hard_cells:
        hard.insert(instance.bbox())
hard.merge()
# Area inside the seal ring
edge_seal = pya.Region(chip_top.shapes(chip.layer(39, 0)))
inside = edge_seal.holes().sized(-um(10))
step = um(200)
tiles = [pya.Box(x, y, min(x + step, die.right), min(y + step, die.top))
         for x in range(die.left, die.right, step) for y in range(die.bottom, die.top, step)]


# Drawn shapes near a box
def drawn(number, datatype, box):
    shapes = chip_top.begin_shapes_rec_touching(chip.layer(number, datatype), box)
    shapes.unselect_cells(list(hard_cells))
    return pya.Region(shapes)


def fill(name, passes, gap, clear, blocked, origin=None):
    """passes: [(shapes, fill box, pitch_x, pitch_y)] in um, largest first. Each pass fills what the
    ones before it left, gap away from their fill boxes, and stays clear of the hard cells. Without
    an origin, KLayout places the pattern for each polygon of free area on its own."""
    holder = chip.create_cell("fill_holder")
    patterns = []
    for shapes, box, pitch_x, pitch_y in passes:
        pattern = chip.create_cell("fill_pattern")
        for number, datatype, shape in shapes:
            pattern.shapes(chip.layer(number, datatype)).insert(pya.DBox(*shape))
        patterns.append((pattern.cell_index(), pya.DBox(*box).to_itype(chip.dbu),
                         pya.Vector(um(pitch_x), 0), pya.Vector(0, um(pitch_y))))
    keep_off = hard.sized(um(clear))
    margin = pya.Vector(um(gap), um(gap))
    for tile in tiles:
        # Each tile loses half the gap along its edges, because fill patterns of neighbouring tiles
        # do not line up when the origin is chosen per polygon.
        free = pya.Region(tile.enlarged(-um(gap / 2), -um(gap / 2))) & inside
        free -= keep_off + blocked(tile.enlarged(um(5), um(5)))
        for pattern_index, box, row_step, column_step in patterns:
            if free.is_empty():
                break
            remaining = pya.Region()
            untouched = pya.Region()
            holder.fill_region(free, pattern_index, box, row_step, column_step, origin,
                               remaining, margin, untouched)
            free = remaining + untouched
    holder.flatten(True)

    # Patterns of two free polygons that meet at a corner or a narrow neck can come closer than the
    # gap, so the shapes that do are dropped in pairs.
    area = 0
    dropped = 0
    layers = sorted({(number, datatype) for shapes, *_ in passes for number, datatype, _ in shapes})
    for number, datatype in layers:
        index = chip.layer(number, datatype)
        placed = pya.Region(holder.shapes(index))
        placed.merged_semantics = False
        if gap > 0:
            crowded = placed.sized(um(gap / 2) - 1).merged().interacting(placed, 2)
            kept = placed.not_interacting(crowded)
            dropped += placed.count() - kept.count()
            placed = kept
        area += placed.area()
        chip_top.shapes(index).insert(placed)
    holder.delete()
    for pattern_index, *_ in patterns:
        if chip.is_valid_cell_index(pattern_index):
            chip.delete_cell(pattern_index)
    share = 100.0 * area / (die.width() * die.height())
    print(f"{name} fill: {share:.1f}% of the die, {dropped} shapes dropped, {time.time() - start:.0f} s", flush=True)


# Lower metals
# Fill keeps 0.5 um from drawn metal and 0.6 um between its shapes, above the 0.42 um of the rules.
metals = (("Metal1", 8, False, 3.0, 4.2), ("Metal2", 10, True, 3.6, 4.2), ("Metal3", 30, False, 3.0, 4.2),
          ("Metal4", 50, True, 3.0, 4.2), ("Metal5", 67, False, 3.6, 4.2))
for name, number, vertical, square, pitch in metals:
    sizes = [(square, square, pitch, pitch), (4.8, 2.0, 5.4, 2.6), (4.8, 1.0, 5.4, 1.6), (2.0, 1.0, 2.6, 1.6),
             (1.0, 1.0, 1.6, 1.6)]
    if vertical:
        sizes = [(height, width, pitch_y, pitch_x) for width, height, pitch_x, pitch_y in sizes]
    passes = [([(number, 22, (0, 0, width, height))], (0, 0, width, height), pitch_x, pitch_y)
              for width, height, pitch_x, pitch_y in sizes]
    fill(name, passes, 0.6, 0.5,
         lambda box: drawn(number, 0, box).sized(um(0.5)) + drawn(number, 23, box) + drawn(number, 24, box)
         + drawn(26, 0, box).sized(um(1.0)) + drawn(160, 0, box))

# Top metals
for name, number in (("TopMetal1", 126), ("TopMetal2", 134)):
    fill(name, [([(number, 22, (0, 0, 5.0, 10.0))], (0, 0, 5.0, 10.0), 8.1, 13.1)], 3.1, 3.1,
         lambda box: drawn(number, 0, box).sized(um(3.05)) + drawn(number, 23, box) + drawn(number, 24, box)
         + drawn(26, 0, box).sized(um(4.9)) + drawn(160, 0, box))

# Activ and GatPoly
# Both stay 1.2 um outside every cell, so that no device changes.
cell_keep_off = cells.merged().sized(um(1.2))
fill("Activ and GatPoly",
     [([(1, 22, (0.0, 0.0, 4.0, 4.0)), (5, 22, (0.0, 5.1, 4.2, 7.9))], (0, 0, 5.0, 9.0), 5.0, 9.0)], 0, 1.0,
     lambda box: cell_keep_off & pya.Region(box) | drawn(1, 23, box) + drawn(5, 23, box), pya.Point())

# STREAM
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.write_context_info = False
chip.write(os.path.join(build, stage + ".gds"), save)
print(f"GDS written in {time.time() - start:.0f} s", flush=True)

# PICTURE
if stage != "6_final":
    sys.exit(0)
view = pya.LayoutView()
view.load_layout(os.path.join(build, stage + ".gds"), False)
view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(os.path.join(build, "layout.png"), 800, 800)
print(f"Picture written in {time.time() - start:.0f} s", flush=True)
