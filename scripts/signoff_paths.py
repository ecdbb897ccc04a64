#!/usr/bin/env python3
"""Worst setup path at SS and hold path at FF of a sign-off run, per mode, for the run records in runs/."""

import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CHECKS = (("setup", "SS"), ("hold", "FF"))

PIN_LINE = re.compile(r"^\s*(?:\d+\s+[\d.]+\s+)?[-\d.]+\s+[-\d.]+\s+([-\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$")
EDGE_LINE = re.compile(r"^\s*[-\d.]+\s+([-\d.]+)\s+clock (\S+) \((rise|fall) edge\)\s*$")
SLACK_LINE = re.compile(r"^\s*([-\d.]+)\s+slack \((MET|VIOLATED)\)\s*$")


class ReportError(Exception):
    pass


def split_paths(text):
    blocks = re.split(r"\n(?=Startpoint: )", text.strip())
    return [block for block in blocks if block.startswith("Startpoint: ")]


def header_field(block, name):
    match = re.search(rf"^{name}: (\S+)(?: \((.*?)\))?\s*$\n(?:\s+\((.*?)\)\s*$)?", block, re.M)
    if not match:
        raise ReportError(f"no {name} line")
    return match.group(1), match.group(2) or match.group(3) or ""


def clock_pin(lines, register, port_marker):
    """Edge and clock pin of one half of a path, or None where it has no clock (a max_delay)."""
    edge = None
    previous = None
    for line in lines:
        match = EDGE_LINE.match(line)
        if match:
            edge = (match.group(2), match.group(3), float(match.group(1)))
            continue
        if port_marker in line:
            return edge, previous
        match = PIN_LINE.match(line)
        if not match:
            continue
        time, pin, cell = float(match.group(1)), match.group(2), match.group(3)
        if register and pin.startswith(register + "/"):
            return edge, (pin, cell, time)
        previous = (pin, cell, time)
    if edge is None:
        return None
    raise ReportError("clock pin not found")


def parse_path(block):
    startpoint, start_kind = header_field(block, "Startpoint")
    endpoint, end_kind = header_field(block, "Endpoint")
    group = re.search(r"^Path Group: (.*?)\s*$", block, re.M)
    if not group:
        raise ReportError("no Path Group line")

    lines = block.splitlines()
    arrival_rows = [index for index, line in enumerate(lines) if line.strip().endswith("data arrival time")]
    required_rows = [index for index, line in enumerate(lines) if line.strip().endswith("data required time")]
    slack = [SLACK_LINE.match(line) for line in lines]
    slack = [match for match in slack if match]
    if not arrival_rows or not required_rows or len(slack) != 1:
        raise ReportError("path is incomplete")

    start_register = None if "input port" in start_kind else startpoint
    end_register = None if "output port" in end_kind else endpoint
    launch = clock_pin(lines[:arrival_rows[0]], start_register, "input external delay")
    capture = clock_pin(lines[arrival_rows[0] + 1:required_rows[0]], end_register, "output external delay")
    return {
        "startpoint": startpoint, "start_kind": start_kind,
        "endpoint": endpoint, "end_kind": end_kind,
        "group": group.group(1), "launch": launch, "capture": capture,
        "slack": float(slack[0].group(1)), "state": slack[0].group(2),
    }


def worst_path(report):
    if not report.is_file():
        raise ReportError(f"{report}: missing")
    blocks = split_paths(report.read_text())
    if not blocks:
        raise ReportError(f"{report}: no paths")
    paths = []
    for number, block in enumerate(blocks, 1):
        try:
            paths.append(parse_path(block))
        except ReportError as error:
            raise ReportError(f"{report}: path {number}: {error}") from None
    return min(paths, key=lambda path: path["slack"])


def describe_clock(name, half, port):
    if half is None:
        return f"  {name}: none (max_delay)"
    edge, pin = half
    text = f"{edge[0]} {edge[1]} at {edge[2]:.4f} ns" if edge else "no clock edge"
    if pin is None:
        return f"  {name}: {text}, no clock pin"
    role = "reference pin " if port else ""
    latency = pin[2] - (edge[2] if edge else 0.0)
    return f"  {name}: {text}, {role}{pin[0]} at {pin[2]:.4f} ns (latency {latency:.4f} ns)"


def excerpt(check, corner, mode, report, path):
    return "\n".join([
        f"{mode} {check} at {corner}: slack {path['slack']:+.4f} ns ({path['state']}), group {path['group']}",
        f"  from {report}",
        f"  startpoint: {path['startpoint']} ({path['start_kind']})",
        f"  endpoint: {path['endpoint']} ({path['end_kind']})",
        describe_clock("launch", path["launch"], "input port" in path["start_kind"]),
        describe_clock("capture", path["capture"], "output port" in path["end_kind"]),
    ])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", nargs="?", default="build/signoff/asity_nto", type=Path,
                        help="sign-off run folder (default: %(default)s)")
    arguments = parser.parse_args()

    sections = [f"Worst paths of {arguments.run}, by scripts/signoff_paths.py"]
    try:
        for mode in MODES:
            for check, corner in CHECKS:
                report = arguments.run / "timing" / mode / corner / f"{check}.rpt"
                sections.append(excerpt(check, corner, mode, report, worst_path(report)))
    except ReportError as error:
        print(f"signoff_paths: {error}", file=sys.stderr)
        return 1
    print("\n\n".join(sections))
    return 0


if __name__ == "__main__":
    sys.exit(main())
