# ==============================================================
# smp_lanes2_checks.mk  own checks of the two-lane derivative
# ==============================================================

# The release's own checks, run on build/smp_lanes2 with the derivative's
# lane count, SRAM count, cases, design file and sign-off configuration.
# Every check reads the layout, netlist and views as they stand, and none
# starts a stage or a view of the derivative's folder. Results go to
# build/checks/smp_lanes2.
LANES2          ?= build/smp_lanes2
LANES2_CASES    ?= tests/cases/lanes2
LANES2_DESIGN   := design_lanes2.json
LANES2_SIGNOFF  := signoff/smp_lanes2.toml
LANES2_LANES    := 2
LANES2_SRAMS    := 18
LANES2_CHECKS   := build/checks/smp_lanes2

.PHONY: lanes2-checks lanes2-power lanes2-power-compare

# --------------------------------------------------------------
# Power
# --------------------------------------------------------------
# The quarter case of the derivative starts a record once in four of its
# own full-rate record times, so the ratios are taken on its own cases.
LANES2_POWER = scripts/power_check --build $(LANES2) --config $(LANES2_SIGNOFF) --design $(LANES2_DESIGN) \
               --cases $(LANES2_CASES) --lanes $(LANES2_LANES) --srams $(LANES2_SRAMS) \
               --out $(LANES2_CHECKS)/power --instances 'hold*'

lanes2-power:
	$(LANES2_POWER)

# Release 1.2's figures come from make check-power's summary.
lanes2-power-compare:
	scripts/power_compare --base build/checks/power/power.txt --base-label "release 1.2" \
	    --summary $(LANES2_CHECKS)/power/power.txt --label smp_lanes2 --out $(LANES2_CHECKS)/power_compare.txt

# --------------------------------------------------------------
# Equivalence
# --------------------------------------------------------------
# The equivalence rules run in a make of the derivative's folder, with its
# defines for the reference. The synthesized netlist is taken as it
# stands, so that no stage of the folder is built again. Make does not
# pass -o on to the sub-make of equiv-product-control, so the product
# proofs read a copy of that netlist, which no rule names.
LANES2_PRODUCT_NETLIST = $(LANES2_CHECKS)/1_synth.v
LANES2_EQUIV_MAKE = $(LANES2_MAKE) -o $(LANES2)/1_synth.v EQUIV_NETLIST=$(LANES2)/6_final.v EQUIV_DIR=$(LANES2_CHECKS)/equiv \
                    PRODUCT_NETLIST=$(LANES2_PRODUCT_NETLIST) PRODUCT_ROOT=$(LANES2_CHECKS)/equiv_product

# --------------------------------------------------------------
# Own checks
# --------------------------------------------------------------
# Every check runs even when one before it fails, and any failure fails
# the target. The floorplan check is called as the derivative's layout
# calls it, and fails here if that call is not defined.
LANES2_SIGNOFF_DIR := build/signoff/smp_lanes2

lanes2-checks:
	@mkdir -p $(LANES2_CHECKS)
	status=0; \
	test -n "$(LANES2_CHECK_FLOORPLAN)" -a -n "$(LANES2_MAKE)" \
	    || { echo "FAIL lanes2-checks: flow/smp_lanes2.mk is not included"; status=1; }; \
	$(LANES2_CHECK_FLOORPLAN) --stage place $(LANES2)/3_place.def || status=1; \
	$(LANES2_CHECK_FLOORPLAN) --stage route $(LANES2)/6_final.def || status=1; \
	$(PYTHON) scripts/check_cells.py $(LANES2)/6_final.v || status=1; \
	scripts/scan_flush --netlist $(LANES2)/6_final.v --out $(LANES2_CHECKS)/scan_flush || status=1; \
	scripts/reset_x --design $(LANES2_DESIGN) --out $(LANES2_CHECKS)/reset_x/rtl || status=1; \
	scripts/reset_x --netlist $(LANES2)/6_final.v --out $(LANES2_CHECKS)/reset_x/final || status=1; \
	scripts/lane_latency --design $(LANES2_DESIGN) --lanes $(LANES2_LANES) --cases $(LANES2_CASES) \
	    --out $(LANES2_CHECKS)/lane_latency || status=1; \
	scripts/clock_slew --build $(LANES2) --out $(LANES2_CHECKS)/clock_slew || status=1; \
	$(PYTHON) scripts/check_sram_lead.py --srams $(LANES2_SRAMS) $(LANES2)/6_final_sram_clocks.txt || status=1; \
	$(LANES2_POWER) || status=1; \
	$(PYTHON) scripts/check_lef.py $(LANES2)/views/smp.lef $(LANES2)/6_final.def || status=1; \
	$(PYTHON) scripts/check_views.py --views $(LANES2)/views --out $(LANES2_CHECKS)/check_views \
	    $(if $(wildcard $(LANES2_SIGNOFF_DIR)/timing),--signoff $(LANES2_SIGNOFF_DIR)) || status=1; \
	$(PYTHON) scripts/check_views.py --views $(LANES2)/views --out $(LANES2_CHECKS)/check_views_no_derate --no-derate \
	    > $(LANES2_CHECKS)/check_views_no_derate.log 2>&1; \
	    test $$? -eq 1 && grep -q "^FAIL wrapper .* optimistic by" $(LANES2_CHECKS)/check_views_no_derate.log \
	    && grep -e "^worst optimism" -e "^check_views:" $(LANES2_CHECKS)/check_views_no_derate.log \
	    || { echo "FAIL lanes2-checks: the views without the macro derate were not found optimistic"; status=1; }; \
	$(LANES2_EQUIV_MAKE) equiv || status=1; \
	cp $(LANES2)/1_synth.v $(LANES2_PRODUCT_NETLIST) || status=1; \
	$(LANES2_EQUIV_MAKE) equiv-product || status=1; \
	$(LANES2_EQUIV_MAKE) equiv-product-control || status=1; \
	exit $$status
