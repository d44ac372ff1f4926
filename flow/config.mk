# Tile decoder, ORFS synthesis settings

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export PLATFORM = asap7
export DESIGN_NAME = tile_decoder
export DESIGN_NICKNAME = tile_decoder

# Sources
TD_LANES ?= 4
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export VERILOG_DEFINES = -DTD_LANES=$(TD_LANES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/flow.sdc
# ABC sees the SRAM read data arriving at 0 ps, so it maps the accumulator's
# adders after the macros for area. The period it is given is the clock less
# the macro's derated clock-to-output (about 240 ps), which maps that cycle for
# delay.
export ABC_CLOCK_PERIOD_IN_PS = 700

# Read the RTL with the slang frontend, which takes the full SystemVerilog of
# the sources (return in functions among it) where the stock reader stops.
export SYNTH_HDL_FRONTEND = slang
export YOSYS_FLAGS = -m slang -v 3

# Libraries
# LVT comes first, so flops and clock buffers are LVT and SLVT serves only where
# timing asks for it.
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Mapping
# The stock adder map (FAx1, HAxp5) gives slow adders at this clock, so adders are
# left to ABC, which maps the whole design for delay.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export SYNTH_HIERARCHICAL = 0
