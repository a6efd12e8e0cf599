# Unit tests of ldc_clock_reset, ldc_regs and ldc_scrubber

ROOT := $(abspath ../../..)
RTL := $(ROOT)/rtl
BUILD := $(ROOT)/build/unit/regs

UNITS := ldc_clock_reset ldc_regs ldc_scrubber
SOURCES := $(UNITS:%=$(RTL)/%.v) $(RTL)/ldc_event_counter.v \
	$(RTL)/ldc_clock_gate.v $(RTL)/ldc_reset_sync.v \
	$(ROOT)/tb/models/ICGx1_ASAP7_75t_R.v

BENCHES := tb_clock_reset tb_regs tb_scrubber tb_event_counter

# Bench runs, with plusargs after a colon
RUNS := tb_clock_reset tb_regs tb_regs:+phase=random tb_scrubber tb_event_counter

IVERILOG_FLAGS := -g2012 -Wall -Wno-timescale
VERILATOR_FLAGS := --binary --timing --build-jobs 4 -Wno-WIDTH -Wno-ZERODLY -Wno-LATCH

.PHONY: all lint build run cells clean

# Lint, then every bench on Icarus and on Verilator
all: lint run

lint:
	for unit in $(UNITS); do \
		verilator --lint-only -Wall -Wno-LATCH -Wno-UNUSEDSIGNAL --top-module $$unit $(SOURCES) || exit 1; \
	done
	for unit in $(UNITS); do \
		iverilog $(IVERILOG_FLAGS) -s $$unit -o /dev/null $(SOURCES) || exit 1; \
	done

# Icarus
$(BUILD)/icarus/%.vvp: %.v $(SOURCES)
	mkdir -p $(dir $@)
	iverilog $(IVERILOG_FLAGS) -s $* -o $@ $< $(SOURCES)

# Verilator
$(BUILD)/verilator/%/bench: %.v $(SOURCES)
	mkdir -p $(dir $@)
	verilator $(VERILATOR_FLAGS) --top-module $* -Mdir $(dir $@) -o bench $< $(SOURCES) > $(dir $@)build.log

build: $(BENCHES:%=$(BUILD)/icarus/%.vvp) $(BENCHES:%=$(BUILD)/verilator/%/bench)

# A run passes only on its own PASS line with no FAIL anywhere in its log
run: build
	@passed=0; failed=0; \
	for run in $(RUNS); do \
		bench=$${run%%:*}; \
		args=$$(echo "$$run" | sed -n 's/^[^:]*://p'); \
		name=$$(echo "$$run" | tr ':+=' '___'); \
		for simulator in icarus verilator; do \
			log=$(BUILD)/logs/$$simulator.$$name.log; \
			mkdir -p $(BUILD)/logs; \
			if [ $$simulator = icarus ]; then \
				vvp -n $(BUILD)/icarus/$$bench.vvp $$args > $$log 2>&1; \
			else \
				$(BUILD)/verilator/$$bench/bench $$args > $$log 2>&1; \
			fi; \
			if grep -q "^PASS $$bench" $$log && ! grep -q "FAIL" $$log; then \
				passed=$$((passed + 1)); \
				echo "pass $$simulator $$run: $$(grep "^PASS" $$log)"; \
			else \
				failed=$$((failed + 1)); \
				echo "FAIL $$simulator $$run, see $$log"; \
				grep "FAIL" $$log | head -5; \
			fi; \
		done; \
	done; \
	echo "regs: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Trial synthesis in ASAP7 RVT at SS, for cell counts
LIBRARY := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIB_DIR := $(BUILD)/lib

$(LIB_DIR)/SEQ.lib:
	mkdir -p $(LIB_DIR)
	for group in AO OA SIMPLE INVBUF; do \
		zcat $(LIBRARY)/asap7sc7p5t_$${group}_RVT_SS_nldm_2*.lib.gz > $(LIB_DIR)/$$group.lib || exit 1; \
	done
	cp $(LIBRARY)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $@

cells: $(LIB_DIR)/SEQ.lib
	for unit in $(UNITS); do \
		RTL_DIR=$(RTL) LIB_DIR=$(LIB_DIR) TOP=$$unit REPORT=$(BUILD)/cells_$$unit.rpt \
			yosys -q -l $(BUILD)/synth_$$unit.log -c cells.tcl || exit 1; \
	done
	@for unit in $(UNITS); do \
		echo "$$unit: $$(awk '/ cells$$/ {print $$1; exit}' $(BUILD)/cells_$$unit.rpt) cells, $$(awk '/Chip area/ {print $$NF; exit}' $(BUILD)/cells_$$unit.rpt) um2"; \
	done

clean:
	rm -rf $(BUILD)/icarus $(BUILD)/verilator $(BUILD)/logs
