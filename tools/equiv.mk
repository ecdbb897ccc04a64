# Equivalence of the last CI netlist (placed, scan stitched) with the RTL, by eqcheck.
# eqcheck refuses a path through a link and inputs in its own folder, so it runs in the real folder
# of build/equiv with its inputs one folder below.

EQUIV_DIR = $(FLOW_BUILD)/equiv
EQUIV_LIBS = $(foreach vt,$(VTS) SLVT,$(filter-out %FAKE.lib,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*))) \
             $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
EQUIV_WALL = 1200
EQUIV_ODB = $(RESULTS)/3_place.odb

.PHONY: equiv
equiv: $(EQUIV_ODB)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	STAGE_ODB=$(EQUIV_ODB) STAGE_NETLIST=$(EQUIV_DIR)/in/place_full.v $(PNR_RUN) flow/write_netlist.tcl \
	  > $(EQUIV_DIR)/netlist.log 2>&1
	python3 scripts/drop_output.py scan_out $(EQUIV_DIR)/in/place_full.v $(EQUIV_DIR)/in/place.v
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(MACROS)) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/ref_findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) \
	  > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/place.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files:"; \
	  for lib in $(EQUIV_LIBS); do echo "  - '$$lib'"; done; \
	  echo "mode: reset"; \
	  echo "reset: {core_rst_n: 0, net_rst_n: 0, cfg_rst_n: 0}"; \
	  echo "reset_cycles: 8"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk', 'net_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, scan_mode: 0, scan_clk: 0}"; \
	  echo "hints: ['$(realpath $(SYNTH_DIR))/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; } > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  tail -5 run.log; test $$status -eq 0
