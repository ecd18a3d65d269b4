FLOW_HOME ?= /opt/orfs/flow

RAYCORE_BUILD ?= build/raycore
RAYCORE_FILES_F ?= rtl/core/files.f
RAYCORE_RTL = $(shell sed -e 's|//.*||' -e 's|#.*||' $(RAYCORE_FILES_F) | grep -v '^\s*[+-]')
RAYCORE_SCRIPTS = flow/raycore
RAYCORE_COMMON = flow/common/kit.tcl flow/common/checks.tcl

# DFFHQx4 has no scan twin, and the platform resets DONT_USE_CELLS unless it comes from the command line
RAYCORE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

RAYCORE_OPENROAD = RAYCORE_BUILD=$(RAYCORE_BUILD) SCAN_EN_FREE=1 openroad -exit -no_init -threads 4

.PHONY: raycore-synth raycore-floorplan raycore-pdn raycore-place raycore-repair raycore-views raycore-clean

raycore-synth: $(RAYCORE_BUILD)/synth.odb
raycore-floorplan: $(RAYCORE_BUILD)/floorplan.odb
raycore-pdn: $(RAYCORE_BUILD)/pdn.odb
raycore-place: $(RAYCORE_BUILD)/scan_stitch.odb
raycore-repair: $(RAYCORE_BUILD)/repair.odb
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

$(RAYCORE_BUILD)/views/vre_raycore.lef: $(RAYCORE_BUILD)/repair.odb \
  $(call content,$(RAYCORE_COMMON) constraints/vre_raycore.func.sdc $(RAYCORE_SCRIPTS)/views.tcl)
	mkdir -p $(RAYCORE_BUILD)/views
	for corner in SS TT FF; do \
	  CORNER=$$corner $(RAYCORE_OPENROAD) -log $(RAYCORE_BUILD)/logs/views_$$corner.log $(RAYCORE_SCRIPTS)/views.tcl || exit 1; \
	done

raycore-clean:
	rm -rf $(RAYCORE_BUILD)
