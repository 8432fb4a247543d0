# ORFS synthesis of the beam partition; the project's own stages take over
# from the netlist.

BEAM_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BEAM_RTL ?= $(BEAM_ROOT)/rtl

export DESIGN_NAME = txbf_beam
export PLATFORM = asap7

export VERILOG_FILES = $(BEAM_RTL)/txbf_pkg.sv $(sort $(wildcard $(BEAM_RTL)/beam/*.sv))
export SDC_FILE = $(BEAM_ROOT)/constraints/txbf_beam.func.sdc
export SYNTH_HDL_FRONTEND = slang

# slow corner for mapping
# The platform maps at its default, the fast corner, which leaves abc no
# reason to speed up paths that are short at FF and long at SS.
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 888.9

# LVT gives the flops, the clock buffers and the logic. SLVT is added by Vt
# swap in placement, where the paths that need it are known and its share
# can be held to the limit.
export ASAP7_USE_VT = LVT

# The stock adder map (FAx1, HAxp5) and yosys' generic abc pass give slow
# carry chains at this clock. With an empty map, abc builds the adders and
# the multipliers' trees from gates with its delay script.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# flat netlist, no clock gates
# The datapath registers load a new value in nearly every cycle of traffic,
# so a gate would seldom close and would only add skew and insertion delay.
export SYNTH_HIERARCHICAL = 0

# The phasor table, 257 words of 15 bits read twice in each lane, is a ROM
# that yosys maps to logic; the stock limit of 4096 bits is meant for RAMs.
export SYNTH_MEMORY_MAX_BITS = 16384
