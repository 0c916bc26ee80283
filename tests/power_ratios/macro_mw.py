#!/usr/bin/env python3
"""Mean clock-pin power of each SRAM macro type in a gate-level power run, in mW per instance.

    macro_mw.py NETLIST RUN_LOG

RUN_LOG is the log of a run of the power model (build/power_ratios/*/workload.log), which holds the
power window and the edges counted at each macro's clock pins by the state of its enables. The
energies are those of the macros' typical Liberty. Prints one [power] macro_mw line for each type.
"""
import os
import re
import sys
from collections import defaultdict


def clock_pin_energies(library, pin, prefix):
    """Energy in pJ of a rise and of a fall at PIN, for each state {MEN WEN REN} of its port."""
    text = open(library).read()
    if not re.search(r"capacitive_load_unit\s*\(1,pf\)", text) or not re.search(r'voltage_unit\s*:\s*"1V"', text):
        sys.exit(f"MACRO POWER FAIL: {library} does not give its energies in pJ")
    start = text.find(f"pin({pin})")
    if start < 0:
        sys.exit(f"MACRO POWER FAIL: {library} has no pin {pin}")
    block = text[start:text.find("pin(", start + 1)]
    groups = re.findall(r'when\s*:\s*"([^"]+)";\s*rise_power\("scalar"\)\{\s*values \(([-\d.]+)\);\s*\}\s*'
                        r'fall_power\("scalar"\)\{\s*values \(([-\d.]+)\);', block)
    energies = []
    for state in range(8):
        levels = {f"{prefix}MEN": state >> 2 & 1, f"{prefix}WEN": state >> 1 & 1, f"{prefix}REN": state & 1}
        found = []
        for when, rise, fall in groups:
            expression = when.replace("!", " not ").replace("&", " and ").replace("|", " or ")
            if eval(expression, {}, levels):
                found.append((float(rise), float(fall)))
        if len(found) != 1:
            sys.exit(f"MACRO POWER FAIL: {library}: {pin} has {len(found)} power groups for state {state}")
        energies.append(found[0])
    return energies


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    netlist, run_log = sys.argv[1:]
    types = dict((name, cell) for cell, name in
                 re.findall(r"^\s*(RM_IHPSG13_\w+)\s+\\?(\S+)\s", open(netlist).read(), re.M))
    if not types:
        sys.exit(f"MACRO POWER FAIL: no SRAM macro in {netlist}")

    window_ns = None
    counts = {}
    for line in open(run_log):
        match = re.match(r"POWER WINDOW ([\d.]+) ns to ([\d.]+) ns", line)
        if match:
            window_ns = float(match.group(2)) - float(match.group(1))
        match = re.match(r"SRAM EVENTS power_window\.power_window\.bench\.dut\.(\S+)\.events (\S+) (rise|fall) ((?:\d+ ){7}\d+)$",
                         line.strip())
        if match:
            counts[(match.group(1), match.group(2), match.group(3))] = [int(x) for x in match.group(4).split()]
    if not window_ns:
        sys.exit(f"MACRO POWER FAIL: no power window in {run_log}")

    library_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lib")
    energies = {}
    power_mw = defaultdict(list)
    for name, cell in sorted(types.items()):
        total_pj = 0.0
        for pin, prefix in (("A_CLK", "A_"), ("A_BIST_CLK", "A_BIST_")):
            key = (cell, pin)
            if key not in energies:
                energies[key] = clock_pin_energies(os.path.join(library_dir, f"{cell}_typ_1p20V_25C.lib"), pin, prefix)
            for edge, index in (("rise", 0), ("fall", 1)):
                if (name, pin, edge) not in counts:
                    sys.exit(f"MACRO POWER FAIL: no {edge} counts of {name}/{pin} in {run_log}")
                total_pj += sum(count * pair[index] for count, pair in zip(counts[(name, pin, edge)], energies[key]))
        power_mw[cell].append(total_pj * 1e-12 / (window_ns * 1e-9) * 1e3)

    print(f"window {window_ns:.0f} ns, {len(types)} macros")
    for cell, values in sorted(power_mw.items()):
        print(f"{cell}: {len(values)} instances, {min(values):.3f} to {max(values):.3f} mW, "
              f"mean {sum(values) / len(values):.3f} mW, total {sum(values):.3f} mW")
    for cell, values in sorted(power_mw.items()):
        print(f"macro_mw.{cell} = {sum(values) / len(values):.3f}")


if __name__ == "__main__":
    main()
