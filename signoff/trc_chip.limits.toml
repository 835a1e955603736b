kind = "block"
kit = "ihp-sg13g2"
cells = 62000                  # ceiling: twice the 31,000-instance estimate

# CORNERS
[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# POWER AND DROP
# Static drop is linear in current, so 24 mV (2% of 1.2 V) at 1.25 times
# the virus power is 1.6% at the virus power itself.
[limits]
ir_drop_pct = 1.6

[power]
workload = "test=virus"

[[goal]]
figure = "ir_drop_margin_mv"
value = "ir_drop_mv * 1.25"
max = 24.0

# LAYERS AND FILL
# Every metal is available, and the ports sit on the bond pads on TopMetal2.
[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

[decks]
density = true

# CLOCKS
[timing]
max_delay_ns = 7.30            # crossings and asynchronous inputs: one core period

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 50.0

[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 7.30

[[timing.clock]]
name = ["det_clk"]
modes = ["func", "bist"]
period_ns = 14.60

[[timing.clock]]
name = ["det_clk"]
modes = ["shift"]
period_ns = 100.0
optional = true

[[timing.clock]]
name = ["adc_clk"]
modes = ["func", "bist"]
period_ns = 10.0

[[timing.clock]]
name = ["spi_sclk"]
modes = ["func", "bist"]
period_ns = 40.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.22]

# PORTS
[[timing.port]]
name = ["adc_data*", "adc_frame"]
modes = ["func", "bist"]
input_ns = [0.5, 5.0]

[[timing.port]]
name = ["det_data*"]
modes = ["func", "bist"]
output_ns = [-1.0, 6.6]

[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func", "bist"]
input_ns = [0.0, 18.0]         # no minimum is given: data may change at the edge

[[timing.port]]
name = ["spi_miso"]
modes = ["func", "bist"]
output_ns = [0.0, 18.0]

[[timing.port]]
name = "*"
load_ff = 10000                # board load on every output

# OUTLINE
# Fixed at RTL freeze: the pad-limited die of 2,140 x 2,540 um, set by the
# north and east pad rows; the 53% starting utilization would need less.
[[goal]]
figure = "die_area_um2"
max = 5436000.0

# THROUGHPUT
[[goal]]
figure = "bench_retimed_msps"  # FIGURE retimed_msps of run test=sustained
min = 198.0                    # 200 MS/s peak, less 1% for the symbol-rate offset
