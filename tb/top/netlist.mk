NET_BUILD  := $(BUILD)/netlist
NET_DATDIR := $(shell yosys-config --datdir)
NET_JOBS   ?= $(shell nproc)

# ngauruhoe_chip alone, with the settings of the whole-design synthesis
$(NET_BUILD)/ngauruhoe_chip.v: $(RTL_SRCS) flow/flow.mk
	@mkdir -p $(NET_BUILD)
	TMPDIR=/tmp yosys -l $(NET_BUILD)/synth.log -p "$(YOSYS_READ) --top ngauruhoe_chip; $(ABC9_NO_VERIFY); \
	  synth_ecp5 -top ngauruhoe_chip -nowidelut; tee -q -o $(NET_BUILD)/stat.txt stat; \
	  write_verilog -noattr $@" > /dev/null

.PHONY: netlist-synth netlist-build netlist-smoke
netlist-synth: $(NET_BUILD)/ngauruhoe_chip.v

# The installed cell models are read in place, except that TRELLIS_IO comes from tb/netlist,
# because the installed one tests T against 1'bz and Verilator rejects that at the top level.
$(NET_BUILD)/cells/common_sim.vh: $(NET_DATDIR)/ecp5/common_sim.vh
	@mkdir -p $(dir $@)
	echo "// made by tb/top/netlist.mk from $< without TRELLIS_IO" > $@
	awk '/^\(\* keep \*\)$$/ { held = $$0; next } /^module TRELLIS_IO\(/ { skip = 1; held = "" } \
	  held != "" { print held; held = "" } !skip { print } skip && /^endmodule/ { skip = 0 }' $< >> $@
	@test $$(grep -c '^module' $@) -eq $$(( $$(grep -c '^module' $<) - 1 )) \
	  || { echo "netlist: TRELLIS_IO was not cut cleanly from $<"; rm -f $@; exit 1; }

NET_CELLS := $(NET_BUILD)/cells/common_sim.vh $(NET_DATDIR)/ecp5/ccu2c_sim.vh $(NET_DATDIR)/simcells.v
NET_PRIMS := tb/prims/IDDRX1F.v tb/prims/ODDRX1F.v tb/prims/DELAYG.v tb/prims/USRMCLK.v $(wildcard tb/netlist/*.v)
NET_VFLAGS := $(TB_VFLAGS) +define+NO_INCLUDES -Wno-SPECIFYIGN -Wno-INITIALDLY -Wno-MULTIDRIVEN

# harness against the netlist in the first prerequisite, built in the folder of the target
define net_harness
	$(MAKE) -s model-lib
	verilator $(NET_VFLAGS) --Mdir $(@D)/obj -o tb_netlist $(NET_CELLS) $(NET_PRIMS) $< \
	  $(addprefix $(CURDIR)/,$(TB_PIN_SRCS))
	$(MAKE) -s -C $(@D)/obj -j $(NET_JOBS) -f Vngauruhoe_chip.mk $(TB_MAKE) tb_netlist
	cp $(@D)/obj/tb_netlist $@
endef

$(NET_BUILD)/tb_netlist: $(NET_BUILD)/ngauruhoe_chip.v $(NET_CELLS) $(NET_PRIMS) $(TB_PIN_SRCS) $(TB_HEADERS)
	$(net_harness)

netlist-build: $(NET_BUILD)/tb_netlist

# The harness reads and drives pins only, so every check of a case runs on the netlist as on the
# RTL. The planted byte runs beside the cases and must fail its case on that byte.
# The netlist cannot show when its egress drops a frame at the latency limit, so the RTL runs the
# same cases first and records those moments for the netlist run to check against its own pins.
NET_CASE_JOBS ?= 9
NET_LIMIT     ?= 5400
NET_DROPS     := $(NET_BUILD)/drops
NET_RUN := python3 tb/top/run_cases.py --jobs $(NET_CASE_JOBS) --limit $(NET_LIMIT) \
           --known tests/cases/tb_known_failures.txt

netlist-smoke: $(NET_BUILD)/tb_netlist $(TB_BUILD)/tb_top
	@echo "netlist-smoke: harness on the synthesized ngauruhoe_chip, no internal signal is read, latency drops timed from the RTL run"
	@rm -rf $(NET_DROPS) && mkdir -p $(NET_DROPS)
	@$(NET_RUN) $(TB_BUILD)/tb_top tests/cases/netlist_smoke.txt --seed $(TB_SEED) --drops-to $(NET_DROPS) \
	  > $(NET_DROPS)/rtl.log || { tail -3 $(NET_DROPS)/rtl.log; echo "netlist-smoke: the RTL run that records the drops failed"; exit 1; }
	@$(NET_BUILD)/tb_netlist --case line_rate_short --seed $(TB_SEED) --plant-error > $(NET_BUILD)/plant.log & \
	plant=$$!; status=0; \
	$(NET_RUN) $(NET_BUILD)/tb_netlist tests/cases/netlist_smoke.txt --seed $(TB_SEED) --drops-from $(NET_DROPS) \
	  > $(NET_BUILD)/smoke.log || status=1; \
	cat $(NET_BUILD)/smoke.log; \
	if wait $$plant; then echo "netlist-smoke: the planted error went unnoticed"; status=1; \
	elif grep -q "FAIL out_content" $(NET_BUILD)/plant.log; then \
	  grep -m1 "FAIL out_content" $(NET_BUILD)/plant.log; echo "netlist-smoke: planted error caught"; \
	else echo "netlist-smoke: the planted case failed, but not on the planted byte"; status=1; fi; \
	tail -1 $(NET_BUILD)/smoke.log; exit $$status

# A copy of the netlist with TXD[0] of port 0 stuck low in its rising half must fail line_rate_short.
# It takes a second harness build, so it is not part of netlist-smoke.
NET_PLANT := $(NET_BUILD)/plant

$(NET_PLANT)/ngauruhoe_chip.v: $(NET_BUILD)/ngauruhoe_chip.v
	@mkdir -p $(@D)
	sed 's/\.D0(\\lane\[0\]\.transmit\.mac\.txd_rise \[0\])/.D0(1'"'"'h0)/' $< > $@
	@test $$(diff $< $@ | grep -c '^>') -eq 1 \
	  || { echo "netlist-plant: the TXD[0] driver of port 0 was not found exactly once"; rm -f $@; exit 1; }

$(NET_PLANT)/tb_netlist: $(NET_PLANT)/ngauruhoe_chip.v $(NET_CELLS) $(NET_PRIMS) $(TB_SRCS) $(TB_HEADERS)
	$(net_harness)

.PHONY: netlist-plant
netlist-plant: $(NET_PLANT)/tb_netlist
	@if $< --case line_rate_short --seed $(TB_SEED) > $(NET_PLANT)/run.log; then \
	  echo "netlist-plant: the stuck TXD bit went unnoticed"; exit 1; \
	elif grep -q "^FAIL \(out\|fate\)_" $(NET_PLANT)/run.log; then \
	  grep -m3 "^FAIL" $(NET_PLANT)/run.log; echo "netlist-plant: stuck TXD bit caught"; \
	else echo "netlist-plant: the case failed, but not on the frames out of port 0"; exit 1; fi
