#!/usr/bin/env python3
import os
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.getcwd()
WORK = os.path.join(ROOT, "build", "pipe_walks", "plant")
MAKEFILE = "tb/unit/pipe_walks/pipe_walks.mk"
WALKS = "rtl/engine/flow_walks.sv"
MAINTENANCE = "rtl/engine/maintenance.sv"

# name, file, original text, planted text, check that must report it ("%Error" for an RTL assertion, None
# for a fault shown to be equivalent)
PLANTS = [
    ("close-ignores-count", WALKS,
     "!(read_source == WALK_RELEASE && read_entry == RELEASE_W'(r)) && handover_count[r] == '0 &&",
     "!(read_source == WALK_RELEASE && read_entry == RELEASE_W'(r)) &&", "close-count"),
    ("append-at-tail-lost", WALKS,
     "if (!started && (!entry_unread[r] || (reading && finishing))) begin",
     "if (!started && !entry_unread[r]) begin", "liveness"),
    ("share-below-two", WALKS,
     "9'(pending_next) + 9'd1 >= 9'(cfg.pending_share)", "9'(pending_next) + 9'd2 >= 9'(cfg.pending_share)",
     "share-flags"),
    ("cap-from-old-count", WALKS,
     "unest_at_cap[port]              <= unest_next >= cfg.unest_cap;",
     "unest_at_cap[port]              <= unest_count[port] >= cfg.unest_cap;", "cap-flag"),
    ("reservation-not-kept", WALKS,
     "        if (entry_state[r] == ENTRY_RESERVED) begin\n          found = 1'b1;\n          pick  = RELEASE_W'(r);",
     "        if (entry_state[r] == ENTRY_RESERVED && 1'b0) begin\n          found = 1'b1;\n          pick  = RELEASE_W'(r);",
     "release-next"),
    ("close-in-odd-cycle", WALKS,
     "if (odd_cycle && close_ready && !takeover_mode && !takeover_start) begin",
     "if (!odd_cycle && close_ready && !takeover_mode && !takeover_start) begin", "close-even"),
    ("takeover-skips-nodes", WALKS,
     "TAKEOVER_WALK: if (read_source == WALK_TAKEOVER && read_go && read_node == NODE_W'(NODES - 1))",
     "TAKEOVER_WALK: if (read_source == WALK_TAKEOVER && read_go && read_node == NODE_W'(ATTACHMENTS - 1))",
     "takeover-idle"),
    ("takeover-skips-nodes-2", WALKS,
     "if (read_node == NODE_W'(NODES - 1)) read_source <= WALK_NONE;",
     "if (read_node == NODE_W'(ATTACHMENTS - 1)) read_source <= WALK_NONE;", "takeover-all"),
    ("mark-current-epoch", WALKS,
     "attach_data.epoch != lane_epoch[attach_data.lane] && !(attach_data.ended && !attach_data.good);",
     "attach_data.epoch == lane_epoch[attach_data.lane] && !(attach_data.ended && !attach_data.good);",
     "epoch-mark"),
    # equivalent under the record path's timing: a close job is taken at the first even cycle after
    # the one ahead of it and decided three cycles later, before a handover raised after the push can
    # have been delivered, so the wait of CLOSE_WAIT cycles is a margin the bench cannot show
    ("refused-close-at-once", WALKS,
     "(!close_pending[r] || (close_refused[r] && close_age[r] == 4'(CLOSE_WAIT)))) begin",
     "(!close_pending[r] || close_refused[r])) begin", None),
    ("handover-count-kept", WALKS,
     "- 5'(pop && buffer_out.listed && buffer_out.handover && buffer_out.entry == RELEASE_W'(r));", ";",
     "handover-count"),
    ("list-goes-past-tail", WALKS,
     "assign finishing     = read_source == WALK_RELEASE ? read_node == entry_tail[read_entry] : read_node == list_tail;",
     "assign finishing     = read_source == WALK_RELEASE ? read_node == entry_tail[read_entry] : 1'b0;", "%Error"),
    ("epoch-marks-unsettled", WALKS,
     "if (read_source == WALK_EPOCH && epoch_pass == (LIST_W + 1)'(1)) epoch_settle <= 3'd4;",
     "if (read_source == WALK_EPOCH && epoch_pass == (LIST_W + 1)'(1)) epoch_settle <= 3'd0;", "epoch-walking"),
    ("list-head-not-refilled", WALKS, ": list_ram[list_second[LIST_W-1:0]];", ": list_ram[list_read[LIST_W-1:0]];",
     "%Error"),
    ("buffered-from-old-contents", WALKS, "buffered[buffer_next[k].entry] <= 1'b1;", "buffered[buffer[k].entry] <= 1'b1;",
     "close-delivered"),
    ("offer-during-epoch-pass", MAINTENANCE,
     "assign offer_take = load && !epoch_walking;", "assign offer_take = load;",
     "offer-take"),
    ("offer-before-settled", MAINTENANCE,
     "assign load       = held == HELD_EMPTY && empty_settled && running;",
     "assign load       = held == HELD_EMPTY && running;", "offer-take"),
    ("commit-for-live-age", MAINTENANCE,
     "(held == HELD_COMMIT && maint_commit_valid && maint_commit.code == MC_DONE &&\n                           register_entry.kind == MAINT_REPLACE);",
     "(held == HELD_COMMIT && maint_commit_valid && maint_commit.code == MC_DONE);", "release-commit"),
    ("moves-from-the-root", MAINTENANCE,
     "next_entry = move_entry(register_entry, 2'd0);", "next_entry = move_entry(register_entry, search_depth - 2'd1);",
     "maint-entry"),
    ("exclusion-kept", MAINTENANCE,
     "next_entry.excluded = next_entry.excluded & ~written;", "next_entry.excluded = next_entry.excluded;",
     "maint-entry"),
    ("flush-only-offered", MAINTENANCE,
     "assign flush_writes = register_entry.kind == MAINT_MOVE_COMMIT && (held == HELD_OFFERED || held == HELD_FLIGHT);",
     "assign flush_writes = register_entry.kind == MAINT_MOVE_COMMIT && held == HELD_OFFERED;", "flush-writes"),
    ("abandoned-move-dropped", MAINTENANCE,
     "              if (register_entry.kind == MAINT_MOVE) begin\n                next_entry   = home_entry(register_entry);",
     "              if (1'b0) begin\n                next_entry   = home_entry(register_entry);", "maint-valid"),
]

TARGETS = {WALKS: "pipe-walks-sim", MAINTENANCE: "pipe-maintenance-sim"}


def run(plant):
    name, path, old, new, expected = plant
    tree = os.path.join(WORK, name)
    shutil.rmtree(tree, ignore_errors=True)
    os.makedirs(tree)
    for item in ["rtl", "tb"]:
        shutil.copytree(os.path.join(ROOT, item), os.path.join(tree, item))
    target = os.path.join(tree, path)
    text = open(target).read()
    if text.count(old) != 1:
        return name, "NOT APPLIED", expected, ""
    open(target, "w").write(text.replace(old, new))
    os.makedirs(os.path.join(tree, "build"))
    result = subprocess.run(["make", "--no-print-directory", "-f", MAKEFILE, TARGETS[path]], cwd=tree,
                            capture_output=True, text=True)
    output = result.stdout + result.stderr
    last = output.strip().splitlines()[-1:] if output.strip() else [""]
    if expected is None:
        return name, "equivalent" if result.returncode == 0 else "NOT EQUIVALENT", "-", last[0]
    if expected == "%Error":
        lines = [l for l in output.splitlines() if "%Error" in l and "Assertion failed" in l]
    else:
        lines = [l for l in output.splitlines() if l.startswith(f"FAIL {expected}:")]
    status = "caught" if result.returncode and lines else "MISSED"
    return name, status, expected, lines[0] if lines else last[0]


def main():
    shutil.rmtree(WORK, ignore_errors=True)
    with ThreadPoolExecutor(max_workers=2) as pool:
        results = list(pool.map(run, PLANTS))
    missed = 0
    for name, status, expected, line in results:
        print(f"{status:12} {name:24} {expected:15} {line[:110]}")
        missed += status not in ("caught", "equivalent")
    print(f"plants: {len(results) - missed} caught or equivalent, {missed} not")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
