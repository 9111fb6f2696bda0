#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

FAMILIES = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]

# The kit ships models of its RVT cells only. The other flavours have the same functions, so their models are
# copies under the other suffixes. The primitives are guarded by the kit's own defines and are read once.
THRESHOLDS = ["R", "L", "SL"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, type=pathlib.Path, help="the platform's verilog/stdcell folder")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    text = []
    for family in FAMILIES:
        matches = sorted(args.kit.glob(f"asap7sc7p5t_{family}_RVT_TT_*.v"))
        if not matches:
            sys.exit(f"scan_cells: no {family} models in {args.kit}")
        source = matches[0].read_text()
        for vt in THRESHOLDS:
            text.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", source))
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(text))


if __name__ == "__main__":
    main()
