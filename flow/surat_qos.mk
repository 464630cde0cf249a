# TOP LEVEL
TOP_THREADS ?= 8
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
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(TOP_THREADS) \
  DONT_USE_CELLS='$(TOP_DONT_USE)' PART_VIEWS=$(TOP_VIEWS)

# A constraint that matches nothing, and any error, in the tools' own words.
TOP_LOG_FAULTS = \[WARNING STA-[0-9]+\] (port|pin|net|instance|clock|cell|lib cell|library) .[^ ]*. not found|\[ERROR 

.PHONY: top-inputs top-synth top-floorplan top-place top-place-repair top-cts top-picture top-picture-routed top-bumps top-clock-branch \
  top-part-views top-early top-clean

# STAGE INPUTS
# A stage runs again when the content of its own inputs changes. Each stamp holds the hash of
# the stage's files and of the stamp before it, so a change flows down to every later stage.
# top-inputs removes the results of each stage whose stamp changed, and ORFS rebuilds them.
TOP_FLOW_DIR = $(CURDIR)/flow/surat_qos
TOP_STAMPS   = $(TOP_WORK)/stamps
TOP_STAGES   = synth floorplan place cts grt route finish
TOP_INPUTS.synth = $(TOP_CONFIG) $(TOP_FLOW_DIR)/stage_setup.tcl $(CURDIR)/flow/sdc/surat_qos.func.sdc \
  $(CURDIR)/rtl/surat_qos.v $(sort $(wildcard $(CURDIR)/rtl/sq_*.v)) $(CURDIR)/rtl/qos_bist.v \
  $(CURDIR)/rtl/qos_ram_256x32.v $(CURDIR)/rtl/qos_sync.v $(CURDIR)/rtl/qos_icg.v \
  $(TOP_VIEWS)/qos_part.lef $(TOP_VIEWS)/qos_part_slow.lib $(TOP_VIEWS)/qos_part_fast.lib
TOP_INPUTS.floorplan = $(foreach hook,plan die_area floorplan pdn bumps bump_map post_pdn,$(TOP_FLOW_DIR)/$(hook).tcl) \
  $(CURDIR)/flow/scripts/scan_swap.tcl
TOP_INPUTS.place = $(foreach hook,pins post_global_place scan_chains detail_place,$(TOP_FLOW_DIR)/$(hook).tcl)
TOP_INPUTS.cts = $(TOP_FLOW_DIR)/pre_cts.tcl $(TOP_FLOW_DIR)/post_cts.tcl
TOP_INPUTS.grt = $(TOP_FLOW_DIR)/post_global_route.tcl
TOP_INPUTS.route =
TOP_INPUTS.finish = $(TOP_FLOW_DIR)/final_spef.tcl $(TOP_FLOW_DIR)/merge_part.py \
  $(TOP_FLOW_DIR)/pre_final.tcl $(TOP_FLOW_DIR)/swap_fresh.tcl $(CURDIR)/flow/scripts/vt_swap.tcl \
  $(CURDIR)/flow/scripts/extract.tcl \
  $(wildcard $(CURDIR)/build/qos_part/results/asap7/qos_part/base/6_final.gds)
TOP_PREVIOUS.floorplan = synth
TOP_PREVIOUS.place = floorplan
TOP_PREVIOUS.cts = place
TOP_PREVIOUS.grt = cts
TOP_PREVIOUS.route = grt
TOP_PREVIOUS.finish = route
TOP_REMOVE.synth = 1_*
TOP_REMOVE.floorplan = 2_* power_sources.toml bump_map.csv
TOP_REMOVE.place = 3_*
TOP_REMOVE.cts = 4_*
TOP_REMOVE.grt = 5_1_* route.guide
TOP_REMOVE.route = 5_2_* 5_3_* 5_route*
TOP_REMOVE.finish = 6_*

define top_stamp
	@sum=$$( ($(if $(2),cat $(TOP_STAMPS)/$(2).sha;) echo '$(TOP_DONT_USE)'; \
	  for file in $(TOP_INPUTS.$(1)); do echo "$${file#$(CURDIR)/}"; cat "$$file"; done) | sha256sum | cut -c1-64); \
	if [ "$$(cat $(TOP_STAMPS)/$(1).sha 2>/dev/null)" != "$$sum" ]; then \
	  echo "surat_qos $(1): inputs changed, its results are removed"; \
	  (cd $(TOP_RESULTS) 2>/dev/null && rm -f $(TOP_REMOVE.$(1))); \
	  echo $$sum > $(TOP_STAMPS)/$(1).sha; \
	fi

endef

top-inputs:
	@mkdir -p $(TOP_STAMPS)
	$(foreach stage,$(TOP_STAGES),$(call top_stamp,$(stage),$(TOP_PREVIOUS.$(stage))))

# STAGES
# ORFS's own targets go by file dates, and a checkout laid anew is newer than every result. Each
# stage therefore runs its steps by name when its result is missing, and top-inputs removes the
# results whose inputs changed in content.
top-synth: top-inputs
	test -f $(TOP_RESULTS)/1_synth.odb || $(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	tclsh flow/surat_qos/synth_count.tcl $(TOP_RESULTS)/1_2_yosys.v

top-floorplan: top-synth
	test -f $(TOP_RESULTS)/2_floorplan.odb || $(TOP_ORFS) do-floorplan

top-place: top-floorplan
	test -f $(TOP_RESULTS)/3_place.odb || $(TOP_ORFS) do-place
	@! grep -HE '$(TOP_LOG_FAULTS)' $(TOP_LOGS)/[123]_*.log
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/surat_qos/place_report.tcl

# Setup repair on the placed database, ahead of the tree, to see what sizing and buffering can
# recover. The flow itself repairs after the tree (post_cts.tcl).
top-place-repair: top-place
	$(TOP_ORFS) place_repair_timing
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/surat_qos/place_report.tcl REPORT_STAGE=3_6_place_repair_timing

top-cts: top-place
	test -f $(TOP_RESULTS)/4_cts.odb || $(TOP_ORFS) do-cts

# The display settings act only in a GUI run, which is offscreen here. Cells are drawn only
# when they span a few pixels, so the picture is taken large and scaled down.
top-picture:
	env QT_QPA_PLATFORM=offscreen $(TOP_ORFS) run OR_ARGS=-gui RUN_SCRIPT=$(CURDIR)/flow/surat_qos/picture.tcl
	mkdir -p doc/images
	magick $(TOP_WORK)/reports/asap7/surat_qos/base/surat_qos_3_place_full.png -resize 1100x -colors 64 \
	  doc/images/surat_qos_placed.png

top-picture-routed:
	env QT_QPA_PLATFORM=offscreen PICTURE_STAGE=6_final $(TOP_ORFS) run OR_ARGS=-gui \
	  RUN_SCRIPT=$(CURDIR)/flow/surat_qos/picture.tcl
	mkdir -p doc/images
	magick $(TOP_WORK)/reports/asap7/surat_qos/base/surat_qos_6_final_full.png -resize 900x -colors 48 \
	  doc/images/surat_qos_routed.png

# The bump map and signoff's power sources are read from the M9 straps of the built grid
# (post_pdn.tcl), so the floorplan must exist.
top-bumps:
	{ echo '# Written by make top-bumps (flow/surat_qos/bump_map.tcl) from the built grid.'; \
	  cat $(TOP_RESULTS)/power_sources.toml; } > flow/surat_qos/power_sources.toml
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
	    FLOW_HOME=$(FLOW_HOME) openroad -no_init -exit -threads $(TOP_THREADS) flow/surat_qos/part_views.tcl \
	    > $(TOP_VIEWS)/$$corner.log 2>&1 || { tail -20 $(TOP_VIEWS)/$$corner.log; exit 1; }; \
	done

# EARLY SIGN-OFF
TOP_EARLY_INPUT ?= $(TOP_RESULTS)/3_place.odb
top-early:
	signoff run signoff/surat_qos.toml -j $(TOP_THREADS) --early $(TOP_EARLY_INPUT) --out build/signoff-early/surat_qos

# PARTITION CLOCK BRANCHES
# Clock branches built of buffers from the root to each partition pin, tried in memory on the
# tree stage's database, which is only read.
BRANCH_ODB ?= $(TOP_RESULTS)/4_cts.odb
top-clock-branch:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/partition_clock_branch.tcl RUN_LOG_NAME_STEM=clock_branch \
	  BRANCH_ODB=$(BRANCH_ODB) BRANCH_REPORT=$(TOP_WORK)/reports/asap7/surat_qos/base/clock_branch.rpt

top-clean:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects

# ROUTING AND FINISH
.PHONY: top-grt top-route top-final top-gds top-views top-build top-signoff
top-grt: top-cts
	test -f $(TOP_RESULTS)/5_1_grt.odb || $(TOP_ORFS) do-5_1_grt

# The router's database is kept on its own, so that a build stopped after detailed routing
# starts again at the fill step.
top-route: top-grt
	test -f $(TOP_RESULTS)/5_2_route.odb || test -f $(TOP_RESULTS)/5_route.odb || $(TOP_ORFS) do-5_2_route
	test -f $(TOP_RESULTS)/5_route.odb || $(TOP_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

# The last setup misses are mended by threshold swaps before the final database is written.
top-final: top-route
	test -f $(TOP_RESULTS)/6_final.gds || $(TOP_ORFS) PRE_FINAL_REPORT_TCL=$(TOP_FLOW_DIR)/pre_final.tcl do-finish
	test -f $(TOP_RESULTS)/6_final.gds || $(MAKE) top-gds

# do-gds copies the merge to 6_final.gds before the partition is drawn in, so a failed
# merge_part.py removes that file, and top-final runs the step again.
PART_GDS = $(CURDIR)/build/qos_part/results/asap7/qos_part/base/6_final.gds
top-gds:
	$(TOP_ORFS) do-gds
	klayout -zz -r flow/surat_qos/merge_part.py -rd top_gds=$(TOP_RESULTS)/6_1_merged.gds \
	  -rd part_gds=$(PART_GDS) -rd out_gds=$(TOP_RESULTS)/6_final.gds || \
	  { rm -f $(TOP_RESULTS)/6_final.gds; exit 1; }

# FROM THE FINAL PARTITION
# The top reads the partition's hand-off views. A view is copied only when its content changed,
# so that ORFS, which goes by file dates, rebuilds nothing for an unchanged partition.
top-views: part-views
	mkdir -p $(TOP_VIEWS)
	for view in qos_part.lef qos_part_slow.lib qos_part_typ.lib qos_part_fast.lib; do \
	  cmp -s $(PART_VIEWS)/$$view $(TOP_VIEWS)/$$view || cp $(PART_VIEWS)/$$view $(TOP_VIEWS)/ || exit 1; \
	done

# Each step is its own make, started after the views are in place, since the stage stamps
# hash them. Sign-off reads its power sources from the committed file, which must match the
# grid just built.
top-build: top-views
	$(MAKE) top-synth
	$(MAKE) top-place
	@tail -n +2 flow/surat_qos/power_sources.toml | cmp -s - $(TOP_RESULTS)/power_sources.toml || \
	  { echo "surat_qos: the built grid's power sources differ from flow/surat_qos/power_sources.toml (make top-bumps)"; exit 1; }
	$(MAKE) top-cts
	$(MAKE) top-route
	$(MAKE) top-final

top-signoff: top-build
	signoff run signoff/surat_qos.toml -j $(TOP_THREADS) --out build/signoff/surat_qos

# TOP HAND-OFF VIEWS
# The same view script as the partition's, one corner per openroad run, with the partition's
# views of that corner inside.
TOP_HANDOFF = $(TOP_WORK)/handoff
.PHONY: top-handoff
top-handoff: top-build
	mkdir -p $(TOP_HANDOFF)
	for corner in slow typ fast; do \
	  env PART_DB=$(TOP_RESULTS)/6_final.odb PART_SDC=$(CURDIR)/flow/sdc/surat_qos.func.sdc VIEW_NAME=surat_qos \
	    VIEW_BLOCK_DIR=$(TOP_VIEWS) VIEW_CORNER=$$corner VIEW_DIR=$(TOP_HANDOFF) FLOW_HOME=$(FLOW_HOME) \
	    openroad -no_init -exit -threads $(TOP_THREADS) flow/surat_qos/part_views.tcl \
	    > $(TOP_HANDOFF)/$$corner.log 2>&1 || { tail -20 $(TOP_HANDOFF)/$$corner.log; exit 1; }; \
	done
	cp $(TOP_RESULTS)/6_final.gds $(TOP_HANDOFF)/surat_qos.gds
	cp $(TOP_RESULTS)/6_final.v $(TOP_HANDOFF)/surat_qos.v
	cp $(TOP_RESULTS)/6_final.spef $(TOP_HANDOFF)/surat_qos.spef
	cp $(TOP_RESULTS)/bump_map.csv $(TOP_HANDOFF)/
	cp flow/sdc/surat_qos.func.sdc flow/sdc/surat_qos.shift.sdc $(TOP_HANDOFF)/
