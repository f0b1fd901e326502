#!/usr/bin/env python3
"""Power of a signed-off layout by group, from the sign-off run's own figures."""

import argparse
import collections
import csv
import json
import re
import sys
from pathlib import Path


def fail(message):
    print(f"POWER BREAKDOWN FAIL: {message}")
    sys.exit(1)


# DEF CONNECTIVITY
def read_def(path):
    masters = {}
    nets = {}
    section = None
    current = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS") and len(words) >= 2:
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section == "COMPONENTS" and words[0] == "-":
            masters[words[1]] = words[2]
        elif section == "NETS":
            if words[0] == "-":
                current = words[1]
                nets[current] = []
            if current is not None:
                nets[current].extend(re.findall(r"\( (\S+) (\S+) \)", line))
    if not masters or not nets:
        fail(f"{path} has no components or nets")
    return masters, nets


def clock_gating(masters, nets):
    """Registers behind a clock gate, by walking up from each clock pin."""
    driver = {}
    net_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
            if inst == "PIN" or pin in ("Y", "GCLK"):
                driver[net] = (inst, pin)
    gated = 0
    registers = 0
    for inst, master in masters.items():
        if not re.match(r"(SDF|DFF)", master) or inst.startswith("spare_"):
            continue
        registers += 1
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None or net not in driver:
                break
            source, pin = driver[net]
            if source == "PIN":
                break
            if masters[source].startswith("ICG"):
                gated += 1
                break
            net = net_of.get((source, "A"))
    return registers, gated


# GROUPS
def group_of(instance, cell):
    if cell.startswith("fakeram"):
        return "macros"
    if instance.startswith("spare_"):
        return "spares"
    if re.fullmatch(r"hold\d+", instance):
        return "hold cells"
    if cell.startswith("ICG") or "clkbuf" in instance or instance.startswith(("sram_clock_buffer", "clkload")):
        return "clock network"
    if re.match(r"(SDF|DFF|DLL|DHL)", cell):
        return "registers"
    if cell.startswith(("TAP", "FILLER", "DECAP")):
        return "physical"
    return "combinational logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_dir")
    parser.add_argument("def_file")
    args = parser.parse_args()
    run = Path(args.signoff_dir)
    for path in (run / "report.json", run / "power" / "instances.tsv", Path(args.def_file)):
        if not path.is_file():
            fail(f"{path} is missing")

    figures = json.load(open(run / "report.json"))["figures"]
    for key in ("power_mw", "macro_power_mw"):
        if key not in figures:
            fail(f"report.json has no figure {key}")

    power = collections.defaultdict(float)
    count = collections.Counter()
    macro_cells = 0.0
    with open(run / "power" / "instances.tsv") as table:
        for row in csv.DictReader(table, delimiter="\t"):
            try:
                total = float(row["total_w"]) * 1e3
            except (KeyError, TypeError, ValueError):
                fail(f"unparsed row {row}")
            group = group_of(row["instance"], row["cell"])
            power[group] += total
            count[group] += 1
            if group == "macros":
                macro_cells += total

    # The sign-off adds each macro's stated array power to its view's.
    power["macros"] = figures["macro_power_mw"]
    total = sum(power.values())
    if abs(total - figures["power_mw"]) > 0.001 * figures["power_mw"]:
        fail(f"groups add up to {total:.3f} mW, the sign-off's total is {figures['power_mw']:.3f} mW")

    registers, gated = clock_gating(*read_def(args.def_file))
    outside = total - power["macros"]
    print(f"POWER total {total:.2f} mW, macros {power['macros']:.2f} mW "
          f"(views {macro_cells:.2f}, stated arrays {power['macros'] - macro_cells:.2f}), outside the macros {outside:.2f} mW")
    for group in ("clock network", "registers", "combinational logic", "hold cells", "spares", "physical"):
        print(f"POWER {group}: {count[group]} cells, {power[group]:.3f} mW, {100 * power[group] / outside:.1f}% of the power outside the macros")
    print(f"POWER clock gating: {gated} of {registers} registers ({100 * gated / registers:.1f}%) behind a clock gate")
    share = power["clock network"] / outside
    print(f"POWER clock network share {100 * share:.1f}% of the power outside the macros "
          f"({'over' if share > 1 / 3 else 'within'} a third)")


if __name__ == "__main__":
    main()
