include = "signoff/trc_chip.limits.toml"
design = "design.json"
patience = 4                   # the whole chip in one level, about 50,000 cells with pads and SRAMs

[files]
synth = "build/trc_chip/synth/trc_chip.v"
odb = "build/trc_chip/final/trc_chip.odb"
gds = "build/trc_chip/final/trc_chip.gds"

# CORNERS
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# TIMING
[timing]
max_fanout = 8

[[timing.clock]]
name = ["det_launch"]
modes = ["func", "bist"]
period_ns = 14.60              # clock of the det_data registers, behind the output clock gate

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [5.0, 10.0]         # against clk at 20 MHz, which functional modes cut once the chains are stitched
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [5.0, 10.0]         # the tester drives and samples every pin as it does the scan pins
output_ns = [0.0, 10.0]

[[timing.macro_pin]]
name = ["u_pad_det_data_*/pad", "u_pad_det_clk/pad", "u_pad_spi_miso/pad", "u_pad_scan_out_*/pad"]
reason = "the output pads' own capacitance limit lies below any board load, while their delay tables reach 15 pF, above the 10 pF on each pin"

# CROSSINGS
# Synchronizers are named by their first stages, because synthesis merges the top bit of each Gray pointer with the
# binary count's. The held read flag of the SPI command word is named request_read, after the port that it drives.
[[crossing]]
scheme = "synchroniser"
from = ["u_core.*"]
to = ["u_core.u_sample_fifo.u_sync_*", "u_core.u_sample_fifo.u_capture_reset_sync.*", "u_core.u_spi_slave.u_request_sync.*", "u_core.u_spi_slave.u_response_sync.*"]
reason = "Gray pointers of the sample FIFO, its capture reset request and answer, its overflow toggle, and the request and response toggles of the SPI handshake"

[[crossing]]
scheme = "reset"
from = ["u_core.u_sample_fifo.reset_request*"]
to = ["u_core.u_sample_fifo.u_capture_reset_sync.*"]
modes = ["func", "bist"]
reason = "the capture reset request clears the two release flops of the ADC side at once, so that the write side enters the reset with adc_clk stopped, and is released through them"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_sample_fifo.memory"]
reason = "a FIFO word is read only once the synchronized write pointer has passed it"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.held_*", "u_core.u_spi_slave.request_read_reg"]
reason = "the SPI command word is held until the synchronized request toggle has been taken"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.read_word"]
reason = "the SPI read word is loaded into the shift register only once the synchronized response toggle has arrived"

[[crossing]]
scheme = "synchroniser"
from = ["tach", "wrap_end"]
modes = ["func", "bist"]
reason = "outside pins without a clock"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.*reset_sync*"]
modes = ["func", "bist"]
reason = "asserted asynchronously and released through a two-flop synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi_slave.*"]
modes = ["func", "bist"]
reason = "the SPI command word and its toggles take the raw pin, because spi_sclk runs only during a transfer and no synchronizer could release them, and the first transfer comes long after the reset"

# SCAN
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another, open only while the clock is low"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis, and the RTL only ties the scan outputs low"

# POWER
[power]
mode = "func"
