# PHYSICAL CHECKS
# The scripts read the platform from the environment, which need not name it (flow.mk sets it).
export FLOW_HOME
PHYS_THREADS ?= 2
PHYS_OUT ?= build/phys
PHYS_TIMEOUT ?= 900

# Databases as the flows leave them, which are also what sign-off reads.
PHYS_PART_ODB ?= build/qos_part/results/asap7/qos_part/base/6_final.odb
PHYS_TOP_ODB ?= build/surat_qos/results/asap7/surat_qos/base/6_final.odb

# Netlists, parasitics and reports as each level's sign-off run leaves them.
PHYS_PART_SIGNOFF ?= build/signoff/qos_part
PHYS_TOP_SIGNOFF ?= build/signoff/surat_qos
PHYS_PART_NETLIST ?= $(PHYS_PART_SIGNOFF)/layout/final.v
PHYS_TOP_NETLIST ?= $(PHYS_TOP_SIGNOFF)/layout/final.v
PHYS_PART_SPEF_SS ?= $(PHYS_PART_SIGNOFF)/parasitics/SS.spef
PHYS_PART_SPEF_FF ?= $(PHYS_PART_SIGNOFF)/parasitics/FF.spef
PHYS_TOP_SPEF_SS ?= $(PHYS_TOP_SIGNOFF)/parasitics/SS.spef
PHYS_TOP_SPEF_FF ?= $(PHYS_TOP_SIGNOFF)/parasitics/FF.spef
PHYS_PART_REPORT ?= $(PHYS_PART_SIGNOFF)/report.json
PHYS_TOP_REPORT ?= $(PHYS_TOP_SIGNOFF)/report.json

# Ideal only for a rehearsal on a level that has no clock tree yet.
PHYS_CLOCKS ?= propagated

PHYS_OPENROAD = timeout $(PHYS_TIMEOUT) openroad -no_init -no_splash -threads $(PHYS_THREADS) -exit
PHYS_STA = timeout $(PHYS_TIMEOUT) sta -no_init -no_splash -threads $(PHYS_THREADS) -exit
PHYS_TCLSH = timeout $(PHYS_TIMEOUT) tclsh

.PHONY: check-flat-timing check-slvt check-outline check-ir-sum check-reset-paths check-phys-tests

# FLAT TIMING
# Every corner and mode runs, and the target fails if any of them does.
check-flat-timing:
	@mkdir -p $(PHYS_OUT)/flat_timing
	@faults=0; \
	for run in SS:func SS:shift FF:func FF:shift; do \
	  corner=$${run%:*}; mode=$${run#*:}; \
	  case $$corner in SS) part=$(PHYS_PART_SPEF_SS); top=$(PHYS_TOP_SPEF_SS);; \
	                   FF) part=$(PHYS_PART_SPEF_FF); top=$(PHYS_TOP_SPEF_FF);; esac; \
	  log=$(PHYS_OUT)/flat_timing/$$corner.$$mode.log; \
	  start=$$(date +%s); \
	  env CORNER=$$corner MODE=$$mode CLOCKS=$(PHYS_CLOCKS) \
	    TOP_NETLIST=$(PHYS_TOP_NETLIST) PART_NETLIST=$(PHYS_PART_NETLIST) \
	    TOP_SPEF=$$top PART_SPEF=$$part SDC=flow/sdc/surat_qos.$$mode.sdc \
	    PART_SDC=flow/sdc/qos_part.$$mode.sdc PART_REPORT=$(PHYS_PART_REPORT) \
	    REPORT_DIR=$(PHYS_OUT)/flat_timing \
	    $(PHYS_STA) scripts/phys/flat_timing.tcl > $$log 2>&1; \
	  status=$$?; \
	  grep -E '^(FAIL|flat timing|note)|WNS|inside' $$log; \
	  echo "flat timing $$corner $$mode: exit $$status after $$(( $$(date +%s) - start )) s, log $$log"; \
	  [ $$status -eq 0 ] || faults=$$((faults + 1)); \
	done; \
	[ $$faults -eq 0 ]

# $(1) check, whose script reads both levels' final databases and prints lines that begin with its name
define database_check
	@mkdir -p $(PHYS_OUT)
	@env PART_ODB=$(PHYS_PART_ODB) TOP_ODB=$(PHYS_TOP_ODB) \
	  $(PHYS_OPENROAD) scripts/phys/$(1).tcl > $(PHYS_OUT)/$(1).log 2>&1; \
	status=$$?; grep -E '^(FAIL|$(1))' $(PHYS_OUT)/$(1).log; \
	echo "check-$(1): exit $$status, log $(PHYS_OUT)/$(1).log"; exit $$status
endef

# SLVT SHARE
check-slvt:
	$(call database_check,slvt)

# OUTLINE AND UTILIZATION
check-outline:
	$(call database_check,outline)

# STATIC IR DROP OF BOTH LEVELS
check-ir-sum:
	@mkdir -p $(PHYS_OUT)
	@env PART_REPORT=$(PHYS_PART_REPORT) TOP_REPORT=$(PHYS_TOP_REPORT) \
	  PART_LIMITS=signoff/qos_part.limits.toml TOP_LIMITS=signoff/surat_qos.limits.toml \
	  $(PHYS_TCLSH) scripts/phys/ir_sum.tcl > $(PHYS_OUT)/ir_sum.log 2>&1; \
	status=$$?; cat $(PHYS_OUT)/ir_sum.log; \
	echo "check-ir-sum: exit $$status, log $(PHYS_OUT)/ir_sum.log"; exit $$status

# RESET PIN ENDPOINTS
# The top's netlist with the partition's slow view, one sta run a mode. func fails when a reset
# pin reaches anything but its synchronizer's first stage, and shift lists what the test bypass
# adds. A run passes only on exit 0 with its closing line.
PHYS_PART_SLOW_LIB ?= build/surat_qos/views/qos_part_slow.lib

check-reset-paths:
	@mkdir -p $(PHYS_OUT)/reset_paths
	@faults=0; \
	for mode in func shift; do \
	  log=$(PHYS_OUT)/reset_paths/$$mode.log; \
	  start=$$(date +%s); \
	  env MODE=$$mode NETLIST=$(PHYS_TOP_NETLIST) PART_LIB=$(PHYS_PART_SLOW_LIB) \
	    SDC=flow/sdc/surat_qos.$$mode.sdc \
	    $(PHYS_STA) scripts/phys/reset_paths.tcl > $$log 2>&1; \
	  status=$$?; \
	  grep -E '^(FAIL|reset paths)' $$log; \
	  echo "check-reset-paths $$mode: exit $$status after $$(( $$(date +%s) - start )) s, log $$log"; \
	  [ $$status -eq 0 ] && grep -q "^reset paths $$mode: done" $$log || faults=$$((faults + 1)); \
	done; \
	[ $$faults -eq 0 ]

# BAD INPUTS
check-phys-tests:
	@faults=0; \
	for check in flat_timing slvt outline ir_sum reset_paths; do \
	  env PHYS_PART_ODB=$(PHYS_PART_ODB) PHYS_TOP_ODB=$(PHYS_TOP_ODB) \
	    PHYS_PART_NETLIST=$(PHYS_PART_NETLIST) PHYS_TOP_NETLIST=$(PHYS_TOP_NETLIST) \
	    PHYS_PART_SPEF=$(PHYS_PART_SPEF_SS) PHYS_TOP_SPEF=$(PHYS_TOP_SPEF_SS) \
	    PHYS_PART_REPORT=$(PHYS_PART_REPORT) PHYS_TOP_REPORT=$(PHYS_TOP_REPORT) PHYS_CLOCKS=$(PHYS_CLOCKS) \
	    PHYS_PART_SLOW_LIB=$(PHYS_PART_SLOW_LIB) \
	    bash tests/cases/$$check/run.sh || faults=$$((faults + 1)); \
	done; \
	[ $$faults -eq 0 ]
