TB_SRCS    := $(addprefix tb/top/,sim.cpp frames.cpp rgmii.cpp sram.cpp spi.cpp scoreboard.cpp bench.cpp cases.cpp \
              cases_flow.cpp cases_protocol.cpp cases_preload.cpp cases_rate.cpp cases_meeting.cpp cases_cadence.cpp \
              main.cpp)
TB_HEADERS := $(wildcard tb/top/*.hpp model/include/*.hpp model/src/*.cpp) tb/include/ngh_regs.h
TB_PARTS   := $(addprefix tb/top/,sim.cpp frames.cpp rgmii.cpp sram.cpp spi.cpp)
TB_PIN_SRCS := $(TB_SRCS) tb/top/observe_none.cpp tb/top/backdoor_none.cpp
TB_KNOWN   := tests/cases/tb_known_failures.txt

# The RTL builds read the engine's decisions and the lanes' latency drops through the signals of the
# observe files, and write the filter blocks of a preloaded table through those of the backdoor files.
# The netlist and port-only builds have stand-ins.
ifeq ($(ENGINE),pipelined)
TB_BUILD    := build/tb_pipe
TB_ENGINE   := $(RTL_PIPE)
TB_DEFINES  := -DPIPELINED_ENGINE
TB_VDEFINES := +define+PIPELINED_ENGINE
TB_RTL_SRCS := $(TB_SRCS) tb/top/observe_lanes.cpp tb/top/observe_pipe.cpp tb/top/observe_pipe_rtl.cpp \
               tb/top/order_record.cpp tb/top/backdoor_rtl.cpp
TB_OBSERVE  := tb/top/observe_lanes.vlt tb/top/observe_pipe.vlt tb/top/backdoor_pipe.vlt
TB_KNOWN    := tests/cases/tb_pipe_known_failures.txt
TB_HEADERS  += tb/unit/engine_pipe/pipe_fields.hpp
# case, planted fault and the check that must report it
TB_ORDER_PLANTS := deny_then_inside:verdict:verdict aging:commit:aging_sweep bad_fcs:abandon:abandon_order \
                   preload_95:move:order_placement
else
TB_BUILD    := build/tb
TB_RTL_SRCS := $(TB_SRCS) tb/top/observe_lanes.cpp tb/top/observe_rtl.cpp tb/top/backdoor_rtl.cpp
TB_OBSERVE  := tb/top/observe_lanes.vlt tb/top/observe.vlt tb/top/backdoor.vlt
endif
TB_MODEL   := build/model/libngh_model.a
TB_CFLAGS  := -std=c++17 -O2 $(TB_DEFINES) -I$(CURDIR)/tb/top -I$(CURDIR)/tb/include -I$(CURDIR)/model/include \
              -I$(CURDIR)/tb/unit/engine_pipe -I$(CURDIR)/tb/unit/engine
TB_JOBS    ?= 8
TB_SEED    ?= 1
TB_CASE_JOBS ?= 8
TB_RUN     := python3 tb/top/run_cases.py --jobs $(TB_CASE_JOBS) --known $(TB_KNOWN)
TB_VFLAGS  := --cc --exe --top-module ngauruhoe_chip --pins-inout-enables --x-assign unique --x-initial unique \
              -Wno-fatal -Wno-lint -Wno-style -Wno-STMTDLY -Wno-TIMESCALEMOD -Irtl/pkg -Iflow $(TB_VDEFINES) \
              -CFLAGS "$(TB_CFLAGS)" -LDFLAGS "$(CURDIR)/$(TB_MODEL)"
TB_MAKE    := OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2 CXX=g++

.PHONY: tb-selftest tb-ports tb-build tb-smoke tb-full tb-plant tb-coverage tb-clean

# component checks that need no chip; a planted fault must make them fail
$(TB_BUILD)/tb_selftest: tb/top/selftest.cpp $(TB_PARTS) $(TB_HEADERS)
	@mkdir -p $(TB_BUILD)
	g++ $(TB_CFLAGS) -Wall -Wextra tb/top/selftest.cpp $(TB_PARTS) -o $@

tb-selftest: $(TB_BUILD)/tb_selftest
	$(TB_BUILD)/tb_selftest
	@if $(TB_BUILD)/tb_selftest --plant-error > $(TB_BUILD)/selftest_plant.log; then \
	  echo "tb-selftest: planted faults went unnoticed"; exit 1; \
	else echo "tb-selftest: planted faults caught"; fi

# the harness against the pin list alone, to keep it compiling before the chip exists
$(TB_BUILD)/ports/ngauruhoe_chip.sv: tb/top/chip_ports.py scripts/pinout.py
	python3 tb/top/chip_ports.py $@

tb-ports: $(TB_BUILD)/ports/ngauruhoe_chip.sv $(TB_PIN_SRCS) $(TB_HEADERS)
	$(MAKE) -s model-lib
	verilator $(TB_VFLAGS) --Mdir $(TB_BUILD)/ports/obj -o tb_ports $< $(addprefix $(CURDIR)/,$(TB_PIN_SRCS))
	$(MAKE) -s -C $(TB_BUILD)/ports/obj -j $(TB_JOBS) -f Vngauruhoe_chip.mk $(TB_MAKE) tb_ports
	@echo "tb-ports: harness builds against the pin list"

$(TB_BUILD)/tb_top: $(TB_RTL_SRCS) $(TB_OBSERVE) $(TB_HEADERS) $(RTL_PKGS) $(RTL_UNITS) $(TB_ENGINE) $(SIM_PRIMS) $(wildcard $(RTL_CHIP))
	@test -f $(RTL_CHIP) || { echo "tb-build: $(RTL_CHIP) is missing, the testbench cannot run"; exit 1; }
	@mkdir -p $(TB_BUILD)
	$(MAKE) -s model-lib
	verilator $(TB_VFLAGS) --Mdir $(TB_BUILD)/obj -o tb_top $(TB_OBSERVE) $(RTL_PKGS) $(RTL_UNITS) $(TB_ENGINE) $(RTL_CHIP) \
	  $(SIM_PRIMS) $(addprefix $(CURDIR)/,$(TB_RTL_SRCS))
	$(MAKE) -s -C $(TB_BUILD)/obj -j $(TB_JOBS) -f Vngauruhoe_chip.mk $(TB_MAKE) tb_top
	cp $(TB_BUILD)/obj/tb_top $@

tb-build: $(TB_BUILD)/tb_top

# one planted byte error in a received frame must fail the case
tb-plant: $(TB_BUILD)/tb_top
	@if $(TB_BUILD)/tb_top --case line_rate_short --seed $(TB_SEED) --plant-error > $(TB_BUILD)/plant.log; then \
	  echo "tb-plant: the planted error went unnoticed"; exit 1; \
	elif grep -q "FAIL out_content" $(TB_BUILD)/plant.log; then \
	  grep -m1 "FAIL out_content" $(TB_BUILD)/plant.log; echo "tb-plant: planted error caught"; \
	else echo "tb-plant: the case failed, but not on the planted byte"; exit 1; fi
	@$(if $(TB_ORDER_PLANTS),for plant in $(TB_ORDER_PLANTS); do \
	  set -- $$(echo $$plant | tr : ' '); \
	  if $(TB_BUILD)/tb_top --case $$1 --seed $(TB_SEED) --plant-order $$2 > $(TB_BUILD)/plant_$$2.log; then \
	    echo "tb-plant: the planted $$2 fault went unnoticed"; exit 1; \
	  elif grep -q "FAIL $$3 " $(TB_BUILD)/plant_$$2.log; then \
	    grep -m1 "FAIL $$3 " $(TB_BUILD)/plant_$$2.log; echo "tb-plant: planted $$2 fault caught"; \
	  else echo "tb-plant: $$1 failed but not on $$3"; exit 1; fi; \
	done)

# the case run comes last, so its closing line is the summary
tb-smoke: tb-selftest $(TB_BUILD)/tb_top
	@$(MAKE) -s tb-plant
	$(TB_RUN) $(TB_BUILD)/tb_top tests/cases/tb_smoke.txt --seed $(TB_SEED) | tee $(TB_BUILD)/smoke.log

# Every run goes ahead when an earlier one fails, and the target fails at the end. Line rate is
# shown again with tx_clk 100 ppm fast, where no frame may be lost, and in the opposite corner.
# In that corner the reference is 100 ppm slow, so core_clk and sram_clk follow tx_clk: the
# lane's wire backlog count relies on the fixed ratio of core_clk to tx_clk.
# the drift runs take the pending room from the chip, since at a share of 3 whether a new flow's
# frame finds room depends on timing that the model cannot see
tb-full: tb-selftest $(TB_BUILD)/tb_top
	status=0; \
	$(TB_RUN) --limit 21600 $(TB_BUILD)/tb_top tests/cases/tb_full.txt --full --seed $(TB_SEED) \
	  | tee $(TB_BUILD)/full.log || status=1; \
	$(TB_BUILD)/tb_top --case line_rate_short --full --seed $(TB_SEED) --tx-ppm 100 --room-from-chip \
	  | tee -a $(TB_BUILD)/full.log || status=1; \
	$(TB_BUILD)/tb_top --case line_rate_short --full --seed $(TB_SEED) --tx-ppm -100 --core-ppm -100 --room-from-chip \
	  --sram-ppm -100 $(foreach p,0 1 2 3 4 5 6 7,--rx-ppm $(p)=100) --drift 0 | tee -a $(TB_BUILD)/full.log \
	  || status=1; \
	exit $$status

# line coverage of the RTL by the smoke cases, in a separate build with coverage points
TB_COV := $(TB_BUILD)/coverage

$(TB_COV)/tb_top: $(TB_RTL_SRCS) $(TB_OBSERVE) $(TB_HEADERS) $(RTL_PKGS) $(RTL_UNITS) $(TB_ENGINE) $(SIM_PRIMS) $(wildcard $(RTL_CHIP))
	@test -f $(RTL_CHIP) || { echo "tb-coverage: $(RTL_CHIP) is missing"; exit 1; }
	@mkdir -p $(TB_COV)
	$(MAKE) -s model-lib
	verilator $(TB_VFLAGS) --coverage-line --Mdir $(TB_COV)/obj -o tb_top $(TB_OBSERVE) $(RTL_PKGS) $(RTL_UNITS) $(TB_ENGINE) \
	  $(RTL_CHIP) $(SIM_PRIMS) $(addprefix $(CURDIR)/,$(TB_RTL_SRCS))
	$(MAKE) -s -C $(TB_COV)/obj -j $(TB_JOBS) -f Vngauruhoe_chip.mk $(TB_MAKE) tb_top
	cp $(TB_COV)/obj/tb_top $@

# failing cases still leave their coverage, so the report is made either way and says so
tb-coverage: $(TB_COV)/tb_top
	rm -rf $(TB_COV)/data && mkdir -p $(TB_COV)/data
	$(TB_RUN) $(TB_COV)/tb_top tests/cases/tb_smoke.txt --seed $(TB_SEED) --coverage-dir $(CURDIR)/$(TB_COV)/data \
	  > $(TB_COV)/run.log || echo "tb-coverage: some smoke cases failed, see $(TB_COV)/run.log"
	@tail -1 $(TB_COV)/run.log
	verilator_coverage --write-info $(TB_COV)/coverage.info $(TB_COV)/data/*.dat
	python3 tb/top/coverage.py $(TB_COV)/coverage.info | tee $(TB_COV)/coverage.txt

tb-clean:
	rm -rf $(TB_BUILD)
