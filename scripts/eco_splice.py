import argparse
import sys

from eco_def import DefError, connections, net_statements, routing_paths, with_wiring


def fail(message):
    print("FAIL eco splice: " + message)
    sys.exit(1)


parser = argparse.ArgumentParser(description="Takes the wiring of the changed nets into the patched DEF.")
parser.add_argument("--def", dest="patched", required=True)
parser.add_argument("--routed", required=True)
parser.add_argument("--trimmed", required=True, help="the DEF that holds the kept nets' paths on held layers")
parser.add_argument("--plan", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

try:
    head, statements, tail = net_statements(arguments.patched)
    routed = dict(net_statements(arguments.routed)[1])
    trimmed = dict(net_statements(arguments.trimmed)[1])
except (DefError, OSError) as error:
    fail(str(error))
names = {name for name, _ in statements}

# PLAN
# A net routed again takes its whole statement from the route. A kept net keeps its patched pins, and takes the
# wiring to its new pins from the route and its base paths from the trimmed DEF, where they stand on a net of their
# own.
replaced = {}
with open(arguments.plan) as stream:
    for line in stream:
        words = line.split()
        if not words:
            continue
        net = words[1]
        if net not in names:
            fail("%s has no net %s" % (arguments.patched, net))
        if net not in routed:
            fail("%s has no net %s" % (arguments.routed, net))
        if words[0] == "route":
            if "+ ROUTED" not in routed[net] and len(connections(routed[net])) > 1:
                fail("net %s has no wiring in %s" % (net, arguments.routed))
            replaced[net] = routed[net]
        elif words[0] == "keep" and words[2] in trimmed:
            patched_text = dict(statements)[net]
            replaced[net] = with_wiring(patched_text, routing_paths(trimmed[words[2]]) + routing_paths(routed[net]))
        else:
            fail("cannot read the plan line '%s'" % line.strip())

with open(arguments.out, "w") as stream:
    stream.writelines(head)
    for name, text in statements:
        if name in replaced:
            if connections(text) != connections(replaced[name]):
                fail("net %s connects other pins in %s than in %s" % (name, arguments.routed, arguments.patched))
            text = replaced[name]
        stream.write(text)
    stream.writelines(tail)
print("eco splice: wiring of %d nets taken from %s" % (len(replaced), arguments.routed))
