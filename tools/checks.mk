# ==============================================================
# checks.mk  simulator commands of the project's own checks
# ==============================================================

# The check scripts call these rules with make -f tools/checks.mk.
# Every rule fails when the simulator exits nonzero or is missing.

POPPY      ?= poppy
SIM_FILES  ?=
SIM_TOP    ?=
SIM_SEED   ?= 1
SIM_LOG    ?= simulation.log
SIM_VCD    ?=
SIM_SCOPE  ?=
SIM_FROM   ?=

SIM_OPTIONS = -nospecify --threads 3 --stop-after-errors 20

# ----------------------------------------------------------------
# Four-state run of a file list
# ----------------------------------------------------------------
.PHONY: simulate
simulate:
	@test -n "$(SIM_FILES)" -a -n "$(SIM_TOP)" || { echo "FAIL simulate: SIM_FILES and SIM_TOP must be set"; exit 2; }
	@command -v $(POPPY) >/dev/null || { echo "FAIL simulate: $(POPPY) not found"; exit 2; }
	$(POPPY) sim -f $(SIM_FILES) --top $(SIM_TOP) --seed $(SIM_SEED) $(SIM_OPTIONS) \
	    $(if $(SIM_VCD),-vcd $(SIM_VCD)) \
	    > $(SIM_LOG) 2>&1

# ----------------------------------------------------------------
# Switching activity of one scope, for power
# ----------------------------------------------------------------
.PHONY: activity
activity:
	@test -n "$(SIM_FILES)" -a -n "$(SIM_TOP)" -a -n "$(SIM_VCD)" -a -n "$(SIM_SCOPE)" || \
	    { echo "FAIL activity: SIM_FILES, SIM_TOP, SIM_VCD and SIM_SCOPE must be set"; exit 2; }
	@command -v $(POPPY) >/dev/null || { echo "FAIL activity: $(POPPY) not found"; exit 2; }
	$(POPPY) sim -f $(SIM_FILES) --top $(SIM_TOP) --seed $(SIM_SEED) $(SIM_OPTIONS) \
	    --activity $(SIM_VCD) --activity-scope $(SIM_SCOPE) $(if $(SIM_FROM),--activity-from $(SIM_FROM)) \
	    > $(SIM_LOG) 2>&1
