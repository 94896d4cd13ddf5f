"""Netlist edit of the ECO, planned from the patched synthesis against the start layout.

python3 flow/eco_plan.py [--prefix NAME] START.json PATCHED.json PLAN.json CHAINS.map CHAINS_OUT.map [LEAVES.tsv]
python3 flow/eco_plan.py --leaves START.json LEAVES.txt

Objects are found by name and by function: registers and ports by name, every other net by its
simulated signature (flow/eco_logic.py). New registers get the patched synthesis's names and the
fan-in of their D pins, built from start nets of the same function wherever one exists, and each
start register whose next state changed gets the copied fan-in on its D pin. New cells and nets
are named after the prefix (eco by default). Without a leaf table the plan lists the clock leaves
that may take each new register; with one it chooses them.
"""
import argparse
import json
import re
import sys

import eco_logic as logic

parser = argparse.ArgumentParser()
parser.add_argument("--leaves", nargs=2, metavar=("START", "LEAVES"))
parser.add_argument("--prefix", default="eco")
parser.add_argument("--spares", help="name pattern of the start's spare cells, which the RTL does not hold")
parser.add_argument("paths", nargs="*")
arguments = parser.parse_args()
library = logic.read_cells()
if arguments.leaves:
    # every net on a register's or macro's clock pin, for the leaf timing
    start = logic.Netlist(arguments.leaves[0], library)
    nets = {cell["pins"][pin] for cell in start.cells.values() for pin in ("CLK", "clk") if pin in cell["pins"]
            and start.library.get(cell["master"], {"kind": "macro"})["kind"] in ("ff", "gate", "macro")}
    open(arguments.leaves[1], "w").write("".join(f"{net}\n" for net in sorted(nets)))
    sys.exit(0)
if len(arguments.paths) not in (5, 6):
    parser.error("START.json PATCHED.json PLAN.json CHAINS.map CHAINS_OUT.map [LEAVES.tsv] expected")
start_path, patched_path, plan_path, chains_path, chains_out = arguments.paths[:5]
leaves_path = arguments.paths[5] if len(arguments.paths) > 5 else None
start = logic.Netlist(start_path, library)
patched = logic.Netlist(patched_path, library)
start.evaluate()
patched.evaluate()
MASK = logic.MASK

# A gate's word that is almost always 0 or 1 (an address decode, say) tells little: two functions
# that differ only where it is set may share it. Such nets are built, not matched.
TRUSTED_SHARE = 64


def trusted(word):
    ones = bin(word).count("1")
    return min(ones, logic.WIDTH - ones) >= logic.WIDTH // TRUSTED_SHARE


# A rare word is matched only where every input pattern of the two cones' sources agrees.
EXACT_CANDIDATES = 200


def exact_matches(patched_net, words):
    found = []
    for net in sorted(words)[:EXACT_CANDIDATES]:
        if logic.same_function(patched, patched_net, start, net):
            found.append(net)
    return found

start_registers = start.registers()
if arguments.spares:
    start_registers = {key: name for key, name in start_registers.items() if not re.match(arguments.spares, name)}
patched_registers = patched.registers()
new_registers = sorted(key for key in patched_registers if key not in start_registers)
removed = sorted(key for key in start_registers if key not in patched_registers)
if removed:
    sys.exit(f"eco plan: registers of the start are missing from the patched netlist: {removed[:5]}")

# plan: patched cells whose function the start lacks
start_words = {}
for net, word in start.words.items():
    start_words.setdefault(word, []).append(net)
for net in start.driver:
    if net not in start.words:
        word = start.leaf(net)
        if word is not None:
            start.words[net] = word
            start_words.setdefault(word, []).append(net)
# The plan counts the patched cells that the change needs: the new registers, and every cell in
# the fan-in of a new or changed register whose function the start lacks.
targets = [patched_registers[key] for key in new_registers]
targets += [patched_registers[key] for key in sorted(start_registers)
            if patched.next_state(patched_registers[key]) != start.next_state(start_registers[key])]
added_functions = set(patched_registers[key] for key in new_registers)
stack = [patched.cells[name]["pins"]["D"] for name in targets]
seen = set()
while stack:
    net = stack.pop()
    if net in seen:
        continue
    seen.add(net)
    word = patched.word(net)
    found = patched.driver.get(net)
    if found is None or patched.kind(found[0]) != "comb" or (word in start_words and trusted(word)):
        continue
    if word in start_words and exact_matches(net, start_words[word]):
        continue
    added_functions.add(found[0])
    stack.extend(n for p, n in patched.cells[found[0]]["pins"].items() if p != found[1])
changed_count = len(targets) - len(new_registers)
print(f"eco plan: the patched synthesis adds {len(added_functions)} cells ({len(new_registers)} registers) "
      f"for {len(new_registers)} new and {changed_count} changed registers")


def location(name):
    at = start.cells[name]["at"]
    return at if at else None


def driver_location(net):
    found = start.driver.get(net)
    return location(found[0]) if found else None


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# edit state
new_cells = {}
new_nets = []
rewires = []
memo = {}
counter = [0]


def fresh(kind):
    counter[0] += 1
    return f"{arguments.prefix}_{kind}{counter[0]}"


def add_cell(master, pins, name=None, anchor=None):
    name = name or fresh("g")
    new_cells[name] = {"master": master, "pins": pins, "anchor": anchor}
    start.cells[name] = {"master": master, "pins": pins, "at": None}
    for pin, net in pins.items():
        direction = library[master]["pins"].get(pin, "input")
        if direction == "output":
            start.driver[net] = (name, pin)
        else:
            start.loads.setdefault(net, []).append((name, pin))
    return name


def new_net(kind="n"):
    net = fresh(kind)
    new_nets.append(net)
    return net


def nearest(nets, near):
    if near is None or len(nets) == 1:
        return sorted(nets)[0]
    return min(sorted(nets), key=lambda net: distance(driver_location(net) or (1e12, 1e12), near))


new_register_nets = {}


def start_net_for(patched_net, near):
    """A start net computing a patched net's function, built from new cells where none exists."""
    if patched_net in new_register_nets:
        return new_register_nets[patched_net]
    word = patched.word(patched_net)
    found = patched.driver.get(patched_net)
    gate_output = found is not None and patched.kind(found[0]) == "comb"
    if word in start_words and (not gate_output or trusted(word)):
        return nearest(start_words[word], near)
    if patched_net in memo:
        return memo[patched_net]
    if gate_output and word in start_words:
        exact = exact_matches(patched_net, start_words[word])
        if exact:
            memo[patched_net] = nearest(exact, near)
            return memo[patched_net]
    complement = ~word & MASK
    if gate_output and complement in start_words:
        exact = [net for net in sorted(start_words[complement])[:EXACT_CANDIDATES]
                 if logic.same_function(patched, patched_net, start, net, inverted=True)]
        if exact:
            net = new_net()
            add_cell("INVx1_ASAP7_75t_R", {"A": nearest(exact, near), "Y": net})
            memo[patched_net] = net
            return net
    if not gate_output:
        complement = ~word & MASK
        if complement in start_words:
            source = nearest(start_words[complement], near)
            net = new_net()
            add_cell("INVx1_ASAP7_75t_R", {"A": source, "Y": net})
            memo[patched_net] = net
            return net
        sys.exit(f"eco plan: no start net for {patched_net}, driven by {found}")
    name, pin = found
    cell = patched.cells[name]
    # every output of the copied cell (an adder has two) gets its net before the inputs are built
    directions = library[cell["master"]]["pins"]
    pins = {}
    for output_pin, output_net in cell["pins"].items():
        if directions.get(output_pin) == "output":
            pins[output_pin] = memo[output_net] = new_net()
    for input_pin, input_net in cell["pins"].items():
        if input_pin not in pins:
            pins[input_pin] = start_net_for(input_net, near)
    add_cell(cell["master"], pins)
    return pins[pin]


def vt_of(master):
    return master.rsplit("_", 1)[1]


# new registers, named as the patched synthesis names them, with their D logic
register_cells = {}
for key in new_registers:
    name = patched_registers[key]
    cell = patched.cells[name]
    qn = new_net("q")
    new_register_nets[cell["pins"]["QN"]] = qn
    register_cells[key] = (name, qn)
    start_words.setdefault(patched.word(cell["pins"]["QN"]), []).append(qn)
siblings = {}
for key in new_registers:
    name, qn = register_cells[key]
    cell = patched.cells[name]
    group = re.sub(r"\[\d+\]$", "", key)
    same = sorted(k for k in start_registers if re.sub(r"\[\d+\]$", "", k) == group)
    if not same:
        same = sorted(k for k in start_registers if k.rsplit("/", 1)[0] == key.rsplit("/", 1)[0])
    sibling = start_registers[same[-1]]
    siblings[key] = sibling
    near = location(sibling)
    data = start_net_for(cell["pins"]["D"], near)
    add_cell(f"SDFHx1_ASAP7_75t_{vt_of(cell['master'])}", {"D": data, "QN": qn}, name=name, anchor=sibling)
print(f"eco plan: {len(new_registers)} new registers")


def apply_rewires():
    for load, pin, old, new in rewires:
        cell = start.cells[load]
        if cell["pins"][pin] == old:
            cell["pins"][pin] = new
            start.loads[old].remove((load, pin))
            start.loads.setdefault(new, []).append((load, pin))


def refresh():
    apply_rewires()
    start.words = {}
    start.evaluate()


refresh()

# registers whose next state still differs take the patched fan-in on their D pin
changed = [key for key in sorted(start_registers)
           if start.next_state(start_registers[key]) != patched.next_state(patched_registers[key])]
print(f"eco plan: {len(changed)} registers still differ: {changed}")
for key in changed:
    name = start_registers[key]
    old_net = start.cells[name]["pins"]["D"]
    # The D pin takes a copy of the patched fan-in, built from start nets of the same function.
    # The start cells that drove it stay, since no start cell may be removed.
    output = start_net_for(patched.cells[patched_registers[key]]["pins"]["D"], location(name))
    old_driver, old_pin = start.driver.get(old_net, (None, None))
    new_driver, new_pin = start.driver[output]
    if (new_driver in new_cells and old_driver in start.cells
            and start.cells[old_driver]["master"] == new_cells[new_driver]["master"]
            and start.loads.get(old_net) == [(name, "D")] and start.loads.get(output, []) == []):
        # the start cell that drove the pin takes the new inputs in place of a new cell
        for pin, net in new_cells[new_driver]["pins"].items():
            if pin != new_pin:
                rewires.append([old_driver, pin, start.cells[old_driver]["pins"][pin], net])
                start.loads[net].remove((new_driver, pin))
        del new_cells[new_driver]
        del start.cells[new_driver]
        new_nets.remove(output)
        print(f"eco plan: {key} D from the patched fan-in, through its start cell {old_driver}")
        continue
    rewires.append([name, "D", old_net, output])
    print(f"eco plan: {key} D from the patched fan-in")
refresh()

# the edited start against the patched synthesis, register by register and port by port
wrong = [key for key in sorted(patched_registers)
         if start.next_state(start_registers.get(key) or register_cells[key][0])
         != patched.next_state(patched_registers[key])]
ports = [port for port, info in patched.ports.items() if info["dir"] == "OUTPUT" and not port.startswith("scan_out")
         and start.word(start.ports[port]["net"]) != patched.word(info["net"])]
if wrong or ports:
    sys.exit(f"eco plan: the edit still differs at {wrong[:5]} {ports[:5]}")
print("eco plan: every register and output of the edited start computes the patched function")

# A start net that feeds several new cells gets a buffer beside them, so that its driver sees one
# more load and the new branch a driver of its own. Start nets with 20 to 30 new loads had reached
# 0.54 ns of slew against 0.32.
BRANCH_LOADS = 2
start_nets = set(start.driver) - set(new_nets) - set(new_register_nets.values())
branches = {}
for name, cell in new_cells.items():
    for pin, net in cell["pins"].items():
        if net in start_nets and pin not in ("CLK", "SE", "SI") and library[cell["master"]]["pins"].get(pin) == "input":
            branches.setdefault(net, []).append((name, pin))
buffered = 0
for net, pins in sorted(branches.items()):
    if len(pins) < BRANCH_LOADS:
        continue
    branch = new_net("b")
    buffer = add_cell("BUFx4f_ASAP7_75t_R", {"A": net, "Y": branch})
    new_cells[buffer]["anchor_cells"] = sorted({name for name, pin in pins})
    for name, pin in pins:
        new_cells[name]["pins"][pin] = branch
        start.loads[net].remove((name, pin))
        start.loads.setdefault(branch, []).append((name, pin))
    buffered += 1
print(f"eco plan: {buffered} start nets feed their new loads through a buffer")
refresh()
wrong = [key for key in sorted(patched_registers)
         if start.next_state(start_registers.get(key) or register_cells[key][0])
         != patched.next_state(patched_registers[key])]
if wrong:
    sys.exit(f"eco plan: the buffered edit differs at {wrong[:5]}")

# New gates take a variant of at least unit strength, since the copies keep the patched
# synthesis's small sizes but their loads lie further apart: a NAND2xp33 with one load 0.39 ns
# of slew at its load.
def strength(master):
    match = re.search(r"x(p?\d+(?:p\d+)?)_ASAP7", master)
    if match is None:
        return 99.0
    size = match.group(1)
    return float(size.replace("p", ".")) if not size.startswith("p") else float("0." + size[1:])


def family(master):
    info = library[master]
    return (tuple(sorted(info["pins"].items())), tuple(sorted(info["functions"].items())), master.rsplit("_", 1)[1])


variants = {}
for master in library:
    if library[master]["kind"] == "comb" and re.search(r"x(p?\d+(?:p\d+)?)_ASAP7", master):
        variants.setdefault(family(master), []).append(master)
sized = 0
for name, cell in new_cells.items():
    master = cell["master"]
    if library[master]["kind"] != "comb" or strength(master) >= 1:
        continue
    stronger = sorted((strength(m), m) for m in variants.get(family(master), []) if strength(m) >= 1)
    if stronger:
        cell["master"] = start.cells[name]["master"] = stronger[0][1]
        sized += 1
print(f"eco plan: {sized} new gates take a variant of unit strength")

# an output of a copied adder that nothing reads stays unconnected
for net in list(new_nets):
    if not start.loads.get(net) and net not in new_register_nets.values():
        name, pin = start.driver[net]
        del new_cells[name]["pins"][pin]
        del start.driver[net]
        new_nets.remove(net)

# start cells left without a load
dead = []
for name, cell in start.cells.items():
    if name in new_cells or start.kind(name) != "comb":
        continue
    outputs = [cell["pins"][p] for p in cell["pins"] if p in library[cell["master"]]["functions"]]
    if outputs and all(not start.loads.get(net) and net not in {i["net"] for i in start.ports.values()}
                       for net in outputs):
        dead.append(name)
# clock: each new register joins an ungated leaf of its sibling's clock root
BUFFERS = ("BUF", "INV", "CKINV", "HB")


def clock_root(net):
    gated = False
    while True:
        found = start.driver.get(net)
        if found is None:
            return net, gated
        name, pin = found
        kind = start.kind(name)
        if kind == "gate":
            gated = True
        elif kind != "comb" or not start.cells[name]["master"].startswith(BUFFERS):
            return name, gated
        net = [n for p, n in start.cells[name]["pins"].items() if p != pin][0]


leaves = {}
for name, cell in start.cells.items():
    if name in new_cells or start.kind(name) != "ff":
        continue
    net = cell["pins"].get("CLK")
    if net and net not in leaves:
        root, gated = clock_root(net)
        sinks = [location(load) for load, pin in start.loads[net] if location(load)]
        centre = [sum(x for x, y in sinks) / len(sinks), sum(y for x, y in sinks) / len(sinks)]
        leaves[net] = {"root": root, "gated": gated, "centre": centre, "sinks": len(sinks)}

choices = {}
if leaves_path:
    for line in open(leaves_path):
        leaf, clock, sinks, latest, high, low = line.split()
        choices[leaf] = {"clock": clock, "latest": float(latest), "high": float(high), "low": float(low)}

# A leaf must not be the latest or hold the shortest phase of the clock: new loads slow it.
INSERTION_MARGIN_PS = 5.0
PHASE_MARGIN_PS = 0.5
clock_pins = {}
candidates = {}
for key in new_registers:
    sibling = siblings[key]
    root, gated = clock_root(start.cells[sibling]["pins"]["CLK"])
    near = location(sibling)
    usable = sorted((leaf for leaf, info in leaves.items() if info["root"] == root and not info["gated"]),
                    key=lambda leaf: distance(leaves[leaf]["centre"], near))
    candidates[key] = usable[:6]
    if choices:
        timed = [leaf for leaf in candidates[key] if leaf in choices]
        clock = choices[timed[0]]["clock"]
        same_clock = [info for info in choices.values() if info["clock"] == clock]
        worst_latest = max(info["latest"] for info in same_clock)
        shortest_high = min(info["high"] for info in same_clock)
        shortest_low = min(info["low"] for info in same_clock)
        # the margins guard clk_core's insertion and phase bars; other clocks only avoid the extremes
        insertion, phase = (INSERTION_MARGIN_PS, PHASE_MARGIN_PS) if clock == "clk_core" else (0.0, 0.0)
        good = [leaf for leaf in timed if choices[leaf]["latest"] < worst_latest - insertion
                and choices[leaf]["high"] > shortest_high + phase
                and choices[leaf]["low"] > shortest_low + phase]
        if not good:
            sys.exit(f"eco plan: no timed leaf suits {key}")
        clock_pins[key] = good[0]
        new_cells[register_cells[key][0]]["pins"]["CLK"] = good[0]

# scan: each new register goes between a nearby register of its clock's chains and the next one
chain_of = {}
links = {}
for name, cell in start.cells.items():
    if start.kind(name) == "ff" and "SI" in cell["pins"] and name not in new_cells:
        links[cell["pins"]["SI"]] = name
scan_inserts = {}
used = set()
for key in new_registers:
    sibling = siblings[key]
    root, _ = clock_root(start.cells[sibling]["pins"]["CLK"])
    near = location(sibling)
    options = []
    for name, cell in start.cells.items():
        if name in new_cells or name in used or start.kind(name) != "ff" or "SI" not in cell["pins"]:
            continue
        qn = cell["pins"]["QN"]
        nexts = [load for load, pin in start.loads.get(qn, []) if pin == "SI" and load not in new_cells]
        if len(nexts) != 1 or location(name) is None:
            continue
        if clock_root(cell["pins"]["CLK"])[0] != root:
            continue
        options.append((distance(location(name), near), name, nexts[0]))
    if not options:
        sys.exit(f"eco plan: no scan link near {key}")
    _, previous, following = min(options)
    used.update((previous, following))
    new_name, qn = register_cells[key]
    previous_qn = start.cells[previous]["pins"]["QN"]
    new_cells[new_name]["pins"]["SI"] = previous_qn
    new_cells[new_name]["pins"]["SE"] = start.cells[previous]["pins"]["SE"]
    rewires.append([following, "SI", previous_qn, qn])
    scan_inserts[key] = [previous, following]
print(f"eco plan: {len(scan_inserts)} registers placed into scan chains, clock leaves "
      f"{'chosen' if choices else 'listed'}")

# scan chain table with the new registers: one more register and one more inversion each
def next_in_chain(name):
    queue = [start.cells[name]["pins"]["QN"]]
    seen = set()
    while queue:
        net = queue.pop(0)
        if net in seen:
            continue
        seen.add(net)
        for load, pin in start.loads.get(net, []):
            if load in new_cells:
                continue
            if pin == "SI" and start.kind(load) == "ff":
                return load
            if start.kind(load) == "comb" and start.cells[load]["master"].startswith(BUFFERS):
                queue.extend(n for p, n in start.cells[load]["pins"].items() if p in library[start.cells[load]["master"]]["functions"])
    return None


table = []
owner = {}
for line in open(chains_path):
    index, domain, length, parity, first, last = line.split()
    table.append([index, domain, int(length), int(parity), first, last])
    member = first
    count = 1
    while member != last:
        owner[member] = len(table) - 1
        member = next_in_chain(member)
        if member is None:
            sys.exit(f"eco plan: chain {index} ends at register {count} before {last}")
        count += 1
    owner[last] = len(table) - 1
    if count != int(length):
        sys.exit(f"eco plan: chain {index} has {count} registers, the table says {length}")
for key, (previous, following) in scan_inserts.items():
    row = table[owner[previous]]
    row[2] += 1
    row[3] ^= 1
open(chains_out, "w").write("".join(" ".join(str(field) for field in row) + "\n" for row in table))
print(f"eco plan: scan chains traced, {len(scan_inserts)} registers added to chains "
      f"{sorted({table[owner[p]][0] for p, f in scan_inserts.values()})}")

plan = {"plan_cells": len(added_functions), "added_functions": sorted(added_functions),
        "new_registers": {key: register_cells[key][0] for key in new_registers},
        "siblings": siblings, "candidates": candidates, "clock_pins": clock_pins,
        "scan_inserts": scan_inserts, "cells": new_cells, "nets": new_nets, "rewires": rewires, "dead": dead}
json.dump(plan, open(plan_path, "w"), indent=1)
print(f"eco plan: {len(new_cells)} new cells, {len(new_nets)} new nets, {len(rewires)} rewired pins, "
      f"{len(dead)} start cells without a load")
