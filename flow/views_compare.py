import re
import statistics
import sys

INFINITE = 1e29
FLOOR = 5.0
SHARE = 0.02
CHECKS = ("setup rise", "setup fall", "hold rise", "hold fall")


def write_wrapper(netlist, wrapper, top):
    with open(netlist) as stream:
        text = stream.read(200000)
    header = re.search(r"module\s+%s\s*\(.*?\);" % top, text, re.S)
    if not header:
        sys.exit(f"views: no module {top} in {netlist}")
    declarations = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", text[header.end():], re.M)
    if not declarations:
        sys.exit(f"views: no ports in {netlist}")
    names = [name for _, _, name in declarations]
    lines = [f"module {top}_model ({', '.join(names)});"]
    lines += [f"  {kind} {width + ' ' if width else ''}{name};" for kind, width, name in declarations]
    lines.append(f"  {top} u_block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    with open(wrapper, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"views: wrapper of {len(names)} ports in {wrapper}")


def read_table(path):
    table = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) != 9:
                continue
            port, direction, clock, period = fields[0].strip("{}"), fields[1], fields[2], float(fields[3])
            slacks = [float(value) if value not in ("", "INF", "-INF") else INFINITE for value in fields[4:8]]
            table[port] = (direction, clock, period, slacks, fields[8] == "1")
    if not table:
        sys.exit(f"views: no port timing in {path}")
    return table


def arcs(direction, period, slacks):
    # setup/hold constraint of an input, latest/earliest clock-to-output delay of an output (rise, fall)
    max_rise, max_fall, min_rise, min_fall = slacks
    if direction == "input":
        values = [period - max_rise, period - max_fall, -min_rise, -min_fall]
    else:
        values = [period - max_rise, period - max_fall, min_rise, min_fall]
    return [None if abs(slack) >= INFINITE else value for slack, value in zip(slacks, values)]


def compare(flat_path, model_path, scene, report):
    flat = read_table(flat_path)
    model = read_table(model_path)
    failures = [f"{port}: in the model only" for port in sorted(set(model) - set(flat))]
    largest = (0.0, "", "", 0.0, 0.0)
    rows = 0
    estimates = 0
    ratios = {"late": [], "early": []}
    beyond = {"input": 0, "output": 0}
    largest_by = {"input": (0.0, ""), "output": (0.0, "")}
    for port, (direction, clock, period, slacks, estimate) in sorted(flat.items()):
        if port not in model:
            failures.append(f"{port}: missing from the model")
            continue
        flat_arcs = arcs(direction, period, slacks)
        model_arcs = arcs(direction, period, model[port][3])
        # a path through a memory rests on its typical view
        note = " (estimate, through a memory)" if estimate else ""
        estimates += estimate
        names = CHECKS if direction == "input" else ("late rise", "late fall", "early rise", "early fall")
        for name, flat_value, model_value in zip(names, flat_arcs, model_arcs):
            if flat_value is None and model_value is None:
                continue
            if flat_value is None or model_value is None:
                failures.append(f"{port} {name}: flat {flat_value} model {model_value} (one side has no arc)")
                continue
            rows += 1
            difference = model_value - flat_value
            limit = max(FLOOR, SHARE * abs(flat_value))
            if direction == "output" and flat_value:
                ratios[name.split()[0]].append(model_value / flat_value)
            if abs(difference) > abs(largest_by[direction][0]):
                largest_by[direction] = (difference, f"{port} {name}{note}")
            beyond[direction] += abs(difference) > limit
            if abs(difference) > abs(largest[0]):
                largest = (difference, port, name + note, flat_value, model_value)
            if abs(difference) > limit:
                failures.append(f"{port} {name} ({clock}): flat {flat_value:.1f} model {model_value:.1f} "
                                f"difference {difference:+.1f} ps, limit {limit:.1f}{note}")
    difference, port, name, flat_value, model_value = largest
    summary = (f"views: {scene} {rows} arcs, largest difference {difference:+.1f} ps at {port} {name} "
               f"(flat {flat_value:.1f}, model {model_value:.1f}), {len(failures)} beyond tolerance, "
               f"{estimates} ports timed through a memory")
    for direction in ("input", "output"):
        difference, where = largest_by[direction]
        summary += f"\nviews: {scene} {direction}s: {beyond[direction]} arcs beyond tolerance, largest {difference:+.1f} ps at {where}"
    if ratios["late"]:
        summary += (f"\nviews: {scene} outputs: model over flat, median {statistics.median(ratios['late']):.4f} late "
                    f"and {statistics.median(ratios['early']):.4f} early")
    with open(report, "w") as stream:
        stream.write(summary + "\n")
        stream.write("\n".join(failures) + ("\n" if failures else ""))
    print(summary)
    for line in failures[:20]:
        print("  " + line)
    return 1 if failures else 0


if __name__ == "__main__":
    if sys.argv[1] == "wrapper":
        write_wrapper(sys.argv[2], sys.argv[3], sys.argv[4])
    else:
        sys.exit(compare(*sys.argv[2:6]))
