# ============================================================================
# Makefile : build, flow and checks of the equalizer block
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

VARIANT ?= base

# Every flow run takes eight threads, since a run repeats exactly only at
# the same count. make signoff runs the two revisions side by side.
override NUM_CORES := 8

export FLOW_HOME    ?= /opt/orfs/flow
export PLATFORM_DIR  = $(FLOW_HOME)/platforms/ihp-sg13g2
export FLOOR_VARIANT = $(VARIANT)
include flow/config.mk

# ---------------------------------------------------------------- folders --
# One netlist serves both revisions, which differ from the floorplan on.
SYNTH_HOME    := build/synth
SYNTH_RESULTS := $(SYNTH_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
BUILD         := build/$(VARIANT)

export SYNTH_ODB = $(CURDIR)/$(SYNTH_RESULTS)/1_synth.odb
export STAGE_DIR = $(CURDIR)/$(BUILD)
export FLOW_DIR  = $(CURDIR)/flow
export NUM_CORES

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(SYNTH_HOME) \
       FLOW_VARIANT=base NUM_CORES=$(NUM_CORES)

STAMP = python3 scripts/stamp.py

.PHONY: all synth floorplan gplace place eco route views update-views integration-figures signoff signoff-base signoff-shrink signoff-variant \
        spares ci-flow check-floorplan check-floorplan-fault check-spares-fault check-base-pins-fault check-shrink-strip-fault \
        prove-adder prove-adder-fault prove-mutants prove-mutants-fault clock-slew clock-slew-fault check-scan size \
        picture early test test-function test-flow test-sims clean FORCE
all: place

# -------------------------------------------------------------- synthesis --
# Only the settings that synthesis reads enter its stamp, so that floorplan
# changes in the same file leave the netlist alone.
SYNTH_INPUTS   = $(RTL_FILES) $(LIB_FILES)
SYNTH_SETTINGS = $(RTL_FILES) $(SYNTH_HDL_FRONTEND) $(SYNTH_HIERARCHICAL) $(ABC_AREA) \
                 $(ABC_CLOCK_PERIOD_IN_PS) $(DONT_USE_CELLS) $(ADDITIONAL_LIBS) $(ADDITIONAL_LEFS)

$(SYNTH_HOME)/synth.stamp: FORCE
	@$(STAMP) $@ $(SYNTH_INPUTS) --setting "$(SYNTH_SETTINGS)"

$(SYNTH_RESULTS)/1_synth.odb: $(SYNTH_HOME)/synth.stamp
	@mkdir -p $(SYNTH_HOME)/logs
	@start=$$(date +%s); \
	$(ORFS) clean_synth > /dev/null; \
	$(ORFS) synth > $(SYNTH_HOME)/logs/synth.log 2>&1 || { tail -40 $(SYNTH_HOME)/logs/synth.log; exit 1; }; \
	echo "synth $$(( $$(date +%s) - start )) s" | tee $(SYNTH_HOME)/logs/synth.time

synth: $(SYNTH_RESULTS)/1_synth.odb

# -------------------------------------------------------------- own stages --
# Each stage reads the previous stage's database and writes its own. A stage
# is redone when the content of its inputs changes, not their dates.
STAGE_COMMON = flow/open.tcl flow/config.mk constraints/func.sdc
STAGE_SETTINGS = $(CORE_WIDTH) $(CORE_HEIGHT) $(CORE_MARGIN_X) $(CORE_MARGIN_Y) \
                 $(SOUTH_BAND) $(CHANNEL) $(MACRO_HALO) $(PLACE_DENSITY)

floorplan_INPUT = $(SYNTH_RESULTS)/1_synth.odb
macros_INPUT    = $(BUILD)/floorplan.odb
pins_INPUT      = $(BUILD)/macros.odb
grid_INPUT      = $(BUILD)/pins.odb
gplace_INPUT    = $(BUILD)/grid.odb flow/sram_edge.tcl
spares_INPUT    = $(BUILD)/gplace.odb
place_INPUT     = $(BUILD)/spares.odb flow/pockets.tcl
scan_INPUT      = $(BUILD)/place.odb flow/pockets.tcl
cts_INPUT       = $(BUILD)/scan.odb scripts/clock_report.tcl flow/pockets.tcl
route_INPUT     = $(BUILD)/cts.odb flow/pockets.tcl flow/routed.tcl flow/extract.tcl
eco_INPUT       = $(BUILD)/route.odb flow/pockets.tcl flow/routed.tcl flow/extract.tcl scripts/clock_report.tcl
eco2_INPUT      = $(BUILD)/eco.odb $(filter-out $(BUILD)/route.odb,$(eco_INPUT))
eco3_INPUT      = $(BUILD)/eco2.odb $(filter-out $(BUILD)/route.odb,$(eco_INPUT))
fill_INPUT      = $(BUILD)/eco3.odb

# The later ECO rounds run the first's script on the previous result, the
# third with gate resizing.
eco2_SCRIPT = flow/eco.tcl
eco2_ENV    = ECO_SOURCE=eco ECO_NAME=eco2
eco3_SCRIPT = flow/eco.tcl
eco3_ENV    = ECO_SOURCE=eco2 ECO_NAME=eco3 ECO_RESIZE=1

# ----------------------------------------------------------------- shrink --
# The shrink is an ECO on the base's scan database. Its floorplan stage cuts
# the outline and drops the base's placement, its pins stage keeps the base's
# pins, and its scan stage buffers the scan enable for the new placement and
# keeps the base's chains. The other stages are the base's own.
BASE_BUILD := build/base
export BASE_ODB = $(CURDIR)/$(BASE_BUILD)/scan.odb
export BASE_DIR = $(CURDIR)/$(BASE_BUILD)

floorplan_AFTER = $(SYNTH_RESULTS)/1_synth.odb

ifeq ($(VARIANT),shrink)
floorplan_SCRIPT = flow/shrink.tcl
floorplan_INPUT  = $(BASE_BUILD)/scan.odb
floorplan_AFTER  = $(BASE_BUILD)/scan.odb
scan_SCRIPT      = flow/shrink_scan.tcl
scan_INPUT       = $(BUILD)/place.odb $(BASE_BUILD)/scan_chains.txt flow/pockets.tcl

# The base's own make decides whether its database is current.
$(BASE_BUILD)/scan.odb: FORCE
	@$(MAKE) --no-print-directory VARIANT=base $@

$(BASE_BUILD)/scan_chains.txt: $(BASE_BUILD)/scan.odb

$(BUILD)/pins.odb: $(BUILD)/macros.odb
	cp $< $@
endif

$(BUILD)/%.stamp: FORCE
	@$(STAMP) $@ $(or $($*_SCRIPT),flow/$*.tcl) $(STAGE_COMMON) $($*_INPUT) --setting "$(STAGE_SETTINGS)$(if $($*_ENV), $($*_ENV))"

$(BUILD)/%.odb: $(BUILD)/%.stamp
	@mkdir -p $(BUILD)/logs
	@echo "stage $(VARIANT) $*"; start=$$(date +%s); \
	env $($*_ENV) openroad -exit -no_init -no_splash -threads $(NUM_CORES) $(or $($*_SCRIPT),flow/$*.tcl) > $(BUILD)/logs/$*.log 2>&1 \
	  || { tail -40 $(BUILD)/logs/$*.log; rm -f $@; exit 1; }; \
	echo "$* $$(( $$(date +%s) - start )) s" | tee $(BUILD)/logs/$*.time

# The previous database is an order-only prerequisite: its content enters the
# stamp, and its date plays no part.
$(BUILD)/floorplan.stamp: | $(floorplan_AFTER)
$(BUILD)/macros.stamp: | $(BUILD)/floorplan.odb
$(BUILD)/pins.stamp: | $(BUILD)/macros.odb
$(BUILD)/grid.stamp: | $(BUILD)/pins.odb
$(BUILD)/gplace.stamp: | $(BUILD)/grid.odb
$(BUILD)/spares.stamp: | $(BUILD)/gplace.odb
$(BUILD)/place.stamp: | $(BUILD)/spares.odb
$(BUILD)/scan.stamp: | $(BUILD)/place.odb
$(BUILD)/cts.stamp: | $(BUILD)/scan.odb
$(BUILD)/route.stamp: | $(BUILD)/cts.odb $(BUILD)/reports/cts_clock_slew_typ.txt
$(BUILD)/eco.stamp: | $(BUILD)/route.odb
$(BUILD)/eco2.stamp: | $(BUILD)/eco.odb
$(BUILD)/eco3.stamp: | $(BUILD)/eco2.odb
$(BUILD)/fill.stamp: | $(BUILD)/eco3.odb


# The fill stage writes the final database and its DEF.
$(BUILD)/final.odb $(BUILD)/final.def: $(BUILD)/fill.odb
	@test -f $@

.PRECIOUS: $(BUILD)/%.odb $(BUILD)/%.stamp

floorplan: $(BUILD)/grid.odb
gplace: $(BUILD)/gplace.odb
spares: $(BUILD)/spares.odb
place: $(BUILD)/place.odb

# The routed ECO repairs the extracted layout in three rounds, and fill
# reads the third's database.
eco: $(BUILD)/eco3.odb

# ------------------------------------------------------------------- GDS --
# KLayout streams the final DEF with the kit's cells and SRAMs, as ORFS
# does. Its technology file names the LEFs relative to the DEF's folder,
# so it is written beside the DEF, or the GDS loses its vias with only a
# warning.
TECH_LEF   = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF     = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
GDS_FILES  = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_GDS)
LAYER_MAP  = $(PLATFORM_DIR)/sg13g2.map
GDS_INPUTS = $(BUILD)/final.def $(PLATFORM_DIR)/sg13g2.lyt $(LAYER_MAP) $(TECH_LEF) $(SC_LEF) \
             $(SRAM_LEFS) $(GDS_FILES) $(FLOW_HOME)/util/def2stream.py

# The SRAM views hold empty placeholder cells of their bit cell kit. Any
# other warning of the reader fails the stream (a LEF that it cannot find
# costs the vias), except the placement blockages, which have no layer.
SRAM_EMPTY_CELLS = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

$(BUILD)/gds.stamp: FORCE | $(BUILD)/final.def
	@$(STAMP) $@ $(GDS_INPUTS)

$(BUILD)/final.gds: $(BUILD)/gds.stamp
	@echo "stage gds"; start=$$(date +%s); \
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(BUILD)/klayout.lyt --lef-files $(TECH_LEF) $(SC_LEF) $(SRAM_LEFS) \
	  --reference-dir $(BUILD) --map-files $(LAYER_MAP); \
	GDS_ALLOW_EMPTY='$(SRAM_EMPTY_CELLS)' klayout -zz -rd design_name=$(DESIGN_NAME) \
	  -rd in_def=$(BUILD)/final.def -rd in_files="$(GDS_FILES)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map=$(LAYER_MAP) \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/logs/gds.log 2>&1 \
	  || { tail -40 $(BUILD)/logs/gds.log; rm -f $@; exit 1; }; \
	! grep -v "No mapping for purpose 'BLOCKAGE'" $(BUILD)/logs/gds.log | grep -E "ERROR|^Warning" \
	  || { rm -f $@; exit 1; }; \
	echo "gds $$(( $$(date +%s) - start )) s" | tee $(BUILD)/logs/gds.time

route: $(BUILD)/final.gds check-scan

# ------------------------------------------------------------------ views --
# The hand-off views of a revision, from its routed and filled layout. They
# build none of the flow: make signoff routes first, and the views fail
# when the layout is missing. Each session takes two threads, so that the
# views can be built beside a flow run.
VIEWS        = $(BUILD)/views
VIEW_KEPT    = views/$(VARIANT)
VIEW_CORNERS = slow typ fast
VIEW_THREADS ?= 2
ROUTED       = $(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.gds

VIEW_LIBS  = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN_NAME)_$(corner).lib)
VIEW_SPEFS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN_NAME)_$(corner).spef)
VIEW_FILES = $(VIEWS)/$(DESIGN_NAME).gds $(VIEWS)/$(DESIGN_NAME).lef $(VIEWS)/$(DESIGN_NAME).v \
             $(VIEW_LIBS) $(VIEW_SPEFS) $(VIEWS)/func.sdc $(VIEWS)/shift.sdc $(VIEWS)/$(DESIGN_NAME)_pins.csv \
             $(VIEWS)/$(DESIGN_NAME)_spares.csv
KEPT_FILES = $(DESIGN_NAME).lef $(notdir $(VIEW_LIBS)) $(DESIGN_NAME)_pins.csv $(DESIGN_NAME)_spares.csv

VIEW_SESSION = openroad -exit -no_init -no_splash -threads $(VIEW_THREADS)

$(VIEWS)/routed.stamp: FORCE
	@mkdir -p $(VIEWS) $(BUILD)/logs $(BUILD)/reports
	@$(STAMP) $@ $(ROUTED)

$(VIEWS)/$(DESIGN_NAME).gds: | $(VIEWS)/routed.stamp
	ln -sf ../final.gds $@

$(VIEWS)/$(DESIGN_NAME).lef $(VIEWS)/$(DESIGN_NAME).v &: $(VIEWS)/routed.stamp flow/abstract.tcl
	VIEW_ODB=$(BUILD)/final.odb VIEW_LEF=$(VIEWS)/$(DESIGN_NAME).lef VIEW_NETLIST=$(VIEWS)/$(DESIGN_NAME).v \
	  $(VIEW_SESSION) flow/abstract.tcl > $(BUILD)/logs/views_abstract.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/views_abstract.log; rm -f $(VIEWS)/$(DESIGN_NAME).lef $(VIEWS)/$(DESIGN_NAME).v; exit 1; }

# One extraction gives the typical corner. The slow and fast corners scale
# its capacitance by 1.12 and 0.88 through the unit line, as the routing
# stage and the sign-off command do.
$(VIEWS)/$(DESIGN_NAME)_typ.spef: $(VIEWS)/routed.stamp flow/extract.tcl
	EXTRACT_ODB=$(BUILD)/final.odb EXTRACT_SPEF=$@ \
	  $(VIEW_SESSION) flow/extract.tcl > $(BUILD)/logs/views_extract.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/views_extract.log; rm -f $@; exit 1; }
	test "$$(grep -c '^\*C_UNIT 1 PF$$' $@)" -eq 1

$(VIEWS)/$(DESIGN_NAME)_slow.spef: SCALE = 1.12
$(VIEWS)/$(DESIGN_NAME)_fast.spef: SCALE = 0.88
$(VIEWS)/$(DESIGN_NAME)_slow.spef $(VIEWS)/$(DESIGN_NAME)_fast.spef: $(VIEWS)/$(DESIGN_NAME)_typ.spef
	sed -e 's/^\*C_UNIT 1 PF$$/*C_UNIT $(SCALE) PF/' $< > $@
	test "$$(grep -c '^\*C_UNIT $(SCALE) PF$$' $@)" -eq 1

# write_timing_model counts the clock ports' driving cell into every arc,
# and the chip applies its own drivers, so the models are written from the
# functional constraints without set_driving_cell.
$(VIEWS)/model.sdc: constraints/func.sdc
	@mkdir -p $(VIEWS)
	grep -q '^set_driving_cell' $<
	sed -e '/^set_driving_cell/d' $< > $@
	! grep -q 'set_driving_cell' $@

$(VIEWS)/$(DESIGN_NAME)_%.lib: $(VIEWS)/$(DESIGN_NAME)_%.spef $(VIEWS)/model.sdc flow/views.tcl flow/open.tcl \
                               scripts/clock_report.tcl $(VIEWS)/routed.stamp
	VIEW_CORNER=$* VIEW_ODB=$(BUILD)/final.odb VIEW_SPEF=$< VIEW_SDC=$(VIEWS)/model.sdc \
	  VIEW_LIB=$@ VIEW_REPORTS=$(BUILD)/reports \
	  $(VIEW_SESSION) flow/views.tcl > $(BUILD)/logs/views_$*.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/views_$*.log; rm -f $@; exit 1; }

$(VIEWS)/%.sdc: constraints/%.sdc
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(DESIGN_NAME)_pins.csv: $(VIEWS)/routed.stamp scripts/pin_table.py
	python3 scripts/pin_table.py $(BUILD)/final.def $@

$(VIEWS)/$(DESIGN_NAME)_spares.csv: $(VIEWS)/routed.stamp scripts/spare_table.py
	python3 scripts/spare_table.py $(BUILD)/final.def $@

.PRECIOUS: $(VIEWS)/%

views: $(VIEW_FILES)

# The LEF, the timing models and the pin table are kept in the repository,
# and the sign-off command holds them equal to the built ones.
update-views: views
	@mkdir -p $(VIEW_KEPT)
	cp $(addprefix $(VIEWS)/,$(KEPT_FILES)) $(VIEW_KEPT)/

# The figures that the integration notes quote, printed as reStructuredText
# from a routed revision's views, clock reports and chains, and from its
# sign-off output where that folder exists. It builds nothing, and it fails
# on a missing file or a line that does not parse.
FIGURES_SIGNOFF ?= $(wildcard build/signoff/$(VARIANT))

integration-figures:
	@python3 scripts/integration_figures.py $(BUILD) --design $(DESIGN_NAME) \
	  $(if $(FIGURES_SIGNOFF),--signoff $(FIGURES_SIGNOFF))

# ----------------------------------------------------------------- signoff --
# The whole sign-off of both revisions, each routed block with the project's
# own checks of its layout and netlists ahead of it. The shrink starts from
# the base's scan database, so the base is built to that stage first and the
# two revisions then go on side by side. The shrink is built and judged even
# when the base misses, since it needs the base's database and not its
# verdict. SIGNOFF_FLAGS passes options to the sign-off command, such as
# --release. A release compares its figures with runs/signoff.csv, and the
# command writes that file only in a run of its own (--record).
SIGNOFF_CONFIG_base   = signoff/waialeale.toml -D variant=base
SIGNOFF_CONFIG_shrink = signoff/waialeale_shrink.toml
SIMS_base             = reset-sim reset-sim-fault
SIMS_shrink           =
SIGNOFF_FLAGS        ?=

signoff:
	$(MAKE) --no-print-directory VARIANT=base $(BASE_BUILD)/scan.odb
	$(MAKE) --no-print-directory -j2 -k signoff-base signoff-shrink

signoff-base signoff-shrink: signoff-%:
	$(MAKE) --no-print-directory VARIANT=$* signoff-variant

# Both revisions share the synthesized netlist, whose reset simulation runs
# with the base.
signoff-variant: route
	python3 scripts/check_floorplan.py --stitched --routed --spares $(CHECK_OPTIONS_$(VARIANT)) $(BUILD)/final.def
	$(MAKE) --no-print-directory $(PIN_FAULTS_$(VARIANT)) scan-sim scan-sim-fault $(SIMS_$(VARIANT))
	$(MAKE) --no-print-directory views
	signoff run $(SIGNOFF_CONFIG_$(VARIANT)) -j $(NUM_CORES) $(SIGNOFF_FLAGS) --out build/signoff/$(VARIANT)

# ------------------------------------------------------------------ checks --
# Slew at every register and SRAM clock pin of the tree at the typical
# corner, alone in its session, ahead of routing. The report fails on a pin
# over 150 ps.
CLOCK_SLEW = openroad -exit -no_init -no_splash -threads $(NUM_CORES) scripts/clock_report.tcl

$(BUILD)/reports/cts_clock_slew_typ.txt: $(BUILD)/cts.odb scripts/clock_report.tcl
	@CLOCK_REPORT_ODB=$< CLOCK_REPORT_FILE=$@ $(CLOCK_SLEW) > $(BUILD)/logs/clock_slew.log 2>&1 \
	  || { tail -40 $(BUILD)/logs/clock_slew.log; rm -f $@; exit 1; }

clock-slew: $(BUILD)/reports/cts_clock_slew_typ.txt

# With a limit of 100 ps the report must fail on the tree, and name the pins
# over it.
clock-slew-fault: $(BUILD)/cts.odb
	! CLOCK_REPORT_ODB=$< CLOCK_REPORT_FILE=$(BUILD)/reports/fault_clock_slew.txt CLOCK_REPORT_LIMIT=0.100 \
	  $(CLOCK_SLEW) > $(BUILD)/logs/clock_slew_fault.log 2>&1
	grep -E "ERROR FLW-0092\] [0-9]+ clock pins over 100 ps" $(BUILD)/logs/clock_slew_fault.log
	grep -E "^[1-9][0-9]* pins over 100 ps" $(BUILD)/reports/fault_clock_slew.txt

# The shrink starts with its chains stitched, and its signal pins are also
# held to those of the base's scan database, from which it starts.
CHECK_OPTIONS_shrink = --stitched --base $(BASE_BUILD)/scan.def
PIN_FAULTS_shrink    = check-base-pins-fault check-shrink-strip-fault

# The globally placed design with its spare groups, as CI builds it
check-floorplan: $(BUILD)/spares.odb
	python3 scripts/check_floorplan.py --spares $(CHECK_OPTIONS_$(VARIANT)) $(BUILD)/spares.def

# The check must fail on the count and on the reach for the design with the
# group in the west column's lowest channel removed.
check-spares-fault: $(BUILD)/spares.odb
	python3 scripts/drop_spare_group.py $(BUILD)/spares.def $(BUILD)/fault_spares.def spare_c00_r02
	! python3 scripts/check_floorplan.py --spares $(CHECK_OPTIONS_$(VARIANT)) $(BUILD)/fault_spares.def > $(BUILD)/fault_spares.txt
	grep "^FAIL  spare groups  95 of 96" $(BUILD)/fault_spares.txt
	grep "^FAIL  spare reach " $(BUILD)/fault_spares.txt

# The check must fail, on that pin, for the placed design with one west pin
# moved to the north edge.
check-floorplan-fault: $(BUILD)/gplace.odb
	python3 scripts/move_pin.py $(BUILD)/gplace.def $(BUILD)/fault_pin_north.def smp_valid north
	! python3 scripts/check_floorplan.py $(CHECK_OPTIONS_$(VARIANT)) $(BUILD)/fault_pin_north.def > $(BUILD)/fault_pin_north.txt
	grep "^FAIL  pin smp_valid " $(BUILD)/fault_pin_north.txt

# The shrink's check must fail on the comparison with the base for its
# placed design with one west pin moved along the west edge.
check-base-pins-fault: $(BUILD)/gplace.odb
	python3 scripts/move_pin.py $(BUILD)/gplace.def $(BUILD)/fault_pin_west.def smp_valid west
	! python3 scripts/check_floorplan.py $(CHECK_OPTIONS_$(VARIANT)) $(BUILD)/fault_pin_west.def > $(BUILD)/fault_pin_west.txt
	grep "^FAIL  pin smp_valid as in the base " $(BUILD)/fault_pin_west.txt

# The shrink outline must stop on a base database with one west pin moved
# into the strip that the shrink gives up.
check-shrink-strip-fault: | $(BASE_BUILD)/scan.odb
	@mkdir -p build/shrink_fault/logs
	SOURCE_ODB=$(BASE_ODB) TARGET_ODB=$(CURDIR)/build/shrink_fault/base_scan.odb PIN=smp_valid \
	  openroad -exit -no_init -no_splash scripts/strip_pin.tcl > build/shrink_fault/logs/strip_pin.log 2>&1
	! BASE_ODB=$(CURDIR)/build/shrink_fault/base_scan.odb STAGE_DIR=$(CURDIR)/build/shrink_fault FLOOR_VARIANT=shrink \
	  CORE_HEIGHT=$(SHRINK_CORE_HEIGHT) openroad -exit -no_init -no_splash flow/shrink.tcl > build/shrink_fault/logs/floorplan.log 2>&1
	grep -q "FLW-0093.*pin smp_valid reaches" build/shrink_fault/logs/floorplan.log
	grep -q "FLW-0094\] 1 pin shapes lie in the removed strip" build/shrink_fault/logs/floorplan.log

# Every flop on one of the eight chains, each chain on one clock and ending
# on no synchronizer's first stage
check-scan: $(BUILD)/scan.odb
	python3 scripts/check_floorplan.py --stitched $(BUILD)/scan.def

# Core outline from the scan netlist and the placed design
size: build/base/place.odb
	python3 scripts/size_core.py build/base/reports/floorplan_cells.txt build/base/reports/place_summary.txt

picture: $(BUILD)/final.odb
	PICTURE_ODB=$(BUILD)/final.odb PICTURE_PNG=runs/$(VARIANT)_route.png PICTURE_ROUTED=1 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit -gui flow/picture.tcl

early: $(BUILD)/spares.odb
	signoff run $(SIGNOFF_CONFIG_$(VARIANT)) --early $(BUILD)/spares.odb

# CI's flow ends with the spare groups placed. The repairs belong to make
# place.
ci-flow: gplace check-floorplan check-floorplan-fault check-spares-fault

# ------------------------------------------------------------------- test --
# The landing checks: the sign-off's function checks on the RTL, the flow
# through global placement with its own checks, and the early sign-off of
# the placed database.
test-function: prove-adder prove-adder-fault
	python3 model/selftest.py
	signoff run signoff/waialeale.toml -j $(FUNCTION_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/function

# The carry-tree adder against plain addition, and the same proof against
# an addition that drops the carry, which must fail
prove-adder:
	tests/unit/adder/prove.sh

prove-adder-fault:
	! REFERENCE=tests/unit/adder/faulty_adder.sv WIDTHS=14 tests/unit/adder/prove.sh

# The function checks, the flow with its early sign-off, and the reset
# simulations share no files but the netlist, so the three run side by side:
# six jobs of the function checks beside the flow's eight threads and one
# simulator. Each target's output is printed whole when it ends.
FUNCTION_JOBS ?= $(NUM_CORES)

test:
	$(MAKE) --no-print-directory -j3 --output-sync=target FUNCTION_JOBS=6 test-function test-flow test-sims

test-flow: ci-flow
	$(MAKE) --no-print-directory early

test-sims: | $(SYNTH_RESULTS)/1_synth.odb
	$(MAKE) --no-print-directory reset-sim reset-sim-fault

# ----------------------------------------------------------------- proofs --
# Each mutant that survives the bench is proven equal to the original RTL at
# the ports of its module by k-induction. A proof that fails or stays
# undecided fails the target.
prove-mutants:
	python3 tests/formal/prove.py

# The packer's read limit raised by one changes the SRAM reads, and its
# proof must end in a counterexample.
prove-mutants-fault:
	python3 tests/formal/prove.py --fault

# ------------------------------------------------------------ simulations --
# Scan shift through every chain of the routed netlist, and the four-state
# reset of the synthesized netlist
include scripts/sims.mk

reset-sim reset-sim-fault: | $(SYNTH_RESULTS)/1_synth.odb
scan-sim scan-sim-fault: | $(BUILD)/final.odb

clean:
	rm -rf $(BUILD) $(SYNTH_HOME)

FORCE:
