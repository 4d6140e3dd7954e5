#!/usr/bin/env python3
"""Joins the parasitics of nets that cross a partition's edge into one network, for flat timing.

Each level's SPEF holds only its own part of a net that crosses a partition's edge. The flat timer looks for the
parasitics of such a net on the top's part and finds no driver there when the driver sits in a partition, so it
times the whole net as pin loads alone: a lane's output register then drives no wire at all, and hold reads too
pessimistic and setup too optimistic. This script writes a copy of the top's SPEF in which each such net also
holds the resistors, capacitors and pins of its parts inside the partitions, under their hierarchical names, and
one copy of each partition's SPEF for each of its instances without those parts.

Coupling capacitance of the partitions' parts is grounded at its own node, as the timer does by default. A
partition net that joins two of the partition's ports is left as it was, and counted.

It fails on a line that it can't read or on a partition pin in the top whose port has no net in its partition.
"""
import argparse
import collections
import os
import sys


class SpefError(Exception):
    pass


def read_spef(path, keep):
    """Name map and nets. keep(net) says whether a net's cap and res lines are kept in memory."""
    names = {}
    nets = []
    section = None
    net = None
    units = {}
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*NAME_MAP":
                section = "map"
                continue
            if key in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                section = "ports"
                continue
            if key == "*D_NET":
                if len(words) != 3:
                    raise SpefError(f"{path}:{number}: unread net header: {line.strip()}")
                net = {"token": words[1], "total": float(words[2]), "conn": [], "cap": [], "res": []}
                nets.append(net)
                section = "net"
                continue
            if key in ("*CONN", "*CAP", "*RES", "*INDUC"):
                if net is None:
                    raise SpefError(f"{path}:{number}: {key} outside a net")
                section = key
                continue
            if key == "*END":
                if net is not None and not keep(net):
                    net["cap"] = net["res"] = None
                net = None
                section = None
                continue
            if key in ("*C_UNIT", "*T_UNIT", "*R_UNIT", "*L_UNIT"):
                units[key] = " ".join(words[1:])
                continue
            if section == "map":
                if len(words) != 2 or not key.startswith("*"):
                    raise SpefError(f"{path}:{number}: unread name map line: {line.strip()}")
                names[key] = words[1]
            elif section == "*CONN":
                if key not in ("*P", "*I") or len(words) < 3 or words[2] not in ("I", "O", "B"):
                    raise SpefError(f"{path}:{number}: unread connection: {line.strip()}")
                cell = words[words.index("*D") + 1] if "*D" in words else None
                net["conn"].append((key, words[1], words[2], cell))
            elif section == "*CAP":
                if len(words) not in (3, 4):
                    raise SpefError(f"{path}:{number}: unread capacitor: {line.strip()}")
                net["cap"].append(words[1:])
            elif section == "*RES":
                if len(words) != 4:
                    raise SpefError(f"{path}:{number}: unread resistor: {line.strip()}")
                net["res"].append(words[1:])
            elif section in ("*INDUC", "ports"):
                continue
            elif key.startswith("*") and section is None:
                continue
            else:
                raise SpefError(f"{path}:{number}: unread line: {line.strip()}")
    if units.get("*C_UNIT") != "1 PF" or units.get("*R_UNIT") != "1 OHM":
        raise SpefError(f"{path}: units {units}, expected 1 PF and 1 OHM")
    return names, nets


def plain(name):
    return name.replace("\\", "")


class Part:
    """One partition net, renamed into the top net that it joins."""

    def __init__(self, instance, names, net, top_net, joint, first_index):
        self.instance = instance
        self.names = names
        self.net = net
        self.top_net = top_net
        self.joint = joint
        self.index = {}
        self.next_index = first_index

    def node(self, token):
        if ":" not in token:
            return self.joint
        owner, _, suffix = token.rpartition(":")
        if owner == self.net["token"]:
            if token not in self.index:
                self.index[token] = f"{self.top_net}:{self.next_index}"
                self.next_index += 1
            return self.index[token]
        return f"{self.instance}/{self.names.get(owner, owner)}:{suffix}"

    def lines(self):
        local = set()
        for first, second, _ in self.net["res"]:
            local.update((first, second))
        for entry in self.net["cap"]:
            if len(entry) == 2:
                local.add(entry[0])
        conn = []
        for kind, token, direction, cell in self.net["conn"]:
            if kind == "*I":
                conn.append(f"*I {self.node(token)} {direction}" + (f" *D {cell}" if cell else ""))
        caps = []
        for entry in self.net["cap"]:
            if len(entry) == 2:
                caps.append((self.node(entry[0]), entry[1]))
            else:
                mine = entry[0] if entry[0] in local or len(local) == 0 else entry[1]
                caps.append((self.node(mine), entry[2]))
        res = [(self.node(first), self.node(second), value) for first, second, value in self.net["res"]]
        return conn, caps, res


def extend(block, parts):
    """A top net's lines with its partition parts added."""
    conn, caps, res = [], [], []
    for part in parts:
        part_conn, part_caps, part_res = part.lines()
        conn += part_conn
        caps += part_caps
        res += part_res
    sections = collections.OrderedDict((name, []) for name in ("*CONN", "*CAP", "*RES"))
    words = block[0].split()
    total = float(words[2]) + sum(part.net["total"] for part in parts)
    current = None
    for line in block[1:]:
        key = line.split()[0] if line.strip() else ""
        if key in sections:
            current = key
        elif key == "*END":
            current = None
        elif current and line.strip():
            sections[current].append(line.rstrip("\n"))
        elif line.strip():
            raise SpefError(f"unread line in net {words[1]}: {line.strip()}")
    lines = [f"*D_NET {words[1]} {total:.6g}", "*CONN"] + sections["*CONN"] + conn
    lines.append("*CAP")
    count = 0
    for line in sections["*CAP"]:
        count = int(line.split()[0])
        lines.append(line)
    for node, value in caps:
        count += 1
        lines.append(f"{count} {node} {value}")
    lines.append("*RES")
    count = 0
    for line in sections["*RES"]:
        count = int(line.split()[0])
        lines.append(line)
    for first, second, value in res:
        count += 1
        lines.append(f"{count} {first} {second} {value}")
    lines.append("*END")
    return "\n".join(lines) + "\n"


def write_top(source, target, parts):
    """Copies the top's SPEF with each joined net's partition parts added."""
    changed = 0
    with open(source) as spef, open(target + ".part", "w") as out:
        block = None
        for line in spef:
            if line.startswith("*D_NET") and line.split()[1] in parts:
                block = [line]
                continue
            if block is not None:
                if line.startswith("*END"):
                    out.write(extend(block, parts[block[0].split()[1]]))
                    changed += 1
                    block = None
                else:
                    block.append(line)
                continue
            out.write(line)
    os.replace(target + ".part", target)
    return changed


def write_partition(source, target, dropped):
    """Copies a partition's SPEF without the nets that the top now holds."""
    with open(source) as spef, open(target + ".part", "w") as out:
        skip = False
        for line in spef:
            if line.startswith("*D_NET"):
                skip = line.split()[1] in dropped
            if not skip:
                out.write(line)
            if line.startswith("*END"):
                skip = False
    os.replace(target + ".part", target)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True, help="the top's SPEF")
    parser.add_argument("--partition", nargs=2, action="append", metavar=("LEVEL", "SPEF"), required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    summary_path = os.path.join(arguments.out, "summary.txt")
    if os.path.exists(summary_path):
        os.remove(summary_path)

    def has_port(net):
        return any(kind == "*P" for kind, _, _, _ in net["conn"])

    try:
        levels = {}
        for level, path in arguments.partition:
            names, nets = read_spef(path, has_port)
            ports = {}
            for index, net in enumerate(nets):
                for kind, token, direction, cell in net["conn"]:
                    if kind == "*P":
                        ports.setdefault(plain(names.get(token, token)), []).append(index)
            levels[level] = {"path": path, "names": names, "nets": nets, "ports": ports}
        top_names, top_nets = read_spef(arguments.top, lambda net: False)
    except (SpefError, OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    # each top net with partition pins takes the partition nets behind them
    parts = collections.defaultdict(list)
    dropped = collections.defaultdict(set)
    missing = []
    through = set()
    instances = {}
    for net in top_nets:
        next_index = 1000000
        for kind, token, direction, cell in net["conn"]:
            if kind != "*I" or cell not in levels:
                continue
            owner, _, pin = token.rpartition(":")
            instance = top_names.get(owner, owner)
            level = levels[cell]
            instances[instance] = cell
            found = level["ports"].get(plain(pin))
            if not found:
                missing.append(f"{plain(instance)}/{plain(pin)}")
                continue
            index = found[0]
            inner = level["nets"][index]
            if sum(1 for entry in inner["conn"] if entry[0] == "*P") > 1:
                through.add((instance, index))
                continue
            part = Part(instance, level["names"], inner, net["token"], token, next_index)
            next_index += 100000
            parts[net["token"]].append(part)
            dropped[instance].add(inner["token"])

    failures = []
    if missing:
        failures.append(f"{len(missing)} partition pins in the top have no port net in their partition's SPEF,"
                        f" first {missing[:5]}")

    written = {"ctx_top": os.path.join(arguments.out, "ctx_top.spef")}
    try:
        changed = write_top(arguments.top, written["ctx_top"], parts)
    except SpefError as error:
        print(f"FAIL {error}")
        return 1
    for instance, level in sorted(instances.items()):
        target = os.path.join(arguments.out, plain(instance).replace("/", "__") + ".spef")
        write_partition(levels[level]["path"], target, dropped[instance])
        written[plain(instance)] = target
    joined = sum(len(items) for items in parts.values())
    if changed != len(parts):
        failures.append(f"{len(parts)} top nets to join, {changed} joined")
    added = sum(part.net["total"] for items in parts.values() for part in items)

    with open(summary_path, "w") as summary:
        summary.write(f"top_nets {changed}\n")
        summary.write(f"partition_parts {joined}\n")
        summary.write(f"added_ff {added * 1000:.1f}\n")
        summary.write(f"feedthroughs_left {len(through)}\n")
        for instance, path in sorted(written.items()):
            summary.write(f"spef {instance} {path}\n")
        for failure in failures:
            summary.write(f"fail {failure}\n")
    print(f"joined {joined} partition parts into {changed} top nets ({added * 1000:.1f} fF of wire);"
          f" {len(through)} partition nets between two ports left as they were")
    for failure in failures:
        print("FAIL " + failure)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
