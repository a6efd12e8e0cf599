# Trial of the interface ECO's register move on a copy of the routed base top
# Included after flow/flow.mk. Everything is written under build/eco-trial.

ECO_TRIAL_BUILD = $(LDC_ROOT)/build/eco-trial
ECO_TRIAL_VARIANT ?= eco_trial
ECO_TRIAL_RESULTS = $(ECO_TRIAL_BUILD)/results/asap7/shale_ldc/$(ECO_TRIAL_VARIANT)
ECO_TRIAL_START ?= $(TOP_RESULTS)/6_final
ECO_TRIAL_ROUTE ?= 1
ECO_TRIAL_CORES ?= 4

# The typical corner is loaded only for the clock report, since sign-off
# holds clock slew to its limit there.
eco_trial_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(LDC_ROOT)/flow/shale_ldc.mk WORK_HOME=$(ECO_TRIAL_BUILD) \
    FLOW_VARIANT=$(ECO_TRIAL_VARIANT) NUM_CORES=$(ECO_TRIAL_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
    PARTITION_VIEWS=$(PARTITION_VIEWS) ECO_TRIAL_ROUTE=$(ECO_TRIAL_ROUTE) \
    TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PARTITION_VIEWS)/ldc_partition_typical.lib' \
    $(1) run RUN_SCRIPT=$(LDC_ROOT)/flow/tcl/eco_move_trial.tcl

.PHONY: eco-trial eco-trial-move eco-trial-measure eco-trial-signoff

eco-trial: eco-trial-move eco-trial-measure eco-trial-signoff

eco-trial-move:
	rm -rf $(ECO_TRIAL_RESULTS)
	mkdir -p $(ECO_TRIAL_RESULTS)
	cp $(ECO_TRIAL_START).odb $(ECO_TRIAL_RESULTS)/6_0_eco_input.odb
	cp $(ECO_TRIAL_START).sdc $(ECO_TRIAL_RESULTS)/6_0_eco_input.sdc
	if [ $(ECO_TRIAL_ROUTE) = 1 ]; then cp $(ECO_TRIAL_START).spef $(ECO_TRIAL_RESULTS)/6_0_eco_input.spef; fi
	$(call eco_trial_orfs,RUN_LOG_NAME_STEM=move)

# One session a corner, since with several loaded a generated clock's
# latency mixes them
eco-trial-measure:
	for corner in slow typical fast; do \
	    for state in before after; do \
	        $(call eco_trial_orfs,CORNERS=$$corner ECO_TRIAL_MEASURE=$$state RUN_LOG_NAME_STEM=clock_$${state}_$$corner) || exit 1; \
	    done; \
	done

eco-trial-signoff:
	signoff run signoff/shale_ldc_eco_trial.toml --only clocks,electrical,frozen -j $(ECO_TRIAL_CORES) \
	    -D variant=$(ECO_TRIAL_VARIANT) --out $(ECO_TRIAL_BUILD)/signoff-$(ECO_TRIAL_VARIANT)
