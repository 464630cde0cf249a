# TOP LEVEL
TOP_THREADS ?= 4
TOP_WORK    ?= $(CURDIR)/build/surat_qos
TOP_CONFIG  := $(CURDIR)/flow/surat_qos/config.mk
TOP_RESULTS  = $(TOP_WORK)/results/asap7/surat_qos/base
TOP_LOGS     = $(TOP_WORK)/logs/asap7/surat_qos/base
TOP_VIEWS   ?= $(CURDIR)/build/surat_qos/views

# DFFHQx4 has no scan twin, so it is barred here; the platform would overwrite the setting in
# config.mk.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_ORFS = env OMP_NUM_THREADS=$(TOP_THREADS) TMPDIR=/tmp \
  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_THREADS) \
  DONT_USE_CELLS='$(TOP_DONT_USE)' PART_VIEWS=$(TOP_VIEWS)

# A constraint that matches nothing, and any error, in the tools' own words.
TOP_LOG_FAULTS = \[WARNING STA-[0-9]+\] (port|pin|net|instance|clock|cell|lib cell|library) .[^ ]*. not found|\[ERROR 

.PHONY: top-inputs top-synth top-floorplan top-place top-place-repair top-cts top-picture top-bumps \
  top-part-views top-early top-clean

# STAGE INPUTS
# ORFS follows the RTL and its own databases, not our settings, hooks and constraints. When
# their hash changes, every stage from the synthesized database on is removed, so that ORFS
# runs it again.
TOP_HOOKS = plan die_area floorplan pdn bumps bump_map post_pdn pins post_global_place scan_chains pre_cts post_cts \
  post_global_route final_spef stage_setup
TOP_FLOW_INPUTS = $(TOP_CONFIG) $(foreach hook,$(TOP_HOOKS),$(CURDIR)/flow/surat_qos/$(hook).tcl) \
  $(CURDIR)/flow/scripts/scan_swap.tcl \
  $(CURDIR)/flow/sdc/surat_qos.func.sdc

top-inputs:
	@mkdir -p $(TOP_WORK)
	@sum=$$(cat $(TOP_FLOW_INPUTS) | sha256sum | cut -c1-64); \
	if [ "$$(cat $(TOP_WORK)/flow_inputs.sha 2>/dev/null)" != "$$sum" ]; then \
	  echo "surat_qos: flow inputs changed, stages from 1_synth on run again"; \
	  rm -f $(TOP_RESULTS)/1_2_yosys.sdc $(TOP_RESULTS)/1_synth.* $(TOP_RESULTS)/[2-6]_*; \
	  echo $$sum > $(TOP_WORK)/flow_inputs.sha; \
	fi

top-synth: top-inputs
	$(TOP_ORFS) synth
	tclsh flow/surat_qos/synth_count.tcl $(TOP_RESULTS)/1_2_yosys.v

top-floorplan: top-inputs
	$(TOP_ORFS) floorplan

top-place: top-inputs
	$(TOP_ORFS) place
	@! grep -HE '$(TOP_LOG_FAULTS)' $(TOP_LOGS)/[123]_*.log
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/surat_qos/place_report.tcl

# Setup repair on the placed database, ahead of the tree, to see what sizing and buffering can
# recover. The flow itself repairs after the tree (post_cts.tcl).
top-place-repair: top-place
	$(TOP_ORFS) place_repair_timing
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/surat_qos/place_report.tcl REPORT_STAGE=3_6_place_repair_timing

top-cts: top-inputs
	$(TOP_ORFS) cts

# The display settings act only in a GUI run, which is offscreen here. Cells are drawn only
# when they span a few pixels, so the picture is taken large and scaled down.
top-picture: top-place
	env QT_QPA_PLATFORM=offscreen $(TOP_ORFS) run OR_ARGS=-gui RUN_SCRIPT=$(CURDIR)/flow/surat_qos/picture.tcl
	mkdir -p doc/images
	magick $(TOP_WORK)/reports/asap7/surat_qos/base/surat_qos_placed_full.png -resize 1100x -colors 64 \
	  doc/images/surat_qos_placed.png

# The bump map and signoff's power sources are read from the M9 straps of the built grid
# (post_pdn.tcl), so the floorplan must exist.
top-bumps:
	cp $(TOP_RESULTS)/power_sources.toml flow/surat_qos/power_sources.toml
	@echo "bump map: $(TOP_RESULTS)/bump_map.csv"

# PARTITION VIEWS
# One openroad run per corner, each with that corner's Liberty alone, from the partition's
# database. Sign-off reads a typical view as well.
PART_DB ?= $(CURDIR)/build/qos_part/results/asap7/qos_part/base/6_final.odb
PART_SDC ?= $(CURDIR)/flow/sdc/qos_part.func.sdc
top-part-views:
	mkdir -p $(TOP_VIEWS)
	for corner in slow typ fast; do \
	  env PART_DB=$(PART_DB) PART_SDC=$(PART_SDC) VIEW_CORNER=$$corner VIEW_DIR=$(TOP_VIEWS) \
	    openroad -no_init -exit -threads $(TOP_THREADS) flow/surat_qos/part_views.tcl \
	    > $(TOP_VIEWS)/$$corner.log 2>&1 || { tail -20 $(TOP_VIEWS)/$$corner.log; exit 1; }; \
	done

# EARLY SIGN-OFF
TOP_EARLY_INPUT ?= $(TOP_RESULTS)/3_place.odb
top-early:
	signoff run signoff/surat_qos.toml -j $(TOP_THREADS) --early $(TOP_EARLY_INPUT) --out build/signoff-early/surat_qos

top-clean:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects

# ROUTING AND FINISH
.PHONY: top-route top-final top-signoff
top-route: top-inputs
	$(TOP_ORFS) route

top-final: top-inputs
	$(TOP_ORFS) finish

top-signoff:
	signoff run signoff/surat_qos.toml -j $(TOP_THREADS) --out build/signoff/surat_qos
