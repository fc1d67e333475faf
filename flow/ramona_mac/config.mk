export PROJECT_ROOT ?= $(realpath $(dir $(DESIGN_CONFIG))/../..)

export PLATFORM    = asap7
export DESIGN_NAME = ramona_mac

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE      = $(PROJECT_ROOT)/constraints/ramona_mac_func.sdc
export SYNTH_HDL_FRONTEND = slang

# Macros
# mac_tile is hardened on its own and placed eight times, so synthesis keeps
# it as a black box. The fakeram cells come from their Liberty views.
export SYNTH_BLACKBOXES = mac_tile
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/ramona_mac/synth_canonicalize.tcl
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Libraries
# As in the tile, SLVT is left to timing repair and synthesis maps at the
# slow corner.
export ASAP7_USE_VT = LVT RVT
export CORNER       = WC

# Synthesis
# The units stay as modules, so that the floorplan finds their cells by name.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export ABC_AREA                = 0
