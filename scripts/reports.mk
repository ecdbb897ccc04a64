# Own sign-off reports: clock trees, hold, scan shift and reset, and the SS model against the block, each
# written into build/reports

REPORTS := build/reports
REPORT_CORNERS := SS TT FF
REPORT_MODES := func shift
REPORT_RUN = openroad -no_init -threads $(THREADS) -exit
REPORT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) REPORT_VTS="LVT RVT SLVT" REPORT_MACROS="$(MACROS)"

# The Makefile's settings may be defined after this file is read, so prerequisites that use them are
# expanded a second time, when make runs.
.SECONDEXPANSION:

# Newest layout with a clock tree, and newest with stitched chains
TREE_DEF = $(firstword $(wildcard $(addprefix $(RESULTS)/,6_final.def 4_cts.def)))
CHAIN_DEF = $(firstword $(wildcard $(addprefix $(RESULTS)/,6_final.def 4_cts.def 3_place.def)))
SCAN_CHAINS = $(FLOW_BUILD)/reports/asap7/$(TOP)/base/scan_chains.rpt

NO_TREE = { echo "No layout with a clock tree in $(RESULTS)"; exit 1; }
# The sign-off run's parasitics of a corner, where that run is newer than the layout, so that the reports
# time the same wires as sign-off; else each report extracts the routing itself.
SIGNOFF_SPEF_DIR = build/signoff/$(TOP)/parasitics
signoff_spef = spef=$(SIGNOFF_SPEF_DIR)/$(1).spef; test -f $$spef -a $$spef -nt $(TREE_DEF) || spef=

.PHONY: clock-report hold-report scan-sim reset-xcheck
.PHONY: report-cases clock-report-case hold-report-case scan-sim-case reset-xcheck-case latency-check latency-check-case \
        rate-runs

# Clock trees, one session for each corner

clock-report: $(foreach corner,$(REPORT_CORNERS),$(REPORTS)/clocks/$(corner).rpt)
	cat $^ > $(REPORTS)/clocks.rpt
	cat $(REPORTS)/clocks.rpt
	! grep -q MISS $(REPORTS)/clocks.rpt

# A session that misses a target still writes its table, and only a missing table stops make.
$(REPORTS)/clocks/%.rpt: $$(TREE_DEF) $$(FUNC_SDC) scripts/report_clocks.tcl
	@test -n "$(TREE_DEF)" || $(NO_TREE)
	@mkdir -p $(@D)
	rm -f $@
	$(call signoff_spef,$*); \
	$(REPORT_ENV) REPORT_DEF=$(TREE_DEF) REPORT_CORNER=$* REPORT_SPEF=$$spef \
	  REPORT_SDC=$(FUNC_SDC) REPORT_TABLE=$@ \
	  $(REPORT_RUN) scripts/report_clocks.tcl > $(@:.rpt=.log) 2>&1 || grep -q MISS $@

# Hold, one session for each corner and mode, then two tables: the hold buffers' share of the cell
# area, and the summary of every session with the worst path of each class

HOLD_SESSIONS := $(foreach corner,$(REPORT_CORNERS),$(foreach mode,$(REPORT_MODES),$(corner)_$(mode)))
HOLD_TABLES := $(REPORTS)/hold_buffers.rpt $(REPORTS)/hold_summary.rpt

hold-report: $(HOLD_TABLES)
	cat $(HOLD_TABLES) | tee $(REPORTS)/hold.rpt
	! grep -q MISS $(HOLD_TABLES)

# A summary that misses a target still writes its tables, and only a missing table stops make.
$(HOLD_TABLES) &: $(foreach session,$(HOLD_SESSIONS),$(REPORTS)/hold/$(session).rpt)
	rm -f $(HOLD_TABLES)
	$(REPORT_ENV) REPORT_DEF=$(TREE_DEF) REPORT_FRAGMENTS="$^" \
	  REPORT_BUFFERS=$(REPORTS)/hold_buffers.rpt REPORT_SUMMARY=$(REPORTS)/hold_summary.rpt \
	  $(REPORT_RUN) scripts/report_hold.tcl > $(REPORTS)/hold.log 2>&1 || grep -q MISS $(HOLD_TABLES)

# Copies for the run records, whose first line names the run (make hold-records RUN=J1). They must
# cover every corner and mode.
.PHONY: hold-records
hold-records: $(HOLD_TABLES)
	@test -n "$(RUN)" || { echo "Name the run: make hold-records RUN=..."; exit 1; }
	for session in SS_func SS_shift TT_func TT_shift FF_func FF_shift; do \
	  grep -q -E "^$${session%_*} +$${session#*_} " $(REPORTS)/hold_summary.rpt \
	    || { echo "$(REPORTS)/hold_summary.rpt lacks $$session"; exit 1; }; \
	done
	for table in buffers summary; do \
	  sed '1s/$$/, run $(RUN)/' $(REPORTS)/hold_$$table.rpt > runs/hold_$$table.rpt; \
	done
	head -1 runs/hold_buffers.rpt runs/hold_summary.rpt

$(REPORTS)/hold/%.rpt: $$(TREE_DEF) $$(FUNC_SDC) $$(SHIFT_SDC) scripts/report_hold.tcl
	@test -n "$(TREE_DEF)" || $(NO_TREE)
	@mkdir -p $(@D)
	rm -f $@
	$(call signoff_spef,$(word 1,$(subst _, ,$*))); \
	$(REPORT_ENV) REPORT_DEF=$(TREE_DEF) REPORT_SPEF=$$spef \
	  REPORT_CORNER=$(word 1,$(subst _, ,$*)) \
	  REPORT_MODE=$(word 2,$(subst _, ,$*)) REPORT_SDC=constraints/$(word 2,$(subst _, ,$*)).sdc REPORT_TABLE=$@ \
	  $(REPORT_RUN) scripts/report_hold.tcl > $(@:.rpt=.log) 2>&1 || grep -q MISS $@

# Hand-off SS model against the block's own timing at a few ports of each clock, on sign-off's SS
# parasitics and the constraints that the model was written from. The model and parasitics are
# prerequisites only where they exist, and the layout not at all, so that this report never starts the
# flow. A missing input is the script's FAULT.

LIBERTY_PORTS := net_rx_data[0] net_tx_ready net_tx_valid net_rx_ready host_cpl_ready host_sqe_valid \
                 host_awvalid host_cpl_valid csr_wdata[0] csr_awvalid csr_rdata[0] csr_bvalid
LIBERTY_MODEL = $(HANDOFF)/$(TOP)_SS.lib

.PHONY: liberty-compare
liberty-compare: $(REPORTS)/liberty_compare.rpt

$(REPORTS)/liberty_compare.rpt: $$(wildcard $$(LIBERTY_MODEL) $(SIGNOFF_SPEF_DIR)/SS.spef) \
                                constraints/handoff.sdc $$(FUNC_SDC) scripts/compare_liberty.tcl
	@mkdir -p $(@D)
	rm -f $@
	$(REPORT_ENV) REPORT_DEF=$(RESULTS)/6_final.def REPORT_SPEF=$(SIGNOFF_SPEF_DIR)/SS.spef \
	  REPORT_SDC=constraints/handoff.sdc REPORT_CORNER=SS REPORT_LIBERTY=$(LIBERTY_MODEL) \
	  REPORT_PORTS="$(LIBERTY_PORTS)" REPORT_TABLE=$@ \
	  $(REPORT_RUN) scripts/compare_liberty.tcl > $(@:.rpt=.log) 2>&1 || { grep -h FAULT $(@:.rpt=.log); rm -f $@; exit 1; }
	cat $@

# Scan shift through every chain of the stitched layout

SCAN_ENV = PLATFORM_DIR=$(PLATFORM_DIR) REPORT_MACROS="$(MACROS)"
SCAN_SHIFT = $(SCAN_ENV) python3 scripts/scan_shift.py --models $(wildcard models/*.v)

scan-sim: $(REPORTS)/scan.rpt
	grep -q "^Scan shift passed" $<

$(REPORTS)/scan.rpt: $$(CHAIN_DEF) $$(SCAN_CHAINS) scripts/scan_shift.py $(wildcard models/*.v)
	@test -n "$(CHAIN_DEF)" || { echo "No placed layout in $(RESULTS)"; exit 1; }
	rm -f $@
	$(SCAN_SHIFT) --def $(CHAIN_DEF) --chains $(SCAN_CHAINS) --work $(REPORTS)/scan --report $@ \
	  || grep -q "^Scan shift failed" $@

# No unknown control output after reset, on the RTL and on the synthesized netlist

include tools/sim.mk

KIT_CELLS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v))
XCHECK := $(REPORTS)/reset_xcheck
XCHECK_FILES = $(wildcard models/*.v) $(KIT_CELLS) tests/reset_xcheck_tb.sv

reset-xcheck: $$(SYNTH_NETLIST) $(XCHECK)/cells_L.v $(XCHECK)/cells_SL.v
	$(FOUR_STATE_SIM) reset_xcheck_tb $(RTL_FILES) $(XCHECK_FILES) > $(XCHECK)/rtl.log 2>&1; \
	  rtl=$$?; \
	  $(FOUR_STATE_SIM) reset_xcheck_tb $(SYNTH_NETLIST) $(XCHECK)/cells_L.v $(XCHECK)/cells_SL.v $(XCHECK_FILES) \
	    > $(XCHECK)/netlist.log 2>&1; \
	  netlist=$$?; \
	  { echo "RTL:"; cat $(XCHECK)/rtl.log; echo "Synthesized netlist:"; cat $(XCHECK)/netlist.log; } \
	    | tee $(REPORTS)/reset_xcheck.rpt; \
	  test $$rtl -eq 0 -a $$netlist -eq 0

# The kit's cell models name one flavour only, and the netlist takes the others too.
$(XCHECK)/cells_%.v: $$(KIT_CELLS)
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $^ > $@

# Each report must refuse a layout, chain order or netlist that breaks its targets

CASES := $(REPORTS)/cases

report-cases: clock-report-case hold-report-case scan-sim-case reset-xcheck-case latency-check-case reset-paths-case

clock-report-case:
	@test -n "$(TREE_DEF)" || $(NO_TREE)
	@mkdir -p $(CASES)
	$(REPORT_ENV) REPORT_DEF=$(TREE_DEF) REPORT_CORNER=SS REPORT_SDC=$(FUNC_SDC) \
	  REPORT_EDIT=tests/cases/slow_clock_leaf.tcl REPORT_TABLE=$(CASES)/clocks_SS.rpt \
	  $(REPORT_RUN) scripts/report_clocks.tcl > $(CASES)/clocks_SS.log 2>&1; test $$? -eq 1
	grep -h -E "Clock pin of|MISS" $(CASES)/clocks_SS.log

hold-report-case:
	@test -n "$(TREE_DEF)" || $(NO_TREE)
	@mkdir -p $(CASES)
	$(REPORT_ENV) REPORT_DEF=$(TREE_DEF) REPORT_CORNER=FF REPORT_MODE=func \
	  REPORT_SDC=$(FUNC_SDC) \
	  REPORT_EDIT=tests/cases/bypassed_sram_hold_buffers.tcl REPORT_TABLE=$(CASES)/hold_FF_func.rpt \
	  $(REPORT_RUN) scripts/report_hold.tcl > $(CASES)/hold_FF_func.log 2>&1; test $$? -eq 1
	grep -h -E "SRAM pins connected" $(CASES)/hold_FF_func.log
	grep -E "SRAM-pin .*MISS$$" $(CASES)/hold_FF_func.rpt

scan-sim-case:
	@test -n "$(CHAIN_DEF)" || { echo "No placed layout in $(RESULTS)"; exit 1; }
	@mkdir -p $(CASES)
	awk -f tests/cases/swap_chain_flops.awk $(SCAN_CHAINS) > $(CASES)/scan_chains.rpt
	$(SCAN_SHIFT) --def $(CHAIN_DEF) --chains $(CASES)/scan_chains.rpt --work $(CASES)/scan \
	  --report $(CASES)/scan.rpt > /dev/null; test $$? -eq 1
	grep "^FAULT chain 5, position 1:" $(CASES)/scan.rpt

reset-xcheck-case: $$(SYNTH_NETLIST) $(XCHECK)/cells_L.v $(XCHECK)/cells_SL.v
	@mkdir -p $(CASES)
	sed -f tests/cases/undriven_cpl_valid.sed $(SYNTH_NETLIST) > $(CASES)/undriven_cpl_valid.v
	! cmp -s $(SYNTH_NETLIST) $(CASES)/undriven_cpl_valid.v
	$(FOUR_STATE_SIM) reset_xcheck_tb $(CASES)/undriven_cpl_valid.v $(XCHECK)/cells_L.v $(XCHECK)/cells_SL.v \
	  $(XCHECK_FILES) > $(CASES)/reset_xcheck.log 2>&1; test $$? -eq 1
	grep "^host_cpl_valid unknown" $(CASES)/reset_xcheck.log

# Receive latency from the FIFO read, on the RTL
# The sign-off command's bench may not reach inside the design, so the probe that sees the receive
# FIFO's read joins the testbench's file list here only. Each run must pass and judge the latency.
LATENCY := $(REPORTS)/latency
LATENCY_FILES = $(RTL_FILES) $(wildcard models/*.v) $(KIT_CELLS) tb/nto_ref_model.sv tb/nto_tb_traffic.sv \
                tb/asity_nto_tb.sv
LATENCY_PROBE := tests/cases/nto_rx_read_probe.sv
LATENCY_RUNS := workload mss first_burst

latency-check:
	@mkdir -p $(LATENCY)
	@status=0; \
	for run in $(LATENCY_RUNS); do \
	  $(FOUR_STATE_SIM) asity_nto_tb $(LATENCY_FILES) $(LATENCY_PROBE) +test=$$run > $(LATENCY)/$$run.log 2>&1 \
	    || status=1; \
	  grep -q "BENCH PASS" $(LATENCY)/$$run.log || status=1; \
	  grep -q "from the FIFO read: [0-9]* C2HData judged" $(LATENCY)/$$run.log || status=1; \
	  echo "$$run:"; grep -h -E "receive latency|latency from net|BENCH" $(LATENCY)/$$run.log; \
	done; \
	exit $$status

# Receive-rate tests that the RTL does not pass yet, kept out of the sign-off command's twelve sets
# because a failing set leaves its coverage and mutant checks unjudged. Each must pass and print its
# figure.
RATE := $(REPORTS)/rate
RATE_RUNS := turn_commands turn_pair

rate-runs:
	@mkdir -p $(RATE)
	@status=0; \
	for run in $(RATE_RUNS); do \
	  $(FOUR_STATE_SIM) asity_nto_tb $(LATENCY_FILES) +test=$$run > $(RATE)/$$run.log 2>&1 || status=1; \
	  grep -q "BENCH PASS" $(RATE)/$$run.log || status=1; \
	  grep -q "^FIGURE $${run}_rx_beats_per_cycle" $(RATE)/$$run.log || status=1; \
	  echo "$$run:"; grep -h -E "rx_beats_per_cycle|BENCH" $(RATE)/$$run.log; \
	done; \
	exit $$status

# Without the probe, mss must fail it
latency-check-case:
	@mkdir -p $(CASES)
	$(MAKE) --no-print-directory latency-check LATENCY=$(CASES)/latency LATENCY_RUNS=mss LATENCY_PROBE= \
	  > $(CASES)/latency.log 2>&1; test $$? -ne 0
	tail -3 $(CASES)/latency.log

# Reset pins against the domains that each may reach, on the synthesized netlist

.PHONY: reset-paths reset-paths-case

reset-paths: $(REPORTS)/reset_paths.rpt

# A check that fails keeps its log and loses its table, so that make runs it again.
$(REPORTS)/reset_paths.rpt: $$(SYNTH_NETLIST) scripts/check_reset_paths.tcl
	@mkdir -p $(@D)
	rm -f $@
	$(REPORT_ENV) REPORT_NETLIST=$(SYNTH_NETLIST) REPORT_TABLE=$@ \
	  $(REPORT_RUN) scripts/check_reset_paths.tcl > $(@:.rpt=.log) 2>&1 || { grep -h FAULT $(@:.rpt=.log); rm -f $@; exit 1; }
	cat $@

# A write decision on the cfg synchronizer's output must fail it
reset-paths-case: $$(SYNTH_NETLIST)
	@mkdir -p $(CASES)
	awk -f tests/cases/cfg_reset_direct.awk $(SYNTH_NETLIST) $(SYNTH_NETLIST) > $(CASES)/cfg_reset_direct.v
	! cmp -s $(SYNTH_NETLIST) $(CASES)/cfg_reset_direct.v
	$(REPORT_ENV) REPORT_NETLIST=$(CASES)/cfg_reset_direct.v REPORT_TABLE=$(CASES)/reset_paths.rpt \
	  $(REPORT_RUN) scripts/check_reset_paths.tcl > $(CASES)/reset_paths.log 2>&1; test $$? -eq 1
	grep -m 3 "^FAULT cfg_rst_n reaches register u_csr/.* in domain core_clk through u_clocks/u_cfg_reset/u_stage2," \
	  $(CASES)/reset_paths.log
