# CLOCKS
create_clock -name clk -period 7.233 [get_ports clk]
create_clock -name pclk -period 20.833 [get_ports pclk]

set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
set_case_analysis 0 [get_ports scan_en] ;# no shifting in mission mode
set_case_analysis 0 [get_ports test_mode] ;# reset synchronizers in use

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {corr_data* corr_valid irq}] ;# across the die to the timing controller

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# Sample stream and wake, west
set stream_inputs [get_ports {s_axis_tdata* s_axis_tvalid wake}]
set_input_delay {*}$outside -max 2.9 $stream_inputs
set_input_delay {*}$outside -min 0.0 $stream_inputs
set_output_delay {*}$outside -max 2.9 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0.0 [get_ports s_axis_tready]

# Correction record and interrupt, east
set record_outputs [get_ports {corr_data* corr_valid irq}]
set_input_delay {*}$outside -max 3.6 [get_ports corr_ready]
set_input_delay {*}$outside -min 0.0 [get_ports corr_ready]
set_output_delay {*}$outside -max 3.6 $record_outputs
set_output_delay {*}$outside -min 0.0 $record_outputs

# APB, north
set apb_inputs [get_ports {paddr* psel penable pwrite pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr}]
set_input_delay {*}$apb_outside -max 9.4 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 9.4 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# Memory BIST, south, registered on both sides
set bist_inputs [get_ports {bist_en bist_men* bist_wen bist_ren bist_addr* bist_din* bist_bm*}]
set_input_delay {*}$outside -max 3.6 $bist_inputs
set_input_delay {*}$outside -min 0.0 $bist_inputs
set_output_delay {*}$outside -max 3.6 [get_ports bist_dout*]
set_output_delay {*}$outside -min 0.0 [get_ports bist_dout*]

# Scan, south, timed in the shift mode
set_input_delay {*}$outside -max 10.0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 10.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# Mission mode never samples scan data, since scan_en is 0, but the kit's scan flops check
# their scan input whatever the enable. Setup on the scan ports is dropped and hold kept.
set_false_path -setup -from [get_ports scan_in*] -to [get_clocks clk] ;# scan data only moves while shifting
set_false_path -setup -to [get_ports scan_out*] ;# scan data only moves while shifting

# The chain that carries the APB flops reaches them from a core-clock element, its scan input
# or a core flop. In mission mode that step is a crossing which nothing samples, and it takes
# the crossings' bound. Scan flops exist from scan replacement on, so earlier stages skip it.
set apb_scan_inputs [get_pins -quiet -of_objects [all_registers -clock pclk] -filter "name == SCD"]
if {[llength $apb_scan_inputs] > 0} {
  # The step reaches the APB flop's scan input within one core period
  set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk] -to $apb_scan_inputs
  # From the scan input the bound adds the port's 10 ns budget to that period
  set_max_delay 17.0 -ignore_clock_latency -from [get_ports scan_in*] -to $apb_scan_inputs
  # No hold check, since mission mode never shifts the chain
  set_false_path -hold -from [get_clocks clk] -to $apb_scan_inputs
}

# The lockup latch passes a chain from pclk to clk flops. In mission mode that is a crossing
# which nothing samples, and it takes the crossings' bound. The latch exists from scan
# stitching on, so the flow's earlier stages skip these two lines.
if {[llength [get_cells -quiet u_scan_lockup]] > 0} {
  # The latch reaches the next flop's scan input within one core period
  set_max_delay 7.0 -ignore_clock_latency -from [get_cells u_scan_lockup]
  # No hold check, since mission mode never shifts the chain
  set_false_path -hold -from [get_cells u_scan_lockup]
}

# RESETS
# presetn asserts at once and is released through a synchronizer in pclk. rst_n is taken as
# data by a synchronizer in clk, whose registers assert and release the core's clear and
# core_live at clk edges, so every path from them is timed in full. The zero input delay only
# gives each port its clock, and the bound below replaces the clock's period.
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_input_delay 0.0 -clock pclk [get_ports presetn]
set reset_ports [get_ports {rst_n presetn}]

# presetn's release must reach every register it clears, and rst_n the synchronizer's first
# stage, within one core period
set_max_delay 7.0 -ignore_clock_latency -from $reset_ports
# No hold or removal check from the ports: presetn asserts asynchronously and is released
# through a synchronizer, and rst_n reaches only a first stage
set_false_path -hold -from $reset_ports

# CROSSINGS
# The bridge holds a request's address, data and direction from its toggle until the
# acknowledge, and the acknowledge's data until the next request, so the other side reads them
# only after at least two synchronizer stages. The core copies the held request into registers of its
# own clock as it takes it, and the APB side copies the answer into prdata and pslverr.
set request_held [get_cells {u_apb_bridge/request_toggle* u_apb_bridge/request_address* u_apb_bridge/request_write* u_apb_bridge/request_wdata*}]
set ack_held [get_cells {u_apb_bridge/ack_toggle* u_apb_bridge/ack_rdata* u_apb_bridge/ack_error*}]

# The held request reaches the core clock within one core period of its launch
set_max_delay 7.0 -ignore_clock_latency -from $request_held -to [get_clocks clk]
# No hold check, since the core reads the request four synchronizer stages after it settles
set_false_path -hold -from $request_held -to [get_clocks clk]
# The held acknowledge reaches the APB clock within one core period of its launch
set_max_delay 7.0 -ignore_clock_latency -from $ack_held -to [get_clocks pclk]
# No hold check, since the APB side reads the answer two synchronizer stages after it settles
set_false_path -hold -from $ack_held -to [get_clocks pclk]

# A synchronizer's first stage takes only signals of the other clock or of a reset port
set first_stages [get_pins -of_objects [get_cells -hierarchical *stage_1*] -filter "direction == input && name == D"]
# Each such signal arrives within one core period, like the held registers
set_max_delay 7.0 -ignore_clock_latency -to $first_stages
# No hold check into a first stage, whose input is asynchronous by design
set_false_path -hold -to $first_stages
