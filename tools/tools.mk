# ==============================================================
# tools.mk  tool commands and the synthesis rule
# ==============================================================

THREADS   ?= 8

SYNTH     := gatesyn
ROUTER    := laypnr -exit -no_splash -threads $(THREADS)
VIEWER    := QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS)
STREAM    := klayout -zz
POPPY     ?= poppy
EQCHECK   ?= eqcheck

# The router's tree builder spends skew on data paths unless it is
# bounded. At 25 ps it balanced gated branches with delay buffers above
# the gates; at 40 ps its own estimate gives 18 to 25 ps of skew, and the
# port registers stay within the 33 ps that the clock checks allow them.
# Leaf clusters of up to 64 pins within 60 um take about a third of the
# tree's buffers away (runs/power_recovery.rst).
CTS_ARGS  ?= -max_skew 40 -sink_clustering_size 64 -sink_clustering_max_diameter 60

# Versions join the stage stamps, so a new tool redoes its stages.
SYNTH_VERSION  := $(shell $(SYNTH) --version 2>/dev/null)
ROUTER_VERSION := $(shell laypnr --version 2>/dev/null)
VIEWER_VERSION := $(shell openroad -version 2>/dev/null)

# --------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.v)

# Synthesis prices power with the ports' activity of the bench's workload
# run, which Poppy writes from the RTL. The run must end in BENCH PASS.
ACTIVITY := $(BUILD)/workload_ports.vcd

# A derivative's defines (RTL_DEFINES, NAME=VALUE words) reach both Poppy
# and gatesyn, and its bench reads its own cases (ACTIVITY_CASES).
RTL_DEFINES    ?=
ACTIVITY_CASES ?= tests/cases

$(ACTIVITY): $(RTL_FILES) tb/smp_tb.sv tb/smp_tb.f $(wildcard tb/models/*.v) $(ACTIVITY_CASES)/workload.in.hex \
             $(ACTIVITY_CASES)/workload.out.hex scripts/vcd_ports.py | $(BUILD)
	$(POPPY) sim -f tb/smp_tb.f --top smp_tb --seed 1 -nospecify --threads 2 $(addprefix +define+,$(RTL_DEFINES)) \
	    +test=workload $(if $(filter-out tests/cases,$(ACTIVITY_CASES)),+cases=$(ACTIVITY_CASES)) +period_ns=0.6666 \
	    -vcd $@.all > $(BUILD)/workload_ports.log 2>&1; \
	    test "$$(grep -v '^ *$$' $(BUILD)/workload_ports.log | tail -n 1)" = "BENCH PASS" \
	    || { rm -f $@.all; tail -5 $(BUILD)/workload_ports.log; exit 1; }
	python3 scripts/vcd_ports.py $@.all smp_tb.dut $@; status=$$?; rm -f $@.all; exit $$status

# A speed grade's period (PERIOD_PS) reaches gatesyn through the
# environment, as it reaches the router, and joins the stamp, as do a
# derivative's defines.
synth_SETTINGS = $(SYNTH_VERSION) threads=$(THREADS) $(GRADE_SETTINGS) $(if $(RTL_DEFINES),defines=$(RTL_DEFINES))
$(BUILD)/synth.sha: $(RTL_FILES) tools/synth.tcl $(SDC_FUNC) $(ACTIVITY)

$(BUILD)/1_synth.v: $(BUILD)/synth.sha
	THREADS=$(THREADS) ACTIVITY=$(ACTIVITY) $(if $(RTL_DEFINES),RTL_DEFINES='$(RTL_DEFINES)') \
	    $(SYNTH) tools/synth.tcl $@ $(SDC_FUNC) $(RTL_FILES) > $(BUILD)/1_synth.log 2>&1 \
	    || { tail -20 $(BUILD)/1_synth.log; exit 1; }
	grep -h "FLOW-040" $(BUILD)/1_synth.log

# --------------------------------------------------------------
# Route margin
# --------------------------------------------------------------
# The global route's first pass must clear every edge over the adjusted
# capacity in its normal rounds. The router names its extra rounds with
# GRT-0101 and each round's overflow with GRT-9038; a log without the
# latter cannot be judged.
ROUTE_LOG ?= $(BUILD)/5_1_grt.log

.PHONY: check-route-margin
check-route-margin:
	@test -f $(ROUTE_LOG) && grep -q "GRT-9038" $(ROUTE_LOG) \
	    || { echo "FAIL check-route-margin: no overflow lines in $(ROUTE_LOG)"; exit 1; }; \
	normal=$$(grep "GRT-9038" $(ROUTE_LOG) | sed -n 2p | sed 's/.*Overflow: //'); \
	if grep -q "GRT-0101" $(ROUTE_LOG); then \
	    echo "FAIL check-route-margin: $$(grep -c 'GRT-0102' $(ROUTE_LOG)) extra rounds after the normal rounds left $$normal"; exit 1; \
	fi; \
	echo "PASS check-route-margin: the normal rounds left $$normal"

# The 1.6 GHz grade asks that the normal rounds leave no more tracks over
# the adjusted capacity than release 1.2's 233.
ROUTE_MAX_TRACKS ?= 233

.PHONY: check-route-grade
check-route-grade:
	@test -f $(ROUTE_LOG) && grep -q "GRT-9038" $(ROUTE_LOG) \
	    || { echo "FAIL check-route-grade: no overflow lines in $(ROUTE_LOG)"; exit 1; }; \
	normal=$$(grep "GRT-9038" $(ROUTE_LOG) | sed -n 2p | sed 's/.*Overflow: //'); \
	tracks=$$(echo "$$normal" | sed -n 's/^\([0-9][0-9]*\) tracks on .*/\1/p'); \
	test -n "$$tracks" || { echo "FAIL check-route-grade: cannot read \"$$normal\""; exit 1; }; \
	extra=$$(grep -c 'GRT-0102' $(ROUTE_LOG)); \
	if [ $$tracks -gt $(ROUTE_MAX_TRACKS) ]; then \
	    echo "FAIL check-route-grade: the normal rounds left $$normal, over $(ROUTE_MAX_TRACKS) tracks"; exit 1; \
	fi; \
	echo "PASS check-route-grade: the normal rounds left $$normal ($(ROUTE_MAX_TRACKS) allowed), then $$extra extra rounds"
