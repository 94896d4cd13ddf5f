"""Logic of two netlists compared by simulated signatures, for the ECO's netlist edit.

Registers, latches, clock gates, macro outputs and ports take the same random words in both
netlists, keyed by name, and every net gets the word of its function. A net of one netlist
whose word is found in the other computes the same function there.
"""
import gzip
import json
import os
import random
import re

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
WIDTH = 65536
MASK = (1 << WIDTH) - 1


def liberty_files():
    lib = os.path.join(PLATFORM, "lib", "NLDM")
    files = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group, stamp in (("INVBUF", "220122"), ("SIMPLE", "211120"), ("AO", "211120"), ("OA", "211120")):
            files.append(f"asap7sc7p5t_{group}_{vt}_SS_nldm_{stamp}.lib.gz")
        files.append(f"asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib")
    return [os.path.join(lib, name) for name in files]


def python_expression(function):
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\b1\b", "MASK", re.sub(r"\b0\b", "0", text))
    return text.strip()


def read_cells():
    """Kind, inputs and output functions of every standard cell."""
    cells = {}
    for path in liberty_files():
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        for match in re.finditer(r"\n  cell \((\w+)\) \{(.*?)\n  \}", text, re.S):
            name, body = match.groups()
            kind = "comb"
            if re.search(r"\bff \(", body):
                kind = "ff"
            elif re.search(r"\blatch \(", body):
                kind = "latch"
            elif "clock_gating_integrated_cell" in body:
                kind = "gate"
            pins = {}
            functions = {}
            for pin in re.finditer(r"\n    pin \((\w+)\) \{(.*?)\n    \}", body, re.S):
                pin_name, pin_body = pin.groups()
                direction = re.search(r"direction : (\w+);", pin_body).group(1)
                pins[pin_name] = direction
                function = re.search(r'\bfunction : "([^"]*)";', pin_body)
                if direction == "output" and function:
                    functions[pin_name] = function.group(1)
            cells[name] = {"kind": kind, "pins": pins, "functions": functions}
    return cells


def register_key(name):
    return name.replace("\\", "").split("$")[0]


class Netlist:
    """A netlist from flow/eco_dump.py, with each net's signature."""

    def __init__(self, path, cells, seed=1):
        data = json.load(open(path))
        self.cells = {name.replace("\\", ""): cell for name, cell in data["cells"].items()}
        self.ports = data["ports"]
        self.library = cells
        self.seed = seed
        self.driver = {}
        self.loads = {}
        for name, cell in self.cells.items():
            info = cells.get(cell["master"])
            for pin, net in cell["pins"].items():
                direction = info["pins"].get(pin, "input") if info else self.macro_direction(pin)
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.compiled = {}
        self.words = {}

    @staticmethod
    def macro_direction(pin):
        return "output" if pin.startswith("rd_out") else "input"

    def source(self, key):
        return random.Random(f"{self.seed}:{key}").getrandbits(WIDTH)

    def kind(self, name):
        info = self.library.get(self.cells[name]["master"])
        return info["kind"] if info else "macro"

    def registers(self):
        return {register_key(name): name for name in self.cells if self.kind(name) == "ff"}

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            text = python_expression(self.library[master]["functions"][pin])
            self.compiled[key] = compile(text, f"{master}/{pin}", "eval")
        return self.compiled[key]

    def word(self, net):
        if not self.words:
            self.evaluate()
        return self.words[net] if net in self.words else self.leaf(net)

    def leaf(self, net):
        """The word of a net that no combinational cell drives."""
        found = self.driver.get(net)
        if found is None:
            return self.source(f"port:{net}" if net in self.ports else f"open:{net}")
        name, pin = found
        kind = self.kind(name)
        if kind == "ff":
            return ~self.source(f"reg:{register_key(name)}") & MASK
        if kind in ("latch", "gate", "macro"):
            return self.source(f"{kind}:{register_key(name)}/{pin}")
        return None

    def evaluate(self):
        """Every net's word, combinational cells in topological order."""
        words = {}
        waiting = {}
        users = {}
        ready = []
        for name, cell in self.cells.items():
            if self.kind(name) != "comb":
                continue
            outputs = [p for p in cell["pins"] if p in self.library[cell["master"]]["functions"]]
            if not outputs:
                continue
            inputs = [n for p, n in cell["pins"].items() if p not in outputs]
            count = 0
            for net in set(inputs):
                found = self.driver.get(net)
                if found and self.kind(found[0]) == "comb":
                    users.setdefault(net, []).append(name)
                    count += 1
            waiting[name] = count
            if count == 0:
                ready.append(name)
        while ready:
            name = ready.pop()
            cell = self.cells[name]
            functions = self.library[cell["master"]]["functions"]
            values = {"MASK": MASK}
            for pin, net in cell["pins"].items():
                if pin not in functions:
                    values[pin] = words[net] if net in words else self.leaf(net)
                    if values[pin] is None:
                        raise SystemExit(f"eco logic: {name}/{pin} reads {net}, driven by {self.driver.get(net)}, "
                                         "before it is evaluated")
            for pin in functions:
                net = cell["pins"].get(pin)
                if net is None:
                    continue
                words[net] = eval(self.function(cell["master"], pin), {}, values) & MASK
                for user in users.get(net, []):
                    waiting[user] -= 1
                    if waiting[user] == 0:
                        ready.append(user)
        stuck = [name for name, count in waiting.items() if count > 0]
        if stuck:
            raise SystemExit(f"eco logic: {len(stuck)} cells on a combinational loop, first {stuck[0]}")
        self.words = words

    def source_key(self, net):
        """The source a net stands for when no combinational cell drives it, and whether it is inverted."""
        found = self.driver.get(net)
        if found is None:
            return (f"port:{net}" if net in self.ports else f"open:{net}"), False
        name, pin = found
        kind = self.kind(name)
        if kind == "ff":
            return f"reg:{register_key(name)}", True
        if kind in ("latch", "gate", "macro"):
            return f"{kind}:{register_key(name)}/{pin}", False
        return None, False

    def support(self, net, limit, memo=None):
        """The sources of a net's cone, or None when there are more than limit."""
        memo = {} if memo is None else memo
        if net in memo:
            return memo[net]
        key, _ = self.source_key(net)
        if key is not None:
            memo[net] = frozenset([key])
            return memo[net]
        name, pin = self.driver[net]
        cell = self.cells[name]
        functions = self.library[cell["master"]]["functions"]
        found = set()
        for input_pin, input_net in cell["pins"].items():
            if input_pin in functions:
                continue
            inner = self.support(input_net, limit, memo)
            if inner is None:
                memo[net] = None
                return None
            found |= inner
            if len(found) > limit:
                memo[net] = None
                return None
        memo[net] = frozenset(found)
        return memo[net]

    def cone(self, net, assign, mask, memo):
        """A net's word over the given source words."""
        if net in memo:
            return memo[net]
        key, inverted = self.source_key(net)
        if key is not None:
            memo[net] = (~assign[key] & mask) if inverted else assign[key]
            return memo[net]
        name, pin = self.driver[net]
        cell = self.cells[name]
        functions = self.library[cell["master"]]["functions"]
        values = {"MASK": mask}
        for input_pin, input_net in cell["pins"].items():
            if input_pin not in functions:
                values[input_pin] = self.cone(input_net, assign, mask, memo)
        memo[net] = eval(self.function(cell["master"], pin), {}, values) & mask
        return memo[net]

    def next_state(self, name):
        """The word at a register's D pin, with scan off."""
        return self.word(self.cells[name]["pins"]["D"])


def same_function(first, first_net, second, second_net, limit=20, inverted=False):
    """Whether two nets of two netlists compute the same function, by every input pattern of the
    union of their cones' sources; None when that union is too large to try."""
    first_support = first.support(first_net, limit)
    second_support = second.support(second_net, limit)
    if first_support is None or second_support is None:
        return None
    sources = sorted(first_support | second_support)
    if len(sources) > limit:
        return None
    size = 1 << len(sources)
    mask = (1 << size) - 1
    assign = {}
    for index, key in enumerate(sources):
        half = 1 << index
        word = ((1 << half) - 1) << half
        width = 2 * half
        while width < size:
            word |= word << width
            width *= 2
        assign[key] = word
    other = second.cone(second_net, assign, mask, {})
    return first.cone(first_net, assign, mask, {}) == ((~other & mask) if inverted else other)
