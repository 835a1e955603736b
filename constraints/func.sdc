# CLOCKS
create_clock -name clk -period 7.30 [get_ports clk]
create_clock -name adc_clk -period 10.0 [get_ports adc_clk]
create_clock -name spi_sclk -period 40.0 [get_ports spi_sclk]

# DETECTOR CLOCKS
# The det_data registers hang on the clock gate of the output unit, which opens on every other clk edge, and det_clk
# is the divider re-registered on the falling edge. Edges count along clk, which rises at edge 1 (0 ns) and falls at
# edge 2 (3.65 ns), so each launch at 7.30 ns meets the det_clk rise at 18.25 ns, 1.5 periods later. The gate is
# found from a det_data pad, back through any buffers of the tree.
set clock_pin [lindex [get_fanin -to [get_pins u_pad_det_data_0/c2p] -startpoints_only -flat] 0]
while {1} {
  set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
  set cell [get_cells -of_objects $driver]
  if {[get_property $cell ref_name] eq "sg13g2_slgcp_1"} {
    break
  }
  set clock_pin [get_pins -of_objects $cell -filter "direction == input"]
  if {[llength $clock_pin] != 1} {
    error "the det_data registers are clocked through [get_full_name $cell], not through an sg13g2_slgcp_1 gate"
  }
}
create_generated_clock -name det_launch -source [get_ports clk] -edges {3 4 7} $driver
create_generated_clock -name det_clk -source [get_ports clk] -edges {2 4 6} [get_ports det_clk]

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST PINS
# The flow sets repair_test_paths before it reads this file, which leaves scan_en free, so that the shift and capture
# paths are repaired as well. Read without it, the file holds the functional mode that sign-off times.
set repair_test_paths [expr {[info exists ::repair_test_paths] && $::repair_test_paths}]
set_case_analysis 0 [get_ports test_mode]
if {!$repair_test_paths} {
  set_case_analysis 0 [get_ports scan_en]
}

# BOARD
set_input_transition 1.0 [all_inputs]  ;# board edges, well inside the input pads' tables
set_load 10.0 [all_outputs]

# VARIATION AND LIMITS
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_max_fanout 8 [current_design]

# ADC INPUT
# Every port is a pad, so its budget counts from the clock at its own pad as the board sees it, and the tree's
# insertion delay is timed rather than hidden. On the ADC inputs that costs hold, which the flow repairs.
set adc_inputs [get_ports {adc_data[*] adc_frame}]
set_input_delay -clock adc_clk -max 5.0 $adc_inputs
set_input_delay -clock adc_clk -min 0.5 $adc_inputs

# DETECTOR BUS
set det_outputs [get_ports {det_data[*]}]
set_output_delay -clock det_clk -max 6.6 $det_outputs
set_output_delay -clock det_clk -min -1.0 $det_outputs

# SPI
set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sclk -max 18.0 $spi_inputs
set_input_delay -clock spi_sclk -min 0.0 $spi_inputs
set_output_delay -clock spi_sclk -max 18.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# SCAN PORTS
# Scan data moves only in shift mode, where these ports are timed against the tester. For the flow's repair they keep
# only their hold, so that the ends of each chain are repaired.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay -clock clk -min 5.0 $scan_inputs
set_output_delay -clock clk -min 0.0 $scan_outputs
if {$repair_test_paths} {
  set_input_delay -clock clk -min 5.0 [get_ports scan_en]
} else {
  set_input_delay -clock clk -max 10.0 $scan_inputs
  set_output_delay -clock clk -max 10.0 $scan_outputs

  set stitched 0
  foreach pin [get_fanin -to $scan_outputs -startpoints_only -flat] {
    if {[get_property $pin is_register_clock]} {
      set stitched 1
    }
  }

  # Functional modes cut the scan ports, once the chains are stitched and there are paths to cut.
  if {$stitched} {
    set_false_path -from $scan_inputs
    set_false_path -to $scan_outputs
  }
}

# ASYNCHRONOUS INPUTS
# tach and wrap_end enter through two-flop synchronizers, so one core period bounds them and hold is not checked.
set_max_delay 7.30 -ignore_clock_latency -from [get_ports {tach wrap_end}]
set_false_path -hold -from [get_ports {tach wrap_end}]

# rst_n is asserted asynchronously and released through a synchronizer in each domain, so one core period bounds it and
# removal is not checked. The SPI command word takes the raw pin, whose release waits for the next transfer.
set_max_delay 7.30 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ADC TO CORE CROSSINGS
# FIFO pointers and the capture reset handshake pass through two-flop synchronizers, and a FIFO word is read only once the
# synchronized write pointer has passed it. One core period bounds the skew between bits, and hold is not checked.
set_max_delay 7.30 -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks clk]
set_max_delay 7.30 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks adc_clk]
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks adc_clk]

# SPI TO CORE CROSSINGS
# The command and read words are held while the request and response toggles cross through two-flop synchronizers.
# One core period bounds them, and hold is not checked.
set_max_delay 7.30 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks clk]
set_max_delay 7.30 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sclk]
