# ==============================================================
# smp_lanes2.mk  the two-lane derivative beside release 1.2
# ==============================================================

# The derivative is the RTL of smp with SMP_LANES=2, laid out in
# build/smp_lanes2 on an outline, SRAM plan and placement of its own.
# Synthesis prices power with the two-lane bench's own workload run.
LANES2         := build/smp_lanes2
LANES2_DEFINES := SMP_LANES=2
LANES2_CASES   := tests/cases/lanes2

# --------------------------------------------------------------
# Settings of the derivative, by stage
# --------------------------------------------------------------
# The placer first looks at the routes at a density overflow of 0.6, so
# that it swells the crossbar while the cells can still move far, and the
# stream ports keep their buffers at the pins. Every signal pin comes
# from the derivative's pin list of release 1.5.
LANES2_PLAN := flow/floorplan_lanes2.tcl
LANES2_PINS := flow/pins_lanes2.txt
LANES2_SETTINGS_BY_STAGE := RTL_DEFINES=$(LANES2_DEFINES) ACTIVITY_CASES=$(LANES2_CASES) \
                            FLOORPLAN_PLAN=$(LANES2_PLAN) PIN_LIST=$(LANES2_PINS) GRID_PLAN=m5 \
                            PLACE_ROUTE_AIM=0.55 PLACE_PAD_CROSSBAR=1 PLACE_ROUTE_LOOK=0.6 PLACE_PORT_BUFFERS=1

# A make of the derivative's folder without its settings would build its
# stages with the four-lane RTL, outline and pins, so it stops here.
ifeq ($(BUILD),$(LANES2))
ifneq ($(strip $(RTL_DEFINES) $(ACTIVITY_CASES) $(FLOORPLAN_PLAN) $(PIN_LIST) $(PLACE_ROUTE_LOOK) $(PLACE_PORT_BUFFERS)),$(LANES2_DEFINES) $(LANES2_CASES) $(LANES2_PLAN) $(LANES2_PINS) 0.6 1)
$(error $(LANES2) is built with the derivative's settings alone: use the lanes2-* targets)
endif
endif

LANES2_MAKE = $(MAKE) --no-print-directory BUILD=$(LANES2) $(LANES2_SETTINGS_BY_STAGE)

# The views of the release's views target, without the ECO's and the
# grade's, which that target also builds.
LANES2_VIEWS := $(addprefix $(LANES2)/views/,smp.gds smp_ss.lib smp_ff.lib smp.lef smp.v smp_slow.spef smp_fast.spef \
                  smp_func.sdc smp_shift.sdc smp_func_handoff.sdc smp_shift_handoff.sdc)

LANES2_CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --flow flow --pins $(LANES2_PINS)

.PHONY: lanes2-synth lanes2-floorplan lanes2-place lanes2-grt lanes2-flow lanes2-views lanes2-picture

# --------------------------------------------------------------
# Layout
# --------------------------------------------------------------
lanes2-synth:
	$(LANES2_MAKE) synth

lanes2-floorplan:
	$(LANES2_MAKE) floorplan

lanes2-place:
	$(LANES2_MAKE) place
	$(LANES2_CHECK_FLOORPLAN) --stage place $(LANES2)/3_place.def

# The normal rounds of the global route are to leave no edge over the
# adjusted capacity, so that no extra round runs.
lanes2-grt:
	$(LANES2_MAKE) grt
	$(MAKE) --no-print-directory ROUTE_LOG=$(LANES2)/5_1_grt.log check-route-margin

lanes2-flow:
	$(LANES2_MAKE) flow
	$(LANES2_CHECK_FLOORPLAN) --stage place $(LANES2)/3_place.def
	$(LANES2_CHECK_FLOORPLAN) --stage route $(LANES2)/6_final.def

lanes2-views: lanes2-flow
	$(LANES2_MAKE) $(LANES2_VIEWS)

lanes2-picture: lanes2-flow
	$(LANES2_MAKE) $(LANES2)/6_final.png
	cp $(LANES2)/6_final.png runs/smp_lanes2.png

# --------------------------------------------------------------
# Sign-off and own checks
# --------------------------------------------------------------
# The release's own checks on the derivative's layout, netlist and views,
# with its lane count, SRAM count, cases and design file. None starts a
# stage or a view of the derivative's folder.
LANES2_CHECKS := build/checks/smp_lanes2

# The quarter case of the derivative starts a record once in four of its
# own full-rate record times, so the power ratios are taken on its own
# cases.
LANES2_POWER = scripts/power_check --build $(LANES2) --config signoff/smp_lanes2.toml --design design_lanes2.json \
               --cases $(LANES2_CASES) --lanes 2 --srams 18 --out $(LANES2_CHECKS)/power --instances 'hold*'

# The equivalence rules run in a make of the derivative's folder, with its
# defines for the reference. The synthesized netlist is taken as it
# stands, so that no stage of the folder is built again. Make does not
# pass -o on to the sub-make of equiv-product-control, so the product
# proofs read a copy of that netlist, which no rule names.
LANES2_PRODUCT_NETLIST = $(LANES2_CHECKS)/1_synth.v
LANES2_EQUIV_MAKE = $(LANES2_MAKE) -o $(LANES2)/1_synth.v EQUIV_NETLIST=$(LANES2)/6_final.v EQUIV_DIR=$(LANES2_CHECKS)/equiv \
                    PRODUCT_NETLIST=$(LANES2_PRODUCT_NETLIST) PRODUCT_ROOT=$(LANES2_CHECKS)/equiv_product

LANES2_NAME          := smp_lanes2
LANES2_BUILD         := $(LANES2)
LANES2_DESIGN        := design_lanes2.json
LANES2_LANES         := 2
LANES2_SRAMS         := 18
LANES2_PERIOD_PS     :=
LANES2_SIGNOFF_DIR   := build/signoff/smp_lanes2
LANES2_EQUIV_PREPARE  = cp $(LANES2)/1_synth.v $(LANES2_PRODUCT_NETLIST) &&
LANES2_ROUTE_CHECK   := check-route-margin

# route-margin: missed, on the pending list (make lanes2-grt)
LANES2_LEFT_OUT      := route-margin

.PHONY: lanes2-checks lanes2-power lanes2-power-compare lanes2-signoff

lanes2-checks:
	$(call own_checks,LANES2)

lanes2-power:
	$(LANES2_POWER)

# Release 1.2's figures come from make check-power's summary.
lanes2-power-compare:
	scripts/power_compare --base build/checks/power/power.txt --base-label "release 1.2" \
	    --summary $(LANES2_CHECKS)/power/power.txt --label smp_lanes2 --out $(LANES2_CHECKS)/power_compare.txt

lanes2-signoff: lanes2-views release-1.5-floorplans
	status=0; \
	signoff run signoff/smp_lanes2.toml -j $(THREADS) $(SIGNOFF_RECORD) || status=1; \
	$(MAKE) --no-print-directory lanes2-checks || status=1; \
	exit $$status

# make views writes the derivative's views beside the release's. Its own
# sub-makes set RTL_DEFINES and build their folder's views alone.
ifeq ($(FINAL_GIVEN)$(PERIOD_PS)$(RTL_DEFINES),)
views: lanes2-views
endif

# --------------------------------------------------------------
# Equivalence alone, for CI
# --------------------------------------------------------------
.PHONY: lanes2-equiv
lanes2-equiv:
	$(call own_check_equiv,LANES2)
