# Asity-NTO implementation flow

include tools/tools.mk
-include scripts/reports.mk

TOP := asity_nto
FLOW_BUILD ?= build/flow
THREADS := 4

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
MACROS := fakeregfile_64x64 fakeregfile_128x64 fakeram7_256x256 fakeram_256x128
# Threshold flavours: every one that the layout reads, and those that synthesis maps to (SLVT is kept
# for the clock paths, which take it after the tree is built)
CELL_VTS := $(shell sed -n 's/^export ASAP7_USE_VT = //p' flow/config.mk)
VTS := $(filter-out SLVT,$(CELL_VTS))

RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc

# Each stage is redone when the content of its inputs changes. The stamp holds their sha256 sums and
# is only rewritten when a sum differs, so make's dates follow content.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); printf '%s\n' $(2) | sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: all synth floorplan place cts grt route eco finish gds handoff handoff-views picture early signoff release ci-place \
        check-floorplan-case FORCE
all: gds

# Synthesis

SYNTH_DIR := $(FLOW_BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_LIBS := $(foreach vt,$(VTS),$(filter-out %FAKE.lib,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*))) \
              $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
SYNTH_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
              $(foreach vt,$(VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(firstword $(subst VT, ,$(vt)))_1x_220121a.lef) \
              $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
SYNTH_DONT_USE := $(filter-out %_SL,$(shell sed -n 's/^override export DONT_USE_CELLS = //p' flow/config.mk))
CELL_LIBS := $(foreach vt,$(CELL_VTS),$(filter-out %FAKE.lib,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*))) \
             $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,$(CELL_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(firstword $(subst VT, ,$(vt)))_1x_220121a.lef) \
             $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
SYNTH_PARAMS ?=
SYNTH_ENV = SYNTH_THREADS=$(THREADS) SYNTH_TOP=$(TOP) SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) \
            SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
            SYNTH_PARAMS="$(SYNTH_PARAMS)"

synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha: FORCE
	$(call content_stamp,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk,$(SYNTH_ENV) $(SYNTH_COMMAND))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/run.json
	$(SYNTH_ENV) $(SYNTH_COMMAND) $@.tmp $(SYNTH_DIR)/stages > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "^(cells|registers|area|worst slack|total negative slack) " $(SYNTH_DIR)/synth.log
	mv $@.tmp $@

# Floorplan and placement, by the stock flow's stage scripts with the hooks in flow/

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(FLOW_BUILD) FLOW_BUILD=$(FLOW_BUILD) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS)
RESULTS := $(FLOW_BUILD)/results/asap7/$(TOP)/base
PNR_RUN = $(PNR_EXE) -no_init -threads $(THREADS) -exit

FLOORPLAN_SCRIPTS := flow/config.mk flow/outline.tcl flow/scan_swap.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl
CHECK_SCRIPTS := flow/place_checks.tcl scripts/check_floorplan.tcl $(FUNC_SDC) $(SHIFT_SDC)

floorplan: $(RESULTS)/2_floorplan.odb

$(FLOW_BUILD)/floorplan.sha: $(SYNTH_NETLIST) FORCE
	$(call content_stamp,$(SYNTH_NETLIST) $(FUNC_SDC) $(FLOORPLAN_SCRIPTS) flow/write_def.tcl,$(ORFS))

$(RESULTS)/2_floorplan.odb: $(FLOW_BUILD)/floorplan.sha
	mkdir -p $(RESULTS)
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	STAGE_ODB=$@ STAGE_DEF=$(RESULTS)/2_floorplan.def $(PNR_RUN) flow/write_def.tcl

place: $(FLOW_BUILD)/place_checks.ok

$(FLOW_BUILD)/place.sha: $(FLOW_BUILD)/floorplan.sha FORCE
	$(call content_stamp,$(FLOW_BUILD)/floorplan.sha flow/scan_stitch.tcl flow/place_repair.tcl,$(ORFS))

# The stock stages place and legalize; flow/place_repair.tcl then repairs setup on the legal placement
# on a copy that becomes 3_place.odb.
$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(FLOW_BUILD)/place.sha
	rm -f $@
	rm -f $(RESULTS)/3_6_place_repair.odb
	$(ORFS) do-place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_repair.tcl RUN_LOG_NAME_STEM=3_6_place_repair > /dev/null
	grep -E "^Placement repair" $(FLOW_BUILD)/logs/asap7/$(TOP)/base/3_6_place_repair.log
	cp $(RESULTS)/3_6_place_repair.odb $@
	STAGE_ODB=$@ STAGE_DEF=$(RESULTS)/3_place.def $(PNR_RUN) flow/write_def.tcl

$(FLOW_BUILD)/checks.sha: FORCE
	$(call content_stamp,$(CHECK_SCRIPTS) flow/config.mk tests/cases/misplaced.tcl,$(CELL_LIBS))

$(FLOW_BUILD)/place_checks.ok: $(RESULTS)/3_place.odb $(FLOW_BUILD)/checks.sha
	rm -f $@
	$(MAKE) --no-print-directory ci-place
	touch $@

# Clock tree, with its own repair in the POST_CTS hook

ROUTE_SETTINGS := flow/route.mk flow/rc.tcl
CTS_SCRIPTS := flow/cts_pre.tcl flow/cts_post.tcl constraints/flow.sdc $(FUNC_SDC)

cts: $(RESULTS)/4_cts.odb

$(FLOW_BUILD)/cts.sha: $(FLOW_BUILD)/place.sha FORCE
	$(call content_stamp,$(FLOW_BUILD)/place.sha $(ROUTE_SETTINGS) $(CTS_SCRIPTS) tools/tools.mk,$(ORFS))

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(FLOW_BUILD)/cts.sha
	rm -f $@
	$(ORFS) do-cts
	STAGE_ODB=$@ STAGE_DEF=$(RESULTS)/4_cts.def $(PNR_RUN) flow/write_def.tcl

# Global route, which fails on any overflow

grt: $(RESULTS)/5_1_grt.odb

$(FLOW_BUILD)/grt.sha: $(FLOW_BUILD)/cts.sha FORCE
	$(call content_stamp,$(FLOW_BUILD)/cts.sha flow/fastroute.tcl,$(ORFS))

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(FLOW_BUILD)/grt.sha
	rm -f $@
	$(ORFS) do-5_1_grt
	grep -E "^(\[INFO GRT-0096\]|Total|M[2-7] )" $(FLOW_BUILD)/logs/asap7/$(TOP)/base/5_1_grt.log | tail -8

# Detailed route and fill cells

route: $(RESULTS)/5_3_fillcell.odb

$(RESULTS)/5_3_fillcell.odb: $(RESULTS)/5_1_grt.odb
	rm -f $@
	$(ORFS) do-5_2_route do-5_3_fillcell
	STAGE_ODB=$@ STAGE_DEF=$(RESULTS)/5_3_fillcell.def $(PNR_RUN) flow/write_def.tcl

# ECO on the routed database: port buffers, then repair with sign-off's parasitics where a sign-off run
# has written them since the routing (else the router's extraction), then an incremental route. A new
# sign-off run alone does not redo it, since its parasitics are of the database that the ECO wrote.

eco: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(RESULTS)/5_3_fillcell.odb flow/eco.tcl
	rm -f $@
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_SPEF_DIR=$(CURDIR)/build/signoff/$(TOP)/parasitics > /dev/null
	grep -E "^ECO" $(FLOW_BUILD)/logs/asap7/$(TOP)/base/5_4_eco.log
	test -f $@

# Final database, DEF, netlist and SPEF, then the GDS

finish: $(RESULTS)/6_final.def

$(RESULTS)/6_final.def: $(RESULTS)/5_route.odb
	$(ORFS) do-finish

gds: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def
	$(ORFS) do-gds

# Hand-off views: the layout, one timing session a corner for the models, the SDC of each mode with
# plain port delays, and the hold reports. The sessions read sign-off's parasitics where sign-off has run
# on this layout, else extract the routing themselves. handoff-views writes them for the layout in
# $(RESULTS); make handoff is the same for the release's layout.

HANDOFF ?= build/handoff
# Logs of the sessions, and each SDC until its check has passed
HANDOFF_LOGS ?= $(FLOW_BUILD)/logs/asap7/$(TOP)/base
CORNER_NAMES := slow typical fast
HANDOFF_SDC_ENV = HANDOFF_LIBS="$(CELL_LIBS)" HANDOFF_LEFS="$(CELL_LEFS)" HANDOFF_DEF=$(RESULTS)/6_final.def \
                  PLATFORM_DIR=$(PLATFORM_DIR)

handoff: handoff-views

handoff-views: $(RESULTS)/6_final.gds flow/handoff.tcl constraints/handoff.sdc \
         $(HANDOFF)/$(TOP)_func.sdc $(HANDOFF)/$(TOP)_shift.sdc $(HOLD_TABLES)
	mkdir -p $(HANDOFF) $(HANDOFF_LOGS)
	cp $(RESULTS)/6_final.gds $(HANDOFF)/$(TOP).gds
	cp $(RESULTS)/6_final.v $(HANDOFF)/$(TOP).v
	for corner in $(CORNER_NAMES); do \
	  name=`echo $$corner | sed 's/slow/SS/; s/typical/TT/; s/fast/FF/'`; \
	  $(call signoff_spef,$$name); \
	  $(ORFS) $(HANDOFF_VARIANT) run CORNERS=$$corner HANDOFF_DIR=$(CURDIR)/$(HANDOFF) \
	    HANDOFF_SDC=$(CURDIR)/constraints/handoff.sdc \
	    HANDOFF_SPEF=$${spef:+$(CURDIR)/$$spef} LOG_DIR=$(abspath $(HANDOFF_LOGS)) \
	    RUN_SCRIPT=$(CURDIR)/flow/handoff.tcl RUN_LOG_NAME_STEM=7_handoff_$$corner > /dev/null || exit 1; \
	done
	cp $(HOLD_TABLES) $(HANDOFF)/
	ls -l $(HANDOFF)

# Each SDC is written in one session and checked in another, without the sign-off helper, against the
# worst slacks of its source constraints and those through each of its port delays.
$(HANDOFF_LOGS)/$(TOP)_%_unchecked.sdc: $(RESULTS)/6_final.def constraints/%.sdc scripts/write_handoff_sdc.tcl
	@mkdir -p $(@D)
	$(call signoff_spef,SS); \
	$(HANDOFF_SDC_ENV) HANDOFF_STEP=write HANDOFF_SPEF=$$spef HANDOFF_SOURCE_SDC=constraints/$*.sdc \
	  HANDOFF_WRITTEN_SDC=$@.new $(REPORT_RUN) scripts/write_handoff_sdc.tcl > $(@D)/7_handoff_sdc_$*_write.log 2>&1 \
	  || { grep -h -E "FAULT|Error" $(@D)/7_handoff_sdc_$*_write.log; exit 1; }
	mv $@.new $@

.PRECIOUS: $(HANDOFF_LOGS)/$(TOP)_%_unchecked.sdc
$(HANDOFF)/$(TOP)_%.sdc: $(HANDOFF_LOGS)/$(TOP)_%_unchecked.sdc
	@mkdir -p $(@D)
	$(call signoff_spef,SS); \
	$(HANDOFF_SDC_ENV) HANDOFF_STEP=check HANDOFF_SPEF=$$spef HANDOFF_SOURCE_SDC=constraints/$*.sdc \
	  HANDOFF_WRITTEN_SDC=$< $(REPORT_RUN) scripts/write_handoff_sdc.tcl > $(HANDOFF_LOGS)/7_handoff_sdc_$*_check.log 2>&1 \
	  || { grep -h -E "FAULT|Error|DIFFERS" $(HANDOFF_LOGS)/7_handoff_sdc_$*_check.log; exit 1; }
	tail -1 $(HANDOFF_LOGS)/7_handoff_sdc_$*_check.log
	cp $< $@

# A hand-off SDC with one port delay 5 ps off must fail its check.
.PHONY: handoff-sdc-case
handoff-sdc-case: $(HANDOFF)/$(TOP)_func.sdc
	@mkdir -p $(HANDOFF_LOGS)
	awk '!done && /^set_input_delay -clock core_clk -max / { $$5 += 5; done = 1 } { print }' $< \
	  > $(HANDOFF_LOGS)/handoff_sdc_case.sdc
	! cmp -s $< $(HANDOFF_LOGS)/handoff_sdc_case.sdc
	$(call signoff_spef,SS); \
	$(HANDOFF_SDC_ENV) HANDOFF_STEP=check HANDOFF_SPEF=$$spef HANDOFF_WRITTEN_SDC=$(HANDOFF_LOGS)/handoff_sdc_case.sdc \
	  HANDOFF_SOURCE_SDC=$(FUNC_SDC) $(REPORT_RUN) scripts/write_handoff_sdc.tcl \
	  > $(HANDOFF_LOGS)/handoff_sdc_case.log 2>&1; test $$? -eq 1
	grep -E "DIFFERS|FAULT" $(HANDOFF_LOGS)/handoff_sdc_case.log

# Picture of the floorplan and placement: cells by unit, macros, the clock trunk
PICTURE ?= $(FLOW_BUILD)/layout.png

picture: $(PICTURE)

$(PICTURE): $(RESULTS)/6_final.def scripts/picture.py
	mkdir -p $(@D)
	python3 scripts/picture.py $(RESULTS)/6_final.def $@ \
	  --lef $(filter-out %asap7_tech_1x_201209.lef,$(CELL_LEFS)) > $(basename $@).log 2>&1

# The CI stage: placement checks in both modes, the floorplan and scan targets, and a case that the
# floorplan check must refuse

CHECK_ENV = CHECK_ODB=$(RESULTS)/3_place.odb CHECK_LIBS="$(CELL_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR)

ci-place:
	for mode in func shift; do \
	  $(CHECK_ENV) CHECK_SDC=constraints/$$mode.sdc CHECK_REPORT=$(FLOW_BUILD)/place_$$mode.rpt \
	    $(PNR_RUN) flow/place_checks.tcl > $(FLOW_BUILD)/place_checks_$$mode.log 2>&1 \
	    || { grep -E "FAULT|Error" $(FLOW_BUILD)/place_checks_$$mode.log; exit 1; }; \
	  echo "$$mode: `grep -E '^(worst slack|tns) max' $(FLOW_BUILD)/place_checks_$$mode.log | tr '\n' ' '`"; \
	done
	CHECK_ODB=$(RESULTS)/2_floorplan.odb CHECK_STAGE=floorplan CHECK_CONFIG=flow/config.mk \
	  $(PNR_RUN) scripts/check_floorplan.tcl > $(FLOW_BUILD)/check_floorplan.log 2>&1 \
	  || { grep FAULT $(FLOW_BUILD)/check_floorplan.log; exit 1; }
	CHECK_ODB=$(RESULTS)/3_place.odb CHECK_STAGE=place CHECK_CONFIG=flow/config.mk \
	  $(PNR_RUN) scripts/check_floorplan.tcl > $(FLOW_BUILD)/check_place.log 2>&1 \
	  || { grep FAULT $(FLOW_BUILD)/check_place.log; exit 1; }
	grep -h -E "^(Core|Scan: chain|Floorplan)" $(FLOW_BUILD)/check_floorplan.log $(FLOW_BUILD)/check_place.log
	$(MAKE) --no-print-directory check-floorplan-case

# A placed design with a turned macro and a pin on the wrong edge must be refused.
check-floorplan-case:
	CHECK_ODB=$(RESULTS)/3_place.odb CHECK_STAGE=place CHECK_CONFIG=flow/config.mk CHECK_EDIT=tests/cases/misplaced.tcl \
	  $(PNR_RUN) scripts/check_floorplan.tcl > $(FLOW_BUILD)/check_case.log 2>&1; test $$? -eq 1
	grep FAULT $(FLOW_BUILD)/check_case.log

# Full sign-off from a clean checkout: every stage to the GDS, then the sign-off command, and beside it,
# once its parasitics are written, the hand-off views and the project's own reports on those parasitics.
# All of them run, and the target fails if any did. The sign-off command's figures go into
# runs/signoff.csv, which a release run then compares with, so make release comes after the record of
# the same layout is committed.
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?= --record
SIGNOFF_LOG := build/signoff/$(TOP).log
SIGNOFF_REPORTS := handoff-views hold-report clock-report scan-sim reset-xcheck latency-check reset-paths

signoff: gds
	@mkdir -p build/signoff
	@signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOG) 2>&1 & run=$$!; \
	echo "sign-off command started, log in $(SIGNOFF_LOG)"; \
	parasitics_ready() { \
	  for corner in SS TT FF; do \
	    test $(SIGNOFF_SPEF_DIR)/$$corner.spef -nt $(RESULTS)/6_final.def || return 1; \
	  done; \
	  ls build/signoff/$(TOP)/timing/*/*/sta.tcl > /dev/null 2>&1; \
	}; \
	while kill -0 $$run 2> /dev/null && ! parasitics_ready; do sleep 60; done; \
	parasitics_ready && echo "sign-off parasitics written" || echo "sign-off ended before its parasitics"; \
	status=0; \
	$(MAKE) --no-print-directory -k -j 2 $(SIGNOFF_REPORTS) > build/signoff/reports.log 2>&1 || status=1; \
	wait $$run || status=1; \
	tail -3 $(SIGNOFF_LOG); \
	grep -h -E "^(Clock trees|core_clk |cfg_clk |net_clk |Hold buffers|SLVT|Scan shift|receive latency)" \
	  $(REPORTS)/clocks.rpt $(REPORTS)/hold_buffers.rpt $(REPORTS)/scan.rpt $(REPORTS)/latency/*.log 2> /dev/null; \
	exit $$status

release: gds
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) --release --out build/signoff/release

# Sign-off's early checks (constraints and taps) on the placed design
early: $(FLOW_BUILD)/place_checks.ok
	signoff run signoff/$(TOP).toml --early $(RESULTS)/3_place.def

include ci.mk
