#!/usr/bin/env python3
"""Global-route overflow of the top by region of its floorplan.

Reads the top's DEF for the die and the slices' places, and a congestion report of the global router, and sums
each marker's overflow (usage above the adjusted capacity) into the region that holds its centre: the spine
strip in three bands (south of the centre band, the band within CENTRE um of the die centre, where the merge
and the posting pins meet, and north of it), the channel between the two slices of each side, the area over
each slice, and the margin.
"""
import re
import sys

CENTRE = 30.0


def read_top(def_path):
    units = None
    die = None
    slices = {}
    size = None
    pattern = re.compile(r"^\s*-\s+(u_slice_\w\w)\s+cae_slice\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                die = [int(value) for value in match.groups()]
            match = pattern.match(line)
            if match:
                slices[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    if units is None or die is None or len(slices) != 4:
        sys.exit(f"{def_path}: expected units, a die and four slices, found {len(slices)}")
    return units, [value / units for value in die], {name: (x / units, y / units) for name, (x, y) in slices.items()}


def regions(die, slices, slice_width, slice_height):
    x_mid = (die[0] + die[2]) / 2
    y_mid = (die[1] + die[3]) / 2
    west = slices["u_slice_sw"][0] + slice_width
    east = slices["u_slice_se"][0]
    south_top = slices["u_slice_sw"][1] + slice_height
    north_bottom = slices["u_slice_nw"][1]
    found = [
        ("spine, south", west, east, die[1], y_mid - CENTRE),
        (f"spine, centre band (+/-{CENTRE:.0f} um)", west, east, y_mid - CENTRE, y_mid + CENTRE),
        ("spine, north", west, east, y_mid + CENTRE, die[3]),
        ("channel between the west slices", slices["u_slice_sw"][0], west, south_top, north_bottom),
        ("channel between the east slices", east, slices["u_slice_se"][0] + slice_width, south_top, north_bottom),
    ]
    for name, (x, y) in sorted(slices.items()):
        found.append((f"over {name}", x, x + slice_width, y, y + slice_height))
    assert west < x_mid < east
    return found


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: regions.py TOP_DEF SLICE_WIDTH SLICE_HEIGHT CONGESTION_REPORT...")
    units, die, slices = read_top(sys.argv[1])
    areas = regions(die, slices, float(sys.argv[2]), float(sys.argv[3]))
    for report in sys.argv[4:]:
        totals = {area[0]: [0, 0, 0] for area in areas}
        totals["margin"] = [0, 0, 0]
        markers = 0
        overflow = None
        horizontal = False
        with open(report) as handle:
            for line in handle:
                line = line.strip()
                if not line or line.startswith("srcs:"):
                    continue
                if line.startswith("violation type:"):
                    horizontal = "Horizontal" in line
                    continue
                match = re.match(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)$", line)
                if match:
                    capacity, usage, _ = (int(value) for value in match.groups())
                    overflow = usage - capacity
                    continue
                match = re.match(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)$", line)
                if not match or overflow is None:
                    sys.exit(f"{report}: line not understood: {line}")
                x0, y0, x1, y1 = (float(value) for value in match.groups()[:4])
                x, y = (x0 + x1) / 2, (y0 + y1) / 2
                name = next((a[0] for a in areas if a[1] <= x < a[2] and a[3] <= y < a[4]), "margin")
                totals[name][0] += 1
                totals[name][1] += max(overflow, 0)
                totals[name][2] += max(overflow, 0) if horizontal else 0
                markers += 1
                overflow = None
        print(f"{report}: {markers} congested edges, {sum(t[1] for t in totals.values())} tracks over")
        for name, (count, tracks, across) in totals.items():
            print(f"  {name:40s} {count:6d} edges {tracks:7d} tracks over ({across} horizontal)")


if __name__ == "__main__":
    main()
