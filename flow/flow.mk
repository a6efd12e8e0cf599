# Physical flow targets, for inclusion by the top-level Makefile
# Every target runs from the project's root and writes under build/flow.

LDC_ROOT ?= $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= $(LDC_ROOT)/build/flow

# The platform sets DONT_USE_CELLS itself, so ours goes on make's command
# line. DFFHQx4 has no scan twin. The top keeps the platform's bar on the
# small *xp* and *x1p* cells, which eases congestion.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
# The partition is held to its utilization target and routes with room to
# spare, so its synthesis may take the *xp5*, *xp67* and *xp75* cells. The
# weakest ones (*xp33*, *xp25*, *xp2*) stay barred, for their slow edges and
# crowded pins. The HB delay cells stay barred everywhere except in the hold
# repair after the clock tree (HOLD_BUFFER_CELLS in ldc_partition.mk).
PARTITION_DONT_USE = *x1p*_ASAP7* *xp33_ASAP7* *xp25_ASAP7* *xp2_ASAP7* HB*_ASAP7* \
    SDF* ICG* DFFHQx4_ASAP7*
dont_use = $(if $(filter ldc_partition,$(1)),$(PARTITION_DONT_USE),$(FLOW_DONT_USE))
FLOW_CORES = 12

orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(LDC_ROOT)/flow/$(1).mk WORK_HOME=$(FLOW_BUILD) \
    NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS="$(call dont_use,$(1))" \
    PARTITION_VIEWS=$(PARTITION_VIEWS) $(FLOW_ARGS)

# A stage target of the base variant: content stamps first, so that a stage
# whose inputs changed is redone and one whose inputs did not is kept, then
# ORFS, then the new stamps (scripts/stage_stamp.py)
# What this file gives ORFS on its command line counts as an input of every
# stage; the file's own text does not.
FLOW_STAMP_KEY = NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS=$(FLOW_DONT_USE) FLOW_ARGS=$(FLOW_ARGS)
PARTITION_STAMP_KEY = NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS=$(PARTITION_DONT_USE) FLOW_ARGS=$(FLOW_ARGS)
stamp_with = FLOW_BUILD=$(FLOW_BUILD) PARTITION_VIEWS=$(PARTITION_VIEWS) FLOW_STAMP_KEY="$(1)" \
    python3 $(LDC_ROOT)/scripts/stage_stamp.py
stamp = $(call stamp_with,$(FLOW_STAMP_KEY))
partition_stamp = $(call stamp_with,$(PARTITION_STAMP_KEY))
stage_stamp = $(if $(filter ldc_partition,$(1)),$(partition_stamp),$(stamp))
orfs_stage = $(call stage_stamp,$(1)) sync $(1) && $(call orfs,$(1)) $(2) && $(call stage_stamp,$(1)) record $(1)

PARTITION_RESULTS = $(FLOW_BUILD)/results/asap7/ldc_partition/base
TOP_RESULTS = $(FLOW_BUILD)/results/asap7/shale_ldc/base

PARTITION_VIEWS = $(FLOW_BUILD)/views/ldc_partition

.PHONY: partition-synth partition-floorplan partition-gp partition-place \
    partition-cts partition-grt partition-route partition-final \
    partition-gate partition-check partition-early partition-report \
    partition-abstract top-synth top-floorplan top-gp top-place top-gate \
    top-report top-early top-early-synth top-cts top-grt top-route top-final top-eco top-eco-rehold top-eco-touch \
    top-eco-sessions top-eco-rehold-session top-eco-touch-sessions top-gds-stubs \
    partition-views partition-abstract-final partition-vt-eco partition-eco-session partition-eco-route abstract-now flow-clean

partition-synth:
	$(call orfs_stage,ldc_partition,synth)

partition-floorplan:
	$(call orfs_stage,ldc_partition,floorplan)

partition-gp:
	$(call orfs_stage,ldc_partition,$(PARTITION_RESULTS)/3_3_place_gp.odb)

partition-place:
	$(call orfs_stage,ldc_partition,place)

partition-cts:
	$(call orfs_stage,ldc_partition,cts)

partition-grt:
	$(call orfs_stage,ldc_partition,$(PARTITION_RESULTS)/5_1_grt.odb)

partition-route:
	$(call orfs_stage,ldc_partition,route)

partition-final:
	$(call orfs_stage,ldc_partition,finish)

# Unconstrained endpoints, unmatched constraints, macro legality, supplies
partition-gate: partition-gp
	$(call orfs,ldc_partition) run RUN_SCRIPT=$(LDC_ROOT)/flow/tcl/gate.tcl \
	    GATE_ODB=$(PARTITION_RESULTS)/3_3_place_gp.odb

partition-check: partition-place
	$(call orfs,ldc_partition) run RUN_SCRIPT=$(LDC_ROOT)/scripts/check_floorplan.tcl \
	    CHECK_ODB=$(PARTITION_RESULTS)/3_5_place_dp.odb

partition-early: partition-gp
	signoff run signoff/ldc_partition.toml --early $(PARTITION_RESULTS)/3_3_place_gp.odb

partition-report: partition-place
	$(call orfs,ldc_partition) run RUN_SCRIPT=$(LDC_ROOT)/flow/tcl/report_place.tcl \
	    REPORT_ODB=$(PARTITION_RESULTS)/3_5_place_dp.odb
	$(call orfs,ldc_partition) run RUN_SCRIPT=$(LDC_ROOT)/flow/tcl/congestion.tcl \
	    REPORT_ODB=$(PARTITION_RESULTS)/3_5_place_dp.odb

# Views for the top, one session a corner. CI takes them from the placed
# partition with ideal clocks; the full build from the routed one.
PARTITION_VIEW_ODB ?= $(PARTITION_RESULTS)/3_5_place_dp.odb
abstract = for corner in slow typical fast; do \
	    $(call orfs,ldc_partition) run RUN_SCRIPT=$(LDC_ROOT)/flow/tcl/abstract.tcl \
	        CORNERS=$$corner ABSTRACT_VIEW=1 ABSTRACT_DIR=$(PARTITION_VIEWS) \
	        ABSTRACT_ODB=$(PARTITION_VIEW_ODB) $(ABSTRACT_ARGS) || exit 1; \
	done

partition-abstract: partition-place
	$(abstract)

partition-views: partition-final
	$(MAKE) --no-print-directory partition-vt-eco
	$(MAKE) --no-print-directory partition-abstract-final

# Repair of the routed partition (slew, unbuffered ports, hold) in the
# variant eco, then ORFS's final report and GDS from it. Not part of the
# build: its detailed route stopped on a pin without access (DRT-1231) on a
# net it had not touched, and the fixes went into the flow itself.
PARTITION_ECO = $(FLOW_BUILD)/results/asap7/ldc_partition/eco
partition-eco:
	mkdir -p $(PARTITION_ECO)
	cp $(PARTITION_RESULTS)/6_final.odb $(PARTITION_ECO)/6_0_eco_input.odb
	cp $(PARTITION_RESULTS)/6_final.sdc $(PARTITION_ECO)/6_0_eco_input.sdc
	cp $(PARTITION_RESULTS)/6_final.spef $(PARTITION_ECO)/6_0_eco_input.spef
	$(call orfs,ldc_partition) FLOW_VARIANT=eco run RUN_SCRIPT=$(LDC_ROOT)/flow/tcl/eco_repair.tcl
	$(call orfs,ldc_partition) FLOW_VARIANT=eco do-6_report do-gds

# Setup misses left on the routed partition go to SLVT twins of their
# cells, in the variant eco, with ORFS's final report and GDS from it. The
# repairs and the views are stamped as steps, like the top's repair stage,
# so that they are kept while their inputs stay the same.
PARTITION_ECO_STEP = partition_eco $(PARTITION_RESULTS)/6_final.odb $(PARTITION_ECO)/6_final.odb \
    $(PARTITION_ECO)/6_final.gds -- $(LDC_ROOT)/flow/tcl/eco_vt_swap.tcl \
    $(LDC_ROOT)/flow/ldc_partition.mk $(LDC_ROOT)/flow/ldc_partition.sdc
PARTITION_VIEWS_STEP = partition_views $(PARTITION_ECO)/6_final.odb $(PARTITION_VIEWS)/ldc_partition.lef \
    $(PARTITION_VIEWS)/ldc_partition_slow.lib $(PARTITION_VIEWS)/ldc_partition_typical.lib \
    $(PARTITION_VIEWS)/ldc_partition_fast.lib -- $(LDC_ROOT)/flow/tcl/abstract.tcl \
    $(LDC_ROOT)/flow/view_tables.py $(LDC_ROOT)/flow/ldc_partition.mk $(LDC_ROOT)/flow/ldc_partition.sdc

partition-vt-eco:
	$(partition_stamp) step-check $(PARTITION_ECO_STEP) || $(MAKE) --no-print-directory partition-eco-session

partition-eco-session:
	rm -rf $(PARTITION_ECO)
	mkdir -p $(PARTITION_ECO)
	cp $(PARTITION_RESULTS)/6_final.odb $(PARTITION_ECO)/6_0_eco_input.odb
	cp $(PARTITION_RESULTS)/6_final.sdc $(PARTITION_ECO)/6_0_eco_input.sdc
	cp $(PARTITION_RESULTS)/6_final.spef $(PARTITION_ECO)/6_0_eco_input.spef
	$(call orfs,ldc_partition) FLOW_VARIANT=eco run RUN_SCRIPT=$(LDC_ROOT)/flow/tcl/eco_vt_swap.tcl
	$(call orfs,ldc_partition) FLOW_VARIANT=eco do-6_report do-gds
	$(partition_stamp) step-record $(PARTITION_ECO_STEP)

# Routed repair of the partition after the swaps, not part of the build:
# clock cells off the weakly fed row ends beside the east SRAM, slew and
# hold, and a route of what changed, tried again in a new session, up to
# three, with the nets of pins that the router found without access; then
# the swaps once more on its extraction. In top run 27 its detailed route
# ended at about 600 spacing violations beside clock nets with the tree's
# non-default rule, far from any change (flow/tcl/eco_partition_route.tcl).
partition-eco-route: partition-vt-eco
	for attempt in 1 2 3; do \
	    lines=$$(cat $(PARTITION_ECO)/route_pins.txt 2>/dev/null | wc -l); \
	    $(call orfs,ldc_partition) FLOW_VARIANT=eco ECO_ROUTE_PINS=$(PARTITION_ECO)/route_pins.txt \
	        run RUN_SCRIPT=$(LDC_ROOT)/flow/tcl/eco_partition_route.tcl && break; \
	    test $$(cat $(PARTITION_ECO)/route_pins.txt 2>/dev/null | wc -l) -gt $$lines -a $$attempt -lt 3 || exit 1; \
	done
	$(call orfs,ldc_partition) FLOW_VARIANT=eco do-6_report do-gds
	cp $(PARTITION_ECO)/6_final.odb $(PARTITION_ECO)/6_2_eco_routed.odb
	cp $(PARTITION_ECO)/6_1_fill.sdc $(PARTITION_ECO)/6_2_eco_routed.sdc
	cp $(PARTITION_ECO)/6_final.spef $(PARTITION_ECO)/6_2_eco_routed.spef
	$(call orfs,ldc_partition) FLOW_VARIANT=eco ECO_INPUT=6_2_eco_routed run RUN_SCRIPT=$(LDC_ROOT)/flow/tcl/eco_vt_swap.tcl
	$(call orfs,ldc_partition) FLOW_VARIANT=eco do-6_report do-gds
	rm -f $(FLOW_BUILD)/stamps/step_partition_eco.json $(FLOW_BUILD)/stamps/step_partition_views.json

partition-abstract-final:
	$(partition_stamp) step-check $(PARTITION_VIEWS_STEP) || { \
	    $(MAKE) --no-print-directory abstract-now PARTITION_VIEW_ODB=$(PARTITION_ECO)/6_final.odb \
	        ABSTRACT_ARGS=ABSTRACT_PROPAGATED=1 && \
	    $(partition_stamp) step-record $(PARTITION_VIEWS_STEP); }

abstract-now:
	$(abstract)

# The top takes the views as they stand, and builds them only when missing.
$(PARTITION_VIEWS)/ldc_partition.lef:
	$(call orfs_stage,ldc_partition,place)
	$(abstract)

top-synth: $(PARTITION_VIEWS)/ldc_partition.lef
	$(call orfs_stage,shale_ldc,synth)

top-floorplan: $(PARTITION_VIEWS)/ldc_partition.lef
	$(call orfs_stage,shale_ldc,floorplan)

top-gp: $(PARTITION_VIEWS)/ldc_partition.lef
	$(call orfs_stage,shale_ldc,$(TOP_RESULTS)/3_3_place_gp.odb)

top-place: $(PARTITION_VIEWS)/ldc_partition.lef
	$(call orfs_stage,shale_ldc,place)

top-gate: top-gp
	$(call orfs,shale_ldc) run RUN_SCRIPT=$(LDC_ROOT)/flow/tcl/gate.tcl \
	    GATE_ODB=$(TOP_RESULTS)/3_3_place_gp.odb

top-report: top-place
	$(call orfs,shale_ldc) run RUN_SCRIPT=$(LDC_ROOT)/flow/tcl/report_place.tcl \
	    REPORT_ODB=$(TOP_RESULTS)/3_5_place_dp.odb
	$(call orfs,shale_ldc) run RUN_SCRIPT=$(LDC_ROOT)/flow/tcl/congestion.tcl \
	    REPORT_ODB=$(TOP_RESULTS)/3_5_place_dp.odb

top-early: top-gp
	signoff run signoff/shale_ldc.toml --early $(TOP_RESULTS)/3_3_place_gp.odb

# On the synthesized netlist, for a quick check of the top's constraints
top-early-synth: top-synth
	signoff run signoff/shale_ldc.toml --early $(TOP_RESULTS)/1_2_yosys.v

top-cts:
	$(call orfs_stage,shale_ldc,cts)

top-grt:
	$(call orfs_stage,shale_ldc,$(TOP_RESULTS)/5_1_grt.odb)

top-route:
	$(call orfs_stage,shale_ldc,route)

top-final:
	$(call orfs_stage,shale_ldc,finish)

# Repair of the top from its base's global route (slew, setup, hold and the control clock gate's
# clock wire) in the variant eco, one corner a session (clock leaves,
# route, hold, then the last repairs with top-eco-touch), then ORFS's final report
# and GDS from it (flow/tcl/top_eco.tcl). Each step is stamped with the
# content of its inputs (scripts/stage_stamp.py step-check) and kept while
# they stay the same, so that a build cut short resumes at the step it was
# in; remove build/flow/stamps/step_*.json to redo a step by hand.
TOP_ECO = $(FLOW_BUILD)/results/asap7/shale_ldc/eco
ECO_ROUTE_STEP = eco_route $(TOP_RESULTS)/5_1_grt.odb $(TOP_ECO)/6_0_eco_routed.odb \
    $(TOP_ECO)/6_0_eco_input.sdc -- $(LDC_ROOT)/flow/tcl/top_eco.tcl $(LDC_ROOT)/flow/shale_ldc.mk
ECO_REHOLD_STEP = eco_rehold $(TOP_ECO)/6_0_eco_routed.odb $(TOP_ECO)/6_0_eco_rehold.odb \
    $(TOP_ECO)/6_0_eco_rehold.sdc -- $(LDC_ROOT)/flow/tcl/top_eco.tcl $(LDC_ROOT)/flow/shale_ldc.mk \
    $(LDC_ROOT)/flow/shale_ldc.sdc
ECO_TOUCH_STEP = eco_touch $(TOP_ECO)/6_0_eco_rehold.odb $(TOP_ECO)/6_1_fill.odb \
    $(TOP_ECO)/6_1_fill.sdc -- $(LDC_ROOT)/flow/tcl/top_touch.tcl $(LDC_ROOT)/flow/shale_ldc.mk \
    $(LDC_ROOT)/flow/shale_ldc.sdc /opt/signoff/sdc.tcl

top-eco:
	$(stamp) step-check $(ECO_ROUTE_STEP) || $(MAKE) --no-print-directory top-eco-sessions
	$(MAKE) --no-print-directory top-eco-rehold

# The clock and route sessions, from the base's global route. The base
# is not routed in detail: the route session takes every wire and global
# route and routes the whole top again, so a detailed route of the base
# (86 minutes in top run 27) served only its parasitics.
top-eco-sessions:
	rm -rf $(TOP_ECO)
	mkdir -p $(TOP_ECO)
	cp $(TOP_RESULTS)/5_1_grt.odb $(TOP_ECO)/6_0_eco_input.odb
	cp $(TOP_RESULTS)/5_1_grt.sdc $(TOP_ECO)/6_0_eco_input.sdc
	$(call orfs,shale_ldc) FLOW_VARIANT=eco CORNERS=fast TOP_ECO_STEP=clock \
	    RUN_LOG_NAME_STEM=eco_clock run RUN_SCRIPT=$(LDC_ROOT)/flow/tcl/top_eco.tcl
	$(call orfs,shale_ldc) FLOW_VARIANT=eco CORNERS=slow TOP_ECO_STEP=route \
	    RUN_LOG_NAME_STEM=eco_route run RUN_SCRIPT=$(LDC_ROOT)/flow/tcl/top_eco.tcl
	$(stamp) step-record $(ECO_ROUTE_STEP)

# The repair stage's second hold session, on the route session's database,
# its route at the slow corner, and what follows them
top-eco-rehold:
	$(stamp) step-check $(ECO_REHOLD_STEP) || $(MAKE) --no-print-directory top-eco-rehold-session
	$(MAKE) --no-print-directory top-eco-touch

top-eco-rehold-session:
	test -f $(TOP_ECO)/6_0_eco_routed.odb
	rm -f $(TOP_ECO)/6_0_eco_reheld.* $(TOP_ECO)/6_0_eco_rehold.* $(TOP_ECO)/6_1_fill.odb $(TOP_ECO)/6_final.*
	$(call orfs,shale_ldc) FLOW_VARIANT=eco CORNERS=fast TOP_ECO_STEP=rehold \
	    RUN_LOG_NAME_STEM=eco_rehold run RUN_SCRIPT=$(LDC_ROOT)/flow/tcl/top_eco.tcl
	$(call orfs,shale_ldc) FLOW_VARIANT=eco CORNERS=slow TOP_ECO_STEP=reroute \
	    RUN_LOG_NAME_STEM=eco_reroute run RUN_SCRIPT=$(LDC_ROOT)/flow/tcl/top_eco.tcl
	$(stamp) step-record $(ECO_REHOLD_STEP)

# The last repairs on the routed database, by threshold-voltage swaps that
# move no cell and no wire, one corner a session (flow/tcl/top_touch.tcl),
# then ORFS's final report and GDS (every time, since the partition's GDS
# that the top's takes in is written again by every build), then the wire
# ends that KLayout's DEF reader draws short are added to the GDS as the
# database has them (top-gds-stubs)
top-eco-touch:
	$(stamp) step-check $(ECO_TOUCH_STEP) || $(MAKE) --no-print-directory top-eco-touch-sessions
	$(call orfs,shale_ldc) FLOW_VARIANT=eco do-6_report do-gds
	$(MAKE) --no-print-directory top-gds-stubs

# flow/wire_stubs.py lists, from the final database, every run of wire
# segments that ends in a stub shorter than the wire's width with no
# extension; flow/gds_stubs.py adds those segments to the top's GDS and
# stops if any would add more than half a width of wire
PYTHON_EXE ?= python3
top-gds-stubs:
	STUB_ODB=$(TOP_ECO)/6_final.odb STUB_RECTS=$(TOP_ECO)/6_final_stubs.txt \
	    openroad -python -exit -no_splash $(LDC_ROOT)/flow/wire_stubs.py
	$(PYTHON_EXE) $(LDC_ROOT)/flow/gds_stubs.py $(TOP_ECO)/6_final.gds $(TOP_ECO)/6_final_stubs.txt \
	    $(FLOW_BUILD)/objects/asap7/shale_ldc/eco/klayout.lyt

top-eco-touch-sessions:
	test -f $(TOP_ECO)/6_0_eco_rehold.odb
	rm -f $(TOP_ECO)/6_0_touch* $(TOP_ECO)/6_1_fill.odb $(TOP_ECO)/6_final.*
	$(call orfs,shale_ldc) FLOW_VARIANT=eco CORNERS=slow TOP_TOUCH_STEP=clock \
	    RUN_LOG_NAME_STEM=touch_clock run RUN_SCRIPT=$(LDC_ROOT)/flow/tcl/top_touch.tcl
	$(call orfs,shale_ldc) FLOW_VARIANT=eco CORNERS=fast TOP_TOUCH_STEP=hold \
	    RUN_LOG_NAME_STEM=touch_hold run RUN_SCRIPT=$(LDC_ROOT)/flow/tcl/top_touch.tcl
	$(call orfs,shale_ldc) FLOW_VARIANT=eco CORNERS=slow TOP_TOUCH_STEP=setup \
	    RUN_LOG_NAME_STEM=touch_setup run RUN_SCRIPT=$(LDC_ROOT)/flow/tcl/top_touch.tcl
	$(call orfs,shale_ldc) FLOW_VARIANT=eco CORNERS=fast TOP_TOUCH_STEP=recheck \
	    RUN_LOG_NAME_STEM=touch_recheck run RUN_SCRIPT=$(LDC_ROOT)/flow/tcl/top_touch.tcl
	$(stamp) step-record $(ECO_TOUCH_STEP)

flow-clean:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/objects $(FLOW_BUILD)/reports
