#!/usr/bin/env python3
# ============================================================================
# flat_timing.py         join partition port nets to the top's SPEF
# ============================================================================

# OpenSTA keeps one RC network a net, found from the driver's own
# hierarchical net, so a net that crosses a partition pin loses the segment
# on the far side of the pin when each level's SPEF is read as it is. This
# script moves each partition port net into the top net that it continues,
# with the partition's names made full, and writes the rest of the partition
# SPEF apart, to be read once an instance with read_spef -path.

import re
import sys


def read_spef(path):
    with open(path) as spef:
        text = spef.read()
    head, _, body = text.partition("\n*D_NET ")
    names = {}
    in_map = False
    for line in head.splitlines():
        if line.startswith("*NAME_MAP"):
            in_map = True
        elif line.startswith("*"):
            if in_map and re.match(r"\*\d+ ", line):
                index, name = line.split(None, 1)
                names[index] = name.strip()
            else:
                in_map = False
    blocks = ["*D_NET " + block for block in body.split("\n*D_NET ")] if body else []
    internal = 0
    for i, block in enumerate(blocks):
        blocks[i], count = internalize(block)
        internal += count
    print(f"flat_timing: {path}: {internal} pins of {', '.join(PHYSICAL)} made internal nodes")
    return head, names, blocks


# Cells that the flow's Verilog leaves out but its SPEF keeps as pins of a
# net: the antenna diodes. A pin of a missing instance breaks the net's RC
# network where the router's wire passes through it, and OpenSTA then leaves
# the loads beyond it without wire (a partially annotated driver): on
# R18b's top 239 drivers, among them the ECO's buffer at u_chan0's word_i[6]
# output, whose register in g_port[0] read 0.00 ns of wire instead of
# 0.245 ns. Such a pin becomes an internal node of its net.
PHYSICAL = ("sg13g2_antennanp",)


def internalize(block):
    """Turn the pins of PHYSICAL cells in one *D_NET block into internal nodes."""
    lines = block.split("\n")
    net = lines[0].split()[1]
    pins = []
    kept = []
    for line in lines:
        fields = line.split()
        if len(fields) >= 5 and fields[0] == "*I" and fields[3] == "*D" and fields[4] in PHYSICAL:
            pins.append(fields[1])
        else:
            kept.append(line)
    if not pins:
        return block, 0
    numbers = [int(m) for m in re.findall(re.escape(net) + r":(\d+)\b", block)]
    start = max(numbers, default=0) + 1
    rename = {pin: f"{net}:{start + k}" for k, pin in enumerate(pins)}
    out = []
    for line in kept:
        fields = line.split(" ")
        out.append(" ".join(rename.get(field, field) for field in fields))
    return "\n".join(out), len(pins)


def unit(head, key):
    scale = {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6, "PF": 1e-12, "FF": 1e-15, "NF": 1e-9}
    value, name = re.search(rf"^\*{key} (\S+) (\S+)", head, re.M).groups()
    return float(value) * scale[name.upper()]


def sections(block):
    parts = {"head": [], "*CONN": [], "*CAP": [], "*RES": []}
    current = "head"
    for line in block.splitlines():
        word = line.strip()
        if word in ("*CONN", "*CAP", "*RES"):
            current = word
        elif word == "*END" or not word:
            continue
        else:
            parts[current].append(line)
    return parts


def resolve(name, names):
    return names.get(name, name)


def main():
    top_path, channel_path, instances, stitched_path, core_path = sys.argv[1:6]
    instances = instances.split(",")

    channel_head, channel_names, channel_blocks = read_spef(channel_path)
    port_nets = {}
    with open(core_path, "w") as core:
        core.write(channel_head)
        for block in channel_blocks:
            parts = sections(block)
            ports = [line.split()[1] for line in parts["*CONN"] if line.startswith("*P ")]
            if len(ports) == 1:
                port_nets[resolve(ports[0], channel_names)] = (ports[0], parts)
            else:
                core.write("\n" + block.rstrip("\n") + "\n")

    # The partition netlist is one module, so a divider in its names is part
    # of the name and must stay escaped below the instance.
    def flat_name(name):
        return re.sub(r"(?<!\\)/", r"\\/", resolve(name, channel_names))

    # The port net's own internal nodes become nodes of the top net that it
    # joins, numbered on from the top net's own. Named under the partition's
    # net instead (u_chan2/acc_q[12]:12), OpenSTA took their grounded
    # capacitances but dropped every coupling capacitance between them and
    # another net, since neither node was then the D_NET's own: 0.065 of
    # 0.141 pF on u_chan2's acc_q[12] output in R18b, whose buffer then
    # drove 0.079 pF instead of the 0.148 pF that sign-off and the partition
    # read, 0.08 ns early at the fast corner.
    def full_node(node, instance, port, own=None):
        if node == port[0]:
            return f"{instance}:{port[1]}"
        if ":" in node:
            owner, _, pin = node.rpartition(":")
            if own is not None and resolve(owner, channel_names) == own[0] and pin.isdigit():
                return f"{own[1]}:{own[2] + int(pin)}"
            return f"{instance}/{flat_name(owner)}:{pin}"
        if resolve(node, channel_names) in port_nets:
            return f"{instance}:{resolve(node, channel_names)}"
        return f"{instance}/{flat_name(node)}"

    top_head, top_names, top_blocks = read_spef(top_path)
    resistance = unit(channel_head, "R_UNIT") / unit(top_head, "R_UNIT")
    capacitance = unit(channel_head, "C_UNIT") / unit(top_head, "C_UNIT")

    def scaled(value, factor):
        return f"{float(value) * factor:.6g}"
    joined = 0
    with open(stitched_path, "w") as stitched:
        stitched.write(top_head)
        for block in top_blocks:
            parts = sections(block)
            segments = []
            for line in parts["*CONN"]:
                fields = line.split()
                if fields[0] != "*I":
                    continue
                owner, _, pin = fields[1].rpartition(":")
                instance = resolve(owner, top_names)
                if instance in instances and pin in port_nets:
                    segments.append((instance, pin))
            if not segments:
                stitched.write("\n" + block.rstrip("\n") + "\n")
                continue

            head = parts["head"][0].split()
            total = float(head[2])
            connections = list(parts["*CONN"])
            capacitors = [line.split()[1:] for line in parts["*CAP"]]
            resistors = [line.split()[1:] for line in parts["*RES"]]
            numbers = [int(n) for n in re.findall(re.escape(head[1]) + r":(\d+)\b", block)]
            base = max(numbers, default=0) + 1
            for instance, pin in segments:
                name, channel = port_nets[pin]
                port = (name, pin)
                net = resolve(channel["head"][0].split()[1], channel_names)
                own = (net, head[1], base)
                base += 1 + max((int(n) for n in re.findall(r":(\d+)\b", "\n".join(channel["*CAP"] + channel["*RES"]))), default=0)
                total += float(channel["head"][0].split()[2]) * capacitance
                for line in channel["*CONN"]:
                    fields = line.split()
                    if fields[0] == "*I":
                        fields[1] = full_node(fields[1], instance, port, own)
                        connections.append(" ".join(fields))
                for line in channel["*CAP"]:
                    fields = line.split()[1:]
                    capacitors.append([full_node(node, instance, port, own) for node in fields[:-1]] + [scaled(fields[-1], capacitance)])
                for line in channel["*RES"]:
                    fields = line.split()[1:]
                    resistors.append([full_node(node, instance, port, own) for node in fields[:-1]] + [scaled(fields[-1], resistance)])
                joined += 1

            stitched.write(f"\n*D_NET {head[1]} {total:.6g}\n*CONN\n")
            stitched.write("\n".join(connections) + "\n*CAP\n")
            stitched.write("\n".join(f"{i} {' '.join(f)}" for i, f in enumerate(capacitors, 1)) + "\n*RES\n")
            stitched.write("\n".join(f"{i} {' '.join(f)}" for i, f in enumerate(resistors, 1)) + "\n*END\n")

    print(f"flat_timing: {len(port_nets)} partition port nets, {joined} joined to top nets")
    expected = len(port_nets) * len(instances)
    if joined < expected:
        print(f"flat_timing: {expected - joined} port net segments found no top net")


if __name__ == "__main__":
    main()
