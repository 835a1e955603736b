DESIGN = trc_chip
SDC_FILE = constraints/func.sdc
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref

# ARITHMETIC
calc = $(shell awk 'BEGIN { printf "%.3f", $(1) }')
ceil_to = $(shell awk 'BEGIN { x = ($(1)) / ($(2)); n = int(x); if (n < x - 1e-9) n++; printf "%.3f", n * ($(2)) }')
floor_to = $(shell awk 'BEGIN { printf "%.3f", int(($(1)) / ($(2)) + 1e-9) * ($(2)) }')
max = $(shell awk 'BEGIN { printf "%.3f", (($(1)) > ($(2))) ? ($(1)) : ($(2)) }')

# KIT VIEWS
TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
PAD_LEFS = $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef
STATE_SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist
PROFILE_SRAM = RM_IHPSG13_1P_256x32_c2_bm_bist
MACRO_LEFS = $(KIT_REF)/sg13g2_sram/lef/$(STATE_SRAM).lef $(KIT_REF)/sg13g2_sram/lef/$(PROFILE_SRAM).lef
LIB_SLOW = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
LIB_PADS_SLOW = $(KIT_REF)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
LIB_MACROS_SLOW = $(KIT_REF)/sg13g2_sram/lib/$(STATE_SRAM)_slow_1p08V_125C.lib \
                  $(KIT_REF)/sg13g2_sram/lib/$(PROFILE_SRAM)_slow_1p08V_125C.lib
WIRE_RC_TCL = $(PLATFORM_DIR)/setRC.tcl

# SYNTHESIS
# The generic ABC pass inside synth maps for area and turned every adder into a ripple chain, so it is replaced by
# MERGE_SCRIPT, which only merges equal signals (registers with equal inputs inside a module still merge).
SYNTH_ARGS = -noabc
MERGE_SCRIPT = flow/abc_merge.script
SYNTH_DONT_USE = sg13g2_IOPad* sg13g2_Corner sg13g2_Filler* bondpad_* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold \
                 sg13g2_dfrbp_2 sg13g2_dlygate* sg13g2_antennanp
ABC_SCRIPT = flow/abc_delay.script
ABC_PERIOD_PS = 7300
ABC_DRIVER = sg13g2_buf_4
ABC_LOAD_FF = 6.0
TIE_HIGH = sg13g2_tiehi L_HI
TIE_LOW = sg13g2_tielo L_LO
BUFFER_CELLS = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
TIE_CELLS = sg13g2_tiehi sg13g2_tielo

# PAD RING
PADS_WEST = u_pad_adc_data_0 u_pad_adc_data_1 u_pad_adc_data_2 u_pad_adc_data_3 u_pad_adc_data_4 u_pad_adc_data_5 \
            u_pad_adc_frame u_pad_iovss_west u_pad_vdd_west u_pad_clk u_pad_vss_west u_pad_adc_clk u_pad_iovdd_west \
            u_pad_adc_data_6 u_pad_adc_data_7 u_pad_adc_data_8 u_pad_adc_data_9 u_pad_adc_data_10 u_pad_adc_data_11
PADS_EAST = u_pad_det_data_0 u_pad_det_data_1 u_pad_det_data_2 u_pad_det_data_3 u_pad_det_data_4 u_pad_det_data_5 \
            u_pad_det_data_6 u_pad_det_data_7 u_pad_det_data_8 u_pad_iovss_east u_pad_vss_east u_pad_det_clk \
            u_pad_vdd_east u_pad_iovdd_east u_pad_det_data_9 u_pad_det_data_10 u_pad_det_data_11 u_pad_det_data_12 \
            u_pad_det_data_13 u_pad_det_data_14 u_pad_det_data_15 u_pad_det_data_16 u_pad_det_data_17
PADS_SOUTH = u_pad_tach u_pad_wrap_end u_pad_rst_n u_pad_iovdd_south u_pad_vdd_south u_pad_spi_sclk u_pad_vss_south \
             u_pad_iovss_south u_pad_spi_cs_n u_pad_spi_mosi u_pad_spi_miso
PADS_NORTH = u_pad_scan_in_0 u_pad_scan_in_1 u_pad_scan_in_2 u_pad_vdd_north_west u_pad_vss_north_west \
             u_pad_scan_in_3 u_pad_scan_in_4 u_pad_scan_in_5 u_pad_test_mode u_pad_scan_en u_pad_scan_out_0 \
             u_pad_scan_out_1 u_pad_scan_out_2 u_pad_vdd_north_east u_pad_vss_north_east u_pad_scan_out_3 \
             u_pad_scan_out_4 u_pad_scan_out_5
SUPPLY_PAD_PATTERN = u_pad_(io)?v(dd|ss)_
PAD_CORNER = sg13g2_Corner
PAD_FILLERS = sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
BOND_PAD = bondpad_70x70
PAD_WIDTH = 80
PAD_LENGTH = 180
BOND_SIZE = 70
SEAL_OFFSET = 70
SUPPLY_PAD_GAP = 10
CORE_RING_SPACE = 20

supply_gaps = $(shell echo $(1) | awk '{ n = 0; for (i = 1; i < NF; i++) \
  if ($$i ~ /$(SUPPLY_PAD_PATTERN)/ || $$(i + 1) ~ /$(SUPPLY_PAD_PATTERN)/) n++; print n }')
row_length = $(call calc, $(words $(1)) * $(PAD_WIDTH) + $(call supply_gaps,$(1)) * $(SUPPLY_PAD_GAP))

PAD_RING_DEPTH := $(call calc, $(SEAL_OFFSET) + $(BOND_SIZE) + $(PAD_LENGTH))
PAD_ROW_X := $(call max,$(call row_length,$(PADS_NORTH)),$(call row_length,$(PADS_SOUTH)))
PAD_ROW_Y := $(call max,$(call row_length,$(PADS_EAST)),$(call row_length,$(PADS_WEST)))
DIE_WIDTH := $(call calc, $(PAD_ROW_X) + 2 * $(PAD_RING_DEPTH))
DIE_HEIGHT := $(call calc, $(PAD_ROW_Y) + 2 * $(PAD_RING_DEPTH))

# CORE
SITE = CoreSite
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
TRACK_PITCH_X = 0.48
TRACK_PITCH_Y = 0.42
CORE_X0 := $(call ceil_to, $(PAD_RING_DEPTH) + $(CORE_RING_SPACE), $(SITE_WIDTH))
CORE_Y0 := $(call ceil_to, $(PAD_RING_DEPTH) + $(CORE_RING_SPACE), $(TRACK_PITCH_Y))
CORE_WIDTH := $(call floor_to, $(DIE_WIDTH) - $(PAD_RING_DEPTH) - $(CORE_RING_SPACE) - $(CORE_X0), $(SITE_WIDTH))
CORE_HEIGHT := $(call floor_to, $(DIE_HEIGHT) - $(PAD_RING_DEPTH) - $(CORE_RING_SPACE) - $(CORE_Y0), $(ROW_HEIGHT))
DIE_AREA := 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
CORE_AREA := $(CORE_X0) $(CORE_Y0) $(call calc, $(CORE_X0) + $(CORE_WIDTH)) $(call calc, $(CORE_Y0) + $(CORE_HEIGHT))

# FLOORPLAN
ROUTING_LAYERS = Metal2-Metal5
ROUTING_ADJUSTMENT = Metal2 0.3 Metal3 0.2 Metal4 0.1 Metal5 0.1
KEEPOUT_SIZE := $(call ceil_to, $(CORE_WIDTH) / 5, 0.005)
KEEPOUT_LAYERS = Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2
STACK_WIDTH := $(shell awk '$$1 == "SIZE" { print $$2; exit }' $(KIT_REF)/sg13g2_sram/lef/$(STATE_SRAM).lef)
# The top channel ends beside the keep-out, so the stack stands STACK_EAST_GAP west of it. With the stack centred, the
# 46 um left there could not carry the nets between the top channel and the east column.
STACK_EAST_GAP = 166
STACK_X0 := $(call floor_to, $(CORE_WIDTH) - $(KEEPOUT_SIZE) - $(STACK_EAST_GAP) - $(STACK_WIDTH), $(SITE_WIDTH))
MACRO_HALO = 20
MACRO_PIN_HALO = 4
MACRO_SPACING = 20
PROFILE_SPACING = 20
BAND_UTILIZATION = 0.53
CONTROL_UTILIZATION = 0.27           # global route of the 0.53 band overflowed around it
BAND_MIN_HEIGHT = 60
LANE_PATTERN = u_core.g_lane\[%d\].u_lane.*
CONTROL_PATTERNS = u_core.u_tach_model.* u_core.u_turnaround.* u_core.u_spi_slave.* u_core.u_registers.* \
                   u_core.u_mbist.* u_core.u_reset_sync*

# POWER GRID
# Ring widths and spacings are given for TopMetal1 (east and west sides) and TopMetal2 (north and south sides). The
# TopMetal2 sides are over 5 um wide and run side by side along the whole core, so they keep the 5 um of TM2.bR; at
# 5.5 um wide they end as far out as the TopMetal1 sides, 18 um outside the core, 2 um clear of the pad cells.
RING_WIDTH = 7 5.5
RING_SPACING = 2 5
RING_OFFSET = 2
RAIL_WIDTH = 0.44
STRAP_WIDTH = 4
STRAP_SPACING = 2
STRAP_PITCH = 90                 # 14.5 mV worst drop at 171 mW, 1.25 times the estimated virus power
BAND_STRAP_PITCH = 30
KEEPOUT_STRAP_MARGIN = 15
MACRO_STRAP_WIDTH = 2
MACRO_STRAP_PITCH = 28
# Pad straps are split into fingers, because TopMetal wider than 30 um needs slits (Slt.c). The gap meets the 5 um
# that TopMetal2 asks between wide lines running side by side for over 50 um (TM2.bR).
PAD_STRAP_WIDTH = 20
PAD_STRAP_GAP = 5

# PLACEMENT
# The first full route of a 0.60 placement left its markers spread over every column, nearly all Metal2 shorts and
# spacing at cell pins. A lower density and one free site on the right of each cell leave room for pin access.
PLACE_DENSITY = 0.55
PLACE_PADDING = 1
PLACE_DONT_USE = sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate* \
                 sg13g2_antennanp
TIMING_DRIVEN = 1
PLACE_SETUP_MARGIN = 0.0
# The Liberty slew limit of 2.5 ns lets repair_design leave a weak gate on a long net. The routed database of
# commit e7d828c held 2,042 pins over 1.0 ns, and its worst recovery and clock-gate paths spent 1.4 to 2.4 ns on one
# such net, so every repair aims at 1.0 ns and 80% of the capacitance limit.
REPAIR_DESIGN_ARGS = -slew_margin 60 -cap_margin 20
SETUP_UNCERTAINTY = 0.22
DERATE_EARLY = 0.95
DERATE_LATE = 1.05
IMAGE_WIDTH = 2000
SCAN_STITCH_TCL =
ZONE_BUFFER = sg13g2_buf_2
TREE_BUFFER = sg13g2_buf_4
TREE_FANOUT = 8
TREE_MIN_FANOUT = 64
CLOCK_PINS = CLK A_CLK A_BIST_CLK GATE_N
# Spare groups for metal-only repairs, as function=cell pairs. The flops are the kind that scan_replace makes.
SPARE_CELLS = inv1=sg13g2_inv_1 inv4=sg13g2_inv_4 buf1=sg13g2_buf_1 buf4=sg13g2_buf_4 nand2=sg13g2_nand2_1 \
              nor2=sg13g2_nor2_1 and2=sg13g2_and2_1 or2=sg13g2_or2_1 xor2=sg13g2_xor2_1 xnor2=sg13g2_xnor2_1 \
              mux2=sg13g2_mux2_1 a21oi=sg13g2_a21oi_1 o21ai=sg13g2_o21ai_1 flop0=sg13g2_sdfrbpq_1 \
              flop1=sg13g2_sdfrbpq_1 clock_gate=sg13g2_slgcp_1
SPARE_PITCH = 250
SPARE_ROW_WIDTH = 25
SPARE_ROW_REACH = 12
REVISION_CELL = u_core.u_registers.u_revision.g_bit[%d].u_%s
REVISION_BITS = 4

# CHECK
SCAN_CHAINS = 6
SCAN_CELLS = sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfbbp_1
UTILIZATION_MIN = 0.30
UTILIZATION_MAX = 0.60
