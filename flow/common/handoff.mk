HANDOFF_BUILD ?= build/handoff
RAYCORE_BUILD ?= build/raycore
TOP_BUILD ?= build/top

.PHONY: handoff integration-tables

# The hand-off runs in a make session that knows no layout stage, so a database
# that is out of date is reported as such instead of being rebuilt.
ifneq ($(HANDOFF_SESSION),1)

handoff:
	$(MAKE) --no-print-directory -f flow/common/handoff.mk HANDOFF_SESSION=1 handoff

integration-tables:
	$(MAKE) --no-print-directory -f flow/common/handoff.mk HANDOFF_SESSION=1 integration-tables

else

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
HANDOFF_PYTHON = $${PYTHON_EXE:-python3}

# two sessions of two threads at a time
HANDOFF_THREADS ?= 2
HANDOFF_JOBS ?= 2

include flow/common/content.mk
SCRIPTS_BUILD = $(HANDOFF_BUILD)/flat
SCRIPTS_THREADS = $(HANDOFF_THREADS)
include flow/common/scripts.mk

RAYCORE_VIEWS ?= $(RAYCORE_BUILD)/views
RAYCORE_SCAN ?= $(RAYCORE_BUILD)/scan_stitch.odb
TOP_SCAN ?= $(TOP_BUILD)/scan_stitch.odb
SIGNOFF_BUILD ?= build/signoff

PARTITION = $(HANDOFF_BUILD)/vre_raycore
TOP = $(HANDOFF_BUILD)/vre_top
REPORTS = $(HANDOFF_BUILD)/reports
WORK = $(HANDOFF_BUILD)/work
VIEW_CORNERS = SS TT FF

# view=source@databases: each view, the file it is copied from, and what it must not be older than
HANDOFF_VIEWS = \
  $(foreach suffix,.gds .lef _SS.lib _TT.lib _FF.lib .v .spef, \
    $(PARTITION)/vre_raycore$(suffix)=$(RAYCORE_VIEWS)/vre_raycore$(suffix)@$(RAYCORE_FINAL)) \
  $(PARTITION)/vre_raycore.scan.v=@$(RAYCORE_SCAN) \
  $(TOP)/vre_top.gds=$(TOP_BUILD)/final.gds@$(TOP_FINAL),$(RAYCORE_VIEWS)/vre_raycore.gds \
  $(TOP)/vre_top.lef=@$(TOP_FINAL) \
  $(foreach corner,$(VIEW_CORNERS),$(TOP)/vre_top_$(corner).lib=@$(TOP_FINAL),$(RAYCORE_VIEWS)/vre_raycore_$(corner).lib) \
  $(TOP)/vre_top.v=$(TOP_BUILD)/final.v@$(TOP_FINAL) \
  $(TOP)/vre_top.scan.v=@$(TOP_SCAN) \
  $(TOP)/vre_top.spef=@$(TOP_FINAL) \
  $(foreach level,vre_raycore vre_top,$(foreach mode,func shift,$(HANDOFF_BUILD)/$(level)/$(level).$(mode).sdc=@$(SIGNOFF_BUILD)/$(level)/report.json))
HANDOFF_FILES = $(foreach entry,$(HANDOFF_VIEWS),$(firstword $(subst =, ,$(entry))))
HANDOFF_SDC = $(filter %.sdc,$(HANDOFF_FILES))

HANDOFF_REPORTS = $(foreach corner,$(FLAT_CORNERS), \
  $(REPORTS)/flat_timing_$(corner).log $(REPORTS)/clock_latency_$(corner).log $(REPORTS)/budgets_$(corner).log) \
  $(REPORTS)/ir_vre_top.rpt $(REPORTS)/ir_vre_raycore.rpt $(REPORTS)/pins.rst $(REPORTS)/scan_chains.log

.PHONY: handoff-files handoff-reports

# Sources first, so that a stale view fails before the long sessions start.
# Timing and drop misses are reported, not failed on, since they stand in
# signoff/pending. A session that ends without its verdict fails.
handoff:
	$(HANDOFF_PYTHON) scripts/handoff/manifest.py --origins $(HANDOFF_VIEWS)
	$(MAKE) --no-print-directory -f flow/common/handoff.mk -j$(HANDOFF_JOBS) HANDOFF_SESSION=1 handoff-files handoff-reports
	HANDOFF_ROOT=$(CURDIR) HANDOFF_BUILD=$(HANDOFF_BUILD) openroad -exit -no_init -threads 1 \
	  -log $(WORK)/readback.log scripts/handoff/readback.tcl > /dev/null; \
	  status=$$?; grep -E '^(PASS|FAIL|READBACK)' $(WORK)/readback.log; test $$status -eq 0
	$(HANDOFF_PYTHON) scripts/handoff/read_gds.py $(PARTITION)/vre_raycore.gds $(TOP)/vre_top.gds > $(WORK)/gds.log 2>&1; \
	  status=$$?; cat $(WORK)/gds.log; test $$status -eq 0
	$(HANDOFF_PYTHON) scripts/handoff/manifest.py --manifest $(HANDOFF_BUILD)/manifest.txt $(HANDOFF_VIEWS)
	$(HANDOFF_PYTHON) scripts/handoff/tables.py $(TABLE_ARGUMENTS)
	@grep -hE '^(FAIL|.* (PASSED|FAILED))' $(HANDOFF_REPORTS) || true

integration-tables: $(HANDOFF_BUILD)/integration_tables.rst
	$(HANDOFF_PYTHON) scripts/handoff/tables.py $(TABLE_ARGUMENTS) --document doc/integration.rst

TABLE_ARGUMENTS = $(REPORTS) $(HANDOFF_BUILD)/integration_tables.rst --manifest $(HANDOFF_BUILD)/manifest.txt \
  --written-sdc $(WORK)/vre_top.written.sdc --power-sources signoff/vre_top.power.toml \
  --scan-chains $(REPORTS)/scan_chains.log

handoff-files: $(HANDOFF_FILES) $(WORK)/vre_top.written.sdc
handoff-reports: $(HANDOFF_REPORTS)

# partition views, as the flow wrote them
$(PARTITION)/vre_raycore%: $(RAYCORE_VIEWS)/vre_raycore%
	mkdir -p $(@D)
	cp $< $@

# Each level's constraints as its sign-off run read them, found by digest in
# the working tree or the history, because they may have changed after it.
$(HANDOFF_SDC): FORCE
	$(HANDOFF_PYTHON) scripts/handoff/signed_sdc.py constraints/$(@F) $(SIGNOFF_BUILD)/$(basename $(basename $(@F)))/report.json $@

$(PARTITION)/vre_raycore.scan.v: $(RAYCORE_SCAN) $(call content,scripts/handoff/scan_netlist.tcl)
	mkdir -p $(@D)
	HANDOFF_DATABASE=$< HANDOFF_NETLIST=$@ openroad -exit -no_init -threads 1 scripts/handoff/scan_netlist.tcl > /dev/null

$(TOP)/vre_top.scan.v: $(TOP_SCAN) $(call content,scripts/handoff/scan_netlist.tcl)
	mkdir -p $(@D)
	HANDOFF_DATABASE=$< HANDOFF_NETLIST=$@ openroad -exit -no_init -threads 1 scripts/handoff/scan_netlist.tcl > /dev/null

# top layout with the partitions merged, and its netlist, as the flow wrote them
$(TOP)/vre_top.gds: $(TOP_BUILD)/final.gds
	mkdir -p $(@D)
	cp $< $@

$(TOP)/vre_top.v: $(TOP_BUILD)/final.v
	mkdir -p $(@D)
	cp $< $@

$(TOP)/vre_top.spef: $(TOP_SPEF)
	mkdir -p $(@D)
	cp $< $@

# The top's timing models are written from its constraints without
# set_driving_cell, because write_timing_model counts the driver into every arc.
$(WORK)/vre_top.views.sdc: $(call content,constraints/vre_top.func.sdc)
	mkdir -p $(@D)
	grep -v '^ *set_driving_cell' constraints/vre_top.func.sdc > $@
	! grep -n set_driving_cell $@

TOP_VIEW_INPUTS = $(TOP_FINAL) $(TOP_SPEF) $(WORK)/vre_top.views.sdc \
  $(call content,scripts/handoff/top_views.tcl flow/common/kit.tcl flow/common/checks.tcl)
top_view = mkdir -p $(TOP) && HANDOFF_ROOT=$(CURDIR) HANDOFF_CORNER=$(1) HANDOFF_OUT=$(TOP) HANDOFF_WORK=$(WORK) \
  HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_RAYCORE_LIB=$(RAYCORE_VIEWS)/vre_raycore_$(1).lib \
  HANDOFF_DATABASE=$(TOP_FINAL) HANDOFF_SDC=$(WORK)/vre_top.views.sdc HANDOFF_SPEF=$(TOP_SPEF) \
  openroad -exit -no_init -threads $(HANDOFF_THREADS) -log $(WORK)/top_views_$(1).log scripts/handoff/top_views.tcl > /dev/null

$(TOP)/vre_top_SS.lib $(TOP)/vre_top.lef $(WORK)/vre_top.written.sdc &: $(TOP_VIEW_INPUTS) $(RAYCORE_VIEWS)/vre_raycore_SS.lib
	$(call top_view,SS)

$(TOP)/vre_top_TT.lib: $(TOP_VIEW_INPUTS) $(RAYCORE_VIEWS)/vre_raycore_TT.lib
	$(call top_view,TT)

$(TOP)/vre_top_FF.lib: $(TOP_VIEW_INPUTS) $(RAYCORE_VIEWS)/vre_raycore_FF.lib
	$(call top_view,FF)

# flat sessions, one corner each
flat_session = mkdir -p $(REPORTS) && FLAT_CORNER=$(2) HANDOFF_ROOT=$(CURDIR) $(FLAT_ENV) FLAT_REPORTS=$(REPORTS) \
  sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit $(1) > $@.new 2>&1; \
  grep -qE '^$(3) $(2) (PASSED|FAILED)' $@.new || { tail -5 $@.new; exit 1; }; mv $@.new $@

$(REPORTS)/flat_timing_%.log: $(FLAT_INPUTS) $(call content,scripts/flat_timing.tcl $(FLAT_SOURCES))
	$(call flat_session,scripts/flat_timing.tcl,$*,FLAT TIMING)

$(REPORTS)/clock_latency_%.log: $(FLAT_INPUTS) $(call content,scripts/clock_latency.tcl $(FLAT_SOURCES))
	$(call flat_session,scripts/clock_latency.tcl,$*,CLOCK LATENCY)

$(REPORTS)/budgets_%.log: $(FLAT_INPUTS) $(call content,scripts/handoff/budgets.tcl $(FLAT_SOURCES))
	$(call flat_session,scripts/handoff/budgets.tcl,$*,BUDGETS)

# static drop from the sign-off run of each level, refused unless it judged the current database
$(REPORTS)/ir_vre_top.rpt: $(TOP_FINAL) $(call content,scripts/handoff/ir_report.py) FORCE
	mkdir -p $(@D)
	$(HANDOFF_PYTHON) scripts/handoff/ir_report.py vre_top $(SIGNOFF_BUILD)/vre_top $(TOP_FINAL) $@ $(REPORTS)/ir_vre_top.tsv

$(REPORTS)/ir_vre_raycore.rpt: $(RAYCORE_FINAL) $(call content,scripts/handoff/ir_report.py) FORCE
	mkdir -p $(@D)
	$(HANDOFF_PYTHON) scripts/handoff/ir_report.py vre_raycore $(SIGNOFF_BUILD)/vre_raycore $(RAYCORE_FINAL) $@ \
	  $(REPORTS)/ir_vre_raycore.tsv

$(REPORTS)/pins.rst: $(TOP_FINAL) $(call content,scripts/handoff/pins.tcl)
	mkdir -p $(@D)
	HANDOFF_DATABASE=$(TOP_FINAL) HANDOFF_TABLES=$(REPORTS) openroad -exit -no_init -threads 1 \
	  -log $(WORK)/pins.log scripts/handoff/pins.tcl > /dev/null

# chains of both final databases, traced as the scan shift simulation traces them
$(WORK)/scan/vre_raycore.chains: $(RAYCORE_FINAL) $(call content,tb/scan/write_netlist.tcl)
	mkdir -p $(@D)
	SCAN_DATABASE=$(RAYCORE_FINAL) SCAN_NETLIST=$(WORK)/scan/vre_raycore.v SCAN_CHAINS=$@ \
	  openroad -exit -no_init -threads 1 -log $(WORK)/scan/vre_raycore.log tb/scan/write_netlist.tcl > /dev/null

$(REPORTS)/scan_chains.log: $(TOP_FINAL) $(WORK)/scan/vre_raycore.chains $(call content,tb/scan/write_netlist.tcl)
	mkdir -p $(@D)
	SCAN_DATABASE=$(TOP_FINAL) SCAN_NETLIST=$(WORK)/scan/vre_top.v SCAN_CHAINS=$(WORK)/scan/vre_top.chains \
	  SCAN_PARTITION_CHAINS=$(WORK)/scan/vre_raycore.chains \
	  openroad -exit -no_init -threads 1 -log $@ tb/scan/write_netlist.tcl > /dev/null

$(HANDOFF_BUILD)/integration_tables.rst:
	@echo "FAIL tables: run make handoff first"; exit 1

endif
