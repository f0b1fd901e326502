#!/usr/bin/env python3
"""Write a copy of a placed DEF with one planted fault, for the checks that must catch it.

def_fault.py chain-start-clock DEF CHAINS CHAIN DRIVER PIN OUT
    the first flop of chain CHAIN (from the chain list CHAINS) takes its
    clock from the net that pin PIN of instance DRIVER drives
"""
import re
import sys


def fail(message):
    print(f"def_fault: {message}")
    sys.exit(1)


def first_flop(chains_file, chain):
    lines = open(chains_file).read().split("\n")
    for index, line in enumerate(lines):
        if re.match(rf"chain {chain} ", line):
            if index + 1 < len(lines) and lines[index + 1].strip():
                return lines[index + 1].strip()
    fail(f"chain {chain} has no flops in {chains_file}")


def chain_start_clock(def_file, chains_file, chain, driver, driver_pin, out_file):
    flop = first_flop(chains_file, chain)
    text = open(def_file).read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        fail(f"{def_file} has no NETS section")
    nets = text[start:end]

    # NETS STATEMENTS
    statements = re.split(r"(?=\n\s*- )", nets)
    clock_pin = f"( {flop} CLK )"
    driver_term = f"( {driver} {driver_pin} )"
    source = [i for i, s in enumerate(statements) if clock_pin in s]
    target = [i for i, s in enumerate(statements) if driver_term in s]
    if len(source) != 1 or len(target) != 1:
        fail(f"{clock_pin} on {len(source)} nets and {driver_term} on {len(target)} nets, not one each")
    if source == target:
        fail(f"{flop} already takes its clock from {driver} {driver_pin}")

    statements[source[0]] = statements[source[0]].replace(" " + clock_pin, "", 1)
    statements[target[0]] = statements[target[0]].replace(driver_term, f"{driver_term} {clock_pin}", 1)
    open(out_file, "w").write(text[:start] + "".join(statements) + text[end:])
    print(f"def_fault: {flop} moved onto the net of {driver} {driver_pin}")


def main():
    if len(sys.argv) == 8 and sys.argv[1] == "chain-start-clock":
        chain_start_clock(*sys.argv[2:])
    else:
        fail(__doc__.strip().split("\n\n", 1)[1])


if __name__ == "__main__":
    main()
