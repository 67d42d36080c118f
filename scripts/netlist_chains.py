# chains of a structural netlist, one line each: scan_in bit, scan_out bit, scan flops, lockup latches
# python3 scripts/netlist_chains.py NETLIST [PARTITION_NETLIST]

import re
import sys

# cells that a chain passes through, by input and output pin
SCAN_FLOP = re.compile(r"^SDF[HL]x\d")
LATCH = re.compile(r"^D[HL]Lx\d")
BUFFER = re.compile(r"^(BUF|HB\d|INV)")
# Buffers and inverters followed from one scan element to the next. Hold repair strings them on shift paths:
# five in a row stand between u_index/_0094_'s flop and the next scan input of the top in run signoff-13, where
# the bound of 4 used before stopped the trace of three top chains. The bound only ends a loop.
BUFFER_DEPTH = 64


# net bits of a connection, most significant first
def split_bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [part.strip() for part in expression[1:-1].split(",")]
    return [expression]


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


# {module: (ports, instances)}, each instance as (cell, name, {pin bit: net})
def parse(path):
    with open(path) as handle:
        text = handle.read()
    modules = {}
    for body in re.findall(r"^module\s.*?^endmodule", text, re.S | re.M):
        name = re.match(r"module\s+(\S+?)\s*\(", body).group(1)
        ports = {}
        for direction, msb, lsb, names in re.findall(
                r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
            for port in names.split(","):
                port = net_name(port)
                if msb:
                    for bit in range(int(lsb), int(msb) + 1):
                        ports[f"{port}[{bit}]"] = direction
                else:
                    ports[port] = direction
        instances = []
        for cell, instance, pins in re.findall(
                r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[\w$\[\].]+)\s*\((.*?)\);", body, re.S | re.M):
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            connections = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:\{[^}]*\})|[^()]*)\)", pins):
                bits = split_bits(expression)
                if len(bits) == 1:
                    connections[pin] = net_name(bits[0])
                else:
                    for index, bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{index}]"] = net_name(bit)
            instances.append((cell, instance.strip().lstrip("\\"), connections))
        modules[name] = (ports, instances)
    return modules


# scan loads of a net, each as (next net, flops, latches)
def scan_steps(loads, net, partition_chains):
    steps = []
    for cell, instance, pin, connections in loads.get(net, []):
        if SCAN_FLOP.match(cell) and pin == "SI":
            steps.append((connections.get("QN"), 1, 0))
        elif LATCH.match(cell) and pin == "D":
            steps.append((connections.get("Q"), 0, 1))
        elif cell in partition_chains and pin.startswith("scan_in["):
            inner = partition_chains[cell].get(pin)
            if inner:
                steps.append((connections.get(inner[0]), inner[1], inner[2]))
    return steps


def buffer_steps(loads, net):
    return [(connections.get("Y"), 0, 0) for cell, instance, pin, connections in loads.get(net, [])
            if BUFFER.match(cell) and pin == "A"]


# a scan output may also drive logic through buffers, so a buffer is followed only where it leads to a scan load
def leads_to_scan(loads, net, partition_chains, depth):
    if net is None or depth == 0:
        return False
    if net.startswith("scan_out[") or scan_steps(loads, net, partition_chains):
        return True
    return any(leads_to_scan(loads, step[0], partition_chains, depth - 1) for step in buffer_steps(loads, net))


# chains of a module as (scan_in bit, scan_out bit, flops, latches), through the partitions' own chains
def trace(modules, top, partition_chains):
    ports, instances = modules[top]
    loads = {}
    for cell, instance, connections in instances:
        for pin, net in connections.items():
            loads.setdefault(net, []).append((cell, instance, pin, connections))
    chains = []
    for port in sorted(p for p, direction in ports.items() if direction == "input" and p.startswith("scan_in[")):
        net = port
        flops = 0
        latches = 0
        visited = set()
        end = None
        while net not in visited:
            visited.add(net)
            if net.startswith("scan_out[") and ports.get(net) == "output":
                end = net
                break
            steps = scan_steps(loads, net, partition_chains)
            if not steps:
                steps = [step for step in buffer_steps(loads, net) if leads_to_scan(loads, step[0], partition_chains, BUFFER_DEPTH)]
            if len(steps) != 1 or steps[0][0] is None:
                break
            net, flop_count, latch_count = steps[0]
            flops += flop_count
            latches += latch_count
        if end:
            chains.append((port, end, flops, latches))
    return chains


def main():
    modules = parse(sys.argv[1])
    partition_chains = {}
    if len(sys.argv) > 2:
        partition = parse(sys.argv[2])
        for name in partition:
            partition_chains[name] = {
                scan_in: (scan_out, flops, latches)
                for scan_in, scan_out, flops, latches in trace(partition, name, {})}
    top = [name for name in modules if name not in partition_chains][-1]
    for scan_in, scan_out, flops, latches in trace(modules, top, partition_chains):
        print(scan_in, scan_out, flops, latches)


if __name__ == "__main__":
    main()
