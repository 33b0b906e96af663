#!/usr/bin/env python3
"""Joins the top's SPEF and a hardened block's SPEF into one flat SPEF.

Every net of the block is written once for each instance, renamed under the
instance path. A net that reaches a block port is joined at the block pin
with the top's net on that pin, so that each net across the boundary becomes
one D_NET: the top's part, and the block's part of every instance it
reaches, with the block's port node taken as the top's pin node. The top's
*PORTS and header are kept, and both files must use the same units and
delimiters.

It exits 1 on anything it cannot place: a block pin in the top without a
port net in the block, a block net that would join two top nets, units that
differ, or a line it cannot read.
"""

import argparse
import re
import sys
from collections import defaultdict

SUBNODE_STEP = 1000000


class SpefError(Exception):
    pass


def split_node(token):
    """Splits a node name at its last unescaped delimiter."""
    for index in range(len(token) - 1, 0, -1):
        if token[index] == ":" and token[index - 1] != "\\":
            return token[:index], token[index + 1:]
    return token, None


def plain(name):
    return name.replace("\\", "")


class Spef:
    """One SPEF file: header, name map, ports and the place of every D_NET."""

    def __init__(self, path):
        self.path = path
        self.header = []
        self.names = {}
        self.ports = []
        self.nets = {}
        self.port_nets = {}
        self.instance_pins = defaultdict(list)
        self.scan()

    def scan(self):
        section = "header"
        net = None
        with open(self.path) as spef:
            for number, line in enumerate(spef, 1):
                words = line.split()
                if not words:
                    continue
                keyword = words[0]
                if keyword == "*NAME_MAP":
                    section = "map"
                elif keyword == "*PORTS":
                    section = "ports"
                elif keyword == "*D_NET":
                    if len(words) != 3:
                        raise SpefError(f"{self.path}:{number}: unread D_NET line")
                    section = "conn"
                    net = words[1]
                    self.nets[net] = {"cap": words[2], "conn": []}
                elif keyword == "*END":
                    section = "between"
                    net = None
                elif section == "header":
                    self.header.append(line.rstrip("\n"))
                elif section == "map":
                    if len(words) != 2 or not keyword.startswith("*"):
                        raise SpefError(f"{self.path}:{number}: unread name map line")
                    self.names[keyword] = words[1]
                elif section == "ports":
                    self.ports.append(line.rstrip("\n"))
                elif section == "conn":
                    if keyword in ("*CAP", "*RES", "*INDUC"):
                        section = "body"
                    elif keyword == "*CONN":
                        pass
                    elif keyword in ("*P", "*I"):
                        self.nets[net]["conn"].append(words)
                        if keyword == "*P":
                            self.port_nets.setdefault(plain(self.name(words[1])), []).append(net)
                        else:
                            owner, pin = split_node(words[1])
                            self.instance_pins[self.name(owner)].append((plain(pin), net))
                    elif keyword.startswith("*"):
                        raise SpefError(f"{self.path}:{number}: unread connection line")
        self.units = [line for line in self.header
                      if line.split()[0] in ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT",
                                             "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER")]
        if not self.nets:
            raise SpefError(f"{self.path}: no D_NET")

    def name(self, token):
        return self.names.get(token, token)

    def bodies(self):
        """Yields each D_NET's name with the lines of its body."""
        net = None
        body = []
        inside = False
        with open(self.path) as spef:
            for line in spef:
                if line.startswith("*D_NET"):
                    words = line.split()
                    net = words[1]
                    body = []
                    inside = True
                elif line.startswith("*END") and inside:
                    yield net, body
                    inside = False
                elif inside:
                    body.append(line)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True, help="the top's SPEF")
    parser.add_argument("--block", required=True, help="the hardened block's SPEF")
    parser.add_argument("--instances", required=True, nargs="+",
                        help="instances of the block in the top, such as u_lane0")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    try:
        top = Spef(arguments.top)
        block = Spef(arguments.block)
    except (OSError, SpefError, ValueError) as error:
        print(f"join_spef: {error}", file=sys.stderr)
        return 1
    if top.units != block.units:
        print(f"join_spef: units or delimiters differ: {top.units} against {block.units}",
              file=sys.stderr)
        return 1

    # name map
    # Top tokens keep their numbers. Each instance's copy of the block's map
    # follows, its names under the instance path.
    def number(token):
        return int(token[1:]) if re.fullmatch(r"\*\d+", token) else 0
    top_last = max([number(token) for token in top.names] + [0])
    block_last = max([number(token) for token in block.names] + [0])
    reverse = {name: token for token, name in top.names.items()}
    instance_token = {instance: reverse.get(instance, instance) for instance in arguments.instances}
    for instance in arguments.instances:
        if instance not in top.instance_pins:
            print(f"join_spef: no top net reaches a pin of {instance}", file=sys.stderr)
            return 1

    def block_prefix(index, token):
        if re.fullmatch(r"\*\d+", token):
            return f"*{top_last + index * block_last + int(token[1:])}"
        return f"{arguments.instances[index]}/{token}"

    # joined nets
    # Each top net on a block pin takes the block's port net of that pin in
    # that instance, and a block net on two ports joins two top nets.
    parent = {}

    def find(key):
        while parent.setdefault(key, key) != key:
            parent[key] = parent[parent[key]]
            key = parent[key]
        return key

    def union(first, second):
        parent[find(first)] = find(second)

    problems = []
    for index, instance in enumerate(arguments.instances):
        for pin, net in top.instance_pins[instance]:
            port_nets = block.port_nets.get(pin)
            if not port_nets:
                problems.append(f"{instance}:{pin} on top net {top.name(net)} has no port net in the block")
                continue
            for port_net in port_nets:
                union(("top", net), ("block", index, port_net))
    if problems:
        for problem in problems[:20]:
            print(f"join_spef: {problem}", file=sys.stderr)
        print(f"join_spef: {len(problems)} boundary nets could not be joined", file=sys.stderr)
        return 1

    groups = defaultdict(list)
    for key in list(parent):
        groups[find(key)].append(key)
    # the D_NET of a group takes the top net's name, the block's parts follow
    # it with their subnodes moved up by a step each
    group_of = {}
    for members in groups.values():
        members.sort(key=lambda key: (key[0] != "top", key[1:]))
        tops = [key for key in members if key[0] == "top"]
        if len(tops) > 1:
            names = ", ".join(top.name(key[1]) for key in tops)
            print(f"join_spef: one block net joins the top nets {names}", file=sys.stderr)
            return 1
        for offset, key in enumerate(members):
            group_of[key] = (members, offset * SUBNODE_STEP)

    def token_of(key):
        if key[0] == "top":
            return key[1]
        return block_prefix(key[1], key[2])

    # node names
    def top_node(token):
        owner, tail = split_node(token)
        if tail is not None and tail.isdigit() and ("top", owner) in group_of:
            members, offset = group_of[("top", owner)]
            return f"{token_of(members[0])}:{int(tail) + offset}"
        return token

    def block_node(index, token):
        owner, tail = split_node(token)
        if tail is None:
            # a port of the block is the instance's pin in the top
            return f"{instance_token[arguments.instances[index]]}:{block.name(owner)}"
        if tail.isdigit() and ("block", index, owner) in group_of:
            members, offset = group_of[("block", index, owner)]
            return f"{token_of(members[0])}:{int(tail) + offset}"
        return f"{block_prefix(index, owner)}:{tail}"

    def rewrite(lines, node):
        out = {"*CAP": [], "*RES": [], "*INDUC": []}
        section = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] in out:
                section = words[0]
                continue
            if words[0] in ("*CONN", "*P", "*I") or section is None:
                continue
            if section == "*CAP" and len(words) in (3, 4):
                out[section].append(" ".join(node(word) for word in words[1:-1]) + " " + words[-1])
            elif section in ("*RES", "*INDUC") and len(words) == 4:
                out[section].append(f"{node(words[1])} {node(words[2])} {words[3]}")
            else:
                raise SpefError(f"unread line in a D_NET: {line.strip()}")
        return out

    def connections(words_list, node, keep):
        lines = []
        for words in words_list:
            if not keep(words):
                continue
            lines.append(" ".join([words[0], node(words[1])] + words[2:]))
        return lines

    def write_net(output, name, total, conn, parts):
        output.write(f"*D_NET {name} {total}\n*CONN\n")
        for line in conn:
            output.write(line + "\n")
        for section in ("*CAP", "*RES", "*INDUC"):
            lines = [line for part in parts for line in part[section]]
            if lines:
                output.write(section + "\n")
                for count, line in enumerate(lines, 1):
                    output.write(f"{count} {line}\n")
        output.write("*END\n\n")

    block_instances = set(instance_token.values())

    def top_keep(words):
        return words[0] == "*P" or split_node(words[1])[0] not in block_instances

    pending = defaultdict(dict)
    counts = defaultdict(int)
    try:
        with open(arguments.output, "w") as output:
            for line in top.header:
                output.write(line + "\n")
            output.write("\n*NAME_MAP\n")
            for token, name in top.names.items():
                output.write(f"{token} {name}\n")
            for index, instance in enumerate(arguments.instances):
                for token, name in block.names.items():
                    output.write(f"{block_prefix(index, token)} {instance}/{name}\n")
            output.write("\n*PORTS\n")
            for line in top.ports:
                output.write(line + "\n")
            output.write("\n")

            for net, body in top.bodies():
                parts = rewrite(body, top_node)
                conn = connections(top.nets[net]["conn"], top_node, top_keep)
                if ("top", net) in group_of:
                    pending[find(("top", net))][("top", net)] = (top.nets[net]["cap"], conn, parts)
                else:
                    write_net(output, net, top.nets[net]["cap"], conn, [parts])
                    counts["top"] += 1

            for index in range(len(arguments.instances)):
                for net, body in block.bodies():
                    node = lambda token, index=index: block_node(index, token)
                    parts = rewrite(body, node)
                    conn = connections(block.nets[net]["conn"], node, lambda words: words[0] == "*I")
                    key = ("block", index, net)
                    if key in group_of:
                        pending[find(key)][key] = (block.nets[net]["cap"], conn, parts)
                    else:
                        write_net(output, block_prefix(index, net), block.nets[net]["cap"], conn, [parts])
                        counts["block"] += 1

            for root, found in pending.items():
                members = group_of[root][0]
                missing = [key for key in members if key not in found]
                if missing:
                    raise SpefError(f"no D_NET for part {missing[0]} of a joined net")
                total = f"{sum(float(found[key][0]) for key in members):.6g}"
                conn = [line for key in members for line in found[key][1]]
                write_net(output, token_of(members[0]), total, conn, [found[key][2] for key in members])
                counts["joined"] += 1
    except (OSError, SpefError) as error:
        print(f"join_spef: {error}", file=sys.stderr)
        return 1

    print(f"join_spef: {counts['top']} top nets, {counts['block']} block nets in "
          f"{len(arguments.instances)} instances, {counts['joined']} nets joined at the block pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
