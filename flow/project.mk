# Project targets: CI, the model, sign-off and the project's own checks.
# Included at the end of the Makefile, so DESIGN and the level settings are known.

CI := build/ci
SIGNOFF := signoff run
LEVELS := bwl_channel bwl_top

.PHONY: ci ci-function ci-channel ci-top model four-state four-state-netlist scan-sim strap-drop nested-pins placed-ir placed-ir-run account hold-classes

# Landing check, about 20 minutes with make -j4: function, the channel through
# placement, and the early sign-off of both levels (the top on its synthesized netlist)
ci: ci-function ci-channel ci-top model four-state

ci-function:
	$(SIGNOFF) signoff/bwl_top.toml --only lock,design,bench,coverage,mutants --out $(CI)/bwl_top
	$(SIGNOFF) signoff/bwl_channel.toml --only lock,design --out $(CI)/bwl_channel

ci-channel:
	$(MAKE) --no-print-directory DESIGN=bwl_channel place check
	$(SIGNOFF) signoff/bwl_channel.toml --early build/flow/bwl_channel/3_4_placed.odb --out $(CI)/bwl_channel.early

ci-top:
	$(MAKE) --no-print-directory DESIGN=bwl_top synth
	$(SIGNOFF) signoff/bwl_top.toml --early build/flow/bwl_top/1_synth.v --out $(CI)/bwl_top.early

# Filter figures, model self-test, and the committed coefficient images against a fresh design
model:
	python3 model/bwl_model.py --selftest
	python3 model/gen_cases.py --check
	mkdir -p build && python3 model/filters.py > build/model_filters.txt || (tail -20 build/model_filters.txt; false)

four-state:
	scripts/four_state.sh

# The same on the routed netlists of both levels, after scan-sim has written them
four-state-netlist:
	scripts/four_state.sh netlist

scan-sim:
	scripts/scan_shift.sh

# Cell account of every stage's database of both levels, with sign-off's power
# by group where the level's sign-off run is in build/signoff (build/account/)
account:
	python3 scripts/account.py

# Hold endpoints of the level's tree database before hold repair, below the
# level's margin at FF, classed by launch and capture (build/account/)
hold-classes:
	mkdir -p build/account
	STAGE_ODB=4_1_cts.odb HOLD_OUT=build/account/$(DESIGN)_hold_classes.tsv $(OPENROAD) scripts/hold_classes.tcl 2>&1 \
	  | tee build/account/$(DESIGN)_hold_classes.log | grep -A20 '^hold endpoints'

# On the routed databases of both levels; stands in for the top's drop at the
# partitions (see the tool row in signoff/pending). The top's own cells are
# judged from the top sign-off's voltage files, so it runs after that sign-off;
# tests/cases/top_cell_drop is the input it fails on
strap-drop:
	status=0; TOP_ODB=build/flow/bwl_top/6_final.odb CHANNEL_ODB=build/flow/bwl_channel/6_final.odb \
	  openroad -no_init -no_splash -exit scripts/strap_drop.tcl || status=1; \
	python3 scripts/top_cell_drop.py build/signoff/bwl_top/ir || status=1; exit $$status

# The partition's M4 on its SRAMs' pins, which the top's DRC sees without the
# pins (sign-off draws only the level's own black boxes); tests/cases/nested_pins
# is the input it fails on
nested-pins:
	$(PYTHON_EXE) scripts/nested_pins.py build/flow/bwl_channel/6_final.def build/flow/bwl_channel/6_final.gds bwl_channel 2>&1 | grep -v '^Warning'

# Static drop of the top before routing, from the placed channel's abstract
placed-ir:
	$(MAKE) --no-print-directory DESIGN=bwl_channel place abstract
	$(MAKE) --no-print-directory DESIGN=bwl_top BLOCK_SOURCE=placed place
	$(MAKE) --no-print-directory DESIGN=bwl_top BLOCK_SOURCE=placed placed-ir-run

placed-ir-run:
	$(OPENROAD) scripts/placed_ir.tcl 2>&1 | tee $(REPORTS)/placed_ir.txt | grep -E '^(placed drop|Error)'

# Clock tree, routing, finishing, GDS and views of the current level.
# The ECO runs only when the finished database misses setup at the slow corner,
# hold at a corner, or a slew, load or fanout limit.
.PHONY: final gds views signoff flat-timing rules

$(OUT)/4_cts.stamp: $(OUT)/3_place.stamp FORCE
	@scripts/stamp $@ $< flow/cts.tcl flow/scan_reorder.tcl flow/hold_trim.tcl flow/gate_rows.tcl flow/clock_pad.tcl flow/clock_pins.tcl flow/load.tcl flow/$(DESIGN).mk $(SDC) $(BLOCK_FILES)

$(OUT)/4_cts.odb: $(OUT)/4_cts.stamp | $(OUT)/3_4_placed.odb
	$(OPENROAD) flow/cts.tcl > $(LOGS)/4_cts.log 2>&1 || (tail -20 $(LOGS)/4_cts.log; false)

$(OUT)/5_route.stamp: $(OUT)/4_cts.stamp FORCE
	@scripts/stamp $@ $< flow/route.tcl flow/hold_trim.tcl flow/trunk_route.tcl flow/guide_move.tcl flow/supply_rows.tcl $(wildcard flow/$(DESIGN).route.tcl) -- "$(REPAIR_DESIGN_ARGS)" "$(HOLD_MARGIN_PS)" "$(TRUNK_PIN_WINDOW)"

$(OUT)/5_2_route.odb: $(OUT)/5_route.stamp | $(OUT)/4_cts.odb
	rm -f $(OUT)/5_3_eco.odb
	$(OPENROAD) flow/route.tcl > $(LOGS)/5_2_route.log 2>&1 || (tail -20 $(LOGS)/5_2_route.log; false)
	# With TRUNK_PIN_WINDOW the first session stops after the trunks' pass,
	# and the signals are routed in a session of its own (flow/route.tcl)
	if [ -n "$(TRUNK_PIN_WINDOW)" ]; then \
	  START=trunk $(OPENROAD) flow/route.tcl > $(LOGS)/5_2_route_signals.log 2>&1 || { tail -20 $(LOGS)/5_2_route_signals.log; exit 1; }; \
	fi

$(OUT)/6_final.stamp: $(OUT)/5_route.stamp FORCE
	@scripts/stamp $@ $< flow/finish.tcl flow/vt_recover.tcl flow/vt_apply.tcl

$(OUT)/6_final.odb: $(OUT)/6_final.stamp | $(OUT)/5_2_route.odb
	$(OPENROAD) flow/finish.tcl > $(LOGS)/6_finish.log 2>&1 || (tail -20 $(LOGS)/6_finish.log; false)
	if grep -q 'hold wns -\|slow: setup wns -' $(LOGS)/6_finish.log || grep -q VIOLATED $(REPORTS)/final_electrical.rpt; then \
	  routed=0; \
	  for attempt in 1 2 3; do \
	    if START=eco $(OPENROAD) flow/route.tcl > $(LOGS)/5_3_eco.log 2>&1; then routed=1; break; fi; \
	    cp $(LOGS)/5_3_eco.log $(LOGS)/5_3_eco_$$attempt.log; \
	    free=$$(sed -n 's/.*DRT-1231\] Pin \(.*\)\/[^/]* does not have access point.*/\1/p' $(LOGS)/5_3_eco.log); \
	    if [ -z "$$free" ]; then tail -20 $(LOGS)/5_3_eco.log; exit 1; fi; \
	    echo "eco: try $$attempt stopped at a pin of $$free without access"; \
	    export ECO_FREE="$$ECO_FREE $$free"; \
	  done; \
	  if [ $$routed = 1 ]; then \
	    $(OPENROAD) flow/finish.tcl > $(LOGS)/6_finish_eco.log 2>&1 || { tail -20 $(LOGS)/6_finish_eco.log; exit 1; }; \
	  else \
	    echo "eco: not routed in 3 tries; the final database is the routed one without the hold ECO" | tee $(LOGS)/5_3_eco_failed.txt; \
	  fi; \
	fi

$(OUT)/6_gds.stamp: $(OUT)/6_final.stamp FORCE
	@scripts/stamp $@ $< flow/gds.py $(foreach b,$(BLOCKS),$(BLOCK_VIEWS)/$(b)/6_final.gds)

$(OUT)/6_final.gds: $(OUT)/6_gds.stamp | $(OUT)/6_final.odb
	$(PYTHON_EXE) flow/gds.py $(DESIGN) > $(LOGS)/6_gds.log 2>&1 || (tail -20 $(LOGS)/6_gds.log; false)

$(OUT)/views.stamp: $(OUT)/6_final.stamp FORCE
	@scripts/stamp $@ $< flow/views.tcl

$(OUT)/views.done: $(OUT)/views.stamp | $(OUT)/6_final.odb
	for corner in SS TT FF; do \
	  CORNER=$$corner $(OPENROAD) flow/views.tcl > $(LOGS)/7_views_$$corner.log 2>&1 || { tail -20 $(LOGS)/7_views_$$corner.log; exit 1; }; \
	done
	touch $@

final: $(OUT)/6_final.odb
gds: $(OUT)/6_final.gds
views: $(OUT)/views.done

# Every level from its RTL to GDS, then the sign-off command and the project's own checks.
# The partition goes first, since the top reads its routed views, and its
# sign-off runs while the top is built. A verdict
# other than PASS or OPEN, or a failing own check, does not stop the later
# steps: the target fails at the end and names them.
signoff:
	mkdir -p build/signoff && rm -f build/signoff/failed
	$(MAKE) --no-print-directory DESIGN=bwl_channel place check final gds views
	( $(SIGNOFF) signoff/bwl_channel.toml --out build/signoff/bwl_channel > build/signoff/bwl_channel.log 2>&1 \
	  || echo "sign-off of bwl_channel" >> build/signoff/failed ) & \
	$(MAKE) --no-print-directory DESIGN=bwl_top place check final gds; status=$$?; wait; tail -3 build/signoff/bwl_channel.log; exit $$status
	$(SIGNOFF) signoff/bwl_top.toml --out build/signoff/bwl_top || echo "sign-off of bwl_top" >> build/signoff/failed
	for check in scan-sim four-state four-state-netlist strap-drop nested-pins rules flat-timing; do \
	  $(MAKE) --no-print-directory $$check || echo "make $$check" >> build/signoff/failed; \
	done
	@if [ -s build/signoff/failed ]; then echo "make signoff: failed:"; cat build/signoff/failed; exit 1; fi

# Both loops run every level or corner, and fail at the end if one failed
rules:
	status=0; for level in $(LEVELS); do \
	  ODB=build/flow/$$level/6_final.odb openroad -no_init -no_splash -exit scripts/rule_report.tcl || status=1; \
	done; exit $$status

# The four mode and corner runs go side by side (about 12 minutes each,
# most of it in the input-budget bound), each with its own log and exit code;
# a run that leaves no exit code fails.
FLAT := build/signoff/flat
flat-timing:
	rm -rf $(FLAT) && mkdir -p $(FLAT)
	for mode in func shift; do for corner in slow fast; do \
	  ( MODE=$$mode CORNER=$$corner TOP_NETLIST=build/flow/bwl_top/6_final.v CHANNEL_NETLIST=build/flow/bwl_channel/6_final.v \
	    TOP_SPEF=build/flow/bwl_top/6_final.spef CHANNEL_SPEF=build/flow/bwl_channel/6_final.spef \
	    sta -no_init -no_splash -exit scripts/flat_timing.tcl > $(FLAT)/$${mode}_$$corner.log 2>&1; \
	    echo $$? > $(FLAT)/$${mode}_$$corner.rc ) & \
	done; done; wait; \
	status=0; for mode in func shift; do for corner in slow fast; do \
	  cat $(FLAT)/$${mode}_$$corner.log; \
	  [ "$$(cat $(FLAT)/$${mode}_$$corner.rc 2>/dev/null)" = 0 ] || { echo "flat timing $$mode $$corner: failed"; status=1; }; \
	done; done; exit $$status

# Hand-off views of the current level from its final database, in one folder
# with a manifest: GDS, LEF abstract, Liberty of each mode and corner (one
# session each, and each checked against the routed level), netlist, SPEF,
# the SDC of each mode and the rule report.
# The kit has one set of extraction rules, so one SPEF serves every corner.
HANDOFF := build/handoff/$(DESIGN)
.PHONY: handoff
handoff: $(OUT)/6_final.gds
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	cp $(OUT)/6_final.gds $(HANDOFF)/$(DESIGN).gds
	cp $(OUT)/6_final.v $(HANDOFF)/$(DESIGN).v
	cp $(OUT)/6_final.spef $(HANDOFF)/$(DESIGN).spef
	for mode in func shift; do cp constraints/$(DESIGN).$$mode.sdc $(HANDOFF)/; done
	HANDOFF=$(HANDOFF) $(OPENROAD) flow/handoff_lef.tcl > $(LOGS)/8_handoff_lef.log 2>&1 || (tail -20 $(LOGS)/8_handoff_lef.log; false)
	for mode in func shift; do for corner in SS TT FF; do \
	  MODE=$$mode CORNER=$$corner HANDOFF=$(HANDOFF) $(OPENROAD) flow/handoff_liberty.tcl > $(LOGS)/8_handoff_$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(LOGS)/8_handoff_$${mode}_$$corner.log; exit 1; }; \
	done; done
	status=0; for mode in func shift; do for corner in SS TT FF; do \
	  log=$(LOGS)/8_handoff_check_$${mode}_$$corner.log; \
	  MODE=$$mode CORNER=$$corner MODEL=$(HANDOFF)/$(DESIGN)_$${mode}_$$corner.lib $(OPENROAD) scripts/handoff_models.tcl > $$log 2>&1 || status=1; \
	  grep -q '^handoff models: .* passes$$' $$log || { status=1; tail -5 $$log; }; \
	  grep -E '^(PASS|FAIL|handoff models:) ' $$log; \
	done; done; \
	if [ $$status = 1 ]; then echo "handoff: the model check fails"; exit 1; fi
	rules=0; ODB=$(OUT)/6_final.odb openroad -no_init -no_splash -exit scripts/rule_report.tcl > $(HANDOFF)/$(DESIGN).rules.rpt 2>&1 || rules=1; \
	  HANDOFF=$(HANDOFF) python3 scripts/handoff_list.py && \
	  if [ $$rules = 1 ]; then tail -12 $(HANDOFF)/$(DESIGN).rules.rpt; echo "handoff: the rule report fails"; exit 1; fi

# Picture of the routed level (runs/ keeps a copy of each level's)
.PHONY: picture
picture: $(OUT)/6_final.odb
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui flow/routed_image.tcl > $(LOGS)/7_picture.log 2>&1 && test -s $(REPORTS)/routed.png || (tail -20 $(LOGS)/7_picture.log; false)
