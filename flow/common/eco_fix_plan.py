"""Plan and check of the hold ECO on the routed top (make eco-fix-top), on the top's own extraction.

The ECO before it (flow/common/eco.tcl) repairs hold with global-route parasitics and a 15 ps margin; in run
signoff-04 sign-off's extraction then read scan_in[29] into its chain at -0.3 ps, 13.3 ps below the ECO's last
estimate, while this extraction (flow/common/eco_fix_timing.tcl: OpenRCX with the kit's rules, one corner and
one mode a session) read the same -0.32 ps as sign-off on that database. Flat timing (scripts/flat_timing.tcl),
which counts the partitions' registers into the port budgets' reference arrival, read the paths from the scan
inputs 5.4 ps worse again (-5.7 ps at scan_in[29], -1.1 ps at scan_in[24], +1.9 ps at scan_in[28]: 5.4 ps each).

  plan    extract the database, time hold at FF in every mode, and list each endpoint whose hold slack lies
          below its target (PORT_TARGET for a path from an input port, TARGET for the rest) in any mode, with
          the number of delay buffers that it takes (BUFFER_PS of hold each), where its setup slack at SS in
          every mode leaves room for them (SETUP_PS each, and SETUP_ROOM besides). Writes OUT: "PIN COUNT" a line.
  verify  extract the database and time it in every mode at SS and FF; exits 1 on a negative slack (sign-off's
          slack check then judges it) and 2 when a session fails.

Run as: python3 flow/common/eco_fix_plan.py plan|verify DATABASE DIR VIEWS [OUT]
from the checkout's root, with THREADS sessions at a time (environment, default 4). A session that fails, or a
plan that cannot be made, exits 2.
"""
import math
import os
import subprocess
import sys

MODES = ["func", "shift", "capture", "mbist"]
PORT_TARGET = 12.0
TARGET = 5.0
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


def main(argv):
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
