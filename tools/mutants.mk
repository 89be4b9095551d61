# ==============================================================
# mutants.mk  decisions on the surviving mutants
# ==============================================================

.PHONY: mutants-equiv mutants-control mutants-equiv-lanes2

# Survivors of the sign-off's mutant draw, by the numbers of release 1.2's
# draw, which name the patches. Release 2.1's draw numbers the same changes
# 4, 12, 31, 95, 103 and 111, and the derivative's 1, 12, 28, 95, 103 and
# 105. Mutant 5 and the derivative's mutant 1 are decided by make
# mutants-cone (tests/proofs/cone.mk).
MUTANTS          ?= 12 29 95 103 110
MUTANT_PATCHES   ?= tb/mutants
MUTANT_DIR       ?= $(dir $(BUILD))mutants
MUTANT_THREADS   ?= 4

# Method of each survivor: twiddle, lane or metrics (unit proof), bench
# (the testbench with its checkers), top (the equivalence checker on the
# macro)
MUTANT_METHOD_5   ?= lane
MUTANT_METHOD_12  ?= bench
MUTANT_METHOD_29  ?= twiddle
MUTANT_METHOD_95  ?= bench
MUTANT_METHOD_103 ?= metrics
MUTANT_METHOD_110 ?= twiddle

# --------------------------------------------------------------
# Mutant RTL
# --------------------------------------------------------------
.PRECIOUS: $(MUTANT_DIR)/%/src/files.txt

$(MUTANT_DIR)/%/src/files.txt: $(MUTANT_PATCHES)/%.patch scripts/mutant_rtl.py $(RTL_FILES)
	python3 scripts/mutant_rtl.py $< $(@D)

# --------------------------------------------------------------
# Unit proofs
# --------------------------------------------------------------
# One instance of the unit with MUTATED set is compared with the original
# in SymbiYosys, both from a common power-up state and a reset of at least
# two cycles, with scan_en at 0. The twiddle unit's SRAM is cut out and
# replaced by read data that changes only in read cycles. The twiddle
# proofs run abc pdr, the metrics proofs k-induction in z3.
MUTANT_UNIT_BUDGET_S ?= 1800

MUTANT_UNIT_FILES_twiddle = rtl/smp_clock_gate.v tb/models/ICGx2_ASAP7_75t_L.v rtl/smp_twiddle.v \
                            tests/proofs/sram_cut.v tests/proofs/proof_reset.v tests/proofs/twiddle_miter.v
MUTANT_UNIT_FILES_metrics = rtl/smp_clock_gate.v tb/models/ICGx2_ASAP7_75t_L.v rtl/smp_log2_table.v \
                            rtl/smp_metrics.v tests/proofs/proof_reset.v tests/proofs/metrics_miter.v
MUTANT_UNIT_FILES_sequencer = rtl/smp_clock_gate.v tb/models/ICGx2_ASAP7_75t_L.v rtl/smp_sequencer.v \
                              tests/proofs/proof_reset.v tests/proofs/sequencer_miter.v
MUTANT_STATE_BITS_twiddle = 1024
MUTANT_STATE_BITS_metrics = 4096
MUTANT_STATE_BITS_sequencer = 2048

# Mutant 5 at lane scope: the twiddle unit and lane 0 on each side. Task
# twiddle runs abc pdr and task lane k-induction in z3. The lemmas take
# apart the kept rows, every name of w and the twiddle's meta registers,
# and the kept rows must come first, where lane_miter.v reads them.
MUTANT_UNIT_FILES_lane = rtl/smp_clock_gate.v tb/models/ICGx2_ASAP7_75t_L.v rtl/smp_twiddle.v rtl/smp_lane.v \
                         tests/proofs/sram_cut.v tests/proofs/proof_reset.v tests/proofs/lane_miter.v
MUTANT_STATE_BITS_lane = 2048
MUTANT_MODULE_5 ?= smp_twiddle_m5
MUTANT_LANE_APART = u_lane.product[0].kept_a u_lane.product[0].kept_b u_lane.product[0].kept_c u_lane.product[0].kept_d \
                    u_lane.product[1].kept_a u_lane.product[1].kept_b u_lane.product[1].kept_c u_lane.product[1].kept_d \
                    w_re w_im u_lane.w_re u_lane.w_im side.u_twiddle.w_re side.u_twiddle.w_im \
                    u_lane.product[0].first_digits u_lane.product[0].second_digits \
                    u_lane.product[1].first_digits u_lane.product[1].second_digits \
                    u_lane.product[0].last_first u_lane.product[1].last_first u_lane.product[1].last_second \
                    side.u_twiddle.address_meta side.u_twiddle.read_meta side.u_twiddle.entry_meta \
                    side.u_twiddle.entry_quadrant side.u_twiddle.entry_one side.u_twiddle.entry_half \
                    side.u_twiddle.entry_mirror side.u_twiddle.entry_odd
MUTANT_EMPTY :=
MUTANT_COMMA := ,
MUTANT_APART_5  ?= $(subst $(MUTANT_EMPTY) $(MUTANT_EMPTY),$(MUTANT_COMMA),$(strip $(MUTANT_LANE_APART)))

# Miter parameters of one mutant, NAME=VALUE, and registers that its
# lemmas take apart. Mutant 103 differs at the unit while no record has
# started since reset, which the top never shows: there a record's first
# power follows its start by the load of 256 beats or more, and the next
# start waits for the result.
MUTANT_PARAMS_103 ?= QUIET_CYCLES=16 HARMONIC_LEMMAS=1
MUTANT_APART_103  ?= harmonic_bins,harmonic_sum,harmonic_step=harmonic_state

MUTANT_UNIT_INPUTS = scripts/mutant_rtl.py tests/proofs/pair_state.py $(wildcard tests/proofs/*.ys tests/proofs/*.sby tests/proofs/*.v)

# unit_proof(extra miter parameters, set)
# The set is empty for the four-lane mutants and _LANES2 for the two-lane
# derivative's, which take their folder, methods, settings and defines from
# the MUTANT_LANES2_ variables. SymbiYosys exits 0 on PASS and 2 on FAIL.
# Any other exit, a time-out included, or a missing DONE line is no answer.
define unit_proof
	@unit=$(MUTANT$(2)_METHOD_$*); module=$(or $(MUTANT$(2)_MODULE_$*),smp_$(MUTANT$(2)_METHOD_$*)_m$*); \
	rm -rf $(@D) && mkdir -p $(@D)/in && \
	cp $(MUTANT_UNIT_FILES_$(MUTANT$(2)_METHOD_$*)) $(MUTANT$(2)_DIR)/$*/src/rtl/$$module.v tests/proofs/$$unit.ys $(@D)/in/ && \
	cp tests/proofs/$$unit.sby $(@D)/ && \
	{ echo "read_verilog -sv -formal$(foreach name,$(MUTANT$(2)_DEFINES), -D $(name)) -D MUTANT=$$module $(addprefix in/,$(notdir $(MUTANT_UNIT_FILES_$(MUTANT$(2)_METHOD_$*)))) in/$$module.v"; \
	  for param in $(MUTANT$(2)_PARAMS_$*) $(1); do echo "chparam -set $${param%%=*} $${param#*=} $${unit}_miter"; done; \
	} > $(@D)/in/read.ys && \
	printf 'script in/read.ys\nscript in/%s.ys\n' $$unit > $(@D)/prep.ys && \
	cd $(@D) && python3 $(CURDIR)/tests/proofs/pair_state.py prep.ys in/state.ys --top $${unit}_miter \
	    --bits $(MUTANT_STATE_BITS_$(MUTANT$(2)_METHOD_$*)) $(if $(MUTANT$(2)_APART_$*),--apart $(MUTANT$(2)_APART_$*)) \
	    > pair.log 2>&1 || { cat pair.log; exit 1; }; \
	start=$$(date +%s); \
	timeout --kill-after=30 $(MUTANT_UNIT_BUDGET_S) sby -f $$unit.sby > sby.log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	line=$$(grep -h "DONE (" sby.log | tail -n 1 | sed 's/.*\] //'); \
	case "$$status:$$line" in \
	  0:"DONE (PASS"*) verdict="equivalent" ;; \
	  2:"DONE (FAIL"*) verdict="not equal" ;; \
	  *)               verdict="undecided" ;; \
	esac; \
	echo "$* | $$verdict | $$unit unit$(if $(strip $(MUTANT$(2)_PARAMS_$*) $(1)), $(strip $(MUTANT$(2)_PARAMS_$*) $(1))) | exit $$status | $$seconds s | $$line" > verdict; \
	cat verdict
endef

.PRECIOUS: $(MUTANT_DIR)/%/unit/verdict $(MUTANT_DIR)/%/values/verdict

$(MUTANT_DIR)/%/unit/verdict: $(MUTANT_DIR)/%/src/files.txt $(MUTANT_UNIT_INPUTS)
	$(call unit_proof,)

# Digit values in place of digit bits, for a twiddle mutant that differs
$(MUTANT_DIR)/%/values/verdict: $(MUTANT_DIR)/%/src/files.txt $(MUTANT_UNIT_INPUTS)
	$(call unit_proof,DIGIT_VALUES=1)

# --------------------------------------------------------------
# Proof at the top
# --------------------------------------------------------------
# The netlist check's job on the whole macro, kept for the control. The
# mutant's side is a netlist of the mutated RTL, because the checker takes
# word-level cells on the golden side only.
MUTANT_BUDGET_S  ?= 600
MUTANT_MODE      ?= replace
MUTANT_RESET     ?=
MUTANT_RESET_CYCLES ?= 16
MUTANT_UNSET     ?=
MUTANT_PROOF     ?= proof

MUTANT_LIB_DIR   ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
MUTANT_LIBS      ?= $(sort $(wildcard $(MUTANT_LIB_DIR)/asap7sc7p5t_*VT_SS_nldm_2*.lib*)) $(MUTANT_LIB_DIR)/fakeram_256x64.lib

$(MUTANT_DIR)/ref/ref.v: $(RTL_FILES)
	mkdir -p $(@D)
	$(SYNTH) ref --top $(DESIGN) $(addprefix --lib ,$(MUTANT_LIBS)) --threads $(MUTANT_THREADS) \
	    --remove-port scan_out --findings $(@D)/ref_findings.txt -o $@ $(RTL_FILES) > $(@D)/ref.log 2>&1 \
	    || { tail -20 $(@D)/ref.log; exit 1; }

.PRECIOUS: $(MUTANT_DIR)/%/net/1_synth.v $(MUTANT_DIR)/%/$(MUTANT_PROOF)/verdict

# The synthesis script prices power with the release's port activity.
$(MUTANT_DIR)/%/net/1_synth.v: $(MUTANT_DIR)/%/src/files.txt tools/synth.tcl $(SDC_FUNC) $(ACTIVITY)
	mkdir -p $(@D)
	THREADS=$(MUTANT_THREADS) ACTIVITY=$(ACTIVITY) $(SYNTH) tools/synth.tcl $@ $(SDC_FUNC) $$(cat $<) > $(@D)/1_synth.log 2>&1 \
	    || { tail -20 $(@D)/1_synth.log; exit 1; }

# scan_en held at 0, scan_out off both sides, SRAMs compared at their
# pins. MUTANT_MODE=reset with MUTANT_RESET={rst_n: 0} starts both sides
# from reset, in its own MUTANT_PROOF folder. The checker refuses inputs in
# its working folder and paths through a symbolic link, so the inputs go
# to in/ and the run starts from the physical path. Exit 0 is equivalent,
# 1 a difference with a trace, 2 no answer; any other exit or a missing
# verdict line is a broken run.
$(MUTANT_DIR)/%/$(MUTANT_PROOF)/verdict: $(MUTANT_DIR)/ref/ref.v $(MUTANT_DIR)/%/net/1_synth.v
	rm -rf $(@D) && mkdir -p $(@D)/in
	cp $(MUTANT_DIR)/ref/ref.v $(MUTANT_DIR)/ref/ref.v.boxes $(@D)/in/
	python3 scripts/drop_ports.py $(MUTANT_DIR)/$*/net/1_synth.v $(@D)/in/net.v --top $(DESIGN) --port scan_out
	cp -r $(MUTANT_DIR)/$*/net/1_synth_stages $(@D)/in/stages
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(DESIGN)'"; \
	   echo "verilog_design2_top: '$(DESIGN)'"; \
	   echo "liberty_files:"; \
	   for lib in $(MUTANT_LIBS); do echo "  - '$$lib'"; done; \
	   echo "mode: $(MUTANT_MODE)"; \
	   $(if $(MUTANT_RESET),echo "reset: $(MUTANT_RESET)"; echo "reset_cycles: $(MUTANT_RESET_CYCLES)";) \
	   $(if $(MUTANT_UNSET),echo "unset_registers: $(MUTANT_UNSET)";) \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['clk']"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "hints: ['in/stages']"; \
	   echo "threads: $(MUTANT_THREADS)"; \
	   echo "budget_wall_s: $(MUTANT_BUDGET_S)"; \
	   echo "report_json: report.json"; \
	   echo "log_file: eqcheck.log"; \
	   echo "trace_vcd: difference.vcd"; \
	 } > $(@D)/job.yaml
	@cd -P $(@D) && start=$$(date +%s); \
	timeout --kill-after=30 $$(( $(MUTANT_BUDGET_S) + 300 )) $(EQCHECK) --config job.yaml > run.log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	line=$$(grep -h "Verdict:" run.log | tail -n 1); \
	case "$$status:$$line" in \
	  0:*EQUIVALENT*)  verdict="equivalent" ;; \
	  1:*NOT*)         verdict="not equal" ;; \
	  2:*INCONCLUSIVE*) verdict="undecided" ;; \
	  *)               verdict="broken" ;; \
	esac; \
	echo "$* | $$verdict | top | exit $$status | $$seconds s | $$line" > verdict; \
	cat verdict

# --------------------------------------------------------------
# Bench on a mutant
# --------------------------------------------------------------
# The bench of make bench, built from the mutated RTL with the bench files
# of design.json and the clock-gating check, which make bench-gating builds
# apart because the sign-off's bench refuses its binds. A run that does not
# end in BENCH PASS kills the mutant.
MUTANT_BENCH_CHECKS ?= tb/smp_gating_check.sv
MUTANT_BENCH_FILES  ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') $(MUTANT_BENCH_CHECKS)

# mutant_bench(bench target, its folder variable, its files variable, bench
# files, its runs variable)
# Lines that call make carry a plus, because make sees no $(MAKE) in a
# line that takes it from a call.
define mutant_bench
	@rm -rf $(@D) && mkdir -p $(@D)
	+@$(MAKE) --no-print-directory $(1) $(2)=$(@D) THREADS=$(MUTANT_THREADS) \
	    $(3)="$$(tr '\n' ' ' < $<) $(4)" > $(@D)/bench.log 2>&1; \
	status=$$?; \
	if [ ! -x $(@D)/smp_tb ]; then tail -30 $(@D)/bench.log; echo "$* | broken | bench | build failed" > $@; exit 1; fi; \
	seconds=$$(( $$(date +%s) - $$(stat -c %Y $(@D)/smp_tb) )); \
	case "$$status:$$(test -s $(@D)/failed.txt && echo failed)" in \
	  0:)       verdict="passes every run" ;; \
	  *:failed) verdict="killed by $$(paste -sd' ' $(@D)/failed.txt)" ;; \
	  *)        tail -30 $(@D)/bench.log; echo "$* | broken | bench | exit $$status" > $@; exit 1 ;; \
	esac; \
	echo "$* | $$verdict | bench, $(words $($(5))) runs | $$seconds s" > $@; \
	cat $@
endef

.PRECIOUS: $(MUTANT_DIR)/%/bench/verdict

$(MUTANT_DIR)/%/bench/verdict: $(MUTANT_DIR)/%/src/files.txt $(MUTANT_BENCH_FILES) tb/models/fakeram_256x64.v tb/models/ICGx2_ASAP7_75t_L.v
	$(call mutant_bench,bench,BENCH_DIR,BENCH_FILES,$(MUTANT_BENCH_FILES),BENCH_RUNS)

# --------------------------------------------------------------
# Decisions
# --------------------------------------------------------------
# A mutant is decided when its proof finds it equivalent or a bench run
# kills it. A difference at unit scope sends the mutant to the bench.
# Undecided proofs, broken runs and mutants that pass the bench are open.
mutant_step = $(if $(filter bench,$(MUTANT_METHOD_$(1))),bench,$(if $(filter top,$(MUTANT_METHOD_$(1))),$(MUTANT_PROOF),unit))

$(foreach mutant,$(MUTANTS),$(eval $(MUTANT_DIR)/$(mutant)/decision: $(MUTANT_DIR)/$(mutant)/$(call mutant_step,$(mutant))/verdict))

# mutant_decision(mutant folder)
define mutant_decision
	+@line=$$(cat $(firstword $^)); \
	case "$$line" in \
	  *"| not equal |"*) \
	    $(MAKE) --no-print-directory $(1)/$*/bench/verdict > /dev/null || true; \
	    line="$$line || $$(cut -d'|' -f2- $(1)/$*/bench/verdict 2>/dev/null || echo ' bench broken')" ;; \
	esac; \
	case "$$line" in \
	  *"| equivalent |"*|*"| killed by"*) echo "decided | $$line" ;; \
	  *)                                  echo "open | $$line" ;; \
	esac > $@
endef

$(MUTANT_DIR)/%/decision:
	$(call mutant_decision,$(MUTANT_DIR))

# The proofs take one thread each and run one at a time, as do the bench
# builds with MUTANT_THREADS.
.NOTPARALLEL: mutants-equiv

mutants-equiv: $(MUTANTS:%=$(MUTANT_DIR)/%/decision)
	@cat $^ > $(MUTANT_DIR)/decisions.txt
	@echo "mutants-equiv: decisions in $(MUTANT_DIR)/decisions.txt"
	@cat $(MUTANT_DIR)/decisions.txt
	@! grep -q "^open" $(MUTANT_DIR)/decisions.txt || { echo "FAIL mutants-equiv: $$(grep -c '^open' $(MUTANT_DIR)/decisions.txt) mutants open"; exit 1; }

# --------------------------------------------------------------
# Control
# --------------------------------------------------------------
# The control patch flips a bit of the write data at lane 1's twiddle
# SRAM. The proof at the top must report it as a difference, and the
# twiddle unit proof must fail on it at the SRAM's write data.
MUTANT_METHOD_control ?= twiddle
MUTANT_MODULE_control ?= smp_twiddle_control

mutants-control: $(MUTANT_DIR)/control/$(MUTANT_PROOF)/verdict $(MUTANT_DIR)/control/unit/verdict
	@grep -q "| not equal |" $(MUTANT_DIR)/control/$(MUTANT_PROOF)/verdict || { echo "FAIL mutants-control: the control patch was not found to differ at the top"; exit 1; }
	@grep -q "| not equal |" $(MUTANT_DIR)/control/unit/verdict || { echo "FAIL mutants-control: the control patch was not found to differ at unit scope"; exit 1; }

# --------------------------------------------------------------
# Two-lane derivative
# --------------------------------------------------------------
# Survivors of the derivative's own draw, by its numbers, with the design
# file's defines in every proof and its bench and cases at the bench.
# Mutant 1 is left out: like four-lane mutant 5 it stays undecided at lane
# scope, and make mutants-cone decides both. The folder sits inside
# MUTANT_DIR, and its rules are explicit so that the four-lane patterns
# never match its files.
MUTANTS_LANES2        ?= 12 27 95 103 105
MUTANT_LANES2_DIR     ?= $(MUTANT_DIR)/lanes2
MUTANT_LANES2_DESIGN  ?= design_lanes2.json
MUTANT_LANES2_DEFINES ?= $(shell python3 -c 'import json; print(" ".join("%s=%s" % item for item in json.load(open("$(MUTANT_LANES2_DESIGN)"))["defines"].items()))')

# Four-lane patches where the change is the same line
MUTANT_LANES2_PATCH_12  ?= tb/mutants/12.patch
MUTANT_LANES2_PATCH_27  ?= tb/mutants/29.patch
MUTANT_LANES2_PATCH_95  ?= tb/mutants/95.patch
MUTANT_LANES2_PATCH_103 ?= tb/mutants/103.patch
MUTANT_LANES2_PATCH_105 ?= tb/mutants_lanes2/105.patch

MUTANT_LANES2_METHOD_12  ?= bench
MUTANT_LANES2_METHOD_27  ?= twiddle
MUTANT_LANES2_METHOD_95  ?= bench
MUTANT_LANES2_METHOD_103 ?= metrics
MUTANT_LANES2_METHOD_105 ?= sequencer

MUTANT_LANES2_MODULE_27  ?= smp_twiddle_m29
MUTANT_LANES2_PARAMS_103 ?= $(MUTANT_PARAMS_103)
MUTANT_LANES2_APART_103  ?= $(MUTANT_APART_103)

# Mutant 105 changes base only at the end of a gap, where base is zero.
# Its control claims that no run reaches the gap, and must fail.
MUTANT_LANES2_CONTROLS       ?= 105
MUTANT_LANES2_CONTROL_PARAMS ?= CONTROL=1

MUTANT_LANES2_BENCH_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(MUTANT_LANES2_DESIGN)"))["bench"]["files"]))') $(MUTANT_BENCH_CHECKS)

# Mutant RTL
MUTANT_LANES2_ALL = $(sort $(MUTANTS_LANES2) $(MUTANT_LANES2_CONTROLS))

$(MUTANT_LANES2_ALL:%=$(MUTANT_LANES2_DIR)/%/src/files.txt): $(MUTANT_LANES2_DIR)/%/src/files.txt: scripts/mutant_rtl.py $(RTL_FILES)
	python3 scripts/mutant_rtl.py $(MUTANT_LANES2_PATCH_$*) $(@D)

$(foreach mutant,$(MUTANT_LANES2_ALL),$(eval $(MUTANT_LANES2_DIR)/$(mutant)/src/files.txt: $(MUTANT_LANES2_PATCH_$(mutant))))

# Unit proofs and controls
$(MUTANTS_LANES2:%=$(MUTANT_LANES2_DIR)/%/unit/verdict): $(MUTANT_LANES2_DIR)/%/unit/verdict: $(MUTANT_LANES2_DIR)/%/src/files.txt $(MUTANT_UNIT_INPUTS)
	$(call unit_proof,,_LANES2)

$(MUTANT_LANES2_CONTROLS:%=$(MUTANT_LANES2_DIR)/%/control/verdict): $(MUTANT_LANES2_DIR)/%/control/verdict: $(MUTANT_LANES2_DIR)/%/src/files.txt $(MUTANT_UNIT_INPUTS)
	$(call unit_proof,$(MUTANT_LANES2_CONTROL_PARAMS),_LANES2)

# The two-lane bench with the gating check, as for four lanes
$(MUTANTS_LANES2:%=$(MUTANT_LANES2_DIR)/%/bench/verdict): $(MUTANT_LANES2_DIR)/%/bench/verdict: $(MUTANT_LANES2_DIR)/%/src/files.txt $(MUTANT_LANES2_BENCH_FILES) tb/models/fakeram_256x64.v tb/models/ICGx2_ASAP7_75t_L.v
	$(call mutant_bench,bench-lanes2,BENCH_LANES2_DIR,BENCH_LANES2_FILES,$(MUTANT_LANES2_BENCH_FILES),BENCH_LANES2_RUNS)

# Decisions
$(foreach mutant,$(MUTANTS_LANES2),$(eval $(MUTANT_LANES2_DIR)/$(mutant)/decision: $(MUTANT_LANES2_DIR)/$(mutant)/$(if $(filter bench,$(MUTANT_LANES2_METHOD_$(mutant))),bench,unit)/verdict))

$(MUTANTS_LANES2:%=$(MUTANT_LANES2_DIR)/%/decision): $(MUTANT_LANES2_DIR)/%/decision:
	$(call mutant_decision,$(MUTANT_LANES2_DIR))

.NOTPARALLEL: mutants-equiv-lanes2

mutants-equiv-lanes2: $(MUTANTS_LANES2:%=$(MUTANT_LANES2_DIR)/%/decision) $(MUTANT_LANES2_CONTROLS:%=$(MUTANT_LANES2_DIR)/%/control/verdict)
	@cat $(filter %/decision,$^) > $(MUTANT_LANES2_DIR)/decisions.txt
	@echo "mutants-equiv-lanes2: decisions in $(MUTANT_LANES2_DIR)/decisions.txt"
	@cat $(MUTANT_LANES2_DIR)/decisions.txt
	@status=0; \
	for verdict in $(filter %/control/verdict,$^); do \
	    echo "control | $$(cat $$verdict)"; \
	    grep -q "| not equal |" $$verdict || { echo "FAIL mutants-equiv-lanes2: the control of mutant $$(cut -d' ' -f1 $$verdict) did not fail"; status=1; }; \
	done; \
	! grep -q "^open" $(MUTANT_LANES2_DIR)/decisions.txt || { echo "FAIL mutants-equiv-lanes2: $$(grep -c '^open' $(MUTANT_LANES2_DIR)/decisions.txt) mutants open"; status=1; }; \
	exit $$status
