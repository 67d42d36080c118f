# scan chain descriptions of the final netlists: every element of every chain with its clock tree and edge,
# the passes between trees and levels, and the lockup latches
# python3 scripts/chain_description.py --lane LANE_NETLIST [--top TOP_NETLIST] --out DIRECTORY
#     [--table RST_FILE] [--source TEXT] [--database LEVEL:FILE ...]

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_chains import BUFFER_DEPTH, parse  # noqa: E402

SCAN_FLOP = re.compile(r"^SDF([HL])x\d")
LATCH = re.compile(r"^D([HL])Lx\d")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
OUTPUT_PINS = ("Y", "Q", "QN", "GCLK", "CON", "SN")


class Module:
    def __init__(self, name, ports, instances, partitions):
        self.name = name
        self.ports = ports
        self.loads = {}
        self.drivers = {}
        for cell, instance, connections in instances:
            for pin, net in connections.items():
                partition = partitions.get(cell)
                if partition is not None:
                    output = partition.ports.get(pin) == "output"
                else:
                    output = pin in OUTPUT_PINS
                if output:
                    self.drivers[net] = (cell, instance, pin, connections)
                else:
                    self.loads.setdefault(net, []).append((cell, instance, pin, connections))

    # clock of a pin's net, back through buffers, inverters and clock gates to a port or another driver:
    # (root, inversions, gates, path) with root ("port", name) or ("net", name, driver instance)
    def clock_source(self, net):
        inversions = 0
        gates = []
        path = [net]
        for _ in range(200):
            if self.ports.get(net) == "input":
                return ("port", net), inversions, gates, path
            driver = self.drivers.get(net)
            if driver is None:
                return ("undriven", net), inversions, gates, path
            cell, instance, pin, connections = driver
            if BUFFER.match(cell) or INVERTER.match(cell):
                inversions += 1 if INVERTER.match(cell) else 0
                net = connections.get("A")
            elif CLOCK_GATE.match(cell):
                gates.append(instance)
                net = connections.get("CLK")
            else:
                return ("net", net, instance), inversions, gates, path
            path.append(net)
        return ("loop", net), inversions, gates, path


def edge_of(cell, inversions):
    flop = SCAN_FLOP.match(cell)
    if flop:
        rising = (flop.group(1) == "H") != bool(inversions % 2)
        return "rise" if rising else "fall"
    latch = LATCH.match(cell)
    high = (latch.group(1) == "H") != bool(inversions % 2)
    return "high" if high else "low"


# A chain of a module as a list of elements, each a dict, and the scan_out port it reaches. Buffers on the
# stitch are followed only where they lead on to a scan input, because a scan output may also drive logic.
def trace(module, port, partitions, descriptions):
    elements = []
    net = port
    parity = 0
    visited = set()
    while net is not None and net not in visited:
        visited.add(net)
        if module.ports.get(net) == "output" and net.startswith("scan_out["):
            return elements, net, None, parity
        steps = []
        for cell, instance, pin, connections in module.loads.get(net, []):
            if SCAN_FLOP.match(cell) and pin == "SI":
                steps.append(("flop", cell, instance, connections))
            elif LATCH.match(cell) and pin == "D":
                steps.append(("latch", cell, instance, connections))
            elif cell in partitions and pin.startswith("scan_in["):
                steps.append(("partition", cell, instance, connections, pin))
        if not steps:
            for cell, instance, pin, connections in module.loads.get(net, []):
                if (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A" and \
                        leads_to_scan(module, connections.get("Y"), partitions, BUFFER_DEPTH):
                    steps.append(("buffer", cell, instance, connections))
        if len(steps) != 1:
            return elements, None, f"{len(steps)} scan loads on net {net} after {len(elements)} elements", parity
        kind, cell, instance, connections = steps[0][:4]
        if kind == "buffer":
            parity ^= 1 if INVERTER.match(cell) else 0
            net = connections.get("Y")
        elif kind == "partition":
            inner = descriptions[cell][steps[0][4]]
            clock_net = connections.get("clk")
            for element in inner["elements"]:
                copy = dict(element)
                copy["name"] = f"{instance}/{element['name']}"
                copy["parity"] = element["parity"] ^ parity
                copy["level"] = instance
                copy["tree"] = instance
                copy["partition_clock"] = clock_net
                elements.append(copy)
            parity ^= inner["output_parity"]
            net = connections.get(inner["scan_out"])
        else:
            root, inversions, gates, path = module.clock_source(connections.get("CLK"))
            if kind == "flop":
                parity ^= 1
                net = connections.get("QN", connections.get("Q"))
            else:
                net = connections.get("Q")
            elements.append({
                "kind": kind, "cell": cell, "name": instance, "parity": parity, "level": module.name,
                "root": root, "gates": gates, "edge": edge_of(cell, inversions)})
    return elements, None, f"chain stops at net {net} after {len(elements)} elements", parity


def leads_to_scan(module, net, partitions, depth):
    if net is None or depth == 0:
        return False
    if module.ports.get(net) == "output" and net.startswith("scan_out["):
        return True
    for cell, instance, pin, connections in module.loads.get(net, []):
        if (SCAN_FLOP.match(cell) and pin == "SI") or (LATCH.match(cell) and pin == "D") or \
                (cell in partitions and pin.startswith("scan_in[")):
            return True
        if (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A" and \
                leads_to_scan(module, connections.get("Y"), partitions, depth - 1):
            return True
    return False


def port_index(port):
    return int(re.search(r"\[(\d+)\]", port).group(1))


# a tree is named by its root: the clock port, or the net that another driver starts (the test clock multiplexer)
def describe(module, partitions, descriptions):
    name = module.name
    chains = {}
    errors = []
    inputs = sorted((p for p, d in module.ports.items() if d == "input" and p.startswith("scan_in[")), key=port_index)
    for port in inputs:
        elements, end, problem, parity = trace(module, port, partitions, descriptions)
        if problem:
            errors.append(f"{name} {port}: {problem}")
            continue
        for element in elements:
            if "tree" not in element:
                element["tree"] = element["root"][1]
        chains[port] = {"elements": elements, "scan_out": end, "output_parity": parity}
    return chains, errors


# passes between trees or levels, and what each needs: a latch clocked by the tree it leaves wherever a chain
# passes from one tree to another, and at the end of every partition chain
def passes(chain):
    result = []
    problems = []
    previous = None
    position = 0
    latches = []
    for element in chain["elements"] + [None]:
        if element is not None and element["kind"] == "latch":
            latches.append(element)
            continue
        here = "port" if element is None else element["tree"]
        there = "port" if previous is None else previous["tree"]
        if here != there:
            latch_text = ",".join(latch["name"] for latch in latches) or "none"
            result.append((position, there, here, latch_text))
            leaves_partition = previous is not None and previous["level"] != "wfc_top"
            needs_latch = there != "port" and (here != "port" or leaves_partition)
            if needs_latch and not latches:
                problems.append(f"passes from {there} to {here} after {position} flops without a lockup latch")
            for latch in latches:
                if there != "port" and latch["tree"] != there:
                    problems.append(f"latch {latch['name']} is on {latch['tree']}, not on {there} that the chain leaves")
        if element is not None:
            position += 1
            previous = element
        latches = []
    return result, problems


def tree_sources(top_module, elements):
    sources = {}
    for element in elements:
        tree = element["tree"]
        if tree in sources:
            continue
        if "partition_clock" in element:
            root, inversions, gates, path = top_module.clock_source(element["partition_clock"])
            via = f"pin clk of {tree}, net {element['partition_clock']}"
        else:
            root, inversions, gates, path = element["root"], 0, [], []
            via = ""
        if root[0] == "port":
            origin = f"port {root[1]}"
        elif root[0] == "net":
            origin = f"net {root[1]} driven by {root[2]}"
        else:
            origin = f"{root[0]} net {root[1]}"
        gate_text = ", clock gate " + " ".join(gates) if gates else ""
        sources[tree] = (f"{via} from " if via else "") + origin + gate_text
    return sources


def write_level(path, chains, sources, errors):
    lines = []
    for tree in sorted(sources):
        lines.append(f"tree {tree} {sources[tree]}")
    for port in sorted(chains, key=port_index):
        chain = chains[port]
        index = port_index(port)
        flops = sum(1 for element in chain["elements"] if element["kind"] == "flop")
        latches = sum(1 for element in chain["elements"] if element["kind"] == "latch")
        levels = sorted({element["level"] for element in chain["elements"]})
        lines.append(f"chain {index} {port} {chain['scan_out']} flops {flops} latches {latches} level {','.join(levels)}")
        for position, there, here, latch_text in chain["passes"]:
            lines.append(f"pass {index} {position} {there} {here} {latch_text}")
        position = 0
        for element in chain["elements"]:
            gates = ",".join(element.get("gates", [])) or "-"
            lines.append(f"{index} {position} {element['kind']} {element['parity']} {element['tree']} "
                         f"{element['edge']} {gates} {element['name']}")
            if element["kind"] == "flop":
                position += 1
    for error in errors:
        lines.append(f"error {error}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# a database description (scripts/scan_chains.tcl) holds, for chain c, lines "c position parity name"
def compare_database(chains, text_path, offset, prefix):
    problems = []
    orders = {}
    with open(text_path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 4 and fields[0].isdigit():
                orders.setdefault(int(fields[0]) + offset, []).append((fields[3].replace("\\", ""), int(fields[2])))
    if not orders:
        return [f"{text_path} holds no chain"]
    for index, expected in sorted(orders.items()):
        chain = chains.get(f"scan_in[{index}]")
        if chain is None:
            problems.append(f"{text_path}: chain {index} has no netlist chain")
            continue
        found = [(element["name"], element["parity"]) for element in chain["elements"] if element["kind"] == "flop"]
        expected = [(prefix + name, parity) for name, parity in expected]
        if found != expected:
            first = next((i for i, pair in enumerate(zip(found, expected)) if pair[0] != pair[1]), min(len(found), len(expected)))
            problems.append(f"{text_path}: chain {index} differs from the netlist at flop {first} "
                            f"({len(expected)} flops against {len(found)})")
    return problems


def write_table(path, rows, source):
    heads = ["Chain", "Ports", "Level", "Flops", "Lockup latches"]
    widths = [max(len(str(row[column])) for row in rows + [heads]) for column in range(len(heads))]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. generated by scripts/chain_description.py (make chains) from {source}, not edited by hand", "",
             rule, "  ".join(head.ljust(width) for head, width in zip(heads, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def latch_text(chain):
    ends = []
    between = {}
    for position, there, here, latches in chain["passes"]:
        if latches == "none":
            continue
        count = len(latches.split(","))
        if here == "port":
            ends.append(f"at the end (``{latches.split('/')[-1]}``)")
        else:
            pair = " and ".join(f"``{tree}``" for tree in sorted((there, here)))
            between[pair] = between.get(pair, 0) + count
    parts = ends + [f"{count} between {pair}" for pair, count in between.items()]
    total = sum(1 for element in chain["elements"] if element["kind"] == "latch")
    return f"{total}: " + ", ".join(parts) if parts else str(total)


def main():
    arguments = argparse.ArgumentParser()
    arguments.add_argument("--lane", required=True)
    arguments.add_argument("--top")
    arguments.add_argument("--out", required=True)
    arguments.add_argument("--table")
    arguments.add_argument("--source", default="the final netlists")
    arguments.add_argument("--database", action="append", default=[])
    options = arguments.parse_args()
    os.makedirs(options.out, exist_ok=True)
    problems = []

    lane_modules = parse(options.lane)
    if "wfc_lane" not in lane_modules:
        sys.exit(f"chain_description: FAIL {options.lane} holds no module wfc_lane")
    lane = Module("wfc_lane", *lane_modules["wfc_lane"], {})
    lane_chains, errors = describe(lane, {}, {})
    problems += errors
    for port, chain in lane_chains.items():
        chain["passes"], chain_problems = passes(chain)
        problems += [f"wfc_lane {port}: {text}" for text in chain_problems]
    write_level(os.path.join(options.out, "wfc_lane_chains.txt"), lane_chains,
                tree_sources(lane, [e for c in lane_chains.values() for e in c["elements"]]), errors)
    if len(lane_chains) != 6:
        problems.append(f"wfc_lane has {len(lane_chains)} chains, not 6")

    levels = {"wfc_lane": lane_chains}
    rows = []
    if options.top:
        top_modules = parse(options.top)
        if "wfc_top" not in top_modules:
            sys.exit(f"chain_description: FAIL {options.top} holds no module wfc_top")
        lane_as_partition = {"wfc_lane": lane}
        inner = {"wfc_lane": lane_chains}
        top = Module("wfc_top", *top_modules["wfc_top"], lane_as_partition)
        top_chains, errors = describe(top, lane_as_partition, inner)
        problems += errors
        for port, chain in top_chains.items():
            chain["passes"], chain_problems = passes(chain)
            problems += [f"wfc_top {port}: {text}" for text in chain_problems]
        write_level(os.path.join(options.out, "wfc_top_chains.txt"), top_chains,
                    tree_sources(top, [e for c in top_chains.values() for e in c["elements"]]), errors)
        width = sum(1 for p, d in top.ports.items() if d == "input" and p.startswith("scan_in["))
        if len(top_chains) != width:
            problems.append(f"wfc_top has {len(top_chains)} chains on {width} scan_in bits")
        levels["wfc_top"] = top_chains
        for port in sorted(top_chains, key=port_index):
            chain = top_chains[port]
            flops = sum(1 for element in chain["elements"] if element["kind"] == "flop")
            partitions = sorted({element["level"] for element in chain["elements"]} - {"wfc_top"})
            level = ", ".join(f"``wfc_lane`` (``{name}``)" for name in partitions) or "``wfc_top``"
            rows.append((port_index(port), f"``{port}``, ``{chain['scan_out']}``", level, flops, latch_text(chain)))

    for item in options.database:
        level, offset, prefix, text_path = (item.split(":", 3) + ["", "", ""])[:4]
        if level not in levels:
            problems.append(f"database description {text_path} for a level that was not read ({level})")
            continue
        problems += compare_database(levels[level], text_path, int(offset or 0), prefix)

    if options.table and rows:
        write_table(options.table, rows, options.source)

    for level, chains in levels.items():
        lengths = [sum(1 for e in c["elements"] if e["kind"] == "flop") for c in chains.values()]
        latches = sum(1 for c in chains.values() for e in c["elements"] if e["kind"] == "latch")
        print(f"{level}: {len(chains)} chains, {sum(lengths)} flops, lengths {min(lengths, default=0)} to "
              f"{max(lengths, default=0)}, {latches} lockup latches")
    for problem in problems:
        print(f"chain_description: {problem}")
    if problems:
        print(f"chain_description: FAIL with {len(problems)} problem{'s' if len(problems) > 1 else ''}")
        sys.exit(1)
    print(f"chain_description: PASS, descriptions in {options.out}")


if __name__ == "__main__":
    main()
