#!/usr/bin/env python3
import os
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.getcwd()
WORK = os.path.join(ROOT, os.environ.get("PLANT_DIR", "build/pipe_front/plant"))
MAKEFILE = "tb/unit/pipe_front/pipe_front.mk"

# name, file, [(original text, planted text)], check that must report it
PLANTS = [
    ("group-of-four", "rtl/engine/sram_queues.sv",
     [("group_moved_more >= 4'(GROUP_WORDS)", "group_moved_more >= 4'd4")], "group"),
    ("moved-before-taken", "rtl/engine/sram_queues.sv",
     [("write_moved_valid <= out_valid && sram_cmd_ready && out_write;",
       "write_moved_valid <= out_valid && out_write;")], "write-moved"),
    ("read-room-one-over", "rtl/engine/sram_queues.sv",
     [("read_used + 5'(read_push) <= 5'(READ_DEPTH - PIPE_PUSHES);",
       "read_used + 5'(read_push) <= 5'(READ_DEPTH - PIPE_PUSHES + 1);")], "room"),
    ("flights-ignored", "rtl/engine/sram_queues.sv",
     [("assign force_writes     = flush_writes || flights_over_half;",
       "assign force_writes     = flush_writes;")], "forced"),
    ("writes-first", "rtl/engine/sram_queues.sv",
     [("assign move_write = load && heads_used != '0 && (group || !read_waiting);",
       "assign move_write = load && heads_used != '0;")], "reads-first"),
    ("decided-is-free", "rtl/engine/verdict_places.sv",
     [("if (state_next[lane][older[lane]] == PLACE_FREE && state_next[lane][!older[lane]] != PLACE_FREE)",
       "if ((state_next[lane][older[lane]] == PLACE_FREE || state_next[lane][older[lane]] == PLACE_DECIDED)\n"
       "          && state_next[lane][!older[lane]] != PLACE_FREE)")], "sources"),
    ("handover-place-kept", "rtl/engine/verdict_places.sv",
     [("handed    = source_ready[WALK_SOURCE] && walk_verdict_handover",
       "handed    = 1'b0 && walk_verdict_handover")], "free-next"),
    ("decided-one-place", "rtl/engine/verdict_places.sv",
     [("end_ready[lane]  <= undecided == '0 && !(taken && place_take_tag == end_tag_next[lane]);",
       "end_ready[lane]  <= !undecided[0] && !(taken && place_take_tag == end_tag_next[lane]);")], "decided"),
    ("ahead-not-held", "rtl/engine/verdict_places.sv",
     [("state_next[lane][place] = held_back ? PLACE_DECIDED : PLACE_FREE;",
       "state_next[lane][place] = PLACE_FREE;")], "ahead-waits"),
    ("flows-always-same", "rtl/engine/verdict_places.sv",
     [("same_flow[lane] <= flow_bucket[lane][0] == flow_bucket[lane][1] && flow_fp[lane][0] == flow_fp[lane][1];",
       "same_flow[lane] <= 1'b1;")], "sources"),
    ("fp-not-compared", "rtl/engine/verdict_places.sv",
     [("same_flow[lane] <= flow_bucket[lane][0] == flow_bucket[lane][1] && flow_fp[lane][0] == flow_fp[lane][1];",
       "same_flow[lane] <= flow_bucket[lane][0] == flow_bucket[lane][1];")], "sources"),
    ("place-flow-late", "rtl/engine/engine_front.sv",
     [("else     place_flow_valid <= carry_valid[3] && hashed_5 && !clear;",
       "else     place_flow_valid <= carry_valid[4] && carry_op[4].kind == PO_LOOKUP && !carry_op[4].replay;")],
     "place-flow"),
    ("take-skips-end-ready", "rtl/engine/verdict_places.sv",
     [("end_ready[lane]  <= undecided == '0 && !(taken && place_take_tag == end_tag_next[lane]);",
       "end_ready[lane]  <= undecided == '0;")], "decided"),
    ("takeover-walk-short", "rtl/engine/verdict_places.sv",
     [("if (walk_index == (LANE_W + 1)'(2 * PORTS - 1)) walking <= 1'b0;",
       "if (walk_index == (LANE_W + 1)'(2 * PORTS - 3)) walking <= 1'b0;")], "takeover"),
    ("epoch-after-lanes", "rtl/engine/engine_front.sv",
     [("assign epoch_grant = pick_cycle && epoch_pending != '0;",
       "assign epoch_grant = pick_cycle && epoch_pending != '0 && !(room && requests != '0);"),
      ("assign pick_open   = pick_cycle && epoch_pending == '0 && room;",
       "assign pick_open   = pick_cycle && room;")], "takes"),
    ("end-before-decided", "rtl/engine/engine_front.sv",
     [("end_offer[lane]    = end_valid[lane] && end_ready[lane];",
       "end_offer[lane]    = end_valid[lane];")], "grant"),
    ("image-write-unmerged", "rtl/engine/engine_front.sv",
     [("if (filter_write_valid && filter_write_bucket == carry_op[5].bucket_1",
       "if (1'b0 && filter_write_bucket == carry_op[5].bucket_1")], "image-1"),
    ("mask-stuck", "rtl/engine/engine_front.sv",
     [("if (winner_any) mask <= mask_next;", "if (winner_any) mask <= '1;")], "round-robin"),
    ("replay-bucket-crossed", "rtl/engine/engine_front.sv",
     [("replay_op.bucket_2          = replay_hash_held.bucket_2;",
       "replay_op.bucket_2          = replay_hash_held.bucket_1;")], "m1-op"),
    ("lookup-before-end", "rtl/engine/engine_front.sv",
     [("winner_end   <= pick_open ? pick[PORTS-1:0] & end_offer : '0;",
       "winner_end   <= pick_open ? pick[PORTS-1:0] & end_offer & ~lookup_offer : '0;")], "takes"),
    ("pick-every-cycle", "rtl/engine/engine_front.sv",
     [("assign pick_cycle  = odd_cycle && running;", "assign pick_cycle  = running;")], "pick-parity"),
]


def target_of(path):
    unit = os.path.splitext(os.path.basename(path))[0]
    return f"pipe-front-{unit}"


def run(plant):
    name, path, edits, expected = plant
    tree = os.path.join(WORK, name)
    shutil.rmtree(tree, ignore_errors=True)
    os.makedirs(tree)
    for item in ["rtl", "tb"]:
        shutil.copytree(os.path.join(ROOT, item), os.path.join(tree, item))
    target_file = os.path.join(tree, path)
    text = open(target_file).read()
    for old, new in edits:
        if text.count(old) != 1:
            return name, "NOT APPLIED", expected, ""
        text = text.replace(old, new)
    open(target_file, "w").write(text)
    os.makedirs(os.path.join(tree, "out"))
    os.symlink(os.path.join(tree, "out"), os.path.join(tree, "build"), target_is_directory=True)
    result = subprocess.run(["make", "--no-print-directory", "-f", MAKEFILE, target_of(path)], cwd=tree,
                            capture_output=True, text=True)
    output = result.stdout + result.stderr
    lines = [line for line in output.splitlines() if line.startswith(f"FAIL {expected}:")]
    status = "caught" if result.returncode and lines else "MISSED"
    last = output.strip().splitlines()[-1:] or [""]
    return name, status, expected, lines[0] if lines else last[0]


def main():
    shutil.rmtree(WORK, ignore_errors=True)
    jobs = int(os.environ.get("PLANT_JOBS", "2"))
    only = set(filter(None, os.environ.get("PLANT_ONLY", "").split(",")))
    plants = [plant for plant in PLANTS if not only or plant[0] in only]
    if not plants:
        print(f"plants: no plant named {', '.join(sorted(only))}")
        return 1
    with ThreadPoolExecutor(max_workers=max(1, jobs)) as pool:
        results = list(pool.map(run, plants))
    missed = 0
    for name, status, expected, line in results:
        print(f"{status:12} {name:24} {expected:14} {line}")
        missed += status != "caught"
    print(f"plants: {len(results) - missed} caught, {missed} not")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
