#!/usr/bin/env python3
"""Print the sign-off feed points of the supply bumps over a layout's M9 straps."""
import re
import sys

# BUMP ARRAY
# Rows of bumps a pitch apart (50 um unless the second argument gives one),
# VDD and VSS taking turns every half pitch along a row and shifting by one
# place from row to row, so each rail has a bump every pitch both ways. A bump is a 16 um pad that feeds every strap of its rail
# beneath it at three points along the strap.
PITCH = 50.0
PAD = 16.0
ALONG = (-6.0, 0.0, 6.0)
# The array is centred on the die, with no bump centre nearer an edge than this.
MARGIN = 10.0


def straps(def_file):
    text = open(def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M).group(0)
    found = {}
    net = None
    for line in special.splitlines():
        head = re.match(r"^\s*- (\S+)", line)
        if head:
            net = head.group(1)
        wire = re.search(r"M9 (\d+) \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)", line)
        if wire and net:
            x0, y0, x1, y1 = (float(v) / units for v in wire.groups()[1:])
            if x0 == x1:
                found.setdefault(net, []).append((x0, min(y0, y1), max(y0, y1)))
    return die, found


def bumps(die, nets, pitch):
    width, height = die[2] - die[0], die[3] - die[1]
    rows = int((height - 2 * MARGIN) // pitch) + 1
    places = int((width - 2 * MARGIN) // (pitch / 2)) + 1
    y_first = (height - (rows - 1) * pitch) / 2
    x_first = (width - (places - 1) * pitch / 2) / 2
    result = {name: [] for name in nets}
    for row in range(rows):
        y = y_first + row * pitch
        for place in range(places):
            x = x_first + place * pitch / 2
            name = "VDD" if (place + row) % 2 == 0 else "VSS"
            for strap_x, low, high in nets[name]:
                if abs(strap_x - x) <= PAD / 2:
                    for step in ALONG:
                        if low <= y + step <= high:
                            result[name].append((strap_x, y + step))
    return result


def main():
    die, nets = straps(sys.argv[1])
    pitch = float(sys.argv[2]) if len(sys.argv) > 2 else PITCH
    lines = []
    for name, points in sorted(bumps(die, nets, pitch).items()):
        if not points:
            sys.exit(f"supply_bumps: no bump of {name} covers an M9 strap at a pitch of {pitch} um")
        text = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points)
        lines.append(f"sources.{name} = [{text}]")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
