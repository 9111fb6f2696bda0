#!/usr/bin/env python3
"""Global-route overflow of a window derivative's slice by region of the floorplan.

Reads the placed DEF for the SRAMs and a congestion report of the global router, and sums each marker's
overflow (usage above capacity) into the region that holds its centre. The window-64 wide slice (11 SRAMs) has
the two end channels, the logic west of each end pair, the open middle west of column A and the rest. The
window-16 slice (5 SRAMs, tags at the north end of the east edge and the narrow SRAMs at the south end) has the
logic beside each group, each group with its halo, and the middle, split at the column's halo into the logic
and the open east edge.
"""
import re
import sys

HALO = 2.16


def read_srams(def_path):
    units = None
    srams = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(fake\w+)\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    sizes = {"fakeram_256x64": (16.72, 42.0), "fakeram_32x46": (6.08, 11.2), "fakeregfile_32x46": (6.08, 16.8)}
    die = None
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
            if match:
                die = [int(value) for value in match.groups()]
            match = pattern.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                width, height = sizes[master]
                x = int(x) / units
                y = int(y) / units
                srams[name.replace("\\", "")] = (master, orient, x, y, x + width, y + height)
    if units is None or die is None or len(srams) not in (5, 11):
        sys.exit(f"{def_path}: expected units, a die and 5 or 11 SRAMs, found {len(srams)}")
    return srams, [value / units for value in die]


def split_column(srams, die):
    """Regions of the window-16 slice, whose column leaves the east edge open between its two groups."""
    boxes = list(srams.values())
    if any(box[1] != "N" for box in boxes):
        sys.exit("expected every SRAM in R0 (N in the DEF)")
    # The groups part at the widest space between neighbours in the column.
    boxes.sort(key=lambda box: box[3])
    spaces = [boxes[k + 1][3] - boxes[k][5] for k in range(len(boxes) - 1)]
    split = spaces.index(max(spaces)) + 1
    south, north = boxes[:split], boxes[split:]
    west = min(box[2] for box in boxes) - HALO
    north_low = min(box[3] for box in north) - HALO
    south_high = max(box[5] for box in south) + HALO
    return [
        ("north band, logic west of the tags", 0.0, west, north_low, die[3]),
        ("north tags and halo", west, die[2], north_low, die[3]),
        ("middle, logic west of the column", 0.0, west, south_high, north_low),
        ("middle, open east edge", west, die[2], south_high, north_low),
        ("south band, logic west of the SRAMs", 0.0, west, 0.0, south_high),
        ("south SRAMs and halo", west, die[2], 0.0, south_high),
    ]


def regions(srams, die):
    tags = {name: box for name, box in srams.items() if box[0] == "fakeram_256x64"}
    pairs = [box for box in tags.values() if box[1] == "FN"]
    if len(pairs) != 2:
        sys.exit("expected two tags in MY (FN in the DEF), one for each end channel")
    column_west = min(box[2] for box in srams.values() if box[1] == "N" and box[2] > max(p[4] for p in pairs))
    found = []
    for pair in sorted(pairs, key=lambda box: box[3]):
        end = "south" if pair[3] < die[3] / 2 else "north"
        west = min(box[2] for box in tags.values() if box[3] == pair[3] and box[1] == "N" and box[2] < pair[2])
        low, high = pair[3] - HALO, pair[5] + HALO
        found.append((f"{end} end channel", pair[4], column_west, low, high))
        found.append((f"{end} end band, logic west of the pair", 0.0, west - HALO, low, high))
        found.append((f"{end} end pair and halo", west - HALO, pair[4], low, high))
    south_top = max(r[4] for r in found if r[0].startswith("south"))
    north_bottom = min(r[3] for r in found if r[0].startswith("north"))
    found.append(("open middle, west of column A", 0.0, column_west - HALO, south_top, north_bottom))
    found.append(("front of column A (halo)", column_west - HALO, column_west, south_top, north_bottom))
    return found


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: congestion_regions.py PLACED_DEF CONGESTION_REPORT...")
    srams, die = read_srams(sys.argv[1])
    areas = split_column(srams, die) if len(srams) == 5 else regions(srams, die)
    for report in sys.argv[2:]:
        totals = {area[0]: [0, 0] for area in areas}
        totals["elsewhere"] = [0, 0]
        markers = 0
        overflow = None
        with open(report) as handle:
            for line in handle:
                line = line.strip()
                if not line or line.startswith("violation type:") or line.startswith("srcs:"):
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
                name = next((a[0] for a in areas if a[1] <= x < a[2] and a[3] <= y < a[4]), "elsewhere")
                totals[name][0] += 1
                totals[name][1] += max(overflow, 0)
                markers += 1
                overflow = None
        print(f"{report}: {markers} congested edges")
        for name, (count, tracks) in totals.items():
            print(f"  {name:40s} {count:6d} edges {tracks:7d} tracks over")


if __name__ == "__main__":
    main()
