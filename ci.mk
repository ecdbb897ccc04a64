# Checks that CI runs on every landing, and the testbench targets

SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_OUT := build/signoff
MUTANT_JOBS := 8

include tools/equiv.mk

.PHONY: bench mutants function ci ci-early model

# Testbench alone, and with mutants
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(MUTANT_JOBS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/mutants

# Sign-off's early checks on the placed DEF
ci-early: $(FLOW_BUILD)/place_checks.ok
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.def --out $(SIGNOFF_OUT)/early

# Protocol models, outside CI
model:
	command -v rumur >/dev/null || { apt-get update -q && apt-get install -y -q rumur; }
	$(MAKE) -C model BUILD=$(CURDIR)/build/model

# Every CI step runs and is counted; the last line is the summary that CI reads. A project check
# that fails while signoff/pending lists it under its own key (no colon) is reported as open.
CI_KEY_equiv := equiv_placed

# The mutant check (8 jobs) starts first and runs beside all the rest. Steps joined by + run side by
# side, and each group starts when the one before it has ended: the flow to placement (4 threads) beside
# the latency check and the receive-rate tests, then the proof beside the early checks and the reset
# path check with its case.
CI_BACKGROUND := mutants
CI_GROUPS := tools-present place+latency-check+rate-runs equiv+ci-early+reset-paths+reset-paths-case

# Once place has passed, later steps take the placement as made (make -o), because two makes that
# check the flow's content stamps at once race on the stamps' .new files. Where place has failed,
# the later steps run one at a time and each tries the flow again.
CI_PLACE_STEP := place
CI_PLACED := $(SYNTH_NETLIST) $(RESULTS)/3_place.odb $(FLOW_BUILD)/place_checks.ok

ci: SHELL := /bin/bash
ci:
	@mkdir -p build/ci
	@rm -f build/ci/*.status
	@passed=0; failed=0; open=""; made=""; together=1; ci_start=$$(date +%s); \
	span() { echo "$$(($$1 / 60)) min $$(($$1 % 60)) s"; }; \
	run() { \
	  local start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$made $$1 > build/ci/$$1.log 2>&1; \
	  echo "$$? $$(($$(date +%s) - start))" > build/ci/$$1.status; \
	}; \
	report() { \
	  local status seconds key; \
	  read status seconds < build/ci/$$1.status; \
	  echo "== $$1 ended after $$(span $$seconds)"; \
	  if [ $$status -eq 0 ]; then \
	    passed=$$((passed + 1)); echo "PASS $$1"; tail -3 build/ci/$$1.log; \
	    [ $$1 != $(CI_PLACE_STEP) ] || made="$(addprefix -o ,$(CI_PLACED))"; \
	  else \
	    tail -30 build/ci/$$1.log; \
	    [ $$1 != $(CI_PLACE_STEP) ] || together=0; \
	    key=$$(case $$1 in equiv) echo $(CI_KEY_equiv);; *) echo $$1;; esac); \
	    if grep -q "^$$key " signoff/pending 2>/dev/null; then \
	      echo "OPEN $$1: listed in signoff/pending as $$key"; open="$$open $$1"; \
	    else \
	      failed=$$((failed + 1)); echo "FAIL $$1"; \
	    fi; \
	  fi; \
	}; \
	echo "-- started beside the rest: $(CI_BACKGROUND)"; \
	for step in $(CI_BACKGROUND); do run $$step & done; \
	for group in $(CI_GROUPS); do \
	  steps=$${group//+/ }; \
	  if [ $$together = 1 ]; then \
	    echo "-- started: $$steps"; \
	    for step in $$steps; do run $$step & done; \
	    waiting=$$steps; \
	    while [ -n "$$waiting" ]; do \
	      wait -n; \
	      if [ $$? -eq 127 ]; then \
	        for step in $$waiting; do [ -f build/ci/$$step.status ] || echo "1 0" > build/ci/$$step.status; done; \
	      fi; \
	      left=""; \
	      for step in $$waiting; do \
	        if [ -f build/ci/$$step.status ]; then report $$step; else left="$$left $$step"; fi; \
	      done; \
	      waiting=$$left; \
	    done; \
	  else \
	    echo "-- one at a time, since $(CI_PLACE_STEP) failed: $$steps"; \
	    for step in $$steps; do run $$step; report $$step; done; \
	  fi; \
	done; \
	wait; \
	for step in $(CI_BACKGROUND); do \
	  [ -f build/ci/$$step.status ] || echo "1 0" > build/ci/$$step.status; \
	  report $$step; \
	done; \
	for step in $(CI_BACKGROUND) $(subst +, ,$(CI_GROUPS)); do \
	  read status seconds < build/ci/$$step.status; echo "wall time of $$step: $$(span $$seconds)"; \
	done; \
	echo "total wall time: $$(span $$(($$(date +%s) - ci_start)))"; \
	test -z "$$open" || echo "open, as listed in signoff/pending:$$open"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
