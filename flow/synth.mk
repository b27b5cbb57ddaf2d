# Approved cell list and synthesis

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3
YOSYS ?= yosys

CELLS_DIR := $(BUILD)/cells
SYNTH_DIR := $(BUILD)/synth
DESIGN_TOP := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["top"])')
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MACRO_NAMES := $(shell $(PYTHON) -c 'import json; print(" ".join(m["name"] for m in json.load(open("design.json"))["macros"]))')
MACRO_COUNT := 14

# ABC's delay target covers logic alone: the 943 ps period less clock-to-output, setup,
# uncertainty and derate (about 175 ps) and about 70 ps kept for wires.
SYNTH_ABC_DELAY_PS := 700
SYNTH_SPEED_MODULES := wpe_plane_ingress

.PHONY: cells cells-selftest cells-check synth synth-fence-32 synth-fence-64 synth-fence-128

# approved list
$(CELLS_DIR)/approved.txt: flow/cells/build_cell_list.py design.json
	$(PYTHON) flow/cells/build_cell_list.py --platform $(PLATFORM_DIR) --macros $(MACRO_NAMES) --out $(CELLS_DIR)

cells: $(CELLS_DIR)/approved.txt

# The list check must reject a netlist that holds a banned cell.
cells-selftest: $(CELLS_DIR)/approved.txt
	$(PYTHON) flow/cells/make_banned_netlist.py --cells $(CELLS_DIR) --out $(CELLS_DIR)/selftest/banned.v
	@if $(PYTHON) flow/cells/check_cells.py $(CELLS_DIR)/selftest/banned.v --cells $(CELLS_DIR) > $(CELLS_DIR)/selftest/check.txt; then \
		cat $(CELLS_DIR)/selftest/check.txt; echo "cells-selftest: FAIL, the check passed a netlist with a banned cell"; exit 1; fi
	@cat $(CELLS_DIR)/selftest/check.txt
	@grep -q "^banned instances 1$$" $(CELLS_DIR)/selftest/check.txt || { echo "cells-selftest: FAIL, banned count not reported"; exit 1; }
	@echo "cells-selftest: PASS, the check rejected the banned cell"

# any netlist or database: make cells-check DESIGN_VIEW=build/pnr/4_place.odb
cells-check: $(CELLS_DIR)/approved.txt
	$(PYTHON) flow/cells/check_cells.py $(DESIGN_VIEW) --cells $(CELLS_DIR) --macros $(MACRO_COUNT)

# synthesis into one folder, then the per-unit table and the list check
define run_synth
	mkdir -p $(1)
	env SYNTH_TOP=$(DESIGN_TOP) SYNTH_OUT=$(1) SYNTH_FILES="$(2)" SYNTH_ABC_DELAY_PS=$(SYNTH_ABC_DELAY_PS) SYNTH_SPEED_MODULES="$(SYNTH_SPEED_MODULES)" \
		PLATFORM_DIR=$(PLATFORM_DIR) CELLS_DIR=$(CELLS_DIR) FLOW_HOME=$(FLOW_HOME) \
		/usr/bin/time -f "%e s elapsed, %M kB peak" -o $(1)/runtime.txt \
		$(YOSYS) -q -l $(1)/yosys.log -c flow/synth/synth.tcl > $(1)/yosys.out 2>&1 || { tail -20 $(1)/yosys.log; exit 1; }
	$(PYTHON) flow/synth/cells_per_unit.py $(1)/hierarchy_stat.json --top $(DESIGN_TOP) --macros $(CELLS_DIR)/macros.txt --out $(1)/cells_per_unit.txt
	set -o pipefail; $(PYTHON) flow/cells/check_cells.py $(1)/$(DESIGN_TOP).v --cells $(CELLS_DIR) --macros $(MACRO_COUNT) | tee $(1)/cells_check.txt
	@grep -h "Found and reported" $(1)/check.txt
	@cat $(1)/runtime.txt
endef

# Synthesis reruns only when the content of its inputs changes (see the stamp in flow/pnr.mk).
$(SYNTH_DIR)/synth.sha256: $(RTL_FILES) flow/synth/synth.tcl flow/synth/cells_per_unit.py $(CELLS_DIR)/approved.txt FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@$(YOSYS) -V >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_DIR)/$(DESIGN_TOP).v: $(SYNTH_DIR)/synth.sha256
	$(call run_synth,$(SYNTH_DIR),$(RTL_FILES))

synth: $(SYNTH_DIR)/$(DESIGN_TOP).v

# size trials: FENCE_ENTRIES changed in a copy of the package only
synth-fence-32 synth-fence-64 synth-fence-128: synth-fence-%: $(CELLS_DIR)/approved.txt
	mkdir -p $(SYNTH_DIR)/fence_$*
	sed -E 's/(FENCE_ENTRIES[^=]*=[[:space:]]*)[0-9]+/\1$*/' rtl/wpe_pkg.sv > $(SYNTH_DIR)/fence_$*/wpe_pkg.sv
	grep -Eq 'FENCE_ENTRIES[^=]*=[[:space:]]*$*\b' $(SYNTH_DIR)/fence_$*/wpe_pkg.sv
	$(call run_synth,$(SYNTH_DIR)/fence_$*,$(subst rtl/wpe_pkg.sv,$(SYNTH_DIR)/fence_$*/wpe_pkg.sv,$(RTL_FILES)))
