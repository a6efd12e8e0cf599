# Shale-LDC build, test and sign-off
SHELL := /bin/bash
export TMPDIR ?= /tmp

SIGNOFF_CORES ?= 4

.PHONY: help model unit bench mutants ci-function ci-flow ci signoff bump-sources-check clean

help:
	@echo "make bench      lock, design and bench checks of the top level"
	@echo "make mutants    mutants of the RTL against the bench"
	@echo "make unit       unit benches of the BCH units, partition, top units and registers"
	@echo "make model      Murphi models of the ordering rules (outside CI)"
	@echo "make partition-gate partition-early top-early   flow checks through placement"
	@echo "make ci         everything CI runs"
	@echo "make signoff    every level from RTL to GDS, the signoff command and our own checks (hours)"

# Function
bench:
	signoff run signoff/shale_ldc.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench

mutants:
	signoff run signoff/shale_ldc.toml --only mutants -j $(SIGNOFF_CORES) --out build/signoff/mutants

unit:
	$(MAKE) -C tests/unit/bch test
	tests/unit/partition/run.sh
	tests/unit/top/run
	tests/cases/view_tables/run.sh
	$(MAKE) -C tests/unit/regs

model:
	$(MAKE) -C model

# CI: the bench, mutants and unit benches; the flow through placement with
# its gate and the early sign-off of both levels
ci-function:
	signoff run signoff/shale_ldc.toml --only lock,design,bench,mutants,coverage -j 6 --out build/signoff/ci-function
	$(MAKE) unit

ci-flow: partition-gate partition-check partition-early
	$(MAKE) partition-abstract
	$(MAKE) top-early-synth

ci:
	bash .ci/run

# Sign-off of every level, rebuilt from RTL to GDS: the partition, its views,
# the top, then the signoff command at each level and our own checks. The
# partition's sign-off runs beside the top's build, and the top's starts after
# it, since the top's levels check reads the partition's report. Every
# sign-off step runs even when an earlier one fails, and the target fails if
# any of them does. SIGNOFF_FLAGS passes further options (--record).
SIGNOFF_FLAGS ?=
signoff:
	$(MAKE) partition-views
	status=0; mkdir -p build/logs; \
	signoff run signoff/ldc_partition.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) \
	    > build/logs/signoff_ldc_partition.log 2>&1 & partition_job=$$!; \
	built=1; \
	$(MAKE) top-grt bump-sources-check && $(MAKE) top-eco || built=0; \
	wait $$partition_job || status=1; \
	tail -n 30 build/logs/signoff_ldc_partition.log; \
	if [ $$built -eq 0 ]; then echo "make signoff: the top's build failed"; exit 1; fi; \
	signoff run signoff/shale_ldc.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# The top's bump sources, written again from its floorplan and compared with
# the committed file
bump-sources-check:
	mkdir -p build/bumps
	BUMP_ODB=$(TOP_RESULTS)/2_floorplan.odb BUMP_TOML=build/bumps/shale_ldc.bumps.toml \
	    openroad -exit -no_splash scripts/bump_sources.tcl
	diff signoff/shale_ldc.bumps.toml build/bumps/shale_ldc.bumps.toml

include flow/flow.mk
include flow/eco_trial.mk

# Our own checks of the final netlists and layouts. The partition's final
# database is that of its swap stage (variant eco), the top's that of its
# repair stage on the routed database (variant eco).
OWN_PARTITION_NETLIST ?= build/flow/results/asap7/ldc_partition/eco/6_final.v
OWN_TOP_NETLIST ?= build/flow/results/asap7/shale_ldc/eco/6_final.v
PARTITION_FINAL_ODB ?= build/flow/results/asap7/ldc_partition/eco/6_final.odb
TOP_FINAL_ODB ?= build/flow/results/asap7/shale_ldc/eco/6_final.odb
include scripts/own_checks.mk
include scripts/layout_checks.mk

.PHONY: own-checks
own-checks:
	$(MAKE) -k scan-shift reset-xsim read-latency layout-checks

clean:
	rm -rf build/signoff build/unit build/flow build/tb build/model
