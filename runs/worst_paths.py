"""Worst setup and hold path of each mode and corner, as lines of sign-off's own timing reports.

python3 runs/worst_paths.py SIGNOFF_RUN_DIR [CORNER...]
"""

import pathlib
import re
import sys

MODES = ("fast", "slow", "shift")
UNITS = {
    "u_lane": "detection lane", "u_dmrs_est": "DMRS estimator", "u_doppler": "Doppler tracker",
    "u_weights": "weight fetch", "u_taps": "taps", "u_gridbuf": "grid buffer", "u_grid_in": "grid input",
    "u_hstore": "H store", "u_llr": "LLR packer", "u_ahb": "AHB slave", "u_clk_rst": "clocks and resets",
    "u_rate_seq": "rate sequencer", "spare_g": "spare group", "u_cfg": "configuration check",
}


def unit(name):
    for prefix, label in UNITS.items():
        if name.startswith(prefix):
            return label
    top = name.split("/")[0]
    return "ports" if "/" not in name and "$" not in name else top


def paths(report):
    text = report.read_text()
    found = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        slack = re.search(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (start and end and group and slack):
            raise SystemExit(f"worst_paths: unreadable path in {report}")
        found.append((float(slack.group(1)), start.group(1), end.group(1), group.group(1), slack.group(0).strip()))
    if not found:
        raise SystemExit(f"worst_paths: no path in {report}")
    return found


def main(run, corners):
    for mode in MODES:
        for corner in corners:
            for check in ("setup", "hold"):
                report = pathlib.Path(run, "timing", mode, corner, f"{check}.rpt")
                if not report.is_file():
                    raise SystemExit(f"worst_paths: {report} is missing")
                slack, start, end, group, line = min(paths(report))
                print(f"{mode} {corner} {check}: {1000 * slack:+.1f} ps, group {group}")
                print(f"    Startpoint: {start} ({unit(start)})")
                print(f"    Endpoint: {end} ({unit(end)})")
                print(f"    {line}")


if __name__ == "__main__":
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    main(sys.argv[1], sys.argv[2:] or ["SS", "FF"])
