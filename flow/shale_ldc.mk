# ORFS design configuration of the top

export LDC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

export PLATFORM = asap7
export DESIGN_NAME = shale_ldc
export DESIGN_NICKNAME = shale_ldc

# Sources and constraints
# The partition enters as its abstract and Liberty views, so its RTL stays out.
TOP_MODULES = shale_ldc ldc_clock_reset ldc_reset_sync ldc_clock_gate \
    ldc_regs ldc_event_counter ldc_scrubber ldc_ingress_queue \
    ldc_request_router ldc_return_merge ldc_round_robin ldc_sram_64x256
export VERILOG_FILES ?= $(foreach module,$(TOP_MODULES),$(LDC_ROOT)/rtl/$(module).v)
export SDC_FILE = $(LDC_ROOT)/flow/shale_ldc.sdc
export LDC_SDC_FILE = $(SDC_FILE)

# Macro views: the SRAM (typical only) and the partition, one Liberty a corner
PARTITION_VIEWS ?= $(LDC_ROOT)/build/flow/views/ldc_partition
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PARTITION_VIEWS)/ldc_partition.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PARTITION_VIEWS)/ldc_partition_slow.lib

# Libraries and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PARTITION_VIEWS)/ldc_partition_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PARTITION_VIEWS)/ldc_partition_fast.lib

# Synthesis
export SYNTH_HIERARCHICAL = 1
export ABC_CLOCK_PERIOD_IN_PS = 943
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Floorplan
# Four partitions with 10 um channels along the south edge, a band of port
# buffers under them and the top region above. The sizes are derived in the
# flow document.
# The top region is 5.4 um taller than the first floorplan's: at the ingress
# SRAMs, which block M1 to M4 over partition 0's west half, every wire from
# partition 0's pins there crosses eastwards on M6 over the SRAMs or in the
# 2.28 um gap under them. In top run 23 the global route sent 73 of those
# nets around the whole partition, up to 630 um of wire for pins under
# 130 um apart (setup -1,476.8 ps at SS), and with that path blocked it
# overflowed by 126.
export DIE_AREA = 0 0 722.142 167.94
export CORE_AREA = 0.54 0.54 721.602 167.4
export FOOTPRINT_TCL = $(LDC_ROOT)/flow/tcl/top_floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(LDC_ROOT)/flow/tcl/top_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Scan
# Flops become scan flops after the floorplan and are stitched after global
# placement.
export POST_FLOORPLAN_TCL = $(LDC_ROOT)/flow/tcl/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(LDC_ROOT)/flow/tcl/post_global_place.tcl
export SCAN_CHAINS = 4
export SCAN_FIRST_CHAIN = 16

# Placement
# The return merge is held at the strip centre.
export PRE_GLOBAL_PLACE_TCL = $(LDC_ROOT)/flow/tcl/top_regions.tcl
# improve_placement ignores regions and moved 30 merge cells out of theirs.
export ENABLE_DPO = 0
# Cells outside the merge must leave its 60 um wide region, and from its
# middle the legalizer's default reach of 500 sites (27 um) is too short: in
# top run 24 three of them found no site (DPL-0036).
export DETAIL_PLACEMENT_ARGS = -max_displacement {1200 100}
export PLACE_DENSITY = 0.60
export TNS_END_PERCENT = 100
export POST_DETAIL_PLACE_TCL = $(LDC_ROOT)/flow/tcl/supplies.tcl

# Clock tree
# As in the partition. The partitions' views carry their insertion delay,
# against which the tree builder balances their clock pins. Afterwards each
# partition's clock pin goes onto a chain of the tree's buffer from the
# root, one stage at least every 40 um of the way, with as many stages as
# bring its registers nearest the top's mean at SS and FF alike
# (flow/tcl/partition_clock.tcl).
export PRE_CTS_TCL = $(LDC_ROOT)/flow/tcl/top_cts_pre.tcl
export POST_CTS_TCL = $(LDC_ROOT)/flow/tcl/top_cts_post.tcl
export PARTITION_CLOCK_REACH_UM = 40
export SKIP_CTS_REPAIR_TIMING = 1
# Spare leaves at the landing sites of the interface ECO's moved registers,
# one for each 24 of them (flow/tcl/spare_leaves.tcl). With 30, five of the
# moved registers' clock slew reached 60.4 ps at the typical corner, against
# 60, in the ECO trial on the tree of top run 11.
export SPARE_LEAF_PINS = 24
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# Leaf buffers that the tree builder left across an SRAM from their
# registers move to them (flow/tcl/leaf_buffers.tcl). A clock gate moves up
# its tree only when its registers are 100 ps late, and one that lands over
# 60 um from its new driver gets a repeater (flow/tcl/clock_gate_balance.tcl).
export LEAF_BUFFER_REACH = 30
export CLOCK_GATE_LATE_PS = 100
export CLOCK_GATE_REPEATER_UM = 60
export HOLD_SLACK_MARGIN = 8
export SETUP_SLACK_MARGIN = 5
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Routing and finishing
# The upper layers hold back less for global routing than the platform's
# 25% (flow/tcl/top_grt_layers.tcl).
export PRE_GLOBAL_ROUTE_TCL = $(LDC_ROOT)/flow/tcl/top_grt_layers.tcl
# ORFS's incremental routes after repair stop on any overflow that the first
# route leaves (GRT-0116): with the M5 straps at 2.7 um, 30 congestion
# iterations left 5 gcells (top run 12), so the first route gets 100.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 10 -allow_congestion -verbose
# The SRAMs come without layout. The partitions' GDS is merged into the top's.
export GDS_ALLOW_EMPTY = fakeram.*
export ADDITIONAL_GDS = $(LDC_ROOT)/build/flow/results/asap7/ldc_partition/eco/6_final.gds
export SKIP_REPORT_METRICS = 1
# The flow's own drop analysis feeds the grid over every M9 strap and stops
# on M8 and M9, which the platform gives no resistance. Sign-off measures
# the drop from the bumps.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
