import argparse
import collections
import re
import sys

SPARE = re.compile(r"^spare_g\d+_")
TIE_MASTERS = {"sg13g2_tielo", "sg13g2_tiehi"}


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
    design = {"components": {}, "nets": {}, "wiring": {}, "special": {}, "vias": {}}
    with open(path) as stream:
        lines = enumerate(stream, 1)
        for number, line in lines:
            word = line.split(None, 1)[0] if line.strip() else ""
            if word == "COMPONENTS":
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
    for section in ("components", "nets"):
        if not design[section]:
            raise DefError("%s has no %s" % (path, section.upper()))
    return design


def read_lef(paths):
    """Input pins of each master, the layers of each via and the routing layers."""
    inputs, vias, metals = collections.defaultdict(set), {}, set()
    for path in paths:
        macro = pin = via = layer = None
        direction = use = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    inputs[macro]
                elif words[0] == "LAYER" and len(words) == 2 and macro is None and via is None:
                    layer = words[1]
                elif layer and words[:2] == ["TYPE", "ROUTING"]:
                    metals.add(layer)
                elif layer and words[:2] == ["END", layer]:
                    layer = None
                elif words[0].upper() == "VIA" and len(words) > 1 and macro is None:
                    via = words[1]
                    vias[via] = []
                elif via and words[0] == "LAYER":
                    vias[via].append(words[1])
                elif via and words[:2] == ["END", via]:
                    vias[via] = tuple(vias[via])
                    via = None
                elif macro and words[0] == "PIN":
                    pin, direction, use = words[1], None, "SIGNAL"
                elif pin and words[0] == "DIRECTION":
                    direction = words[1]
                elif pin and words[0] == "USE":
                    use = words[1]
                elif pin and words[:2] == ["END", pin]:
                    if direction == "INPUT" and use not in ("POWER", "GROUND"):
                        inputs[macro].add(pin)
                    pin = None
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return inputs, vias, metals


# CELLS
def compare_cells(base, other):
    faults, figures = [], collections.Counter()
    for name, (master, place) in base["components"].items():
        if name not in other["components"]:
            faults.append("cell %s (%s) is removed" % (name, master))
            figures["cells_removed"] += 1
            continue
        new_master, new_place = other["components"][name]
        if new_master != master:
            faults.append("cell %s is resized from %s to %s" % (name, master, new_master))
            figures["cells_resized"] += 1
        if new_place != place:
            faults.append("cell %s is moved from %s to %s" % (name, show_place(place), show_place(new_place)))
            figures["cells_moved"] += 1
    for name, (master, place) in other["components"].items():
        if name not in base["components"]:
            faults.append("cell %s (%s) is added at %s" % (name, master, show_place(place)))
            figures["cells_added"] += 1
    return faults, figures


def show_place(place):
    return "unplaced" if place is None else "(%d %d) %s" % place


# PATCH
def pin_nets(design):
    pins = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pins[(inst, pin)] = net
    return pins


def check_patch(arguments):
    inputs, vias, metals = read_lef(arguments.lef)
    base = read_def(arguments.base, True)
    patched = read_def(arguments.patched, False)
    faults, figures = compare_cells(base, patched)
    notes = []

    # spares named by the patch
    takes = []
    with open(arguments.record) as stream:
        for line in stream:
            words = line.split()
            if words and words[0] == "take":
                takes.append((words[1], words[2]))
    base_pins = pin_nets(base)
    patched_pins = pin_nets(patched)
    tie_nets = {net for net, connections in base["nets"].items()
                if any(base["components"].get(inst, ("",))[0] in TIE_MASTERS for inst, _ in connections)}
    counts = collections.Counter(name for name, _ in takes)
    for name, count in sorted(counts.items()):
        if count > 1:
            faults.append("spare %s is taken %d times" % (name, count))
    for name, kind in takes:
        if name not in base["components"]:
            faults.append("spare %s is not in the base" % name)
            continue
        master = base["components"][name][0]
        if not SPARE.match(name) or master in TIE_MASTERS:
            faults.append("%s (%s) is no spare" % (name, master))
            continue
        if not re.fullmatch(r"sg13g2_%s(_\d+)?" % re.escape(kind), master):
            faults.append("spare %s is a %s, not a %s" % (name, master, kind))
        used = [pin for (inst, pin), net in base_pins.items() if inst == name and net not in tie_nets]
        if used:
            faults.append("spare %s is in use in the base already (%s)" % (name, ", ".join(sorted(used))))
        notes.append("spare %s taken as %s (%s)" % (name, kind, master))

    # spares whose pins changed without a take
    taken = set(counts)
    for (inst, pin) in sorted(set(base_pins) | set(patched_pins)):
        if SPARE.match(inst) and inst not in taken and base_pins.get((inst, pin)) != patched_pins.get((inst, pin)):
            if base["components"].get(inst, ("",))[0] not in TIE_MASTERS:
                faults.append("spare %s has pin %s changed but is not taken" % (inst, pin))

    # open inputs
    for name, (master, _) in sorted(patched["components"].items()):
        for pin in sorted(inputs.get(master, ())):
            if (name, pin) not in patched_pins:
                faults.append("input %s/%s is open" % (name, pin))
        if master not in inputs:
            faults.append("cell %s has master %s, which no LEF defines" % (name, master))

    # nets that the router must take
    changed = sorted(net for net in set(base["nets"]) | set(patched["nets"])
                     if base["nets"].get(net) != patched["nets"].get(net) and net in patched["nets"])
    with open(arguments.nets) as stream:
        listed = {line.strip() for line in stream if line.strip()}
    vias.update(base["vias"])
    allowed = set(arguments.layers)
    for net in changed:
        if net not in listed:
            faults.append("net %s changed its pins but is not on the list to route" % net)
        held = sorted(set(layered(base["wiring"].get(net, ""), vias, metals)) - allowed)
        if held:
            faults.append("net %s is wired on %s in the base, which rerouting it would change" % (net, " ".join(held)))
    for net in sorted(set(base["nets"]) - set(patched["nets"])):
        faults.append("net %s is removed" % net)
    notes += ["net %s changed: %d pins before, %d after" % (net, len(base["nets"].get(net, [])),
              len(patched["nets"][net])) for net in changed]
    figures["spares_taken"] = len(taken)
    figures["nets_changed"] = len(changed)
    return faults, figures, notes


# LAYOUT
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


def check_layout(arguments):
    _, vias, metals = read_lef(arguments.lef)
    base = read_def(arguments.base, True)
    final = read_def(arguments.final, True)
    vias.update(base["vias"])
    vias.update(final["vias"])
    faults, figures = compare_cells(base, final)
    allowed = set(arguments.layers)
    changed_layers = collections.Counter()
    rerouted, notes = [], []
    for net in sorted(set(base["nets"]) | set(final["nets"])):
        if base["wiring"].get(net) == final["wiring"].get(net):
            continue
        before = layered(base["wiring"].get(net, ""), vias, metals)
        after = layered(final["wiring"].get(net, ""), vias, metals)
        layers = sorted(layer for layer in set(before) | set(after) if before.get(layer) != after.get(layer))
        if not layers:
            continue
        rerouted.append(net)
        for layer in layers:
            changed_layers[layer] += 1
        notes.append("net %s rerouted on %s" % (net, " ".join(layers)))
        held = [layer for layer in layers if layer not in allowed]
        if held:
            faults.append("net %s changes the held layers %s" % (net, " ".join(held)))
    for net in sorted(set(base["special"]) | set(final["special"])):
        if base["special"].get(net) != final["special"].get(net):
            faults.append("special net %s differs from the base" % net)
    figures["nets_rerouted"] = len(rerouted)
    notes.append("layers changed: " + (" ".join("%s (%d nets)" % item for item in sorted(changed_layers.items()))
                                        or "none"))
    return faults, figures, notes


# REPORT
parser = argparse.ArgumentParser(description="Checks a metal-only change against its base layout.")
commands = parser.add_subparsers(dest="command", required=True)
patch = commands.add_parser("patch", help="a patched DEF before routing")
patch.add_argument("--base", required=True)
patch.add_argument("--patched", required=True)
patch.add_argument("--record", required=True)
patch.add_argument("--nets", required=True)
patch.add_argument("--layers", nargs="+", required=True, help="layers that the change may alter")
layout = commands.add_parser("layout", help="a routed DEF after the change")
layout.add_argument("--base", required=True)
layout.add_argument("--final", required=True)
layout.add_argument("--layers", nargs="+", required=True, help="layers that the change may alter")
for command in (patch, layout):
    command.add_argument("--lef", nargs="+", required=True)
    command.add_argument("--report", required=True)
arguments = parser.parse_args()

try:
    faults, figures, notes = (check_patch if arguments.command == "patch" else check_layout)(arguments)
except (DefError, OSError, ValueError, IndexError) as error:
    faults, figures, notes = ["cannot check: %s" % error], {}, []

FIGURES = {"patch": ("cells_added", "cells_removed", "cells_resized", "cells_moved", "spares_taken", "nets_changed"),
           "layout": ("cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted")}
name = "eco %s check" % arguments.command
with open(arguments.report, "w") as stream:
    for note in notes:
        stream.write(note + "\n")
    for key in FIGURES[arguments.command]:
        stream.write("%s %d\n" % (key, figures.get(key, 0)))
    for fault in faults:
        stream.write("FAIL %s\n" % fault)
    verdict = "FAIL %s: %d faults" % (name, len(faults)) if faults else "PASS %s" % name
    stream.write(verdict + "\n")
for fault in faults:
    print("FAIL " + fault)
print(verdict)
sys.exit(1 if faults else 0)
