# ==============================================================
# checks.mk  simulator commands of the project's own checks
# ==============================================================

# The check scripts call these rules with make -f tools/checks.mk.
# Every rule fails when the simulator exits nonzero or is missing.

POPPY        ?= poppy
SIM_FILES    ?=
SIM_TOP      ?=
SIM_SEED     ?= 1
SIM_ARGS     ?=
SIM_LOG      ?= simulation.log
SIM_ACTIVITY ?=
SIM_SCOPE    ?=
SIM_FROM_PS  ?= 0

SIM_OPTIONS = -nospecify --threads 3 --stop-after-errors 20

# ----------------------------------------------------------------
# Four-state run of a file list
# ----------------------------------------------------------------
.PHONY: simulate
simulate:
	@test -n "$(SIM_FILES)" -a -n "$(SIM_TOP)" || { echo "FAIL simulate: SIM_FILES and SIM_TOP must be set"; exit 2; }
	@command -v $(POPPY) >/dev/null || { echo "FAIL simulate: $(POPPY) not found"; exit 2; }
	$(POPPY) sim -f $(SIM_FILES) --top $(SIM_TOP) --seed $(SIM_SEED) $(SIM_OPTIONS) $(SIM_ARGS) \
	    > $(SIM_LOG) 2>&1

# ----------------------------------------------------------------
# Run with switching activity of one scope, written as SAIF
# ----------------------------------------------------------------
.PHONY: activity
activity:
	@test -n "$(SIM_FILES)" -a -n "$(SIM_TOP)" -a -n "$(SIM_ACTIVITY)" -a -n "$(SIM_SCOPE)" || \
	    { echo "FAIL activity: SIM_FILES, SIM_TOP, SIM_ACTIVITY and SIM_SCOPE must be set"; exit 2; }
	@command -v $(POPPY) >/dev/null || { echo "FAIL activity: $(POPPY) not found"; exit 2; }
	$(POPPY) sim -f $(SIM_FILES) --top $(SIM_TOP) --seed $(SIM_SEED) $(SIM_OPTIONS) $(SIM_ARGS) \
	    --activity $(SIM_ACTIVITY) --activity-scope $(SIM_SCOPE) --activity-from $(SIM_FROM_PS) \
	    > $(SIM_LOG) 2>&1
