#!/usr/bin/env python3
"""Write LVT and SLVT cell models for timed netlist runs.

The LVT and SLVT twins of vt_twins.py hold no specify block, so a delay
file cannot reach them. Here each twin is a full copy of its RVT model
under the new name, specify block included.
"""
import re
import sys
from pathlib import Path

MODULE = re.compile(r"^\s*module\s+(\w+)_ASAP7_75t_R\b(.*?)^\s*endmodule", re.M | re.S)


def main():
    out_path, sources = sys.argv[1], sys.argv[2:]
    seen = set()
    lines = ["`timescale 1ns/1ps", ""]
    for path in sources:
        for match in MODULE.finditer(Path(path).read_text()):
            name, rest = match.groups()
            if name in seen:
                continue
            seen.add(name)
            for flavour in ("L", "SL"):
                lines += ["`celldefine", f"module {name}_ASAP7_75t_{flavour}{rest}endmodule", "`endcelldefine", ""]
    Path(out_path).write_text("\n".join(lines))
    print(f"timed cells: {len(seen)} cells in {out_path}")


if __name__ == "__main__":
    main()
