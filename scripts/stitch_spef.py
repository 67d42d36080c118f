"""Stitch a partition's boundary parasitics into the SPEF of the level above.

    python3 stitch_spef.py TOP.spef PARTITION.spef OUT.spef [--cell wfc_lane] [--skip clk,test_mode]

A partition's timing view for stitched timing (flow/common/view_tables.tcl with VIEW_PORT_WIRES=stitch) counts
each data arc from the partition's first cell inside the port, so its pins carry only that cell's pin
capacitance. The wires between the ports and those cells are delivered as the partition's SPEF. This script
extends each net of TOP.spef that reaches a pin of an instance of the partition (an *I connection whose *D is
CELL) by the partition's net of that port: the pin's node in the net becomes an internal node at the
partition's edge, the port net's resistances and capacitances follow it, and the pin itself stands at the
end, where the partition's first cell was. The timer then sees the whole wire from the top's driver to the
partition's first cell, as flat timing does.

Coupling capacitances of the partition's port nets are grounded at their own node, as the timer reads them
without -keep_capacitive_coupling. Ports in --skip (the clock, whose pin the view models on its own, and
ports held by case analysis) and ports whose net has no single cell connection inside are left as they are
and listed. The partition's capacitances and resistances are converted to the units of TOP.spef. The script
fails on anything it cannot read.
"""

import re
import sys


class SpefError(Exception):
    pass


def read_spef(path):
    """(header lines, name map dict token->name, list of (net token, total, conn, cap, res)), other lines kept."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    header = []
    name_map = {}
    nets = []
    index = 0
    section = "header"
    while index < len(lines):
        line = lines[index]
        if line.startswith("*D_NET"):
            break
        if line.startswith("*NAME_MAP"):
            section = "map"
        elif line.startswith("*PORTS"):
            section = "ports"
        elif section == "map" and line.startswith("*"):
            parts = line.split(None, 1)
            if len(parts) != 2:
                raise SpefError(f"{path}: unread name map line '{line}'")
            name_map[parts[0]] = parts[1]
        header.append(line)
        index += 1
    net = None
    while index < len(lines):
        line = lines[index]
        index += 1
        if line.startswith("*D_NET"):
            parts = line.split()
            if len(parts) != 3:
                raise SpefError(f"{path}: unread line '{line}'")
            net = {"token": parts[1], "total": float(parts[2]), "conn": [], "cap": [], "res": [], "section": None}
            continue
        if net is None:
            if line.strip():
                raise SpefError(f"{path}: line outside a net: '{line}'")
            continue
        stripped = line.strip()
        if stripped in ("*CONN", "*CAP", "*RES"):
            net["section"] = stripped[1:].lower()
            continue
        if stripped == "*END":
            nets.append(net)
            net = None
            continue
        if not stripped:
            continue
        section_name = net["section"]
        if section_name == "conn":
            net["conn"].append(stripped)
        elif section_name == "cap":
            net["cap"].append(stripped.split())
        elif section_name == "res":
            net["res"].append(stripped.split())
        else:
            raise SpefError(f"{path}: line outside a section in net {net['token']}: '{line}'")
    if net is not None:
        raise SpefError(f"{path}: net {net['token']} has no *END")
    return header, name_map, nets


def units(header):
    found = {}
    for line in header:
        match = re.match(r"^\*(T|C|R|L)_UNIT\s+(\S+)\s+(\S+)", line)
        if match:
            found[match.group(1)] = (float(match.group(2)), match.group(3).upper())
    return found


def resolve(token, name_map):
    """'*12:A' -> ('name of *12', 'A'); 'rst_n' -> ('rst_n', None)."""
    if ":" in token:
        head, tail = token.rsplit(":", 1)
    else:
        head, tail = token, None
    return name_map.get(head, head), tail


def boundary_nets(lane_nets, lane_map, skip):
    """{port: {'pin': inner pin token, 'direction': I/O, 'nodes', 'cap': [(node, c)], 'res': [(a, b, r)], 'total'}}"""
    found = {}
    left = []
    for net in lane_nets:
        ports = [line.split() for line in net["conn"] if line.startswith("*P ")]
        if not ports:
            continue
        if len(ports) != 1:
            raise SpefError(f"partition net {net['token']} has {len(ports)} ports")
        port_token = ports[0][1]
        port = resolve(port_token, lane_map)[0]
        inner = [line.split() for line in net["conn"] if line.startswith("*I ")]
        if port in skip or len(inner) != 1:
            left.append((port, len(inner)))
            continue
        pin_token = inner[0][1]
        own = {port_token, pin_token}
        prefix = net["token"] + ":"
        caps = []
        for entry in net["cap"]:
            if len(entry) == 3:
                caps.append((entry[1], float(entry[2])))
            elif len(entry) == 4:
                first, second = entry[1], entry[2]
                if first in own or first.startswith(prefix):
                    caps.append((first, float(entry[3])))
                elif second in own or second.startswith(prefix):
                    caps.append((second, float(entry[3])))
                else:
                    raise SpefError(f"partition net {net['token']}: neither node of {' '.join(entry)} is its own")
            else:
                raise SpefError(f"partition net {net['token']}: unread capacitance {' '.join(entry)}")
        res = []
        for entry in net["res"]:
            if len(entry) != 4:
                raise SpefError(f"partition net {net['token']}: unread resistance {' '.join(entry)}")
            res.append((entry[1], entry[2], float(entry[3])))
        for node, _ in caps:
            if not (node in own or node.startswith(prefix)):
                raise SpefError(f"partition net {net['token']}: node {node} is not its own")
        found[port] = {"port": port_token, "pin": pin_token, "direction": inner[0][2], "prefix": prefix,
                       "cap": caps, "res": res, "total": net["total"]}
    return found, left


def stitch(top_path, lane_path, out_path, cell, skip):
    top_header, top_map, top_nets = read_spef(top_path)
    lane_header, lane_map, lane_nets = read_spef(lane_path)
    top_units, lane_units = units(top_header), units(lane_header)
    scales = {}
    for unit, table in (("C", {"F": 1.0, "PF": 1e-12, "FF": 1e-15}), ("R", {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6})):
        if unit not in top_units or unit not in lane_units:
            raise SpefError(f"no {unit}_UNIT in both files")
        (top_amount, top_name), (lane_amount, lane_name) = top_units[unit], lane_units[unit]
        if top_name not in table or lane_name not in table:
            raise SpefError(f"unknown {unit}_UNIT {top_name} or {lane_name}")
        scales[unit] = lane_amount * table[lane_name] / (top_amount * table[top_name])
    ports, left = boundary_nets(lane_nets, lane_map, skip)
    if not ports:
        raise SpefError(f"no port net in {lane_path}")

    stitched = 0
    instances = set()
    for net in top_nets:
        added_conn = []
        for line in net["conn"]:
            parts = line.split()
            if parts[0] != "*I" or "*D" not in parts or parts[parts.index("*D") + 1] != cell:
                continue
            instance, pin = resolve(parts[1], top_map)
            if pin not in ports:
                continue
            boundary = ports[pin]
            token = parts[1]
            numbers = set()
            for entry in net["cap"]:
                for node in entry[1:-1]:
                    if node.startswith(net["token"] + ":"):
                        suffix = node[len(net["token"]) + 1:]
                        if suffix.isdigit():
                            numbers.add(int(suffix))
            for entry in net["res"]:
                for node in entry[1:3]:
                    if node.startswith(net["token"] + ":"):
                        suffix = node[len(net["token"]) + 1:]
                        if suffix.isdigit():
                            numbers.add(int(suffix))
            next_number = max(numbers, default=0) + 1
            edge = f"{net['token']}:{next_number}"
            next_number += 1
            # the pin's node in the top's net becomes the partition's edge
            for entry in net["cap"]:
                for position in range(1, len(entry) - 1):
                    if entry[position] == token:
                        entry[position] = edge
            for entry in net["res"]:
                for position in (1, 2):
                    if entry[position] == token:
                        entry[position] = edge
            mapping = {boundary["port"]: edge, boundary["pin"]: token}

            def mapped(node):
                nonlocal next_number
                if node not in mapping:
                    if not node.startswith(boundary["prefix"]):
                        raise SpefError(f"unmapped node {node} of port {pin}")
                    mapping[node] = f"{net['token']}:{next_number}"
                    next_number += 1
                return mapping[node]

            for node, capacitance in boundary["cap"]:
                net["cap"].append([str(len(net["cap"]) + 1), mapped(node), f"{capacitance * scales['C']:.6g}"])
            for first, second, resistance in boundary["res"]:
                net["res"].append([str(len(net["res"]) + 1), mapped(first), mapped(second),
                                   f"{resistance * scales['R']:.6g}"])
            net["total"] += boundary["total"] * scales["C"]
            stitched += 1
            instances.add(instance)
        net["conn"].extend(added_conn)

    with open(out_path, "w") as out:
        out.write("\n".join(top_header).rstrip("\n") + "\n\n")
        for net in top_nets:
            out.write(f"*D_NET {net['token']} {net['total']:.6g}\n*CONN\n")
            for line in net["conn"]:
                out.write(line + "\n")
            out.write("*CAP\n")
            for number, entry in enumerate(net["cap"], 1):
                out.write(" ".join([str(number)] + entry[1:]) + "\n")
            out.write("*RES\n")
            for number, entry in enumerate(net["res"], 1):
                out.write(" ".join([str(number)] + [str(item) for item in entry[1:]]) + "\n")
            out.write("*END\n\n")
    return stitched, sorted(instances), len(ports), left


def main(argv):
    args = list(argv)
    cell = "wfc_lane"
    skip = {"clk"}
    if "--cell" in args:
        position = args.index("--cell")
        cell = args[position + 1]
        del args[position:position + 2]
    if "--skip" in args:
        position = args.index("--skip")
        skip = set(args[position + 1].split(","))
        del args[position:position + 2]
    if len(args) != 3:
        print(__doc__)
        return 2
    try:
        stitched, instances, ports, left = stitch(args[0], args[1], args[2], cell, skip)
    except (SpefError, OSError, ValueError, IndexError) as error:
        print(f"stitch_spef: FAIL {error}")
        return 1
    if not stitched:
        print(f"stitch_spef: FAIL no pin of a {cell} instance in {args[0]}")
        return 1
    print(f"stitch_spef: {stitched} pins of {len(instances)} instances ({', '.join(instances)}) stitched with "
          f"{ports} port nets; left as they were: {', '.join(f'{port} ({count} cells)' for port, count in left) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
