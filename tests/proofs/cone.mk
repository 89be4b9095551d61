# ==============================================================
# cone.mk  mutant 5 by a step relation and the product cone
# ==============================================================

.PHONY: mutants-cone

# Mutant 5 at four lanes and the derivative's mutant 1, which is the same
# patch with the two-lane defines
CONE_MUTANTS   ?= 5 lanes2-1
CONE_DIR       ?= $(dir $(BUILD))mutants_cone
CONE_BUDGET_S  ?= 600
CONE_PATCH     ?= tb/mutants/5.patch
CONE_DEFINES_lanes2-1 ?= $(shell python3 -c 'import json; print(" ".join("%s=%s" % item for item in json.load(open("design_lanes2.json"))["defines"].items()))')
CONE_MODULE    ?= smp_twiddle_m5

CONE_STEP_FILES = rtl/smp_clock_gate.v tb/models/ICGx2_ASAP7_75t_L.v tests/proofs/sram_cut.v \
                  tests/proofs/cone_twiddle.v tests/proofs/cone_pairs.vh tests/proofs/cone_twiddle.ys tests/proofs/cone_step.ys
CONE_STEP_APART = address_meta,read_meta,entry_meta,entry_quadrant,entry_one,entry_half,entry_mirror,entry_odd,w_re,w_im
CONE_INPUTS     = $(CONE_STEP_FILES) tests/proofs/cone_fakeram.v tests/proofs/pair_state.py scripts/cone_state_check.py scripts/cone_lane.py scripts/mutant_rtl.py

# --------------------------------------------------------------
# Mutant RTL
# --------------------------------------------------------------
.PRECIOUS: $(CONE_DIR)/%/src/files.txt

$(CONE_DIR)/%/src/files.txt: $(CONE_PATCH) scripts/mutant_rtl.py $(RTL_FILES)
	python3 scripts/mutant_rtl.py $< $(@D) > /dev/null

# --------------------------------------------------------------
# Twiddle unit, one clock step
# --------------------------------------------------------------
# The relation of cone_twiddle.v is set on a free state and free inputs,
# and one clock step later it must hold again. Yosys's SAT solver answers
# on the two frames at once. A model means the relation breaks. Every
# register bit of both units must lie in the paired state, or a register
# would be left unchecked.

# cone_step(parameters, source folder)
define cone_step
	@rm -rf $(@D) && mkdir -p $(@D)/in
	@cp $(CONE_STEP_FILES) $(2)/rtl/smp_twiddle.v $(2)/rtl/$(CONE_MODULE).v $(@D)/in/
	@{ echo "read_verilog -sv -I in -D MUTANT=$(CONE_MODULE) in/smp_clock_gate.v in/ICGx2_ASAP7_75t_L.v in/smp_twiddle.v in/sram_cut.v in/cone_twiddle.v in/$(CONE_MODULE).v"; \
	   for param in $(1); do echo "chparam -set $${param%%=*} $${param#*=} cone_twiddle_step"; done; \
	 } > $(@D)/in/read.ys
	@printf 'script in/read.ys\nscript in/cone_twiddle.ys\n' > $(@D)/prep.ys
	@cd $(@D) && python3 $(CURDIR)/tests/proofs/pair_state.py prep.ys in/state.ys --top cone_twiddle_step \
	    --bits 1024 --apart $(CONE_STEP_APART) > pair.log 2>&1 \
	    && grep -q "unpaired: none" pair.log \
	    && python3 $(CURDIR)/scripts/cone_state_check.py miter.json in/state.ys --top cone_twiddle_step >> pair.log 2>&1 \
	    || { cat pair.log; echo "step | broken | $(1) | state not paired" > verdict; exit 1; }
	@cd $(@D) && start=$$(date +%s); \
	timeout --kill-after=30 $(CONE_BUDGET_S) yosys -q -l step.log -p 'script prep.ys; script in/cone_step.ys' > /dev/null 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	line=$$(grep -h "SAT proof finished" step.log | tail -n 1); \
	case "$$status:$$line" in \
	  0:*SUCCESS*) verdict="related" ;; \
	  1:*FAIL*)    verdict="not equal" ;; \
	  *)           verdict="undecided" ;; \
	esac; \
	echo "step | $$verdict | $(or $(1),MUTATED=1) | exit $$status | $$seconds s | $$line" > verdict; \
	cat verdict
endef

.PRECIOUS: $(CONE_DIR)/%/twiddle/verdict $(CONE_DIR)/%/other/verdict $(CONE_DIR)/%/lane/verdict

# Lane 0's instance against the original, with the W^512 pairs allowed
$(CONE_DIR)/%/twiddle/verdict: $(CONE_DIR)/%/src/files.txt $(CONE_INPUTS)
	$(call cone_step,,$(CONE_DIR)/$*/src)

# The other lanes' instances, which must equal the original outright
$(CONE_DIR)/%/other/verdict: $(CONE_DIR)/%/src/files.txt $(CONE_INPUTS)
	$(call cone_step,MUTATED=0 EXACT=1,$(CONE_DIR)/$*/src)

# --------------------------------------------------------------
# Lane 0's product cone
# --------------------------------------------------------------
# scripts/cone_lane.py flattens the mutant's macro with the design file's
# defines, checks what lane 0's twiddle words and kept rows reach, and
# compares the totals of the two digit words of every W^512 pair
# algebraically. Exit 0 is equal, 1 a difference with its operand.

# cone_lane(options)
define cone_lane
	@rm -rf $(@D) && mkdir -p $(@D)
	@start=$$(date +%s); \
	timeout --kill-after=30 $(CONE_BUDGET_S) python3 scripts/cone_lane.py $< --out $(@D) --pairs tests/proofs/cone_pairs.vh \
	    --extra tests/proofs/cone_fakeram.v --extra tb/models/ICGx2_ASAP7_75t_L.v \
	    $(addprefix --define ,$(CONE_DEFINES_$*)) $(1) > $(@D)/cone.log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	line=$$(tail -n 1 $(@D)/cone.log); \
	case "$$status:$$line" in \
	  0:"cone_lane: equal"*)   verdict="equal" ;; \
	  1:"cone_lane: differs"*) verdict="not equal" ;; \
	  *)                       verdict="undecided" ;; \
	esac; \
	echo "cone | $$verdict | $(or $(1),four pairs) | exit $$status | $$seconds s | $$line" > $(@D)/verdict; \
	cat $(@D)/verdict
endef

$(CONE_DIR)/%/lane/verdict: $(CONE_DIR)/%/src/files.txt $(CONE_INPUTS)
	$(call cone_lane,)

# --------------------------------------------------------------
# Controls
# --------------------------------------------------------------
# The step relation lists for quadrant 1 a pair whose imaginary part has
# the other sign, and the cone takes for quadrant 0 a mutant word whose
# lowest digit is +1 in place of +2. Both must be found not equal.
.PRECIOUS: $(CONE_DIR)/control/step/verdict $(CONE_DIR)/control/cone/verdict

$(CONE_DIR)/control/step/verdict: $(CONE_DIR)/control/src/files.txt $(CONE_INPUTS)
	$(call cone_step,CONTROL=1,$(CONE_DIR)/control/src)

$(CONE_DIR)/control/cone/verdict: $(CONE_DIR)/control/src/files.txt $(CONE_INPUTS)
	$(call cone_lane,--control)

# --------------------------------------------------------------
# Decisions
# --------------------------------------------------------------
# A mutant is equivalent when lane 0's unit keeps the relation, the other
# lanes' units equal the original and every pair gives equal totals.
# Anything else, a time-out or a broken run included, leaves it open.
$(CONE_DIR)/%/decision: $(CONE_DIR)/%/twiddle/verdict $(CONE_DIR)/%/other/verdict $(CONE_DIR)/%/lane/verdict
	@seconds=$$(( $$(cat $^ | sed -n 's/.*| \([0-9]*\) s |.*/\1/p' | paste -sd+) )); \
	if grep -q "^step | related |" $(word 1,$^) && grep -q "^step | related |" $(word 2,$^) \
	   && grep -q "^cone | equal |" $(word 3,$^); then \
	    state=decided; verdict=equivalent; \
	elif grep -q "^cone | not equal |" $(word 3,$^); then \
	    state=open; verdict="not equal, $$(grep -h 'gives totals' $(@D)/lane/cone.log | head -n 1)"; \
	else \
	    state=open; verdict=undecided; \
	fi; \
	echo "$$state | $* | $$verdict | step relation and product cone$(if $(CONE_DEFINES_$*), $(CONE_DEFINES_$*)) | $$seconds s" > $@; \
	cat $@

.NOTPARALLEL: mutants-cone

mutants-cone: $(CONE_MUTANTS:%=$(CONE_DIR)/%/decision) $(CONE_DIR)/control/step/verdict $(CONE_DIR)/control/cone/verdict
	@cat $(filter %/decision,$^) > $(CONE_DIR)/decisions.txt
	@echo "mutants-cone: decisions in $(CONE_DIR)/decisions.txt"
	@cat $(CONE_DIR)/decisions.txt
	@status=0; \
	for verdict in $(filter %/control/step/verdict %/control/cone/verdict,$^); do \
	    echo "control | $$(cat $$verdict)"; \
	    grep -q "| not equal |" $$verdict || { echo "FAIL mutants-cone: the control in $$verdict was not found not equal"; status=1; }; \
	done; \
	! grep -q "^open" $(CONE_DIR)/decisions.txt || { echo "FAIL mutants-cone: $$(grep -c '^open' $(CONE_DIR)/decisions.txt) mutants open"; status=1; }; \
	exit $$status
