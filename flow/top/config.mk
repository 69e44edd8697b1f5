PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM = asap7
export DESIGN_NAME = fxm_top
export DESIGN_NICKNAME = fxm_top

# SOURCES
TOP_RTL ?= $(PROJECT_ROOT)/rtl/fxm_pkg.sv $(filter-out %/fxm_pkg.sv,$(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export VERILOG_FILES = $(TOP_RTL)
export SDC_FILE = $(PROJECT_ROOT)/constraints/top_func.sdc
export SYNTH_HDL_FRONTEND = slang

# HARDENED PARTITION
# The SRAM view is read only so that the derate on its cell resolves at the top.
TOP_VIEWS ?= $(PROJECT_ROOT)/build/top/partition
export SYNTH_BLACKBOXES = fxm_partition
export ADDITIONAL_LEFS = $(TOP_VIEWS)/fxm_partition.lef
export ADDITIONAL_LIBS = $(TOP_VIEWS)/fxm_partition_SS.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# SYNTHESIS
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
