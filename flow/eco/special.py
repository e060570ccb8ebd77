#!/usr/bin/env python3
"""Holds a DEF's routed nets as special wiring around the nets of an ECO, and splices the ECO's routes back."""
import argparse
import re


def sections(text):
    """The text before the NETS section, its entries, and the text after it."""
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    body = text[start.end():end.start()]
    entries = re.findall(r"^\s*- .*?;\s*$\n", body, re.M | re.S)
    return text[:start.start()], entries, text[end.end():]


def entry_name(entry):
    return entry.split(None, 2)[1]


def layer_widths(lef_path):
    widths = {}
    layer = None
    with open(lef_path) as handle:
        for line in handle:
            match = re.match(r"\s*LAYER (\S+)\s*$", line)
            if match:
                layer = match.group(1)
                continue
            match = re.match(r"\s*WIDTH ([0-9.]+) ;", line)
            if match and layer and layer not in widths:
                widths[layer] = round(float(match.group(1)) * 1000)
            if re.match(r"\s*END (\S+)", line):
                layer = None
    return widths


def rules(text):
    """Widths of the non-default rules, by rule and layer."""
    widths = {}
    block = re.search(r"^NONDEFAULTRULES \d+ ;\n(.*?)^END NONDEFAULTRULES", text, re.M | re.S)
    if block:
        for rule, body in re.findall(r"- (\S+)\s*\n(.*?);", block.group(1), re.S):
            widths[rule] = {layer: int(width) for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", body)}
    return widths


def via_layers(lef_path, text):
    """The two metal layers of each via of the LEF and of the DEF's VIAS."""
    layers = {}
    with open(lef_path) as handle:
        lef = handle.read()
    for name, body in re.findall(r"^VIA (\S+).*?\n(.*?)^END \1", lef, re.M | re.S):
        layers[name] = [layer for layer in re.findall(r"LAYER (\S+) ;", body) if not layer.startswith("V")]
    block = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.M | re.S)
    if block:
        for name, body in re.findall(r"- (\S+)(.*?);", block.group(1), re.S):
            found = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", body)
            metals = list(found.groups()) if found else []
            for layer in re.findall(r"\+ RECT (\S+)", body):
                if not layer.startswith("V") and layer not in metals:
                    metals.append(layer)
            layers[name] = metals
    return layers


def to_special(entry, widths, rule_widths, vias):
    """A regular net's entry as a special net's, each wire written out with its ends.
    A via in a path moves the path to its other layer."""
    tokens = entry.replace("(", " ( ").replace(")", " ) ").split()
    assert tokens[0] == "-" and tokens[-1] == ";"
    tokens = tokens[:-1]
    head = []
    position = 0
    rule = None
    while position < len(tokens) and not (tokens[position] == "+" and tokens[position + 1] in ("ROUTED", "FIXED", "COVER")):
        if tokens[position] == "NONDEFAULTRULE":
            rule = tokens[position + 1]
            head.pop()
            position += 2
            continue
        head.append(tokens[position])
        position += 1
    elements = []
    current = []
    for token in tokens[position + 2:]:
        if token == "NEW":
            elements.append(current)
            current = []
        else:
            current.append(token)
    elements.append(current)

    def width_of(layer, taper):
        if not taper and rule in rule_widths and layer in rule_widths[rule]:
            return rule_widths[rule][layer]
        return widths[layer]

    parts = []
    for element in elements:
        if not element:
            continue
        layer = element[0]
        taper = False
        index = 1
        last = None
        run = []
        while index < len(element):
            token = element[index]
            if token == "(":
                close = element.index(")", index)
                values = element[index + 1:close]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 and values[2] != "*" else None
                last = (x, y)
                run.append((x, y, extension))
                if len(run) > 1:
                    parts.append(segment(layer, width_of(layer, taper), run[-2], run[-1]))
                index = close + 1
            elif token == "RECT":
                close = element.index(")", index)
                x1, y1, x2, y2 = (int(value) for value in element[index + 2:close])
                parts.append(patch(layer, widths[layer], last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2))
                index = close + 1
            elif token in ("TAPER", "TAPERRULE"):
                taper = True
                index += 2 if token == "TAPERRULE" else 1
            elif token == "MASK":
                index += 2
            elif token == "VIRTUAL":
                index += 1
            else:
                parts.append(f"NEW {layer} 0 ( {last[0]} {last[1]} ) {token}")
                others = [metal for metal in vias[token] if metal != layer]
                layer = others[0] if others else layer
                run = [(last[0], last[1], None)]
                index += 1
    body = " ".join(head)
    wires = "\n      ".join(parts)
    wires = wires.replace("NEW", "+ ROUTED", 1) if wires.startswith("NEW") else wires
    return f"    {body}\n      {wires} ;\n"


def segment(layer, width, start_point, end_point):
    """A regular wire between two points, which extends half its width past each unless told otherwise."""
    (x1, y1, extension1), (x2, y2, extension2) = start_point, end_point
    half = width // 2
    start = half if extension1 is None else extension1
    end = half if extension2 is None else extension2
    if y1 == y2:
        low, high = (x1 - start, x2 + end) if x1 <= x2 else (x2 - end, x1 + start)
        return rectangle(layer, low, y1 - half, high, y1 + half)
    low, high = (y1 - start, y2 + end) if y1 <= y2 else (y2 - end, y1 + start)
    return rectangle(layer, x1 - half, low, x1 + half, high)


def patch(layer, width, x1, y1, x2, y2):
    """A router's patch, widened to the layer's width where it is narrower. The
    router crashed on special wires narrower than that (3 to 17 nm), and a
    wider obstacle only keeps the new wires further off."""
    grow_x = max(0, width - (x2 - x1))
    grow_y = max(0, width - (y2 - y1))
    return rectangle(layer, x1 - grow_x // 2, y1 - grow_y // 2, x2 + grow_x - grow_x // 2, y2 + grow_y - grow_y // 2)


def rectangle(layer, x1, y1, x2, y2):
    """A rectangle as a special wire with flush ends along its longer side."""
    if x2 - x1 >= y2 - y1:
        y2 += (y2 - y1) % 2
        return f"NEW {layer} {y2 - y1} ( {x1} {(y1 + y2) // 2} 0 ) ( {x2} {(y1 + y2) // 2} 0 )"
    x2 += (x2 - x1) % 2
    return f"NEW {layer} {x2 - x1} ( {(x1 + x2) // 2} {y1} 0 ) ( {(x1 + x2) // 2} {y2} 0 )"


def hold(args):
    with open(args.defin) as handle:
        text = handle.read()
    with open(args.nets) as handle:
        routed_again = {line.strip() for line in handle if line.strip()}
    widths = layer_widths(args.lef)
    rule_widths = rules(text)
    vias = via_layers(args.lef, text)
    before, entries, after = sections(text)
    regular = []
    special = []
    for entry in entries:
        name = entry_name(entry)
        if name in routed_again or "+ ROUTED" not in entry:
            regular.append(entry)
        else:
            special.append(to_special(entry, widths, rule_widths, vias))
    specials = re.search(r"^SPECIALNETS (\d+) ;\n(.*?)^END SPECIALNETS\n", before, re.M | re.S)
    count = int(specials.group(1)) + len(special)
    before = (before[:specials.start()] + f"SPECIALNETS {count} ;\n" + specials.group(2) + "".join(special)
              + "END SPECIALNETS\n" + before[specials.end():])
    with open(args.out, "w") as handle:
        handle.write(before + f"NETS {len(regular)} ;\n" + "".join(regular) + "END NETS\n" + after)
    print(f"special: {len(special)} nets held, {len(regular)} to route")


def splice(args):
    with open(args.defin) as handle:
        text = handle.read()
    with open(args.routed) as handle:
        routed_text = handle.read()
    with open(args.nets) as handle:
        routed_again = {line.strip() for line in handle if line.strip()}
    routes = {entry_name(entry): entry for entry in sections(routed_text)[1] if entry_name(entry) in routed_again}
    missing = routed_again - set(routes)
    if missing:
        raise SystemExit(f"special: no route for {len(missing)} nets, such as {sorted(missing)[0]}")
    before, entries, after = sections(text)
    entries = [routes.get(entry_name(entry), entry) for entry in entries]
    with open(args.out, "w") as handle:
        handle.write(before + f"NETS {len(entries)} ;\n" + "".join(entries) + "END NETS\n" + after)
    print(f"special: {len(routes)} routes spliced in")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    hold_parser = commands.add_parser("hold")
    hold_parser.add_argument("--def", dest="defin", required=True)
    hold_parser.add_argument("--nets", required=True)
    hold_parser.add_argument("--lef", required=True, help="technology LEF, for the default widths")
    hold_parser.add_argument("--out", required=True)
    splice_parser = commands.add_parser("splice")
    splice_parser.add_argument("--def", dest="defin", required=True)
    splice_parser.add_argument("--routed", required=True)
    splice_parser.add_argument("--nets", required=True)
    splice_parser.add_argument("--out", required=True)
    args = parser.parse_args()
    hold(args) if args.command == "hold" else splice(args)


if __name__ == "__main__":
    main()
