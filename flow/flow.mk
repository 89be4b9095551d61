# ==============================================================
# flow.mk  stages from synthesis to the final layout
# ==============================================================

DESIGN    ?= smp
BUILD     ?= build/$(DESIGN)
SDC_FUNC  ?= constraints/smp_func.sdc
SDC_SHIFT ?= constraints/smp_shift.sdc

.DELETE_ON_ERROR:
.PHONY: synth floorplan place congestion images cts grt route eco final views flow FORCE
FORCE:

$(BUILD):
	mkdir -p $@

# --------------------------------------------------------------
# Content stamps
# --------------------------------------------------------------
# A stage's stamp holds the hashes of its inputs and its settings, and is
# rewritten only when these change, so that stages follow content and not
# file dates. The router's and synthesis's results follow the thread
# count, which every stamp holds, so a make at another count than the
# pinned one would mark each stage out of date. It stops at the first
# stamp instead, before any stage runs. Each make writes its own
# temporary file, so that two makes can look at one folder's stamps at
# once.
PINNED_THREADS := 8
define threads_guard
	@test "$(THREADS)" = "$(PINNED_THREADS)" \
	    || { echo "FAIL: THREADS=$(THREADS); stage stamps such as $@ are written at THREADS=$(PINNED_THREADS) alone"; exit 1; }
endef

$(BUILD)/%.sha: FORCE | $(BUILD)
	$(threads_guard)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(strip $($*_SETTINGS))'; } > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

include tools/tools.mk

# A level's settings reach the stage scripts through the environment
# when they are set: its period (PERIOD_PS), which the functional
# constraints read and every stage's stamp takes, its placement and spares
# (flow/place.tcl, flow/spares.tcl), its SRAM clock taps (flow/cts.tcl)
# and its flop step (flow/global_route.tcl), each in the stamp of the
# stage that reads it. Its floorplan plan is FLOORPLAN_PLAN and its pin
# list PIN_LIST (flow/floorplan.tcl).
#
# Every level places its stream port cells at their pins and keeps a free
# site beside each crossbar gate. The defaults are set here, ahead of the
# export below, which reads them.
PLACE_PORT_BUFFERS ?= 1
PLACE_PAD_CROSSBAR ?= 1

LEVEL_VARS := PERIOD_PS GRID_PLAN SPARE_PLAN PLACE_ROUTE_AIM PLACE_PAD_CROSSBAR PLACE_ROUTE_LOOK PLACE_PORT_BUFFERS \
              CTS_TAP_SLEW GRT_FLOPS
$(foreach name,$(LEVEL_VARS),$(if $($(name)),$(eval export $(name))))
GRADE_SETTINGS = $(if $(PERIOD_PS),period=$(PERIOD_PS))

STAGE_ENV = NETLIST=$(BUILD)/1_synth.v SDC=$(SDC_FUNC) RESULTS=$(BUILD)

# --------------------------------------------------------------
# Settings by stage
# --------------------------------------------------------------
PLACE_DENSITY ?= 0.65
ECO_MARGIN    ?= 0

FLOORPLAN_PLAN ?= flow/floorplan_smp.tcl
PIN_LIST       ?= flow/pins_smp.txt

PLACE_LEVEL_SETTINGS = $(foreach name,GRID_PLAN SPARE_PLAN PLACE_ROUTE_AIM PLACE_PAD_CROSSBAR PLACE_ROUTE_LOOK PLACE_PORT_BUFFERS,$(if $($(name)),$(name)=$($(name))))

# --------------------------------------------------------------
# Stages
# --------------------------------------------------------------
synth: $(BUILD)/1_synth.v

floorplan_SETTINGS = $(ROUTER_VERSION) threads=$(THREADS) $(GRADE_SETTINGS) $(if $(PIN_LIST),pins=$(PIN_LIST)) $(if $(GRID_PLAN),grid=$(GRID_PLAN))
$(BUILD)/floorplan.sha: $(BUILD)/1_synth.v $(SDC_FUNC) flow/kit.tcl flow/barred.tcl flow/floorplan.tcl $(FLOORPLAN_PLAN) \
                        flow/pdn.tcl flow/scan_swap.tcl $(PIN_LIST)

$(BUILD)/2_floorplan.odb $(BUILD)/2_floorplan.def &: $(BUILD)/floorplan.sha
	$(STAGE_ENV) FLOORPLAN_PLAN=$(FLOORPLAN_PLAN) $(if $(PIN_LIST),PIN_LIST=$(PIN_LIST)) $(ROUTER) flow/floorplan.tcl > $(BUILD)/2_floorplan.log 2>&1 \
	    || { tail -20 $(BUILD)/2_floorplan.log; exit 1; }

floorplan: $(BUILD)/2_floorplan.def

place_SETTINGS = $(ROUTER_VERSION) threads=$(THREADS) density=$(PLACE_DENSITY) $(GRADE_SETTINGS) $(PLACE_LEVEL_SETTINGS)
$(BUILD)/place.sha: $(BUILD)/2_floorplan.odb $(SDC_FUNC) flow/kit.tcl flow/barred.tcl flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/summary.tcl

$(BUILD)/3_place.odb $(BUILD)/3_place.def &: $(BUILD)/place.sha
	$(STAGE_ENV) PLACE_DENSITY=$(PLACE_DENSITY) $(ROUTER) flow/place.tcl > $(BUILD)/3_place.log 2>&1 \
	    || { tail -20 $(BUILD)/3_place.log; exit 1; }
	cat $(BUILD)/3_place_summary.txt

place: $(BUILD)/3_place.def

$(BUILD)/3_place_congestion.log: $(BUILD)/3_place.odb flow/congestion.tcl
	$(STAGE_ENV) $(ROUTER) flow/congestion.tcl > $@ 2>&1 || { tail -20 $@; exit 1; }
	grep -A12 "Final congestion report" $@

congestion: $(BUILD)/3_place_congestion.log

cts_SETTINGS = $(ROUTER_VERSION) threads=$(THREADS) $(CTS_ARGS) $(GRADE_SETTINGS) $(if $(CTS_TAP_SLEW),CTS_TAP_SLEW=$(CTS_TAP_SLEW))
$(BUILD)/cts.sha: $(BUILD)/3_place.odb $(SDC_FUNC) flow/corners.tcl flow/barred.tcl flow/cts.tcl flow/scan_order.tcl flow/shift_hold.tcl flow/summary.tcl

$(BUILD)/4_cts.odb $(BUILD)/4_cts.def &: $(BUILD)/cts.sha
	$(STAGE_ENV) CTS_ARGS='$(CTS_ARGS)' $(ROUTER) flow/cts.tcl > $(BUILD)/4_cts.log 2>&1 \
	    || { tail -20 $(BUILD)/4_cts.log; exit 1; }
	cat $(BUILD)/4_cts_summary.txt

cts: $(BUILD)/4_cts.def

grt_SETTINGS = $(ROUTER_VERSION) threads=$(THREADS) $(GRADE_SETTINGS) $(if $(GRT_FLOPS),GRT_FLOPS=$(GRT_FLOPS))
$(BUILD)/grt.sha: $(BUILD)/4_cts.odb $(SDC_FUNC) flow/corners.tcl flow/barred.tcl flow/global_route.tcl flow/global_route_flops.tcl \
                  flow/shift_hold.tcl flow/summary.tcl

$(BUILD)/5_1_grt.odb $(BUILD)/5_1_grt.def &: $(BUILD)/grt.sha
	$(STAGE_ENV) $(ROUTER) flow/global_route.tcl > $(BUILD)/5_1_grt.log 2>&1 \
	    || { tail -20 $(BUILD)/5_1_grt.log; exit 1; }
	cat $(BUILD)/5_1_grt_summary.txt

grt: $(BUILD)/5_1_grt.def

route_SETTINGS = $(ROUTER_VERSION) threads=$(THREADS) $(GRADE_SETTINGS)
$(BUILD)/route.sha: $(BUILD)/5_1_grt.odb $(SDC_FUNC) flow/corners.tcl flow/barred.tcl flow/route.tcl flow/summary.tcl

$(BUILD)/5_route.odb $(BUILD)/5_route.def &: $(BUILD)/route.sha
	$(STAGE_ENV) $(ROUTER) flow/route.tcl > $(BUILD)/5_route.log 2>&1 \
	    || { tail -20 $(BUILD)/5_route.log; exit 1; }
	cat $(BUILD)/5_route_summary.txt

route: $(BUILD)/5_route.def

eco_SETTINGS = $(ROUTER_VERSION) threads=$(THREADS) margin=$(ECO_MARGIN) $(GRADE_SETTINGS)
$(BUILD)/eco.sha: $(BUILD)/5_route.odb $(SDC_FUNC) flow/corners.tcl flow/barred.tcl flow/eco.tcl flow/shift_hold.tcl

$(BUILD)/5_eco.odb $(BUILD)/5_eco.def &: $(BUILD)/eco.sha
	$(STAGE_ENV) ECO_MARGIN=$(ECO_MARGIN) $(ROUTER) flow/eco.tcl > $(BUILD)/5_eco.log 2>&1 \
	    || { tail -20 $(BUILD)/5_eco.log; exit 1; }
	cat $(BUILD)/5_eco_summary.txt

eco: $(BUILD)/5_eco.def

# A layout made elsewhere (an ECO's) sets FINAL_GIVEN, so that only the
# rules from the final layout on apply to its folder.
ifeq ($(FINAL_GIVEN),)
final_SETTINGS = $(ROUTER_VERSION) threads=$(THREADS) $(GRADE_SETTINGS)
$(BUILD)/final.sha: $(BUILD)/5_eco.odb $(SDC_FUNC) flow/corners.tcl flow/barred.tcl flow/final.tcl flow/summary.tcl

$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v &: $(BUILD)/final.sha
	$(STAGE_ENV) $(ROUTER) flow/final.tcl > $(BUILD)/6_final.log 2>&1 \
	    || { tail -20 $(BUILD)/6_final.log; exit 1; }
	cat $(BUILD)/6_final_summary.txt
endif

$(BUILD)/6_final.gds: $(BUILD)/6_final.def flow/gds.py
	$(STREAM) -r flow/gds.py -rd def_file=$< -rd gds_file=$@ > $(BUILD)/6_final_gds.log 2>&1 \
	    || { tail -20 $(BUILD)/6_final_gds.log; exit 1; }
	tail -1 $(BUILD)/6_final_gds.log

# Mode shift at each corner that sign-off times it at, one session a
# corner (flow/shift_timing.tcl); scripts/check_flow.py judges the figures.
SHIFT_CORNERS := slow fast typical
shift_SETTINGS = $(ROUTER_VERSION) threads=$(THREADS) corners=$(SHIFT_CORNERS)
$(BUILD)/shift.sha: $(BUILD)/6_final.odb $(SDC_SHIFT) flow/corners.tcl flow/barred.tcl flow/shift_timing.tcl

$(BUILD)/6_final_shift.txt: $(BUILD)/shift.sha
	rm -f $@.part
	for corner in $(SHIFT_CORNERS); do \
	    RESULTS=$(BUILD) CORNER=$$corner SDC=$(SDC_SHIFT) $(ROUTER) flow/shift_timing.tcl \
	        > $(BUILD)/6_final_shift_$$corner.log 2>&1 \
	        || { tail -20 $(BUILD)/6_final_shift_$$corner.log; rm -f $@.part; exit 1; }; \
	    cat $(BUILD)/6_final_shift_$$corner.txt >> $@.part; \
	done
	mv $@.part $@
	cat $@

final: $(BUILD)/6_final.gds $(BUILD)/6_final_shift.txt

flow: final

# --------------------------------------------------------------
# Hand-off views
# --------------------------------------------------------------
VIEWS := $(BUILD)/views

$(VIEWS)/smp_func_undriven.sdc: $(VIEWS)/smp_func.sdc
	grep -v '^set_driving_cell' $< > $@

$(VIEWS)/smp_ss.lib: $(BUILD)/6_final.odb $(VIEWS)/smp_func_undriven.sdc flow/corners.tcl flow/barred.tcl flow/views.tcl
	RESULTS=$(BUILD) CORNERS=slow $(ROUTER) flow/views.tcl > $(VIEWS)/views_slow.log 2>&1 \
	    || { tail -20 $(VIEWS)/views_slow.log; exit 1; }

$(VIEWS)/smp_ff.lib: $(BUILD)/6_final.odb $(VIEWS)/smp_func_undriven.sdc flow/corners.tcl flow/barred.tcl flow/views.tcl
	RESULTS=$(BUILD) CORNERS=fast $(ROUTER) flow/views.tcl > $(VIEWS)/views_fast.log 2>&1 \
	    || { tail -20 $(VIEWS)/views_fast.log; exit 1; }

# The abstract leaves the north-east keep-out open on M1 to M7.
$(VIEWS)/smp.lef: $(BUILD)/6_final.odb flow/abstract.tcl
	mkdir -p $(VIEWS)
	RESULTS=$(BUILD) $(ROUTER) flow/abstract.tcl > $(VIEWS)/abstract.log 2>&1 \
	    || { tail -20 $(VIEWS)/abstract.log; exit 1; }
	tail -1 $(VIEWS)/abstract.log

# Hand-off constraints with the port budgets resolved against clk: the
# slow corner's session records its arrivals, the fast one writes the file.
$(VIEWS)/smp_%_handoff.sdc: $(BUILD)/6_final.v $(BUILD)/6_final_slow.spef $(BUILD)/6_final_fast.spef \
                            constraints/smp_%.sdc flow/handoff_sdc.tcl flow/corner_views.tcl
	mkdir -p $(VIEWS)
	for corner in slow fast; do \
	    RESULTS=$(BUILD) MODE=$* CORNER=$$corner SDC=constraints/smp_$*.sdc \
	        $(VIEWER) flow/handoff_sdc.tcl > $(VIEWS)/handoff_$*_$$corner.log 2>&1 \
	        || { tail -20 $(VIEWS)/handoff_$*_$$corner.log; exit 1; }; \
	done

$(VIEWS)/smp.v: $(BUILD)/6_final.v
	cp $< $@

$(VIEWS)/smp_%.spef: $(BUILD)/6_final_%.spef
	cp $< $@

# The views' functional constraints name the grade's period, so that they
# stand without the environment.
VIEW_PERIOD := $(if $(PERIOD_PS),$(PERIOD_PS),666.6)

$(VIEWS)/smp_func.sdc: $(SDC_FUNC)
	mkdir -p $(VIEWS)
	sed 's/^set period \[expr .*\]$$/set period $(VIEW_PERIOD)/' $< > $@
	grep -q '^set period $(VIEW_PERIOD)$$' $@ || { echo "no period line in $<"; rm -f $@; exit 1; }

$(VIEWS)/%.sdc: constraints/%.sdc
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/smp.gds: $(BUILD)/6_final.gds
	mkdir -p $(VIEWS)
	cp $< $@

views: $(VIEWS)/smp.gds $(VIEWS)/smp_ss.lib $(VIEWS)/smp_ff.lib $(VIEWS)/smp.lef $(VIEWS)/smp.v \
       $(VIEWS)/smp_slow.spef $(VIEWS)/smp_fast.spef \
       $(VIEWS)/smp_func.sdc $(VIEWS)/smp_shift.sdc \
       $(VIEWS)/smp_func_handoff.sdc $(VIEWS)/smp_shift_handoff.sdc

# --------------------------------------------------------------
# Pictures
# --------------------------------------------------------------
$(BUILD)/%.png: $(BUILD)/%.def flow/image.tcl
	DEF=$< IMAGE=$@ $(VIEWER) flow/image.tcl > $(BUILD)/$*_image.log 2>&1

images: $(BUILD)/2_floorplan.png $(BUILD)/3_place.png $(BUILD)/6_final.png
include tools/equiv.mk
