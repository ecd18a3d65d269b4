FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include flow/common/content.mk
include flow/raycore/raycore.mk
include flow/top/top.mk
include flow/common/scripts.mk
include flow/common/sim.mk
include flow/common/handoff.mk

.PHONY: help synth place views check-floorplan ci picture picture-hub picture-partition signoff power-sources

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
SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants
SIGNOFF_JOBS ?= 12
CI_SIGNOFF_JOBS ?= 5
CI_JOBS ?= 4

# both levels' function checks beside the partition's placement and the top's stand-in
# placement; each sign-off run keeps its own output folder
ci:
	$(MAKE) -j$(CI_JOBS) $(addprefix ci-checks-,$(SIGNOFF_LEVELS)) $(RAYCORE_BUILD)/scan_stitch.odb top-stand-in-place
	signoff run signoff/vre_raycore.toml --early $(RAYCORE_BUILD)/scan_stitch.odb --out build/signoff-ci/vre_raycore-early
	signoff run signoff/vre_top.toml --early $(TOP_BUILD)/synth.v --out build/signoff-ci/vre_top-early
	$(MAKE) check-floorplan TOP_PLACED=$(TOP_BUILD)/stand_in/scan_stitch.odb

ci-checks-%:
	signoff run signoff/$*.toml --only $(SIGNOFF_CI_CHECKS) -j $(CI_SIGNOFF_JOBS) --out build/signoff-ci/$*

# layout pictures of both routed levels, committed as doc/layout_top.png and doc/layout_partition.png
PICTURE_DB ?= $(TOP_BUILD)/final.odb
PICTURE_PARTITION_DB ?= $(RAYCORE_BUILD)/final.odb

picture:
	LAYOUT_DB=$(PICTURE_DB) LAYOUT_BOXES=$(TOP_BUILD)/boxes.txt openroad -exit -no_init scripts/layout_boxes.tcl
	$${PYTHON_EXE:-python3} scripts/layout_picture.py $(TOP_BUILD)/boxes.txt doc/layout_top.png

# the hub corner of the ECO stage's detailed route of the top with the router's markers,
# committed as doc/layout_top_hub_routed.png
picture-hub:
	LAYOUT_DB=$(TOP_BUILD)/eco_routed.odb LAYOUT_BOXES=$(TOP_BUILD)/boxes_route.txt openroad -exit -no_init scripts/layout_boxes.tcl
	python3 scripts/hub_picture.py $(TOP_BUILD)/boxes_route.txt $(TOP_BUILD)/reports/eco_drc.rpt doc/layout_top_hub_routed.png

picture-partition:
	LAYOUT_DB=$(PICTURE_PARTITION_DB) LAYOUT_BOXES=$(RAYCORE_BUILD)/boxes.txt openroad -exit -no_init scripts/layout_boxes.tcl
	$${PYTHON_EXE:-python3} scripts/layout_picture.py $(RAYCORE_BUILD)/boxes.txt doc/layout_partition.png

# Both levels to GDS from whatever the build folder lacks, then the recorded sign-off
# of each level, the project's own checks and the hand-off views. The partition is
# judged beside the top's stages, which until the top's detailed route run on fewer
# threads than the machine has; the top is judged after its layout. Every step runs,
# and any failure fails the target: a level whose build fails still gets its
# sign-off run, which fails on what is missing.
RAYCORE_SIGNOFF_JOBS ?= 4
SIGNOFF_OUT = build/signoff
signoff:
	status=0; \
	$(MAKE) raycore-views || status=1; \
	$(MAKE) $(SIGNOFF_OUT)/vre_raycore.status SIGNOFF_JOBS=$(RAYCORE_SIGNOFF_JOBS) & partition=$$!; \
	$(MAKE) top-final || status=1; \
	wait $$partition || status=1; \
	$(MAKE) $(SIGNOFF_OUT)/vre_top.status || status=1; \
	for level in $(SIGNOFF_LEVELS); do \
	  echo "$$level: exit $$(cat $(SIGNOFF_OUT)/$$level.status), $$(tail -n 1 $(SIGNOFF_OUT)/$$level.out)"; \
	  test "$$(cat $(SIGNOFF_OUT)/$$level.status)" = 0 || status=1; \
	done; \
	$(MAKE) -k flat-timing clock-latency check-targets scan-sim reset-sim latency-netlist refresh-rate handoff || status=1; \
	exit $$status

# A level's sign-off run is a stage like the others: it runs again only when the
# digest of what it reads changes (scripts/signoff_inputs.sh), so that a make
# signoff that takes up a build folder again does not judge a level twice. The
# run's output goes to build/signoff/LEVEL.out and its exit status to
# build/signoff/LEVEL.status, which make signoff reads.
.PRECIOUS: $(SIGNOFF_OUT)/%.inputs $(SIGNOFF_OUT)/%.status
$(SIGNOFF_OUT)/%.inputs: FORCE
	@mkdir -p $(@D)
	@sh scripts/signoff_inputs.sh signoff/$*.toml > $@.$$$$.new && \
	  if cmp -s $@.$$$$.new $@; then rm -f $@.$$$$.new; else mv -f $@.$$$$.new $@; fi

$(SIGNOFF_OUT)/%.status: $(SIGNOFF_OUT)/%.inputs
	rm -f $@
	signoff run signoff/$*.toml --record -j $(SIGNOFF_JOBS) > $(SIGNOFF_OUT)/$*.out 2>&1; echo $$? > $@.new
	mv -f $@.new $@

# The top's bump points, written by its power grid stage, are committed beside the
# sign-off configuration so that it reads without a build.
power-sources: $(TOP_BUILD)/pdn.odb
	( echo "# generated by flow/top/pdn.tcl through make power-sources, do not edit"; \
	  cat $(TOP_BUILD)/power_sources.toml ) > signoff/vre_top.power.toml
