#!/usr/bin/env python3
"""Write LVT and SLVT cell models that wrap the kit's RVT models.

The kit ships Verilog for its RVT cells only. A cell has the same function
in every threshold flavour, so each _L and _SL model instantiates its _R
twin and nothing else.
"""
import re
import sys
from pathlib import Path

MODULE = re.compile(r"^\s*module\s+(\w+)_ASAP7_75t_R\s*(?:\(([^)]*)\))?\s*;(.*?)^\s*endmodule", re.M | re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout)\b([^;]*);", re.M)


def read_cells(paths):
    cells = {}
    for path in paths:
        for match in MODULE.finditer(Path(path).read_text()):
            name, ports, body = match.groups()
            ports = [port.strip() for port in (ports or "").split(",") if port.strip()]
            direction = {}
            for kind, names in DECLARATION.findall(body):
                for port in names.split(","):
                    direction[port.strip()] = kind
            cells.setdefault(name, [(port, direction[port]) for port in ports])
    return cells


def main():
    out_path, sources = sys.argv[1], sys.argv[2:]
    cells = read_cells(sources)
    lines = ["`timescale 1ns/1ps", ""]
    for name, ports in sorted(cells.items()):
        for flavour in ("L", "SL"):
            names = ", ".join(port for port, _ in ports)
            pins = ", ".join(f".{port}({port})" for port, _ in ports)
            lines.append(f"module {name}_ASAP7_75t_{flavour} ({names});")
            lines += [f"  {kind} {port};" for port, kind in ports]
            lines.append(f"  {name}_ASAP7_75t_R rvt ({pins});")
            lines += ["endmodule", ""]
    Path(out_path).write_text("\n".join(lines))
    print(f"vt twins: {len(cells)} cells in {out_path}")


if __name__ == "__main__":
    main()
