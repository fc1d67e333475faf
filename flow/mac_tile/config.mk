export PROJECT_ROOT ?= $(realpath $(dir $(DESIGN_CONFIG))/../..)

export PLATFORM    = asap7
export DESIGN_NAME = mac_tile

export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/rtl/,mac_tile.sv mac_lane.sv acc_regfile.sv test_wrapper.sv clock_gate.sv)
export SDC_FILE      = $(PROJECT_ROOT)/constraints/mac_tile_func.sdc
export SYNTH_HDL_FRONTEND = slang

# Libraries
# The first flavor gives the flops and clock buffers. SLVT is left to timing
# repair, which takes it only on critical cells: mapped with it, 46% of the
# tile's cells were SLVT, against a cap of 35%. Synthesis maps at the slow
# corner, because the platform's default is the fast one.
export ASAP7_USE_VT = LVT RVT
export CORNER       = WC

# Synthesis
# Cells keep their module's name, which the floorplan uses to fence each
# lane. The stock adder map (FAx1, HAxp5) makes slow multipliers on ASAP7, so
# it is left empty and ABC maps the adders.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export ABC_AREA                = 0
