"""Nets to route again for the router's violations on a spliced layout: a violation's changed net
where it has one, else its other nets, never a clock net that the ECO did not change.

python3 flow/eco_violations.py DRC.rpt ECO_NETS.txt OUT.txt
"""
import re
import sys

report_path, eco_path, out_path = sys.argv[1:4]
eco = set(open(eco_path).read().split())
chosen = set()
count = 0
for block in open(report_path).read().split("violation type")[1:]:
    count += 1
    nets = re.findall(r"net:(\S+)", block)
    own = [net for net in nets if net in eco]
    others = [net for net in nets if net not in eco and not net.startswith("clknet")]
    picked = own or others
    if not picked:
        sys.exit(f"eco violations: a violation touches only held clock nets: {nets}")
    chosen.update(picked)
open(out_path, "w").write("".join(f"{net}\n" for net in sorted(chosen)))
print(f"eco violations: {count} violations, {len(chosen)} nets to route again")
