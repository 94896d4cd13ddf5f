import argparse
import ast
import difflib
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PIN_SCRIPT = os.path.join(ROOT, "flow", "pins.py")
SETTINGS = os.path.join(ROOT, "flow", "settings.tcl")
SCRIPT = "doc/pin_tables.py"

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(ROOT, "model"))
import agusan_model as model  # noqa: E402

LLR_BITS = 6
BEAT_LLRS = 32

PORT_ROLES = {
    "grid_valid": "an RE is offered",
    "grid_ready": "the RE is taken",
    "grid_first": "first RE of a slot",
    "grid_last": "last RE of a symbol",
    "grid_sym": "symbol index within the slot",
    "llr_valid": "a beat is offered",
    "llr_ready": "the beat is taken",
    "llr_count": "valid LLRs in the beat",
    "llr_last": "last beat of a data symbol",
}

GRID_FIELDS = ["antenna 0, I", "antenna 0, Q", "antenna 1, I", "antenna 1, Q"]


def pin_orders():
    with open(PIN_SCRIPT) as text:
        tree = ast.parse(text.read(), PIN_SCRIPT)
    wanted = ("grid_order", "llr_order")
    kept = [node for node in tree.body
            if isinstance(node, ast.FunctionDef) and node.name == "bus"
            or isinstance(node, ast.Assign) and any(getattr(t, "id", None) in wanted for t in node.targets)]
    names = {}
    exec(compile(ast.Module(body=kept, type_ignores=[]), PIN_SCRIPT, "exec"), names)
    missing = [name for name in wanted if name not in names]
    if missing:
        sys.exit(f"pin tables: {PIN_SCRIPT} no longer defines {', '.join(missing)}")
    return {"grid": names["grid_order"], "llr": names["llr_order"]}


def split(pin):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
    return (match.group(1), int(match.group(2))) if match else (pin, None)


def span_text(low, high, pair="and"):
    if low == high:
        return str(low)
    return f"{low} {pair if abs(high - low) == 1 else 'to'} {high}"


def list_table(header, rows, widths=None, title=""):
    lines = [f".. list-table:: {title}".rstrip(), "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(w) for w in widths))
    lines.append("")
    for row in [header] + rows:
        for column, cell in enumerate(row):
            lines.append(("   * - " if column == 0 else "     - ") + cell if cell else
                         ("   * -" if column == 0 else "     -"))
    return lines


# pin order tables

def field_of(pin):
    base, bit = split(pin)
    if base == "grid_data":
        return GRID_FIELDS[bit // 16]
    if base == "llr_data":
        return f"LLR j on llr_data[{LLR_BITS}j+{LLR_BITS - 1}:{LLR_BITS}j]"
    return PORT_ROLES[base]


def pin_table(order):
    groups = []
    for place, pin in enumerate(order, 1):
        base, bit = split(pin)
        label = field_of(pin)
        last = groups[-1] if groups else None
        if (last and bit is not None and last["base"] == base and last["label"] == label
                and abs(bit - last["bits"][-1]) == 1
                and (len(last["bits"]) == 1 or bit - last["bits"][-1] == last["bits"][-1] - last["bits"][-2])):
            last["bits"].append(bit)
            last["places"].append(place)
            continue
        groups.append({"base": base, "label": label, "bits": [bit], "places": [place], "pin": pin})

    rows = []
    for group in groups:
        if group["bits"][0] is None:
            pins = group["pin"]
        else:
            first, last = group["bits"][0], group["bits"][-1]
            pins = f"{group['base']}[{first}]" if first == last else f"{group['base']}[{first}] to {group['base']}[{last}]"
        rows.append([span_text(group["places"][0], group["places"][-1], "to"), pins, group["label"]])
    return list_table(["Place", "Pins, north to south", "Carries"], rows, [12, 38, 50])


# beat layout, from the reference model's packer

def beat_patterns(q):
    stream = [(n, layer, bit) for n in range(4 * BEAT_LLRS) for layer in range(2) for bit in range(q)]
    patterns = {}
    for span_first in (False, True):
        for beat in model.pack_symbol(stream, q, span_first):
            first = beat.llrs[0]
            start = first[1] * q + first[2]
            shape = [(n - first[0], layer, bit) for n, layer, bit in beat.llrs]
            known = patterns.get(start, [])
            longer, shorter = (shape, known) if len(shape) >= len(known) else (known, shape)
            if longer[:len(shorter)] != shorter:
                sys.exit(f"pin tables: the model's beats of Q = {q} starting at LLR {start} of an RE differ")
            patterns[start] = longer
    for start, shape in patterns.items():
        if len(shape) != BEAT_LLRS:
            sys.exit(f"pin tables: no full beat of Q = {q} starts at LLR {start} of an RE")
    return patterns


def beat_rows(shape, llr_places):
    segments = []
    for j, (offset, layer, bit) in enumerate(shape):
        if segments and segments[-1]["key"] == (offset, layer) and segments[-1]["bits"][-1] == bit - 1:
            segments[-1]["llrs"].append(j)
            segments[-1]["bits"].append(bit)
        else:
            segments.append({"key": (offset, layer), "llrs": [j], "bits": [bit]})

    rows = []
    for segment in segments:
        low = segment["llrs"][0] * LLR_BITS
        high = (segment["llrs"][-1] + 1) * LLR_BITS - 1
        offset, layer = segment["key"]
        rows.append([
            f"[{high}:{low}]",
            f"{llr_places[low]} to {llr_places[high]}",
            span_text(segment["llrs"][0], segment["llrs"][-1]),
            "n" if offset == 0 else f"n+{offset}",
            str(layer),
            span_text(segment["bits"][0], segment["bits"][-1]),
        ])
    return rows


def beat_tables(order):
    llr_places = {}
    for place, pin in enumerate(order, 1):
        base, bit = split(pin)
        if base == "llr_data":
            llr_places[bit] = place
    if sorted(llr_places) != list(range(BEAT_LLRS * LLR_BITS)):
        sys.exit(f"pin tables: llr_data in {PIN_SCRIPT} is not {BEAT_LLRS} LLRs of {LLR_BITS} bits")

    lines = []
    for mod, q in sorted(model.BITS_PER_RE.items()):
        patterns = beat_patterns(q)
        title = f"{model.MOD_NAME[mod]} beat"
        header = ["llr_data", "Places", "LLR j", "RE", "Layer l", "Bit k"]
        if len(patterns) == 1:
            rows = beat_rows(patterns[0], llr_places)
            lines += list_table(header, rows, title=title)
        else:
            rows = []
            for start, shape in patterns.items():
                part = beat_rows(shape, llr_places)
                layer, bit = divmod(start, q)
                part[0] = [f"RE n, layer {layer}, bit {bit}"] + part[0]
                rows += part[:1] + [[""] + row for row in part[1:]]
            lines += list_table(["Beat starts at"] + header, rows, title=title)
        lines.append("")
    return lines[:-1]


def blocks(orders):
    return {
        "grid pins": pin_table(orders["grid"]),
        "llr pins": pin_table(orders["llr"]),
        "llr beats": beat_tables(orders["llr"]),
    }


# document

def markers(name):
    return (f".. {name}: generated by {SCRIPT} from the order in flow/pins.py, not to be edited by hand",
            f".. end of {name}")


def compare_doc(path, generated, write):
    with open(path) as text:
        lines = text.read().split("\n")
    failures = 0
    for name, block in generated.items():
        begin, end = markers(name)
        if lines.count(begin) != 1 or lines.count(end) != 1:
            print(f"pin tables: {path} has no single '{begin}' and '{end}' pair")
            failures += 1
            continue
        first, last = lines.index(begin) + 1, lines.index(end)
        wanted = [""] + block + [""]
        if lines[first:last] == wanted:
            print(f"pin tables: {name} in {path} match")
            continue
        if write:
            lines[first:last] = wanted
            print(f"pin tables: {name} written to {path}")
            continue
        print(f"pin tables: {name} in {path} differ from {SCRIPT}")
        sys.stdout.writelines(line + "\n" for line in difflib.unified_diff(
            lines[first:last], wanted, f"{path} ({name})", f"{SCRIPT} ({name})", lineterm="", n=1))
        failures += 1
    if write and failures == 0:
        with open(path, "w") as text:
            text.write("\n".join(lines))
    return failures


# layout

def def_pins(path):
    pins = {}
    units = die = None
    inside = False
    name = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = numbers[:4]
            elif words[0] == "PINS":
                inside = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif inside and words[0] == "-":
                name = words[1]
                pins[name] = {"layer": None, "at": None}
            if inside and name:
                if "LAYER" in words:
                    pins[name]["layer"] = words[words.index("LAYER") + 1]
                for status in ("FIXED", "PLACED"):
                    if status in words:
                        index = words.index(status)
                        pins[name]["at"] = (int(words[index + 2]), int(words[index + 3]))
    if units is None or die is None or not pins:
        sys.exit(f"pin tables: {path} has no units, die area or pins")
    return pins, units, die


def compare_def(path, orders):
    with open(SETTINGS) as text:
        layer = re.search(r"^set west_pin_layer (\S+)", text.read(), re.M).group(1)
    pins, units, die = def_pins(path)
    centre = (die[1] + die[3]) / 2
    failures = 0
    for label, order in orders.items():
        placed = {name: pin for name, pin in pins.items() if name.startswith(label + "_")}
        problems = []
        if set(placed) != set(order):
            problems.append(f"pins of the DEF and the order differ: {sorted(set(placed) ^ set(order))}")
        for name in order:
            pin = placed.get(name)
            if not pin or not pin["at"]:
                problems.append(f"{name} is not placed")
                continue
            x, y = pin["at"]
            if x - die[0] > units or pin["layer"] != layer:
                problems.append(f"{name} is at x = {x / units} um on {pin['layer']}, not on the west edge on {layer}")
            if (y > centre) != (label == "grid"):
                problems.append(f"{name} is at y = {y / units} um, in the wrong half of the west edge")
        ys = [placed[name]["at"][1] for name in order if placed.get(name) and placed[name]["at"]]
        by_height = sorted((pin["at"][1], name) for name, pin in placed.items() if pin["at"])[::-1]
        for place, ((y, name), wanted) in enumerate(zip(by_height, order), 1):
            if name != wanted:
                problems.append(f"place {place} from the north is {name} (y = {y / units} um), the table has {wanted}")
                break
        if len(set(ys)) != len(ys):
            problems.append("two pins share a height")
        if problems:
            failures += 1
            for problem in problems[:10]:
                print(f"pin tables: {label} in {path}: {problem}")
            continue
        steps = sorted({round((a - b) / units, 3) for a, b in zip(ys, ys[1:])})
        print(f"pin tables: {label} order in {path} matches, {len(order)} pins on {layer} from y = {ys[0] / units} "
              f"down to {ys[-1] / units} um, pitch {', '.join(str(step) for step in steps)} um")
    return failures


def main():
    parser = argparse.ArgumentParser(description="pin order tables of the interface specification")
    parser.add_argument("--doc", default=os.path.join(ROOT, "doc", "interface.rst"))
    parser.add_argument("--def", dest="layout", help="compare the order with this DEF's pin positions too")
    parser.add_argument("--write", action="store_true", help="rewrite the tables instead of comparing")
    args = parser.parse_args()

    orders = pin_orders()
    failures = compare_doc(args.doc, blocks(orders), args.write)
    if args.layout:
        if not os.path.isfile(args.layout):
            sys.exit(f"pin tables: no DEF at {args.layout}")
        failures += compare_def(args.layout, orders)
    if failures:
        sys.exit(f"pin tables: FAIL, {failures} difference(s)")
    print("pin tables: written" if args.write else "pin tables: pass")


if __name__ == "__main__":
    main()
