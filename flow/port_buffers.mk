# ==============================================================
# port_buffers.mk  stream port cells of every level
# ==============================================================

# The cell on each stream port net must stand within the specification's
# distance of the pin, at every level. Each level's own checks run it too.
PORT_BUFFER_LEVELS := smp smp_1g6 smp_lanes2

.PHONY: port-buffers
port-buffers:
	@status=0; for level in $(PORT_BUFFER_LEVELS); do \
	    $(PYTHON) scripts/check_port_buffers.py --label $$level build/$$level/6_final.def || status=1; \
	done; exit $$status

# A copy of a passing DEF with the first cell of one s_axis port moved
# 100 um east must fail on that port alone, and the DEF itself must pass.
# The derivative's layout is the default because its every stream port
# passes. The DEF is read as it stands and is never a prerequisite, so
# that no stage of its folder is built again.
PYTHON                   ?= python3
PORT_BUFFER_CHECK        := scripts/check_port_buffers.py
PORT_BUFFER_DEF          ?= build/smp_lanes2/6_final.def
PORT_BUFFER_LABEL        ?= original
PORT_BUFFER_CONTROL      := build/checks/port_buffers_control
PORT_BUFFER_CONTROL_PORT ?= s_axis_tdata[0]
PORT_BUFFER_SHIFT_UM     := 100

.PHONY: port-buffers-control

define PORT_BUFFER_MOVE
import re, sys
source, port, shift, target = sys.argv[1:]
text = open(source).read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
name = re.escape(port)
net = re.search(r"^    - %s \( PIN %s \) \( (\S+) " % (name, name), text, re.M)
if not units or not net:
    sys.exit("FAIL port-buffers-control: no units or no cell on %s in %s" % (port, source))
cell = net.group(1)
step = int(float(shift) * int(units.group(1)))
place = r"^(    - %s \S+ [^;\n]*?\+ (?:PLACED|FIXED) \( )(-?\d+)" % re.escape(cell)
text, count = re.subn(place, lambda match: match.group(1) + str(int(match.group(2)) + step), text, flags=re.M)
if count != 1:
    sys.exit("FAIL port-buffers-control: %d placements of %s in %s" % (count, cell, source))
open(target, "w").write(text)
print("moved %s of %s by %s um east" % (cell, port, shift))
endef
export PORT_BUFFER_MOVE

port-buffers-control:
	@mkdir -p $(PORT_BUFFER_CONTROL)
	$(PYTHON) -c "$$PORT_BUFFER_MOVE" $(PORT_BUFFER_DEF) '$(PORT_BUFFER_CONTROL_PORT)' \
	    $(PORT_BUFFER_SHIFT_UM) $(PORT_BUFFER_CONTROL)/6_final.def
	$(PYTHON) $(PORT_BUFFER_CHECK) --label "$(PORT_BUFFER_LABEL)" $(PORT_BUFFER_DEF) > $(PORT_BUFFER_CONTROL)/original.log; \
	    status=$$?; cat $(PORT_BUFFER_CONTROL)/original.log; \
	    test $$status -eq 0 || { echo "FAIL port-buffers-control: the original fails, so the copy shows nothing"; exit 1; }
	$(PYTHON) $(PORT_BUFFER_CHECK) --label control $(PORT_BUFFER_CONTROL)/6_final.def > $(PORT_BUFFER_CONTROL)/control.log; \
	    status=$$?; cat $(PORT_BUFFER_CONTROL)/control.log; \
	    test $$status -eq 1 \
	    && test `grep -c '^FAIL ' $(PORT_BUFFER_CONTROL)/control.log` -eq 2 \
	    && grep -F 'FAIL $(PORT_BUFFER_CONTROL_PORT): ' $(PORT_BUFFER_CONTROL)/control.log | grep -q ' um from the pin, limit ' \
	    || { echo "FAIL port-buffers-control: the moved cell of $(PORT_BUFFER_CONTROL_PORT) was not the one failure"; exit 1; }
	@echo "PASS port-buffers-control: the copy fails on $(PORT_BUFFER_CONTROL_PORT) alone and the original passes"
