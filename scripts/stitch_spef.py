#!/usr/bin/env python3
# ==========================================================================
# stitch_spef.py  Crossing nets of the top joined with the partitions
# ==========================================================================

# The top's SPEF ends each crossing net at a partition pin, and the
# partition's SPEF starts the same wire at its port. Read side by side,
# OpenSTA keeps one half of each such net, so every driver of a crossing net
# counts as partly annotated and its far loads see no wire. This script
# writes one net for each crossing net of the flat design: both halves, the
# partition pin and the port merged into one node, under the name of the
# net of its driver. Coupling capacitance goes to ground, as OpenSTA's
# reader would take it.
#
# usage: stitch_spef.py TOP_SPEF PARTITION_SPEF OUTPUT

import re
import sys


def fail(text):
    sys.stderr.write(f"stitch_spef: {text}\n")
    sys.exit(1)


# --------------------------------------------------------------------------
# Reader
# --------------------------------------------------------------------------

UNITS = ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER")


class Spef:
    def __init__(self, path):
        self.path = path
        self.names = {}
        self.units = {}
        self.nets = []
        section = None
        net = None
        try:
            stream = open(path)
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        with stream:
            for number, line in enumerate(stream, 1):
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key in UNITS:
                    self.units[key] = " ".join(words[1:])
                elif key == "*NAME_MAP":
                    section = "names"
                elif key == "*PORTS":
                    section = "ports"
                elif key == "*D_NET":
                    net = {"id": words[1], "conn": [], "cap": [], "res": []}
                    section = None
                elif key in ("*CONN", "*CAP", "*RES") and net is not None:
                    section = key[1:].lower()
                elif key == "*END":
                    if net is None:
                        fail(f"{path}:{number}: *END outside a net")
                    self.nets.append(net)
                    net = None
                    section = None
                elif section == "names" and key.startswith("*"):
                    self.names[key] = words[1]
                elif section == "conn":
                    net["conn"].append(words)
                elif section in ("cap", "res"):
                    net[section].append(words)
        if net is not None:
            fail(f"{path}: the last net has no *END")
        if not self.nets:
            fail(f"{path}: no nets")

    def name(self, token):
        """A token's name with the name map applied, instance or net part"""
        if token.startswith("*"):
            if token not in self.names:
                fail(f"{self.path}: {token} is not in the name map")
            return self.names[token]
        return token

    def split(self, node):
        """Node as (owner, suffix): instance and pin, net and index, or port"""
        owner, _, suffix = node.partition(":")
        return self.name(owner), suffix


# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------

if len(sys.argv) != 4:
    fail("usage: stitch_spef.py TOP_SPEF PARTITION_SPEF OUTPUT")
top = Spef(sys.argv[1])
part = Spef(sys.argv[2])
for key in UNITS:
    if top.units.get(key) != part.units.get(key):
        fail(f"{key} differs: '{top.units.get(key)}' against '{part.units.get(key)}'")
if top.units.get("*DIVIDER") != "/" or top.units.get("*DELIMITER") != ":":
    fail("the SPEF does not use / and : as divider and delimiter")

# The partition's nets by the port that they reach
port_nets = {}
for net in part.nets:
    for words in net["conn"]:
        if words[0] == "*P":
            port_nets[words[1]] = net

# --------------------------------------------------------------------------
# Merge
# --------------------------------------------------------------------------


def is_partition(words):
    return words[0] == "*I" and "*D" in words and words[words.index("*D") + 1] == "ilv_channel"


output = []
crossing = 0
missing = []
for net in top.nets:
    joints = [words for words in net["conn"] if is_partition(words)]
    if not joints:
        continue
    crossing += 1
    top_name = top.name(net["id"])

    # Partition halves. OpenSTA looks up a driver's wire on the top-level
    # net that the driver reaches, so the joined net keeps the top's name
    # whichever side drives it.
    halves = []
    for words in joints:
        instance, port = top.split(words[1])
        inner = port_nets.get(port)
        if inner is None:
            missing.append(f"{instance}/{port}")
            continue
        halves.append((instance, port, inner))
    key = top_name

    index = [0]
    renamed = {}

    def internal(label):
        if label not in renamed:
            index[0] += 1
            renamed[label] = f"{key}:{index[0]}"
        return renamed[label]

    joint_nodes = {}
    for instance, port, inner in halves:
        joint_nodes[(instance, port)] = internal(("joint", instance, port))

    # A node of the top's half, and of a partition's half
    def top_node(token):
        owner, suffix = top.split(token)
        if not suffix:
            return owner
        if token.split(":")[0] == net["id"]:
            return internal(("top", suffix))
        if (owner, suffix) in joint_nodes:
            return joint_nodes[(owner, suffix)]
        return f"{owner}:{suffix}"

    def part_node(instance, inner, port, token):
        owner, suffix = part.split(token)
        if not suffix:
            if owner == port:
                return joint_nodes[(instance, port)]
            fail(f"{part.path}: net {part.name(inner['id'])} names port {owner}")
        if token.split(":")[0] == inner["id"]:
            return internal((instance, "net", suffix))
        return f"{instance}/{owner}:{suffix}"

    connections = []
    for words in net["conn"]:
        if is_partition(words):
            continue
        entry = [words[0], top_node(words[1])] + words[2:]
        connections.append(entry)
    caps = []
    resistors = []

    # A coupling entry names its own node first; the other node is left out
    def take(entries, convert, own):
        for words in entries:
            if len(words) == 3:
                caps.append((convert(words[1]), float(words[2])))
            elif len(words) == 4:
                node = words[1] if own(words[1]) or not own(words[2]) else words[2]
                caps.append((convert(node), float(words[3])))
            else:
                fail(f"unparsed capacitance line: {' '.join(words)}")

    top_tokens = {words[1] for words in net["conn"]}

    def top_own(token):
        return token.split(":")[0] == net["id"] or token in top_tokens

    take(net["cap"], top_node, top_own)
    for words in net["res"]:
        resistors.append((top_node(words[1]), top_node(words[2]), words[3]))

    for instance, port, inner in halves:
        inner_tokens = {words[1] for words in inner["conn"]}

        def convert(token, instance=instance, inner=inner, port=port):
            return part_node(instance, inner, port, token)

        def own(token, inner=inner, inner_tokens=inner_tokens):
            return token.split(":")[0] == inner["id"] or token in inner_tokens

        for words in inner["conn"]:
            if words[0] == "*P":
                continue
            connections.append([words[0], convert(words[1])] + words[2:])
        take(inner["cap"], convert, own)
        for words in inner["res"]:
            resistors.append((convert(words[1]), convert(words[2]), words[3]))

    total = sum(value for _, value in caps)
    output.append(f"*D_NET {key} {total:.6g}")
    output.append("*CONN")
    output.extend(" ".join(entry) for entry in connections)
    output.append("*CAP")
    output.extend(f"{number} {node} {value:.6g}" for number, (node, value) in enumerate(caps, 1))
    output.append("*RES")
    output.extend(f"{number} {first} {second} {value}" for number, (first, second, value) in enumerate(resistors, 1))
    output.append("*END")
    output.append("")

if missing:
    fail(f"{len(missing)} partition pins have no net in {part.path}, first {missing[0]}")
if crossing == 0:
    fail(f"{top.path} has no net that reaches an ilv_channel pin")

# --------------------------------------------------------------------------
# Output
# --------------------------------------------------------------------------

header = ['*SPEF "ieee 1481-1999"', '*DESIGN "ilv_top"', '*DATE "-"', '*VENDOR "-"',
          '*PROGRAM "stitch_spef.py"', '*VERSION "1"', '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"']
header += [f"{key} {top.units[key]}" for key in ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER",
                                                  "*T_UNIT", "*C_UNIT", "*R_UNIT")]
header.append("*L_UNIT 1 HENRY")
with open(sys.argv[3], "w") as stream:
    stream.write("\n".join(header) + "\n\n" + "\n".join(output))
print(f"stitch_spef: {crossing} crossing nets written to {sys.argv[3]}")
