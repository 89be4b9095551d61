# ==============================================================
# Makefile  build, test and sign-off of the smp macro
# ==============================================================

DESIGN  := smp
BUILD   := build/$(DESIGN)
THREADS ?= 8
PYTHON  ?= python3

# The kit's platform folder of the installed flow
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

.PHONY: all test model-check check-cases check-cases-control bench bench-gating bench-quiet-control \
        bench-flag-low lint signoff signoff-early synth-checksum

all: test

include flow/flow.mk
include tools/sim.mk
include tools/mutants.mk
include tests/proofs/cone.mk

# --------------------------------------------------------------
# Reference model
# --------------------------------------------------------------
# The split under b in place of b' must make the enumeration report its
# conflicts, which shows that the check can see one at all. A crash there
# fails the target, because the report line is then missing.
model-check:
	mkdir -p build/model
	$(PYTHON) model/test_model.py
	$(PYTHON) model/bank_check.py
	$(PYTHON) model/log2_table.py --check
	$(PYTHON) model/gen_cases.py --check
	$(PYTHON) model/gen_case_rewrite.py --check
	$(PYTHON) model/gen_cases_overrange.py --check
	$(PYTHON) model/gen_cases.py --lanes 2 --check
	$(PYTHON) model/gen_case_rewrite.py --lanes 2 --check
	$(PYTHON) model/gen_cases_overrange.py --lanes 2 --check
	$(PYTHON) model/bank_check.py --bad-map split-b > build/model/bad_map.log 2>&1; \
	    test $$? -eq 1 && grep -q "bank_check: FAIL (map split-b)" build/model/bad_map.log

# --------------------------------------------------------------
# Cases against release 1.5
# --------------------------------------------------------------
# Each case may differ from release 1.5's only in the identity word's
# version, bit 44 of a result's first beat and the overrange records
# appended after its own reset or identity query. The cases of release
# 1.5 are taken from its commit unless CASES_BEFORE names a folder.
CASES_RELEASE   := 13272fe
CASES_EXTRACTED := build/cases_$(CASES_RELEASE)
CASES_BEFORE    ?= $(CASES_EXTRACTED)
CASES_CONTROL   := build/cases_control

$(CASES_EXTRACTED)/extracted:
	rm -rf $(@D)
	mkdir -p $(@D)
	git archive $(CASES_RELEASE) tests/cases | tar -x -C $(@D) --strip-components=2
	touch $@

check-cases: $(if $(filter $(CASES_EXTRACTED),$(CASES_BEFORE)),$(CASES_EXTRACTED)/extracted)
	$(PYTHON) scripts/compare_cases.py --before $(CASES_BEFORE) --after tests/cases
	$(PYTHON) scripts/compare_cases.py --before $(CASES_BEFORE)/lanes2 --after tests/cases/lanes2

# A copy of the cases with one digit of the first output line of sizes
# changed must fail the comparison on that line.
check-cases-control: $(CASES_EXTRACTED)/extracted
	@rm -rf $(CASES_CONTROL); mkdir -p $(CASES_CONTROL); cp tests/cases/*.* $(CASES_CONTROL)/; \
	awk 'NR == 1 { digit = substr($$0, 20, 1); $$0 = substr($$0, 1, 19) (digit == "0" ? "1" : "0") } 1' \
	    tests/cases/sizes.out.hex > $(CASES_CONTROL)/sizes.out.hex; \
	$(PYTHON) scripts/compare_cases.py --before $(CASES_EXTRACTED) --after $(CASES_CONTROL) \
	    > $(CASES_CONTROL)/compare.log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^  line 1: " $(CASES_CONTROL)/compare.log \
	    && [ "$$(grep -c '^  line ' $(CASES_CONTROL)/compare.log)" -eq 1 ] \
	    && tail -n 1 $(CASES_CONTROL)/compare.log | grep -q "^compare_cases: FAIL"; then \
	    echo "PASS check-cases-control: compare_cases.py exited 1 on $$(grep '^  line 1: ' $(CASES_CONTROL)/compare.log)"; \
	else \
	    echo "FAIL check-cases-control: compare_cases.py exited $$status without the fault on line 1 alone"; exit 1; \
	fi

# --------------------------------------------------------------
# Testbench in Verilator
# --------------------------------------------------------------
# make bench runs the sign-off's twelve runs of design.json and the runs
# below, which take the overrange cases alone. The sign-off's bench takes
# at most twelve runs, so the overrange records that it sees are appended
# to six of its cases.
BENCH_EXTRA_RUNS := \
    +test=overrange_code_7fff \
    +test=overrange_code_8000 \
    +test=overrange_sizes \
    +test=overrange_clear \
    +test=overrange_rejected \
    +test=overrange_reset \
    +test=overrange_near \
    +test=overrange_long \
    +test=overrange_all \
    +test=overrange_sizes,+stall,+seed=4 \
    +test=overrange_reset,+verilator+rand+reset+2 \
    +test=overrange_all,+stall,+seed=4

BENCH_DIR   := build/tb/verilator
BENCH_RUNS  := $(shell $(PYTHON) -c 'import json; print("\n".join(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))') \
               $(BENCH_EXTRA_RUNS)
BENCH_FILES := $(shell $(PYTHON) -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
PERIOD_NS   := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

$(BENCH_DIR)/smp_tb: $(BENCH_FILES) tb/models/fakeram_256x64.v tb/models/ICGx2_ASAP7_75t_L.v
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) \
	    --top-module smp_tb -Mdir $(BENCH_DIR) -o smp_tb \
	    tb/models/fakeram_256x64.v tb/models/ICGx2_ASAP7_75t_L.v $(BENCH_FILES) \
	    > $(BENCH_DIR)/build.log 2>&1 || { tail -30 $(BENCH_DIR)/build.log; exit 1; }

# Every run passes only when its last line is BENCH PASS. Lines that the
# simulator itself adds after $finish begin with a dash and are skipped.
# The plusargs of every failed run go to failed.txt.
bench: $(BENCH_DIR)/smp_tb
	@rm -f $(BENCH_DIR)/failed.txt; fail=0; for run in $(BENCH_RUNS); do \
	    args=$$(echo $$run | tr ',' ' '); \
	    log=$(BENCH_DIR)/$$(echo $$run | tr ',=+' '_-_').log; \
	    start=$$(date +%s%N); \
	    $(BENCH_DIR)/smp_tb $$args +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	    end=$$(date +%s%N); \
	    last=$$(grep -v -e '^ *$$' -e '^- ' $$log | tail -n 1); \
	    printf '%-44s %-12s %6d ms\n' "$$args" "$$last" $$(( (end - start) / 1000000 )); \
	    grep -h '^FIGURE' $$log || true; \
	    test "$$last" = "BENCH PASS" || { fail=1; echo "$$args" >> $(BENCH_DIR)/failed.txt; }; \
	done; exit $$fail

# The clock-gating check is bound into the SRAM and clock-gate cells and the
# quiet-start check into the metrics unit. The sign-off's bench rules refuse
# any bind, so both run in a build of their own.
GATING_DIR    := build/tb/gating
GATING_CHECKS := tb/smp_gating_check.sv tb/smp_metrics_quiet_check.sv

bench-gating:
	@$(MAKE) --no-print-directory bench BENCH_DIR=$(GATING_DIR) \
	    BENCH_FILES="$(BENCH_FILES) $(GATING_CHECKS)"

# Each run drives the metrics unit alone. A power 3 or 15 cycles after the
# start or before any start must stop the run on the check's error (exit 1).
# A power 16 cycles after the start must pass, also after a power in the
# first reset cycle, and then the check's progress line ends the log. A
# check that sees the result but no power must end the log with its error.
# A crash or a failed build fails the target, because the exit code or the
# line is then missing.
QUIET_CONTROL_DIR   := build/tb/quiet_control
QUIET_CONTROL_FILES := tb/models/ICGx2_ASAP7_75t_L.v rtl/smp_clock_gate.v rtl/smp_log2_table.v rtl/smp_metrics.v \
                       tb/smp_metrics_quiet_check.sv tb/smp_metrics_quiet_control.sv

$(QUIET_CONTROL_DIR)/control: $(QUIET_CONTROL_FILES)
	mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) \
	    --top-module smp_metrics_quiet_control -Mdir $(@D) -o control $(QUIET_CONTROL_FILES) \
	    > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

# expect(name, exit code, plusargs, pattern, where): the pattern is looked
# for in the whole log, or with where=last in its last line other than the
# simulator's own lines that begin with a dash, as make bench reads it.
bench-quiet-control: $(QUIET_CONTROL_DIR)/control
	@fail=0; \
	expect() { \
	    log=$(QUIET_CONTROL_DIR)/$$1.log; \
	    $(QUIET_CONTROL_DIR)/control $$3 > $$log 2>&1; status=$$?; \
	    if [ "$$5" = last ]; then text=$$(grep -v -e '^ *$$' -e '^- ' $$log | tail -n 1); else text=$$(cat $$log); fi; \
	    if [ $$status -eq $$2 ] && echo "$$text" | grep -q -e "$$4"; then \
	        printf '%-12s exit %d  %s\n' "$$1" $$status "$$(echo "$$text" | grep -m 1 -o -e "$$4.*")"; \
	    else \
	        echo "FAIL bench-quiet-control: $$1 exited $$status, or no line matches \"$$4\""; fail=1; \
	    fi; }; \
	expect early-3     1 +distance=3   "smp_metrics_quiet_control.dut.u_quiet: pw_valid at .* 3 cycles after the latest start"; \
	expect early-15    1 +distance=15  "smp_metrics_quiet_control.dut.u_quiet: pw_valid at .* 15 cycles after the latest start"; \
	expect unstarted   1 +unstarted    "smp_metrics_quiet_control.dut.u_quiet: pw_valid at .* no start since the last reset"; \
	expect quiet-16    0 +distance=16  "^QUIET smp_metrics_quiet_control.dut.u_quiet: result 1, 1 powers checked, nearest start 16 cycles, 0 powers in reset" last; \
	expect reset-power 0 +reset_power  "^QUIET smp_metrics_quiet_control.dut.u_quiet: result 1, 1 powers checked, nearest start 16 cycles, 1 powers in reset" last; \
	expect blind       0 +blind        "%Error: .*smp_metrics_quiet_control.u_blind: 1 results and no power checked" last; \
	exit $$fail

# --------------------------------------------------------------
# Testbench at two lanes
# --------------------------------------------------------------
# The two-lane derivative builds the same RTL and bench with the defines of
# its design file, and runs the plusargs of that file and the overrange
# runs of make bench, every run on the cases of tests/cases/lanes2.
BENCH_LANES2_DESIGN  := design_lanes2.json
BENCH_COMMA          := ,
BENCH_LANES2_DIR     := build/tb/lanes2
GATING_LANES2_DIR    := build/tb/gating_lanes2
BENCH_LANES2_RUNS    := $(shell $(PYTHON) -c 'import json; print("\n".join(a.replace(" ", ",") for a in json.load(open("$(BENCH_LANES2_DESIGN)"))["bench"]["plusargs"]))') \
                        $(addsuffix $(BENCH_COMMA)+cases=tests/cases/lanes2,$(BENCH_EXTRA_RUNS))
BENCH_LANES2_FILES   := $(shell $(PYTHON) -c 'import json; d = json.load(open("$(BENCH_LANES2_DESIGN)")); print(" ".join(d["files"] + d["bench"]["files"]))')
BENCH_LANES2_DEFINES := $(shell $(PYTHON) -c 'import json; print(" ".join("-D%s=%s" % item for item in json.load(open("$(BENCH_LANES2_DESIGN)"))["defines"].items()))')
BENCH_MODELS         := tb/models/fakeram_256x64.v tb/models/ICGx2_ASAP7_75t_L.v

.PHONY: bench-lanes2 bench-gating-lanes2 bench-gating-miscount

# bench_build(folder, files, defines)
define bench_build
	mkdir -p $(1)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) $(3) \
	    --top-module smp_tb -Mdir $(1) -o smp_tb $(BENCH_MODELS) $(2) \
	    > $(1)/build.log 2>&1 || { tail -30 $(1)/build.log; exit 1; }
endef

# bench_runs(folder, runs): the loop of make bench. The slashes of
# +cases= become underscores in the log names.
define bench_runs
	@rm -f $(1)/failed.txt; fail=0; for run in $(2); do \
	    args=$$(echo $$run | tr ',' ' '); \
	    log=$(1)/$$(echo $$run | tr ',=+/' '_-__').log; \
	    start=$$(date +%s%N); \
	    $(1)/smp_tb $$args +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	    end=$$(date +%s%N); \
	    last=$$(grep -v -e '^ *$$' -e '^- ' $$log | tail -n 1); \
	    printf '%-64s %-12s %6d ms\n' "$$args" "$$last" $$(( (end - start) / 1000000 )); \
	    grep -h '^FIGURE' $$log || true; \
	    test "$$last" = "BENCH PASS" || { fail=1; echo "$$args" >> $(1)/failed.txt; }; \
	done; exit $$fail
endef

$(BENCH_LANES2_DIR)/smp_tb: $(BENCH_LANES2_FILES) $(BENCH_MODELS)
	$(call bench_build,$(@D),$(BENCH_LANES2_FILES),$(BENCH_LANES2_DEFINES))

$(GATING_LANES2_DIR)/smp_tb: $(BENCH_LANES2_FILES) $(GATING_CHECKS) $(BENCH_MODELS)
	$(call bench_build,$(@D),$(BENCH_LANES2_FILES) $(GATING_CHECKS),$(BENCH_LANES2_DEFINES))

bench-lanes2: $(BENCH_LANES2_DIR)/smp_tb
	$(call bench_runs,$(BENCH_LANES2_DIR),$(BENCH_LANES2_RUNS))

bench-gating-lanes2: $(GATING_LANES2_DIR)/smp_tb
	$(call bench_runs,$(GATING_LANES2_DIR),$(BENCH_LANES2_RUNS))

# The gating check built with the SRAM and unit counts of the other lane
# count must stop the run with both count errors and BENCH FAIL, on the
# four-lane and on the two-lane design. A crash or a failed build fails the
# target, because the lines are then missing.
MISCOUNT_DIR := build/tb/gating_miscount

$(MISCOUNT_DIR)/lanes4/smp_tb: $(BENCH_FILES) $(GATING_CHECKS) $(BENCH_MODELS)
	$(call bench_build,$(@D),$(BENCH_FILES) $(GATING_CHECKS),-DSMP_GATING_SRAMS=18 -DSMP_GATING_UNITS=4)

$(MISCOUNT_DIR)/lanes2/smp_tb: $(BENCH_LANES2_FILES) $(GATING_CHECKS) $(BENCH_MODELS)
	$(call bench_build,$(@D),$(BENCH_LANES2_FILES) $(GATING_CHECKS),$(BENCH_LANES2_DEFINES) -DSMP_GATING_SRAMS=20 -DSMP_GATING_UNITS=6)

# expect(lanes, plusargs, SRAM error, unit error)
bench-gating-miscount: $(MISCOUNT_DIR)/lanes4/smp_tb $(MISCOUNT_DIR)/lanes2/smp_tb
	@fail=0; \
	expect() { \
	    log=$(MISCOUNT_DIR)/$$1.log; \
	    $(MISCOUNT_DIR)/$$1/smp_tb $$2 +period_ns=$(PERIOD_NS) > $$log 2>&1; status=$$?; \
	    last=$$(grep -v -e '^ *$$' -e '^- ' $$log | tail -n 1); \
	    if [ $$status -eq 0 ] && [ "$$last" = "BENCH FAIL" ] \
	        && grep -q "^GATING ERROR cycle [0-9]*: $$3" $$log && grep -q "^GATING ERROR cycle [0-9]*: $$4" $$log; then \
	        printf '%-7s %s, %s\n' "$$1" "$$(grep -m 1 '^GATING error count' $$log)" "$$last"; \
	        grep -h -e "^GATING ERROR cycle [0-9]*: $$3" -e "^GATING ERROR cycle [0-9]*: $$4" $$log | sed 's/^/        /'; \
	    else \
	        echo "FAIL bench-gating-miscount: $$1 exited $$status with \"$$last\", or a count error is missing"; fail=1; \
	    fi; }; \
	expect lanes4 "+test=idle" \
	    "20 SRAM clock pins found, 18 expected" \
	    "1 instances of u_engine.lanes\[2\].u_lane.u_stage1_gate.u_icg found, 0 expected"; \
	expect lanes2 "+test=idle +cases=tests/cases/lanes2" \
	    "18 SRAM clock pins found, 20 expected" \
	    "0 instances of u_engine.lanes\[2\].u_lane.u_stage1_gate.u_icg found, 1 expected"; \
	exit $$fail

# --------------------------------------------------------------
# Control with the flag held low
# --------------------------------------------------------------
# With bit 44 of the record head tied low, each overrange case and each
# case with appended overrange records must fail: its log must hold a
# BENCH MISMATCH, end with BENCH FAIL and show no mismatch outside bit 44.
# A case that passes, a crash or a failed build fails the target, because
# the mismatch or the last line is then missing.
FLAG_LOW_DIR   := build/tb/flag_low
FLAG_LOW_PATCH := tests/controls/flag_low.patch
FLAG_LOW_CASES  = $$($(PYTHON) model/gen_cases_overrange.py --list) sizes commands backpressure resets extremes \
                  twiddle_rewrite

$(FLAG_LOW_DIR)/smp_tb: $(BENCH_FILES) $(FLAG_LOW_PATCH) $(BENCH_MODELS)
	rm -rf $(@D)
	mkdir -p $(@D)/rtl
	cp $(RTL_FILES) $(@D)/rtl/
	patch -p1 --forward --batch --quiet -d $(@D) < $(FLAG_LOW_PATCH)
	$(call bench_build,$(@D),$(patsubst rtl/%,$(@D)/rtl/%,$(BENCH_FILES)),)

bench-flag-low: $(FLAG_LOW_DIR)/smp_tb
	@fail=0; for name in $(FLAG_LOW_CASES); do \
	    log=$(FLAG_LOW_DIR)/$$name.log; \
	    $(FLAG_LOW_DIR)/smp_tb +test=$$name +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	    $(PYTHON) tests/controls/check_control.py $$log || fail=1; \
	done; exit $$fail

# Four and two lanes elaborate, and any other count must stop at the
# engine's missing module, which shows that the guard can fail.
.PHONY: check-lanes
check-lanes:
	@mkdir -p build/check_lanes; fail=0; for lanes in 4 2 3 1 8; do \
	    verilator --lint-only -Wno-fatal -Wno-lint -Wno-style -DSMP_LANES=$$lanes --top-module $(DESIGN) \
	        $(BENCH_MODELS) $(RTL_FILES) > build/check_lanes/$$lanes.log 2>&1; status=$$?; \
	    refused=$$(grep -c "smp_engine_supports_only_two_or_four_lanes" build/check_lanes/$$lanes.log); \
	    case $$lanes in 4|2) want=0 ;; *) want=1 ;; esac; \
	    if [ $$want -eq 0 ] && [ $$status -eq 0 ] && [ $$refused -eq 0 ]; then echo "lanes $$lanes: elaborates"; \
	    elif [ $$want -eq 1 ] && [ $$status -ne 0 ] && [ $$refused -gt 0 ]; then echo "lanes $$lanes: refused"; \
	    else echo "FAIL check-lanes: lanes $$lanes exited $$status"; fail=1; fi; \
	done; exit $$fail

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module $(DESIGN) \
	    tb/models/fakeram_256x64.v tb/models/ICGx2_ASAP7_75t_L.v \
	    $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# --------------------------------------------------------------
# Tests run at every landing
# --------------------------------------------------------------
test: model-check check-lanes bench bench-quiet-control bench-gating bench-flag-low

# --------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------
signoff-early: $(BUILD)/3_place.def
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/3_place.def

# Every whole sign-off writes its figures to runs/signoff.csv.
SIGNOFF_RECORD ?= --record

# The whole sign-off: every stage from a clean checkout to GDS and the views,
# release 1.5's floorplans for the frozen checks, the comparison of the
# cases with release 1.5's, the sign-off command, then the project's own
# checks, for the base, the 1.6 GHz grade and the two-lane derivative.
# Every part runs even when one before it fails, and any failure fails the
# target.
signoff: flow views release-1.5-floorplans
	status=0; \
	$(MAKE) check-cases check-cases-control || status=1; \
	signoff run signoff/$(DESIGN).toml -j $(THREADS) $(SIGNOFF_RECORD) || status=1; \
	$(MAKE) checks || status=1; \
	$(MAKE) grade-signoff || status=1; \
	$(MAKE) lanes2-signoff || status=1; \
	exit $$status

# --------------------------------------------------------------
# The project's own checks
# --------------------------------------------------------------
# The commands and the list are flow/own_checks.mk's. Each check-* target
# runs one of them on the release's layout.
include flow/own_checks.mk
include flow/port_buffers.mk

SIGNOFF_DIR ?= build/signoff/$(DESIGN)

SMP_NAME        := smp
SMP_BUILD       := build/smp
SMP_CHECKS      := build/checks
SMP_DESIGN      := design.json
SMP_LANES       := 4
SMP_CASES       :=
SMP_SRAMS       := 20
SMP_PERIOD_PS   :=
SMP_SIGNOFF_DIR := $(SIGNOFF_DIR)
SMP_POWER       := scripts/power_check --instances 'hold*'
SMP_EQUIV_MAKE  := $(MAKE) --no-print-directory
SMP_ROUTE_CHECK := check-route-margin

# route-margin: missed, on the pending list (make check-route-margin)
SMP_LEFT_OUT    := route-margin

.PHONY: check-floorplan checks check-layout check-cells check-port-buffers check-scan check-reset check-power \
        check-clock-slew check-lef check-views check-views-no-derate check-sram-lead check-lane-latency \
        check-power-targets check-synth-netlist

checks: flow views
	$(call own_checks,SMP)

check-floorplan: $(BUILD)/3_place.def
	$(call own_check_floorplan-place,SMP) --pins $(PIN_LIST)

check-layout: $(BUILD)/6_final.gds
	$(call own_check_floorplan-route,SMP)

check-cells: $(BUILD)/6_final.gds
	$(call own_check_cells,SMP)

check-port-buffers: $(BUILD)/6_final.gds
	$(call own_check_port-buffers,SMP)

check-scan: $(BUILD)/6_final.gds
	$(call own_check_scan,SMP)

check-reset: $(BUILD)/6_final.gds
	$(call own_check_reset-rtl,SMP)
	$(call own_check_reset-netlist,SMP)

check-power: $(BUILD)/6_final.gds
	$(call own_check_power,SMP)

check-clock-slew: $(BUILD)/6_final.gds
	$(call own_check_clock-slew,SMP)

check-sram-lead: $(BUILD)/6_final.gds
	$(call own_check_sram-lead,SMP)

# Lane latency of every pass of the bench runs on the RTL, limit 10 cycles
check-lane-latency:
	$(call own_check_lane-latency,SMP)

check-lef: $(BUILD)/views/smp.lef $(BUILD)/6_final.def
	$(call own_check_lef,SMP)

check-views: views
	@mkdir -p $(SMP_CHECKS)
	$(call own_check_views,SMP)

check-views-no-derate: views
	@mkdir -p $(SMP_CHECKS)
	$(call own_check_views-no-derate,SMP)

# make checks at another thread count than the pinned one must stop at
# the first stage stamp, before any stage runs, and leave every stamp of
# the built release as it was.
.PHONY: threads-guard-control
threads-guard-control:
	@mkdir -p $(SMP_CHECKS)
	@ls $(BUILD)/*.sha > /dev/null || { echo "FAIL threads-guard-control: no stage stamps in $(BUILD)"; exit 1; }; \
	before=$$(cat $(BUILD)/*.sha | sha256sum); \
	$(MAKE) --no-print-directory checks THREADS=4 > $(SMP_CHECKS)/threads_guard.log 2>&1; status=$$?; \
	after=$$(cat $(BUILD)/*.sha | sha256sum); \
	if [ $$status -ne 0 ] && grep -q "^FAIL: THREADS=4; stage stamps" $(SMP_CHECKS)/threads_guard.log \
	    && [ "$$before" = "$$after" ]; then \
	    echo "PASS threads-guard-control: make checks THREADS=4 exited $$status, stamps unchanged"; \
	    grep -m 1 "^FAIL: THREADS=4" $(SMP_CHECKS)/threads_guard.log; \
	else \
	    echo "FAIL threads-guard-control: make checks THREADS=4 exited $$status without the guard's line, or a stamp changed"; \
	    exit 1; \
	fi

# The release 1.1 power targets, judged on make check-power's summary. A
# target that stays missed is on the pending list, so this runs apart from
# make checks.
check-power-targets: check-power
	scripts/power_targets --summary build/checks/power/power.txt

# The four-lane netlist must stay the release's, byte for byte, so that a
# change of the lane-count define shows. make synth-checksum writes the sum
# from a synthesis at THREADS=8.
SYNTH_CHECKSUM ?= flow/smp_synth.sha256

synth-checksum: $(BUILD)/1_synth.v
	sha256sum $(BUILD)/1_synth.v > $(SYNTH_CHECKSUM)

check-synth-netlist: $(BUILD)/1_synth.v
	@sha256sum --check --strict --quiet $(SYNTH_CHECKSUM) \
	    && echo "PASS check-synth-netlist: $(BUILD)/1_synth.v matches $(SYNTH_CHECKSUM)" \
	    || { echo "FAIL check-synth-netlist: $(BUILD)/1_synth.v differs from $(SYNTH_CHECKSUM)"; exit 1; }

include flow/metal_eco.mk
include flow/smp_1g6.mk
include flow/smp_lanes2.mk
include flow/release_1_5.mk
