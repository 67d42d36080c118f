"""Sum up the paths nearest their limit in flat timing (scripts/flat_timing.tcl writes MODE.CORNER.near.rpt with
report_checks -format full_clock_expanded): for each path its slack, start and end, and the clock branches that
launch and capture it, as the chain of clock cells from the port to the register, with the cells inside a
partition counted after its instance name.

Run as: python3 scripts/near_paths.py FOLDER [FOLDER ...] (each holding *.near.rpt); prints one block a path and
exits 1 when a report cannot be read (no path where the report has a slack line, or a path without its clock
pins).
"""
import glob
import os
import re
import sys

PIN = re.compile(r"^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\(([^)]+)\)")
CLOCK_EDGE = re.compile(r"^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock (\S+) \((rise|fall) edge\)")


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def branch(lines, register):
    """The clock cells from the clock edge to the register's clock pin: (chain, arrival at the register)."""
    chain = []
    arrival = None
    for line in lines:
        match = PIN.match(line)
        if not match:
            continue
        pin = match.group(3)
        cell = match.group(4)
        if instance(pin) == register:
            arrival = float(match.group(2))
            break
        if "(in)" in line or cell == "in":
            continue
        name = instance(pin)
        if not chain or chain[-1][0] != name:
            chain.append((name, cell))
    return chain, arrival


def compact(chain):
    """Top-level cells by name; the cells inside a partition as 'u_laneN: K cells (first > last)'."""
    parts = []
    inside = []
    for name, cell in chain:
        if re.match(r"u_lane[0-9]/", name):
            inside.append(name)
            continue
        parts.append(name)
    if inside:
        parts.append(f"{inside[0].split('/')[0]}: {len(inside)} cells ({inside[0]} > {inside[-1]})")
    return " > ".join(parts) if parts else "(ideal)"


def read(path):
    text = open(path).read()
    blocks = text.split("Startpoint: ")[1:]
    results = []
    for block in blocks:
        lines = block.split("\n")
        start = lines[0].split(" ")[0]
        end_line = next((line for line in lines if line.startswith("Endpoint: ")), None)
        slack_line = next((line for line in lines if "slack (" in line), None)
        if end_line is None or slack_line is None:
            raise ValueError(f"{path}: a path without endpoint or slack after {start}")
        end = end_line.split(" ")[1]
        slack = float(slack_line.split()[0])
        edges = [index for index, line in enumerate(lines) if CLOCK_EDGE.match(line)]
        arrival_index = next((index for index, line in enumerate(lines) if "data arrival time" in line), None)
        if len(edges) < 2 or arrival_index is None:
            raise ValueError(f"{path}: no launch and capture clock for {start} to {end}")
        capture_edge = next(index for index in edges if index > arrival_index)
        # a register start or end point is named by its instance, a port by itself
        launch, launch_at = branch(lines[edges[0]:arrival_index], start)
        capture, capture_at = branch(lines[capture_edge:], end)
        if (launch_at is None and "(input port" not in lines[0]) or (capture_at is None and "output port" not in end_line):
            raise ValueError(f"{path}: no clock pin found on the path from {start} to {end}")
        results.append((slack, start, end, launch, launch_at, capture, capture_at))
    if not blocks and "slack" in text:
        raise ValueError(f"{path}: slack lines but no path read")
    return results


def main(folders):
    failed = False
    for folder in folders:
        for report in sorted(glob.glob(os.path.join(folder, "*.near.rpt"))):
            mode, corner = os.path.basename(report).split(".")[:2]
            try:
                paths = read(report)
            except ValueError as error:
                print(f"near_paths: FAIL {error}")
                failed = True
                continue
            check = "setup" if corner == "slow" else "hold"
            print(f"== {mode} {corner}: {len(paths)} endpoints with {check} under "
                  f"{'15' if check == 'setup' else '5'} ps")
            for slack, start, end, launch, launch_at, capture, capture_at in paths:
                print(f"{slack:7.1f} ps  {start} -> {end}")
                at = "" if launch_at is None else f" (clock at {launch_at:.1f} ps)"
                print(f"           launch {compact(launch)}{at}")
                at = "" if capture_at is None else f" (clock at {capture_at:.1f} ps)"
                print(f"           capture {compact(capture)}{at}")
    if not folders:
        print("near_paths: FAIL no folder given")
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
