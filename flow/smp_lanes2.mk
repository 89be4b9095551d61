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
LANES2_FLOORPLAN := flow/floorplan_lanes2.tcl
LANES2_PLACE     := flow/place_lanes2.tcl
LANES2_SETTINGS_BY_STAGE := RTL_DEFINES=$(LANES2_DEFINES) ACTIVITY_CASES=$(LANES2_CASES) \
                            FLOORPLAN_SCRIPT=$(LANES2_FLOORPLAN) \
                            PLACE_SCRIPT=$(LANES2_PLACE) PLACE_ROUTE_AIM=0.55 PLACE_PAD_CROSSBAR=1

# A make of the derivative's folder without its settings would build its
# stages with the four-lane RTL and outline, so it stops here.
ifeq ($(BUILD),$(LANES2))
ifneq ($(strip $(RTL_DEFINES) $(ACTIVITY_CASES) $(FLOORPLAN_SCRIPT) $(PLACE_SCRIPT)),$(LANES2_DEFINES) $(LANES2_CASES) $(LANES2_FLOORPLAN) $(LANES2_PLACE))
$(error $(LANES2) is built with the derivative's settings alone: use the lanes2-* targets)
endif
endif

LANES2_MAKE = $(MAKE) --no-print-directory BUILD=$(LANES2) $(LANES2_SETTINGS_BY_STAGE)

# The views of the release's views target, without the ECO's and the
# grade's, which that target also builds.
LANES2_VIEWS := $(addprefix $(LANES2)/views/,smp.gds smp_ss.lib smp_ff.lib smp.lef smp.v smp_slow.spef smp_fast.spef \
                  smp_func.sdc smp_shift.sdc smp_func_handoff.sdc smp_shift_handoff.sdc)

LANES2_CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --flow flow --floorplan-script $(notdir $(LANES2_FLOORPLAN))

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
# Sign-off
# --------------------------------------------------------------
.PHONY: lanes2-signoff

lanes2-signoff: lanes2-views
	status=0; \
	signoff run signoff/smp_lanes2.toml -j $(THREADS) || status=1; \
	$(MAKE) --no-print-directory lanes2-checks || status=1; \
	exit $$status

# make views writes the derivative's views beside the release's. Its own
# sub-makes set RTL_DEFINES and build their folder's views alone.
ifeq ($(FINAL_GIVEN)$(PERIOD_PS)$(RTL_DEFINES),)
views: lanes2-views
endif
