PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM = asap7
export DESIGN_NAME = fxm_partition
export DESIGN_NICKNAME = fxm_partition

# SOURCES
PARTITION_RTL ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(PROJECT_ROOT)/designs/fxm_partition.json))
export VERILOG_FILES = $(PARTITION_RTL)
export SDC_FILE = $(PROJECT_ROOT)/constraints/partition_flow.sdc
export SYNTH_HDL_FRONTEND = slang

# SRAM
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# SYNTHESIS
export CORNER = WC
export SYNTH_ARGS = -noabc

# LVT comes first, so flops and clock buffers are LVT. With ABC's speed script
# the SLVT share of the placed cells stays under 32%.
export ASAP7_USE_VT = LVT RVT SLVT

# The kit's adder cells are slow, so adders are mapped to plain gates.
export ADDER_MAP_FILE =

# Every module keeps its hierarchy, so that cells carry their unit's name, by
# which the floorplan places the macro columns.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
