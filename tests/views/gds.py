import re
import sys

import klayout.db as db

design = 'indri_feq'
gds_path, lef_path, netlist_path = sys.argv[1:4]


def fail(message):
    print(f'VIEWS FAIL: {message}')
    sys.exit(1)


# LAYOUT
layout = db.Layout()
try:
    layout.read(gds_path)
except RuntimeError as error:
    fail(f'{gds_path} does not load: {error}')
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    fail(f'{gds_path} has the top cells {tops}, not {design} alone')
top = layout.cell(design)

# OUTLINE
# The layout, seal ring included, must fill the abstract's outline exactly.
with open(lef_path) as lef:
    size = re.search(rf'MACRO {design}\b.*?\n\s*SIZE ([\d.]+) BY ([\d.]+)', lef.read(), re.S)
if not size:
    fail(f'{lef_path} gives no size for {design}')
width, height = (float(value) for value in size.groups())
box = top.dbbox()
if box.left != 0 or box.bottom != 0 or abs(box.width() - width) > 0.005 or abs(box.height() - height) > 0.005:
    fail(f'{gds_path} spans {box}, the abstract {width} x {height} um')

# MACROS AND PADS
# Every SRAM and pad instance of the netlist is placed in the layout, and its cell has shapes.
with open(netlist_path) as netlist:
    masters = re.findall(r'^\s*((?:RM_IHPSG13|sg13g2_IOPad)\w+)\s', netlist.read(), re.M)
wanted = {master: masters.count(master) for master in set(masters)}
if not wanted:
    fail(f'{netlist_path} has no SRAM or pad instance')
placed = {}
for instance in top.each_inst():
    name = instance.cell.name
    if name in wanted:
        placed[name] = placed.get(name, 0) + instance.size()
for master, count in sorted(wanted.items()):
    cell = layout.cell(master)
    if cell is None or cell.is_empty() or cell.bbox().empty():
        fail(f'{gds_path} has no layout for {master}')
    if placed.get(master, 0) != count:
        fail(f'{gds_path} places {placed.get(master, 0)} of {master}, the netlist {count}')

layers = sum(1 for _ in layout.layer_indexes())
print(f'GDS {gds_path}: top {design}, {box.width():.2f} x {box.height():.2f} um, {layout.cells()} cells, {layers} layers, '
      + ', '.join(f'{count} {master}' for master, count in sorted(wanted.items())))
