#!/usr/bin/env python3
"""Compare two releases' hand-off views: LEF pins, ports and arcs must be equal, and each port's largest change is listed."""
import argparse
import re
import sys


def lef_pins(path):
    pins = {}
    name = None
    layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN" and name is None:
            name = words[1]
            pins[name] = []
        elif name is not None and words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
        elif name is not None and words[0] == "LAYER":
            layer = words[1]
        elif name is not None and words[0] in ("RECT", "POLYGON"):
            pins[name].append((layer, " ".join(words[1:]).rstrip(" ;")))
        elif name is not None and words[0] == "DIRECTION":
            pins[name].append(("DIRECTION", words[1]))
    return {pin: sorted(shapes) for pin, shapes in pins.items()}


def liberty_groups(text):
    """Groups as (kind, argument, attributes, children), from Liberty's nested braces."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{};]|[^\s{};]+(?:\s*\([^)]*\))?', text)
    root = ("library", "", {}, [])
    stack = [root]
    statement = []
    for token in tokens:
        if token == "{":
            header = " ".join(statement)
            match = re.match(r"(\w+)\s*\((.*)\)", header, flags=re.S)
            if not match:
                raise ValueError(f"unparsed group header: {header!r}")
            group = (match.group(1), match.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
            statement = []
        elif token == "}":
            if len(stack) == 1:
                raise ValueError("unbalanced braces")
            stack.pop()
            statement = []
        elif token == ";":
            line = " ".join(statement)
            statement = []
            if not line:
                continue
            if ":" in line:
                key, value = line.split(":", 1)
                stack[-1][2][key.strip()] = value.strip().strip('"')
            else:
                match = re.match(r"(\w+)\s*\((.*)\)", line, flags=re.S)
                if match:
                    stack[-1][2][match.group(1)] = match.group(2)
                else:
                    raise ValueError(f"unparsed statement: {line!r}")
        else:
            statement.append(token)
    if len(stack) != 1:
        raise ValueError("unbalanced braces at the end")
    return root


def numbers(value):
    return [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", value)]


def liberty_arcs(path):
    """Each port's arcs and capacitance: (port, related pin, timing type, sense, table) -> values."""
    library = liberty_groups(open(path).read())
    libraries = [group for group in library[3] if group[0] == "library"]
    if len(libraries) != 1:
        raise ValueError(f"{path}: {len(libraries)} library groups")
    unit = libraries[0][2].get("time_unit", "1ns")
    scale = {"1ns": 1000.0, "1ps": 1.0, "100ps": 100.0, "10ps": 10.0}.get(unit)
    if scale is None:
        raise ValueError(f"{path}: time unit {unit}")
    cells = [group for group in libraries[0][3] if group[0] == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells")
    arcs = {}
    ports = set()

    def pins_of(group):
        for child in group[3]:
            if child[0] == "pin":
                yield child
            elif child[0] == "bus":
                yield from (pin for pin in child[3] if pin[0] == "pin")

    for pin in pins_of(cells[0]):
        ports.add(pin[1])
        seen = {}
        for timing in (child for child in pin[3] if child[0] == "timing"):
            attributes = timing[2]
            # a pin may hold several timing groups of one kind, told apart by their order
            kind = (attributes.get("related_pin", ""), attributes.get("timing_type", "combinational"),
                    attributes.get("timing_sense", ""), attributes.get("sdf_cond", ""), attributes.get("when", ""))
            seen[kind] = seen.get(kind, 0) + 1
            base = (pin[1], kind[0], kind[1], " ".join(filter(None, kind[2:])) + f" #{seen[kind]}")
            for table in timing[3]:
                values = numbers(table[2].get("values", ""))
                if not values:
                    continue
                key = base + (table[0],)
                if key in arcs:
                    raise ValueError(f"{path}: arc given twice: {key}")
                arcs[key] = [value * scale for value in values]
    return ports, arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs=2, required=True, metavar=("BEFORE", "AFTER"))
    parser.add_argument("--lib", nargs=2, action="append", default=[], metavar=("BEFORE", "AFTER"))
    parser.add_argument("--report", required=True)
    parser.add_argument("--tolerance-ps", type=float, default=1.0)
    args = parser.parse_args()

    faults = []
    lines = []
    before, after = lef_pins(args.lef[0]), lef_pins(args.lef[1])
    if not before:
        faults.append(f"no pins in {args.lef[0]}")
    for pin in sorted(set(before) | set(after)):
        if pin not in after:
            faults.append(f"LEF pin {pin} is missing")
        elif pin not in before:
            faults.append(f"LEF pin {pin} is new")
        elif before[pin] != after[pin]:
            faults.append(f"LEF pin {pin} changed: {before[pin]} to {after[pin]}")
    lines.append(f"LEF pins: {len(before)} before, {len(after)} after, "
                 f"{sum(1 for pin in before if after.get(pin) == before[pin])} with equal shapes and direction")

    for old, new in args.lib:
        old_ports, old_arcs = liberty_arcs(old)
        new_ports, new_arcs = liberty_arcs(new)
        if old_ports != new_ports:
            faults.append(f"{new}: ports differ from {old}: {sorted(old_ports ^ new_ports)}")
        for key in sorted(set(old_arcs) ^ set(new_arcs)):
            faults.append(f"{new}: arc {key} only in {'the new' if key in new_arcs else 'the old'} model")
        worst = {}
        unmatched = []
        for key in sorted(set(old_arcs) & set(new_arcs)):
            if len(old_arcs[key]) != len(new_arcs[key]):
                unmatched.append(f"  not compared: {key[0]} {key[4]} from {key[1]} ({key[2]} {key[3]}), "
                                 f"tables of {len(old_arcs[key])} and {len(new_arcs[key])} values")
                continue
            change = max(abs(a - b) for a, b in zip(old_arcs[key], new_arcs[key]))
            if change > worst.get(key[0], (-1.0, None))[0]:
                worst[key[0]] = (change, key)
        largest = max((change for change, _ in worst.values()), default=0.0)
        moved = sorted(port for port, (change, _) in worst.items() if change > args.tolerance_ps)
        lines.append(f"Liberty {new} against {old}: {len(new_arcs)} tables of {len(new_ports)} ports, "
                     f"largest change {largest:.2f} ps, {len(moved)} ports beyond {args.tolerance_ps:g} ps")
        for port in moved:
            change, key = worst[port]
            lines.append(f"  {port}: {change:.2f} ps in {key[4]} from {key[1]} ({key[2]} {key[3]})")
        lines.extend(unmatched)

    with open(args.report, "w") as report:
        for line in lines:
            report.write(line + "\n")
        for fault in faults:
            report.write(f"FAULT: {fault}\n")
        report.write("Views compared: " + ("pins, ports and arcs equal" if not faults else f"{len(faults)} faults") + "\n")
    print(open(args.report).read(), end="")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
