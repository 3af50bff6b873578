import collections
import re

class DefError(Exception):
    pass


# DEF AND LEF READING
def statements(lines, path, section):
    """Yields each statement of a DEF section as one string, from '-' to ';'."""
    current = None
    for number, line in lines:
        if line.startswith("END " + section):
            if current is not None:
                raise DefError("%s line %d: %s ends inside a statement" % (path, number, section))
            return
        text = line.strip()
        if current is None:
            if not text.startswith("- "):
                raise DefError("%s line %d: cannot read '%s' in %s" % (path, number, text[:60], section))
            current = text
        else:
            current += " " + text
        if text.endswith(";"):
            yield current
            current = None
    raise DefError("%s: no END %s" % (path, section))


def read_def(path, wiring):
    design = {"components": {}, "nets": {}, "wiring": {}, "special": {}, "vias": {}, "units": None}
    with open(path) as stream:
        lines = enumerate(stream, 1)
        for number, line in lines:
            word = line.split(None, 1)[0] if line.strip() else ""
            if word == "UNITS":
                design["units"] = int(line.split()[3])
            elif word == "COMPONENTS":
                for text in statements(lines, path, "COMPONENTS"):
                    match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
                    if not match:
                        if "UNPLACED" in text:
                            name, master = text.split()[1:3]
                            design["components"][name] = (master, None)
                            continue
                        raise DefError("%s: cannot read the component '%s'" % (path, text[:80]))
                    name, master, _, x, y, orient = match.groups()
                    design["components"][name] = (master, (int(x), int(y), orient))
            elif word == "NETS":
                for text in statements(lines, path, "NETS"):
                    name = text.split()[1]
                    body = text.partition(" + ")[0]
                    design["nets"][name] = sorted(re.findall(r"\( (\S+) (\S+) \)", body))
                    if wiring:
                        parts = re.findall(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD) (.*?)(?= \+ | ;$|;$)", text)
                        design["wiring"][name] = " NEW ".join(parts)
            elif word == "SPECIALNETS" and wiring:
                for text in statements(lines, path, "SPECIALNETS"):
                    design["special"][text.split()[1]] = " ".join(text.split())
            elif word == "VIAS" and wiring:
                for text in statements(lines, path, "VIAS"):
                    name = text.split()[1]
                    layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
                    if layers:
                        design["vias"][name] = layers.groups()
                    else:
                        design["vias"][name] = tuple(sorted(set(re.findall(r"\+ RECT (\S+)", text))))
    for section in ("components", "nets", "units"):
        if not design[section]:
            raise DefError("%s has no %s" % (path, section.upper()))
    return design


def read_lef(paths):
    """Input pins, pin shapes and size of each master, the layers and shapes of each via, and the routing layers
    with their widths, in microns."""
    lef = {"inputs": collections.defaultdict(set), "pins": collections.defaultdict(dict), "sizes": {},
           "vias": {}, "via_shapes": {}, "metals": set(), "widths": {}}
    for path in paths:
        macro = pin = via = layer = shape_layer = None
        direction = use = None
        with open(path) as stream:
            for line in stream:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    lef["inputs"][macro]
                elif words[0] == "LAYER" and len(words) == 2 and macro is None and via is None and layer is None:
                    if line.rstrip().endswith(";"):
                        continue
                    layer = words[1]
                elif layer and words[:2] == ["TYPE", "ROUTING"]:
                    lef["metals"].add(layer)
                elif layer and words[0] == "WIDTH" and len(words) == 2:
                    lef["widths"][layer] = float(words[1])
                elif layer and words[:2] == ["END", layer]:
                    layer = None
                elif words[0].upper() == "VIA" and len(words) > 1 and macro is None:
                    via = words[1]
                    lef["vias"][via], lef["via_shapes"][via] = [], []
                elif via and words[0] == "LAYER":
                    shape_layer = words[1]
                    lef["vias"][via].append(shape_layer)
                elif via and words[0] == "RECT":
                    lef["via_shapes"][via].append((shape_layer, tuple(float(value) for value in words[1:5])))
                elif via and words[:2] == ["END", via]:
                    lef["vias"][via] = tuple(lef["vias"][via])
                    via = None
                elif macro and words[0] == "SIZE":
                    lef["sizes"][macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin, direction, use = words[1], None, "SIGNAL"
                    lef["pins"][macro][pin] = []
                elif pin and words[0] == "DIRECTION":
                    direction = words[1]
                elif pin and words[0] == "USE":
                    use = words[1]
                elif pin and words[0] == "LAYER":
                    shape_layer = words[1]
                elif pin and words[0] == "RECT":
                    lef["pins"][macro][pin].append((shape_layer, tuple(float(value) for value in words[1:5])))
                elif pin and words[:2] == ["END", pin]:
                    if direction == "INPUT" and use not in ("POWER", "GROUND"):
                        lef["inputs"][macro].add(pin)
                    pin = None
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return lef


# NET STATEMENTS AS TEXT
def net_statements(path):
    """The NETS section of a DEF as (name, text) statements, and the lines around it."""
    head, statements, tail = [], [], []
    part = head
    current = None
    with open(path) as stream:
        for line in stream:
            if part is head:
                head.append(line)
                if re.match(r"^NETS \d+ ;", line):
                    part = statements
                continue
            if part is statements:
                if line.startswith("END NETS"):
                    part = tail
                    tail.append(line)
                    continue
                if current is None:
                    match = re.match(r"^\s*- (\S+)", line)
                    if not match:
                        raise DefError("%s: cannot read the line '%s' in NETS" % (path, line.strip()))
                    current = [match.group(1), line]
                else:
                    current[1] += line
                if line.rstrip().endswith(";"):
                    statements.append(tuple(current))
                    current = None
                continue
            tail.append(line)
    if part is not tail:
        raise DefError("%s has no complete NETS section" % path)
    return head, statements, tail


def connections(text):
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+", 1)[0]))


def with_wiring(text, paths):
    """A net statement with its wiring replaced by the paths given."""
    header, _, routing = text.partition("+ ROUTED")
    if re.search(r"\s\+ ", routing):
        raise DefError("the net statement '%s' has attributes after its wiring" % text[:60])
    header = header.rstrip().rstrip(";").rstrip()
    if not paths:
        return header + " ;\n"
    return header + "\n      + ROUTED " + "\n      NEW ".join(paths) + " ;\n"


def routing_paths(text):
    """The paths of a net statement's wiring, as the DEF gives them."""
    routing = text.partition("+ ROUTED")[2].strip().rstrip(";").strip()
    return [" ".join(path.split()) for path in re.split(r"\s+NEW\s+", routing) if path.strip()]


# WIRING
def path_elements(routing, vias, metals):
    """Splits a net's wiring into wire segments, vias and patches, each with the layers that it draws on."""
    elements = []
    for path in routing.split(" NEW "):
        tokens = path.replace("(", " ( ").replace(")", " ) ").replace(";", " ").split()
        if not tokens:
            continue
        layer, index, point = tokens[0], 1, None
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                index = end + 1
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                new = (x, y) + tuple(values[2:])
                if point is not None and (x, y) != point[:2]:
                    elements.append(((layer,), ("wire", layer) + tuple(sorted([point, new]))))
                point = new
            elif token == "RECT":
                end = tokens.index(")", index)
                elements.append(((layer,), ("rect", layer, point[:2], tuple(tokens[index + 2:end]))))
                index = end + 1
            elif token == "VIRTUAL":
                end = tokens.index(")", index)
                values = tokens[index + 2:end]
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                point = (x, y)
                index = end + 1
            elif token in ("MASK", "TAPERRULE", "STYLE"):
                index += 2
            elif token == "TAPER":
                index += 1
            elif token in vias:
                elements.append((vias[token], ("via", token, point[:2])))
                others = [name for name in vias[token] if name in metals and name != layer]
                if len(others) == 1:
                    layer = others[0]
                index += 1
            else:
                raise DefError("cannot read '%s' in the wiring '%s'" % (token, path.strip()[:80]))
    return elements


def layered(routing, vias, metals):
    result = collections.defaultdict(collections.Counter)
    for layers, element in path_elements(routing, vias, metals):
        for layer in layers:
            result[layer][element] += 1
    return result




# SHAPES
# Rectangles in database units, as (layer, (x0, y0, x1, y1)).
def pin_shapes(design, lef, inst, pin):
    master, place = design["components"][inst]
    if place is None:
        raise DefError("cell %s is not placed" % inst)
    x, y, orient = place
    width, height = (value * design["units"] for value in lef["sizes"][master])
    shapes = []
    for layer, rect in lef["pins"][master][pin]:
        x0, y0, x1, y1 = (value * design["units"] for value in rect)
        if orient == "N":
            box = (x + x0, y + y0, x + x1, y + y1)
        elif orient == "S":
            box = (x + width - x1, y + height - y1, x + width - x0, y + height - y0)
        elif orient == "FN":
            box = (x + width - x1, y + y0, x + width - x0, y + y1)
        elif orient == "FS":
            box = (x + x0, y + height - y1, x + x1, y + height - y0)
        else:
            raise DefError("cell %s has orientation %s, which the shapes do not follow" % (inst, orient))
        shapes.append((layer, box))
    return shapes


def element_shapes(element, lef, units):
    kind = element[0]
    if kind == "wire":
        layer, start, end = element[1:]
        half = lef["widths"][layer] * units / 2
        return [(layer, (min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                         max(start[0], end[0]) + half, max(start[1], end[1]) + half))]
    if kind == "rect":
        layer, (x, y), offsets = element[1:]
        x0, y0, x1, y1 = (int(value) for value in offsets)
        return [(layer, (x + x0, y + y0, x + x1, y + y1))]
    name, (x, y) = element[1:]
    if name not in lef["via_shapes"]:
        raise DefError("via %s has no shapes in the LEF" % name)
    return [(layer, (x + x0 * units, y + y0 * units, x + x1 * units, y + y1 * units))
            for layer, (x0, y0, x1, y1) in lef["via_shapes"][name]]


def touches(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]
