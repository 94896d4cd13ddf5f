"""The changed nets' new wiring, spliced from the routed scratch layout into the applied one.

python3 flow/eco_splice.py APPLIED.def ROUTED_SCRATCH.def NETS.txt OUT.def
"""
import re
import sys

applied_path, routed_path, nets_path, out_path = sys.argv[1:5]
routed_nets = set(open(nets_path).read().split())


def net_entries(text):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    body = text[text.index("\n", start + 1) + 1:end + 1]
    entries = re.findall(r"^ *- .*?;[ \t]*$\n?", body, re.S | re.M)
    return start, end, entries


def entry_name(entry):
    return entry.split(None, 2)[1]


routed_text = open(routed_path).read()
_, _, routed_entries = net_entries(routed_text)
wiring = {entry_name(e): e for e in routed_entries if entry_name(e).replace("\\", "") in routed_nets
          or entry_name(e) in routed_nets}
missing = sorted(name for name in routed_nets if name not in wiring and name.replace("\\", "") not in
                 {n.replace("\\", "") for n in wiring})
if missing:
    sys.exit(f"eco splice: {len(missing)} changed nets have no routed entry, first {missing[0]}")

applied_text = open(applied_path).read()
start, end, entries = net_entries(applied_text)
replaced = 0
out = []
for entry in entries:
    name = entry_name(entry)
    if name in wiring:
        out.append(wiring[name] if wiring[name].endswith("\n") else wiring[name] + "\n")
        replaced += 1
    else:
        out.append(entry)
if replaced != len(wiring):
    sys.exit(f"eco splice: {replaced} of {len(wiring)} routed nets found in the applied layout")
header = applied_text[:applied_text.index("\n", start + 1) + 1]
open(out_path, "w").write(header + "".join(out) + applied_text[end + 1:])
print(f"eco splice: {replaced} nets take their new wiring, {len(entries) - replaced} keep theirs")
