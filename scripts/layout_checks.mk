# Checks of the final layouts that sign-off leaves to the project

LAYOUT_CHECKS_BUILD ?= build/layout-checks
FLOW_HOME ?= /opt/orfs/flow
LAYOUT_RESULTS ?= build/flow/results/asap7
LAYOUT_SIGNOFF ?= build/signoff

PARTITION_FINAL_ODB ?= $(LAYOUT_RESULTS)/ldc_partition/base/6_final.odb
TOP_FINAL_ODB ?= $(LAYOUT_RESULTS)/shale_ldc/eco/6_final.odb
PARTITION_PLACED_ODB ?= $(LAYOUT_RESULTS)/ldc_partition/base/3_5_place_dp.odb
TOP_PLACED_ODB ?= $(LAYOUT_RESULTS)/shale_ldc/base/3_5_place_dp.odb

run_check = scripts/run_check.sh
openroad_script = openroad -no_init -no_splash -exit

# Liberty of one corner: the three flavours the flow uses, and the SRAM's
# typical view, which the SDC derates twice as much
asap7_nldm = $(FLOW_HOME)/platforms/asap7/lib/NLDM
asap7_liberty = $(foreach flavour,LVT RVT SLVT,$(addprefix $(asap7_nldm)/asap7sc7p5t_, \
    AO_$(flavour)_$(1)_nldm_211120.lib.gz INVBUF_$(flavour)_$(1)_nldm_220122.lib.gz \
    OA_$(flavour)_$(1)_nldm_211120.lib.gz SEQ_$(flavour)_$(1)_nldm_220123.lib \
    SIMPLE_$(flavour)_$(1)_nldm_211120.lib.gz)) $(asap7_nldm)/fakeram7_64x256.lib
FLAT_LIBERTY_slow = $(call asap7_liberty,SS)
FLAT_LIBERTY_fast = $(call asap7_liberty,FF)
FLAT_SDC ?= flow/shale_ldc.sdc

# One flat session: corner, log, partition netlist, top netlist, partition
# SPEF, top SPEF, then optional variables and options of the check's runner
flat_timing = @FLAT_CORNER=$(1) FLAT_LIBERTY="$(FLAT_LIBERTY_$(1))" FLAT_SDC=$(FLAT_SDC) \
    FLAT_PARTITION_NETLIST=$(strip $(3)) FLAT_TOP_NETLIST=$(strip $(4)) \
    FLAT_PARTITION_SPEF=$(strip $(5)) FLAT_TOP_SPEF=$(strip $(6)) $(7) \
    $(run_check) $(8) "flat timing $(1)" $(strip $(2)) 1800 sta -no_init -exit scripts/flat_timing.tcl

.PHONY: layout-checks final-floorplan ir-sum flat-timing flat-timing-slow flat-timing-fast \
    final-floorplan-placed flat-timing-placed flat-timing-placed-slow flat-timing-placed-fast \
    layout-checks-selftest layout-selftest-floorplan layout-selftest-ir-sum layout-selftest-flat-hold layout-selftest-flat-parasitics

# Run with make -k -j 3: each check reports on its own
layout-checks: final-floorplan ir-sum flat-timing

final-floorplan:
	@PARTITION_ODB=$(PARTITION_FINAL_ODB) TOP_ODB=$(TOP_FINAL_ODB) \
	    $(run_check) "final floorplan" $(LAYOUT_CHECKS_BUILD)/final_floorplan.log 600 \
	    $(openroad_script) scripts/check_final.tcl

ir-sum:
	@$(run_check) "IR sum" $(LAYOUT_CHECKS_BUILD)/ir_sum.log 60 \
	    tclsh scripts/ir_sum.tcl $(LAYOUT_SIGNOFF)/ldc_partition/report.json $(LAYOUT_SIGNOFF)/shale_ldc/report.json

flat-timing: flat-timing-slow flat-timing-fast

# Sign-off names its corners after the libraries
signoff_corner_slow = SS
signoff_corner_fast = FF

# Sign-off's netlists are flat, and a cell or net of a kept module has a
# name with a slash in it (\u_regs/_0656_ ). Its SPEF divides with '|' and
# leaves the slash bare, while the timer, which read the netlist with '/',
# holds the name with the slash escaped, so that nearly every net went
# unannotated. The copies here divide with '/' and escape the slash.
escape_spef = mkdir -p $(LAYOUT_CHECKS_BUILD) && sed -E -e 's:^\*DIVIDER \|$$:*DIVIDER /:' -e '/^\*[0-9]+ /s:/:\\/:g' $(1) > $(2)

flat-timing-slow flat-timing-fast: flat-timing-%:
	@$(call escape_spef,$(LAYOUT_SIGNOFF)/ldc_partition/parasitics/$(signoff_corner_$*).spef,$(LAYOUT_CHECKS_BUILD)/ldc_partition_$*.spef)
	@$(call escape_spef,$(LAYOUT_SIGNOFF)/shale_ldc/parasitics/$(signoff_corner_$*).spef,$(LAYOUT_CHECKS_BUILD)/shale_ldc_$*.spef)
	$(call flat_timing,$*,$(LAYOUT_CHECKS_BUILD)/flat_timing_$*.log, \
	    $(LAYOUT_SIGNOFF)/ldc_partition/layout/final.v,$(LAYOUT_SIGNOFF)/shale_ldc/layout/final.v, \
	    $(LAYOUT_CHECKS_BUILD)/ldc_partition_$*.spef,$(LAYOUT_CHECKS_BUILD)/shale_ldc_$*.spef)

# Placed databases
# Until the routed results exist, the same checks run on the placed
# databases, with parasitics estimated from placement and ideal clocks.
LAYOUT_PLACED = $(LAYOUT_CHECKS_BUILD)/placed

$(LAYOUT_PLACED)/ldc_partition.spef: $(PARTITION_PLACED_ODB)
$(LAYOUT_PLACED)/shale_ldc.spef: $(TOP_PLACED_ODB)
$(LAYOUT_PLACED)/ldc_partition.spef $(LAYOUT_PLACED)/shale_ldc.spef:
	@mkdir -p $(LAYOUT_PLACED)
	@echo "netlist and estimated parasitics of $<"
	@FLAT_LIBERTY="$(FLAT_LIBERTY_slow)" FLOW_HOME=$(FLOW_HOME) PLACED_ODB=$< \
	    PLACED_SPEF=$@ PLACED_NETLIST=$(@:.spef=.v) \
	    $(openroad_script) scripts/placed_parasitics.tcl > $(@:.spef=.log) 2>&1

final-floorplan-placed:
	@PARTITION_ODB=$(PARTITION_PLACED_ODB) TOP_ODB=$(TOP_PLACED_ODB) \
	    $(run_check) "final floorplan" $(LAYOUT_CHECKS_BUILD)/placed_floorplan.log 600 \
	    $(openroad_script) scripts/check_final.tcl

flat-timing-placed: flat-timing-placed-slow flat-timing-placed-fast

flat-timing-placed-slow flat-timing-placed-fast: flat-timing-placed-%: $(LAYOUT_PLACED)/ldc_partition.spef $(LAYOUT_PLACED)/shale_ldc.spef
	$(call flat_timing,$*,$(LAYOUT_CHECKS_BUILD)/placed_timing_$*.log, \
	    $(LAYOUT_PLACED)/ldc_partition.v,$(LAYOUT_PLACED)/shale_ldc.v,$(LAYOUT_PLACED)/ldc_partition.spef,$(LAYOUT_PLACED)/shale_ldc.spef, \
	    FLAT_IDEAL_CLOCKS=1)

# Self-test
# Each check is fed a bad input and must fail on it. The floorplan faults
# are made from the final databases, or the placed ones until those exist.
# Flat timing runs on the placed databases, once with a hold uncertainty that
# no path meets and once with a partition SPEF cut after its first net.
LAYOUT_SELFTEST = $(LAYOUT_CHECKS_BUILD)/selftest
FAULT_PARTITION_ODB ?= $(if $(wildcard $(PARTITION_FINAL_ODB)),$(PARTITION_FINAL_ODB),$(PARTITION_PLACED_ODB))
FAULT_TOP_ODB ?= $(if $(wildcard $(TOP_FINAL_ODB)),$(TOP_FINAL_ODB),$(TOP_PLACED_ODB))
LAYOUT_IR_CASES = tests/cases/ir_sum

layout-checks-selftest: layout-selftest-floorplan layout-selftest-ir-sum layout-selftest-flat-hold layout-selftest-flat-parasitics

layout-selftest-floorplan:
	@mkdir -p $(LAYOUT_SELFTEST)
	@FAULTS_DIR=$(LAYOUT_SELFTEST)/faults PARTITION_ODB=$(FAULT_PARTITION_ODB) TOP_ODB=$(FAULT_TOP_ODB) \
	    $(openroad_script) tests/cases/final_floorplan_faults.tcl > $(LAYOUT_SELFTEST)/faults.log 2>&1
	@PARTITION_ODB=$(LAYOUT_SELFTEST)/faults/ldc_partition.odb TOP_ODB=$(LAYOUT_SELFTEST)/faults/shale_ldc.odb \
	    $(run_check) --expect-fail '^miss: partition utilization' \
	    --expect-fail '^miss: channel between u_partition2 and u_partition3' \
	    --expect-fail "^miss: SLVT is .* of the partition's" \
	    --expect-fail '^miss: partition pin mram_wdata\[0\] is on north edge' \
	    --expect-fail '^miss: top pin tp_rsp_valid .* not in the east third' \
	    --expect-fail '^miss: top pin axil_awvalid is on south edge' \
	    --expect-fail '^miss: top pin mram1_rvalid .* not under u_partition1' \
	    "final floorplan" $(LAYOUT_SELFTEST)/floorplan.log 600 $(openroad_script) scripts/check_final.tcl

layout-selftest-ir-sum:
	@$(run_check) "IR sum" $(LAYOUT_SELFTEST)/ir_good.log 60 \
	    tclsh scripts/ir_sum.tcl $(LAYOUT_IR_CASES)/partition.json $(LAYOUT_IR_CASES)/top.json
	@$(run_check) --expect-fail '^miss: worst net drops 0.42 % in the partition and 2.14 % at the top' \
	    "IR sum" $(LAYOUT_SELFTEST)/ir_over.log 60 \
	    tclsh scripts/ir_sum.tcl $(LAYOUT_IR_CASES)/partition.json $(LAYOUT_IR_CASES)/top_over.json
	@$(run_check) --expect-fail '^miss: VSS drops' \
	    "IR sum" $(LAYOUT_SELFTEST)/ir_by_net.log 60 \
	    tclsh scripts/ir_sum.tcl $(LAYOUT_IR_CASES)/partition_by_net.json $(LAYOUT_IR_CASES)/top_by_net.json
	@$(run_check) --expect-fail 'has no result of the ir check' \
	    "IR sum" $(LAYOUT_SELFTEST)/ir_not_run.log 60 \
	    tclsh scripts/ir_sum.tcl $(LAYOUT_IR_CASES)/partition.json $(LAYOUT_IR_CASES)/top_not_run.json
	@$(run_check) --expect-fail '^miss: no report' \
	    "IR sum" $(LAYOUT_SELFTEST)/ir_missing.log 60 \
	    tclsh scripts/ir_sum.tcl $(LAYOUT_IR_CASES)/partition.json $(LAYOUT_IR_CASES)/absent.json
	@$(run_check) --expect-fail 'is not a report of ldc_partition' \
	    "IR sum" $(LAYOUT_SELFTEST)/ir_swapped.log 60 \
	    tclsh scripts/ir_sum.tcl $(LAYOUT_IR_CASES)/top.json $(LAYOUT_IR_CASES)/partition.json

layout-selftest-flat-hold: $(LAYOUT_PLACED)/ldc_partition.spef $(LAYOUT_PLACED)/shale_ldc.spef
	$(call flat_timing,slow,$(LAYOUT_SELFTEST)/flat_hold.log, \
	    $(LAYOUT_PLACED)/ldc_partition.v,$(LAYOUT_PLACED)/shale_ldc.v,$(LAYOUT_PLACED)/ldc_partition.spef,$(LAYOUT_PLACED)/shale_ldc.spef, \
	    FLAT_IDEAL_CLOCKS=1 FLAT_SDC=tests/cases/flat_timing_hold.sdc,--expect-fail '^miss: hold WNS is -')

layout-selftest-flat-parasitics: $(LAYOUT_PLACED)/ldc_partition.spef $(LAYOUT_PLACED)/shale_ldc.spef
	@mkdir -p $(LAYOUT_SELFTEST)
	@sed '/^\*END/q' $(LAYOUT_PLACED)/ldc_partition.spef > $(LAYOUT_SELFTEST)/one_net.spef
	$(call flat_timing,slow,$(LAYOUT_SELFTEST)/flat_parasitics.log, \
	    $(LAYOUT_PLACED)/ldc_partition.v,$(LAYOUT_PLACED)/shale_ldc.v,$(LAYOUT_SELFTEST)/one_net.spef,$(LAYOUT_PLACED)/shale_ldc.spef, \
	    FLAT_IDEAL_CLOCKS=1,--expect-fail '^miss: [0-9]* loaded drivers have no parasitics')
