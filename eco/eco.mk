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
