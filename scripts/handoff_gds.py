#!/usr/bin/env python3
"""Cell list of a hand-off GDS against the masters of its physical netlists."""
import argparse
import fnmatch
import re
import sys

import klayout.db as db

INSTANCE = re.compile(r'^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\S+)\s+\(', re.M)
KEYWORDS = {'module', 'input', 'output', 'inout', 'wire', 'assign', 'endmodule'}


def masters(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f'handoff gds: {error}')
    return {name for name, _ in INSTANCE.findall(text) if name not in KEYWORDS}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--gds', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--netlist', action='append', required=True, help='physical netlist of every level in it')
    parser.add_argument('--macro', action='append', default=[], help='a hardened block that must be in it')
    parser.add_argument('--empty', action='append', default=[], help='pattern of a cell that may be empty')
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        sys.exit(f'handoff gds: {args.gds} does not read: {error}')
    cells = {cell.name: cell for cell in layout.each_cell()}
    tops = [cell.name for cell in layout.top_cells()]

    faults = []
    if tops != [args.top]:
        faults.append(f'top cells {tops}, expected [{args.top}]')
    missing = sorted(name for name in set().union(*(masters(path) for path in args.netlist)) if name not in cells)
    if missing:
        faults.append(f'{len(missing)} masters of the netlists are not in the GDS: {" ".join(missing[:10])}')
    for macro in args.macro:
        if macro not in cells:
            faults.append(f'no cell {macro}')
        elif cells[macro].is_empty():
            faults.append(f'cell {macro} is empty')
    empty = sorted(name for name, cell in cells.items() if cell.is_empty())
    unexpected = [name for name in empty if not any(fnmatch.fnmatch(name, pattern) for pattern in args.empty)]
    if unexpected:
        faults.append(f'empty cells beyond the placeholders: {" ".join(unexpected)}')
    standard = sorted(name for name in cells if '_ASAP7_75t_' in name)

    top = cells.get(args.top)
    box = top.dbbox() if top else db.DBox()
    lines = [f'gds: {args.gds}',
             f'top cell: {" ".join(tops)}, {box.width():.3f} x {box.height():.3f} um',
             f'cells: {len(cells)}, of them {len(standard)} standard cells',
             f'hardened blocks: {" ".join(args.macro) or "none"}',
             f'empty cells: {" ".join(empty) or "none"}']
    lines += [f'FAULT {fault}' for fault in faults]
    lines.append('GDS READ FAILED' if faults else 'GDS READ PASSED')
    open(args.report, 'w').write('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    sys.exit(1 if faults else 0)


if __name__ == '__main__':
    main()
