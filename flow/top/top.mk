TOP_BUILD ?= build/top
TOP_FILES_F ?= rtl/top/files.f
RAYCORE_FILES_F ?= rtl/core/files.f
RAYCORE_BUILD ?= build/raycore
TOP_RTL = $(shell sed -e 's|//.*||' -e 's|#.*||' $(TOP_FILES_F) | grep -v '^\s*[+-]')
TOP_SCRIPTS = flow/top
TOP_COMMON = flow/common/kit.tcl flow/common/checks.tcl $(TOP_SCRIPTS)/load.tcl constraints/vre_top.func.sdc
TOP_NETLIST ?= $(TOP_BUILD)/synth.v

# The partition's views that the top is built against. The routed partition's
# views are the default, and a stand-in folder can take their place.
RAYCORE_VIEWS ?= $(RAYCORE_BUILD)/views
RAYCORE_LEF ?= $(RAYCORE_VIEWS)/vre_raycore.lef
RAYCORE_LIB_SLOW ?= $(RAYCORE_VIEWS)/vre_raycore_SS.lib
RAYCORE_LIB_FAST ?= $(RAYCORE_VIEWS)/vre_raycore_FF.lib
TOP_BLOCK_VIEWS = $(RAYCORE_LEF) $(RAYCORE_LIB_SLOW)

# The top's stages follow the content of the partition's views, since an ECO
# inside the partition rewrites them unchanged at its boundary. Each view is
# brought up to date before its digest is taken.
$(call content,$(TOP_BLOCK_VIEWS) $(RAYCORE_LIB_FAST)): $(CONTENT_DIR)/%.md5: | %
TOP_ORFS_RESULTS = $(TOP_BUILD)/orfs/results/asap7/vre_top/base

# DFFHQx4 has no scan twin, and the platform resets DONT_USE_CELLS unless it comes from the command line
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_THREADS ?= 4
TOP_OPENROAD = TOP_ROOT=$(CURDIR) TOP_BUILD=$(TOP_BUILD) TOP_NETLIST=$(TOP_NETLIST) \
  RAYCORE_LEF=$(abspath $(RAYCORE_LEF)) RAYCORE_LIB_SLOW=$(abspath $(RAYCORE_LIB_SLOW)) \
  RAYCORE_LIB_FAST=$(abspath $(RAYCORE_LIB_FAST)) TOP_THREADS=$(TOP_THREADS) \
  TOP_DONT_USE="$(TOP_DONT_USE)" SCAN_EN_FREE=1 openroad -exit -no_init -threads $(TOP_THREADS)

.PHONY: top-synth top-floorplan top-pdn top-place top-repair top-cts top-route top-eco top-final top-views \
  top-stand-in-place top-clean

top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/pins.odb
top-pdn: $(TOP_BUILD)/pdn.odb
top-place: $(TOP_BUILD)/detail_place.odb
top-repair: $(TOP_BUILD)/repair.odb
top-cts: $(TOP_BUILD)/cts.odb
top-route: $(TOP_BUILD)/route.odb
top-eco: $(TOP_BUILD)/eco.odb
top-final: $(TOP_BUILD)/final.gds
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
	# the start values that synth_canonicalize.tcl sets on registers without a reset
	# are not the kit's: the netlist leaves them out
	sed -e '/^ *(\* init = [^*]* \*)$$/d' $(TOP_ORFS_RESULTS)/1_2_yosys.v > $@.tmp
	! grep -n 'init =' $@.tmp
	mv $@.tmp $@

$(TOP_BUILD)/floorplan.odb: $(TOP_NETLIST) \
  $(call content,$(TOP_BLOCK_VIEWS) $(TOP_COMMON) $(TOP_SCRIPTS)/floorplan.tcl)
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

TOP_TREE_COMMON = $(TOP_COMMON) $(TOP_SCRIPTS)/corners.tcl

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/repair.odb \
  $(call content,$(RAYCORE_LIB_FAST) $(TOP_TREE_COMMON) $(TOP_SCRIPTS)/scan_reorder.tcl $(TOP_SCRIPTS)/clock_leaves.tcl \
  $(TOP_SCRIPTS)/cts.tcl)
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/cts.log $(TOP_SCRIPTS)/cts.tcl

$(TOP_BUILD)/global_route.odb: $(TOP_BUILD)/cts.odb \
  $(call content,$(TOP_TREE_COMMON) $(TOP_SCRIPTS)/clock_leaves.tcl $(TOP_SCRIPTS)/global_route.tcl)
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/global_route.log $(TOP_SCRIPTS)/global_route.tcl

TOP_ROUTE_THREADS ?= 12

$(TOP_BUILD)/route.odb: private TOP_THREADS = $(TOP_ROUTE_THREADS)
$(TOP_BUILD)/route.odb: $(TOP_BUILD)/global_route.odb \
  $(call content,$(TOP_TREE_COMMON) $(TOP_SCRIPTS)/detail_route.tcl)
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/detail_route.log $(TOP_SCRIPTS)/detail_route.tcl

# TOP_SKIP_ECO=1 passes the route stage's database on unrepaired, so that a
# sign-off run can judge the top before the ECO; that route is the router's first
# pass only, with its violations.
TOP_SKIP_ECO ?= 0

# The ECO repairs on the extraction of the route stage's first pass: threshold
# swaps, then hold, slew and load, with only the changed cells legalized. The
# whole top is then routed to its end from a new global route, and threshold swaps chosen on the new route's
# extraction are applied to its database. The route is extracted in a session
# of its own, since the extraction rewrites the wires that it reads.
TOP_ECO_SCRIPTS = $(TOP_TREE_COMMON) $(TOP_SCRIPTS)/clock_leaves.tcl flow/common/vt_swap.tcl

$(TOP_BUILD)/route.spef: $(TOP_BUILD)/route.odb $(call content,$(TOP_ECO_SCRIPTS) $(TOP_SCRIPTS)/eco_extract.tcl)
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/eco_extract.log $(TOP_SCRIPTS)/eco_extract.tcl

$(TOP_BUILD)/eco_place.odb $(TOP_BUILD)/eco_grt.odb $(TOP_BUILD)/eco.odb: private TOP_THREADS = $(TOP_ROUTE_THREADS)

$(TOP_BUILD)/eco_place.odb: $(TOP_BUILD)/route.spef \
  $(call content,$(TOP_ECO_SCRIPTS) flow/common/backend.tcl $(TOP_SCRIPTS)/eco_repair.tcl)
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/eco_repair.log $(TOP_SCRIPTS)/eco_repair.tcl

$(TOP_BUILD)/eco_grt.odb: $(TOP_BUILD)/eco_place.odb $(call content,$(TOP_TREE_COMMON) $(TOP_SCRIPTS)/eco_global_route.tcl)
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/eco_global_route.log $(TOP_SCRIPTS)/eco_global_route.tcl

ifeq ($(TOP_SKIP_ECO),1)
$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/route.odb
	cp $(TOP_BUILD)/route.odb $@
else
$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/eco_grt.odb \
  $(call content,$(TOP_ECO_SCRIPTS) flow/common/backend.tcl $(TOP_SCRIPTS)/eco_route.tcl $(TOP_SCRIPTS)/eco_swaps.tcl)
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/eco_route.log $(TOP_SCRIPTS)/eco_route.tcl
	ECO_ROUND=1 $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/eco_swaps.log $(TOP_SCRIPTS)/eco_swaps.tcl
endif

$(TOP_BUILD)/final.odb: $(TOP_BUILD)/eco.odb \
  $(call content,$(TOP_COMMON) $(TOP_SCRIPTS)/clock_leaves.tcl $(TOP_SCRIPTS)/final.tcl)
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/final.log $(TOP_SCRIPTS)/final.tcl

# The partitions' layout comes from their own GDS. The kit ships no layout for
# its fake memories (the slice macros here and the banks inside the
# partitions), and a stand-in partition has none at all.
RAYCORE_GDS ?= $(RAYCORE_VIEWS)/vre_raycore.gds
KIT_PLATFORM = $(FLOW_HOME)/platforms/asap7
TOP_GDS_EMPTY = fake.*$(if $(RAYCORE_GDS),,|vre_raycore)

# The DEF is streamed with each point that carries its own wire extension
# starting a run of its own, so that KLayout draws the wires as the database
# holds them (flow/common/def_stream_paths.py).
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.odb $(RAYCORE_GDS) \
  $(call content,$(TOP_SCRIPTS)/top.mk flow/common/def_stream_paths.py)
	python3 flow/common/def_stream_paths.py $(TOP_BUILD)/final.def $(TOP_BUILD)/final_stream.def
	$${PYTHON_EXE:-python3} $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(KIT_PLATFORM)/KLayout/asap7.lyt --output $(TOP_BUILD)/klayout.lyt \
	  --lef-files $(KIT_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	    $(foreach vt,L R SL,$(KIT_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(KIT_PLATFORM)/lef/fakeram7_256x256.lef $(RAYCORE_LEF) \
	  --reference-dir $(TOP_BUILD)
	GDS_ALLOW_EMPTY="$(TOP_GDS_EMPTY)" klayout -zz -rd design_name=vre_top \
	  -rd in_def=$(TOP_BUILD)/final_stream.def \
	  -rd in_files="$(foreach vt,L R SL,$(KIT_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(RAYCORE_GDS)" \
	  -rd seal_file="" -rd layer_map="" -rd out_file=$@ -rd tech_file=$(TOP_BUILD)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_BUILD)/logs/gds.log 2>&1 || (tail -20 $(TOP_BUILD)/logs/gds.log; exit 1)

$(TOP_BUILD)/views/vre_top.v: $(TOP_BUILD)/final.odb \
  $(call content,$(TOP_COMMON) $(TOP_SCRIPTS)/views.tcl)
	mkdir -p $(TOP_BUILD)/views
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/views.log $(TOP_SCRIPTS)/views.tcl

# Until the partition is routed, the top is built against a stand-in written
# from one of its databases, by default the placed and stitched one, which
# already has its outline, pins, supply pins and scan outputs. The post-tree
# database (RAYCORE_STAND_IN_SOURCE=$(RAYCORE_BUILD)/cts.odb) gives its clock
# insertion too.
TOP_STAND_IN = $(TOP_BUILD)/raycore_stand_in
RAYCORE_STAND_IN_SOURCE ?= $(RAYCORE_BUILD)/scan_stitch.odb

$(TOP_STAND_IN)/vre_raycore.lef: $(RAYCORE_STAND_IN_SOURCE) \
  $(call content,$(TOP_SCRIPTS)/raycore_stand_in.tcl flow/common/kit.tcl constraints/vre_raycore.func.sdc)
	mkdir -p $(TOP_STAND_IN) $(TOP_BUILD)/logs
	for corner in FF SS; do \
	  CORNER=$$corner TOP_ROOT=$(CURDIR) TOP_STAND_IN=$(TOP_STAND_IN) RAYCORE_SOURCE=$(RAYCORE_STAND_IN_SOURCE) \
	    openroad -exit -no_init -threads $(TOP_THREADS) -log $(TOP_BUILD)/logs/raycore_stand_in_$$corner.log \
	    $(TOP_SCRIPTS)/raycore_stand_in.tcl || exit 1; \
	done

top-stand-in-place: $(TOP_STAND_IN)/vre_raycore.lef $(TOP_BUILD)/synth.v
	$(MAKE) TOP_BUILD=$(TOP_BUILD)/stand_in TOP_NETLIST=$(TOP_BUILD)/synth.v RAYCORE_VIEWS=$(TOP_STAND_IN) \
	  $(TOP_BUILD)/stand_in/scan_stitch.odb

# every later top target against the stand-in, such as top-stand-in-repair
top-stand-in-%: $(TOP_STAND_IN)/vre_raycore.lef $(TOP_BUILD)/synth.v
	$(MAKE) TOP_BUILD=$(TOP_BUILD)/stand_in TOP_NETLIST=$(TOP_BUILD)/synth.v RAYCORE_VIEWS=$(TOP_STAND_IN) \
	  RAYCORE_GDS= top-$*

top-clean:
	rm -rf $(TOP_BUILD)
