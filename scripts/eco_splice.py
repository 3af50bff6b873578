import argparse
import re
import sys


def fail(message):
    print("FAIL eco splice: " + message)
    sys.exit(1)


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
                        fail("%s: cannot read the line '%s' in NETS" % (path, line.strip()))
                    current = [match.group(1), line]
                else:
                    current[1] += line
                if line.rstrip().endswith(";"):
                    statements.append(tuple(current))
                    current = None
                continue
            tail.append(line)
    if part is not tail:
        fail("%s has no complete NETS section" % path)
    return head, statements, tail


def connections(text):
    body = text.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body))


parser = argparse.ArgumentParser(description="Takes the wiring of the changed nets into the patched DEF.")
parser.add_argument("--def", dest="patched", required=True)
parser.add_argument("--routed", required=True)
parser.add_argument("--nets", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

with open(arguments.nets) as stream:
    changed = [line.strip() for line in stream if line.strip()]
head, statements, tail = net_statements(arguments.patched)
routed = dict(net_statements(arguments.routed)[1])
names = {name for name, _ in statements}

# CHANGED NETS
# A net of one pin, such as one that lost its last load, has no wiring.
for name in changed:
    if name not in names:
        fail("%s has no net %s" % (arguments.patched, name))
    if name not in routed:
        fail("%s has no net %s" % (arguments.routed, name))
    if "+ ROUTED" not in routed[name] and len(connections(routed[name])) > 1:
        fail("net %s has no wiring in %s" % (name, arguments.routed))

keys = set(changed)
with open(arguments.out, "w") as stream:
    stream.writelines(head)
    for name, text in statements:
        if name in keys:
            if connections(text) != connections(routed[name]):
                fail("net %s connects other pins in %s than in %s" % (name, arguments.routed, arguments.patched))
            text = routed[name]
        stream.write(text)
    stream.writelines(tail)
print("eco splice: wiring of %d nets taken from %s" % (len(keys), arguments.routed))
