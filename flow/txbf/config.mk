TOP_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_RTL ?= $(TOP_ROOT)/rtl

export DESIGN_NAME = txbf
export PLATFORM = asap7

export VERILOG_FILES = $(TOP_RTL)/txbf_pkg.sv \
  $(sort $(wildcard $(TOP_RTL)/lib/*.sv)) \
  $(sort $(wildcard $(TOP_RTL)/top/*.sv))
export SDC_FILE = $(TOP_ROOT)/constraints/txbf.func.sdc
export SYNTH_HDL_FRONTEND = slang

# srams and partitions
# The partition comes in as its Liberty view, a black box with ports only. Taken from
# its RTL instead, slang gives the black box the RTL's local parameters, which the
# netlist reader of openroad can't parse.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(TOP_BEAM_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(TOP_BEAM_LIB)

# slow corner for mapping, as in the partition
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 888.9

# LVT gives the flops, the clock buffers and the logic; SLVT comes by Vt swap in
# placement.
export ASAP7_USE_VT = LVT

# gates for the adders, mapped for delay against the clock period
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# flat netlist, no clock gates
export SYNTH_HIERARCHICAL = 0
