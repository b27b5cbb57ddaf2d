# Fill, GDS and hand-off views of wpe, cell-list checks of every stage, and the sign-off run

KLAYOUT ?= klayout
PYTHON_EXE ?= python3
SHIFT_SDC ?= flow/constraints/wpe_shift.sdc

.PHONY: final final-sdc cells-all cells-synth signoff picture

final: $(PNR)/6_final.odb $(PNR)/6_final.gds $(PNR)/6_final.sdc $(PNR)/6_final_shift.sdc
final-sdc: $(PNR)/6_final.sdc $(PNR)/6_final_shift.sdc

# fill and views
# The final stage reads the database of the threshold-voltage swaps that follow the ECO and the
# repair stage. FINAL_FROM=6_close signs the database of the last repair on kept wires
# (flow/eco/close.tcl), FINAL_FROM=6_fix signs the repair stage's database without them, FINAL_FROM=6_eco
# the ECO's without either, and FINAL_FROM=6_route the routed database without the ECO, each as
# a run of its own.
FINAL_FROM ?= 6_vt

$(PNR)/6_final.sha256: flow/final/final.tcl $(PNR)/$(FINAL_FROM).sha256 FORCE
	$(stamp)

$(PNR)/6_final.odb: $(PNR)/6_final.sha256 | $(PNR)/$(FINAL_FROM).odb
	set -o pipefail; $(PNR_ENV) FINAL_FROM=$(FINAL_FROM) $(OPENROAD) -no_init -exit flow/final/final.tcl 2>&1 | tee $(PNR)/6_final.log

# written together with the database
$(PNR)/6_final.def $(PNR)/6_final.v $(PNR)/6_final_logic.v $(PNR)/6_final.json: $(PNR)/6_final.odb
	@test -f $@

# Hand-off constraints of each mode, with the port budgets tied to a register of the built tree
$(PNR)/6_final.sdc: $(PNR)/6_final.sha256 flow/final/handoff_sdc.tcl flow/common/corners.tcl $(SDC) | $(PNR)/6_final.odb
	set -o pipefail; $(PNR_ENV) SIGNOFF_MODE=func SDC_OUT=$@.tmp \
	  $(OPENROAD) -no_init -exit flow/final/handoff_sdc.tcl 2>&1 | tee $(PNR)/6_final_sdc.log
	mv $@.tmp $@

$(PNR)/6_final_shift.sdc: $(PNR)/6_final.sha256 flow/final/handoff_sdc.tcl flow/common/corners.tcl $(SHIFT_SDC) | $(PNR)/6_final.odb
	set -o pipefail; $(PNR_ENV) SDC=$(SHIFT_SDC) SDC_OUT=$@.tmp \
	  $(OPENROAD) -no_init -exit flow/final/handoff_sdc.tcl 2>&1 | tee $(PNR)/6_final_shift_sdc.log
	mv $@.tmp $@

# GDS
# KLayout finds the LEF files of a .lyt relative to the DEF's folder, so the technology file
# is written next to the DEF. KLayout streams a copy of the DEF in which end_stubs.py has
# folded the router's short end stubs into end extensions of the same length. The kit ships no layout for the SRAM macros, so they stay empty
# cells (GDS_ALLOW_EMPTY as in the kit's own flow, widened to the fakeregfile).
STREAM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
               $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
               $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
STREAM_GDS := $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
STREAM_ALLOW_EMPTY := fake.*

$(PNR)/6_final_gds.sha256: flow/final/check_gds.py flow/final/end_stubs.py $(FLOW_HOME)/util/def2stream.py $(PLATFORM_DIR)/KLayout/asap7.lyt \
                           $(STREAM_LEFS) $(STREAM_GDS) $(PNR)/6_final.sha256 FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@$(KLAYOUT) -v >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(PNR)/6_final.gds: $(PNR)/6_final_gds.sha256 $(PNR)/6_final.def $(PNR)/6_final.json
	$(PYTHON_EXE) flow/final/end_stubs.py $(PNR)/6_final.def $(PNR)/6_final_stream.def
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(PNR)/6_final.lyt --lef-files $(STREAM_LEFS) --reference-dir $(PNR)
	set -o pipefail; GDS_ALLOW_EMPTY='$(STREAM_ALLOW_EMPTY)' QT_QPA_PLATFORM=offscreen \
	  $(KLAYOUT) -zz -rd design_name=$(DESIGN_TOP) -rd in_def=$(PNR)/6_final_stream.def -rd in_files="$(STREAM_GDS)" \
	  -rd seal_file= -rd out_file=$(PNR)/6_final.tmp.gds -rd tech_file=$(PNR)/6_final.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(PNR)/6_final_gds.log
	set -o pipefail; $(PYTHON_EXE) flow/final/check_gds.py $(PNR)/6_final.tmp.gds --top $(DESIGN_TOP) --figures $(PNR)/6_final.json \
	  --allow-empty '$(STREAM_ALLOW_EMPTY)' --log $(PNR)/6_final_gds.log | tee $(PNR)/6_final_gds_check.txt
	mv $(PNR)/6_final.tmp.gds $@

# Approved-list check of every netlist, from synthesis to the final database. Each stage's
# netlist is written from its database, so that cells added by the flow are counted.
CELLCHECK_DIR := $(BUILD)/cellcheck
CELL_STAGES := 4_place 5_cts 6_route $(if $(filter 6_close 6_vt 6_fix,$(FINAL_FROM)),6_eco) $(if $(filter 6_close 6_vt,$(FINAL_FROM)),$(filter 6_fix,$(VT_FROM))) $(if $(filter 6_close,$(FINAL_FROM)),6_vt) $(filter-out 6_route,$(FINAL_FROM)) 6_final

$(CELLCHECK_DIR)/%.v: $(PNR)/%.odb flow/final/write_netlist.tcl
	@mkdir -p $(@D)
	STAGE_DB=$< NETLIST_OUT=$@.tmp $(OPENROAD) -no_init -exit flow/final/write_netlist.tcl > $(CELLCHECK_DIR)/$*_netlist.log 2>&1 \
	  || { tail -20 $(CELLCHECK_DIR)/$*_netlist.log; exit 1; }
	mv $@.tmp $@

define check_cells
	@mkdir -p $(CELLCHECK_DIR)
	set -o pipefail; $(PYTHON) flow/cells/check_cells.py $(1) --cells $(CELLS_DIR) --macros $(MACRO_COUNT) | tee $(CELLCHECK_DIR)/$(2).txt
endef

cells-synth: $(SYNTH_DIR)/$(DESIGN_TOP).v $(CELLS_DIR)/approved.txt
	$(call check_cells,$<,synth)

$(addprefix cells-,$(CELL_STAGES)): cells-%: $(CELLCHECK_DIR)/%.v $(CELLS_DIR)/approved.txt
	$(call check_cells,$<,$*)

.PHONY: $(addprefix cells-,$(CELL_STAGES))

# Every netlist is checked even after one fails, and the table shows them all.
SUBMAKE = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory

cells-all:
	@mkdir -p $(CELLCHECK_DIR)
	@rm -f $(CELLCHECK_DIR)/summary.txt
	@failed=0; \
	for netlist in synth $(CELL_STAGES); do \
	  rm -f $(CELLCHECK_DIR)/$$netlist.txt; \
	  if $(SUBMAKE) cells-$$netlist; then result=PASS; else result=FAIL; failed=1; fi; \
	  banned=$$(grep -s "^banned instances" $(CELLCHECK_DIR)/$$netlist.txt | sed 's/banned instances //'); \
	  share=$$(grep -s "^SLVT instances" $(CELLCHECK_DIR)/$$netlist.txt | sed 's/.*share \([0-9.]*%\).*/\1/'); \
	  echo "$$netlist $$result banned=$${banned:-none} slvt=$${share:-none}" >> $(CELLCHECK_DIR)/summary.txt; \
	done; \
	echo; echo "cell-list check"; column -t $(CELLCHECK_DIR)/summary.txt; \
	exit $$failed

# Sign-off: build every stage, then run every check even after one fails, and end with a table.
# A build that fails leaves the checks on the layout not run, and they count as failed.
SIGNOFF_DIR := $(BUILD)/signoff
SIGNOFF_LOGS := $(SIGNOFF_DIR)/logs
SIGNOFF_ROWS := $(SIGNOFF_DIR)/summary.rows
SIGNOFF_CORES ?= 10
# --record renews runs/signoff.csv, after a change that moves the main figures
SIGNOFF_ARGS ?=

define signoff_row
	@start=$$(date +%s); \
	if [ "$(3)" = layout ] && grep -q "^build FAIL" $(SIGNOFF_ROWS); then \
	  echo "$(1) FAIL 0 not run, the build failed" >> $(SIGNOFF_ROWS); \
	else \
	  set -o pipefail; $(2) 2>&1 | tee $(SIGNOFF_LOGS)/$(1).log; status=$$?; \
	  result=$$([ $$status -eq 0 ] && echo PASS || echo FAIL); \
	  echo "$(1) $$result $$(( ($$(date +%s) - start + 59) / 60 )) $(SIGNOFF_LOGS)/$(1).log" >> $(SIGNOFF_ROWS); \
	fi
endef

# The sign-off command and our own checks run side by side, on about 10 and 4 cores.
.PHONY: signoff-tool signoff-own

signoff-tool:
	$(call signoff_row,signoff-run,signoff run signoff/$(DESIGN_TOP).toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_DIR)/$(DESIGN_TOP) $(SIGNOFF_ARGS))

signoff-own:
	$(call signoff_row,cells-all,$(SUBMAKE) cells-all,layout)
	$(call signoff_row,xcheck,$(SUBMAKE) xcheck)
	$(call signoff_row,scan-sim,$(SUBMAKE) scan-sim,layout)
	$(call signoff_row,reports,$(SUBMAKE) reports,layout)

# An open verdict still has failing checks, though all of them are pending, so only
# SIGNOFF PASS makes the row pass.
signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_ROWS) $(SIGNOFF_DIR)/summary.txt
	$(call signoff_row,build,$(SUBMAKE) final)
	-@$(SUBMAKE) -j 2 signoff-tool signoff-own
	@verdict=$$(grep -sho "SIGNOFF [A-Z]*" $(SIGNOFF_LOGS)/signoff-run.log | tail -1); \
	if [ "$$verdict" != "SIGNOFF PASS" ]; then \
	  sed -i "s/^signoff-run PASS /signoff-run FAIL /" $(SIGNOFF_ROWS); \
	fi; \
	{ printf "%-12s %-6s %-8s %s\n" target result minutes "log or note"; \
	  while read -r target result minutes note; do printf "%-12s %-6s %-8s %s\n" $$target $$result $$minutes "$$note"; done < $(SIGNOFF_ROWS); \
	  echo "signoff verdict: $${verdict:-none}"; } | tee $(SIGNOFF_DIR)/summary.txt
	@! grep -q " FAIL " $(SIGNOFF_ROWS)

# Layout picture for runs/ (committed as runs/wpe_layout.png)
picture: $(PNR)/6_final.odb
	$(PNR_ENV) PICTURE=runs/wpe_layout.png $(OPENROAD) -no_init -exit flow/final/picture.tcl
