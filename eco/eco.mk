# ==============================================================
# eco.mk  ECO 1 source, model, cases and testbench runs
# ==============================================================

ECO1           := build/smp_eco1
ECO1_SRC       := $(ECO1)/src
ECO1_CASES     := $(ECO1)/cases
ECO1_LOW       := $(ECO1)/src_flag_low
ECO1_PATCHES   := eco/eco1/rtl.patch eco/eco1/model.patch
ECO1_GENERATOR := eco/eco1/gen_cases_eco1.py
ECO1_TB        := tb/models/fakeram_256x64.v tb/models/ICGx2_ASAP7_75t_L.v
ECO1_INPUTS    := $(ECO1_PATCHES) eco/eco1/flag_low.patch $(ECO1_GENERATOR) eco/eco1/eco_design.py \
                  design.json $(wildcard rtl/*.v model/*.py tests/cases/* tb/*.sv tb/*.f tb/models/*.v)

.PHONY: eco-source eco-model-check eco-bench eco-bench-gating eco-bench-control eco-test

# --------------------------------------------------------------
# Patched source and cases
# --------------------------------------------------------------
$(ECO1)/source.sha: $(ECO1_INPUTS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

# Every expected output is written again by the patched model from the
# unchanged input, and the ECO cases come from the patched generator.
$(ECO1)/source.done: $(ECO1)/source.sha
	rm -rf $(ECO1_SRC) $(ECO1_LOW) $(ECO1_CASES)
	mkdir -p $(ECO1_SRC)/tests $(ECO1_CASES)
	cp -r rtl model tb design.json $(ECO1_SRC)/
	cp -r tests/cases $(ECO1_SRC)/tests/
	for patch in $(ECO1_PATCHES); do \
	    patch -p1 --forward --batch --quiet -d $(ECO1_SRC) < $$patch || exit 1; \
	done
	mkdir -p $(ECO1_LOW)
	cp -r $(ECO1_SRC)/rtl $(ECO1_LOW)/
	patch -p1 --forward --batch --quiet -d $(ECO1_LOW) < eco/eco1/flag_low.patch
	cp tests/cases/*.in.hex tests/cases/*.txt $(ECO1_CASES)/
	for input in $(ECO1_CASES)/*.in.hex; do \
	    $(PYTHON) $(ECO1_SRC)/model/smp_model.py $$input --out $${input%.in.hex}.out.hex || exit 1; \
	done
	$(PYTHON) $(ECO1_GENERATOR) --source $(ECO1_SRC) --out $(ECO1_CASES)
	$(PYTHON) eco/eco1/eco_design.py --base design.json --source $(ECO1_SRC) --cases $(ECO1_CASES) \
	    --runs "$$($(PYTHON) $(ECO1_GENERATOR) --signoff-runs)" \
	    --drop "$$($(PYTHON) $(ECO1_GENERATOR) --signoff-dropped)" \
	    --all-runs "$$($(PYTHON) $(ECO1_GENERATOR) --runs)" --all-runs-out $(ECO1_SRC)/runs.txt \
	    > $(ECO1_SRC)/design.json
	touch $@

eco-source: $(ECO1)/source.done

# --------------------------------------------------------------
# Patched model
# --------------------------------------------------------------
# Against the cases of the release, the regenerated outputs may differ in
# the identity word's version and in bit 44 of a result's first beat only.
eco-model-check: eco-source
	cd $(ECO1_SRC) && $(PYTHON) model/test_model.py
	$(PYTHON) $(ECO1_SRC)/model/gen_cases.py --check
	$(PYTHON) $(ECO1_SRC)/model/gen_case_rewrite.py --check
	$(PYTHON) $(ECO1_GENERATOR) --source $(ECO1_SRC) --out $(ECO1_CASES) --check
	$(PYTHON) eco/eco1/compare_cases.py --before tests/cases --after $(ECO1_CASES)

# --------------------------------------------------------------
# Testbench in Verilator
# --------------------------------------------------------------
# The locked testbench is built from tb/ with the patched RTL. Every run
# passes only when its last line is BENCH PASS, as in make bench.
ECO1_FILES = $$($(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO1_SRC)/design.json)
ECO1_RUNS  = $$(tr ' ' ',' < $(ECO1_SRC)/runs.txt)
ECO1_PERIOD = $$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(ECO1_SRC)/design.json)

# eco1_build(folder, RTL files, extra bench files)
define eco1_build
	mkdir -p $(1)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) \
	    --top-module smp_tb -Mdir $(1) -o smp_tb \
	    $(ECO1_TB) $(2) tb/smp_tb.sv $(3) \
	    > $(1)/build.log 2>&1 || { tail -30 $(1)/build.log; exit 1; }
endef

# eco1_runs(folder): every run of runs.txt, the release runs and all ECO runs
define eco1_runs
	@rm -f $(1)/failed.txt; fail=0; period=$(ECO1_PERIOD); for run in $(ECO1_RUNS); do \
	    args=$$(echo $$run | tr ',' ' '); \
	    log=$(1)/$$(echo $$run | sed 's/,+cases=[^,]*//' | tr ',=+' '_-_').log; \
	    start=$$(date +%s%N); \
	    $(1)/smp_tb $$args +period_ns=$$period > $$log 2>&1; \
	    end=$$(date +%s%N); \
	    last=$$(grep -v -e '^ *$$' -e '^- ' $$log | tail -n 1); \
	    printf '%-44s %-12s %6d ms\n' "$$(echo $$args | sed 's/ +cases=[^ ]*//')" "$$last" $$(( (end - start) / 1000000 )); \
	    grep -h '^FIGURE' $$log || true; \
	    test "$$last" = "BENCH PASS" || { fail=1; echo "$$args" >> $(1)/failed.txt; }; \
	done; exit $$fail
endef

$(ECO1)/bench/smp_tb: $(ECO1)/source.done
	$(call eco1_build,$(@D),$(ECO1_FILES),)

$(ECO1)/gating/smp_tb: $(ECO1)/source.done $(GATING_CHECKS)
	$(call eco1_build,$(@D),$(ECO1_FILES),$(GATING_CHECKS))

eco-bench: $(ECO1)/bench/smp_tb
	$(call eco1_runs,$(ECO1)/bench)

eco-bench-gating: $(ECO1)/gating/smp_tb
	$(call eco1_runs,$(ECO1)/gating)

# --------------------------------------------------------------
# Control with the flag held low
# --------------------------------------------------------------
# Each ECO case must fail on the RTL with bit 44 tied low: its log must
# hold a BENCH MISMATCH, end with BENCH FAIL, and show no mismatch outside
# bit 44. A case that passes, a crash or a failed build fails the target,
# because the mismatch or the last line is then missing.
$(ECO1)/control/smp_tb: $(ECO1)/source.done
	$(call eco1_build,$(@D),$$(echo $(ECO1_FILES) | sed 's#$(ECO1_SRC)/#$(ECO1_LOW)/#g'),)

eco-bench-control: $(ECO1)/control/smp_tb
	@fail=0; period=$(ECO1_PERIOD); for name in $$($(PYTHON) $(ECO1_GENERATOR) --list); do \
	    log=$(ECO1)/control/$$name.log; \
	    $(ECO1)/control/smp_tb +test=$$name +cases=$(ECO1_CASES) +period_ns=$$period > $$log 2>&1; \
	    $(PYTHON) eco/eco1/check_control.py $$log || fail=1; \
	done; exit $$fail

eco-test: eco-model-check eco-bench eco-bench-control eco-bench-gating
