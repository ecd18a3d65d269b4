FLOW_HOME ?= /opt/orfs/flow

RAYCORE_BUILD ?= build/raycore
RAYCORE_FILES_F ?= rtl/core/files.f
RAYCORE_RTL = $(shell sed -e 's|//.*||' -e 's|#.*||' $(RAYCORE_FILES_F) | grep -v '^\s*[+-]')
RAYCORE_SCRIPTS = flow/raycore
RAYCORE_COMMON = flow/common/kit.tcl flow/common/checks.tcl
RAYCORE_BACKEND = $(RAYCORE_COMMON) flow/common/backend.tcl constraints/vre_raycore.func.sdc
KIT_PLATFORM = $(FLOW_HOME)/platforms/asap7

# DFFHQx4 has no scan twin, and the platform resets DONT_USE_CELLS unless it comes from the command line
RAYCORE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

RAYCORE_OPENROAD = RAYCORE_BUILD=$(RAYCORE_BUILD) SCAN_EN_FREE=1 openroad -exit -no_init -threads 4
RAYCORE_OPENROAD_WIDE = RAYCORE_BUILD=$(RAYCORE_BUILD) SCAN_EN_FREE=1 openroad -exit -no_init -threads 8
RAYCORE_TIME = /usr/bin/time -f '%e s' -o

.PHONY: raycore-synth raycore-floorplan raycore-pdn raycore-place raycore-repair raycore-cts raycore-route \
  raycore-final raycore-gds raycore-views raycore-clean

raycore-synth: $(RAYCORE_BUILD)/synth.odb
raycore-floorplan: $(RAYCORE_BUILD)/floorplan.odb
raycore-pdn: $(RAYCORE_BUILD)/pdn.odb
raycore-place: $(RAYCORE_BUILD)/scan_stitch.odb
raycore-repair: $(RAYCORE_BUILD)/repair.odb
raycore-cts: $(RAYCORE_BUILD)/cts.odb
raycore-route: $(RAYCORE_BUILD)/detail_route.odb
raycore-final: $(RAYCORE_BUILD)/final.odb
raycore-gds: $(RAYCORE_BUILD)/final.gds
raycore-views: $(RAYCORE_BUILD)/views/vre_raycore.lef

# ORFS does not track its configuration, so synthesis starts from an empty work folder
$(RAYCORE_BUILD)/synth.odb: \
  $(call content,$(RAYCORE_SCRIPTS)/config.mk $(RAYCORE_FILES_F) $(RAYCORE_RTL))
	rm -rf $(RAYCORE_BUILD)/orfs
	mkdir -p $(RAYCORE_BUILD)/logs
	SCAN_EN_FREE=1 $(MAKE) -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/$(RAYCORE_SCRIPTS)/config.mk \
	  WORK_HOME=$(CURDIR)/$(RAYCORE_BUILD)/orfs \
	  RAYCORE_FILES_F=$(abspath $(RAYCORE_FILES_F)) \
	  CORNER=WC NUM_CORES=4 \
	  DONT_USE_CELLS="$(RAYCORE_DONT_USE)" \
	  synth
	cp $(RAYCORE_BUILD)/orfs/results/asap7/raycore/base/1_2_yosys.v $(RAYCORE_BUILD)/synth.v
	cp $(RAYCORE_BUILD)/orfs/reports/asap7/raycore/base/synth_stat.txt $(RAYCORE_BUILD)/logs/synth_stat.txt
	cp $(RAYCORE_BUILD)/orfs/results/asap7/raycore/base/1_synth.odb $@

$(RAYCORE_BUILD)/floorplan.odb: $(RAYCORE_BUILD)/synth.odb \
  $(call content,$(RAYCORE_COMMON) $(RAYCORE_SCRIPTS)/floorplan.tcl $(RAYCORE_SCRIPTS)/macros.tcl $(RAYCORE_SCRIPTS)/pins.tcl)
	$(RAYCORE_OPENROAD) -log $(RAYCORE_BUILD)/logs/floorplan.log $(RAYCORE_SCRIPTS)/floorplan.tcl

$(RAYCORE_BUILD)/pdn.odb: $(RAYCORE_BUILD)/floorplan.odb \
  $(call content,$(RAYCORE_COMMON) $(RAYCORE_SCRIPTS)/pdn.tcl)
	$(RAYCORE_OPENROAD) -log $(RAYCORE_BUILD)/logs/pdn.log $(RAYCORE_SCRIPTS)/pdn.tcl

$(RAYCORE_BUILD)/scan_swap.odb: $(RAYCORE_BUILD)/pdn.odb \
  $(call content,$(RAYCORE_COMMON) flow/common/scan.tcl $(RAYCORE_SCRIPTS)/scan_swap.tcl)
	$(RAYCORE_OPENROAD) -log $(RAYCORE_BUILD)/logs/scan_swap.log $(RAYCORE_SCRIPTS)/scan_swap.tcl

$(RAYCORE_BUILD)/place.odb: $(RAYCORE_BUILD)/scan_swap.odb \
  $(call content,$(RAYCORE_COMMON) constraints/vre_raycore.func.sdc $(RAYCORE_SCRIPTS)/place.tcl)
	$(RAYCORE_OPENROAD) -log $(RAYCORE_BUILD)/logs/place.log $(RAYCORE_SCRIPTS)/place.tcl

$(RAYCORE_BUILD)/scan_stitch.odb: $(RAYCORE_BUILD)/place.odb \
  $(call content,$(RAYCORE_COMMON) flow/common/scan.tcl constraints/vre_raycore.func.sdc $(RAYCORE_SCRIPTS)/scan_stitch.tcl)
	$(RAYCORE_OPENROAD) -log $(RAYCORE_BUILD)/logs/scan_stitch.log $(RAYCORE_SCRIPTS)/scan_stitch.tcl

$(RAYCORE_BUILD)/repair.odb: $(RAYCORE_BUILD)/scan_stitch.odb \
  $(call content,$(RAYCORE_COMMON) constraints/vre_raycore.func.sdc $(RAYCORE_SCRIPTS)/repair.tcl)
	$(RAYCORE_OPENROAD) -log $(RAYCORE_BUILD)/logs/repair.log $(RAYCORE_SCRIPTS)/repair.tcl

$(RAYCORE_BUILD)/cts.odb: $(RAYCORE_BUILD)/repair.odb \
  $(call content,$(RAYCORE_BACKEND) $(RAYCORE_SCRIPTS)/cts.tcl)
	$(RAYCORE_TIME) $(RAYCORE_BUILD)/logs/cts.time \
	  env $(RAYCORE_OPENROAD_WIDE) -log $(RAYCORE_BUILD)/logs/cts.log $(RAYCORE_SCRIPTS)/cts.tcl

$(RAYCORE_BUILD)/global_route.odb: $(RAYCORE_BUILD)/cts.odb \
  $(call content,$(RAYCORE_BACKEND) $(RAYCORE_SCRIPTS)/global_route.tcl)
	$(RAYCORE_TIME) $(RAYCORE_BUILD)/logs/global_route.time \
	  env $(RAYCORE_OPENROAD_WIDE) -log $(RAYCORE_BUILD)/logs/global_route.log $(RAYCORE_SCRIPTS)/global_route.tcl

$(RAYCORE_BUILD)/detail_route.odb: $(RAYCORE_BUILD)/global_route.odb \
  $(call content,$(RAYCORE_SCRIPTS)/detail_route.tcl)
	$(RAYCORE_TIME) $(RAYCORE_BUILD)/logs/detail_route.time \
	  env $(RAYCORE_OPENROAD_WIDE) -log $(RAYCORE_BUILD)/logs/detail_route.log $(RAYCORE_SCRIPTS)/detail_route.tcl

# fill and extraction of the routed design
$(RAYCORE_BUILD)/routed.odb: $(RAYCORE_BUILD)/detail_route.odb \
  $(call content,$(RAYCORE_BACKEND) $(RAYCORE_SCRIPTS)/final.tcl)
	$(RAYCORE_TIME) $(RAYCORE_BUILD)/logs/final.time \
	  env $(RAYCORE_OPENROAD) -log $(RAYCORE_BUILD)/logs/final.log $(RAYCORE_SCRIPTS)/final.tcl

# the ECO writes final.odb, final.def and final.spef, unchanged when nothing fails.
# Nets split for slew are routed in a session of their own with every other wire
# held (flow/common/held_route.tcl). RAYCORE_ECO_SWAPS_ONLY = 1 stops the ECO
# after its threshold swaps, which move no wire.
RAYCORE_ECO_SWAPS_ONLY ?= 0
$(RAYCORE_BUILD)/final.odb: $(RAYCORE_BUILD)/routed.odb \
  $(call content,$(RAYCORE_BACKEND) flow/common/eco_route.tcl flow/common/vt_swap.tcl flow/common/held_route.tcl \
  flow/common/route_check.tcl flow/common/def_block.tcl flow/common/def_wires.tcl flow/common/held_eco.tcl \
  $(RAYCORE_SCRIPTS)/eco.tcl)
	$(RAYCORE_TIME) $(RAYCORE_BUILD)/logs/eco.time \
	  env RAYCORE_ECO_SWAPS_ONLY=$(RAYCORE_ECO_SWAPS_ONLY) $(RAYCORE_OPENROAD_WIDE) -log $(RAYCORE_BUILD)/logs/eco.log $(RAYCORE_SCRIPTS)/eco.tcl

# the technology file's LEF paths count from the folder of the DEF
RAYCORE_LEFS = $(KIT_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(KIT_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128,$(KIT_PLATFORM)/lef/$(macro).lef)
RAYCORE_GDS_CELLS = $(foreach vt,R L SL,$(KIT_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(RAYCORE_BUILD)/final.gds: $(RAYCORE_BUILD)/final.odb $(call content,$(RAYCORE_SCRIPTS)/raycore.mk)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(KIT_PLATFORM)/KLayout/asap7.lyt \
	  --output $(RAYCORE_BUILD)/klayout.lyt \
	  --lef-files $(RAYCORE_LEFS) \
	  --reference-dir $(RAYCORE_BUILD)
	GDS_ALLOW_EMPTY='fake.*' $(RAYCORE_TIME) $(RAYCORE_BUILD)/logs/gds.time \
	  klayout -zz -rd design_name=vre_raycore \
	  -rd in_def=$(RAYCORE_BUILD)/final.def \
	  -rd in_files="$(RAYCORE_GDS_CELLS)" \
	  -rd seal_file="" \
	  -rd out_file=$@ \
	  -rd tech_file=$(RAYCORE_BUILD)/klayout.lyt \
	  -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(RAYCORE_BUILD)/logs/gds.log 2>&1 || { tail $(RAYCORE_BUILD)/logs/gds.log; rm -f $@; exit 1; }

# hand-off views: a Liberty file a corner, each in its own session, the abstract, netlist, parasitics and layout
$(RAYCORE_BUILD)/views/vre_raycore.lef: $(RAYCORE_BUILD)/final.odb $(RAYCORE_BUILD)/final.gds \
  $(call content,$(RAYCORE_COMMON) constraints/vre_raycore.func.sdc constraints/vre_raycore.shift.sdc $(RAYCORE_SCRIPTS)/views.tcl)
	mkdir -p $(RAYCORE_BUILD)/views
	for corner in SS TT FF; do \
	  CORNER=$$corner $(RAYCORE_OPENROAD) -log $(RAYCORE_BUILD)/logs/views_$$corner.log $(RAYCORE_SCRIPTS)/views.tcl || exit 1; \
	done
	cp $(RAYCORE_BUILD)/final.gds $(RAYCORE_BUILD)/views/vre_raycore.gds
	cp $(RAYCORE_BUILD)/final.spef $(RAYCORE_BUILD)/views/vre_raycore.spef
	cp constraints/vre_raycore.func.sdc $(RAYCORE_BUILD)/views/vre_raycore.func.sdc
	cp constraints/vre_raycore.shift.sdc $(RAYCORE_BUILD)/views/vre_raycore.shift.sdc

raycore-clean:
	rm -rf $(RAYCORE_BUILD)
