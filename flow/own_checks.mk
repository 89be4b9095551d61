# ==============================================================
# own_checks.mk  the project's own checks of every level
# ==============================================================

# Each check covers a target that the sign-off command does not measure,
# and fails with a FAIL line on a miss. A level is named by a prefix
# (SMP, GRADE, LANES2) and sets, under that prefix:
#   _NAME _BUILD _CHECKS _DESIGN _LANES _CASES _SRAMS _PERIOD_PS
#   _SIGNOFF_DIR _POWER _EQUIV_MAKE _EQUIV_PREPARE _ROUTE_CHECK _LEFT_OUT
# _LEFT_OUT lists the checks that the level leaves out, each with its
# reason beside the setting. Every check reads the layout, netlist and
# views as they stand.
OWN_CHECKS := floorplan-place floorplan-route cells port-buffers scan reset-rtl reset-netlist lane-latency \
              clock-slew sram-lead power lef views views-no-derate equiv equiv-product equiv-product-control \
              route-margin

# --------------------------------------------------------------
# Checks
# --------------------------------------------------------------
# The block constraints read a grade's period from PERIOD_PS, so the
# checks that time the layout against them take it too.
own_check_period = $(if $($(1)_PERIOD_PS),PERIOD_PS=$($(1)_PERIOD_PS))

own_check_floorplan-place = $(PYTHON) scripts/check_floorplan.py --stage place --flow flow $($(1)_BUILD)/3_place.def
own_check_floorplan-route = $(PYTHON) scripts/check_floorplan.py --stage route --flow flow $($(1)_BUILD)/6_final.def
own_check_cells           = $(PYTHON) scripts/check_cells.py $($(1)_BUILD)/6_final.v
own_check_port-buffers    = $(PYTHON) scripts/check_port_buffers.py --label $($(1)_NAME) $($(1)_BUILD)/6_final.def
own_check_scan            = scripts/scan_flush --netlist $($(1)_BUILD)/6_final.v --out $($(1)_CHECKS)/scan_flush
own_check_reset-rtl       = scripts/reset_x --design $($(1)_DESIGN) --out $($(1)_CHECKS)/reset_x/rtl
own_check_reset-netlist   = scripts/reset_x --netlist $($(1)_BUILD)/6_final.v --out $($(1)_CHECKS)/reset_x/final
own_check_lane-latency    = scripts/lane_latency --design $($(1)_DESIGN) --lanes $($(1)_LANES) \
                            $(if $($(1)_CASES),--cases $($(1)_CASES)) --out $($(1)_CHECKS)/lane_latency
own_check_clock-slew      = $(call own_check_period,$(1)) scripts/clock_slew --build $($(1)_BUILD) --out $($(1)_CHECKS)/clock_slew
own_check_sram-lead       = $(PYTHON) scripts/check_sram_lead.py --srams $($(1)_SRAMS) $($(1)_BUILD)/6_final_sram_clocks.txt
own_check_power           = $($(1)_POWER)
own_check_lef             = $(PYTHON) scripts/check_lef.py $($(1)_BUILD)/views/smp.lef $($(1)_BUILD)/6_final.def
own_check_views           = $(call own_check_period,$(1)) $(PYTHON) scripts/check_views.py --views $($(1)_BUILD)/views --out $($(1)_CHECKS)/check_views \
                            $(if $(wildcard $($(1)_SIGNOFF_DIR)/timing),--signoff $($(1)_SIGNOFF_DIR))
own_check_equiv           = $($(1)_EQUIV_MAKE) equiv
own_check_equiv-product   = $($(1)_EQUIV_PREPARE) $($(1)_EQUIV_MAKE) equiv-product
own_check_equiv-product-control = $($(1)_EQUIV_PREPARE) $($(1)_EQUIV_MAKE) equiv-product-control
own_check_route-margin    = $(MAKE) --no-print-directory ROUTE_LOG=$($(1)_BUILD)/5_1_grt.log $($(1)_ROUTE_CHECK)

# Timed without the macro derate that the integration notes require, the
# views must come out optimistic and fail. A crash fails the check,
# because the FAIL line of an optimistic port is then missing.
own_check_views-no-derate = $(call own_check_period,$(1)) $(PYTHON) scripts/check_views.py --views $($(1)_BUILD)/views \
                                --out $($(1)_CHECKS)/check_views_no_derate --no-derate \
                                > $($(1)_CHECKS)/check_views_no_derate.log 2>&1; \
                            test $$? -eq 1 && grep -q "^FAIL wrapper .* optimistic by" $($(1)_CHECKS)/check_views_no_derate.log \
                            && grep -e "^worst optimism" -e "^check_views:" $($(1)_CHECKS)/check_views_no_derate.log

# --------------------------------------------------------------
# Every check of a level
# --------------------------------------------------------------
# own_checks(level): each check runs even when one before it fails, and
# any failure fails the target. A check left out that OWN_CHECKS does not
# name stops make, so that a misspelt name cannot drop a check unseen.
own_checks_kept = $(filter-out $($(1)_LEFT_OUT),$(OWN_CHECKS))

define own_checks
	$(if $(filter-out $(OWN_CHECKS),$($(1)_LEFT_OUT)),$(error $(1)_LEFT_OUT names no own check: $(filter-out $(OWN_CHECKS),$($(1)_LEFT_OUT))))
	@mkdir -p $($(1)_CHECKS)
	@echo "own checks of $($(1)_NAME): $(call own_checks_kept,$(1))"
	@echo "left out: $(or $($(1)_LEFT_OUT),none)"
	status=0; \
	$(foreach check,$(call own_checks_kept,$(1)),echo "=== $($(1)_NAME) $(check)"; \
	    ( $(call own_check_$(check),$(1)) ) || { echo "FAIL $($(1)_NAME) own check $(check)"; status=1; }; ) \
	exit $$status
endef
