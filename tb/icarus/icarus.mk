ICARUS_BUILD := $(BUILD)/icarus
ICARUS_TB    := tb/icarus/tb_chip_xcheck.sv
ICARUS_RTL   ?= $(RTL_PKGS) $(RTL_UNITS) $(RTL_CHIP)
ICARUS_FLAGS := -g2012 -Wimplicit -s tb_chip_xcheck -Irtl/pkg -Iflow

# ENGINE=onecycle runs the chip with flow_engine in place of flow_engine_pipe
ifeq ($(ENGINE),pipelined)
ICARUS_BUILD := $(BUILD)/icarus_pipelined
ICARUS_RTL   += $(RTL_PIPE)
ICARUS_FLAGS += -DPIPELINED_ENGINE
endif

.PHONY: icarus-xcheck icarus-xcheck-negative

# four-state run of the chip, no unknown control output after reset and no assertion error. An
# implicit net fails the build, because Icarus turns a package name in a port connection into one.
icarus-xcheck:
	@mkdir -p $(ICARUS_BUILD)
	iverilog $(ICARUS_FLAGS) -o $(ICARUS_BUILD)/good.vvp $(ICARUS_RTL) $(SIM_PRIMS) $(ICARUS_TB) \
	  2> $(ICARUS_BUILD)/good.warnings || { grep -v "sorry: constant selects" $(ICARUS_BUILD)/good.warnings; exit 1; }
	! grep "implicit definition" $(ICARUS_BUILD)/good.warnings
	timeout 1200 vvp -n $(ICARUS_BUILD)/good.vvp > $(ICARUS_BUILD)/good.log || { tail -25 $(ICARUS_BUILD)/good.log; exit 1; }
	grep "pass four-state run" $(ICARUS_BUILD)/good.log
	! grep -m 5 "^ERROR" $(ICARUS_BUILD)/good.log
	@grep "passed," $(ICARUS_BUILD)/good.log

# TX_CTL left unconnected in a copy of the chip must be reported, and must fail the run
icarus-xcheck-negative:
	@mkdir -p $(ICARUS_BUILD)
	sed 's/\.rgmii_tx_ctl(rgmii_tx_ctl\[port\])/.rgmii_tx_ctl()/' $(RTL_CHIP) > $(ICARUS_BUILD)/ngauruhoe_chip.sv
	! cmp -s $(RTL_CHIP) $(ICARUS_BUILD)/ngauruhoe_chip.sv
	iverilog $(ICARUS_FLAGS) -o $(ICARUS_BUILD)/bad.vvp $(filter-out $(RTL_CHIP),$(ICARUS_RTL)) \
	  $(ICARUS_BUILD)/ngauruhoe_chip.sv $(SIM_PRIMS) $(ICARUS_TB) 2> $(ICARUS_BUILD)/bad.warnings
	! timeout 600 vvp -n $(ICARUS_BUILD)/bad.vvp +run_us=20 > $(ICARUS_BUILD)/bad.log
	grep -m 1 "FAIL unknown control output rgmii_tx_ctl" $(ICARUS_BUILD)/bad.log
	@grep "passed," $(ICARUS_BUILD)/bad.log
