# ==============================================================
# smp_1g6.mk  the 1.6 GHz speed grade beside release 1.2
# ==============================================================

# The grade is release 1.2's RTL, outline, pins and spare plan, laid out
# again at 625 ps in build/smp_1g6. Synthesis prices power with the
# release's port activity, since the ports and the workload are the same.
GRADE        := build/smp_1g6
GRADE_PERIOD := 625.0

# --------------------------------------------------------------
# Settings of the grade, by stage
# --------------------------------------------------------------
GRADE_PINS := $(BUILD)/6_final.def
GRADE_SETTINGS_BY_STAGE := PIN_DEF=$(GRADE_PINS) SPARE_PLAN=grade PLACE_ROUTE_AIM=0.85 PLACE_PAD_CROSSBAR=1 \
                           CTS_TAP_SLEW=all GRT_SCRIPT=flow/global_route_grade.tcl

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

grade-flow: $(BUILD)/workload_ports.vcd $(GRADE_PINS) grade-design
	$(GRADE_MAKE) flow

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
GRADE_CHECK_MAKE = $(GRADE_MAKE) SIGNOFF_DIR=build/signoff/smp_1g6 PRODUCT_ROOT=build/equiv_product_1g6

.PHONY: grade-checks grade-power grade-power-targets grade-signoff

grade-power: grade-flow
	scripts/power_check --build $(GRADE) --config signoff/smp_1g6.toml --period-ns 0.625 \
	    --out $(GRADE_CHECKS)/power --instances 'hold*'
	scripts/power_check --build $(GRADE) --config signoff/smp.toml --period-ns 0.6666 \
	    --out $(GRADE_CHECKS)/power_1g5

# The grade's standard-cell targets stay missed and on the pending list,
# so this runs apart from make grade-checks, as make check-power-targets
# does for the release.
grade-power-targets: grade-power
	status=0; \
	scripts/power_targets --summary $(GRADE_CHECKS)/power/power.txt --standard-cells-max 36.5 --clock "1.6 GHz" || status=1; \
	scripts/power_targets --summary $(GRADE_CHECKS)/power_1g5/power.txt --standard-cells-max 34.2 --clock "1.5 GHz" || status=1; \
	exit $$status

grade-checks: grade-views
	status=0; \
	$(PYTHON) scripts/check_floorplan.py --stage place --flow flow $(GRADE)/3_place.def || status=1; \
	$(PYTHON) scripts/check_floorplan.py --stage route --flow flow $(GRADE)/6_final.def || status=1; \
	$(PYTHON) scripts/check_cells.py $(GRADE)/6_final.v || status=1; \
	scripts/scan_flush --netlist $(GRADE)/6_final.v --out $(GRADE_CHECKS)/scan_flush || status=1; \
	scripts/reset_x --netlist $(GRADE)/6_final.v --out $(GRADE_CHECKS)/reset_x/final || status=1; \
	PERIOD_PS=$(GRADE_PERIOD) scripts/clock_slew --build $(GRADE) --out $(GRADE_CHECKS)/clock_slew || status=1; \
	$(PYTHON) scripts/check_sram_lead.py $(GRADE)/6_final_sram_clocks.txt || status=1; \
	$(MAKE) --no-print-directory grade-power || status=1; \
	$(GRADE_CHECK_MAKE) check-lef check-views check-views-no-derate || status=1; \
	$(GRADE_CHECK_MAKE) equiv-product equiv-product-control || status=1; \
	$(MAKE) --no-print-directory ROUTE_LOG=$(GRADE)/5_1_grt.log check-route-grade || status=1; \
	exit $$status

grade-signoff: grade-views
	status=0; \
	signoff run signoff/smp_1g6.toml -j $(THREADS) || status=1; \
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
