#!/usr/bin/env python3
"""Write the port wires of a delay file again, later by each port's launch.

The testbench drives its inputs 100 ps after the board clock edge, while
the port budgets launch from the mean clock arrival at the registers, some
300 ps later. Each stream input is therefore delayed by the mean clk_core
arrival and each bus input by the mean hclk arrival; the file written
holds only these wires and is read after the full one.
"""
import re
import sys

WIRE = re.compile(r"^\s*\(INTERCONNECT (\S+) (\S+) (.*)\)\s*$")
VALUE = re.compile(r"\(([-\d.]*)::([-\d.]*)\)")
STREAM = re.compile(r"^(grid_\w+|llr_ready)(\[\d+\])?$")
BUS = re.compile(r"^ahb_\w+(\[\d+\])?$")


def shifted(values, offset):
    return VALUE.sub(lambda m: f"({float(m[1]) + offset:.4f}::{float(m[2]) + offset:.4f})", values)


def main():
    sdf_path, arrival_path, out_path = sys.argv[1:4]
    arrival = dict(line.split() for line in open(arrival_path))
    offsets = {"stream": float(arrival["clk_core"]), "bus": float(arrival["hclk"])}
    wires = []
    with open(sdf_path) as sdf:
        for line in sdf:
            if line.startswith(" (CELL") and wires:
                break
            match = WIRE.match(line)
            if not match:
                continue
            source, load, values = match.groups()
            kind = "stream" if STREAM.match(source) else "bus" if BUS.match(source) else None
            if kind:
                wires.append(f"    (INTERCONNECT {source} {load} {shifted(values, offsets[kind])})")
    with open(out_path, "w") as out:
        out.write('(DELAYFILE\n (SDFVERSION "3.0")\n (DESIGN "agusan_slrx")\n (DIVIDER /)\n (TIMESCALE 1ps)\n')
        out.write(' (CELL\n  (CELLTYPE "agusan_slrx")\n  (INSTANCE)\n  (DELAY\n   (ABSOLUTE\n')
        out.write("\n".join(wires) + "\n   )\n  )\n )\n)\n")
    print(f"board delay: {len(wires)} port wires, stream inputs +{offsets['stream']} ps, bus inputs +{offsets['bus']} ps")


if __name__ == "__main__":
    main()
