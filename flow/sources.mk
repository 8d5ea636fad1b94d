# synthesis sources, packages first
RTL_PKGS  := rtl/pkg/ngh_pkg.sv rtl/pkg/ngh_hash_pkg.sv rtl/pkg/ngh_regs_pkg.sv \
             $(sort $(wildcard rtl/lane/*_pkg.sv rtl/engine/*_pkg.sv rtl/classifier/*_pkg.sv rtl/mgmt/*_pkg.sv))
# units of the pipelined engine; verdict_places serves both engines
RTL_PIPE  := $(sort $(wildcard rtl/engine/flow_engine_pipe.sv rtl/engine/engine_front*.sv \
               rtl/engine/match_loop*.sv rtl/engine/record_path*.sv rtl/engine/new_flow_unit*.sv \
               rtl/engine/flow_walks*.sv rtl/engine/maintenance*.sv rtl/engine/sram_queues*.sv))
RTL_UNITS := $(filter-out %_pkg.sv $(RTL_PIPE),$(sort $(wildcard rtl/common/*.sv rtl/lane/*.sv rtl/engine/*.sv \
               rtl/classifier/*.sv rtl/mgmt/*.sv)))
RTL_CHIP  := rtl/top/ngauruhoe_chip.sv
RTL_TOP   := rtl/top/ngauruhoe_top.sv
RTL_SRCS  := $(RTL_PKGS) $(RTL_UNITS) $(RTL_CHIP) $(RTL_TOP)
SIM_PRIMS := $(sort $(wildcard tb/prims/*.v))

# The chip uses the pipelined engine. ENGINE=onecycle builds it with the one-cycle engine (flow_engine)
# instead, which misses core_clk and is kept outside CI; give it its own BUILD folder.
ENGINE ?= pipelined
ifeq ($(filter $(ENGINE),pipelined onecycle),)
$(error ENGINE is pipelined or onecycle, not $(ENGINE))
endif
ENGINE_TOP    := flow_engine
ifeq ($(ENGINE),pipelined)
RTL_SRCS      += $(RTL_PIPE)
SLANG_DEFINES := -D PIPELINED_ENGINE
ENGINE_TOP    := flow_engine_pipe
endif
