#!/usr/bin/env python3
import os
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.getcwd()
WORK = os.path.join(ROOT, "build", "path_search", "plant")
RTL = "rtl/engine/path_search.sv"

# name, original text, planted text, check that must report it (None for a fault shown to be equivalent)
PLANTS = [
    ("count-returns", "if (take) reads <= reads + 8'd1;", "if (returned) reads <= reads + 8'd1;", None),
    ("no-pruning", "children[head.parent_position] = 1'b0;", "children[head.parent_position] = 1'b1;", "model"),
    ("short-depth-2", "head.record < 6'(FIRST_DEPTH_3)", "head.record < 6'(FIRST_DEPTH_3 - 1)", "model"),
    ("move-fp-position", "move_fp[walk_step]  <= read_fp;",
     "move_fp[walk_step]  <= read_fingerprints[FP_W*(node_position ^ 2'd1) +: FP_W];", "valid"),
    ("walk-past-root", "if (node_record < 6'(FIRST_DEPTH_2)) begin", "if (walk_step == 2'd3) begin", "length"),
    ("count-grants", "if (take) reads <= reads + 8'd1;", "if (request_accept) reads <= reads + 8'd1;", "reads"),
    ("request-ignores-grant", "assign request_open   = issue_ready && (!rd_req || rd_grant);", "assign request_open   = issue_ready;",
     "protocol"),
    ("stale-return", "assign returned = rd_valid && flight_count != 0;", "assign returned = rd_valid;", "reset"),
    ("root-position", "target_slot <= {head.bucket, free_position};", "target_slot <= {head.bucket, 2'd0};", "root"),
    ("found-not-reset", "      found            <= 1'b0;\n      depth ", "      depth ", "four-state"),
    ("step-misses-fresh-write", "fresh_after_node ? fresh_record : record_read", "record_read", "model"),
    ("copy-misses-write", "if (record_write && (advance ? tail_after_node : tail_at_node))", "if (1'b0)", "model"),
    ("child-mask-lost", "record_children[record_tail] <= children;", "record_children[record_tail] <= 4'b1111;",
     "model"),
]

TARGETS = {"four-state": "path-search-four-state"}


def run(plant):
    name, old, new, expected = plant
    tree = os.path.join(WORK, name)
    shutil.rmtree(tree, ignore_errors=True)
    os.makedirs(tree)
    for item in ["rtl", "tb", "model"]:
        shutil.copytree(os.path.join(ROOT, item), os.path.join(tree, item))
    path = os.path.join(tree, RTL)
    text = open(path).read()
    if text.count(old) != 1:
        return name, "NOT APPLIED", expected, ""
    open(path, "w").write(text.replace(old, new))
    os.symlink(os.path.join(tree, "out"), os.path.join(tree, "build"), target_is_directory=True)
    os.makedirs(os.path.join(tree, "out"))
    target = TARGETS.get(expected, "path-search-sim")
    result = subprocess.run(["make", "--no-print-directory", "-f", "tb/unit/path_search/path_search.mk", target],
                            cwd=tree, capture_output=True, text=True)
    last = result.stdout.strip().splitlines()[-1:]
    if expected is None:
        return name, "equivalent" if result.returncode == 0 else "NOT EQUIVALENT", "-", last
    lines = [l for l in result.stdout.splitlines() if l.startswith(f"FAIL {expected}:")]
    status = "caught" if result.returncode and lines else "MISSED"
    return name, status, expected, lines[0] if lines else last


def main():
    shutil.rmtree(WORK, ignore_errors=True)
    with ThreadPoolExecutor(max_workers=8) as pool:
        results = list(pool.map(run, PLANTS))
    missed = 0
    for name, status, expected, line in results:
        print(f"{status:12} {name:22} {expected:9} {line}")
        missed += status not in ("caught", "equivalent")
    print(f"plants: {len(results) - missed} caught or equivalent, {missed} not")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
