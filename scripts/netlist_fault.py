#!/usr/bin/env python3
"""Write a copy of a flat netlist with one planted fault, for the tests that must catch it.

netlist_fault.py skip-flop NETLIST CHAINS CHAIN INDEX OUT
    the flop at INDEX of chain CHAIN takes its scan input from the net that
    feeds the flop before it, so the chain loses one flop
netlist_fault.py drop-reset NETLIST FLOP SOURCE=VALUE OUT
    the register FLOP loses its reset: its D logic is copied with the QN of
    the reset synchronizer's flop SOURCE held at VALUE, its level out of reset
netlist_fault.py tie-pin NETLIST INSTANCE PIN VALUE OUT
    the input PIN of INSTANCE is tied to the constant VALUE (0 or 1)
"""
import re
import sys

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_][A-Za-z0-9_]*)[ \t]+(\\\S+[ \t]|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);",
                      re.M | re.S)
PIN = re.compile(r"\.([A-Za-z0-9_]+)\(([^()]*)\)")
OUTPUT_PINS = {"Y", "QN", "CON", "SN", "GCLK"}
STATE_CELLS = ("SDF", "DFF", "DHL", "DLL", "ICG", "fakeram")


def plain(name):
    return name.strip().lstrip("\\")


def written(net):
    return net + " " if net.startswith("\\") else net


def read_instances(text):
    instances = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        instances[plain(name)] = {"cell": cell, "pins": pins, "span": match.span(3)}
    return instances


def replace_pin(text, instance, pin, net):
    start, end = instance["span"]
    body, count = re.subn(r"\." + pin + r"\([^()]*\)", "." + pin + "(" + written(net) + ")", text[start:end])
    if count != 1:
        sys.exit(f"netlist_fault: pin {pin} found {count} times")
    return text[:start] + body + text[end:]


def find(instances, name):
    if name not in instances:
        sys.exit(f"netlist_fault: no instance {name}")
    return instances[name]


# BROKEN CHAIN
def skip_flop(netlist, chains, chain, index, out):
    text = open(netlist).read()
    flops = []
    listing = False
    for line in open(chains):
        if line.startswith("chain "):
            listing = line.split()[1] == chain
        elif listing and line.strip():
            flops.append(line.strip().replace("\\", ""))
    index = int(index)
    if not 0 < index < len(flops):
        sys.exit(f"netlist_fault: chain {chain} has {len(flops)} flops, no flop {index} with one before it")
    instances = read_instances(text)
    skipped = find(instances, flops[index - 1])
    target = find(instances, flops[index])
    text = replace_pin(text, target, "SI", skipped["pins"]["SI"])
    open(out, "w").write(text)
    print(f"FAULT chain {chain}: SI of {flops[index]} now on {skipped['pins']['SI']}, past {flops[index - 1]}")


# REGISTER WITHOUT RESET
def drop_reset(netlist, flop, tie, out):
    text = open(netlist).read()
    instances = read_instances(text)
    source, value = tie.split("=")
    tie_net = find(instances, source)["pins"]["QN"]
    driver = {}
    for name, instance in instances.items():
        if instance["cell"].startswith(STATE_CELLS):
            continue
        for pin, net in instance["pins"].items():
            if pin in OUTPUT_PINS:
                driver[net] = name

    # The gates between the synchronizer and the register's D pin are the
    # ones copied; the copies leave every other register as it was.
    reaches = {tie_net: True}

    def depends(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in reaches:
                stack.pop()
                continue
            if current not in driver:
                reaches[current] = False
                stack.pop()
                continue
            inputs = [n for p, n in instances[driver[current]]["pins"].items() if p not in OUTPUT_PINS]
            pending = [n for n in inputs if n not in reaches]
            if pending:
                stack.extend(pending)
            else:
                reaches[current] = any(reaches[n] for n in inputs)
                stack.pop()
        return reaches[net]

    target = find(instances, flop)
    if not depends(target["pins"]["D"]):
        sys.exit(f"netlist_fault: D of {flop} does not depend on {source}")
    copies = {}
    for net in list(reaches):
        if reaches[net] and net in driver and net != tie_net:
            copies.setdefault(driver[net], {})
    lines = []
    renamed = {}
    for number, name in enumerate(sorted(copies)):
        for pin, net in instances[name]["pins"].items():
            if pin in OUTPUT_PINS:
                renamed[net] = f"fault_net_{number}_{pin}"
    for number, name in enumerate(sorted(copies)):
        instance = instances[name]
        pins = []
        for pin, net in instance["pins"].items():
            if net == tie_net:
                net = "1'b" + value
            pins.append(f".{pin}({written(renamed.get(net, net))})")
        lines.append(f" {instance['cell']} fault_copy_{number} ({', '.join(pins)});")
    wires = [f" wire {net};" for net in sorted(renamed.values())]
    text = replace_pin(text, target, "D", renamed[target["pins"]["D"]])
    end = text.rindex("endmodule")
    text = text[:end] + "\n".join(wires + lines) + "\n" + text[end:]
    open(out, "w").write(text)
    print(f"FAULT {flop}: D logic copied in {len(copies)} gates with QN of {source} held at {value}")


# TIED INPUT
def tie_pin(netlist, name, pin, value, out):
    if value not in ("0", "1"):
        sys.exit(f"netlist_fault: value {value} is not 0 or 1")
    text = open(netlist).read()
    instance = find(read_instances(text), name)
    if pin not in instance["pins"] or pin in OUTPUT_PINS:
        sys.exit(f"netlist_fault: {name} has no input pin {pin}")
    text = replace_pin(text, instance, pin, "1'b" + value)
    open(out, "w").write(text)
    print(f"FAULT {name}: {pin} tied to {value}, was {instance['pins'][pin]}")


if __name__ == "__main__":
    if len(sys.argv) == 7 and sys.argv[1] == "skip-flop":
        skip_flop(*sys.argv[2:])
    elif len(sys.argv) == 6 and sys.argv[1] == "drop-reset":
        drop_reset(*sys.argv[2:])
    elif len(sys.argv) == 7 and sys.argv[1] == "tie-pin":
        tie_pin(*sys.argv[2:])
    else:
        sys.exit(__doc__)
