TOP_BUILD ?= build/top
TOP_FILES_F ?= rtl/top/files.f
RAYCORE_FILES_F ?= rtl/core/files.f
RAYCORE_BUILD ?= build/raycore
TOP_RTL = $(shell sed -e 's|//.*||' -e 's|#.*||' $(TOP_FILES_F) | grep -v '^\s*[+-]')
TOP_SCRIPTS = flow/top
TOP_COMMON = flow/common/kit.tcl flow/common/checks.tcl $(TOP_SCRIPTS)/load.tcl constraints/vre_top.func.sdc
TOP_NETLIST ?= $(TOP_BUILD)/synth.v

RAYCORE_LEF ?= build/raycore/views/vre_raycore.lef
RAYCORE_LIB_SLOW ?= build/raycore/views/vre_raycore_SS.lib
TOP_BLOCK_VIEWS = $(RAYCORE_LEF) $(RAYCORE_LIB_SLOW)
TOP_ORFS_RESULTS = $(TOP_BUILD)/orfs/results/asap7/vre_top/base

# DFFHQx4 has no scan twin, and the platform resets DONT_USE_CELLS unless it comes from the command line
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_OPENROAD = TOP_ROOT=$(CURDIR) TOP_BUILD=$(TOP_BUILD) TOP_NETLIST=$(TOP_NETLIST) \
  RAYCORE_LEF=$(abspath $(RAYCORE_LEF)) RAYCORE_LIB_SLOW=$(abspath $(RAYCORE_LIB_SLOW)) \
  TOP_DONT_USE="$(TOP_DONT_USE)" SCAN_EN_FREE=1 openroad -exit -no_init -threads 4

.PHONY: top-synth top-floorplan top-pdn top-place top-repair top-views top-stand-in-place top-clean

top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/pins.odb
top-pdn: $(TOP_BUILD)/pdn.odb
top-place: $(TOP_BUILD)/detail_place.odb
top-repair: $(TOP_BUILD)/repair.odb
top-views: $(TOP_BUILD)/views/vre_top.v

# ORFS does not track its configuration, so synthesis starts from an empty work folder.
# Only yosys runs there: the netlist is linked with the partition's view at the floorplan.
$(TOP_BUILD)/synth.v: \
  $(call content,$(TOP_SCRIPTS)/config.mk $(TOP_SCRIPTS)/synth_canonicalize.tcl $(TOP_FILES_F) $(TOP_RTL) $(RAYCORE_FILES_F) $(RAYCORE_RTL))
	rm -rf $(TOP_BUILD)/orfs
	mkdir -p $(TOP_BUILD)/logs
	$(MAKE) -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/$(TOP_SCRIPTS)/config.mk \
	  WORK_HOME=$(CURDIR)/$(TOP_BUILD)/orfs \
	  TOP_FILES_F=$(abspath $(TOP_FILES_F)) RAYCORE_FILES_F=$(abspath $(RAYCORE_FILES_F)) \
	  CORNER=WC NUM_CORES=4 \
	  DONT_USE_CELLS="$(TOP_DONT_USE)" \
	  $(CURDIR)/$(TOP_ORFS_RESULTS)/1_2_yosys.v
	cp $(TOP_BUILD)/orfs/reports/asap7/vre_top/base/synth_stat.txt $(TOP_BUILD)/logs/synth_stat.txt
	cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $@

$(TOP_BUILD)/floorplan.odb: $(TOP_NETLIST) $(TOP_BLOCK_VIEWS) \
  $(call content,$(TOP_COMMON) $(TOP_SCRIPTS)/floorplan.tcl)
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/floorplan.log $(TOP_SCRIPTS)/floorplan.tcl

$(TOP_BUILD)/pins.odb: $(TOP_BUILD)/floorplan.odb \
  $(call content,$(TOP_COMMON) $(TOP_SCRIPTS)/pins.tcl)
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/pins.log $(TOP_SCRIPTS)/pins.tcl

$(TOP_BUILD)/scan_swap.odb: $(TOP_BUILD)/pins.odb \
  $(call content,$(TOP_COMMON) flow/common/scan.tcl $(TOP_SCRIPTS)/scan_swap.tcl)
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/scan_swap.log $(TOP_SCRIPTS)/scan_swap.tcl

$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/scan_swap.odb \
  $(call content,$(TOP_COMMON) $(TOP_SCRIPTS)/pdn.tcl)
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/pdn.log $(TOP_SCRIPTS)/pdn.tcl

$(TOP_BUILD)/global_place.odb: $(TOP_BUILD)/pdn.odb \
  $(call content,$(TOP_COMMON) $(TOP_SCRIPTS)/global_place.tcl)
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/global_place.log $(TOP_SCRIPTS)/global_place.tcl

$(TOP_BUILD)/scan_stitch.odb: $(TOP_BUILD)/global_place.odb \
  $(call content,$(TOP_COMMON) flow/common/scan.tcl $(TOP_SCRIPTS)/scan_stitch.tcl)
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/scan_stitch.log $(TOP_SCRIPTS)/scan_stitch.tcl

$(TOP_BUILD)/detail_place.odb: $(TOP_BUILD)/scan_stitch.odb \
  $(call content,$(TOP_COMMON) $(TOP_SCRIPTS)/detail_place.tcl)
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/detail_place.log $(TOP_SCRIPTS)/detail_place.tcl

$(TOP_BUILD)/repair.odb: $(TOP_BUILD)/detail_place.odb \
  $(call content,$(TOP_COMMON) $(TOP_SCRIPTS)/repair.tcl)
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/repair.log $(TOP_SCRIPTS)/repair.tcl

$(TOP_BUILD)/views/vre_top.v: $(TOP_BUILD)/repair.odb \
  $(call content,$(TOP_COMMON) $(TOP_SCRIPTS)/views.tcl)
	mkdir -p $(TOP_BUILD)/views
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/views.log $(TOP_SCRIPTS)/views.tcl

# The partition's own views follow its routing. Until then the top is placed
# against a stand-in written from the partition's placed and stitched database,
# which already has its outline, pins, supply pins and scan outputs.
TOP_STAND_IN = $(TOP_BUILD)/raycore_stand_in

$(TOP_STAND_IN)/vre_raycore.lef: $(RAYCORE_BUILD)/scan_stitch.odb \
  $(call content,$(TOP_SCRIPTS)/raycore_stand_in.tcl flow/common/kit.tcl constraints/vre_raycore.func.sdc)
	mkdir -p $(TOP_STAND_IN) $(TOP_BUILD)/logs
	TOP_ROOT=$(CURDIR) TOP_STAND_IN=$(TOP_STAND_IN) RAYCORE_PLACED=$(RAYCORE_BUILD)/scan_stitch.odb openroad -exit -no_init -threads 4 \
	  -log $(TOP_BUILD)/logs/raycore_stand_in.log $(TOP_SCRIPTS)/raycore_stand_in.tcl

top-stand-in-place: $(TOP_STAND_IN)/vre_raycore.lef $(TOP_BUILD)/synth.v
	$(MAKE) TOP_BUILD=$(TOP_BUILD)/stand_in TOP_NETLIST=$(TOP_BUILD)/synth.v \
	  RAYCORE_LEF=$(TOP_STAND_IN)/vre_raycore.lef RAYCORE_LIB_SLOW=$(TOP_STAND_IN)/vre_raycore_SS.lib \
	  $(TOP_BUILD)/stand_in/scan_stitch.odb

top-clean:
	rm -rf $(TOP_BUILD)
