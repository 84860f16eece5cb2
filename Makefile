# Tomura-QM build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
TOP := tomura_qm
BUILD := build
CLASSES ?= 8
RTL := $(sort $(wildcard rtl/*.sv))
MEMORIES := fakeram7_2048x39 fakeram_256x128 fakeram_256x64 fakeregfile_64x64

include tools/tools.mk

# Content stamps: a stamp is rewritten only when its file's hash changes, so a stage
# is redone when the content of an input changes and not when its date does.
STAMPS := $(BUILD)/stamps
stamps = $(addprefix $(STAMPS)/,$(addsuffix .sha256,$(1)))

$(STAMPS)/%.sha256: %
	@mkdir -p $(@D)
	@sha256sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Record make settings that steer a stage, so that changing them redoes it
$(STAMPS)/synth.config: FORCE
	@mkdir -p $(@D)
	@echo "CLASSES=$(CLASSES)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

.PHONY: views-1000 signoff-1000 clock-report-1000 grade grade-survey grade-equiv grade-targets grade-round-targets grade-report supply-check-test
.PHONY: FORCE all synth floorplan place cts global-route route repair finish eco eco-equiv eco-targets eco-report route-targets views views-900 views-update view-corner view-constraints clock-report clock-report-routed signoff signoff-900 exception-report exception-mode report report-shift equiv early check-floorplan ci-flow sizing clean function model-test ci targets

all: place

# Synthesis
SYNTH_NETLIST := $(BUILD)/synth/$(TOP).v
$(SYNTH_NETLIST): $(call stamps,$(RTL) tools/synth.tcl $(wildcard constraints/*.sdc)) $(STAMPS)/synth.config
	$(call run_synthesis,$(BUILD)/synth,CLASSES=$(CLASSES))
synth: $(SYNTH_NETLIST)

# Floorplan, pins, power grid and scan flops
FLOW := $(BUILD)/flow
LOGS := $(BUILD)/logs
FLOW_COMMON := flow/settings.tcl
$(FLOW)/2_floorplan.odb: $(call stamps,flow/floorplan.tcl flow/macros.tcl flow/memories.tcl $(FLOW_COMMON) $(SYNTH_NETLIST))
	$(call run_layout,flow/floorplan.tcl,$(LOGS)/2_floorplan.log)
$(FLOW)/sizing.txt: $(FLOW)/2_floorplan.odb ;
$(FLOW)/3_pins.odb: $(call stamps,flow/pins.tcl flow/memories.tcl flow/south_pins.csv $(FLOW_COMMON) $(FLOW)/2_floorplan.odb)
	$(call run_layout,flow/pins.tcl,$(LOGS)/3_pins.log)
$(FLOW)/4_pdn.odb: $(call stamps,flow/pdn.tcl $(FLOW_COMMON) $(FLOW)/3_pins.odb)
	$(call run_layout,flow/pdn.tcl,$(LOGS)/4_pdn.log)
$(FLOW)/5_scan.odb: $(call stamps,flow/scan_replace.tcl flow/scan.tcl $(FLOW_COMMON) $(FLOW)/4_pdn.odb)
	$(call run_layout,flow/scan_replace.tcl,$(LOGS)/5_scan.log)
floorplan: $(FLOW)/5_scan.odb

# Placement, scan stitching and legalization
PLACE_LOAD := flow/load.tcl $(FLOW_COMMON) $(wildcard constraints/*.sdc)
$(FLOW)/6_global.odb: $(call stamps,flow/global_place.tcl $(PLACE_LOAD) $(FLOW)/5_scan.odb)
	$(call run_layout,flow/global_place.tcl,$(LOGS)/6_global.log)
$(FLOW)/7_stitch.odb: $(call stamps,flow/scan_stitch.tcl flow/scan.tcl $(FLOW_COMMON) $(FLOW)/6_global.odb)
	$(call run_layout,flow/scan_stitch.tcl,$(LOGS)/7_stitch.log)
PLACED_DEF := $(BUILD)/place/$(TOP).def
$(PLACED_DEF): $(call stamps,flow/detail_place.tcl $(PLACE_LOAD) $(FLOW)/7_stitch.odb)
	$(call run_layout,flow/detail_place.tcl,$(LOGS)/8_place.log)
place: $(PLACED_DEF)
$(FLOW)/8_place.odb: $(PLACED_DEF) ;

# Clock trees, setup and hold repair
$(FLOW)/9_cts.odb: $(call stamps,flow/cts.tcl $(PLACE_LOAD) $(FLOW)/8_place.odb)
	$(call run_layout,flow/cts.tcl,$(LOGS)/9_cts.log)
cts: $(FLOW)/9_cts.odb

# Global routing, with the congestion report and the picture to read before detailed routing
$(FLOW)/10_grt.odb: $(call stamps,flow/global_route.tcl $(PLACE_LOAD) $(FLOW)/9_cts.odb)
	$(call run_layout,flow/global_route.tcl,$(LOGS)/10_grt.log)
	python3 scripts/layout_image.py $(BUILD)/grt/$(TOP).def $(BUILD)/grt/layout.png
global-route: $(FLOW)/10_grt.odb

# Detailed routing, fill and timing on extracted wires
$(FLOW)/11_route.odb: $(call stamps,flow/route.tcl flow/eco.tcl $(PLACE_LOAD) $(FLOW)/10_grt.odb)
	$(call run_layout,flow/route.tcl,$(LOGS)/11_route.log)
route: $(FLOW)/11_route.odb

# Slew and load repair on the extracted wires of the routed block
$(FLOW)/12_repair.odb: $(call stamps,flow/route_repair.tcl flow/eco.tcl $(PLACE_LOAD) $(FLOW)/11_route.odb)
	$(call run_layout,flow/route_repair.tcl,$(LOGS)/12_repair.log)
	grep -h "^Repair:" $(LOGS)/12_repair.log
repair: $(FLOW)/12_repair.odb

# Final database, netlist and GDS
FINAL := $(BUILD)/final
$(FINAL)/$(TOP).gds: $(call stamps,flow/finish.tcl scripts/merge_gds.py $(PLACE_LOAD) $(FLOW)/12_repair.odb)
	$(call run_layout,flow/finish.tcl,$(LOGS)/12_finish.log)
	klayout -zz -r scripts/merge_gds.py -rd def_file=$(FINAL)/$(TOP).def -rd gds_file=$@ > $(LOGS)/12_gds.log 2>&1 || { tail -20 $(LOGS)/12_gds.log; exit 1; }
	tail -1 $(LOGS)/12_gds.log
finish: $(FINAL)/$(TOP).gds

# Stepping: a timing round on the signed-off base layout, at 1,111 ps
ECO := $(BUILD)/eco900
$(FINAL)/$(TOP).odb: $(FINAL)/$(TOP).gds ;
$(ECO)/$(TOP).gds: $(call stamps,eco/round1.tcl flow/eco.tcl scripts/merge_gds.py $(PLACE_LOAD) $(FINAL)/$(TOP).odb)
	$(call run_layout,eco/round1.tcl,$(LOGS)/13_eco900.log)
	grep -h "^Before:\|^ECO round\|^After:" $(LOGS)/13_eco900.log
	klayout -zz -r scripts/merge_gds.py -rd def_file=$(ECO)/$(TOP).def -rd gds_file=$@ > $(LOGS)/13_gds.log 2>&1 || { tail -20 $(LOGS)/13_gds.log; exit 1; }
	tail -1 $(LOGS)/13_gds.log
eco: $(ECO)/$(TOP).gds

# Faster speed grade: timing rounds at 1,000 ps from the stepping's routed database. Each round
# is a stage with its own database and log; the base layout's supply wiring is the reference
# that each round holds its own to.
GRADE := $(BUILD)/eco1000
ECO1 := $(BUILD)/eco1
ECO2 := $(BUILD)/eco2
ECO3 := $(BUILD)/eco3
GRADE_ROUNDS := 1 2 3
GRADE_LAST := $(lastword $(GRADE_ROUNDS))
GRADE_COMMON := eco/grade.tcl eco/grade_round.tcl tools/hold_repair.tcl flow/eco.tcl scripts/eco_share.py $(PLACE_LOAD)
$(ECO)/$(TOP).odb: $(ECO)/$(TOP).gds ;
$(GRADE)/base_supply.txt: $(call stamps,eco/base_supply.tcl eco/grade.tcl $(FLOW_COMMON) $(FINAL)/$(TOP).odb)
	$(call run_layout,eco/base_supply.tcl,$(LOGS)/14_base_supply.log)
	grep -h "^Base supply" $(LOGS)/14_base_supply.log
grade_input = $(if $(filter 1,$(1)),$(ECO)/$(TOP).odb,$(GRADE)/round$(shell echo $$(($(1) - 1)))/$(TOP).odb)
define grade_round
$(GRADE)/round$(1)/$(TOP).odb: $(call stamps,eco/grade_round$(1).tcl $(GRADE_COMMON) $(call grade_input,$(1)) $(FINAL)/$(TOP).def $(GRADE)/base_supply.txt)
	$$(call run_layout,eco/grade_round$(1).tcl,$(LOGS)/14_grade_round$(1).log)
	grep -h "^Before:\|^After\|^ECO round\|^Cumulative:\|^Supply wiring (after" $(LOGS)/14_grade_round$(1).log
endef
$(foreach round,$(GRADE_ROUNDS),$(eval $(call grade_round,$(round))))
$(FINAL)/$(TOP).def: $(FINAL)/$(TOP).gds ;

# The grade's layout is the last round's, with its GDS
$(GRADE)/$(TOP).gds: $(call stamps,scripts/merge_gds.py $(GRADE)/round$(GRADE_LAST)/$(TOP).odb)
	cp $(GRADE)/round$(GRADE_LAST)/$(TOP).odb $(GRADE)/round$(GRADE_LAST)/$(TOP).def $(GRADE)/round$(GRADE_LAST)/$(TOP).v $(GRADE)/
	klayout -zz -r scripts/merge_gds.py -rd def_file=$(GRADE)/$(TOP).def -rd gds_file=$@ > $(LOGS)/14_gds.log 2>&1 || { tail -20 $(LOGS)/14_gds.log; exit 1; }
	tail -1 $(LOGS)/14_gds.log
grade: $(GRADE)/$(TOP).gds
$(GRADE)/$(TOP).odb: $(GRADE)/$(TOP).gds ;

# The stepping's database timed at 1,000 ps and its failing ends sorted by cause, before the rounds
grade-survey: $(ECO)/$(TOP).gds
	$(call run_layout,eco/survey.tcl,$(GRADE)/survey.log)
	sed -n '/^Survey/p; /^Causes/,/^  logic/p' $(GRADE)/survey.log

# Each round's netlist proved equal to the frozen base netlist, its SLVT share and its report
grade-equiv: $(GRADE)/$(TOP).gds
	$(foreach round,$(GRADE_ROUNDS),$(call run_equivalence,$(GRADE)/round$(round)/$(TOP).v,$(FINAL)/$(TOP).v,eco1000/equiv$(round)) &&) true
grade-targets: $(GRADE)/$(TOP).gds
	$(foreach round,$(GRADE_ROUNDS),$(MAKE) grade-round-targets GRADE_ROUND=$(round) &&) true
grade-round-targets: export REPORT_DB := $(GRADE)/round$(GRADE_ROUND)/$(TOP).odb
grade-round-targets: export REPORT_CLK_PERIOD := 1000
grade-round-targets:
	$(call run_layout,scripts/report_place.tcl,$(GRADE)/round$(GRADE_ROUND)/report.txt)
	python3 scripts/check_targets.py $(GRADE)/round$(GRADE_ROUND)/report.txt --sizing $(FLOW)/sizing.txt
grade-report: $(GRADE)/$(TOP).gds
	$(foreach round,$(GRADE_ROUNDS),python3 scripts/grade_report.py $(LOGS)/14_grade_round$(round).log \
	    $(GRADE)/round$(round)/changes.csv --round $(round) \
	    $(if $(wildcard $(GRADE)/round$(round)/report.txt),--slvt $(GRADE)/round$(round)/report.txt) \
	    > $(GRADE)/round$(round)/round_report.txt || { grep FAIL $(GRADE)/round$(round)/round_report.txt; exit 1; } && \
	    sed -n '1,16p' $(GRADE)/round$(round)/round_report.txt &&) true

# Supply-wiring check seen to fail: the base layout with one supply shape on M2 moved
supply-check-test: $(GRADE)/base_supply.txt
	$(call run_layout,eco/supply_test.tcl,$(GRADE)/supply_test.log)
	grep -h "^Supply wiring\|^supply_test" $(GRADE)/supply_test.log

# Equivalence of the stepping's netlist with the frozen base netlist, and its targets
eco-equiv: $(ECO)/$(TOP).gds
	$(call run_equivalence,$(ECO)/$(TOP).v,$(FINAL)/$(TOP).v,eco900/equiv)
eco-targets: export REPORT_DB := $(ECO)/$(TOP).odb
eco-targets: export REPORT_CLK_PERIOD := 1111
eco-targets: $(ECO)/$(TOP).gds
	$(call run_layout,scripts/report_place.tcl,$(ECO)/report.txt)
	python3 scripts/check_targets.py $(ECO)/report.txt --sizing $(FLOW)/sizing.txt

# Targets of the routed base block
route-targets: export REPORT_DB := $(FINAL)/$(TOP).odb
route-targets: $(FINAL)/$(TOP).gds
	$(call run_layout,scripts/report_place.tcl,$(FINAL)/report.txt)
	python3 scripts/check_targets.py $(FINAL)/report.txt --sizing $(FLOW)/sizing.txt

# Hand-off views of both revisions: GDS, LEF, Liberty for each corner (each in a session of its
# own), netlist, SPEF, and the sign-off constraints of both modes
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
export VIEW_DB VIEW_DIR VIEW_CORNER VIEW_CLK_PERIOD VIEW_MODE VIEW_SDC_DIR
write_views = $(foreach corner,$(VIEW_CORNERS),$(MAKE) view-corner VIEW_DB=$(1) VIEW_DIR=$(2) VIEW_CORNER=$(corner) $(3) &&) \
    $(foreach mode,$(VIEW_MODES),$(MAKE) view-constraints VIEW_DB=$(1) VIEW_DIR=$(2) VIEW_MODE=$(mode) $(3) &&) \
    cp $(4) $(2)/$(TOP).gds && \
    python3 scripts/liberty_ports.py $(foreach corner,$(VIEW_CORNERS),$(2)/$(TOP)_$(corner).lib) --constant scan_en scan_mode \
        > $(2)/port_arcs.txt && tail -1 $(2)/port_arcs.txt || { grep FAIL $(2)/port_arcs.txt; false; }
views: $(FINAL)/$(TOP).gds
	$(call write_views,$(FINAL)/$(TOP).odb,$(BUILD)/views,,$(FINAL)/$(TOP).gds)
views-900: $(ECO)/$(TOP).gds
	$(call write_views,$(ECO)/$(TOP).odb,$(BUILD)/views900,VIEW_CLK_PERIOD=1111,$(ECO)/$(TOP).gds)
views-1000: $(GRADE)/$(TOP).gds
	$(call write_views,$(GRADE)/$(TOP).odb,$(BUILD)/views1000,VIEW_CLK_PERIOD=1000,$(GRADE)/$(TOP).gds)
views-eco1: $(ECO1)/$(TOP).gds
	$(call write_views,$(ECO1)/$(TOP).odb,$(BUILD)/views_eco1,VIEW_CLK_PERIOD=1111,$(ECO1)/$(TOP).gds)
views-eco2: $(ECO2)/$(TOP).gds
	$(call write_views,$(ECO2)/$(TOP).odb,$(BUILD)/views_eco2,VIEW_CLK_PERIOD=1111 VIEW_SDC_DIR=constraints/eco2,$(ECO2)/$(TOP).gds)
views-eco3: $(ECO3)/$(TOP).gds
	$(call write_views,$(ECO3)/$(TOP).odb,$(BUILD)/views_eco3,VIEW_CLK_PERIOD=1111 VIEW_SDC_DIR=constraints/eco2,$(ECO3)/$(TOP).gds)
view-corner:
	$(call run_layout,flow/views.tcl,$(VIEW_DIR)/views_$(VIEW_CORNER).log)
	tail -1 $(VIEW_DIR)/views_$(VIEW_CORNER).log
view-constraints:
	$(call run_layout,flow/view_constraints.tcl,$(VIEW_DIR)/constraints_$(VIEW_MODE).log)
	tail -1 $(VIEW_DIR)/constraints_$(VIEW_MODE).log

# Copy the built LEF and Liberty of the revisions into views/, where sign-off holds them to each new build
views-update: views views-900 views-1000 views-eco1 views-eco2 views-eco3
	cp $(BUILD)/views/$(TOP).lef $(BUILD)/views/$(TOP)_*.lib views/base/
	cp $(BUILD)/views900/$(TOP).lef $(BUILD)/views900/$(TOP)_*.lib views/stepping/
	mkdir -p views/grade views/eco1
	cp $(BUILD)/views1000/$(TOP).lef $(BUILD)/views1000/$(TOP)_*.lib views/grade/
	cp $(BUILD)/views_eco1/$(TOP).lef $(BUILD)/views_eco1/$(TOP)_*.lib views/eco1/
	cp $(ECO1_LAYOUT)/spares.csv views/eco1/spare_cells.csv
	mkdir -p views/eco2
	cp $(BUILD)/views_eco2/$(TOP).lef $(BUILD)/views_eco2/$(TOP)_*.lib views/eco2/
	mkdir -p views/eco3
	cp $(BUILD)/views_eco3/$(TOP).lef $(BUILD)/views_eco3/$(TOP)_*.lib views/eco3/

# Clock skew and insertion delay at the port registers, after the tree and on the routed block
clock-report: $(FLOW)/9_cts.odb
	$(call run_layout,scripts/clock_report.tcl,$(BUILD)/cts/clock_report.txt)
	sed -n '/^Clock report/,$$p' $(BUILD)/cts/clock_report.txt
clock-report-routed: export REPORT_DB := $(FINAL)/$(TOP).odb
clock-report-routed: export REPORT_SPEF := $(FINAL)/$(TOP).spef
clock-report-routed: route-targets
	$(call run_layout,scripts/clock_report.tcl,$(FINAL)/clock_report.txt)
	sed -n '/^Clock report/,$$p' $(FINAL)/clock_report.txt

# Whole sign-off of the routed block, after the project's own checks. The run
# writes to its own folder, which it empties first.
# The other revisions' sign-offs follow even when one before fails, so that every verdict is on
# record. SIGNOFF_ARGS=--record renews runs/signoff.csv from the runs.
signoff: $(FINAL)/$(TOP).gds
	$(MAKE) report clock-report targets route-targets clock-report-routed exception-report scan-check xcheck views
	signoff run signoff/$(TOP).toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/$(TOP); base=$$?; \
	    $(MAKE) signoff-900; stepping=$$?; \
	    $(MAKE) signoff-1000; grade=$$?; \
	    $(MAKE) signoff-eco1; eco1=$$?; \
	    $(MAKE) signoff-eco2; eco2=$$?; \
	    $(MAKE) signoff-eco3; eco3=$$?; exit $$((base || stepping || grade || eco1 || eco2 || eco3))

signoff-900: $(ECO)/$(TOP).gds
	$(MAKE) eco-equiv eco-targets views-900
	signoff run signoff/$(TOP)_900.toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/$(TOP)_900; status=$$?; \
	    $(MAKE) eco-report ECO_SIGNOFF=--signoff=$(BUILD)/signoff/$(TOP)_900/report.json && exit $$status

signoff-1000: $(GRADE)/$(TOP).gds
	$(MAKE) grade-equiv grade-targets grade-report clock-report-1000 views-1000
	signoff run signoff/$(TOP)_1000.toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/$(TOP)_1000

signoff-eco1: $(ECO1)/$(TOP).gds $(ECO1)/rtl/patched.txt $(ECO1)/tb/patched.txt
	$(MAKE) eco1-equiv eco1-targets eco1-scan-check eco1-report views-eco1
	signoff run signoff/$(TOP)_900_eco1.toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/$(TOP)_900_eco1

# Clock insertion delay and skew at the port registers of the grade, whose tree is the base's
clock-report-1000: export REPORT_DB := $(GRADE)/round$(GRADE_LAST)/$(TOP).odb
clock-report-1000: export REPORT_SPEF := $(GRADE)/round$(GRADE_LAST)/after.spef
clock-report-1000: $(GRADE)/$(TOP).gds
	$(call run_layout,scripts/clock_report.tcl,$(GRADE)/clock_report.txt)
	sed -n '/^Clock report/,$$p' $(GRADE)/clock_report.txt

# The stepping round's figures and every instance that it touched
eco-report: $(ECO)/$(TOP).gds
	python3 scripts/eco_report.py $(LOGS)/13_eco900.log $(ECO)/changes.csv $(ECO_SIGNOFF) > $(ECO)/round1_report.txt; \
	    status=$$?; head -12 $(ECO)/round1_report.txt; tail -n +13 $(ECO)/round1_report.txt | grep FAIL; exit $$status

# Endpoints that each timing exception covers on the routed block, in both modes
exception-report: $(FINAL)/$(TOP).gds
	$(MAKE) exception-mode EXCEPTION_MODE=func
	$(MAKE) exception-mode EXCEPTION_MODE=shift
exception-mode: export REPORT_DB := $(FINAL)/$(TOP).odb
exception-mode: export REPORT_MODE = $(EXCEPTION_MODE)
exception-mode:
	$(call run_layout,scripts/exception_report.tcl,$(FINAL)/exceptions_$(EXCEPTION_MODE).txt)
	sed -n '/^Exceptions/,/^Hold WNS/p' $(FINAL)/exceptions_$(EXCEPTION_MODE).txt

# Placement report and picture
report: $(PLACED_DEF)
	$(call run_layout,scripts/report_place.tcl,$(BUILD)/place/report.txt)
	cat $(BUILD)/place/report.txt | grep -v ORD-2011
	python3 scripts/layout_image.py $(PLACED_DEF) $(BUILD)/place/layout.png

# Placement report in shift mode
report-shift: export REPORT_MODE := shift
report-shift: $(PLACED_DEF)
	$(call run_layout,scripts/report_place.tcl,$(BUILD)/place/report_shift.txt)
	grep -v ORD-2011 $(BUILD)/place/report_shift.txt | sed -n '/^Constraints:/,/^Next-head/p'

# Equivalence of the stitched netlist with the RTL
equiv: $(PLACED_DEF)
	$(call run_equivalence,$(BUILD)/place/$(TOP).v)

# Constraints and taps on the placed design
early: $(PLACED_DEF)
	signoff run signoff/$(TOP).toml --early $(PLACED_DEF) --out $(BUILD)/early

# Floorplan and scan targets on the placed design
check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py $(PLACED_DEF)
	python3 tests/check_floorplan_test.py $(PLACED_DEF) $(BUILD)/place/damaged.def

ci-flow: synth floorplan place equiv early check-floorplan

# Bench, coverage, mutants and the locked limits; the run empties its own folder
function:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/function

# Targets that sign-off does not measure
targets: $(PLACED_DEF)
	python3 scripts/check_targets.py $(BUILD)/place/report.txt --sizing $(FLOW)/sizing.txt $(if $(wildcard $(BUILD)/cts/clock_report.txt),--clock-report $(BUILD)/cts/clock_report.txt)

# Reference model and the target check's own test
model-test:
	python3 -m pytest -q -p no:cacheprovider model tests/test_check_targets.py tests/test_eco_report.py tests/test_eco_share.py tests/test_grade_report.py tests/test_drc_windows.py tests/test_liberty_ports.py tests/test_eco1_report.py

# The test command of continuous integration
ci: function eco1-bench eco2-bench eco3-bench eco3-inject-write-eco2 eco2-cdc-check inject-probe ring-probe ci-flow report targets scan-check xcheck eco2-xcheck eco3-xcheck model-test

# Cell counts at 64 and 48 queues
sizing: $(call stamps,$(RTL) tools/synth.tcl $(wildcard constraints/*.sdc))
	$(call run_synthesis,$(BUILD)/sizing/8,CLASSES=8)
	$(call run_synthesis,$(BUILD)/sizing/6,CLASSES=6)

clean:
	rm -rf $(BUILD)/*

# Kit cell models for local simulation
sim-models: $(CELL_MODELS)
.PHONY: sim-models

# Scan shift through every chain of the placed netlist, then through a copy with one chain broken
SCAN := $(BUILD)/scan
PLACED_NETLIST := $(BUILD)/place/$(TOP).v
SCAN_SOURCES := $(NETLIST_MODELS) $(wildcard rtl/models/*.sv rtl/models/cells/*.sv) tests/scan/tap_cell.sv tests/scan/scan_tb.sv
scan-check: $(PLACED_DEF) $(NETLIST_MODELS)
	python3 tests/scan/chains.py $(PLACED_NETLIST) $(SCAN)/placed $(addprefix --file ,$(SCAN_SOURCES))
	$(call run_simulation,$(SCAN)/placed/files.f,$(SCAN)/placed/sim.log,scan-check)
	python3 tests/scan/broken_chain_test.py $(PLACED_NETLIST) $(SCAN)/placed $(SCAN)/broken
	$(call run_simulation,$(SCAN)/broken/files.f,$(SCAN)/broken/sim.log,scan-check)
	@echo "scan-check: PASS, every chain shifts its pattern and the broken copy is caught"

# Unknown control outputs after reset in the RTL, then two bad inputs that the check must reject
XCHECK := $(BUILD)/xcheck
XCHECK_SOURCES := $(CELL_MODELS) $(RTL) $(wildcard rtl/models/*.sv rtl/models/cells/*.sv) tests/xcheck/xcheck_tb.sv
xcheck_files = mkdir -p $(XCHECK)/$(1) && printf '%s\n' $(abspath $(XCHECK_SOURCES)) $(2) > $(XCHECK)/$(1)/files.f
xcheck: $(CELL_MODELS)
	@$(call xcheck_files,reset)
	@$(call xcheck_files,no_core_reset,+bad_input=no_core_reset)
	@$(call xcheck_files,unknown_deq_valid,+bad_input=unknown_deq_valid)
	$(call run_simulation,$(XCHECK)/reset/files.f,$(XCHECK)/reset/sim.log,xcheck)
	$(call run_simulation,$(XCHECK)/no_core_reset/files.f,$(XCHECK)/no_core_reset/sim.log,xcheck)
	$(call run_simulation,$(XCHECK)/unknown_deq_valid/files.f,$(XCHECK)/unknown_deq_valid/sim.log,xcheck)
	@echo "xcheck: PASS, no unknown control output after reset, and both bad inputs are caught"
.PHONY: scan-check xcheck

# The same four-state check on ECO 2's RTL, whose completion word no longer takes the core reset
eco2-xcheck: $(CELL_MODELS) $(ECO2)/rtl/patched.txt
	@mkdir -p $(XCHECK)/eco2 && printf '%s\n' $(abspath $(CELL_MODELS) $(ECO2_RTL) $(wildcard rtl/models/*.sv rtl/models/cells/*.sv) tests/xcheck/xcheck_tb.sv) > $(XCHECK)/eco2/files.f
	$(call run_simulation,$(XCHECK)/eco2/files.f,$(XCHECK)/eco2/sim.log,eco2-xcheck)
	@echo "eco2-xcheck: PASS, no unknown control output of ECO 2's RTL after reset"
.PHONY: eco2-xcheck

# The same check on ECO 3's RTL
eco3-xcheck: $(CELL_MODELS) $(ECO3)/rtl/patched.txt
	@mkdir -p $(XCHECK)/eco3 && printf '%s\n' $(abspath $(CELL_MODELS) $(ECO3_RTL) $(wildcard rtl/models/*.sv rtl/models/cells/*.sv) tests/xcheck/xcheck_tb.sv) > $(XCHECK)/eco3/files.f
	$(call run_simulation,$(XCHECK)/eco3/files.f,$(XCHECK)/eco3/sim.log,eco3-xcheck)
	@echo "eco3-xcheck: PASS, no unknown control output of ECO 3's RTL after reset"
.PHONY: eco3-xcheck

# The ring crossing's completion word check (tb/qm_ring_cdc_check.sv of ECO 2's bench) reads
# signals inside the design, so it is bound into RTL runs of the bench here and not in sign-off.
# It passes on ECO 2's RTL in runs core_reset and ring_reset, and must fail on ECO 1's RTL, whose
# core reset clears the completion word.
CDC_CHECK := $(BUILD)/cdc_check
cdc_files = mkdir -p $(CDC_CHECK)/$(1) && printf '%s\n' $(abspath $(2) $(wildcard rtl/models/*.sv rtl/models/cells/*.sv) \
    $(CELL_MODELS) $(ECO2)/tb/qm_tb_pkg.sv $(ECO2)/tb/tomura_qm_tb.sv $(ECO2)/tb/qm_ring_cdc_check.sv) +test=$(3) \
    > $(CDC_CHECK)/$(1)/files.f
eco2-cdc-check: $(CELL_MODELS) $(ECO2)/rtl/patched.txt $(ECO2)/tb/patched.txt $(ECO1)/rtl/patched.txt
	@$(call cdc_files,core_reset,$(ECO2_RTL),core_reset)
	@$(call cdc_files,ring_reset,$(ECO2_RTL),ring_reset)
	@$(call cdc_files,eco1_core_reset,$(ECO1_RTL),core_reset)
	$(call run_simulation,$(CDC_CHECK)/core_reset/files.f,$(CDC_CHECK)/core_reset/sim.log,eco2-cdc-check,tomura_qm_tb)
	grep -q "BENCH PASS" $(CDC_CHECK)/core_reset/sim.log
	$(call run_simulation,$(CDC_CHECK)/ring_reset/files.f,$(CDC_CHECK)/ring_reset/sim.log,eco2-cdc-check,tomura_qm_tb)
	grep -q "BENCH PASS" $(CDC_CHECK)/ring_reset/sim.log
	@echo "eco2-cdc-check: running run core_reset on ECO 1's RTL, which must fail"
	-$(call run_simulation,$(CDC_CHECK)/eco1_core_reset/files.f,$(CDC_CHECK)/eco1_core_reset/sim.log,eco2-cdc-check,tomura_qm_tb) > /dev/null
	grep -m1 "completion toggle changed at a core reset" $(CDC_CHECK)/eco1_core_reset/sim.log
	@echo "eco2-cdc-check: PASS, the completion word changes only through the handshake on ECO 2's RTL, and the check fails on ECO 1's"
.PHONY: eco2-cdc-check

# Lag probe on ECO 2's RTL: the shortest distance from which the exhaustion test counts each kind
# of event that moves F, V or M, at the exhaustion boundary
LAG := $(BUILD)/lag
lag-probe: $(CELL_MODELS) $(ECO2)/rtl/patched.txt
	@mkdir -p $(LAG) && printf '%s\n' $(abspath $(ECO2_RTL) $(wildcard rtl/models/*.sv rtl/models/cells/*.sv) $(CELL_MODELS) tests/lag/lag_probe_tb.sv) > $(LAG)/files.f
	$(call run_simulation,$(LAG)/files.f,$(LAG)/sim.log,lag-probe) > /dev/null
	grep -q "PROBE PASS" $(LAG)/sim.log
	sed -n '/^Smallest d/,/PROBE PASS/p' $(LAG)/sim.log
.PHONY: lag-probe

# Rate cases on ECO 2's RTL: ring counter reads under single-cell packets to one queue, to
# changing queues and under 2-cell packets, and dequeue with the free cells collected in one bank
RATE := $(BUILD)/rate
RATE_CASES := same rotate two bank0_62 bank0_48
rate_same := +case=same
rate_rotate := +case=rotate
rate_two := +case=two
rate_bank0_62 := +case=bank0 +fill_queues=62
rate_bank0_48 := +case=bank0 +fill_queues=48
rate-probe: $(CELL_MODELS) $(ECO2)/rtl/patched.txt
	@$(foreach case,$(RATE_CASES),mkdir -p $(RATE)/$(case) && printf '%s\n' $(abspath $(ECO2_RTL) $(wildcard rtl/models/*.sv rtl/models/cells/*.sv) $(CELL_MODELS) tests/rate/rate_probe_tb.sv) $(rate_$(case)) > $(RATE)/$(case)/files.f &&) true
	$(foreach case,$(RATE_CASES),$(call run_simulation,$(RATE)/$(case)/files.f,$(RATE)/$(case)/sim.log,rate-probe) && grep -q "PROBE PASS" $(RATE)/$(case)/sim.log &&) true
	grep -h "RESULT" $(foreach case,$(RATE_CASES),$(RATE)/$(case)/sim.log)
.PHONY: rate-probe

# Injection probe on ECO 3's RTL: a write of an injection register that the core takes near the
# edge at which the waiting injection is applied, for the link memory and the free list, and the
# injections that flip nothing, and the cells that a link double-bit error leaves in its queue. The
# run on ECO 2's RTL, which loses such a write, and the runs that expect the cell of edge k - 2 to
# be kept or a one-bit injection to count nothing, must fail.
INJECT := $(BUILD)/inject
inject_files = mkdir -p $(INJECT)/$(1) && printf '%s\n' $(abspath $(3) $(wildcard rtl/models/*.sv rtl/models/cells/*.sv) \
    $(CELL_MODELS) tests/inject/inject_probe_tb.sv) $(2) > $(INJECT)/$(1)/files.f
inject-probe: $(CELL_MODELS) $(ECO3)/rtl/patched.txt $(ECO2)/rtl/patched.txt
	@$(call inject_files,design,,$(ECO3_RTL))
	@$(call inject_files,eco2,,$(ECO2_RTL))
	@$(call inject_files,kept_from_2,+kept_from=-2,$(ECO3_RTL))
	@$(call inject_files,control_0,+control_step=0,$(ECO3_RTL))
	$(call run_simulation,$(INJECT)/design/files.f,$(INJECT)/design/sim.log,inject-probe) > /dev/null
	grep -q "PROBE PASS" $(INJECT)/design/sim.log
	grep -h "offset\|class" $(INJECT)/design/sim.log
	@echo "inject-probe: running on ECO 2's RTL, which must fail"
	-$(call run_simulation,$(INJECT)/eco2/files.f,$(INJECT)/eco2/sim.log,inject-probe) > /dev/null
	! grep -q "PROBE PASS" $(INJECT)/eco2/sim.log
	grep -m1 "PROBE FAIL" $(INJECT)/eco2/sim.log
	@echo "inject-probe: running with kept_from=-2, which must fail"
	-$(call run_simulation,$(INJECT)/kept_from_2/files.f,$(INJECT)/kept_from_2/sim.log,inject-probe) > /dev/null
	! grep -q "PROBE PASS" $(INJECT)/kept_from_2/sim.log
	grep -m1 "PROBE FAIL" $(INJECT)/kept_from_2/sim.log
	@echo "inject-probe: running with control_step=0, which must fail"
	-$(call run_simulation,$(INJECT)/control_0/files.f,$(INJECT)/control_0/sim.log,inject-probe) > /dev/null
	! grep -q "PROBE PASS" $(INJECT)/control_0/sim.log
	grep -m1 "PROBE FAIL" $(INJECT)/control_0/sim.log
.PHONY: inject-probe

# Ring probe on ECO 2's RTL: the edge from which a request is taken after a response, or answered
# busy after a busy answer, a data word after a complete frame, and ring_clk held low under traffic.
# The run that expects a request to be taken from four edges before the response's last word is on
# ring_out must fail.
RING_PROBE := $(BUILD)/ring_probe
ring_probe_files = mkdir -p $(RING_PROBE)/$(1) && printf '%s\n' $(abspath $(ECO2_RTL) $(wildcard rtl/models/*.sv rtl/models/cells/*.sv) \
    $(CELL_MODELS) tests/ring/ring_busy_probe_tb.sv) $(2) > $(RING_PROBE)/$(1)/files.f
ring-probe: $(CELL_MODELS) $(ECO2)/rtl/patched.txt
	@$(call ring_probe_files,design,)
	@$(call ring_probe_files,four_edges,+owed_from=-4)
	$(call run_simulation,$(RING_PROBE)/design/files.f,$(RING_PROBE)/design/sim.log,ring-probe) > /dev/null
	grep -q "PROBE PASS" $(RING_PROBE)/design/sim.log
	grep -h "^frame\|^stopped\|^owed response\|^waiting\|PROBE PASS" $(RING_PROBE)/design/sim.log
	@echo "ring-probe: running with owed_from=-4, which must fail"
	-$(call run_simulation,$(RING_PROBE)/four_edges/files.f,$(RING_PROBE)/four_edges/sim.log,ring-probe) > /dev/null
	! grep -q "PROBE PASS" $(RING_PROBE)/four_edges/sim.log
	grep -m1 "PROBE FAIL" $(RING_PROBE)/four_edges/sim.log
.PHONY: ring-probe

# Functional ECO 1 on the stepping: the RTL and bench changes are patches that apply to copies
# under build/eco1, so that rtl/ and tb/ stay as released
ECO1_RTL := $(patsubst rtl/%,$(ECO1)/rtl/%,$(RTL))
$(ECO1)/rtl/patched.txt: $(call stamps,$(RTL) eco/rtl.patch)
	rm -rf $(ECO1)/rtl && mkdir -p $(ECO1)/rtl
	cp $(RTL) $(ECO1)/rtl/
	patch -s -p1 -d $(ECO1) < eco/rtl.patch
	cd $(ECO1) && sha256sum rtl/*.sv > rtl/patched.txt
$(ECO1_RTL): $(ECO1)/rtl/patched.txt ;
eco1-rtl: $(ECO1)/rtl/patched.txt

# The patched RTL synthesized: the reference of the ECO's equivalence and sign-off's files.synth
ECO1_SYNTH := $(ECO1)/synth/$(TOP).v
$(ECO1_SYNTH): $(call stamps,$(ECO1_RTL) tools/synth.tcl $(wildcard constraints/*.sdc)) $(STAMPS)/synth.config
	$(call run_synthesis,$(ECO1)/synth,CLASSES=$(CLASSES),$(ECO1_RTL))
eco1-synth: $(ECO1_SYNTH)
.PHONY: eco1-rtl eco1-synth

TB := $(sort $(wildcard tb/*.sv))
ECO1_TB := $(patsubst tb/%,$(ECO1)/tb/%,$(TB))
$(ECO1)/tb/patched.txt: $(call stamps,$(TB) eco/tb.patch)
	rm -rf $(ECO1)/tb && mkdir -p $(ECO1)/tb
	cp $(TB) $(ECO1)/tb/
	patch -s -p1 -d $(ECO1) < eco/tb.patch
	cd $(ECO1) && sha256sum tb/*.sv > tb/patched.txt
$(ECO1_TB): $(ECO1)/tb/patched.txt ;
eco1-tb: $(ECO1)/tb/patched.txt
.PHONY: eco1-tb

# Bench, coverage and mutants of the patched RTL with the patched bench; continuous integration
# runs the bench alone
eco1-function: $(ECO1)/rtl/patched.txt $(ECO1)/tb/patched.txt
	signoff run signoff/$(TOP)_900_eco1.toml --only design,bench,coverage,mutants --out $(BUILD)/ci/function_eco1
eco1-bench: $(ECO1)/rtl/patched.txt $(ECO1)/tb/patched.txt
	signoff run signoff/$(TOP)_900_eco1.toml --only design,bench --out $(BUILD)/ci/bench_eco1
.PHONY: eco1-function eco1-bench

# Functional ECO 2 on ECO 1's layout: its RTL and bench patches apply on top of ECO 1's copies
ECO2_RTL := $(patsubst rtl/%,$(ECO2)/rtl/%,$(RTL))
$(ECO2)/rtl/patched.txt: $(call stamps,$(RTL) eco/rtl.patch eco/rtl2.patch)
	rm -rf $(ECO2)/rtl && mkdir -p $(ECO2)/rtl
	cp $(RTL) $(ECO2)/rtl/
	patch -s -p1 -d $(ECO2) < eco/rtl.patch
	patch -s -p1 -d $(ECO2) < eco/rtl2.patch
	cd $(ECO2) && sha256sum rtl/*.sv > rtl/patched.txt
$(ECO2_RTL): $(ECO2)/rtl/patched.txt ;
eco2-rtl: $(ECO2)/rtl/patched.txt

ECO2_SYNTH := $(ECO2)/synth/$(TOP).v
$(ECO2_SYNTH): $(call stamps,$(ECO2_RTL) tools/synth.tcl $(wildcard constraints/*.sdc)) $(STAMPS)/synth.config
	$(call run_synthesis,$(ECO2)/synth,CLASSES=$(CLASSES),$(ECO2_RTL))
eco2-synth: $(ECO2_SYNTH)
.PHONY: eco2-rtl eco2-synth

ECO2_TB := $(patsubst tb/%,$(ECO2)/tb/%,$(TB))
$(ECO2)/tb/patched.txt: $(call stamps,$(TB) eco/tb.patch eco/tb2.patch)
	rm -rf $(ECO2)/tb && mkdir -p $(ECO2)/tb
	cp $(TB) $(ECO2)/tb/
	patch -s -p1 -d $(ECO2) < eco/tb.patch
	patch -s -p1 -d $(ECO2) < eco/tb2.patch
	cd $(ECO2) && sha256sum tb/*.sv > tb/patched.txt
$(ECO2_TB): $(ECO2)/tb/patched.txt ;
eco2-tb: $(ECO2)/tb/patched.txt
eco2-function: $(ECO2)/rtl/patched.txt $(ECO2)/tb/patched.txt
	signoff run signoff/$(TOP)_900_eco2.toml --only design,bench,coverage,mutants --out $(BUILD)/ci/function_eco2
eco2-bench: $(ECO2)/rtl/patched.txt $(ECO2)/tb/patched.txt
	signoff run signoff/$(TOP)_900_eco2.toml --only design,bench --out $(BUILD)/ci/bench_eco2
.PHONY: eco2-tb eco2-function eco2-bench

# The patch netlist of ECO 2: the cones of its new and changed registers, against ECO 1's layout netlist
$(ECO1)/$(TOP).v: $(ECO1)/$(TOP).gds ;
$(ECO2)/patch.tcl: $(call stamps,scripts/eco2_patch.py scripts/eco1_patch.py $(ECO2_SYNTH) $(ECO1)/$(TOP).v)
	python3 scripts/eco2_patch.py $(ECO2_SYNTH) $(ECO1)/$(TOP).v --lib-dir $(LIB_DIR) -o $@ > $(ECO2)/patch.log; \
	    status=$$?; grep -v "^eco2_patch: \(new\|changed\|unloaded\) " $(ECO2)/patch.log; exit $$status

# The ECO stage on ECO 1's routed database
ECO2_LAYOUT := $(ECO2)/layout
$(ECO2_LAYOUT)/$(TOP).odb: $(call stamps,eco/eco2.tcl eco/functional.tcl eco/grade.tcl tools/hold_repair.tcl flow/eco.tcl flow/scan.tcl $(PLACE_LOAD) $(wildcard constraints/eco2/*.sdc) $(ECO2)/patch.tcl $(ECO1)/$(TOP).odb $(GRADE)/base_supply.txt)
	$(call run_layout,eco/eco2.tcl,$(LOGS)/16_eco2.log)
	grep -h "^Before:\|^After\|^ECO\|^Chains\|^New paths\|^Crossing paths\|^Supply wiring" $(LOGS)/16_eco2.log
$(ECO2)/$(TOP).gds: $(call stamps,scripts/merge_gds.py $(ECO2_LAYOUT)/$(TOP).odb)
	cp $(ECO2_LAYOUT)/$(TOP).odb $(ECO2_LAYOUT)/$(TOP).def $(ECO2_LAYOUT)/$(TOP).v $(ECO2)/
	klayout -zz -r scripts/merge_gds.py -rd def_file=$(ECO2)/$(TOP).def -rd gds_file=$@ > $(LOGS)/16_gds.log 2>&1 || { tail -20 $(LOGS)/16_gds.log; exit 1; }
	tail -1 $(LOGS)/16_gds.log
eco2: $(ECO2)/$(TOP).gds
$(ECO2)/$(TOP).odb: $(ECO2)/$(TOP).gds ;
.PHONY: eco2

# Equivalence of ECO 2's netlist with its RTL's synthesized netlist, its targets, chains and share
eco2-equiv: $(ECO2)/$(TOP).gds
	$(call run_equivalence,$(ECO2)/$(TOP).v,$(ECO2_SYNTH),eco2/equiv)
eco2-targets: export REPORT_DB := $(ECO2)/$(TOP).odb
eco2-targets: export REPORT_CLK_PERIOD := 1111
eco2-targets: $(ECO2)/$(TOP).gds
	$(call run_layout,scripts/report_place.tcl,$(ECO2)/report.txt)
	python3 scripts/check_targets.py $(ECO2)/report.txt --sizing $(FLOW)/sizing.txt
eco2-scan-check: $(ECO2)/$(TOP).gds $(NETLIST_MODELS)
	python3 tests/scan/chains.py $(ECO2)/$(TOP).v $(SCAN)/eco2 $(addprefix --file ,$(SCAN_SOURCES))
	$(call run_simulation,$(SCAN)/eco2/files.f,$(SCAN)/eco2/sim.log,scan-check)
	@echo "eco2-scan-check: PASS, every chain of the ECO's netlist shifts its pattern"
eco2-report: $(ECO2)/$(TOP).gds
	python3 scripts/eco_share.py $(ECO1)/$(TOP).def $(ECO2)/$(TOP).def --stop 0.03 --list $(ECO2)/share.csv > $(ECO2)/share.txt; \
	    status=$$?; cat $(ECO2)/share.txt; test $$status -eq 0
	python3 scripts/eco_share.py $(ECO)/$(TOP).def $(ECO2)/$(TOP).def --stop 0.03 --list $(ECO2)/share_both.csv > $(ECO2)/share_both.txt; \
	    status=$$?; cat $(ECO2)/share_both.txt; test $$status -eq 0
	{ echo "# Generated by make eco2-report from the ECO stage's log, its share counts and its list of changed cells"; \
	    grep -h "^Before\|^After\|^ECO\|^Chains\|^New paths\|^Crossing paths\|^Supply wiring\|^Electrical" $(LOGS)/16_eco2.log; \
	    echo "Share from ECO 1's layout: $$(grep -h '^Cumulative' $(ECO2)/share.txt)"; \
	    echo "Share from the stepping's layout, with ECO 1: $$(grep -h '^Cumulative' $(ECO2)/share_both.txt)"; \
	    echo "Rerouted nets: $$(wc -l < $(ECO2_LAYOUT)/rerouted.txt)"; \
	    echo "Instances:"; cat $(ECO2_LAYOUT)/changes.csv; } > $(ECO2)/eco2_report.txt
	sed -n '1,/^Instances/p' $(ECO2)/eco2_report.txt
	python3 scripts/layout_image.py $(ECO2)/$(TOP).def $(ECO2)/layout.png
signoff-eco2: $(ECO2)/$(TOP).gds $(ECO2)/rtl/patched.txt $(ECO2)/tb/patched.txt
	$(MAKE) eco2-equiv eco2-targets eco2-scan-check eco2-report eco2-exception-report views-eco2
	signoff run signoff/$(TOP)_900_eco2.toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/$(TOP)_900_eco2
# Timing exceptions of ECO 2's layout by endpoint in both modes, from its own constraints
eco2-exception-report: $(ECO2)/$(TOP).gds
	$(MAKE) eco2-exception-mode EXCEPTION_MODE=func
	$(MAKE) eco2-exception-mode EXCEPTION_MODE=shift
eco2-exception-mode: export REPORT_DB := $(ECO2)/$(TOP).odb
eco2-exception-mode: export REPORT_MODE = $(EXCEPTION_MODE)
eco2-exception-mode: export REPORT_SDC_DIR := constraints/eco2
eco2-exception-mode: export REPORT_CLK_PERIOD := 1111
eco2-exception-mode:
	$(call run_layout,scripts/exception_report.tcl,$(ECO2)/exceptions_$(EXCEPTION_MODE).txt)
	sed -n '/^Exceptions/,/^Hold WNS/p' $(ECO2)/exceptions_$(EXCEPTION_MODE).txt
.PHONY: eco2-equiv eco2-targets eco2-scan-check eco2-report views-eco2 signoff-eco2 eco2-exception-report eco2-exception-mode

# Functional ECO 3 on ECO 2's layout: its RTL and bench patches apply on top of ECO 2's
ECO3_RTL := $(patsubst rtl/%,$(ECO3)/rtl/%,$(RTL))
$(ECO3)/rtl/patched.txt: $(call stamps,$(RTL) eco/rtl.patch eco/rtl2.patch eco/rtl3.patch)
	rm -rf $(ECO3)/rtl && mkdir -p $(ECO3)/rtl
	cp $(RTL) $(ECO3)/rtl/
	patch -s -p1 -d $(ECO3) < eco/rtl.patch
	patch -s -p1 -d $(ECO3) < eco/rtl2.patch
	patch -s -p1 -d $(ECO3) < eco/rtl3.patch
	cd $(ECO3) && sha256sum rtl/*.sv > rtl/patched.txt
$(ECO3_RTL): $(ECO3)/rtl/patched.txt ;
eco3-rtl: $(ECO3)/rtl/patched.txt

ECO3_SYNTH := $(ECO3)/synth/$(TOP).v
$(ECO3_SYNTH): $(call stamps,$(ECO3_RTL) tools/synth.tcl $(wildcard constraints/*.sdc)) $(STAMPS)/synth.config
	$(call run_synthesis,$(ECO3)/synth,CLASSES=$(CLASSES),$(ECO3_RTL))
eco3-synth: $(ECO3_SYNTH)
.PHONY: eco3-rtl eco3-synth

ECO3_TB := $(patsubst tb/%,$(ECO3)/tb/%,$(TB))
$(ECO3)/tb/patched.txt: $(call stamps,$(TB) eco/tb.patch eco/tb2.patch eco/tb3.patch)
	rm -rf $(ECO3)/tb && mkdir -p $(ECO3)/tb
	cp $(TB) $(ECO3)/tb/
	patch -s -p1 -d $(ECO3) < eco/tb.patch
	patch -s -p1 -d $(ECO3) < eco/tb2.patch
	patch -s -p1 -d $(ECO3) < eco/tb3.patch
	cd $(ECO3) && sha256sum tb/*.sv > tb/patched.txt
$(ECO3_TB): $(ECO3)/tb/patched.txt ;
eco3-tb: $(ECO3)/tb/patched.txt
eco3-function: $(ECO3)/rtl/patched.txt $(ECO3)/tb/patched.txt
	signoff run signoff/$(TOP)_900_eco3.toml --only design,bench,coverage,mutants --out $(BUILD)/ci/function_eco3
eco3-bench: $(ECO3)/rtl/patched.txt $(ECO3)/tb/patched.txt
	signoff run signoff/$(TOP)_900_eco3.toml --only design,bench --out $(BUILD)/ci/bench_eco3
.PHONY: eco3-tb eco3-function eco3-bench

# Run ecc of ECO 3's bench on ECO 2's RTL, which must fail in its injection-write part
INJECT_WRITE := $(BUILD)/inject_write
eco3-inject-write-eco2: $(CELL_MODELS) $(ECO2)/rtl/patched.txt $(ECO3)/tb/patched.txt
	@mkdir -p $(INJECT_WRITE) && printf '%s\n' $(abspath $(ECO2_RTL) $(wildcard rtl/models/*.sv rtl/models/cells/*.sv) \
	    $(CELL_MODELS) $(ECO3)/tb/qm_tb_pkg.sv $(ECO3)/tb/tomura_qm_tb.sv) +test=ecc +period_ns=1.111 > $(INJECT_WRITE)/files.f
	@echo "eco3-inject-write-eco2: running run ecc of ECO 3's bench on ECO 2's RTL, which must fail"
	-$(call run_simulation,$(INJECT_WRITE)/files.f,$(INJECT_WRITE)/sim.log,eco3-inject-write-eco2,tomura_qm_tb) > /dev/null
	! grep -q "BENCH PASS" $(INJECT_WRITE)/sim.log
	grep -m1 "BENCH FAIL ecc: writes answered with write done were not applied" $(INJECT_WRITE)/sim.log
.PHONY: eco3-inject-write-eco2

# The patch netlist of ECO 3: the cones of its changed registers, against ECO 2's layout netlist
$(ECO2)/$(TOP).v: $(ECO2)/$(TOP).gds ;
$(ECO3)/patch.tcl: $(call stamps,scripts/eco3_patch.py scripts/eco2_patch.py scripts/eco1_patch.py $(ECO3_SYNTH) $(ECO2)/$(TOP).v)
	python3 scripts/eco3_patch.py $(ECO3_SYNTH) $(ECO2)/$(TOP).v --lib-dir $(LIB_DIR) -o $@ > $(ECO3)/patch.log; \
	    status=$$?; cat $(ECO3)/patch.log; exit $$status

# The ECO stage on ECO 2's routed database
ECO3_LAYOUT := $(ECO3)/layout
$(ECO3_LAYOUT)/$(TOP).odb: $(call stamps,eco/eco3.tcl eco/functional.tcl eco/grade.tcl tools/hold_repair.tcl flow/eco.tcl flow/scan.tcl $(PLACE_LOAD) $(wildcard constraints/eco2/*.sdc) $(ECO3)/patch.tcl $(ECO2)/$(TOP).odb $(GRADE)/base_supply.txt)
	$(call run_layout,eco/eco3.tcl,$(LOGS)/17_eco3.log)
	grep -h "^Before:\|^After\|^ECO\|^New paths\|^Crossing paths\|^Supply wiring" $(LOGS)/17_eco3.log
$(ECO3)/$(TOP).gds: $(call stamps,scripts/merge_gds.py $(ECO3_LAYOUT)/$(TOP).odb)
	cp $(ECO3_LAYOUT)/$(TOP).odb $(ECO3_LAYOUT)/$(TOP).def $(ECO3_LAYOUT)/$(TOP).v $(ECO3)/
	klayout -zz -r scripts/merge_gds.py -rd def_file=$(ECO3)/$(TOP).def -rd gds_file=$@ > $(LOGS)/17_gds.log 2>&1 || { tail -20 $(LOGS)/17_gds.log; exit 1; }
	tail -1 $(LOGS)/17_gds.log
eco3: $(ECO3)/$(TOP).gds
$(ECO3)/$(TOP).odb: $(ECO3)/$(TOP).gds ;
.PHONY: eco3

# Equivalence of ECO 3's netlist with its RTL's synthesized netlist, its targets, chains and share
eco3-equiv: $(ECO3)/$(TOP).gds
	$(call run_equivalence,$(ECO3)/$(TOP).v,$(ECO3_SYNTH),eco3/equiv)
eco3-targets: export REPORT_DB := $(ECO3)/$(TOP).odb
eco3-targets: export REPORT_CLK_PERIOD := 1111
eco3-targets: $(ECO3)/$(TOP).gds
	$(call run_layout,scripts/report_place.tcl,$(ECO3)/report.txt)
	python3 scripts/check_targets.py $(ECO3)/report.txt --sizing $(FLOW)/sizing.txt
eco3-scan-check: $(ECO3)/$(TOP).gds $(NETLIST_MODELS)
	python3 tests/scan/chains.py $(ECO3)/$(TOP).v $(SCAN)/eco3 $(addprefix --file ,$(SCAN_SOURCES))
	$(call run_simulation,$(SCAN)/eco3/files.f,$(SCAN)/eco3/sim.log,scan-check)
	@echo "eco3-scan-check: PASS, every chain of the ECO's netlist shifts its pattern"
eco3-report: $(ECO3)/$(TOP).gds
	python3 scripts/eco_share.py $(ECO2)/$(TOP).def $(ECO3)/$(TOP).def --stop 0.03 --list $(ECO3)/share.csv > $(ECO3)/share.txt; \
	    status=$$?; cat $(ECO3)/share.txt; test $$status -eq 0
	python3 scripts/eco_share.py $(ECO)/$(TOP).def $(ECO3)/$(TOP).def --stop 0.03 --list $(ECO3)/share_all.csv > $(ECO3)/share_all.txt; \
	    status=$$?; cat $(ECO3)/share_all.txt; test $$status -eq 0
	{ echo "# Generated by make eco3-report from the ECO stage's log, its share counts and its list of changed cells"; \
	    grep -h "^Before\|^After\|^ECO\|^New paths\|^Crossing paths\|^Supply wiring\|^Electrical" $(LOGS)/17_eco3.log; \
	    echo "Share from ECO 2's layout: $$(grep -h '^Cumulative' $(ECO3)/share.txt)"; \
	    echo "Share from the stepping's layout, with ECO 1 and ECO 2: $$(grep -h '^Cumulative' $(ECO3)/share_all.txt)"; \
	    echo "Rerouted nets: $$(wc -l < $(ECO3_LAYOUT)/rerouted.txt)"; \
	    echo "Instances:"; cat $(ECO3_LAYOUT)/changes.csv; } > $(ECO3)/eco3_report.txt
	sed -n '1,/^Instances/p' $(ECO3)/eco3_report.txt
	python3 scripts/layout_image.py $(ECO3)/$(TOP).def $(ECO3)/layout.png
signoff-eco3: $(ECO3)/$(TOP).gds $(ECO3)/rtl/patched.txt $(ECO3)/tb/patched.txt
	$(MAKE) eco3-equiv eco3-targets eco3-scan-check eco3-report eco3-exception-report views-eco3
	signoff run signoff/$(TOP)_900_eco3.toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/$(TOP)_900_eco3
# Timing exceptions of ECO 3's layout by endpoint in both modes, from ECO 2's constraints
eco3-exception-report: $(ECO3)/$(TOP).gds
	$(MAKE) eco3-exception-mode EXCEPTION_MODE=func
	$(MAKE) eco3-exception-mode EXCEPTION_MODE=shift
eco3-exception-mode: export REPORT_DB := $(ECO3)/$(TOP).odb
eco3-exception-mode: export REPORT_MODE = $(EXCEPTION_MODE)
eco3-exception-mode: export REPORT_SDC_DIR := constraints/eco2
eco3-exception-mode: export REPORT_CLK_PERIOD := 1111
eco3-exception-mode:
	$(call run_layout,scripts/exception_report.tcl,$(ECO3)/exceptions_$(EXCEPTION_MODE).txt)
	sed -n '/^Exceptions/,/^Hold WNS/p' $(ECO3)/exceptions_$(EXCEPTION_MODE).txt
.PHONY: eco3-equiv eco3-targets eco3-scan-check eco3-report views-eco3 signoff-eco3 eco3-exception-report eco3-exception-mode

# The patch netlist: the new registers' cones and the read-data select, from both synthesized netlists
$(ECO1)/patch.tcl: $(call stamps,scripts/eco1_patch.py $(ECO1_SYNTH) $(SYNTH_NETLIST))
	python3 scripts/eco1_patch.py $(ECO1_SYNTH) $(SYNTH_NETLIST) --lib-dir $(LIB_DIR) -o $@

# The ECO stage on the stepping's routed database: new logic, spares, routing of the changed nets
ECO1_LAYOUT := $(ECO1)/layout
$(ECO1_LAYOUT)/$(TOP).odb: $(call stamps,eco/eco1.tcl eco/functional.tcl eco/grade.tcl tools/hold_repair.tcl flow/eco.tcl flow/scan.tcl $(PLACE_LOAD) $(ECO1)/patch.tcl $(ECO)/$(TOP).odb $(GRADE)/base_supply.txt)
	$(call run_layout,eco/eco1.tcl,$(LOGS)/15_eco1.log)
	grep -h "^Before:\|^After\|^ECO\|^Spares\|^Chains\|^New paths\|^Supply wiring" $(LOGS)/15_eco1.log
$(ECO1)/$(TOP).gds: $(call stamps,scripts/merge_gds.py $(ECO1_LAYOUT)/$(TOP).odb)
	cp $(ECO1_LAYOUT)/$(TOP).odb $(ECO1_LAYOUT)/$(TOP).def $(ECO1_LAYOUT)/$(TOP).v $(ECO1)/
	klayout -zz -r scripts/merge_gds.py -rd def_file=$(ECO1)/$(TOP).def -rd gds_file=$@ > $(LOGS)/15_gds.log 2>&1 || { tail -20 $(LOGS)/15_gds.log; exit 1; }
	tail -1 $(LOGS)/15_gds.log
eco1: $(ECO1)/$(TOP).gds
$(ECO1)/$(TOP).odb: $(ECO1)/$(TOP).gds ;
.PHONY: eco1

# Equivalence of the ECO's netlist with the patched RTL's synthesized netlist, its targets, its
# scan chains and its report
eco1-equiv: $(ECO1)/$(TOP).gds
	$(call run_equivalence,$(ECO1)/$(TOP).v,$(ECO1_SYNTH),eco1/equiv)
eco1-targets: export REPORT_DB := $(ECO1)/$(TOP).odb
eco1-targets: export REPORT_CLK_PERIOD := 1111
eco1-targets: $(ECO1)/$(TOP).gds
	$(call run_layout,scripts/report_place.tcl,$(ECO1)/report.txt)
	python3 scripts/check_targets.py $(ECO1)/report.txt --sizing $(FLOW)/sizing.txt
eco1-scan-check: $(ECO1)/$(TOP).gds $(NETLIST_MODELS)
	python3 tests/scan/chains.py $(ECO1)/$(TOP).v $(SCAN)/eco1 $(addprefix --file ,$(SCAN_SOURCES))
	$(call run_simulation,$(SCAN)/eco1/files.f,$(SCAN)/eco1/sim.log,scan-check)
	@echo "eco1-scan-check: PASS, every chain of the ECO's netlist shifts its pattern"
eco1-report: $(ECO1)/$(TOP).gds
	python3 scripts/eco_share.py $(ECO)/$(TOP).def $(ECO1)/$(TOP).def --stop 0.03 --list $(ECO1)/share.csv > $(ECO1)/share.txt; \
	    status=$$?; cat $(ECO1)/share.txt; test $$status -eq 0
	python3 scripts/eco1_report.py $(LOGS)/15_eco1.log $(ECO1_LAYOUT) $(ECO1)/share.txt > $(ECO1)/eco1_report.txt; \
	    status=$$?; sed -n '1,/^Instances/p' $(ECO1)/eco1_report.txt; grep FAIL $(ECO1)/eco1_report.txt; exit $$status
.PHONY: eco1-equiv eco1-targets eco1-scan-check eco1-report views-eco1 signoff-eco1
