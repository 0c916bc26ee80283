#!/usr/bin/env python3
import argparse
import os
import re
import sys
import xml.etree.ElementTree as ET

import klayout.db as db

GATE_STACK = ["GatPoly", "Cont", "Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4"]

ORIENTATIONS = {
    "N": "R0", "W": "R90", "S": "R180", "E": "R270", "FN": "M90", "FS": "M0", "FW": "M45", "FE": "M135",
    "R0": "R0", "R90": "R90", "R180": "R180", "R270": "R270", "MY": "M90", "MX": "M0", "MXR90": "M45", "MYR90": "M135",
}


def kit_layers():
    properties = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    layers = {}
    for entry in ET.parse(properties).getroot().iter("properties"):
        name = entry.findtext("name") or ""
        source = re.fullmatch(r"(\d+)/(\d+)", entry.findtext("source") or "")
        if name.endswith(".drawing") and source:
            layers[name[:-len(".drawing")]] = (int(source.group(1)), int(source.group(2)))
    return layers


def read_lef(path, macro):
    text = re.sub(r"#.*", "", open(path).read())
    found = re.search(rf"^\s*MACRO\s+{re.escape(macro)}\s*$(.*?)^\s*END\s+{re.escape(macro)}\s*$", text, re.M | re.S)
    if not found:
        sys.exit(f"SRAM PIN FAIL: no macro {macro} in {path}")
    body = found.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)

    # Pin shapes are read in GDS coordinates, which holds only while both offsets are zero.
    for keyword in ("ORIGIN", f"FOREIGN\\s+{re.escape(macro)}"):
        offset = re.search(rf"^\s*{keyword}\s+(\S+)\s+(\S+)", body, re.M)
        if offset and (float(offset.group(1)) or float(offset.group(2))):
            sys.exit(f"SRAM PIN FAIL: {macro} has a non-zero {keyword.split()[0]} offset in {path}")

    pins = []
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        layer = None
        for statement in ";".join(re.findall(r"^\s*PORT\s*$(.*?)^\s*END\s*$", pin, re.M | re.S)).split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON"):
                values = [float(word) for word in words[1:] if word != "MASK"]
                if "MASK" in words:
                    values = values[1:]
                points = [db.DPoint(values[i], values[i + 1]) for i in range(0, len(values), 2)]
                shape = db.DPolygon(db.DBox(*points)) if words[0] == "RECT" else db.DPolygon(points)
                pins.append((name, layer, shape))
    return db.DBox(0, 0, float(size.group(1)), float(size.group(2))), pins


def chip_transform(outline, x, y, orientation):
    if orientation.upper() not in ORIENTATIONS:
        sys.exit(f"SRAM PIN FAIL: unknown orientation {orientation}")
    rotation = db.DCplxTrans(getattr(db.DTrans, ORIENTATIONS[orientation.upper()]))
    corner = (rotation * outline).p1
    return db.DCplxTrans(db.DVector(x - corner.x, y - corner.y)) * rotation


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("macro")
    parser.add_argument("coordinates", nargs="+", help="X Y pairs in um")
    parser.add_argument("--place", nargs=3, metavar=("X", "Y", "ORIENT"),
                        help="instance location in um and orientation (DEF or OpenDB name), for chip coordinates")
    parser.add_argument("--lef", help="LEF of the macro, by default the kit's")
    args = parser.parse_args()
    if len(args.coordinates) % 2:
        parser.error("coordinates come in X Y pairs")

    lef = args.lef or os.path.join(os.environ["PDK_ROOT"], f"ihp-sg13g2/libs.ref/sg13g2_sram/lef/{args.macro}.lef")
    for path in (args.gds, lef):
        if not os.path.isfile(path):
            sys.exit(f"SRAM PIN FAIL: no file {path}")
    outline, pins = read_lef(lef, args.macro)
    to_chip = db.DCplxTrans()
    if args.place:
        to_chip = chip_transform(outline, float(args.place[0]), float(args.place[1]), args.place[2])

    layout = db.Layout()
    layout.read(args.gds)
    cell = layout.cell(args.macro)
    if cell is None:
        sys.exit(f"SRAM PIN FAIL: no cell {args.macro} in {args.gds}")
    layers = {name: layout.layer(*number) for name, number in kit_layers().items()}

    # CONNECTIVITY
    extractor = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, cell, []))
    extractor.threads = 2
    conductors = {name: extractor.make_polygon_layer(layers[name], name) for name in GATE_STACK}
    gate = conductors["GatPoly"] & extractor.make_polygon_layer(layers["Activ"], "Activ")
    extractor.register(gate, "gate")
    extractor.connect(gate)
    extractor.connect(gate, conductors["GatPoly"])
    for name in GATE_STACK:
        extractor.connect(conductors[name])
    for lower, upper in zip(GATE_STACK, GATE_STACK[1:]):
        extractor.connect(conductors[lower], conductors[upper])

    # LEF pins
    # Pin shapes go into the top cell on layers of their own, so that every net reaching a pin is
    # a net of the top circuit and its shapes come back in macro coordinates.
    pin_layers = {}
    for name, layer, shape in pins:
        if layer in conductors:
            pin_layers.setdefault(layer, layout.layer())
            cell.shapes(pin_layers[layer]).insert(shape)
    pin_regions = {}
    for layer, index in pin_layers.items():
        pin_regions[layer] = extractor.make_polygon_layer(index, f"{layer}.pin")
        extractor.connect(pin_regions[layer])
        extractor.connect(pin_regions[layer], conductors[layer])
    extractor.extract_netlist()

    # POINTS
    failures = 0
    count = len(args.coordinates) // 2
    for index in range(count):
        x, y = args.coordinates[2 * index], args.coordinates[2 * index + 1]
        point = to_chip.inverted() * db.DPoint(float(x), float(y))
        label = f"gate at ({x},{y}) um:"
        where = f"({point.x:.3f},{point.y:.3f}) um of {args.macro}"

        # The strict check names a gate by a corner of its polygon, so a gate that only touches
        # the point is taken.
        window = db.DBox(point, point).enlarged(0.002, 0.002).to_itype(layout.dbu)
        gates = db.Region(db.RecursiveShapeIterator(layout, cell, layers["GatPoly"], window, False)) \
            & db.Region(db.RecursiveShapeIterator(layout, cell, layers["Activ"], window, False))
        touched = gates.interacting(db.Region(window))
        if touched.count() != 1:
            reason = "is in no gate" if touched.is_empty() else f"touches {touched.count()} gates"
            print(f"{label} FAIL, {where} {reason}")
            failures += 1
            continue
        polygon = touched[0]
        inside = polygon.bbox().center()
        if not polygon.inside(inside):
            inside = polygon.decompose_trapezoids()[0].bbox().center()
        net = extractor.probe_net(gate, inside)
        if net is None:
            print(f"{label} FAIL, the gate at {where} is on no net")
            failures += 1
            continue

        # Pins on the net
        touching = {layer: extractor.shapes_of_net(net, region, True) for layer, region in pin_regions.items()}
        reached = set()
        for name, layer, shape in pins:
            if layer in touching and not touching[layer].interacting(db.Region(shape.to_itype(layout.dbu))).is_empty():
                reached.add(name)
        if len(reached) == 1:
            print(f"{label} pin {reached.pop()}")
            continue
        failures += 1
        if reached:
            print(f"{label} FAIL, the gate at {where} is on net {net.expanded_name()}, which reaches pins {' '.join(sorted(reached))}")
        else:
            print(f"{label} FAIL, the gate at {where} is on net {net.expanded_name()}, which reaches no pin")

    if failures:
        print(f"SRAM PIN FAIL: {failures} of {count} points")
        return 1
    print(f"SRAM PIN PASS: {count} points")
    return 0


if __name__ == "__main__":
    sys.exit(main())
