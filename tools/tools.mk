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
# bounded; the clock checks allow registers on port paths 30 ps.
CTS_ARGS  ?= -max_skew 25

# Versions join the stage stamps, so a new tool redoes its stages.
SYNTH_VERSION  := $(shell $(SYNTH) --version 2>/dev/null)
ROUTER_VERSION := $(shell laypnr --version 2>/dev/null)
VIEWER_VERSION := $(shell openroad -version 2>/dev/null)

# --------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.v)

synth_SETTINGS = $(SYNTH_VERSION) threads=$(THREADS)
$(BUILD)/synth.sha: $(RTL_FILES) tools/synth.tcl $(SDC_FUNC)

$(BUILD)/1_synth.v: $(BUILD)/synth.sha
	THREADS=$(THREADS) $(SYNTH) tools/synth.tcl $@ $(SDC_FUNC) $(RTL_FILES) > $(BUILD)/1_synth.log 2>&1 \
	    || { tail -20 $(BUILD)/1_synth.log; exit 1; }
	grep -h "FLOW-040" $(BUILD)/1_synth.log
