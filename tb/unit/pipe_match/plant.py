#!/usr/bin/env python3
import os
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.getcwd()
WORK = os.path.join(ROOT, "build", "pipe_match", "plant")
RTL = "rtl/engine/match_loop.sv"
BENCH = "tb/unit/pipe_match/match_tb.cpp"
MAKEFILE = "tb/unit/pipe_match/pipe_match.mk"

# name, original text, planted text, check group that must report it ("%" and part of the message for an
# RTL assertion), and the file if not the RTL
PLANTS = [
    ("merge-second-ignored",
     "second_hit  = m3_second_valid && m3_second_bucket == bucket && m3_second_position == 2'(k);",
     "second_hit  = 1'b0;", "merge-second"),
    ("merge-first-ignored",
     "first_hit   = m3_write_valid && m3_write_bucket == bucket && m3_write_position == 2'(k);",
     "first_hit   = 1'b0;", "merge-first"),
    ("first-usable-last", "m1_first[k] = m1_usable[k] && earlier == '0;",
     "m1_first[k] = m1_usable[k] && (m1_usable >> (k + 1)) == '0;", "lookup-read"),
    ("leave-ignores-named", "fl_users[e] == '0 && !m2_named[e];", "fl_users[e] == '0;", "leave-named"),
    ("newer-misses-first", "m1_older_undecided = lane_places", "m1_older_undecided = 1'b0 && lane_places",
     "order-newer"),
    ("own-hold-ignored", "picked_own_hold  = (first & m2_own_hold) != '0;", "picked_own_hold  = 1'b0;",
     "own-hold"),
    ("source-clear-dropped", "m3_second_valid    <= move_commit;", "m3_second_valid    <= 1'b0;",
     "move-commit"),
    ("exclusion-kept", "if (port_b_in_1[c]) excluded", "if (1'b0) excluded", "exclusion-clear"),
    ("insert-tie-alternate", "use_2            = count_2 > count_1;", "use_2            = count_2 >= count_1;",
     "insert"),
    ("end-hold-not-forwarded", "rw_hold_frame <= flight_rw_valid && flight_rw.hold_write",
     "rw_hold_frame <= 1'b0 && flight_rw.hold_write", "end-forward"),
    ("delete-keeps-wait", "if (port_b_delete) ctx_dead[c] <= 1'b1;", "if (1'b0) ctx_dead[c] <= 1'b1;",
     "wait-cancel"),
    ("move-keeps-wait-target", "if (port_b_source) ctx_target[c] <= {!target[2], port_b_destination[1:0]};",
     "if (1'b0) ctx_target[c] <= {!target[2], port_b_destination[1:0]};", "wait-retarget"),
    ("destination-key-not-copied",
     "key_copy       <= flight_key_write_valid && flight_rw_valid && flight_rw.destination_write && !rst && !clear;",
     "key_copy       <= 1'b0;", "move-commit"),
    ("retarget-keeps-bucket",
     "if (port_b_source) ctx_target[c] <= {!target[2], port_b_destination[1:0]};",
     "if (port_b_source) ctx_target[c] <= {target[2], port_b_destination[1:0]};", "wait-retarget"),
    # faults of the surroundings that the RTL's assertions must report
    ("key-changed-before-copy", "    b.dut().key_write_valid = 0;\n    // the destination takes",
     "    b.dut().key_write_valid = 0;\n    b.dut().key_write_low = 1;\n    // the destination takes",
     "%changed before its copy", BENCH),
    ("maintenance-after-move",
     "    Out o = b.run(op);\n    expect(g, o.read_push && o.read_kind == READ_MOVE",
     "    Out o = b.run_pair(op, op).first;\n    expect(g, o.read_push && o.read_kind == READ_MOVE",
     "%maintenance operation in M1", BENCH),
    ("moved-mark-lost", "else if (move_commit && maint_entry.flight == FW'(e)) fl_moved[e] <= 1'b1;",
     "else if (1'b0) fl_moved[e] <= 1'b1;", "move-commit"),
    ("commit-ignores-queued-write", "move_commit  = m2_active && m2_move_commit && m2_destination_writes_zero;",
     "move_commit  = m2_active && m2_move_commit;", "move-commit"),
    # moved here from the record path with the check of the M2 write that RW used to make itself
    ("ended-in-r2-missed", "(end_status && (hold_found ? wrote_hold : wrote_wait))",
     "(end_status && (hold_found ? wrote_hold : 1'b0))", "m2-wrote"),
    ("hold-write-missed", "(end_status && (hold_found ? wrote_hold : wrote_wait))",
     "(end_status && (hold_found ? 1'b0 : wrote_wait))", "m2-wrote"),
]


def run(plant):
    name, old, new, expected = plant[:4]
    planted = plant[4] if len(plant) > 4 else RTL
    tree = os.path.join(WORK, name)
    shutil.rmtree(tree, ignore_errors=True)
    os.makedirs(tree)
    for item in ["rtl", "tb"]:
        shutil.copytree(os.path.join(ROOT, item), os.path.join(tree, item))
    path = os.path.join(tree, planted)
    text = open(path).read()
    if text.count(old) != 1:
        return name, "NOT APPLIED", expected, ""
    open(path, "w").write(text.replace(old, new))
    os.makedirs(os.path.join(tree, "out"))
    os.symlink(os.path.join(tree, "out"), os.path.join(tree, "build"), target_is_directory=True)
    result = subprocess.run(["make", "--no-print-directory", "-f", MAKEFILE, "pipe-match-sim"], cwd=tree,
                            capture_output=True, text=True)
    output = result.stdout + result.stderr
    if expected.startswith("%"):
        lines = [l for l in output.splitlines() if "%Error" in l and expected[1:] in l]
    else:
        lines = [l for l in output.splitlines() if l.startswith(f"FAIL {expected}:")]
    last = output.strip().splitlines()[-1:] or [""]
    status = "caught" if result.returncode and lines else "MISSED"
    return name, status, expected, lines[0] if lines else last[0]


def main():
    shutil.rmtree(WORK, ignore_errors=True)
    jobs = int(os.environ.get("PLANT_JOBS", "2"))
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(run, PLANTS))
    missed = 0
    for name, status, expected, line in results:
        print(f"{status:12} {name:28} {expected:16} {line}")
        missed += status != "caught"
    print(f"plants: {len(results) - missed} caught, {missed} not")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
