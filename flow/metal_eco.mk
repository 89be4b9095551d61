# ==============================================================
# metal_eco.mk  metal-only change on the base's spare cells
# ==============================================================

# A change in the metal layers alone starts from the routed base and builds
# its gates from the spare cells, with no cell added, moved or removed.
# make metal-eco ECO_NAME=name ECO_PATCH=file writes build/NAME. No level
# of the project runs it, and release 2.0 holds no such change.
ECO_NAME  ?=
ECO_PATCH ?=
ECO_START := $(BUILD)/6_final.odb
ECO_BUILD  = build/$(ECO_NAME)

.PHONY: metal-eco metal-eco-picture

ifneq ($(ECO_NAME),)
$(ECO_BUILD)/eco.sha: $(ECO_START) $(SDC_FUNC) $(ECO_PATCH) flow/spare_eco.tcl flow/corners.tcl \
                      flow/barred.tcl flow/summary.tcl FORCE
	$(threads_guard)
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(strip $(ROUTER_VERSION) threads=$(THREADS))'; } > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.v &: $(ECO_BUILD)/eco.sha
	START=$(ECO_START) PATCH=$(ECO_PATCH) ECO_NAME=$(ECO_NAME) SDC=$(SDC_FUNC) RESULTS=$(ECO_BUILD) \
	    $(ROUTER) flow/spare_eco.tcl > $(ECO_BUILD)/6_eco.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/6_eco.log; exit 1; }
	grep "^eco:" $(ECO_BUILD)/6_eco.log
	cat $(ECO_BUILD)/6_final_summary.txt

# The picture needs the klayout module, which the flow's own Python may
# lack.
PYTHON_EXE ?= python3

$(ECO_BUILD)/6_final_eco.png: $(ECO_BUILD)/6_final.def scripts/eco_picture.py
	$(PYTHON_EXE) scripts/eco_picture.py --def $(ECO_BUILD)/6_final.def --used $(ECO_BUILD)/spares_used.txt \
	    --nets '$(ECO_NAME)_*' --out $@

metal-eco: $(ECO_BUILD)/6_final.def
metal-eco-picture: $(ECO_BUILD)/6_final_eco.png
else
metal-eco metal-eco-picture:
	@echo "FAIL $@: set ECO_NAME and ECO_PATCH"; exit 1
endif
