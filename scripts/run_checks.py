#!/usr/bin/env python3
"""Runs the make targets of a check set side by side and prints one summary line."""
import argparse, os, signal, subprocess, sys, time
from concurrent.futures import ThreadPoolExecutor

# shared libraries several checks link, built once before the checks run side by side
PREPARE = ["model-lib"]

# check sets: each entry is a make target that must exit 0
SETS = {
    "ci": ["pincheck", "pincheck-negative", "lint", "model-test", "mac-test", "lane-test",
           "mgmt-test", "engine-units-test", "path-search-test", "classifier-test",
           "tb-smoke", "icarus-xcheck", "icarus-xcheck-negative", "pack", "mutation-test",
           "lint-pipe", "pipe-front-test", "pipe-match-test", "pipe-record-test", "pipe-newflow-test",
           "pipe-walks-test", "pipe-engine-test", "pnr-report-negative"],
}

# checks that read the netlist that pack synthesizes, started once every other check has ended so that
# only one synthesis runs
AFTER = {
    "ci": ["reset-data-check", "reset-data-check-negative"],
}

# The synthesis behind pack is the longest check by far and runs on one core, so the other checks run
# at a lower priority to leave it that core.
LEAD = {"pack"}

# wall-clock limit of one check; a check past it is killed and fails
LIMIT = {"pack": 3600}
DEFAULT_LIMIT = 3600
KNOWN = "tests/known_checks.txt"

def run(target, logdir):
    start = time.time()
    log = os.path.join(logdir, f"{target}.log")
    with open(log, "w") as out:
        command = ["make", "--no-print-directory", target]
        if target not in LEAD:
            command = ["nice", "-n", "10"] + command
        child = subprocess.Popen(command, stdout=out,
                                 stderr=subprocess.STDOUT, start_new_session=True)
        try:
            rc = child.wait(timeout=LIMIT.get(target, DEFAULT_LIMIT))
        except subprocess.TimeoutExpired:
            os.killpg(child.pid, signal.SIGKILL)
            child.wait()
            out.write(f"\nrun_checks: {target} stopped after {LIMIT.get(target, DEFAULT_LIMIT)} s\n")
            rc = 124
    return target, rc, time.time() - start, log

def read_known():
    known = {}
    if os.path.exists(KNOWN):
        for line in open(KNOWN):
            text = line.split("#", 1)[0].strip()
            if text:
                name, _, reason = text.partition(" ")
                known[name] = reason.strip()
    return known

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("set", choices=sorted(SETS))
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    logdir = os.path.join("build", "checks")
    os.makedirs(logdir, exist_ok=True)
    targets = SETS[args.set]
    later = AFTER.get(args.set, [])
    passed, failed, misses = [], [], []
    known = read_known()
    for target in PREPARE:
        _, rc, seconds, log = run(target, logdir)
        if rc:
            print(f"FAIL {target} ({seconds:.0f} s)")
            print(open(log).read()[-3000:])
            print(f"checks: 0 passed, {len(targets) + len(later)} failed")
            return 1
    def report(target, rc, seconds, log):
        # a listed check that fails is a known miss; one that passes is reported so the list is corrected
        if rc and target in known:
            misses.append(target)
            print(f"FAIL {target} ({seconds:.0f} s), known miss: {known[target]}", flush=True)
        elif rc:
            failed.append(target)
            print(f"FAIL {target} ({seconds:.0f} s)", flush=True)
        elif target in known:
            passed.append(target)
            print(f"pass {target} ({seconds:.0f} s), listed in {KNOWN} as a known miss: the list is stale",
                  flush=True)
        else:
            passed.append(target)
            print(f"pass {target} ({seconds:.0f} s)", flush=True)
        if rc:
            with open(log) as f:
                tail = f.readlines()[-25:]
            print("".join("    " + line for line in tail), end="")

    for group in (targets, later):
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            for result in pool.map(lambda t: run(t, logdir), group):
                report(*result)
    if misses:
        print(f"known misses: {' '.join(misses)} (listed in {KNOWN} and the README)")
    print(f"checks: {len(passed)} passed, {len(failed)} failed")
    return 1 if failed else 0

if __name__ == "__main__":
    sys.exit(main())
