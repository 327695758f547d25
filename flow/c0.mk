# C0 SPEED GRADE
# C0 lays the frozen RTL out again at 1.000 ns, inside the released outline and pins. Its
# targets run the A0 rules in a make of their own, with C0's folders, period and settings
# file, so that every A0 and B0 target keeps its defaults. See doc/c0.rst.
C0_PERIOD     = 1000
C0_DIR        = build/layout_c0
C0_SYNTH_DIR  = build/synth_c0
C0_SETTINGS   = flow/settings/c0.tcl
C0_CHECKS_DIR = build/checks_c0
C0_PIN_PLAN   = flow/top/pins_release.tcl

C0_VARIABLES  = LAYOUT_DIR=$(C0_DIR) SYNTH_DIR=$(C0_SYNTH_DIR) CORE_PERIOD=$(C0_PERIOD) \
                REVISION_SETTINGS=$(C0_SETTINGS) EQUIV_DIR=build/equiv_c0 \
                CHECKS_DIR=$(C0_CHECKS_DIR) FLAT_MODES="func:$(C0_PERIOD) shift:10000"
C0_MAKE       = $(MAKE) --no-print-directory $(C0_VARIABLES)

# In the sub-make the settings file is a prerequisite of both floorplans, so that a change
# in it lays out every stage again.
.PHONY: layout-c0 synth-c0 checks-c0 checks-c0-bad
layout-c0:
	$(C0_MAKE) layout

synth-c0:
	$(C0_MAKE) synth

# Stage targets: make c0-slice-place, c0-top-cts and so on
c0-%:
	$(C0_MAKE) $*

# The C0 top keeps the released pins, which its settings read from the pin plan.
ifeq ($(REVISION_SETTINGS),$(C0_SETTINGS))
$(TOP_DIR)/1_floorplan.odb: $(C0_PIN_PLAN)
endif

# The project's checks on the C0 layouts. The B0 counts and the entry clock check do not
# apply: C0 has no ECO round, and its RTL is A0's.
C0_CHECKS     = check-reset-netlist check-scan check-slvt check-utilization check-clocks check-flat
C0_CHECKS_BAD = check-scan-bad check-slvt-bad check-utilization-bad check-clocks-bad check-flat-bad

checks-c0:
	$(C0_MAKE) -k $(C0_CHECKS)

checks-c0-bad:
	$(C0_MAKE) -k $(C0_CHECKS_BAD)
