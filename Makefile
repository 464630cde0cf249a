SHELL := /bin/bash
THREADS ?= 8
export TMPDIR := /tmp

LEVELS := qos_part surat_qos

.PHONY: help ci bench mutants coverage model signoff

help:
	@echo "make ci        what CI runs: lock, design, bench, coverage and mutants of both levels, the partition"
	@echo "               through global placement, early sign-off and the floorplan check"
	@echo "make bench     lock, design and bench of both levels"
	@echo "make model     Murphi models of the share protocol and the tag pipeline"
	@echo "make check-noc-boundary   the partition's NoC pins meet flops alone"
	@echo "make rx-timing   setup and hold that the adapter RX pins ask of qos_rx, at synthesis level"
	@echo "make check-reset-paths   lrst_n and rrst_n reach only their synchronizers' first stages in func mode"
	@echo "make signoff   every level from RTL to GDS, then sign-off and our own checks"

# CI
# Function of both levels with coverage (sign-off's bar: 90% of lines and branches) and mutants,
# the NoC boundary check, the partition through global placement with its gates and early
# sign-off, and on the top's synthesized netlist the reset pins' endpoints and early sign-off.
.PHONY: ci-function ci-top-early
ci: ci-function check-noc-boundary part-ci ci-top-early

ci-function:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/ci-$$level || exit 1; \
	done

ci-top-early: part-gpl
	$(MAKE) top-part-views PART_DB=$(CURDIR)/build/qos_part/results/asap7/qos_part/base/3_3_place_gp.odb
	$(MAKE) top-synth
	$(MAKE) check-reset-paths PHYS_TOP_NETLIST=build/surat_qos/results/asap7/surat_qos/base/1_2_yosys.v
	$(MAKE) top-early TOP_EARLY_INPUT=build/surat_qos/results/asap7/surat_qos/base/1_2_yosys.v

# FUNCTION
bench:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(THREADS) --only lock,design,bench --out build/signoff/bench-$$level || exit 1; \
	done

mutants:
	signoff run signoff/surat_qos.toml -j $(THREADS) --only mutants --out build/signoff/mutants-surat_qos

coverage:
	signoff run signoff/surat_qos.toml -j $(THREADS) --only coverage --out build/signoff/coverage-surat_qos

model:
	bash model/murphi/run.sh
	bash model/murphi/check_broken.sh

# PARTITION BOUNDARY
# Every NoC pin of qos_part meets flops and nothing else in the elaborated RTL.
.PHONY: check-noc-boundary
check-noc-boundary:
	python3 scripts/noc_boundary.py --design designs/qos_part.json --out build/noc_boundary

# RX PINS
# qos_rx alone, mapped by abc and timed with an ideal clock. rx-timing-test runs it once on a
# broken copy, which must fail.
.PHONY: rx-timing rx-timing-test
rx-timing:
	bash scripts/rx_timing/run.sh rtl/qos_rx.v build/rx_timing

rx-timing-test:
	bash tests/cases/rx_timing/run.sh

# SIGN-OFF
# Our own checks on the final databases are simulations and timing runs of a few threads each,
# so four run side by side; the top's scan simulation alone takes one to two hours.
SIM_CHECKS  := check-scan check-bist check-reset-x check-throughput
PHYS_CHECKS := check-flat-timing check-slvt check-ir-sum check-outline

.PHONY: check-sim check-phys
check-sim: $(SIM_CHECKS)
check-phys: $(PHYS_CHECKS)

# Both levels to GDS with their sign-off runs, then our own checks. The partition's sign-off
# runs beside the top's build, and the checks that read only the final databases (simulations,
# SLVT share, outline) beside the top's sign-off; flat timing and the IR sum read both sign-off
# runs and come last. The side runs write build/logs/*.log, whose tails are shown at the end.
# Every step runs past a failure, and make fails if any failed.
SIGNOFF_LOGS := build/logs
signoff:
	@mkdir -p $(SIGNOFF_LOGS); status=0; \
	$(MAKE) part-views || exit 1; \
	$(MAKE) part-signoff > $(SIGNOFF_LOGS)/part-signoff.log 2>&1 & part=$$!; \
	$(MAKE) -k top-build || status=1; \
	$(MAKE) -k -j4 --output-sync=target check-sim check-slvt check-outline \
	  > $(SIGNOFF_LOGS)/checks.log 2>&1 & checks=$$!; \
	[ $$status -ne 0 ] || $(MAKE) top-signoff || status=1; \
	wait $$part || status=1; \
	$(MAKE) -k check-flat-timing check-ir-sum || status=1; \
	wait $$checks || status=1; \
	for log in part-signoff checks; do \
	  echo "== $(SIGNOFF_LOGS)/$$log.log (last 40 lines)"; tail -40 $(SIGNOFF_LOGS)/$$log.log; \
	done; \
	echo "make signoff: exit $$status"; exit $$status

-include flow/flow.mk
-include flow/surat_qos.mk
-include scripts/sim.mk
-include scripts/phys.mk
