# Hand-off views of wpe for chip integration, built from the final database

HANDOFF ?= $(BUILD)/handoff
HANDOFF_DB ?= $(PNR)/6_final.odb
HANDOFF_CORNERS ?= SS FF TT
HANDOFF_ENV = PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_DB=$(HANDOFF_DB)
HANDOFF_RUN = $(OPENROAD) -no_init -no_splash -threads 1 -exit

HANDOFF_LIBERTY = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/wpe_$(call lower,$(corner)).lib)
lower = $(shell echo $(1) | tr A-Z a-z)

HANDOFF_VIEWS = $(HANDOFF)/wpe.gds $(HANDOFF)/wpe.odb $(HANDOFF)/wpe.lef $(HANDOFF_LIBERTY) \
                $(HANDOFF)/wpe.v $(HANDOFF)/wpe_max.spef $(HANDOFF)/wpe_min.spef \
                $(HANDOFF)/wpe_func.sdc $(HANDOFF)/wpe_shift.sdc $(HANDOFF)/wpe_model.sdc \
                $(HANDOFF)/pins/wpe.pins $(HANDOFF)/cells/approved.txt

.PHONY: handoff

handoff: $(HANDOFF)/manifest.txt
	@cat $<

# layout and database of the signed-off run
$(HANDOFF)/wpe.gds: $(PNR)/6_final.gds
	@mkdir -p $(@D)
	ln -sfr $< $@

$(HANDOFF)/wpe.odb: $(HANDOFF_DB)
	@mkdir -p $(@D)
	ln -sfr $< $@

# abstract
$(HANDOFF)/wpe.lef: $(HANDOFF_DB) flow/handoff/lef.tcl flow/handoff/abstract.py flow/pins/wpe.pins
	@mkdir -p $(@D)
	set -o pipefail; $(HANDOFF_ENV) LEF_OUT=$(HANDOFF)/wpe_raw.lef $(HANDOFF_RUN) flow/handoff/lef.tcl 2>&1 | tee $(HANDOFF)/lef.log
	set -o pipefail; $(PYTHON) flow/handoff/abstract.py $(HANDOFF)/wpe_raw.lef --pins flow/pins/wpe.pins --out $@.tmp | tee -a $(HANDOFF)/lef.log
	rm $(HANDOFF)/wpe_raw.lef
	mv $@.tmp $@

# netlist with the RTL's port buses
$(HANDOFF)/wpe.v: $(HANDOFF_DB) flow/handoff/netlist.tcl flow/handoff/buses.py flow/pins/wpe.pins
	@mkdir -p $(@D)
	set -o pipefail; $(HANDOFF_ENV) NETLIST_OUT=$(HANDOFF)/wpe_raw.v $(HANDOFF_RUN) flow/handoff/netlist.tcl 2>&1 | tee $(HANDOFF)/netlist.log
	set -o pipefail; $(PYTHON) flow/handoff/buses.py $(HANDOFF)/wpe_raw.v --pins flow/pins/wpe.pins --out $@.tmp | tee -a $(HANDOFF)/netlist.log
	rm $(HANDOFF)/wpe_raw.v
	mv $@.tmp $@

# Parasitics. The kit's rcx rules hold one process model, so the minimum-RC file is the same
# extraction as the maximum-RC one.
$(HANDOFF)/wpe_max.spef: $(HANDOFF_DB) flow/handoff/extract.tcl
	@mkdir -p $(@D)
	set -o pipefail; $(HANDOFF_ENV) SPEF_OUT=$@.tmp $(HANDOFF_RUN) flow/handoff/extract.tcl 2>&1 | tee $(HANDOFF)/extract.log
	mv $@.tmp $@

$(HANDOFF)/wpe_min.spef: $(HANDOFF)/wpe_max.spef
	ln -sfr $< $@

# constraints of each mode, and the functional one without drivers for the timing models
$(HANDOFF)/wpe_func.sdc: $(PNR)/6_final.sdc
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/wpe_shift.sdc: $(PNR)/6_final_shift.sdc
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/wpe_model.sdc: $(PNR)/6_final.sdc
	@mkdir -p $(@D)
	grep -q "^set_driving_cell" $<
	grep -v "^set_driving_cell" $< > $@.tmp
	! grep -q "set_driving_cell" $@.tmp
	mv $@.tmp $@

# Timing models, one session for each corner: with several corners loaded, the fast model
# takes the slow corner's clock to output.
$(HANDOFF)/wpe_%.lib: $(HANDOFF_DB) $(HANDOFF)/wpe_max.spef $(HANDOFF)/wpe_model.sdc flow/handoff/liberty.tcl flow/common/corners.tcl
	set -o pipefail; $(HANDOFF_ENV) HANDOFF_CORNER=$(shell echo $* | tr a-z A-Z) SPEF=$(HANDOFF)/wpe_max.spef \
	  MODEL_SDC=$(HANDOFF)/wpe_model.sdc LIBERTY_OUT=$@.tmp $(HANDOFF_RUN) flow/handoff/liberty.tcl 2>&1 | tee $(HANDOFF)/liberty_$*.log
	mv $@.tmp $@

# pin order and approved-list scripts, with the list this build made
$(HANDOFF)/pins/wpe.pins: flow/pins/wpe.pins flow/pins/make_pin_order.py flow/pins/place_pins.py
	@mkdir -p $(@D)
	cp $^ $(@D)/

$(HANDOFF)/cells/approved.txt: $(CELLS_DIR)/approved.txt $(DONT_USE_FILE) $(wildcard flow/cells/*.py)
	@mkdir -p $(@D)
	cp $^ $(@D)/

# name, size in bytes and the script that wrote each file
HANDOFF_WRITERS = wpe.gds:flow/final/final.mk wpe.odb:flow/final/final.tcl wpe.lef:flow/handoff/lef.tcl,abstract.py \
                  wpe.v:flow/handoff/netlist.tcl,buses.py wpe_max.spef:flow/handoff/extract.tcl \
                  wpe_min.spef:flow/handoff/extract.tcl wpe_func.sdc:flow/final/handoff_sdc.tcl \
                  wpe_shift.sdc:flow/final/handoff_sdc.tcl wpe_model.sdc:flow/handoff/handoff.mk \
                  $(foreach corner,$(HANDOFF_CORNERS),wpe_$(call lower,$(corner)).lib:flow/handoff/liberty.tcl) \
                  cells/approved.txt:flow/cells/build_cell_list.py cells/dont_use.txt:flow/cells/build_cell_list.py \
                  pins/wpe.pins:flow/pins/make_pin_order.py

$(HANDOFF)/manifest.txt: $(HANDOFF_VIEWS)
	@{ printf "%-22s %12s  %s\n" file bytes "written by"; \
	  for entry in $(HANDOFF_WRITERS); do \
	    file=$${entry%%:*}; \
	    printf "%-22s %12s  %s\n" $$file $$(stat -L -c %s $(HANDOFF)/$$file) $${entry#*:}; \
	  done; \
	  for file in $$(cd $(HANDOFF) && ls pins/*.py cells/*.py); do \
	    printf "%-22s %12s  %s\n" $$file $$(stat -c %s $(HANDOFF)/$$file) "copied from flow/"; \
	  done; } > $@
