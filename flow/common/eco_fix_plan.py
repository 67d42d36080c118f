"""Plan and check of the hold ECO on the routed top (make eco-fix-top), on the top's own extraction.

The ECO before it (flow/common/eco.tcl) repairs functional setup and hold on the same extraction, but times the nets
that it changes on their global routes. This extraction (flow/common/eco_fix_timing.tcl: OpenRCX with the kit's
rules, one corner and one mode a session) gave the same SPEF as sign-off's on the routed top of run top-12, net for
net, so the targets cover only flat timing (scripts/flat_timing.tcl): its views of the partitions may differ by
2 ps, and it reads paths from the input ports 5.4 ps worse again, since its port reference counts the partitions'
registers (-5.7 ps at scan_in[29] against -0.32 ps on run signoff-04's top).

  plan    extract the database, time hold at FF in every mode, and list each endpoint whose hold slack lies
          below its target (PORT_TARGET for a path from an input port, TARGET for the rest) in any mode, with
          the number of delay buffers that it takes (BUFFER_PS of hold each), where its setup slack at SS in
          every mode leaves room for them (SETUP_PS each, and SETUP_ROOM besides). Writes OUT: "PIN COUNT" a line.
  verify  extract the database and time it in every mode at SS and FF; exits 1 on a negative slack (sign-off's
          slack check then judges it) and 2 when a session fails.
  compare extract the database and time every mode at SS and FF with this extraction and with sign-off's
          (SIGNOFF, a folder of SS.spef and FF.spef of the same database), and give the difference at each endpoint
          under 60 ps of slack (setup at SS, hold at FF): worst, spread and the endpoints near the limit. With
          ECO_SLACKS, the endpoint slacks that the ECO's functional session read before its repair, those are
          compared with sign-off's too. Exits 2 when a session fails or nothing could be compared.

Run as: python3 flow/common/eco_fix_plan.py plan|verify DATABASE DIR VIEWS [OUT]
        python3 flow/common/eco_fix_plan.py compare DATABASE DIR VIEWS SIGNOFF [ECO_SLACKS]
from the checkout's root, with THREADS sessions at a time (environment, default 4). A session that fails, or a
plan that cannot be made, exits 2.
"""
import math
import os
import subprocess
import sys

MODES = ["func", "shift", "capture", "mbist"]
PORT_TARGET = 8.0
TARGET = 2.0
BUFFER_PS = 8.0
SETUP_PS = 30.0
SETUP_ROOM = 20.0
SCRIPT = "flow/common/eco_fix_timing.tcl"


def session(env, log):
    full = dict(os.environ)
    full.update(env)
    with open(log, "w") as channel:
        return subprocess.Popen(["timeout", "1800", "openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", SCRIPT],
                                env=full, stdout=channel, stderr=subprocess.STDOUT)


def run_all(jobs, width):
    """jobs: list of (env, log, out); runs them width at a time; returns the outs' lines by out, or fails."""
    results = {}
    failed = []
    for start in range(0, len(jobs), width):
        running = [(session(env, log), log, out) for env, log, out in jobs[start:start + width]]
        for process, log, out in running:
            process.wait()
            lines = []
            if out is not None and os.path.isfile(out):
                with open(out) as channel:
                    lines = [line.rstrip("\n").split("\t") for line in channel]
            if process.returncode != 0 or (out is not None and (not lines or lines[-1] != ["done"])):
                failed.append(log)
            results[out] = lines
    if failed:
        print(f"eco_fix_plan: FAIL sessions did not finish: {', '.join(failed)}")
        sys.exit(2)
    return results


def extract(database, folder, width):
    spef = os.path.join(folder, "top.spef")
    run_all([({"FIX_STEP": "extract", "FIX_DB": database, "FIX_SPEF": spef}, os.path.join(folder, "extract.log"), None)], width)
    if not os.path.isfile(spef) or os.path.getsize(spef) == 0:
        print(f"eco_fix_plan: FAIL no extraction in {spef}")
        sys.exit(2)
    return spef


def timing_jobs(step, database, spef, views, folder, extra):
    jobs = []
    for mode in MODES:
        out = os.path.join(folder, f"{step}_{mode}.txt")
        env = {"FIX_STEP": step, "FIX_DB": database, "FIX_SPEF": spef, "FIX_MODE": mode, "FIX_OUT": out, "FIX_VIEWS": views}
        env.update(extra)
        jobs.append((env, os.path.join(folder, f"{step}_{mode}.log"), out))
    return jobs


def worst(results):
    rows = []
    for out, lines in results.items():
        for line in lines:
            if line[0] == "worst":
                rows.append((line[1], line[2], float(line[3]), float(line[4])))
    return rows


def plan(database, folder, views, out, width):
    spef = extract(database, folder, width)
    target = max(PORT_TARGET, TARGET)
    holds = run_all(timing_jobs("hold", database, spef, views, folder, {"FIX_TARGET": str(target)}), width)
    need = {}
    for lines in holds.values():
        for line in lines:
            if line[0] != "hold":
                continue
            pin, slack, start = line[1], float(line[2]), line[3]
            goal = PORT_TARGET if "/" not in start else TARGET
            if slack < goal:
                need[pin] = max(need.get(pin, 0.0), goal - slack)
                print(f"eco_fix_plan: hold {slack:.2f} ps at {pin} from {start} (target {goal:.0f} ps)")
    pins_file = os.path.join(folder, "pins.txt")
    with open(pins_file, "w") as channel:
        channel.write("".join(f"{pin}\n" for pin in sorted(need)))
    setup = {}
    if need:
        setups = run_all(timing_jobs("setup", database, spef, views, folder, {"FIX_PINS": pins_file}), width)
        for lines in setups.values():
            for line in lines:
                if line[0] == "setup" and line[2] != "none":
                    setup[line[1]] = min(setup.get(line[1], math.inf), float(line[2]))
    chosen = []
    refused = []
    for pin in sorted(need):
        count = math.ceil(need[pin] / BUFFER_PS)
        room = setup.get(pin, math.inf)
        if room < count * SETUP_PS + SETUP_ROOM:
            refused.append(f"{pin} (setup {room:.1f} ps for {count} buffers)")
            continue
        chosen.append((pin, count))
    with open(out, "w") as channel:
        channel.write("".join(f"{pin} {count}\n" for pin, count in chosen))
    print(f"eco_fix_plan: {len(chosen)} endpoints get {sum(c for _, c in chosen)} delay buffers ({out})")
    if refused:
        print(f"eco_fix_plan: left without delay for want of setup slack: {', '.join(refused)}")
    return 0


def verify(database, folder, views, width):
    spef = extract(database, folder, width)
    results = run_all(timing_jobs("hold", database, spef, views, folder, {"FIX_TARGET": "0"}), width)
    results.update(run_all(timing_jobs("setup", database, spef, views, folder, {"FIX_PINS": os.devnull}), width))
    rows = worst(results)
    failures = []
    print(f"{'mode':8} {'corner':6} {'setup_ps':>10} {'hold_ps':>10}")
    for mode, corner, setup, hold in sorted(rows):
        print(f"{mode:8} {corner:6} {setup:10.2f} {hold:10.2f}")
        if corner == "SS" and setup < 0:
            failures.append(f"setup {mode} SS {setup:.2f} ps")
        if corner == "FF" and hold < 0:
            failures.append(f"hold {mode} FF {hold:.2f} ps")
    if len(rows) != 2 * len(MODES):
        print(f"eco_fix_plan: FAIL {len(rows)} of {2 * len(MODES)} sessions reported ({database})")
        return 2
    if failures:
        print(f"eco_fix_plan: FAIL {', '.join(failures)} ({database})")
        return 1
    print(f"eco_fix_plan: PASS setup at SS and hold at FF in every mode on the top's own extraction ({database})")
    return 0


def slack_lists(database, spefs, views, folder, tag, width):
    """endpoint slacks by (mode, corner, kind) from one extraction: spefs maps slow and fast to a SPEF"""
    jobs = []
    for mode in MODES:
        for corner in ("slow", "fast"):
            out = os.path.join(folder, f"{tag}_{mode}_{corner}.txt")
            env = {"FIX_STEP": "slacks", "FIX_DB": database, "FIX_SPEF": spefs[corner], "FIX_MODE": mode,
                   "FIX_CORNER": corner, "FIX_TARGET": "60", "FIX_OUT": out, "FIX_VIEWS": views}
            jobs.append((env, os.path.join(folder, f"{tag}_{mode}_{corner}.log"), out))
    results = run_all(jobs, width)
    slacks = {}
    for out, lines in results.items():
        mode, corner = os.path.basename(out)[len(tag) + 1:-4].rsplit("_", 1)
        for line in lines:
            if line[0] in ("min", "max"):
                slacks.setdefault((mode, corner, line[0]), {})[line[1]] = float(line[2])
    return slacks


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * (len(ordered) - 1) + 0.5))]


def difference_rows(label, own, reference):
    """own minus reference at the endpoints of both: positive where own reads more slack than sign-off"""
    common = sorted(set(own) & set(reference))
    if not common:
        return None
    delta = [own[pin] - reference[pin] for pin in common]
    near = [own[pin] - reference[pin] for pin in common if reference[pin] < 20.0]
    worst_pin = max(common, key=lambda pin: own[pin] - reference[pin])
    return (f"{label:22} {len(common):6d} {min(reference.values()):9.2f} {min(own.values()):9.2f} "
            f"{max(delta):8.2f} {min(delta):8.2f} {sum(delta) / len(delta):7.2f} "
            f"{percentile([abs(d) for d in delta], 0.95):7.2f} "
            f"{(max(near) if near else float('nan')):8.2f} {len(near):5d}  {worst_pin}")


def compare(database, folder, views, signoff, eco_slacks, width):
    own_spef = extract(database, folder, width)
    signoff_spefs = {"slow": os.path.join(signoff, "SS.spef"), "fast": os.path.join(signoff, "FF.spef")}
    for path in signoff_spefs.values():
        if not os.path.isfile(path):
            print(f"eco_fix_plan: FAIL no sign-off extraction {path}")
            return 2
    own = slack_lists(database, {"slow": own_spef, "fast": own_spef}, views, folder, "own", width)
    reference = slack_lists(database, signoff_spefs, views, folder, "signoff", width)
    print(f"{'check':22} {'ends':>6} {'signoff':>9} {'own':>9} {'maxdiff':>8} {'mindiff':>8} {'mean':>7} "
          f"{'p95abs':>7} {'max<20':>8} {'n<20':>5}  endpoint of maxdiff")
    compared = 0
    for mode in MODES:
        for corner, kind, name in (("fast", "min", "hold FF"), ("slow", "max", "setup SS")):
            key = (mode, corner, kind)
            row = difference_rows(f"{mode} {name}", own.get(key, {}), reference.get(key, {}))
            if row:
                print(row)
                compared += 1
    if eco_slacks:
        session = {"min": {}, "max": {}}
        with open(eco_slacks) as channel:
            for line in channel:
                kind, pin, slack = line.split()
                session[{"hold": "min", "setup": "max"}[kind]][pin] = float(slack)
        for corner, kind, name in (("fast", "min", "hold FF"), ("slow", "max", "setup SS")):
            row = difference_rows(f"eco session {name}", session[kind], reference.get(("func", corner, kind), {}))
            if row:
                print(row)
                compared += 1
    if compared == 0:
        print("eco_fix_plan: FAIL no endpoint compared")
        return 2
    print(f"eco_fix_plan: compared {compared} mode and corner pairs (slacks in ps; diff = own - sign-off)")
    return 0


def main(argv):
    if len(argv) >= 6 and argv[1] == "compare":
        database, folder, views, signoff = argv[2:6]
        os.makedirs(folder, exist_ok=True)
        width = int(os.environ.get("THREADS", "4"))
        return compare(database, folder, views, signoff, argv[6] if len(argv) > 6 else None, width)
    if len(argv) < 5 or argv[1] not in ("plan", "verify") or (argv[1] == "plan" and len(argv) < 6):
        print("eco_fix_plan: FAIL usage: eco_fix_plan.py plan|verify DATABASE DIR VIEWS [OUT]")
        return 2
    step, database, folder, views = argv[1:5]
    if not os.path.isfile(database):
        print(f"eco_fix_plan: FAIL no database {database}")
        return 2
    os.makedirs(folder, exist_ok=True)
    width = int(os.environ.get("THREADS", "4"))
    if step == "plan":
        return plan(database, folder, views, argv[5], width)
    return verify(database, folder, views, width)


sys.exit(main(sys.argv))
