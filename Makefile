DESIGN = evr_chip
BUILD = build/$(DESIGN)
STAMPS = $(BUILD)/stamps
NUM_CORES = 8

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk NUM_CORES=$(NUM_CORES) \
  RESULTS_DIR=$(CURDIR)/$(BUILD) LOG_DIR=$(CURDIR)/$(BUILD)/logs \
  REPORTS_DIR=$(CURDIR)/$(BUILD)/reports OBJECTS_DIR=$(CURDIR)/$(BUILD)/objects

.PHONY: all synth floorplan place cts route eco eco2 finish check-floorplan clean FORCE
all: place

synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place: $(STAMPS)/place.done
cts: $(STAMPS)/cts.done
route: $(STAMPS)/route.done
eco: $(STAMPS)/eco.done
eco2: $(STAMPS)/eco2.done
finish: $(STAMPS)/finish.done

# Stage stamps
# A stage reruns when the checksum of what it reads changes: its ORFS
# variables and the files they name, the tools, and the stage before. File
# dates are not compared, because every checkout lays the tree anew.
TOOLS = --tool "openroad $(shell openroad -version 2>/dev/null)" --tool "$(shell yosys -V 2>/dev/null)"

$(BUILD)/objects/vars.sh: FORCE
	@mkdir -p $(BUILD)
	@$(ORFS) vars > /dev/null

$(STAMPS)/%.sum: $(BUILD)/objects/vars.sh FORCE
	@mkdir -p $(STAMPS)
	@python3 flow/stamp.py $* --vars $< $(TOOLS) $(if $(PREVIOUS_$*),--previous $(STAMPS)/$(PREVIOUS_$*).done) \
	  --files $(FILES_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else \
	  echo "$*: inputs changed"; \
	  if [ -f $@ ]; then diff $@ $@.new | grep '^[<>]' | grep -v '^. [0-9a-f]*$$' | cut -c1-160 | head -6; fi; \
	  mv $@.new $@; fi

PREVIOUS_floorplan = synth
PREVIOUS_place = floorplan
PREVIOUS_cts = place
PREVIOUS_route = cts
PREVIOUS_eco = route
PREVIOUS_eco2 = eco
PREVIOUS_finish = eco2
FILES_synth = flow/cell_count.tcl
FILES_place = flow/pad_registers.tcl flow/ties.tcl flow/scan_stitch.tcl flow/report_place.tcl
FILES_cts = flow/constraints/evr_chip_func.sdc flow/constraints/evr_chip_shift.sdc flow/clock_trunk.tcl flow/clock_taps.tcl flow/clock_trim.tcl flow/signal_trees.tcl flow/mode_repair.tcl
FILES_route = flow/layer_rc.tcl flow/macro_antennas.tcl flow/clock_layers.tcl flow/clock_balance.tcl
FILES_eco = flow/eco.tcl flow/clock_mends.tcl flow/spef_keep.py flow/layer_rc.tcl flow/fall_clock.tcl flow/eco_extract.tcl flow/clock_detours.py flow/clock_layers.tcl flow/constraints/evr_chip_func.sdc flow/constraints/evr_chip_shift.sdc
FILES_eco2 = $(FILES_eco)
FILES_finish = flow/seal_fill.py
$(STAMPS)/floorplan.sum: $(STAMPS)/synth.done
$(STAMPS)/place.sum: $(STAMPS)/floorplan.done
$(STAMPS)/cts.sum: $(STAMPS)/place.done
$(STAMPS)/route.sum: $(STAMPS)/cts.done
$(STAMPS)/eco.sum: $(STAMPS)/route.done
$(STAMPS)/eco2.sum: $(STAMPS)/eco.done
$(STAMPS)/finish.sum: $(STAMPS)/eco2.done

# Synthesis, with the cell count of each unit
$(STAMPS)/synth.done: $(STAMPS)/synth.sum
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(BUILD)/1_2_yosys.v $(BUILD)/1_synth.v
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/cell_count.tcl RUN_LOG_NAME_STEM=1_3_cell_count
	sed -n '/^unit /,$$p' $(BUILD)/logs/1_3_cell_count.log > $(BUILD)/reports/synth_cells.rpt
	cp $< $@

# Pads, core, macros, rows and power grid
$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.sum
	$(ORFS) do-floorplan
	cp $< $@

# Placement, with slow-corner timing, a global-route estimate and a picture
$(STAMPS)/place.done: $(STAMPS)/place.sum
	$(ORFS) do-place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_report_place
	cp $< $@

# Clock tree, with timing repair in the functional and shift modes
$(STAMPS)/cts.done: $(STAMPS)/cts.sum
	$(ORFS) do-cts FUNCTIONAL_SDC=$(CURDIR)/flow/constraints/evr_chip_func.sdc
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/mode_repair.tcl RUN_LOG_NAME_STEM=4_2_shift_repair \
	  MODE=shift MODE_SDC=$(CURDIR)/flow/constraints/evr_chip_shift.sdc MODE_DATABASE=4_cts.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/mode_repair.tcl RUN_LOG_NAME_STEM=4_3_func_repair \
	  MODE=func MODE_SDC=$(CURDIR)/flow/constraints/evr_chip_func.sdc MODE_DATABASE=4_cts.odb
	cp $< $@

$(STAMPS)/route.done: $(STAMPS)/route.sum
	$(ORFS) do-route
	cp $< $@

# Repair on the extracted routed design, then incremental routing
# (flow/eco.tcl). It reads the route stage's 5_3_fillcell.odb and writes
# 5_route.odb, kept as 5_4_eco_result.odb for the second pass.
$(STAMPS)/eco.done: $(STAMPS)/eco.sum
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  FUNCTIONAL_SDC=$(CURDIR)/flow/constraints/evr_chip_func.sdc \
	  SHIFT_SDC=$(CURDIR)/flow/constraints/evr_chip_shift.sdc
	cp $(BUILD)/5_route.odb $(BUILD)/5_4_eco_result.odb
	cp $< $@

# A second pass of the same ECO on the first pass's routed result: its
# touch-ups alone (ECO_ROUNDS=0), each on the extraction of the database as
# it stands. The clock mends (flow/clock_mends.tcl) then act on the driver
# copies and buffers that the first pass added. A full round there stops
# with RSZ-0074, since the global routes miss the first pass's antenna
# diodes, while the touch-ups estimate the nets they change on placement.
# Writes 5_route.odb, which the finish stage reads.
$(STAMPS)/eco2.done: $(STAMPS)/eco2.sum
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_5_eco2 \
	  ECO_INPUT=$(CURDIR)/$(BUILD)/5_4_eco_result.odb ECO_ROUNDS=0 \
	  FUNCTIONAL_SDC=$(CURDIR)/flow/constraints/evr_chip_func.sdc \
	  SHIFT_SDC=$(CURDIR)/flow/constraints/evr_chip_shift.sdc
	cp $< $@

# One more repair round on the stage's routed result, working to 0.30 ns of
# functional setup, since the last reroute of eco-29 lost 0.29 ns against
# the round's estimates. Not part of the build: it rewrites 5_route.odb in
# place, and finish does not follow it.
.PHONY: eco-extra
eco-extra: $(STAMPS)/eco.done
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_5_eco_extra \
	  ECO_INPUT=$(BUILD)/5_route.odb ECO_ROUNDS=1 ECO_SETUP_MARGIN=0.30 \
	  FUNCTIONAL_SDC=$(CURDIR)/flow/constraints/evr_chip_func.sdc \
	  SHIFT_SDC=$(CURDIR)/flow/constraints/evr_chip_shift.sdc

# Final reports and the GDS, with the seal ring and fill added to the
# flow's merged layout
$(STAMPS)/finish.done: $(STAMPS)/finish.sum
	$(ORFS) do-finish do-gds
	rm -f $(BUILD)/6_final.gds
	klayout -n sg13g2 -zz -r flow/seal_fill.py -rd input=$(BUILD)/6_1_merged.gds \
	  -rd output=$(BUILD)/6_final.gds > $(BUILD)/logs/6_seal_fill.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/6_seal_fill.log; exit 1; }
	cp $< $@

# Floorplan and scan targets on the placed design
check-floorplan: $(STAMPS)/place.done
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.py RUN_LOG_NAME_STEM=3_check_floorplan

clean:
	rm -rf $(BUILD)

FORCE:

# Worst slack by functional group and by bank, slow corner alone
.PHONY: report-groups
report-groups: $(STAMPS)/place.done
	DATABASE=$(BUILD)/3_place.odb SDC=$(BUILD)/3_place.sdc REPORT=$(BUILD)/reports/3_place_groups.rpt \
	  openroad -exit -no_splash -threads $(NUM_CORES) flow/report_groups.tcl > $(BUILD)/logs/3_place_groups.log
	cat $(BUILD)/reports/3_place_groups.rpt

# Clock arrival by domain, DDR select spread and slack, each corner alone
# The spread limit is what the DDR budget leaves for skew between beats.
DDR_SPREAD_LIMIT = 0.16
.PHONY: report-clocks
report-clocks: $(STAMPS)/cts.done
	@for corner in slow fast; do \
	  DATABASE=$(BUILD)/4_cts.odb CORNER=$$corner DDR_SPREAD_LIMIT=$(DDR_SPREAD_LIMIT) \
	    REPORT=$(BUILD)/reports/4_clocks_$$corner.rpt \
	    openroad -exit -no_splash -threads $(NUM_CORES) flow/report_clocks.tcl > $(BUILD)/logs/4_clocks_$$corner.log; \
	  status=$$?; \
	  cat $(BUILD)/reports/4_clocks_$$corner.rpt; \
	  grep ERROR $(BUILD)/logs/4_clocks_$$corner.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# Hand-off views, one openroad session per corner
# Every view is checked at the end, so all that are missing are listed at once.
HANDOFF = $(BUILD)/handoff
HANDOFF_DATABASE = $(BUILD)/6_final.odb
HANDOFF_CORNERS = slow typ fast
HANDOFF_VIEWS = evr_chip.gds evr_chip.lef evr_chip.v evr_chip_pg.v evr_chip_func.sdc evr_chip_shift.sdc \
  $(foreach corner,$(HANDOFF_CORNERS),evr_chip_$(corner).spef evr_chip_$(corner).lib)
.PHONY: handoff
handoff: $(STAMPS)/finish.done
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF) $(BUILD)/logs
	@for corner in $(HANDOFF_CORNERS); do \
	  DATABASE=$(HANDOFF_DATABASE) CORNER=$$corner HANDOFF_DIR=$(HANDOFF) \
	    openroad -exit -no_splash -threads $(NUM_CORES) flow/handoff.tcl > $(BUILD)/logs/handoff_$$corner.log \
	    || { echo "handoff: $$corner failed, see $(BUILD)/logs/handoff_$$corner.log"; exit 1; }; \
	  grep -e "^handoff" -e "unannotated drivers" $(BUILD)/logs/handoff_$$corner.log; \
	done
	if [ -f $(BUILD)/6_final.gds ]; then cp $(BUILD)/6_final.gds $(HANDOFF)/evr_chip.gds; fi
	cp flow/constraints/evr_chip_func.sdc flow/constraints/evr_chip_shift.sdc $(HANDOFF)
	@missing=0; \
	for view in $(HANDOFF_VIEWS); do \
	  [ -s $(HANDOFF)/$$view ] || { echo "handoff: $$view is missing or empty"; missing=1; }; \
	done; \
	exit $$missing

# Whole sign-off
# The sign-off command in both modes at every corner on the finished
# database, then the project's own checks on the same database. Every part
# runs whatever the others give, and the target fails if any of them fails.
SIGNOFF_FULL = $(SIGNOFF_OUT)/full
SLOW_SPEF = $(SIGNOFF_FULL)/parasitics/slow_1p08V_125C.spef
FAST_SPEF = $(SIGNOFF_FULL)/parasitics/fast_1p32V_m40C.spef
# The sign-off command's copy of the layout, whose net names its SPEF uses
SIGNOFF_LAYOUT = $(SIGNOFF_FULL)/layout/final.odb
OWN_CHECKS = fourstate scan-shift-final pads lookup-slack clock-targets current-density signal-layers
# make signoff-record runs the same and writes the run's figures to
# runs/signoff.csv (signoff run --record), as a recorded closure or release
# run does. A target rather than a variable, since every variable on make's
# command line enters the stage stamps.
.PHONY: signoff signoff-record own-checks $(OWN_CHECKS) antenna-strict
signoff signoff-record: $(STAMPS)/finish.done
	@status=0; \
	signoff run signoff/evr_chip.toml --out $(SIGNOFF_FULL) -j $(NUM_CORES) $(if $(filter signoff-record,$@),--record) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks: $(words $(OWN_CHECKS)) passed"

scan-shift-final:
	python3 tests/scan/run.py --database $(BUILD)/6_final.odb

# The kit's antenna deck read strictly on the final GDS
# The kit's deck takes a gate as protected by any diode that some metal
# joins it to. This copy, made at run time as the sign-off command's closing
# notes for this kit give it, counts a diode at each metal only where the
# metals up to that one join it to the gate, and holds every gate to the
# limit without a diode. It judges the diodes at the SRAM edges
# (flow/macro_antennas.tcl), which sign-off does not see. About 45 minutes
# on one thread; not among the own checks of make signoff.
ANTENNA_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
antenna-strict:
	mkdir -p $(BUILD)/antenna_strict
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(BUILD)/antenna_strict/strict.drc
	grep -q '"d" => diode' $(BUILD)/antenna_strict/strict.drc
	rm -f $(BUILD)/antenna_strict/antenna.lyrdb
	klayout -b -r $(BUILD)/antenna_strict/strict.drc -rd input=$(CURDIR)/$(BUILD)/6_final.gds -rd topcell=$(DESIGN) \
	  -rd report=$(CURDIR)/$(BUILD)/antenna_strict/antenna.lyrdb > $(BUILD)/logs/6_antenna_strict.log 2>&1
	python3 flow/antenna_summary.py $(BUILD)/antenna_strict/antenna.lyrdb

# Slack of each bank's lookup paths on the routed design: setup at the slow
# corner and hold at the fast one, each in a session of its own. Both run
# whatever the other gives, and the target fails if either fails.
lookup-slack:
	@status=0; \
	for corner in slow fast; do \
	  spef=$(SLOW_SPEF); if [ $$corner = fast ]; then spef=$(FAST_SPEF); fi; \
	  CORNER=$$corner DATABASE=$(SIGNOFF_LAYOUT) SDC=flow/constraints/evr_chip_func.sdc SPEF=$$spef \
	    REPORT=$(BUILD)/reports/6_lookup_slack_$$corner.rpt \
	    openroad -exit -no_splash -threads $(NUM_CORES) flow/report_groups.tcl \
	    > $(BUILD)/logs/6_lookup_slack_$$corner.log 2>&1 || status=1; \
	  cat $(BUILD)/reports/6_lookup_slack_$$corner.rpt || status=1; \
	  if grep -q "STA-1648\|STA-1650" $(BUILD)/logs/6_lookup_slack_$$corner.log; then \
	    echo "FAIL lookup slack $$corner: SPEF lines not matched to the design"; status=1; fi; \
	done; \
	exit $$status

# Utilization, outline and clock arrival against the specification's targets
# The specification gives these figures in its section Clock trees.
CLOCK_TARGETS = UTILIZATION_MAX=60 ASPECT_MIN=1.7 ASPECT_MAX=1.9 \
  CORE_INSERTION_MAX=4.0 CORE_SKEW_MAX=0.5 OTHER_INSERTION_MAX=2.5 OTHER_SKEW_MAX=0.4 \
  LINK_INSERTION_MAX=4.0
clock-targets:
	@status=0; \
	for corner in slow fast; do \
	  spef=$(SLOW_SPEF); [ $$corner = fast ] && spef=$(FAST_SPEF); \
	  $(CLOCK_TARGETS) DATABASE=$(SIGNOFF_LAYOUT) SPEF=$$spef CORNER=$$corner \
	    REPORT=$(BUILD)/reports/6_clock_targets_$$corner.rpt \
	    openroad -exit -no_splash -threads $(NUM_CORES) tests/physical/clock_targets.tcl \
	    > $(BUILD)/logs/6_clock_targets_$$corner.log 2>&1 || status=1; \
	  cat $(BUILD)/reports/6_clock_targets_$$corner.rpt; \
	  grep ERROR $(BUILD)/logs/6_clock_targets_$$corner.log; \
	  if grep -q "STA-1648\|STA-1650" $(BUILD)/logs/6_clock_targets_$$corner.log; then \
	    echo "FAIL clock targets $$corner: SPEF lines not matched to the design"; status=1; fi; \
	done; \
	exit $$status

# No routed signal wire above Metal5
# Stands in for the sign-off routing check's top layer, which counts the
# kit's bond pads on TopMetal2 as routing of the pad nets.
signal-layers:
	@awk '/^NETS /{nets = 1} /^END NETS/{nets = 0} nets' $(BUILD)/6_final.def > $(BUILD)/reports/6_signal_routes.def
	@[ -s $(BUILD)/reports/6_signal_routes.def ] || { echo "FAIL signal layers: no NETS section in 6_final.def"; exit 1; }
	@if grep -q "TopMetal" $(BUILD)/reports/6_signal_routes.def; then \
	  echo "FAIL signal layers: routed signal wires on TopMetal1 or TopMetal2"; exit 1; fi
	@echo "PASS signal layers: $$(grep -c '^ *- ' $(BUILD)/reports/6_signal_routes.def) signal nets, none routed above Metal5"

# DC current density of every supply segment from the sign-off drop analysis
current-density:
	openroad -python -exit -no_splash -no_init tests/physical/current_density.py \
	  --database $(BUILD)/6_final.odb $(SIGNOFF_FULL)/ir

# Picture of the routed design for the records, reduced to 64 colours
.PHONY: picture
picture: $(STAMPS)/finish.done
	QT_QPA_PLATFORM=offscreen DATABASE=$(BUILD)/6_final.odb PICTURE=$(BUILD)/evr_chip_routed.png \
	  openroad -exit -no_splash -threads $(NUM_CORES) flow/report_picture.tcl > $(BUILD)/logs/6_picture.log
	convert $(BUILD)/evr_chip_routed.png -resize 500x -colors 64 PNG8:runs/evr_chip_routed.png

# Four-state reset simulation in Icarus
.PHONY: fourstate
fourstate:
	python3 tests/fourstate/run.py

# Checks on every landing
# The function checks and the model's own tests, the flow through placement,
# the early sign-off of the placed database (constraints in every mode and
# corner) and the floorplan and scan targets. The test command of the README.
SIGNOFF_OUT = build/signoff
.PHONY: ci model-test function early
model-test:
	python3 -m unittest tests.test_evr_model

function:
	signoff run signoff/evr_chip.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/function -j $(NUM_CORES)

early: $(STAMPS)/place.done
	signoff run signoff/evr_chip.toml --early $(BUILD)/3_place.odb --out $(SIGNOFF_OUT)/early -j $(NUM_CORES)

ci: model-test fourstate function place check-floorplan early
	@echo "ci: 6 passed, 0 failed"

# Pad list, bond diagram and the pads against the package
.PHONY: pads
pads:
	openroad -python -exit -no_splash -no_init tests/package/pads.py \
	  $(if $(wildcard $(BUILD)/6_final.odb),$(BUILD)/6_final.odb,$(BUILD)/3_place.odb)

# Scan shift simulation through every chain
.PHONY: scan-shift
scan-shift: $(STAMPS)/place.done
	python3 tests/scan/run.py --database $(BUILD)/3_place.odb
