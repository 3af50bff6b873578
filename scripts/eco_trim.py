import argparse
import sys

from eco_def import (DefError, element_shapes, layered, net_statements, path_elements, pin_shapes, read_def, read_lef,
                     routing_paths, touches, with_wiring)

parser = argparse.ArgumentParser(description="Plans the route of the changed nets and trims the wiring of those that "
                                 "keep it.")
parser.add_argument("--base", required=True)
parser.add_argument("--patched", required=True)
parser.add_argument("--nets", required=True)
parser.add_argument("--layers", nargs="+", required=True, help="layers that the change may alter")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--plan", required=True)
arguments = parser.parse_args()


# A net that the base wires on the change's layers alone is routed again whole. A net that reaches a held layer keeps
# its base wiring, less the paths that touch a pin it lost, and the router joins its pins again on the change's layers.
# Its paths on held layers go to a net of their own, without pins, which the route holds as that net's special wires.
# The trimmed wiring may leave a dead end where a lost pin was, and a pin that the held layers joined before may be
# joined again below them.
def plan_net(net):
    wiring = patched["wiring"].get(net, "")
    if not wiring or set(layered(wiring, vias, metals)) <= allowed:
        return "route %s" % net, 0
    before, after = set(base["nets"][net]), set(patched["nets"][net])
    lost = sorted(before - after)
    for inst, pin in lost:
        if inst == "PIN":
            raise DefError("net %s loses its port %s, which only a full route can take" % (net, pin))
    lost_shapes = [shape for inst, pin in lost for shape in pin_shapes(base, lef, inst, pin)]
    kept, held, removed = [], [], 0
    for path in routing_paths("+ ROUTED " + wiring):
        elements = path_elements(path, vias, metals)
        shapes = [shape for element in elements for shape in element_shapes(element[1], lef, units)]
        if any(layer == pin_layer and touches(box, pin_box) for layer, box in shapes for pin_layer, pin_box in lost_shapes):
            if not {layer for layers, _ in elements for layer in layers} <= allowed:
                raise DefError("net %s reaches a pin that it loses on a held layer: %s" % (net, path))
            removed += 1
        elif {layer for layers, _ in elements for layer in layers} <= allowed:
            kept.append(path)
        else:
            held.append(path)
    hold = "eco_hold_%d" % (len(holds) + 1)
    trimmed[net] = kept
    holds[hold] = held
    return "keep %s %s" % (net, hold), removed


try:
    lef = read_lef(arguments.lef)
    base = read_def(arguments.base, True)
    patched = read_def(arguments.patched, True)
    vias, metals, units = lef["vias"], lef["metals"], patched["units"]
    allowed = set(arguments.layers)
    with open(arguments.nets) as stream:
        changed = [line.strip() for line in stream if line.strip()]
    trimmed, holds, plan = {}, {}, []
    for net in changed:
        line, removed = plan_net(net)
        plan.append(line)
        print("eco trim: %s%s" % (line, ", %d paths off lost pins" % removed if removed else ""))
    head, statements, tail = net_statements(arguments.patched)
except (DefError, OSError, KeyError, ValueError) as error:
    print("FAIL eco trim: %s" % error)
    sys.exit(1)

with open(arguments.plan, "w") as stream:
    stream.write("\n".join(plan) + "\n")
with open(arguments.out, "w") as stream:
    for line in head:
        if line.startswith("NETS "):
            line = "NETS %d ;\n" % (len(statements) + len(holds))
        stream.write(line)
    for name, text in statements:
        stream.write(with_wiring(text, trimmed[name]) if name in trimmed else text)
    for name, paths in holds.items():
        stream.write(with_wiring("    - %s ;" % name, paths))
    stream.writelines(tail)
