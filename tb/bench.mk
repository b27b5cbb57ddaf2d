# Top-level testbench: build with Verilator and run every run that design.json lists

BENCH_DIR := $(BUILD)/bench
BENCH_THREADS ?= 4
PYTHON ?= python3

BENCH_DESIGN ?= design.json
design_field = $(shell $(PYTHON) -c "import json; d = json.load(open('$(BENCH_DESIGN)')); print($(1))")

BENCH_SOURCES = $(call design_field,' '.join(d['files'] + [m['model'] for m in d['macros'] if m.get('model')] + d['bench']['files']))

# The kit's clock gate model depends on timing checks that Verilator drops, so the bench uses its own
BENCH_CELL_MODELS := tb/wpe_icg_model.v
BENCH_INCLUDES = $(call design_field,' '.join('-I' + p for p in d['inc'] + d['bench']['inc']))
BENCH_PERIOD = $(call design_field,d['clocks'][0]['period_ns'])
BENCH_CASES := $(wildcard tests/cases/*.case)

.PHONY: bench bench-build bench-cases

bench-cases:
	$(PYTHON) model/wpe_model.py $(BENCH_CASES)

bench-build:
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
		--top-module wpe_tb $(BENCH_INCLUDES) $(BENCH_CELL_MODELS) $(BENCH_SOURCES) -Mdir $(BENCH_DIR)/obj -o wpe_tb \
		> $(BENCH_DIR)/build.log 2>&1 || { tail -30 $(BENCH_DIR)/build.log; exit 1; }

# The case files are generated, so a stale one fails the bench before anything runs.
# Verilator's closing report lines start with "- " and are skipped when the last line is judged.
bench: bench-build
	$(PYTHON) model/wpe_model.py --check $(BENCH_CASES)
	@start=$$(date +%s); failed=0; runs=0; \
	while read -r args; do \
		[ -n "$$args" ] || continue; \
		runs=$$((runs + 1)); \
		name=$$(echo "$$args" | sed 's/+//g; s/ /,/g'); \
		log=$(BENCH_DIR)/$$name.log; \
		timeout 120 $(BENCH_DIR)/obj/wpe_tb $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
		last=$$(grep -v '^- ' $$log | tail -1); \
		grep '^FIGURE' $$log | sed "s/^/$$name: /"; \
		if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
			echo "$$name: pass"; \
		else \
			echo "$$name: FAIL ($$last)"; grep 'BENCH FAIL' $$log | head -5; failed=1; \
		fi; \
	done < <($(PYTHON) -c "import json; print('\n'.join(json.load(open('$(BENCH_DESIGN)'))['bench']['plusargs']))"); \
	echo "bench: $$runs runs took $$(( $$(date +%s) - start )) s"; \
	if [ $$runs -eq 0 ]; then echo "bench: FAIL, $(BENCH_DESIGN) lists no runs"; failed=1; fi; \
	exit $$failed

# Four-state check in Icarus: no control output unknown after reset, and the check seen to fail
# when the core reset is left out
XCHECK_DIR := $(BUILD)/xcheck
XCHECK_SOURCES = $(call design_field,' '.join(d['files'] + [m['model'] for m in d['macros'] if m.get('model')]))

.PHONY: xcheck xcheck-selftest

$(XCHECK_DIR)/wpe_xcheck: tb/wpe_xcheck_tb.sv tb/wpe_icg_model.v $(XCHECK_SOURCES)
	mkdir -p $(XCHECK_DIR)
	iverilog -g2012 -o $@ -s wpe_xcheck_tb tb/wpe_icg_model.v $(XCHECK_SOURCES) tb/wpe_xcheck_tb.sv

xcheck: $(XCHECK_DIR)/wpe_xcheck
	vvp -n $< | tee $(XCHECK_DIR)/xcheck.log
	grep -q "^XCHECK PASS" $(XCHECK_DIR)/xcheck.log

xcheck-selftest: $(XCHECK_DIR)/wpe_xcheck
	if vvp -n $< +no_core_reset > $(XCHECK_DIR)/selftest.log 2>&1; then \
		cat $(XCHECK_DIR)/selftest.log; echo "xcheck-selftest: FAIL, the check passed without a core reset"; exit 1; fi
	grep -q "^XCHECK FAIL" $(XCHECK_DIR)/selftest.log
	@echo "xcheck-selftest: PASS, the check failed without a core reset"
