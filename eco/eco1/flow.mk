# ==============================================================
# flow.mk  ECO 1 synthesis, layout and views
# ==============================================================

# ECO 1 starts from the routed release 1.2 layout in build/smp and writes
# its own layout, views and sign-off into build/smp_eco1.
ECO1_START := build/smp/6_final.odb
ECO1_RTL    = $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(RTL_FILES))

.PHONY: eco1-synth eco1-layout eco1-views eco1-flow

# --------------------------------------------------------------
# Synthesis of the patched RTL
# --------------------------------------------------------------
# The reference for equivalence. It is priced with the release's port
# activity, since the change adds no port.
eco1-synth: eco-source
	$(MAKE) --no-print-directory BUILD=$(ECO1) RTL_FILES="$(ECO1_RTL)" \
	    ACTIVITY=$(BUILD)/workload_ports.vcd -o $(BUILD)/workload_ports.vcd $(ECO1)/1_synth.v

# --------------------------------------------------------------
# Metal-only change on the spares
# --------------------------------------------------------------
eco1_SETTINGS = $(ROUTER_VERSION) threads=$(THREADS) $(GRADE_SETTINGS)
$(ECO1)/eco1.sha: $(ECO1_START) $(SDC_FUNC) eco/eco1/patch.tcl flow/spare_eco.tcl flow/corners.tcl \
                  flow/barred.tcl flow/summary.tcl FORCE
	$(threads_guard)
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(strip $(eco1_SETTINGS))'; } > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(ECO1)/6_final.odb $(ECO1)/6_final.def $(ECO1)/6_final.v &: $(ECO1)/eco1.sha
	START=$(ECO1_START) PATCH=eco/eco1/patch.tcl ECO_NAME=eco1 SDC=$(SDC_FUNC) RESULTS=$(ECO1) \
	    $(ROUTER) flow/spare_eco.tcl > $(ECO1)/6_eco.log 2>&1 \
	    || { tail -20 $(ECO1)/6_eco.log; exit 1; }
	grep "^eco:" $(ECO1)/6_eco.log
	cat $(ECO1)/6_final_summary.txt

eco1-layout: $(ECO1)/6_final.def

# --------------------------------------------------------------
# GDS and views
# --------------------------------------------------------------
eco1-views: eco1-layout
	$(MAKE) --no-print-directory BUILD=$(ECO1) FINAL_GIVEN=1 $(ECO1)/6_final.gds views

eco1-flow: eco1-synth eco1-views

# --------------------------------------------------------------
# Sign-off and own checks
# --------------------------------------------------------------
# The same checks as the release's, on the ECO's layout, netlist and
# views, with the patched RTL and bench cases. The power targets stay
# apart, as for the release, because the whole-macro target is missed.
ECO1_CHECKS := build/checks/eco1

.PHONY: eco1-checks eco1-signoff eco1-equiv eco1-power-targets

# The checker pairs registers by name, so it reads a copy of the netlist in
# which the spare flops carry the names of the registers that they build.
$(ECO1)/6_final_named.v: $(ECO1)/6_final.v $(ECO1)/1_synth.v scripts/spare_register_names.py
	$(PYTHON) scripts/spare_register_names.py $(ECO1)/6_final.v $(ECO1)/spare_registers.txt $(ECO1)/1_synth.v $@

eco1-equiv: eco1-synth eco1-layout $(ECO1)/6_final_named.v
	$(MAKE) --no-print-directory BUILD=$(ECO1) FINAL_GIVEN=1 RTL_FILES="$(ECO1_RTL)" \
	    ACTIVITY=$(BUILD)/workload_ports.vcd -o $(BUILD)/workload_ports.vcd EQUIV_DIR=build/equiv_eco1 \
	    EQUIV_NETLIST=$(ECO1)/6_final_named.v equiv

# File list of the bench on the patched RTL
$(ECO1)/smp_tb.f: tb/smp_tb.f $(ECO1)/source.done
	sed 's#^-y rtl$$#-y $(ECO1_SRC)/rtl#' $< > $@
	grep -q -- '-y $(ECO1_SRC)/rtl' $@

eco1-checks: eco1-views eco1-equiv $(ECO1)/smp_tb.f
	$(PYTHON) scripts/check_floorplan.py --stage route --flow flow --floorplan $(BUILD)/2_floorplan.def $(ECO1)/6_final.def
	$(PYTHON) scripts/check_cells.py $(ECO1)/6_final.v
	scripts/scan_flush --netlist $(ECO1)/6_final.v --out $(ECO1_CHECKS)/scan_flush
	scripts/reset_x --design $(ECO1_SRC)/design.json --out $(ECO1_CHECKS)/reset_x/rtl
	scripts/reset_x --design $(ECO1_SRC)/design.json --netlist $(ECO1)/6_final.v --out $(ECO1_CHECKS)/reset_x/final
	scripts/power_check --build $(ECO1) --rtl-files $(ECO1)/smp_tb.f --cases $(ECO1_CASES) \
	    --out $(ECO1_CHECKS)/power --instances 'hold*'
	scripts/clock_slew --build $(ECO1) --out $(ECO1_CHECKS)/clock_slew
	$(PYTHON) scripts/check_sram_lead.py $(ECO1)/6_final_sram_clocks.txt
	$(PYTHON) scripts/check_lef.py $(ECO1)/views/smp.lef $(ECO1)/6_final.def
	$(PYTHON) scripts/check_views.py --views $(ECO1)/views --out $(ECO1)/check_views \
	    $(if $(wildcard build/signoff/smp_eco1/timing),--signoff build/signoff/smp_eco1)

eco1-power-targets:
	scripts/power_targets --summary $(ECO1_CHECKS)/power/power.txt

eco1-signoff: eco1-flow
	status=0; \
	signoff run signoff/smp_eco1.toml -j $(THREADS) $(SIGNOFF_RECORD) || status=1; \
	$(MAKE) --no-print-directory eco1-checks || status=1; \
	exit $$status

# --------------------------------------------------------------
# Picture of the change
# --------------------------------------------------------------
# The picture needs the klayout module, which the flow's own Python
# may lack.
PYTHON_EXE ?= python3

$(ECO1)/6_final_eco.png: $(ECO1)/6_final.def $(ECO1)/spares_used.txt scripts/eco_picture.py
	$(PYTHON_EXE) scripts/eco_picture.py --def $(ECO1)/6_final.def --used $(ECO1)/spares_used.txt \
	    --nets 'eco1_*' --out $@

.PHONY: eco1-picture
eco1-picture: $(ECO1)/6_final_eco.png

# make views writes ECO 1's views beside the release's. The sub-make of
# eco1-views sets FINAL_GIVEN and builds its own folder's views alone. A
# speed grade's views (PERIOD_PS) are its own folder's alone too.
ifeq ($(FINAL_GIVEN)$(PERIOD_PS),)
views: eco1-views
endif
