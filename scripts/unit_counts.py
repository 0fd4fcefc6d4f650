#!/usr/bin/env python3
"""Cells, flip-flops, clock gates and area by unit.

Usage: unit_counts.py CHIP_SYNTH_DIR UNIT_DIR UNIT...
"""

import collections
import pathlib
import re
import sys

KINDS = {
    'all instances': 'all',
    'pads': 'pads',
    'SRAMs and black boxes': 'macros',
    'flip-flops and latches': 'flops',
    'buffers': 'buffers',
    'tie cells': 'ties',
}
GATE = re.compile(r'^\s*sg13g2_slgcp_1\s', re.M)


def read_counts(path):
    counts = {}
    for line in path.read_text().splitlines():
        match = re.match(r'^(.*?)\s+(\d+)\s+([\d.]+)$', line)
        if match and match.group(1) in KINDS:
            counts[KINDS[match.group(1)]] = (int(match.group(2)), float(match.group(3)))
    missing = set(KINDS.values()) - set(counts)
    if missing:
        sys.exit('unit_counts: %s lacks %s' % (path, ', '.join(sorted(missing))))
    return counts


def read_power(path):
    # Take the total of the estimate in milliwatts, or none where it was not written
    if not path.exists():
        return float('nan')
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) == 5 and fields[0] == 'total':
            return float(fields[4]) * 1e3
    sys.exit('unit_counts: %s has no total line' % path)


def figures(folder, netlist):
    counts = read_counts(folder / 'counts.rpt')
    cells = counts['all'][0] - counts['pads'][0] - counts['macros'][0]
    area = counts['all'][1] - counts['pads'][1] - counts['macros'][1]
    return {
        'cells': cells,
        'logic': cells - counts['buffers'][0] - counts['ties'][0],
        'flops': counts['flops'][0],
        'gates': len(GATE.findall(netlist.read_text())),
        'area': area,
        'power': read_power(folder / 'power.rpt'),
    }


def chip_registers(folder):
    # Count the kept register bits of the flat netlist by their unit instance
    by_unit = collections.Counter()
    for line in (folder / 'registers.tsv').read_text().splitlines():
        if line.startswith('#'):
            continue
        fields = line.split('\t')
        if len(fields) < 2 or fields[1] != 'kept':
            continue
        parts = fields[0].split('.')
        if parts[0] == 'u_core' and len(parts) > 2:
            unit = parts[1]
        elif parts[0] == 'u_core':
            unit = 'ejs_core'
        elif len(parts) > 1:
            unit = parts[0]
        else:
            unit = 'apurimac'
        by_unit[unit] += 1
    return by_unit


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__.strip())
    chip_dir = pathlib.Path(sys.argv[1])
    unit_dir = pathlib.Path(sys.argv[2])
    units = sys.argv[3:]

    print('unit_counts: reading %s' % chip_dir)
    chip = figures(chip_dir, chip_dir / 'apurimac.v')
    registers = chip_registers(chip_dir)

    row_format = '%-14s %9d %9d %8d %8d %6d %12.1f %8.1f'
    print('%-14s %9s %9s %8s %8s %6s %12s %8s' % ('unit', 'chip regs', 'cells', 'no bufs', 'flops', 'gates',
                                                  'area (um2)', 'mW est.'))
    total = collections.Counter()
    for unit in units:
        print('unit_counts: reading %s' % (unit_dir / unit), file=sys.stderr)
        row = figures(unit_dir / unit, unit_dir / unit / ('%s.v' % unit))
        regs = registers.get('u_' + unit, 0)
        print(row_format % (unit, regs, row['cells'], row['logic'], row['flops'], row['gates'], row['area'],
                            row['power']))
        total.update(row)
        total['regs'] += regs
    print(row_format % ('sum of units', total['regs'], total['cells'], total['logic'], total['flops'],
                        total['gates'], total['area'], total['power']))
    print(row_format % ('chip', chip['flops'], chip['cells'], chip['logic'], chip['flops'], chip['gates'],
                        chip['area'], chip['power']))
    print(row_format % ('chip - units', chip['flops'] - total['regs'], chip['cells'] - total['cells'],
                        chip['logic'] - total['logic'], chip['flops'] - total['flops'],
                        chip['gates'] - total['gates'], chip['area'] - total['area'],
                        chip['power'] - total['power']))


if __name__ == '__main__':
    main()
