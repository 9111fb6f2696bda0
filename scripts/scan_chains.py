#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

CHAINS = 8
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
SLICES = ["u_slice_sw", "u_slice_nw", "u_slice_se", "u_slice_ne"]


# The stitching orders the scan flops of a level and cuts them into equal groups, one a chain, so the
# lengths follow from the number of flops alone, whatever the stitched nets say.
def split(flops):
    return [(k + 1) * flops // CHAINS - k * flops // CHAINS for k in range(CHAINS)]


def count(netlist):
    masters = {}
    for master, name in INSTANCE.findall(netlist.read_text()):
        masters.setdefault(master, []).append(name)
    flops = sum(len(names) for master, names in masters.items() if master.startswith("SDFH"))
    latches = sum(len(names) for master, names in masters.items() if master.startswith("DLL"))
    return flops, latches, masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--slice-netlist", type=pathlib.Path, help="for the top: the slice's stitched netlist")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    flops, latches, masters = count(args.netlist)
    if flops == 0:
        sys.exit(f"scan_chains: no scan flops in {args.netlist}")
    if latches != CHAINS:
        sys.exit(f"scan_chains: {latches} lockup latches in {args.netlist}, expected {CHAINS}")
    lengths = split(flops)
    print(f"{args.netlist}: {flops} scan flops, chains of {', '.join(map(str, lengths))}")

    # Top chain k passes the spine's chain k and then chain k of every slice.
    if "cae_slice" in masters:
        if args.slice_netlist is None:
            sys.exit("scan_chains: the netlist holds slices, so --slice-netlist is needed")
        placed = sorted(masters["cae_slice"])
        if placed != sorted(SLICES):
            sys.exit(f"scan_chains: slice instances {placed}, expected {SLICES}")
        slice_flops, _, _ = count(args.slice_netlist)
        slice_lengths = split(slice_flops)
        print(f"{args.slice_netlist}: {slice_flops} scan flops, chains of {', '.join(map(str, slice_lengths))}")
        lengths = [spine + len(SLICES) * part for spine, part in zip(lengths, slice_lengths)]
        print(f"top chains of {', '.join(map(str, lengths))}")

    # A lockup latch passes its flop's value in the low phase, so it adds no cycle.
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(
        f"localparam int CHAIN_LENGTH [{CHAINS}] = '{{{', '.join(map(str, lengths))}}};\n")


if __name__ == "__main__":
    main()
