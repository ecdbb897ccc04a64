# Property proof of the counter rule on the register block, included after eco/eco.mk

PROOF_SBY := eco/proof/csr_saturate.sby
PROOF_BUILD := build/eco/proof
PROOF_TIMEOUT := 300
PROOF_SATURATING := 3 4 5 6 8 15 16 17

.PHONY: eco-proof eco-proof-base

# Every task of the patched block must end PASS: the counts and the reads proved by induction, and
# every cover reached. A missing sby, a crash or the time-out leaves no PASS and fails the target.
eco-proof: $(ECO_DESIGN)
	@command -v sby > /dev/null || { echo "FAULT: sby not found"; exit 1; }
	rm -rf $(PROOF_BUILD)/eco
	mkdir -p $(PROOF_BUILD)/eco
	ECO_SOURCES=$(ECO_SOURCES) timeout $(PROOF_TIMEOUT) sby -f $(PROOF_SBY) --prefix $(PROOF_BUILD)/eco/csr \
	  counts_eco reads_eco cover_eco > $(PROOF_BUILD)/eco/sby.log 2>&1 \
	  || { tail -20 $(PROOF_BUILD)/eco/sby.log; echo "FAULT: proof on $(ECO_SOURCES)/rtl/nto_csr.sv did not pass"; exit 1; }
	@for task in counts_eco reads_eco cover_eco; do \
	  status=$$(cut -d ' ' -f 1 $(PROOF_BUILD)/eco/csr_$$task/status 2>/dev/null); \
	  [ "$$status" = PASS ] || { echo "FAULT: $$task ended $${status:-without a status}"; exit 1; }; \
	  echo "$$task: PASS, $$(grep -o 'Elapsed clock time.*' $(PROOF_BUILD)/eco/csr_$$task/PASS)"; \
	done

# On release 1.0 both proofs must fail, and on exactly the saturating counters. The bounded run goes
# on past the first failure so that every counter with a counterexample is listed.
eco-proof-base:
	@command -v sby > /dev/null || { echo "FAULT: sby not found"; exit 1; }
	rm -rf $(PROOF_BUILD)/base
	mkdir -p $(PROOF_BUILD)/base
	timeout $(PROOF_TIMEOUT) sby -f $(PROOF_SBY) --prefix $(PROOF_BUILD)/base/csr \
	  counts_base reads_base > $(PROOF_BUILD)/base/sby.log 2>&1; \
	  status=$$?; [ $$status -eq 2 ] \
	  || { tail -20 $(PROOF_BUILD)/base/sby.log; echo "FAULT: sby ended with $$status, not a failed proof"; exit 1; }
	@for task in counts_base:next_count reads_base:read_data; do \
	  run=$(PROOF_BUILD)/base/csr_$${task%%:*}; \
	  status=$$(cut -d ' ' -f 1 $$run/status 2>/dev/null); \
	  [ "$$status" = FAIL ] || { echo "FAULT: $${task%%:*} ended $${status:-without a status}"; exit 1; }; \
	  failed=$$(echo $$(grep -o "counter\[[0-9]*\]\.$${task#*:}" $$run/FAIL | tr -dc '0-9\n' | sort -n)); \
	  [ "$$failed" = "$(PROOF_SATURATING)" ] \
	    || { echo "FAULT: $${task%%:*} fails on counters $$failed, not on $(PROOF_SATURATING)"; exit 1; }; \
	  echo "$${task%%:*}: FAIL as required, $${task#*:} on counters $$failed"; \
	done
