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
# and runs the project's own checks. Every step runs; the last line says which failed.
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
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; false; else echo "signoff: every level and check passed"; fi

# HAND-OFF
# Views of both revisions for chip integration: GDS, netlist, SPEF and SDC of each level,
# the slice's LEF and timing views, the constraints by mode, the ring register map in the
# interface document and the ECO round script.
HANDOFF_DIR = build/handoff

.PHONY: handoff
handoff: layout eco-b0
	rm -rf $(HANDOFF_DIR)
	for revision in a0:build/layout b0:build/layout_b0; do \
	  name=$${revision%%:*}; from=$${revision#*:}; \
	  for level in fle_slice fle_top; do \
	    mkdir -p $(HANDOFF_DIR)/$$name/$$level; \
	    cp $$from/$$level/final.gds $$from/$$level/final.v $$from/$$level/final.spef \
	       $$from/$$level/final.sdc $(HANDOFF_DIR)/$$name/$$level/; \
	    cp constraints/$$level.*.sdc $(HANDOFF_DIR)/$$name/$$level/; \
	  done; \
	  cp $$from/fle_slice/fle_slice.lef $$from/fle_slice/fle_slice_*.lib $(HANDOFF_DIR)/$$name/fle_slice/; \
	done
	cp doc/interface.rst $(HANDOFF_DIR)/
	mkdir -p $(HANDOFF_DIR)/eco/settings
	cp flow/eco.tcl $(HANDOFF_DIR)/eco/
	cp flow/settings/eco.tcl $(HANDOFF_DIR)/eco/settings/
	@find $(HANDOFF_DIR) -type f | sort
