#!/usr/bin/env python3
"""Board timing of a timed netlist run, from a delay file and its mean clock arrivals.

The bus inputs launch from the mean hclk arrival at the registers, so their port wires are written
again, later by that arrival, into a file that is read after the full one. The stream ports are timed
by the testbench itself against the mean clk_core arrival. The arrival file holds that arrival with
clk_fast selected only, so the clk_slow one is derived here: the two legs of the clock mux are traced
from their board pins to the first pin that both reach, and their difference is added.
"""
import heapq
import re
import sys

WIRE = re.compile(r"^\s*\(INTERCONNECT (\S+) (\S+) (.*)\)\s*$")
VALUE = re.compile(r"\(([-\d.]*)::([-\d.]*)\)")
TRIPLE = re.compile(r"\(([-\d.]*)::([-\d.]*)\)|\(\)")
IOPATH = re.compile(r"^\s*\(IOPATH (\w+(?:\[\d+\])?) (\S+) (.*)\)\s*$")
BUS = re.compile(r"^ahb_\w+(\[\d+\])?$")
INVERTING = re.compile(r"^(INV|NAND|NOR|AOI|OAI|MAJI)")


def shifted(values, offset):
    return VALUE.sub(lambda m: f"({float(m[1]) + offset:.4f}::{float(m[2]) + offset:.4f})", values)


def rise_fall(values, column):
    """Rise and fall delays of one SDF entry, None where a value is left empty."""
    found = []
    for match in TRIPLE.finditer(values):
        found.append(float(match[column]) if match[0] != "()" else None)
    return (found + [None, None])[:2]


def read_delays(sdf_path, column):
    wires = {}
    arcs = {}
    inverting = set()
    bus_wires = []
    cell_type = None
    instance = None
    conditional = False
    with open(sdf_path) as sdf:
        for line in sdf:
            stripped = line.lstrip()
            if stripped.startswith("(INTERCONNECT"):
                source, load, values = WIRE.match(line).groups()
                wires.setdefault(source, []).append((load, rise_fall(values, column)))
                if BUS.match(source):
                    bus_wires.append((source, load, values))
            elif stripped.startswith("(CELLTYPE"):
                cell_type = stripped.split('"')[1]
            elif stripped.startswith("(INSTANCE"):
                instance = stripped[len("(INSTANCE"):].strip(" )\n")
                if INVERTING.match(cell_type):
                    inverting.add(instance)
            elif stripped.startswith("(IOPATH") and not conditional:
                # an arc from a clock edge (posedge CLK) belongs to a register and ends the trace
                match = IOPATH.match(line)
                if match and instance:
                    start, end, values = match.groups()
                    arcs.setdefault(f"{instance}/{start}", []).append((f"{instance}/{end}", rise_fall(values, column)))
            conditional = stripped.startswith("(COND")
    return wires, arcs, inverting, bus_wires


def trace(port, wires, arcs, inverting):
    """Earliest rise (0) or fall (1) at each pin after a rising edge at the port."""
    reached = {}
    queue = [(0.0, port, 0)]
    while queue:
        time, pin, edge = heapq.heappop(queue)
        if (pin, edge) in reached:
            continue
        reached[(pin, edge)] = time
        for load, delays in wires.get(pin, []):
            if delays[edge] is not None:
                heapq.heappush(queue, (time + delays[edge], load, edge))
        for output, delays in arcs.get(pin, []):
            out_edge = 1 - edge if output.rpartition("/")[0] in inverting else edge
            if delays[out_edge] is not None:
                heapq.heappush(queue, (time + delays[out_edge], output, out_edge))
    return reached


def main():
    sdf_path, arrival_path, value, out_path, args_path = sys.argv[1:6]
    arrival = {name: float(time) for name, time in (line.split() for line in open(arrival_path))}
    wires, arcs, inverting, bus_wires = read_delays(sdf_path, {"min": 1, "max": 2}[value])

    # bus inputs
    with open(out_path, "w") as out:
        out.write('(DELAYFILE\n (SDFVERSION "3.0")\n (DESIGN "agusan_slrx")\n (DIVIDER /)\n (TIMESCALE 1ps)\n')
        out.write(' (CELL\n  (CELLTYPE "agusan_slrx")\n  (INSTANCE)\n  (DELAY\n   (ABSOLUTE\n')
        for source, load, values in bus_wires:
            out.write(f"    (INTERCONNECT {source} {load} {shifted(values, arrival['hclk'])})\n")
        out.write("   )\n  )\n )\n)\n")
    print(f"board delay: {len(bus_wires)} bus input wires, +{arrival['hclk']} ps")

    # clock mux legs
    fast = trace("clk_fast", wires, arcs, inverting)
    slow = trace("clk_slow", wires, arcs, inverting)
    common = [(time, pin, edge) for (pin, edge), time in fast.items() if (pin, edge) in slow]
    if not common:
        sys.exit("board delay: clk_fast and clk_slow reach no common pin")
    time, pin, edge = min(common)
    leg_fast, leg_slow = fast[(pin, edge)], slow[(pin, edge)]
    slow_arrival = arrival["clk_core"] + leg_slow - leg_fast
    name = pin.replace("\\", "")
    print(f"board delay: the clock legs meet at {name} ({'rise' if edge == 0 else 'fall'}), "
          f"clk_fast +{leg_fast:.1f} ps, clk_slow +{leg_slow:.1f} ps")
    print(f"board delay: clk_core arrival {arrival['clk_core']:.1f} ps from clk_fast, {slow_arrival:.1f} ps from clk_slow")
    with open(args_path, "w") as out:
        out.write(f"+fast_arrival_ps={arrival['clk_core']:.4f} +slow_arrival_ps={slow_arrival:.4f} "
                  f"+leg_difference_ps={leg_slow - leg_fast:.4f} +mux_arrival_ps={leg_fast:.4f}\n")


if __name__ == "__main__":
    main()
