#!/usr/bin/env python3
# ----------------------------------------------------------------------
# def_fix.py: metal-only fix on a routed DEF with held wiring
# ----------------------------------------------------------------------
"""Two steps around the router.

scratch: applies the fix's connections to the routed DEF and writes a
scratch DEF for the router. Its nets are only the changed ones, without
wiring. Every other net's wiring within a window around them, and the
port shapes there, stand as the rectangles of one special net, so the
router can route the changed nets but move nothing else.

splice: takes the changed nets' new wiring from the routed scratch DEF
into a copy of the original DEF. Every other line stays as it was.

connect: the same copy with the changed nets' new connections and no
wiring on them, for the equivalence proof before routing.
"""

import argparse
import re
import sys
from collections import OrderedDict

# ----------------------------------------------------------------------
# Technology
# ----------------------------------------------------------------------


def read_tech(path, units):
    widths = {}
    vias = {}
    layer = via = via_layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER" and via is None and len(words) == 2:
            layer = words[1]
        elif words[0] == "WIDTH" and layer and layer not in widths and via is None:
            widths[layer] = round(float(words[1]) * units)
        elif words[0] == "END" and len(words) > 1 and words[1] == layer:
            layer = None
        elif words[0] == "VIA" and len(words) >= 2:
            via = words[1]
            vias[via] = []
            layer = None
        elif via and words[0] == "LAYER":
            via_layer = words[1]
        elif via and words[0] == "RECT":
            box = [round(float(value) * units) for value in words[1:5]]
            vias[via].append((via_layer, box))
        elif via and words[0] == "END" and len(words) > 1 and words[1] == via:
            via = None
    return widths, vias


# ----------------------------------------------------------------------
# DEF sections
# ----------------------------------------------------------------------

class Layout:
    def __init__(self, path):
        self.lines = open(path).read().split("\n")
        self.units = 1000
        self.sections = {}
        start = None
        for index, line in enumerate(self.lines):
            if line.startswith("UNITS DISTANCE MICRONS"):
                self.units = int(line.split()[3])
            for name in ("NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                if line.startswith(name + " "):
                    start = index
                if line.startswith("END " + name):
                    self.sections[name] = (start, index)
        self.nets = OrderedDict()
        begin, end = self.sections["NETS"]
        current = None
        for index in range(begin + 1, end):
            line = self.lines[index]
            if line.startswith("    - "):
                current = line.split()[1]
                self.nets[current] = [index, index]
            if current:
                self.nets[current][1] = index

    def net_text(self, name):
        first, last = self.nets[name]
        return "\n".join(self.lines[first:last + 1])


def split_net(text):
    """Name, connections, properties (without wiring) and wiring."""
    body = text.strip()
    if body.endswith(";"):
        body = body[:-1]
    match = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", body)
    head = body[:match.start()] if match else body
    wiring = body[match.start():] if match else ""
    name = head.split()[1]
    connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    properties = re.findall(r"\+ (?:USE|NONDEFAULTRULE|SOURCE|WEIGHT) \S+", head)
    return name, connections, properties, wiring


def write_net(name, connections, properties, wiring):
    lines = [f"    - {name}"]
    row = ""
    for instance, pin in connections:
        item = f" ( {instance} {pin} )"
        if len(row) + len(item) > 180:
            lines[-1] += row
            lines.append("     ")
            row = ""
        row += item
    lines[-1] += row
    if properties:
        lines[-1] += " " + " ".join(properties)
    if wiring:
        for part in wiring.split("\n"):
            lines.append("      " + part.strip())
    lines[-1] += " ;"
    return "\n".join(lines)


def escape(name):
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


# ----------------------------------------------------------------------
# Wiring as rectangles
# ----------------------------------------------------------------------

def wiring_rects(wiring, widths, vias, rules, rule):
    """Rectangles (layer, x0, y0, x1, y1) of a net's regular wiring."""
    rects = []
    for statement in re.split(r"\+ ROUTED|\bNEW\b", wiring):
        tokens = re.findall(r"\([^)]*\)|\S+", statement)
        if not tokens:
            continue
        layer = tokens[0]
        taper = "TAPER" in tokens
        width = widths[layer]
        if rule and not taper and layer in rules.get(rule, {}):
            width = rules[rule][layer]
        points = []
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token.startswith("("):
                values = token[1:-1].split()
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else width // 2
                points.append((x, y, extension))
            elif token == "RECT":
                box = [int(value) for value in tokens[index + 1][1:-1].split()]
                x, y, _ = points[-1]
                rects.append((layer, x + box[0], y + box[1], x + box[2], y + box[3]))
                index += 1
            elif token in vias:
                x, y, _ = points[-1]
                rects.append((token, x, y, x, y))
            elif token in ("TAPER", "MASK", "VIRTUAL") or token.isdigit():
                pass
            elif token == "TAPERRULE" or token == "STYLE":
                index += 1
            else:
                sys.exit(f"def_fix: unread wiring token {token}")
            index += 1
        half = width // 2
        for (x0, y0, e0), (x1, y1, e1) in zip(points, points[1:]):
            if y0 == y1:
                low, high = (x0 - e0, x1 + e1) if x0 <= x1 else (x1 - e1, x0 + e0)
                rects.append((layer, low, y0 - half, high, y0 + half))
            elif x0 == x1:
                low, high = (y0 - e0, y1 + e1) if y0 <= y1 else (y1 - e1, y0 + e0)
                rects.append((layer, x0 - half, low, x0 + half, high))
            else:
                sys.exit("def_fix: diagonal wire")
    return rects


def read_rules(layout):
    rules = {}
    if "NONDEFAULTRULES" not in layout.sections:
        return rules
    begin, end = layout.sections["NONDEFAULTRULES"]
    name = None
    for line in layout.lines[begin + 1:end]:
        words = line.split()
        if words[:1] == ["-"]:
            name = words[1]
            rules[name] = {}
        elif words[:2] == ["+", "LAYER"] and "WIDTH" in words:
            rules[name][words[2]] = int(words[words.index("WIDTH") + 1])
    return rules


def component_places(layout):
    places = {}
    begin, end = layout.sections["COMPONENTS"]
    pattern = re.compile(r"\s*- (\S+) \S+ .*?\( (-?\d+) (-?\d+) \)")
    for line in layout.lines[begin + 1:end]:
        match = pattern.match(line)
        if match:
            places[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    return places


def port_rects(layout, window):
    rects = []
    begin, end = layout.sections["PINS"]
    text = "\n".join(layout.lines[begin + 1:end])
    for entry in text.split(";"):
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not layer or not place:
            continue
        if place.group(3) != "N":
            sys.exit("def_fix: port orientation other than N")
        x, y = int(place.group(1)), int(place.group(2))
        box = (layer.group(1), x + int(layer.group(2)), y + int(layer.group(3)),
               x + int(layer.group(4)), y + int(layer.group(5)))
        if overlaps(box, window):
            rects.append(box)
    return rects


def overlaps(rect, window):
    return rect[1] <= window[2] and rect[3] >= window[0] and rect[2] <= window[3] and rect[4] >= window[1]


# ----------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------

def apply_edits(layout, edits_path):
    """New connection lists of the nets that the fix changes."""
    owner = {}
    connections = {}
    for name in layout.nets:
        _, pins, _, _ = split_net(layout.net_text(name))
        connections[name] = pins
        for pin in pins:
            owner[pin] = name
    changed = OrderedDict()
    for line in open(edits_path):
        words = line.split()
        if len(words) != 3:
            continue
        instance, pin, net = escape(words[0]), words[1], escape(words[2])
        key = (instance, pin)
        old = owner.get(key)
        if old == net:
            continue
        if old:
            if old not in changed:
                changed[old] = list(connections[old])
            changed[old].remove(key)
        if net not in changed:
            changed[net] = list(connections.get(net, []))
        changed[net].append(key)
        owner[key] = net
    return changed


def scratch(options):
    layout = Layout(options.def_path)
    widths, vias = read_tech(options.tech_lef, layout.units)
    rules = read_rules(layout)
    changed = apply_edits(layout, options.edits)
    places = component_places(layout)

    # window around every pin of the changed nets
    xs, ys = [], []
    for pins in changed.values():
        for instance, pin in pins:
            if instance in places:
                xs.append(places[instance][0])
                ys.append(places[instance][1])
    margin = int(options.margin * layout.units)
    window = (min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin)

    held = port_rects(layout, window)
    for name in layout.nets:
        if name in changed:
            continue
        _, _, properties, wiring = split_net(layout.net_text(name))
        if not wiring:
            continue
        rule = next((prop.split()[2] for prop in properties if prop.startswith("+ NONDEFAULTRULE")), None)
        for rect in wiring_rects(wiring, widths, vias, rules, rule):
            if overlaps(rect, window):
                held.append(rect)

    out = []
    begin_special, end_special = layout.sections["SPECIALNETS"]
    begin_pins, end_pins = layout.sections["PINS"]
    begin_nets, end_nets = layout.sections["NETS"]
    out.extend(layout.lines[:begin_pins])
    out.append("PINS 0 ;")
    out.append("END PINS")
    count = int(layout.lines[begin_special].split()[1])
    out.append(f"SPECIALNETS {count + 1} ;")
    out.extend(layout.lines[begin_special + 1:end_special])
    out.append("    - held_wiring")
    for layer, x0, y0, x1, y1 in held:
        if layer in vias:
            out.append(f"      + ROUTED {vias[layer][0][0]} 0 ( {x0} {y0} ) {layer}")
        else:
            out.append(f"      + RECT {layer} ( {x0} {y0} ) ( {x1} {y1} )")
    out.append("      + USE SIGNAL ;")
    out.append("END SPECIALNETS")
    out.append(f"NETS {len(changed)} ;")
    for name, pins in changed.items():
        properties = []
        if name in layout.nets:
            _, _, properties, _ = split_net(layout.net_text(name))
        else:
            properties = ["+ USE SIGNAL"]
        out.append(write_net(name, pins, properties, ""))
    out.append("END NETS")
    out.extend(layout.lines[end_nets + 1:])
    open(options.out, "w").write("\n".join(out))
    with open(options.nets, "w") as listing:
        for name in changed:
            listing.write(f"{name}\n")
    print(f"def_fix: {len(changed)} changed nets, {len(held)} held shapes in a window of "
          f"{(window[2] - window[0]) / layout.units:.1f} by {(window[3] - window[1]) / layout.units:.1f} um")


def splice(options):
    layout = Layout(options.def_path)
    routed = Layout(options.routed) if options.routed else None
    changed = apply_edits(layout, options.edits)
    missing = [name for name in changed if routed and name not in routed.nets]
    if missing:
        sys.exit(f"def_fix: changed nets missing from {options.routed}: {' '.join(missing)}")
    replacement = {}
    for name in changed:
        if not routed:
            _, _, own_properties, _ = split_net(layout.net_text(name)) if name in layout.nets else (0, 0, ["+ USE SIGNAL"], 0)
            replacement[name] = write_net(name, changed[name], own_properties, "")
            continue
        _, pins, properties, wiring = split_net(routed.net_text(name))
        if sorted(pins) != sorted(changed[name]):
            sys.exit(f"def_fix: connections of {name} differ in {options.routed}")
        if not wiring and len(pins) > 1:
            sys.exit(f"def_fix: {name} has no wiring in {options.routed}")
        _, _, own_properties, _ = split_net(layout.net_text(name)) if name in layout.nets else (0, 0, properties, 0)
        replacement[name] = write_net(name, changed[name], own_properties, wiring)
    out = []
    begin_nets, end_nets = layout.sections["NETS"]
    skip = set()
    starts = {}
    for name in changed:
        if name in layout.nets:
            first, last = layout.nets[name]
            skip.update(range(first, last + 1))
            starts[first] = name
    new_nets = [name for name in changed if name not in layout.nets]
    for index, line in enumerate(layout.lines):
        if index == begin_nets:
            count = int(line.split()[1])
            out.append(f"NETS {count + len(new_nets)} ;")
        elif index in starts:
            out.append(replacement[starts[index]])
        elif index in skip:
            continue
        else:
            if index == end_nets:
                out.extend(replacement[name] for name in new_nets)
            out.append(line)
    open(options.out, "w").write("\n".join(out))
    print(f"def_fix: {len(changed)} nets spliced, {len(new_nets)} of them new")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("step", choices=["scratch", "splice", "connect"])
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF before the fix")
    parser.add_argument("--edits", required=True, help="'cell pin net' lines of the fix")
    parser.add_argument("--tech-lef", help="technology LEF (scratch)")
    parser.add_argument("--margin", type=float, default=10.0, help="window margin in um (scratch)")
    parser.add_argument("--nets", help="list of changed nets (scratch)")
    parser.add_argument("--routed", help="routed scratch DEF (splice)")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    if options.step == "scratch":
        scratch(options)
    elif options.step == "connect":
        options.routed = None
        splice(options)
    else:
        splice(options)


if __name__ == "__main__":
    main()
