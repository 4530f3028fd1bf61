#!/usr/bin/env python3
"""Floorplan picture of the finished layout: cells by unit, macros and pin groups."""
import argparse
import collections
import re
import struct
import sys
import time
import zlib

import klayout.db as db
import klayout.lay as lay

UNITS = [
    # key, instance prefix, label, colour, colour name
    ("ingress", "u_ingress.", "INGRESS", 0xF58231, "orange"),
    ("hub", "u_hub.", "HUB", 0xFFE119, "yellow"),
    ("channel 0", "g_channel[0].", "CH0", 0x4F7CFF, "blue"),
    ("channel 1", "g_channel[1].", "CH1", 0x3CB44B, "green"),
    ("channel 2", "g_channel[2].", "CH2", 0x42D4F4, "cyan"),
    ("channel 3", "g_channel[3].", "CH3", 0xB26BFF, "violet"),
    ("store", "u_store.", "STORE", 0xE6194B, "red"),
    ("merge", "u_merge.", "MERGE", 0xF032E6, "magenta"),
    ("APB", "u_apb.", "APB", 0xBFEF45, "lime"),
    ("registers", "u_regs.", "REGS", 0xFABED4, "pink"),
    # spare clusters stand everywhere, so they carry no name on the picture
    ("spare cells", "spare_", "", 0xFFFFFF, "white"),
]

PIN_GROUPS = [
    # key, port pattern, label, colour, colour name
    ("ingress", r"ing_", "ING", 0xF58231, "orange"),
    ("readback", r"rbo_", "RBO", 0xF032E6, "magenta"),
    ("channel 0", r"ch0_", "CH0", 0x4F7CFF, "blue"),
    ("channel 1", r"ch1_", "CH1", 0x3CB44B, "green"),
    ("channel 2", r"ch2_", "CH2", 0x42D4F4, "cyan"),
    ("channel 3", r"ch3_", "CH3", 0xB26BFF, "violet"),
    ("APB", r"apb_", "APB", 0xBFEF45, "lime"),
    ("scan", r"scan_", "CLK SCAN", 0xA0A0A0, "light grey"),
    ("clock and reset", r"(clk_|rst_)", "CLK SCAN", 0xFFFFFF, "white"),
]

GREY = 0x6A6A6A
BACKGROUND = 0x141414
DIE_FILL = 0x242424
MACRO_FRAME = 0xF0F0F0
MARKED = 0xFF2020
MARKED_EARLIER = 0x20E0FF

# clock tree, port and repair buffers and the reset synchronizers, drawn grey
GREY_CELLS = re.compile(r"^(clkbuf_|hold\d|rebuffer\d|input\d|output\d|load_slew\d|scan_(in|out)_buffer|u_(core|apb)_reset_sync\.)")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")

# pins that join units without carrying their data
IGNORED_PINS = {"CLK", "GCLK", "SE", "SI", "clk"}
LARGEST_NET = 64


def read_lef(paths):
    sizes, widths = {}, {}
    for path in paths:
        macro = layer = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "LAYER" and macro is None and len(words) == 2:
                    layer = words[1]
                elif words[0] == "WIDTH" and macro is None and layer:
                    widths.setdefault(layer, float(words[1]))
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, widths


def sections(path):
    """Yield (section, statement words) for the COMPONENTS, PINS and NETS sections."""
    wanted = ("COMPONENTS", "PINS", "NETS")
    section, statement = None, []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in wanted:
                    section = words[0]
                elif words[0] == "DIEAREA":
                    yield "DIEAREA", words
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if words[-1] == ";":
                yield section, statement
                statement = []


def unescape(name):
    return name.replace("\\", "")


def read_def(path, with_routes):
    die = None
    components, pins, nets = [], [], []
    for section, words in sections(path):
        if section == "DIEAREA":
            die = db.Box(int(words[2]), int(words[3]), int(words[6]), int(words[7]))
        elif section == "COMPONENTS":
            for place in ("PLACED", "FIXED"):
                if place in words:
                    at = words.index(place)
                    components.append((unescape(words[1]), words[2], int(words[at + 2]), int(words[at + 3]), words[at + 5]))
                    break
        elif section == "PINS":
            if "SPECIAL" in words:
                continue
            at = max(i for i, word in enumerate(words) if word in ("PLACED", "FIXED"))
            pins.append((words[1], int(words[at + 2]), int(words[at + 3])))
        elif section == "NETS":
            nets.append(read_net(words, with_routes))
    return die, components, pins, nets


def read_net(words, with_routes):
    name = unescape(words[1])
    joins, index = [], 2
    while index < len(words) and words[index] == "(":
        joins.append((unescape(words[index + 1]), words[index + 2]))
        index += 4
    wires = []
    if with_routes and "ROUTED" in words:
        index = words.index("ROUTED")
        layer = last = None
        while index < len(words) and words[index] not in ("+", ";"):
            word = words[index]
            if word in ("ROUTED", "NEW"):
                layer, last = words[index + 1], None
                index += 2
            elif word == "(":
                x = last[0] if words[index + 1] == "*" else int(words[index + 1])
                y = last[1] if words[index + 2] == "*" else int(words[index + 2])
                if last is not None and (x, y) != last:
                    wires.append((layer, min(last[0], x), min(last[1], y), max(last[0], x), max(last[1], y), False))
                last = (x, y)
                index = words.index(")", index) + 1
            elif word == "RECT":
                left, bottom, right, top = (int(value) for value in words[index + 2:index + 6])
                wires.append((layer, last[0] + left, last[1] + bottom, last[0] + right, last[1] + top, True))
                index += 7
            else:
                index += 1
    return name, joins, wires


def unit_of(name):
    for number, unit in enumerate(UNITS):
        if name.startswith(unit[1]):
            return number
    return None


def attribute(components, nets):
    label = {}
    movable = set()
    for name, master, *_ in components:
        if PHYSICAL.match(master):
            continue
        unit = unit_of(name)
        if unit is not None:
            label[name] = unit
        else:
            movable.add(name)

    neighbours = collections.defaultdict(list)
    for _, joins, _ in nets:
        cells = {inst for inst, pin in joins if inst != "PIN" and pin not in IGNORED_PINS}
        if len(cells) < 2 or len(cells) > LARGEST_NET:
            continue
        weight = 1.0 / (len(cells) - 1)
        for cell in cells:
            if cell in movable:
                neighbours[cell].extend((other, weight) for other in cells if other != cell)

    # An unnamed cell takes the unit with the largest net-weighted vote among its labelled
    # neighbours, round by round, so every cell ends with the unit nearest to it in the netlist.
    pending = set(movable)
    rounds = 0
    while pending:
        decided = {}
        for cell in pending:
            votes = collections.Counter()
            for other, weight in neighbours[cell]:
                if other in label:
                    votes[label[other]] += weight
            if votes:
                decided[cell] = min(votes, key=lambda unit: (-votes[unit], unit))
        if not decided:
            break
        label.update(decided)
        pending -= decided.keys()
        rounds += 1
    return label, rounds


def pin_group(name):
    for number, group in enumerate(PIN_GROUPS):
        if re.match(group[1], name):
            return number
    return None


def solid(view, number, colour, frame=None, width=1, hollow=False):
    properties = lay.LayerPropertiesNode()
    properties.source = "%d/0@1" % number
    properties.fill_color = colour
    properties.frame_color = colour if frame is None else frame
    properties.dither_pattern = 1 if hollow else 0
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


def text(message, height, x, y, rotate=False):
    """Text polygons of the given height in um, centred on (x, y) in dbu."""
    glyphs = db.TextGenerator.default_generator().text(message, 0.001, height / 0.8)
    box = glyphs.bbox()
    glyphs.move(-box.center().x, -box.center().y)
    if rotate:
        glyphs.transform(db.Trans(db.Trans.R90))
    return glyphs.moved(x, y)


def densest_spot(boxes, pitch):
    """Centre of the three-by-three block of pitch-sized bins that holds the most area."""
    area = collections.Counter()
    for box in boxes:
        centre = box.center()
        area[(centre.x // pitch, centre.y // pitch)] += box.area()
    score = collections.Counter()
    for (column, row), value in area.items():
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                score[(column + dx, row + dy)] += value
    best = max(score, key=lambda key: (score[key], key))
    return best[0] * pitch + pitch // 2, best[1] * pitch + pitch // 2


def render(layout, view_layers, frame, width, path, oversampling=2):
    view = lay.LayoutView()
    view.set_config("background-color", "#%06x" % BACKGROUND)
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for number, colour, outline, line_width, *hollow in view_layers:
        solid(view, number, colour, outline, line_width, bool(hollow))
    view.max_hier()
    frame = frame.to_dtype(layout.dbu)
    height = int(round(width * frame.height() / frame.width()))
    view.save_image_with_options(path, width, height, 0, oversampling, 0, frame, False)


def routed_picture(die, nets, label, macros, wire_widths, width, path):
    """Signal wires in the colour of the unit that owns their net, lower metals first."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("cdist")
    top.shapes(layout.layer(1, 0)).insert(die)
    view_layers = [(1, DIE_FILL, 0x909090, 1)]

    wires = collections.defaultdict(list)
    for name, joins, segments in nets:
        votes = collections.Counter(label[inst] for inst, pin in joins if inst in label and pin not in IGNORED_PINS)
        owner = -1 if name.startswith("clknet_") or not votes else votes.most_common(1)[0][0]
        for layer, *corners in segments:
            wires[(int(layer[1:]), owner)].append(corners)

    colours = {-1: GREY}
    colours.update((number, unit[3]) for number, unit in enumerate(UNITS))
    for number, (metal, owner) in enumerate(sorted(wires)):
        half = int(round(wire_widths.get("M%d" % metal, 0.02) * 500))
        region = db.Region()
        for left, bottom, right, top_edge, exact in wires[(metal, owner)]:
            grow = 0 if exact else half
            region.insert(db.Box(left - grow, bottom - grow, right + grow, top_edge + grow))
        top.shapes(layout.layer(10 + number, 0)).insert(region)
        view_layers.append((10 + number, colours[owner], colours[owner], 0))

    for _, _, box in macros:
        top.shapes(layout.layer(2, 0)).insert(box)
    view_layers.append((2, 0x000000, MACRO_FRAME, 2, "hollow"))
    render(layout, view_layers, die.enlarged(2000, 2000), width, path, oversampling=1)


def unit_picture(die, components, pins, label, sizes, width, window, path, marked=(), earlier=()):
    # cell and macro boxes
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("cdist")
    unit_boxes = [[] for _ in UNITS]
    grey_boxes, macros, missing = [], [], set()
    for name, master, x, y, orient in components:
        if master not in sizes:
            missing.add(master)
            continue
        if PHYSICAL.match(master):
            continue
        size_x, size_y = (int(round(v * 1000)) for v in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        box = db.Box(x, y, x + size_x, y + size_y)
        if master == "fakeregfile_128x64":
            macros.append((name, orient, box))
        elif GREY_CELLS.match(name) or name not in label:
            grey_boxes.append(box)
        else:
            unit_boxes[label[name]].append(box)
    if missing:
        sys.exit("picture: no LEF size for " + " ".join(sorted(missing)))

    layers = {}

    def shapes(key):
        if key not in layers:
            layers[key] = len(layers) + 1
        return top.shapes(layout.layer(layers[key], 0))

    shapes("die").insert(die)
    for number, boxes in enumerate(unit_boxes):
        region = db.Region(boxes)
        region.merge()
        shapes(UNITS[number][0]).insert(region)
    grey = db.Region(grey_boxes)
    grey.merge()
    shapes("grey").insert(grey)

    # spares that a metal-only change took, ringed so that a single cell shows
    places = {name: (x, y) for name, master, x, y, orient in components}
    for layer, names in (("marked", marked), ("marked_earlier", earlier)):
        for name in names:
            if name not in places:
                sys.exit("picture: no cell " + name + " to mark")
            x, y = places[name]
            ring = db.Box(x - 1200, y - 1200, x + 1400, y + 1500)
            shapes(layer).insert(db.Region(ring) - db.Region(ring.enlarged(-350, -350)))

    # macros with their pin edge and name
    for name, orient, box in sorted(macros):
        shapes("macro").insert(box)
        strip = 600
        if orient in ("N", "FS"):
            shapes("macro_pins").insert(db.Box(box.left, box.bottom, box.left + strip, box.top))
        else:
            shapes("macro_pins").insert(db.Box(box.right - strip, box.bottom, box.right, box.top))
        ring = re.search(r"g_ring\[(\d+)\]\.u_ram_(\w+)\.", name)
        message = "G_RING[%s].U_RAM_%s" % (ring.group(1), ring.group(2).upper())
        shapes("macro_text").insert(text(message, 2.0, box.center().x, box.center().y, rotate=True))

    # each ring's two macros face each other across their channel
    rings = collections.defaultdict(db.Box)
    for name, _, box in macros:
        rings[re.search(r"g_ring\[(\d+)\]", name).group(1)] += box
    for ring, box in rings.items():
        shapes("pairs").insert(db.Box(box.left - 500, box.bottom - 500, box.right + 500, box.top + 500))

    # unit names where each unit is densest
    for number, boxes in enumerate(unit_boxes):
        if boxes and UNITS[number][2]:
            x, y = densest_spot(boxes, 4000)
            glyphs = text(UNITS[number][2], 3.0, x, y).sized(60)
            inside = die.enlarged(-1500, -1500)
            box = glyphs.bbox()
            glyphs.move(max(0, inside.left - box.left) - max(0, box.right - inside.right),
                        max(0, inside.bottom - box.bottom) - max(0, box.top - inside.top))
            shapes("unit_halo").insert(glyphs.sized(350))
            shapes("unit_text").insert(glyphs)

    # pins as ticks outside the die edge, with a name for each group
    tick, reach = 180, 2000
    group_points = collections.defaultdict(list)
    unknown = []
    for name, x, y in pins:
        group = pin_group(name)
        if group is None:
            unknown.append(name)
            continue
        if y >= die.top - 500:
            mark = db.Box(x - tick // 2, die.top, x + tick // 2, die.top + reach)
            side = "north"
        elif y <= die.bottom + 500:
            mark = db.Box(x - tick // 2, die.bottom - reach, x + tick // 2, die.bottom)
            side = "south"
        elif x <= die.left + 500:
            mark = db.Box(die.left - reach, y - tick // 2, die.left, y + tick // 2)
            side = "west"
        else:
            mark = db.Box(die.right, y - tick // 2, die.right + reach, y + tick // 2)
            side = "east"
        shapes("pin_" + PIN_GROUPS[group][0]).insert(mark)
        group_points[(group, side)].append((x, y))
    if unknown:
        sys.exit("picture: no pin group for " + " ".join(sorted(unknown)[:10]))
    labelled = collections.defaultdict(list)
    for (group, side), points in group_points.items():
        labelled[(PIN_GROUPS[group][2], side)].extend(points)
    for (message, side), points in labelled.items():
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        centre_x, centre_y = (min(xs) + max(xs)) // 2, (min(ys) + max(ys)) // 2
        offset = reach + 1800
        where = {
            "north": (centre_x, die.top + offset, False),
            "south": (centre_x, die.bottom - offset, False),
            "west": (die.left - offset, centre_y, True),
            "east": (die.right + offset, centre_y, True),
        }[side]
        shapes("pin_text").insert(text(message, 2.0, where[0], where[1], rotate=where[2]))

    margin = 7000
    view_layers = [(layers["die"], DIE_FILL, 0x909090, 1), (layers["grey"], GREY, GREY, 0)]
    view_layers += [(layers[unit[0]], unit[3], unit[3], 0) for unit in UNITS]
    view_layers += [
        (layers["pairs"], 0x000000, 0xFF7A93, 2, "hollow"),
        (layers["macro"], 0x3A1420, MACRO_FRAME, 1),
        (layers["macro_pins"], 0xE6194B, 0xE6194B, 0),
        (layers["macro_text"], MACRO_FRAME, MACRO_FRAME, 0),
        (layers["unit_halo"], 0x000000, 0x000000, 0),
        (layers["unit_text"], 0xFFFFFF, 0xFFFFFF, 0),
    ]
    for group in PIN_GROUPS:
        view_layers.append((layers["pin_" + group[0]], group[3], group[3], 0))
    view_layers.append((layers["pin_text"], 0xD0D0D0, 0xD0D0D0, 0))
    if earlier:
        view_layers.append((layers["marked_earlier"], MARKED_EARLIER, MARKED_EARLIER, 0))
    if marked:
        view_layers.append((layers["marked"], MARKED, MARKED, 0))
    frame = die.enlarged(margin, margin)
    if window:
        frame = db.DBox(*(float(value) for value in window.split(","))).to_itype(layout.dbu)
    render(layout, view_layers, frame, width, path)
    return macros, [len(boxes) for boxes in unit_boxes], len(grey_boxes)



def legend():
    units, channels = [], []
    for name, _, _, _, colour in UNITS:
        if name.startswith("channel"):
            channels.append(colour)
            if len(channels) == 4:
                units.append("channels 0 to 3 %s and %s" % (", ".join(channels[:3]), channels[3]))
        else:
            units.append("%s %s" % (name, colour))
    groups = ["%s %s" % (name, colour) for name, _, _, _, colour in PIN_GROUPS
              if not name.startswith("channel") and name != "APB"]
    return ("Cells are coloured by unit: %s, and clock tree, port and repair buffers grey. "
            "The macros are outlined in white with their pin edge red, each mirrored pair boxed together "
            "with the channel between them. Pins on the die edge take the colour of their channel or of APB, and "
            "the others are %s." % (", ".join(units), ", ".join(groups[:-1]) + ", and " + groups[-1]))


def tag(path, message):
    """Add a tEXt chunk to the PNG ahead of its IEND chunk."""
    with open(path, "rb") as handle:
        data = handle.read()
    body = b"Comment\0" + message.encode()
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    end = data.rindex(b"IEND") - 4
    with open(path, "wb") as handle:
        handle.write(data[:end] + chunk + data[end:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--routed", help="also write a picture of the signal routing")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--window", help="close-up of x1,y1,x2,y2 in um instead of the whole die")
    parser.add_argument("--mark", help="ring the spares that a metal-only change took (the ECO stage's spares.txt)")
    parser.add_argument("--earlier", help="the spares list of the revision that the change was made on: spares that "
                        "it already used for the same net are ringed in cyan, the rest of --mark in red")
    arguments = parser.parse_args()
    marked = []
    earlier = []
    if arguments.mark:
        in_use = [tuple(line.split()[1:4:2]) for line in open(arguments.mark) if line.startswith("used ")]
        if not in_use:
            sys.exit("picture: %s names no spare in use" % arguments.mark)
        before = set()
        if arguments.earlier:
            before = {tuple(line.split()[1:4:2]) for line in open(arguments.earlier) if line.startswith("used ")}
            if not before:
                sys.exit("picture: %s names no spare in use" % arguments.earlier)
        marked = [name for name, net in in_use if (name, net) not in before]
        earlier = [name for name, net in in_use if (name, net) in before]
    start = time.time()

    sizes, wire_widths = read_lef(arguments.lef)
    die, components, pins, nets = read_def(arguments.def_path, arguments.routed is not None)
    label, rounds = attribute(components, nets)
    macros, unit_counts, grey_count = unit_picture(die, components, pins, label, sizes,
                                                   arguments.width, arguments.window, arguments.out, marked, earlier)
    made_by = "Drawn by scripts/picture_units.py (make picture) from %s." % arguments.def_path
    tag(arguments.out, made_by)
    if arguments.routed:
        routed_picture(die, nets, label, macros, wire_widths, arguments.width, arguments.routed)
        tag(arguments.routed, made_by)

    # attribution summary
    logic = [name for name, master, *_ in components
             if not PHYSICAL.match(master) and not GREY_CELLS.match(name) and master != "fakeregfile_128x64"]
    named = sum(1 for name in logic if unit_of(name) is not None)
    left = sum(1 for name in logic if name not in label)
    print("picture: %d logic cells, %d named, %d by connectivity in %d rounds, %d unattributed (%.2f %%), %.1f s"
          % (len(logic), named, len(logic) - named - left, rounds, left, 100.0 * left / len(logic), time.time() - start))
    for unit, count in zip(UNITS, unit_counts):
        print("  %-10s %6d cells" % (unit[0], count))
    print("  %-10s %6d cells" % ("grey", grey_count))
    if marked:
        print("  %-10s %6d cells, ringed red" % ("ECO spares", len(marked)))
    if earlier:
        print("  %-10s %6d cells, ringed cyan" % ("kept", len(earlier)))
    note = ""
    if earlier:
        note = " Spares that this change took are ringed red, those that the earlier revision took and it kept cyan."
    elif marked:
        note = " Spares that the metal-only change took are ringed red."
    print("legend: " + legend() + note)


if __name__ == "__main__":
    main()
