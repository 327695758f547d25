all: synth

# DESIGN
RTL_DIR   ?= rtl
RTL_FILES  = $(wildcard $(RTL_DIR)/*_pkg.sv) $(filter-out %_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))

# The top's own units are the files that begin with fle_top.
SLICE_RTL_FILES = $(filter-out $(RTL_DIR)/fle_top%.sv,$(RTL_FILES))

# The implementation clock. A0 signs off the same database at 1156 ps.
CORE_PERIOD ?= 1111

SYNTH_DIR = build/synth

# TOOLS AND LAYOUT
-include flow/layout.mk
SLICE_PROOF_NETLIST ?= $(SYNTH_DIR)/fle_slice.v
include tools/tools.mk
include tools/checks_tools.mk
include scripts/checks.mk
include model/model.mk

# SYNTHESIS
.PHONY: all synth synth-slice synth-top synth-flat
synth: synth-slice synth-top
synth-slice: $(SYNTH_DIR)/fle_slice.v
synth-top: $(SYNTH_DIR)/fle_top.v
synth-flat: $(SYNTH_DIR)/flat/fle_top.v

# SIZE BY UNIT
# Cells, sequential cells and area of each unit of both synthesized levels, for the
# specification's size table
.PHONY: unit-cells
unit-cells: $(SYNTH_DIR)/fle_slice.v $(SYNTH_DIR)/fle_top.v $(SLICE_LEF)
	@for level in fle_slice fle_top; do echo "$$level"; \
	  LEVEL=$$level NETLIST=$(SYNTH_DIR)/$$level.v SLICE_LEF=$(SLICE_LEF) \
	    $(OPENROAD) -no_init -exit scripts/unit_cells.tcl > $(SYNTH_DIR)/$$level.units.log 2>&1 \
	    || (tail -5 $(SYNTH_DIR)/$$level.units.log; false); \
	  grep -v "^\[\|^OpenROAD\|^Features\|^This program\|^License\|^Components" $(SYNTH_DIR)/$$level.units.log; done

# EQUIVALENCE CHECK
.PHONY: equiv-slice equiv-top
equiv-slice: $(EQUIV_DIR)/fle_slice/pass
equiv-top: $(EQUIV_DIR)/fle_top/pass

# LANDING CHECKS
.PHONY: ci
ci:
	scripts/ci.sh

# SIGN-OFF
# Rebuilds both levels of A0 to GDS, the B0 round and the B1 patch on them, the B1 netlists and
# the C0 layouts, then runs the sign-off command on the slice and the top of A0, B0, B1 and
# C0 in turn. Beside those runs go the B0 and B1 proofs, the project's own checks, the B1
# saturate runs and, once a revision's top has run, its drop runs (scripts/signoff_all.sh).
# SIGNOFF_OPTIONS=--release gives every configuration its release run in place of the
# recorded one, which compares its figures with the committed record.
# SIGNOFF_REVISIONS names a subset, whose layouts alone are built; the recipe then ends with
# exit 1 and names the revisions it left out.
SIGNOFF_OPTIONS   ?= --record
SIGNOFF_REVISIONS ?= a0 b0 b1 c0
signoff_layouts_a0 = layout
signoff_layouts_b0 = layout eco-b0
signoff_layouts_b1 = layout eco-b0 eco-b1 b1-synth
signoff_layouts_c0 = layout-c0

.PHONY: signoff
signoff: $(sort $(foreach revision,$(SIGNOFF_REVISIONS),$(signoff_layouts_$(revision))))
	SIGNOFF_MAKE="$(MAKE) --no-print-directory" SIGNOFF_OPTIONS="$(SIGNOFF_OPTIONS)" \
	  SIGNOFF_REVISIONS="$(SIGNOFF_REVISIONS)" scripts/signoff_all.sh

# HAND-OFF
# A0, B0, B1 and C0, each with both levels, for chip integration, packed as the layouts stand.
# A missing view stops the target, which never starts a layout run. See doc/integration.rst.
HANDOFF_DIR       = build/handoff
HANDOFF_WORK      = build/handoff_work
HANDOFF_REVISIONS = a0 b0 b1 c0
HANDOFF_LEVELS    = fle_slice fle_top
HANDOFF_MODES     = func shift
HANDOFF_CORNERS   = slow typical fast
handoff_layout_a0 = $(LAYOUT_DIR)
handoff_layout_b0 = $(B0_DIR)
handoff_period_a0 = 1156
handoff_period_b0 = 1111
handoff_layout_b1 = $(B1_LAYOUT_DIR)
handoff_period_b1 = $(B0_PERIOD)
handoff_layout_c0 = $(C0_DIR)
handoff_period_c0 = $(C0_PERIOD)

HANDOFF_INPUTS = $(foreach revision,$(HANDOFF_REVISIONS),\
                   $(foreach level,$(HANDOFF_LEVELS),\
                     $(addprefix $(handoff_layout_$(revision))/$(level)/,final.def final.v final.gds)) \
                   $(addprefix $(handoff_layout_$(revision))/fle_slice/,fle_slice.lef \
                     $(foreach corner,$(HANDOFF_CORNERS),fle_slice_$(corner).lib))) \
                 flow/eco.tcl flow/settings/eco.tcl flow/eco_b1.tcl flow/settings/eco_b1.tcl $(B1_PATCHES) \
                 doc/integration.rst doc/interface.rst

.PHONY: handoff handoff-packet
handoff:
	@missing=0; for file in $(HANDOFF_INPUTS); do \
	  if [ ! -s $$file ]; then echo "handoff: missing $$file"; missing=1; fi; done; \
	  if [ $$missing = 1 ]; then echo "handoff: build the layouts first (make layout eco-b0 eco-b1 layout-c0)"; false; fi
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	$(MAKE) handoff-packet

# $(1) revision, $(2) level. One extraction serves every corner, and the constraints are read
# in one session per mode and corner, as sign-off reads them.
define handoff_level
$(HANDOFF_WORK)/$(1)/$(2)/$(2).spef: flow/handoff_spef.tcl
	@mkdir -p $$(@D)
	LEVEL=$(2) LAYOUT_DIR=$(handoff_layout_$(1))/$(2) SLICE_LEF=$(handoff_layout_$(1))/fle_slice/fle_slice.lef \
	OUTPUT=$$@ $(OPENROAD) -no_init -exit flow/handoff_spef.tcl > $$@.log 2>&1 || (tail -20 $$@.log; false)

$(HANDOFF_WORK)/$(1)/$(2)/$(2).%.sdc: $(HANDOFF_WORK)/$(1)/$(2)/$(2).spef $(GATE_LIB_DIR)/ready \
    flow/handoff_sdc.tcl constraints/$(2).func.sdc constraints/$(2).shift.sdc
	LEVEL=$(2) LAYOUT_DIR=$(handoff_layout_$(1))/$(2) SPEF=$$< LIB_DIR=$(GATE_LIB_DIR) \
	SDC=constraints/$(2).$$(basename $$*).sdc CORNER=$$(subst .,,$$(suffix $$*)) \
	CORE_PERIOD=$(handoff_period_$(1)) OUTPUT=$$@ \
	SLICE_LEF=$(handoff_layout_$(1))/fle_slice/fle_slice.lef \
	SLICE_LIB=$(handoff_layout_$(1))/fle_slice/fle_slice_$$(subst .,,$$(suffix $$*)).lib \
	  $(OPENROAD) -no_init -exit flow/handoff_sdc.tcl > $$@.log 2>&1 || (tail -20 $$@.log; false)
	@grep -h "^reference\|^slack" $$@.log
endef
$(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(HANDOFF_LEVELS),\
  $(eval $(call handoff_level,$(revision),$(level)))))

# TOP ABSTRACT AND MODELS
# $(1) revision. The LEF is drawn from the routed DEF. Each corner's max and min models are
# written in a session of their own from the functional constraints of that corner, with the
# slices by their own views of the corner and revision. The writer's own model, without the
# derates, is kept beside them for the check's bad input.
define handoff_top
$(HANDOFF_WORK)/$(1)/fle_top/fle_top.lef: flow/handoff_lef.tcl flow/top/feed_points.tcl flow/settings/ir.tcl
	@mkdir -p $$(@D)
	LAYOUT_DIR=$(handoff_layout_$(1))/fle_top SLICE_LEF=$(handoff_layout_$(1))/fle_slice/fle_slice.lef \
	OUTPUT=$$@ $(OPENROAD) -no_init -exit flow/handoff_lef.tcl > $$@.log 2>&1 || (tail -20 $$@.log; false)
	@grep -h "^lef " $$@.log

$(HANDOFF_WORK)/$(1)/fle_top/fle_top_%_max.lib $(HANDOFF_WORK)/$(1)/fle_top/fle_top_%_min.lib \
  $(HANDOFF_WORK)/$(1)/fle_top/fle_top_%_writer.lib: $(HANDOFF_WORK)/$(1)/fle_top/fle_top.func.%.sdc flow/handoff_model.tcl
	LAYOUT_DIR=$(handoff_layout_$(1))/fle_top CORNER=$$* LIB_DIR=$(GATE_LIB_DIR) SDC=$$< \
	SPEF=$(HANDOFF_WORK)/$(1)/fle_top/fle_top.spef OUTPUT=$(HANDOFF_WORK)/$(1)/fle_top/fle_top_$$* \
	SLICE_LEF=$(handoff_layout_$(1))/fle_slice/fle_slice.lef \
	SLICE_LIB=$(handoff_layout_$(1))/fle_slice/fle_slice_$$*.lib \
	  $(OPENROAD) -no_init -exit flow/handoff_model.tcl > $(HANDOFF_WORK)/$(1)/fle_top/fle_top_$$*.model.log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/$(1)/fle_top/fle_top_$$*.model.log; false)
	@grep "^model reference" $(HANDOFF_WORK)/$(1)/fle_top/fle_top_$$*.model.log > $(HANDOFF_WORK)/$(1)/fle_top/fle_top_$$*.references
	@grep -h "^model \|^wrote " $(HANDOFF_WORK)/$(1)/fle_top/fle_top_$$*.model.log
endef
$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_top,$(revision))))

HANDOFF_TOP = $(foreach revision,$(HANDOFF_REVISIONS),$(HANDOFF_WORK)/$(revision)/fle_top/fle_top.lef \
                $(foreach corner,$(HANDOFF_CORNERS),$(foreach side,max min,\
                  $(HANDOFF_WORK)/$(revision)/fle_top/fle_top_$(corner)_$(side).lib)))

HANDOFF_SDC = $(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(HANDOFF_LEVELS),\
                $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
                  $(HANDOFF_WORK)/$(revision)/$(level)/$(level).$(mode).$(corner).sdc))))

# Each corner has its own constraints, because the register nearest the mean clock arrival
# differs between corners. The SPEF is copied under each corner's name.
handoff-packet: $(HANDOFF_SDC) $(HANDOFF_TOP)
	set -e; for revision in $(HANDOFF_REVISIONS); do \
	  case $$revision in a0) from=$(handoff_layout_a0);; b0) from=$(handoff_layout_b0);; b1) from=$(handoff_layout_b1);; c0) from=$(handoff_layout_c0);; esac; \
	  for level in $(HANDOFF_LEVELS); do \
	    work=$(HANDOFF_WORK)/$$revision/$$level; to=$(HANDOFF_DIR)/$$revision/$$level; \
	    mkdir -p $$to; \
	    cp $$from/$$level/final.gds $$to/$$level.gds; \
	    cp $$from/$$level/final.v $$to/$$level.v; \
	    for corner in $(HANDOFF_CORNERS); do cp $$work/$$level.spef $$to/$$level.$$corner.spef; done; \
	    for mode in $(HANDOFF_MODES); do \
	      for corner in $(HANDOFF_CORNERS); do cp $$work/$$level.$$mode.$$corner.sdc $$to/; done; \
	      grep -h "^reference" $$work/$$level.$$mode.*.sdc.log >> $(HANDOFF_DIR)/$$revision/port_references.txt; \
	    done; \
	  done; \
	  cp $$from/fle_slice/fle_slice.lef $(HANDOFF_DIR)/$$revision/fle_slice/; \
	  cp $(HANDOFF_WORK)/$$revision/fle_top/fle_top.lef $(HANDOFF_DIR)/$$revision/fle_top/; \
	  for corner in $(HANDOFF_CORNERS); do \
	    cp $(HANDOFF_WORK)/$$revision/fle_top/fle_top_$${corner}_max.lib $(HANDOFF_DIR)/$$revision/fle_top/; \
	    cp $(HANDOFF_WORK)/$$revision/fle_top/fle_top_$${corner}_min.lib $(HANDOFF_DIR)/$$revision/fle_top/; \
	    cat $(HANDOFF_WORK)/$$revision/fle_top/fle_top_$$corner.references >> $(HANDOFF_DIR)/$$revision/port_references.txt; \
	  done; \
	  for corner in $(HANDOFF_CORNERS); do cp $$from/fle_slice/fle_slice_$$corner.lib $(HANDOFF_DIR)/$$revision/fle_slice/; done; \
	done
	mkdir -p $(HANDOFF_DIR)/eco/settings $(HANDOFF_DIR)/doc
	cp flow/eco.tcl $(HANDOFF_DIR)/eco/
	cp flow/settings/eco.tcl $(HANDOFF_DIR)/eco/settings/
	mkdir -p $(HANDOFF_DIR)/eco/b1/settings
	cp flow/eco_b1.tcl $(B1_PATCHES) $(HANDOFF_DIR)/eco/b1/
	cp flow/settings/eco_b1.tcl $(HANDOFF_DIR)/eco/b1/settings/
	cp doc/integration.rst doc/interface.rst $(HANDOFF_DIR)/doc/
	@find $(HANDOFF_DIR) -type f | sort
	$(MAKE) check-top-abstract check-top-model

# TOP ABSTRACT CHECK
# Each revision's LEF against its routed DEF: every pin by name, layer and rectangle, the
# outline, the notch and the blocked layers. The kit's technology LEF leaves the overlap layer
# commented out, so the check reads a run-time copy that declares it. The bad input moves one
# pin and closes the notch in a copy of the A0 LEF, and the -bad target passes only when the
# check fails.
TOP_CHECK_DIR = $(HANDOFF_WORK)/check
TOP_TECH_LEF  = $(TOP_CHECK_DIR)/tech_overlap.lef

$(TOP_TECH_LEF):
	@mkdir -p $(@D)
	sed -e 's/^#LAYER OVERLAP/LAYER OVERLAP/' -e 's/^#  TYPE OVERLAP ;/  TYPE OVERLAP ;/' \
	  -e 's/^#END OVERLAP/END OVERLAP/' $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef > $@
	@grep -q "^LAYER OVERLAP" $@ || (echo "no overlap layer in $@"; rm $@; false)

# $(1) LEF, $(2) layout folder of the revision
top_abstract_check = LEF=$(1) DEF=$(2)/fle_top/final.def TECH_LEF=$(TOP_TECH_LEF) \
  SLICE_LEF=$(2)/fle_slice/fle_slice.lef $(OPENROAD) -no_init -exit scripts/check_top_abstract.tcl

.PHONY: check-top-abstract check-top-abstract-bad check-top-model check-top-model-bad
check-top-abstract: $(TOP_TECH_LEF)
	@for revision in $(HANDOFF_REVISIONS); do \
	  case $$revision in a0) from=$(handoff_layout_a0);; b0) from=$(handoff_layout_b0);; b1) from=$(handoff_layout_b1);; c0) from=$(handoff_layout_c0);; esac; \
	  log=$(TOP_CHECK_DIR)/abstract_$$revision.log; \
	  $(call top_abstract_check,$(HANDOFF_DIR)/$$revision/fle_top/fle_top.lef,$$from) > $$log 2>&1; \
	  grep -h "^fault\|^top abstract\|^FAIL\|^PASS" $$log; \
	  grep -q "^PASS top abstract" $$log || { tail -5 $$log; exit 1; }; \
	done

check-top-abstract-bad: $(TOP_TECH_LEF)
	cp $(HANDOFF_DIR)/a0/fle_top/fle_top.lef $(TOP_CHECK_DIR)/fle_top_bad.lef
	patch -s $(TOP_CHECK_DIR)/fle_top_bad.lef tests/cases/top_lef_pin_moved_notch_closed.patch
	$(call expect_failure,$(TOP_CHECK_DIR)/abstract_bad.log,FAIL top abstract,\
	  $(call top_abstract_check,$(TOP_CHECK_DIR)/fle_top_bad.lef,$(handoff_layout_a0)))

# TOP MODEL CHECK
# Each corner's models in a wrapper whose ports carry the budgets, read as a chip reads them
# (the max model for setup, the min model for hold), against the flat routed top with the
# packet's netlist, SPEF and written constraints, derates included. The tolerance is derived
# in the integration notes (Timing model). The bad inputs are made from the A0 slow models:
# the setup arc of the worst AXI input 50 ps later, the clock to output of the worst result
# output in hold 50 ps earlier in the min model, the writer's own model without the derates
# as the max model, and the max model read for hold too.
TOP_MODEL_TOLERANCE = 5
STA = sta -threads 4 -no_init -exit

# $(1) revision, $(2) corner, $(3) max model, $(4) min model, $(5) log
top_model_wrapper = SIDE=wrapper CORNER=$(2) LIB_DIR=$(GATE_LIB_DIR) SDC=$(HANDOFF_WORK)/$(1)/fle_top/fle_top.func.$(2).sdc \
  MAX_MODEL=$(strip $(3)) MIN_MODEL=$(strip $(4)) REFERENCES=$(HANDOFF_WORK)/$(1)/fle_top/fle_top_$(2).references \
  OUTPUT=$(strip $(5)) \
  $(STA) scripts/top_model_timing.tcl

# $(1) revision, $(2) corner
define top_model_check
$(TOP_CHECK_DIR)/flat_$(1)_$(2).log: $(HANDOFF_WORK)/$(1)/fle_top/fle_top.func.$(2).sdc scripts/top_model_timing.tcl
	@mkdir -p $$(@D)
	SIDE=flat CORNER=$(2) LIB_DIR=$(GATE_LIB_DIR) SDC=$$< NETLIST=$(handoff_layout_$(1))/fle_top/final.v \
	SPEF=$(HANDOFF_WORK)/$(1)/fle_top/fle_top.spef SLICE_LIB=$(handoff_layout_$(1))/fle_slice/fle_slice_$(2).lib \
	  $(STA) scripts/top_model_timing.tcl > $$@.run 2>&1 || (tail -5 $$@.run; false)
	mv $$@.run $$@

$(TOP_CHECK_DIR)/model_$(1)_$(2).log: $(HANDOFF_WORK)/$(1)/fle_top/fle_top_$(2)_max.lib \
    $(HANDOFF_WORK)/$(1)/fle_top/fle_top_$(2)_min.lib scripts/top_model_timing.tcl
	@mkdir -p $$(@D)
	$$(call top_model_wrapper,$(1),$(2),$$(word 1,$$^),$$(word 2,$$^),$$@) > $$@.run 2>&1 || (tail -5 $$@.run; false)
	mv $$@.run $$@
endef
$(foreach revision,$(HANDOFF_REVISIONS),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call top_model_check,$(revision),$(corner)))))

TOP_MODEL_LOGS = $(foreach revision,$(HANDOFF_REVISIONS),$(foreach corner,$(HANDOFF_CORNERS),\
                   $(TOP_CHECK_DIR)/flat_$(revision)_$(corner).log $(TOP_CHECK_DIR)/model_$(revision)_$(corner).log))

check-top-model: $(TOP_MODEL_LOGS)
	@failed=0; for revision in $(HANDOFF_REVISIONS); do for corner in $(HANDOFF_CORNERS); do \
	  echo "$$revision $$corner"; \
	  tclsh scripts/compare_top_model.tcl $(TOP_CHECK_DIR)/flat_$${revision}_$$corner.log \
	    $(TOP_CHECK_DIR)/model_$${revision}_$$corner.log $(TOP_MODEL_TOLERANCE) || failed=1; \
	done; done; test $$failed = 0

TOP_MODEL_BAD = $(TOP_CHECK_DIR)/bad
A0_SLOW_MODEL = $(HANDOFF_WORK)/a0/fle_top/fle_top_slow

# $(1) name of the bad input
top_model_compare_bad = tclsh scripts/compare_top_model.tcl $(TOP_CHECK_DIR)/flat_a0_slow.log \
  $(TOP_MODEL_BAD)/model_a0_slow_$(1).log $(TOP_MODEL_TOLERANCE)

check-top-model-bad: $(TOP_CHECK_DIR)/flat_a0_slow.log $(TOP_CHECK_DIR)/model_a0_slow.log $(A0_SLOW_MODEL)_writer.lib
	@mkdir -p $(TOP_MODEL_BAD)
	tclsh tests/cases/top_model_arc_shifted.tcl $(A0_SLOW_MODEL)_max.lib \
	  $(TOP_CHECK_DIR)/model_a0_slow.log 50 $(TOP_MODEL_BAD)/setup_arc_max.lib
	$(call top_model_wrapper,a0,slow,$(TOP_MODEL_BAD)/setup_arc_max.lib,$(A0_SLOW_MODEL)_min.lib,\
	  $(TOP_MODEL_BAD)/model_a0_slow_setup_arc.log) > $(TOP_MODEL_BAD)/model_a0_slow_setup_arc.log 2>&1
	$(call expect_failure,$(TOP_MODEL_BAD)/compare_setup_arc.log,FAIL top model,$(call top_model_compare_bad,setup_arc))
	tclsh tests/cases/top_model_hold_arc_shifted.tcl $(A0_SLOW_MODEL)_min.lib \
	  $(TOP_CHECK_DIR)/model_a0_slow.log -50 $(TOP_MODEL_BAD)/hold_arc_min.lib
	$(call top_model_wrapper,a0,slow,$(A0_SLOW_MODEL)_max.lib,$(TOP_MODEL_BAD)/hold_arc_min.lib,\
	  $(TOP_MODEL_BAD)/model_a0_slow_hold_arc.log) > $(TOP_MODEL_BAD)/model_a0_slow_hold_arc.log 2>&1
	$(call expect_failure,$(TOP_MODEL_BAD)/compare_hold_arc.log,FAIL top model,$(call top_model_compare_bad,hold_arc))
	$(call top_model_wrapper,a0,slow,$(A0_SLOW_MODEL)_writer.lib,$(A0_SLOW_MODEL)_min.lib,\
	  $(TOP_MODEL_BAD)/model_a0_slow_no_derates.log) > $(TOP_MODEL_BAD)/model_a0_slow_no_derates.log 2>&1
	$(call expect_failure,$(TOP_MODEL_BAD)/compare_no_derates.log,FAIL top model,$(call top_model_compare_bad,no_derates))
	$(call top_model_wrapper,a0,slow,$(A0_SLOW_MODEL)_max.lib,$(A0_SLOW_MODEL)_max.lib,\
	  $(TOP_MODEL_BAD)/model_a0_slow_max_for_hold.log) > $(TOP_MODEL_BAD)/model_a0_slow_max_for_hold.log 2>&1
	$(call expect_failure,$(TOP_MODEL_BAD)/compare_max_for_hold.log,FAIL top model,$(call top_model_compare_bad,max_for_hold))
