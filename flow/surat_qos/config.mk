export PLATFORM         = asap7
export DESIGN_NAME      = surat_qos
export DESIGN_NICKNAME  = surat_qos

PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export TOP_FLOW := $(PROJECT_ROOT)/flow/surat_qos
ASAP7_DIR    := $(FLOW_HOME)/platforms/asap7

# SOURCES
# The partition is read from its abstract, so none of its own RTL is listed here.
TOP_RTL := $(PROJECT_ROOT)/rtl
export VERILOG_FILES = $(TOP_RTL)/surat_qos.v \
                       $(sort $(wildcard $(TOP_RTL)/sq_*.v)) \
                       $(TOP_RTL)/qos_bist.v \
                       $(TOP_RTL)/qos_ram_256x32.v \
                       $(TOP_RTL)/qos_sync.v \
                       $(TOP_RTL)/qos_icg.v
export SDC_FILE      = $(PROJECT_ROOT)/flow/sdc/surat_qos.func.sdc
export TOP_SDC       = $(SDC_FILE)
export LAYER_PARASITICS_FILE = $(TOP_FLOW)/stage_setup.tcl
export FLOW_SCAN_FREE = 1

# MACROS AND PARTITION VIEWS
# The partition's views are written one corner per openroad run (make top-part-views).
PART_VIEWS   ?= $(PROJECT_ROOT)/build/surat_qos/views
export PART_LEF      = $(PART_VIEWS)/qos_part.lef
export PART_SLOW_LIB = $(PART_VIEWS)/qos_part_slow.lib
export PART_FAST_LIB = $(PART_VIEWS)/qos_part_fast.lib
STATS_LEF := $(ASAP7_DIR)/lef/fakeram7_256x32.lef
STATS_LIB := $(ASAP7_DIR)/lib/NLDM/fakeram7_256x32.lib

export ADDITIONAL_LEFS = $(STATS_LEF) $(PART_LEF)
export ADDITIONAL_LIBS = $(STATS_LIB) $(PART_SLOW_LIB)
export SYNTH_BLACKBOXES = qos_part

# CORNERS
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(STATS_LIB) $(PART_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(STATS_LIB) $(PART_FAST_LIB)
export ASAP7_USE_VT   = LVT RVT

# SYNTHESIS
# Yosys's own reader stops at a labelled assertion inside a generate loop (sq_stats), so the
# slang frontend reads the RTL and leaves the assertions out.
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# No adder map: the platform maps adders to FAx1 and HAxp5, whose views time SN from CON, so
# hold repair takes SN for a load of the CON net and stops (ODB-1200 on u_slice1, twice in a trial).
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS  = 1000

# FLOORPLAN
# The die follows from the partition's LEF (plan.tcl).
export DIE_AREA  := $(shell tclsh $(TOP_FLOW)/die_area.tcl $(PART_LEF) die)
export CORE_AREA := $(shell tclsh $(TOP_FLOW)/die_area.tcl $(PART_LEF) core)
ifeq ($(strip $(DIE_AREA)),)
  $(error no die area: the partition's abstract $(PART_LEF) is missing or has no SIZE)
endif
export POST_FLOORPLAN_TCL   = $(TOP_FLOW)/floorplan.tcl
export MACRO_PLACE_HALO     = 5 5
export MACRO_ROWS_HALO_X    = 2
export MACRO_ROWS_HALO_Y    = 0.54
export PDN_TCL              = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL         = $(TOP_FLOW)/post_pdn.tcl

# LAYERS
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# SCAN
# Chains as clock, first scan port bit and count: two on lclk and two through the ring stages
# on rclk. The synchronizer stages stay plain flops.
export SCAN_CHAINS = lclk 32 2 rclk 34 2
export SCAN_SKIP   = */sync_stage*

# PLACEMENT
export PRE_IO_PLACEMENT_TCL  = $(TOP_FLOW)/pins.tcl
export IO_PLACER_H           = M4 M6
export IO_PLACER_V           = M5
export PLACE_PINS_ARGS       = -min_distance 1 -min_distance_in_tracks
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/detail_place.tcl
export PLACE_DENSITY         = 0.55
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 0
# With the port band the placer stopped at the stock step limit of 1.05 (GPL-0307, divergence
# as the ring fences' overflow rose again); 1.03 converged.
export MAX_PLACE_STEP_COEF    = 1.03

# CLOCK TREE AND REPAIR
# The tree builder balances each partition's lclk pin by the insertion delay in its view
# (min and max_clock_tree_path), so -no_insertion_delay must stay off. Port budgets follow the
# tree, so repair waits for post_cts.tcl.
# The stock arguments are repeated, since CTS_ARGS replaces them. Dummy loads are left out:
# run 025's tree had 451 of them, 51 of BUFx24 size, two of them on the row of the worst static
# drop, and they draw clock power for balance alone.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(TOP_FLOW)/pre_cts.tcl
export POST_CTS_TCL           = $(TOP_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 20

# ROUTING
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/post_global_route.tcl

# FINISH
# The platform has no GDS for the fakeram macros. The merge leaves the partition empty as well,
# and merge_part.py draws it from the partition's own GDS (make top-gds). The partition's GDS is
# kept out of ADDITIONAL_GDS because the merge adds its cells to the top's cells of the same
# names, which draws every standard cell twice and lays the top's VIA45_1_2_58_58 over the
# partition's.
export GDS_ALLOW_EMPTY = fake.*|qos_part
export POST_FINAL_REPORT_TCL = $(TOP_FLOW)/final_spef.tcl
# The flow's own drop analysis feeds every strap end, so it shows nothing about the bumps.
# Sign-off judges the drop from the bump footprints.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
export SKIP_REPORT_METRICS = 1
