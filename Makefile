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
# Rebuilds both levels to GDS, runs the B0 round on them, runs the sign-off command on the
# slice and then the top for A0 and for B0, proves each B0 netlist equal to its A0 netlist,
# and runs the project's own checks. C0 follows with its own layouts, sign-off runs and
# checks. Every step runs; the last line says which failed.
.PHONY: signoff
signoff: layout eco-b0
	@failed=""; \
	signoff run signoff/fle_slice.toml --record || failed="$$failed fle_slice"; \
	signoff run signoff/fle_top.toml --record || failed="$$failed fle_top"; \
	signoff run signoff/fle_slice_b0.toml --record || failed="$$failed fle_slice-b0"; \
	signoff run signoff/fle_top_b0.toml --record || failed="$$failed fle_top-b0"; \
	$(MAKE) -k equiv-b0 equiv-b0-bad || failed="$$failed equiv-b0"; \
	$(MAKE) -k checks || failed="$$failed checks"; \
	$(MAKE) -k checks-bad || failed="$$failed checks-bad"; \
	$(MAKE) layout-c0 || failed="$$failed layout-c0"; \
	signoff run signoff/fle_slice_c0.toml --record || failed="$$failed fle_slice-c0"; \
	signoff run signoff/fle_top_c0.toml --record || failed="$$failed fle_top-c0"; \
	$(MAKE) -k checks-c0 || failed="$$failed checks-c0"; \
	$(MAKE) -k checks-c0-bad || failed="$$failed checks-c0-bad"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; false; else echo "signoff: every level and check passed"; fi

# HAND-OFF
# A0, B0 and C0, each with both levels, for chip integration, packed as the layouts stand.
# A missing view stops the target, which never starts a layout run. See doc/integration.rst.
HANDOFF_DIR       = build/handoff
HANDOFF_WORK      = build/handoff_work
HANDOFF_REVISIONS = a0 b0 c0
HANDOFF_LEVELS    = fle_slice fle_top
HANDOFF_MODES     = func shift
HANDOFF_CORNERS   = slow typical fast
handoff_layout_a0 = $(LAYOUT_DIR)
handoff_layout_b0 = $(B0_DIR)
handoff_period_a0 = 1156
handoff_period_b0 = 1111
handoff_layout_c0 = $(C0_DIR)
handoff_period_c0 = $(C0_PERIOD)

HANDOFF_INPUTS = $(foreach revision,$(HANDOFF_REVISIONS),\
                   $(foreach level,$(HANDOFF_LEVELS),\
                     $(addprefix $(handoff_layout_$(revision))/$(level)/,final.def final.v final.gds)) \
                   $(addprefix $(handoff_layout_$(revision))/fle_slice/,fle_slice.lef \
                     $(foreach corner,$(HANDOFF_CORNERS),fle_slice_$(corner).lib))) \
                 flow/eco.tcl flow/settings/eco.tcl doc/integration.rst doc/interface.rst

.PHONY: handoff handoff-packet
handoff:
	@missing=0; for file in $(HANDOFF_INPUTS); do \
	  if [ ! -s $$file ]; then echo "handoff: missing $$file"; missing=1; fi; done; \
	  if [ $$missing = 1 ]; then echo "handoff: build the layouts first (make layout eco-b0 layout-c0)"; false; fi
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

HANDOFF_SDC = $(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(HANDOFF_LEVELS),\
                $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
                  $(HANDOFF_WORK)/$(revision)/$(level)/$(level).$(mode).$(corner).sdc))))

# Each corner has its own constraints, because the register nearest the mean clock arrival
# differs between corners. The SPEF is copied under each corner's name.
handoff-packet: $(HANDOFF_SDC)
	set -e; for revision in $(HANDOFF_REVISIONS); do \
	  case $$revision in a0) from=$(handoff_layout_a0);; b0) from=$(handoff_layout_b0);; c0) from=$(handoff_layout_c0);; esac; \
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
	  for corner in $(HANDOFF_CORNERS); do cp $$from/fle_slice/fle_slice_$$corner.lib $(HANDOFF_DIR)/$$revision/fle_slice/; done; \
	done
	mkdir -p $(HANDOFF_DIR)/eco/settings $(HANDOFF_DIR)/doc
	cp flow/eco.tcl $(HANDOFF_DIR)/eco/
	cp flow/settings/eco.tcl $(HANDOFF_DIR)/eco/settings/
	cp doc/integration.rst doc/interface.rst $(HANDOFF_DIR)/doc/
	@find $(HANDOFF_DIR) -type f | sort
