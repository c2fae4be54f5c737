#!/usr/bin/env python3
import argparse
import os
import re
import sys

UNITS = ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")


class SpefError(Exception):
    pass


def escape_slashes(name):
    # Both layouts are flat, so a bare slash is part of a name, never a divider.
    return re.sub(r"(?<!\\)/", r"\\/", name)


# Header lines, units, ports and nets of one SPEF, with names resolved.
def read_spef(path):
    if not os.path.isfile(path):
        raise SpefError(f"{path} is missing")
    with open(path) as handle:
        lines = handle.read().splitlines()
    header, units, name_map, ports, nets = [], {}, {}, [], []
    design = None
    index = 0
    section = "header"
    net = None
    while index < len(lines):
        line = lines[index].strip()
        index += 1
        if not line or line.startswith("//"):
            continue
        if line.startswith("*D_NET"):
            fields = line.split()
            net = {"name": fields[1], "cap": float(fields[2]), "conn": [], "cap_lines": [], "res": []}
            section = "net_head"
            continue
        if net is not None:
            if line == "*CONN":
                section = "conn"
            elif line == "*CAP":
                section = "cap_lines"
            elif line == "*RES":
                section = "res"
            elif line == "*END":
                nets.append(net)
                net = None
                section = "nets"
            elif line.startswith("*") and section == "conn":
                net["conn"].append(line.split())
            elif section in ("cap_lines", "res"):
                net[section].append(line.split())
            else:
                raise SpefError(f"{path}: unexpected line in net {net['name']}: {line}")
            continue
        if line == "*NAME_MAP":
            section = "name_map"
        elif line == "*PORTS":
            section = "ports"
        elif section == "name_map" and re.match(r"^\*\d+\s", line):
            key, value = line.split(None, 1)
            name_map[key] = value.strip()
        elif section == "ports" and not re.match(r"^\*[A-Z_]+\b", line):
            ports.append(line)
        else:
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip('"')
            keyword = line.split()[0]
            if keyword in UNITS:
                units[keyword] = line.split()[1:]
            header.append(line)
    if net is not None:
        raise SpefError(f"{path}: net {net['name']} has no *END")
    if not nets:
        raise SpefError(f"{path}: no *D_NET")
    if design is None:
        raise SpefError(f"{path}: no *DESIGN")

    def resolve(token):
        if token.startswith("*") and len(token) > 1 and token[1].isdigit():
            key, _, rest = token.partition(":")
            if key not in name_map:
                raise SpefError(f"{path}: {key} is not in the name map")
            token = name_map[key] + (":" + rest if rest else "")
        return escape_slashes(token)

    for net in nets:
        net["name"] = resolve(net["name"])
        net["conn"] = [[entry[0], resolve(entry[1])] + entry[2:] for entry in net["conn"]]
        for key in ("cap_lines", "res"):
            net[key] = [[fields[0]] + [resolve(token) for token in fields[1:-1]] + [fields[-1]] for fields in net[key]]
    ports = [" ".join([resolve(line.split()[0])] + line.split()[1:]) for line in ports]
    return {"path": path, "design": design, "header": header, "units": units, "ports": ports, "nets": nets}


# (net, index) for an internal node, None for a pin or a port.
def split_node(token):
    name, colon, rest = token.rpartition(":")
    if colon and rest.isdigit():
        return name, int(rest)
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top")
    parser.add_argument("partition")
    parser.add_argument("output")
    args = parser.parse_args()

    top = read_spef(args.top)
    part = read_spef(args.partition)
    for unit in UNITS:
        if top["units"].get(unit) != part["units"].get(unit):
            raise SpefError(f"{unit} differs: {top['units'].get(unit)} in {args.top}, {part['units'].get(unit)} in {args.partition}")

    # PARTITION INSTANCES AND PORT NETS
    instances = []
    for net in top["nets"]:
        for entry in net["conn"]:
            if entry[0] == "*I" and part["design"] in entry[3:]:
                instance = entry[1].rpartition(":")[0]
                if instance not in instances:
                    instances.append(instance)
    if not instances:
        raise SpefError(f"{args.top} connects no instance of {part['design']}")
    port_names = {line.split()[0] for line in part["ports"]}
    port_net = {}
    for net in part["nets"]:
        for entry in net["conn"]:
            if entry[0] == "*P":
                if entry[1] in port_net:
                    raise SpefError(f"{args.partition}: port {entry[1]} is on two nets")
                port_net[entry[1]] = net["name"]

    # JOINS
    # Each partition port net becomes part of the top net that reaches its pin,
    # with its nodes numbered above those of the top net. Read level by level,
    # the timer keeps one network per top net, and the second file would drop
    # the wire of the first on every net that crosses a partition pin.
    joined = {}
    hub = {}
    next_index = {}
    for net in top["nets"]:
        indices = [node[1] for fields in net["cap_lines"] + net["res"] for node in map(split_node, fields[1:-1])
                   if node and node[0] == net["name"]]
        next_index[net["name"]] = max(indices, default=0) + 1
    part_nets = {net["name"]: net for net in part["nets"]}
    node_count = {name: 1 + max([node[1] for fields in net["cap_lines"] + net["res"]
                                 for node in map(split_node, fields[1:-1]) if node and node[0] == name], default=0)
                  for name, net in part_nets.items()}
    for net in top["nets"]:
        for entry in net["conn"]:
            instance, _, pin = entry[1].rpartition(":")
            if entry[0] != "*I" or instance not in instances:
                continue
            if pin not in port_names:
                raise SpefError(f"{args.top}: {entry[1]} is no port of {part['design']}")
            start = next_index[net["name"]]
            hub[(instance, pin)] = f"{net['name']}:{start}"
            start += 1
            if pin in port_net:
                inner = port_net[pin]
                if (instance, inner) not in joined:
                    joined[(instance, inner)] = (net["name"], start)
                    start += node_count[inner]
            next_index[net["name"]] = start

    def part_token(instance, token, own_net):
        node = split_node(token)
        if node and node[0] in part_nets:
            if (instance, node[0]) in joined:
                outer, base = joined[(instance, node[0])]
                return f"{outer}:{base + node[1]}"
            return f"{instance}/{token}"
        if token in port_names:
            if (instance, token) in hub:
                return hub[(instance, token)]
            # A pin that the top leaves open ends in a node of the inner net.
            return f"{instance}/{own_net}:{node_count[own_net]}"
        return f"{instance}/{token}"

    def top_token(token):
        instance, colon, pin = token.rpartition(":")
        if colon and (instance, pin) in hub:
            return hub[(instance, pin)]
        return token

    def write_net(out, name, cap, conn, cap_lines, res):
        out.write(f"\n*D_NET {name} {cap:.6g}\n*CONN\n")
        for entry in conn:
            out.write(" ".join(entry) + "\n")
        out.write("*CAP\n")
        for count, fields in enumerate(cap_lines, 1):
            out.write(" ".join([str(count)] + fields[1:]) + "\n")
        out.write("*RES\n")
        for count, fields in enumerate(res, 1):
            out.write(" ".join([str(count)] + fields[1:]) + "\n")
        out.write("*END\n")

    # OUTPUT
    joined_into = {}
    for (instance, inner), (outer, base) in joined.items():
        joined_into.setdefault(outer, []).append((instance, inner))
    written = 0
    with open(args.output, "w") as out:
        for line in top["header"]:
            if line.startswith("*DIVIDER"):
                line = "*DIVIDER /"
            out.write(line + "\n")
        out.write("\n*PORTS\n")
        for line in top["ports"]:
            out.write(line + "\n")

        for net in top["nets"]:
            name = net["name"]
            conn = [entry for entry in net["conn"] if not (entry[0] == "*I" and entry[1].rpartition(":")[0] in instances)]
            cap_lines = [[fields[0]] + [top_token(token) for token in fields[1:-1]] + [fields[-1]] for fields in net["cap_lines"]]
            res = [[fields[0]] + [top_token(token) for token in fields[1:-1]] + [fields[-1]] for fields in net["res"]]
            cap = net["cap"]
            for instance, inner in joined_into.get(name, []):
                inner_net = part_nets[inner]
                cap += inner_net["cap"]
                conn += [[entry[0], f"{instance}/{entry[1]}"] + entry[2:] for entry in inner_net["conn"] if entry[0] == "*I"]
                cap_lines += [[fields[0]] + [part_token(instance, token, inner) for token in fields[1:-1]] + [fields[-1]]
                              for fields in inner_net["cap_lines"]]
                res += [[fields[0]] + [part_token(instance, token, inner) for token in fields[1:-1]] + [fields[-1]]
                        for fields in inner_net["res"]]
            write_net(out, name, cap, conn, cap_lines, res)
            written += 1

        for instance in instances:
            for net in part["nets"]:
                if (instance, net["name"]) in joined:
                    continue
                conn = [[entry[0], f"{instance}/{entry[1]}"] + entry[2:] for entry in net["conn"] if entry[0] == "*I"]
                cap_lines = [[fields[0]] + [part_token(instance, token, net["name"]) for token in fields[1:-1]] + [fields[-1]]
                             for fields in net["cap_lines"]]
                res = [[fields[0]] + [part_token(instance, token, net["name"]) for token in fields[1:-1]] + [fields[-1]]
                       for fields in net["res"]]
                write_net(out, f"{instance}/{net['name']}", net["cap"], conn, cap_lines, res)
                written += 1

    print(f"{args.output}: {written} nets, {len(instances)} instances of {part['design']} "
          f"({', '.join(instances)}), {len(joined)} boundary nets joined")


if __name__ == "__main__":
    try:
        main()
    except (OSError, SpefError, ValueError, IndexError) as error:
        print(f"FAIL spef: {error}", file=sys.stderr)
        sys.exit(1)
