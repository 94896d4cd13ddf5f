"""Metal-only netlist edit on the spare cells of the start layout, from an edit recipe.

python3 flow/eco_edit.py START.json PATCHED.json RECIPE.json SPARES.txt EDIT.json [--prefix NAME] [--domain hclk]
    [--earlier EDIT.json ...]

An earlier ECO's registers, which stand on spares, are named by their RTL names in the recipe.

The recipe names the start signals that the edit reads by their function (registers, ports, their
decodes and the words of registers' D nets) or as a register's D or QN net, the gates of spare types that it adds, the register pins
that it drives, and the start registers whose output loads it moves to a gate's output. Each
signal is found by query: the start nets whose simulated word equals the function's, under two
independent seeds. Registers take free spares of the groups on the domain's clock, and gates
those of the same groups, the nearest to their drivers and loads first; a gate that the recipe
places near the driver of one of its inputs takes the free spare of any group nearest that driver. The edited start is then compared with the patched
synthesis, register by register and port by port, before anything is written.
"""
import argparse
import json
import re
import sys

import eco_logic as logic

parser = argparse.ArgumentParser()
parser.add_argument("start")
parser.add_argument("patched")
parser.add_argument("recipe")
parser.add_argument("spares")
parser.add_argument("edit")
parser.add_argument("--prefix", default="eco")
parser.add_argument("--domain", default="hclk")
parser.add_argument("--earlier", action="append", default=[],
                    help="the edit of an earlier ECO on the start, whose spare registers stand for its new registers")
arguments = parser.parse_args()

library = logic.read_cells()
recipe = json.load(open(arguments.recipe))
MASK = logic.MASK
TYPES = {"nand2": "NAND2", "nor2": "NOR2", "ao22": "AO22", "aoi22": "AOI22", "oai22": "OAI22", "xor2": "XOR2",
         "inv": "INV", "buf": "BUF", "sdfh": "SDFH"}
SPARE = re.compile(r"spare_g(\d+)_([a-z0-9]+)_(\d+)$")


def plain(name):
    return name.replace("\\", "")


netlists = {}
for seed in (1, 2):
    start = logic.Netlist(arguments.start, library, seed=seed)
    start.evaluate()
    words = {}
    for net, word in start.words.items():
        words.setdefault(word, set()).add(net)
    for net in start.driver:
        if net not in start.words:
            word = start.leaf(net)
            if word is not None:
                words.setdefault(word, set()).add(net)
    netlists[seed] = (start, words)
start = netlists[1][0]
registers = {logic.register_key(name): name for name in start.cells if start.kind(name) == "ff"}
# an earlier ECO's registers stand on spares, and the recipe names them as the RTL does
for path in arguments.earlier:
    for key, spare in json.load(open(path))["registers"].items():
        registers[key] = spare


def location(name):
    at = start.cells[name].get("at")
    return tuple(at) if at else None


# signals by query
def resolve(name, text):
    found = None
    for seed, (netlist, words) in netlists.items():
        def register(key):
            if key not in registers:
                sys.exit(f"eco edit: no start register {key} for {name}")
            return netlist.source(f"reg:{logic.register_key(registers[key])}")

        def port(key):
            if key not in netlist.ports:
                sys.exit(f"eco edit: no port {key} for {name}")
            return netlist.source(f"port:{key}")

        def equal(vector, width, value, low=0):
            word = MASK
            for bit in range(low, width):
                key = f"{vector}[{bit}]"
                source = port(key) if key in netlist.ports else register(key)
                word &= source if (value >> bit) & 1 else ~source & MASK
            return word

        def d_pin(key):
            return registers.get(key) and netlist.cells[registers[key]]["pins"]["D"]

        def qn_pin(key):
            return registers.get(key) and netlist.cells[registers[key]]["pins"].get("QN")

        if text.startswith("D("):
            net = eval(text, {"D": d_pin})
            if not net:
                sys.exit(f"eco edit: no D pin net for {name}")
            return [net]
        if text.startswith("QN("):
            net = eval(text, {"QN": qn_pin})
            if not net:
                sys.exit(f"eco edit: no QN pin net for {name}")
            return [net]
        def d_word(key):
            net = d_pin(key)
            if not net:
                sys.exit(f"eco edit: no D pin net of {key} for {name}")
            return netlist.word(net)

        def any_of(words):
            result = 0
            for word in words:
                result |= word
            return result

        word = eval(text, {"R": register, "P": port, "EQ": equal, "DW": d_word, "ANY": any_of, "range": range}) & MASK
        ones = bin(word).count("1")
        if ones == 0 or ones == logic.WIDTH:
            sys.exit(f"eco edit: {name} is constant under seed {seed}, so no net can be matched by its word")
        nets = words.get(word, set())
        found = nets if found is None else found & nets
    if not found:
        sys.exit(f"eco edit: no start net computes {name} = {text}")
    return sorted(found)


def stages(net, seen=()):
    """Buffers and inverters in a row that drive the net, counted back to the logic that makes it."""
    found = start.driver.get(net)
    if not found or net in seen:
        return 0
    cell = start.cells[found[0]]
    info = library.get(cell["master"], {})
    inputs = [pin for pin, direction in info.get("pins", {}).items() if direction == "input"]
    if len(inputs) != 1 or not re.match(r"(BUF|INV|HB)", cell["master"]):
        return 0
    return 1 + stages(cell["pins"].get(inputs[0]), seen + (net,))


# A signal is a function (its copies are all start nets that compute it), or an object whose
# "function" is that and whose "copy" is "root": then only the copies with the fewest buffer
# stages from the logic that makes them, for a signal that a long buffer chain delays.
signals = {}
for name, text in recipe["signals"].items():
    if isinstance(text, dict):
        nets = resolve(name, text["function"])
        if text.get("copy") == "root":
            least = min(stages(net) for net in nets)
            nets = [net for net in nets if stages(net) == least]
        signals[name] = nets
    else:
        signals[name] = resolve(name, text)
for name, nets in signals.items():
    print(f"eco edit: signal {name} on {len(nets)} start net(s), first {nets[0]}")

# free spares of the groups on the domain's clock
domain_groups = [line.split()[0] for line in open(arguments.spares) if line.split()[3] == arguments.domain]
if not domain_groups:
    sys.exit(f"eco edit: no spare group on {arguments.domain}")


def tie(net):
    found = start.driver.get(net)
    return found is not None and library[start.cells[found[0]]["master"]]["functions"].get(found[1]) in ("0", "1")


free = {}
free_any = {}
for name, cell in start.cells.items():
    match = SPARE.match(name)
    if not match or match.group(2) not in TYPES:
        continue
    info = library[cell["master"]]
    inputs = [pin for pin, direction in info["pins"].items() if direction == "input"]
    outputs = [pin for pin, direction in info["pins"].items() if direction == "output"]
    if match.group(2) == "sdfh":
        usable = tie(cell["pins"]["D"])
    else:
        usable = all(tie(cell["pins"].get(pin)) for pin in inputs) and not any(cell["pins"].get(pin) for pin in outputs)
    if usable:
        free_any.setdefault(match.group(2), []).append(name)
        if f"spare_g{match.group(1)}" in domain_groups:
            free.setdefault(match.group(2), []).append(name)
print(f"eco edit: free spares in {len(domain_groups)} {arguments.domain} groups: "
      + ", ".join(f"{len(names)} {kind}" for kind, names in sorted(free.items())))


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centre(points):
    points = [point for point in points if point]
    if not points:
        return None
    return (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))


region = centre([location(name) for names in free.values() for name in names])


def signal_place(net_names):
    """Where the nearest copy of a start signal is driven, or its first load for a D pin net."""
    points = []
    for net in net_names:
        found = start.driver.get(net)
        if found and location(found[0]):
            points.append(location(found[0]))
    return min(points, key=lambda point: distance(point, region)) if points else None


# the edit's nodes: registers first, then gates; each is placed by its neighbours
nodes = {}
for key, data in recipe["registers"].items():
    if key in registers:
        sys.exit(f"eco edit: {key} already exists in the start")
    nodes[key] = {"kind": "sdfh", "pins": {"D": data}, "output": f"{key}.QN"}
for name, kind, pins, *options in recipe["gates"]:
    if kind not in TYPES:
        sys.exit(f"eco edit: {name} asks for {kind}, which no spare group holds")
    nodes[name] = {"kind": kind, "pins": pins, "output": name, "near": (options[0] if options else {}).get("near")}
    if nodes[name]["near"] and pins.get(nodes[name]["near"]) not in signals:
        sys.exit(f"eco edit: {name} is placed near the driver of {nodes[name]['near']}, which reads no start signal")
output_of = {node["output"]: name for name, node in nodes.items()}
loads = {}
for name, node in nodes.items():
    for pin, signal in node["pins"].items():
        loads.setdefault(signal, []).append(name)
drive_loads = {}
for key, pin, signal in recipe["drives"]:
    if key not in registers:
        sys.exit(f"eco edit: no start register {key} to drive")
    drive_loads.setdefault(signal, []).append(location(registers[key]))

# moves: every load of a start register's output pin moves to a node's output
start_loads = {}
for cell_name, cell in start.cells.items():
    directions = library.get(cell["master"], {}).get("pins", {})
    for pin, net in cell["pins"].items():
        if directions.get(pin) == "input":
            start_loads.setdefault(net, []).append((cell_name, pin))
moved = []
for key, pin, signal in recipe.get("moves", []):
    if key not in registers:
        sys.exit(f"eco edit: no start register {key} whose loads move")
    if signal not in nodes:
        sys.exit(f"eco edit: the loads of {key}/{pin} move to {signal}, which is no node of the edit")
    old = start.cells[registers[key]]["pins"].get(pin)
    # scan inputs stay on the chain
    users = [(cell_name, load) for cell_name, load in start_loads.get(old, [])
             if not SPARE.match(plain(cell_name)) and load != "SI"]
    if not users:
        sys.exit(f"eco edit: {key}/{pin} has no load to move")
    moved.append((key, pin, old, users, signal))
    drive_loads.setdefault(nodes[signal]["output"], []).extend(location(cell_name) for cell_name, _ in users)

mapping = {}
taken = set()


def anchor(name):
    node = nodes[name]
    if node.get("near"):
        return signal_place(signals[node["pins"][node["near"]]])
    points = []
    for signal in node["pins"].values():
        if signal in signals:
            points.append(signal_place(signals[signal]))
        elif output_of.get(signal) in mapping:
            points.append(location(mapping[output_of[signal]]))
    for user in loads.get(node["output"], []):
        if user in mapping:
            points.append(location(mapping[user]))
    points += drive_loads.get(node["output"], [])
    return centre(points)


waiting = list(nodes)
while waiting:
    placed = False
    for name in list(waiting):
        target = anchor(name)
        if target is None:
            continue
        pool = free_any if nodes[name].get("near") else free
        options = [spare for spare in pool.get(nodes[name]["kind"], []) if spare not in taken]
        if not options:
            sys.exit(f"eco edit: FAIL, no free {nodes[name]['kind']} spare left for {name}")
        best = min(options, key=lambda spare: (distance(location(spare), target), spare))
        mapping[name] = best
        taken.add(best)
        nodes[name]["reach_um"] = distance(location(best), target) / 1000.0
        waiting.remove(name)
        placed = True
    if not placed:
        sys.exit(f"eco edit: {len(waiting)} nodes have no placed neighbour, first {waiting[0]}")

# nets: each signal input takes the copy nearest to its spare; gate outputs get new nets, and a
# register's output stays on its spare's QN net
net_of = {}
for name, node in nodes.items():
    spare = mapping[name]
    if node["kind"] == "sdfh":
        net_of[node["output"]] = start.cells[spare]["pins"]["QN"]
    else:
        net_of[node["output"]] = f"{arguments.prefix}_{name}"
edit_pins = {}
for name, node in nodes.items():
    spare = mapping[name]
    pins = {}
    for pin, signal in node["pins"].items():
        if signal in signals:
            pins[pin] = min(signals[signal], key=lambda net: (distance(signal_place([net]) or (0, 0), location(spare)), net))
        elif signal in net_of:
            pins[pin] = net_of[signal]
        else:
            sys.exit(f"eco edit: {name}/{pin} reads {signal}, which is neither a signal nor a node")
    if node["kind"] != "sdfh":
        output_pin = [pin for pin, direction in library[start.cells[spare]["master"]]["pins"].items() if direction == "output"][0]
        pins[output_pin] = net_of[node["output"]]
    edit_pins[spare] = pins
drives = []
for key, pin, signal in recipe["drives"]:
    cell = registers[key]
    drives.append([cell, pin, start.cells[cell]["pins"][pin], net_of[signal] if signal in net_of else signals[signal][0]])
for key, pin, old, users, signal in moved:
    for cell_name, load in users:
        drives.append([cell_name, load, old, net_of[nodes[signal]["output"]]])
    print(f"eco edit: {len(users)} loads of {key}/{pin} ({old}) move to {signal}")

# the edited start against the patched synthesis
edited = json.load(open(arguments.start))
cells = {plain(name): cell for name, cell in edited["cells"].items()}
changed = set()
for spare, pins in edit_pins.items():
    cell = cells[spare]
    for pin, net in pins.items():
        old = cell["pins"].get(pin)
        if old:
            changed.add(old)
        cell["pins"][pin] = net
        changed.add(net)
for cell_name, pin, old, new in drives:
    cells[cell_name]["pins"][pin] = new
    changed.update((old, new))
renamed = {}
for path in arguments.earlier:
    for key, spare in json.load(open(path))["registers"].items():
        cells[f"{key}$eco"] = cells.pop(plain(spare))
for key in recipe["registers"]:
    spare = mapping[key]
    renamed[spare] = f"{key}$eco"
    cells[renamed[spare]] = cells.pop(spare)
check_path = arguments.edit + ".netlist.json"
json.dump({"cells": cells, "ports": edited["ports"]}, open(check_path, "w"))
check = logic.Netlist(check_path, library)
patched = logic.Netlist(arguments.patched, library)
check.evaluate()
patched.evaluate()
check_registers = {logic.register_key(name): name for name in check.cells if check.kind(name) == "ff"}
wrong = []
for key, name in patched.registers().items():
    if key not in check_registers:
        wrong.append(f"{key} missing")
    elif check.next_state(check_registers[key]) != patched.next_state(name):
        wrong.append(key)
for port, info in patched.ports.items():
    if info["dir"] == "OUTPUT" and not port.startswith("scan_out") and check.word(check.ports[port]["net"]) != patched.word(info["net"]):
        wrong.append(port)
if wrong:
    sys.exit(f"eco edit: FAIL, the edited start differs from the patched synthesis at {len(wrong)} points: {wrong[:6]}")
print(f"eco edit: every register ({len(patched.registers())}) and output of the edited start computes the patched function")

groups = sorted({SPARE.match(spare).group(1) for spare in mapping.values()})
record = {"generated": "flow/eco_edit.py", "recipe": arguments.recipe, "domain": arguments.domain,
          "nodes": {name: {"spare": mapping[name], "kind": node["kind"], "master": start.cells[mapping[name]]["master"],
                           "reach_um": round(node["reach_um"], 3), "pins": edit_pins[mapping[name]]}
                    for name, node in nodes.items()},
          "registers": {key: mapping[key] for key in recipe["registers"]},
          "signals": {name: nets for name, nets in signals.items()},
          "new_nets": sorted(net for output, net in net_of.items() if net.startswith(arguments.prefix + "_")),
          "drives": drives, "changed_nets": sorted(changed)}
json.dump(record, open(arguments.edit, "w"), indent=1)
for name, node in nodes.items():
    print(f"eco edit: {name} ({node['kind']}) on {mapping[name]}, {node['reach_um']:.1f} um from its neighbours")
print(f"eco edit: {sum(1 for node in nodes.values() if node['kind'] == 'sdfh')} registers and "
      f"{sum(1 for node in nodes.values() if node['kind'] != 'sdfh')} gates on spares of groups "
      f"{', '.join('g' + group for group in groups)}; {len(drives)} start pins rewired; {len(changed)} nets change")
