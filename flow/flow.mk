QOS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow

PART_CONFIG = $(QOS_ROOT)/flow/qos_part/config.mk
PART_WORK = $(QOS_ROOT)/build/qos_part
PART_RESULTS = $(PART_WORK)/results/asap7/qos_part/base
PART_LOGS = $(PART_WORK)/logs/asap7/qos_part/base
PART_REPORTS = $(PART_WORK)/reports/asap7/qos_part/base
PART_STAMPS = $(PART_WORK)/stamps

# ORFS
# Eight threads in every tool. The platform sets DONT_USE_CELLS itself, so our list goes on the
# command line: DFFHQx4 has no scan twin and must not appear.
PART_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
PART_ORFS = env TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PART_CONFIG) WORK_HOME=$(PART_WORK) FLOW_HOME=$(FLOW_HOME) \
	NUM_CORES=8 DONT_USE_CELLS='$(PART_DONT_USE)'
PART_LEFS = asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
	fakeram7_64x256.lef fakeregfile_128x64.lef
PART_OPENROAD = env TMPDIR=/tmp openroad -no_init -no_splash -threads 8 -exit

# STAGE INPUTS
# A stage runs again when the content of its inputs changes. Each stamp holds the hash of the
# files below, the previous stamp among them, so a change flows down to every later stage.
PART_RTL = $(addprefix $(QOS_ROOT)/,$(shell python3 -c \
	'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(QOS_ROOT)/designs/qos_part.json))
# The design file also lists the bench's runs, so synthesis takes only its RTL list.
PART_SYNTH_INPUTS = $(PART_RTL) $(PART_CONFIG) $(QOS_ROOT)/flow/sdc/qos_part.func.sdc
PART_FLOORPLAN_INPUTS = $(PART_STAMPS)/synth.sha $(PART_CONFIG) \
	$(QOS_ROOT)/flow/qos_part/floorplan.tcl $(QOS_ROOT)/flow/qos_part/tapcell.tcl \
	$(QOS_ROOT)/flow/qos_part/pdn.tcl $(QOS_ROOT)/flow/scripts/scan_swap.tcl
PART_GPL_INPUTS = $(PART_STAMPS)/floorplan.sha $(QOS_ROOT)/flow/qos_part/global_place.tcl \
	$(QOS_ROOT)/flow/scripts/scan_stitch.tcl
PART_PLACE_INPUTS = $(PART_STAMPS)/gpl.sha $(QOS_ROOT)/flow/qos_part/detail_place.tcl
PART_CTS_INPUTS = $(PART_STAMPS)/place.sha $(QOS_ROOT)/flow/qos_part/pre_cts.tcl \
	$(QOS_ROOT)/flow/qos_part/post_cts.tcl
PART_GRT_INPUTS = $(PART_STAMPS)/cts.sha $(QOS_ROOT)/flow/qos_part/global_route.tcl \
	$(QOS_ROOT)/flow/qos_part/post_global_route.tcl
PART_ROUTE_INPUTS = $(PART_STAMPS)/grt.sha
PART_ECO_INPUTS = $(PART_STAMPS)/route.sha $(QOS_ROOT)/flow/qos_part/eco.tcl
PART_FINISH_INPUTS = $(PART_STAMPS)/eco.sha $(QOS_ROOT)/flow/qos_part/final_report.tcl \
	$(QOS_ROOT)/flow/qos_part/pre_final.tcl $(QOS_ROOT)/flow/scripts/pre_final.tcl \
	$(QOS_ROOT)/flow/scripts/vt_swap.tcl $(QOS_ROOT)/flow/scripts/extract.tcl

# The tools' own words for a constraint that matches nothing, and any error.
PART_LOG_FAULTS = \[WARNING STA-[0-9]+\] (port|pin|net|instance|clock|cell|lib cell|library) .[^ ]*. not found|\[ERROR 

# In shift mode OpenSTA passes no clock through an ICG whose SE is held at 1, so the registers
# behind it show as unconstrained. Sign-off times them, and the gate skips that one check there.
PART_SHIFT_CHECKS = -no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks

# $(1) stage, $(2) inputs, $(3) ORFS targets, $(4) result, $(5) an optional command after ORFS. The
# command-line settings count too.
define part_stage
	@mkdir -p $(PART_STAMPS)
	@sum=$$( (echo '$(PART_DONT_USE)'; for file in $(2); do echo "$${file#$(QOS_ROOT)/}"; cat "$$file"; done) \
		| sha256sum | cut -c1-64); \
	if [ -f $(4) ] && [ "$$(cat $(PART_STAMPS)/$(1).sha 2>/dev/null)" = "$$sum" ]; then \
		echo "qos_part $(1): inputs unchanged, $(notdir $(4)) kept"; \
	else \
		rm -f $(PART_STAMPS)/$(1).sha && \
		$(PART_ORFS) $(3) && \
		$(if $(5),$(5) &&) \
		echo $$sum > $(PART_STAMPS)/$(1).sha; \
	fi
endef

# STAGES
.PHONY: part-synth part-floorplan part-gpl part-place part-cts part-grt part-route part-eco \
	part-finish part-views
part-synth:
	$(call part_stage,synth,$(PART_SYNTH_INPUTS),do-yosys-canonicalize do-yosys do-1_synth,$(PART_RESULTS)/1_synth.odb)
	env ODB=$(PART_RESULTS)/1_synth.odb $(PART_OPENROAD) $(QOS_ROOT)/flow/scripts/count_cells.tcl \
		| tee $(PART_REPORTS)/cell_count.txt

part-floorplan: part-synth
	$(call part_stage,floorplan,$(PART_FLOORPLAN_INPUTS),do-floorplan,$(PART_RESULTS)/2_floorplan.odb)

part-gpl: part-floorplan
	$(call part_stage,gpl,$(PART_GPL_INPUTS),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,$(PART_RESULTS)/3_3_place_gp.odb)
	$(PART_ORFS) run RUN_SCRIPT=$(QOS_ROOT)/flow/scripts/gate.tcl RUN_LOG_NAME_STEM=gate_func \
		GATE_ODB=$(PART_RESULTS)/3_3_place_gp.odb GATE_SDC=$(QOS_ROOT)/flow/sdc/qos_part.func.sdc GATE_CHECKS=
	$(PART_ORFS) run RUN_SCRIPT=$(QOS_ROOT)/flow/scripts/gate.tcl RUN_LOG_NAME_STEM=gate_shift \
		GATE_ODB=$(PART_RESULTS)/3_3_place_gp.odb GATE_SDC=$(QOS_ROOT)/flow/sdc/qos_part.shift.sdc \
		GATE_CHECKS='$(PART_SHIFT_CHECKS)'
	@grep -HE '$(PART_LOG_FAULTS)' $(PART_LOGS)/[123]_*.log $(PART_LOGS)/gate_*.log; test $$? -eq 1
	env ODB=$(PART_RESULTS)/3_3_place_gp.odb CONFIG=$(PART_CONFIG) STAGE=gpl \
		$(PART_OPENROAD) $(QOS_ROOT)/scripts/check_floorplan.tcl

part-place: part-gpl
	$(call part_stage,place,$(PART_PLACE_INPUTS),do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc,$(PART_RESULTS)/3_place.odb)

part-cts: part-place
	$(call part_stage,cts,$(PART_CTS_INPUTS),do-cts,$(PART_RESULTS)/4_cts.odb)

part-grt: part-cts
	$(call part_stage,grt,$(PART_GRT_INPUTS),do-5_1_grt,$(PART_RESULTS)/5_1_grt.odb)

# The ECO reads the router's database from its own copy and writes 5_2_route.odb, which the
# finishing steps take.
part-route: part-grt
	$(call part_stage,route,$(PART_ROUTE_INPUTS),do-5_2_route,$(PART_RESULTS)/5_2_drt.odb,\
		cp $(PART_RESULTS)/5_2_route.odb $(PART_RESULTS)/5_2_drt.odb)

part-eco: part-route
	$(call part_stage,eco,$(PART_ECO_INPUTS),run RUN_SCRIPT=$(QOS_ROOT)/flow/qos_part/eco.tcl \
		RUN_LOG_NAME_STEM=5_4_eco ECO_ODB=$(PART_RESULTS)/5_2_drt.odb,\
		$(PART_RESULTS)/5_2_route.odb)

# The last setup misses are mended by threshold swaps before the final database is written.
part-finish: part-eco
	$(call part_stage,finish,$(PART_FINISH_INPUTS),PRE_FINAL_REPORT_TCL=$(QOS_ROOT)/flow/qos_part/pre_final.tcl \
		do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds,$(PART_RESULTS)/6_final.gds)

# HAND-OFF VIEWS
# Liberty for each corner is written in an openroad session of its own with only that corner
# loaded, from the SDC without its driving cell. The other views are the flow's own files.
PART_VIEWS = $(PART_WORK)/views
PART_VIEWS_INPUTS = $(PART_STAMPS)/finish.sha $(QOS_ROOT)/flow/surat_qos/part_views.tcl \
	$(QOS_ROOT)/flow/sdc/qos_part.func.sdc
part-views: part-finish
	@mkdir -p $(PART_VIEWS)
	@sum=$$( (for file in $(PART_VIEWS_INPUTS); do echo "$${file#$(QOS_ROOT)/}"; cat "$$file"; done) \
		| sha256sum | cut -c1-64); \
	if [ -f $(PART_VIEWS)/qos_part.lef ] && [ "$$(cat $(PART_STAMPS)/views.sha 2>/dev/null)" = "$$sum" ]; then \
		echo "qos_part views: inputs unchanged, views kept"; \
	else \
		rm -f $(PART_STAMPS)/views.sha && \
		for corner in slow typ fast; do \
			env PART_DB=$(PART_RESULTS)/6_final.odb PART_SDC=$(QOS_ROOT)/flow/sdc/qos_part.func.sdc \
				VIEW_CORNER=$$corner VIEW_DIR=$(PART_VIEWS) FLOW_HOME=$(FLOW_HOME) \
				$(PART_OPENROAD) $(QOS_ROOT)/flow/surat_qos/part_views.tcl > $(PART_VIEWS)/$$corner.log 2>&1 \
				|| { tail -20 $(PART_VIEWS)/$$corner.log; exit 1; }; \
		done && \
		cp $(PART_RESULTS)/6_final.gds $(PART_VIEWS)/qos_part.gds && \
		cp $(PART_RESULTS)/6_final.v $(PART_VIEWS)/qos_part.v && \
		cp $(PART_RESULTS)/6_final.spef $(PART_VIEWS)/qos_part.spef && \
		cp $(QOS_ROOT)/flow/sdc/qos_part.func.sdc $(QOS_ROOT)/flow/sdc/qos_part.shift.sdc $(PART_VIEWS)/ && \
		echo $$sum > $(PART_STAMPS)/views.sha; \
	fi

# SIGN-OFF
.PHONY: part-signoff
part-signoff: part-finish
	cd $(QOS_ROOT) && signoff run signoff/qos_part.toml -j 8 --out build/signoff/qos_part

# CHECKS AND REPORTS
.PHONY: part-ci part-check part-check-test part-report part-report-tree part-picture part-early \
	part-wire-rc
part-ci: part-gpl part-check-test
	cd $(QOS_ROOT) && signoff run signoff/qos_part.toml -j 8 --early $(PART_RESULTS)/3_3_place_gp.odb \
		--out build/signoff-early/qos_part

part-check: part-place
	env ODB=$(PART_RESULTS)/3_place.odb CONFIG=$(PART_CONFIG) STAGE=place \
		$(PART_OPENROAD) $(QOS_ROOT)/scripts/check_floorplan.tcl

part-check-test: part-gpl
	env ODB=$(PART_RESULTS)/3_3_place_gp.odb CONFIG=$(PART_CONFIG) \
		$(QOS_ROOT)/tests/cases/floorplan/run.sh

part-report: part-place
	$(PART_ORFS) run RUN_SCRIPT=$(QOS_ROOT)/flow/scripts/report_placed.tcl RUN_LOG_NAME_STEM=report_placed \
		REPORT_ODB=$(PART_RESULTS)/3_place.odb REPORT_SDC=$(QOS_ROOT)/flow/sdc/qos_part.func.sdc \
		REPORT_DEF=$(PART_RESULTS)/3_place.def
	mkdir -p $(QOS_ROOT)/doc/images
	klayout -zz -r $(QOS_ROOT)/flow/scripts/layout_image.py -rd defin=$(PART_RESULTS)/3_place.def \
		-rd lefs="$(addprefix $(FLOW_HOME)/platforms/asap7/lef/,$(PART_LEFS))" \
		-rd out=$(QOS_ROOT)/doc/images/qos_part_placed.png -rd width=900

part-report-tree: part-cts
	$(PART_ORFS) run RUN_SCRIPT=$(QOS_ROOT)/flow/scripts/report_placed.tcl RUN_LOG_NAME_STEM=report_tree \
		REPORT_ODB=$(PART_RESULTS)/4_1_cts.odb REPORT_SDC=$(QOS_ROOT)/flow/sdc/qos_part.func.sdc \
		REPORT_DEF=$(PART_RESULTS)/4_1_cts.def REPORT_TREE=1

# The routed layout, drawn from the final DEF with its wires
part-picture: part-finish
	mkdir -p $(QOS_ROOT)/doc/images
	klayout -zz -r $(QOS_ROOT)/flow/scripts/layout_image.py -rd defin=$(PART_RESULTS)/6_final.def \
		-rd lefs="$(addprefix $(FLOW_HOME)/platforms/asap7/lef/,$(PART_LEFS))" \
		-rd out=$(QOS_ROOT)/doc/images/qos_part_routed.png -rd width=900 -rd routed=1

part-early: part-place
	cd $(QOS_ROOT) && signoff run signoff/qos_part.toml -j 8 --early $(PART_RESULTS)/3_place.odb \
		--out build/signoff-early/qos_part

# Placement and global-route estimates against extraction on the router's database, with the
# signal wire values that fit them. Figures go to the log, the per-net table to the reports.
part-wire-rc: part-route
	$(PART_ORFS) run RUN_SCRIPT=$(QOS_ROOT)/flow/scripts/wire_rc_fit.tcl RUN_LOG_NAME_STEM=wire_rc_fit \
		FIT_ODB=5_2_drt.odb FIT_SDC=5_1_grt.sdc
