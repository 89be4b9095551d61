# ==============================================================
# mutants.mk  equivalence of the surviving mutants with the RTL
# ==============================================================

.PHONY: mutants-equiv mutants-control

# Survivors of the sign-off's mutant draw, by the sign-off's number
MUTANTS          ?= 5 12 29 95 103 110
MUTANT_PATCHES   ?= tb/mutants
MUTANT_DIR       ?= $(dir $(BUILD))mutants
MUTANT_BUDGET_S  ?= 600
MUTANT_THREADS   ?= 4
MUTANT_MODE      ?= replace
MUTANT_RESET     ?=
MUTANT_RESET_CYCLES ?= 16
MUTANT_UNSET     ?=
MUTANT_PROOF     ?= proof

MUTANT_LIB_DIR   ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
MUTANT_LIBS      ?= $(sort $(wildcard $(MUTANT_LIB_DIR)/asap7sc7p5t_*VT_SS_nldm_2*.lib*)) $(MUTANT_LIB_DIR)/fakeram_256x64.lib

# --------------------------------------------------------------
# Reference of the RTL
# --------------------------------------------------------------
$(MUTANT_DIR)/ref/ref.v: $(RTL_FILES)
	mkdir -p $(@D)
	$(SYNTH) ref --top $(DESIGN) $(addprefix --lib ,$(MUTANT_LIBS)) --threads $(MUTANT_THREADS) \
	    --remove-port scan_out --findings $(@D)/ref_findings.txt -o $@ $(RTL_FILES) > $(@D)/ref.log 2>&1 \
	    || { tail -20 $(@D)/ref.log; exit 1; }

# --------------------------------------------------------------
# Mutant RTL and its netlist
# --------------------------------------------------------------
# The mutant's side is a netlist of the mutated RTL, synthesized with the
# project's own script, because the checker takes word-level cells on the
# golden side only. Its inner stages guide the proof.
.PRECIOUS: $(MUTANT_DIR)/%/src/files.txt $(MUTANT_DIR)/%/net/1_synth.v $(MUTANT_DIR)/%/$(MUTANT_PROOF)/verdict

$(MUTANT_DIR)/%/src/files.txt: $(MUTANT_PATCHES)/%.patch scripts/mutant_rtl.py $(RTL_FILES)
	python3 scripts/mutant_rtl.py $< $(@D)

$(MUTANT_DIR)/%/net/1_synth.v: $(MUTANT_DIR)/%/src/files.txt tools/synth.tcl $(SDC_FUNC)
	mkdir -p $(@D)
	THREADS=$(MUTANT_THREADS) $(SYNTH) tools/synth.tcl $@ $(SDC_FUNC) $$(cat $<) > $(@D)/1_synth.log 2>&1 \
	    || { tail -20 $(@D)/1_synth.log; exit 1; }

# --------------------------------------------------------------
# Proof
# --------------------------------------------------------------
# The job is that of the netlist check: scan_en held at 0, scan_out off
# both sides, SRAMs compared at their pins. MUTANT_MODE=reset with
# MUTANT_RESET={rst_n: 0} starts both sides from reset, in its own
# MUTANT_PROOF folder. MUTANT_UNSET=chosen_after_reset lets the golden's
# registers without reset take any value after it, a weaker claim.
# The checker refuses inputs in its working folder and paths through a
# symbolic link, so the inputs go to in/ and the run starts from the
# physical path. Exit 0 is equivalent, 1 a difference with a trace, 2 no
# answer (an exhausted budget included); any other exit or a missing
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
	echo "$* | $$verdict | exit $$status | $$seconds s | $$line" > verdict; \
	cat verdict

# --------------------------------------------------------------
# Bench on a mutant
# --------------------------------------------------------------
# A mutant that the checker finds not equal must fail some run of the
# bench, and is built and run only then.
$(MUTANT_DIR)/%/$(MUTANT_PROOF).result: $(MUTANT_DIR)/%/$(MUTANT_PROOF)/verdict tb/smp_tb.sv
	@rm -rf $(@D)/bench; line=$$(cat $<); \
	case "$$line" in \
	  *"| not equal |"*) \
	    mkdir -p $(@D)/bench; \
	    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(MUTANT_THREADS) \
	        --top-module smp_tb -Mdir $(@D)/bench/obj -o smp_tb \
	        tb/models/fakeram_256x64.v tb/models/ICGx2_ASAP7_75t_L.v $$(cat $(@D)/src/files.txt) tb/smp_tb.sv \
	        > $(@D)/bench/build.log 2>&1 || { tail -30 $(@D)/bench/build.log; exit 1; }; \
	    failed=""; for run in $(BENCH_RUNS); do \
	        args=$$(echo $$run | tr ',' ' '); \
	        log=$(@D)/bench/$$(echo $$run | tr ',=+' '_-_').log; \
	        $(@D)/bench/obj/smp_tb $$args +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	        last=$$(grep -v -e '^ *$$' -e '^- ' $$log | tail -n 1); \
	        test "$$last" = "BENCH PASS" || failed="$$failed $$args"; \
	    done; \
	    if [ -n "$$failed" ]; then line="$$line | killed by$$failed"; else line="$$line | passes every run"; fi ;; \
	esac; \
	echo "$$line" > $@

# --------------------------------------------------------------
# All survivors
# --------------------------------------------------------------
# The proofs run one at a time, so that the thread count stays at
# MUTANT_THREADS. Equivalent passes, as does not equal where the bench
# kills the mutant. Undecided, broken and not killed fail.
MUTANT_RESULTS = $(MUTANTS:%=$(MUTANT_DIR)/%/$(MUTANT_PROOF).result)
.NOTPARALLEL: mutants-equiv

mutants-equiv: $(MUTANT_RESULTS)
	@cat $^ > $(MUTANT_DIR)/$(MUTANT_PROOF).txt
	@echo "mutants-equiv: verdicts in $(MUTANT_DIR)/$(MUTANT_PROOF).txt"
	@cut -d'|' -f1-4,6- $(MUTANT_DIR)/$(MUTANT_PROOF).txt
	@status=0; for result in $^; do \
	    grep -q -e "| equivalent |" -e "| not equal |.*| killed by" $$result || status=1; \
	done; exit $$status

# --------------------------------------------------------------
# Control
# --------------------------------------------------------------
# The control patch flips a bit of the write data at lane 1's twiddle
# SRAM, which the proof must report as a difference.
mutants-control: $(MUTANT_DIR)/control/$(MUTANT_PROOF)/verdict
	@grep -q "| not equal |" $< || { echo "FAIL mutants-control: the control patch was not found to differ"; exit 1; }
