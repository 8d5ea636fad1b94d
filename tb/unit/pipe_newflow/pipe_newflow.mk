NF_DIR   := tb/unit/pipe_newflow
NF_BUILD := build/pipe_newflow
NF_PKGS  := rtl/pkg/ngh_pkg.sv rtl/pkg/ngh_hash_pkg.sv rtl/engine/engine_pkg.sv
NF_RTL   := rtl/engine/new_flow_unit.sv
NF_SEEDS ?= 1 2 3

.PHONY: pipe-newflow-test pipe-newflow-lint pipe-newflow-sim pipe-newflow-plant pipe-newflow-cells

pipe-newflow-test: pipe-newflow-lint pipe-newflow-sim

pipe-newflow-lint:
	verilator --lint-only -Wall $(NF_DIR)/lint.vlt --top-module new_flow_unit $(NF_PKGS) $(NF_RTL)
	@mkdir -p $(NF_BUILD)
	yosys -q -l $(NF_BUILD)/slang.log -p "read_slang $(NF_PKGS) $(NF_RTL) --top new_flow_unit; \
	  hierarchy -check -top new_flow_unit"

$(NF_BUILD)/sim/Vnewflow_bench: $(NF_PKGS) $(NF_RTL) $(NF_DIR)/newflow_bench.sv $(NF_DIR)/newflow_tb.cpp
	@mkdir -p $(@D)
	verilator --cc --exe --build -Wall -Wno-fatal $(NF_DIR)/lint.vlt -O2 --assert --x-assign unique --x-initial unique \
	  -Mdir $(@D) --top-module newflow_bench -CFLAGS "-std=c++17 -O2" \
	  $(NF_PKGS) $(NF_RTL) $(NF_DIR)/newflow_bench.sv $(CURDIR)/$(NF_DIR)/newflow_tb.cpp > $(@D)/build.log 2>&1

# every seed runs, and the target fails if any of them fails
pipe-newflow-sim: $(NF_BUILD)/sim/Vnewflow_bench
	@status=0; for seed in $(NF_SEEDS); do \
	  $< --seed $$seed +verilator+rand+reset+2 +verilator+seed+$$seed > $(NF_BUILD)/sim.$$seed.log; code=$$?; \
	  grep -E '^(FAIL|PASS)' $(NF_BUILD)/sim.$$seed.log | head -20; \
	  test $$code -eq 0 || status=1; \
	done; exit $$status

pipe-newflow-plant:
	python3 $(NF_DIR)/plant.py

# LUT4 and flip-flops of the out-of-context netlist shared out between the unit's parts
pipe-newflow-cells: $(BUILD)/ooc-units/new_flow_unit/netlist.json
	python3 scripts/attribute_cells.py $< --top ooc_new_flow_unit --prefix unit. --rules $(NF_DIR)/cell_groups.txt
