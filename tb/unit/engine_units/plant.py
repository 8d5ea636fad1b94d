#!/usr/bin/env python3
"""Plants one fault at a time in a copy of the tree and checks that its unit test fails."""
import os, shutil, subprocess, sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.getcwd()
WORK = os.environ.get("PLANT_DIR", os.path.join(ROOT, "build", "engine_units", "plant"))

# name, file, original text, planted text, test target
PLANTS = [
    ("hash-rotation", "rtl/engine/flow_hash.sv", "{mix_b[18:0], mix_b[31:19]}", "{mix_b[19:0], mix_b[31:20]}", "engine-units-hash"),
    ("hash-zero-fix", "rtl/engine/flow_hash.sv", "== '0 ? FP_W'(1)", "== '1 ? FP_W'(1)", "engine-units-hash"),
    ("hash-latency", "rtl/engine/flow_hash.sv", "out_valid <= valid_2 && !fill;", "out_valid <= valid_1 && !fill;", "engine-units-hash"),
    ("hash-fill-length", "rtl/engine/flow_hash.sv", "table_index == 4'(TABLES - 1)", "table_index == 4'(TABLES - 2)", "engine-units-hash"),
    ("hash-ring-stuck", "rtl/engine/flow_hash.sv", "ring <= {ring[14:0], ring[15]};", "ring <= ring;", "engine-units-hash"),
    ("hash-low-address", "rtl/engine/flow_hash.sv", "4'd15 : value - 4'd1}", "4'd15 : value}", "engine-units-hash"),
    ("hash-read-in-fill", "rtl/engine/flow_hash.sv", "if (!filling) read_data <= table_ram[index];", "if (!ready) read_data <= table_ram[index];", "engine-units-hash"),
    ("hash-not-ready", "rtl/engine/flow_hash.sv", "valid_1   <= in_valid && ready && !fill;", "valid_1   <= in_valid && !fill;", "engine-units-hash"),
    ("filter-late-forward", "rtl/engine/filter_array.sv", "? port_mask : 4'b0000;\n\n  always_comb", "? 4'b0000 : 4'b0000;\n\n  always_comb", "engine-units-filter"),
    ("filter-early-forward", "rtl/engine/filter_array.sv", "early_mask = early_bucket == read_bucket_q ? early_write", "early_mask = early_bucket != early_bucket ? early_write", "engine-units-filter"),
    ("filter-clear-position", "rtl/engine/filter_array.sv", "port_mask   = 4'b1111;", "port_mask   = 4'b0111;", "engine-units-filter"),
    ("filter-slot-isolation", "rtl/engine/filter_array.sv", "4'b0001 << write_position", "4'b0011 << write_position", "engine-units-filter"),
    ("filter-ready-early", "rtl/engine/filter_array.sv", "if (&clear_bucket) begin", "if (&clear_bucket[BUCKET_W-1:1]) begin", "engine-units-filter"),
    ("sram-no-turnaround", "rtl/engine/sram_ctrl.sv", "head_write ? last_read : last_write;", "head_write ? last_read : last_write && 1'b0;", "engine-units-sram"),
    ("sram-clock-phase", "rtl/engine/sram_phy.sv", ".D0(1'b0), .D1(1'b1)", ".D0(1'b1), .D1(1'b0)", "engine-units-sram"),
    ("sram-capture-cycle", "rtl/engine/sram_ctrl.sv", "parameter int CAPTURE_CYCLE      = 3", "parameter int CAPTURE_CYCLE      = 2", "engine-units-sram"),
    ("sram-no-credit", "rtl/engine/sram_ctrl.sv", "+ 3 <= RECORD_DEPTH;", "+ 3 <= 4 * RECORD_DEPTH;", "engine-units-sram"),
    ("sram-stale-ack", "rtl/engine/sram_ctrl.sv", "FLUSH_IDLE:    if (flush)           flush_state <= FLUSH_WAIT;", "FLUSH_IDLE:    if (flush)           flush_state <= FLUSH_REQUEST;", "engine-units-sram"),
    ("sram-word-order", "rtl/engine/sram_ctrl.sv", "word[0] ? half_data[71:36] : half_data[35:0]", "word[0] ? half_data[35:0] : half_data[71:36]", "engine-units-sram"),
    ("sram-read-to-write", "rtl/engine/sram_ctrl.sv", "head_write ? last_read : last_write;", "head_write ? last_read && 1'b0 : last_write;", "engine-units-sram"),
    ("sram-room-margin", "rtl/engine/sram_ctrl.sv", "+ 3 <= RECORD_DEPTH;", "+ 2 <= RECORD_DEPTH;", "engine-units-sram"),
    ("sram-prefetch-overrun", "rtl/engine/sram_ctrl.sv", "fifo_ready  <= pop || !full_without_pop;", "fifo_ready  <= 1'b1;", "engine-units-sram"),
    ("sram-prefetch-load", "rtl/engine/sram_ctrl.sv", "write_index ^ take ? 2'b10", "write_index ? 2'b10", "engine-units-sram"),
    ("sram-next-head", "rtl/engine/sram_ctrl.sv", "other_entry.words : fifo_data.words",
     "head_entry.words : fifo_data.words", "engine-units-sram"),
    ("sram-flush-not-applied", "rtl/engine/sram_ctrl.sv", "sram_side_reset <= flush_sram;", "sram_side_reset <= 1'b0;", "engine-units-sram"),
    ("sram-no-ack-wait", "rtl/engine/sram_ctrl.sv", "FLUSH_REQUEST: if (flush_ack_core)", "FLUSH_REQUEST: if (1'b1)", "engine-units-sram"),
    ("sram-early-command-reset", "rtl/engine/sram_ctrl.sv", "sram_lost || flush_held;", "sram_lost || flush_held || flush;",
     "engine-units-sram"),
    ("sram-reset-as-data", "rtl/engine/sram_ctrl.sv", ".d(sram_reset_held), .q(sram_reset_core));",
     ".d(sram_reset_held), .q());\n  assign sram_reset_core = sram_reset_held;", "engine-units-sram"),
]

COPY = ["rtl", "tb", "model"]

def run(plant):
    name, path, old, new, target = plant
    tree = os.path.join(WORK, name)
    shutil.rmtree(tree, ignore_errors=True)
    os.makedirs(tree)
    for item in COPY:
        shutil.copytree(os.path.join(ROOT, item), os.path.join(tree, item))
    text = open(os.path.join(tree, path)).read()
    if text.count(old) != 1:
        return name, "not applied", ""
    open(os.path.join(tree, path), "w").write(text.replace(old, new))
    result = subprocess.run(["make", "--no-print-directory", "-f", "tb/unit/engine_units/engine_units.mk", target],
                            cwd=tree, capture_output=True, text=True)
    lines = [l for l in result.stdout.splitlines() if l.startswith("FAIL")]
    return name, "caught" if result.returncode else "MISSED", lines[0] if lines else ""

def main():
    with ThreadPoolExecutor(max_workers=8) as pool:
        results = list(pool.map(run, PLANTS))
    missed = 0
    for name, status, line in results:
        print(f"{status:12} {name:24} {line}")
        missed += status != "caught"
    print(f"plants: {len(results) - missed} caught, {missed} not caught")
    return 1 if missed else 0

if __name__ == "__main__":
    sys.exit(main())
