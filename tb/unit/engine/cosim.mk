# pending_classify against its form before the per-port successor tables, on the same random inputs
COSIM_BASE  ?= 705cc4b
COSIM_BUILD := $(BUILD)/engine/cosim
COSIM_SRCS  := rtl/pkg/ngh_pkg.sv rtl/pkg/ngh_hash_pkg.sv rtl/engine/engine_pkg.sv

.PHONY: engine-classify-cosim engine-classify-cosim-negative

cosim_build = rm -rf $(COSIM_BUILD)/$(1) && mkdir -p $(COSIM_BUILD)/$(1) \
  && git show $(COSIM_BASE):rtl/engine/pending_classify.sv \
    | sed 's/^module pending_classify$$/module pending_classify_old/' > $(COSIM_BUILD)/$(1)/old.sv \
  && grep -q "^module pending_classify_old" $(COSIM_BUILD)/$(1)/old.sv \
  && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial 0 --top-module classify_cosim -j 2 \
    -Mdir $(COSIM_BUILD)/$(1)/obj $(COSIM_SRCS) $(COSIM_BUILD)/$(1)/old.sv $(2) tb/unit/engine/classify_cosim.sv \
    > $(COSIM_BUILD)/$(1)/build.log 2>&1

cosim_run = $(COSIM_BUILD)/$(1)/obj/Vclassify_cosim +cycles=2000000 > $(COSIM_BUILD)/$(1)/run.log 2>&1

engine-classify-cosim:
	@$(call cosim_build,equal,rtl/engine/pending_classify.sv)
	$(call cosim_run,equal)
	@grep "^cosim:" $(COSIM_BUILD)/equal/run.log | head -1
	@grep -q " 0 differences" $(COSIM_BUILD)/equal/run.log

# a round robin mask that keeps the port just served must be told apart
engine-classify-cosim-negative:
	@mkdir -p $(COSIM_BUILD)
	sed 's/    mask_next   = later != .0 ? below_later : below_any;/    mask_next   = (later != 0 ? below_later : below_any) | pick;/' rtl/engine/pending_classify.sv \
	  > $(COSIM_BUILD)/planted.sv
	! cmp -s rtl/engine/pending_classify.sv $(COSIM_BUILD)/planted.sv
	@$(call cosim_build,planted,$(COSIM_BUILD)/planted.sv)
	! $(call cosim_run,planted)
	@grep "^cosim:" $(COSIM_BUILD)/planted/run.log | head -1
	@grep -q "cosim: FAIL" $(COSIM_BUILD)/planted/run.log && echo "engine-classify-cosim-negative: planted fault caught"
