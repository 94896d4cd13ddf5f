"""Point a patched copy's design.json at the copy, seen from the project's root.

Every file and folder that design.json names is taken from the copy, and each bench run reads
its cases from the copy's tests/cases.
"""
import json
import sys

path, prefix = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(path))


def moved(name):
    return f"{prefix}/{name}"


design["files"] = [moved(name) for name in design["files"]]
design["inc"] = [moved(name) for name in design["inc"]]
bench = design["bench"]
bench["files"] = [moved(name) for name in bench["files"]]
bench["inc"] = [moved(name) for name in bench["inc"]]
bench["data"] = [moved(name) for name in bench["data"]]
bench["plusargs"] = [f"{args} +cases={prefix}/tests/cases" for args in bench["plusargs"]]
design["model"] = moved(design["model"])

json.dump(design, open(path, "w"), indent=2)
print(f"eco copy: {len(design['files'])} RTL files and {len(bench['plusargs'])} bench runs from {prefix}")
