#!/usr/bin/env python3
"""Checks the spare cell groups of the routed layout against the spare settings and the route's held M2 tracks."""
import argparse
import json
import math
import os
import re
import sys
import traceback
from array import array

FLOW_DIR = os.path.dirname(os.path.abspath(__file__))
TEST_MUXES = {"hclk": "u_clk_rst/u_hclk_tmux", "clk_core": "u_clk_rst/u_core_tmux"}
CHAIN_DOMAINS = {"hclk": "hclk", "clk_core": "core"}
CLOCK_STAGES = ("BUF", "INV", "HB", "CKINV")
DATA_STAGES = ("BUF", "INV", "HB")
NOT_LOGIC = ("FILLER", "DECAP", "TAPCELL", "TIEHI", "TIELO")
NOT_CORE_LOGIC = ("CORE_SPACER", "CORE_WELLTAP", "CORE_TIEHIGH", "CORE_TIELOW")
SUPPLIES = ("POWER", "GROUND")
TIES = ("TIEHI", "TIELO")
SPARE_NAME = re.compile(r"^(spare_g\d+)_([a-z0-9]+)_(\d+)$")

CENTRE_TOLERANCE = 2.0
CLOSEST_PITCH = 0.75
NEIGHBOUR_PITCH = 1.25


def plain(name):
    return name.replace("\\", "")


class ReadError(Exception):
    pass


# settings

def read_settings(path):
    with open(path) as text:
        source = text.read()
    values = {}
    for match in re.finditer(r"^\s*set\s+(spare_\w+)\s+", source, re.MULTILINE):
        start = match.end()
        if source[start] == "{":
            depth = 0
            for end in range(start, len(source)):
                depth += {"{": 1, "}": -1}.get(source[end], 0)
                if depth == 0:
                    break
            else:
                raise ReadError(f"{path}: unbalanced braces in {match.group(1)}")
            values[match.group(1)] = source[start + 1:end].split()
        else:
            values[match.group(1)] = source[start:].split(None, 1)[0]
    return values


def spare_mix(settings):
    words = settings.get("spare_mix")
    if not words or len(words) % 2:
        raise ReadError("spare_mix is missing from the settings or is not a list of master and count pairs")
    return [(words[index], int(words[index + 1])) for index in range(0, len(words), 2)]


def kind_of(master):
    return master.replace("_ASAP7_75t_R", "").split("x")[0].lower()


def expected_cells(group, mix):
    # instance names as the spare stage makes them, one index run per kind
    cells = {}
    kinds = {}
    for master, count in mix:
        kind = kind_of(master)
        for _ in range(count):
            index = kinds.get(kind, 0)
            kinds[kind] = index + 1
            cells[f"{group}_{kind}_{index}"] = master
    return cells


# layout, from the dump of the database

class Master:
    def __init__(self, kind, width, height):
        self.kind = kind
        self.width = width
        self.height = height
        self.pins = {}


class Component:
    __slots__ = ("name", "master", "status", "box", "dont_touch")

    def __init__(self, name, master, status, box, dont_touch):
        self.name = name
        self.master = master
        self.status = status
        self.box = box
        self.dont_touch = dont_touch


class Layout:
    def __init__(self):
        self.dbu = None
        self.m2 = None
        self.tracks = []
        self.masters = {}
        self.components = {}
        self.rects = {}
        self.ports = {}
        self.nets = {}
        self.pin_nets = {}
        self.wired = set()
        self.net_names = []
        self.net_ids = {}
        self.shapes = [array("q") for _ in range(5)]

    def read(self, words):
        kind, fields = words[0], words[1:]
        if kind == "inst" and len(fields) == 8:
            box = tuple(int(value) for value in fields[3:7])
            self.components[fields[0]] = Component(fields[0], fields[1], fields[2], box, fields[7] == "1")
        elif kind == "net" and len(fields) % 2 == 0:
            members = list(zip(fields[2::2], fields[3::2]))
            self.nets[fields[0]] = members
            for instance, pin in members:
                if instance != "PIN":
                    self.pin_nets[(instance, pin)] = fields[0]
            if fields[1] == "1":
                self.wired.add(fields[0])
        elif kind == "m2" and len(fields) == 5:
            net = self.net_ids.setdefault(fields[0], len(self.net_names))
            if net == len(self.net_names):
                self.net_names.append(fields[0])
            for column, value in zip(self.shapes, [int(value) for value in fields[1:]] + [net]):
                column.append(value)
        elif kind == "rect" and len(fields) == 7:
            self.rects.setdefault((fields[0], fields[1]), []).append(tuple(int(value) for value in fields[3:]))
        elif kind == "mterm" and len(fields) == 4:
            self.masters[fields[0]].pins[fields[1]] = (fields[2], fields[3])
        elif kind == "master" and len(fields) == 4:
            self.masters[fields[0]] = Master(fields[1], int(fields[2]), int(fields[3]))
        elif kind == "port" and len(fields) == 2:
            self.ports[fields[0]] = fields[1]
        elif kind == "track" and len(fields) == 5 and fields[:2] == ["M2", "Y"]:
            self.tracks.append(tuple(int(value) for value in fields[2:]))
        elif kind == "layer" and len(fields) == 3 and fields[0] == "M2":
            self.m2 = (int(fields[1]), int(fields[2]))
        elif kind == "units" and len(fields) == 1:
            self.dbu = int(fields[0])
        else:
            raise ValueError(kind)

    def net_of(self, instance, pin):
        return self.pin_nets.get((instance, pin))

    def track_nearest(self, value):
        # ties go to the lower track, as the route stage sorts the grid
        best = None
        for start, count, step in self.tracks:
            index = (value - start) // step
            for candidate in (index, index + 1):
                candidate = min(max(candidate, 0), count - 1)
                coordinate = start + candidate * step
                key = (abs(coordinate - value), coordinate)
                if best is None or key < best:
                    best = key
        return None if best is None else best[1]


def read_dump(path):
    layout = Layout()
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            try:
                layout.read(words)
            except (ValueError, IndexError, KeyError):
                raise ReadError(f"{path} line {number} is not read: {line.strip()[:100]}") from None
    missing = [name for name, value in (("units", layout.dbu), ("layer M2", layout.m2), ("track", layout.tracks))
               if not value]
    if missing:
        raise ReadError(f"{path} has no {' or '.join(missing)} line")
    return layout


class Check:
    def __init__(self, layout, settings, groups, chains, used):
        self.layout = layout
        self.settings = settings
        self.groups = groups
        self.chains = chains
        self.used = used
        self.faults = []
        self.summaries = []
        self.members = {}
        for name, component in layout.components.items():
            match = SPARE_NAME.match(name)
            if match:
                self.members.setdefault(match.group(1), []).append(component)
            elif name.startswith("spare_g"):
                self.fail("count", f"{name} does not follow the spare_gNNN_kind_index pattern")

    def fail(self, item, message):
        self.faults.append(f"{item}: {message}")

    def report(self, item, message):
        self.summaries.append(f"{item}: {message}")

    def macro(self, component):
        return self.layout.masters[component.master]

    def microns(self, value):
        return value / self.layout.dbu

    def spares(self):
        for group in self.groups:
            for component in sorted(self.members.get(group, []), key=lambda item: item.name):
                yield group, component

    def free(self):
        for group, component in self.spares():
            if component.name not in self.used:
                yield group, component

    def registers(self):
        for group, component in self.spares():
            if component.master.startswith("SDF"):
                yield group, component

    def driver(self, net):
        drivers = []
        for instance, pin in self.layout.nets.get(net, []):
            if instance == "PIN":
                if self.layout.ports.get(pin, "INPUT") == "INPUT":
                    drivers.append((instance, pin))
            elif self.macro(self.layout.components[instance]).pins[pin][0] in ("OUTPUT", "INOUT"):
                drivers.append((instance, pin))
        return drivers

    def trace(self, net, stages):
        """(source instance or PIN, pin, cells passed, message) from a net back through the given stages"""
        passed = []
        for _ in range(200):
            drivers = self.driver(net)
            if len(drivers) != 1:
                return None, None, passed, f"net {net} has {len(drivers)} drivers"
            instance, pin = drivers[0]
            if instance == "PIN":
                return instance, pin, passed, None
            master = self.layout.components[instance].master
            if not master.startswith(stages):
                return instance, pin, passed, None
            inputs = [name for name, (direction, use) in self.macro(self.layout.components[instance]).pins.items()
                      if direction == "INPUT" and use not in SUPPLIES]
            if len(inputs) != 1:
                return instance, pin, passed, f"{instance} ({master}) has {len(inputs)} inputs"
            passed.append(instance)
            net = self.layout.net_of(instance, inputs[0])
            if net is None:
                return instance, pin, passed, f"{instance} input {inputs[0]} has no net"
        return None, None, passed, f"no source within 200 cells of {net}"

    def inversions(self, passed):
        return sum(1 for instance in passed if "INV" in self.layout.components[instance].master)

    def centre(self, components):
        boxes = [component.box for component in components]
        return ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2 / self.layout.dbu,
                (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2 / self.layout.dbu)

    # count

    def count(self):
        mix = spare_mix(self.settings)
        size = sum(count for _, count in mix)
        for master, _ in mix:
            if master not in self.layout.masters:
                self.fail("count", f"spare_mix names {master}, which no library of the database holds")
            if not master.endswith("_ASAP7_75t_R"):
                self.fail("count", f"spare_mix names {master}, which is not RVT")
        for group in sorted(set(self.members) - set(self.groups)):
            self.fail("count", f"{group} is in the layout but not in the spare list")
        area = 0.0
        cells = 0
        for group, (x, y, domain, listed) in self.groups.items():
            expected = expected_cells(group, mix)
            present = {component.name: component for component in self.members.get(group, [])}
            if listed != size:
                self.fail("count", f"{group} is listed with {listed} cells, spare_mix has {size}")
            for name in sorted(set(expected) - set(present)):
                self.fail("count", f"{group} lacks {name} ({expected[name]})")
            for name in sorted(set(present) - set(expected)):
                self.fail("count", f"{group} has {name} ({present[name].master}), which spare_mix does not make")
            for name in sorted(set(present) & set(expected)):
                if present[name].master != expected[name]:
                    self.fail("count", f"{name} is {present[name].master}, spare_mix has {expected[name]}")
            for component in present.values():
                macro = self.macro(component)
                area += self.microns(macro.width) * self.microns(macro.height)
                cells += 1
        hclk = sum(1 for group in self.groups.values() if group[2] == "hclk")
        wanted = int(self.settings.get("spare_hclk_groups", -1))
        if hclk != wanted:
            self.fail("count", f"{hclk} groups on hclk, spare_hclk_groups is {wanted}")
        self.report("count", f"{len(self.groups)} groups ({hclk} hclk, {len(self.groups) - hclk} clk_core) of "
                             f"{size} cells, {cells} cells placed, {area:.2f} um2")

    # spacing

    def spacing(self):
        pitch = float(self.settings["spare_pitch"])
        centres = {}
        worst = 0.0
        for group, (x, y, _, _) in self.groups.items():
            if not self.members.get(group):
                continue
            centre = self.centre(self.members[group])
            centres[group] = centre
            offset = math.hypot(centre[0] - x, centre[1] - y)
            worst = max(worst, offset)
            if offset > CENTRE_TOLERANCE:
                self.fail("spacing", f"{group} centre ({centre[0]:.3f}, {centre[1]:.3f}) is {offset:.3f} um from "
                                     f"its grid point ({x:.3f}, {y:.3f}), over {CENTRE_TOLERANCE} um")
        names = sorted(centres)
        nearest = {}
        for index, group in enumerate(names):
            for other in names[index + 1:]:
                distance = math.hypot(centres[group][0] - centres[other][0], centres[group][1] - centres[other][1])
                nearest[group] = min(nearest.get(group, math.inf), distance)
                nearest[other] = min(nearest.get(other, math.inf), distance)
                if distance < CLOSEST_PITCH * pitch:
                    self.fail("spacing", f"{group} and {other} centres are {distance:.3f} um apart, under "
                                         f"{CLOSEST_PITCH * pitch:.2f} um")
        for group in names:
            if nearest.get(group, math.inf) > NEIGHBOUR_PITCH * pitch:
                self.fail("spacing", f"{group} has no neighbour within {NEIGHBOUR_PITCH * pitch:.2f} um "
                                     f"(nearest {nearest.get(group, math.inf):.3f} um)")
        self.centres = centres
        if nearest:
            self.report("spacing", f"centres at most {worst:.3f} um from their grid points, nearest neighbour "
                                   f"{min(nearest.values()):.3f} to {max(nearest.values()):.3f} um "
                                   f"(pitch {pitch:g} um)")
        else:
            self.fail("spacing", "fewer than two groups")

    # reach

    def reach(self):
        centres = list(self.centres.values())
        if len(centres) < 4:
            self.fail("reach", f"{len(centres)} groups, fewer than four")
            return
        worst_one = (0.0, None)
        worst_four = (0.0, None)
        distances_one = []
        distances_four = []
        count = 0
        for name, component in self.layout.components.items():
            if component.status in ("NONE", "UNPLACED") or SPARE_NAME.match(name):
                continue
            kind = self.macro(component).kind
            if not kind.startswith("CORE") or kind in NOT_CORE_LOGIC or component.master.startswith(NOT_LOGIC):
                continue
            box = component.box
            x = (box[0] + box[2]) / 2 / self.layout.dbu
            y = (box[1] + box[3]) / 2 / self.layout.dbu
            squares = sorted((x - cx) ** 2 + (y - cy) ** 2 for cx, cy in centres)
            one, four = math.sqrt(squares[0]), math.sqrt(squares[3])
            distances_one.append(one)
            distances_four.append(four)
            if one > worst_one[0]:
                worst_one = (one, name)
            if four > worst_four[0]:
                worst_four = (four, name)
            count += 1
        limits = {}
        keys = ("spare_reach_one", "spare_reach_four", "spare_reach_share")
        for key in keys:
            if key in self.settings:
                limits[key] = float(self.settings[key])
        missing = [key for key in keys if key not in limits]
        if missing:
            self.fail("reach", f"{' and '.join(missing)} missing from the settings, so the reach has no limit")
            return
        shares = []
        for key, distances in (("spare_reach_one", distances_one), ("spare_reach_four", distances_four)):
            share = sum(1 for distance in distances if distance <= limits[key]) / max(count, 1)
            shares.append(share)
            if share < limits["spare_reach_share"]:
                self.fail("reach", f"{100 * share:.2f}% of logic cells within {key} {limits[key]:g} um, "
                                   f"under {100 * limits['spare_reach_share']:g}%")
        self.report("reach", f"{count} logic cells, {100 * shares[0]:.2f}% within {limits['spare_reach_one']:g} um of a "
                             f"group and {100 * shares[1]:.2f}% within {limits['spare_reach_four']:g} um of four; "
                             f"nearest group at most {worst_one[0]:.3f} um ({plain(worst_one[1] or '-')}), "
                             f"fourth nearest at most {worst_four[0]:.3f} um ({plain(worst_four[1] or '-')})")

    # ties

    def ties(self):
        inputs = 0
        open_outputs = 0
        tie_nets = 0
        for group in self.groups:
            low, high = f"{group}_lo", f"{group}_hi"
            own = {component.name for component in self.members.get(group, [])}
            for net, cell, pin in ((low, f"{group}_tielo_0", "L"), (high, f"{group}_tiehi_0", "H")):
                if net not in self.layout.nets:
                    self.fail("ties", f"{net} is not in the layout")
                    continue
                drivers = self.driver(net)
                if drivers != [(cell, pin)]:
                    self.fail("ties", f"{net} is driven by {drivers or 'nothing'}, not {cell} {pin}")
                else:
                    tie_nets += 1
                for instance, member_pin in self.layout.nets[net]:
                    if instance not in own:
                        self.fail("ties", f"{net} reaches {plain(instance)} {member_pin} outside its group")
        # kinds listed in spare_high_kinds take the group's TIEHI, the rest its TIELO
        high_kinds = set(self.settings.get("spare_high_kinds", []))
        for group, component in self.free():
            kind = SPARE_NAME.match(component.name).group(2)
            tie = f"{group}_hi" if kind in high_kinds else f"{group}_lo"
            register = component.master.startswith("SDF")
            for name, (direction, use) in self.macro(component).pins.items():
                if use in SUPPLIES:
                    continue
                net = self.layout.net_of(component.name, name)
                if direction == "INPUT":
                    if register and name != "D":
                        continue
                    inputs += 1
                    if net != tie:
                        self.fail("ties", f"{component.name} {name} is on {net or 'no net'}, not {tie}")
                elif component.master.startswith(TIES) or (register and name == "QN"):
                    continue
                elif net is not None:
                    self.fail("ties", f"output {component.name} {name} is on net {net}")
                else:
                    open_outputs += 1
        high = " ".join(sorted(high_kinds)) or "none"
        self.report("ties", f"{inputs} inputs on their own group's tie net (hi for {high}), {tie_nets} tie nets "
                            f"driven by their own tie cells, {open_outputs} gate outputs without a net")

    # dont_touch

    def dont_touch(self):
        statuses = {}
        registers = 0
        used = 0
        for _, component in self.spares():
            name = component.name
            statuses[component.status] = statuses.get(component.status, 0) + 1
            # the ECO's final stage gives dont_touch back to the free spares only
            if name in self.used:
                used += 1
            elif not component.dont_touch:
                self.fail("dont_touch", f"{name} is not dont_touch in the database")
            elif component.master.startswith("SDF"):
                registers += 1
            if component.status not in ("FIRM", "FIXED", "LOCKED"):
                self.fail("dont_touch", f"{name} is {component.status} in the database, so a later legalization "
                                        f"can move it")
        text = ", ".join(f"{count} {status}" for status, count in sorted(statuses.items()))
        held = f", {used} used cells without the need" if self.used else ""
        self.report("dont_touch", f"{sum(statuses.values())} spare cells in the dump, registers dont_touch "
                                  f"{registers}{held}, placement {text or 'none'}")

    # clock

    def clock(self):
        leaves = {}
        depths = []
        for group, component in self.registers():
            domain = self.groups[group][2]
            net = self.layout.net_of(component.name, "CLK")
            if net is None:
                self.fail("clock", f"{component.name} CLK has no net")
                continue
            source, pin, passed, problem = self.trace(net, CLOCK_STAGES)
            if problem is not None:
                self.fail("clock", f"{component.name} CLK: {problem}")
                continue
            master = self.layout.components[source].master if source != "PIN" else "port"
            if master.startswith("ICG"):
                self.fail("clock", f"{component.name} CLK leaf {plain(net)} is gated by {plain(source)}")
                continue
            if plain(source) != TEST_MUXES[domain] or pin != "Y":
                self.fail("clock", f"{component.name} CLK leaf {plain(net)} comes from {plain(source)} {pin}, "
                                   f"not the {domain} test mux {TEST_MUXES[domain]} Y")
                continue
            inverters = self.inversions(passed)
            if inverters % 2:
                self.fail("clock", f"{component.name} CLK leaf {plain(net)} passes {inverters} inverters")
                continue
            leaves.setdefault(domain, set()).add(plain(net))
            depths.append(len(passed))
        text = "; ".join(f"{domain} {' '.join(sorted(names))}" for domain, names in sorted(leaves.items()))
        depth = f"{min(depths)} to {max(depths)}" if depths else "no"
        self.report("clock", f"{len(depths)} registers on {sum(len(names) for names in leaves.values())} ungated "
                             f"leaves, {depth} tree cells below the test mux: {text}")

    # chain

    def chain(self):
        order, domains = self.chains
        places = {}
        for chain, entries in order.items():
            for position, name in enumerate(entries):
                places[name] = (chain, position)
        ports = {plain(name): name for name in self.layout.ports}
        enable_depths = []
        count = 0
        for group, component in self.registers():
            wanted = CHAIN_DOMAINS[self.groups[group][2]]
            place = places.get(component.name)
            if place is None:
                self.fail("chain", f"{component.name} is on no scan chain")
                continue
            chain, position = place
            if domains[chain] != wanted:
                self.fail("chain", f"{component.name} is on chain {chain} of {domains[chain]}, not {wanted}")
            net = self.layout.net_of(component.name, "SI")
            if net is None:
                self.fail("chain", f"{component.name} SI has no net")
                continue
            source, pin, passed, problem = self.trace(net, DATA_STAGES)
            if position == 0:
                expected = ("PIN", f"scan_in[{chain}]")
            else:
                expected = (order[chain][position - 1], "QN")
            if problem is not None:
                self.fail("chain", f"{component.name} SI: {problem}")
            elif (plain(source), plain(pin)) != expected:
                self.fail("chain", f"{component.name} SI comes from {plain(source)} {plain(pin)}, not "
                                   f"{' '.join(expected)} before it on chain {chain}")
            elif self.inversions(passed) % 2:
                self.fail("chain", f"{component.name} SI passes {self.inversions(passed)} inverters")
            net = self.layout.net_of(component.name, "SE")
            source, pin, passed, problem = self.trace(net, DATA_STAGES) if net else (None, None, [], "no net")
            if problem is not None:
                self.fail("chain", f"{component.name} SE: {problem}")
            elif source != "PIN" or plain(pin) != "scan_en":
                self.fail("chain", f"{component.name} SE comes from {plain(source)} {plain(pin)}, not port scan_en")
            elif self.inversions(passed) % 2:
                self.fail("chain", f"{component.name} SE passes {self.inversions(passed)} inverters")
            else:
                enable_depths.append(len(passed))
            count += 1
        depth = f"{min(enable_depths)} to {max(enable_depths)}" if enable_depths else "no"
        self.report("chain", f"{count} registers on chains of their domain, SI from the element before each, "
                             f"SE from port scan_en through {depth} buffers and inverters")

    # pin access

    def pin_access(self):
        layout = self.layout
        landing = round(float(self.settings["spare_landing"]) * layout.dbu)
        half_width = layout.m2[0] // 2
        spacing = layout.m2[1]
        landings = []
        connected = 0
        routed = 0
        single = 0
        for group, component in self.free():
            for name, (direction, use) in self.macro(component).pins.items():
                if use in SUPPLIES:
                    continue
                net = layout.net_of(component.name, name)
                if net is not None:
                    connected += 1
                    if len(layout.nets[net]) < 2:
                        single += 1
                    elif net in layout.wired:
                        routed += 1
                    else:
                        self.fail("pin access", f"net {net} of {component.name} {name} has no wiring")
                    continue
                if direction != "OUTPUT":
                    continue
                bar = None
                for rect in layout.rects.get((component.name, name), []):
                    if bar is None or rect[3] - rect[1] > bar[3] - bar[1]:
                        bar = rect
                track = None if bar is None else layout.track_nearest((bar[1] + bar[3]) // 2)
                if track is None:
                    self.fail("pin access", f"{component.name} {name} has no M1 bar or no M2 track")
                    continue
                middle = (bar[0] + bar[2]) // 2
                landings.append((component.name, name, (middle - landing // 2, track - half_width,
                                                        middle + landing // 2, track + half_width)))
        self.landings = landings

        # landings by bucket, then every M2 shape against the buckets it can reach
        size = 1000
        buckets = {}
        for index, (_, _, box) in enumerate(landings):
            for bx in range(box[0] // size, box[2] // size + 1):
                for by in range(box[1] // size, box[3] // size + 1):
                    buckets.setdefault((bx, by), []).append(index)
        blocked = {}
        x0s, y0s, x1s, y1s, nets = layout.shapes
        limit = spacing * spacing
        for shape in range(len(x0s)):
            x0, y0, x1, y1 = x0s[shape], y0s[shape], x1s[shape], y1s[shape]
            seen = set()
            for bx in range((x0 - spacing) // size, (x1 + spacing) // size + 1):
                for by in range((y0 - spacing) // size, (y1 + spacing) // size + 1):
                    for index in buckets.get((bx, by), ()):
                        if index in seen:
                            continue
                        seen.add(index)
                        box = landings[index][2]
                        dx = max(0, box[0] - x1, x0 - box[2])
                        dy = max(0, box[1] - y1, y0 - box[3])
                        if dx * dx + dy * dy < limit:
                            distance = math.hypot(dx, dy)
                            if index not in blocked or distance < blocked[index][0]:
                                blocked[index] = (distance, nets[shape])
        for index in sorted(blocked):
            instance, pin, box = landings[index]
            distance, net = blocked[index]
            corners = ", ".join(f"{self.microns(value):.3f}" for value in box)
            self.fail("pin access", f"{instance} {pin} landing ({corners}) has M2 of {plain(layout.net_names[net])} "
                                    f"{self.microns(distance):.3f} um away")
        self.report("pin access", f"{len(landings) - len(blocked)} of {len(landings)} open outputs have their M2 "
                                  f"landing clear by {self.microns(spacing):.3f} um, {connected} connected spare pins "
                                  f"with {routed} on routed nets and {single} on single-pin nets, "
                                  f"{len(x0s)} M2 shapes read")


    # used spares

    def used_spares(self):
        spares = {component.name: (group, component) for group, component in self.spares()}
        ties = {f"{group}_{side}" for group in self.groups for side in ("lo", "hi")}
        groups = set()
        registers = 0
        inputs = 0
        outputs = 0
        for name, node in sorted(self.used.items()):
            if name not in spares:
                self.fail("used", f"{name} of the edit is no spare cell of a listed group")
                continue
            group, component = spares[name]
            groups.add(group)
            kind = SPARE_NAME.match(name).group(2)
            if node["kind"] != kind or component.master.startswith(TIES):
                self.fail("used", f"{name} ({component.master}) is used as {node['kind']}")
                continue
            register = component.master.startswith("SDF")
            registers += register
            pins = self.macro(component).pins
            for pin in sorted(set(node["pins"]) - set(pins)):
                self.fail("used", f"the edit names pin {pin} of {name}, which {component.master} lacks")
            for pin, (direction, use) in pins.items():
                net = self.layout.net_of(name, pin)
                if use in SUPPLIES:
                    continue
                # a used register keeps its clock and scan pins, which the clock and chain items judge
                if direction == "INPUT" and not (register and pin != "D"):
                    if net is None or net in ties or any(self.layout.components[instance].master.startswith(TIES)
                                                         for instance, _ in self.driver(net) if instance != "PIN"):
                        self.fail("used", f"{name} {pin} is left on {net or 'no net'}")
                    else:
                        inputs += 1
                elif direction == "OUTPUT":
                    if not self.loads(net, name):
                        self.fail("used", f"output {name} {pin} is on {net or 'no net'} without a load")
                    else:
                        outputs += 1
                wanted = node["pins"].get(pin)
                if wanted is not None and plain(net or "no net") != plain(wanted):
                    self.fail("used", f"{name} {pin} is on {net or 'no net'}, the edit has {wanted}")
        self.report("used", f"{len(self.used)} spare cells of the edit ({registers} registers) in "
                            f"{' '.join(sorted(groups)) or 'no group'}, {inputs} inputs on signal nets, {outputs} "
                            f"outputs with loads")

    def loads(self, net, instance):
        loads = []
        for member, pin in self.layout.nets.get(net, []):
            if member == "PIN":
                if self.layout.ports.get(pin) == "OUTPUT":
                    loads.append((member, pin))
            elif member != instance and self.macro(self.layout.components[member]).pins[pin][0] == "INPUT":
                loads.append((member, pin))
        return loads

    def free_counts(self):
        counts = {kind_of(master): 0 for master, _ in spare_mix(self.settings) if not master.startswith(TIES)}
        for _, component in self.free():
            kind = SPARE_NAME.match(component.name).group(2)
            if kind in counts:
                counts[kind] += 1
        return counts


# inputs beside the layout

def read_groups(path):
    groups = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if len(words) != 5 or words[3] not in TEST_MUXES:
                raise ReadError(f"{path} line {number} is not 'group x y domain cells': {line.strip()}")
            groups[words[0]] = (float(words[1]), float(words[2]), words[3], int(words[4]))
    return groups


def read_chains(map_path, order_path):
    domains = {}
    counts = {}
    ends = {}
    with open(map_path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if len(words) != 6 or words[1] not in CHAIN_DOMAINS.values():
                raise ReadError(f"{map_path} line {number} is not 'index domain count parity first last'")
            domains[int(words[0])] = words[1]
            counts[int(words[0])] = int(words[2])
            ends[int(words[0])] = (words[4], words[5])
    order = {}
    with open(order_path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if len(words) != 5:
                raise ReadError(f"{order_path} line {number} is not 'chain position instance x y'")
            entries = order.setdefault(int(words[0]), [])
            if int(words[1]) != len(entries):
                raise ReadError(f"{order_path} line {number}: position {words[1]} out of turn")
            entries.append(words[2])
    for chain, entries in order.items():
        if chain not in domains or counts[chain] != len(entries) or ends[chain] != (entries[0], entries[-1]):
            raise ReadError(f"chain {chain} of the order file disagrees with the map")
    if set(domains) != set(order):
        raise ReadError("the map and order files hold different chains")
    return order, domains


def read_used(paths):
    """The used spares and the net of each pin, after every edit in order: a later edit may rewire a
    pin of a spare that an earlier edit used (its drives)."""
    used = {}
    for path in paths:
        with open(path) as text:
            edit = json.load(text)
        for drive in edit.get("drives", []):
            cell, pin, old, new = drive
            if cell in used:
                if used[cell]["pins"].get(pin) != old:
                    raise ReadError(f"{path} rewires {cell} {pin} from {old}, which the earlier edit has on "
                                    f"{used[cell]['pins'].get(pin)}")
                used[cell] = dict(used[cell], pins=dict(used[cell]["pins"], **{pin: new}))
        for node in edit["nodes"].values():
            if node["spare"] in used:
                raise ReadError(f"{path} uses {node['spare']}, which an edit has used already")
            used[node["spare"]] = node
    return used


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--scan-map", required=True)
    parser.add_argument("--scan-order", required=True)
    parser.add_argument("--dump", required=True)
    parser.add_argument("--settings", default=os.path.join(FLOW_DIR, "settings.tcl"))
    parser.add_argument("--landings", help="also write the open outputs' M2 landings here, in database units")
    parser.add_argument("--used", action="append", help="an ECO's edit, whose spares are judged as connected cells; "
                        "once for each ECO in order")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    groups = read_groups(arguments.spares)
    chains = read_chains(arguments.scan_map, arguments.scan_order)
    used = read_used(arguments.used) if arguments.used else {}
    layout = read_dump(arguments.dump)
    check = Check(layout, settings, groups, chains, used)
    check.report("read", f"{len(layout.components)} components, {len(layout.nets)} nets, {len(layout.wired)} with "
                         f"wiring")
    items = [check.count, check.spacing, check.reach, check.ties, check.dont_touch, check.clock, check.chain,
             check.pin_access]
    for item in items + ([check.used_spares] if used else []):
        item()

    if arguments.landings:
        with open(arguments.landings, "w") as text:
            for instance, pin, box in check.landings:
                text.write(f"{instance} {pin} {' '.join(str(value) for value in box)}\n")
    items = {}
    for fault in check.faults:
        items.setdefault(fault.split(":")[0], []).append(fault)
    for summary in check.summaries:
        item = summary.split(":")[0]
        for fault in items.pop(item, []):
            print(f"check_spares: FAIL {fault}")
        print(f"check_spares: {summary}")
    for faults in items.values():
        for fault in faults:
            print(f"check_spares: FAIL {fault}")
    if check.faults:
        print(f"check_spares: {len(check.faults)} fault{'' if len(check.faults) == 1 else 's'}")
        return 1
    free = ""
    if used:
        counts = check.free_counts()
        free = f", {sum(counts.values())} free: " + " ".join(f"{kind} {count}" for kind, count in counts.items())
    print(f"check_spares: pass ({len(groups)} groups, {sum(len(cells) for cells in check.members.values())} cells, "
          f"{len(check.landings)} landings clear{free})")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        traceback.print_exc()
        print(f"check_spares: FAIL {type(error).__name__}: {error}")
        sys.exit(1)
