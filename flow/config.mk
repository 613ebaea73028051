# Detector synthesis settings

export DESIGN_NAME = srd
export PLATFORM = asap7
SRD_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Sources
export VERILOG_FILES = $(sort $(wildcard $(SRD_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang

# Lane count of the level (the Makefile's LEVEL): srd4 defines SRD_LANES = 4,
# and srd leaves it undefined, so that srd_pkg takes its default of three
ifneq ($(strip $(SRD_LANES)),)
export VERILOG_DEFINES = -D SRD_LANES=$(SRD_LANES)
endif
export SDC_FILE = $(SRD_ROOT)/constraints/srd.sdc

# Macros by name from the platform
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x34.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib

# Map at the slow corner for the channel clock period
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 909

# Map flops and clock buffers to LVT and let timing pick SLVT
# RVT stays loaded because the port drivers of the constraints are RVT buffers.
export ASAP7_USE_VT = LVT RVT SLVT

# Leave adders to ABC
# The platform's full and half adder cells are slow at the slow corner.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Keep every module so that cells can be counted by module
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
