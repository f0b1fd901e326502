#!/usr/bin/env python3
import argparse
import os
import re
import sys

MODES = ("func", "bist", "shift")
CHECKS = (("setup", "SS", "max"), ("hold", "FF", "min"))
COUNT = 3

SLACK = re.compile(r"^\s*(-?\d+(?:\.\d+)?)\s+slack \((?:MET|VIOLATED)\)\s*$")


class ReportError(Exception):
    pass


# PATH BLOCKS
def clock_of(side, text, where):
    found = re.match(r"^(\S+)\s+\((.*)\)$", text.strip(), re.S)
    if not found:
        raise ReportError(f"{where}: cannot read the {side} point from '{text.strip()}'")
    clock = re.search(r"clocked by (\S+)", found.group(2))
    kind = "port" if "port" in found.group(2) else "latch" if "latch" in found.group(2) else "flop"
    return found.group(1), f"{clock.group(1) if clock else 'unclocked'}, {kind}"


def parse_block(lines, where, path_type):
    text = "\n".join(lines)
    header = re.match(r"Startpoint:(.*?)^Endpoint:(.*?)^Path Group: *(.*?)$\s*^Path Type: *(\S+)", text, re.S | re.M)
    if not header:
        raise ReportError(f"{where}: no Startpoint, Endpoint, Path Group and Path Type lines")
    start, start_clock = clock_of("start", header.group(1), where)
    end, end_clock = clock_of("end", header.group(2), where)
    if header.group(4) != path_type:
        raise ReportError(f"{where}: path type {header.group(4)} in a report of {path_type} paths")
    slacks = [SLACK.match(line) for line in lines]
    slacks = [match for match in slacks if match]
    if len(slacks) != 1:
        raise ReportError(f"{where}: {len(slacks)} slack lines in the path from {start} to {end}")
    return {
        "start": start,
        "end": end,
        "group": header.group(3).strip(),
        "start_clock": start_clock,
        "end_clock": end_clock,
        # The sign-off reports in ns
        "slack": float(slacks[0].group(1)) * 1000.0,
    }


def read_report(file_name, path_type):
    if not os.path.isfile(file_name):
        raise ReportError(f"{file_name}: report is missing")
    blocks = []
    with open(file_name) as report:
        for number, line in enumerate(report, 1):
            if line.startswith("Startpoint:"):
                blocks.append((number, []))
            if blocks:
                blocks[-1][1].append(line.rstrip("\n"))
    if not blocks:
        raise ReportError(f"{file_name}: no paths in the report")
    return [parse_block(lines, f"{file_name}:{number}", path_type) for number, lines in blocks]


# TABLE
def literal(name):
    return f"``{name}``"


def table(rows):
    head = ("Mode", "Check", "Slack (ps)", "Start point", "End point", "Path group", "Start clock", "End clock")
    widths = [max(len(row[column]) for row in [head] + rows) for column in range(len(head))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(head, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_dir")
    parser.add_argument("--output")
    args = parser.parse_args()

    rows = []
    try:
        for mode in MODES:
            for check, corner, path_type in CHECKS:
                file_name = os.path.join(args.signoff_dir, "timing", mode, corner, f"{check}.rpt")
                paths = sorted(read_report(file_name, path_type), key=lambda path: path["slack"])
                for path in paths[:COUNT]:
                    rows.append((mode, f"{check} {corner}", f"{path['slack']:.1f}", literal(path["start"]),
                                 literal(path["end"]), path["group"], path["start_clock"], path["end_clock"]))
    except (ReportError, OSError, UnicodeDecodeError) as error:
        print(f"worst-paths: {error}", file=sys.stderr)
        return 1

    text = table(rows)
    if args.output:
        with open(args.output, "w") as output:
            output.write(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
