#!/usr/bin/env python3
"""Nets of a SPEF whose pins do not all meet in one resistor network, one name a line"""
import sys


def main(path):
    names = {}
    split = []
    nets = 0
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            head = fields[0]
            if section == "names" and head.startswith("*") and len(fields) == 2 and head[1:].isdigit():
                names[head] = fields[1]
                continue
            if head == "*NAME_MAP":
                section = "names"
            elif head == "*D_NET":
                section = "net"
                net = {"name": names.get(fields[1], fields[1]), "pins": [], "parent": {}}
                nets += 1
            elif head == "*CONN":
                section = "conn"
            elif head == "*CAP":
                section = "cap"
            elif head == "*RES":
                section = "res"
            elif head == "*END":
                parent = net["parent"]

                def root(node):
                    while parent.setdefault(node, node) != node:
                        parent[node] = parent.get(parent[node], parent[node])
                        node = parent[node]
                    return node

                if len(net["pins"]) > 1 and len({root(pin) for pin in net["pins"]}) > 1:
                    split.append(net["name"].replace("\\", ""))
                section = None
            elif section == "conn" and head in ("*I", "*P"):
                net["pins"].append(fields[1])
            elif section == "res" and len(fields) >= 4:
                parent = net["parent"]
                for node in fields[1:3]:
                    parent.setdefault(node, node)
                first, second = fields[1], fields[2]
                while parent[first] != first:
                    first = parent[first]
                while parent[second] != second:
                    second = parent[second]
                parent[first] = second
    if nets == 0:
        sys.exit(f"{path}: no nets read")
    for name in split:
        print(name)
    print(f"{path}: {nets} nets, {len(split)} with pins apart", file=sys.stderr)


if __name__ == "__main__":
    main(sys.argv[1])
