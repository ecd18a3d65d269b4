RAYCORE_BUILD ?= build/raycore
TOP_BUILD ?= build/top
SCRIPTS_BUILD ?= build/scripts
SCRIPTS_THREADS ?= 2

RAYCORE_FINAL ?= $(RAYCORE_BUILD)/final.odb
TOP_FINAL ?= $(TOP_BUILD)/final.odb
RAYCORE_SPEF ?= $(SCRIPTS_BUILD)/vre_raycore.spef
TOP_SPEF ?= $(SCRIPTS_BUILD)/vre_top.spef
FLAT_CORNERS ?= SS FF

FLAT_INPUTS = $(SCRIPTS_BUILD)/vre_raycore.v $(SCRIPTS_BUILD)/vre_top.v $(SCRIPTS_BUILD)/boundary.spef
FLAT_SOURCES = scripts/flat_session.tcl constraints/vre_top.func.sdc constraints/vre_raycore.func.sdc
FLAT_ENV = FLAT_TOP_NETLIST=$(SCRIPTS_BUILD)/vre_top.v FLAT_RAYCORE_NETLIST=$(SCRIPTS_BUILD)/vre_raycore.v \
  FLAT_TOP_SPEF=$(TOP_SPEF) FLAT_RAYCORE_SPEF=$(RAYCORE_SPEF) FLAT_BOUNDARY_SPEF=$(SCRIPTS_BUILD)/boundary.spef \
  FLAT_REPORTS=$(SCRIPTS_BUILD)

.PHONY: flat-timing clock-latency check-targets

# Netlist and extracted parasitics of each level, from its routed database
$(SCRIPTS_BUILD)/vre_raycore.v $(SCRIPTS_BUILD)/vre_raycore.spef &: $(RAYCORE_FINAL) $(call content,scripts/extract_level.tcl)
	mkdir -p $(@D)
	LEVEL_DATABASE=$(RAYCORE_FINAL) LEVEL_NETLIST=$(SCRIPTS_BUILD)/vre_raycore.v LEVEL_SPEF=$(SCRIPTS_BUILD)/vre_raycore.spef \
	  openroad -exit -no_init -threads $(SCRIPTS_THREADS) -log $(SCRIPTS_BUILD)/vre_raycore_extract.log scripts/extract_level.tcl

$(SCRIPTS_BUILD)/vre_top.v $(SCRIPTS_BUILD)/vre_top.spef &: $(TOP_FINAL) $(call content,scripts/extract_level.tcl)
	mkdir -p $(@D)
	LEVEL_DATABASE=$(TOP_FINAL) LEVEL_NETLIST=$(SCRIPTS_BUILD)/vre_top.v LEVEL_SPEF=$(SCRIPTS_BUILD)/vre_top.spef \
	  openroad -exit -no_init -threads $(SCRIPTS_THREADS) -log $(SCRIPTS_BUILD)/vre_top_extract.log scripts/extract_level.tcl

$(SCRIPTS_BUILD)/boundary.spef: $(TOP_SPEF) $(RAYCORE_SPEF) $(call content,scripts/stitch_spef.py)
	mkdir -p $(@D)
	$${PYTHON_EXE:-python3} scripts/stitch_spef.py $(TOP_SPEF) $(RAYCORE_SPEF) $@ u_core0 u_core1 u_core2 u_core3

# Each corner runs in a session of its own and both always run. The log keeps
# the timer's messages, and the verdict lines are shown.
flat-timing: $(FLAT_INPUTS) $(call content,scripts/flat_timing.tcl $(FLAT_SOURCES))
	@status=0; for corner in $(FLAT_CORNERS); do \
	  FLAT_CORNER=$$corner $(FLAT_ENV) sta -no_init -no_splash -threads $(SCRIPTS_THREADS) -exit scripts/flat_timing.tcl \
	    > $(SCRIPTS_BUILD)/flat_timing_$$corner.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|INFO|Error|FLAT)' $(SCRIPTS_BUILD)/flat_timing_$$corner.log; \
	done; exit $$status

clock-latency: $(FLAT_INPUTS) $(call content,scripts/clock_latency.tcl $(FLAT_SOURCES))
	@status=0; for corner in $(FLAT_CORNERS); do \
	  FLAT_CORNER=$$corner $(FLAT_ENV) sta -no_init -no_splash -threads $(SCRIPTS_THREADS) -exit scripts/clock_latency.tcl \
	    > $(SCRIPTS_BUILD)/clock_latency_$$corner.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|INFO|Error|CLOCK)' $(SCRIPTS_BUILD)/clock_latency_$$corner.log; \
	done; exit $$status

# SLVT share, then the floorplan check on the routed databases
check-targets:
	@status=0; \
	VT_SHARE_DATABASES="$(RAYCORE_FINAL) $(TOP_FINAL)" openroad -exit -no_init -threads $(SCRIPTS_THREADS) \
	  scripts/check_vt_share.tcl || status=1; \
	$(MAKE) --no-print-directory check-floorplan RAYCORE_PLACED=$(RAYCORE_FINAL) TOP_PLACED=$(TOP_FINAL) || status=1; \
	exit $$status
