LANE_BUILD ?= build/lane
LANE_RTL_DIR ?= rtl/lane
LANE_RTL := rtl/pkg/ngh_pkg.sv $(addprefix $(LANE_RTL_DIR)/,lane_pkg.sv lane_parser.sv store_buffer.sv \
            link_tx.sv desc_ring.sv lane_ingress.sv lane_egress.sv lane_core.sv)
LANE_TB := tb/unit/lane
LANE_JOBS ?= 4
LANE_VFLAGS := --binary --timing --build-jobs $(LANE_JOBS) -Wall -Wno-TIMESCALEMOD $(LANE_TB)/lint.vlt -I$(LANE_TB)

.PHONY: lane-test lane-lint lane-plant lane-ooc

lane-lint:
	verilator --lint-only -Wall $(LANE_TB)/lint.vlt $(LANE_RTL) --top-module lane_core

$(LANE_BUILD)/parser/tb_lane_parser: $(LANE_RTL) $(LANE_TB)/tb_lane_parser.sv $(LANE_TB)/frames.svh
	@mkdir -p $(LANE_BUILD)/parser
	verilator $(LANE_VFLAGS) -Wno-lint -Wno-style $(LANE_RTL) $(LANE_TB)/tb_lane_parser.sv \
	  --top-module tb_lane_parser -Mdir $(LANE_BUILD)/parser -o tb_lane_parser

$(LANE_BUILD)/core/tb_lane_core: $(LANE_RTL) $(LANE_TB)/tb_lane_core.sv $(LANE_TB)/lane_core_tests.svh $(LANE_TB)/frames.svh
	@mkdir -p $(LANE_BUILD)/core
	verilator $(LANE_VFLAGS) -Wno-lint -Wno-style $(LANE_RTL) $(LANE_TB)/tb_lane_core.sv \
	  --top-module tb_lane_core -Mdir $(LANE_BUILD)/core -o tb_lane_core

# the lane between the two MACs, with their FIFOs, at the clocks of the chip
LANE_PATH_RTL := rtl/pkg/ngh_regs_pkg.sv $(addprefix rtl/common/,sync_bit.sv reset_sync.sv async_fifo.sv) \
                 $(addprefix $(LANE_RTL_DIR)/,rgmii_rx.sv rxc_monitor.sv rx_path.sv rgmii_tx.sv tx_path.sv) \
                 $(addprefix tb/prims/,IDDRX1F.v DELAYG.v ODDRX1F.v DP16KD.v)
LANE_PATH_RUNS ?= 1:0 2:1 3:2

$(LANE_BUILD)/path/tb_lane_path: $(LANE_RTL) $(LANE_PATH_RTL) $(LANE_TB)/tb_lane_path.sv $(LANE_TB)/frames.svh
	@mkdir -p $(LANE_BUILD)/path
	verilator $(LANE_VFLAGS) --timescale 1ns/1ps -Wno-lint -Wno-style -Wno-ZERODLY $(LANE_RTL) $(LANE_PATH_RTL) \
	  $(LANE_TB)/tb_lane_path.sv --top-module tb_lane_path -Mdir $(LANE_BUILD)/path -o tb_lane_path

# every testbench runs when an earlier one fails, and the target fails at the end
lane-test: lane-lint $(LANE_BUILD)/parser/tb_lane_parser $(LANE_BUILD)/core/tb_lane_core $(LANE_BUILD)/path/tb_lane_path
	status=0; \
	$(LANE_BUILD)/parser/tb_lane_parser || status=1; \
	$(LANE_BUILD)/core/tb_lane_core || status=1; \
	for run in $(LANE_PATH_RUNS); do \
	  $(LANE_BUILD)/path/tb_lane_path +seed=$${run%%:*} +corner=$${run##*:} || status=1; done; \
	exit $$status

lane-plant:
	python3 $(LANE_TB)/plant.py --build $(LANE_BUILD)/plant

# lane_core alone, same synthesis options as the full image, seeds side by side
LANE_OOC   := $(LANE_BUILD)/ooc
LANE_SEEDS ?= 1 2 3 4
LANE_FREQ  ?= 100

$(LANE_OOC)/lane_core.json: $(LANE_RTL)
	@mkdir -p $(LANE_OOC)
	yosys -q -l $(LANE_OOC)/yosys.log -p "read_slang $(LANE_RTL) --top lane_core; \
	  synth_ecp5 -top lane_core -nowidelut -json $@; tee -q -o $(LANE_OOC)/stat.txt stat"

$(LANE_OOC)/seed%/report.json: $(LANE_OOC)/lane_core.json
	@mkdir -p $(dir $@)
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq $(LANE_FREQ) \
	  --json $< --seed $* --report $@ -l $(dir $@)nextpnr.log > /dev/null 2>&1 || true
	@test -s $@ || { echo "seed $*: nextpnr wrote no report"; tail -5 $(dir $@)nextpnr.log; exit 1; }

lane-ooc: $(foreach s,$(LANE_SEEDS),$(LANE_OOC)/seed$(s)/report.json)
	python3 scripts/pnr_report.py $(LANE_OOC) $(LANE_SEEDS)
