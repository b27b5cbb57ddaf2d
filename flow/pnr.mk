# Floorplan, power grid and placement of wpe on ASAP7

PNR ?= $(BUILD)/pnr
NETLIST ?= $(BUILD)/synth/wpe.v
SDC ?= flow/constraints/wpe.sdc
DONT_USE_FILE ?= $(BUILD)/cells/dont_use.txt
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
OPENROAD ?= openroad

PNR_ENV = PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(NETLIST) SDC=$(SDC) DONT_USE_FILE=$(DONT_USE_FILE) \
          PIN_ORDER=flow/pins/wpe.pins PNR_DIR=$(PNR) THREADS=$(THREADS) QT_QPA_PLATFORM=offscreen

.PHONY: floorplan pdn place cts route eco-clock eco fix vt close tree-picture congestion ir-estimate checks checks-fail route-fail mend-fail signoff-early pin-order FORCE

floorplan: $(PNR)/2_floorplan.odb
pdn: $(PNR)/3_pdn.odb
place: $(PNR)/4_place.odb
cts: $(PNR)/5_cts.odb
route: $(PNR)/6_route.odb
eco-clock: $(PNR)/6_eco_clock.odb
eco: $(PNR)/6_eco.odb
fix: $(PNR)/6_fix.odb
vt: $(PNR)/6_vt.odb
close: $(PNR)/6_close.odb

# A stage runs again only when the content of its inputs changes. Each stamp holds the
# checksums of a stage's inputs and is rewritten only when they differ, so its date moves
# only then. The previous stage enters through its stamp, not through its database.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@$(OPENROAD) -version >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(PNR)/2_floorplan.sha256: flow/floorplan/floorplan.py flow/floorplan/macros.py \
                           flow/pins/place_pins.py flow/pins/wpe.pins $(NETLIST) FORCE
	$(stamp)

$(PNR)/3_pdn.sha256: flow/pdn/pdn.tcl flow/pdn/stacks.py flow/pdn/check.tcl $(PNR)/2_floorplan.sha256 FORCE
	$(stamp)

$(PNR)/4_place.sha256: flow/place/place.tcl flow/common/ports.tcl flow/scan/stitch.tcl $(SDC) $(DONT_USE_FILE) $(PNR)/3_pdn.sha256 FORCE
	$(stamp)

$(PNR)/5_1_tree.sha256: flow/cts/tree.tcl flow/cts/gate_trees.tcl flow/cts/clock_wires.tcl flow/cts/lift_branches.tcl flow/common/corners.tcl $(SDC) $(DONT_USE_FILE) $(PNR)/4_place.sha256 FORCE
	$(stamp)

$(PNR)/5_cts.sha256: flow/cts/cts.tcl flow/cts/balance_gates.tcl flow/cts/gate_trees.tcl flow/cts/sram_clock.tcl flow/cts/sram_stages.tcl flow/cts/clock_wires.tcl flow/scan/stitch.tcl flow/scan/reorder.tcl \
                     $(PNR)/5_1_tree.sha256 FORCE
	$(stamp)

$(PNR)/6_route.sha256: flow/route/route.tcl flow/eco/common.tcl flow/common/corners.tcl $(SDC) $(PNR)/5_cts.sha256 FORCE
	$(stamp)

# written together with the approved cell list
$(DONT_USE_FILE): $(BUILD)/cells/approved.txt
	@test -f $@

$(PNR)/2_floorplan.odb: $(PNR)/2_floorplan.sha256
	set -o pipefail; $(PNR_ENV) $(OPENROAD) -python -exit flow/floorplan/floorplan.py 2>&1 | tee $(PNR)/2_floorplan.log

$(PNR)/3_pdn.odb: $(PNR)/3_pdn.sha256 | $(PNR)/2_floorplan.odb
	set -o pipefail; $(PNR_ENV) $(OPENROAD) -no_init -exit flow/pdn/pdn.tcl 2>&1 | tee $(PNR)/3_pdn.log
	set -o pipefail; $(PNR_ENV) $(OPENROAD) -python -exit flow/pdn/stacks.py 2>&1 | tee -a $(PNR)/3_pdn.log
	@# Each net's grid check takes a minute or more on one thread, so the two run side by side.
	@$(PNR_ENV) SUPPLY_NET=VDD $(OPENROAD) -no_init -exit flow/pdn/check.tcl > $(PNR)/3_pdn_VDD.log 2>&1 & vdd=$$!; \
	$(PNR_ENV) SUPPLY_NET=VSS $(OPENROAD) -no_init -exit flow/pdn/check.tcl > $(PNR)/3_pdn_VSS.log 2>&1 & vss=$$!; \
	status=0; wait $$vdd || status=1; wait $$vss || status=1; \
	cat $(PNR)/3_pdn_VDD.log $(PNR)/3_pdn_VSS.log >> $(PNR)/3_pdn.log; \
	if [ $$status -ne 0 ]; then echo "ERROR pdn: grid check failed, see $(PNR)/3_pdn.log"; exit 1; fi
	mv $(PNR)/3_stacked.odb $@

$(PNR)/4_place.odb: $(PNR)/4_place.sha256 | $(PNR)/3_pdn.odb
	set -o pipefail; $(PNR_ENV) $(OPENROAD) -no_init -exit flow/place/place.tcl 2>&1 | tee $(PNR)/4_place.log

$(PNR)/5_1_tree.odb: $(PNR)/5_1_tree.sha256 | $(PNR)/4_place.odb
	set -o pipefail; $(PNR_ENV) $(OPENROAD) -no_init -exit flow/cts/tree.tcl 2>&1 | tee $(PNR)/5_1_tree.log

$(PNR)/5_cts.odb: $(PNR)/5_cts.sha256 | $(PNR)/5_1_tree.odb
	set -o pipefail; $(PNR_ENV) $(OPENROAD) -no_init -exit flow/cts/cts.tcl 2>&1 | tee $(PNR)/5_cts.log

# Routing is pinned to its own thread count, since the detailed router's result depends on it.
ROUTE_THREADS ?= 12

$(PNR)/6_route.odb: $(PNR)/6_route.sha256 | $(PNR)/5_cts.odb
	set -o pipefail; $(PNR_ENV) THREADS=$(ROUTE_THREADS) $(OPENROAD) -no_init -exit flow/route/route.tcl 2>&1 | tee $(PNR)/6_route.log

# An ECO stage (1: stage, 2: script) whose route ends with router violations or unrouted nets
# writes <stage>_failed.odb and fails; flow/eco/mend.tcl then routes the nets that the
# violations name again on that database and keeps the one with the fewest violations as the
# stage's database, the open ones listed in <stage>_open_violations.rpt for the sign-off's
# routing check to judge (MEND_ROUNDS, 3 by default, bounds the rounds; 0 keeps the stage's own
# database without a route). More than MEND_OPEN_LIMIT violations (10) or an unrouted net still
# fail the stage. A failed database newer than the stage's stamp was
# routed from the stage's present inputs, so the stage goes on from it without routing
# everything again (the stamp's date moves only when its inputs change). A database that the
# mend keeps from the stage's own copy has that copy's date, so the stage's database is touched.
define eco_stage
	@rm -f $(PNR)/$(1).odb
	@if [ -f $(PNR)/$(1)_failed.odb ] && [ $(PNR)/$(1)_failed.odb -nt $(PNR)/$(1).sha256 ]; then \
	  echo "$(1): $(1)_failed.odb was routed from the present inputs; its router violations are mended"; \
	else \
	  rm -f $(PNR)/$(1)_failed.odb $(PNR)/$(1)_mend_failed.odb; \
	  set -o pipefail; $(PNR_ENV) THREADS=$(ROUTE_THREADS) OPENROAD=$(OPENROAD) $(OPENROAD) -no_init -exit $(2) 2>&1 \
	    | tee $(PNR)/$(1).log || test -f $(PNR)/$(1)_failed.odb; \
	fi
	@if [ ! -f $(PNR)/$(1).odb ]; then \
	  set -o pipefail; $(PNR_ENV) THREADS=$(ROUTE_THREADS) STAGE=$(1) OPENROAD=$(OPENROAD) $(OPENROAD) -no_init -exit \
	    flow/eco/mend.tcl 2>&1 | tee $(PNR)/$(1)_mend.log; \
	fi
	@touch $(PNR)/$(1).odb
endef

# The ECO's clock edits on the routed database and their extraction (flow/eco/eco_clock.tcl),
# in a session of their own, so that the ECO's repairs read the SDC after that extraction.
$(PNR)/6_eco_clock.sha256: flow/eco/eco_clock.tcl flow/eco/common.tcl flow/eco/extract.tcl flow/eco/split_clock.tcl flow/cts/sram_stages.tcl \
                           flow/cts/clock_wires.tcl flow/cts/sram_clock.tcl flow/common/corners.tcl $(SDC) $(DONT_USE_FILE) $(PNR)/6_route.sha256 FORCE
	$(stamp)

$(PNR)/6_eco_clock.odb: $(PNR)/6_eco_clock.sha256 | $(PNR)/6_route.odb
	set -o pipefail; $(PNR_ENV) THREADS=$(ROUTE_THREADS) OPENROAD=$(OPENROAD) $(OPENROAD) -no_init -exit flow/eco/eco_clock.tcl 2>&1 | tee $(PNR)/6_eco_clock.log

# Electrical, setup and hold repair on the extracted routing and the clock edits, then a route of
# every signal net, the nets that repair leaves alone on their old guides. It routes with the same
# pinned thread count as the route stage, and extracts in sessions of its own
# (flow/eco/extract.tcl).
$(PNR)/6_eco.sha256: flow/eco/eco.tcl flow/eco/common.tcl flow/eco/extract.tcl flow/common/ports.tcl \
                     flow/common/corners.tcl $(SDC) $(DONT_USE_FILE) $(PNR)/6_eco_clock.sha256 FORCE
	$(stamp)

# The mend's stamp follows the stage's, so that the stages after it see both.
$(PNR)/6_eco_mend.sha256: flow/eco/mend.tcl $(PNR)/6_eco.sha256 FORCE
	$(stamp)

$(PNR)/6_eco.odb: $(PNR)/6_eco_mend.sha256 | $(PNR)/6_eco_clock.odb
	$(call eco_stage,6_eco,flow/eco/eco.tcl)

# Setup, hold and slew repair on the ECO's extraction, and a route of the nets that it changes
# on the kept wires of the others (flow/eco/fix.tcl), with the route stage's thread count.
$(PNR)/6_fix.sha256: flow/eco/fix.tcl flow/eco/common.tcl flow/eco/split_slew.tcl flow/eco/split_clock.tcl flow/cts/clock_wires.tcl flow/eco/vt_fix.tcl flow/eco/extract.tcl flow/common/corners.tcl $(SDC) $(DONT_USE_FILE) $(PNR)/6_eco_mend.sha256 FORCE
	$(stamp)

$(PNR)/6_fix_mend.sha256: flow/eco/mend.tcl $(PNR)/6_fix.sha256 FORCE
	$(stamp)

$(PNR)/6_fix.odb: $(PNR)/6_fix_mend.sha256 | $(PNR)/6_eco.odb
	$(call eco_stage,6_fix,flow/eco/fix.tcl)

# Setup repair by threshold-voltage swaps alone on the repair stage's routed database: no cell
# moves or changes its footprint, so no net is routed again. VT_FROM=6_eco runs it on the ECO's
# database and extraction instead, without the repair stage, as a run of its own.
VT_FROM ?= 6_fix
$(PNR)/6_vt.sha256: flow/eco/vt_swap.tcl flow/eco/vt_fix.tcl flow/eco/vt_apply.tcl flow/eco/common.tcl flow/common/corners.tcl $(SDC) $(DONT_USE_FILE) $(PNR)/$(VT_FROM)_mend.sha256 FORCE
	$(stamp)

$(PNR)/6_vt.odb: $(PNR)/6_vt.sha256 | $(PNR)/$(VT_FROM).odb
	set -o pipefail; $(PNR_ENV) VT_FROM=$(VT_FROM) OPENROAD=$(OPENROAD) $(OPENROAD) -no_init -exit flow/eco/vt_swap.tcl 2>&1 | tee $(PNR)/6_vt.log

# Last setup and hold repair on the vt stage's database, routed on the kept wires of every net
# that it leaves alone (flow/eco/close.tcl); FINAL_FROM=6_close signs its database.
$(PNR)/6_close.sha256: flow/eco/close.tcl flow/eco/common.tcl flow/eco/extract.tcl flow/common/corners.tcl $(SDC) $(DONT_USE_FILE) $(PNR)/6_vt.sha256 FORCE
	$(stamp)

$(PNR)/6_close_mend.sha256: flow/eco/mend.tcl $(PNR)/6_close.sha256 FORCE
	$(stamp)

$(PNR)/6_close.odb: $(PNR)/6_close_mend.sha256 | $(PNR)/6_vt.odb
	$(call eco_stage,6_close,flow/eco/close.tcl)

# Clock-tree picture for runs/ (committed as runs/wpe_clock_tree.png), drawn with KLayout's Python module
PYTHON_EXE ?= python3
tree-picture: $(PNR)/5_cts.odb
	$(PNR_ENV) TREE_TABLE=$(PNR)/5_cts_tree.txt $(OPENROAD) -no_init -exit flow/cts/tree_dump.tcl
	$(PYTHON_EXE) flow/cts/tree_picture.py $(PNR)/5_cts_tree.txt runs/wpe_clock_tree.png

# Global route of the placed design for its overflow; outside CI, it takes minutes.
congestion: $(PNR)/4_place.odb
	set -o pipefail; $(PNR_ENV) $(OPENROAD) -no_init -exit flow/place/congestion.tcl 2>&1 | tee $(PNR)/4_place_congestion.log

# Static drop of the placed design at the typical corner, with default activity and 5 mW for
# each SRAM; outside CI, it takes minutes. Sign-off judges the drop with the workload's activity.
# Static drop of the placed design at TT, fed only where the top's Pad straps cross the M9
# straps, with data inputs at 0.5 toggles a cycle and 5 mW for each SRAM; about six minutes.
ir-estimate: $(PNR)/4_place.odb
	$(PNR_ENV) $(OPENROAD) -python -exit flow/pdn/sources.py $(PNR)/3_pdn.odb --vsrc $(PNR)
	set -o pipefail; $(PNR_ENV) IR_DIR=$(PNR) IR_DB=$(PNR)/4_place.odb $(OPENROAD) -no_init -exit flow/pdn/ir_drop.tcl 2>&1 \
	  | tee $(PNR)/4_place_ir.log

# pin order file and its generator
pin-order:
	python3 flow/pins/make_pin_order.py > flow/pins/wpe.pins

# floorplan and scan targets on the placed design
checks: $(PNR)/4_place.odb
	$(PNR_ENV) $(OPENROAD) -python -exit flow/checks/check_layout.py $(PNR)/4_place.odb

# The same checks must fail on a copy with one macro turned R90, one port moved to the wrong side
# and two scan inputs swapped between chains.
checks-fail: $(PNR)/4_place.odb
	$(PNR_ENV) $(OPENROAD) -python -exit flow/checks/spoil.py $(PNR)/4_place.odb $(PNR)/4_place_spoiled.odb
	if $(PNR_ENV) $(OPENROAD) -python -exit flow/checks/check_layout.py $(PNR)/4_place_spoiled.odb \
	     > $(PNR)/checks_fail.log 2>&1; then \
	  echo "FAIL checks-fail: the checks passed a spoiled layout"; exit 1; \
	fi
	grep -q "FAIL macro orientation" $(PNR)/checks_fail.log
	grep -q "FAIL pin sides" $(PNR)/checks_fail.log
	grep -q "FAIL scan chains" $(PNR)/checks_fail.log
	@echo "checks-fail: the spoiled layout was rejected as expected"

# The ECO stages' route on kept wires and its checks, with a stand-in router that stops once on
# a pin of an untouched net and routes nothing (flow/eco/route_fail.tcl): the route must take that
# net off and run again, and the stage's check must reject the unrouted net.
route-fail: $(PNR)/6_route.odb
	@mkdir -p $(PNR)/route_fail
	$(PNR_ENV) OUT_DIR=$(PNR)/route_fail $(OPENROAD) -no_init -exit flow/eco/route_fail.tcl 2>&1 | tee $(PNR)/route_fail/route_fail.log
	grep -q "^route-fail: the route took the wire off" $(PNR)/route_fail/route_fail.log

# The mend's own checks (flow/eco/mend.tcl) on a link to the route stage's database: a router
# report whose violation names no net, and one that names a net the database does not hold, must
# each stop the mend before any route, and a report with more violations than may go on
# (MEND_OPEN_LIMIT=0, no round) must fail the stage.
MEND_FAIL_DIR = $(PNR)/mend_fail
COMMA := ,
define mend_fail_case
	@printf 'violation type: Metal Spacing\n\tsrcs: %s\n\tbbox = (136.3840, 190.2600) - (136.3990, 190.2780) on Layer M2\n' '$(2)' \
	  > $(MEND_FAIL_DIR)/6_$(1)_drc.rpt
	@ln -f $(PNR)/6_route.odb $(MEND_FAIL_DIR)/6_$(1)_failed.odb
	@if $(PNR_ENV) PNR_DIR=$(MEND_FAIL_DIR) STAGE=6_$(1) THREADS=1 OPENROAD=$(OPENROAD) $(5) $(OPENROAD) -no_init -exit flow/eco/mend.tcl \
	     > $(MEND_FAIL_DIR)/$(1).log 2>&1; then \
	  echo "FAIL mend-fail: the mend passed a report with $(3)"; exit 1; \
	fi
	@grep -q "^ERROR mend: $(4)" $(MEND_FAIL_DIR)/$(1).log || { echo "FAIL mend-fail: no 'ERROR mend: $(4)' for $(3)"; exit 1; }
	@echo "mend-fail: the mend stopped on a report with $(3)"
endef

mend-fail: $(PNR)/6_route.odb
	@rm -rf $(MEND_FAIL_DIR); mkdir -p $(MEND_FAIL_DIR)
	$(call mend_fail_case,no_net,inst:context_lookup.context_memory.memory,a violation that names no net,the 1 violations in 6_no_net_drc.rpt name no net,MEND_ROUNDS=1)
	$(call mend_fail_case,unknown_net,inst:context_lookup.context_memory.memory net:no_such_net,a net that the database does not hold,6_unknown_net_drc.rpt names net no_such_net,MEND_ROUNDS=1)
	$(call mend_fail_case,over_limit,net:cmpl_ready,more violations than may go on,0 nets without wires$(COMMA) 1 router violations after 0 rounds,MEND_ROUNDS=0 MEND_OPEN_LIMIT=0)
	@rm -f $(MEND_FAIL_DIR)/*.odb

signoff-early: $(PNR)/4_place.odb
	signoff run signoff/wpe.toml --early $(PNR)/4_place.odb
