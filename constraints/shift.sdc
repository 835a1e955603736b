# CLOCKS
create_clock -name clk -period 50.0 [get_ports clk]

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST PINS
# test_mode puts clk on the ADC and SPI domains through their clock muxes and hands rst_n straight to every register.
# scan_en stays free, so capture cycles are timed at the shift clock as well.
set_case_analysis 1 [get_ports test_mode]

# BOARD
set_input_transition 1.0 [all_inputs]  ;# board edges, well inside the input pads' tables
set_load 10.0 [all_outputs]

# VARIATION AND LIMITS
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_max_fanout 8 [current_design]

# TESTER PINS
# The tester drives and samples every pin in step with clk at its pad, so the functional pins take the scan pins'
# budget here. Inputs change no sooner than 5 ns after the edge, which covers the clk tree's insertion delay of about
# 2.5 ns without delay cells, since the ADC pins also feed functional paths with little setup to spare.
set tester_inputs [get_ports {rst_n adc_data[*] adc_frame tach wrap_end spi_cs_n spi_mosi scan_en scan_in[*]}]
set tester_outputs [get_ports {det_clk det_data[*] spi_miso scan_out[*]}]
set_input_delay -clock clk -max 10.0 $tester_inputs
set_input_delay -clock clk -min 5.0 $tester_inputs
set_output_delay -clock clk -max 10.0 $tester_outputs
set_output_delay -clock clk -min 0.0 $tester_outputs
