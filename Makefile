# Physical flow: Yosys and OpenROAD stages with a database saved after each.
# A stage is redone when the content of its inputs changes: each stage depends
# on a stamp that scripts/stamp rewrites only when the inputs' hash differs.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN ?= bwl_channel
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow

# Level settings start empty, so a sub-make for a block inherits none of the top's
LEVEL_SETTINGS := KEEP_MODULES BLACKBOXES BLOCKS MACROS CLOCK_PERIOD_PS DIE_AREA CORE_AREA MACRO_HALO \
  TARGET_UTILIZATION MIN_ROUTING_LAYER MAX_ROUTING_LAYER SUPPLY_PIN_LAYER SCAN_CHAINS SCAN_NOT_LAST \
  PLACE_DENSITY SCAN_PORT_SIDE PINS_WEST PINS_EAST PINS_SOUTH PINS_NORTH CLOCK_PIN KEEPOUT WEST_STRIP SOUTH_MARGIN \
  CHANNEL_GAP RESERVED_M7 DESKEW_GAPS ASPECT_RATIO CHANNEL_MAX PULL_TO_LOADS CTS_EXTRA_ARGS CLOCK_PAD_BELOW_PS REPAIR_DESIGN_ARGS HOLD_MARGIN_PS \
  PORT_LEAVES_UP TRUNK_PIN_WINDOW
$(foreach setting,$(LEVEL_SETTINGS),$(eval $(setting) :=))

include flow/asap7.mk
include flow/$(DESIGN).mk

OUT := build/flow/$(DESIGN)
LOGS := $(OUT)/logs
REPORTS := $(OUT)/reports
BLOCK_VIEWS := build/flow
# A level above reads its blocks' routed views (make views). With
# BLOCK_SOURCE=placed it reads the abstract of their placed databases instead,
# which lets the top start while the blocks route; a top built so is redone from
# its floorplan once the routed views differ.
BLOCK_SOURCE ?= routed
BLOCK_SUBDIR := $(if $(filter placed,$(BLOCK_SOURCE)),/placed)
STUBS := $(OUT)/stubs
RTL_FILES := $(shell scripts/design_files.py $(DESIGN_JSON) $(if $(BLOCKS),$(STUBS) $(foreach b,$(BLOCKS),designs/$(b).json)))
STUB_FILES := $(foreach b,$(BLOCKS),$(STUBS)/$(b).sv)
SDC := constraints/$(DESIGN).flow.sdc

export DESIGN THREADS FLOW_HOME OUT REPORTS BLOCK_VIEWS BLOCK_SUBDIR RTL_FILES SDC
export TECH_LEF SC_LEFS LIBS_SS LIBS_TT LIBS_FF DFF_LIB DONT_USE SITE TAP_CELL TIE_HI TIE_LO BUFFER
export MAKE_TRACKS SET_RC ABC_SCRIPT LCU_MAP KEEP_MODULES BLACKBOXES BLOCKS CLOCK_PERIOD_PS
export DIE_AREA CORE_AREA MACRO_HALO TARGET_UTILIZATION MIN_ROUTING_LAYER MAX_ROUTING_LAYER SUPPLY_PIN_LAYER
export SCAN_CHAINS SCAN_NOT_LAST SCAN_PORT_SIDE PLACE_DENSITY PINS_WEST PINS_EAST PINS_SOUTH PINS_NORTH CLOCK_PIN KEEPOUT
export WEST_STRIP SOUTH_MARGIN CHANNEL_GAP RESERVED_M7 DESKEW_GAPS ASPECT_RATIO CHANNEL_MAX PULL_TO_LOADS
export CTS_EXTRA_ARGS CLOCK_PAD_BELOW_PS REPAIR_DESIGN_ARGS HOLD_MARGIN_PS PORT_LEAVES_UP TRUNK_PIN_WINDOW
export MACRO_LEFS := $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export MACRO_LIBS := $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
export LATCH_MAP := $(PLATFORM_DIR)/yoSys/cells_latch_L.v
export FLOW_DIR := flow
export TMPDIR := /tmp

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
BLOCK_FILES = $(foreach b,$(BLOCKS),$(BLOCK_VIEWS)/$(b)$(BLOCK_SUBDIR)/$(b).lef $(foreach c,SS TT FF,$(BLOCK_VIEWS)/$(b)$(BLOCK_SUBDIR)/$(b)_$(c).lib))

# What each stage reads besides its scripts: stamps hash these values too
SYNTH_VALUES = "$(DESIGN)" "$(RTL_FILES)" "$(LIBS_SYNTH)" "$(DFF_LIB)" "$(DONT_USE)" "$(KEEP_MODULES)" "$(BLACKBOXES)" \
  "$(MACROS)" "$(CLOCK_PERIOD_PS)" "$(TIE_HI)" "$(TIE_LO)" "$(BUFFER)" "$(ABC_SCRIPT)" "$(LCU_MAP)"
FLOORPLAN_VALUES = "$(SDC)" "$(TECH_LEF)" "$(SC_LEFS)" "$(BLOCKS)" "$(DIE_AREA)" "$(CORE_AREA)" "$(MACRO_HALO)" \
  "$(PINS_WEST)" "$(PINS_EAST)" "$(PINS_SOUTH)" "$(PINS_NORTH)" "$(SITE)" "$(TAP_CELL)" "$(KEEPOUT)" \
  "$(WEST_STRIP)" "$(SOUTH_MARGIN)" "$(CHANNEL_GAP)" "$(RESERVED_M7)" "$(DESKEW_GAPS)"
PDN_VALUES = "$(SUPPLY_PIN_LAYER)"
PLACE_VALUES = "$(PLACE_DENSITY)" "$(PULL_TO_LOADS)" "$(SCAN_CHAINS)" "$(SCAN_NOT_LAST)" "$(SCAN_PORT_SIDE)" "$(MIN_ROUTING_LAYER)" "$(MAX_ROUTING_LAYER)" "$(DONT_USE)" "$(REPAIR_DESIGN_ARGS)"

.PHONY: all synth floorplan scan_swap pdn place abstract check blocks outline run clean FORCE
.PRECIOUS: $(OUT)/%.stamp

all: place check

synth: $(OUT)/1_synth.v
floorplan: $(OUT)/2_1_floorplan.odb
scan_swap: $(OUT)/2_2_scan_swap.odb
pdn: $(OUT)/2_3_pdn.odb
place: $(OUT)/3_4_placed.odb $(REPORTS)/place_summary.rpt
abstract: $(OUT)/placed/$(DESIGN).lef

# Both levels, the partition's views first
.PHONY: channel top
channel:
	$(MAKE) DESIGN=bwl_channel place check
top: channel
	$(MAKE) DESIGN=bwl_top place check

$(OUT) $(LOGS) $(REPORTS):
	mkdir -p $@

# Synthesis, with port-only stubs of the blocks, rewritten only when they change
$(STUBS)/%.sv: rtl/%.sv FORCE
	@mkdir -p $(STUBS)
	@scripts/block_stub.py $< $* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stub: $@ changed"; fi

$(OUT)/1_synth.stamp: $(STUB_FILES) FORCE | $(OUT)
	@scripts/stamp $@ flow/synth.tcl $(RTL_FILES) -- $(SYNTH_VALUES)

$(OUT)/1_synth.v: $(OUT)/1_synth.stamp | $(LOGS) $(REPORTS)
	NETLIST=$@.part WORK=$(OUT) LIBS="$(LIBS_SYNTH)" yosys -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 || (tail -20 $(LOGS)/1_synth.log; false)
	mv $@.part $@

# Floorplan, scan swap, power grid
$(OUT)/2_1_floorplan.stamp: $(OUT)/1_synth.stamp blocks FORCE
	@scripts/stamp $@ $< flow/floorplan.tcl flow/load.tcl flow/$(DESIGN).macros.tcl flow/$(DESIGN).pins.tcl $(SDC) $(BLOCK_FILES) -- $(FLOORPLAN_VALUES)

$(OUT)/2_1_floorplan.odb: $(OUT)/2_1_floorplan.stamp | $(OUT)/1_synth.v
	NETLIST=$(OUT)/1_synth.v $(OPENROAD) flow/floorplan.tcl > $(LOGS)/2_1_floorplan.log 2>&1 || (tail -20 $(LOGS)/2_1_floorplan.log; false)

$(OUT)/2_2_scan_swap.stamp: $(OUT)/2_1_floorplan.stamp FORCE
	@scripts/stamp $@ $< flow/scan_swap.tcl flow/load.tcl

$(OUT)/2_2_scan_swap.odb: $(OUT)/2_2_scan_swap.stamp | $(OUT)/2_1_floorplan.odb
	$(OPENROAD) flow/scan_swap.tcl > $(LOGS)/2_2_scan_swap.log 2>&1 || (tail -20 $(LOGS)/2_2_scan_swap.log; false)

$(OUT)/2_3_pdn.stamp: $(OUT)/2_2_scan_swap.stamp FORCE
	@scripts/stamp $@ $< flow/pdn.tcl flow/load.tcl flow/$(DESIGN).pdn.tcl -- $(PDN_VALUES)

$(OUT)/2_3_pdn.odb: $(OUT)/2_3_pdn.stamp | $(OUT)/2_2_scan_swap.odb
	$(OPENROAD) flow/pdn.tcl > $(LOGS)/2_3_pdn.log 2>&1 || (tail -20 $(LOGS)/2_3_pdn.log; false)

# Placement: global, scan stitching, electrical repair, detailed
$(OUT)/3_place.stamp: $(OUT)/2_3_pdn.stamp FORCE
	@scripts/stamp $@ $< flow/place.tcl flow/load.tcl flow/scan_stitch.tcl -- $(PLACE_VALUES)

$(OUT)/3_4_placed.odb: $(OUT)/3_place.stamp | $(OUT)/2_3_pdn.odb
	$(OPENROAD) flow/place.tcl > $(LOGS)/3_place.log 2>&1 || (tail -20 $(LOGS)/3_place.log; false)

$(OUT)/3_report.stamp: $(OUT)/3_place.stamp FORCE
	@scripts/stamp $@ $< flow/report.tcl flow/image.tcl flow/load.tcl

$(REPORTS)/place_summary.rpt: $(OUT)/3_report.stamp | $(OUT)/3_4_placed.odb
	$(OPENROAD) flow/report.tcl > $(LOGS)/3_report.log 2>&1 || (tail -20 $(LOGS)/3_report.log; false)
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui flow/image.tcl > $(LOGS)/3_image.log 2>&1 && test -s $(REPORTS)/placed.png || (tail -20 $(LOGS)/3_image.log; false)

# Abstract of the placed database for an early start of the level above (in
# placed/): LEF, then one Liberty view per corner, each in its own session
$(OUT)/4_abstract.stamp: $(OUT)/3_place.stamp FORCE
	@scripts/stamp $@ $< flow/abstract.tcl flow/load.tcl

$(OUT)/placed/$(DESIGN).lef: $(OUT)/4_abstract.stamp | $(OUT)/3_4_placed.odb
	mkdir -p $(OUT)/placed
	for corner in SS TT FF; do \
	  CORNER=$$corner $(OPENROAD) flow/abstract.tcl > $(LOGS)/4_abstract_$$corner.log 2>&1 || { tail -20 $(LOGS)/4_abstract_$$corner.log; exit 1; }; \
	done

blocks:
	@for block in $(BLOCKS); do $(MAKE) --no-print-directory DESIGN=$$block $(if $(BLOCK_SUBDIR),abstract,views) || exit 1; done

# Floorplan and scan targets, held against the placed database
check: $(OUT)/3_4_placed.odb
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(REPORTS)/check_floorplan.txt | grep -E '^(PASS|FAIL|CHECK)'

# Width at the target utilization, from a trial floorplan of the netlist
outline: $(OUT)/1_synth.v
	NETLIST=$< $(OPENROAD) scripts/derive_outline.tcl 2>&1 | grep OUTLINE

# Any OpenROAD script in the level's environment (make run SCRIPT=...)
run:
	NETLIST=$(OUT)/1_synth.v $(OPENROAD) $(SCRIPT)

clean:
	rm -rf $(OUT)

FORCE:

include flow/project.mk
