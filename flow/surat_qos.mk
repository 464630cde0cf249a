# TOP LEVEL: surat_qos through OpenROAD-flow-scripts
TOP_THREADS ?= 6
TOP_WORK    ?= $(CURDIR)/build/surat_qos
TOP_CONFIG  := $(CURDIR)/flow/surat_qos/config.mk
TOP_RESULTS  = $(TOP_WORK)/results/asap7/surat_qos/base

# DFFHQx4 has no scan twin, so it is barred here; the platform would overwrite the setting in
# config.mk.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_ORFS = env OMP_NUM_THREADS=$(TOP_THREADS) TMPDIR=/tmp \
  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_THREADS) \
  DONT_USE_CELLS='$(TOP_DONT_USE)'

.PHONY: top-synth top-floorplan top-place top-cts top-picture top-bumps top-part-views top-early top-clean

top-synth:
	$(TOP_ORFS) synth
	tclsh flow/surat_qos/synth_count.tcl $(TOP_RESULTS)/1_2_yosys.v

top-floorplan:
	$(TOP_ORFS) floorplan

top-place:
	$(TOP_ORFS) place
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/surat_qos/place_report.tcl

top-cts:
	$(TOP_ORFS) cts

top-picture: top-place
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/surat_qos/picture.tcl

# The bump map and signoff's power sources are read from the M9 straps of the built grid.
top-bumps: top-floorplan
	cp $(TOP_RESULTS)/power_sources.toml flow/surat_qos/power_sources.toml
	@echo "bump map: $(TOP_RESULTS)/bump_map.csv"

# PARTITION VIEWS
# One openroad session per corner, each with that corner's Liberty alone, from the
# partition's database.
PART_DB ?= $(CURDIR)/build/qos_part/results/asap7/qos_part/base/6_final.odb
PART_SDC ?= $(CURDIR)/flow/sdc/qos_part.func.sdc
top-part-views:
	mkdir -p build/surat_qos/views
	for corner in slow fast; do \
	  env PART_DB=$(PART_DB) PART_SDC=$(PART_SDC) VIEW_CORNER=$$corner VIEW_DIR=$(CURDIR)/build/surat_qos/views \
	    openroad -no_init -exit -threads $(TOP_THREADS) flow/surat_qos/part_views.tcl \
	    > build/surat_qos/views/$$corner.log 2>&1 || { tail -20 build/surat_qos/views/$$corner.log; exit 1; }; \
	done

# EARLY SIGN-OFF
TOP_EARLY_INPUT ?= $(TOP_RESULTS)/3_place.odb
top-early:
	signoff run signoff/surat_qos.toml --early $(TOP_EARLY_INPUT) --out build/signoff-early/surat_qos

top-clean:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects
