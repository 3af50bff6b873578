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
# its base wiring, less the paths that touch a pin it lost, and the router joins the pins it gains on the change's
# layers. Its kept paths go to a net of their own, without pins, which the route holds as that net's special wires:
# the router neither moves them nor joins to them, and kept wiring given to it as the net's own was torn up, which
# left the held vias with bare landings. The trimmed wiring may leave a dead end where a lost pin was.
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
    trimmed[net] = []
    holds[hold] = held + kept
    return " ".join(["keep", net, hold] + route_pins(net, before, after, held + kept)), removed


# The pins that a kept net gains are routed to an anchor on its base wiring: a short piece of a straight Metal2 or
# Metal3 wire nearest to them, clear of the wire's ends where its vias stand. The route joins the anchor as a pin, so
# the new wiring stays short and meets the old wiring along a wire, not at a via or a cell pin.
ANCHOR_LAYERS = ("Metal2", "Metal3")
ANCHOR_CLEARANCE = 1.0   # um from either end of the wire
ANCHOR_LENGTH = 0.4      # um


def route_pins(net, before, after, paths):
    gained = sorted(after - before)
    if not gained:
        return []
    if any(inst == "PIN" for inst, _ in gained):
        raise DefError("net %s gains a port, which only a full route can take" % net)
    centres = [centre(patched, inst, pin) for inst, pin in gained]
    x = sum(point[0] for point in centres) / len(centres)
    y = sum(point[1] for point in centres) / len(centres)
    clearance, length = ANCHOR_CLEARANCE * units, ANCHOR_LENGTH * units
    best = None
    for path in paths:
        for _, element in path_elements(path, vias, metals):
            if element[0] != "wire" or element[1] not in ANCHOR_LAYERS:
                continue
            layer, start, end = element[1:]
            axis = 0 if start[1] == end[1] else 1
            low, high = start[axis] + clearance, end[axis] - clearance - length
            if high < low:
                continue
            target = (x, y)[axis] - length / 2
            position = int(min(max(target, low), high))
            point = [start[0], start[1]]
            point[axis] = position + length / 2
            distance = abs(point[0] - x) + abs(point[1] - y)
            if best is None or distance < best[0]:
                half = lef["widths"][layer] * units / 2
                box = [start[0] - half, start[1] - half, start[0] + half, start[1] + half]
                box[axis], box[axis + 2] = position, position + length
                best = (distance, layer, [int(value) for value in box])
    if best is None:
        raise DefError("net %s has no straight Metal2 or Metal3 wire to join its new pins to" % net)
    _, layer, box = best
    return ["anchor:%s:%s" % (layer, ",".join(str(value) for value in box))] + ["%s/%s" % pin for pin in gained]


def centre(design, inst, pin):
    _, box = pin_shapes(design, lef, inst, pin)[0]
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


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
