export DESIGN_NAME = vre_raycore
export DESIGN_NICKNAME = raycore
export PLATFORM = asap7

RAYCORE_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
RAYCORE_FILES_F ?= $(RAYCORE_ROOT)/rtl/core/files.f

# files.f lists one source a line, relative to the repository root
export VERILOG_FILES = $(addprefix $(RAYCORE_ROOT)/,$(shell sed -e 's|//.*||' -e 's|#.*||' $(RAYCORE_FILES_F) | grep -v '^\s*[+-]'))
export SDC_FILE = $(RAYCORE_ROOT)/constraints/vre_raycore.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 937

export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# no full-adder map and no ABC pass inside synth, because the kit's FAx1 and HAxp5 chains are too slow for this clock
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ASAP7_USE_VT = LVT RVT SLVT

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export GDS_ALLOW_EMPTY = fake.*

export SKIP_REPORT_METRICS = 1
