# ============================================================================
# sim.mk
# Testbench runs in the Poppy four-state simulator
# ============================================================================

POPPY           ?= poppy
SIM_FILES       ?= tb/smp_tb.f
SIM_TOP         ?= smp_tb
SIM_PERIOD_NS   ?= 0.6666
SIM_SEED        ?= 1
SIM_PLUSARGS    ?=
SIM_DIR         ?= build/tb/poppy

SIM_RUNS        := workload quarter idle sizes commands backpressure \
                   resets resets_random extremes commands_stall resets_stall

# ----------------------------------------------------------------------------
# Plusargs and options of each run
# ----------------------------------------------------------------------------

sim_args_backpressure     := +test=backpressure +seed=1
sim_args_resets_random    := +test=resets
sim_args_commands_stall   := +test=commands +stall +seed=2
sim_args_resets_stall     := +test=resets +stall +seed=3
sim_options_resets_random := --two-state=random:3 --two-state-module smp

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# A run passes only when the bench's last line is BENCH PASS, because the
# simulator exits with 0 after a BENCH FAIL.
sim-%:
	@mkdir -p $(SIM_DIR)
	@start=$$(date +%s%N); \
	$(POPPY) sim -f $(SIM_FILES) --top $(SIM_TOP) --seed $(SIM_SEED) $(sim_options_$*) \
	  $(or $(sim_args_$*),+test=$*) $(SIM_PLUSARGS) +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/$*.log 2>&1; \
	end=$$(date +%s%N); \
	last=$$(grep -v '^ *$$' $(SIM_DIR)/$*.log | tail -n 1); \
	printf '%-16s %-12s %6d ms\n' $* "$$last" $$(( (end - start) / 1000000 )); \
	test "$$last" = "BENCH PASS"

sim: $(addprefix sim-,$(SIM_RUNS))

sim-clean:
	rm -rf $(SIM_DIR)

.PHONY: sim sim-clean
