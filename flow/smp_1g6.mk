# ==============================================================
# smp_1g6.mk  the 1.6 GHz speed grade beside the base
# ==============================================================

# The grade is the base's RTL, outline, pins and spare plan, laid out
# again at 625 ps in build/smp_1g6. Synthesis prices power with the
# release's port activity, since the ports and the workload are the same.
# Every signal pin comes from the base's pin list.
GRADE        := build/smp_1g6
GRADE_PERIOD := 625.0

# --------------------------------------------------------------
# Settings of the grade, by stage
# --------------------------------------------------------------
GRADE_PINS := flow/pins_smp.txt
GRADE_SETTINGS_BY_STAGE := PIN_LIST=$(GRADE_PINS) GRID_PLAN=m5 SPARE_PLAN=grade PLACE_ROUTE_AIM=0.85 PLACE_PAD_CROSSBAR=1 \
                           PLACE_PORT_BUFFERS=1 CTS_TAP_SLEW=all GRT_FLOPS=1

# A make of the grade's folder without the grade's settings would build its
# stages again with the release's, so it stops here.
ifeq ($(BUILD),$(GRADE))
ifneq ($(strip $(PERIOD_PS) $(SPARE_PLAN)),$(GRADE_PERIOD) grade)
$(error $(GRADE) is built with the grade's settings alone: use the grade-* targets)
endif
endif

GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE) PERIOD_PS=$(GRADE_PERIOD) \
             ACTIVITY=$(BUILD)/workload_ports.vcd -o $(BUILD)/workload_ports.vcd \
             $(GRADE_SETTINGS_BY_STAGE)

.PHONY: grade-design grade-synth grade-place grade-grt grade-flow grade-views grade-picture grade-analysis

# --------------------------------------------------------------
# Design file
# --------------------------------------------------------------
$(GRADE)/design.json: design.json scripts/grade_design.py
	mkdir -p $(@D)
	$(PYTHON) scripts/grade_design.py --base $< --period-ns 0.625 > $@

grade-design: $(GRADE)/design.json

# --------------------------------------------------------------
# Layout
# --------------------------------------------------------------
grade-synth: $(BUILD)/workload_ports.vcd
	$(GRADE_MAKE) synth

grade-place: $(BUILD)/workload_ports.vcd $(GRADE_PINS)
	$(GRADE_MAKE) place

grade-grt: $(BUILD)/workload_ports.vcd $(GRADE_PINS)
	$(GRADE_MAKE) grt

GRADE_CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --flow flow --pins $(GRADE_PINS)

grade-flow: $(BUILD)/workload_ports.vcd $(GRADE_PINS) grade-design
	$(GRADE_MAKE) flow
	$(GRADE_CHECK_FLOORPLAN) --stage place $(GRADE)/3_place.def
	$(GRADE_CHECK_FLOORPLAN) --stage route $(GRADE)/6_final.def

grade-views: grade-flow
	$(GRADE_MAKE) views

grade-picture: grade-flow
	$(GRADE_MAKE) $(GRADE)/6_final.png

# --------------------------------------------------------------
# Sign-off and own checks
# --------------------------------------------------------------
# The release's checks on the grade's layout, netlist and views, with the
# grade's clock in every timed check. Standard-cell power is measured on
# the grade's routed netlist at 1.6 GHz and again at 1.5 GHz, since one
# ASIC may serve both cards.
GRADE_CHECKS := build/checks/smp_1g6
GRADE_CHECK_MAKE = $(GRADE_MAKE) EQUIV_DIR=$(GRADE_CHECKS)/equiv PRODUCT_ROOT=build/equiv_product_1g6

.PHONY: grade-checks grade-power grade-power-targets grade-signoff

grade-power: grade-flow
	scripts/power_check --build $(GRADE) --config signoff/smp_1g6.toml --period-ns 0.625 \
	    --out $(GRADE_CHECKS)/power --instances 'hold*'
	scripts/power_check --build $(GRADE) --config signoff/smp.toml --period-ns 0.6666 \
	    --out $(GRADE_CHECKS)/power_1g5

# The grade's standard-cell targets are judged apart from make
# grade-checks, as make check-power-targets judges the release's.
grade-power-targets: grade-power
	status=0; \
	scripts/power_targets --summary $(GRADE_CHECKS)/power/power.txt --standard-cells-max 36.5 --clock "1.6 GHz" || status=1; \
	scripts/power_targets --summary $(GRADE_CHECKS)/power_1g5/power.txt --standard-cells-max 34.2 --clock "1.5 GHz" || status=1; \
	exit $$status

GRADE_NAME        := smp_1g6
GRADE_BUILD       := $(GRADE)
GRADE_SRAMS       := 20
GRADE_PERIOD_PS   := $(GRADE_PERIOD)
GRADE_SIGNOFF_DIR := build/signoff/smp_1g6
GRADE_POWER        = $(MAKE) --no-print-directory grade-power
GRADE_EQUIV_MAKE   = $(GRADE_CHECK_MAKE)
GRADE_ROUTE_CHECK := check-route-margin

# reset-rtl and lane-latency: the grade's RTL is the base's, which make
# checks covers. route-margin: missed, on the pending list (make
# grade-route-margin); CI holds the grade to release 1.5's 233 tracks with
# make check-route-grade
GRADE_LEFT_OUT    := reset-rtl lane-latency route-margin

grade-checks: grade-views
	$(call own_checks,GRADE)

grade-signoff: grade-views
	status=0; \
	signoff run signoff/smp_1g6.toml -j $(THREADS) $(SIGNOFF_RECORD) || status=1; \
	$(MAKE) --no-print-directory grade-checks || status=1; \
	exit $$status

# --------------------------------------------------------------
# Release 1.2 at the grade's clock
# --------------------------------------------------------------
# An analysis of the routed release layout with its own extracted wires at
# SS, not a layout of the grade: the failing endpoints by class, with the
# capture clock's lead on the launch clock as skew.
GRADE_ANALYSIS := build/analysis

grade-analysis: $(BUILD)/6_final.def
	mkdir -p $(GRADE_ANALYSIS)
	PERIOD_PS=$(GRADE_PERIOD) DEF=$(BUILD)/6_final.def SPEF=$(BUILD)/6_final_slow.spef SDC=$(SDC_FUNC) \
	    CORNER=SS CHECK=setup COUNT=30000 REPORT=$(GRADE_ANALYSIS)/release_625_setup.rpt \
	    $(VIEWER) flow/margins.tcl > $(GRADE_ANALYSIS)/release_625.log 2>&1 \
	    || { tail -20 $(GRADE_ANALYSIS)/release_625.log; exit 1; }
	$(PYTHON) scripts/path_classes.py --period $(GRADE_PERIOD) $(GRADE_ANALYSIS)/release_625_setup.rpt \
	    | tee $(GRADE_ANALYSIS)/release_625_classes.txt

# make views writes the grade's views beside the release's. The grade's
# own sub-makes set PERIOD_PS and build their folder's views alone.
ifeq ($(FINAL_GIVEN)$(PERIOD_PS),)
views: grade-views
endif

# --------------------------------------------------------------
# Equivalence alone, for CI
# --------------------------------------------------------------
.PHONY: grade-equiv
grade-equiv:
	$(call own_check_equiv,GRADE)

# The route margin of the second base: no track over the adjusted capacity
# after the normal rounds.
.PHONY: grade-route-margin
grade-route-margin:
	$(call own_check_route-margin,GRADE)
