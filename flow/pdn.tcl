# ============================================================================
# pdn.tcl : power grid
# ============================================================================
source [file dirname [info script]]/load.tcl
load_stage floorplan

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Grid of the level
source $project/flow/$level/pdn.tcl
pdngen

# Every supply pin reaches its net
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
save_stage pdn
