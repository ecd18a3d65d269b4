RAYCORE_BUILD ?= build/raycore
TOP_BUILD ?= build/top
VERIFY_BUILD ?= build/verify
SIM_THREADS ?= 3

# databases of the scan and latency runs, and netlists of the four-state run
SIM_RAYCORE_DATABASE ?= $(RAYCORE_BUILD)/final.odb
SIM_TOP_DATABASE ?= $(TOP_BUILD)/final.odb
RESET_RAYCORE_NETLIST ?= $(RAYCORE_BUILD)/synth.v
RESET_TOP_NETLIST ?= $(TOP_BUILD)/synth.v

SIM_RAYCORE = $(VERIFY_BUILD)/netlist/raycore-$(basename $(notdir $(SIM_RAYCORE_DATABASE)))
SIM_TOP = $(VERIFY_BUILD)/netlist/top-$(basename $(notdir $(SIM_TOP_DATABASE)))-$(notdir $(SIM_RAYCORE))
SIM_CELLS = $(VERIFY_BUILD)/cells.v
SIM_MACROS = models/fakeregfile_128x64.v models/fakeregfile_64x64.v models/fakeram_256x128.v
SIM_TOP_MACROS = $(SIM_MACROS) models/fakeram7_256x256.v
SIM_RAYCORE_RTL = $(shell sed -e 's|//.*||' -e 's|#.*||' rtl/core/files.f | grep -v '^\s*[+-]')
SIM_TOP_RTL = $(shell sed -e 's|//.*||' -e 's|#.*||' rtl/core/files.f rtl/top/files.f | grep -v '^\s*[+-]' | awk '!seen[$$0]++')

SIM_LIBERTY_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SIM_LIBERTY = $(foreach vt,L R SL, \
  $(SIM_LIBERTY_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(SIM_LIBERTY_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(SIM_LIBERTY_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
  $(SIM_LIBERTY_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
  $(SIM_LIBERTY_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib)

# -O1 keeps the C++ build of a few hundred thousand cells to minutes
SIM_VERILATOR = verilator --binary --timing -j $(SIM_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

.PHONY: scan-sim reset-sim latency-netlist refresh-rate

# Cell models from the kit's Liberty. Yosys skips the ICG cells, whose function is
# a state table, so the netlist runs take the clock gate's own model.
SIM_GATE = models/ICGx1_ASAP7_75t_R.v

$(SIM_CELLS): $(SIM_LIBERTY)
	mkdir -p $(@D)
	yosys -q -p "$(foreach library,$(SIM_LIBERTY),read_liberty -ignore_miss_func $(library);) write_verilog -noattr $@"

# netlists and traced chains of both levels
$(SIM_RAYCORE).v $(SIM_RAYCORE).chains &: $(SIM_RAYCORE_DATABASE) $(call content,tb/scan/write_netlist.tcl)
	mkdir -p $(@D)
	SCAN_DATABASE=$(SIM_RAYCORE_DATABASE) SCAN_NETLIST=$(SIM_RAYCORE).v SCAN_CHAINS=$(SIM_RAYCORE).chains \
	  openroad -exit -no_init -threads 1 -log $(SIM_RAYCORE).log tb/scan/write_netlist.tcl

$(SIM_TOP).v $(SIM_TOP).chains &: $(SIM_TOP_DATABASE) $(SIM_RAYCORE).chains $(call content,tb/scan/write_netlist.tcl)
	mkdir -p $(@D)
	SCAN_DATABASE=$(SIM_TOP_DATABASE) SCAN_NETLIST=$(SIM_TOP).v SCAN_CHAINS=$(SIM_TOP).chains \
	  SCAN_PARTITION_CHAINS=$(SIM_RAYCORE).chains \
	  openroad -exit -no_init -threads 1 -log $(SIM_TOP).log tb/scan/write_netlist.tcl

# scan shift
SCAN_RAYCORE_BENCH = $(VERIFY_BUILD)/scan/$(notdir $(SIM_RAYCORE))/raycore_scan
SCAN_TOP_BENCH = $(VERIFY_BUILD)/scan/$(notdir $(SIM_TOP))/top_scan

$(SCAN_RAYCORE_BENCH): $(SIM_CELLS) $(SIM_RAYCORE).v \
  $(call content,$(SIM_MACROS) $(SIM_GATE) tb/scan/scan_chain_check.sv tb/scan/raycore_scan_tb.sv)
	mkdir -p $(@D)
	$(SIM_VERILATOR) --top-module raycore_scan_tb -Mdir $(@D) -o $(@F) \
	  $(SIM_CELLS) $(SIM_GATE) $(SIM_RAYCORE).v $(SIM_MACROS) tb/scan/scan_chain_check.sv tb/scan/raycore_scan_tb.sv \
	  > $(@D).build.log 2>&1 || { tail -20 $(@D).build.log; rm -f $@; exit 1; }

# the four cores share one partition model, built once
$(SCAN_TOP_BENCH): $(SIM_CELLS) $(SIM_RAYCORE).v $(SIM_TOP).v \
  $(call content,$(SIM_TOP_MACROS) $(SIM_GATE) tb/scan/partition.vlt tb/scan/scan_chain_check.sv tb/scan/top_scan_tb.sv)
	mkdir -p $(@D)
	$(SIM_VERILATOR) --hierarchical --top-module top_scan_tb -Mdir $(@D) -o $(@F) tb/scan/partition.vlt \
	  $(SIM_CELLS) $(SIM_GATE) $(SIM_RAYCORE).v $(SIM_TOP).v $(SIM_TOP_MACROS) tb/scan/scan_chain_check.sv tb/scan/top_scan_tb.sv \
	  > $(@D).build.log 2>&1 || { tail -20 $(@D).build.log; rm -f $@; exit 1; }

scan-sim: $(SCAN_RAYCORE_BENCH) $(SCAN_TOP_BENCH)
	$(SCAN_RAYCORE_BENCH) +chains=$(SIM_RAYCORE).chains | tee $(SCAN_RAYCORE_BENCH).log
	$(SCAN_TOP_BENCH) +chains=$(SIM_TOP).chains | tee $(SCAN_TOP_BENCH).log
	grep -qx PASS $(SCAN_RAYCORE_BENCH).log && grep -qx PASS $(SCAN_TOP_BENCH).log

# Four-state reset. Icarus does not read the RTL's SystemVerilog (selects of a
# function's result, enum casts, variable indices in always_comb), so the RTL
# runs as Yosys elaborates it, before any mapping to cells.
RESET_BUILD = $(VERIFY_BUILD)/reset
RESET_ELABORATE = proc; bwmuxmap; opt_clean

$(RESET_BUILD)/vre_raycore_rtl.v: $(call content,rtl/core/files.f $(SIM_RAYCORE_RTL) $(SIM_MACROS))
	mkdir -p $(@D)
	yosys -q -l $(@:.v=.log) -p "read_verilog -lib $(SIM_MACROS); read_slang --ignore-assertions $(SIM_RAYCORE_RTL) --top vre_raycore; \
	  hierarchy -top vre_raycore; $(RESET_ELABORATE); write_verilog -noattr $@"

$(RESET_BUILD)/vre_top_rtl.v: $(call content,rtl/core/files.f rtl/top/files.f $(SIM_TOP_RTL) $(SIM_TOP_MACROS))
	mkdir -p $(@D)
	yosys -q -l $(@:.v=.log) -p "read_verilog -lib $(SIM_TOP_MACROS); read_slang --ignore-assertions $(SIM_TOP_RTL) --top vre_top; \
	  hierarchy -top vre_top; $(RESET_ELABORATE); write_verilog -noattr $@"

$(RESET_BUILD)/raycore_rtl.vvp: $(RESET_BUILD)/vre_raycore_rtl.v $(call content,$(SIM_MACROS) tb/reset/raycore_reset_tb.sv)
	iverilog -g2012 -o $@ -s raycore_reset_tb $< $(SIM_MACROS) tb/reset/raycore_reset_tb.sv

$(RESET_BUILD)/top_rtl.vvp: $(RESET_BUILD)/vre_top_rtl.v $(call content,$(SIM_TOP_MACROS) tb/reset/top_reset_tb.sv)
	iverilog -g2012 -o $@ -s top_reset_tb $< $(SIM_TOP_MACROS) tb/reset/top_reset_tb.sv

# the synthesized top with the partition's netlist in its four places, about 13 minutes to compile
$(RESET_BUILD)/top_netlist.vvp: $(SIM_CELLS) $(RESET_RAYCORE_NETLIST) $(RESET_TOP_NETLIST) \
  $(call content,$(SIM_TOP_MACROS) $(SIM_GATE) tb/reset/top_reset_tb.sv)
	iverilog -g2012 -o $@ -s top_reset_tb $(SIM_CELLS) $(SIM_GATE) $(RESET_RAYCORE_NETLIST) $(RESET_TOP_NETLIST) \
	  $(SIM_TOP_MACROS) tb/reset/top_reset_tb.sv

reset-sim: $(RESET_BUILD)/raycore_rtl.vvp $(RESET_BUILD)/top_rtl.vvp $(RESET_BUILD)/top_netlist.vvp
	@status=0; for run in raycore_rtl top_rtl top_netlist; do \
	  vvp -n $(RESET_BUILD)/$$run.vvp > $(RESET_BUILD)/$$run.log 2>&1; \
	  grep -E '^(ERROR|PASS|FAIL|unknown)' $(RESET_BUILD)/$$run.log | head -n 12 | sed "s/^/$$run: /"; \
	  grep -qx PASS $(RESET_BUILD)/$$run.log || status=1; \
	done; exit $$status

# fixed latencies on the routed netlists
LATENCY_BUILD = $(VERIFY_BUILD)/latency/$(notdir $(SIM_TOP))

$(LATENCY_BUILD)/sources.f: $(SIM_CELLS) $(SIM_RAYCORE).v $(SIM_TOP).v
	mkdir -p $(@D)
	printf '%s\n' $^ > $@

latency-netlist: $(LATENCY_BUILD)/sources.f
	BUILD=$(LATENCY_BUILD) SOURCES=$< THREADS=$(SIM_THREADS) bash tests/latency/run.sh

# refresh rate and chained slice starts on RTL at two and four lanes
refresh-rate:
	BUILD=$(VERIFY_BUILD)/refresh THREADS=$(SIM_THREADS) bash tests/refresh/run.sh
