export DESIGN_NAME = qos_part
export DESIGN_NICKNAME = qos_part
export PLATFORM = asap7

export QOS_FLOW = $(abspath $(dir $(DESIGN_CONFIG))/..)
export QOS_ROOT = $(abspath $(QOS_FLOW)/..)

# SYNTHESIS
# The RTL files are those of the design's own description, which sign-off reads too.
export VERILOG_FILES = $(addprefix $(QOS_ROOT)/,$(shell python3 -c \
  'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(QOS_ROOT)/designs/qos_part.json))
export SDC_FILE = $(QOS_FLOW)/sdc/qos_part.func.sdc
# The flow reads that SDC with scan_en and test_mode free, so that hold repair also sees the shift
# paths. Sign-off's modes hold both pins by case analysis.
export FLOW_SCAN_FREE = 1
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export CORNER = WC
export ASAP7_USE_VT = LVT RVT

# LIBRARIES
# The SRAM views are typical only and serve both corners.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
# Core 199.638 x 151.2 um (3697 sites, 560 rows), sized from the placed and tree-built partition
# for 53% at the end. The 2.16 um margin keeps the core corner on both the row and the M4 track grid.
export DIE_AREA = 0 0 203.958 155.52
export CORE_AREA = 2.16 2.16 201.798 153.36
export QOS_SPINE_WIDTH = 30
export QOS_MACRO_HALO_X = 4
export QOS_MACRO_HALO_Y = 2
export QOS_ROW_MIN = 14
# Macros, keep-outs and pins go in as the footprint. The ORFS pin placer crashes on pin groups
# that are already placed, and ORFS skips it only if FOOTPRINT_TCL survives into placement, which
# takes KEEP_VARS.
export FOOTPRINT_TCL = $(QOS_FLOW)/qos_part/floorplan.tcl
export KEEP_VARS = 1
export POST_FLOORPLAN_TCL = $(QOS_FLOW)/scripts/scan_swap.tcl
export TAPCELL_TCL = $(QOS_FLOW)/qos_part/tapcell.tcl
export PDN_TCL = $(QOS_FLOW)/qos_part/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# SCAN
# Chains as clock, first scan port bit and count. The synchronizer stages of qos_sync stay plain flops.
export SCAN_CHAINS = lclk 0 8
export SCAN_SKIP = */sync_stage*
export POST_GLOBAL_PLACE_TCL = $(QOS_FLOW)/qos_part/global_place.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
# Repair leaves a fifth of the slew and load limits, since routed wires come out longer than
# placement estimates them (a buffer with 81 loads read 367 ps against 320 after routing).
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export POST_DETAIL_PLACE_TCL = $(QOS_FLOW)/qos_part/detail_place.tcl

# CLOCK TREE
# Hold keeps 10 ps in the partition, since flat timing across the levels reads a few ps worse.
export HOLD_SLACK_MARGIN = 10
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(QOS_FLOW)/qos_part/pre_cts.tcl
export POST_CTS_TCL = $(QOS_FLOW)/qos_part/post_cts.tcl
export QOS_SDC = $(SDC_FILE)

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(QOS_FLOW)/qos_part/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(QOS_FLOW)/qos_part/post_global_route.tcl

# FINISHING
# The fakeram and fakeregfile views come without GDS, so their cells stay empty in the merge.
export GDS_ALLOW_EMPTY = fake.*
export POST_FINAL_REPORT_TCL = $(QOS_FLOW)/qos_part/final_report.tcl
export SKIP_REPORT_METRICS = 1
