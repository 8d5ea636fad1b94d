#!/usr/bin/env python3
"""Plants one fault at a time in a copy of the record path and checks that its simulation fails."""
import os
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.getcwd()
WORK = os.path.join(ROOT, os.environ.get("PLANT_DIR", "build/pipe_record/plant"))
RTL = "rtl/engine/record_path.sv"

# name, original text, planted text
PLANTS = [
    ("job-passes-earlier-read",
     "earlier_read <= tag_read_pointer != (job_push && !job_valid ? job.tag_mark : job_first.tag_mark);",
     "earlier_read <= 1'b0;"),
    ("no-key-forward",
     "key_forward <= r2_valid && r2_is_record && (take_record ? r2_flight == tag.flight : r2_flight == job_first.key_entry);",
     "key_forward <= 1'b0;"),
    ("m2-write-ignored", "assign stale = m2_wrote;", "assign stale = 1'b0;"),
    ("own-lane-hold-ignored",
     "assign own_hold_now   = r2_job && flight_read.hold && flight_read.hold_lane == r2_fields.lane;",
     "assign own_hold_now   = 1'b0;"),
    ("third-queued-write",
     "assign locked_now     = r2_job && (flight_read.lock != FL_NONE || flight_read.writes[1]);",
     "assign locked_now     = r2_job && flight_read.lock != FL_NONE;"),
    ("close-with-handovers",
     "close_done      <= r2_valid && r2_kind == IN_CLOSE && handover_count[r2_release] == '0;",
     "close_done      <= r2_valid && r2_kind == IN_CLOSE;"),
    ("newer-lookup-not-held", "assign older_now      = older_lane[r2_fields.place];",
     "assign older_now      = 1'b0;"),
    ("compare-room-one-short", "assign room_without_take = job_used + 5'(job_push) <= 5'(JOBS - PIPE_PUSHES);",
     "assign room_without_take = job_used + 5'(job_push) <= 5'(JOBS - PIPE_PUSHES + 1);"),
    ("replace-counted-on-old-opener", "unest_up[{rw_key.pair, maint_entry.state.opener}] = 1'b1;",
     "unest_up[{rw_key.pair, old_state.opener}] = 1'b1;"),
    ("hold-after-its-end", "rw_hold_free      <= !flight_read.hold && !older_now && !context_status.ended;",
     "rw_hold_free      <= !flight_read.hold && !older_now;"),
    ("newer-takes-hold", "rw_hold_round     <= flight_read.hold || older_now;",
     "rw_hold_round     <= flight_read.hold;"),
    ("export-into-full-fifo", "assign export_valid = export_pending && !export_full;",
     "assign export_valid = export_pending;"),
    ("expiry-boundary", "expired = age >= timeout;", "expired = age > timeout;"),
    ("deleted-slot-answered",
     "(flight_read.lock == FL_AGE || flight_read.lock == FL_DELETE || context_status.dead)", "context_status.dead"),
    ("cleared-slot-answered",
     "(flight_read.lock == FL_AGE || flight_read.lock == FL_DELETE || context_status.dead)",
     "(flight_read.lock == FL_AGE || flight_read.lock == FL_DELETE)"),
    ("moved-slot-answered", "assign gone_now       = r2_job && !r2_answered && (flight_read.moved ||",
     "assign gone_now       = r2_job && !r2_answered && (1'b0 ||"),
    ("cleared-update-kept", "rw_locked         <= locked_now || cleared_now;", "rw_locked         <= locked_now;"),
    ("cleared-update-refreshed", "!cleared_now && !gone_now;", "!gone_now;"),
    ("dead-update-applied", "assign cleared_now    = r2_job && (context_status.dead || flight_read.moved);",
     "assign cleared_now    = r2_job && flight_read.moved;"),
    ("rst-round-as-update", "assign round_kind = replay_kind_t'(rst_apply ? REPLAY_DELETE :",
     "assign round_kind = replay_kind_t'(rst_apply ? REPLAY_UPDATE :"),
    ("rows-after-clear", "assign rows            = rw_valid ? row : '0;", "assign rows            = row;"),
    ("head-not-refilled", "if (take_job)                    job_first <= job_queue[job_second[3:0]];",
     "if (take_job)                    job_first <= job_queue[job_head[3:0]];"),
    ("move-to-source-slot", "write_slot   <= move_copy ? {maint_entry.bucket_2, maint_entry.position_2} : rw_slot;",
     "write_slot   <= move_copy ? {maint_entry.bucket_1, maint_entry.position} : rw_slot;"),
]

COPY = ["rtl", "tb", "flow", "Makefile", "scripts"]


def run(plant):
    name, old, new = plant
    tree = os.path.join(WORK, name)
    shutil.rmtree(tree, ignore_errors=True)
    os.makedirs(tree)
    for item in COPY:
        source = os.path.join(ROOT, item)
        if os.path.isdir(source):
            shutil.copytree(source, os.path.join(tree, item))
        else:
            shutil.copy(source, os.path.join(tree, item))
    path = os.path.join(tree, RTL)
    text = open(path).read()
    if text.count(old) != 1:
        return name, "not applied", ""
    open(path, "w").write(text.replace(old, new))
    result = subprocess.run(["make", "--no-print-directory", "-f", "tb/unit/pipe_record/pipe_record.mk",
                             "pipe-record-sim", "PR_INPUTS=20000"],
                            cwd=tree, capture_output=True, text=True)
    lines = [l for l in result.stdout.splitlines()
             if (l.startswith("FAIL ") and "record_path" not in l) or l.startswith("%Error")]
    return name, "caught" if result.returncode else "MISSED", lines[0] if lines else ""


def main():
    with ThreadPoolExecutor(max_workers=2) as pool:
        results = list(pool.map(run, PLANTS))
    missed = 0
    for name, status, line in results:
        print(f"{status:12} {name:30} {line}")
        missed += status != "caught"
    print(f"plants: {len(results) - missed} caught, {missed} not caught")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
