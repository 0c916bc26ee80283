#!/usr/bin/env python3
import argparse
import re
import sys

GROUPS = ('Sequential', 'Combinational', 'Clock', 'Macro', 'Pad', 'Total')
NUMBER = r'([-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)'
ROW = re.compile(r'^(' + '|'.join(GROUPS) + r')\s+' + r'\s+'.join([NUMBER] * 4) + r'\s+[\d.]+%$')

# The specification's targets, as a share of the full-load power of the same category.
LIMITS = (
    ('idle cells', 'idle', 'cells', 15.0),
    ('two-line cells', 'two_lines', 'cells', 40.0),
    ('two-line SRAMs', 'two_lines', 'sram', 35.0),
)

OVER_LIMIT = 1
BROKEN = 2


class Broken(Exception):
    pass


def read_report(path):
    try:
        with open(path) as report:
            lines = report.read().splitlines()
    except OSError as error:
        raise Broken(f'{path}: {error.strerror}')

    header = {}
    totals = {}
    for line in lines:
        if line.startswith('POWER FAIL'):
            raise Broken(f'{path}: {line}')
        for key in ('Netlist', 'Parasitics'):
            if line.startswith(key + ': '):
                header[key] = line[len(key) + 2:]
        window = re.match(r'^Core clock: .* over ([\d.]+) us', line)
        if window:
            header['window'] = float(window.group(1))
        clock_pins = re.match(r'^SRAM clock pins: ' + NUMBER + ' W', line)
        if clock_pins:
            header['clock pins'] = float(clock_pins.group(1))
        row = ROW.match(line)
        if row and row.group(1) not in totals:
            totals[row.group(1)] = float(row.group(5))

    missing = [name for name in ('Netlist', 'Parasitics', 'window', 'clock pins') if name not in header]
    missing += [group for group in GROUPS if group not in totals]
    if missing:
        raise Broken(f'{path}: no {", ".join(missing)} found')
    parts = sum(totals[group] for group in GROUPS[:-1])
    if abs(parts - totals['Total']) > 0.005 * totals['Total']:
        raise Broken(f'{path}: groups add to {parts:.5e} W, the total is {totals["Total"]:.5e} W')

    # The macro clock pins are counted apart from OpenSTA's groups.
    return {
        'netlist': header['Netlist'],
        'parasitics': header['Parasitics'],
        'window': header['window'],
        'cells': 1e3 * (totals['Sequential'] + totals['Combinational'] + totals['Clock']),
        'sram': 1e3 * (totals['Macro'] + header['clock pins']),
        'pads': 1e3 * totals['Pad'],
        'total': 1e3 * (totals['Total'] + header['clock pins']),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--idle', required=True)
    parser.add_argument('--two-lines', required=True)
    parser.add_argument('--workload', required=True)
    parser.add_argument('--peak')
    parser.add_argument('--output', required=True)
    arguments = parser.parse_args()
    paths = {'idle': arguments.idle, 'two_lines': arguments.two_lines, 'workload': arguments.workload}
    if arguments.peak:
        paths['peak'] = arguments.peak

    try:
        runs = {name: read_report(path) for name, path in paths.items()}
        for key in ('netlist', 'parasitics'):
            if len({run[key] for run in runs.values()}) != 1:
                raise Broken(f'the reports differ in their {key}')
        for category in ('cells', 'sram', 'total'):
            if runs['workload'][category] <= 0.0:
                raise Broken(f'full-load {category} power is {runs["workload"][category]} mW')
    except Broken as error:
        print(f'POWER RATIOS FAIL: {error}')
        return BROKEN

    # TABLE
    full_load = runs['workload']
    lines = [
        'Typical corner (1.20 V, 25 C)',
        f'Netlist: {full_load["netlist"]}',
        f'Parasitics: {full_load["parasitics"]}',
        '',
        f'{"run":<10} {"window us":>10} {"cells mW":>10} {"SRAM mW":>10} {"pads mW":>10} {"total mW":>10}',
    ]
    for name, run in runs.items():
        lines.append(f'{name:<10} {run["window"]:>10.1f} {run["cells"]:>10.3f} {run["sram"]:>10.3f} '
                     f'{run["pads"]:>10.3f} {run["total"]:>10.3f}')

    lines += ['', f'{"share of full load":<18} {"cells":>10} {"SRAM":>10} {"total":>10}']
    for name, run in runs.items():
        if name == 'workload':
            continue
        shares = [100.0 * run[category] / full_load[category] for category in ('cells', 'sram', 'total')]
        lines.append(f'{name:<18} ' + ' '.join(f'{share:>9.1f}%' for share in shares))

    lines += ['', f'{"target":<18} {"measured":>10} {"limit":>10}']
    over = []
    for label, name, category, limit in LIMITS:
        share = 100.0 * runs[name][category] / full_load[category]
        verdict = 'PASS' if share <= limit else 'FAIL'
        if verdict == 'FAIL':
            over.append(label)
        lines.append(f'{label:<18} {share:>9.1f}% {limit:>9.0f}%  {verdict}')

    lines += ['', 'SRAM and total figures rest on the SRAM Liberty power tables and are estimates.']
    lines.append('')
    if over:
        lines.append(f'POWER RATIOS FAIL: {", ".join(over)} over the limit')
    else:
        lines.append('POWER RATIOS PASS')
    text = '\n'.join(lines) + '\n'
    print(text, end='')
    with open(arguments.output, 'w') as output:
        output.write(text)
    return OVER_LIMIT if over else 0


if __name__ == '__main__':
    sys.exit(main())
