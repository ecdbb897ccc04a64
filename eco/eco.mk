# ECO 1 on release 1.0's routed database: the saturating error counters

ECO := eco1
ECO_BUILD := build/eco
ECO_SOURCES := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch
BASE_RTL := $(sort $(wildcard rtl/*.sv))
BASE_BENCH := $(sort $(wildcard tb/*.sv))
ECO_RTL := $(addprefix $(ECO_SOURCES)/,$(BASE_RTL))
ECO_DESIGN := $(ECO_BUILD)/design.json

.PHONY: eco-sources eco-patch-case

# Patched copies of the RTL and testbench, and the design description that names them. A hunk that
# needs fuzz or an offset is refused, so a patch applies only to the files it was made on.
eco-sources: $(ECO_DESIGN)

$(ECO_BUILD)/sources.sha: FORCE
	$(call content_stamp,$(BASE_RTL) $(BASE_BENCH) $(ECO_PATCHES) design.json eco/design.py,)

$(ECO_DESIGN): $(ECO_BUILD)/sources.sha
	rm -rf $(ECO_SOURCES) $@
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch --reject-file=- -s -d $(ECO_SOURCES) < $$patch \
	    || { echo "FAULT: $$patch does not apply"; exit 1; }; \
	  grep -q '^+++ ' $$patch || { echo "FAULT: $$patch changes nothing"; exit 1; }; \
	done
	python3 eco/design.py design.json $(ECO_SOURCES) > $@.new
	mv $@.new $@
	@echo "ECO sources: `cat $(ECO_PATCHES) | grep -c '^+++ '` files patched in $(ECO_SOURCES)"

# The RTL patch applied a second time, to its own result, must be refused.
eco-patch-case: $(ECO_DESIGN)
	rm -rf $(ECO_BUILD)/patch_case
	cp -r $(ECO_SOURCES) $(ECO_BUILD)/patch_case
	! patch -p1 --fuzz=0 --no-backup-if-mismatch --reject-file=- -s -f -d $(ECO_BUILD)/patch_case \
	  < eco/rtl.patch > $(ECO_BUILD)/patch_case.log 2>&1
	grep -i -m 1 "reversed\|failed" $(ECO_BUILD)/patch_case.log

# The patched RTL, synthesized by the release's script into a build folder of its own
ECO_FLOW := $(ECO_BUILD)/flow
ECO_NETLIST := $(ECO_FLOW)/synth/$(TOP).v

.PHONY: eco-synth eco-layout eco
eco-synth: $(ECO_NETLIST)

# The synthesis run is a make of its own in that folder, where this rule must not stand.
ifneq ($(FLOW_BUILD),$(ECO_FLOW))
$(ECO_NETLIST): $(ECO_DESIGN) FORCE
	$(MAKE) --no-print-directory FLOW_BUILD=$(ECO_FLOW) RTL_FILES="$(ECO_RTL)" synth
endif

# The ECO on K6's final database, as a flow variant beside the release's results
ECO_RESULTS := $(FLOW_BUILD)/results/asap7/$(TOP)/$(ECO)
ECO_LOGS := $(FLOW_BUILD)/logs/asap7/$(TOP)/$(ECO)
ECO_ORFS = $(ORFS) FLOW_VARIANT=$(ECO)

eco-layout: $(ECO_RESULTS)/6_final.gds
eco: eco-layout $(ECO_NETLIST)

$(ECO_BUILD)/layout.sha: FORCE
	$(call content_stamp,eco/layout.tcl $(ROUTE_SETTINGS) flow/fastroute.tcl,$(ECO_ORFS))

$(ECO_RESULTS)/6_1_fill.odb: $(RESULTS)/6_final.gds $(ECO_BUILD)/layout.sha
	rm -f $@
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_base.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_base.sdc
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/layout.tcl RUN_LOG_NAME_STEM=6_0_eco > /dev/null
	grep -E "^ECO" $(ECO_LOGS)/6_0_eco.log
	test -f $@

$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_final.sdc do-6_report

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(ECO_ORFS) do-gds

# The project's reports and the hand-off views on the ECO's layout: the Makefile's own targets in a make
# of their own, pointed at the ECO's results, netlist, sources and sign-off parasitics. Those inputs are
# taken as made (-o), so that make never rebuilds them by the release's rules.
SIGNOFF_NAME := $(TOP)_$(ECO)
SIGNOFF_LOG := build/signoff/$(SIGNOFF_NAME).log
ECO_SPEF_DIR := build/signoff/$(SIGNOFF_NAME)/parasitics
ECO_REPORTS := $(ECO_BUILD)/reports
ECO_BENCH := $(addprefix $(ECO_SOURCES)/,tb/nto_ref_model.sv tb/nto_tb_traffic.sv tb/asity_nto_tb.sv)
ECO_VIEW = $(MAKE) --no-print-directory $(addprefix -o ,$(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.gds $(ECO_NETLIST)) \
           RESULTS=$(ECO_RESULTS) REPORTS=$(ECO_REPORTS) SIGNOFF_SPEF_DIR=$(ECO_SPEF_DIR) \
           SYNTH_NETLIST=$(ECO_NETLIST) RTL_FILES="$(ECO_RTL)" HANDOFF_VARIANT=FLOW_VARIANT=$(ECO) \
           HANDOFF_LOGS=$(ECO_LOGS) \
           LATENCY_FILES="$(ECO_RTL) $(wildcard models/*.v) $(KIT_CELLS) $(ECO_BENCH)"

.PHONY: eco-reports handoff-1.0
ECO_REPORT_TARGETS := hold-report clock-report scan-sim reset-xcheck latency-check

eco-reports: eco
	$(ECO_VIEW) -k $(ECO_REPORT_TARGETS)

handoff: eco
	$(ECO_VIEW) handoff-views

# Release 1.0's views, for the comparison with ECO 1's
handoff-1.0: gds
	$(MAKE) --no-print-directory handoff-views HANDOFF=build/handoff_1.0

# Views of both releases written the same way, each corner in a session of its own with the routing
# extracted there, then compared: the LEF's pins must be equal and each Liberty port arc within 1 ps.
VIEWS_COMPARE := $(ECO_BUILD)/views
VIEW_RELEASES := 1.0:base 1.1:$(ECO)

.PHONY: views-compare
views-compare: $(VIEWS_COMPARE)/compare.rpt

$(VIEWS_COMPARE)/compare.rpt: $(RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.gds flow/handoff.tcl \
                              constraints/handoff.sdc scripts/compare_views.py
	rm -rf $(VIEWS_COMPARE)
	for release in $(VIEW_RELEASES); do \
	  mkdir -p $(VIEWS_COMPARE)/$${release%%:*}; \
	  for corner in $(CORNER_NAMES); do \
	    $(ORFS) FLOW_VARIANT=$${release#*:} run CORNERS=$$corner HANDOFF_DIR=$(CURDIR)/$(VIEWS_COMPARE)/$${release%%:*} \
	      HANDOFF_SDC=$(CURDIR)/constraints/handoff.sdc HANDOFF_SPEF= LOG_DIR=$(abspath $(VIEWS_COMPARE))/$${release%%:*} \
	      RUN_SCRIPT=$(CURDIR)/flow/handoff.tcl RUN_LOG_NAME_STEM=handoff_$$corner > /dev/null || exit 1; \
	  done; \
	done
	python3 scripts/compare_views.py --lef $(VIEWS_COMPARE)/1.0/$(TOP).lef $(VIEWS_COMPARE)/1.1/$(TOP).lef \
	  $(foreach corner,SS TT FF,--lib $(VIEWS_COMPARE)/1.0/$(TOP)_$(corner).lib $(VIEWS_COMPARE)/1.1/$(TOP)_$(corner).lib) \
	  --report $@.new || { mv $@.new $(VIEWS_COMPARE)/failed.rpt; exit 1; }
	mv $@.new $@

# A LEF whose first pin shape is moved by one grid step must fail the comparison.
.PHONY: views-compare-case
views-compare-case: $(VIEWS_COMPARE)/compare.rpt
	awk '/^ *PIN / && !pin { pin = 1 } pin && /^ *RECT / && !done { $$2 += 0.002; done = 1 } { print }' \
	  $(VIEWS_COMPARE)/1.1/$(TOP).lef > $(VIEWS_COMPARE)/moved_pin.lef
	! cmp -s $(VIEWS_COMPARE)/1.1/$(TOP).lef $(VIEWS_COMPARE)/moved_pin.lef
	python3 scripts/compare_views.py --lef $(VIEWS_COMPARE)/1.0/$(TOP).lef $(VIEWS_COMPARE)/moved_pin.lef \
	  --report $(VIEWS_COMPARE)/moved_pin.rpt > /dev/null; test $$? -eq 1
	grep "^FAULT: LEF pin" $(VIEWS_COMPARE)/moved_pin.rpt
