# KIT VIEWS, FAST CORNER AND LAYOUT
LIB_FAST = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
LIB_PADS_FAST = $(KIT_REF)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
LIB_MACROS_FAST = $(KIT_REF)/sg13g2_sram/lib/$(STATE_SRAM)_fast_1p32V_m55C.lib \
                  $(KIT_REF)/sg13g2_sram/lib/$(PROFILE_SRAM)_fast_1p32V_m55C.lib
FAST_VIEWS = $(LIB_FAST) $(LIB_PADS_FAST) $(LIB_MACROS_FAST)
CELL_GDS = $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
PAD_GDS = $(KIT_REF)/sg13g2_io/gds/sg13g2_io.gds $(PLATFORM_DIR)/gds/bondpad_70x70.gds
MACRO_GDS = $(KIT_REF)/sg13g2_sram/gds/$(STATE_SRAM).gds $(KIT_REF)/sg13g2_sram/gds/$(PROFILE_SRAM).gds
KLAYOUT_TECH = $(PLATFORM_DIR)/sg13g2.lyt
LAYER_MAP = $(PLATFORM_DIR)/sg13g2.map
KLAYOUT_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
SEAL_RING_SCRIPT = $(KLAYOUT_KIT)/tech/scripts/sealring.py
RCX_RULES = $(PLATFORM_DIR)/IHP_rcx_patterns.rules
# The sign-off's corners scale the extracted capacitance (max RC at slow, min RC at fast: the C_UNIT line of its SPEF
# files); the eco stage and the views read the flow's extraction with the same factors.
CAP_SCALE_slow = 1.12
CAP_SCALE_fast = 0.88

export LIB_FAST LIB_PADS_FAST LIB_MACROS_FAST RCX_RULES CAP_SCALE_slow CAP_SCALE_fast

.PHONY: cts groute route eco finish gds views backend
backend: gds views
cts: $(BUILD)/cts/cts.odb
groute: $(BUILD)/groute/groute.odb
route: $(BUILD)/route/route.odb
eco: $(BUILD)/eco/eco.odb
finish: $(BUILD)/final/$(DESIGN).odb
gds: $(BUILD)/final/$(DESIGN).gds
views: $(BUILD)/views/views.done

# SCAN
# Chains are stitched inside the placement stage. A synchronizer's first stage never ends a chain, because the scan
# output would then carry an unsynchronized crossing.
SCAN_STITCH_TCL = flow/scan.tcl
SCAN_LOCKUP_CELL = sg13g2_dllrq_1
SCAN_END_EXCLUDE = *sync*.stage*_reg
PLACE_SETTINGS += SCAN_LOCKUP_CELL SCAN_END_EXCLUDE
export SCAN_LOCKUP_CELL SCAN_END_EXCLUDE

# CLOCK TREE AND REPAIR
# Hold repair may use the shortest delay cell only. With the longer ones it put 0.7 ns cells on the lane's PI
# update, which then missed setup by 0.8 ns.
BACKEND_DONT_USE = sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp \
                   sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
CTS_CLUSTER_SIZE = 8
CTS_CLUSTER_DIAMETER = 60
# On the placement of commit e7d828c, 200 um between trunk buffers took the registers' mean clock arrival from 2.72 to
# 2.41 ns and the TNS after the tree from -84 to -50 ns (placement parasitics), with 207 fewer clock buffers.
CTS_BUF_DISTANCE = 200
CTS_BUFFERS = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
CTS_ROOT_BUFFER = sg13g2_buf_16
CTS_NDR = none
CTS_BALANCE_BUFFER = sg13g2_buf_4
# The SRAMs are left up to CTS_BALANCE_MARGIN ahead of the registers, because their read path binds while their
# address and data inputs have about 5 ns to spare. Their data inputs need 0.3 to 0.6 ns of hold at the fast corner,
# and at 0.30 ns ahead 1,503 of the placement's 2,569 hold delay cells went in front of A_DIN.
CTS_BALANCE_MARGIN = 0.60
CTS_BALANCE_LIMIT = 20
# The free registers' tree is held back to within CTS_GATED_MARGIN of the registers behind the clock gates.
CTS_GATED_MARGIN = 0.05
# After the tree: no clock buffer drives more than CTS_FANOUT_LIMIT loads, and clock pins whose slow-corner slew on
# placement estimates exceeds CTS_PIN_SLEW get a CTS_REPAIR_BUFFER beside them (the sign-off's limit is 150 ps at the
# typical corner, where slews are shorter than at the slow one).
CTS_FANOUT_LIMIT = 8
CTS_PIN_SLEW = 0.10
CTS_REPAIR_BUFFER = sg13g2_buf_8
# The registers at these ports are left to the tree builder, which balances each port's group, since a slew buffer on
# part of a group skews it.
PORT_REGISTER_PORTS = adc_data* adc_frame det_data* spi_mosi spi_miso
SRAM_CLOCK_PIN = A_CLK
SHIFT_SDC = constraints/shift.sdc
SETUP_MARGIN = 0.0
HOLD_MARGIN = 0.04
# Repair is capped per pass, so that paths which buffering and sizing cannot close do not hold the run for hours.
REPAIR_SETUP_ARGS = -max_iterations 30
REPAIR_HOLD_ARGS =
CTS_SETTINGS = $(COMMON_SETTINGS) SDC SETUP_UNCERTAINTY DERATE_EARLY DERATE_LATE WIRE_RC_TCL LIB_FAST LIB_PADS_FAST \
               LIB_MACROS_FAST BACKEND_DONT_USE CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE CTS_BUFFERS \
               CTS_ROOT_BUFFER CTS_NDR CTS_BALANCE_BUFFER CTS_BALANCE_MARGIN CTS_BALANCE_LIMIT CTS_GATED_MARGIN \
               SRAM_CLOCK_PIN SHIFT_SDC SETUP_MARGIN HOLD_MARGIN REPAIR_SETUP_ARGS REPAIR_HOLD_ARGS \
               CTS_FANOUT_LIMIT CTS_PIN_SLEW CTS_REPAIR_BUFFER PORT_REGISTER_PORTS
export PLACE_ODB = $(BUILD)/place/place.odb
export BACKEND_DONT_USE CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE CTS_BUFFERS CTS_ROOT_BUFFER
export CTS_NDR CTS_FANOUT_LIMIT CTS_PIN_SLEW CTS_REPAIR_BUFFER PORT_REGISTER_PORTS
export CTS_BALANCE_BUFFER CTS_BALANCE_MARGIN CTS_BALANCE_LIMIT CTS_GATED_MARGIN SRAM_CLOCK_PIN SHIFT_SDC
export SETUP_MARGIN HOLD_MARGIN REPAIR_SETUP_ARGS REPAIR_HOLD_ARGS

# The tree and the functional repair come first. Shift-mode hold is repaired in a second session, because each
# session can hold only one set of constraints.
$(BUILD)/cts/inputs.sha: FORCE $(BUILD)/place/place.odb
	$(call stamp,$(BUILD)/place/place.odb $(SDC) $(SHIFT_SDC) flow/cts.tcl flow/clock_repair.tcl flow/shift_hold.tcl flow/common.tcl \
	  $(KIT_VIEWS) $(FAST_VIEWS),$(CTS_SETTINGS))

$(BUILD)/cts/cts.odb: $(BUILD)/cts/inputs.sha
	@start=$$(date +%s); \
	STAGE_DIR=$(@D) $(OPENROAD) flow/cts.tcl > $(@D)/cts.log 2>&1 || \
	  { tail -30 $(@D)/cts.log; exit 1; }; \
	STAGE_DIR=$(@D) $(OPENROAD) flow/shift_hold.tcl > $(@D)/shift_hold.log 2>&1 || \
	  { tail -30 $(@D)/shift_hold.log; exit 1; }; \
	echo "cts: $$(( $$(date +%s) - start )) s" | tee $(@D)/runtime.txt
	$(call check_log,$(@D)/cts.log)
	$(call check_log,$(@D)/shift_hold.log)
	@cat $(@D)/cts.rpt

# GLOBAL ROUTE
# The routing stages get more threads than the others, and detailed routing, which is most of the run time, the
# most. Their results depend on the count.
ROUTE_THREADS = 8
ROUTE_REPAIR = 1
ANTENNA_DIODE = sg13g2_antennanp
ANTENNA_ITERATIONS = 5
ANTENNA_MARGIN = 20
GROUTE_SETTINGS = $(CTS_SETTINGS) REPAIR_DESIGN_ARGS ROUTING_LAYERS ROUTING_ADJUSTMENT ROUTE_REPAIR ANTENNA_DIODE ANTENNA_ITERATIONS \
                  ANTENNA_MARGIN ROUTE_THREADS
export CTS_ODB = $(BUILD)/cts/cts.odb
export ROUTE_REPAIR ANTENNA_DIODE ANTENNA_ITERATIONS ANTENNA_MARGIN

$(BUILD)/groute/inputs.sha: FORCE $(BUILD)/cts/cts.odb
	$(call stamp,$(BUILD)/cts/cts.odb $(SDC) flow/groute.tcl flow/clock_repair.tcl flow/macro_diodes.tcl flow/common.tcl $(KIT_VIEWS) $(FAST_VIEWS),$(GROUTE_SETTINGS))

# Pin access and the incremental routes after each repair run on the routing stages' thread count.
$(BUILD)/groute/groute.odb: THREADS = $(ROUTE_THREADS)
$(BUILD)/groute/groute.odb: $(BUILD)/groute/inputs.sha
	@start=$$(date +%s); \
	STAGE_DIR=$(@D) $(OPENROAD) flow/groute.tcl > $(@D)/groute.log 2>&1 || \
	  { tail -30 $(@D)/groute.log; exit 1; }; \
	echo "groute: $$(( $$(date +%s) - start )) s" | tee $(@D)/runtime.txt
	$(call check_log,$(@D)/groute.log)
	@cat $(@D)/groute.rpt

# DETAILED ROUTE
# The router cleared all but 4 of 31,211 markers in ten iterations of the spread placement, and then spent each
# stubborn-tile iteration of 7 to 20 minutes on those 4, so it stops after the tenth. Empty runs it to its last.
# A route with markers left fails the stage.
DETAILED_ROUTE_END_ITERATION = 10
DETAILED_ROUTE_THREADS = 12
DECAP_CELLS = sg13g2_decap_8 sg13g2_decap_4
DECAP_GAP_FILL = sg13g2_fill_2 sg13g2_fill_1
ROUTE_SETTINGS = $(COMMON_SETTINGS) ROUTING_LAYERS DETAILED_ROUTE_END_ITERATION DETAILED_ROUTE_THREADS DECAP_CELLS DECAP_GAP_FILL
export GROUTE_ODB = $(BUILD)/groute/groute.odb
export GROUTE_REPORT = $(BUILD)/groute/groute.rpt
export DETAILED_ROUTE_END_ITERATION DECAP_CELLS DECAP_GAP_FILL

$(BUILD)/route/inputs.sha: FORCE $(BUILD)/groute/groute.odb
	$(call stamp,$(BUILD)/groute/groute.odb flow/route.tcl flow/common.tcl $(KIT_VIEWS),$(ROUTE_SETTINGS))

$(BUILD)/route/route.odb: THREADS = $(DETAILED_ROUTE_THREADS)
$(BUILD)/route/route.odb: $(BUILD)/route/inputs.sha
	@start=$$(date +%s); \
	STAGE_DIR=$(@D) $(OPENROAD) flow/route.tcl > $(@D)/route.log 2>&1 || \
	  { tail -30 $(@D)/route.log; exit 1; }; \
	echo "route: $$(( $$(date +%s) - start )) s" | tee $(@D)/runtime.txt
	$(call check_log,$(@D)/route.log)
	@cat $(@D)/route.rpt

# ANTENNAS AND TIMING ECO ON THE ROUTED DATABASE
# Each antenna round takes the decaps out beside the pins named by the checker, up to DECAP_CLEARANCE um to either
# side and one row up and down, which leaves room for a diode. Each ECO pass repairs on extracted parasitics, makes
# room for new and resized cells beside their places, and reroutes their nets.
# Three rounds left 2 of 125 nets over the ratio on the route of commit ab27613. A net that is still over the ratio
# after a round's diode gets ANTENNA_BUFFER beside its violating pins in the next round.
ANTENNA_ROUNDS = 5
# A buffer's input must have enough gate area for the wire it takes over. sg13g2_buf_4 (0.315 um2 of gate against
# 0.242 for a sg13g2_nor2_1) left net13582 at a ratio near 300 through two rounds in the eco stage of commit 66f9f04.
ANTENNA_BUFFER = sg13g2_buf_8
# Antenna rounds, an extraction and a closing repair repeat up to CLOSING_REPAIRS times; the last time ends before
# the repair, so the stage ends on antenna rounds and an extraction.
CLOSING_REPAIRS = 3
DECAP_CLEARANCE = 8
# A new or resized cell takes a free stretch of its row or of a row within ROOM_ROWS, within ROOM_REACH um, and the
# cells in its way shift along their row by at most ROOM_REACH um (flow/room.tcl).
ROOM_REACH = 10
ROOM_ROWS = 2
TIE_REACH = 30
ECO_PASSES = 3
ECO_REPAIR_DESIGN_ARGS = -slew_margin 20 -cap_margin 10
ECO_SETUP_MARGIN = 0.10
ECO_STAGE_PATHS = 20
ECO_SLOW_STAGE_SLEW = 0.6
ECO_STAGE_BUFFER = sg13g2_buf_4
ECO_ROUTE_RETRIES = 2
# Kept out of the eco stage's repair, whose new nets are timed without wire until the next extraction.
ECO_DONT_USE = sg13g2_buf_1
ECO_STRONG_BUFFER = sg13g2_buf_8
ECO_STRONG_INVERTER = sg13g2_inv_8
ECO_SETTINGS = $(CTS_SETTINGS) ECO_REPAIR_DESIGN_ARGS ECO_SETUP_MARGIN ECO_STAGE_PATHS ECO_SLOW_STAGE_SLEW ECO_STAGE_BUFFER CAP_SCALE_slow CAP_SCALE_fast ECO_DONT_USE ECO_STRONG_BUFFER ECO_STRONG_INVERTER ANTENNA_BUFFER ECO_ROUTE_RETRIES REPAIR_DESIGN_ARGS ROUTING_LAYERS ANTENNA_DIODE ANTENNA_MARGIN ANTENNA_ROUNDS CLOSING_REPAIRS DECAP_CLEARANCE ROOM_REACH ROOM_ROWS \
               ECO_PASSES DETAILED_ROUTE_END_ITERATION DETAILED_ROUTE_THREADS RCX_RULES TIE_REACH TIE_CELLS MACRO_PIN_HALO
export ROUTE_ODB = $(BUILD)/route/route.odb
export ROOM_REACH ROOM_ROWS CLOSING_REPAIRS ECO_REPAIR_DESIGN_ARGS ECO_SETUP_MARGIN ECO_STAGE_PATHS ECO_SLOW_STAGE_SLEW ECO_STAGE_BUFFER ANTENNA_ROUNDS ANTENNA_BUFFER ECO_ROUTE_RETRIES DECAP_CLEARANCE ECO_PASSES TIE_REACH ECO_DONT_USE ECO_STRONG_BUFFER ECO_STRONG_INVERTER

$(BUILD)/eco/inputs.sha: FORCE $(BUILD)/route/route.odb
	$(call stamp,$(BUILD)/route/route.odb $(SDC) flow/eco.tcl flow/room.tcl flow/extract.tcl flow/common.tcl $(KIT_VIEWS) $(FAST_VIEWS) \
	  $(RCX_RULES),$(ECO_SETTINGS))

$(BUILD)/eco/eco.odb: THREADS = $(DETAILED_ROUTE_THREADS)
$(BUILD)/eco/eco.odb: $(BUILD)/eco/inputs.sha
	@start=$$(date +%s); \
	STAGE_DIR=$(@D) $(OPENROAD) flow/eco.tcl > $(@D)/eco.log 2>&1 || \
	  { tail -30 $(@D)/eco.log; exit 1; }; \
	echo "eco: $$(( $$(date +%s) - start )) s" | tee $(@D)/runtime.txt
	$(call check_log,$(@D)/eco.log)
	@cat $(@D)/eco.rpt

# FILL AND FINAL DATABASE
# Decaps go back first into the gaps that the eco stage opened, largest first, where their Metal1 clears the routed
# wires and vias. Plain fill closes what is left.
REFILL_DECAP_CELLS = sg13g2_decap_8 sg13g2_decap_4
FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
FILL_CONFIG = $(PLATFORM_DIR)/fill.json
FINISH_SETTINGS = $(COMMON_SETTINGS) REFILL_DECAP_CELLS FILL_CELLS FILL_CONFIG SCAN_LOCKUP_CELL IMAGE_WIDTH
export ECO_ODB = $(BUILD)/eco/eco.odb
export REFILL_DECAP_CELLS FILL_CELLS FILL_CONFIG

$(BUILD)/final/inputs.sha: FORCE $(BUILD)/eco/eco.odb
	$(call stamp,$(BUILD)/eco/eco.odb flow/finish.tcl flow/decap_refill.tcl flow/common.tcl $(FILL_CONFIG) $(KIT_VIEWS),$(FINISH_SETTINGS))

$(BUILD)/final/$(DESIGN).odb: $(BUILD)/final/inputs.sha
	@start=$$(date +%s); \
	STAGE_DIR=$(@D) $(OPENROAD) flow/finish.tcl > $(@D)/finish.log 2>&1 || \
	  { tail -30 $(@D)/finish.log; exit 1; }; \
	echo "finish: $$(( $$(date +%s) - start )) s" | tee $(@D)/runtime.txt
	$(call check_log,$(@D)/finish.log)
	@cat $(@D)/finish.rpt

# GDS
# The seal ring comes from the kit's generator, which needs the kit's KLayout setup and runs alone. Its width
# argument runs along y. The SRAMs' bit-cell kit holds a few cells that are empty by design.
GDS_ALLOW_EMPTY = RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
GDS_FILL_MACROS = $(STATE_SRAM) $(PROFILE_SRAM)
GDS_SETTINGS = DESIGN CELL_GDS PAD_GDS MACRO_GDS KLAYOUT_TECH LAYER_MAP DIE_AREA KEEPOUT_SIZE GDS_ALLOW_EMPTY \
               GDS_FILL_MACROS
GDS_FILES = $(CELL_GDS) $(PAD_GDS) $(MACRO_GDS)

$(BUILD)/final/gds.sha: FORCE $(BUILD)/final/$(DESIGN).odb
	$(call stamp,$(BUILD)/final/$(DESIGN).def flow/gds.py $(GDS_FILES) $(KLAYOUT_TECH) $(LAYER_MAP) \
	  $(SEAL_RING_SCRIPT),$(GDS_SETTINGS))

$(BUILD)/final/$(DESIGN).gds: $(BUILD)/final/gds.sha
	@start=$$(date +%s); \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_KIT) klayout -n sg13g2 -zz -r $(SEAL_RING_SCRIPT) \
	  -rd width=$(word 4,$(DIE_AREA)) -rd height=$(word 3,$(DIE_AREA)) -rd output=$(@D)/sealring.gds \
	  > $(@D)/gds.log 2>&1 || { tail -30 $(@D)/gds.log; exit 1; }; \
	klayout -zz -r flow/gds.py -rd design=$(DESIGN) -rd def_file=$(@D)/$(DESIGN).def \
	  -rd tech_file=$(KLAYOUT_TECH) -rd map_file=$(LAYER_MAP) -rd lef_files="$(TECH_LEF) $(CELL_LEF) $(PAD_LEFS) \
	  $(MACRO_LEFS)" -rd gds_files="$(GDS_FILES)" -rd seal_file=$(@D)/sealring.gds \
	  -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd keepout="$$(awk '/^keep-out box/ { print $$3, $$4, $$5, $$6 }' $(@D)/finish.rpt)" \
	  -rd fill_macros="$(GDS_FILL_MACROS)" -rd threads=$(THREADS) -rd out_file=$@.tmp >> $(@D)/gds.log 2>&1 || { tail -30 $(@D)/gds.log; rm -f $@.tmp; exit 1; }; \
	mv $@.tmp $@; \
	echo "gds: $$(( $$(date +%s) - start )) s" | tee $(@D)/gds_runtime.txt

# VIEWS
# Each corner's Liberty, SPEF and SDF come from a session of its own. The first corner's session also writes the
# abstract, both netlists, the pad list and the scan chain list, from which the two tables are generated.
VIEW_CORNERS = slow fast
VIEW_LIBS_slow = $(LIB_SLOW) $(LIB_PADS_SLOW) $(LIB_MACROS_SLOW)
VIEW_LIBS_fast = $(FAST_VIEWS)
VIEW_SDC = constraints/func.sdc constraints/bist.sdc constraints/shift.sdc
VIEW_SCRIPTS = flow/views.tcl flow/common.tcl flow/pad_list.tcl flow/scan_list.tcl flow/scan_trace.tcl \
               flow/pad_table.py flow/scan_description.py
SIGNOFF_CONFIG = signoff/$(DESIGN).toml
VIEW_SETTINGS = $(COMMON_SETTINGS) CAP_SCALE_slow CAP_SCALE_fast SDC SETUP_UNCERTAINTY DERATE_EARLY DERATE_LATE WIRE_RC_TCL VIEW_CORNERS \
                VIEW_LIBS_slow VIEW_LIBS_fast RCX_RULES PADS_WEST PADS_EAST PADS_SOUTH PADS_NORTH TIE_HIGH TIE_LOW \
                SCAN_LOCKUP_CELL REVISION_CELL REVISION_BITS
export FINAL_ODB = $(BUILD)/final/$(DESIGN).odb
export VIEW_CORNERS

$(BUILD)/views/inputs.sha: FORCE $(BUILD)/final/$(DESIGN).odb
	$(call stamp,$(BUILD)/final/$(DESIGN).odb $(VIEW_SDC) $(VIEW_SCRIPTS) $(SIGNOFF_CONFIG) $(KIT_VIEWS) \
	  $(FAST_VIEWS) $(RCX_RULES),$(VIEW_SETTINGS))

$(BUILD)/views/views.done: $(BUILD)/views/inputs.sha
	@start=$$(date +%s); \
	for corner in $(VIEW_CORNERS); do \
	  case $$corner in slow) libs="$(VIEW_LIBS_slow)";; fast) libs="$(VIEW_LIBS_fast)";; esac; \
	  VIEW_CORNER=$$corner VIEW_LIBS="$$libs" STAGE_DIR=$(@D) $(OPENROAD) flow/views.tcl > $(@D)/$$corner.log 2>&1 || \
	    { tail -30 $(@D)/$$corner.log; exit 1; }; \
	done; \
	echo "views: $$(( $$(date +%s) - start )) s" | tee $(@D)/runtime.txt
	$(call check_log,$(@D)/slow.log)
	$(call check_log,$(@D)/fast.log)
	python3 flow/pad_table.py $(@D)/$(DESIGN)_pads.csv $(@D)/$(DESIGN)_pads.rst
	python3 flow/scan_description.py $(@D)/$(DESIGN)_scan.csv constraints/shift.sdc $(SIGNOFF_CONFIG) \
	  $(@D)/$(DESIGN)_scan.rst
	cp $(VIEW_SDC) $(@D)/
	@touch $@

# SIGN-OFF
# The sign-off command and the project's own checks, on a layout rebuilt from the sources. Only SIGNOFF PASS with every
# own check passing counts as signed off.
.PHONY: signoff ir-record ir-selftest
signoff: $(BUILD)/final/$(DESIGN).gds $(BUILD)/views/views.done
	BUILD=$(BUILD) DESIGN=$(DESIGN) bash flow/signoff.sh

# IR RECORD
# Drop maps, pad currents and current densities from the sign-off command's drop check, for the run record.
ir-record:
	openroad -python -no_init -no_splash -exit tests/ir/record.py $(BUILD)/signoff $(BUILD)/final/$(DESIGN).odb \
	  $(BUILD)/ir_record

ir-selftest:
	bash tests/ir/selftest.sh $(BUILD)/signoff $(BUILD)/final/$(DESIGN).odb $(BUILD)/ir_selftest

# DECAP REPORT
# Decap cells by region before the eco stage and in the final layout, their capacitance from an ngspice run of the
# kit's cell netlists, and what they hold against the charge of one cycle at the virus power of the sign-off.
DECAP_SIGNOFF ?= $(BUILD)/signoff
DECAP_OWN ?= $(BUILD)/own
.PHONY: decap-report
decap-report:
	@mkdir -p $(BUILD)/decap
	cp tests/decap/decap_cap.cir $(PDK_ROOT)/ihp-sg13g2/libs.tech/ngspice/.spiceinit $(BUILD)/decap/
	rm -f $(BUILD)/decap/decap_cap.out
	cd $(BUILD)/decap && PDK=ihp-sg13g2 ngspice -b decap_cap.cir > decap_cap.log 2>&1 || { tail -20 decap_cap.log; exit 1; }
	DECAP_ODB=$(BUILD)/route/route.odb DECAP_OUT=$(BUILD)/decap/route.tsv $(OPENROAD) flow/decap_count.tcl \
	  > $(BUILD)/decap/route_count.log 2>&1 || { tail -20 $(BUILD)/decap/route_count.log; exit 1; }
	DECAP_ODB=$(BUILD)/final/$(DESIGN).odb DECAP_OUT=$(BUILD)/decap/final.tsv $(OPENROAD) flow/decap_count.tcl \
	  > $(BUILD)/decap/final_count.log 2>&1 || { tail -20 $(BUILD)/decap/final_count.log; exit 1; }
	python3 tests/decap/report.py $(BUILD)/decap/route.tsv $(BUILD)/decap/final.tsv $(BUILD)/decap/decap_cap.out \
	  tests/decap/decap_cap.cir $(DECAP_SIGNOFF)/report.json $(DECAP_OWN)/power/verdict.txt $(BUILD)/decap/decap.rpt \
	  $(BUILD)/decap/decap.rst
	@cat $(BUILD)/decap/decap.rpt
