export PLATFORM = asap7
export DESIGN_NAME = vre_top
export DESIGN_NICKNAME = vre_top

TOP_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
TOP_FILES_F ?= $(TOP_ROOT)/rtl/top/files.f
RAYCORE_FILES_F ?= $(TOP_ROOT)/rtl/core/files.f

# The partition's sources give only its ports here: it is a black box, so
# the top synthesizes before the partition's views exist.
export VERILOG_FILES = $(addprefix $(TOP_ROOT)/,$(shell sed -e 's|//.*||' -e 's|#.*||' $(TOP_FILES_F) $(RAYCORE_FILES_F) | grep -v '^\s*[+-]' | awk '!seen[$$0]++'))
export VERILOG_INCLUDE_DIRS = $(TOP_ROOT)/rtl/top $(TOP_ROOT)/rtl/core
export SYNTH_BLACKBOXES = vre_raycore
export SYNTH_CANONICALIZE_TCL = $(TOP_ROOT)/flow/top/synth_canonicalize.tcl
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(TOP_ROOT)/constraints/vre_top.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 937

export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# no full-adder map and no ABC pass inside synth, as in the partition
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ASAP7_USE_VT = LVT RVT SLVT

# the partition's memories are named only so that its sources elaborate
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export GDS_ALLOW_EMPTY = fake.*

export SKIP_REPORT_METRICS = 1
