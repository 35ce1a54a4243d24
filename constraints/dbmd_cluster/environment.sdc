# Cluster drivers, loads and derates

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

# write_timing_model would count the clock drivers into every arc of the
# top's views, so they are left undriven while the views are written
if {![info exists timing_view] || !$timing_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk pclk}]
}
set_load 4 [all_outputs]

# On-chip variation. The SRAMs sit inside the lanes, whose views come in every corner.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
