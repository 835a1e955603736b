SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

include flow/config.mk

THREADS ?= 4
BUILD = build/$(DESIGN)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC ?= $(SDC_FILE)
OPENROAD = openroad -no_init -threads $(THREADS) -exit

.PHONY: all synth floorplan pdn place check print-% FORCE
all: place

synth: $(BUILD)/synth/$(DESIGN).v
floorplan: $(BUILD)/floorplan/floorplan.odb
pdn: $(BUILD)/pdn/pdn.odb
place: $(BUILD)/place/place.odb

print-%:
	@echo '$*=$($*)'

# CONTENT STAMPS
# A stage reruns only when the hash of its inputs and settings changes, so touching a file without editing it
# redoes nothing.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); printf '%s\n' $(foreach name,$(2),'$(name)=$($(name))'); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

# A constraint that matches nothing only warns in OpenSTA, so the log is searched for it.
define check_log
	@if grep -E '\[(WARNING|ERROR) STA-[0-9]+\].*(not found|matched no|no match)' $(1); then \
	  echo "$(1): SDC objects not found"; exit 1; fi
	@if grep -E '^\[ERROR' $(1); then echo "$(1): errors"; exit 1; fi
endef

KIT_VIEWS = $(TECH_LEF) $(CELL_LEF) $(PAD_LEFS) $(MACRO_LEFS) $(LIB_SLOW) $(LIB_PADS_SLOW) $(LIB_MACROS_SLOW)
COMMON_SETTINGS = DESIGN TECH_LEF CELL_LEF PAD_LEFS MACRO_LEFS LIB_SLOW LIB_PADS_SLOW LIB_MACROS_SLOW \
                  STATE_SRAM PROFILE_SRAM SITE_WIDTH ROW_HEIGHT KEEPOUT_SIZE

export DESIGN THREADS PLATFORM_DIR TECH_LEF CELL_LEF PAD_LEFS MACRO_LEFS LIB_SLOW LIB_PADS_SLOW LIB_MACROS_SLOW
export STATE_SRAM PROFILE_SRAM WIRE_RC_TCL SITE_WIDTH ROW_HEIGHT KEEPOUT_SIZE SDC DERATE_EARLY DERATE_LATE
export SETUP_UNCERTAINTY ROUTING_LAYERS KEEPOUT_LAYERS PADS_WEST PADS_EAST PADS_SOUTH PADS_NORTH

# SYNTHESIS
SYNTH_SETTINGS = $(COMMON_SETTINGS) RTL_FILES SYNTH_ARGS MERGE_SCRIPT SYNTH_DONT_USE ABC_PERIOD_PS ABC_DRIVER ABC_LOAD_FF \
                 TIE_HIGH TIE_LOW BUFFER_CELLS TIE_CELLS
export RTL_FILES SYNTH_ARGS MERGE_SCRIPT SYNTH_DONT_USE ABC_SCRIPT ABC_PERIOD_PS ABC_DRIVER ABC_LOAD_FF TIE_HIGH TIE_LOW
export BUFFER_CELLS TIE_CELLS

$(BUILD)/synth/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) flow/synth.tcl $(MERGE_SCRIPT) $(ABC_SCRIPT) $(KIT_VIEWS),$(SYNTH_SETTINGS))

$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.sha
	@if [ -z "$(strip $(RTL_FILES))" ]; then echo "synth: no RTL files in design.json"; exit 1; fi
	@echo "synth: $(words $(RTL_FILES)) RTL files"
	@start=$$(date +%s); \
	STAGE_DIR=$(@D) yosys -c flow/synth.tcl > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }; \
	echo "synth: $$(( $$(date +%s) - start )) s" | tee $(@D)/runtime.txt
	@cat $(@D)/cells.rpt

# FLOORPLAN
FLOORPLAN_SETTINGS = $(COMMON_SETTINGS) SDC DIE_AREA CORE_AREA SITE TRACK_PITCH_X TRACK_PITCH_Y ROUTING_LAYERS \
                     PADS_WEST PADS_EAST PADS_SOUTH PADS_NORTH SUPPLY_PAD_PATTERN PAD_CORNER \
                     PAD_FILLERS BOND_PAD PAD_LENGTH PAD_WIDTH BOND_SIZE SEAL_OFFSET SUPPLY_PAD_GAP KEEPOUT_LAYERS \
                     STACK_X0 MACRO_HALO MACRO_PIN_HALO MACRO_SPACING PROFILE_SPACING BAND_UTILIZATION \
                     CONTROL_UTILIZATION \
                     BAND_MIN_HEIGHT LANE_PATTERN CONTROL_PATTERNS TIE_HIGH TIE_LOW BUFFER_CELLS \
                     REVISION_CELL REVISION_BITS
export SYNTH_NETLIST = $(BUILD)/synth/$(DESIGN).v
export DIE_AREA CORE_AREA SITE TRACK_PITCH_X TRACK_PITCH_Y ROUTING_ADJUSTMENT
export SUPPLY_PAD_PATTERN PAD_CORNER PAD_FILLERS BOND_PAD PAD_LENGTH PAD_WIDTH
export BOND_SIZE SEAL_OFFSET SUPPLY_PAD_GAP STACK_X0 MACRO_HALO MACRO_PIN_HALO
export MACRO_SPACING PROFILE_SPACING BAND_UTILIZATION CONTROL_UTILIZATION BAND_MIN_HEIGHT LANE_PATTERN CONTROL_PATTERNS

$(BUILD)/floorplan/inputs.sha: FORCE $(BUILD)/synth/$(DESIGN).v
	$(call stamp,$(BUILD)/synth/$(DESIGN).v $(SDC) flow/floorplan.tcl flow/common.tcl $(KIT_VIEWS),$(FLOORPLAN_SETTINGS))

$(BUILD)/floorplan/floorplan.odb: $(BUILD)/floorplan/inputs.sha
	@start=$$(date +%s); \
	STAGE_DIR=$(@D) $(OPENROAD) flow/floorplan.tcl > $(@D)/floorplan.log 2>&1 || \
	  { tail -30 $(@D)/floorplan.log; exit 1; }; \
	echo "floorplan: $$(( $$(date +%s) - start )) s" | tee $(@D)/runtime.txt
	$(call check_log,$(@D)/floorplan.log)
	@cat $(@D)/floorplan.rpt

# POWER GRID
PDN_SETTINGS = $(COMMON_SETTINGS) RING_WIDTH RING_SPACING RING_OFFSET RAIL_WIDTH STRAP_WIDTH STRAP_SPACING \
               STRAP_PITCH BAND_STRAP_PITCH KEEPOUT_STRAP_MARGIN MACRO_STRAP_WIDTH MACRO_STRAP_PITCH \
               PAD_STRAP_WIDTH PAD_STRAP_GAP
export FLOORPLAN_ODB = $(BUILD)/floorplan/floorplan.odb
export RING_WIDTH RING_SPACING RING_OFFSET RAIL_WIDTH STRAP_WIDTH STRAP_SPACING STRAP_PITCH BAND_STRAP_PITCH
export KEEPOUT_STRAP_MARGIN MACRO_STRAP_WIDTH MACRO_STRAP_PITCH PAD_STRAP_WIDTH PAD_STRAP_GAP

$(BUILD)/pdn/inputs.sha: FORCE $(BUILD)/floorplan/floorplan.odb
	$(call stamp,$(BUILD)/floorplan/floorplan.odb flow/pdn.tcl flow/common.tcl $(KIT_VIEWS),$(PDN_SETTINGS))

$(BUILD)/pdn/pdn.odb: $(BUILD)/pdn/inputs.sha
	@start=$$(date +%s); \
	STAGE_DIR=$(@D) $(OPENROAD) flow/pdn.tcl > $(@D)/pdn.log 2>&1 || \
	  { tail -30 $(@D)/pdn.log; exit 1; }; \
	echo "pdn: $$(( $$(date +%s) - start )) s" | tee $(@D)/runtime.txt
	$(call check_log,$(@D)/pdn.log)

# PLACEMENT
# Scan chains are stitched by the script named in SCAN_STITCH_TCL, between global and detailed placement.
PLACE_SETTINGS = $(COMMON_SETTINGS) SDC PLACE_DENSITY PLACE_PADDING PLACE_DONT_USE TIMING_DRIVEN PLACE_SETUP_MARGIN \
                 REPAIR_DESIGN_ARGS \
                 SETUP_UNCERTAINTY DERATE_EARLY DERATE_LATE WIRE_RC_TCL IMAGE_WIDTH SCAN_STITCH_TCL ZONE_BUFFER \
                 CLOCK_PINS MACRO_HALO MACRO_PIN_HALO TREE_BUFFER BUFFER_CELLS \
                 TREE_FANOUT TREE_MIN_FANOUT TIE_CELLS TIE_REACH TIE_LOW SPARE_CELLS SPARE_PITCH SPARE_ROW_WIDTH \
                 SPARE_ROW_REACH REVISION_CELL REVISION_BITS
export PDN_ODB = $(BUILD)/pdn/pdn.odb
export QT_QPA_PLATFORM = offscreen
export PLACE_DENSITY PLACE_PADDING PLACE_DONT_USE TIMING_DRIVEN PLACE_SETUP_MARGIN IMAGE_WIDTH SCAN_STITCH_TCL ZONE_BUFFER
export REPAIR_DESIGN_ARGS
export CLOCK_PINS TREE_BUFFER TREE_FANOUT TREE_MIN_FANOUT SPARE_CELLS SPARE_PITCH SPARE_ROW_WIDTH SPARE_ROW_REACH
export REVISION_CELL REVISION_BITS

$(BUILD)/place/inputs.sha: FORCE $(BUILD)/pdn/pdn.odb
	$(call stamp,$(BUILD)/pdn/pdn.odb $(SDC) flow/place.tcl flow/spare_cells.tcl flow/common.tcl $(SCAN_STITCH_TCL) \
	  $(KIT_VIEWS),$(PLACE_SETTINGS))

$(BUILD)/place/place.odb: $(BUILD)/place/inputs.sha
	@start=$$(date +%s); \
	STAGE_DIR=$(@D) $(OPENROAD) flow/place.tcl > $(@D)/place.log 2>&1 || \
	  { tail -30 $(@D)/place.log; exit 1; }; \
	echo "place: $$(( $$(date +%s) - start )) s" | tee $(@D)/runtime.txt
	$(call check_log,$(@D)/place.log)
	@cat $(@D)/place.rpt

# CHECK
CHECK_ODB ?= $(BUILD)/place/place.odb
export UTILIZATION_MIN UTILIZATION_MAX SCAN_CELLS SCAN_CHAINS SUPPLY_PAD_PATTERN

check: $(CHECK_ODB)
	CHECK_ODB=$(CHECK_ODB) openroad -no_init -exit flow/check_floorplan.tcl 2>&1 | tee $(CHECK_ODB:.odb=.check.log)

# REFERENCE MODEL
# The committed cases must equal what the model gives for their own inputs.
.PHONY: model model-check xprop function size early ci
model:
	python3 model/make_cases.py --out tests/cases

# The model's cases are the folders with a config.hex; antenna/, topmetal/ and eco_moves/ hold other checks' self-test
# cases.
MODEL_CASES = $(sort $(dir $(wildcard tests/cases/*/config.hex)))
model-check:
	@test -n "$(MODEL_CASES)" || { echo "no model cases under tests/cases"; exit 1; }
	python3 model/trc_model.py check $(MODEL_CASES)

# FOUR-STATE NETLIST CHECK
xprop: $(BUILD)/synth/$(DESIGN).v
	bash tests/xprop/run.sh $< $(BUILD)/xprop
	bash tests/xprop/selftest.sh $< $(BUILD)/xprop_selftest

# SIGN-OFF IN CI
# Function checks on the sources, then the early checks of constraints on the placed database.
function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_function

size: $(BUILD)/synth/$(DESIGN).v
	signoff run signoff/$(DESIGN).toml --only size --out $(BUILD)/signoff_size

early: $(BUILD)/place/place.odb
	signoff run signoff/$(DESIGN).toml --early $<

# MODE CONSTRAINTS
# func.sdc and bist.sdc as a timing tool reads them with no environment variable, with the check's self-test. make
# signoff runs the check again on the copies among the views.
.PHONY: constraints
constraints: $(BUILD)/place/place.odb
	bash tests/constraints/run.sh $< constraints $(BUILD)/constraints
	bash tests/constraints/selftest.sh $< $(BUILD)/constraints_selftest

# SELF-TESTS
# Those that need no routed layout run in CI, the others after the own checks of make signoff. make selftests runs
# the latter again on what make signoff left in the build.
.PHONY: latency-selftest gating-selftest decap-selftest eco-moves-selftest selftests
latency-selftest:
	bash tests/latency/selftest.sh $(BUILD)/latency_selftest

eco-moves-selftest:
	bash tests/eco_moves/selftest.sh $(BUILD)/eco_moves_selftest

gating-selftest: $(BUILD)/synth/$(DESIGN).v
	bash tests/gating/selftest.sh $< $(BUILD)/gating_selftest

decap-selftest: $(BUILD)/place/place.odb
	DECAP_ODB=$< $(OPENROAD) tests/decap/selftest.tcl > $(BUILD)/decap_selftest.log 2>&1 || \
	  { tail -20 $(BUILD)/decap_selftest.log; exit 1; }
	@tail -1 $(BUILD)/decap_selftest.log

selftests:
	BUILD=$(BUILD) DESIGN=$(DESIGN) bash flow/signoff.sh selftests

# RECORD
# Only this target rewrites runs/signoff.csv, with the figures of the sign-off command on the built layout.
.PHONY: signoff-record
signoff-record: $(BUILD)/final/$(DESIGN).gds $(BUILD)/views/views.done
	signoff run signoff/$(DESIGN).toml --out $(BUILD)/signoff --record

ci: model-check function size place check early xprop constraints latency-selftest gating-selftest decap-selftest \
    eco-moves-selftest

include flow/backend.mk
