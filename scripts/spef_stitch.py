#!/usr/bin/env python3
# Flat SPEF of the switching core from each level's extraction

import argparse
import re
import sys
import time

PARTITIONS = ["u_port0", "u_port1", "u_port2", "u_port3"]

# Node indices of a partition's port net, once joined to a top net
PORT_NET_BASE = 10_000_000
PORT_NET_STRIDE = 100_000


def fail(message):
    print(f"spef_stitch: FAIL, {message}", flush=True)
    sys.exit(2)


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.names = {}
        self.ports = []
        self.nets = []
        self.read()

    def read(self):
        section = "header"
        net = None
        part = None
        with open(self.path) as handle:
            for line in handle:
                line = line.rstrip("\n")
                if line.startswith("*NAME_MAP"):
                    section = "names"
                    continue
                if line.startswith("*PORTS"):
                    section = "ports"
                    continue
                if line.startswith("*D_NET"):
                    section = "nets"
                    words = line.split()
                    net = {"name": self.expand(words[1]), "total": float(words[2]),
                           "conn": [], "cap": [], "res": []}
                    part = None
                    continue
                if section == "header":
                    self.header.append(line)
                elif section == "names":
                    if line.strip():
                        key, name = line.split(None, 1)
                        self.names[key] = name
                elif section == "ports":
                    if line.strip():
                        self.ports.append(line.split())
                elif line.startswith("*CONN"):
                    part = "conn"
                elif line.startswith("*CAP"):
                    part = "cap"
                elif line.startswith("*RES"):
                    part = "res"
                elif line.startswith("*END"):
                    self.nets.append(net)
                    net = None
                    part = None
                elif line.strip() and part is not None:
                    net[part].append(line.split())
        if net is not None:
            fail(f"{self.path} ends inside a net")
        if not self.nets:
            fail(f"{self.path} has no nets")

    # Name of a name-map key, or of a node made from one
    def expand(self, token):
        if not token.startswith("*"):
            return token
        key, colon, rest = token.partition(":")
        if key not in self.names:
            fail(f"{self.path}: {key} is not in the name map")
        return self.names[key] + colon + rest

    def unit(self, word):
        for line in self.header:
            if line.startswith(word):
                return line.split()[1:]
        fail(f"{self.path} has no {word} line")


def split_node(node):
    # A node is NET:INDEX, INSTANCE:PIN, or a port name
    if ":" in node:
        name, _, rest = node.rpartition(":")
        return name, rest
    return node, None


def main():
    parser = argparse.ArgumentParser(description="Join the top's and the partition's SPEF into one flat SPEF")
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    start = time.time()

    print(f"spef_stitch: reading {args.top}", flush=True)
    top = Spef(args.top)
    print(f"spef_stitch: reading {args.partition}", flush=True)
    port = Spef(args.partition)
    for word in ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*DIVIDER", "*DELIMITER"):
        if top.unit(word) != port.unit(word):
            fail(f"{word} differs: {top.unit(word)} in the top, {port.unit(word)} in the partition")
    if top.unit("*DIVIDER") != ["/"] or top.unit("*DELIMITER") != [":"]:
        fail("expected the divider / and the delimiter :")

    # The partition's port nets, by port name
    port_nets = {}
    for net in port.nets:
        for entry in net["conn"]:
            if entry[0] == "*P":
                port_nets[port.expand(entry[1])] = net
    print(f"spef_stitch: the partition has {len(port.nets)} nets, {len(port_nets)} of them on ports", flush=True)

    # Top nets that reach partition pins, and the node index base of each joined port net
    joins = {}
    node_names = {}
    for net in top.nets:
        for entry in net["conn"]:
            if entry[0] != "*I":
                continue
            instance, pin = split_node(top.expand(entry[1]))
            if instance not in PARTITIONS:
                continue
            ordinal = len([key for key in joins if key[0] == instance])
            base = PORT_NET_BASE * (PARTITIONS.index(instance) + 1) + PORT_NET_STRIDE * ordinal
            joins[(instance, pin)] = (net["name"], base)
            node_names[f"{instance}:{pin}"] = f"{net['name']}:{base}"
    unread = [key for key in joins if key[1] not in port_nets]
    print(f"spef_stitch: {len(joins)} partition pins on top nets, {len(unread)} of them with no net inside",
          flush=True)

    def top_node(token):
        node = top.expand(token)
        return node_names.get(node, node)

    # Partition nodes in one copy: joined port nets take the top net's name
    def partition_node(instance, token):
        node = port.expand(token)
        name, rest = split_node(node)
        if name in port_nets and (instance, name) in joins:
            top_name, base = joins[(instance, name)]
            if rest is None:
                return f"{top_name}:{base}"
            if not rest.isdigit():
                fail(f"unexpected node {node} on port net {name}")
            return f"{top_name}:{base + int(rest)}"
        if rest is None:
            # An unconnected port becomes a node of its own net
            return f"{instance}/{name}:0"
        return f"{instance}/{name}:{rest}"

    def partition_conn(instance, entry):
        words = list(entry)
        words[1] = f"{instance}/{port.expand(words[1])}"
        return words

    def write_net(handle, name, total, conn, cap, res):
        handle.write(f"*D_NET {name} {total:.6g}\n*CONN\n")
        for words in conn:
            handle.write(" ".join(words) + "\n")
        handle.write("*CAP\n")
        for index, words in enumerate(cap, 1):
            handle.write(f"{index} " + " ".join(words) + "\n")
        handle.write("*RES\n")
        for index, words in enumerate(res, 1):
            handle.write(f"{index} " + " ".join(words) + "\n")
        handle.write("*END\n\n")

    def renamed(rows, rename):
        result = []
        for words in rows:
            nodes = [rename(word) for word in words[1:-1]]
            result.append(nodes + [words[-1]])
        return result

    written = 0
    with open(args.out, "w") as handle:
        for line in top.header:
            handle.write(line + "\n")
        handle.write("*PORTS\n")
        for words in top.ports:
            handle.write(f"{top.expand(words[0])} " + " ".join(words[1:]) + "\n")
        handle.write("\n")

        # Top nets, with the partition port nets that they reach
        for net in top.nets:
            conn = []
            cap = renamed(net["cap"], top_node)
            res = renamed(net["res"], top_node)
            total = net["total"]
            for entry in net["conn"]:
                node = top.expand(entry[1])
                instance, pin = split_node(node)
                if entry[0] == "*I" and instance in PARTITIONS:
                    if pin not in port_nets:
                        continue
                    inner = port_nets[pin]
                    total += inner["total"]
                    for inner_entry in inner["conn"]:
                        if inner_entry[0] == "*I":
                            conn.append(partition_conn(instance, inner_entry))
                    cap += renamed(inner["cap"], lambda token, i=instance: partition_node(i, token))
                    res += renamed(inner["res"], lambda token, i=instance: partition_node(i, token))
                    continue
                words = list(entry)
                words[1] = node
                conn.append(words)
            write_net(handle, net["name"], total, conn, cap, res)
            written += 1

        # Every other net of each partition copy
        for instance in PARTITIONS:
            for net in port.nets:
                name = net["name"]
                if name in port_nets and (instance, name) in joins:
                    continue
                conn = [partition_conn(instance, entry) for entry in net["conn"] if entry[0] == "*I"]
                cap = renamed(net["cap"], lambda token, i=instance: partition_node(i, token))
                res = renamed(net["res"], lambda token, i=instance: partition_node(i, token))
                write_net(handle, f"{instance}/{name}", net["total"], conn, cap, res)
                written += 1

    print(f"spef_stitch: wrote {written} nets to {args.out} in {time.time() - start:.0f} s", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
