# the specification's targets that signoff does not measure, on a database of each level, run as:
#   openroad -python -no_splash -exit scripts/check_targets.py LANE_ODB TOP_ODB [LANE_REPORT TOP_REPORT]
# with signoff's report.json of each level for the IR drop

import json
import os
import re
import sys

import odb

SLVT_LIMIT = 35.0
UTILISATION = 54.0
UTILISATION_TOLERANCE = 1.0
CHANNEL_LIMIT = 12.0
BALANCE_LIMIT = 5.0
STITCH_LIMIT = 25.0
IR_SHARE = {"wfc_top": 2.0, "wfc_lane": 0.4}
LANES = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")

misses = []


def check(ok, text):
    print(("pass  " if ok else "MISS  ") + text)
    if not ok:
        misses.append(text)


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def centre(block, inst):
    box = inst.getBBox()
    return (microns(block, (box.xMin() + box.xMax()) / 2), microns(block, (box.yMin() + box.yMax()) / 2))


def cell_counts(block):
    cells = 0
    slvt = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        cells += 1
        if master.getName().endswith("_SL"):
            slvt += 1
    return cells, slvt


# chain tracing: each step is the next scan element that a net reaches, directly or through stitch buffers

def scan_loads(net, partition_chains):
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        pin = iterm.getMTerm().getName()
        if master.startswith("SDFH") and pin == "SI":
            found.append((inst, inst.findITerm("QN").getNet(), 1, None))
        elif master.startswith("DLL") and pin == "D":
            found.append((inst, inst.findITerm("Q").getNet(), 0, None))
        elif master in partition_chains and pin in partition_chains[master]:
            scan_out, flops, inner_stitch = partition_chains[master][pin]
            found.append((inst, inst.findITerm(scan_out).getNet(), flops, inner_stitch))
    return found


def buffer_outputs(net):
    outputs = []
    for iterm in net.getITerms():
        master = iterm.getInst().getMaster().getName()
        if iterm.isInputSignal() and re.match(r"^(BUF|HB\d|INV)", master):
            for output in iterm.getInst().getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    outputs.append(output.getNet())
    return outputs


def ends_at_port(net):
    return [bterm.getName() for bterm in net.getBTerms() if bterm.getName().startswith("scan_out[")]


# Hold repair strings buffers on shift paths: five in a row stand before a scan input of the top in run
# signoff-13, where the bound of 4 used before lost three top chains. The bound only ends a loop.
def next_steps(net, partition_chains, depth=64):
    steps = scan_loads(net, partition_chains)
    if steps or depth == 0:
        return steps
    for output in buffer_outputs(net):
        if ends_at_port(output):
            return [(None, output, 0, None)]
        steps += next_steps(output, partition_chains, depth - 1)
    return steps


# {scan_in: (scan_out, flops, (longest stitch, its ends))} of every chain of a level
def chains(block, partition_chains):
    found = {}
    for bterm in block.getBTerms():
        if not bterm.getName().startswith("scan_in[") or bterm.getNet() is None:
            continue
        net = bterm.getNet()
        flops = 0
        previous = None
        longest = (0.0, "")
        seen = set()
        end = None
        while net is not None and net.getName() not in seen:
            seen.add(net.getName())
            ports = ends_at_port(net)
            if ports:
                end = ports[0]
                break
            steps = next_steps(net, partition_chains)
            if len(steps) != 1:
                break
            inst, net, count, inner = steps[0]
            if inst is None:
                continue
            flops += count
            if inner is not None:
                longest = max(longest, inner)
            partition = inst.getMaster().isBlock()
            # stitches to and from partition ports are left out, like those to and from the level's ports
            if previous is not None and not partition and not previous.getMaster().isBlock():
                (x1, y1), (x2, y2) = centre(block, previous), centre(block, inst)
                length = abs(x2 - x1) + abs(y2 - y1)
                longest = max(longest, (length, f"{previous.getName()} to {inst.getName()}"))
            previous = inst
        if end:
            found[bterm.getName()] = (end, flops, longest)
    return found


def check_chains(level, block, level_chains):
    if not level_chains:
        check(False, f"{level}: no chains")
        return
    inputs = sum(1 for bterm in block.getBTerms() if bterm.getName().startswith("scan_in["))
    check(len(level_chains) == inputs, f"{level}: {len(level_chains)} of {inputs} scan_in ports reach a scan_out port")
    lengths = [flops for end, flops, stitch in level_chains.values()]
    mean = sum(lengths) / len(lengths)
    spread = max(abs(length - mean) / mean * 100.0 for length in lengths)
    check(spread <= BALANCE_LIMIT,
          f"{level}: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{spread:.2f}% from the mean of {mean:.1f} (at most {BALANCE_LIMIT:.0f}%)")
    stitch, ends = max(stitch for end, flops, stitch in level_chains.values())
    check(stitch <= STITCH_LIMIT, f"{level}: longest stitch {stitch:.2f} um, at most {STITCH_LIMIT:.0f} um ({ends})")


def check_ir(level, report):
    if not report or not os.path.isfile(report):
        check(False, f"{level}: IR drop not run (no signoff report {report or 'given'})")
        return None
    with open(report) as handle:
        figures = json.load(handle).get("figures", {})
    if "ir_drop_pct" not in figures:
        check(False, f"{level}: IR drop not run ({report} has no ir_drop_pct)")
        return None
    drop = float(figures["ir_drop_pct"])
    check(drop <= IR_SHARE[level], f"{level}: static IR drop {drop:.2f}%, at most its share of {IR_SHARE[level]}%")
    return drop


def main():
    arguments = sys.argv[1:] + [""] * 4
    lane_path, top_path, lane_report, top_report = arguments[:4]
    for path in (lane_path, top_path):
        if not os.path.isfile(path):
            print(f"check_targets: FAIL no database {path}")
            sys.exit(1)
    lane = load(lane_path)
    top = load(top_path)

    # threshold-voltage mix, per level and over the chip with its four partitions
    lane_cells, lane_slvt = cell_counts(lane)
    top_cells, top_slvt = cell_counts(top)
    copies = sum(1 for inst in top.getInsts() if inst.getMaster().getName() == "wfc_lane")
    check(copies == len(LANES), f"wfc_top holds {copies} copies of wfc_lane")
    for level, cells, slvt in (("wfc_lane", lane_cells, lane_slvt), ("wfc_top", top_cells, top_slvt),
                               ("chip", top_cells + copies * lane_cells, top_slvt + copies * lane_slvt)):
        share = 100.0 * slvt / cells
        check(share <= SLVT_LIMIT, f"{level}: SLVT {share:.1f}% of {cells} instances, at most {SLVT_LIMIT:.0f}%")

    # partition utilisation over its core, cells, taps and SRAMs, without fill and decap
    core = lane.getCoreArea()
    area = 0.0
    for inst in lane.getInsts():
        master = inst.getMaster()
        if not re.match(r"^(FILL|DECAP)", master.getName()):
            area += microns(lane, master.getWidth()) * microns(lane, master.getHeight())
    utilisation = 100.0 * area / (microns(lane, core.dx()) * microns(lane, core.dy()))
    check(abs(utilisation - UTILISATION) <= UTILISATION_TOLERANCE,
          f"wfc_lane: utilisation {utilisation:.2f}% over the core, {UTILISATION:.0f} +/- {UTILISATION_TOLERANCE:.0f}")

    # channels between the partitions of each pair
    boxes = {name: top.findInst(name).getBBox() for name in LANES}
    for upper, lower in (("u_lane0", "u_lane1"), ("u_lane2", "u_lane3")):
        channel = microns(top, boxes[upper].yMin() - boxes[lower].yMax())
        check(0 <= channel <= CHANNEL_LIMIT,
              f"wfc_top: channel between {upper} and {lower} {channel:.2f} um, at most {CHANNEL_LIMIT:.0f} um")

    # scan chains: the top's run through the partitions, whose chains count in their length
    lane_chains = chains(lane, {})
    check_chains("wfc_lane", lane, lane_chains)
    inner = {scan_in: (end, flops, stitch) for scan_in, (end, flops, stitch) in lane_chains.items()}
    check_chains("wfc_top", top, chains(top, {"wfc_lane": inner}) if lane_chains else {})

    # static IR drop against each level's share; the drops add up
    drops = [check_ir("wfc_lane", lane_report), check_ir("wfc_top", top_report)]
    if None not in drops:
        total = sum(drops)
        check(total <= sum(IR_SHARE.values()), f"chip: IR drop {total:.2f}% of both levels, at most {sum(IR_SHARE.values()):.1f}%")

    if misses:
        print(f"check_targets: FAIL {len(misses)} targets missed")
        sys.exit(1)
    print("check_targets: PASS")


main()
