TPF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = tpf
export PLATFORM = asap7

# sources
export SYNTH_HDL_FRONTEND = slang
TPF_RTL ?= $(TPF_ROOT)/rtl
export VERILOG_FILES = $(sort $(wildcard $(TPF_RTL)/*.sv))
export SDC_FILE = $(TPF_ROOT)/constraints/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1250

# macros
MACRO_NAMES = fakeram7_2048x39 fakeram_256x128 fakeram7_256x34 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export SYNTH_HIERARCHICAL = 0
export SYNTH_HIER_SEPARATOR = /
export SYNTH_CANONICALIZE_TCL = $(TPF_ROOT)/flow/clock_gate.tcl
export TPF_CLOCK_GATE_MAP = $(TPF_ROOT)/flow/clock_gate.v

# the stock adder map and abc's own pre-mapping give slow ripple logic at 800 MHz
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
