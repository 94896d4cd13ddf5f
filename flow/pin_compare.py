"""Die, pins and pin order of two DEF files compared; fails on any difference.

python3 flow/pin_compare.py NEW.def RELEASED.def
"""

import re
import sys


def read(path):
    text = open(path).read()
    die = re.search(r"^DIEAREA .*;", text, re.M).group(0)
    body = text[text.index("\nPINS "):text.index("\nEND PINS")]
    pins = {}
    for name, entry in re.findall(r"^\s*- (\S+) (\+ NET [^;]*;)", body, re.M):
        if re.search(r"\+ USE (POWER|GROUND)", entry):
            pins[name] = ("supply", " ".join(entry.split()), None)
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        if not (layer and place and direction):
            sys.exit(f"pin_compare: unreadable pin {name} in {path}")
        pins[name] = (direction.group(1), layer.groups(), place.groups())
    return die, pins


new_die, new = read(sys.argv[1])
old_die, old = read(sys.argv[2])
faults = []
if new_die != old_die:
    faults.append(f"die {new_die} against {old_die}")
for name in sorted(set(new) | set(old)):
    if new.get(name) != old.get(name):
        faults.append(f"pin {name}: {new.get(name)} against {old.get(name)}")


def order(pins, side):
    chosen = [(int(p[2][1 if side == "west" else 0]), name) for name, p in pins.items()
              if p[0] != "supply" and (side == "west") == (int(p[2][0]) < 1000)]
    return [name for _, name in sorted(chosen)]


for side in ("west", "north"):
    if order(new, side) != order(old, side):
        faults.append(f"{side} pin order differs")
for fault in faults:
    print(f"pin_compare: {fault}")
if faults:
    sys.exit(f"pin_compare: FAIL, {len(faults)} differences")
print(f"pin_compare: same die, {len(new)} pins with the same layers, shapes and places, same order on both edges")
