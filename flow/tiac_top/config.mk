# ============================================================================
# config.mk : ORFS synthesis settings for tiac_top
# ============================================================================
# ORFS runs from its own folder, so every project path is absolute.
PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
BUILD_DIR   := $(PROJECT_DIR)/build

# Design
export PLATFORM        = asap7
export DESIGN_NAME     = tiac_top
export DESIGN_NICKNAME = tiac_top

# Sources: every unit; the tile and the SRAM stay black boxes
export VERILOG_FILES = $(PROJECT_DIR)/rtl/tiac_pkg.sv \
                       $(filter-out $(PROJECT_DIR)/rtl/tiac_pkg.sv, $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE      = $(PROJECT_DIR)/constraints/tiac_top.func.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES   = tiac_tile

# Macros: the tile's views from its own run, and the platform's register file
PLATFORM_ASAP7 := $(FLOW_HOME)/platforms/asap7
export ADDITIONAL_LEFS = $(BUILD_DIR)/tiac_tile/views/tiac_tile.lef \
                         $(PLATFORM_ASAP7)/lef/fakeregfile_32x46.lef
# The tile's Liberty is left out: read beside the RTL black box, whose
# instances carry the tile's parameters, it stops Yosys's hierarchy pass
# ("does not have a parameter"). The floorplan reads the tile's views.
export ADDITIONAL_LIBS = $(PLATFORM_ASAP7)/lib/NLDM/fakeregfile_32x46.lib

# Corner: synthesis maps at the slow corner
export CORNER                 = WC
export ABC_CLOCK_PERIOD_IN_PS = 888.9

# Mapping, as for the tile
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 0
export ASAP7_USE_VT   = LVT RVT SLVT

# Hierarchy: every unit keeps its name for the floorplan's queries, the
# time base (about 300 cells) too
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The fakeregfile has no layout: the GDS merge must accept an empty cell.
export GDS_ALLOW_EMPTY = fakeregfile.*

# DONT_USE_CELLS is given on make's command line, because the platform
# overwrites it: DFFHQx4 has no scan twin and is added there.
