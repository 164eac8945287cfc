"""DEF rewriting for routing the ECO's nets around fixed wiring.

Usage:
    hold.py hold DEF GUIDES CHANGED LAYERS HELD_DEF HELD_GUIDES
    hold.py wiring DEF CHANGED > WIRING
    hold.py corners HELD_DEF ROUTED_DEF CHANGED LAYERS VIAS TECH_LEF > NETS

hold turns every routed net that is not listed in CHANGED into a special
net whose wires are rectangles and whose vias stay vias, so the router
keeps them as they are; the guides keep only the changed nets. LAYERS
gives each routing layer's default width. wiring prints the routing of each
changed net as one line: the name, a tab, and the text from ROUTED to the
semicolon. corners finds the held nets that a changed net's new
wiring meets corner to corner closer than the tech LEF's corner spacing
(LEF58_CORNERSPACING CONVEXCORNER rules without CORNERONLY), which the
router does not judge against special nets: a changed net's rectangle and
a held net's rectangle on one layer that overlap in neither direction and
lie closer than the spacing in both; VIAS lists each via's rectangles as
'via layer x1 y1 x2 y2'. It prints the held nets, one a line, and each
pair on stderr.
"""

import re
import sys


def read_names(path):
    with open(path) as file:
        return {line.strip() for line in file if line.strip()}


def split_def(path):
    """Lines before NETS, the nets as (name, text), and the lines after."""
    head, nets, tail = [], [], []
    with open(path) as file:
        lines = iter(file)
        for line in lines:
            head.append(line)
            if line.startswith("NETS "):
                break
        else:
            sys.exit(f"hold.py: no NETS section in {path}")
        current = None
        for line in lines:
            if line.startswith("END NETS"):
                tail.append(line)
                break
            if current is None:
                match = re.match(r"\s*-\s+(\S+)", line)
                if not match:
                    sys.exit(f"hold.py: cannot read '{line.strip()}' in {path}")
                current = [match.group(1), [line]]
            else:
                current[1].append(line)
            if line.rstrip().endswith(";"):
                nets.append((current[0], "".join(current[1])))
                current = None
        tail.extend(lines)
    return head, nets, tail


def tokens_of(text):
    return text.replace("(", " ( ").replace(")", " ) ").split()


def special_shapes(routing, widths):
    """Rectangles and vias of one net's regular wiring."""
    tokens = tokens_of(routing)
    rects, vias = [], []
    index = 0
    layer = None
    points = []

    def flush():
        for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
            half = widths[layer] // 2
            if y1 == y2:
                (low, e_low), (high, e_high) = sorted([(x1, e1), (x2, e2)])
                rects.append((layer, low - e_low, y1 - half, high + e_high, y1 + half))
            elif x1 == x2:
                (low, e_low), (high, e_high) = sorted([(y1, e1), (y2, e2)])
                rects.append((layer, x1 - half, low - e_low, x1 + half, high + e_high))
            else:
                sys.exit(f"hold.py: a diagonal segment in '{routing[:80]}'")

    while index < len(tokens):
        token = tokens[index]
        index += 1
        if token in ("ROUTED", "NEW", "FIXED", "COVER"):
            flush()
            points = []
            layer = tokens[index]
            index += 1
            if layer not in widths:
                sys.exit(f"hold.py: no width for layer {layer}")
            if index < len(tokens) and tokens[index] == "TAPER":
                index += 1
        elif token == "(":
            end = tokens.index(")", index)
            values = tokens[index:end]
            index = end + 1
            x = points[-1][0] if values[0] == "*" else int(values[0])
            y = points[-1][1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else widths[layer] // 2
            points.append((x, y, extension))
        elif token == "RECT":
            end = tokens.index(")", index)
            x1, y1, x2, y2 = (int(value) for value in tokens[index + 1:end])
            index = end + 1
            x, y = points[-1][:2]
            rects.append((layer, x + x1, y + y1, x + x2, y + y2))
        elif token == ";":
            break
        elif re.match(r"^[A-Za-z_]\w*$", token) and token not in ("MASK", "VIRTUAL", "STYLE", "TAPERRULE"):
            if not points:
                sys.exit(f"hold.py: via {token} without a point")
            vias.append((layer, points[-1][0], points[-1][1], token))
        else:
            sys.exit(f"hold.py: cannot read '{token}' in the wiring of a net")
    flush()
    return rects, vias


def hold(def_path, guides_path, changed_path, layers_path, held_path, held_guides_path):
    changed = read_names(changed_path)
    widths = {}
    with open(layers_path) as file:
        for line in file:
            name, width = line.split()
            widths[name] = int(width)
    head, nets, tail = split_def(def_path)

    kept, held = [], []
    for name, text in nets:
        position = text.find("+ ROUTED")
        if name in changed or position < 0:
            kept.append(text)
            continue
        connections = text[:position]
        connections = re.sub(r"\+\s*NONDEFAULTRULE\s+\S+", "", connections).rstrip()
        rects, vias = special_shapes(text[position + 1:], widths)
        lines = [connections]
        for layer, x1, y1, x2, y2 in rects:
            lines.append(f"      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
        for number, (layer, x, y, via) in enumerate(vias):
            keyword = "+ ROUTED" if number == 0 else "  NEW"
            lines.append(f"      {keyword} {layer} 0 ( {x} {y} ) {via}")
        held.append("\n".join(lines) + " ;\n")

    with open(held_path, "w") as file:
        in_special = False
        for line in head[:-1]:
            if line.startswith("SPECIALNETS "):
                count = int(line.split()[1])
                line = f"SPECIALNETS {count + len(held)} ;\n"
                in_special = True
            if in_special and line.startswith("END SPECIALNETS"):
                file.writelines(held)
                in_special = False
            file.write(line)
        if in_special:
            sys.exit("hold.py: the SPECIALNETS section does not end before NETS")
        file.write(f"NETS {len(kept)} ;\n")
        file.writelines(kept)
        file.writelines(tail)

    with open(guides_path) as source, open(held_guides_path, "w") as target:
        keep = False
        name = None
        for line in source:
            stripped = line.strip()
            if name is None:
                name = stripped
                keep = name in changed
                if keep:
                    target.write(line)
                continue
            if keep:
                target.write(line)
            if stripped == ")":
                name = None
    print(f"{len(held)} nets held, {len(kept)} left to the router")


def wiring(def_path, changed_path):
    changed = read_names(changed_path)
    _, nets, _ = split_def(def_path)
    for name, text in nets:
        if name not in changed:
            continue
        position = text.find("+ ROUTED")
        routing = " ".join(text[position + 1:].split()) if position >= 0 else ""
        print(f"{name}\t{routing}")


def corner_rules(lef_path, scale):
    """Spacing in DEF units of each layer's convex-corner rule, from the LEF."""
    rules = {}
    with open(lef_path) as file:
        text = file.read()
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        layer, body = match.groups()
        for rule in re.findall(r'LEF58_CORNERSPACING\s+"([^"]*)"', body):
            if "CONVEXCORNER" not in rule or "CORNERONLY" in rule:
                continue
            spacing = re.search(r"SPACING\s+([\d.]+)", rule.replace("CORNERSPACING", ""))
            if not spacing:
                sys.exit(f"hold.py: cannot read the corner spacing rule of {layer}: {rule}")
            rules[layer] = spacing.group(1)
    return {name: round(float(value) * scale) for name, value in rules.items()}


def net_rects(rects, vias, via_shapes):
    """Every rectangle of a net's wiring: wires, then the vias' shapes."""
    found = list(rects)
    for _, x, y, via in vias:
        if via not in via_shapes:
            sys.exit(f"hold.py: no shapes for via {via}")
        for layer, x1, y1, x2, y2 in via_shapes[via]:
            found.append((layer, x + x1, y + y1, x + x2, y + y2))
    return found


def held_shapes(held_path):
    """The held nets' rectangles and vias, from the SPECIALNETS that hold
    writes; the supply nets are left out."""
    nets = {}
    name = None
    layer = None
    with open(held_path) as file:
        for line in file:
            if line.startswith("END SPECIALNETS"):
                break
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                name = match.group(1)
                nets[name] = ([], [], [])
            if name is None:
                continue
            if re.search(r"\+\s*USE\s+(POWER|GROUND)", line):
                nets[name][2].append(True)
            match = re.match(r"\s*\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                nets[name][0].append((match.group(1), *(int(v) for v in match.groups()[1:])))
                continue
            match = re.match(r"\s*(?:\+ ROUTED|NEW) (\S+) 0 \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                nets[name][1].append((match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)))
    return {name: (rects, vias) for name, (rects, vias, supply) in nets.items() if not supply}


def corners(held_path, routed_path, changed_path, layers_path, vias_path, lef_path):
    changed = read_names(changed_path)
    head, nets, _ = split_def(routed_path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", "".join(head), re.M)
    if not units:
        sys.exit(f"hold.py: no UNITS line in {routed_path}")
    rules = corner_rules(lef_path, int(units.group(1)))
    if not rules:
        sys.exit(f"hold.py: no convex-corner spacing rule in {lef_path}")
    widths = {}
    with open(layers_path) as file:
        for line in file:
            layer, width = line.split()
            widths[layer] = int(width)
    via_shapes = {}
    with open(vias_path) as file:
        for line in file:
            via, layer, *box = line.split()
            via_shapes.setdefault(via, []).append((layer, *(int(v) for v in box)))
    bin_size = 1000
    bins = {}
    for name, text in nets:
        if name not in changed:
            continue
        position = text.find("+ ROUTED")
        if position < 0:
            continue
        for rect in net_rects(*special_shapes(text[position + 1:], widths), via_shapes):
            if rect[0] not in rules:
                continue
            reach = rules[rect[0]]
            for bx in range((rect[1] - reach) // bin_size, (rect[3] + reach) // bin_size + 1):
                for by in range((rect[2] - reach) // bin_size, (rect[4] + reach) // bin_size + 1):
                    bins.setdefault((rect[0], bx, by), []).append((name, rect))
    if not bins:
        sys.exit("hold.py: the changed nets have no wiring on a layer with a corner spacing rule")
    found = {}
    for name, (rects, vias) in held_shapes(held_path).items():
        if name in changed:
            continue
        for layer, x1, y1, x2, y2 in net_rects(rects, vias, via_shapes):
            if layer not in rules:
                continue
            spacing = rules[layer]
            candidates = {}
            for bx in range(x1 // bin_size, x2 // bin_size + 1):
                for by in range(y1 // bin_size, y2 // bin_size + 1):
                    for other, rect in bins.get((layer, bx, by), ()):
                        candidates[(other, rect)] = True
            for other, (_, a1, b1, a2, b2) in candidates:
                dx = max(a1 - x2, x1 - a2)
                dy = max(b1 - y2, y1 - b2)
                if 0 < dx < spacing and 0 < dy < spacing:
                    found.setdefault(name, []).append((other, layer, dx, dy, min(x2, a2), min(y2, b2)))
    for name in sorted(found):
        for other, layer, dx, dy, x, y in found[name]:
            print(f"corner spacing {layer}: held {name} and changed {other}, {dx} and {dy} apart near ({x} {y})", file=sys.stderr)
        print(name)


def main():
    if len(sys.argv) == 8 and sys.argv[1] == "hold":
        hold(*sys.argv[2:])
    elif len(sys.argv) == 4 and sys.argv[1] == "wiring":
        wiring(*sys.argv[2:])
    elif len(sys.argv) == 8 and sys.argv[1] == "corners":
        corners(*sys.argv[2:])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
