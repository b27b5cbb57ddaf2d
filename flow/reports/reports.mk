# Own clock, slew and utilization reports on the final layout

REPORT_DB ?= $(BUILD)/pnr/6_final.odb
REPORTS ?= $(BUILD)/reports
REPORT_SPEF ?= $(REPORTS)/wpe.spef
REPORT_CORNERS ?= SS FF TT
REPORT_MODES ?= func shift
ESTIMATE ?=
UTILIZATION_MAX_PCT ?= 70
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
OPENROAD ?= openroad

# The SRAM clock advance and the clock-pin slew limit are judged at one corner each.
ADVANCE_CORNER ?= FF
ADVANCE_MIN_PS ?= 45
CLOCK_PIN_SLEW_CORNER ?= TT
CLOCK_PIN_SLEW_PS ?= 60

SDC_func = flow/constraints/wpe.sdc
SDC_shift = flow/constraints/wpe_shift.sdc

REPORT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) REPORT_DB=$(REPORT_DB) SPEF=$(REPORT_SPEF) \
             ADVANCE_CORNER=$(ADVANCE_CORNER) ADVANCE_MIN_PS=$(ADVANCE_MIN_PS) \
             CLOCK_PIN_SLEW_CORNER=$(CLOCK_PIN_SLEW_CORNER) CLOCK_PIN_SLEW_PS=$(CLOCK_PIN_SLEW_PS) \
             UTILIZATION_MAX_PCT=$(UTILIZATION_MAX_PCT)
OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -threads 1 -exit

SESSIONS = $(foreach mode,$(REPORT_MODES),$(foreach corner,$(REPORT_CORNERS),$(mode)_$(corner)))
CLOCK_REPORTS = $(SESSIONS:%=$(REPORTS)/clock_%.txt)
SLEW_REPORTS = $(SESSIONS:%=$(REPORTS)/slew_%.txt)

.PHONY: reports parasitics clock-report slew-report utilization reports-fail

# A session writes its report with a verdict on the last line, and stops without one only when
# it cannot run. The summary then fails on any FAIL or missing verdict.
define verdicts
	@for file in $(1); do \
	  tail -n 1 $$file; \
	done | tee $(2)
	@test $$(grep -c ': PASS, ' $(2)) -eq $(words $(1))
endef

PARASITICS_NOTE = $(REPORT_SPEF:.spef=.txt)

# Reports on estimated wires pass only when this run asks for them too.
reports: $(PARASITICS_NOTE) $(CLOCK_REPORTS) $(SLEW_REPORTS) $(REPORTS)/utilization.txt
	@cat $(PARASITICS_NOTE)
	@if grep -q ESTIMATED $(PARASITICS_NOTE) && [ "$(ESTIMATE)" != 1 ]; then \
	  echo "reports: the parasitics were estimated from placement, and ESTIMATE=1 is not set"; exit 1; fi
	$(call verdicts,$(CLOCK_REPORTS) $(SLEW_REPORTS) $(REPORTS)/utilization.txt,$(REPORTS)/summary.txt)

parasitics: $(REPORT_SPEF)
clock-report: $(CLOCK_REPORTS)
	$(call verdicts,$^,$(REPORTS)/clock_summary.txt)
slew-report: $(SLEW_REPORTS)
	$(call verdicts,$^,$(REPORTS)/slew_summary.txt)
utilization: $(REPORTS)/utilization.txt
	$(call verdicts,$^,$(REPORTS)/utilization_summary.txt)

# Without routing the extraction stops, unless ESTIMATE=1 asks for placement wires.
$(REPORT_SPEF): $(REPORT_DB) flow/reports/extract.tcl
	@mkdir -p $(REPORTS)
	set -o pipefail; $(REPORT_ENV) ESTIMATE=$(ESTIMATE) $(OPENROAD_RUN) flow/reports/extract.tcl 2>&1 | tee $(REPORTS)/extract.log

# written with the SPEF
$(PARASITICS_NOTE): $(REPORT_SPEF)
	@test -f $@

$(REPORTS)/clock_%.txt: $(REPORT_SPEF) flow/reports/clock.tcl flow/reports/session.tcl $(SDC_func) $(SDC_shift)
	@rm -f $@.new
	-$(REPORT_ENV) SIGNOFF_MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	  REPORT_SDC=$(SDC_$(word 1,$(subst _, ,$*))) REPORT_FILE=$@.new \
	  $(OPENROAD_RUN) flow/reports/clock.tcl > $(REPORTS)/clock_$*.log 2>&1
	@grep -q ': \(PASS\|FAIL\), ' $@.new && mv $@.new $@ || { echo "clock $*: no verdict, see $(REPORTS)/clock_$*.log"; exit 1; }

$(REPORTS)/slew_%.txt: $(REPORT_SPEF) flow/reports/slew.tcl flow/reports/session.tcl $(SDC_func) $(SDC_shift)
	@rm -f $@.new
	-$(REPORT_ENV) SIGNOFF_MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	  REPORT_SDC=$(SDC_$(word 1,$(subst _, ,$*))) REPORT_FILE=$@.new \
	  $(OPENROAD_RUN) flow/reports/slew.tcl > $(REPORTS)/slew_$*.log 2>&1
	@grep -q ': \(PASS\|FAIL\), ' $@.new && mv $@.new $@ || { echo "slew $*: no verdict, see $(REPORTS)/slew_$*.log"; exit 1; }

$(REPORTS)/utilization.txt: $(REPORT_DB) flow/reports/utilization.tcl
	@mkdir -p $(REPORTS)
	@rm -f $@.new
	-$(REPORT_ENV) REPORT_FILE=$@.new $(OPENROAD_RUN) flow/reports/utilization.tcl > $(REPORTS)/utilization.log 2>&1
	@grep -q ': \(PASS\|FAIL\), ' $@.new && mv $@.new $@ || { echo "utilization: no verdict, see $(REPORTS)/utilization.log"; exit 1; }

# Each report must fail on a spoiled case: a copy without routing for the extraction, a copy
# with one register clock pin open and one SRAM clock pin on a register leaf net for the clock
# report, and a limit of 1 ps or 1% for slew and utilization.
SPOILED = $(REPORTS)/spoiled
reports-fail: $(REPORT_SPEF)
	@rm -rf $(SPOILED)
	@mkdir -p $(SPOILED)
	$(REPORT_ENV) SPOILED_DIR=$(SPOILED) $(OPENROAD_RUN) flow/reports/spoil.tcl > $(SPOILED)/spoil.log 2>&1
	if $(REPORT_ENV) ESTIMATE= REPORT_DB=$(SPOILED)/spoiled_unrouted.odb SPEF=$(SPOILED)/unrouted.spef \
	     $(OPENROAD_RUN) flow/reports/extract.tcl > $(SPOILED)/extract.log 2>&1; then \
	  echo "reports-fail: extraction ran on a database without routing"; exit 1; fi
	grep -q "has no routing" $(SPOILED)/extract.log
	if $(REPORT_ENV) REPORT_DB=$(SPOILED)/spoiled_clock.odb SIGNOFF_MODE=func CORNER=$(ADVANCE_CORNER) \
	     REPORT_SDC=$(SDC_func) REPORT_FILE=$(SPOILED)/clock.txt \
	     $(OPENROAD_RUN) flow/reports/clock.tcl > $(SPOILED)/clock.log 2>&1; then \
	  echo "reports-fail: the clock report passed a spoiled tree"; exit 1; fi
	grep -q "^FAIL .*without a clock" $(SPOILED)/clock.txt
	grep -q "^FAIL .*SRAM clock advance" $(SPOILED)/clock.txt
	if $(REPORT_ENV) SIGNOFF_MODE=func CORNER=$(CLOCK_PIN_SLEW_CORNER) CLOCK_PIN_SLEW_PS=1 \
	     REPORT_SDC=$(SDC_func) REPORT_FILE=$(SPOILED)/slew.txt \
	     $(OPENROAD_RUN) flow/reports/slew.tcl > $(SPOILED)/slew.log 2>&1; then \
	  echo "reports-fail: the slew report passed a 1 ps limit"; exit 1; fi
	grep -q "^FAIL .*over their slew limit" $(SPOILED)/slew.txt
	if $(REPORT_ENV) UTILIZATION_MAX_PCT=1 REPORT_FILE=$(SPOILED)/utilization.txt \
	     $(OPENROAD_RUN) flow/reports/utilization.tcl > $(SPOILED)/utilization.log 2>&1; then \
	  echo "reports-fail: the utilization report passed a 1% limit"; exit 1; fi
	grep -q "^FAIL utilization" $(SPOILED)/utilization.txt
	@echo "reports-fail: every report failed its spoiled case as expected"

# The west strip beside the plane tiles (a report for the design review, outside `reports`)
.PHONY: west-strip
west-strip: $(REPORT_DB) flow/reports/west_strip.tcl
	@mkdir -p $(REPORTS)
	set -o pipefail; REPORT_DB=$(REPORT_DB) $(OPENROAD_RUN) flow/reports/west_strip.tcl 2>&1 | tee $(REPORTS)/west_strip.txt
