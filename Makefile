# Shale-LDC build, test and sign-off
SHELL := /bin/bash
export TMPDIR ?= /tmp

SIGNOFF_CORES ?= 4

.PHONY: help model unit bench mutants ci-function ci-flow ci clean

help:
	@echo "make bench      lock, design and bench checks of the top level"
	@echo "make mutants    mutants of the RTL against the bench"
	@echo "make unit       unit benches of the BCH units, partition, top units and registers"
	@echo "make model      Murphi models of the ordering rules (outside CI)"
	@echo "make partition-gate partition-early top-early   flow checks through placement"
	@echo "make ci         everything CI runs"

# Function
bench:
	signoff run signoff/shale_ldc.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench

mutants:
	signoff run signoff/shale_ldc.toml --only mutants -j $(SIGNOFF_CORES) --out build/signoff/mutants

unit:
	$(MAKE) -C tests/unit/bch test
	tests/unit/partition/run.sh
	tests/unit/top/run
	$(MAKE) -C tests/unit/regs

model:
	$(MAKE) -C model

# CI: the bench, mutants and unit benches; the flow through placement with
# its gate and the early sign-off of both levels
ci-function:
	signoff run signoff/shale_ldc.toml --only lock,design,bench,mutants -j 6 --out build/signoff/ci-function
	$(MAKE) unit

ci-flow: partition-gate partition-check partition-early
	$(MAKE) partition-abstract
	$(MAKE) top-early-synth

ci:
	bash .ci/run

include flow/flow.mk

clean:
	rm -rf build/signoff build/unit build/flow build/tb build/model
