# Scan shift simulation of a gate netlist, and its failing case

SCAN_DIR := $(BUILD)/scan_sim
SCAN_THREADS ?= 4
SCAN_MARGIN ?= 1000
SCAN_SEED ?= 1
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
PYTHON ?= python3

# NETLIST from the command line names the netlist. The placement fragment gives NETLIST a
# default of its own (its input), so the default here is kept apart from it.
SCAN_NETLIST ?= $(if $(filter command line environment,$(origin NETLIST)),$(NETLIST),$(BUILD)/pnr/6_final.v)

# A database is written out as a netlist first.
ifeq ($(suffix $(SCAN_NETLIST)),.odb)
SCAN_VERILOG = $(SCAN_DIR)/database_netlist.v
else
SCAN_VERILOG = $(SCAN_NETLIST)
endif

SCAN_LIBERTY = $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_TT_*.lib*))
SCAN_LEF = $(sort $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_*.lef))
SCAN_CELLS = $(SCAN_DIR)/cells/cells.v
SCAN_MODELS = $(SCAN_CELLS) tb/wpe_icg_model.v $(sort $(wildcard macros/*.v))

.PHONY: scan-sim scan-sim-fail scan-sim-icarus scan-cells scan-trace

# Cell behaviour from the kit's Liberty. Cells that read_liberty cannot model (the clock gates)
# are left out here and come from their own models.
scan-cells:
	@test -n "$(SCAN_LIBERTY)" || { echo "scan: no Liberty under $(PLATFORM_DIR)/lib/NLDM"; exit 1; }
	mkdir -p $(SCAN_DIR)/cells
	@echo "scan: cell models from $(words $(SCAN_LIBERTY)) Liberty files"
	@yosys -q -l $(SCAN_DIR)/cells/yosys.log \
		-p "$(foreach lib,$(SCAN_LIBERTY),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $(SCAN_CELLS)"

scan-trace: scan-cells
	@test -f $(SCAN_NETLIST) || { echo "scan: missing netlist $(SCAN_NETLIST)"; exit 1; }
ifeq ($(suffix $(SCAN_NETLIST)),.odb)
	SCAN_DB=$(SCAN_NETLIST) SCAN_VERILOG=$(SCAN_VERILOG) openroad -no_init -exit tb/scan/write_netlist.tcl \
		> $(SCAN_DIR)/database_netlist.log 2>&1 || { tail -5 $(SCAN_DIR)/database_netlist.log; exit 1; }
endif
	@echo "scan: tracing $(SCAN_VERILOG)"
	@set -o pipefail; $(PYTHON) tb/scan/trace_chains.py --netlist $(SCAN_VERILOG) --models $(SCAN_MODELS) \
		--lef $(SCAN_LEF) --out $(SCAN_DIR)/trace | tee $(SCAN_DIR)/trace.log

# simulation build of the netlist copy in $(1), against the chains traced in $(2)
define scan_build
	verilator --binary --timing -j $(SCAN_THREADS) --build-jobs $(SCAN_THREADS) -Wno-fatal -Wno-lint -Wno-style \
		--x-assign unique --x-initial unique --top-module scan_tb -I$(2) \
		$(SCAN_MODELS) $(1)/physical_cells.v $(1)/netlist.v tb/scan/scan_tb.sv \
		-Mdir $(1)/obj -o scan_tb -CFLAGS -O1 > $(1)/build.log 2>&1 \
		|| { grep -m 20 '%Error' $(1)/build.log; exit 1; }
endef

scan_run = $(1)/obj/scan_tb +margin=$(SCAN_MARGIN) +seed=$(SCAN_SEED) +verilator+rand+reset+2 +verilator+seed+$(SCAN_SEED)

scan-sim: scan-trace
	@start=$$(date +%s); \
	$(call scan_build,$(SCAN_DIR)/trace,$(SCAN_DIR)/trace); \
	echo "scan: simulation built in $$(( $$(date +%s) - start )) s"
	@set -o pipefail; $(call scan_run,$(SCAN_DIR)/trace) 2>&1 | grep -v '^- ' | tee $(SCAN_DIR)/sim.log
	@tail -1 $(SCAN_DIR)/sim.log | grep -q '^SCAN SHIFT PASS$$'

# Two SI pins on chains 1 and 2 swapped: the trace must find the break, and the simulation,
# which still expects the chains of the good netlist, must see wrong bits.
scan-sim-fail: scan-trace
	rm -rf $(SCAN_DIR)/fail
	mkdir -p $(SCAN_DIR)/fail
	$(PYTHON) tb/scan/spoil_netlist.py $(SCAN_VERILOG) $(SCAN_DIR)/trace/chains.json $(SCAN_DIR)/fail/spoiled.v
	@if $(PYTHON) tb/scan/trace_chains.py --netlist $(SCAN_DIR)/fail/spoiled.v --models $(SCAN_MODELS) \
		--lef $(SCAN_LEF) --out $(SCAN_DIR)/fail > $(SCAN_DIR)/fail/trace.log 2>&1; then \
		echo "scan-sim-fail: the trace passed a spoiled netlist"; exit 1; \
	fi
	grep '^fault' $(SCAN_DIR)/fail/trace.log
	@$(call scan_build,$(SCAN_DIR)/fail,$(SCAN_DIR)/trace)
	@if $(call scan_run,$(SCAN_DIR)/fail) > $(SCAN_DIR)/fail/sim.log 2>&1; then \
		echo "scan-sim-fail: the simulation passed a spoiled netlist"; exit 1; \
	fi
	grep -m 3 '^wrong bit' $(SCAN_DIR)/fail/sim.log
	grep '^chain\|^SCAN SHIFT FAIL' $(SCAN_DIR)/fail/sim.log
	@echo "scan-sim-fail: the spoiled netlist was rejected as expected"

# The same shift in Icarus, four-state, so that an unknown on scan_out counts as a fault. On the
# placed design (30,448 flops, margin 50) it took 13 minutes, so it stays out of the default runs.
SCAN_ICARUS_MARGIN ?= 50

scan-sim-icarus: scan-trace
	iverilog -g2012 -s scan_tb -I$(SCAN_DIR)/trace -o $(SCAN_DIR)/trace/scan_tb.vvp \
		$(SCAN_MODELS) $(SCAN_DIR)/trace/physical_cells.v $(SCAN_DIR)/trace/netlist.v tb/scan/scan_tb.sv \
		> $(SCAN_DIR)/icarus_build.log 2>&1 || { grep -v -i warning $(SCAN_DIR)/icarus_build.log | head -20; exit 1; }
	@set -o pipefail; vvp -n $(SCAN_DIR)/trace/scan_tb.vvp +margin=$(SCAN_ICARUS_MARGIN) +seed=$(SCAN_SEED) \
		2>&1 | tee $(SCAN_DIR)/icarus.log
	@grep -q '^SCAN SHIFT PASS$$' $(SCAN_DIR)/icarus.log && ! grep -q 'SCAN SHIFT FAIL' $(SCAN_DIR)/icarus.log
