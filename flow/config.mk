# Synthesis of dlp_top with OpenROAD-flow-scripts

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
VIEWS_DIR ?= $(PROJECT_ROOT)/build/flow/views

export DESIGN_NAME = dlp_top
export DESIGN_NICKNAME = dlp_top
export PLATFORM = sky130hd

# Sources: the package first, then every unit
export VERILOG_FILES ?= $(PROJECT_ROOT)/rtl/dlp_pkg.sv \
  $(filter-out %/dlp_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc

# SystemVerilog through slang, built into yosys
export SYNTH_HDL_FRONTEND = slang

# SRAM views made at run time by scripts/sram_views
export ADDITIONAL_LEFS = $(VIEWS_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
export ADDITIONAL_LIBS = $(VIEWS_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# Keep every module, so that cells carry their unit's name (the stall hub and the
# lane clock gates are placed by name) and equal registers of different lanes are
# not merged into one flop that serves the whole field.
export SYNTH_HIERARCHICAL = 1

# The area script of ABC maps for delay with buffering and sizing, which suits a
# block whose slow corner is twice as slow as the library that synthesis reads.
export ABC_AREA = 1

# No full-adder cells: a sky130 full adder takes about 1.2 ns at the slow corner, so
# ripple chains would set the clock. Adders become parallel-prefix logic instead.
export ADDER_MAP_FILE :=

# Skip the generic ABC pass inside synth, which restructures adders into slow chains
# before the library mapping runs.
export SYNTH_ARGS = -noabc

# Use at most 8 cores
export NUM_CORES = 8
