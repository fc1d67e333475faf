source flow/scripts/libraries.tcl
read_db $::env(BUILD_DIR)/scan.odb
read_sdc constraints/$::env(LEVEL)_flow.sdc
source $platform/setRC.tcl
source flow/$::env(LEVEL)/settings.tcl
set_dont_use $::env(DONT_USE)

# Port buffers
buffer_ports

# Global placement
# Timing-driven placement keeps none of its trial buffers. They would belong
# to no fence, so the placer would push them out of the lanes.
global_placement -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0
report_design_area
# Supplies of the buffers added here
global_connect
write_db $::env(BUILD_DIR)/global_place.odb
