FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include flow/common/content.mk
include flow/raycore/raycore.mk
include flow/top/top.mk
include flow/common/scripts.mk
include flow/common/sim.mk

.PHONY: help synth place views check-floorplan ci picture signoff

help:
	@echo "synth place views check-floorplan ci signoff"
	@echo "raycore-synth raycore-floorplan raycore-pdn raycore-place raycore-repair raycore-views raycore-clean"
	@echo "top-synth top-floorplan top-pdn top-place top-repair top-views top-stand-in-place top-clean"

synth: raycore-synth top-synth

place: raycore-repair top-repair

views: raycore-views top-views

RAYCORE_PLACED ?= $(RAYCORE_BUILD)/scan_stitch.odb
TOP_PLACED ?= $(TOP_BUILD)/scan_stitch.odb

check-floorplan:
	RAYCORE_PLACED=$(RAYCORE_PLACED) RAYCORE_FLOORPLAN=$(RAYCORE_BUILD)/floorplan.odb TOP_PLACED=$(TOP_PLACED) \
	  openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl

# Sign-off configurations and design.json files belong with signoff/ and
# designs/; CI fails while one is missing rather than skip its checks.
SIGNOFF_LEVELS = vre_raycore vre_top
SIGNOFF_CI_CHECKS ?= lock,design,bench,mutants
CI_JOBS ?= 2
SIGNOFF_JOBS ?= 8

ci:
	for level in $(SIGNOFF_LEVELS); do \
	  signoff run signoff/$$level.toml --only $(SIGNOFF_CI_CHECKS) -j $(SIGNOFF_JOBS) || exit 1; \
	done
	$(MAKE) -j$(CI_JOBS) $(RAYCORE_BUILD)/scan_stitch.odb top-stand-in-place
	signoff run signoff/vre_raycore.toml --early $(RAYCORE_BUILD)/scan_stitch.odb
	signoff run signoff/vre_top.toml --early $(TOP_BUILD)/synth.v
	$(MAKE) check-floorplan TOP_PLACED=$(TOP_BUILD)/stand_in/scan_stitch.odb

# layout picture of the placed top, committed as doc/layout_top.png
picture:
	LAYOUT_DB=$(TOP_BUILD)/stand_in/repair.odb LAYOUT_BOXES=$(TOP_BUILD)/boxes.txt openroad -exit -no_init scripts/layout_boxes.tcl
	$${PYTHON_EXE:-python3} scripts/layout_picture.py $(TOP_BUILD)/boxes.txt doc/layout_top.png

# Both levels to GDS from whatever the build folder lacks, then the whole sign-off of
# each level and the project's own checks. Every step runs, and any failure fails the target.
signoff:
	$(MAKE) raycore-views top-final
	status=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) || status=1; \
	done; \
	$(MAKE) -k flat-timing clock-latency check-targets scan-sim reset-sim latency-netlist || status=1; \
	exit $$status
