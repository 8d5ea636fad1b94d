#!/usr/bin/env python3
import os
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.getcwd()
WORK = os.path.join(ROOT, os.environ.get("PLANT_DIR", "build/engine/plant"))
MAKEFILE = "tb/unit/engine/engine.mk"

# name, file, original text, planted text, check that must report it
PLANTS = [
    ("key-flit-swap", "rtl/engine/link_rx.sv", "3'd3: key[63:32]   = link_data;",
     "3'd3: key[63:32]   = {link_data[15:0], link_data[31:16]};", "order"),
    ("old-epoch-kept", "rtl/engine/link_rx.sv", "head_valid <= assembly.epoch == lane_epoch;",
     "head_valid <= 1'b1;", "epoch"),
    ("grant-every-cycle", "rtl/engine/lane_arbiter.sv", "assign grant = requests != '0 && !granted_last;",
     "assign grant = requests != '0;", "spacing"),
    ("pointer-stuck", "rtl/engine/lane_arbiter.sv",
     "if (grant) mask <= mask_next;", "if (grant) mask <= '1;",
     "fairness"),
    ("hash-buckets-crossed", "rtl/engine/flow_engine.sv", "read_1_op.bucket_1 = hash_i1;",
     "read_1_op.bucket_1 = hash_i2;", "hash"),
    ("port-a-second-read", "rtl/engine/flow_engine.sv", "assign port_idle = running && !op_read_1 && !op_read_2;",
     "assign port_idle = running && !op_read_1;", "port-a"),
    ("image-2-from-image-1", "rtl/engine/flow_engine.sv", "assign match_image_2 = result;",
     "assign match_image_2 = image_1;", "image"),
    ("age-position-constant", "rtl/engine/match_stage.sv", "maintenance_op.position    = age_slot[1:0];",
     "maintenance_op.position    = 2'd0;", "age-op"),
    ("run-before-clear", "rtl/engine/flow_engine.sv",
     "else if (filter_clear_ready && hash_ready && sram_ready && !sram_lost) begin",
     "else if (hash_ready && sram_ready && !sram_lost) begin", "reset"),
    ("lost-ignored", "rtl/engine/flow_engine.sv", "CTRL_RUN: if (sram_lost || flush) begin",
     "CTRL_RUN: if (flush) begin", "takeover"),
    ("flush-keeps-fifos", "rtl/engine/flow_engine.sv",
     "assign sram_flush = (clear_start && (takeover || flush_seen))", "assign sram_flush = (clear_start && takeover)",
     "takeover"),
    ("sweep-short", "rtl/engine/age_sweep.sv", "if (last_bucket) phase <= IDLE;",
     "if (rd_bucket == 14'd16382) phase <= IDLE;", "sweep"),
    ("sweep-fp-neighbour", "rtl/engine/age_sweep.sv", "assign check_fp    = image_slots[position];",
     "assign check_fp    = image_slots[position ^ 2'd1];", "sweep-fp"),
    ("tag-from-tail", "rtl/engine/sram_port.sv", "response_tag    <= tags[tag_read[READS_LOG2-1:0]];",
     "response_tag    <= tags[tag_write[READS_LOG2-1:0]];", "port-response"),
    ("highest-source-first", "rtl/engine/sram_port.sv", "for (int source = SOURCES - 1; source >= 0; source--) begin",
     "for (int source = 0; source < SOURCES; source++) begin", "port-priority"),
    ("classify-pointer-stuck", "rtl/engine/pending_classify.sv", "if (send) mask <= mask_next;",
     "if (send) mask <= '1;", "classify-round-robin"),
    ("classify-dead-answer", "rtl/engine/pending_classify.sv",
     "result_valid <= answer && flight_live[flight_read[FLIGHT_W-1:0]] && !clear;",
     "result_valid <= answer && !clear;", "classify-result"),
    ("verdict-old-epoch", "rtl/engine/verdict_return.sv",
     "lane_send[lane]      = source_verdict[source].verdict.epoch == lane_epoch[lane];",
     "lane_send[lane]      = 1'b1;", "verdict-delivery"),
    ("verdict-lane-shared", "rtl/engine/verdict_return.sv",
     "source_verdict[source].lane == LANE_W'(lane) && !lane_busy[lane]",
     "source_verdict[source].lane == LANE_W'(lane)", "verdict-priority"),
    ("image-1-no-merge", "rtl/engine/flow_engine.sv",
     "if (filter_write_valid && filter_write_bucket == image_1_op.bucket_1 && filter_write_position == 2'(p))",
     "if (1'b0)", "image"),
    ("pending-freed-at-reserve", "rtl/engine/match_stage.sv",
     "        pv_reserved[mt_pending] <= 1'b1;\n        pv_replace[mt_pending]  <= 1'b0;",
     "        pv_reserved[mt_pending] <= 1'b1;\n        pv_valid[mt_pending]    <= 1'b0;\n"
     "        pv_replace[mt_pending]  <= 1'b0;", "%Error"),
    ("hold-kept-at-epoch", "rtl/engine/match_stage.sv",
     "if (fl_valid[e] && fl_lock[e] == LOCK_HOLD && epoch_change[fl_hold_lane[e]]) fl_lock[e] <= LOCK_NONE;",
     "if (1'b0) fl_lock[e] <= LOCK_NONE;", "%Error"),
    ("slot-leaves-with-write", "rtl/engine/match_stage.sv",
     [("if (fl_valid[e] && fl_lock[e] == LOCK_NONE && fl_writes[e] == '0 && fl_users[e] == '0) begin",
       "if (fl_valid[e] && fl_lock[e] == LOCK_NONE && fl_users[e] == '0) begin"),
      ("assign sram_valid[0] = write_used != '0;", "assign sram_valid[0] = write_used > 4'd2;")], "%Error"),
    ("lookup-without-place", "rtl/engine/flow_engine.sv",
     "& allow_lookup & place_free;", "& allow_lookup;", "%Error"),
    ("end-before-decision", "rtl/engine/flow_engine.sv",
     "& allow_end & end_ready;", "& allow_end;", "verdict"),
    ("no-state-event", "rtl/engine/match_stage.sv",
     "          end else if (!who.ended) begin\n            hold = 1'b1;", "          end else if (!who.ended) begin\n            hold = 1'b0;",
     "epoch-hold"),
    ("fields-lost-stopping", "rtl/engine/match_stage.sv",
     "if (!rst && !clear && match_valid && op.kind == OP_LOOKUP && !op.replay) begin",
     "if (!rst && !clear && match_valid && !stopping && op.kind == OP_LOOKUP && !op.replay) begin",
     "%Error: verdict_places.sv"),
    ("unest-step-down", "rtl/engine/match_stage.sv", "unest_change(3, pv_port[step.pending], 1'b1);",
     "unest_change(3, pv_port[step.pending], 1'b0);", "unest"),
    ("entry-without-room", "rtl/engine/match_stage.sv",
     "end else if (pend_hit || port_pending[who.lane] >= cfg.pending_share || !pv_room || !at_room) begin",
     "end else if (pend_hit || port_pending[who.lane] >= cfg.pending_share) begin", "%Error"),
    ("write-pushed-twice", "rtl/engine/match_stage.sv", "push_write(state_write(slot, updated), e);",
     "push_write(state_write(slot, updated), e);\n          push_write(state_write(slot, updated), e);", "%Error"),
    ("attach-without-room", "rtl/engine/match_stage.sv",
     [("end else if (pend_hit || port_pending[who.lane] >= cfg.pending_share || !pv_room || !at_room) begin",
       "end else if (pend_hit || port_pending[who.lane] >= cfg.pending_share || !pv_room) begin"),
      ("      assert (!attach_we || !at_valid[attach_index]) else $error(\"attachment %0d taken while in use\", attach_index);\n",
       "")], "attach-full"),
    ("end-generation-ignored", "rtl/engine/match_stage.sv",
     "if (pv_valid[p] && pv_generation[p] == frame.generation) begin", "if (pv_valid[p]) begin", "entry-reuse"),
    ("removal-generation-ignored", "rtl/engine/match_stage.sv",
     "&& pv_valid[p] &&\n            pv_generation[p] == frame.generation) begin", "&& pv_valid[p]) begin",
     "entry-reuse"),
    ("move-clears-source-first", "rtl/engine/match_stage.sv",
     [("assign step_slot             = step_second ? fl_slot[step.entry_2] : step.slot;",
       "assign step_slot             = step.kind == STEP_MOVE && !step_second ? fl_slot[step.entry_2] : step.slot;"),
      ("assign filter_write_fp       = step_second ? '0 : step.fp;",
       "assign filter_write_fp       = step.kind == STEP_MOVE && !step_second ? '0 : step.fp;")], "path-three"),
    ("insert-fail-uncounted", "rtl/engine/match_stage.sv", "            events.insert_fail <= 1'b1;\n", "",
     "insert-no-path"),
    ("move-destination-unchecked", "rtl/engine/match_stage.sv",
     "end else if (cand_fp[{1'b0, op.position}] == op.fp && cand_fp[{1'b1, op.position_2}] == '0) begin",
     "end else if (cand_fp[{1'b0, op.position}] == op.fp) begin", "move-dest-filled"),
    ("move-source-unchecked", "rtl/engine/match_stage.sv",
     "end else if (cand_fp[{1'b0, op.position}] == op.fp && cand_fp[{1'b1, op.position_2}] == '0) begin",
     "end else if (cand_fp[{1'b1, op.position_2}] == '0) begin", "delete-races-move"),
    ("replay-first-image", "rtl/engine/flow_engine.sv",
     "  assign match_image_1 = image_1;\n  assign match_image_2 = result;\n",
     "  logic [4*FP_W-1:0] first_image_1 [16], first_image_2 [16];\n"
     "  always_ff @(posedge clk)\n"
     "    if (match_valid && match_op.kind == OP_LOOKUP && !match_op.replay) begin\n"
     "      first_image_1[match_op.entry[3:0]] <= image_1;\n"
     "      first_image_2[match_op.entry[3:0]] <= result;\n"
     "    end\n"
     "  assign match_image_1 = match_op.replay ? first_image_1[match_op.entry[3:0]] : image_1;\n"
     "  assign match_image_2 = match_op.replay ? first_image_2[match_op.entry[3:0]] : result;\n", "moved-retry"),
    ("pending-share-ignored", "rtl/engine/match_stage.sv",
     "end else if (pend_hit || port_pending[who.lane] >= cfg.pending_share || !pv_room || !at_room) begin",
     "end else if (pend_hit || !pv_room || !at_room) begin", "new-flow-flood"),
]

BLOCK_CHECKS = {"sweep-fp", "port-response", "port-priority", "classify-round-robin", "classify-result",
                "verdict-delivery", "verdict-priority"}


def run(plant):
    if len(plant) == 4:
        name, path, edits, expected = plant
    else:
        name, path, old, new, expected = plant
        edits = [(old, new)]
    tree = os.path.join(WORK, name)
    shutil.rmtree(tree, ignore_errors=True)
    os.makedirs(tree)
    for item in ["rtl", "tb", "model"]:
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
    target = "engine-blocks" if expected in BLOCK_CHECKS else "engine-sim"
    result = subprocess.run(["make", "--no-print-directory", "-f", MAKEFILE, target], cwd=tree,
                            capture_output=True, text=True)
    output = result.stdout + result.stderr
    if expected.startswith("%"):
        lines = [l for l in output.splitlines() if expected in l]
    else:
        lines = [l for l in output.splitlines() if l.startswith(f"FAIL {expected}:")]
    last = result.stdout.strip().splitlines()[-1:] or result.stderr.strip().splitlines()[-1:]
    status = "caught" if result.returncode and lines else "MISSED"
    return name, status, expected, lines[0] if lines else (last[0] if last else "")


def main():
    shutil.rmtree(WORK, ignore_errors=True)
    # PLANT_JOBS limits the planted copies built at once, PLANT_ONLY runs the named plants alone
    jobs = int(os.environ.get("PLANT_JOBS", min(8, os.cpu_count() or 1)))
    only = set(filter(None, os.environ.get("PLANT_ONLY", "").split(",")))
    plants = [plant for plant in PLANTS if not only or plant[0] in only]
    if not plants:
        print(f"plants: no plant named {', '.join(sorted(only))}")
        return 1
    with ThreadPoolExecutor(max_workers=max(1, jobs)) as pool:
        results = list(pool.map(run, plants))
    missed = 0
    for name, status, expected, line in results:
        print(f"{status:12} {name:24} {expected:20} {line}")
        missed += status != "caught"
    print(f"plants: {len(results) - missed} caught, {missed} not")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
