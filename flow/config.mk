export PLATFORM = ihp-sg13g2
export DESIGN_NAME = tamegan_acq
export DESIGN_NICKNAME = tamegan_acq

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
include $(PROJECT_ROOT)/flow/files.mk

export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/flow/constraints/func.sdc

# reading
export SYNTH_HDL_FRONTEND = slang
export SYNTH_REPEATABLE_BUILD = 1

# macros and corners
export ADDITIONAL_LEFS = $(KIT_MACRO_LEFS)
export ADDITIONAL_LIBS = $(KIT_MACRO_SLOW_LIBS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_CELL_SLOW_LIB) $(KIT_MACRO_SLOW_LIBS)
export FAST_LIB_FILES = $(KIT_CELL_FAST_LIB) $(KIT_MACRO_FAST_LIBS)

# map against the slow corner, where timing is signed off, rather than the
# platform's typical default
export LIB_FILES = $(SLOW_LIB_FILES)

# mapping
# the platform reads the period from the SDC by pattern and finds only a
# variable there, so it is given here, and the area script is the one that
# maps against that period (its buffers are removed at the floorplan)
export ABC_CLOCK_PERIOD_IN_PS = 11764
export ABC_AREA = 1
