# ==============================================================
# equiv.mk  equivalence of the last netlist with the RTL
# ==============================================================

.PHONY: equiv

# The latest stage's netlist is checked as it stands, so that the check
# never starts a layout stage of its own.
EQUIV_NETLIST   ?= $(firstword $(wildcard $(BUILD)/6_final.v $(BUILD)/3_place.v) $(BUILD)/1_synth.v)
EQUIV_DIR       ?= $(dir $(BUILD))equiv
EQUIV_BUDGET_S  ?= 900
EQUIV_CLOCKS    ?= $(shell python3 -c 'import json; print(" ".join(c["port"] for c in json.load(open("design.json"))["clocks"]))')
EQUIV_CONSTANTS ?= {scan_en: 0}
EQUIV_REMOVED   ?= scan_out
EQUIV_DEFINES   ?= $(RTL_DEFINES)

EQUIV_LIB_DIR   ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS      ?= $(sort $(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_*VT_SS_nldm_2*.lib*)) $(EQUIV_LIB_DIR)/fakeram_256x64.lib

# --------------------------------------------------------------
# Inputs
# --------------------------------------------------------------
# The checker refuses inputs in its working folder and paths through a
# symbolic link, so every input is copied into in/ and the run starts from
# the physical path of EQUIV_DIR.
equiv: $(BUILD)/1_synth.v
	@test -f $(EQUIV_NETLIST) || { echo "FAIL equiv: $(EQUIV_NETLIST) not found"; exit 1; }
	rm -rf $(EQUIV_DIR)/in
	rm -f $(addprefix $(EQUIV_DIR)/,job.yaml run.log eqcheck.log report.json difference.vcd ref.log ref_findings.txt)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH) ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) --threads $(THREADS) $(addprefix -D ,$(EQUIV_DEFINES)) \
	    $(addprefix --remove-port ,$(EQUIV_REMOVED)) --findings $(EQUIV_DIR)/ref_findings.txt \
	    -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
	    || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	python3 scripts/drop_ports.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v --top $(DESIGN) \
	    $(addprefix --port ,$(EQUIV_REMOVED))
	cp -r $(BUILD)/1_synth_stages $(EQUIV_DIR)/in/stages

# Job
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(DESIGN)'"; \
	   echo "verilog_design2_top: '$(DESIGN)'"; \
	   echo "liberty_files:"; \
	   for lib in $(EQUIV_LIBS); do echo "  - '$$lib'"; done; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock:"; \
	   for clock in $(EQUIV_CLOCKS); do echo "  - '$$clock'"; done; \
	   echo "constants: $(EQUIV_CONSTANTS)"; \
	   echo "hints: ['in/stages']"; \
	   echo "threads: $(THREADS)"; \
	   echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	   echo "report_json: report.json"; \
	   echo "log_file: eqcheck.log"; \
	   echo "trace_vcd: difference.vcd"; \
	 } > $(EQUIV_DIR)/job.yaml

# Check
# The outer time-out catches a run that hangs outside the checker's own
# budget. Any exit but 0, a time-out included, fails the target.
	@echo "equiv: $(EQUIV_NETLIST) against the RTL"
	@cd -P $(EQUIV_DIR) && start=$$(date +%s); \
	timeout --kill-after=30 $$(( $(EQUIV_BUDGET_S) + 300 )) $(EQCHECK) --config job.yaml > run.log 2>&1; \
	status=$$?; \
	grep -h "Verdict" run.log || tail -5 run.log; \
	echo "equiv: exit $$status after $$(( $$(date +%s) - start )) s"; \
	exit $$status

# --------------------------------------------------------------
# Decibel product registers
# --------------------------------------------------------------
# The sign-off's register check leaves u_metrics.p_product to random
# simulation, because its next state is a constant multiply. Here the
# next-state cone is cut out of the synthesized netlist at the registers
# and proved equal to the RTL's multiply on the same d_difference bits.
# PRODUCT_REFERENCE=control drops one term of the multiply, which the
# proof must find.
PRODUCT_NETLIST   ?= $(BUILD)/1_synth.v
PRODUCT_REFERENCE ?= rtl
PRODUCT_ROOT      ?= $(dir $(BUILD))equiv_product
PRODUCT_DIR       ?= $(PRODUCT_ROOT)/$(PRODUCT_REFERENCE)

.PHONY: equiv-product equiv-product-control

equiv-product: $(PRODUCT_NETLIST) scripts/product_cone.py
	rm -rf $(PRODUCT_DIR) && mkdir -p $(PRODUCT_DIR)/in
	python3 scripts/product_cone.py $(PRODUCT_NETLIST) --out $(PRODUCT_DIR)/cut --reference $(PRODUCT_REFERENCE)
	$(SYNTH) ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) --threads 2 \
	    -o $(PRODUCT_DIR)/in/ref.v $(PRODUCT_DIR)/cut/reference.v > $(PRODUCT_DIR)/ref.log 2>&1 \
	    || { tail -20 $(PRODUCT_DIR)/ref.log; exit 1; }
	cp $(PRODUCT_DIR)/cut/cone.v $(PRODUCT_DIR)/in/cone.v
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/cone.v']"; \
	   echo "verilog_design1_top: '$(DESIGN)'"; \
	   echo "verilog_design2_top: '$(DESIGN)'"; \
	   echo "liberty_files:"; \
	   for lib in $(EQUIV_LIBS); do echo "  - '$$lib'"; done; \
	   echo "coarse_cells: true"; \
	   echo "threads: 2"; \
	   echo "budget_wall_s: 300"; \
	   echo "report_json: report.json"; \
	   echo "log_file: eqcheck.log"; \
	 } > $(PRODUCT_DIR)/job.yaml
	@cd -P $(PRODUCT_DIR) && \
	timeout --kill-after=30 600 $(EQCHECK) --config job.yaml > run.log 2>&1; \
	status=$$?; \
	grep -h "Verdict" run.log || tail -5 run.log; \
	echo "equiv-product: $(PRODUCT_REFERENCE) reference, exit $$status"; \
	exit $$status

equiv-product-control:
	@$(MAKE) --no-print-directory equiv-product PRODUCT_REFERENCE=control > /dev/null 2>&1; \
	status=$$?; \
	test $$status -ne 0 && grep -q "Verdict: NOT-EQUIVALENT (exit 1)" $(PRODUCT_DIR:/rtl=/control)/run.log 2>/dev/null \
	    || { echo "FAIL equiv-product-control: the wrong multiply was not found"; exit 1; }; \
	echo "equiv-product-control: the wrong multiply differs, as it must"
