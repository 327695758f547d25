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

# EQUIVALENCE CHECK
.PHONY: equiv-slice equiv-top
equiv-slice: $(EQUIV_DIR)/fle_slice/pass
equiv-top: $(EQUIV_DIR)/fle_top/pass

# LANDING CHECKS
.PHONY: ci
ci:
	scripts/ci.sh

# SIGN-OFF
# Rebuilds both levels to GDS, runs the sign-off command on the slice and then
# the top, and the project's own checks. Every step runs; the last line says
# which failed.
.PHONY: signoff
signoff: layout
	@failed=""; \
	signoff run signoff/fle_slice.toml --record || failed="$$failed fle_slice"; \
	signoff run signoff/fle_top.toml --record || failed="$$failed fle_top"; \
	$(MAKE) -k checks || failed="$$failed checks"; \
	$(MAKE) -k checks-bad || failed="$$failed checks-bad"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; false; else echo "signoff: every level and check passed"; fi
