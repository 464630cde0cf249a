# PHYSICAL CHECKS
PHYS_THREADS ?= 2
PHYS_OUT ?= build/phys
PHYS_TIMEOUT ?= 900

PHYS_PART_DIR ?= build/qos_part/results/asap7/qos_part/base
PHYS_TOP_DIR ?= build/surat_qos/results/asap7/surat_qos/base
PHYS_PART_ODB ?= $(PHYS_PART_DIR)/6_final.odb
PHYS_TOP_ODB ?= $(PHYS_TOP_DIR)/6_final.odb
PHYS_PART_NETLIST ?= $(PHYS_PART_DIR)/6_final.v
PHYS_TOP_NETLIST ?= $(PHYS_TOP_DIR)/6_final.v
# One SPEF a level and corner, as the flows write them.
PHYS_PART_SPEF_SS ?= $(PHYS_PART_DIR)/6_final_slow.spef
PHYS_PART_SPEF_FF ?= $(PHYS_PART_DIR)/6_final_fast.spef
PHYS_TOP_SPEF_SS ?= $(PHYS_TOP_DIR)/6_final_slow.spef
PHYS_TOP_SPEF_FF ?= $(PHYS_TOP_DIR)/6_final_fast.spef
# Ideal only for a rehearsal on a level that has no clock tree yet.
PHYS_CLOCKS ?= propagated

PHYS_OPENROAD = timeout $(PHYS_TIMEOUT) openroad -no_init -no_splash -threads $(PHYS_THREADS) -exit
PHYS_STA = timeout $(PHYS_TIMEOUT) sta -no_init -no_splash -threads $(PHYS_THREADS) -exit

.PHONY: check-phys check-flat-timing check-slvt check-outline check-phys-tests

check-phys: check-flat-timing check-slvt check-outline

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
	    REPORT_DIR=$(PHYS_OUT)/flat_timing \
	    $(PHYS_STA) scripts/phys/flat_timing.tcl > $$log 2>&1; \
	  status=$$?; \
	  grep -E '^(FAIL|flat timing)|WNS' $$log; \
	  echo "flat timing $$corner $$mode: exit $$status after $$(( $$(date +%s) - start )) s, log $$log"; \
	  [ $$status -eq 0 ] || faults=$$((faults + 1)); \
	done; \
	[ $$faults -eq 0 ]

# SLVT SHARE
check-slvt:
	@mkdir -p $(PHYS_OUT)
	env PART_ODB=$(PHYS_PART_ODB) TOP_ODB=$(PHYS_TOP_ODB) \
	  $(PHYS_OPENROAD) scripts/phys/slvt.tcl > $(PHYS_OUT)/slvt.log 2>&1; \
	status=$$?; grep -E '^(FAIL|slvt)' $(PHYS_OUT)/slvt.log; exit $$status

# OUTLINE AND UTILIZATION
check-outline:
	@mkdir -p $(PHYS_OUT)
	env PART_ODB=$(PHYS_PART_ODB) TOP_ODB=$(PHYS_TOP_ODB) \
	  $(PHYS_OPENROAD) scripts/phys/outline.tcl > $(PHYS_OUT)/outline.log 2>&1; \
	status=$$?; grep -E '^(FAIL|outline)' $(PHYS_OUT)/outline.log; exit $$status

# BAD INPUTS
check-phys-tests:
	for check in flat_timing slvt outline; do \
	  env PHYS_PART_ODB=$(PHYS_PART_ODB) PHYS_TOP_ODB=$(PHYS_TOP_ODB) \
	    PHYS_PART_NETLIST=$(PHYS_PART_NETLIST) PHYS_TOP_NETLIST=$(PHYS_TOP_NETLIST) \
	    PHYS_PART_SPEF=$(PHYS_PART_SPEF_SS) PHYS_TOP_SPEF=$(PHYS_TOP_SPEF_SS) PHYS_CLOCKS=$(PHYS_CLOCKS) \
	    bash tests/cases/$$check/run.sh || exit 1; \
	done
