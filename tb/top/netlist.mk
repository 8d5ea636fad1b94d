NET_BUILD  := $(BUILD)/netlist$(if $(filter pipelined,$(ENGINE)),-pipelined)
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

# The pipelined engine's netlist runs the order stream from the record of the RTL run, and reads
# neither the engine nor the egress.
ifeq ($(ENGINE),pipelined)
NET_SRCS := $(TB_SRCS) tb/top/observe_pipe.cpp tb/top/observe_pipe_pins.cpp tb/top/order_record.cpp \
            tb/top/backdoor_none.cpp
else
NET_SRCS := $(TB_PIN_SRCS)
endif

NET_CELLS := $(NET_BUILD)/cells/common_sim.vh $(NET_DATDIR)/ecp5/ccu2c_sim.vh $(NET_DATDIR)/simcells.v
NET_PRIMS := tb/prims/IDDRX1F.v tb/prims/ODDRX1F.v tb/prims/DELAYG.v tb/prims/USRMCLK.v $(wildcard tb/netlist/*.v)
NET_VFLAGS := $(TB_VFLAGS) +define+NO_INCLUDES -Wno-SPECIFYIGN -Wno-INITIALDLY -Wno-MULTIDRIVEN

# harness against the netlist in the first prerequisite, built in the folder of the target
define net_harness
	$(MAKE) -s model-lib
	verilator $(NET_VFLAGS) --Mdir $(@D)/obj -o tb_netlist $(NET_CELLS) $(NET_PRIMS) $< \
	  $(addprefix $(CURDIR)/,$(NET_SRCS))
	$(MAKE) -s -C $(@D)/obj -j $(NET_JOBS) -f Vngauruhoe_chip.mk $(TB_MAKE) tb_netlist
	cp $(@D)/obj/tb_netlist $@
endef

$(NET_BUILD)/tb_netlist: $(NET_BUILD)/ngauruhoe_chip.v $(NET_CELLS) $(NET_PRIMS) $(NET_SRCS) $(TB_HEADERS)
	$(net_harness)

netlist-build: $(NET_BUILD)/tb_netlist

# The harness reads and drives pins only, so every check of a case runs on the netlist as on the
# RTL. The netlist cannot show when its egress drops a frame at the latency limit, nor, with the
# pipelined engine, the order in which the engine takes its operations, so the RTL runs the same cases
# first and records both for the netlist run. The planted byte and, with the pipelined engine, the
# planted order record run after the cases and must fail their case at the pins.
# Both runs start every register and memory without a reset at zero, as the netlist does. With the
# RTL's random start the pipelined engine took an insert offer of cx_insert_visible two cycles later
# and the egress dropped other frames, so its record did not fit the netlist.
NET_CASE_JOBS ?= 9
NET_LIMIT     ?= 5400
NET_RECORD    := $(NET_BUILD)/record
NET_START     := --seed $(TB_SEED) --zero-start
NET_RUN := python3 tb/top/run_cases.py --jobs $(NET_CASE_JOBS) --limit $(NET_LIMIT) --known $(TB_KNOWN)

ifeq ($(ENGINE),pipelined)
NET_RECORD_TO   := --drops-to $(NET_RECORD) --orders-to $(NET_RECORD)
NET_RECORD_FROM := --drops-from $(NET_RECORD) --orders-from $(NET_RECORD)
NET_PLANTS      := netlist-plant-byte netlist-plant-order
else
NET_RECORD_TO   := --drops-to $(NET_RECORD)
NET_RECORD_FROM := --drops-from $(NET_RECORD)
NET_PLANTS      := netlist-plant-byte
endif

.PHONY: netlist-record netlist-plant-byte netlist-plant-order
netlist-record: $(TB_BUILD)/tb_top
	@rm -rf $(NET_RECORD) && mkdir -p $(NET_RECORD)
	@$(NET_RUN) $(TB_BUILD)/tb_top tests/cases/netlist_smoke.txt $(NET_START) $(NET_RECORD_TO) \
	  > $(NET_RECORD)/rtl.log || { tail -3 $(NET_RECORD)/rtl.log; echo "netlist-smoke: the RTL run that makes the record failed"; exit 1; }

netlist-smoke: $(NET_BUILD)/tb_netlist netlist-record
	@echo "netlist-smoke: harness on the synthesized ngauruhoe_chip, no internal signal is read, $(NET_RECORD) from the RTL run"
	@status=0; \
	$(NET_RUN) $(NET_BUILD)/tb_netlist tests/cases/netlist_smoke.txt $(NET_START) $(NET_RECORD_FROM) \
	  > $(NET_BUILD)/smoke.log || status=1; \
	cat $(NET_BUILD)/smoke.log; \
	for plant in $(NET_PLANTS); do $(MAKE) -s --no-print-directory $$plant || status=1; done; \
	tail -1 $(NET_BUILD)/smoke.log; exit $$status

netlist-plant-byte: $(NET_BUILD)/tb_netlist
	@test -d $(NET_RECORD) || { echo "netlist-smoke: $(NET_RECORD) is missing, make netlist-record first"; exit 1; }
	@if $(NET_BUILD)/tb_netlist --case line_rate_short $(NET_START) $(NET_RECORD_FROM) --plant-error \
	  > $(NET_BUILD)/plant.log; then echo "netlist-smoke: the planted error went unnoticed"; exit 1; \
	elif grep -q "FAIL out_content" $(NET_BUILD)/plant.log; then \
	  grep -m1 "FAIL out_content" $(NET_BUILD)/plant.log; echo "netlist-smoke: planted error caught"; \
	else echo "netlist-smoke: the planted case failed, but not on the planted byte"; exit 1; fi

# The first miss of line_rate_short is recorded with no pending entry free, as if the netlist had
# decided it against a full table. The model then answers the flow's first frame with V_DROP_CAP,
# which the netlist forwarded, so the case must fail at the pins.
NET_PLANTED := $(NET_BUILD)/planted-record

netlist-plant-order: $(NET_BUILD)/tb_netlist
	@test -f $(NET_RECORD)/line_rate_short.orders \
	  || { echo "netlist-smoke: $(NET_RECORD) holds no order record, make netlist-record first"; exit 1; }
	@rm -rf $(NET_PLANTED) && mkdir -p $(NET_PLANTED)
	@awk '!done { for (i = 3; i + 8 <= NF; i++) if ($$i == "q" && $$(i + 1) == 0 && $$(i + 5) == 1) \
	  { $$(i + 5) = 0; done = 1; break } } { print }' $(NET_RECORD)/line_rate_short.orders \
	  > $(NET_PLANTED)/line_rate_short.orders
	@test $$(diff $(NET_RECORD)/line_rate_short.orders $(NET_PLANTED)/line_rate_short.orders | grep -c '^>') -eq 1 \
	  || { echo "netlist-smoke: no miss with a free pending entry in the record of line_rate_short"; exit 1; }
	@if $(NET_BUILD)/tb_netlist --case line_rate_short $(NET_START) --drops-from $(NET_RECORD) \
	  --orders-from $(NET_PLANTED) > $(NET_PLANTED)/run.log; then \
	  echo "netlist-smoke: the planted order record went unnoticed"; exit 1; \
	elif grep -q "^failed checks:.* fate_forwarded " $(NET_PLANTED)/run.log; then \
	  grep -m1 "^failed checks:" $(NET_PLANTED)/run.log; echo "netlist-smoke: planted order record caught"; \
	else echo "netlist-smoke: the planted order record failed the case, but not on a forwarded frame"; exit 1; fi

# A copy of the netlist with TXD[0] of port 0 stuck low in its rising half must fail line_rate_short,
# which is recorded on the RTL for it alone. It takes a second harness build, so it is not part of
# netlist-smoke.
NET_PLANT := $(NET_BUILD)/plant

$(NET_PLANT)/ngauruhoe_chip.v: $(NET_BUILD)/ngauruhoe_chip.v
	@mkdir -p $(@D)
	sed 's/\.D0(\\lane\[0\]\.transmit\.mac\.txd_rise \[0\])/.D0(1'"'"'h0)/' $< > $@
	@test $$(diff $< $@ | grep -c '^>') -eq 1 \
	  || { echo "netlist-plant: the TXD[0] driver of port 0 was not found exactly once"; rm -f $@; exit 1; }

$(NET_PLANT)/tb_netlist: $(NET_PLANT)/ngauruhoe_chip.v $(NET_CELLS) $(NET_PRIMS) $(NET_SRCS) $(TB_HEADERS)
	$(net_harness)

.PHONY: netlist-plant
netlist-plant: $(NET_PLANT)/tb_netlist $(TB_BUILD)/tb_top
	@rm -rf $(NET_PLANT)/record && mkdir -p $(NET_PLANT)/record
	@$(TB_BUILD)/tb_top --case line_rate_short $(NET_START) $(subst $(NET_RECORD),$(NET_PLANT)/record,$(NET_RECORD_TO)) \
	  > $(NET_PLANT)/record/rtl.log || { echo "netlist-plant: the RTL run that makes the record failed"; exit 1; }
	@if $< --case line_rate_short $(NET_START) $(subst $(NET_RECORD),$(NET_PLANT)/record,$(NET_RECORD_FROM)) \
	  > $(NET_PLANT)/run.log; then \
	  echo "netlist-plant: the stuck TXD bit went unnoticed"; exit 1; \
	elif grep -q "^FAIL \(out\|fate\)_" $(NET_PLANT)/run.log; then \
	  grep -m3 "^FAIL" $(NET_PLANT)/run.log; echo "netlist-plant: stuck TXD bit caught"; \
	else echo "netlist-plant: the case failed, but not on the frames out of port 0"; exit 1; fi
