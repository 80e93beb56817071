# ============================================================================
# flat_top.sdc : constraints of the flat timing case
# ============================================================================
# Units: ps and fF.

create_clock -name clk -period 888.9 [get_ports clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]
set_propagated_clock [all_clocks]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports d]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_load 10 [get_ports q]

set_input_delay  -clock clk 100 [get_ports d]
set_output_delay -clock clk 100 [get_ports q]
