# The buffer that clocks bank 0 made six times slower at the late edge, so that the memory sees
# the clock after the flops instead of before them
set bank_clock [get_pins u_window/u_bank_0/u_macro/A_CLK]
set bank_clock_driver [get_pins -of_objects [get_nets -of_objects $bank_clock] -filter "direction == output"]
set_timing_derate -late 6.0 -cell_delay [get_cells -of_objects $bank_clock_driver]
