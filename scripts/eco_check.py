import argparse
import collections
import re
import sys

from eco_def import DefError, layered, read_def, read_lef

SPARE = re.compile(r"^spare_g\d+_")
TIE_MASTERS = {"sg13g2_tielo", "sg13g2_tiehi"}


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
    inputs = read_lef(arguments.lef)["inputs"]
    base = read_def(arguments.base, False)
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
    for net in changed:
        if net not in listed:
            faults.append("net %s changed its pins but is not on the list to route" % net)
    for net in sorted(set(base["nets"]) - set(patched["nets"])):
        faults.append("net %s is removed" % net)
    notes += ["net %s changed: %d pins before, %d after" % (net, len(base["nets"].get(net, [])),
              len(patched["nets"][net])) for net in changed]
    figures["spares_taken"] = len(taken)
    figures["nets_changed"] = len(changed)
    return faults, figures, notes


# LAYOUT
def check_layout(arguments):
    lef = read_lef(arguments.lef)
    vias, metals = lef["vias"], lef["metals"]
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
