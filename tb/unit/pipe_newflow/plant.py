#!/usr/bin/env python3
import os
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.getcwd()
WORK = os.path.join(ROOT, os.environ.get("PLANT_DIR", "build/pipe_newflow/plant"))
MAKEFILE = "tb/unit/pipe_newflow/pipe_newflow.mk"
RTL = "rtl/engine/new_flow_unit.sv"

# name, original text, planted text, check that must report it (None for a fault shown to be equivalent)
PLANTS = [
    ("bypass-ignored", "assign bypass_hit = last_valid && n2_same_last;", "assign bypass_hit = 1'b0;",
     "room terms"),
    ("share-bypass-ignored", "(share_below && last_valid && n2_same_port)",
     "(share_below && 1'b0)", "room terms"),
    ("nostate-without-ack", "((event_head.tcp_flags & TCP_SYN) == '0 || (event_head.tcp_flags & (TCP_ACK | TCP_RST)) != '0)",
     "((event_head.tcp_flags & TCP_SYN) == '0 || (event_head.tcp_flags & TCP_RST) != '0)", "N3 verdict"),
    ("tail-without-last-append",
     "assign release_tail = list_append && list_entry == release_2.pending ? new_node : tail_ram[release_2.pending];",
     "assign release_tail = tail_ram[release_2.pending];", "released list"),
    ("create-room-ignores-n3", "assign create_room = attach_pick_valid && (!n3_may_take || attach_more);",
     "assign create_room = attach_pick_valid;", "room terms"),
    # equivalent since the next free attachment waits in a register: a freed attachment is taken
    # again three cycles after its free at the earliest, after an end status found in the free's cycle
    # has passed N3
    ("end-of-freed-attachment", "assign end_freed = (n1_free_valid && n1_free_node == NODE_W'(n2_attach_index)) ||",
     "assign end_freed = 1'b0 ||", None),
    ("mark-keeps-good-frame", "if (removal_push && removal_item.good) removal_hold[removal_item.entry.pending] <= 1'b1;",
     "if (1'b0) removal_hold[removal_item.entry.pending] <= 1'b1;", "offer of a ready entry"),
    ("pick-writes-ungated", "if (pick_valid && pick_one_hot[p]) begin", "if (pick_one_hot[p]) begin",
     "room terms"),
    ("visible-code-permit", "assign visible_code  = n3_permit ? V_FWD_NEW : V_DROP_DENY;",
     "assign visible_code  = V_FWD_NEW;", "release legal"),
    ("handover-window-short", "assign handover_window = node_take && (window_0 || window_1 || window_2);",
     "assign handover_window = node_take && (window_1 || window_2);", "handover append"),
    ("early-search-keeps-release",
     "&&\n                         !released_one_hot[p];", ";", "create request"),
    ("offer-ignores-removal",
     "& ~(replace & ~permit) & ~removal_hold;", "& ~(replace & ~permit);", "offer of a ready entry"),
    ("frame-forward-ignored",
     "frame_forward        <= n3_valid && n3.kind == EV_MISS && event_in.lane == n3.lane && event_in.tag == n3.tag;",
     "frame_forward        <= 1'b0;", "offer in time"),
    ("frame-owner-unchecked", "assign owner_hit = owner == {n2.lane, n2.tag, n2.epoch} &&",
     "assign owner_hit = 1'b1 &&", "offer of a ready entry"),
    # the lowest ready entry offered, as before the ready queue, which runs on unread
    ("offer-lowest-first",
     ("assign offer_index = head;", "offer_loaded && head_valid &&"),
     ("assign offer_index = index_of_step(lowest_in_groups(ready));", "offer_loaded &&"), "offer order"),
]


def run(plant):
    name, old, new, expected = plant
    tree = os.path.join(WORK, name)
    shutil.rmtree(tree, ignore_errors=True)
    os.makedirs(tree)
    for item in ["rtl", "tb"]:
        shutil.copytree(os.path.join(ROOT, item), os.path.join(tree, item))
    path = os.path.join(tree, RTL)
    text = open(path).read()
    olds, news = (old, new) if isinstance(old, tuple) else ((old,), (new,))
    for before, after in zip(olds, news):
        if text.count(before) != 1:
            return name, "NOT APPLIED", expected, ""
        text = text.replace(before, after)
    open(path, "w").write(text)
    if expected is None:
        return name, "equivalent", "-", ""
    os.makedirs(os.path.join(tree, "out"))
    os.symlink(os.path.join(tree, "out"), os.path.join(tree, "build"), target_is_directory=True)
    result = subprocess.run(["make", "--no-print-directory", "-f", MAKEFILE, "pipe-newflow-sim"], cwd=tree,
                            capture_output=True, text=True)
    output = result.stdout + result.stderr
    lines = [l for l in output.splitlines() if l.startswith(f"FAIL {expected}:")]
    last = output.strip().splitlines()[-1:] or [""]
    status = "caught" if result.returncode and lines else "MISSED"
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
        print(f"{status:12} {name:28} {expected:24} {line}")
        missed += status not in ("caught", "equivalent")
    equivalent = sum(status == "equivalent" for _, status, _, _ in results)
    print(f"plants: {len(results) - missed - equivalent} caught, {equivalent} equivalent, {missed} not")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
