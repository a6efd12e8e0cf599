# ORFS design configuration of the hardened partition

export LDC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

export PLATFORM = asap7
export DESIGN_NAME = ldc_partition
export DESIGN_NICKNAME = ldc_partition

# Sources and constraints
PARTITION_MODULES = ldc_partition ldc_write_buffer ldc_bank_scheduler \
    ldc_bch_encoder ldc_bch_decoder ldc_bch_locator \
    ldc_first_pick ldc_priority_pick ldc_sram_64x256 ldc_clock_gate
export VERILOG_FILES ?= $(foreach module,$(PARTITION_MODULES),$(LDC_ROOT)/rtl/$(module).v)
export SDC_FILE = $(LDC_ROOT)/flow/ldc_partition.sdc
export LDC_SDC_FILE = $(SDC_FILE)

# SRAM views, typical only
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Libraries and corners
# LVT comes first, so flops and clock buffers are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The typical corner serves only the views for the top, which sign-off
# reads at every corner.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export SYNTH_HIERARCHICAL = 1
export ABC_CLOCK_PERIOD_IN_PS = 943
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Floorplan
# 3158 sites by 370 rows, with 0.54 um to the die edge on every side. The
# sizes are derived in the flow document.
export DIE_AREA = 0 0 171.612 100.98
export CORE_AREA = 0.54 0.54 171.072 100.44
export FOOTPRINT_TCL = $(LDC_ROOT)/flow/tcl/partition_pins.tcl
export MACRO_PLACEMENT_TCL = $(LDC_ROOT)/flow/tcl/partition_macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(LDC_ROOT)/flow/tcl/partition_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Scan
# Flops become scan flops after the floorplan and are stitched after global
# placement.
export POST_FLOORPLAN_TCL = $(LDC_ROOT)/flow/tcl/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(LDC_ROOT)/flow/tcl/post_global_place.tcl
export SCAN_CHAINS = 4
export SCAN_FIRST_CHAIN = 0

# Placement
export PLACE_DENSITY = 0.55
export TNS_END_PERCENT = 100
export POST_DETAIL_PLACE_TCL = $(LDC_ROOT)/flow/tcl/supplies.tcl

# Clock tree
# Timing repair runs in our own hook, after the port budgets are re-read
# against the tree.
export PRE_CTS_TCL = $(LDC_ROOT)/flow/tcl/cts_pre.tcl
export POST_CTS_TCL = $(LDC_ROOT)/flow/tcl/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# Hold at sign-off read 8.5 to 10 ps below this margin: -0.5 ps at FF on
# a scan input with 8 ps (top run 26), +3.9 ps with 14 (top run 28). Each
# ps of margin costs about 0.2% of utilization, so 12 ps it is.
export HOLD_SLACK_MARGIN = 12
# The repair after the tree may use the HB delay cells, which the flow
# otherwise bars: on top run 28's placement it then met hold with 2,866 of
# them (292 um2) where it had put in 5,597 buffers (408 um2).
export HOLD_BUFFER_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
export SETUP_SLACK_MARGIN = 5

# Slew and load repair keeps a margin, since the extracted wires of long
# scan links and write-buffer nets were slower than global routing's
# estimate (partition run 6). At 20%, a 36-load buffer's net came out at
# 322.6 ps against 320 at FF (partition run 26).
export SLEW_MARGIN = 30
export CAP_MARGIN = 20

# Routing and finishing
# The SRAMs come without layout.
export GDS_ALLOW_EMPTY = fakeram.*
export SKIP_REPORT_METRICS = 1
