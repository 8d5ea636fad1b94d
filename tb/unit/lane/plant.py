#!/usr/bin/env python3
"""Plants one fault per copy of rtl/lane and checks that the unit tests catch it."""
import argparse
import concurrent.futures
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
BUILD = ROOT / "build" / "lane" / "plant"

# name, file, original text, planted text, message the tests must print
FAULTS = [
    ("side_swap", "lane_parser.sv",
     "key.inside_addr  = SIDE ? {dst_high, dst_low} : {src_high, src_low};",
     "key.inside_addr  = SIDE ? {src_high, src_low} : {dst_high, dst_low};",
     "FAIL tcp syn inside: key"),
    ("vlan_offset", "lane_parser.sv",
     "assign l3        = vlan_seen ? 5'd4 : 5'd3;",
     "assign l3        = vlan_seen ? 5'd3 : 5'd3;",
     "FAIL vlan tcp"),
    ("fragment_offset", "lane_parser.sv",
     "if (b0[5] || {b0[4:0], b1} != 13'd0) not_keyed_n = 1'b1;",
     "if (b0[5]) not_keyed_n = 1'b1;",
     "FAIL later fragment"),
    ("tail_byte_short", "lane_parser.sv",
     "assign tail_in = held && !word_first && word_bytes >= held_lane;",
     "assign tail_in = held && !word_first && word_bytes >= held_lane - 2'd1;",
     "and the FCS: undecided"),
    ("key_done_at_last_key_byte", "lane_parser.sv",
     "key_done    <= word_valid && tail_in && phase == PH_KEYED;",
     "key_done    <= word_valid && done_n;",
     "and the FCS: undecided"),
    ("icmp_class", "lane_parser.sv",
     "8'd0, 8'd8:   return 3'd1;",
     "8'd0:         return 3'd1;",
     "FAIL icmp type 8"),
    ("double_tag", "lane_parser.sv",
     "if (word == 5'd4 && vlan_seen_n && lane1 && ethertype != 16'h0800) other_n = 1'b1;",
     "",
     "FAIL double tag 8100"),
    ("ip_options", "lane_parser.sv",
     "assign l4_base = l3 + {1'b0, ihl};",
     "assign l4_base = l3 + 5'd5;",
     "FAIL ihl 7 tcp"),
    ("partial_word", "lane_parser.sv",
     "assign tail_in = held && !word_first && word_bytes >= held_lane;",
     "assign tail_in = held && !word_first && word_bytes >= held_lane && word_bytes == 2'd3;",
     "bytes and the FCS: keyed once"),
    ("ready_early", "lane_ingress.sv",
     "localparam int READY_WORDS = 16;",
     "localparam int READY_WORDS = 8;",
     "FAIL [", "cut-through: short frame started at"),
    ("no_same_flow", "lane_egress.sv",
     "assign blocked      = check_released && found_rel && rel_older;",
     "assign blocked      = check_released && found_rel && rel_older && 1'b0;",
     "same-flow order: frame"),
    ("released_first", "lane_egress.sv",
     "end else if (wire_ready && found_est) begin",
     "end else if (wire_ready && found_est && !found_rel) begin",
     "class priority: frame"),
    ("in_order_only", "lane_egress.sv",
     "end else if (wire_ready && found_est) begin",
     "end else if (wire_ready && found_est && est_age == 0) begin",
     "out of order: frame"),
    ("same_hash_ignored", "lane_egress.sv",
     "same_bits[o] = match_valid && match_bits[o] && hash_row[o] == match_hash;",
     "same_bits[o] = match_valid && match_bits[o] && (hash_row[o] == match_hash || 1'b1);",
     "same hash: frame"),
    ("taken_early", "lane_egress.sv",
     "wire_ready  <= wire_sum <= WIRE_W'(WIRE_AHEAD);",
     "wire_ready  <= wire_sum <= WIRE_W'(WIRE_AHEAD) || 1'b1;",
     "wire order: frame"),
    ("backlog_not_aged", "desc_ring.sv",
     "assign wire_wait  = wire_cycles < WIRE_W'(IDLE_WAIT) ? WIRE_W'(IDLE_WAIT) : wire_cycles;",
     "assign wire_wait  = wire_cycles < WIRE_W'(IDLE_WAIT) ? WIRE_W'(IDLE_WAIT) : WIRE_W'(IDLE_WAIT);",
     "tight latency: frame"),
    ("idle_wire_not_aged", "desc_ring.sv",
     "assign wire_wait  = wire_cycles < WIRE_W'(IDLE_WAIT) ? WIRE_W'(IDLE_WAIT) : wire_cycles;",
     "assign wire_wait  = wire_cycles < WIRE_W'(IDLE_WAIT) ? wire_cycles : wire_cycles;",
     "kept at limit"),
    ("age_counted_late", "desc_ring.sv",
     "assign ahead_next = now + 1'b1 + STAMP_W'(wire_wait);",
     "assign ahead_next = now - STAMP_W'(4) + STAMP_W'(wire_wait);",
     "kept at limit"),
    ("latency_from_64th_byte", "desc_ring.sv",
     "assign stamp_raddr = {age_phase && !release_wire, read_step ? read_after : read_ptr[TAG_W-1:0]};",
     "assign stamp_raddr = {age_phase && !release_wire && 1'b0, read_step ? read_after : read_ptr[TAG_W-1:0]};",
     "last byte:"),
    ("release_wait_ignored", "lane_egress.sv",
     "assign release_due = release_waited[$clog2(RELEASE_WAIT)];",
     "assign release_due = release_waited[$clog2(RELEASE_WAIT)] && 1'b0;",
     "release wait:"),
    ("late_kept_behind_its_hash", "lane_egress.sv",
     "end else if (est_late) begin",
     "end else if (est_late && 1'b0) begin",
     "newer release of its hash:"),
    ("release_wait_passes_own_flow", "lane_egress.sv",
     "end else if (wire_ready && found_rel && release_due && found_est && !rel_older) begin",
     "end else if (wire_ready && found_rel && release_due && found_est && !rel_older && 1'b0) begin",
     "release wait own flow: frame"),
    ("release_wait_kept_after_drop", "desc_ring.sv",
     "release_gone <= noted && noted_from == D_REL;",
     "release_gone <= noted && noted_from == D_REL && noted_to == D_SEND;",
     "release wait after a hold drop: frame", "release wait after a bad end: frame"),
    ("late_blocked_kept", "lane_egress.sv",
     "if (est_late && (!blocked || release_wire)) begin",
     "if (est_late && !blocked) begin",
     "late behind two releases:"),
    ("release_window_ignored", "lane_egress.sv",
     "release_wire <= release_open && release_wait == 0 && release_left > 1;",
     "release_wire <= release_open && release_wait == 0 && release_left > 1 && 1'b0;",
     "behind release:"),
    ("stamp_not_forwarded", "desc_ring.sv",
     "age_stamp     <= age_fwd ? age_fwd_stamp : stamp_rdata;",
     "age_stamp     <= age_fwd && 1'b0 ? age_fwd_stamp : stamp_rdata;",
     "out of order: 2 frames sent"),
    ("short_end_stamp_lost", "desc_ring.sv",
     "stamp_write = stamp_we || end_we || end_late;",
     "stamp_write = stamp_we || end_we;",
     "ring full:"),
    ("release_not_forwarded", "desc_ring.sv",
     "else if (!init_busy && write_fate && idx == tail_next)",
     "else if (!init_busy && write_fate && idx == tail_next && 1'b0)",
     "ring wrap:"),
    ("candidate_row_lost", "desc_ring.sv",
     "noted_rel & ~noted_bit | (noted_to == D_REL ? noted_bit : '0)}",
     "noted_rel & '0 | (noted_to == D_REL ? noted_bit : '0)}",
     "same-flow order: frame"),
    ("late_verdict_kept", "desc_ring.sv",
     "assign verdict_late = {1'b0, verdict_tag - tail[TAG_W-1:0]} < hold_ptr - tail;",
     "assign verdict_late = {1'b0, verdict_tag - tail[TAG_W-1:0]} < hold_ptr - tail && 1'b0;",
     "waiting hold:"),
    ("drop_verdict_at_once", "desc_ring.sv",
     "pick_first.to       = D_DROP;",
     "pick_first.to       = D_DONE;",
     "drop verdict: bad"),
    ("rx_frames_good_only", "lane_ingress.sv",
     "rx_frame   = is_status;",
     "rx_frame   = is_status && !bad;",
     "receive counts:"),
    ("other_before_end", "lane_ingress.sv",
     "else if (other_deny)",
     "else if (other_deny && 1'b0)",
     "bad runts:"),
    ("input_waits_for_link", "lane_ingress.sv",
     "assign ready_next = !init_busy && 32'(rev_count) <= REV_DEPTH - 4;",
     "assign ready_next = !init_busy && 32'(rev_count) <= REV_DEPTH - 4 && 32'(msg_count) <= MSG_DEPTH - 2;",
     "link stall: input held"),
    ("no_latency", "desc_ring.sv",
     "age_phase ? STAMP_W'(hold_limit) : STAMP_W'(latency_limit)",
     "age_phase ? STAMP_W'(hold_limit) : STAMP_W'(latency_limit) | {STAMP_W{1'b1}}",
     "latency limit:"),
    ("no_hold", "desc_ring.sv",
     "age_phase ? STAMP_W'(hold_limit) : STAMP_W'(latency_limit)",
     "age_phase ? STAMP_W'(hold_limit) | {STAMP_W{1'b1}} : STAMP_W'(latency_limit)",
     "hold limit:"),
    ("bad_lost", "lane_egress.sv",
     "fifo_word_in.data  = {31'd0, rd_data.data[19:16] != RX_GOOD || rd_data.spare};",
     "fifo_word_in.data  = {31'd0, rd_data.spare};",
     "bad end:"),
    ("buffer_overrun", "lane_ingress.sv",
     "room      <= head == tail || used <= PTR_W'(BUF_WORDS - 3);",
     "room      <= head == tail || used <= PTR_W'(BUF_WORDS + 100);",
     "buffer full:"),
    ("ring_unchecked", "lane_ingress.sv",
     "ring_room <= (head + (TAG_W + 1)'(alloc) - tail) != (TAG_W + 1)'(RING);",
     "ring_room <= 1'b1;",
     "ring full:"),
    ("epoch_stuck", "lane_core.sv",
     "if (lane_up && !cfg.enable) lane_epoch <= lane_epoch + 1'b1;",
     "",
     "disable: epoch advanced"),
    ("end_status_inverted", "link_tx.sv",
     "msg_in.side   = end_good;",
     "msg_in.side   = !end_good;",
     "forwarding: end status good"),
    ("link_no_backpressure", "link_tx.sv",
     "end else if (link_valid && link_ready) begin",
     "end else if (link_valid) begin",
     "link flit changed while stalled"),
    ("epoch_unfiltered", "lane_core.sv",
     "verdict_hit  <= verdict_valid && verdict.epoch == lane_epoch && verdict_live;",
     "verdict_hit  <= verdict_valid && (verdict.epoch == lane_epoch || 1'b1) && verdict_live;",
     "disable: verdict of the old epoch ignored"),
    ("cap_as_deny", "desc_ring.sv",
     "V_DROP_CAP:     pick_cause = CAUSE_CAP;",
     "V_DROP_CAP:     pick_cause = CAUSE_DENY;",
     "drop verdicts: counts"),
    ("other_always_permitted", "lane_ingress.sv",
     "if (other_found && admitted && other_permit) event_now = 1'b1;",
     "if (other_found && admitted && (other_permit || 1'b1)) event_now = 1'b1;",
     "FAIL [", "other:"),
    ("malformed_kept", "lane_ingress.sv",
     "else if (!decided)",
     "else if (!decided && 1'b0)",
     "other: other"),
    ("no_abort_on_disable", "lane_egress.sv",
     "if (!lane_run && out_open) abort_pending <= 1'b1;",
     "if (!lane_run && out_open && 1'b0) abort_pending <= 1'b1;",
     "disable: open transmit frame closed bad"),
    ("ready_in_reset", "lane_ingress.sv",
     "assign ready_next = !init_busy &&",
     "assign ready_next = (!init_busy || 1'b1) &&",
     "rx_ready while the lane is in reset"),
]


def make(target, rtl, work, jobs):
    try:
        result = subprocess.run(
            ["make", "-f", "tb/unit/lane/lane.mk", target,
             f"LANE_RTL_DIR={rtl}", f"LANE_BUILD={work / 'obj'}",
             f"LANE_JOBS={jobs}"],
            cwd=ROOT, capture_output=True, text=True, timeout=1800)
    except subprocess.TimeoutExpired as err:
        return None, f"{err.stdout or ''}{err.stderr or ''}\ntimed out"
    return result.returncode, result.stdout + result.stderr


def run(fault, build, jobs):
    name, source, old, new, *expected = fault
    work = build / name
    if work.exists():
        shutil.rmtree(work)
    rtl = work / "rtl"
    shutil.copytree(ROOT / "rtl" / "lane", rtl)
    path = rtl / source
    text = path.read_text()
    if text.count(old) != 1:
        return name, False, f"original text not found once in {source}"
    path.write_text(text.replace(old, new))

    # a mutant that only lint rejects tells nothing about the tests
    rc, log = make("lane-lint", rtl, work, jobs)
    (work / "lint.txt").write_text(log)
    if rc != 0:
        return name, False, "NOT caught (mutant fails lint)"

    rc, log = make("lane-test", rtl, work, jobs)
    (work / "log.txt").write_text(log)
    if rc is None:
        return name, False, "NOT caught (tests timed out)"
    caught = rc != 0 and all(e in log for e in expected)
    return name, caught, "caught" if caught else f"NOT caught (rc {rc})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(BUILD))
    parser.add_argument("--jobs", type=int, default=6, help="faults built side by side")
    parser.add_argument("--build-jobs", type=int, default=2, help="Verilator build jobs per fault")
    parser.add_argument("faults", nargs="*")
    args = parser.parse_args()
    build = ROOT / args.build
    faults = [f for f in FAULTS if not args.faults or f[0] in args.faults]
    build.mkdir(parents=True, exist_ok=True)
    missed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for name, caught, note in pool.map(lambda f: run(f, build, args.build_jobs), faults):
            print(f"{name:24s} {note}", flush=True)
            missed += not caught
    print(f"{len(faults) - missed} of {len(faults)} planted faults caught")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
