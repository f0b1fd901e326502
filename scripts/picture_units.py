#!/usr/bin/env python3
import argparse
import collections
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# UNITS
# Label, colour and the test on an instance name, first match wins, so the
# collars go to BIST before their lane, and spare cells stand apart even
# where a patch has taken them.
UNITS = [
    ("spare cells", "#000000", lambda name: name.startswith("spare_")),
    ("BIST (controller, collars)", "#d62728", lambda name: "mbist" in name or "u_collar" in name),
    ("lane 0", "#1f5fbf", lambda name: name.startswith("gen_lane[0].")),
    ("lane 1", "#17a2b8", lambda name: name.startswith("gen_lane[1].")),
    ("lane 2", "#7b4fc9", lambda name: name.startswith("gen_lane[2].")),
    ("lane 3", "#e377c2", lambda name: name.startswith("gen_lane[3].")),
    ("west strip (dispatcher)", "#f28e1c", lambda name: name.startswith("u_dispatcher.")),
    ("east strip (FIFOs, match)", "#2ca02c", lambda name: name.startswith(("u_result_egress.", "u_match_engine."))),
    ("control (APB, registers)", "#c9a800",
     lambda name: name.startswith(("u_apb_slave.", "u_apb_bridge.", "u_ctrl_regs.", "u_apb_reset.", "u_core_reset.",
                                   "u_pclk_mux."))),
]
# A spare group is a few microns of two rows, so its cells are drawn grown by
# SPARE_PAD on every side, over the other units.
SPARE_LABEL, SPARE_PAD = UNITS[0][0], 0.6
BUFFERS = ("clkbuf", "sram_clock_buffer", "hold", "rebuffer", "load_slew", "input", "output", "scan_in_buffer",
           "scan_out_buffer")
BUFFER_LABEL, BUFFER_COLOUR = "clock tree and buffers", "#a0a0a0"
MACRO_LABEL, MACRO_FILL, MACRO_FRAME = "SRAM macro", "#efe3c4", "#3a2a10"
PHYSICAL = ("FILLER", "TAP", "PHY_")

# Nets wider than this (resets, scan enable, select lines) join too much to say
# which unit a cell belongs to, so they cast no votes.
FANOUT_LIMIT = 32

SWAPPED = {"E", "W", "FE", "FW"}


# LAYOUT FILES
def read_sizes(masters):
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    files = glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef"))
    files += [os.path.join(lef_dir, f"{master}.lef") for master in masters if master.startswith("fakeram")]
    sizes, blocks = {}, set()
    for file_name in files:
        text = open(file_name).read()
        for macro, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE (\S+) BY (\S+) ;", body)
            sizes[macro] = (float(size.group(1)), float(size.group(2)))
            if re.search(r"CLASS BLOCK", body):
                blocks.add(macro)
    missing = sorted(set(masters) - set(sizes))
    if missing:
        sys.exit(f"picture: no LEF size for {', '.join(missing[:5])}")
    return sizes, blocks


def read_def(def_file):
    components, nets = [], []
    die = None
    section = None
    net = None
    with open(def_file) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [float(value) / units for value in re.findall(r"-?\d+", line)]
            elif line.startswith(("COMPONENTS", "NETS")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS" and line.startswith("    - "):
                found = re.match(r"\s+- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if found:
                    name, master, x, y, orient = found.groups()
                    components.append((name.replace("\\", ""), master, float(x) / units, float(y) / units, orient))
            elif section == "NETS":
                if line.startswith("    - "):
                    net = {"pins": [], "use": "SIGNAL"}
                    nets.append(net)
                elif net is None or not line.lstrip().startswith(("(", "+ USE")):
                    net = None
                    continue
                net["pins"] += [inst.replace("\\", "") for inst, _ in re.findall(r"\( (\S+) (\S+) \)", line)
                                if inst != "PIN"]
                use = re.search(r"\+ USE (\w+)", line)
                if use:
                    net["use"] = use.group(1)
                if "+ " in line:
                    net = None
    if die is None or not components:
        sys.exit(f"picture: no die area or components in {def_file}")
    return die, components, nets


# UNIT OF EACH CELL
def unit_of(name):
    for label, _, test in UNITS:
        if test(name):
            return label
    if name.startswith(BUFFERS):
        return BUFFER_LABEL
    return None


def assign_units(cells, nets):
    neighbours = collections.defaultdict(list)
    for net in nets:
        pins = net["pins"]
        if net["use"] != "SIGNAL" or len(pins) > FANOUT_LIMIT:
            continue
        for inst in pins:
            neighbours[inst] += [other for other in pins if other != inst and other in cells]

    # Logic that synthesis named anew, and the buffers, take the unit that most
    # of their neighbours on short nets have. The buffers are drawn grey all
    # the same, but carry their unit on to the logic behind them.
    named = {name: unit_of(name) for name in cells}
    found = {name: unit for name, unit in named.items() if unit not in (None, BUFFER_LABEL)}
    for _ in range(30):
        changed = 0
        for name in cells:
            if name in found:
                continue
            votes = collections.Counter(found[other] for other in neighbours[name] if other in found)
            if votes:
                found[name] = votes.most_common(1)[0][0]
                changed += 1
        if changed == 0:
            break
    return {name: named[name] or found.get(name, BUFFER_LABEL) for name in cells}


# DRAWING
def text_region(text, x, y, height):
    generator = db.TextGenerator.default_generator()
    region = generator.text(text, 0.001, height)
    return region.moved(db.Point(int(x * 1000), int(y * 1000)))


def macro_label(name):
    lane = re.match(r"gen_lane\[(\d+)\]\.u_lane\.u_(\w+)\.u_macro$", name)
    if lane:
        return f"lane {lane.group(1)} {lane.group(2).replace('_', ' ')}"
    part = re.match(r"u_match_engine\.u_(\w+)\.u_macro$", name)
    return f"match {part.group(1).replace('_', ' ')}" if part else name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    die, components, nets = read_def(args.def_file)
    sizes, blocks = read_sizes({master for _, master, *_ in components})
    cells = dict.fromkeys(name for name, master, *_ in components
                          if master not in blocks and not name.startswith(PHYSICAL))
    units = assign_units(cells, nets)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("lorca_dfa")
    labels = [label for label, _, _ in UNITS] + [BUFFER_LABEL]
    layers = {label: layout.layer(number, 0) for number, label in enumerate(labels, 1)}
    macro_layer = layout.layer(20, 0)
    die_layer = layout.layer(21, 0)
    text_layer = layout.layer(22, 0)

    counts = collections.Counter()
    macro_text = 0.015 * (die[2] - die[0])
    for name, master, x, y, orient in components:
        width, height = sizes[master]
        if orient in SWAPPED:
            width, height = height, width
        box = db.DBox(x, y, x + width, y + height)
        if master in blocks:
            top.shapes(macro_layer).insert(box)
            counts[MACRO_LABEL] += 1
            text = text_region(macro_label(name), 0, 0, macro_text)
            turn = db.ICplxTrans(1, 90, False, int((box.center().x + macro_text / 2) * 1000),
                                 int(box.center().y * 1000 - text.bbox().width() / 2))
            top.shapes(text_layer).insert(text.transformed(turn))
        elif name in units:
            if units[name] == SPARE_LABEL:
                box = box.enlarged(SPARE_PAD, SPARE_PAD)
            top.shapes(layers[units[name]]).insert(box)
            counts[units[name]] += 1
    top.shapes(die_layer).insert(db.DBox(*die))

    # Legend below the die, three columns of swatches
    entries = [(label, layers[label]) for label in labels] + [(MACRO_LABEL, macro_layer)]
    text_height = 0.018 * (die[2] - die[0])
    row_pitch = 1.6 * text_height
    column_width = (die[2] - die[0]) / 3
    legend_top = die[1] - 0.6 * text_height
    for index, (label, layer) in enumerate(entries):
        x = die[0] + (index % 3) * column_width
        y = legend_top - (index // 3 + 1) * row_pitch
        top.shapes(layer).insert(db.DBox(x, y, x + text_height, y + text_height))
        top.shapes(text_layer).insert(text_region(label, x + 1.5 * text_height, y, text_height))
    legend_bottom = legend_top - ((len(entries) + 2) // 3) * row_pitch - 0.4 * text_height

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()

    def show(layer, fill, frame, width=0):
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layer).layer}/0@1"
        node.fill_color = int(fill[1:], 16)
        node.frame_color = int(frame[1:], 16)
        node.dither_pattern = 0
        node.width = width
        view.insert_layer(view.end_layers(), node)

    show(die_layer, "#fafafa", "#202020", 2)
    colours = dict((label, colour) for label, colour, _ in UNITS)
    colours[BUFFER_LABEL] = BUFFER_COLOUR
    for label in sorted(labels, key=lambda label: label == SPARE_LABEL):
        show(layers[label], colours[label], colours[label])
    show(macro_layer, MACRO_FILL, MACRO_FRAME, 2)
    show(text_layer, "#202020", "#202020")

    margin = 0.01 * (die[2] - die[0])
    area = db.DBox(die[0] - margin, legend_bottom, die[2] + margin, die[3] + margin)
    height = round(args.width * area.height() / area.width())
    view.save_image_with_options(args.png_file, args.width, height, 0, 3, 0, area, False)

    print(f"PICTURE {args.png_file}: {args.width} x {height} px, "
          + ", ".join(f"{label} {colours[label]} ({counts[label]} cells)" for label in labels)
          + f", {MACRO_LABEL} {MACRO_FILL} with a dark outline ({counts[MACRO_LABEL]} macros)")


if __name__ == "__main__":
    main()
