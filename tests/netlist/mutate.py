#!/usr/bin/env python3
"""Write a broken copy of a netlist, to see the netlist checks fail.

  hresp_open     the cell that drives ahb_hresp loses its input net, so the port goes unknown
  hresp_flipped  that cell becomes a buffer where it was an inverter, or the reverse
  fast_gate_and  the fast clock gate of the clock mux loses its enable latch, so the enable reaches
                 its NAND in either clock phase
"""
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def instances(text):
    for match in INSTANCE.finditer(text):
        yield match, dict(PIN.findall(match.group(3)))


def driver_of(text, net):
    for match, pins in instances(text):
        if pins.get("Y") == net:
            return match, pins
    sys.exit(f"mutate: no cell drives {net}")


def replace(text, match, cell, pins):
    connections = ",\n    ".join(f".{pin}({net})" for pin, net in pins.items())
    return text[:match.start()] + f"\n  {cell} {match.group(2).strip()} (\n    {connections}\n  );" + text[match.end():]


def main():
    kind, source, target = sys.argv[1:4]
    text = open(source).read()
    if kind == "hresp_open":
        match, pins = driver_of(text, "ahb_hresp")
        pins["A"] = "mutate_open"
        text = replace(text, match, match.group(1), pins)
    elif kind == "hresp_flipped":
        match, pins = driver_of(text, "ahb_hresp")
        cell = "BUFx2_ASAP7_75t_R" if match.group(1).startswith("INV") else "INVx2_ASAP7_75t_R"
        text = replace(text, match, cell, pins)
    elif kind == "fast_gate_and":
        for match, pins in instances(text):
            if "u_clk_mux/u_fast_latch" in match.group(2):
                text = replace(text, match, "BUFx2_ASAP7_75t_SL", {"A": pins["D"], "Y": pins["Q"]})
                break
        else:
            sys.exit("mutate: no fast clock gate latch")
    else:
        sys.exit(f"mutate: unknown kind {kind}")
    open(target, "w").write(text)
    print(f"mutate: {kind} written to {target}")


if __name__ == "__main__":
    main()
