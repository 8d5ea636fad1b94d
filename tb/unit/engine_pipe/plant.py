#!/usr/bin/env python3
import os
import re
import shutil
import subprocess
import sys

ROOT = os.getcwd()
WORK = os.path.join(ROOT, os.environ.get("PLANT_DIR", "build/engine_pipe/plant"))
SIM = "build/engine_pipe/sim/Vflow_engine_pipe"
RUNNER = "tb/unit/engine_pipe/run_cases.py"

# name, file, original text, planted text, check that must report it, cases that run
PLANTS = [
    ("run-before-clear", "rtl/engine/flow_engine_pipe.sv",
     "else if (filter_clear_ready && hash_ready && sram_ready && !sram_lost) begin",
     "else if (hash_ready && sram_ready && !sram_lost) begin", "reset", "reset"),
    ("lost-ignored", "rtl/engine/flow_engine_pipe.sv", "CTRL_RUN: if (sram_lost || flush) begin",
     "CTRL_RUN: if (flush) begin", "takeover", "takeover"),
    ("flush-keeps-fifos", "rtl/engine/flow_engine_pipe.sv",
     "assign sram_flush = (clear_start && (takeover || flush_seen))",
     "assign sram_flush = (clear_start && sram_takeover)", "flush", "flush"),
    ("flush-skips-walk", "rtl/engine/flow_engine_pipe.sv", "takeover      <= 1'b1;\n          sram_takeover <= sram_lost;",
     "takeover      <= sram_lost;\n          sram_takeover <= sram_lost;", "flush-pending", "flush-pending"),
    ("parity-stuck", "rtl/engine/flow_engine_pipe.sv", "else                  odd_cycle <= !odd_cycle;",
     "else                  odd_cycle <= 1'b1;", "spacing", "traffic"),
    ("hash-buckets-crossed", "rtl/engine/flow_engine_pipe.sv", ".out_i1(hash_i1), .out_i2(hash_i2)",
     ".out_i1(hash_i2), .out_i2(hash_i1)", "hash", "traffic"),
    ("filter-write-lost", "rtl/engine/flow_engine_pipe.sv", ".write_position(filter_write_position), .write_fp(filter_write_fp)",
     ".write_position(filter_write_position), .write_fp(12'd0)", "image", "visible-window"),
    ("record-orders-lost", "rtl/engine/flow_engine_pipe.sv",
     "assign order_valid = order_match_valid || order_record_valid;", "assign order_valid = order_match_valid;",
     "decision", "lane-order"),
    ("takeover-before-drain", "rtl/engine/flow_engine_pipe.sv",
     "assign takeover_start = control == CTRL_STOP && takeover && (takeover_flushed || !sram_takeover) && drained",
     "assign takeover_start = control == CTRL_STOP && takeover", "decision", "takeover-win"),
    ("key-flit-swap", "rtl/engine/link_rx.sv", "3'd3: key[63:32]   = link_data;",
     "3'd3: key[63:32]   = {link_data[15:0], link_data[31:16]};", "order", "traffic"),
    ("old-epoch-kept", "rtl/engine/link_rx.sv", "head_valid <= assembly.epoch == lane_epoch;",
     "head_valid <= 1'b1;", "epoch", "epoch"),
    ("end-passes-lookup", "rtl/engine/link_rx.sv", "assign arriving_behind = head_valid && !head_leaves;",
     "assign arriving_behind = 1'b0;",
     "scoreboard", "tenth-spare-shared"),
    ("rst-open-lost", "rtl/engine/match_loop.sv",
     "(rst_open[op.lane] && rst_decided[op.lane] && !spared && rst_flow));", "1'b0);", "rst-newer", "rst-newer"),
    ("rst-open-any-flow", "rtl/engine/match_loop.sv", "rst_decided[op.lane] && !spared && rst_flow));",
     "rst_decided[op.lane] && !spared));", "rst-blocks-lane", "rst-blocks-lane"),
    ("places-any-flow", "rtl/engine/verdict_places.sv",
     "same_flow[lane] <= flow_bucket[lane][0] == flow_bucket[lane][1] && flow_fp[lane][0] == flow_fp[lane][1];",
     "same_flow[lane] <= 1'b1;", "miss-holds-hit", "miss-holds-hit"),
    ("age-delete-answered", "rtl/engine/record_path.sv",
     "(flight_read.lock == FL_AGE || flight_read.lock == FL_DELETE || context_status.dead)", "context_status.dead",
     "age-lookup", "age-lookup"),
    ("cleared-slot-answered", "rtl/engine/record_path.sv",
     "(flight_read.lock == FL_AGE || flight_read.lock == FL_DELETE || context_status.dead)",
     "(flight_read.lock == FL_AGE || flight_read.lock == FL_DELETE)", "age-lookup", "age-lookup"),
    ("moved-mark-lost", "rtl/engine/match_loop.sv",
     "else if (move_commit && maint_entry.flight == FW'(e)) fl_moved[e] <= 1'b1;",
     "else if (1'b0) fl_moved[e] <= 1'b1;", "moved-job", "moved-job"),
    ("abandon-attaching", "rtl/engine/new_flow_unit.sv",
     "!abandon_counting && !abandon_waits;", "!abandon_counting;", "abandon-good", "release-kinds"),
    ("verdict-old-epoch", "rtl/engine/verdict_return.sv",
     "lane_send[lane]      = source_verdict[source].verdict.epoch == lane_epoch[lane];",
     "lane_send[lane]      = 1'b1;", "verdict-epoch", "epoch-attached"),
]

FAILED = re.compile(r"^check (\S+)\s+(FAIL|known miss): ")
PASSED = re.compile(r"^check (\S+)\s+passed \d+ times$")


def judged(tree, cases, log):
    env = dict(os.environ, PIPE_CASES=cases, PIPE_LOGS=os.path.join(os.path.dirname(log), "cases"),
               PIPE_KNOWN="/dev/null")
    os.makedirs(env["PIPE_LOGS"], exist_ok=True)
    done = subprocess.run([sys.executable, os.path.join(tree, RUNNER), os.path.join(tree, SIM)], cwd=tree, env=env,
                          capture_output=True, text=True)
    with open(log, "w") as file:
        file.write(done.stdout + done.stderr)
    failed, passed = set(), set()
    for line in done.stdout.splitlines():
        if match := FAILED.match(line):
            failed.add(match.group(1))
        elif match := PASSED.match(line):
            passed.add(match.group(1))
    return failed, passed


def copy_tree(target):
    if os.path.exists(target):
        shutil.rmtree(target)
    listed = subprocess.run(["git", "ls-files", "-co", "--exclude-standard"], capture_output=True, text=True,
                            check=True).stdout.split("\n")
    for path in filter(None, listed):
        if path.startswith("build") or not os.path.isfile(path):
            continue
        os.makedirs(os.path.join(target, os.path.dirname(path)), exist_ok=True)
        shutil.copy2(path, os.path.join(target, path))


def main():
    only = os.environ.get("PLANT_ONLY")
    plants = [p for p in PLANTS if not only or p[0] in only.split(",")]
    if not plants:
        print("FAIL: no plant selected")
        return 1
    os.makedirs(WORK, exist_ok=True)

    # the checks must pass on the tree as it is, or a planted fault proves nothing
    if subprocess.run(["make", SIM], capture_output=True).returncode != 0:
        print(f"FAIL: {SIM} does not build")
        return 1
    cases = ",".join(sorted({p[5] for p in plants}))
    base_failed, base_passed = judged(ROOT, cases, os.path.join(WORK, "baseline.log"))

    missed = 0
    for name, path, original, planted, check, case in plants:
        if check in base_failed or check not in base_passed:
            print(f"plant {name:24s} NOT JUDGED: {check} does not pass in {case} on the unplanted tree")
            missed += 1
            continue
        tree = os.path.join(WORK, name)
        copy_tree(tree)
        with open(os.path.join(tree, path)) as file:
            text = file.read()
        if text.count(original) != 1:
            print(f"plant {name:24s} NOT PLACED: its line is not found once in {path}")
            missed += 1
            continue
        with open(os.path.join(tree, path), "w") as file:
            file.write(text.replace(original, planted))
        build = subprocess.run(["make", SIM], cwd=tree, capture_output=True, text=True)
        if build.returncode != 0:
            print(f"plant {name:24s} NOT BUILT: see {tree}/build/engine_pipe/sim/build.log")
            missed += 1
            continue
        failed, _ = judged(tree, case, os.path.join(tree, "plant.log"))

        # an assertion of the RTL that stops the case reports the fault as well
        stopped = False
        case_log = os.path.join(tree, "cases", case + ".log")
        if "run-" + case in failed and os.path.exists(case_log):
            with open(case_log) as file:
                stopped = "Assertion failed" in file.read()
        caught = check in failed or stopped
        by = check if check in failed else "an assertion stop" if stopped else check
        print(f"plant {name:24s} {'caught' if caught else 'MISSED'} by {by} in {case}")
        missed += not caught
        if caught:
            shutil.rmtree(tree)
    print(f"{len(plants) - missed} of {len(plants)} plants caught")
    print("FAIL" if missed else "PASS")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
