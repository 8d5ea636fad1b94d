# lint, synthesis, pack and the full-size place and route

SYN      := $(BUILD)/synth
PNR      := $(BUILD)/pnr
CELLS_BB := $(shell yosys-config --datdir)/ecp5/cells_bb.v
DEVICE   := --85k --package CABGA554 --speed 7
PNR_SEEDS ?= 1 2 3 4
YOSYS_READ = read_slang $(SLANG_DEFINES) --empty-blackboxes $(CELLS_BB) flow/ecp5_io_cells.sv $(RTL_SRCS)

# ABC9 checks its own mapping for equivalence (&verify) unless told not to. On the flow engine that
# check ran for over 30 minutes after a 14-minute mapping, so it is left out.
ABC9_NO_VERIFY = scratchpad -set abc9.verify false

.PHONY: lint lint-verilator lint-slang synth pack full ooc-engine ooc-unit io-reg-check-negative congestion-map congestion-map-filter-blocks \
        timing-paths timing-paths-negative cdc-check-negative reset-data-check reset-data-check-negative floorplan-place floorplan-check-negative

lint: lint-verilator lint-slang

lint-verilator:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-MULTITOP --top-module ngauruhoe_top flow/lint.vlt \
	  -Iflow $(RTL_SRCS) $(SIM_PRIMS)

lint-slang:
	@mkdir -p $(SYN)
	yosys -q -l $(SYN)/lint.log -p "$(YOSYS_READ) --top ngauruhoe_top; hierarchy -check -top ngauruhoe_top"

$(SYN)/ngauruhoe.json: $(RTL_SRCS) flow/flow.mk
	@mkdir -p $(SYN)
	TMPDIR=/tmp yosys -l $(SYN)/synth.log -p "$(YOSYS_READ) --top ngauruhoe_top; $(ABC9_NO_VERIFY); \
	  synth_ecp5 -top ngauruhoe_top -nowidelut -json $@; \
	  tee -q -o $(SYN)/stat.txt stat" > /dev/null
	python3 scripts/synth_report.py $(SYN)/stat.txt

synth: $(SYN)/ngauruhoe.json

pack: $(SYN)/ngauruhoe.json
	@mkdir -p $(PNR)
	nextpnr-ecp5 $(DEVICE) --json $< --lpf $(LPF) --pack-only --write $(PNR)/packed.json -l $(PNR)/pack.log \
	  > /dev/null 2>&1 \
	  || { tail -20 $(PNR)/pack.log; exit 1; }
	@grep -q "Info: Packing" $(PNR)/pack.log || { echo "pack: no packing in log"; exit 1; }
	python3 scripts/pack_check.py $(PNR)/pack.log
	python3 scripts/io_reg_check.py $(PNR)/packed.json $(LPF)
	@echo "pack: passed"

# every seed routes in its own process, side by side, and no later step of make full places or routes a
# seed again (make -o). PNR_TIME_LIMIT (a time for timeout, such as 3h)
# stops a seed that has not finished by then, and the seed then counts as not routed.
PNR_TIME_LIMIT ?=
$(PNR)/seed%/report.json: $(SYN)/ngauruhoe.json $(LPF)
	@mkdir -p $(dir $@)
	$(if $(PNR_TIME_LIMIT),timeout $(PNR_TIME_LIMIT)) nextpnr-ecp5 $(DEVICE) --json $< --lpf $(LPF) --placer static --seed $* \
	  --report $@ --write $(dir $@)routed.json --textcfg $(dir $@)ngauruhoe.config \
	  -l $(dir $@)nextpnr.log > /dev/null 2>&1 || true
	@test -s $@ || { echo "seed $*: nextpnr wrote no report"; tail -5 $(dir $@)nextpnr.log; exit 1; }

# the seeds and the engine alone run side by side
FULL_RUNS = $(foreach s,$(PNR_SEEDS),$(PNR)/seed$(s)/report.json) $(OOC)/seed1/report.json $(OOC)/seed2/report.json

# Every step runs when an earlier one fails, and the target fails at the end. Closure of every clock,
# hold included, is one of the steps, so make full fails while any clock is missed.
full:
	-$(MAKE) -k -j $(words $(FULL_RUNS)) $(FULL_RUNS)
	$(MAKE) pnr-report-negative
	python3 scripts/synth_report.py $(SYN)/stat.txt
	status=0; \
	python3 scripts/pnr_report.py $(PNR) $(PNR_SEEDS) || { status=1; echo "full: closure not met"; }; \
	python3 scripts/pnr_report.py $(OOC) 1 2 || { status=1; echo "full: flow engine alone misses 100 MHz"; }; \
	python3 scripts/unit_usage.py $(PNR)/seed$(firstword $(PNR_SEEDS))/routed.json || status=1; \
	python3 scripts/placement_png.py $(PNR)/seed$(firstword $(PNR_SEEDS))/routed.json $(PNR)/placement.png \
	  || status=1; \
	ecppack $(PNR)/seed$(firstword $(PNR_SEEDS))/ngauruhoe.config $(PNR)/ngauruhoe.bit || status=1; \
	if test -s $(PNR)/ngauruhoe.bit; then echo "full: bitstream packed"; else status=1; fi; \
	routed=""; crossings=""; for s in $(PNR_SEEDS); do \
	  if test -s $(PNR)/seed$$s/report.json; then routed="$$routed $(PNR)/seed$$s/routed.sdf"; \
	    crossings="$$crossings $$s $(PNR)/seed$$s/routed.json $(PNR)/seed$$s/routed.sdf"; \
	  else status=1; echo "full: seed $$s has no routed netlist, so no delays, crossings or I/O registers"; fi; \
	done; \
	cdc=""; test -s $(PNR)/seed$(firstword $(PNR_SEEDS))/report.json && cdc="cdc-check-negative timing-paths-negative"; \
	$(MAKE) -o $(SYN)/ngauruhoe.json $(foreach s,$(PNR_SEEDS),-o $(PNR)/seed$(s)/report.json) -j2 $$routed \
	  io-reg-check-negative $$cdc || status=1; \
	test -n "$$crossings" && python3 scripts/cdc_report.py doc/specification.rst $$crossings > $(PNR)/cdc.md \
	  || status=1; \
	cat $(PNR)/cdc.md; \
	for s in $(PNR_SEEDS); do python3 scripts/io_reg_check.py $(PNR)/seed$$s/routed.json $(LPF) || status=1; done; \
	for s in $(PNR_SEEDS); do test -s $(PNR)/seed$$s/routed.sdf || continue; \
	  python3 scripts/timing_paths.py $(PNR)/seed$$s/routed.json $(PNR)/seed$$s/routed.sdf $(PNR)/seed$$s/report.json \
	    > $(PNR)/seed$$s/timing_paths.md || status=1; head -20 $(PNR)/seed$$s/timing_paths.md; \
	done; \
	if test $$status = 0; then echo "full: passed"; else echo "full: FAILED"; fi; \
	exit $$status

# delays of a routed netlist, written by nextpnr without placing or routing again. The seed's report
# is a target of a pattern rule too, and make would delete it as an intermediate file.
.PRECIOUS: $(PNR)/seed%/report.json $(PNR)/seed%/routed.sdf
$(PNR)/seed%/routed.sdf: $(PNR)/seed%/report.json
	nextpnr-ecp5 $(DEVICE) --json $(dir $@)routed.json --lpf $(LPF) --no-place --no-route --sdf $@ \
	  -l $(dir $@)sdf.log > /dev/null 2>&1 || { tail -5 $(dir $@)sdf.log; exit 1; }
	@test -s $@ || { echo "seed $*: no SDF written"; exit 1; }

# the I/O register check must find a register moved into the fabric, on an output and on an input
IO_REG_PLANT = chip.sram.phy.g_address[5].address_reg chip.sram.phy.g_dq[3].capture_reg

io-reg-check-negative: $(SYN)/ngauruhoe.json
	@mkdir -p $(BUILD)/checks
	python3 scripts/plant_io_reg.py $< $(BUILD)/checks/io_reg_bad.json $(IO_REG_PLANT)
	nextpnr-ecp5 $(DEVICE) --json $(BUILD)/checks/io_reg_bad.json --lpf $(LPF) --pack-only \
	  --write $(BUILD)/checks/io_reg_bad_packed.json -l $(BUILD)/checks/io_reg_bad.log > /dev/null 2>&1
	! python3 scripts/io_reg_check.py $(BUILD)/checks/io_reg_bad_packed.json $(LPF) > $(BUILD)/checks/io_reg_bad.out
	grep -q "sram_a\[5\]: output driven from the fabric" $(BUILD)/checks/io_reg_bad.out
	grep -q "sram_dq\[3\]: input register not in I/O logic" $(BUILD)/checks/io_reg_bad.out
	@echo "io-reg-check-negative: both planted registers found"

# the crossing report must fail on an unlisted crossing and on a delay over its bound
cdc-check-negative: $(PNR)/seed$(firstword $(PNR_SEEDS))/routed.sdf
	@mkdir -p $(BUILD)/checks
	python3 scripts/plant_cdc.py $(dir $<)routed.json $< $(BUILD)/checks/cdc_bad.json $(BUILD)/checks/cdc_bad.sdf
	! python3 scripts/cdc_report.py doc/specification.rst 1 $(BUILD)/checks/cdc_bad.json $(BUILD)/checks/cdc_bad.sdf \
	  > $(BUILD)/checks/cdc_bad.out
	grep -q "crossing not listed" $(BUILD)/checks/cdc_bad.out
	grep -q "over the bound" $(BUILD)/checks/cdc_bad.out
	@echo "cdc-check-negative: unlisted crossing and late path found"

# every core_clk endpoint of a routed seed from its SDF delays, grouped by unit, with the worst paths
# (SEED, default the first, and TIMING_OVER in ns)
SEED        ?= $(firstword $(PNR_SEEDS))
TIMING_OVER ?= 12.0
timing-paths: $(PNR)/seed$(SEED)/routed.sdf
	python3 scripts/timing_paths.py $(dir $<)routed.json $< $(dir $<)report.json --over $(TIMING_OVER) \
	  > $(dir $<)timing_paths.md || { cat $(dir $<)timing_paths.md; exit 1; }
	@head -30 $(dir $<)timing_paths.md

# the timing report must fail where nextpnr's critical path is a nanosecond longer than its own worst
timing-paths-negative: $(PNR)/seed$(SEED)/routed.sdf
	@mkdir -p $(BUILD)/checks
	python3 -c "import json, sys; r = json.load(open(sys.argv[1])); \
	  p = [c for c in r['critical_paths'] if c['from'].endswith('core_clk') and c['to'].endswith('core_clk')]; \
	  p[0]['path'][0]['delay'] += 1.0; json.dump(r, open(sys.argv[2], 'w'))" \
	  $(dir $<)report.json $(BUILD)/checks/timing_bad_report.json
	! python3 scripts/timing_paths.py $(dir $<)routed.json $< $(BUILD)/checks/timing_bad_report.json \
	  > $(BUILD)/checks/timing_bad.out 2>&1
	grep -q "differs from nextpnr's critical path" $(BUILD)/checks/timing_bad.out
	@echo "timing-paths-negative: a critical path longer than the delays found"

# no asynchronously asserted reset may be sampled as data where the cycle of its rise matters, checked on
# the synthesized netlist
reset-data-check: $(SYN)/ngauruhoe.json
	python3 scripts/reset_data_check.py $<

# a copy of the netlist with two synchronizer outputs each planted on two flops, one pair loading and one
# holding while the reset is asserted, must fail on both, and so must a rising edge found from the reset
# itself, while the same edge found from a synchronized copy and a synchronously cleared counter pass
RESET_PAIR := $(BUILD)/checks/reset_pair
reset-data-check-negative: $(SYN)/ngauruhoe.json
	@mkdir -p $(RESET_PAIR)
	python3 scripts/plant_reset_data.py $< $(RESET_PAIR)/planted.json > $(RESET_PAIR)/planted.txt
	! python3 scripts/reset_data_check.py $(RESET_PAIR)/planted.json > $(RESET_PAIR)/planted.out
	test $$(wc -l < $(RESET_PAIR)/planted.txt) -eq 2
	while read label; do \
	  grep -q -F "reset_data_check: $$label is asserted asynchronously" $(RESET_PAIR)/planted.out || exit 1; \
	done < $(RESET_PAIR)/planted.txt
	for design in reset_edge_pair reset_edge_copy; do \
	  yosys -q -p "read_slang rtl/common/reset_sync.sv tests/cases/$$design.sv --top $$design; \
	    synth_ecp5 -top $$design -nowidelut -json $(RESET_PAIR)/$$design.json" || exit 1; \
	done
	! python3 scripts/reset_data_check.py $(RESET_PAIR)/reset_edge_pair.json > $(RESET_PAIR)/reset_edge_pair.out
	grep -q "sampled as data by a cell that also reads another" $(RESET_PAIR)/reset_edge_pair.out
	python3 scripts/reset_data_check.py $(RESET_PAIR)/reset_edge_copy.json > $(RESET_PAIR)/reset_edge_copy.out
	@echo "reset-data-check-negative: planted resets found on $$(paste -s -d ' ' $(RESET_PAIR)/planted.txt), edge pair found, synchronized copy passed"

# The regions of flow/floorplan.py, placed without routing. The seeds of make full stay on the static
# placer without regions, because the heap placement of the regions did not route within the time of a
# full run (runs/floorplan.md). The heap placer's limit on attempts per cell overflows to 10,000 on this
# design, which a cell spread far from its region uses up in the first iterations, so the limit is off.
FLOORPLAN := $(BUILD)/floorplan
$(FLOORPLAN)/placed.json: $(SYN)/ngauruhoe.json $(LPF) flow/floorplan.py
	@mkdir -p $(FLOORPLAN)
	nextpnr-ecp5 $(DEVICE) --json $< --lpf $(LPF) --placer heap --pre-place flow/floorplan.py \
	  --placer-heap-cell-placement-timeout 0 --seed $(firstword $(PNR_SEEDS)) --no-route --write $@ \
	  -l $(FLOORPLAN)/nextpnr.log > $(FLOORPLAN)/floorplan.txt 2>&1 \
	  || { tail -5 $(FLOORPLAN)/floorplan.txt $(FLOORPLAN)/nextpnr.log; exit 1; }

floorplan-place: $(FLOORPLAN)/placed.json
	grep "^floorplan:" $(FLOORPLAN)/floorplan.txt
	python3 scripts/unit_usage.py $<
	python3 scripts/placement_png.py $< $(FLOORPLAN)/placement.png
	$(MAKE) floorplan-check-negative
	python3 scripts/floorplan_check.py flow/floorplan.py $<

# the floorplan check must find a flip-flop moved out of its region and one left without a region
floorplan-check-negative: $(FLOORPLAN)/placed.json
	@mkdir -p $(BUILD)/checks
	python3 scripts/plant_floorplan.py $< $(BUILD)/checks/floorplan_bad.json \
	  lanes_upper_left lanes_lower_right lanes_lower_left > $(BUILD)/checks/floorplan_planted.txt
	! python3 scripts/floorplan_check.py flow/floorplan.py $(BUILD)/checks/floorplan_bad.json \
	  > $(BUILD)/checks/floorplan_bad.out
	test $$(grep -c -F -f $(BUILD)/checks/floorplan_planted.txt $(BUILD)/checks/floorplan_bad.out) -eq 2
	@echo "floorplan-check-negative: moved and unconstrained flip-flops found"

# the flow engine alone, a third above its 75 MHz clock
OOC := $(BUILD)/ooc
$(OOC)/engine.json: $(RTL_SRCS) flow/flow.mk
	@mkdir -p $(OOC)
	TMPDIR=/tmp yosys -l $(OOC)/synth.log -p "$(YOSYS_READ) --top $(ENGINE_TOP); $(ABC9_NO_VERIFY); \
	  synth_ecp5 -top $(ENGINE_TOP) -nowidelut -json $@; tee -q -o $(OOC)/stat.txt stat" > /dev/null

$(OOC)/seed%/report.json: $(OOC)/engine.json
	@mkdir -p $(dir $@)
	nextpnr-ecp5 $(DEVICE) --out-of-context --freq 100 --json $< --placer static --seed $* \
	  --report $@ -l $(dir $@)nextpnr.log > /dev/null 2>&1 || true
	@test -s $@ || { echo "ooc seed $*: nextpnr wrote no report"; exit 1; }

ooc-engine: $(OOC)/seed1/report.json $(OOC)/seed2/report.json
	python3 scripts/pnr_report.py $(OOC) 1 2

# sram_ctrl or tx_path alone, seeds 1 and 2, and the LUT levels of its netlist
UNIT ?= sram_ctrl
ooc-unit:
	bash flow/ooc_unit.sh $(UNIT) $(BUILD)/ooc-unit/$(UNIT)

# Placement of one seed without routing, and the wire demand of every tile estimated from it (RUDY).
# nextpnr keeps its settings, the router among them, in the netlist it writes, so a placed netlist is
# routed with the router that placed it unless that setting is changed in the file.
$(PNR)/placed%/placed.json: $(SYN)/ngauruhoe.json $(LPF)
	@mkdir -p $(dir $@)
	nextpnr-ecp5 $(DEVICE) --json $< --lpf $(LPF) --placer static --seed $* --no-route --write $@ \
	  -l $(dir $@)nextpnr.log > /dev/null 2>&1 || { tail -5 $(dir $@)nextpnr.log; exit 1; }

congestion-map: $(PNR)/placed$(firstword $(PNR_SEEDS))/placed.json
	python3 scripts/congestion_map.py $< --png $(PNR)/demand.png

# The same with the 48 filter blocks fixed in the centre of EBR rows 22 and 46 (flow/filter_blocks.py),
# which make full does not use (runs/pipelined-full-image.md)
$(PNR)/filter-blocks/placed.json: $(SYN)/ngauruhoe.json $(LPF) flow/filter_blocks.py
	@mkdir -p $(dir $@)
	nextpnr-ecp5 $(DEVICE) --json $< --lpf $(LPF) --placer static --seed $(firstword $(PNR_SEEDS)) \
	  --pre-place flow/filter_blocks.py --no-route --write $@ -l $(dir $@)nextpnr.log > $(dir $@)out.txt 2>&1 \
	  || { tail -5 $(dir $@)out.txt $(dir $@)nextpnr.log; exit 1; }
	grep -q "^filter_blocks: 48 filter blocks fixed" $(dir $@)out.txt

congestion-map-filter-blocks: $(PNR)/filter-blocks/placed.json
	python3 scripts/congestion_map.py $< --png $(PNR)/demand-filter-blocks.png
