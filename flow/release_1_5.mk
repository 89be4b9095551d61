# ==============================================================
# release_1_5.mk  release 1.5 floorplans and the pin lists
# ==============================================================

# Release 2.0 drops into the slot of release 1.5, so the base and the
# derivative are held to release 1.5's floorplans. These are built again
# from the release's own commit, in a tree of its own under build/.
RELEASE_1_5_COMMIT := 13272fe
RELEASE_1_5_TREE   := build/release_1_5

RELEASE_1_5_SMP_FLOORPLAN    := $(RELEASE_1_5_TREE)/build/smp/2_floorplan.def
RELEASE_1_5_LANES2_FLOORPLAN := $(RELEASE_1_5_TREE)/build/smp_lanes2/2_floorplan.def

.PHONY: release-1.5-floorplans pin-lists pin-lists-check pin-list-control

# --------------------------------------------------------------
# Release 1.5 tree
# --------------------------------------------------------------
# The tree is unpacked beside its final place and moved there whole, so
# that a stopped make never leaves half a tree.
$(RELEASE_1_5_TREE)/Makefile:
	rm -rf $(RELEASE_1_5_TREE) $(RELEASE_1_5_TREE).new $(RELEASE_1_5_TREE).tar
	mkdir -p $(RELEASE_1_5_TREE).new
	git archive --format=tar -o $(RELEASE_1_5_TREE).tar $(RELEASE_1_5_COMMIT)
	tar -xf $(RELEASE_1_5_TREE).tar -C $(RELEASE_1_5_TREE).new
	rm $(RELEASE_1_5_TREE).tar
	mv $(RELEASE_1_5_TREE).new $(RELEASE_1_5_TREE)

# The release's make must see none of this make's settings: a level's
# settings on the command line or in the environment would build the
# release's folders with them.
RELEASE_1_5_MAKE = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL \
                   $(addprefix -u ,$(LEVEL_VARS) PIN_LIST FLOORPLAN_PLAN RTL_DEFINES ACTIVITY_CASES ACTIVITY BUILD) \
                   $(MAKE) -C $(RELEASE_1_5_TREE) --no-print-directory THREADS=$(THREADS)

# --------------------------------------------------------------
# Floorplans
# --------------------------------------------------------------
# The release's own stamps decide what is built again.
release-1.5-floorplans: $(RELEASE_1_5_TREE)/Makefile
	$(RELEASE_1_5_MAKE) floorplan
	$(RELEASE_1_5_MAKE) lanes2-floorplan
	md5sum $(RELEASE_1_5_SMP_FLOORPLAN) $(RELEASE_1_5_LANES2_FLOORPLAN)

# --------------------------------------------------------------
# Pin lists
# --------------------------------------------------------------
# The lists are written once from the release's floorplans and
# committed. pin-lists-check writes them again to a temporary file and
# fails on any difference.
PIN_LIST_SMP    := flow/pins_smp.txt
PIN_LIST_LANES2 := flow/pins_lanes2.txt

GEN_PIN_LIST = $(PYTHON) scripts/gen_pin_list.py --commit $(RELEASE_1_5_COMMIT)

pin-lists: release-1.5-floorplans
	$(GEN_PIN_LIST) --level smp --def $(RELEASE_1_5_SMP_FLOORPLAN) --out $(PIN_LIST_SMP)
	$(GEN_PIN_LIST) --level smp_lanes2 --def $(RELEASE_1_5_LANES2_FLOORPLAN) --out $(PIN_LIST_LANES2)

pin-lists-check: release-1.5-floorplans
	status=0; \
	$(GEN_PIN_LIST) --level smp --def $(RELEASE_1_5_SMP_FLOORPLAN) --out $(PIN_LIST_SMP) --check || status=1; \
	$(GEN_PIN_LIST) --level smp_lanes2 --def $(RELEASE_1_5_LANES2_FLOORPLAN) --out $(PIN_LIST_LANES2) --check || status=1; \
	exit $$status

# --------------------------------------------------------------
# Control of the pin list check
# --------------------------------------------------------------
# The base's placed DEF with s_axis_tdata[0] moved 1.08 um along the west
# edge must fail the floorplan check on the pin list alone, naming that
# pin. A crash fails the control, because the lines are then missing.
PIN_CONTROL_DIR := build/checks/pin_list_control
PIN_CONTROL_PIN := s_axis_tdata[0]

pin-list-control: $(BUILD)/3_place.def
	@mkdir -p $(PIN_CONTROL_DIR)
	@awk -v pin='$(PIN_CONTROL_PIN)' '$$1 == "-" && $$2 == pin { found = 1 } \
	    found && ($$2 == "PLACED" || $$2 == "FIXED") { sub(/\( [0-9]+ [0-9]+ \)/, "( " $$4 " " $$5 + 1080 " )"); found = 0 } \
	    { print }' \
	    $(BUILD)/3_place.def > $(PIN_CONTROL_DIR)/3_place_moved.def
	@$(PYTHON) scripts/check_floorplan.py --stage place --flow flow --pins $(PIN_LIST_SMP) \
	    --floorplan $(BUILD)/2_floorplan.def $(PIN_CONTROL_DIR)/3_place_moved.def > $(PIN_CONTROL_DIR)/check.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^FAIL check_floorplan: 1 of [0-9]* checks missed (pin list)$$' $(PIN_CONTROL_DIR)/check.log \
	    && grep -qF 'FAIL  pin list' $(PIN_CONTROL_DIR)/check.log \
	    && grep -F 'FAIL  pin list' $(PIN_CONTROL_DIR)/check.log | grep -qF '$(PIN_CONTROL_PIN) differs in y'; then \
	    echo "PASS pin-list-control: the moved pin failed the pin list check alone"; \
	    grep -e 'FAIL  pin list' -e '^FAIL check_floorplan' $(PIN_CONTROL_DIR)/check.log; \
	else \
	    echo "FAIL pin-list-control: check_floorplan exited $$status without a pin list miss on $(PIN_CONTROL_PIN) alone"; \
	    tail -5 $(PIN_CONTROL_DIR)/check.log; exit 1; \
	fi
