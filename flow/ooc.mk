# every unit of the flow engine alone, out of context at a third above core_clk

UNIT_DIR   := $(BUILD)/ooc-units
UNIT_FREQ  ?= 100
UNIT_SEEDS := 1 2
UNIT_PKGS  := rtl/pkg/ngh_pkg.sv rtl/pkg/ngh_hash_pkg.sv rtl/engine/engine_pkg.sv

# small units first, so that their figures are in before the long runs of the match stage
ENGINE_UNITS := flow_hash filter_array lane_arbiter link_rx pending_classify path_search age_sweep \
                sram_port verdict_return match_stage flow_engine

# units of the pipelined engine, each alone
PIPE_UNITS   += engine_front verdict_places sram_queues record_path flow_walks maintenance match_loop \
                new_flow_unit
ENGINE_UNITS += $(PIPE_UNITS) flow_engine_pipe

.PHONY: ooc-units ooc-negative pnr-report-negative $(addprefix ooc-,$(ENGINE_UNITS))
.PRECIOUS: $(UNIT_DIR)/%/netlist.json $(UNIT_DIR)/%/seed1/report.json $(UNIT_DIR)/%/seed2/report.json

# flow_engine and flow_engine_pipe are the units that hold others
ENGINE_LEAVES := $(filter-out flow_engine flow_engine_pipe $(PIPE_UNITS),$(ENGINE_UNITS))
PIPE_LEAVES   := flow_hash filter_array link_rx pending_classify path_search age_sweep verdict_return $(PIPE_UNITS)
unit_srcs = $(UNIT_PKGS) $(if $(filter flow_engine,$(1)),$(ENGINE_LEAVES:%=rtl/engine/%.sv)) \
            $(if $(filter flow_engine_pipe,$(1)),$(PIPE_LEAVES:%=rtl/engine/%.sv)) rtl/engine/$(1).sv

$(UNIT_DIR)/flow_engine/netlist.json: $(ENGINE_LEAVES:%=rtl/engine/%.sv)
$(UNIT_DIR)/flow_engine_pipe/netlist.json: $(PIPE_LEAVES:%=rtl/engine/%.sv)

# every data port gets a register in a wrapper, so that paths between a port and a register are timed
# too and a unit whose registers all face its ports still has a figure
$(UNIT_DIR)/%/netlist.json: rtl/engine/%.sv $(UNIT_PKGS) scripts/ooc_wrap.py
	@rm -rf $(dir $@) && mkdir -p $(dir $@)
	yosys -q -p "read_slang $(call unit_srcs,$*) --top $*; tee -q -o $(dir $@)ports.txt portlist $*"
	python3 scripts/ooc_wrap.py $(dir $@)ports.txt $(dir $@)wrapper.sv
	TMPDIR=/tmp yosys -l $(dir $@)synth.log -p "read_slang --empty-blackboxes $(CELLS_BB) $(call unit_srcs,$*) \
	  $(dir $@)wrapper.sv --top ooc_$*; $(ABC9_NO_VERIFY); synth_ecp5 -top ooc_$* -nowidelut -json $@; \
	  tee -q -o $(dir $@)stat.txt stat" > /dev/null

# nextpnr exits non-zero on a missed frequency, so its report and log decide, not its exit code
unit_pnr = @mkdir -p $(dir $@) && rm -f $@ $(dir $@)nextpnr.log; \
  echo "nextpnr $* seed $(1)"; \
  nextpnr-ecp5 $(DEVICE) --out-of-context --freq $(UNIT_FREQ) --placer static --seed $(1) \
    --json $< --report $@ -l $(dir $@)nextpnr.log > /dev/null 2>&1 || true; \
  test -s $@ || { echo "$* seed $(1): nextpnr wrote no report"; tail -5 $(dir $@)nextpnr.log; exit 1; }

$(UNIT_DIR)/%/seed1/report.json: $(UNIT_DIR)/%/netlist.json
	$(call unit_pnr,1)

$(UNIT_DIR)/%/seed2/report.json: $(UNIT_DIR)/%/netlist.json
	$(call unit_pnr,2)

unit_runs = $(foreach s,$(UNIT_SEEDS),$(UNIT_DIR)/$(1)/seed$(s)/report.json)

$(addprefix ooc-,$(ENGINE_UNITS)): ooc-%:
	$(MAKE) --no-print-directory -j2 $(call unit_runs,$*)
	python3 scripts/ooc_report.py --target $(UNIT_FREQ) $(addprefix --seed ,$(UNIT_SEEDS)) $(UNIT_DIR) $*

# at most two jobs, so never more than two nextpnr processes at once
ooc-units:
	-$(MAKE) --no-print-directory -j2 -k $(foreach u,$(ENGINE_UNITS),$(call unit_runs,$(u)))
	python3 scripts/ooc_report.py --target $(UNIT_FREQ) $(addprefix --seed ,$(UNIT_SEEDS)) \
	  --summary $(UNIT_DIR)/summary.md $(UNIT_DIR) $(ENGINE_UNITS)

# the report must fail on a target no unit can reach, a cut log and a missing report
NEGATIVE := $(UNIT_DIR)/negative

ooc-negative: $(call unit_runs,verdict_return)
	@rm -rf $(NEGATIVE) && mkdir -p $(NEGATIVE)
	! python3 scripts/ooc_report.py --target 2000 $(addprefix --seed ,$(UNIT_SEEDS)) $(UNIT_DIR) verdict_return \
	  > $(NEGATIVE)/target.out
	grep -q "misses 2000 MHz" $(NEGATIVE)/target.out
	cp -r $(UNIT_DIR)/verdict_return $(NEGATIVE)/verdict_return
	head -c 20000 $(UNIT_DIR)/verdict_return/seed2/nextpnr.log > $(NEGATIVE)/verdict_return/seed2/nextpnr.log
	! python3 scripts/ooc_report.py --target $(UNIT_FREQ) $(addprefix --seed ,$(UNIT_SEEDS)) $(NEGATIVE) verdict_return \
	  > $(NEGATIVE)/cut.out
	grep -q "seed 2: no" $(NEGATIVE)/cut.out
	rm $(NEGATIVE)/verdict_return/seed1/report.json
	! python3 scripts/ooc_report.py --target $(UNIT_FREQ) $(addprefix --seed ,$(UNIT_SEEDS)) $(NEGATIVE) verdict_return \
	  > $(NEGATIVE)/missing.out
	grep -q "report.json" $(NEGATIVE)/missing.out
	@echo "ooc-negative: every bad input was rejected"

# The seed summary must fail on a missed clock, on a hold violation and on an unfinished route, each
# planted in a copy of the two routed runs of a small unit. The copies pass as they are.
PNR_BAD := $(BUILD)/checks/pnr_bad

pnr-report-negative: $(call unit_runs,verdict_return)
	@rm -rf $(PNR_BAD) && mkdir -p $(PNR_BAD)
	for s in 1 2 3; do mkdir -p $(PNR_BAD)/good/seed$$s && \
	  cp $(UNIT_DIR)/verdict_return/seed$$(( (s + 1) % 2 + 1 ))/{report.json,nextpnr.log} $(PNR_BAD)/good/seed$$s/; done
	python3 scripts/pnr_report.py $(PNR_BAD)/good 1 2 3 > $(PNR_BAD)/good.out
	grep -q "^closure: met" $(PNR_BAD)/good.out
	cp -r $(PNR_BAD)/good $(PNR_BAD)/missed
	python3 -c "import json, sys; p = sys.argv[1]; r = json.load(open(p)); \
	  [f.update(constraint=2000.0) for f in r['fmax'].values()]; json.dump(r, open(p, 'w'))" \
	  $(PNR_BAD)/missed/seed1/report.json
	! python3 scripts/pnr_report.py $(PNR_BAD)/missed 1 2 3 > $(PNR_BAD)/missed.out
	grep -q "^closure: not met" $(PNR_BAD)/missed.out
	cp -r $(PNR_BAD)/good $(PNR_BAD)/hold
	echo "Warning: Hold/min time violation for path from a to b" >> $(PNR_BAD)/hold/seed3/nextpnr.log
	! python3 scripts/pnr_report.py $(PNR_BAD)/hold 1 2 3 > $(PNR_BAD)/hold.out
	grep -q "^hold violations on seeds 3$$" $(PNR_BAD)/hold.out
	cp -r $(PNR_BAD)/good $(PNR_BAD)/unrouted
	sed -i -e '/Routing complete/d' -e '/[Rr]outer[12] time/d' $(PNR_BAD)/unrouted/seed2/nextpnr.log
	! python3 scripts/pnr_report.py $(PNR_BAD)/unrouted 1 2 3 > $(PNR_BAD)/unrouted.out
	grep -q "^routing did not complete on seeds 2$$" $(PNR_BAD)/unrouted.out
	cp -r $(PNR_BAD)/good $(PNR_BAD)/stopped
	rm $(PNR_BAD)/stopped/seed3/report.json
	! python3 scripts/pnr_report.py $(PNR_BAD)/stopped 1 2 3 > $(PNR_BAD)/stopped.out
	grep -q "^routing did not complete on seeds 3$$" $(PNR_BAD)/stopped.out
	@echo "pnr-report-negative: missed clock, hold violation, unfinished route and stopped seed rejected"
