SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow

# NETLISTS AND MODELS
PART_NETLIST ?= build/qos_part/results/asap7/qos_part/base/6_final.v
TOP_NETLIST ?= build/surat_qos/results/asap7/surat_qos/base/6_final.v
PART_VIEW_LEF ?= build/surat_qos/views/qos_part.lef
RTL_ROOT ?= .
SIM_OUT ?= build/sim
# Each simulation step has an hour: the top's scan check took 39 minutes in Icarus, with its
# compile and the partition's own check (run 019), and the 24-tenant bench build over ten on a
# loaded machine.
SIM_TIMEOUT ?= 3600
SIM_THREADS ?= 2
# The scan simulation shifts every chain twice, around its capture pulse. The top's took 115
# minutes in Icarus, so it gets three hours.
SCAN_TIMEOUT ?= 10800
# Extra plusargs for the scan bench, set only by its bad-input cases.
SCAN_PLUSARGS ?=

SIM_PLATFORM = $(FLOW_HOME)/platforms/asap7
SIM_CELLS = $(SIM_OUT)/cells/asap7_cells.v
SIM_LEFS = $(addprefix $(SIM_PLATFORM)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_64x256.lef \
	fakeregfile_128x64.lef fakeram7_256x32.lef)
PART_MODELS = models/fakeram7_64x256.v models/fakeregfile_128x64.v
TOP_MODELS = $(PART_MODELS) models/fakeram7_256x32.v
TOP_RTL = $(addprefix $(RTL_ROOT)/,$(shell python3 -c \
	'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' designs/surat_qos.json))
SIM_OPENROAD = openroad -no_init -no_splash -threads $(SIM_THREADS) -exit

# A log passes when it holds the pass line and no line with FAIL or an error.
define sim_verdict
	@grep -q '^$(2) PASS' $(1) && ! grep -qE 'FAIL|ERROR|[Ee]rror' $(1) || { echo "$(2) FAIL: see $(1)"; exit 1; }
endef

.PHONY: check-scan check-scan-part check-scan-top check-bist check-bist-part check-bist-top \
	check-reset-x check-reset-x-rtl check-reset-x-part check-reset-x-top check-throughput \
	check-sim-tests

# CELL MODELS
# The platform's Verilog covers the RVT cells only. The LVT and SLVT names are made from it, with
# the shared primitives kept once. DFFASRHQNx1 is left out because Icarus cannot read its timing
# block, and the design never uses it.
$(SIM_CELLS): $(wildcard $(SIM_PLATFORM)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
	@mkdir -p $(@D)
	@test -n "$^" || { echo "no ASAP7 cell Verilog under $(SIM_PLATFORM)"; exit 1; }
	for vt in R L SL; do \
	  for file in $^; do \
	    awk -v vt=$$vt '/^primitive/ && vt != "R" {skip = 1} /^module DFFASRHQN/ {skip = 1} \
	      !skip {print} /^end(primitive|module)/ {skip = 0}' $$file | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g"; \
	  done; \
	done > $@.tmp && mv $@.tmp $@

# SCAN SHIFT
# Chain lengths and inversions are traced on the netlist that is simulated. The top's chains
# through a partition take the partition's own trace.
check-scan: check-scan-part check-scan-top

check-scan-part: $(SIM_CELLS)
	rm -rf $(SIM_OUT)/scan/part && mkdir -p $(SIM_OUT)/scan/part
	@echo "scan shift on $(PART_NETLIST)"
	env OUT=$(SIM_OUT)/scan/part NETLIST=$(PART_NETLIST) TOP=qos_part CHAINS=8 CLOCKS=lclk \
	  LEFS="$(SIM_LEFS)" PART_CHAINS= timeout $(SIM_TIMEOUT) $(SIM_OPENROAD) scripts/sim/scan_trace.tcl \
	  > $(SIM_OUT)/scan/part/trace.log 2>&1; status=$$?; grep -E '^(chain|FAIL|SCAN)' $(SIM_OUT)/scan/part/trace.log; exit $$status
	$(call sim_verdict,$(SIM_OUT)/scan/part/trace.log,SCAN TRACE)
	iverilog -g2012 -o $(SIM_OUT)/scan/part/sim -I $(SIM_OUT)/scan/part scripts/sim/scan_tb.v \
	  $(PART_NETLIST) $(SIM_CELLS) $(PART_MODELS)
	timeout $(SCAN_TIMEOUT) vvp -n $(SIM_OUT)/scan/part/sim +chains=$(SIM_OUT)/scan/part/chains.txt \
	  $(SCAN_PLUSARGS) | tee $(SIM_OUT)/scan/part/sim.log
	$(call sim_verdict,$(SIM_OUT)/scan/part/sim.log,SCAN)

check-scan-top: check-scan-part $(SIM_CELLS)
	rm -rf $(SIM_OUT)/scan/top && mkdir -p $(SIM_OUT)/scan/top
	@echo "scan shift on $(TOP_NETLIST) with $(PART_NETLIST)"
	env OUT=$(SIM_OUT)/scan/top NETLIST=$(TOP_NETLIST) TOP=surat_qos CHAINS=36 CLOCKS="lclk rclk" \
	  LEFS="$(SIM_LEFS) $(PART_VIEW_LEF)" PART_CHAINS=$(SIM_OUT)/scan/part/chains.txt \
	  timeout $(SIM_TIMEOUT) $(SIM_OPENROAD) scripts/sim/scan_trace.tcl \
	  > $(SIM_OUT)/scan/top/trace.log 2>&1; status=$$?; grep -E '^(chain|FAIL|SCAN)' $(SIM_OUT)/scan/top/trace.log; exit $$status
	$(call sim_verdict,$(SIM_OUT)/scan/top/trace.log,SCAN TRACE)
	iverilog -g2012 -o $(SIM_OUT)/scan/top/sim -I $(SIM_OUT)/scan/top scripts/sim/scan_tb.v \
	  $(TOP_NETLIST) $(PART_NETLIST) $(SIM_CELLS) $(TOP_MODELS)
	timeout $(SCAN_TIMEOUT) vvp -n $(SIM_OUT)/scan/top/sim +chains=$(SIM_OUT)/scan/top/chains.txt \
	  $(SCAN_PLUSARGS) | tee $(SIM_OUT)/scan/top/sim.log
	$(call sim_verdict,$(SIM_OUT)/scan/top/sim.log,SCAN)

# MEMORY BIST
# Each level runs once on the models as they are and once with a stuck-at-1 cell (bit 5 of
# word 37) in copies of some models, which must show in exactly the expected bist_fail bits.
BIST_FAULT = $(SIM_OUT)/bist/fault

$(BIST_FAULT)/%.v: models/%.v
	@mkdir -p $(@D)
	clock=$$(grep -qw wclk $< && echo wclk || echo clk); \
	sed '/^endmodule/,$$d' $< > $@.tmp && \
	printf '`ifdef QOS_BIST_FAULT\n  always @(negedge %s) begin\n    memory[37][5] <= 1'"'"'b1;\n  end\n`endif\n\nendmodule\n' \
	  $$clock >> $@.tmp && mv $@.tmp $@

# $(1) run, $(2) netlists, $(3) models, $(4) expected bist_fail in hex
define bist_run
	iverilog -g2012 -DQOS_BIST_FAULT -o $(SIM_OUT)/bist/$(1)/sim -I $(SIM_OUT)/bist/$(1) \
	  scripts/sim/bist_tb.v $(2) $(SIM_CELLS) $(3)
	timeout $(SIM_TIMEOUT) vvp -n $(SIM_OUT)/bist/$(1)/sim +fail=$(4) | tee $(SIM_OUT)/bist/$(1)/sim.log
	$(call sim_verdict,$(SIM_OUT)/bist/$(1)/sim.log,BIST)
endef

check-bist: check-bist-part check-bist-top

check-bist-part: $(SIM_CELLS) $(BIST_FAULT)/fakeram7_64x256.v $(BIST_FAULT)/fakeregfile_128x64.v
	rm -rf $(SIM_OUT)/bist/part-* && mkdir -p $(SIM_OUT)/bist/part-good $(SIM_OUT)/bist/part-bank $(SIM_OUT)/bist/part-regfile
	@echo "memory BIST on $(PART_NETLIST)"
	for run in good bank regfile; do \
	  tclsh scripts/sim/dut_ports.tcl $(PART_NETLIST) qos_part $(SIM_OUT)/bist/part-$$run/dut.vh \
	    "lclk lrst_n bist_start" "bist_done bist_fail" || exit 1; \
	done
	$(call bist_run,part-good,$(PART_NETLIST),$(PART_MODELS),0)
	$(call bist_run,part-bank,$(PART_NETLIST),$(BIST_FAULT)/fakeram7_64x256.v models/fakeregfile_128x64.v,1)
	$(call bist_run,part-regfile,$(PART_NETLIST),models/fakeram7_64x256.v $(BIST_FAULT)/fakeregfile_128x64.v,1)

check-bist-top: $(SIM_CELLS) $(BIST_FAULT)/fakeram7_64x256.v $(BIST_FAULT)/fakeram7_256x32.v
	rm -rf $(SIM_OUT)/bist/top-* && mkdir -p $(SIM_OUT)/bist/top-good $(SIM_OUT)/bist/top-bank $(SIM_OUT)/bist/top-stats
	@echo "memory BIST on $(TOP_NETLIST) with $(PART_NETLIST)"
	for run in good bank stats; do \
	  tclsh scripts/sim/dut_ports.tcl $(TOP_NETLIST) surat_qos $(SIM_OUT)/bist/top-$$run/dut.vh \
	    "lclk lrst_n rclk rrst_n bist_start" "bist_done bist_fail" || exit 1; \
	done
	$(call bist_run,top-good,$(TOP_NETLIST) $(PART_NETLIST),$(TOP_MODELS),00)
	$(call bist_run,top-bank,$(TOP_NETLIST) $(PART_NETLIST),$(BIST_FAULT)/fakeram7_64x256.v \
	  models/fakeregfile_128x64.v models/fakeram7_256x32.v,0f)
	$(call bist_run,top-stats,$(TOP_NETLIST) $(PART_NETLIST),$(PART_MODELS) $(BIST_FAULT)/fakeram7_256x32.v,10)

# FOUR-STATE RESET
# Control outputs are those that a neighbour acts on in every cycle: valids, readies, BIST done
# and fail. Data, IDs, responses and last are qualified by their valid, ring_out_data is unknown
# until the first word by the interface's definition, and scan_out carries only shifted data.
RESET_TOP_CONTROLS = $(foreach k,0 1 2 3,noc$(k)_ar_ready noc$(k)_r_valid ucie$(k)_tx_valid ucie$(k)_rx_ready) \
	ring_out_valid bist_done bist_fail
RESET_PART_CONTROLS = noc_ar_ready noc_r_valid ucie_tx_valid ucie_rx_ready reg_rsp_valid cfg_req_valid \
	brk_rpt_valid stat_valid bist_done bist_fail

# $(1) run, $(2) file with the top's ports, $(3) top, $(4) clocks and resets, $(5) controls, $(6) sources
define reset_run
	rm -rf $(SIM_OUT)/reset/$(1) && mkdir -p $(SIM_OUT)/reset/$(1)
	tclsh scripts/sim/dut_ports.tcl $(2) $(3) $(SIM_OUT)/reset/$(1)/dut.vh "$(4)" "$(5)"
	iverilog -g2012 -o $(SIM_OUT)/reset/$(1)/sim -I $(SIM_OUT)/reset/$(1) scripts/sim/reset_tb.v $(6)
	timeout $(SIM_TIMEOUT) vvp -n $(SIM_OUT)/reset/$(1)/sim | tee $(SIM_OUT)/reset/$(1)/sim.log
	$(call sim_verdict,$(SIM_OUT)/reset/$(1)/sim.log,RESET X)
endef

check-reset-x: check-reset-x-rtl check-reset-x-top

check-reset-x-rtl:
	$(call reset_run,rtl,$(RTL_ROOT)/rtl/surat_qos.v,surat_qos,lclk lrst_n rclk rrst_n,$(RESET_TOP_CONTROLS),\
	  $(TOP_RTL) $(TOP_MODELS) models/ICGx1_ASAP7_75t_R.v)

check-reset-x-part: $(SIM_CELLS)
	$(call reset_run,part,$(PART_NETLIST),qos_part,lclk lrst_n,$(RESET_PART_CONTROLS),\
	  $(PART_NETLIST) $(SIM_CELLS) $(PART_MODELS))

check-reset-x-top: $(SIM_CELLS)
	$(call reset_run,top,$(TOP_NETLIST),surat_qos,lclk lrst_n rclk rrst_n,$(RESET_TOP_CONTROLS),\
	  $(TOP_NETLIST) $(PART_NETLIST) $(SIM_CELLS) $(TOP_MODELS))

# THROUGHPUT AT 12 AND 24 TENANTS
# TENANTS is set in copies of the partition, the top and the bench's package, whose reference
# of the map must agree with the RTL. Nothing else in the bench changes and it overrides no
# parameter. The workload must reach 127 GB/s. BENCH_ROOT can point at another checkout.
BENCH_ROOT ?= .
THROUGHPUT_COUNTS ?= 12 24
THROUGHPUT_GOAL ?= 127

check-throughput:
	for count in $(THROUGHPUT_COUNTS); do \
	  run=$(SIM_OUT)/throughput/tenants-$$count; \
	  rm -rf $$run && mkdir -p $$run/rtl $$run/tb || exit 1; \
	  cp $(RTL_ROOT)/rtl/*.v $$run/rtl/ && cp $(BENCH_ROOT)/tb/*.sv $$run/tb/ || exit 1; \
	  sed -i -E "s/^(  localparam int TENANTS = )[0-9]+;/\1$$count;/" $$run/tb/surat_qos_tb_pkg.sv; \
	  sed -i -E "s/^(  parameter TENANTS = )[0-9]+/\1$$count/" $$run/rtl/qos_part.v; \
	  sed -i -E "s/^(  localparam TENANTS = )[0-9]+;/\1$$count;/" $$run/rtl/surat_qos.v; \
	  grep -qE "^  parameter TENANTS = $$count\$$" $$run/rtl/qos_part.v && \
	    grep -qE "^  localparam TENANTS = $$count;" $$run/rtl/surat_qos.v && \
	    grep -qE "^  localparam int TENANTS = $$count;" $$run/tb/surat_qos_tb_pkg.sv || \
	    { echo "THROUGHPUT FAIL: TENANTS not found where expected in the RTL or the bench"; exit 1; }; \
	  files=$$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	    print(*[f.replace("rtl/", sys.argv[2] + "/rtl/", 1) for f in d["files"]], *[sys.argv[2] + "/" + f for f in d["bench"]["files"]])' \
	    designs/surat_qos.json $$run) || exit 1; \
	  timeout $(SIM_TIMEOUT) verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -j $(SIM_THREADS) --top-module surat_qos_tb \
	    -I$$run/tb --Mdir $$run/obj -o bench $(TOP_MODELS) models/ICGx1_ASAP7_75t_R.v $$files \
	    > $$run/build.log 2>&1 || { tail -20 $$run/build.log; echo "THROUGHPUT FAIL: bench build at $$count tenants"; exit 1; }; \
	  timeout $(SIM_TIMEOUT) $$run/obj/bench +test=workload +period_ns=1 > $$run/workload.log 2>&1; \
	  status=$$?; \
	  figure=$$(sed -n 's/^FIGURE read_gbps \([0-9.]*\)$$/\1/p' $$run/workload.log); \
	  last=$$(grep -v '^- ' $$run/workload.log | tail -n 1); \
	  echo "TENANTS $$count: read_gbps $${figure:-missing}, exit $$status, last bench line: $$last"; \
	  test $$status -eq 0 && test "$$last" = "BENCH PASS" && test -n "$$figure" && \
	    ! grep -qE 'BENCH FAIL|%Error|Assertion failed' $$run/workload.log && \
	    python3 -c 'import sys; sys.exit(float(sys.argv[1]) < float(sys.argv[2]))' $$figure $(THROUGHPUT_GOAL) || \
	    { echo "THROUGHPUT FAIL at $$count tenants: see $$run/workload.log"; exit 1; }; \
	done
	@echo "THROUGHPUT PASS: read_gbps at least $(THROUGHPUT_GOAL) at $(THROUGHPUT_COUNTS) tenants"

# BAD INPUTS
# Each simulation check on a broken input of its own, which must fail it.
check-sim-tests:
	@faults=0; \
	for check in scan bist reset_x throughput; do \
	  env PART_NETLIST=$(PART_NETLIST) bash tests/cases/$$check/run.sh || faults=$$((faults + 1)); \
	done; \
	[ $$faults -eq 0 ]
