#!/usr/bin/env python3
"""Antenna ratios of the final GDS under a stricter reading of the kit's antenna deck.

The kit's deck takes a net as protected when a diode lies anywhere on it, also when only a higher
metal joins the diode to the gate, so a gate can charge through the lower metals with no diode
yet. Sign-off does not judge that case. This check writes a copy of the kit's deck, at run time
into the build folder, in which a diode protects a gate only where it is joined at the layer
judged, runs it on the GDS and fails on any gate over the ratio of 200.

    strict.py GDS TOPCELL OUTDIR [--threads N]
"""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

SUBSTITUTIONS = [
    # The diode flag no longer lifts the limit to the protected one (Ant.e, 20000) for the whole net.
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    # Each layer's ratio reads the diode joined at that layer, and is zero where one is.
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : \g<0>"),
]


def write_deck(kit_deck, path):
    text = open(kit_deck).read()
    for pattern, replacement in SUBSTITUTIONS:
        text, count = re.subn(pattern, replacement, text)
        if count != 1:
            sys.exit(f"ANTENNA STRICT FAIL: the kit's deck has {count} places for {pattern!r}, expected 1")
    folder = os.path.dirname(kit_deck)
    text, count = re.subn(r"^ *script_dir = .*$", f"script_dir = '{folder}'", text, flags=re.M)
    if count != 1:
        sys.exit("ANTENNA STRICT FAIL: the kit's deck sets no script_dir")
    with open(path, "w") as out:
        out.write(text)


def read_report(path):
    """Gate polygons over a limit, each with its largest ratio and the rules it breaks."""
    root = ET.parse(path).getroot()
    gates = {}
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        values = " ".join(value.text or "" for value in item.iter("value"))
        polygon = re.search(r"polygon: \(([^)]*)\)", values)
        # Ant.b items carry the cumulative sums; other rules carry their own ratio.
        sums = [float(x) for x in re.findall(r"\[#sum_m1_\w+\] float: ([-\d.e+]+)", values)] \
            or [float(x) for x in re.findall(r"float: ([-\d.e+]+)", values)]
        if not category.startswith("Ant.") or not polygon or not sums:
            sys.exit(f"ANTENNA STRICT FAIL: unparsed report item {category!r}: {values[:120]!r}")
        gate = gates.setdefault(polygon.group(1), {"ratio": 0.0, "rules": []})
        gate["ratio"] = max(gate["ratio"], max(sums))
        gate["rules"].append(category)
    return gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("topcell")
    parser.add_argument("outdir")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    kit_deck = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc")
    if not os.path.isfile(args.gds):
        sys.exit(f"ANTENNA STRICT FAIL: no GDS at {args.gds}")
    # KLayout reads relative paths from the deck's folder.
    gds = os.path.abspath(args.gds)
    outdir = os.path.abspath(args.outdir)
    os.makedirs(outdir, exist_ok=True)
    deck = os.path.join(outdir, "strict.drc")
    report = os.path.join(outdir, "antenna.lyrdb")
    write_deck(kit_deck, deck)
    if os.path.exists(report):
        os.remove(report)
    with open(os.path.join(outdir, "klayout.log"), "w") as log:
        run = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={args.topcell}",
                              "-rd", f"threads={args.threads}", "-rd", f"report={report}"], stdout=log, stderr=subprocess.STDOUT)
    if run.returncode or not os.path.isfile(report):
        sys.exit(f"ANTENNA STRICT FAIL: klayout ended with {run.returncode}, see {args.outdir}/klayout.log")

    gates = read_report(report)
    for polygon, gate in sorted(gates.items(), key=lambda entry: -entry[1]["ratio"]):
        first = polygon.split(";")[0]
        print(f"gate at ({first}) um: cumulative ratio {gate['ratio']:.1f}, {', '.join(sorted(set(gate['rules'])))}")
    if gates:
        print(f"ANTENNA STRICT FAIL: {len(gates)} gate polygons over their limit in {args.gds}")
        return 1
    print(f"ANTENNA STRICT PASS: no gate over its limit in {args.gds}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
