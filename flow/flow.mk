# ==============================================================
# flow.mk  stages from synthesis to detailed placement
# ==============================================================

DESIGN    ?= smp
BUILD     ?= build/$(DESIGN)
SDC_FUNC  ?= constraints/smp_func.sdc
SDC_SHIFT ?= constraints/smp_shift.sdc

.DELETE_ON_ERROR:
.PHONY: synth floorplan place congestion images FORCE
FORCE:

$(BUILD):
	mkdir -p $@

# --------------------------------------------------------------
# Content stamps
# --------------------------------------------------------------
# A stage's stamp holds the hashes of its inputs and its settings, and is
# rewritten only when these change, so that stages follow content and not
# file dates.
$(BUILD)/%.sha: FORCE | $(BUILD)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(strip $($*_SETTINGS))'; } > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

include tools/tools.mk

STAGE_ENV = NETLIST=$(BUILD)/1_synth.v SDC=$(SDC_FUNC) RESULTS=$(BUILD)

# --------------------------------------------------------------
# Settings by stage
# --------------------------------------------------------------
PLACE_DENSITY ?= 0.65

# --------------------------------------------------------------
# Stages
# --------------------------------------------------------------
synth: $(BUILD)/1_synth.v

floorplan_SETTINGS = $(ROUTER_VERSION) threads=$(THREADS)
$(BUILD)/floorplan.sha: $(BUILD)/1_synth.v $(SDC_FUNC) flow/kit.tcl flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl

$(BUILD)/2_floorplan.odb $(BUILD)/2_floorplan.def &: $(BUILD)/floorplan.sha
	$(STAGE_ENV) $(ROUTER) flow/floorplan.tcl > $(BUILD)/2_floorplan.log 2>&1 \
	    || { tail -20 $(BUILD)/2_floorplan.log; exit 1; }

floorplan: $(BUILD)/2_floorplan.def

place_SETTINGS = $(ROUTER_VERSION) threads=$(THREADS) density=$(PLACE_DENSITY)
$(BUILD)/place.sha: $(BUILD)/2_floorplan.odb $(SDC_FUNC) flow/kit.tcl flow/place.tcl flow/scan_stitch.tcl flow/flavours.tcl

$(BUILD)/3_place.odb $(BUILD)/3_place.def &: $(BUILD)/place.sha
	$(STAGE_ENV) PLACE_DENSITY=$(PLACE_DENSITY) $(ROUTER) flow/place.tcl > $(BUILD)/3_place.log 2>&1 \
	    || { tail -20 $(BUILD)/3_place.log; exit 1; }
	cat $(BUILD)/3_place_summary.txt

place: $(BUILD)/3_place.def

$(BUILD)/3_place_congestion.log: $(BUILD)/3_place.odb flow/congestion.tcl
	$(STAGE_ENV) $(ROUTER) flow/congestion.tcl > $@ 2>&1 || { tail -20 $@; exit 1; }
	grep -A12 "Final congestion report" $@

congestion: $(BUILD)/3_place_congestion.log

# --------------------------------------------------------------
# Pictures
# --------------------------------------------------------------
$(BUILD)/%.png: $(BUILD)/%.def flow/image.tcl
	DEF=$< IMAGE=$@ $(VIEWER) flow/image.tcl > $(BUILD)/$*_image.log 2>&1

images: $(BUILD)/2_floorplan.png $(BUILD)/3_place.png
