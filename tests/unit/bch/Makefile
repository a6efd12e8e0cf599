# BCH encoder and decoder: unit simulation, unplaced synthesis and timing

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
HERE := $(ROOT)/tests/unit/bch
BUILD ?= $(ROOT)/build/unit/bch
RTL_DIR ?= $(ROOT)/rtl
WIDTHS := 32 64 128

RTL := $(RTL_DIR)/ldc_bch_encoder.v $(RTL_DIR)/ldc_bch_decoder.v $(RTL_DIR)/ldc_bch_locator.v $(ROOT)/rtl/ldc_clock_gate.v
MODELS := $(ROOT)/tb/models/ICGx1_ASAP7_75t_R.v
BENCH := $(HERE)/tb_ldc_bch.sv

.PHONY: test test-icarus synth sta clean

test: $(addprefix $(BUILD)/sim_,$(addsuffix .log,$(WIDTHS)))

# The clock-gate model is a latch by design, hence -Wno-LATCH
$(BUILD)/sim_%.log: $(RTL) $(MODELS) $(BENCH)
	@mkdir -p $(BUILD)/verilator_$*
	verilator --binary --timing -Wno-LATCH -j 4 -Mdir $(BUILD)/verilator_$* -GLOCATOR_WIDTH=$* \
		--top-module tb_ldc_bch -o tb_ldc_bch $(BENCH) $(RTL) $(MODELS) > $(BUILD)/verilator_$*.log 2>&1
	$(BUILD)/verilator_$*/tb_ldc_bch > $@.run 2>&1; status=$$?; cat $@.run; \
		test $$status -eq 0 && grep -q '^PASS' $@.run && mv $@.run $@

# Icarus, as a second simulator
test-icarus: $(addprefix $(BUILD)/icarus_,$(addsuffix .log,$(WIDTHS)))

$(BUILD)/icarus_%.log: $(RTL) $(MODELS) $(BENCH)
	@mkdir -p $(BUILD)
	iverilog -g2012 -P tb_ldc_bch.LOCATOR_WIDTH=$* -s tb_ldc_bch -o $(BUILD)/icarus_$*.vvp $(BENCH) $(RTL) $(MODELS)
	vvp -n $(BUILD)/icarus_$*.vvp > $@.run 2>&1; status=$$?; cat $@.run; \
		test $$status -eq 0 && grep -q '^PASS' $@.run && mv $@.run $@

# ASAP7 RVT cells at the SS corner, unzipped into the build folder
LIB_SOURCE := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIB_NAMES := asap7sc7p5t_AO_RVT_SS_nldm_211120 asap7sc7p5t_INVBUF_RVT_SS_nldm_220122 \
	asap7sc7p5t_OA_RVT_SS_nldm_211120 asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120
LIBS := $(addprefix $(BUILD)/lib/,$(addsuffix .lib,$(LIB_NAMES))) $(BUILD)/lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

$(BUILD)/lib/%.lib: $(LIB_SOURCE)/%.lib.gz
	@mkdir -p $(BUILD)/lib
	gunzip -c $< > $@

$(BUILD)/lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib: $(LIB_SOURCE)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
	@mkdir -p $(BUILD)/lib
	cp $< $@

SYNTH_TARGETS := $(BUILD)/synth_encoder/netlist.v $(addprefix $(BUILD)/synth_decoder_,$(addsuffix /netlist.v,$(WIDTHS)))

synth: $(SYNTH_TARGETS)

$(BUILD)/synth_encoder/netlist.v: $(RTL) $(LIBS) $(HERE)/synth.tcl
	@mkdir -p $(dir $@)
	TOP=ldc_bch_encoder LOCATOR_WIDTH= OUT=$(dir $@) LIB_DIR=$(BUILD)/lib RTL="$(RTL)" \
		yosys -c $(HERE)/synth.tcl > $(dir $@)yosys.log 2>&1
	grep -A3 'Chip area' $(dir $@)stat.txt

$(BUILD)/synth_decoder_%/netlist.v: $(RTL) $(LIBS) $(HERE)/synth.tcl
	@mkdir -p $(dir $@)
	TOP=ldc_bch_decoder LOCATOR_WIDTH=$* OUT=$(dir $@) LIB_DIR=$(BUILD)/lib RTL="$(RTL)" \
		yosys -c $(HERE)/synth.tcl > $(dir $@)yosys.log 2>&1
	grep -A3 'Chip area' $(dir $@)stat.txt

sta: $(SYNTH_TARGETS)
	TOP=ldc_bch_encoder NETLIST=$(BUILD)/synth_encoder/netlist.v LIB_DIR=$(BUILD)/lib \
		sta -no_init -exit $(HERE)/sta.tcl > $(BUILD)/synth_encoder/sta.txt 2>&1
	for width in $(WIDTHS); do \
		TOP=ldc_bch_decoder NETLIST=$(BUILD)/synth_decoder_$$width/netlist.v LIB_DIR=$(BUILD)/lib \
		sta -no_init -exit $(HERE)/sta.tcl > $(BUILD)/synth_decoder_$$width/sta.txt 2>&1 || exit 1; \
	done
	grep -H 'slack' $(BUILD)/synth_*/sta.txt

clean:
	rm -rf $(BUILD)
