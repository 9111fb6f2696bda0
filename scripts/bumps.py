#!/usr/bin/env python3
"""Supply feed points of the top's bumps, as the [power] sources of its sign-off configuration.

Each rail has bumps at a 50 um pitch in x and y, VDD on a grid through the die centre and VSS half a pitch
away in both, inside the die. A bump is a 16 um square pad, fed on every M9 strap of its rail under it at
four points along the strap.

With the slice's DEF and the SRAMs' LEF, a column of pads stands over each group of SRAMs in the slices,
centred on it, with a pad on every row of both rails (25 um apart, alternating) along the group's length. SRAMs
closer than the slice's SRAM halo in x and in y form one group, so a column of SRAMs is one group, and so is a
pair of tags side by side. A grid pad stays only where it keeps 25 um from each of them in x or in y.
"""
import argparse
import re
import sys

PITCH = 50.0
PAD = 16.0
POINTS = (-6.0, -2.0, 2.0, 6.0)
# Least distance between the centres of two pads over the SRAM groups, in x or in y: half the grid's pitch,
# which leaves 9 um between pads. The tolerance takes SRAM groups that stand a few tenths closer.
SPACING = PITCH / 2 - 0.5
# SRAMs closer than this in x and in y stand in one group: no cell row runs between them (the slice's SRAM halo).
GROUP_GAP = 2.16


def straps(def_path):
    units = None
    rails = {}
    net = None
    die = None
    in_special = False
    for line in open(def_path):
        if units is None:
            match = re.match(r'UNITS DISTANCE MICRONS (\d+)', line)
            if match:
                units = int(match.group(1))
        match = re.match(r'DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)', line)
        if match:
            die = [int(value) for value in match.groups()]
        if line.startswith('SPECIALNETS'):
            in_special = True
        elif line.startswith('END SPECIALNETS'):
            break
        if not in_special:
            continue
        match = re.match(r'\s*- (\S+)', line)
        if match:
            net = match.group(1)
        for stripe in re.finditer(r'M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)', line):
            width, x1, y1, x2, y2 = (int(value) for value in stripe.groups())
            if x1 != x2:
                sys.exit(f'bumps: M9 strap of {net} is not vertical at x {x1}')
            rails.setdefault(net, set()).add(x1)
    if units is None or die is None:
        sys.exit('bumps: no UNITS or DIEAREA in the DEF')
    return units, die, {name: sorted(x / units for x in xs) for name, xs in rails.items()}


def bump_sites(width, height, offset):
    """Pad centres every PITCH from the die centre, shifted by offset in x and y, with the pad inside the die."""
    def axis(length):
        centre = length / 2 + offset
        first = centre - PITCH * int((centre - PAD / 2) // PITCH)
        values = []
        value = first
        while value + PAD / 2 <= length:
            values.append(value)
            value += PITCH
        return values
    return [(x, y) for x in axis(width) for y in axis(height)]


def sizes(lef_paths):
    """Width and height of each macro in the LEF files, in um."""
    found = {}
    for path in lef_paths:
        name = None
        for line in open(path):
            match = re.match(r'\s*MACRO (\S+)', line)
            if match:
                name = match.group(1)
            match = re.match(r'\s*SIZE ([\d.]+) BY ([\d.]+)', line)
            if match and name:
                found[name] = (float(match.group(1)), float(match.group(2)))
    return found


def slice_srams(slice_def, lef_paths):
    """The slice's size and its SRAMs as boxes in its own coordinates, in um."""
    macros = sizes(lef_paths)
    units = None
    die = None
    boxes = []
    for line in open(slice_def):
        match = re.match(r'UNITS DISTANCE MICRONS (\d+)', line)
        if match:
            units = int(match.group(1))
        match = re.match(r'DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)', line)
        if match:
            die = [int(value) for value in match.groups()]
        match = re.match(r'\s*- (\S+) (\S+) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)', line)
        if match and match.group(2) in macros:
            if match.group(5) not in ('N', 'S', 'FN', 'FS'):
                sys.exit(f'bumps: SRAM {match.group(1)} stands turned ({match.group(5)})')
            width, height = macros[match.group(2)]
            x, y = int(match.group(3)), int(match.group(4))
            boxes.append((x, y, width, height))
    if units is None or die is None or not boxes:
        sys.exit(f'bumps: no UNITS, DIEAREA or SRAM in {slice_def}')
    slice_size = ((die[2] - die[0]) / units, (die[3] - die[1]) / units)
    return slice_size, [(x / units, y / units, x / units + width, y / units + height) for x, y, width, height in boxes]


def near(a, b):
    return (max(b[0] - a[2], a[0] - b[2]) < GROUP_GAP and
            max(b[1] - a[3], a[1] - b[3]) < GROUP_GAP)


def groups(boxes):
    """The SRAMs' boxes gathered into groups, each as the box that bounds its SRAMs."""
    found = []
    for box in boxes:
        joined = [box]
        rest = []
        for group in found:
            if any(near(box, other) for other in group):
                joined.extend(group)
            else:
                rest.append(group)
        found = rest + [joined]
    return [(min(b[0] for b in group), min(b[1] for b in group), max(b[2] for b in group), max(b[3] for b in group))
            for group in found]


def sram_groups(top_def, slice_def, lef_paths):
    """Each SRAM group of each slice in the top as (x of its centre, lowest y, highest y), west to east."""
    (slice_width, slice_height), boxes = slice_srams(slice_def, lef_paths)
    placed = []
    for line in open(top_def):
        match = re.match(r'\s*- (\S+) cae_slice \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)', line)
        if match:
            placed.append((match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)))
    units = next(int(match.group(1)) for line in open(top_def) if (match := re.match(r'UNITS DISTANCE MICRONS (\d+)', line)))
    if not placed:
        sys.exit('bumps: no slice in the top\'s DEF')
    found = []
    for name, x0, y0, orient in placed:
        x0, y0 = x0 / units, y0 / units
        flip_x = orient in ('S', 'FN')
        flip_y = orient in ('S', 'FS')
        for x1, y1, x2, y2 in groups(boxes):
            if flip_x:
                x1, x2 = slice_width - x2, slice_width - x1
            if flip_y:
                y1, y2 = slice_height - y2, slice_height - y1
            found.append(((x1 + x2) / 2 + x0, y0 + y1, y0 + y2))
    return sorted(found)


def group_sites(width, height, found):
    """Pads over the SRAM groups, by rail: on each group's centre line, on every row of both rails within the
    group's length. Groups on one centre line share their pads; two groups side by side must stand a pad column
    apart."""
    for index, (x, low, high) in enumerate(found):
        for other_x, other_low, other_high in found[index + 1:]:
            beside = low - PAD / 2 <= other_high + PAD / 2 and other_low - PAD / 2 <= high + PAD / 2
            if beside and 0 < abs(other_x - x) < SPACING:
                sys.exit(f'bumps: SRAM groups at {x:.3f} and {other_x:.3f} are too close for a pad column each')
    sites = {'VDD': [], 'VSS': []}
    for x, low, high in found:
        # A group at the die's edge, such as a column of the narrow SRAMs, gets its pads moved inward until they
        # lie inside the die.
        x = min(max(x, PAD / 2), width - PAD / 2)
        for rail, offset in (('VDD', 0.0), ('VSS', PITCH / 2)):
            for row in sorted({y for _, y in bump_sites(width, height, offset)}):
                if low - PAD / 2 <= row <= high + PAD / 2 and (x, row) not in sites[rail]:
                    sites[rail].append((x, row))
    return sites


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_path')
    parser.add_argument('--slice-def', help='the slice\'s DEF, whose SRAMs get pads over them')
    parser.add_argument('--lef', nargs='+', default=[], help='LEF files that give the SRAMs\' sizes')
    args = parser.parse_args()
    units, die, rails = straps(args.def_path)
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    for rail in ('VDD', 'VSS'):
        if rail not in rails:
            sys.exit(f'bumps: no M9 strap on {rail}')
    lines = ['# Written by scripts/bumps.py from the top\'s DEF: one 16 um pad every 50 um per rail, fed at four',
             '# points on each M9 strap of its rail under it.']
    over = {'VDD': [], 'VSS': []}
    if args.slice_def:
        if not args.lef:
            sys.exit('bumps: --slice-def needs --lef with the SRAMs\' sizes')
        found = sram_groups(args.def_path, args.slice_def, args.lef)
        over = group_sites(width, height, found)
        columns = {f'{x:.3f}' for sites in over.values() for x, _ in sites}
        lines.append('# Over the SRAM groups (x ' + ', '.join(sorted(columns, key=float)) +
                     ') a pad stands on every row of both rails along each group, 25 um apart.')
        print('bumps: SRAM groups at ' + ', '.join(f'{x:.3f} ({low:.1f} to {high:.1f})' for x, low, high in found),
              file=sys.stderr)
    placed = [site for sites in over.values() for site in sites]
    for rail, offset in (('VDD', 0.0), ('VSS', PITCH / 2)):
        points = []
        pads = 0
        grid = [(x, y) for x, y in bump_sites(width, height, offset)
                if all(abs(x - other_x) >= SPACING or abs(y - other_y) >= SPACING for other_x, other_y in placed)]
        for x, y in over[rail] + grid:
            under = [strap for strap in rails[rail] if abs(strap - x) <= PAD / 2]
            if under:
                pads += 1
            for strap in under:
                points.extend((strap, y + step) for step in POINTS)
        if not points:
            sys.exit(f'bumps: no feed point on {rail}')
        body = ', '.join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points)
        lines.append(f'sources.{rail} = [{body}]')
        print(f'bumps: {rail} {pads} pads, {len(points)} feed points', file=sys.stderr)
    print('\n'.join(lines))


if __name__ == '__main__':
    main()
