# make -f murphi/model.mk model, or include from the top Makefile; paths are from the repository root

MURPHI_BUILD   := build/murphi
MURPHI_TIMEOUT := 300
MURPHI_RUMUR   := rumur --pack-state off --set-capacity 268435456 --threads 2
# A planted run can violate two properties at one depth, and with two threads either may be reported
# first, so planted runs search on one thread, whose breadth-first order is fixed.
MURPHI_RUMUR_PLANT := rumur --pack-state off --set-capacity 268435456 --threads 1
MURPHI_CC      := gcc -O2 -mcx16 -pthread

# name, model, settings (constant=value), expected result
MURPHI_RUNS := \
  messages-lanes:flow_messages:PLANT=0,DEPTH0=2,KEYS=1,MAINTENANCE=false,EPOCHS=1,TAKEOVER=false:pass \
  messages-maintenance:flow_messages:PLANT=0,DEPTH0=1,KEYS=1,MAINTENANCE=true,EPOCHS=1,TAKEOVER=false:pass \
  messages-takeover:flow_messages:PLANT=0,DEPTH0=1,KEYS=1,MAINTENANCE=false,EPOCHS=1,TAKEOVER=true:pass \
  messages-keys:flow_messages:PLANT=0,DEPTH0=1,KEYS=2,MAINTENANCE=false,EPOCHS=0,TAKEOVER=false:pass \
  messages-order:flow_messages:PLANT=0,DEPTH0=2,KEYS=1,MAINTENANCE=false,EPOCHS=0,TAKEOVER=false,STRAYS=true,OVERLAP=true:pass \
  messages-flows:flow_messages:PLANT=0,DEPTH0=2,KEYS=2,KEYS1=1,KEY1_PRESENT=true,MAINTENANCE=false,EPOCHS=0,TAKEOVER=false,STRAYS=true,OVERLAP=true:pass \
  messages-passing:flow_messages:PLANT=0,DEPTH0=3,KEYS=2,KEYS1=1,KEY1_PRESENT=true,SYN1=false,MAINTENANCE=false,EPOCHS=0,TAKEOVER=false,STRAYS=true,OVERLAP=true:pass \
  messages-collide:flow_messages:PLANT=0,DEPTH0=2,KEYS=2,KEYS1=1,PAIR1=0,KEY1_PRESENT=true,MAINTENANCE=false,EPOCHS=0,TAKEOVER=false,STRAYS=true,OVERLAP=true:pass \
  messages-plant1:flow_messages:PLANT=1,DEPTH0=1,KEYS=1,MAINTENANCE=true,EPOCHS=1,TAKEOVER=false:lookup_misses_a_live_flow \
  messages-plant2:flow_messages:PLANT=2,DEPTH0=1,KEYS=1,MAINTENANCE=true,EPOCHS=1,TAKEOVER=false:deleted_flow_present_in_the_table \
  messages-plant3:flow_messages:PLANT=3,DEPTH0=2,KEYS=1,MAINTENANCE=false,EPOCHS=1,TAKEOVER=false:hold_without_a_live_request \
  messages-plant4:flow_messages:PLANT=4,DEPTH0=1,KEYS=1,MAINTENANCE=true,EPOCHS=1,TAKEOVER=false:waiting_state_change_lost_its_record \
  messages-plant5:flow_messages:PLANT=5,DEPTH0=2,KEYS=1,MAINTENANCE=false,EPOCHS=1,TAKEOVER=false:end_status_lost \
  messages-plant6:flow_messages:PLANT=6,DEPTH0=2,KEYS=1,MAINTENANCE=false,EPOCHS=1,TAKEOVER=false:pending_entry_for_a_present_flow \
  messages-plant7:flow_messages:PLANT=7,DEPTH0=2,KEYS=1,MAINTENANCE=false,EPOCHS=1,TAKEOVER=false:forward_verdict_passes_an_older_frame_of_its_flow \
  messages-plant8:flow_messages:PLANT=8,DEPTH0=2,KEYS=1,MAINTENANCE=false,EPOCHS=1,TAKEOVER=false:lookup_waits_for_a_frame_of_another_port \
  messages-plant9:flow_messages:PLANT=9,DEPTH0=2,KEYS=1,MAINTENANCE=false,EPOCHS=1,TAKEOVER=false:attachment_outlives_its_lane_epoch \
  messages-plant10:flow_messages:PLANT=10,DEPTH0=1,KEYS=1,MAINTENANCE=false,EPOCHS=1,TAKEOVER=true:insert_granted_for_an_entry_that_did_not_request_it \
  messages-plant11:flow_messages:PLANT=11,DEPTH0=2,KEYS=1,MAINTENANCE=false,EPOCHS=1,TAKEOVER=false:pending_entry_for_a_present_flow \
  messages-plant12:flow_messages:PLANT=12,DEPTH0=2,KEYS=1,MAINTENANCE=false,EPOCHS=1,TAKEOVER=false:handover_finds_no_releasing_entry \
  messages-plant13:flow_messages:PLANT=13,DEPTH0=2,KEYS=1,MAINTENANCE=false,EPOCHS=1,TAKEOVER=false:forward_verdict_passes_an_older_frame_of_its_flow \
  messages-plant14:flow_messages:PLANT=14,DEPTH0=2,KEYS=1,MAINTENANCE=false,EPOCHS=0,TAKEOVER=false,STRAYS=true,OVERLAP=true:forward_verdict_passes_an_older_frame_of_its_flow \
  messages-plant15:flow_messages:PLANT=15,DEPTH0=2,KEYS=1,MAINTENANCE=false,EPOCHS=0,TAKEOVER=false,STRAYS=true,OVERLAP=true:newer_frame_hits_a_flow_that_an_older_frame_of_its_lane_deletes \
  messages-plant16:flow_messages:PLANT=16,DEPTH0=2,KEYS=1,MAINTENANCE=false,EPOCHS=0,TAKEOVER=false,STRAYS=true,OVERLAP=true:forward_verdict_passes_an_older_frame_of_its_flow \
  messages-plant17:flow_messages:PLANT=17,DEPTH0=2,KEYS=1,MAINTENANCE=false,EPOCHS=0,TAKEOVER=false,STRAYS=true,OVERLAP=true:newer_frame_hits_a_flow_that_an_older_frame_of_its_lane_deletes \
  messages-plant18:flow_messages:PLANT=18,DEPTH0=2,KEYS=1,MAINTENANCE=false,EPOCHS=0,TAKEOVER=false,STRAYS=true,OVERLAP=true:forward_verdict_passes_an_older_frame_of_its_flow \
  messages-plant19:flow_messages:PLANT=19,DEPTH0=2,KEYS=1,MAINTENANCE=false,EPOCHS=0,TAKEOVER=false,STRAYS=true,OVERLAP=true:deadlock \
  messages-plant20:flow_messages:PLANT=20,DEPTH0=2,KEYS=2,KEYS1=1,KEY1_PRESENT=true,MAINTENANCE=false,EPOCHS=0,TAKEOVER=false,STRAYS=true,OVERLAP=true:forward_verdict_passes_an_older_frame_of_its_flow \
  messages-plant21:flow_messages:PLANT=21,DEPTH0=2,KEYS=2,KEYS1=1,KEY1_PRESENT=true,MAINTENANCE=false,EPOCHS=0,TAKEOVER=false,STRAYS=true,OVERLAP=true:newer_frame_hits_a_flow_that_an_older_frame_of_its_lane_deletes \
  messages-plant22:flow_messages:PLANT=22,DEPTH0=3,KEYS=2,KEYS1=1,KEY1_PRESENT=true,SYN1=false,MAINTENANCE=false,EPOCHS=0,TAKEOVER=false,STRAYS=true,OVERLAP=true:pass \
  messages-plant23:flow_messages:PLANT=23,DEPTH0=2,KEYS=1,MAINTENANCE=false,EPOCHS=1,TAKEOVER=false:state_event_passes_an_earlier_waiting_change_of_its_flow \
  pipeline-lookups:flow_pipeline:PLANT=0,LANES=2,KEYS1=1,RING0=1,MOVES=false,AGING=false,STALLS=false,ENDS=true:pass \
  pipeline-stalls:flow_pipeline:PLANT=0,LANES=2,KEYS1=1,RING0=1,MOVES=false,AGING=false,STALLS=true,ENDS=false:pass \
  pipeline-order:flow_pipeline:PLANT=0,LANES=1,RING0=2,MOVES=false,AGING=false,STALLS=true,ENDS=true:pass \
  pipeline-moves:flow_pipeline:PLANT=0,LANES=1,RING0=1,MOVES=true,AGING=false,STALLS=false,ENDS=false:pass \
  pipeline-aging:flow_pipeline:PLANT=0,LANES=1,RING0=1,MOVES=false,AGING=true,STALLS=false,ENDS=false:pass \
  pipeline-plant1:flow_pipeline:PLANT=1,LANES=1,RING0=1,MOVES=true,AGING=false,STALLS=false,ENDS=false:lookup_misses_a_live_flow \
  pipeline-plant2:flow_pipeline:PLANT=2,LANES=1,RING0=1,MOVES=true,AGING=false,STALLS=false,ENDS=false:pass \
  pipeline-plant3:flow_pipeline:PLANT=3,LANES=2,KEYS1=1,RING0=1,MOVES=false,AGING=false,STALLS=false,ENDS=true:lookup_misses_a_live_flow \
  pipeline-plant4:flow_pipeline:PLANT=4,LANES=2,KEYS1=1,RING0=1,MOVES=false,AGING=false,STALLS=false,ENDS=true:sram_read_passes_a_queued_write_of_its_slot \
  pipeline-plant5:flow_pipeline:PLANT=5,LANES=2,KEYS1=1,RING0=1,MOVES=false,AGING=false,STALLS=false,ENDS=true:lookup_misses_a_live_flow \
  pipeline-plant6:flow_pipeline:PLANT=6,LANES=2,KEYS1=1,RING0=1,MOVES=false,AGING=false,STALLS=false,ENDS=true:lookup_misses_a_live_flow \
  pipeline-plant7:flow_pipeline:PLANT=7,LANES=1,RING0=2,MOVES=false,AGING=false,STALLS=true,ENDS=true:forward_verdict_passes_an_older_frame_of_its_flow \
  pipeline-plant8:flow_pipeline:PLANT=8,LANES=2,KEYS1=1,RING0=1,MOVES=false,AGING=false,STALLS=true,ENDS=false:two_pending_entries_with_one_bucket_and_fingerprint \
  pipeline-plant9:flow_pipeline:PLANT=9,LANES=1,RING0=2,MOVES=false,AGING=false,STALLS=true,ENDS=true:end_status_lost \
  pipeline-plant10:flow_pipeline:PLANT=10,LANES=2,KEYS1=1,RING0=1,MOVES=false,AGING=false,STALLS=false,ENDS=true:compare_job_names_an_entry_that_has_left \
  pipeline-plant11:flow_pipeline:PLANT=11,LANES=1,RING0=1,MOVES=true,AGING=false,STALLS=false,ENDS=false:record_differs_from_the_reference \
  pipeline-plant12:flow_pipeline:PLANT=12,LANES=2,KEYS1=1,RING0=1,MOVES=false,AGING=false,STALLS=false,ENDS=true:two_pending_entries_with_one_bucket_and_fingerprint \
  pipeline-plant13:flow_pipeline:PLANT=13,LANES=1,RING0=1,MOVES=true,AGING=false,STALLS=false,ENDS=false:record_differs_from_the_reference

murphi_word = $(word $(2),$(subst :, ,$(1)))
MURPHI_NAMES := $(foreach run,$(MURPHI_RUNS),$(call murphi_word,$(run),1))

.PHONY: model murphi-clean $(addprefix murphi-,$(MURPHI_NAMES))

# one verifier at a time, each on two threads (one for a planted run) and with its own time limit
.NOTPARALLEL: model

model: $(addprefix murphi-,$(MURPHI_NAMES))
	@echo "murphi: all $(words $(MURPHI_NAMES)) runs as expected, logs in $(MURPHI_BUILD)"

murphi-clean:
	rm -rf $(MURPHI_BUILD)

define murphi_run
murphi-$(call murphi_word,$(1),1):
	@mkdir -p $(MURPHI_BUILD)
	@command -v rumur >/dev/null || { echo "murphi: rumur not found (Debian package rumur)"; exit 1; }
	echo "-- generated by murphi/model.mk from murphi/$(call murphi_word,$(1),2).m with $(call murphi_word,$(1),3)" \
	  > $(MURPHI_BUILD)/$(call murphi_word,$(1),1).m
	sed $(foreach setting,$(subst $(murphi_comma), ,$(call murphi_word,$(1),3)),-e 's/^  $(firstword $(subst =, ,$(setting))): .*;/  $(firstword $(subst =, ,$(setting))): $(lastword $(subst =, ,$(setting)));/') \
	  murphi/$(call murphi_word,$(1),2).m >> $(MURPHI_BUILD)/$(call murphi_word,$(1),1).m
	$(if $(filter pass,$(call murphi_word,$(1),4)),$(MURPHI_RUMUR),$(MURPHI_RUMUR_PLANT)) --output $(MURPHI_BUILD)/$(call murphi_word,$(1),1).c $(MURPHI_BUILD)/$(call murphi_word,$(1),1).m
	$(MURPHI_CC) -o $(MURPHI_BUILD)/$(call murphi_word,$(1),1) $(MURPHI_BUILD)/$(call murphi_word,$(1),1).c
	@binary=$(MURPHI_BUILD)/$(call murphi_word,$(1),1); expect="$(subst _, ,$(call murphi_word,$(1),4))"; \
	start=$$$$(date +%s); timeout $(MURPHI_TIMEOUT) $$$$binary > $$$$binary.log 2>&1; rc=$$$$?; \
	echo "seconds: $$$$(( $$$$(date +%s) - start ))" >> $$$$binary.log; \
	if [ $$$$rc -eq 124 ]; then echo "murphi: $(call murphi_word,$(1),1) ran past $(MURPHI_TIMEOUT) s"; exit 1; fi; \
	if [ "$$$$expect" = pass ]; then \
	  if [ $$$$rc -eq 0 ] && grep -q "No error found" $$$$binary.log; then \
	    echo "murphi: $(call murphi_word,$(1),1) passes"; \
	  else echo "murphi: $(call murphi_word,$(1),1) failed (exit $$$$rc), see $$$$binary.log"; exit 1; fi; \
	else \
	  if [ $$$$rc -eq 1 ] && grep -A2 "error trace for the error" $$$$binary.log | grep -q "$$$$expect"; then \
	    echo "murphi: $(call murphi_word,$(1),1) gives the expected counterexample ($$$$expect)"; \
	  else echo "murphi: $(call murphi_word,$(1),1) did not give \"$$$$expect\" (exit $$$$rc), see $$$$binary.log"; exit 1; fi; \
	fi
endef

murphi_comma := ,
$(foreach run,$(MURPHI_RUNS),$(eval $(call murphi_run,$(run))))
